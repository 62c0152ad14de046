# ==============================================================================
# checks.mk  Isolation, reset and scan checks beside sign-off
# ==============================================================================

CHECKS_DIR       ?= $(BUILD)/checks
CHECK_LAYOUT_DIR ?= $(LAYOUT_DIR)
CHECK_DEF        ?= $(CHECK_LAYOUT_DIR)/place.def
CHECK_CHAINS     ?= $(CHECK_LAYOUT_DIR)/scan_chains.tsv
CHECK_SYNTH      ?= $(SYNTH_NETLIST)
CHECK_BENCH      ?= tb/gate
CHECK_UPF        ?= upf/$(TOP).upf
CHECK_THREADS    ?= 2
CHECK_TIMEOUT_S  ?= 600
CHECK_SEEDS      ?= 1 2 3
CHECK_CLAMP_OPTIONS ?= --power-good=pwr_good
CHECK_PYTHON     ?= python3
CHECK_OPENROAD   ?= $(or $(OPENROAD),openroad)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# LEF and Liberty views are the ones that the layout settings name
CHECK_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lef $$macro_lefs]' | tclsh 2>/dev/null)
CHECK_LIBS := $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh 2>/dev/null)

CHECK_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ------------------------------------------------------------------------------
# Cells that the broken inputs change
# ------------------------------------------------------------------------------

BAD_BYPASS_CLAMP = u_iso_tx.g_bit[0].u_and
BAD_ENABLE_CLAMP = u_iso_status.g_bit[2].u_and
BAD_GOOD_CLAMP   = u_iso_tx.g_bit[0].u_and
BAD_REGION_CELL  = u_cfg_regs.busy_q$$_DFF_PP0_
BAD_RAIL_CELL    = u_pkt_tx.pkt_out_last$$_DFFE_PP0P_
BAD_REMOVED      = u_iso_rd.g_bit[33].u_and
BAD_RESET_FLOP   = u_pkt_tx.pkt_out_last$$_DFFE_PP0P_
BAD_SCAN_CHAIN   = 3
BAD_SCAN_FLOP    = 500
BAD_SECURE_FLOP  = u_sw.u_drbg_aes.state[

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

comma := ,

# $(call clamp_check,DEF,REPORT)
define clamp_check
$(CHECK_PYTHON) scripts/check_clamps.py --def $(1) --upf $(CHECK_UPF) --lef $(CHECK_LEFS) --liberty $(CHECK_LIBS) \
    $(CHECK_CLAMP_OPTIONS) > $(2) 2>&1
endef

# $(call gate_sim,BENCH,PROBE_DIR,NETLIST,SEED,LOG)
define gate_sim
timeout $(CHECK_TIMEOUT_S) $(SIM) $(GATE_SIM_FLAGS) $(GATE_SIM_SEED) $(4) $(GATE_SIM_TOP) $(1) $(GATE_SIM_INCDIR)$(2) $(GATE_SIM_INCDIR)$(CHECK_BENCH) $(CHECK_BENCH)/$(1).sv $(3) $(CHECK_MODELS) > $(5) 2>&1
endef

# A run passes only when it exits cleanly and prints its pass line.
# $(call must_pass,COMMAND,LOG,PASS_LINE,SUMMARY_LINES)
define must_pass
{ if ! { $(1); } || ! grep -q '^$(3)$$' $(2); then tail -20 $(2); echo "$(3:PASS=FAIL): see $(2)"; exit 1; fi; \
  grep -h -e '$(4)' -e '^$(3)$$' $(2); }
endef

# A broken input must fail, and for the reason that it was broken for.
# $(call must_fail,NAME,COMMAND,LOG,TEXT)
define must_fail
{ if { $(2); }; then echo "FAIL  $(1): the check passed a broken input"; exit 1; fi; \
  grep -q -e '$(4)' $(3) || { tail -8 $(3); echo "FAIL  $(1): the check failed without '$(4)'"; exit 1; }; \
  echo "PASS  $(1): failed as expected, $$(grep -m1 -e '$(4)' $(3) | sed 's/^ *//' | cut -c1-110)"; }
endef

define elapsed
echo "$(1): $$(( $$(date +%s) - $(2) )) s"
endef

# The secure case runs once for each key, and the unloads are then compared.
# A stale unload is removed first, so that a run that stops early can't
# leave one to compare.
SCAN_SECURE_DIR  = $(CHECKS_DIR)/scan_secure
SCAN_SECURE_KEYS = 2b7e151628aed2a6abf7158809cf4f3c 000102030405060708090a0b0c0d0e0f

# $(call scan_secure_sim,NETLIST,KEY,DIR)
define scan_secure_sim
rm -f $(3)/unload_$(2).txt; $(call gate_sim,secure_scan_tb,$(CHECKS_DIR)/scan,$(1) +key=$(2) +unload=$(3)/unload_$(2).txt,1,$(3)/secure_$(2).log)
endef

# $(call unload_compare,DIR)
define unload_compare
$(CHECK_PYTHON) tb/gate/unload_compare.py --chains $(CHECK_CHAINS) --first $(1)/unload_$(word 1,$(SCAN_SECURE_KEYS)).txt \
    --second $(1)/unload_$(word 2,$(SCAN_SECURE_KEYS)).txt > $(1)/compare.log 2>&1
endef

# ------------------------------------------------------------------------------
# Netlists and probes
# ------------------------------------------------------------------------------

.PHONY: check-clamps sim-domain-off sim-reset sim-scan sim-scan-secure checks checks-bad

$(CHECKS_DIR)/placed.v: FORCE
	@mkdir -p $(CHECKS_DIR)
	test -s $(CHECK_DEF)
	NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ $(CHECK_OPENROAD) -exit -no_init tb/gate/netlist_from_def.tcl \
	    > $(CHECKS_DIR)/placed_netlist.log 2>&1 || { tail -10 $(CHECKS_DIR)/placed_netlist.log; exit 1; }

$(CHECKS_DIR)/domain/domain_probes.svh: $(CHECK_SYNTH) tb/gate/gate_probes.py tb/gate/netlist.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) tb/gate/gate_probes.py domain --netlist $(CHECK_SYNTH) --models $(CHECK_MODELS) --out $@

