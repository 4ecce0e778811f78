BUILD := build
THREADS ?= 8
SAMPLES_PER_CYCLE ?= 8
DESIGN := sapele_esm

export BUILD THREADS SAMPLES_PER_CYCLE DESIGN

.PHONY: all help
all: place

help:
	@echo "targets: cases bench synth floorplan place signoff-early signoff check"

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk

# placed design: constraints, macros, supplies, and its netlist for the equivalence check
.PHONY: place-gate
$(FLOW_DIR)/place_checks.ok: $(FLOW_DIR)/place.odb flow/place_checks.tcl flow/settings.tcl $(FLOW_SDC)
	@echo "placement checks, log in $(FLOW_DIR)/place_checks.log"
	@rm -f $@
	@$(FLOW_ENV) $(LAYOUT_RUN) flow/place_checks.tcl > $(FLOW_DIR)/place_checks.log 2>&1 \
		|| { grep -E '^place check|Error|ERROR' $(FLOW_DIR)/place_checks.log | head -60; exit 1; }
	@grep -E '^place check' $(FLOW_DIR)/place_checks.log
	@if grep -E '(STA-[0-9]+|ORD-[0-9]+).*(not found|matched no|no such|unknown)' $(FLOW_DIR)/place_checks.log; then \
		echo "placement checks: a constraint matches nothing"; exit 1; fi
	@touch $@

place-gate: $(FLOW_DIR)/place_checks.ok

# sign-off and continuous integration
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-early equiv-place signoff
ci:
	@scripts/ci_steps.sh model-test ci-function place-gate equiv-place ci-early place-check place-check-selftest

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff-function

equiv-place: $(FLOW_DIR)/place_checks.ok
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/place.v EQ_DIR=$(BUILD)/eq-place

ci-early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff-early
