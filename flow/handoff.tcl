# ============================================================================
# handoff.tcl    Netlist, abstract and parasitics of sts_top for the chip
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set handoff_dir         [file join $layout_dir handoff]
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_thread_count [setting_from_env HANDOFF_THREADS 2]

file mkdir [file join $handoff_dir extract]
open_stage final

# ----------------------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------------------
# Fillers carry no logic and are left out, as in the plain netlist.
write_verilog -include_pwr_gnd -remove_cells $fill_cells [file join $handoff_dir $design.pg.v]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
# whole die, so the chip routes over the block on TopMetal2 alone. The
# TopMetal1 straps of the three rails are written as the supply pins, which
# the chip's TopMetal2 taps join by vias.
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design.lef]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The wires are extracted once, in a session of their own as sign-off
# extracts them, and no scene reads them here. Each corner's SPEF is then a
# copy whose capacitance unit carries that corner's scale.
set timing_scenes {}
extract_routed [file join handoff extract $design]

set nominal [file join $handoff_dir extract $design.spef]
foreach corner {slow fast} {
    set in  [open $nominal]
    set out [open [file join $handoff_dir ${design}_$corner.spef] w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * [dict get $rc_scale $corner]}] $unit"
        }
        puts $out $line
    }
    close $in
    close $out
}
file delete $nominal
