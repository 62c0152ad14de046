# ============================================================================
# place.tcl    Global and detailed placement with domain groups
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pdn
read_sdc [file join $constraints_dir func.sdc]
set_scaled_rc
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}

# ----------------------------------------------------------------------------
# Transmit output flops
# ----------------------------------------------------------------------------
# The transmit outputs have no register after their clamps, so their flops
# stand at the west edge of PD_SW, each in the row of the pin that it feeds,
# and are held there through global placement.
proc port_behind {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [lindex [$net getBTerms] 0]
        }
        set next {}
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                set output [[$sink getInst] getFirstOutput]
                if {$output ne "NULL"} {
                    set next $output
                }
            }
        }
        if {$next eq {}} {
            return NULL
        }
        set iterm $next
    }
    return NULL
}

set block     [ord::get_db_block]
set sw_box    [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set edge_x    [expr {[$sw_box xMin] + [um $transmit_offset]}]
set edge_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $edge_x && [$box xMax] > $edge_x} {
        lappend edge_rows [list [$box yMin] $row]
    }
}
set edge_rows [lsort -integer -index 0 $edge_rows]

set used_rows  [dict create]
set edge_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $transmit_flops $name]} {
        continue
    }
    set port [port_behind [$inst findITerm Q]]
    if {$port eq "NULL"} {
        error "transmit flop $name reaches no port"
    }
    set pin_y [[$port getBBox] yMin]
    set index 0
    while {$index < [llength $edge_rows] - 1 && [lindex $edge_rows [expr {$index + 1}] 0] <= $pin_y} {
        incr index
    }
    while {[dict exists $used_rows $index]} {
        incr index
    }
    dict set used_rows $index 1
    lassign [lindex $edge_rows $index] row_y row
    set site  [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set x     [expr {$row_x + (($edge_x - $row_x + $site - 1) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend edge_flops $inst
}
if {[llength $edge_flops] == 0} {
    error "no flop matches $transmit_flops"
}
puts "transmit flops held at the west edge of PD_SW: [llength $edge_flops]"

# ----------------------------------------------------------------------------
# Register clock gates
# ----------------------------------------------------------------------------
# The gates stand at the roots of their branches from the start, so that
# global placement pulls their enable logic towards them and the scan
# enable tree finds them where the clock tree will use them.
set gate_counts [dict create switched 0 aon 0 sample 0]
set held_gates  {}
foreach {gate branch x y} [clock_gate_sites [register_clock_gates]] {
    $gate setLocation [um $x] [um $y]
    $gate setPlacementStatus FIRM
    dict incr gate_counts $branch
    lappend held_gates $gate
}
puts [format "register clock gates held at their roots: %d switched, %d always-on, %d sample" \
          [dict get $gate_counts switched] [dict get $gate_counts aon] [dict get $gate_counts sample]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
remember_cells
global_placement -timing_driven -density $place_density
assign_new_cells
connect_supplies
foreach inst [concat $edge_flops $held_gates] {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source [file join $flow_dir spares.tcl]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join $flow_dir stitch.tcl]

# The scan port bounds in the constraints apply only once the chains exist
read_sdc [file join $constraints_dir func.sdc]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The tree is built as soon as its sinks have their places, because the
# electrical repair below would otherwise buffer the net as a long chain.
source [file join $flow_dir scan_enable.tcl]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
assign_new_cells
connect_supplies

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set counts     [dict create PD_AON 0 PD_SW 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set group [$inst getGroup]
    dict incr counts [expr {$group ne "NULL" && [$group getName] eq "PD_SW" ? "PD_SW" : "PD_AON"}]
}
puts "placement figures"
puts [format "  cells           %8d  (%d always-on, %d switched)" \
          [expr {[dict get $counts PD_AON] + [dict get $counts PD_SW]}] [dict get $counts PD_AON] [dict get $counts PD_SW]]
puts [format "  cell area       %10.0f um2" $cell_area]
puts [format "  macro area      %10.0f um2" $macro_area]
puts [format "  utilization     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_design_area

source_hook place
save_stage place

# The equivalence check reads the stitched, placed netlist
write_verilog [file join $layout_dir place.v]
