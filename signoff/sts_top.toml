# ============================================================================
# sts_top.toml : sign-off configuration of sts_top at 140 MHz
# ============================================================================

include = ["signoff/sts_top.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml",
           "signoff/sts_top.clamps.toml"]
design  = "design.json"

[files]
synth = "build/synth/sts_top.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the core period from CORE_PERIOD. The layout is
# optimized for the 160 MHz grade and judged here at 140 MHz as well.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "off"
sdc  = ["constraints/off.sdc"]
vars = { CORE_PERIOD = "7.142" }

# ----------------------------------------------------------------------------
# Goals of release 1.6
# ----------------------------------------------------------------------------
# The derivative's outline is held to 15% below that of releases 1.2 to 1.5,
# and the denser layout may spend no power beyond release 1.5's at 140 MHz.

[[goal]]
figure = "die_area_um2"
max    = 2290000

[[goal]]
figure = "power_mw"
max    = 50.82

# ----------------------------------------------------------------------------
# Port-rule testbench
# ----------------------------------------------------------------------------
# Directed tests of DISCARD, the round start and end, requests behind a
# blocked pkt_out, and a round whose first path is weaker than a later path. They count for coverage and mutants beside the bench.

[[extra_bench]]
top      = "port_rules_tb"
files    = ["tb/sts_tb_pkg.sv", "tb/port_rules_tb.sv"]
plusargs = ["+test=discard_due,discard_paused,discard_waiting,discard_queue",
            "+test=start_abort,start_discard,start_status,start_held",
            "+test=verdict_power_down,verdict_round_start,verdict_discard,verdict_abort,verdict_status",
            "+test=verdict_ok_power_down,verdict_ok_round_start",
            "+test=blocked_start,blocked_start_two,blocked_start_three",
            "+test=weak_first"]
