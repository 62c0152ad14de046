# ============================================================================
# eco_finish.tcl    Final views of a metal-only ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set layer_map           $platform_dir/sg13g2.map
set layout_tech         $platform_dir/sg13g2.lyt
set cell_gds            [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                             {*}[lmap master $sram_masters {file join $sram_dir gds $master.gds}]]
set python              [setting_from_env PYTHON_EXE python3]
set final_def           [file join $layout_dir final.def]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The spliced DEF is the final layout as it stands. Its database serves the
# later steps, which open the eco and final stages alike.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $final_def
check_placement -verbose
write_db [file join $layout_dir final.odb]
write_db [file join $layout_dir eco.odb]
file copy -force $final_def [file join $layout_dir eco.def]
write_verilog -remove_cells $fill_cells [file join $layout_dir final.v]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set merge_command [list $python [file join $flow_dir merge_gds.py] \
                       --def $final_def --tech $layout_tech --map $layer_map \
                       --top $design --out [file join $layout_dir final.gds]]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    lappend merge_command --lef $lef
}
foreach gds $cell_gds {
    lappend merge_command --gds $gds
}
puts [exec {*}$merge_command 2>@1]
