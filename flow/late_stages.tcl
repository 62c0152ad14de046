# ============================================================================
# late_stages.tcl    Procedures of the clock, routing and ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# These stages time both corners and take four threads, since the machine
# is shared with other runs.
set late_threads        4
set fast_libs           [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             {*}[lmap master $sram_masters {file join $sram_dir lib ${master}_fast_1p32V_m55C.lib}]]
set rcx_rules           $platform_dir/IHP_rcx_patterns.rules
set openroad            [setting_from_env OPENROAD openroad]
set clock_trunk_layers  Metal4-Metal5

# The SRAM lead is the advance of their clocks on the mean of the free
# switched registers, which the hold of their inputs needs. Each corner has
# a floor of its own, because the lead at the fast corner is only 0.4 to 0.5
# of the slow one on routed wires. A fast lead of 0.12 ns keeps the slow one
# near 0.3 ns, within the skew target. Delay chains move by one buffer,
# about 0.1 ns slow and 0.05 ns fast.
set delay_buffer        sg13g2_buf_2
set sram_lead           {slow 0.20 fast 0.12}
set balance_tolerance   0.03
set balance_rounds      40

# Routing and antenna repair, shared by the routing and ECO stages. The
# shift mode is repaired beside func, since only it times the scan paths.
set repair_modes        {shift}
set hold_margin         0.10
set diode_cell          sg13g2_antennanp
set antenna_margin      10
set antenna_rounds      3
set route_iterations    64
set bottom_route_layer  Metal1

set_thread_count $late_threads

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
proc open_stage_corners {stage} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db [file join $::layout_dir $stage.odb]
}

# Constraints as they stand behind the tree, so that the port budgets count
# from the registers' mean clock arrival. Further modes get scenes of their
# own at both corners, so that repairs see them too.
proc read_clocked_constraints {mode {more_modes {}}} {
    set ::clock_tree_built 1
    set ::timing_scenes {slow fast}
    if {[llength $more_modes] == 0} {
        read_sdc [file join $::constraints_dir $mode.sdc]
    } else {
        read_sdc -mode $mode [file join $::constraints_dir $mode.sdc]
        foreach other $more_modes {
            read_sdc -mode $other [file join $::constraints_dir $other.sdc]
            define_scene ${other}_slow -mode $other -liberty $::slow_libs
            define_scene ${other}_fast -mode $other -liberty $::fast_libs
            lappend ::timing_scenes ${other}_slow ${other}_fast
        }
    }
    set_propagated_clock [all_clocks]
    set_scaled_rc $::timing_scenes
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints take as they are read. A stage that defined its scenes before
# the first extraction reads the constraints of every mode again after it,
# as sign-off reads them.
proc reread_clocked_constraints {mode {more_modes {}}} {
    if {[llength $more_modes] == 0} {
        read_sdc [file join $::constraints_dir $mode.sdc]
    } else {
        foreach name [list $mode {*}$more_modes] {
            read_sdc -mode $name [file join $::constraints_dir $name.sdc]
        }
    }
    set_propagated_clock [all_clocks]
    set_scaled_rc $::timing_scenes
}

# The platform's RC script sets each via above the contact to a tenth of its
# resistance in the technology LEF, and extraction takes via resistance from
# the database. The LEF values are restored before extraction, as sign-off
# does, so that the routed timing of the flow sees the real vias.
proc restore_cut_resistance {} {
    set lef  [open $::tech_lef]
    set text [read $lef]
    close $lef
    foreach {match name body} [regexp -all -inline {\nLAYER (\S+?)\s+TYPE\s+CUT\s*;(.*?)\nEND \1} $text] {
        if {[regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
        }
    }
}

# Routed wires are extracted as sign-off extracts them: in a session of
# their own from the DEF, with the kit's rules and the cut resistances of
# the technology LEF. Each scene then reads a copy whose capacitance is
# scaled for its corner, since a scene of a further mode does not see the
# parasitics that its corner reads.
proc extract_routed {name} {
    set def  [file join $::layout_dir $name.def]
    set spef [file join $::layout_dir $name.spef]
    write_def $def
    set script [file join $::layout_dir $name.extract.tcl]
    set out [open $script w]
    foreach lef [list $::tech_lef $::cell_lef {*}$::macro_lefs] {
        puts $out "read_lef $lef"
    }
    puts $out "read_def $def"
    puts $out "source [file join $::flow_dir common.tcl]"
    puts $out "source [file join $::flow_dir late_stages.tcl]"
    puts $out "restore_cut_resistance"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file $::rcx_rules"
    puts $out "write_spef $spef"
    close $out
    exec $::openroad -exit -no_init -threads $::late_threads $script > [file join $::layout_dir $name.extract.log] 2>@1
    file delete $def

    foreach corner {slow fast} {
        set in  [open $spef]
        set out [open [file join $::layout_dir ${name}_$corner.spef] w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * [dict get $::rc_scale $corner]}] $unit"
            }
            puts $out $line
        }
        close $in
        close $out
    }
    foreach scene $::timing_scenes {
        read_spef -corner $scene [file join $::layout_dir ${name}_[expr {[string match *fast $scene] ? "fast" : "slow"}].spef]
    }
    file delete [file join $::layout_dir ${name}_slow.spef] [file join $::layout_dir ${name}_fast.spef]
}

