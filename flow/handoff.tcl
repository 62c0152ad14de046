# ============================================================================
# handoff.tcl    Netlist and abstract of sts_top for the chip
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set handoff_dir         [file join $layout_dir handoff]
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_thread_count [setting_from_env HANDOFF_THREADS 2]

file mkdir $handoff_dir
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
