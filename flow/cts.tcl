# ============================================================================
# cts.tcl    Clock trees of sts_top and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The trunk runs from the core clock gate at the south-west corner to a tap
# point at the west end of the strip between the polarity and CIR zones.
set core_gate_name      u_cg_core_sw.u_cell
set smp_gate_name       u_cg_smp_sw.u_cell
set root_buffer         sg13g2_buf_8
set sram_root_buffer    sg13g2_buf_16
set trunk_buffer        sg13g2_buf_16
set trunk_step          400.0
set tap_inset           24.0
set channel_buffer      sg13g2_buf_8
set port_buffer         sg13g2_buf_4
set aon_chain_start     12
set leaf_cluster_size   8
set tree_skew_limit     0.20

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------
open_stage_corners place
read_sdc [file join $constraints_dir func.sdc]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
estimate_parasitics -placement

set block [ord::get_db_block]
remember_cells

# Moves every load of a net onto another, but those of the listed instances.
proc move_loads {from to {keep {}}} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    return $moved
}

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc pin_xy {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [dbu_to_um [$box xCenter]] [dbu_to_um [$box yCenter]]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. The command leaves out the
# ports under case analysis, so scan_mode gets its buffer one at a time, and
# scan_en already has the port buffer of its tree. The clocks get their
# roots below.
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                return 0
            }
        }
        return 1
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]}]
}

source_hook repair_setup
buffer_ports -buffer_cell $port_buffer
set port_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_smp}} {
        continue
    }
    if {![port_buffered $bterm]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
        incr port_count
    }
}
puts "port buffers: $port_count ports buffered one at a time"

set core    [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set sw_x0   [dbu_to_um [[lindex [[$block findRegion PD_SW] getBoundaries] 0] xMin]]
set row     3.78

# ----------------------------------------------------------------------------
# Core clock root and gate
# ----------------------------------------------------------------------------
# The gate moves beside the clock pin, so that the switched trunk starts at
# the corner and shares no wire with the always-on tree.
lassign [pin_xy clk_core] pin_x pin_y
set core_gate [$block findInst $core_gate_name]
$core_gate setLocation [um [expr {$core_x0 + 30.0}]] [um [expr {$core_y0 + 4 * $row}]]

set core_port_net [port_net clk_core]
set core_root_net [new_net clk_core_root]
set core_root     [clock_cell $root_buffer clk_core_root_buf [expr {max($pin_x, $core_x0)}] $core_y0]
move_loads $core_port_net $core_root_net
drive $core_root $core_port_net $core_root_net

set aon_net   [new_net clk_core_aon]
move_loads $core_root_net $aon_net [list $core_gate_name]
set aon_root  [clock_cell $root_buffer clk_core_aon_root_buf [expr {$core_x0 + 60.0}] [expr {$core_y0 + 2 * $row}]]
drive $aon_root $core_root_net $aon_net
chain_create clk_core_aon $core_root_net [$aon_root findITerm A] [expr {$core_x0 + 60.0}] [expr {$core_y0 + $row}]
for {set count 0} {$count < $aon_chain_start} {incr count} {
    chain_grow clk_core_aon
}

# ----------------------------------------------------------------------------
# Switched trunk
# ----------------------------------------------------------------------------
# The strip lies between the tops of the polarity banks and the bottoms of
# the CIR banks, both taken with their halos.
set pol_top    0.0
set cir_bottom 1e9
set zone_west  1e9
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq $pol_bank_master} {
        set pol_top   [expr {max($pol_top, [dbu_to_um [$box yMax]])}]
        set zone_west [expr {min($zone_west, [dbu_to_um [$box xMin]])}]
    } elseif {$master eq $cir_bank_master} {
        set cir_bottom [expr {min($cir_bottom, [dbu_to_um [$box yMin]])}]
    }
}
set tap_x [expr {$zone_west - $macro_halo + $tap_inset}]
set tap_y [expr {($pol_top + $cir_bottom) / 2}]
if {$cir_bottom - $pol_top < 2 * $macro_halo + 2 * $row} {
    error [format "no rows between the macro zones (%.1f to %.1f um)" $pol_top $cir_bottom]
}

set gate_y [dbu_to_um [lindex [$core_gate getLocation] 1]]
set trunk_x0     [expr {$sw_x0 + 6.0}]
set trunk_length [expr {abs($tap_x - $trunk_x0) + abs($tap_y - $gate_y)}]
set trunk_stages [expr {max(2, int(ceil($trunk_length / $trunk_step)))}]