# Worst slack over every path group, mode and corner
proc worst_slack {delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -slack_max 1e30] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Detailed routing, then rounds that place diodes and route their nets
# again while antenna violations remain
proc route_in_detail {name} {
    set drc_report [file join $::layout_dir ${name}_drc.rpt]
    set options [list -output_drc $drc_report -droute_end_iter $::route_iterations \
                     -bottom_routing_layer $::bottom_route_layer -top_routing_layer $::max_signal_layer -verbose 1]
    detailed_route {*}$options
    assign_routed_cells
    connect_supplies
    for {set round 0} {$round < $::antenna_rounds} {incr round} {
        set antennas [check_antennas -report_file [file join $::layout_dir ${name}_antenna.rpt]]
        puts "antenna violations after detailed routing, round $round: $antennas"
        if {$antennas == 0} {
            return
        }
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin
        assign_routed_cells
        connect_supplies
        detailed_placement
        detailed_route {*}$options
        assign_routed_cells
        connect_supplies
    }
    error "antenna violations remain after $::antenna_rounds rounds"
}

# Cells that the router adds (diodes) drive nothing, so they join PD_SW by
# where they stand, and routed cells never move.
proc assign_routed_cells {} {
    set block  [ord::get_db_block]
    set group  [switched_group]
    set box    [lindex [[$block findRegion PD_SW] getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [info exists ::known_cells([$inst getName])]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
                && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    remember_cells
    puts "routed cells: $joined new cells joined PD_SW"
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
# Hand-built clock cells are named clk_core_* or clk_smp_*. The always-on
# tree waits behind a delay chain for the switched tree, whose gate and
# trunk come first, and each SRAM channel buffer behind one of its own,
# which sets the lead of its clocks on the registers.

proc clock_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc drive {cell from to} {
    [$cell findITerm A] connect $from
    [$cell findITerm X] connect $to
}

proc hand_clock_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(core|smp)_} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Nets of the trunk and of the SRAM branch root, which run on the upper layers
proc upper_clock_nets {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_core_(trunk_\d+|sram_root_buf)$} [$inst getName]]} {
            lappend names [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
        }
    }
    return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# A chain of buffers lies between a root net and the input pin of a branch.
# Its head is the cell on the root net.
proc chain_create {chain root branch_pin x y} {
    set ::chain_root($chain)   $root
    set ::chain_pin($chain)    $branch_pin
    set ::chain_place($chain)  [list $x $y]
    set ::chain_cells($chain)  {}
    set ::chain_serial($chain) 0
}

