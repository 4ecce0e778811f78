# The metal-only change on the base's final database: map the patch onto
# spares, route the changed nets in a scratch session, splice, check and time.
ECO_LAYOUT_DIR := $(BUILD)/eco/layout
ECO_BASE_SHA := eco/base_def.sha256
ECO_ENV = $(FLOW_ENV) ECO_OUT=$(ECO_LAYOUT_DIR) ECO_BASE_DB=$(FLOW_DIR)/final.odb

.PHONY: eco-layout eco-gds eco-signoff-run eco-clocks eco-scan-shift eco-rate-switch eco-spare-reach eco-xprop \
	eco-figures eco-clock-compare-selftest eco-masks eco-masks-selftest

# The base is rebuilt from its own scripts; a final DEF that differs from the
# one signed off stops the change before it starts. A change records its base's
# SHA-256 in eco/base_def.sha256 and its edits in eco/layout_patch.tcl.
$(ECO_LAYOUT_DIR)/base.ok: $(FLOW_DIR)/final.odb $(ECO_BASE_SHA)
	@mkdir -p $(@D)
	@rm -f $@
	@expected=$$(cut -d ' ' -f 1 $(ECO_BASE_SHA)); actual=$$(sha256sum $(FLOW_DIR)/final.def | cut -d ' ' -f 1); \
	if [ "$$expected" != "$$actual" ]; then \
		echo "eco: the base's final DEF has SHA-256 $$actual, not the recorded $$expected; the change stops"; exit 1; fi; \
	echo "eco: the base's final DEF has the recorded SHA-256 $$actual"
	@touch $@

define eco_stage
	@echo "eco stage $(1), log in $(ECO_LAYOUT_DIR)/$(1).log"
	@$(ECO_ENV) $(2) $(LAYOUT_RUN) eco/$(1).tcl > $(ECO_LAYOUT_DIR)/$(1)$(3).log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/$(1)$(3).log; exit 1; }
	@grep -E '^eco' $(ECO_LAYOUT_DIR)/$(1)$(3).log || true
endef

$(ECO_LAYOUT_DIR)/patched.def: $(ECO_LAYOUT_DIR)/base.ok eco/apply.tcl eco/layout_patch.tcl flow/settings.tcl
	$(call eco_stage,apply)

$(ECO_LAYOUT_DIR)/scratch.def: $(ECO_LAYOUT_DIR)/patched.def eco/route.tcl
	$(call eco_stage,route)

$(ECO_LAYOUT_DIR)/spliced.def: $(ECO_LAYOUT_DIR)/scratch.def eco/splice.py
	python3 eco/splice.py $(ECO_LAYOUT_DIR) $@

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/spliced.def eco/finish.tcl flow/extract.tcl $(LAYOUT_TIMER)
	$(call eco_stage,finish,ECO_MODE=functional,_functional)
	$(call eco_stage,finish,ECO_MODE=shift,_shift)

eco-layout: $(ECO_LAYOUT_DIR)/final.odb

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.odb flow/gds.py
	@PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) GDS_DEF=$(ECO_LAYOUT_DIR)/final.def GDS_OUT=$@ \
		GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" klayout -zz -r flow/gds.py > $(ECO_LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	@grep -E '^gds' $(ECO_LAYOUT_DIR)/gds.log

eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# the sign-off of the change and the project's own checks on its layout
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco
ECO_OWN_DIR := $(BUILD)/own/eco

eco-signoff-run: $(ECO_LAYOUT_DIR)/final.gds eco-synth eco-sources
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

eco-clocks: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(ECO_LAYOUT_DIR)/final.odb CLOCK_PARASITICS=extract \
		CLOCK_SPEF=$(ECO_LAYOUT_DIR)/final.spef CLOCK_REPORT=$(ECO_LAYOUT_DIR)/clock_report.txt
	python3 scripts/clock_compare.py $(FLOW_DIR)/clock_report_final.txt $(ECO_LAYOUT_DIR)/clock_report.txt --limit 2.0

