FLOW_DIR := $(BUILD)/flow
FLOW_SDC ?= $(SYNTH_SDC)
LAYOUT_THREADS = $(THREADS)

# fast corner for hold, macros' typical view in both
FAST_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))
FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) FLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" \
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS)

# run one stage, keep its log, show its tail on failure
define layout_stage
	@mkdir -p $(FLOW_DIR)
	@echo "layout stage $(1), log in $(FLOW_DIR)/$(1).log"
	@$(FLOW_ENV) $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -E '^(floorplan|macro|scan|taps|grid|place|timing|cts)' $(FLOW_DIR)/$(1).log || true
endef

.PHONY: floorplan pdn place place-check place-check-selftest cts-trial cts clock-report pictures

# floorplan, pins, macros and scan flops
FLOORPLAN_INPUTS := flow/settings.tcl flow/clock_root.tcl flow/scan_swap.tcl flow/floorplan.tcl \
	$(SYNTH_NETLIST) $(FLOW_SDC)

$(FLOW_DIR)/floorplan.sha: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(SLOW_LIBS) $(PLATFORM_DIR))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(call layout_stage,floorplan)

floorplan: $(FLOW_DIR)/floorplan.odb

# taps and power grid
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl $(FLOW_DIR)/floorplan.sha

$(FLOW_DIR)/pdn.sha: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call content_stamp,$(PDN_INPUTS),)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha
	$(call layout_stage,pdn)

pdn: $(FLOW_DIR)/pdn.odb

# global placement, scan stitching, detailed placement
PLACE_INPUTS := flow/settings.tcl flow/clock_root.tcl flow/scan_stitch.tcl flow/lockup_paths.tcl flow/place.tcl \
	$(FLOW_DIR)/pdn.sha

$(FLOW_DIR)/place.sha: FORCE | $(FLOW_DIR)/pdn.odb
	$(call content_stamp,$(PLACE_INPUTS),)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	$(call layout_stage,place)

place: $(FLOW_DIR)/place.odb

# trial of the core clock tree on the placed design
CTS_TRIAL_INPUTS := flow/settings.tcl flow/clock_root.tcl flow/clock_trunk.tcl flow/clock_memories.tcl \
	flow/cts_trial.tcl $(FLOW_DIR)/place.sha

$(FLOW_DIR)/cts_trial.sha: FORCE | $(FLOW_DIR)/place.odb
	$(call content_stamp,$(CTS_TRIAL_INPUTS),)

$(FLOW_DIR)/cts_trial.odb: $(FLOW_DIR)/cts_trial.sha
	$(call layout_stage,cts_trial)

cts-trial: $(FLOW_DIR)/cts_trial.odb

# clock trees, then setup and hold repair at both corners
CTS_INPUTS := flow/settings.tcl flow/clock_root.tcl flow/clock_trunk.tcl flow/clock_memories.tcl \
	flow/lockup_paths.tcl flow/cts.tcl $(FLOW_DIR)/place.sha

$(FLOW_DIR)/cts.sha: FORCE | $(FLOW_DIR)/place.odb
	$(call content_stamp,$(CTS_INPUTS),$(FAST_LIBS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(call layout_stage,cts)

cts: $(FLOW_DIR)/cts.odb

# insertion and skew of every domain, mode and corner; a miss fails the target
CLOCK_REPORT_DB ?= $(FLOW_DIR)/cts.odb
CLOCK_PARASITICS ?= estimate
CLOCK_REPORT ?= $(FLOW_DIR)/clock_report.txt
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
CLOCK_LIMITED := clk_a clk_b lnk_a lnk_b pclk

clock-report: $(CLOCK_REPORT_DB)
	@rm -f $(CLOCK_REPORT)
	@status=0; \
	for mode in high low shift; do \
		for corner in slow fast; do \
			$(FLOW_ENV) CLOCK_DB=$(CLOCK_REPORT_DB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_TABLE=$(CLOCK_REPORT) \
				CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
				CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_LIMITED="$(CLOCK_LIMITED)" $(LAYOUT_RUN) scripts/clock_report.tcl \
				> $(CLOCK_REPORT:.txt=)_$${mode}_$$corner.log 2>&1 \
				|| { status=1; grep -E '^clock report: miss|rror' $(CLOCK_REPORT:.txt=)_$${mode}_$$corner.log; }; \
		done; \
	done; \
	cat $(CLOCK_REPORT); exit $$status

# pictures for the documents; the viewer writes an image only when a plain
# session opens it, so the picture run leaves out -gui
PICTURE_RUN = $(filter-out -gui,$(VIEW_RUN))

define picture
	@mkdir -p doc/images
	rm -f $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(PICTURE_RUN) scripts/picture.tcl \
		> $(FLOW_DIR)/$(notdir $(2)).log 2>&1 || { tail -20 $(FLOW_DIR)/$(notdir $(2)).log; exit 1; }
	convert $(2) -strip -colors 32 PNG8:$(2)
endef

doc/images/floorplan.png: $(FLOW_DIR)/floorplan.odb scripts/picture.tcl
	$(call picture,$(FLOW_DIR)/floorplan.def,$@)

doc/images/placement.png: $(FLOW_DIR)/place.odb scripts/picture.tcl
	$(call picture,$(FLOW_DIR)/place.def,$@)

pictures: doc/images/floorplan.png doc/images/placement.png

# floorplan and scan targets on the placed design
PLACE_CHECK_OPTIONS = --platform $(PLATFORM_DIR) --die-aspect 1.5 --aspect-tolerance 0.02 \
	--utilization 48 --utilization-tolerance 1 --chains 16 --chain-spread 0.10 --top-layer M7

place-check: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --floorplan-def $(FLOW_DIR)/floorplan.def \
		--settings flow/settings.tcl $(PLACE_CHECK_OPTIONS)

# each broken copy of the placed layout must fail its own check
place-check-selftest: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan_selftest.py $(FLOW_DIR)/selftest $(FLOW_DIR)/place.def \
		$(FLOW_DIR)/floorplan.def flow/settings.tcl -- $(PLACE_CHECK_OPTIONS)
