# ============================================================================
# eco.mk    Revision 0x02: session key cleared by POWER_DOWN
# ============================================================================

ECO          := key_clear
ECO_DIR      ?= $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED   := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.mk model/*.py) \
                $(shell find tests/cases -type f | sort)
ECO_CASES    := zero_key zero_key_b key3_only

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The design, model and bench of release 1.1 are copied and patched. The
# copied design.json then names the copies, so that the sign-off
# configuration of the revision reads them from the project's root. The
# rounds that show the cleared key are written by the patched model into the
# copy's tests/cases.
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES) eco/$(ECO)/eco.mk,$(ECO_SRC))

$(ECO_SRC)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	$(PYTHON) -c 'import json, sys; \
	    src = sys.argv[1]; path = src + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [src + "/" + name for name in design["bench"]["data"]]; \
	    design["model"] = src + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py $(addprefix --case ,$(ECO_CASES)) > $(ECO_DIR)/cases.log

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Synthesis and cones
# ----------------------------------------------------------------------------
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CONES     := $(ECO_DIR)/cones
ECO_L         := $(ECO_DIR)/layout
ECO_LIBS      := $(KIT_SLOW_LIB)

.PHONY: eco-synth eco-cones eco-layout eco-timing-$(ECO)
eco-synth:  $(ECO_NETLIST)
eco-cones:  $(ECO_CONES)/edits.tcl
eco-layout: $(ECO_L)/final.gds

$(ECO_SYNTH_DIR)/$(TOP).stamp: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl,NUM_TAPS=$(NUM_TAPS) $(SYNTH) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/$(TOP).stamp
	$(SYNTH) $(ECO_SYNTH_DIR) $(NUM_TAPS) $(SYNTH_THREADS) $(ECO_RTL_FILES) 2> $(ECO_SYNTH_DIR)/synth.log
	$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

$(ECO_CONES)/edits.sum: $(ECO_NETLIST) $(L)/final.gds FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(ECO_NETLIST) $(L)/final.v eco/$(ECO)/points.txt flow/eco_cones.py,$(ECO_LIBS))

$(ECO_CONES)/edits.tcl: $(ECO_CONES)/edits.sum
	$(PYTHON) flow/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --layout $(L)/final.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --points eco/$(ECO)/points.txt --prefix eco_$(ECO) \
	    --tcl $@ --report $(ECO_CONES)/report.tsv

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The release layout is the start. The edit is placed and routed on it, and
# fill, the final views and the GDS follow as in the release flow.
$(ECO_L)/eco.sum: $(ECO_CONES)/edits.tcl FORCE
	$(call layout_sum,$@,$(L)/final.def $(ECO_CONES)/edits.tcl $(ROUTE_COMMON) $(LAYOUT_SDC) flow/eco_functional.tcl)

$(ECO_L)/eco.odb: $(ECO_L)/eco.sum
	LAYOUT_DIR=$(ECO_L) ECO_START_DIR=$(L) ECO_EDITS=$(ECO_CONES)/edits.tcl ECO_PREFIX=eco_$(ECO) \
	    $(PNR) flow/eco_functional.tcl > $(ECO_L)/eco.log 2>&1 || { tail -20 $(ECO_L)/eco.log; exit 1; }

$(ECO_L)/final.sum: $(ECO_L)/eco.odb FORCE
	$(call layout_sum,$@,$(ECO_L)/eco.def $(ROUTE_COMMON) flow/finish.tcl flow/merge_gds.py)

$(ECO_L)/final.gds: $(ECO_L)/final.sum
	LAYOUT_DIR=$(ECO_L) $(PNR) flow/finish.tcl > $(ECO_L)/finish.log 2>&1 || { tail -20 $(ECO_L)/finish.log; exit 1; }
