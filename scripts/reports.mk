# ==============================================================================
# reports.mk  Worst paths, clock sink groups and SRAM lead failure case
# ==============================================================================

PATH_REPORT_DIR     ?= $(BUILD)/paths
PATH_REPORT_DEF     ?= $(LAYOUT_DIR)/final.def
PATH_REPORT_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
PATH_REPORT_MODE    ?= func
PATH_REPORT_THREADS ?= 2
PATH_REPORT_STA     ?= $(or $(OPENROAD),openroad)

# Arcs of the clamp enable and of the ID word, timed by name in each mode:
# the enable from each of its inputs, on to the scan and transmit pins, and
# the address decode into the ID bits that revision 0x04 changed. The gate
# that forms the enable has no stable name, so the report finds it.
PATH_REPORT_ARCS    ?= enable_from_pwr_good=pwr_good>@clamp_enable>- \
                       enable_from_iso_n_q=->u_pwr_seq.iso_n_q+@clamp_enable>- \
                       enable_from_scan_mode=scan_mode>@clamp_enable>- \
                       scan_out_from_pwr_good=pwr_good>@clamp_enable>scan_out* \
                       tx_from_pwr_good=pwr_good>@clamp_enable>tx_* \
                       id_bit_8=->u_pkt_rx.req_addr?*?>u_pkt_tx.rsp_word1[8]$$*/D \
                       id_bit_9=->u_pkt_rx.req_addr?*?>u_pkt_tx.rsp_word1[9]$$*/D \
                       id_bit_10=->u_pkt_rx.req_addr?*?>u_pkt_tx.rsp_word1[10]$$*/D

# Corner and the sign-off parasitics that it is timed with
PATH_REPORT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# One session a corner, as sign-off times them, at the grade that
# CORE_PERIOD sets. The parasitics are those of the last sign-off run, so
# that run must have read the same DEF.
.PHONY: path-report
path-report:
	@mkdir -p $(PATH_REPORT_DIR)
	@start=$$(date +%s); \
	for entry in $(PATH_REPORT_CORNERS); do \
	    corner=$${entry%%:*}; spef=$(PATH_REPORT_SIGNOFF)/parasitics/$${entry#*:}.spef; \
	    log=$(PATH_REPORT_DIR)/$(PATH_REPORT_MODE)_$$corner.log; \
	    test -s $$spef || { echo "path report: no parasitics $$spef"; exit 1; }; \
	    CORE_PERIOD=$(CORE_PERIOD) PATH_REPORT_MODE=$(PATH_REPORT_MODE) PATH_REPORT_CORNER=$$corner PATH_REPORT_SPEF=$$spef \
	    PATH_REPORT_DEF=$(PATH_REPORT_DEF) PATH_REPORT_DIR=$(PATH_REPORT_DIR) PATH_REPORT_THREADS=$(PATH_REPORT_THREADS) \
	    PATH_REPORT_ARCS='$(PATH_REPORT_ARCS)' \
	        $(PATH_REPORT_STA) -exit -no_init -threads $(PATH_REPORT_THREADS) scripts/path_report.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "path report: $$corner session failed, see $$log"; exit 1; }; \
	    text=$(PATH_REPORT_DIR)/$(PATH_REPORT_MODE)_$$corner.txt; \
	    grep -h -e '^mode ' $$text; \
	    sed -n '/^Worst slack by path group/,/^$$/p' $$text; \
	    grep -h -e ': slack ' -e '^gating ' -e '^SRAM read ' -e 'clock_skew_ns counts' -e '^clamp enable' -e '^arc ' $$text; \
	done; \
	echo "path report: $$(( $$(date +%s) - start )) s, $(PATH_REPORT_DIR)"

# ------------------------------------------------------------------------------
# SRAM lead, failure case
# ------------------------------------------------------------------------------

# The clock tree report holds each SRAM's lead to the floors of each corner
# once the design is routed. That check must also be seen to fail: floors of
# 1 ns, far above any lead of the tree, so that every SRAM fails. It runs
# with clock-report-bad at a routed stage.
CLOCK_LEAD_BAD := $(L)/clock_tree_bad_lead

