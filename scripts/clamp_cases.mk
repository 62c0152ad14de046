# ==============================================================================
# clamp_cases.mk  Test-mode and glitch cases of the clamp enable
# ==============================================================================

CLAMP_CASE_DIR       ?= $(CHECKS_DIR)/clamp_case
CLAMP_CASE_NETLIST   ?= $(CHECK_FINAL_NETLIST)
CLAMP_CASE_DEF       ?= $(CHECK_FINAL_DEF)
CLAMP_CASE_TIMEOUT_S ?= 1200
CLAMP_CASE_BROKEN     = $(CLAMP_CASE_DIR)/revision_03/final.v

.PHONY: clamp-case clamp-case-bad glitch-case glitch-case-bad

# ------------------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------------------

# $(call clamp_case_probes,NETLIST,DIR)
define clamp_case_probes
@mkdir -p $(2)
$(CHECK_PYTHON) tb/gate/gate_probes.py supply --netlist $(1) --def $(CLAMP_CASE_DEF) --models $(CHECK_MODELS) \
    --out $(2)/supply_probes.svh
$(CHECK_PYTHON) tb/gate/gate_probes.py scan --netlist $(1) --chains $(CHECK_CHAINS) --models $(CHECK_MODELS) \
    --out $(2)/scan_probes.svh
$(CHECK_PYTHON) tb/gate/clamp_probes.py --netlist $(1) --chains $(CHECK_CHAINS) --models $(CHECK_MODELS) \
    --out $(2)/clamp_probes.svh
touch $(2)/probes.done
endef

CLAMP_PROBE_INPUTS := $(CLAMP_CASE_DEF) $(CHECK_CHAINS) tb/gate/gate_probes.py tb/gate/clamp_probes.py tb/gate/netlist.py

$(CLAMP_CASE_DIR)/routed/probes.done: $(CLAMP_CASE_NETLIST) $(CLAMP_PROBE_INPUTS)
	$(call clamp_case_probes,$(CLAMP_CASE_NETLIST),$(@D))

# The broken copy has the enable of revision 0x03 (iso_n_q | scan_mode),
# with the power-good input of the enable gate tied high.
$(CLAMP_CASE_BROKEN): $(CLAMP_CASE_NETLIST) tests/checks/break_netlist.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/checks/break_netlist.py --netlist $(CLAMP_CASE_NETLIST) --out $@ --fault power-good \
	    --cell '$(BAD_GOOD_CLAMP)' --port pwr_good --models $(CHECK_MODELS)

$(CLAMP_CASE_DIR)/revision_03/probes.done: $(CLAMP_CASE_BROKEN) $(CLAMP_PROBE_INPUTS)
	$(call clamp_case_probes,$(CLAMP_CASE_BROKEN),$(@D))

# ------------------------------------------------------------------------------
# Four-state case with PD_SW off
# ------------------------------------------------------------------------------

# A rise of scan_mode with the domain off must leave every clamp closed. The
# enable of revision 0x03 opens them, so the case must fail on that copy.
clamp-case clamp-case-bad: CHECK_TIMEOUT_S = $(CLAMP_CASE_TIMEOUT_S)

clamp-case: $(CLAMP_CASE_DIR)/routed/probes.done
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,scan_domain_off_tb,$(CLAMP_CASE_DIR)/routed,$(CLAMP_CASE_NETLIST),1,$(CLAMP_CASE_DIR)/routed/scan_domain_off.log),$(CLAMP_CASE_DIR)/routed/scan_domain_off.log,SCAN DOMAIN OFF PASS,^chain\|^scan domain off:); \
	$(call elapsed,clamp-case,$$start)

clamp-case-bad: $(CLAMP_CASE_DIR)/revision_03/probes.done
	@start=$$(date +%s); \
	$(call must_fail,clamp enable of revision 0x03,$(call gate_sim,scan_domain_off_tb,$(CLAMP_CASE_DIR)/revision_03,$(CLAMP_CASE_BROKEN),1,$(CLAMP_CASE_DIR)/revision_03/scan_domain_off.log),$(CLAMP_CASE_DIR)/revision_03/scan_domain_off.log,clamp output unknown with the domain off); \
	$(call elapsed,clamp-case-bad,$$start)

# ------------------------------------------------------------------------------
# Clamp enable with delays
# ------------------------------------------------------------------------------

# With pwr_good and iso_n_q high, scan_mode toggles must leave the enable,
# its pins and the clamp outputs still, with the cell and wire delays of the
# slow corner. The bad run holds iso_n_q low for the toggles, so that
# scan_mode moves the enable and the same watch must fail.
GLITCH_CASE_DIR  ?= $(CHECKS_DIR)/enable_glitch
GLITCH_CASE_SPEF ?= $(BUILD)/signoff/$(TOP)_160/parasitics/slow_1p08V_125C.spef
GLITCH_CASE_SDF   = $(GLITCH_CASE_DIR)/slow_1p08V_125C.sdf
GLITCH_CASE_LOG   = $(GLITCH_CASE_DIR)/enable_glitch.log
GLITCH_CASE_BAD   = $(GLITCH_CASE_DIR)/enable_glitch_iso_low.log

