PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow corner, every threshold the flow may mix, macros last for the time unit
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)

RTL_FILES := $(sort $(wildcard rtl/*.v))

FORCE:
.PHONY: FORCE synth equiv

# content stamp: the stamp file changes only when the hash of its inputs does
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYN_DIR ?= $(BUILD)/syn
SYNTH_NETLIST := $(SYN_DIR)/$(DESIGN).v
SYNTH_SDC := constraints/$(DESIGN)_flow.sdc
SYNTH_INPUTS := $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SLOW_LIBS)

$(SYN_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),SAMPLES_PER_CYCLE=$(SAMPLES_PER_CYCLE) $(shell gatesyn --version))

$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha
	rm -rf $(SYN_DIR)/stages
	gatesyn tools/synth.tcl $@ $(SYN_DIR) $(SYNTH_SDC) $(SAMPLES_PER_CYCLE) $(THREADS) \
		"$(SLOW_LIBS)" "$(RTL_FILES)" > $(SYN_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYN_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# layout, pictures and simulation
LAYOUT_THREADS ?= 4
LAYOUT_RUN = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
VIEW_RUN = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit
SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# routed netlist on the kit's cell models without their timing, under the rate-switch bench
RATE_SWITCH_SIM = $(SIM_RUN) -nospecify --top rate_switch_tb

# timer settings and hooks of every layout stage and hand-off view
LAYOUT_TIMER := tools/timer.tcl

# equivalence of a netlist with the RTL, macros compared at their pins
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_THREADS ?= 4
EQ_DIR := $(BUILD)/eq
EQUIV_INPUTS := $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.yaml.in tools/equiv_job.tcl

$(EQ_DIR)/inputs.sha: FORCE | $(EQUIV_NETLIST)
	$(call content_stamp,$(EQUIV_INPUTS),SAMPLES_PER_CYCLE=$(SAMPLES_PER_CYCLE) $(shell eqcheck --version))

$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.sha
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G SAMPLES_PER_CYCLE=$(SAMPLES_PER_CYCLE) \
		--remove-port scan_out -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/stages
	tclsh tools/equiv_job.tcl tools/equiv.yaml.in $(EQ_DIR) $(DESIGN) $(EQUIV_NETLIST) $(EQUIV_THREADS) "$(SLOW_LIBS)"
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict' eqcheck.out; exit $$status
	touch $@

equiv: $(EQ_DIR)/equivalent
