BUILD := build
THREADS ?= 8
SAMPLES_PER_CYCLE ?= 8
DESIGN := sapele_esm

export BUILD THREADS SAMPLES_PER_CYCLE DESIGN

# a recipe that fails leaves no target behind, so that the next make redoes it
.DELETE_ON_ERROR:

.PHONY: all help
all: place

help:
	@echo "targets: cases bench synth floorplan place signoff-early signoff check"

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include tb/rate_switch.mk
-include eco/eco.mk
-include model/model.mk
-include signoff.mk
-include eco/layout.mk

# placed design: constraints of every mode, macros, supplies, and its netlist for the equivalence check
PLACE_CHECK_MODES := high low shift 1350_high 1350_low 1350_shift flow
PLACE_CHECK_LOG = $(1)/place_checks_$(2).log

define place_checks
	@rm -f $(1)/place_checks_failed
	@for mode in $(PLACE_CHECK_MODES); do \
		log=$(1)/place_checks_$$mode.log; \
		sdc=$(if $(2),$(2),constraints/$(DESIGN)_$$mode.sdc); \
		if ! CHECK_SDC=$$sdc $(FLOW_ENV) FLOW_OUT=$(1) $(LAYOUT_RUN) flow/place_checks.tcl > $$log 2>&1; then \
			echo "placement checks, mode $$mode: failed"; touch $(1)/place_checks_failed; fi; \
		grep -E '^place check|^  ' $$log | head -20 | sed "s/^/$$mode: /"; \
		if grep -E '(STA|ORD)-[0-9]+.*(not found|matched no|no such|unknown)' $$log; then \
			echo "placement checks, mode $$mode: a constraint matches nothing"; touch $(1)/place_checks_failed; fi; \
	done
	@test ! -f $(1)/place_checks_failed
endef

.PHONY: place-gate place-gate-selftest
$(FLOW_DIR)/place_checks.ok: $(FLOW_DIR)/place.odb flow/place_checks.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
	@rm -f $@
	$(call place_checks,$(FLOW_DIR),)
	@touch $@

place-gate: $(FLOW_DIR)/place_checks.ok

# the checks must fail on a broken database and on a constraint that matches nothing
PLACE_BAD_DIR := $(BUILD)/place-gate-selftest
place-gate-selftest: $(FLOW_DIR)/place.odb
	@rm -rf $(PLACE_BAD_DIR) && mkdir -p $(PLACE_BAD_DIR)
	@cp $(FLOW_DIR)/*.lef $(PLACE_BAD_DIR)/ 2>/dev/null || true
	@GOOD_ODB=$(FLOW_DIR)/place.odb $(FLOW_ENV) FLOW_OUT=$(PLACE_BAD_DIR) $(LAYOUT_RUN) flow/place_checks_bad.tcl > $(PLACE_BAD_DIR)/bad.log 2>&1
	@if $(MAKE) --no-print-directory place-gate-run PLACE_RUN_DIR=$(PLACE_BAD_DIR) PLACE_CHECK_MODES=high > $(PLACE_BAD_DIR)/database.log 2>&1; then \
		echo "placement checks passed a macro off the grid and a loose supply pin"; exit 1; fi
	@grep -E 'off the manufacturing grid|not fixed|on no supply net' $(PLACE_BAD_DIR)/database.log | head -3
	@{ cat constraints/$(DESIGN)_high.sdc; echo 'set_false_path -from [get_pins no_such_cell/Q]'; } > $(PLACE_BAD_DIR)/unmatched.sdc
	@sed 's|\[info script\]|constraints/$(DESIGN)_high.sdc|' $(PLACE_BAD_DIR)/unmatched.sdc > $(PLACE_BAD_DIR)/unmatched_fixed.sdc
	@if $(MAKE) --no-print-directory place-gate-run PLACE_RUN_DIR=$(FLOW_DIR) PLACE_CHECK_MODES=high PLACE_SDC=$(PLACE_BAD_DIR)/unmatched_fixed.sdc > $(PLACE_BAD_DIR)/unmatched.log 2>&1; then \
		echo "placement checks passed a constraint that matches nothing"; exit 1; fi
	@grep -E 'matches nothing' $(PLACE_BAD_DIR)/unmatched.log | head -2
	@grep -v 'set_output_delay.*residual_outputs' constraints/ports.sdc > $(PLACE_BAD_DIR)/ports.sdc
	@sed 's|source $$constraint_dir/ports.sdc|source $(PLACE_BAD_DIR)/ports.sdc|; s|\[file dirname \[info script\]\]|constraints|' constraints/$(DESIGN)_high.sdc > $(PLACE_BAD_DIR)/unconstrained.sdc
	@if $(MAKE) --no-print-directory place-gate-run PLACE_RUN_DIR=$(FLOW_DIR) PLACE_CHECK_MODES=high PLACE_SDC=$(PLACE_BAD_DIR)/unconstrained.sdc > $(PLACE_BAD_DIR)/unconstrained.log 2>&1; then \
		echo "placement checks passed outputs with no output delay"; exit 1; fi
	@grep -E 'other lines' $(PLACE_BAD_DIR)/unconstrained.log | head -2
	@echo "placement checks fail on all three bad inputs"

.PHONY: place-gate-run
place-gate-run:
	$(call place_checks,$(PLACE_RUN_DIR),$(PLACE_SDC))

# design description of the 1.35 GHz grade, written from design.json. JSON takes no comment, so the
# generator is named here: scripts/design_grade.py with the arguments below.
DESIGN_GRADE_FILE ?= design_1350.json
DESIGN_GRADE_ARGS := --clock clk_a=0.7407 --clock clk_b=1.4815 --sdc constraints/$(DESIGN)_1350_high.sdc

.PHONY: design-grade design-grade-check
design-grade:
	python3 scripts/design_grade.py design.json $(DESIGN_GRADE_ARGS) --out $(DESIGN_GRADE_FILE)

design-grade-check:
	@mkdir -p $(BUILD)/design-grade
	@python3 scripts/design_grade.py design.json $(DESIGN_GRADE_ARGS) --out $(BUILD)/design-grade/expected.json
	@if ! diff -u $(DESIGN_GRADE_FILE) $(BUILD)/design-grade/expected.json; then \
		echo "FAIL $(DESIGN_GRADE_FILE) is not what scripts/design_grade.py writes from design.json (make design-grade)"; exit 1; fi
	@echo "PASS $(DESIGN_GRADE_FILE) matches design.json"

# sign-off and continuous integration
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-function-1350 ci-early equiv-place signoff
ci:
	@scripts/ci_steps.sh model-test design-grade-check ci-function ci-function-1350 bench-clocks bench-any-start unit-front unit-back unit-regfile place-gate place-gate-selftest equiv-place ci-early place-check place-check-selftest

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# the bench at the 1.35 GHz grade's clocks
ci-function-1350:
	signoff run signoff/$(DESIGN)_1350.toml --only design,bench --out $(BUILD)/signoff-function-1350

equiv-place: $(FLOW_DIR)/place_checks.ok
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/place.v EQ_DIR=$(BUILD)/eq-place

ci-early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff-early
	signoff run signoff/$(DESIGN)_1350.toml --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff-early-1350
