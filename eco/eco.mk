ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_EDIT := $(ECO_DIR)/edit
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := rtl tb design.json
ECO_THREADS ?= 4

# A metal-only change brings eco/rtl.patch and eco/tb.patch, made against the
# tree of the base that it changes, and names here the runs that its test patch
# adds or changes (ECO_RUNS) and those that must fail on the base (ECO_SELFTEST_RUNS).
# The stage was last run for release 1.2, whose change is now part of the RTL.
ECO_RUNS ?=

.PHONY: eco-sources eco-bench eco-bench-all eco-bench-selftest eco-edit eco-patches

# copies of the RTL, the bench and the design description, with both patches applied. an offset is
# accepted, fuzz is not.
eco-sources:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
		test -s $$patch_file || { echo "$$patch_file missing or empty"; exit 1; }; \
		patch -d $(ECO_SRC) -p0 -N -s --fuzz=0 --no-backup-if-mismatch < $$patch_file > $(ECO_DIR)/patch.log 2>&1 \
			|| { cat $(ECO_DIR)/patch.log; echo "$$patch_file does not apply cleanly"; exit 1; }; \
	done
	@python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) --out $(ECO_DIR)/design.json
	@echo "patched copies in $(ECO_SRC), design description $(ECO_DIR)/design.json"

# the bench as tb/bench.mk builds it, from the given bench and RTL directories
define eco_bench_build
	@rm -rf $(1) && mkdir -p $(1)
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(ECO_THREADS) \
		--top-module sapele_esm_tb -I$(2) --Mdir $(1)/obj -o Vsapele_esm_tb \
		$(sort $(wildcard $(3)/*.v)) $(sort $(wildcard $(3)/models/*.v)) $(2)/unit/infra_cells.v \
		$(2)/sapele_esm_tb.sv > $(1)/build.log 2>&1 \
		|| { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
endef

ECO_BENCH_DIR := $(ECO_DIR)/bench

eco-bench: eco-sources
	@test -n "$(strip $(ECO_RUNS))" || { echo "ECO_RUNS names no run"; exit 1; }
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_SRC)/tb,$(ECO_SRC)/rtl)
	$(call bench_runs,$(ECO_BENCH_DIR)/obj/Vsapele_esm_tb,$(ECO_RUNS),$(ECO_BENCH_DIR))

# every run of the bench list on the patched copies
eco-bench-all: eco-sources
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_SRC)/tb,$(ECO_SRC)/rtl)
	$(call bench_runs,$(ECO_BENCH_DIR)/obj/Vsapele_esm_tb,$(BENCH_RUNS) $(BENCH_START_RUNS) $(filter-out $(BENCH_RUNS),$(ECO_RUNS)),$(ECO_BENCH_DIR))

# the patched bench on the RTL of the work tree, where every new run must fail
ECO_SELFTEST_DIR := $(ECO_DIR)/selftest
ECO_SELFTEST_RUNS ?=

eco-bench-selftest: eco-sources
	@test -n "$(strip $(ECO_SELFTEST_RUNS))" || { echo "ECO_SELFTEST_RUNS names no run"; exit 1; }
	$(call eco_bench_build,$(ECO_SELFTEST_DIR),$(ECO_SRC)/tb,rtl)
	@for run in $(ECO_SELFTEST_RUNS); do \
		if $(MAKE) --no-print-directory eco-bench-run ECO_RUN_BIN=$(ECO_SELFTEST_DIR)/obj/Vsapele_esm_tb \
			ECO_RUN_LIST=$$run ECO_RUN_DIR=$(ECO_SELFTEST_DIR) > $(ECO_SELFTEST_DIR)/$$run.verdict 2>&1; then \
			echo "$$run passed on the RTL without the change"; exit 1; fi; \
		grep -E '^[a-z_,]+ +FAIL' $(ECO_SELFTEST_DIR)/$$run.verdict; \
	done
	@echo "every new run fails on the RTL without the change"

.PHONY: eco-bench-run
eco-bench-run:
	$(call bench_runs,$(ECO_RUN_BIN),$(ECO_RUN_LIST),$(ECO_RUN_DIR))

# a tree to edit: copies of the work tree with the patches applied, fuzz allowed. after a change to
# rtl/ or tb/, make it again, resolve any .rej file by hand, then regenerate the patches.
eco-edit:
	@test ! -e $(ECO_EDIT) || { echo "$(ECO_EDIT) exists; remove it first"; exit 1; }
	@mkdir -p $(ECO_EDIT) $(ECO_EDIT).base
	@cp -r $(ECO_COPIED) $(ECO_EDIT)/
	@cp -r $(ECO_COPIED) $(ECO_EDIT).base/
	@for patch_file in $(ECO_PATCHES); do \
		test ! -s $$patch_file || patch -d $(ECO_EDIT) -p0 -N < $$patch_file || echo "$$patch_file: resolve the .rej files"; \
	done

eco-patches:
	eco/diff_tree.sh $(ECO_EDIT).base $(ECO_EDIT) rtl > $(ECO_DIR)/rtl.patch
	eco/diff_tree.sh $(ECO_EDIT).base $(ECO_EDIT) tb design.json > $(ECO_DIR)/tb.patch
	@grep -q '^+++ ' $(ECO_DIR)/rtl.patch && grep -q '^+++ ' $(ECO_DIR)/tb.patch || { echo "an empty patch"; exit 1; }
	mv $(ECO_DIR)/rtl.patch eco/rtl.patch
	mv $(ECO_DIR)/tb.patch eco/tb.patch
	@grep -H '^+++ ' eco/rtl.patch eco/tb.patch