# Takes up a chain from the database, walking up from its branch pin.
proc chain_find {chain branch_pin} {
    set cells  {}
    set serial 0
    set net    [$branch_pin getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "chain $chain has no driver on net [$net getName]"
        }
        set inst [$driver getInst]
        if {![regexp "^${chain}_delay_(\\d+)\$" [$inst getName] -> number]} {
            break
        }
        set cells  [linsert $cells 0 $inst]
        set serial [expr {max($serial, [scan $number %d])}]
        set net    [[$inst findITerm A] getNet]
    }
    set anchor [expr {[llength $cells] ? [lindex $cells 0] : [$branch_pin getInst]}]
    lassign [$anchor getLocation] x y
    chain_create $chain $net $branch_pin [dbu_to_um $x] [dbu_to_um $y]
    set ::chain_cells($chain)  $cells
    set ::chain_serial($chain) $serial
}

proc chain_head {chain} {
    if {[llength $::chain_cells($chain)]} {
        return [[lindex $::chain_cells($chain) 0] findITerm A]
    }
    return $::chain_pin($chain)
}

proc chain_grow {chain} {
    set name [format %s_delay_%02d $chain [incr ::chain_serial($chain)]]
    set cell [clock_cell $::delay_buffer $name {*}$::chain_place($chain)]
    set net  [new_net ${name}_net]
    set head [chain_head $chain]
    $head disconnect
    $head connect $net
    drive $cell $::chain_root($chain) $net
    set ::chain_cells($chain) [linsert $::chain_cells($chain) 0 $cell]
}

