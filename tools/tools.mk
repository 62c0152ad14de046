# ==============================================================================
# tools.mk  Commands and options of the team's tools
# ==============================================================================

KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

SYNTH          = gatesyn tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_VERSION  = $(shell gatesyn --version)

# The summary line of a run: cells, registers, area and the estimated slack
SYNTH_SUMMARY  = grep -h 'FLOW-040'

# The summary line of the log: cells, registers, area and the estimated slack
SYNTH_SUMMARY  = grep -h "FLOW-040"

# ------------------------------------------------------------------------------
# Layout (laypnr)
# ------------------------------------------------------------------------------

PNR         ?= laypnr -exit
PNR_VERSION  = $(shell laypnr --version)

# ------------------------------------------------------------------------------
# Simulation (Poppy)
# ------------------------------------------------------------------------------

SIM         ?= poppy sim
VERILATE    ?= poppy verilate
SIM_VERSION  = $(shell poppy --version)

# Options of the gate-level benches of scripts/checks.mk
GATE_SIM_FLAGS  = -nospecify +define+FUNCTIONAL --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
GATE_SIM_TOP    = --top
GATE_SIM_INCDIR = +incdir+
GATE_SIM_SEED   = --seed

# Timed gate runs keep the cells' specify blocks and take an SDF file.
# $(call GATE_SIM_SDF,SCOPE,FILE)
GATE_SIM_DELAY_FLAGS = +define+FUNCTIONAL --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
GATE_SIM_SDF         = -sdf max:$(1)=$(2)

# ------------------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------------------

EQUIV_JOB      = tools/eqcheck/job.yaml.in
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
EQUIV_VERSION  = $(shell eqcheck --version) $(SYNTH_VERSION)

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
define EQUIV_RUN
rm -rf $(EQUIV_DIR)/work
mkdir -p $(EQUIV_DIR)/work/in
gatesyn ref --top $(TOP) -G NUM_TAPS=$(NUM_TAPS) $(addprefix --lib ,$(KIT_SLOW_LIB)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
    -o $(EQUIV_DIR)/work/in/ref.v --findings $(EQUIV_DIR)/work/in/ref.findings $(RTL_FILES) \
    2> $(EQUIV_DIR)/work/ref.log
$(if $(EQUIV_REMOVE_PORTS),$(PYTHON) scripts/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVE_PORTS)) \
    $(EQUIV_NETLIST) $(EQUIV_DIR)/work/in/net.v,cp $(EQUIV_NETLIST) $(EQUIV_DIR)/work/in/net.v)
cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/work/in/stages
sed -e 's|@TOP@|$(TOP)|' \
    -e "s|@LIBERTY@|$(foreach lib,$(KIT_SLOW_LIB),'$(lib)',)|; s|,]|]|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
    $(EQUIV_JOB) > $(EQUIV_DIR)/work/job.yaml
cd "$$(readlink -f $(EQUIV_DIR)/work)" && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
grep -h 'Verdict' $(EQUIV_DIR)/work/eqcheck.out
endef

.PHONY: eqcheck
eqcheck: equivalence
