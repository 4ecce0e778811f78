OWN_DIR := $(BUILD)/own
OWN_PLATFORM = $(FLOW_HOME)/platforms/asap7
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)

.PHONY: scan-shift xprop design-figures spare-reach pin-compare pin-compare-selftest pin-table signoff-run signoff-run-1350 signoff-clocks \
	signoff own-checks-selftest

# scan shift through every chain of the routed netlist
SCAN_NETLIST ?= $(FLOW_DIR)/final.v

scan-shift: $(FLOW_DIR)/final.odb
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --out $(OWN_DIR)/scan --platform $(OWN_PLATFORM) \
		--simulator "$(SIM_RUN)"

# four-state run of the RTL through each reset
XPROP_RTL ?= $(RTL_FILES) $(sort $(wildcard rtl/models/*.v))

xprop:
	python3 scripts/xprop.py $(XPROP_RTL) --out $(OWN_DIR)/xprop --platform $(OWN_PLATFORM) \
		--simulator "$(SIM_RUN)"

# threshold share, outline, starting utilization and chain lengths
FIGURES_DEF ?= $(FLOW_DIR)/final.def

design-figures: $(FLOW_DIR)/final.odb
	python3 scripts/design_figures.py $(FIGURES_DEF) --floorplan-def $(FLOW_DIR)/floorplan.def \
		--placed-def $(FLOW_DIR)/place.def --platform $(OWN_PLATFORM)

# count, area and reach of the spare groups, and the free spares by kind and region
spare-reach: $(FLOW_DIR)/final.odb
	@mkdir -p $(OWN_DIR)
	python3 scripts/spare_reach.py $(FIGURES_DEF) --platform $(OWN_PLATFORM) --csv $(OWN_DIR)/spares_free.csv

# outline and pins against release 1.2, so that every speed grade drops into its place
PIN_TABLE ?= signoff/pins_release_1.2.csv
PIN_DEF ?= $(FLOW_DIR)/final.def

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

pin-compare: $(PIN_DEF)
	python3 scripts/pin_compare.py $(PIN_TABLE) $(PIN_DEF)

# copies with one pin moved by a track along x or put two layers down; the
# default pin lies on the north edge, so the move keeps it on the outline
PIN_SELFTEST_PIN ?= clk_a
PIN_SELFTEST_DIR := $(OWN_DIR)/pin-selftest

pin-compare-selftest: $(PIN_DEF)
	@rm -rf $(PIN_SELFTEST_DIR)
	@mkdir -p $(PIN_SELFTEST_DIR)
	@awk -v pin='$(PIN_SELFTEST_PIN)' '$$1 == "TRACKS" && $$2 == "X" && !($$9 in step) { step[$$9] = $$7 } \
		$$1 == "PINS" { pins = 1 } $$1 == "END" && $$2 == "PINS" { pins = 0 } \
		$$1 == "-" { inside = pins && $$2 == pin } \
		inside && $$2 == "LAYER" { layer = $$3 } \
		inside && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 += step[layer]; inside = 0 } { print }' \
		$(PIN_DEF) > $(PIN_SELFTEST_DIR)/moved.def
	@awk -v pin='$(PIN_SELFTEST_PIN)' '$$1 == "PINS" { pins = 1 } $$1 == "END" && $$2 == "PINS" { pins = 0 } \
		$$1 == "-" { inside = pins && $$2 == pin } \
		inside && $$2 == "LAYER" { $$3 = "M" (substr($$3, 2) - 2) } { print }' \
		$(PIN_DEF) > $(PIN_SELFTEST_DIR)/layer.def
	@status=0; \
	for copy in moved layer; do \
		log=$(PIN_SELFTEST_DIR)/$$copy.log; \
		if cmp -s $(PIN_SELFTEST_DIR)/$$copy.def $(PIN_DEF); then \
			echo "selftest: $$copy.def is not broken"; status=1; \
		elif python3 scripts/pin_compare.py $(PIN_TABLE) $(PIN_SELFTEST_DIR)/$$copy.def > $$log 2>&1; then \
			echo "selftest: pin compare passes the DEF with $(PIN_SELFTEST_PIN) $$copy"; status=1; \
		elif ! grep -qF 'FAIL $(PIN_SELFTEST_PIN) ' $$log; then \
			echo "selftest: pin compare fails the $$copy DEF, but not at $(PIN_SELFTEST_PIN): $$(grep -m 1 '^FAIL' $$log)"; status=1; \
		else echo "selftest: pin compare fails the $$copy DEF: $$(grep -m 1 -F 'FAIL $(PIN_SELFTEST_PIN) ' $$log)"; fi; \
	done; \
	exit $$status

# the table again, only from the layout whose SHA-256 its header gives
PIN_TABLE_DEF ?= $(FLOW_DIR)/final.def
PIN_TABLE_LAYOUT ?= release 1.2's base layout
PIN_TABLE_SHA256 ?= $(shell sed -n '1s/.*SHA-256 \([0-9a-f]*\).*/\1/p' $(PIN_TABLE))

pin-table: $(PIN_TABLE_DEF)
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --layout "$(PIN_TABLE_LAYOUT)" --sha256 "$(PIN_TABLE_SHA256)" \
		--out $(PIN_TABLE)

# the sign-off command on the routed layout and the clock trees on extracted wires
SIGNOFF_ARGS ?=

signoff-run: $(FLOW_DIR)/final.gds
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# the same layout signed off for the 1.35 GHz grade
SIGNOFF_1350_OUT ?= $(BUILD)/signoff/$(DESIGN)_1350

signoff-run-1350: $(FLOW_DIR)/final.gds
	signoff run signoff/$(DESIGN)_1350.toml --out $(SIGNOFF_1350_OUT) $(SIGNOFF_ARGS)

signoff-clocks: $(FLOW_DIR)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(FLOW_DIR)/final.odb CLOCK_PARASITICS=extract CLOCK_SPEF=$(FLOW_DIR)/final.spef \
		CLOCK_REPORT=$(FLOW_DIR)/clock_report_final.txt

# The layout is built first and alone, so that no step starts a stage of the
# flow while another runs it. Every step runs even when one before it fails.
SIGNOFF_STEPS := signoff-run-1350 signoff-run signoff-clocks scan-shift rate-switch rate-switch-1125 xprop design-figures \
	spare-reach pin-compare
SIGNOFF_MAKE ?= $(MAKE) --no-print-directory

signoff:
	@mkdir -p $(OWN_DIR)
	@failed=""; \
	for step in gds $(SIGNOFF_STEPS); do \
		log=$(OWN_DIR)/$$step.log; \
		start=$$(date +%s); \
		if $(SIGNOFF_MAKE) $$step > $$log 2>&1; then verdict=pass; else verdict=FAIL; failed="$$failed $$step"; fi; \
		printf '%-5s %-16s %5d s  log %s\n' $$verdict $$step $$(( $$(date +%s) - start )) $$log; \
		grep -E '^(PASS|FAIL|OPEN|CLOSED|N/A) |^ +fail |miss' $$log | head -40 | sed 's/^/      /'; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off passed"

# each check must fail on a broken copy of its input
SELFTEST_DIR := $(OWN_DIR)/selftest

own-checks-selftest: $(FLOW_DIR)/final.odb
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)/rtl
	@status=0; \
	awk '/\.SI\(/ && ++count == 100 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }' \
		$(SCAN_NETLIST) > $(SELFTEST_DIR)/tied.v; \
	awk 'NR == FNR { if (/\.SI\(/) { count++; if (count == 100) first = $$0; if (count == 6000) second = $$0 } next } \
		/\.SI\(/ { seen++; if (seen == 100) { print second; next } if (seen == 6000) { print first; next } } { print }' \
		$(SCAN_NETLIST) $(SCAN_NETLIST) > $(SELFTEST_DIR)/swapped.v; \
	sed "s/beat_valid_q <= 1'b0;/beat_valid_q <= beat_valid_q;/" rtl/esm_res_in.v > $(SELFTEST_DIR)/rtl/esm_res_in.v; \
	sed -E 's/^(\s*- \S+ (AO32x1|INVx1|BUFx2))_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(FIGURES_DEF) > $(SELFTEST_DIR)/slvt.def; \
	for copy in tied.v swapped.v rtl/esm_res_in.v slvt.def; do \
		if cmp -s $(SELFTEST_DIR)/$$copy $(SCAN_NETLIST) || cmp -s $(SELFTEST_DIR)/$$copy rtl/esm_res_in.v \
			|| cmp -s $(SELFTEST_DIR)/$$copy $(FIGURES_DEF); then \
			echo "selftest: $$copy is not broken"; status=1; fi; \
	done; \
	for copy in tied swapped; do \
		if python3 scripts/scan_shift.py $(SELFTEST_DIR)/$$copy.v --out $(SELFTEST_DIR)/scan_$$copy \
			--platform $(OWN_PLATFORM) --simulator "$(SIM_RUN)" > $(SELFTEST_DIR)/scan_$$copy.log 2>&1; then \
			echo "selftest: scan shift passes the $$copy netlist"; status=1; \
		else echo "selftest: scan shift fails the $$copy netlist: $$(grep -m 1 '^FAIL' $(SELFTEST_DIR)/scan_$$copy.log)"; fi; \
	done; \
	if python3 scripts/xprop.py $(filter-out rtl/esm_res_in.v,$(XPROP_RTL)) $(SELFTEST_DIR)/rtl/esm_res_in.v \
		--out $(SELFTEST_DIR)/xprop --platform $(OWN_PLATFORM) --simulator "$(SIM_RUN)" > $(SELFTEST_DIR)/xprop.log 2>&1; then \
		echo "selftest: xprop passes the RTL without the beat valid reset"; status=1; \
	else echo "selftest: xprop fails the RTL without the beat valid reset: $$(grep -m 1 '^FAIL' $(SELFTEST_DIR)/xprop.log | cut -c 1-100)"; fi; \
	if python3 scripts/design_figures.py $(SELFTEST_DIR)/slvt.def --floorplan-def $(FLOW_DIR)/floorplan.def \
		--placed-def $(FLOW_DIR)/place.def --platform $(OWN_PLATFORM) > $(SELFTEST_DIR)/figures.log 2>&1; then \
		echo "selftest: design figures pass the DEF with SLVT masters"; status=1; \
	else echo "selftest: design figures fail the DEF with SLVT masters: $$(grep -m 1 '^FAIL' $(SELFTEST_DIR)/figures.log)"; fi; \
	exit $$status
