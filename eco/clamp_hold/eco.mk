# ============================================================================
# eco.mk    Revision 0x04: clamps held until power-good
# ============================================================================

ECO          := clamp_hold
ECO_DIR      ?= $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED   := design.json Makefile $(shell find rtl tb model scripts flow constraints upf signoff tools tests eco -type f | sort)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The project of release 1.4 is copied and patched, so that its benches and
# watches run on the revision with make -C. The sign-off configurations of
# the revision read a copy of the copy's design.json that names the files
# from the project's root, and the 160 MHz grade a copy of that at the
# grade's period.
.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json $(ECO_DIR)/grade_160/design.json

$(ECO_DIR)/sources.stamp: FORCE
	@$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	$(PYTHON) -c 'import json, sys; \
	    src, path = sys.argv[1:]; design = json.load(open(src + "/design.json")); \
	    design["files"] = [src + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [src + "/" + name for name in design["bench"]["data"]]; \
	    design["model"] = src + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC) $@

$(ECO_DIR)/grade_160/design.json: $(ECO_DIR)/design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py --period $(GRADE_PERIOD) $(ECO_DIR)/design.json $@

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

$(ECO_SYNTH_DIR)/$(TOP).stamp: $(ECO_DIR)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl,NUM_TAPS=$(NUM_TAPS) CORE_PERIOD=$(CORE_PERIOD) $(SYNTH) $(SYNTH_VERSION))

$(ECO_SYNTH): $(ECO_SYNTH_DIR)/$(TOP).stamp
	$(SYNTH) $(ECO_SYNTH_DIR) $(NUM_TAPS) $(SYNTH_THREADS) $(ECO_RTL_FILES) 2> $(ECO_SYNTH_DIR)/synth.log
	$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The routed release layout is the start. The edits rewire spare cells, the
# router lays the fix's nets on the lower layers with every other wire
# held, and those nets are spliced into the start DEF. The final views and
# the GDS follow from the spliced DEF.
ECO_L       ?= $(ECO_DIR)/layout
ECO_NETLIST ?= $(ECO_L)/final.v
ECO_EDITS   := eco/$(ECO)/edits.tsv

.PHONY: eco-layout
eco-layout: $(ECO_L)/final.gds

$(ECO_L)/eco_route.sum: $(L)/final.gds FORCE
	$(call layout_sum,$@,$(L)/final.def $(ECO_EDITS) $(LAYOUT_COMMON) flow/eco_metal.tcl)

$(ECO_L)/eco_route.def: $(ECO_L)/eco_route.sum
	LAYOUT_DIR=$(ECO_L) ECO_START_DIR=$(L) ECO_EDITS=$(ECO_EDITS) \
	    $(PNR) flow/eco_metal.tcl > $(ECO_L)/eco_route.log 2>&1 || { tail -20 $(ECO_L)/eco_route.log; exit 1; }

$(ECO_L)/final.sum: $(ECO_L)/eco_route.def FORCE
	$(call layout_sum,$@,$(L)/final.def $(ECO_L)/eco_route.def $(LAYOUT_COMMON) flow/eco_splice.py flow/eco_finish.tcl flow/merge_gds.py)

$(ECO_L)/final.gds: $(ECO_L)/final.sum
	$(PYTHON) flow/eco_splice.py --start $(L)/final.def --route $(ECO_L)/eco_route.def \
	    --nets $(ECO_L)/eco_nets.txt --out $(ECO_L)/final.def
	LAYOUT_DIR=$(ECO_L) $(PNR) flow/eco_finish.tcl > $(ECO_L)/finish.log 2>&1 || { tail -20 $(ECO_L)/finish.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the routed revision with its RTL
# ----------------------------------------------------------------------------
# The routed netlist keeps every cell of the release synthesis, so that
# synthesis's stage hints serve the proof.

.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/equiv/$(TOP).pass

$(ECO_DIR)/equiv/$(TOP).stamp: $(ECO_NETLIST) $(ECO_DIR)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(ECO_NETLIST) $(EQUIV_JOB) scripts/drop_ports.py,NUM_TAPS=$(NUM_TAPS) $(EQUIV_HINTS) $(EQUIV_VERSION))

$(ECO_DIR)/equiv/$(TOP).pass: RTL_FILES          = $(ECO_RTL_FILES)
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_NETLIST      = $(ECO_NETLIST)
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_DIR          = $(ECO_DIR)/equiv
$(ECO_DIR)/equiv/$(TOP).pass: EQUIV_REMOVE_PORTS = $(SCAN_OUTPUTS)
$(ECO_DIR)/equiv/$(TOP).pass: $(ECO_DIR)/equiv/$(TOP).stamp
	$(EQUIV_RUN)
	touch $@

