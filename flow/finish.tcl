# ============================================================================
# finish.tcl    Fill, final views and GDS of sts_top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Fill takes plain filler cells alone, since the kit's decap cells break
# its Metal1 rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set layer_map           $platform_dir/sg13g2.map
set layout_tech         $platform_dir/sg13g2.lyt
set cell_gds            [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                             {*}[lmap master $sram_masters {file join $sram_dir gds $master.gds}]]
set python              [setting_from_env PYTHON_EXE python3]

open_stage eco
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers inside the switched region join PD_SW, so that their rails are
# VDD_SW.
remember_cells
set cells_before [llength [$block getInsts]]
filler_placement $fill_cells
puts "fill: [expr {[llength [$block getInsts]] - $cells_before}] filler cells"
assign_routed_cells
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
source_hook finish
save_stage final
write_verilog -remove_cells $fill_cells [file join $layout_dir final.v]

# The open layout viewer puts the cells' own layouts in place of their LEF
# abstracts.
set merge_command [list $python [file join $flow_dir merge_gds.py] \
                       --def [file join $layout_dir final.def] --tech $layout_tech --map $layer_map \
                       --top $design --out [file join $layout_dir final.gds]]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    lappend merge_command --lef $lef
}
foreach gds $cell_gds {
    lappend merge_command --gds $gds
}
puts [exec {*}$merge_command 2>@1]
