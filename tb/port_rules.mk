# ==============================================================================
# port_rules.mk  Directed port-rule testbench on the RTL
# ==============================================================================

# port-rules builds tb/port_rules_tb.sv on the RTL below PORT_RULES_RTL (the
# checkout by default, or any copy holding rtl/) and runs every test at both
# core periods. A run passes on BENCH PASS with no failed check.
# port-rules-bad applies each patch of tb/port_rules_faults to a copy of that
# RTL. Each patch puts in one fault (most undo a mend of the port rules) and
# names the tests that must then fail at every period, and together the
# patches must name every test.

BUILD     ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

PORT_RULES_DIR      ?= $(BUILD)/port_rules
PORT_RULES_RTL      ?= .
PORT_RULES_PERIODS  ?= 7.142 6.25
PORT_RULES_SECONDS  ?= 60
PORT_RULES_BENCH    := tb/sts_tb_pkg.sv tb/port_rules_tb.sv
PORT_RULES_TESTS    ?= discard_due discard_paused discard_waiting discard_queue \
                       start_abort start_discard start_status start_held \
                       verdict_power_down verdict_round_start verdict_discard verdict_abort verdict_status \
                       verdict_ok_power_down verdict_ok_round_start \
                       blocked_start blocked_start_two blocked_start_three \
                       weak_first

PORT_RULES_FAULTS   := $(basename $(notdir $(wildcard tb/port_rules_faults/*.patch)))

PORT_RULES_SIM_OPTIONS ?= $(filter-out --top-module sts_tb,$(SECURE_SIM_OPTIONS)) --top-module port_rules_tb

# $(call port_rules_build,DIR,RTL folder)
define port_rules_build
rm -rf $(1)/obj $(1)/*.log
mkdir -p $(1)
$(SECURE_SIM) $(PORT_RULES_SIM_OPTIONS) --Mdir $(1)/obj -o bench -Itb \
    $(SECURE_MODELS) $(addprefix $(2)/,$(RTL_FILES)) $(PORT_RULES_BENCH) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call port_rules_run,DIR,test,period): the log, and PASS or FAIL on stdout
define port_rules_run
log=$(1)/$(2)_$(3).log; \
timeout $(PORT_RULES_SECONDS) $(1)/obj/bench $(SECURE_RUN_OPTIONS) +test=$(2) +period_ns=$(3) > $$log 2>&1; \
if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|check failed|%Error|Assertion failed' $$log; \
then echo PASS; else echo FAIL; fi
endef

.PHONY: port-rules port-rules-bad

# ------------------------------------------------------------------------------
# Every test at both periods
# ------------------------------------------------------------------------------

port-rules:
	$(call port_rules_build,$(PORT_RULES_DIR)/rtl,$(PORT_RULES_RTL))
	@failed=0; \
	for period in $(PORT_RULES_PERIODS); do \
	    for test in $(PORT_RULES_TESTS); do \
	        result=$$($(call port_rules_run,$(PORT_RULES_DIR)/rtl,$${test},$${period})); \
	        echo "port rules $$test at $$period ns: $$result"; \
	        if [ $$result != PASS ]; then \
	            grep -m 2 -h -E 'check failed|%Error|Assertion' $(PORT_RULES_DIR)/rtl/$${test}_$$period.log | cut -c1-200; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	if [ $$failed = 1 ]; then echo "port rules: FAIL"; exit 1; fi; \
	echo "port rules: PASS"

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

.PHONY: $(addprefix port-rules-fault-,$(PORT_RULES_FAULTS))

port-rules-bad: $(addprefix port-rules-fault-,$(PORT_RULES_FAULTS))
	@if [ -z "$(PORT_RULES_FAULTS)" ]; then echo "port rules faults: FAIL, tb/port_rules_faults holds no patch"; exit 1; fi; \
	named=$$(sed -n 's/^Tests: *//p' $(wildcard tb/port_rules_faults/*.patch) | tr ' ' '\n' | sort -u); \
	for test in $(PORT_RULES_TESTS); do \
	    if ! echo "$$named" | grep -qx $$test; then echo "port rules faults: FAIL, no patch breaks $$test"; exit 1; fi; \
	done; \
	echo "port rules faults: PASS, $(words $(PORT_RULES_FAULTS)) patches, every test failed where named"

# Neither a crash nor a time-out counts as a failure here, only a check's message
$(addprefix port-rules-fault-,$(PORT_RULES_FAULTS)): port-rules-fault-%:
	rm -rf $(PORT_RULES_DIR)/fault/$*
	mkdir -p $(PORT_RULES_DIR)/fault/$*
	cp -r $(PORT_RULES_RTL)/rtl $(PORT_RULES_DIR)/fault/$*/rtl
	patch -s -p1 -d $(PORT_RULES_DIR)/fault/$* < tb/port_rules_faults/$*.patch
	$(call port_rules_build,$(PORT_RULES_DIR)/fault/$*,$(PORT_RULES_DIR)/fault/$*)
	@tests=$$(sed -n 's/^Tests: *//p' tb/port_rules_faults/$*.patch); \
	if [ -z "$$tests" ]; then echo "port rules fault $*: FAIL, the patch names no test"; exit 1; fi; \
	for period in $(PORT_RULES_PERIODS); do \
	    for test in $$tests; do \
	        result=$$($(call port_rules_run,$(PORT_RULES_DIR)/fault/$*,$${test},$${period})); \
	        log=$(PORT_RULES_DIR)/fault/$*/$${test}_$$period.log; \
	        reason=$$(grep -m 1 -h 'check failed' $$log | cut -c1-200 || true); \
	        if [ $$result = PASS ]; then echo "port rules fault $* ($$test at $$period ns): FAIL, the run passed"; exit 1; fi; \
	        if [ -z "$$reason" ]; then echo "port rules fault $* ($$test at $$period ns): FAIL, no verdict, see $$log"; exit 1; fi; \
	        echo "port rules fault $* ($$test at $$period ns): caught, $$reason"; \
	    done; \
	done
