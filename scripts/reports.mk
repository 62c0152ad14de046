# ==============================================================================
# reports.mk  Worst paths and clock sink groups of the routed design
# ==============================================================================

PATH_REPORT_DIR     ?= $(BUILD)/paths
PATH_REPORT_DEF     ?= $(LAYOUT_DIR)/final.def
PATH_REPORT_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
PATH_REPORT_MODE    ?= func
PATH_REPORT_THREADS ?= 2
PATH_REPORT_STA     ?= $(or $(OPENROAD),openroad)

# Corner and the sign-off parasitics that it is timed with
PATH_REPORT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# One session a corner, as sign-off times them. The parasitics are those of
# the last sign-off run, so that run must have read the same DEF.
.PHONY: path-report
path-report:
	@mkdir -p $(PATH_REPORT_DIR)
	@start=$$(date +%s); \
	for entry in $(PATH_REPORT_CORNERS); do \
	    corner=$${entry%%:*}; spef=$(PATH_REPORT_SIGNOFF)/parasitics/$${entry#*:}.spef; \
	    log=$(PATH_REPORT_DIR)/$(PATH_REPORT_MODE)_$$corner.log; \
	    test -s $$spef || { echo "path report: no parasitics $$spef"; exit 1; }; \
	    PATH_REPORT_MODE=$(PATH_REPORT_MODE) PATH_REPORT_CORNER=$$corner PATH_REPORT_SPEF=$$spef \
	    PATH_REPORT_DEF=$(PATH_REPORT_DEF) PATH_REPORT_DIR=$(PATH_REPORT_DIR) PATH_REPORT_THREADS=$(PATH_REPORT_THREADS) \
	        $(PATH_REPORT_STA) -exit -no_init -threads $(PATH_REPORT_THREADS) scripts/path_report.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "path report: $$corner session failed, see $$log"; exit 1; }; \
	    grep -h -e '^mode ' -e ': slack ' -e 'clock_skew_ns counts' $(PATH_REPORT_DIR)/$(PATH_REPORT_MODE)_$$corner.txt; \
	done; \
	echo "path report: $$(( $$(date +%s) - start )) s, $(PATH_REPORT_DIR)"
