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
