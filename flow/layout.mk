# ============================================================================
# layout.mk    Make rules of the layout stages
# ============================================================================

PNR            ?= openroad -exit
PNR_VERSION    ?=
OPENROAD       ?= openroad
PYTHON         ?= python3
LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/sts_top.v)
LAYOUT_SDC_DIR ?= constraints
LAYOUT_MODES   := func shift off

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC_DIR CORE_PERIOD

LAYOUT_COMMON  := flow/settings.tcl flow/common.tcl $(wildcard tools/hooks/*.tcl)
LAYOUT_SDC     := $(wildcard $(LAYOUT_SDC_DIR)/*.sdc)
L              := $(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's sum file holds the hashes of its inputs and the tool command. It
# is rewritten only when that content changes, so a stage reruns on a change
# of content and never on a date alone.
define layout_sum
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(PNR) $(PNR_VERSION) CORE_PERIOD=$(CORE_PERIOD)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define layout_run
$(PNR) flow/$(1).tcl > $(L)/$(1).log 2>&1 || { tail -20 $(L)/$(1).log; exit 1; }
endef

.PHONY: FORCE floorplan scan pdn place placed-timing layout-picture floorplan-check floorplan-check-bad layout
FORCE:

floorplan:       $(L)/floorplan.odb
scan:            $(L)/scan.odb
pdn:             $(L)/pdn.odb
place:           $(L)/place.odb
placed-timing:   $(foreach mode,$(LAYOUT_MODES),$(L)/timing_$(mode).tsv)
layout-picture:  $(L)/placed.png
floorplan-check: $(L)/floorplan_check.pass
layout:          placed-timing layout-picture floorplan-check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(L)/floorplan.sum: $(LAYOUT_NETLIST) FORCE
	$(call layout_sum,$@,$(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl)

$(L)/floorplan.odb: $(L)/floorplan.sum
	$(call layout_run,floorplan)

$(L)/scan.sum: $(L)/floorplan.odb FORCE
	$(call layout_sum,$@,$(L)/floorplan.def $(LAYOUT_COMMON) flow/scan.tcl)

$(L)/scan.odb: $(L)/scan.sum
	$(call layout_run,scan)

$(L)/pdn.sum: $(L)/scan.odb FORCE
	$(call layout_sum,$@,$(L)/scan.def $(LAYOUT_COMMON) flow/pdn.tcl)

$(L)/pdn.odb: $(L)/pdn.sum
	$(call layout_run,pdn)

$(L)/place.sum: $(L)/pdn.odb FORCE
	$(call layout_sum,$@,$(L)/pdn.def $(LAYOUT_COMMON) $(LAYOUT_SDC) flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/scan_enable.tcl)

$(L)/place.odb: $(L)/place.sum
	$(call layout_run,place)

# ----------------------------------------------------------------------------
# Placed timing, picture and floorplan check
# ----------------------------------------------------------------------------
$(L)/timing.sum: $(L)/place.odb FORCE
	$(call layout_sum,$@,$(L)/place.def $(LAYOUT_COMMON) $(LAYOUT_SDC) flow/placed_timing.tcl)

# The modes run one after the other to keep within the thread budget.
$(foreach mode,$(LAYOUT_MODES),$(L)/timing_$(mode).tsv) &: $(L)/timing.sum
	for mode in $(LAYOUT_MODES); do \
	    LAYOUT_MODE=$$mode $(PNR) flow/placed_timing.tcl > $(L)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(L)/timing_$$mode.log; exit 1; }; \
	done

# The router draws no picture, so the open layout viewer renders the DEF.
$(L)/picture.sum: $(L)/place.odb FORCE
	$(call layout_sum,$@,$(L)/place.def flow/settings.tcl flow/picture.tcl)

$(L)/placed.png: $(L)/picture.sum
	QT_QPA_PLATFORM=offscreen LAYOUT_STAGE=place LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(L)/picture.log 2>&1 || { tail -20 $(L)/picture.log; exit 1; }

# The outline's own pin table holds every position; release 1.2's holds the
# edges and the order along each edge, which the derivative keeps.
PIN_ORDER_TABLE ?= flow/pins_release_1_2.tsv
LAYOUT_PIN_TABLE ?= flow/pins_release_1_6.tsv

$(L)/floorplan_check.pass: $(L)/place.odb scripts/check_floorplan.py scripts/pin_table.py flow/settings.tcl \
                          $(LAYOUT_PIN_TABLE) $(PIN_ORDER_TABLE)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(L)/scan.def --placed $(L)/place.def --chains $(L)/scan_chains.tsv \
	    --pins $(LAYOUT_PIN_TABLE) --order $(PIN_ORDER_TABLE) --sources $(L)/power_sources.toml \
	    > $(L)/floorplan_check.txt || { cat $(L)/floorplan_check.txt; exit 1; }
	cat $(L)/floorplan_check.txt
	touch $@

# The check must also be seen to fail: a broken copy of the placed DEF.
floorplan-check-bad: $(L)/place.odb
	$(PYTHON) tests/floorplan/bad_floorplan.py --layout-dir $(L) --pins $(LAYOUT_PIN_TABLE) --order $(PIN_ORDER_TABLE)
include flow/route.mk
include flow/handoff.mk