# In the placed netlist the group of the switched region also holds the
# buffers that placement added, which are powered off with the domain.
$(CHECKS_DIR)/domain_placed/domain_probes.svh: $(CHECKS_DIR)/placed.v tb/gate/gate_probes.py tb/gate/netlist.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) tb/gate/gate_probes.py domain --netlist $< --def $(CHECK_DEF) --models $(CHECK_MODELS) --out $@

$(CHECKS_DIR)/scan/scan_probes.svh: $(CHECKS_DIR)/placed.v tb/gate/gate_probes.py tb/gate/netlist.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) tb/gate/gate_probes.py scan --netlist $< --models $(CHECK_MODELS) --chains $(CHECK_CHAINS) --out $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

checks: check-clamps sim-domain-off sim-reset sim-scan sim-scan-secure

check-clamps:
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); status=0; \
	$(call clamp_check,$(CHECK_DEF),$(CHECKS_DIR)/clamps.txt) || status=$$?; \
	cat $(CHECKS_DIR)/clamps.txt; $(call elapsed,check-clamps,$$start); \
	test $$status -eq 0 && grep -q '^CLAMP CHECK PASS$$' $(CHECKS_DIR)/clamps.txt

sim-domain-off: SYNTH_THREADS = $(CHECK_THREADS)
sim-domain-off: $(CHECKS_DIR)/domain/domain_probes.svh $(CHECKS_DIR)/domain_placed/domain_probes.svh
	@start=$$(date +%s); \
	echo "synthesized netlist"; \
	$(call must_pass,$(call gate_sim,domain_off_tb,$(CHECKS_DIR)/domain,$(CHECK_SYNTH),1,$(CHECKS_DIR)/domain/domain_off.log),$(CHECKS_DIR)/domain/domain_off.log,DOMAIN OFF PASS,^domain off:); \
	echo "placed netlist"; \
	$(call must_pass,$(call gate_sim,domain_off_tb,$(CHECKS_DIR)/domain_placed,$(CHECKS_DIR)/placed.v,1,$(CHECKS_DIR)/domain_placed/domain_off.log),$(CHECKS_DIR)/domain_placed/domain_off.log,DOMAIN OFF PASS,^domain off:); \
	$(call elapsed,sim-domain-off,$$start)

