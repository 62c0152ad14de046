# ============================================================================
# eco.mk    Revision 0x02: session key cleared by POWER_DOWN
# ============================================================================

ECO          := key_clear
ECO_DIR      ?= $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED   := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/gate/* model/*.py) \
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

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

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

# The cones are compared with the routed netlist of the release, whose
# scan outputs carry the chains.
$(ECO_CONES)/edits.sum: $(ECO_NETLIST) $(L)/final.gds FORCE
	$(call stamp,$@,$(ECO_NETLIST) $(L)/final.v eco/$(ECO)/points.txt flow/eco_cones.py,$(ECO_LIBS) $(SCAN_OUTPUTS))

$(ECO_CONES)/edits.tcl: $(ECO_CONES)/edits.sum
	$(PYTHON) flow/eco_cones.py --old $(L)/final.v --new $(ECO_NETLIST) \
	    $(addprefix --lib ,$(ECO_LIBS)) --points eco/$(ECO)/points.txt --inserted '$(SCAN_OUTPUTS)*' \
	    --prefix eco_$(ECO) --tcl $@ --report $(ECO_CONES)/report.tsv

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

# ----------------------------------------------------------------------------
# Equivalence of the routed revision with its RTL
# ----------------------------------------------------------------------------
# The routed netlist keeps most cells of the release synthesis, so that
# synthesis's stage hints serve the proof.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/equiv/$(TOP).pass

$(ECO_DIR)/equiv/$(TOP).stamp: $(ECO_L)/final.gds FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(ECO_L)/final.v $(EQUIV_JOB) scripts/drop_ports.py,NUM_TAPS=$(NUM_TAPS) $(EQUIV_HINTS) $(EQUIV_VERSION))

$(ECO_DIR)/equiv/$(TOP).pass: RTL_FILES          = $(ECO_RTL_FILES)
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_NETLIST      = $(ECO_L)/final.v
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_DIR          = $(ECO_DIR)/equiv
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_REMOVE_PORTS = $(SCAN_OUTPUTS)
$(ECO_DIR)/equiv/$(TOP).pass: $(ECO_DIR)/equiv/$(TOP).stamp
	$(EQUIV_RUN)
	touch $@

# ----------------------------------------------------------------------------
# Project checks on the revision's layout
# ----------------------------------------------------------------------------
# The release's check rules run again on the revision's layout, netlists
# and patched gate-level benches. The release stages never run in the
# revision's layout folder, so its results are taken as they stand. The
# floorplan check reads the layout before fill, whose cells it would count
# into the channel density.
ECO_SIGNOFF_CFG := signoff/$(TOP)_$(ECO).toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_$(ECO)
ECO_GATE_BENCH   = $(ECO_SRC)/tb/gate

ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_L) -o $(ECO_L)/final.gds -o $(ECO_L)/eco.odb \
               CHECK_SYNTH=$(ECO_NETLIST) CHECK_CHAINS=$(L)/scan_chains.tsv ECO_GATE_SIM=1

ifneq ($(ECO_GATE_SIM),)
define gate_sim
timeout $(CHECK_TIMEOUT_S) $(SIM) $(GATE_SIM_FLAGS) $(GATE_SIM_SEED) $(4) $(GATE_SIM_TOP) $(1) $(GATE_SIM_INCDIR)$(2) $(GATE_SIM_INCDIR)$(ECO_GATE_BENCH) $(ECO_GATE_BENCH)/$(1).sv $(3) $(CHECK_MODELS) > $(5) 2>&1
endef
endif

eco_command            = $(SIGNOFF) run $(ECO_SIGNOFF_CFG)
eco_equivalence        = $(MAKE) --no-print-directory eco-equivalence
eco_checks             = $(ECO_MAKE) checks CHECK_DEF=$(ECO_L)/final.def CHECKS_DIR=$(ECO_DIR)/checks
eco_checks-bad         = $(ECO_MAKE) checks-bad CHECK_DEF=$(ECO_L)/final.def CHECKS_DIR=$(ECO_DIR)/checks
eco_power-cycle        = $(ECO_MAKE) sim-power-cycle CHECKS_DIR=$(ECO_DIR)/checks
eco_power-cycle-bad    = $(ECO_MAKE) sim-power-cycle-bad CHECKS_DIR=$(ECO_DIR)/checks
eco_clock-report       = $(ECO_MAKE) clock-report CLOCK_REPORT_STAGE=eco
eco_clock-report-bad   = $(ECO_MAKE) clock-report-bad CLOCK_REPORT_STAGE=eco
eco_floorplan          = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(L)/scan.def \
                             --placed $(ECO_L)/eco.def --chains $(L)/scan_chains.tsv
eco_path-report        = $(MAKE) --no-print-directory path-report PATH_REPORT_DEF=$(ECO_L)/final.def \
                             PATH_REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT) PATH_REPORT_DIR=$(ECO_DIR)/paths
eco_handoff            = $(ECO_MAKE) handoff IR_FROM=$(ECO_SIGNOFF_OUT)
eco_handoff-bad        = $(ECO_MAKE) handoff-check-bad IR_FROM=$(ECO_SIGNOFF_OUT)
eco_abstract-trial     = $(ECO_MAKE) abstract-trial IR_FROM=$(ECO_SIGNOFF_OUT)
eco_abstract-trial-bad = $(ECO_MAKE) abstract-trial-bad IR_FROM=$(ECO_SIGNOFF_OUT)

eco_frozen-list        = $(MAKE) --no-print-directory eco-frozen-list-check

ECO_STEPS := frozen-list command equivalence checks checks-bad power-cycle power-cycle-bad clock-report clock-report-bad \
             floorplan path-report handoff handoff-bad abstract-trial abstract-trial-bad

# ----------------------------------------------------------------------------
# Cells that the frozen check lets change
# ----------------------------------------------------------------------------
# The ECO stage lists the start cells that it removed (the dead cones and
# their diodes) and those that repair resized and legalization moved. The
# committed copy follows the committed ECO, and make signoff fails when the
# two differ. Names are written as the check prints them.
ECO_FROZEN_FILE := signoff/$(TOP)_$(ECO).frozen.toml

define eco_frozen_text
{ echo '# generated by make eco-frozen-list from the ECO stage, do not edit'; \
  echo '# Start cells that the ECO removed (dead cones and their diodes) or resized'; \
  echo '# and moved (slow stages and drivers of new loads).'; \
  echo; echo '[frozen]'; echo 'except = ['; \
  sed -e 's/^[a-z]*\t//; s/\\//g; s/^/  "/; s/$$/",/' $(ECO_L)/eco_changed.txt; echo ']'; }
endef

.PHONY: eco-frozen-list eco-frozen-list-check
eco-frozen-list: $(ECO_L)/final.gds
	$(eco_frozen_text) > $(ECO_FROZEN_FILE)

eco-frozen-list-check: $(ECO_L)/final.gds
	$(eco_frozen_text) | diff - $(ECO_FROZEN_FILE)
