# ============================================================================
# handoff.mk    Make rules of the hand-off views
# ============================================================================

H                    := $(L)/handoff
HANDOFF_CORNERS      := slow fast
HANDOFF_VIEW_MODES   := func shift
HANDOFF_THREADS      := 2
HANDOFF_SCRIPTS      := flow/handoff.tcl flow/handoff_timing.tcl flow/handoff_model.tcl
HANDOFF_UPF          := upf/$(TOP).upf
IR_NETS              := VDD_AON VDD_SW VSS

# Speed grades by name and core period in ns. The first is the grade that
# the layout is built for.
HANDOFF_GRADES       := 160:6.25 140:7.142
HANDOFF_GRADE_NAMES  := $(foreach grade,$(HANDOFF_GRADES),$(firstword $(subst :, ,$(grade))))
HANDOFF_MAIN_GRADE   := $(firstword $(HANDOFF_GRADE_NAMES))
HANDOFF_OTHER_GRADES := $(filter-out $(HANDOFF_MAIN_GRADE),$(HANDOFF_GRADE_NAMES))

export HANDOFF_THREADS HANDOFF_VIEW_MODES HANDOFF_GRADES

HANDOFF_VIEWS := $(H)/$(TOP).gds $(H)/$(TOP).v $(H)/$(TOP).pg.v $(H)/$(TOP).lef $(H)/$(TOP).upf \
                 $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/$(TOP)_$(mode)_$(corner).lib)) \
                 $(foreach grade,$(HANDOFF_GRADE_NAMES),$(foreach mode,$(LAYOUT_MODES),$(H)/sdc/$(grade)/$(mode).sdc)) \
                 $(foreach mode,$(HANDOFF_VIEW_MODES),$(H)/sdc/$(HANDOFF_MAIN_GRADE)/$(mode)_view.sdc) \
                 $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/timing/$(mode)_$(corner).rpt)) \
                 $(H)/timing/summary.tsv $(foreach grade,$(HANDOFF_OTHER_GRADES),$(H)/timing/$(grade)/summary.tsv)
SPARE_VIEW    := $(H)/$(TOP)_spares.tsv
IR_VIEWS      := $(foreach net,$(IR_NETS),$(H)/ir/$(net).log $(H)/ir/$(net).voltage.csv $(H)/ir/$(net).current.csv) \
                 $(H)/ir/summary.rst

.PHONY: handoff handoff-check-bad abstract-trial abstract-trial-bad

handoff: $(H)/check.pass $(H)/ir/summary.rst $(SPARE_VIEW)
	@missing=0; \
	for view in $(HANDOFF_VIEWS) $(IR_VIEWS) $(SPARE_VIEW); do \
	    if [ ! -s $$view ]; then echo "missing or empty: $$view"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	@echo "hand-off views in $(H)"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The spare table of the final layout goes with the views, for metal-only
# fixes at the chip level.
$(SPARE_VIEW): $(L)/final.gds scripts/spare_table.py
	@mkdir -p $(H)
	$(PYTHON) scripts/spare_table.py --settings flow/settings.tcl --def $(L)/final.def \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) --table $@

$(H)/handoff.sum: $(L)/final.gds FORCE
	$(call layout_sum,$@,$(L)/final.def $(L)/final.v $(L)/final.gds $(ROUTE_COMMON) $(LAYOUT_SDC) $(HANDOFF_SCRIPTS) $(HANDOFF_UPF))

# Each grade, mode and corner is timed in a session of its own, one after
# the other to keep within the thread budget. The session that writes the
# netlist and abstract also extracts the wires and writes both corners'
# SPEF, which every later session reads.
$(HANDOFF_VIEWS) &: $(H)/handoff.sum
	mkdir -p $(H)/logs
	cp $(L)/final.gds $(H)/$(TOP).gds
	cp $(L)/final.v $(H)/$(TOP).v
	cp $(HANDOFF_UPF) $(H)/$(TOP).upf
	$(PNR) flow/handoff.tcl > $(H)/logs/handoff.log 2>&1 || { tail -20 $(H)/logs/handoff.log; exit 1; }
	for grade in $(HANDOFF_GRADE_NAMES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        for mode in $(LAYOUT_MODES); do \
	            log=$(H)/logs/timing_$${grade}_$${mode}_$$corner.log; \
	            HANDOFF_GRADE=$$grade LAYOUT_MODE=$$mode HANDOFF_CORNER=$$corner $(PNR) flow/handoff_timing.tcl \
	                > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        done; \
	    done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_VIEW_MODES); do \
	        LAYOUT_MODE=$$mode HANDOFF_CORNER=$$corner $(PNR) flow/handoff_model.tcl \
	            > $(H)/logs/model_$${mode}_$$corner.log 2>&1 || { tail -20 $(H)/logs/model_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	for folder in $(H)/timing $(foreach grade,$(HANDOFF_OTHER_GRADES),$(H)/timing/$(grade)); do \
	    awk 'FNR > 1 || NR == 1' $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(HANDOFF_CORNERS),$$folder/$(mode)_$(corner).tsv)) \
	        > $$folder/summary.tsv; \
	    echo "$$folder/summary.tsv"; \
	    cat $$folder/summary.tsv; \
	done