sim-reset: SYNTH_THREADS = $(CHECK_THREADS)
sim-reset: $(CHECK_SYNTH) $(CHECKS_DIR)/placed.v
	@mkdir -p $(CHECKS_DIR)/reset
	@start=$$(date +%s); \
	for seed in $(CHECK_SEEDS); do \
	    echo "synthesized netlist, seed $$seed"; \
	    $(call must_pass,$(call gate_sim,reset_tb,$(CHECKS_DIR)/reset,$(CHECK_SYNTH),$$seed,$(CHECKS_DIR)/reset/synth_$$seed.log),$(CHECKS_DIR)/reset/synth_$$seed.log,RESET PASS,^reset:); \
	done; \
	echo "placed netlist, seed 1"; \
	$(call must_pass,$(call gate_sim,reset_tb,$(CHECKS_DIR)/reset,$(CHECKS_DIR)/placed.v,1,$(CHECKS_DIR)/reset/placed_1.log),$(CHECKS_DIR)/reset/placed_1.log,RESET PASS,^reset:); \
	$(call elapsed,sim-reset,$$start)

sim-scan: $(CHECKS_DIR)/scan/scan_probes.svh
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,scan_shift_tb,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/placed.v,1,$(CHECKS_DIR)/scan/scan_shift.log),$(CHECKS_DIR)/scan/scan_shift.log,SCAN SHIFT PASS,^chain\|^scan shift:); \
	$(call elapsed,sim-scan,$$start)

sim-scan-secure: $(CHECKS_DIR)/scan/scan_probes.svh
	@mkdir -p $(SCAN_SECURE_DIR)
	@start=$$(date +%s); status=0; \
	test $(words $(SCAN_SECURE_KEYS)) -eq 2; \
	for key in $(SCAN_SECURE_KEYS); do \
	    echo "key $$key"; \
	    ( $(call must_pass,$(call scan_secure_sim,$(CHECKS_DIR)/placed.v,$$key,$(SCAN_SECURE_DIR)),$(SCAN_SECURE_DIR)/secure_$$key.log,SECURE SCAN PASS,^secure scan:) ) || status=1; \
	done; \
	( $(call must_pass,$(call unload_compare,$(SCAN_SECURE_DIR)),$(SCAN_SECURE_DIR)/compare.log,UNLOAD COMPARE PASS,^chain\|^  chain\|^unload compare:) ) || status=1; \
	$(call elapsed,sim-scan-secure,$$start); \
	test $$status -eq 0

# ------------------------------------------------------------------------------
# Each check on a broken input
# ------------------------------------------------------------------------------

BAD = $(CHECKS_DIR)/bad