# ----------------------------------------------------------------------------
# Project checks on the revision's layout
# ----------------------------------------------------------------------------
# The release's check rules run again on the revision's layout and on the
# patched benches. The release stages never run in the revision's layout
# folder, so its results are taken as they stand, and the chain and spare
# plans come from the release layout, which the revision keeps.
ECO_SIGNOFF_OUT      = $(SIGNOFF_DIR)/$(TOP)_$(ECO)
ECO_SIGNOFF_OUT_160  = $(SIGNOFF_DIR)/$(TOP)_$(ECO)_160
ECO_GATE_BENCH       = $(ECO_SRC)/tb/gate
ECO_SPARES_USED     := $(ECO_DIR)/spares_used.txt

ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_L) -o $(ECO_L)/final.gds -o $(ECO_L)/eco.odb \
               -o $(ECO_L)/final.sum CHECK_SYNTH=$(ECO_SYNTH) CHECK_CHAINS=$(L)/scan_chains.tsv CHECK_BENCH=$(ECO_GATE_BENCH) \
               CHECK_CLAMP_OPTIONS=--power-good=pwr_good


# Arcs that the fix adds or changes, which the path reports time in each
# mode: the clamp enable from each of its inputs, on to the scan and
# transmit pins, and the ID bits.
ECO_ARCS := enable_from_pwr_good=pwr_good>spare_08_inv_4_0/Y>- \
            enable_from_iso_n_q=->u_pwr_seq.iso_n_q+spare_08_inv_4_0/Y>- \
            enable_from_scan_mode=scan_mode>spare_08_inv_4_0/Y>- \
            scan_out_from_pwr_good=pwr_good>spare_08_inv_4_0/Y>scan_out* \
            tx_from_pwr_good=pwr_good>spare_08_inv_4_0/Y>tx_* \
            id_bit_8=->spare_07_a21o_1_0/X>- \
            id_bit_9=->spare_07_mux2_1_0/X>- \
            id_bit_10=->spare_07_inv_2_0/Y>-

ifneq ($(ECO_PATH_ARCS),)
PATH_REPORT_ARCS := $(ECO_ARCS)
endif

# The clamp check of the revision takes pwr_good as an input that may only
# close the clamps. The release layout, whose enable opens with pwr_good
# low in test mode, must fail it.
.PHONY: eco-clamp-rule-bad
eco-clamp-rule-bad: CHECK_CLAMP_OPTIONS = --power-good=pwr_good
eco-clamp-rule-bad:
	@mkdir -p $(ECO_DIR)/checks
	if $(call clamp_check,$(L)/final.def,$(ECO_DIR)/checks/clamps_release.txt); then \
	    echo "clamp check passed the release layout under the revision's rule"; exit 1; \
	fi
	grep -c 'opens with power-good low' $(ECO_DIR)/checks/clamps_release.txt
	grep -h '^CLAMP CHECK FAIL' $(ECO_DIR)/checks/clamps_release.txt

# Spares that the edits wire, which the spare check takes as used
$(ECO_SPARES_USED): $(ECO_EDITS)
	@mkdir -p $(dir $@)
	grep -v '^#' $(ECO_EDITS) | cut -f1 | grep -E '^(u_sw\.)?spare_' | sort -u > $@

eco_sources            = $(MAKE) --no-print-directory signoff-sources-check
eco_commands           = $(SIGNOFF) run $(ECO_CFG_160) --release --out $(ECO_SIGNOFF_OUT_160) \
                             > $(SIGNOFF_DIR)/command-160.log 2>&1 & grade=$$!; \
                         $(SIGNOFF) run $(ECO_CFG) --release --out $(ECO_SIGNOFF_OUT) > $(SIGNOFF_DIR)/command.log 2>&1; \
                         base=$$?; wait $$grade; grade=$$?; \
                         tail -n 3 $(SIGNOFF_DIR)/command-160.log $(SIGNOFF_DIR)/command.log; \
                         test $$grade -eq 0 -a $$base -eq 0
eco_equivalence        = $(MAKE) --no-print-directory eco-equivalence
eco_cell-report        = $(ECO_MAKE) cell-report
eco_checks             = $(ECO_MAKE) checks CHECK_DEF=$(ECO_L)/final.def CHECKS_DIR=$(ECO_DIR)/checks
eco_checks-bad         = $(ECO_MAKE) checks-bad CHECK_DEF=$(ECO_L)/final.def CHECKS_DIR=$(ECO_DIR)/checks \
                         && $(MAKE) --no-print-directory eco-clamp-rule-bad