proc chain_shrink {chain} {
    set cell [lindex $::chain_cells($chain) 0]
    set net  [[$cell findITerm X] getNet]
    set ::chain_cells($chain) [lrange $::chain_cells($chain) 1 end]
    set next [chain_head $chain]
    $next disconnect
    $next connect $::chain_root($chain)
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# Takes out the chain's last cell, the one beside its branch pin, and
# returns the net that now reaches the pin. On a routed design only that net
# needs new wires, while the root net and its other branches keep theirs.
proc chain_shrink_tail {chain} {
    set cell [lindex $::chain_cells($chain) end]
    set in   [[$cell findITerm A] getNet]
    set out  [[$cell findITerm X] getNet]
    set ::chain_cells($chain) [lrange $::chain_cells($chain) 0 end-1]
    $::chain_pin($chain) disconnect
    $::chain_pin($chain) connect $in
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    return $in
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
# Latency of a clock pin at one corner, midway between early and late
proc clock_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean_latency {pins corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} {
            set total [expr {$total + $latency}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrives at the pins measured"
    }
    return [expr {$total / $count}]
}

# Sink pins of a clock net, found through buffers, inverters and delay
# cells. Clock gates count as sinks.
proc clock_sinks {net} {
    set sinks {}
    set nets  [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    lappend sinks $iterm
                    continue
                }
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins behind a register gate
proc gate_register_pins {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    return [lmap iterm [clock_sinks $net] {sta_pin $iterm}]
}

# Timing names of the registers behind any register gate
proc gated_register_names {} {
    set names [dict create]
    foreach gate [register_clock_gates] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            foreach iterm [clock_sinks $net] {
                dict set names [get_full_name [[sta_pin $iterm] instance]] 1
            }
        }
    }
    return $names
}

# Free register clock pins of a clock, always-on or switched, that is those
# behind no register gate; macros are left out.
proc free_register_pins {clock kind} {
    set block [ord::get_db_block]
    set gated [gated_register_names]
    set pins  {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $gated $name] || [[[$block findInst $name] getMaster] isBlock]} {
            continue
        }
        if {($kind eq "switched") == [is_switched_name $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc core_register_pins {kind} {
    return [free_register_pins clk_core $kind]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Every chain is sized in rounds, all chains of a step side by side with one
# parasitics update a round. A register chain stops on the side nearer its
# target once the gap changes sign. An SRAM chain stops on the early side,
# so that the lead at either corner is at most the tolerance short of its
# floor.
proc register_gap {chain} {
    set gap [expr {$::balance_target($chain) - [mean_latency $::balance_pins($chain) slow]}]
    puts [format "  %-20s %2d cells, %7.3f ns to go" $chain [llength $::chain_cells($chain)] $gap]
    return $gap
}

# The fast corner's room is scaled to slow-corner time by the ratio of the
# register means, so that one gap steers the chain.
proc sram_gap {chain} {
    foreach corner {slow fast} {
        set lead($corner) [expr {$::balance_mean($corner) - [mean_latency $::balance_pins($chain) $corner]}]
        set room($corner) [expr {$lead($corner) - [dict get $::sram_lead $corner]}]
    }
    set gap [expr {min($room(slow), $room(fast) * $::balance_mean(slow) / $::balance_mean(fast))}]
    puts [format "  %-20s %2d cells, lead %.3f slow, %.3f fast, %7.3f ns to go" \
              $chain [llength $::chain_cells($chain)] $lead(slow) $lead(fast) $gap]
    return $gap
}

# The always-on chain brings the latest member of its branch to the target,
# each member taken without the chain of its own.
proc branch_gap {chain} {
    set latest -1e30
    foreach member $::balance_members($chain) {
        set base [expr {[mean_latency $::balance_pins($member) slow] - [chain_delay $member slow]}]
        set latest [expr {max($latest, $base)}]
    }
    set gap [expr {$::balance_target($chain) - $latest}]
    puts [format "  %-20s %2d cells, %7.3f ns to go for the latest member" $chain [llength $::chain_cells($chain)] $gap]
    return $gap
}

proc chain_delay {chain corner} {
    if {[llength $::chain_cells($chain)] == 0} {
        return 0.0
    }
    set head [[lindex $::chain_cells($chain) 0] findITerm A]
    return [expr {[clock_latency [sta_pin $::chain_pin($chain)] $corner] - [clock_latency [sta_pin $head] $corner]}]
}

proc chain_step {chain gap} {
    if {$gap > 0} {
        chain_grow $chain
    } else {
        chain_shrink $chain
    }
}

# Each entry holds a chain, its gap procedure and its stop rule (nearest or
# early).
proc balance_chains {entries update} {
    set tolerance $::balance_tolerance
    set active {}
    foreach entry $entries {
        lassign $entry chain measure rule
        set how($chain) [list $measure $rule]
        set gap($chain) [$measure $chain]
        lappend active $chain
    }
    set settled {}
    for {set round 0} {$round < $::balance_rounds && [llength $active]} {incr round} {
        set moving {}
        foreach chain $active {
            lassign $how($chain) measure rule
            set now $gap($chain)
            if {[info exists last($chain)] && $now * $last($chain) < 0} {
                if {$rule eq "nearest" ? abs($last($chain)) < abs($now) : $now < -$tolerance} {
                    chain_step $chain $now
                    lappend settled $chain
                }
                continue
            }
            if {abs($now) <= $tolerance || ($now < 0 && [llength $::chain_cells($chain)] == 0)} {
                continue
            }
            chain_step $chain $now
            set last($chain) $now
            lappend moving $chain
        }
        if {[llength $moving] == 0 && [llength $settled] == 0} {
            break
        }
        uplevel #0 $update
        foreach chain [concat $moving $settled] {
            set gap($chain) [[lindex $how($chain) 0] $chain]
        }
        set active $moving
        set settled {}
    }
}

proc find_chain {chain inst pin} {
    chain_find $chain [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

# Register gates of one branch with the chain names they take, in name order
proc branch_gates {branch prefix} {
    set gates {}
    foreach gate [register_clock_gates] {
        if {[gate_branch $gate] eq $branch} {
            lappend gates [format %s_%02d $prefix [expr {[llength $gates] / 2}]] $gate
        }
    }
    return $gates
}

# Balances every branch against the free switched registers. The switched
# target is the latest of its members: the free tree behind the last trunk
# buffer and each gate, taken without its chain. The always-on chain then
# brings the latest always-on member to that target, and the free always-on
# tree and every gate follow with chains of their own. The sample clock
# gates are balanced to its free registers, and each SRAM channel to its
# lead at both corners.
proc balance_branches {update} {
    set block [ord::get_db_block]
    array unset ::balance_pins
    array unset ::balance_target
    array unset ::balance_members

    # Members of each branch
    set trunk {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_core_trunk_\d+$} [$inst getName]]} {
            lappend trunk [$inst getName]
        }
    }
    find_chain clk_core_tap [lindex [lsort -dictionary $trunk] end] A
    set ::balance_pins(clk_core_tap) [core_register_pins switched]
    set members(switched) clk_core_tap
    find_chain clk_core_aon_free clk_core_aon_free_buf A
    set ::balance_pins(clk_core_aon_free) [core_register_pins aon]
    set members(aon) clk_core_aon_free
    find_chain clk_smp_free clk_smp_free_buf A
    set ::balance_pins(clk_smp_free) [free_register_pins clk_smp switched]
    set members(sample) clk_smp_free
    foreach {branch prefix} {switched clk_core_gate aon clk_core_aon_gate sample clk_smp_gate} {
        foreach {chain gate} [branch_gates $branch $prefix] {
            chain_find $chain [$gate findITerm CLK]
            set ::balance_pins($chain) [gate_register_pins $gate]
            lappend members($branch) $chain
        }
    }

    # Switched and sample trees
    set entries {}
    foreach branch {switched sample} {
        set latest -1e30
        foreach member $members($branch) {
            set base [expr {[mean_latency $::balance_pins($member) slow] - [chain_delay $member slow]}]
            set latest [expr {max($latest, $base)}]
        }
        puts [format "branch balance at the slow corner, %s target %.3f ns (%d members)" \
                  $branch $latest [llength $members($branch)]]
        foreach member $members($branch) {
            set ::balance_target($member) $latest
            lappend entries [list $member register_gap nearest]
        }
    }
    balance_chains $entries $update

    # Always-on branch
    foreach corner {slow fast} {
        set ::balance_mean($corner) [mean_latency [core_register_pins switched] $corner]
    }
    puts [format "free switched registers at %.3f ns slow, %.3f ns fast" \
              $::balance_mean(slow) $::balance_mean(fast)]
    find_chain clk_core_aon clk_core_aon_root_buf A
    set ::balance_target(clk_core_aon) $::balance_mean(slow)
    set ::balance_members(clk_core_aon) $members(aon)
    balance_chains [list [list clk_core_aon branch_gap nearest]] $update

    # Always-on members and SRAM channels
    set entries {}
    foreach member $members(aon) {
        set ::balance_target($member) $::balance_mean(slow)
        lappend entries [list $member register_gap nearest]
    }
    foreach inst [$block getInsts] {
        if {![regexp {^clk_core_sram_\d+$} [$inst getName]]} {
            continue
        }
        set chain [$inst getName]
        chain_find $chain [$inst findITerm A]
        set ::balance_pins($chain) [lmap iterm [clock_sinks [[$inst findITerm X] getNet]] {sta_pin $iterm}]
        lappend entries [list $chain sram_gap early]
    }
    balance_chains $entries $update

    puts "SRAM lead on the free switched registers by channel (ns)"
    foreach entry $entries {
        set chain [lindex $entry 0]
        if {[string match clk_core_sram_* $chain]} {
            puts [format "  %-18s %2d cells  slow %.3f  fast %.3f" $chain [llength $::chain_cells($chain)] \
                      [expr {$::balance_mean(slow) - [mean_latency $::balance_pins($chain) slow]}] \
                      [expr {$::balance_mean(fast) - [mean_latency $::balance_pins($chain) fast]}]]
        }
    }
}
