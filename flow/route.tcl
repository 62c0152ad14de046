# ============================================================================
# route.tcl    Global and detailed routing with repair and antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Metal2 and Metal3 keep room for detailed routing, which a crowded Metal2
# slows most. The upper layers lose little, since the grid already takes
# part of Metal5. Slew and capacitance keep a margin in percent for the
# extraction, which reads long nets heavier than the global routes.
set route_step          [setting_from_env ROUTE_STEP global]
set layer_adjustments   {Metal2 0.50 Metal3 0.40 Metal4 0.15 Metal5 0.15}
set repair_rounds       3
set limit_margin        10

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------
open_stage_corners [expr {$route_step eq "global" ? "cts" : "groute"}]
read_clocked_constraints func $repair_modes
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
remember_cells

source_hook clock_layers
source_hook repair_setup

if {$route_step eq "global"} {
    # ------------------------------------------------------------------------
    # Global routing
    # ------------------------------------------------------------------------
    set congestion [file join $layout_dir groute_congestion.rpt]
    global_route -congestion_report_file $congestion -allow_congestion -verbose
    estimate_parasitics -global_routing
    puts "global route, before repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # ------------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------------
    # Rerouting the repaired nets can lengthen others, so repair runs again
    # while setup or hold fails on the new routes.
    for {set round 1} {$round <= $repair_rounds} {incr round} {
        global_route -start_incremental
        set_dont_touch [get_cells [hand_clock_cells]]
        repair_design -slew_margin $limit_margin -cap_margin $limit_margin
        repair_timing -setup
        repair_timing -hold -hold_margin $hold_margin
        unset_dont_touch [get_cells [hand_clock_cells]]
        assign_new_cells
        connect_supplies
        detailed_placement
        global_route -end_incremental -congestion_report_file $congestion
        estimate_parasitics -global_routing
        set setup [worst_slack max]
        set hold  [worst_slack min]
        puts [format "repair round %d on global routes: setup %.3f ns, hold %.3f ns" $round $setup $hold]
        if {$setup >= 0 && $hold >= 0} {
            break
        }
    }

    # ------------------------------------------------------------------------
    # Branch balance on global routes
    # ------------------------------------------------------------------------
    # The placement estimate prices the long clock wires higher than their
    # routes, so the delay chains are sized again on the global routes.
    global_route -start_incremental
    balance_branches {
        assign_new_cells
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    assign_new_cells
    connect_supplies
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    set_dont_touch [get_cells [hand_clock_cells]]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch [get_cells [hand_clock_cells]]
    assign_new_cells
    connect_supplies
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion

    # ------------------------------------------------------------------------
    # Antennas
    # ------------------------------------------------------------------------
    set antennas [check_antennas]
    if {$antennas > 0} {
        global_route -start_incremental
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        assign_new_cells
        connect_supplies
        detailed_placement
        global_route -end_incremental -congestion_report_file $congestion
    }
    estimate_parasitics -global_routing
    puts "global route, after repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "antenna violations on global routes: [check_antennas]"
    check_placement -verbose
    write_guides [file join $layout_dir groute.guide]
    source_hook groute
    save_stage groute
} else {
    # ------------------------------------------------------------------------
    # Detailed routing
    # ------------------------------------------------------------------------
    read_guides [file join $layout_dir groute.guide]
    route_in_detail route
    check_placement -verbose
    source_hook route
    save_stage route
}
