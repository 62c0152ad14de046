# ============================================================================
# gate.mk    Revision 0x04: test mode with PD_SW off
# ============================================================================

ECO_CASE_DIR       ?= $(ECO_DIR)/checks/scan_domain_off
ECO_CASE_BENCH     := $(ECO_SRC)/tb/gate
ECO_CASE_DEF       ?= $(ECO_L)/final.def
ECO_CASE_CHAINS    ?= $(LAYOUT_DIR)/scan_chains.tsv
ECO_CASE_TIMEOUT_S ?= 1200
RELEASE_NETLIST    ?= $(LAYOUT_DIR)/final.v
RELEASE_DEF        ?= $(LAYOUT_DIR)/final.def

.PHONY: eco-clamp-case eco-clamp-case-bad

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
# The revision keeps the chains and the PD_SW group of the release, so both
# netlists take the release chain table.

# $(call clamp_case_probes,NETLIST,DEF,DIR)
define clamp_case_probes
@mkdir -p $(3)
$(CHECK_PYTHON) $(ECO_CASE_BENCH)/gate_probes.py supply --netlist $(1) --def $(2) --models $(CHECK_MODELS) --out $(3)/supply_probes.svh
$(CHECK_PYTHON) $(ECO_CASE_BENCH)/gate_probes.py scan --netlist $(1) --chains $(ECO_CASE_CHAINS) --models $(CHECK_MODELS) --out $(3)/scan_probes.svh
$(CHECK_PYTHON) $(ECO_CASE_BENCH)/clamp_probes.py --netlist $(1) --chains $(ECO_CASE_CHAINS) --models $(CHECK_MODELS) --out $(3)/clamp_probes.svh
touch $(3)/probes.done
endef

$(ECO_CASE_DIR)/revision/probes.done: $(ECO_NETLIST) $(ECO_CASE_DEF) $(ECO_CASE_CHAINS) $(ECO_DIR)/design.json
	$(call clamp_case_probes,$(ECO_NETLIST),$(ECO_CASE_DEF),$(@D))

$(ECO_CASE_DIR)/release/probes.done: $(RELEASE_NETLIST) $(RELEASE_DEF) $(ECO_CASE_CHAINS) $(ECO_DIR)/design.json
	$(call clamp_case_probes,$(RELEASE_NETLIST),$(RELEASE_DEF),$(@D))

# ----------------------------------------------------------------------------
# Case on both netlists
# ----------------------------------------------------------------------------
# Release 1.4 opens its clamps on the unpowered domain at the rise of
# scan_mode, so the case must fail on the release netlist.

eco-clamp-case: CHECK_BENCH     = $(ECO_CASE_BENCH)
eco-clamp-case: CHECK_TIMEOUT_S = $(ECO_CASE_TIMEOUT_S)
eco-clamp-case: $(ECO_CASE_DIR)/revision/probes.done
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,scan_domain_off_tb,$(ECO_CASE_DIR)/revision,$(ECO_NETLIST),1,$(ECO_CASE_DIR)/revision/scan_domain_off.log),$(ECO_CASE_DIR)/revision/scan_domain_off.log,SCAN DOMAIN OFF PASS,^chain\|^scan domain off:); \
	$(call elapsed,eco-clamp-case,$$start)

eco-clamp-case-bad: CHECK_BENCH     = $(ECO_CASE_BENCH)
eco-clamp-case-bad: CHECK_TIMEOUT_S = $(ECO_CASE_TIMEOUT_S)
eco-clamp-case-bad: $(ECO_CASE_DIR)/release/probes.done
	@start=$$(date +%s); \
	$(call must_fail,release 1.4 clamps opened on the unpowered domain,$(call gate_sim,scan_domain_off_tb,$(ECO_CASE_DIR)/release,$(RELEASE_NETLIST),1,$(ECO_CASE_DIR)/release/scan_domain_off.log),$(ECO_CASE_DIR)/release/scan_domain_off.log,clamp output unknown with the domain off); \
	$(call elapsed,eco-clamp-case-bad,$$start)

# ----------------------------------------------------------------------------
# Clamp enable with delays
# ----------------------------------------------------------------------------
# The enable of the revision is pwr_good & (iso_n_q | scan_mode). With
# pwr_good and iso_n_q high, scan_mode changes must leave the enable, its
# pins and the clamp outputs still, with the cells' delays of the slow
# corner annotated. The bad run forces iso_n_q low for the toggles, so that
# scan_mode moves the enable and the same watch must fail.

ECO_GLITCH_DIR  ?= $(ECO_DIR)/checks/enable_glitch
ECO_GLITCH_SPEF ?= $(ECO_SIGNOFF_OUT_160)/parasitics/slow_1p08V_125C.spef
ECO_GLITCH_SDF   = $(ECO_GLITCH_DIR)/slow_1p08V_125C.sdf
ECO_GLITCH_LOG   = $(ECO_GLITCH_DIR)/enable_glitch.log
ECO_GLITCH_BAD   = $(ECO_GLITCH_DIR)/enable_glitch_iso_low.log

.PHONY: eco-glitch-case eco-glitch-case-bad

$(ECO_GLITCH_SDF): $(ECO_CASE_DEF) $(ECO_GLITCH_SPEF) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	SDF_DEF=$(ECO_CASE_DEF) SDF_SPEF=$(ECO_GLITCH_SPEF) SDF_OUT=$@ \
	    $(CHECK_OPENROAD) -exit -no_init scripts/write_sdf.tcl > $(@D)/write_sdf.log 2>&1 || { tail -20 $(@D)/write_sdf.log; exit 1; }

$(ECO_GLITCH_DIR)/clamp_probes.svh: $(ECO_NETLIST) $(ECO_CASE_CHAINS) $(ECO_DIR)/design.json
	@mkdir -p $(@D)
	$(CHECK_PYTHON) $(ECO_CASE_BENCH)/clamp_probes.py --netlist $(ECO_NETLIST) --chains $(ECO_CASE_CHAINS) --models $(CHECK_MODELS) --out $@

eco-glitch-case eco-glitch-case-bad: CHECK_BENCH     = $(ECO_CASE_BENCH)
eco-glitch-case eco-glitch-case-bad: CHECK_TIMEOUT_S = $(ECO_CASE_TIMEOUT_S)
eco-glitch-case eco-glitch-case-bad: GATE_SIM_FLAGS  = $(GATE_SIM_DELAY_FLAGS) $(call GATE_SIM_SDF,enable_glitch_tb.dut,$(ECO_GLITCH_SDF))

eco-glitch-case: $(ECO_GLITCH_SDF) $(ECO_GLITCH_DIR)/clamp_probes.svh
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,enable_glitch_tb,$(ECO_GLITCH_DIR),$(ECO_NETLIST),1,$(ECO_GLITCH_LOG)),$(ECO_GLITCH_LOG),ENABLE GLITCH PASS,^enable glitch:); \
	$(call elapsed,eco-glitch-case,$$start)

eco-glitch-case-bad: $(ECO_GLITCH_SDF) $(ECO_GLITCH_DIR)/clamp_probes.svh
	@start=$$(date +%s); \
	$(call must_fail,scan_mode toggles with iso_n_q low,$(call gate_sim,enable_glitch_tb,$(ECO_GLITCH_DIR),$(ECO_NETLIST) +iso_low,1,$(ECO_GLITCH_BAD)),$(ECO_GLITCH_BAD),edges during the scan_mode toggles); \
	$(call elapsed,eco-glitch-case-bad,$$start)