# the comparison must fail on a report whose core skew moved by 3 ps
eco-clock-compare-selftest:
	@mkdir -p $(ECO_OWN_DIR)
	@awk '!done && $$3 == "core" { $$11 = sprintf("%.1f", $$11 + 3.0); done = 1 } { print }' \
		$(FLOW_DIR)/clock_report_final.txt > $(ECO_OWN_DIR)/clock_report_moved.txt
	@if python3 scripts/clock_compare.py $(FLOW_DIR)/clock_report_final.txt $(ECO_OWN_DIR)/clock_report_moved.txt \
		> $(ECO_OWN_DIR)/clock_compare_selftest.log 2>&1; then \
		echo "clock compare passed a core skew 3 ps off"; exit 1; fi
	@grep -E '^FAIL|moves by' $(ECO_OWN_DIR)/clock_compare_selftest.log | head -2

eco-scan-shift: $(ECO_LAYOUT_DIR)/final.odb
	python3 scripts/scan_shift.py $(ECO_LAYOUT_DIR)/final.v --out $(ECO_OWN_DIR)/scan --platform $(OWN_PLATFORM) \
		--simulator "$(SIM_RUN)"

# the patched bench, which expects the commit-done flag
eco-rate-switch: $(ECO_LAYOUT_DIR)/final.odb eco-sources
	$(MAKE) --no-print-directory rate-switch RATE_SWITCH_DB=$(ECO_LAYOUT_DIR)/final.odb RATE_SWITCH_DIR=$(ECO_OWN_DIR)/rate_switch \
		RATE_SWITCH_BENCH=$(ECO_SRC)/tb/rate_switch/rate_switch_tb.sv

eco-spare-reach: $(ECO_LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_OWN_DIR)
	python3 scripts/spare_reach.py $(ECO_LAYOUT_DIR)/final.def --platform $(OWN_PLATFORM) --csv $(ECO_OWN_DIR)/spares_free.csv

# M1 and the layers above M4 as drawn in the two GDS files; the comparison
# must fail when M2, which the change uses, is named frozen
ECO_FROZEN_MASKS := M1 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

eco-masks: $(ECO_LAYOUT_DIR)/final.gds $(FLOW_DIR)/final.gds
	$${PYTHON_EXE:?names no Python with the klayout module} scripts/mask_diff.py $(FLOW_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.gds \
		--frozen $(ECO_FROZEN_MASKS)

eco-masks-selftest: $(ECO_LAYOUT_DIR)/final.gds $(FLOW_DIR)/final.gds
	@mkdir -p $(ECO_OWN_DIR)
	@if $${PYTHON_EXE:?names no Python with the klayout module} scripts/mask_diff.py $(FLOW_DIR)/final.gds \
		$(ECO_LAYOUT_DIR)/final.gds --frozen M2 > $(ECO_OWN_DIR)/mask_diff_selftest.log 2>&1; then \
		echo "the mask comparison passed a changed M2 named frozen"; exit 1; fi
	@grep -E '^FAIL' $(ECO_OWN_DIR)/mask_diff_selftest.log

eco-xprop: eco-sources
	$(MAKE) --no-print-directory xprop OWN_DIR=$(ECO_OWN_DIR) \
		XPROP_RTL="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ') $$(ls $(ECO_SRC)/rtl/models/*.v | sort | tr '\n' ' ')"

eco-figures: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory design-figures FIGURES_DEF=$(ECO_LAYOUT_DIR)/final.def

ECO_SIGNOFF_STEPS := eco-signoff-run eco-clocks eco-clock-compare-selftest eco-masks eco-scan-shift eco-rate-switch \
	eco-xprop eco-figures eco-spare-reach

# the patched RTL, synthesized as the base's is, for the change's equivalence
ECO_SYN_DIR := $(BUILD)/eco/syn

.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# the integration notes' table of free spares, from the changed layout
.PHONY: spare-table
spare-table: $(ECO_LAYOUT_DIR)/final.odb
	python3 scripts/spare_reach.py $(ECO_LAYOUT_DIR)/final.def --platform $(OWN_PLATFORM) --rst doc/integration.rst \
		$(if $(SPARE_RUN),--run '$(SPARE_RUN)')