$(GLITCH_CASE_SDF): $(CLAMP_CASE_DEF) $(GLITCH_CASE_SPEF) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	SDF_DEF=$(CLAMP_CASE_DEF) SDF_SPEF=$(GLITCH_CASE_SPEF) SDF_OUT=$@ \
	    $(CHECK_OPENROAD) -exit -no_init scripts/write_sdf.tcl > $(@D)/write_sdf.log 2>&1 \
	    || { tail -20 $(@D)/write_sdf.log; exit 1; }

$(GLITCH_CASE_DIR)/clamp_probes.svh: $(CLAMP_CASE_NETLIST) $(CHECK_CHAINS) tb/gate/clamp_probes.py tb/gate/netlist.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tb/gate/clamp_probes.py --netlist $(CLAMP_CASE_NETLIST) --chains $(CHECK_CHAINS) \
	    --models $(CHECK_MODELS) --out $@

glitch-case glitch-case-bad: CHECK_TIMEOUT_S = $(CLAMP_CASE_TIMEOUT_S)
glitch-case glitch-case-bad: GATE_SIM_FLAGS  = $(GATE_SIM_DELAY_FLAGS) $(call GATE_SIM_SDF,enable_glitch_tb.dut,$(GLITCH_CASE_SDF))

glitch-case: $(GLITCH_CASE_SDF) $(GLITCH_CASE_DIR)/clamp_probes.svh
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,enable_glitch_tb,$(GLITCH_CASE_DIR),$(CLAMP_CASE_NETLIST),1,$(GLITCH_CASE_LOG)),$(GLITCH_CASE_LOG),ENABLE GLITCH PASS,^enable glitch:); \
	$(call elapsed,glitch-case,$$start)

glitch-case-bad: $(GLITCH_CASE_SDF) $(GLITCH_CASE_DIR)/clamp_probes.svh
	@start=$$(date +%s); \
	$(call must_fail,scan_mode toggles with iso_n_q low,$(call gate_sim,enable_glitch_tb,$(GLITCH_CASE_DIR),$(CLAMP_CASE_NETLIST) +iso_low,1,$(GLITCH_CASE_BAD)),$(GLITCH_CASE_BAD),edges during the scan_mode toggles); \
	$(call elapsed,glitch-case-bad,$$start)

# ------------------------------------------------------------------------------
# Stand-in of the glitch case
# ------------------------------------------------------------------------------

# The bench names the root of the enable tree by its net in the netlist of
# release 1.5 (_0097_). In a netlist laid out anew that name falls on the
# inverse of the enable, and repair may split the enable's inverter, so a
# copy of the bench takes the common node of the enable's drivers, with its
# polarity, from scripts/enable_root.py. The bench itself still runs as
# glitch-case.
GLITCH_ROOT_BENCH = $(GLITCH_CASE_DIR)/root_bench
GLITCH_ROOT_LOG   = $(GLITCH_CASE_DIR)/enable_glitch_root.log
GLITCH_ROOT_BAD   = $(GLITCH_CASE_DIR)/enable_glitch_root_iso_low.log

$(GLITCH_ROOT_BENCH)/enable_glitch_tb.sv: $(CLAMP_CASE_NETLIST) tb/gate/enable_glitch_tb.sv scripts/enable_root.py
	@mkdir -p $(@D)
	cp tb/gate/*.sv tb/gate/*.svh $(@D)/
	grep -q '^  wire enable = dut\._0097_;$$' tb/gate/enable_glitch_tb.sv
	root=$$($(CHECK_PYTHON) scripts/enable_root.py --netlist $(CLAMP_CASE_NETLIST) --models $(CHECK_MODELS)) && \
	    sed "s|^  wire enable = dut\._0097_;$$|  wire enable = $$root;|" tb/gate/enable_glitch_tb.sv > $@.new && \
	    grep "^  wire enable = " $@.new && mv $@.new $@

.PHONY: glitch-root-case glitch-root-case-bad
glitch-root-case glitch-root-case-bad: CHECK_BENCH     = $(GLITCH_ROOT_BENCH)
glitch-root-case glitch-root-case-bad: CHECK_TIMEOUT_S = $(CLAMP_CASE_TIMEOUT_S)
glitch-root-case glitch-root-case-bad: GATE_SIM_FLAGS  = $(GATE_SIM_DELAY_FLAGS) $(call GATE_SIM_SDF,enable_glitch_tb.dut,$(GLITCH_CASE_SDF))

glitch-root-case: $(GLITCH_CASE_SDF) $(GLITCH_CASE_DIR)/clamp_probes.svh $(GLITCH_ROOT_BENCH)/enable_glitch_tb.sv
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,enable_glitch_tb,$(GLITCH_CASE_DIR),$(CLAMP_CASE_NETLIST),1,$(GLITCH_ROOT_LOG)),$(GLITCH_ROOT_LOG),ENABLE GLITCH PASS,^enable glitch:); \
	$(call elapsed,glitch-root-case,$$start)

glitch-root-case-bad: $(GLITCH_CASE_SDF) $(GLITCH_CASE_DIR)/clamp_probes.svh $(GLITCH_ROOT_BENCH)/enable_glitch_tb.sv
	@start=$$(date +%s); \
	$(call must_fail,scan_mode toggles with iso_n_q low,$(call gate_sim,enable_glitch_tb,$(GLITCH_CASE_DIR),$(CLAMP_CASE_NETLIST) +iso_low,1,$(GLITCH_ROOT_BAD)),$(GLITCH_ROOT_BAD),edges during the scan_mode toggles); \
	$(call elapsed,glitch-root-case-bad,$$start)
