# ============================================================================
# route.mk    Make rules of the clock tree, routing and finish stages
# ============================================================================

ROUTE_COMMON        := $(LAYOUT_COMMON) flow/late_stages.tcl
CLOCK_INSERTION_MAX ?= 3.0
CLOCK_SKEW_MAX      ?= 0.6
CLOCK_REPORT_STAGE  ?= eco

.PHONY: cts groute route eco final cts-timing route-timing eco-timing clock-report clock-report-bad routed

cts:          $(L)/cts.odb
groute:       $(L)/groute.odb
route:        $(L)/route.odb
eco:          $(L)/eco.odb
final:        $(L)/final.gds
cts-timing:   $(foreach mode,$(LAYOUT_MODES),$(L)/cts_timing_$(mode).tsv)
route-timing: $(foreach mode,$(LAYOUT_MODES),$(L)/route_timing_$(mode).tsv)
eco-timing:   $(foreach mode,$(LAYOUT_MODES),$(L)/eco_timing_$(mode).tsv)
routed:       final eco-timing clock-report

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(L)/cts.sum: $(L)/place.odb FORCE
	$(call layout_sum,$@,$(L)/place.def $(ROUTE_COMMON) $(LAYOUT_SDC) flow/cts.tcl)

$(L)/cts.odb: $(L)/cts.sum
	$(call layout_run,cts)

$(L)/groute.sum: $(L)/cts.odb FORCE
	$(call layout_sum,$@,$(L)/cts.def $(ROUTE_COMMON) $(LAYOUT_SDC) flow/route.tcl)

$(L)/groute.odb: $(L)/groute.sum
	ROUTE_STEP=global $(PNR) flow/route.tcl > $(L)/groute.log 2>&1 || { tail -20 $(L)/groute.log; exit 1; }

$(L)/route.sum: $(L)/groute.odb FORCE
	$(call layout_sum,$@,$(L)/groute.def $(L)/groute.guide $(ROUTE_COMMON) $(LAYOUT_SDC) flow/route.tcl)

$(L)/route.odb: $(L)/route.sum
	ROUTE_STEP=detail $(PNR) flow/route.tcl > $(L)/route.log 2>&1 || { tail -20 $(L)/route.log; exit 1; }

$(L)/eco.sum: $(L)/route.odb FORCE
	$(call layout_sum,$@,$(L)/route.def $(ROUTE_COMMON) $(LAYOUT_SDC) flow/eco.tcl)

$(L)/eco.odb: $(L)/eco.sum
	$(call layout_run,eco)

# The final DEF, netlist and database come with the GDS.
$(L)/final.sum: $(L)/eco.odb FORCE
	$(call layout_sum,$@,$(L)/eco.def $(ROUTE_COMMON) flow/finish.tcl flow/merge_gds.py)

$(L)/final.gds: $(L)/final.sum
	$(call layout_run,finish)

# ----------------------------------------------------------------------------
# Timing of the clocked stages
# ----------------------------------------------------------------------------
$(L)/%_timing.sum: $(L)/%.odb FORCE
	$(call layout_sum,$@,$(L)/$*.def $(ROUTE_COMMON) $(LAYOUT_SDC) flow/stage_timing.tcl)

# The modes run one after the other to keep within the thread budget.
define stage_timing_rule
$(foreach mode,$(LAYOUT_MODES),$(L)/$(1)_timing_$(mode).tsv) &: $(L)/$(1)_timing.sum
	for mode in $(LAYOUT_MODES); do \
	    LAYOUT_STAGE=$(1) LAYOUT_MODE=$$$$mode $(PNR) flow/stage_timing.tcl > $(L)/$(1)_timing_$$$$mode.log 2>&1 \
	        || { tail -20 $(L)/$(1)_timing_$$$$mode.log; exit 1; }; \
	done
endef
$(eval $(call stage_timing_rule,cts))
$(eval $(call stage_timing_rule,route))
$(eval $(call stage_timing_rule,eco))

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------
# Runs on every call, so that bounds given on the command line always count:
# make clock-report CLOCK_REPORT_STAGE=cts CLOCK_SKEW_MAX=0.4
clock-report: $(L)/$(CLOCK_REPORT_STAGE).odb scripts/clock_tree_report.tcl
	LAYOUT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	    $(PNR) scripts/clock_tree_report.tcl > $(L)/clock_tree_$(CLOCK_REPORT_STAGE).log 2>&1 \
	    || { cat $(L)/clock_tree_$(CLOCK_REPORT_STAGE).txt; exit 1; }
	cat $(L)/clock_tree_$(CLOCK_REPORT_STAGE).txt

# The report must also be seen to fail: a skew bound far below the tree's.
clock-report-bad: $(L)/$(CLOCK_REPORT_STAGE).odb
	if LAYOUT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_SKEW_MAX=0.05 CLOCK_REPORT_NAME=clock_tree_bad \
	        $(PNR) scripts/clock_tree_report.tcl > $(L)/clock_tree_bad.log 2>&1; then \
	    echo "clock tree report passed a skew bound of 0.05 ns"; exit 1; \
	fi
	grep -h 'FAIL skew' $(L)/clock_tree_bad.txt

# ----------------------------------------------------------------------------
# Picture of the routed design
# ----------------------------------------------------------------------------
.PHONY: routed-picture
routed-picture: $(L)/routed.png

$(L)/routed.png: $(L)/final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_STAGE=final LAYOUT_WIRES=1 LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(L)/routed_picture.log 2>&1 || { tail -20 $(L)/routed_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ----------------------------------------------------------------------------
# As for the placed netlist, the scan outputs are taken off both sides.
.PHONY: routed-equivalence
routed-equivalence: $(L)/equiv_final/$(TOP).pass

$(L)/equiv_final/$(TOP).stamp: $(L)/final.gds FORCE
	$(call stamp,$@,$(RTL_FILES) $(L)/final.v $(EQUIV_JOB) scripts/drop_ports.py,NUM_TAPS=$(NUM_TAPS) $(EQUIV_HINTS) $(EQUIV_VERSION))

$(L)/equiv_final/$(TOP).pass: EQUIV_NETLIST      = $(L)/final.v
$(L)/equiv_final/$(TOP).pass: EQUIV_DIR          = $(L)/equiv_final
$(L)/equiv_final/$(TOP).pass: EQUIV_REMOVE_PORTS = $(SCAN_OUTPUTS)
$(L)/equiv_final/$(TOP).pass: $(L)/equiv_final/$(TOP).stamp
	$(EQUIV_RUN)
	touch $@

# ----------------------------------------------------------------------------
# Cells of the routed netlist
# ----------------------------------------------------------------------------
# Kept, resized, swapped to scan, removed and added by kind, against the
# synthesized netlist, with their area at the slow corner.
.PHONY: cell-report
cell-report: $(L)/final.gds scripts/cell_report.py
	$(PYTHON) scripts/cell_report.py --synth $(LAYOUT_NETLIST) --routed $(L)/final.v \
	    --lib $(word 1,$(KIT_SLOW_LIB)) > $(L)/cell_report.txt
	cat $(L)/cell_report.txt
