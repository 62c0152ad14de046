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
set root_buffer         sg13g2_buf_8
set sram_root_buffer    sg13g2_buf_16
set trunk_buffer        sg13g2_buf_16
set trunk_step          400.0
set channel_buffer      sg13g2_buf_8
set port_buffer         sg13g2_buf_4
set aon_chain_start     12
set leaf_cluster_size   8
set tree_skew_limit     0.20

# Leaves aim at a slew of 0.110 ns at the slow corner, not the libraries'
# 0.084 ns. The sharper aim sized the tree of the free switched registers
# up by 0.75 mW with no gain in timing. Sign-off holds clock pins to 150 ps
# at the typical corner.
set tree_slew_aim       0.110

# Each root of the register gates drives seven of them, within the fanout
# limit of eight.
set gate_root_buffer    sg13g2_buf_8
set gates_per_root      7

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------
open_stage_corners place
read_sdc [file join $constraints_dir func.sdc]
set_scaled_rc {slow fast}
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
# Register clock gates
# ----------------------------------------------------------------------------
# The gates leave the clock nets before the roots are built, and return on
# roots of their own as nodes of the hand-built tree.
set register_gates [dict create switched {} aon {} sample {}]
foreach gate [register_clock_gates] {
    dict lappend register_gates [gate_branch $gate] $gate
    [$gate findITerm CLK] disconnect
}
puts [format "register clock gates: %d switched, %d always-on, %d sample" \
          [llength [dict get $register_gates switched]] [llength [dict get $register_gates aon]] \
          [llength [dict get $register_gates sample]]]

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

# The always-on root drives the gates' roots and, through a buffer of its
# own, the free always-on tree, so that both can be given chains.
set aon_x         [expr {$core_x0 + $aon_root_offset}]
set aon_net       [new_net clk_core_aon]
set aon_free_net  [new_net clk_core_aon_free]
move_loads $core_root_net $aon_free_net [list $core_gate_name]
set aon_root      [clock_cell $root_buffer clk_core_aon_root_buf $aon_x [expr {$core_y0 + 2 * $row}]]
set aon_free_root [clock_cell $root_buffer clk_core_aon_free_buf $aon_x [expr {$core_y0 + 3 * $row}]]
drive $aon_root $core_root_net $aon_net
drive $aon_free_root $aon_net $aon_free_net
chain_create clk_core_aon $core_root_net [$aon_root findITerm A] $aon_x [expr {$core_y0 + $row}]
for {set count 0} {$count < $aon_chain_start} {incr count} {
    chain_grow clk_core_aon
}

# ----------------------------------------------------------------------------
# Switched trunk
# ----------------------------------------------------------------------------
lassign [tap_point] tap_x tap_y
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

# The free switched registers hang from a buffer of their own behind the
# gate, beside the sample gates' root.
set smp_gate      [$block findInst $smp_gate_name]
set smp_gated_net [[$smp_gate findITerm GCLK] getNet]
set smp_free_net  [new_net clk_smp_free]
move_loads $smp_gated_net $smp_free_net
set smp_free_root [clock_cell $root_buffer clk_smp_free_buf [expr {$sw_x0 + 4.0}] \
                       [dbu_to_um [lindex [$smp_gate getLocation] 1]]]
drive $smp_free_root $smp_gated_net $smp_free_net

# ----------------------------------------------------------------------------
# Register gate branches
# ----------------------------------------------------------------------------
# The switched gates hang from the trunk ahead of its last buffer, like the
# SRAM branch, the always-on gates from the always-on root behind its chain,
# and the sample gates from the sample clock gate. Every root stands west of
# the gates that it drives, which are taken in rows of the gate columns.
set feeds [dict create \
               switched [list [lindex $trunk_nets end] clk_core_gate_root] \
               aon      [list [$aon_net getName] clk_core_aon_gate_root] \
               sample   [list [$smp_gated_net getName] clk_smp_gate_root]]
dict for {branch gates} $register_gates {
    lassign [dict get $feeds $branch] feed prefix
    set placed {}
    foreach gate $gates {
        lassign [$gate getLocation] x y
        lappend placed [list $gate [dbu_to_um $x] [dbu_to_um $y]]
    }
    set placed [lsort -real -index 2 [lsort -real -index 1 $placed]]
    set roots 0
    for {set first 0} {$first < [llength $placed]} {incr first $gates_per_root} {
        set group [lrange $placed $first [expr {$first + $gates_per_root - 1}]]
        set x [expr {[tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 1}]] - $gate_offset / 2}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
        set name [format %s_%d $prefix $roots]
        set cell [clock_cell $gate_root_buffer $name $x $y]
        set net  [new_net ${name}_net]
        drive $cell [$block findNet $feed] $net
        foreach entry $group {
            [[lindex $entry 0] findITerm CLK] connect $net
        }
        incr roots
    }
    puts "register gates, $branch branch: [llength $gates] gates behind $roots roots on $feed"
}

assign_new_cells
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set tree_nets [list [$aon_free_net getName] [$tap_net getName] [$smp_free_net getName]]
foreach gate [concat {*}[dict values $register_gates]] {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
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
puts [format "  free always-on registers  %7.3f" [mean_latency [core_register_pins aon] slow]]
puts [format "  free switched registers   %7.3f" [mean_latency [core_register_pins switched] slow]]
puts [format "  SRAM clock pins           %7.3f" \
          [mean_latency [lmap iterm $sram_clock_pins {get_pins [[$iterm getInst] getName]/A_CLK}] slow]]
foreach gate [register_clock_gates] {
    puts [format "  behind %-45s %7.3f" [$gate getName] [mean_latency [gate_register_pins $gate] slow]]
}
scan_enable_report
report_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source_hook cts
save_stage cts