.PHONY: clock-report-lead-bad
clock-report-lead-bad: $(L)/$(CLOCK_REPORT_STAGE).odb
	if LAYOUT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_SRAM_LEAD="slow 1.0 fast 1.0" CLOCK_REPORT_NAME=clock_tree_bad_lead \
	        $(PNR) scripts/clock_tree_report.tcl > $(CLOCK_LEAD_BAD).log 2>&1; then \
	    echo "clock tree report passed SRAM lead floors of 1 ns"; exit 1; \
	fi
	grep -h 'FAIL' $(CLOCK_LEAD_BAD).txt
	test $$(grep -c 'FAIL SRAM lead of' $(CLOCK_LEAD_BAD).txt) -gt 0
	! grep -q 'pass SRAM lead of' $(CLOCK_LEAD_BAD).txt

ifneq ($(CLOCK_REPORT_STAGE),cts)
clock-report-bad: clock-report-lead-bad
endif

# ------------------------------------------------------------------------------
# Secure clear
# ------------------------------------------------------------------------------

# Every flop of the secure set (tests/cases/secure_set.txt) must take the
# secure clear on its reset pin, no other flop may, and the clear must reach
# them within a core period of scan_en, timed in shift with the sign-off
# parasitics of the slow corner. Its failure cases: a register that is not
# in the set listed as if it were, and a limit of 0.5 ns.
SECURE_CLEAR_DIR  ?= $(BUILD)/secure_clear
SECURE_CLEAR_SPEF  = $(PATH_REPORT_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SECURE_CLEAR_RUN   = SECURE_DEF=$(PATH_REPORT_DEF) SECURE_SPEF=$(SECURE_CLEAR_SPEF) \
                     $(PATH_REPORT_STA) -exit -no_init -threads $(PATH_REPORT_THREADS) scripts/secure_clear_report.tcl

.PHONY: secure-clear secure-clear-bad
secure-clear:
	@mkdir -p $(SECURE_CLEAR_DIR)
	@test -s $(SECURE_CLEAR_SPEF) || { echo "secure clear: no parasitics $(SECURE_CLEAR_SPEF)"; exit 1; }
	@$(SECURE_CLEAR_RUN) > $(SECURE_CLEAR_DIR)/secure_clear.log 2>&1 \
	    || { grep -h -e '^FAIL' -e 'Error' $(SECURE_CLEAR_DIR)/secure_clear.log; exit 1; }
	@grep -h -e '^  secure set' -e '^  latest' -e '^  worst' -e '^SECURE CLEAR' $(SECURE_CLEAR_DIR)/secure_clear.log

secure-clear-bad:
	@mkdir -p $(SECURE_CLEAR_DIR)
	@{ cat tests/cases/secure_set.txt; echo 'u_sw.u_drbg_aes.tx_counter[*]'; } > $(SECURE_CLEAR_DIR)/bad_set.txt
	@if SECURE_SET=$(SECURE_CLEAR_DIR)/bad_set.txt $(SECURE_CLEAR_RUN) > $(SECURE_CLEAR_DIR)/bad_set.log 2>&1; then \
	    echo "secure clear passed with tx_counter in the set"; exit 1; fi
	@grep -q 'flops of the secure set without the clear' $(SECURE_CLEAR_DIR)/bad_set.log \
	    || { tail -5 $(SECURE_CLEAR_DIR)/bad_set.log; echo "secure clear failed without naming the flops"; exit 1; }
	@echo "PASS  register outside the clear: $$(grep -m1 'without the clear' $(SECURE_CLEAR_DIR)/bad_set.log | cut -c1-120)"
	@if SECURE_LIMIT_NS=0.5 $(SECURE_CLEAR_RUN) > $(SECURE_CLEAR_DIR)/bad_limit.log 2>&1; then \
	    echo "secure clear passed a limit of 0.5 ns"; exit 1; fi
	@grep -q 'FAIL  clear arrives' $(SECURE_CLEAR_DIR)/bad_limit.log \
	    || { tail -5 $(SECURE_CLEAR_DIR)/bad_limit.log; echo "secure clear failed without the latency"; exit 1; }
	@echo "PASS  limit of 0.5 ns: $$(grep -m1 'FAIL  clear arrives' $(SECURE_CLEAR_DIR)/bad_limit.log | cut -c7-120)"
