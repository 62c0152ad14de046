# ============================================================================
# handoff.mk    Make rules of the hand-off views
# ============================================================================

H                := $(L)/handoff
HANDOFF_CORNERS  := slow fast
HANDOFF_SCRIPTS  := flow/handoff.tcl flow/handoff_timing.tcl flow/handoff_model.tcl
HANDOFF_UPF      := upf/$(TOP).upf

HANDOFF_VIEWS := $(H)/$(TOP).gds $(H)/$(TOP).v $(H)/$(TOP).pg.v $(H)/$(TOP).lef $(H)/$(TOP).upf \
                 $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(TOP)_$(corner).spef $(H)/$(TOP)_func_$(corner).lib) \
                 $(foreach mode,$(LAYOUT_MODES),$(H)/sdc/$(mode).sdc) $(H)/sdc/func_view.sdc \
                 $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/timing/$(mode)_$(corner).rpt)) \
                 $(H)/timing/summary.tsv

.PHONY: handoff handoff-check-bad

handoff: $(H)/check.pass
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    if [ ! -s $$view ]; then echo "missing or empty: $$view"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	@echo "hand-off views in $(H)"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
$(H)/handoff.sum: $(L)/final.gds FORCE
	$(call layout_sum,$@,$(L)/final.def $(L)/final.v $(L)/final.gds $(ROUTE_COMMON) $(LAYOUT_SDC) $(HANDOFF_SCRIPTS) $(HANDOFF_UPF))

# Each corner runs in sessions of its own, one after the other to keep within
# the thread budget. The func session of a corner comes first, since it
# writes the SPEF that the other modes and the timing view read.
$(HANDOFF_VIEWS) &: $(H)/handoff.sum
	mkdir -p $(H)/logs
	cp $(L)/final.gds $(H)/$(TOP).gds
	cp $(L)/final.v $(H)/$(TOP).v
	cp $(HANDOFF_UPF) $(H)/$(TOP).upf
	$(PNR) flow/handoff.tcl > $(H)/logs/handoff.log 2>&1 || { tail -20 $(H)/logs/handoff.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(LAYOUT_MODES); do \
	        LAYOUT_MODE=$$mode HANDOFF_CORNER=$$corner $(PNR) flow/handoff_timing.tcl \
	            > $(H)/logs/timing_$${mode}_$$corner.log 2>&1 || { tail -20 $(H)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner $(PNR) flow/handoff_model.tcl \
	        > $(H)/logs/model_$$corner.log 2>&1 || { tail -20 $(H)/logs/model_$$corner.log; exit 1; }; \
	done
	awk 'FNR > 1 || NR == 1' $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/timing/$(mode)_$(corner).tsv)) \
	    > $(H)/timing/summary.tsv
	cat $(H)/timing/summary.tsv

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
# The open layout tool reads the views back, apart from the router that
# wrote them.
$(H)/check.pass: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	$(OPENROAD) -exit -no_init flow/handoff_check.tcl > $(H)/logs/check.log 2>&1 || { cat $(H)/check.txt; exit 1; }
	cat $(H)/check.txt
	touch $@

# The check must also be seen to fail: a copy with the two timing views
# exchanged, so that the fast view is the slower one.
handoff-check-bad: $(H)/check.pass
	rm -rf $(H)_bad
	mkdir -p $(H)_bad/handoff
	cp $(H)/$(TOP).lef $(H)_bad/handoff/
	sed 's/^library ($(TOP)_func_slow)/library ($(TOP)_func_fast)/' $(H)/$(TOP)_func_slow.lib > $(H)_bad/handoff/$(TOP)_func_fast.lib
	sed 's/^library ($(TOP)_func_fast)/library ($(TOP)_func_slow)/' $(H)/$(TOP)_func_fast.lib > $(H)_bad/handoff/$(TOP)_func_slow.lib
	if LAYOUT_DIR=$(H)_bad $(OPENROAD) -exit -no_init flow/handoff_check.tcl > $(H)_bad/check.log 2>&1; then \
	    echo "hand-off check passed exchanged timing views"; exit 1; \
	fi
	grep -h 'FAIL' $(H)_bad/handoff/check.txt
