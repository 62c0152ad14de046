# ==============================================================================
# coverage.mk  Every line and branch of chosen units reached by the testbench
# ==============================================================================

# unit-coverage builds the testbench and the directed port-rule bench on the
# RTL below COVERAGE_RTL (the checkout by default, or any copy holding rtl/)
# with line and branch coverage, runs every test list of design.json and
# every port-rule test at the 160 MHz period, and merges the counts (and
# writes them as annotated sources for reading). scripts/unit_coverage.py
# then requires every line and branch point of each unit in COVERAGE_UNITS
# to be reached by one bench or the other, except the lines that the
# sign-off configuration excludes with a reason. A run must end in BENCH PASS, and a
# run that can't be built, times out or writes no counts fails the check.
#
# unit-coverage-bad applies each patch of tb/coverage_faults to a copy of the
# RTL, and the check must then fail on the points that the patch names in its
# line 'Points: TEXT', a text of the unreached source lines.

BUILD     ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

COVERAGE_DIR     ?= $(BUILD)/unit_coverage
COVERAGE_RTL     ?= .
COVERAGE_UNITS   ?= pkt_rx
COVERAGE_PERIOD  ?= 6.25
COVERAGE_SECONDS ?= 120
COVERAGE_JOBS    ?= 4
COVERAGE_CONFIG  := signoff/sts_top.shared.toml
COVERAGE_FAULTS  := $(basename $(notdir $(wildcard tb/coverage_faults/*.patch)))

COVERAGE_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COVERAGE_MODELS  := $(COVERAGE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(COVERAGE_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    $(COVERAGE_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    tb/cell_models.sv

# Benches, their files and their runs: a run is a comma-separated test list
COVERAGE_BENCHES            := sts_tb port_rules_tb
COVERAGE_FILES_sts_tb        := tb/sts_tb_pkg.sv tb/sts_tb.sv
COVERAGE_FILES_port_rules_tb := tb/sts_tb_pkg.sv tb/port_rules_tb.sv
COVERAGE_RUNS_sts_tb          = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
COVERAGE_RUNS_port_rules_tb   = $(PORT_RULES_TESTS)

# ------------------------------------------------------------------------------
# Simulator: line and branch coverage needs Verilator itself
# ------------------------------------------------------------------------------

COVERAGE_SIM         ?= verilator
COVERAGE_MERGE       ?= verilator_coverage
COVERAGE_SIM_OPTIONS ?= --binary --timing --timescale 1ns/1ps -j 4 --coverage-line \
                        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                        --x-initial unique --x-assign unique
COVERAGE_RUN_OPTIONS ?= +verilator+seed+1 +verilator+rand+reset+2

# $(call coverage_build,DIR,RTL folder,bench)
define coverage_build
rm -rf $(1)/$(3)
mkdir -p $(1)/$(3)
$(COVERAGE_SIM) $(COVERAGE_SIM_OPTIONS) --top-module $(3) --Mdir $(1)/$(3)/obj -o bench -Itb \
    $(COVERAGE_MODELS) $(addprefix $(2)/,$(RTL_FILES)) $(COVERAGE_FILES_$(3)) > $(1)/$(3)/build.log 2>&1 \
    || { tail -20 $(1)/$(3)/build.log; exit 1; }
endef

# $(call coverage_check,DIR,RTL folder): every run, the merge and the check
define coverage_check
$(foreach bench,$(COVERAGE_BENCHES),$(call coverage_build,$(1),$(2),$(bench))
)
rm -rf $(1)/annotated $(1)/merged.dat
@runs=""; \
for bench in $(COVERAGE_BENCHES); do \
    case $$bench in \
        sts_tb)        list="$(COVERAGE_RUNS_sts_tb)" ;; \
        port_rules_tb) list="$(COVERAGE_RUNS_port_rules_tb)" ;; \
    esac; \
    for run in $$list; do runs="$$runs $$bench:$$run"; done; \
done; \
printf '%s\n' $$runs | xargs -P $(COVERAGE_JOBS) -I PAIR bash -c ' \
    bench=$${0%%:*}; run=$${0#*:}; name=$$(echo $$run | tr , _); \
    log=$(1)/$$bench/$$name.log; rm -f $(1)/$$bench/$$name.dat; \
    timeout $(COVERAGE_SECONDS) $(1)/$$bench/obj/bench $(COVERAGE_RUN_OPTIONS) +test=$$run \
        +period_ns=$(COVERAGE_PERIOD) +verilator+coverage+file+$(1)/$$bench/$$name.dat > $$log 2>&1; \
    if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && [ -s $(1)/$$bench/$$name.dat ] \
       && ! grep -q -E "BENCH FAIL|check failed|%Error|Assertion failed" $$log; \
    then echo "unit coverage run $$bench $$run: PASS"; \
    else echo "unit coverage run $$bench $$run: FAIL, see $$log"; fi' PAIR | tee $(1)/runs.txt; \
count=$$(printf '%s\n' $$runs | wc -l); \
passed=$$(grep -c ': PASS$$' $(1)/runs.txt || true); \
if [ "$$passed" != "$$count" ]; then echo "unit coverage: FAIL, $$passed of $$count runs passed"; exit 1; fi
$(COVERAGE_MERGE) --write $(1)/merged.dat $(1)/*/*.dat > $(1)/merge.log 2>&1 || { cat $(1)/merge.log; exit 1; }
$(COVERAGE_MERGE) --annotate $(1)/annotated --annotate-points --annotate-min 1 $(1)/merged.dat >> $(1)/merge.log 2>&1 \
    || { cat $(1)/merge.log; exit 1; }
endef

.PHONY: unit-coverage unit-coverage-bad $(addprefix unit-coverage-fault-,$(COVERAGE_FAULTS))

# ------------------------------------------------------------------------------
# The check on the RTL
# ------------------------------------------------------------------------------

unit-coverage:
	$(call coverage_check,$(COVERAGE_DIR)/rtl,$(COVERAGE_RTL))
	$(PYTHON) scripts/unit_coverage.py $(COVERAGE_DIR)/rtl/merged.dat $(COVERAGE_CONFIG) $(COVERAGE_UNITS)

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

unit-coverage-bad: $(addprefix unit-coverage-fault-,$(COVERAGE_FAULTS))
	@if [ -z "$(COVERAGE_FAULTS)" ]; then echo "unit coverage faults: FAIL, tb/coverage_faults holds no patch"; exit 1; fi
	@echo "unit coverage faults: PASS, $(words $(COVERAGE_FAULTS)) of $(words $(COVERAGE_FAULTS)) failed as they must"

$(addprefix unit-coverage-fault-,$(COVERAGE_FAULTS)): unit-coverage-fault-%:
	rm -rf $(COVERAGE_DIR)/fault/$*
	mkdir -p $(COVERAGE_DIR)/fault/$*
	cp -r $(COVERAGE_RTL)/rtl $(COVERAGE_DIR)/fault/$*/rtl
	patch -s -p1 -d $(COVERAGE_DIR)/fault/$* < tb/coverage_faults/$*.patch
	$(call coverage_check,$(COVERAGE_DIR)/fault/$*,$(COVERAGE_DIR)/fault/$*)
	@points=$$(sed -n 's/^Points: *//p' tb/coverage_faults/$*.patch); \
	if [ -z "$$points" ]; then echo "unit coverage fault $*: FAIL, the patch names no points"; exit 1; fi; \
	if $(PYTHON) scripts/unit_coverage.py $(COVERAGE_DIR)/fault/$*/merged.dat $(COVERAGE_CONFIG) $(COVERAGE_UNITS) \
	       > $(COVERAGE_DIR)/fault/$*/check.log 2>&1; then \
	    cat $(COVERAGE_DIR)/fault/$*/check.log; echo "unit coverage fault $*: FAIL, the check passed"; exit 1; fi; \
	cat $(COVERAGE_DIR)/fault/$*/check.log; \
	if ! grep -q -F "$$points" $(COVERAGE_DIR)/fault/$*/check.log; then \
	    echo "unit coverage fault $*: FAIL, no unreached point holds '$$points'"; exit 1; fi; \
	echo "unit coverage fault $*: caught, unreached points hold '$$points'"

# Run alone with make -f, the port-rule test list comes from its include
ifndef PORT_RULES_TESTS
include tb/port_rules.mk
endif