# ----------------------------------------------------------------------------
# IR reports
# ----------------------------------------------------------------------------
# The static drop of the three rails is the sign-off command's ir check.
# By default make runs that check alone into a folder of its own. IR_FROM
# names the folder of a run that already has it, such as that of
# make signoff (build/signoff/sts_top), which is then only read.
IR_FROM ?=
ifeq ($(IR_FROM),)
IR_RUN := $(H)/signoff
$(IR_RUN)/report.json: $(L)/final.gds signoff/$(TOP).toml signoff/$(TOP).limits.toml signoff/$(TOP).sources.toml
	mkdir -p $(H)/logs
	$(SIGNOFF) run $(SIGNOFF_CFG) --only ir -j $(HANDOFF_THREADS) --out $(IR_RUN) \
	    > $(H)/logs/signoff_ir.log 2>&1 || { tail -20 $(H)/logs/signoff_ir.log; exit 1; }
	grep -h '^SIGNOFF' $(H)/logs/signoff_ir.log
else
IR_RUN := $(IR_FROM)
endif

# The reports are copied as they are, and the summary reads each of them
# back. It fails unless the run judged this layout's DEF.
$(H)/ir/summary.rst: $(IR_RUN)/report.json scripts/ir_taps.py signoff/$(TOP).sources.toml
	mkdir -p $(H)/ir
	for net in $(IR_NETS); do \
	    for report in $$net.log $$net.voltage.csv $$net.current.csv; do \
	        cp $(IR_RUN)/ir/$$report $(H)/ir/$$report; \
	    done; \
	done
	$(PYTHON) scripts/ir_taps.py $(IR_RUN) --layout-def $(L)/final.def > $@.new
	mv $@.new $@
	head -12 $@

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
# The open layout tool reads the views back, apart from the router that
# wrote them: the func session with the abstract, parasitics and reports,
# a session for each further view mode, and one for each grade's SDC of
# each mode.
HANDOFF_CHECK_SDC := $(foreach grade,$(HANDOFF_GRADE_NAMES),$(foreach mode,$(LAYOUT_MODES),$(grade)/$(mode)))

