# ============================================================================
# eco.mk    Revision 0x04: clamps held until power-good
# ============================================================================

ECO          := clamp_hold
ECO_DIR      ?= $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED   := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/gate/* tb/secure_faults/* model/*.py)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The design, model and bench of release 1.4 are copied and patched. The
# copied design.json then names the copies, so that the sign-off
# configurations of the revision read them from the project's root. The
# 160 MHz grade takes a copy of it at the grade's period.
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json $(ECO_DIR)/grade_160/design.json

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
	    design["model"] = src + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)

$(ECO_DIR)/grade_160/design.json: $(ECO_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py --period $(GRADE_PERIOD) $(ECO_SRC)/design.json $@

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CFG       := signoff/$(TOP)_$(ECO).toml
ECO_CFG_160   := signoff/$(TOP)_$(ECO)_160.toml

# ----------------------------------------------------------------------------
# Synthesis of the revision
# ----------------------------------------------------------------------------
# The revision's RTL is synthesized only as the reference of the
# equivalence checks. The layout keeps the release netlist and its spares.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH_DIR)/$(TOP).stamp: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl,NUM_TAPS=$(NUM_TAPS) CORE_PERIOD=$(CORE_PERIOD) $(SYNTH) $(SYNTH_VERSION))

$(ECO_SYNTH): $(ECO_SYNTH_DIR)/$(TOP).stamp
	$(SYNTH) $(ECO_SYNTH_DIR) $(NUM_TAPS) $(SYNTH_THREADS) $(ECO_RTL_FILES) 2> $(ECO_SYNTH_DIR)/synth.log
	$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of the routed revision with its RTL
# ----------------------------------------------------------------------------
# The routed netlist keeps every cell of the release synthesis, so that
# synthesis's stage hints serve the proof.
ECO_L       ?= $(ECO_DIR)/layout
ECO_NETLIST ?= $(ECO_L)/final.v

.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/equiv/$(TOP).pass

$(ECO_DIR)/equiv/$(TOP).stamp: $(ECO_NETLIST) $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(ECO_NETLIST) $(EQUIV_JOB) scripts/drop_ports.py,NUM_TAPS=$(NUM_TAPS) $(EQUIV_HINTS) $(EQUIV_VERSION))

$(ECO_DIR)/equiv/$(TOP).pass: RTL_FILES          = $(ECO_RTL_FILES)
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_NETLIST      = $(ECO_NETLIST)
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_DIR          = $(ECO_DIR)/equiv
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_REMOVE_PORTS = $(SCAN_OUTPUTS)
$(ECO_DIR)/equiv/$(TOP).pass: $(ECO_DIR)/equiv/$(TOP).stamp
	$(EQUIV_RUN)
	touch $@
