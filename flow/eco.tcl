# ============================================================================
# eco.tcl    Timing ECO on the routed design with extracted wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The global-route estimate misses some short paths into the SRAM inputs by
# up to 0.2 ns, and some long nets by their load, so limits and hold are
# repaired again on extracted wires. A round starts where setup or a limit
# fails or hold is under the floor, and repairs hold to the margin of the
# earlier stages. Sign-off read the polarity bank write data 0.026 ns worse
# than this extraction, so the floor is 0.05 ns of sign-off hold plus that.
# Only the ends under the margin are repaired, because padding every end
# that met it narrowly took 866 buffers for 31 such ends.
set eco_setup_margin    0.0
set eco_hold_floor      0.08
set eco_rounds          3

# Each SRAM lead round takes one delay buffer off every channel under its
# floor, about 0.04 ns of fast lead, and the loop ends once none is under.
# A channel can start three buffers short on routed wires (0.024 ns fast on
# the CIR banks 2 and 3 in release 1.8), so four rounds leave a margin.
set sram_lead_rounds    4

open_stage_corners route
read_clocked_constraints func $repair_modes
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
set block [ord::get_db_block]
source_hook clock_layers
source_hook repair_setup

proc slack_line {label} {
    puts [format "%-22s setup %7.3f ns, hold %7.3f ns" $label [worst_slack max] [worst_slack min]]
}

extract_routed eco_before
reread_clocked_constraints func $repair_modes
slack_line "before the ECO"

# ----------------------------------------------------------------------------
# SRAM clock lead on extracted wires
# ----------------------------------------------------------------------------
# The tree sets each SRAM channel's lead at both corners on estimated wires,
# and routing takes up to 0.07 ns off the fast lead. A channel under its
# floor at either corner loses a delay buffer here, so that the SRAM read
# and the hold of the SRAM inputs rest on the lead rather than on padding.
proc sram_channels_short {} {
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        set mean($corner) [mean_latency [core_register_pins switched] $corner]
    }
    set short {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_core_sram_\d+$} [$inst getName]]} {
            continue
        }
        set chain [$inst getName]
        chain_find $chain [$inst findITerm A]
        set pins [lmap iterm [clock_sinks [[$inst findITerm X] getNet]] {sta_pin $iterm}]
        set under 0
        foreach corner {slow fast} {
            set lead($corner) [expr {$mean($corner) - [mean_latency $pins $corner]}]
            if {$lead($corner) < [dict get $::sram_lead $corner]} {
                set under 1
            }
        }
        puts [format "  %-18s %2d cells  lead slow %.3f  fast %.3f%s" $chain [llength $::chain_cells($chain)] \
                  $lead(slow) $lead(fast) [expr {$under ? "  under the floor" : ""}]]
        if {$under && [llength $::chain_cells($chain)]} {
            lappend short $chain
        }
    }
    return $short
}

for {set round 1} {$round <= $sram_lead_rounds} {incr round} {
    puts "SRAM lead on the free switched registers, round $round"
    set short [sram_channels_short]
    if {[llength $short] == 0} {
        break
    }
    global_route -start_incremental
    foreach chain $short {
        set net [chain_shrink_tail $chain]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_in_detail eco
    extract_routed eco_lead_$round
    slack_line "after SRAM lead round $round"
}
if {[llength $short]} {
    puts "SRAM lead after the last round"
    sram_channels_short
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# The repair sees the old extraction on the nets that it splits, which can
# hide a miss, so each round is routed and extracted again before the next.
proc eco_round {round} {
    set block [ord::get_db_block]
    remember_cells
    set cells_before [llength [$block getInsts]]
    foreach inst [$block getInsts] {
        set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    set_dont_touch [get_cells [hand_clock_cells]]
    global_route -start_incremental
    repair_design
    if {[worst_slack max] < $::eco_setup_margin} {
        repair_timing -setup -setup_margin $::eco_setup_margin
    }
    set ::eco_hold_options [list -hold_margin $::hold_margin]
    source_hook eco_hold
    repair_timing -hold {*}$::eco_hold_options
    unset_dont_touch [get_cells [hand_clock_cells]]
    assign_new_cells
    connect_supplies
    detailed_placement

    # Wires of every net at a new, resized or moved cell are routed again.
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists placed($name)] \
                && $placed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    global_route -end_incremental
    puts "ECO round $round: [expr {[llength [$block getInsts]] - $cells_before}] new cells, $touched nets routed again"

    route_in_detail eco
    extract_routed eco_round_$round
    slack_line "after ECO round $round"
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set limits [limit_violations]
    puts "slew, capacitance and fanout violations: $limits"
    if {[worst_slack max] >= $eco_setup_margin && [worst_slack min] >= $eco_hold_floor && $limits == 0} {
        break
    }
    eco_round $round
}
check_placement -verbose

source_hook eco
save_stage eco