checks-bad: SYNTH_THREADS = $(CHECK_THREADS)
checks-bad: $(CHECK_SYNTH) $(CHECKS_DIR)/placed.v $(CHECKS_DIR)/domain/domain_probes.svh $(CHECKS_DIR)/scan/scan_probes.svh
	@mkdir -p $(BAD)
	@start=$$(date +%s); \
	$(CHECK_PYTHON) tests/checks/break_def.py --def $(CHECK_DEF) --out $(BAD)/clamp_bypass.def --fault bypass --cell '$(BAD_BYPASS_CLAMP)' && \
	$(call must_fail,clamp bypassed,$(call clamp_check,$(BAD)/clamp_bypass.def,$(BAD)/clamp_bypass.txt),$(BAD)/clamp_bypass.txt,\(without a clamp\|is not a clamp\)) && \
	$(CHECK_PYTHON) tests/checks/break_def.py --def $(CHECK_DEF) --out $(BAD)/clamp_enable.def --fault enable --cell '$(BAD_ENABLE_CLAMP)' && \
	$(call must_fail,clamp enable from scan_mode,$(call clamp_check,$(BAD)/clamp_enable.def,$(BAD)/clamp_enable.txt),$(BAD)/clamp_enable.txt,does not follow the isolation register) && \
	$(CHECK_PYTHON) tests/checks/break_def.py --def $(CHECK_DEF) --out $(BAD)/clamp_power_good.def --fault power-good \
	    --cell '$(BAD_GOOD_CLAMP)' --port pwr_good --lef $(CHECK_LEFS) && \
	$(call must_fail,clamp enable of revision 0x03,$(call clamp_check,$(BAD)/clamp_power_good.def,$(BAD)/clamp_power_good.txt),$(BAD)/clamp_power_good.txt,opens with power-good low) && \
	$(CHECK_PYTHON) tests/checks/break_def.py --def $(CHECK_DEF) --out $(BAD)/aon_region.def --fault region --cell '$(BAD_REGION_CELL)' && \
	$(call must_fail,always-on cell in PD_SW,$(call clamp_check,$(BAD)/aon_region.def,$(BAD)/aon_region.txt),$(BAD)/aon_region.txt,always-on cell .* is inside PD_SW) && \
	$(CHECK_PYTHON) tests/checks/break_def.py --def $(CHECK_DEF) --out $(BAD)/aon_rail.def --fault rail --cell '$(BAD_RAIL_CELL)' && \
	$(call must_fail,always-on cell on VDD_SW,$(call clamp_check,$(BAD)/aon_rail.def,$(BAD)/aon_rail.txt),$(BAD)/aon_rail.txt,is on VDD_SW$(comma) wants VDD_AON) && \
	$(CHECK_PYTHON) tests/checks/break_netlist.py --netlist $(CHECK_SYNTH) --out $(BAD)/clamp_removed.v --fault bypass --cell '$(BAD_REMOVED)' && \
	$(call must_fail,clamp removed in the domain-off simulation,$(call gate_sim,domain_off_tb,$(CHECKS_DIR)/domain,$(BAD)/clamp_removed.v,1,$(BAD)/domain_off.log),$(BAD)/domain_off.log,unknown with the domain off) && \
	$(CHECK_PYTHON) tests/checks/break_netlist.py --netlist $(CHECK_SYNTH) --out $(BAD)/reset_lost.v --fault reset --cell '$(BAD_RESET_FLOP)' && \
	$(call must_fail,control flop without reset,$(call gate_sim,reset_tb,$(CHECKS_DIR)/reset,$(BAD)/reset_lost.v,1,$(BAD)/reset.log),$(BAD)/reset.log,unknown .*pkt_out_last) && \
	$(CHECK_PYTHON) tests/checks/break_netlist.py --netlist $(CHECKS_DIR)/placed.v --out $(BAD)/scan_link.v --fault scan \
	    --chains $(CHECK_CHAINS) --chain $(BAD_SCAN_CHAIN) --position $(BAD_SCAN_FLOP) && \
	$(call must_fail,scan chain link skipped,$(call gate_sim,scan_shift_tb,$(CHECKS_DIR)/scan,$(BAD)/scan_link.v,1,$(BAD)/scan_shift.log),$(BAD)/scan_shift.log,chain $(BAD_SCAN_CHAIN): ) && \
	mkdir -p $(BAD)/scan_secure && \
	$(CHECK_PYTHON) tests/checks/break_netlist.py --netlist $(CHECKS_DIR)/placed.v --out $(BAD)/secure_clear.v --fault clear \
	    --flop '$(BAD_SECURE_FLOP)' --models $(CHECK_MODELS) && \
	$(call must_fail,secure clear tied inactive,$(foreach key,$(SCAN_SECURE_KEYS),$(call scan_secure_sim,$(BAD)/secure_clear.v,$(key),$(BAD)/scan_secure);) $(call unload_compare,$(BAD)/scan_secure),$(BAD)/scan_secure/compare.log,differs between the keys) && \
	$(call elapsed,checks-bad,$$start)

