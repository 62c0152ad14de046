# ==============================================================================
# port_rules.mk  Directed port-rule testbench on the RTL
# ==============================================================================

# port-rules builds tb/port_rules_tb.sv on the RTL (or on the copy that
# PORT_RULES_RTL names) and runs every test at both core periods. A run passes
# on BENCH PASS with no failed check. port-rules-bad runs the same tests on
# the RTL of PORT_RULES_BAD_REF, at which the command and round faults are
# present, and every run must fail there with a check's message.

BUILD     ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

PORT_RULES_DIR      ?= $(BUILD)/port_rules
PORT_RULES_RTL      ?= .
PORT_RULES_PERIODS  ?= 7.142 6.25
PORT_RULES_SECONDS  ?= 60
PORT_RULES_BAD_REF  ?= 247dfc0
PORT_RULES_BENCH    := tb/sts_tb_pkg.sv tb/port_rules_tb.sv
PORT_RULES_TESTS    ?= discard_due discard_paused discard_waiting discard_queue \
                       start_abort start_discard start_status start_held \
                       verdict_power_down verdict_round_start verdict_discard verdict_abort verdict_status \
                       verdict_ok_power_down verdict_ok_round_start \
                       blocked_start blocked_start_two blocked_start_three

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
# Faulty RTL
# ------------------------------------------------------------------------------

# Every test must fail on the faulty RTL with the message of a check, and
# neither a crash nor a time-out counts.
port-rules-bad:
	rm -rf $(PORT_RULES_DIR)/bad/src
	mkdir -p $(PORT_RULES_DIR)/bad/src
	git archive $(PORT_RULES_BAD_REF) rtl | tar -x -C $(PORT_RULES_DIR)/bad/src
	$(call port_rules_build,$(PORT_RULES_DIR)/bad,$(PORT_RULES_DIR)/bad/src)
	@for period in $(PORT_RULES_PERIODS); do \
	    for test in $(PORT_RULES_TESTS); do \
	        result=$$($(call port_rules_run,$(PORT_RULES_DIR)/bad,$${test},$${period})); \
	        log=$(PORT_RULES_DIR)/bad/$${test}_$$period.log; \
	        reason=$$(grep -m 1 -h 'check failed' $$log | cut -c1-200); \
	        if [ $$result = PASS ]; then echo "port rules fault $$test at $$period ns: FAIL, the run passed"; exit 1; fi; \
	        if [ -z "$$reason" ]; then echo "port rules fault $$test at $$period ns: FAIL, no verdict, see $$log"; exit 1; fi; \
	        echo "port rules fault $$test at $$period ns: caught, $$reason"; \
	    done; \
	done; \
	echo "port rules faults: PASS, every test failed on the RTL of $(PORT_RULES_BAD_REF)"