$(H)/check.pass: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	$(OPENROAD) -exit -no_init flow/handoff_check.tcl > $(H)/logs/check.log 2>&1 || { cat $(H)/check.txt; exit 1; }
	cat $(H)/check.txt
	for mode in $(filter-out func,$(HANDOFF_VIEW_MODES)); do \
	    HANDOFF_CHECK_MODE=$$mode $(OPENROAD) -exit -no_init flow/handoff_check.tcl > $(H)/logs/check_$$mode.log 2>&1 \
	        || { cat $(H)/check_$$mode.txt; exit 1; }; \
	    cat $(H)/check_$$mode.txt; \
	done
	for sdc in $(HANDOFF_CHECK_SDC); do \
	    report=$(H)/check/sdc_$${sdc/\//_}.txt; \
	    HANDOFF_CHECK_MODE=constraints HANDOFF_CHECK_SDC=$$sdc $(OPENROAD) -exit -no_init flow/handoff_check.tcl \
	        > $(H)/logs/check_sdc_$${sdc/\//_}.log 2>&1 || { cat $$report; exit 1; }; \
	    cat $$report; \
	done
	touch $@

# The check must also be seen to fail, on a copy with three faults: the two
# func views exchanged, so that the fast view is the slower one, the slow
# SPEF given as the fast one, and the first grade's func SDC given as that
# of the second.
HANDOFF_BAD       := $(H)_bad/handoff
HANDOFF_BAD_GRADE := $(firstword $(HANDOFF_OTHER_GRADES))

handoff-check-bad: $(H)/check.pass
	rm -rf $(H)_bad
	mkdir -p $(HANDOFF_BAD)/timing $(HANDOFF_BAD)/sdc
	cp $(H)/$(TOP).lef $(H)/$(TOP).v $(H)/$(TOP)_shift_*.lib $(HANDOFF_BAD)/
	cp -r $(H)/timing/. $(HANDOFF_BAD)/timing/
	cp -r $(H)/sdc/. $(HANDOFF_BAD)/sdc/
	sed 's/^library ($(TOP)_func_slow)/library ($(TOP)_func_fast)/' $(H)/$(TOP)_func_slow.lib > $(HANDOFF_BAD)/$(TOP)_func_fast.lib
	sed 's/^library ($(TOP)_func_fast)/library ($(TOP)_func_slow)/' $(H)/$(TOP)_func_fast.lib > $(HANDOFF_BAD)/$(TOP)_func_slow.lib
	ln -s $(abspath $(H))/$(TOP)_slow.spef $(HANDOFF_BAD)/$(TOP)_slow.spef
	ln -s $(abspath $(H))/$(TOP)_slow.spef $(HANDOFF_BAD)/$(TOP)_fast.spef
	cp $(H)/sdc/$(HANDOFF_MAIN_GRADE)/func.sdc $(HANDOFF_BAD)/sdc/$(HANDOFF_BAD_GRADE)/func.sdc
	if LAYOUT_DIR=$(H)_bad $(OPENROAD) -exit -no_init flow/handoff_check.tcl > $(H)_bad/check.log 2>&1; then \
	    echo "hand-off check passed exchanged timing views and parasitics"; exit 1; \
	fi
	grep -h 'FAIL' $(HANDOFF_BAD)/check.txt
	grep -q 'FAIL func fast view faster than slow' $(HANDOFF_BAD)/check.txt
	grep -q 'FAIL SPEF units' $(HANDOFF_BAD)/check.txt
	if LAYOUT_DIR=$(H)_bad HANDOFF_CHECK_MODE=constraints HANDOFF_CHECK_SDC=$(HANDOFF_BAD_GRADE)/func \
	        $(OPENROAD) -exit -no_init flow/handoff_check.tcl > $(H)_bad/check_sdc.log 2>&1; then \
	    echo "hand-off check passed the func SDC of grade $(HANDOFF_MAIN_GRADE) as that of $(HANDOFF_BAD_GRADE)"; exit 1; \
	fi
	grep -h 'FAIL' $(HANDOFF_BAD)/check/sdc_$(HANDOFF_BAD_GRADE)_func.txt
	grep -q 'FAIL clk_core period' $(HANDOFF_BAD)/check/sdc_$(HANDOFF_BAD_GRADE)_func.txt

# ----------------------------------------------------------------------------
# Abstract trial
# ----------------------------------------------------------------------------
# A chip top routes a few signals to the block's pins and taps each rail,
# with the abstract as the only view of the block.
TRIAL_DIR    := $(H)/abstract_trial
TRIAL_INPUTS := flow/abstract_trial.tcl $(LAYOUT_COMMON) tests/cases/abstract_top/chip_top.v \
                tests/cases/abstract_top/pins.tsv signoff/$(TOP).sources.toml

abstract-trial: $(TRIAL_DIR)/trial.pass

$(TRIAL_DIR)/trial.pass: $(H)/$(TOP).lef $(TRIAL_INPUTS)
	mkdir -p $(TRIAL_DIR)
	$(PNR) flow/abstract_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 || { cat $(TRIAL_DIR)/trial.txt; exit 1; }
	cat $(TRIAL_DIR)/trial.txt
	touch $@

# The trial must also be seen to fail: an abstract without its obstructions
# on Metal1 to Metal5, across which the router takes the nets that go round
# the block.
abstract-trial-bad: $(H)/$(TOP).lef $(TRIAL_INPUTS)
	rm -rf $(TRIAL_DIR)_bad
	mkdir -p $(TRIAL_DIR)_bad
	awk '/^  OBS/ {obs = 1} obs && /LAYER Metal[1-5] ;/ {skip = 1; next} obs && /LAYER/ {skip = 0} \
	     !(obs && skip && /RECT/)' $(H)/$(TOP).lef > $(TRIAL_DIR)_bad/$(TOP).lef
	if ABSTRACT_LEF=$(TRIAL_DIR)_bad/$(TOP).lef ABSTRACT_TRIAL_DIR=$(TRIAL_DIR)_bad \
	        $(PNR) flow/abstract_trial.tcl > $(TRIAL_DIR)_bad/trial.log 2>&1; then \
	    echo "abstract trial passed an abstract without obstructions"; exit 1; \
	fi
	grep -h 'FAIL' $(TRIAL_DIR)_bad/trial.txt
	grep -q 'FAIL wires and vias over the block' $(TRIAL_DIR)_bad/trial.txt