# ------------------------------------------------------------------------------
# Power cycle of the routed netlist
# ------------------------------------------------------------------------------

CHECK_FINAL_NETLIST   ?= $(CHECK_LAYOUT_DIR)/final.v
CHECK_FINAL_DEF       ?= $(CHECK_LAYOUT_DIR)/final.def
POWER_CYCLE_TIMEOUT_S ?= 1200
POWER_CYCLE_DIR        = $(CHECKS_DIR)/power_cycle

# Clamp of tx_valid, whose enable input is left unconnected
BAD_CUT_CLAMP = u_iso_tx.g_bit[16].u_and

.PHONY: sim-power-cycle sim-power-cycle-bad

$(POWER_CYCLE_DIR)/supply_probes.svh: $(CHECK_FINAL_NETLIST) $(CHECK_FINAL_DEF) tb/gate/gate_probes.py tb/gate/netlist.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) tb/gate/gate_probes.py supply --netlist $(CHECK_FINAL_NETLIST) --def $(CHECK_FINAL_DEF) \
	    --models $(CHECK_MODELS) --out $@

sim-power-cycle: CHECK_TIMEOUT_S = $(POWER_CYCLE_TIMEOUT_S)
sim-power-cycle: $(POWER_CYCLE_DIR)/supply_probes.svh
	@start=$$(date +%s); \
	$(call must_pass,$(call gate_sim,power_cycle_tb,$(POWER_CYCLE_DIR),$(CHECK_FINAL_NETLIST),1,$(POWER_CYCLE_DIR)/power_cycle.log),$(POWER_CYCLE_DIR)/power_cycle.log,POWER CYCLE PASS,^power cycle:); \
	$(call elapsed,sim-power-cycle,$$start)

# The plusarg goes in with the netlist, because the simulator takes it
# anywhere on its command line.
sim-power-cycle-bad: CHECK_TIMEOUT_S = $(POWER_CYCLE_TIMEOUT_S)
sim-power-cycle-bad: $(POWER_CYCLE_DIR)/supply_probes.svh
	@mkdir -p $(BAD)
	@start=$$(date +%s); \
	$(call must_fail,key not written after power-up,$(call gate_sim,power_cycle_tb,$(POWER_CYCLE_DIR),$(CHECK_FINAL_NETLIST) +skip_key_write,1,$(BAD)/power_cycle_key.log),$(BAD)/power_cycle_key.log,round words differ from expect_) && \
	$(call elapsed,key not written,$$start) && \
	start=$$(date +%s) && \
	$(CHECK_PYTHON) tests/checks/break_netlist.py --netlist $(CHECK_FINAL_NETLIST) --out $(BAD)/clamp_cut.v --fault cut --cell '$(BAD_CUT_CLAMP)' && \
	$(call must_fail,clamp enable cut in the power cycle,$(call gate_sim,power_cycle_tb,$(POWER_CYCLE_DIR),$(BAD)/clamp_cut.v,1,$(BAD)/power_cycle_clamp.log),$(BAD)/power_cycle_clamp.log,unknown with the domain off: .*tx_valid) && \
	$(call elapsed,clamp enable cut,$$start)