set gated_net  [[$core_gate findITerm GCLK] getNet]
set tap_net    [new_net clk_core_tap]
set sw_sinks   [move_loads $gated_net $tap_net]
set trunk_nets [list [$gated_net getName]]
set upstream   $gated_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set share [expr {double($stage) / ($trunk_stages - 1)}]
    set cell  [clock_cell $trunk_buffer clk_core_trunk_$stage \
                   [expr {$trunk_x0 + $share * ($tap_x - $trunk_x0)}] \
                   [expr {$gate_y + $share * ($tap_y - $gate_y)}]]
    if {$stage == $trunk_stages - 1} {
        set downstream $tap_net
    } else {
        set downstream [new_net clk_core_trunk_${stage}_net]
        lappend trunk_nets [$downstream getName]
    }
    drive $cell $upstream $downstream
    set upstream $downstream
}
puts [format "switched trunk: %d buffers over %.0f um to the tap point (%.1f, %.1f), %d sinks" \
          $trunk_stages $trunk_length $tap_x $tap_y $sw_sinks]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAM clock pins leave the register tree and get a branch of their own
# once the tree stands, so that the tree builder balances registers alone.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set clock_pin [$inst findITerm A_CLK]
        $clock_pin disconnect
        lappend sram_clock_pins $clock_pin
    }
}

# ----------------------------------------------------------------------------
# Sample clock root
# ----------------------------------------------------------------------------
# The port drives only the enable synchronizer and the gate, too few loads
# for the tree builder to buffer, so its root buffer is placed here.
lassign [pin_xy clk_smp] pin_x pin_y
set smp_port_net [port_net clk_smp]
set smp_root_net [new_net clk_smp_root]
set smp_root     [clock_cell $root_buffer clk_smp_root_buf [expr {$core_x0 + 2.0}] $pin_y]
move_loads $smp_port_net $smp_root_net
drive $smp_root $smp_port_net $smp_root_net
set smp_gated_net [[[$block findInst $smp_gate_name] findITerm GCLK] getNet]

assign_new_cells
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set tree_nets    [list [$aon_net getName] [$tap_net getName] [$smp_gated_net getName]]
set tree_options [list -clk_nets $tree_nets -sink_clustering_size $leaf_cluster_size]
source_hook cts_tree
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# The branch leaves the trunk ahead of its last buffer, at the tap point. A
# root buffer there feeds one buffer in each channel, which drives the two
# macros that face it. A delay chain ahead of each channel buffer sets the
# lead of its SRAM clocks on the registers.
set channels [dict create]
foreach clock_pin $sram_clock_pins {
    set box [$clock_pin getBBox]
    dict lappend channels [format %.0f [dbu_to_um [$box xCenter]]] \
        [list $clock_pin [dbu_to_um [$box xCenter]] [dbu_to_um [$box yCenter]]]
}

set sram_net  [new_net clk_core_sram]
set sram_feed [$block findNet [lindex $trunk_nets end]]
set sram_root [clock_cell $sram_root_buffer clk_core_sram_root_buf $tap_x [expr {$tap_y + 2 * $row}]]
drive $sram_root $sram_feed $sram_net
set channels_built 0
foreach pins [dict values $channels] {
    foreach {lower upper} [lsort -real -index 2 $pins] {
        set name [format clk_core_sram_%02d $channels_built]
        set x    [lindex $lower 1]
        set y    [expr {([lindex $lower 2] + [lindex $upper 2]) / 2}]
        set cell [clock_cell $channel_buffer $name $x $y]
        set net  [new_net ${name}_net]
        drive $cell $sram_net $net
        [lindex $lower 0] connect $net
        [lindex $upper 0] connect $net
        incr channels_built
    }
}
puts "SRAM branch: $channels_built channel buffers for [llength $sram_clock_pins] clock pins"
source_hook clock_layers
assign_new_cells
connect_supplies
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
balance_branches {estimate_parasitics -placement}

assign_new_cells
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hand-built clock cells keep their sizes through the repairs. Supply pins
# of a dont_touch cell can't be connected, so the mark is taken off after.
read_clocked_constraints func $repair_modes
estimate_parasitics -placement

set hand_cells [hand_clock_cells]
set_dont_touch [get_cells $hand_cells]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells $hand_cells]
assign_new_cells
connect_supplies
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts "clock branches after repair (slow corner, mean latency in ns)"
puts [format "  always-on registers  %7.3f" [mean_latency [core_register_pins aon] slow]]
puts [format "  switched registers   %7.3f" [mean_latency [core_register_pins switched] slow]]
puts [format "  SRAM clock pins      %7.3f" \
          [mean_latency [lmap iterm $sram_clock_pins {get_pins [[$iterm getInst] getName]/A_CLK}] slow]]
scan_enable_report
report_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source_hook cts
save_stage cts