eco_power-cycle        = $(ECO_MAKE) sim-power-cycle CHECK_DEF=$(ECO_L)/final.def CHECKS_DIR=$(ECO_DIR)/checks
eco_power-cycle-bad    = $(ECO_MAKE) sim-power-cycle-bad CHECK_DEF=$(ECO_L)/final.def CHECKS_DIR=$(ECO_DIR)/checks
eco_clock-report       = $(ECO_MAKE) clock-report CLOCK_REPORT_STAGE=eco
eco_clock-report-bad   = $(ECO_MAKE) clock-report-bad CLOCK_REPORT_STAGE=eco
eco_floorplan          = $(MAKE) --no-print-directory floorplan-check
eco_floorplan-bad      = $(MAKE) --no-print-directory floorplan-check-bad
eco_path-report-160    = for mode in func shift off; do \
                             $(MAKE) --no-print-directory path-report PATH_REPORT_DEF=$(ECO_L)/final.def \
                                 PATH_REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT_160) PATH_REPORT_DIR=$(ECO_DIR)/paths/160 \
                                 PATH_REPORT_MODE=$$mode ECO_PATH_ARCS=1 CORE_PERIOD=$(GRADE_PERIOD) || exit 1; \
                         done
eco_path-report        = $(MAKE) --no-print-directory path-report PATH_REPORT_DEF=$(ECO_L)/final.def \
                             PATH_REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT) PATH_REPORT_DIR=$(ECO_DIR)/paths/140 \
                             ECO_PATH_ARCS=1 CORE_PERIOD=7.142
eco_handoff            = $(ECO_MAKE) handoff IR_FROM=$(ECO_SIGNOFF_OUT_160) SPARE_PLAN=$(L)/spares.tsv \
                             SPARE_USED=$(ECO_SPARES_USED)
eco_handoff-bad        = $(ECO_MAKE) handoff-check-bad IR_FROM=$(ECO_SIGNOFF_OUT_160) SPARE_PLAN=$(L)/spares.tsv \
                             SPARE_USED=$(ECO_SPARES_USED)
eco_abstract-trial     = $(ECO_MAKE) abstract-trial IR_FROM=$(ECO_SIGNOFF_OUT_160)
eco_abstract-trial-bad = $(ECO_MAKE) abstract-trial-bad IR_FROM=$(ECO_SIGNOFF_OUT_160)
eco_gate-watch         = $(MAKE) --no-print-directory -C $(ECO_SRC) gate-watch
eco_gate-watch-bad     = $(MAKE) --no-print-directory -C $(ECO_SRC) gate-watch-bad
eco_spare-check        = $(ECO_MAKE) spare-check SPARE_PLAN=$(L)/spares.tsv SPARE_USED=$(ECO_SPARES_USED)
eco_spare-check-bad    = $(ECO_MAKE) spare-check-bad SPARE_PLAN=$(L)/spares.tsv SPARE_USED=$(ECO_SPARES_USED)
eco_secure-clear       = $(ECO_MAKE) secure-clear PATH_REPORT_DEF=$(ECO_L)/final.def PATH_REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT_160) \
                             SECURE_CLEAR_DIR=$(ECO_DIR)/secure_clear
eco_secure-clear-bad   = $(ECO_MAKE) secure-clear-bad PATH_REPORT_DEF=$(ECO_L)/final.def \
                             PATH_REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT_160) SECURE_CLEAR_DIR=$(ECO_DIR)/secure_clear
eco_secure-watch       = $(MAKE) --no-print-directory -C $(ECO_SRC) secure-watch
eco_secure-watch-bad   = $(MAKE) --no-print-directory -C $(ECO_SRC) secure-watch-bad
eco_clamp-case         = $(MAKE) --no-print-directory eco-clamp-case
eco_clamp-case-bad     = $(MAKE) --no-print-directory eco-clamp-case-bad
eco_glitch-case        = $(MAKE) --no-print-directory eco-glitch-case
eco_glitch-case-bad    = $(MAKE) --no-print-directory eco-glitch-case-bad

ECO_STEPS := sources commands equivalence cell-report checks checks-bad power-cycle power-cycle-bad \
             clock-report clock-report-bad floorplan floorplan-bad path-report-160 path-report \
             handoff handoff-bad abstract-trial abstract-trial-bad gate-watch gate-watch-bad \
             spare-check spare-check-bad secure-clear secure-clear-bad secure-watch secure-watch-bad \
             clamp-case clamp-case-bad glitch-case glitch-case-bad

# ----------------------------------------------------------------------------
# Four-state case of the clamps
# ----------------------------------------------------------------------------
include eco/$(ECO)/gate.mk
