# ============================================================================
# ci.mk    Layout checks of continuous integration
# ============================================================================

.PHONY: place-check place-equivalence ci-layout

place-check:       $(L)/place_check.pass
place-equivalence: $(L)/equiv/$(TOP).pass
ci-layout:         place-check place-equivalence floorplan-check floorplan-check-bad placed-timing

# ----------------------------------------------------------------------------
# Constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------
# Each mode is checked in a session of its own, so that no constraint of one
# mode hides a miss of another.
$(L)/place_check.pass: $(L)/place.odb flow/place_check.tcl $(LAYOUT_SDC)
	for mode in $(LAYOUT_MODES); do \
	    LAYOUT_MODE=$$mode $(PNR) flow/place_check.tcl > $(L)/place_check_$$mode.log 2>&1 \
	        || { grep -h '^FAIL' $(L)/place_check_$$mode.log; tail -3 $(L)/place_check_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(LAYOUT_MODES),$(L)/place_check_$(mode).txt)
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the stitched, placed netlist with the RTL
# ----------------------------------------------------------------------------
# The scan outputs carry the chains here and nothing in the RTL, so they are
# taken off both sides, and scan_en is held low by the job.
$(L)/equiv/$(TOP).stamp: $(L)/place.odb FORCE
	$(call stamp,$@,$(RTL_FILES) $(L)/place.v $(EQUIV_JOB) scripts/drop_ports.py,NUM_TAPS=$(NUM_TAPS) $(EQUIV_HINTS) $(EQUIV_VERSION))

$(L)/equiv/$(TOP).pass: EQUIV_NETLIST      = $(L)/place.v
$(L)/equiv/$(TOP).pass: EQUIV_DIR          = $(L)/equiv
$(L)/equiv/$(TOP).pass: EQUIV_REMOVE_PORTS = $(SCAN_OUTPUTS)
$(L)/equiv/$(TOP).pass: $(L)/equiv/$(TOP).stamp
	$(EQUIV_RUN)
	touch $@

SCAN_OUTPUTS ?= scan_out
