# ============================================================================
# eco_functional.tcl    Functional ECO on the routed release layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The timing rounds read parasitics extracted as sign-off extracts them:
# the open extractor on the DEF, with the kit's rules and the cut
# resistances of the technology LEF, and the capacitance scaled by 1.12 at
# the slow corner (maximum RC) and by 0.88 at the fast one (minimum RC), as
# the sign-off parasitics are. The release flow times both corners at the
# nominal capacitance, which read the CIR read select 0.28 ns better.
set start_dir        [setting_from_env ECO_START_DIR $project_dir/build/layout]
set edits            [setting_from_env ECO_EDITS {}]
set openroad         [setting_from_env OPENROAD openroad]
set eco_prefix       [setting_from_env ECO_PREFIX eco]
set rc_scale         {slow 1.12 fast 0.88}
set slow_slew        1.0
set slow_probe       u_sw._28412_/Y
set slow_paths       20
# Sign-off's own parasitics leave no extraction gap to cover, so hold is
# repaired to 0.06 ns, the goal of 0.05 ns and a little more, and only at
# ends under it. The start layout meets that, so its ends get no padding.
set eco_hold_floor   0.06
set eco_setup_margin 0.05
set eco_estimate_gap 0.20
set eco_rounds       3

if {$edits eq "" || ![file exists $edits]} {
    error "no edits of the ECO: set ECO_EDITS"
}

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $start_dir final.odb]

# The shift scenes are defined on named parasitics, which read_spef -corner
# does not reach.
set ::clock_tree_built 1
read_sdc -mode func [file join $constraints_dir func.sdc]
foreach mode $repair_modes {
    read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
}
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
set block [ord::get_db_block]
source_hook clock_layers
source_hook repair_setup

# ----------------------------------------------------------------------------
# Sign-off extraction
# ----------------------------------------------------------------------------
proc signoff_extract {name} {
    set def  [file join $::layout_dir $name.def]
    set spef [file join $::layout_dir $name.spef]
    write_def $def
    set script [file join $::layout_dir $name.extract.tcl]
    set out [open $script w]
    puts $out "read_lef $::tech_lef"
    puts $out "read_lef $::cell_lef"
    foreach lef $::macro_lefs {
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
    foreach {corner scale} $::rc_scale {
        set scaled [file join $::layout_dir ${name}_$corner.spef]
        set in  [open $spef]
        set out [open $scaled w]
        while {[gets $in line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $out $line
        }
        close $in
        close $out
        read_spef -corner $corner $scaled
        read_spef -name rc_$corner $scaled
    }
    file delete $spef
    if {![info exists ::scenes_defined]} {
        foreach mode $::repair_modes {
            define_scene ${mode}_slow -mode $mode -liberty $::slow_libs -spef rc_slow
            define_scene ${mode}_fast -mode $mode -liberty $::fast_libs -spef rc_fast
        }
        set ::scenes_defined 1
    }
}

proc slack_line {label} {
    puts [format "%-28s setup %7.3f ns, hold %7.3f ns" $label [worst_slack max] [worst_slack min]]
}

signoff_extract eco_start
slack_line "start layout"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] 1
    }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slow stages of the start layout
# ----------------------------------------------------------------------------
# Every stage of the worst setup paths of the start layout that switches
# slower than the bound is sized up where the kit has a stronger cell, else
# buffered. This takes the CIR read select, whose weak stages drive 111 and
# 92 fF, from 0.72 ns of slack at sign-off towards the flow's 1.0 ns.
proc stronger {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
            return ${base}_$next
        }
    }
    return ""
}

set slow_stages {}
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count $slow_paths -slack_max 1e30] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $slow_slew} {
            continue
        }
        set cell [get_property $pin full_name]
        set cell [string range $cell 0 [expr {[string last / $cell] - 1}]]
        if {$cell ni $slow_stages} {
            lappend slow_stages $cell
        }
    }
}
set resized 0
set buffered 0
foreach cell $slow_stages {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $cell]
    }
    set master [[$inst getMaster] getName]
    if {[string match {*df*} $master] || [string match {*lgcp*} $master]} {
        continue
    }
    set bigger [stronger $master]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    if {$bigger ne ""} {
        puts "ECO: $cell $master sized to $bigger"
        replace_cell [sta::find_instance $cell] $bigger
        incr resized
    } else {
        set output [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set iterm
        }] 0]
        set net [$output getNet]
        set name ${eco_prefix}_select_[incr buffered]
        puts "ECO: $cell $master buffered by $name"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
            -buffer_name $name -net_name ${name}_net
        touch $net

        # The buffer starts at its driver, so that it drives the long wire.
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {[string match ${name}* [$buffer getName]]} {
                $buffer setLocation {*}[$inst getLocation]
                foreach pin [$buffer getITerms] {
                    touch [$pin getNet]
                }
            }
        }
    }
}
puts "ECO: $resized slow stages sized up, $buffered buffered"
report_checks -scenes slow -path_delay max -through [get_pins $slow_probe] -fields {slew cap} -digits 3

# ----------------------------------------------------------------------------
# Cone edits
# ----------------------------------------------------------------------------
proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $master
}

proc eco_cell {name master} {
    odb::dbInst_create $::block [eco_master $master] $name
}

proc eco_new_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc eco_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on $inst_name"
    }
    return $iterm
}

proc eco_pin_net {inst_name pin} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $inst_name/$pin drives no net"
    }
    return $net
}

proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "ECO: no port $port"
    }
    return [$bterm getNet]
}

proc eco_connect {inst_name pin net} {
    [eco_iterm $inst_name $pin] connect $net
    touch $net
}

proc eco_rewire {inst_name pin net} {
    set iterm [eco_iterm $inst_name $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    incr ::rewired
}

set rewired 0
set before_edits [llength [$block getInsts]]
source $edits
set copied [expr {[llength [$block getInsts]] - $before_edits}]
puts "ECO: $copied cells copied, $rewired inputs rewired"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A logic cell whose outputs reach no pin but antenna diodes is taken out,
# diodes too, until none is left. Registers, gates, macros and the hand-built
# clock cells always stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    set name [$master getName]
    return [expr {![string match {*df*} $name] && ![string match {*lgcp*} $name]
                  && ![string match {*dll*} $name] && ![string match {clk_*} [$inst getName]]}]
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getInst] getMaster] eq [eco_master $::diode_cell]} {
            continue
        }
        incr loads
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set swept 0
set removed_cells {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![sweepable $inst]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && [net_loads $net] > 0} {
                    incr loaded
                }
            }
        }
        if {$outputs > 0 && $loaded == 0} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            touch $net
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend removed_cells [[$other getInst] getName]
                        odb::dbInst_destroy [$other getInst]
                    }
                }
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
}
set empty_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"
            && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend empty_nets [$net getName]
    }
}
foreach name $empty_nets {
    dict unset touched_nets $name
    odb::dbNet_destroy [$block findNet $name]
}
puts "ECO: $swept dead cells swept, [llength $removed_cells] cells removed with their diodes"

# ----------------------------------------------------------------------------
# Placement near the loads
# ----------------------------------------------------------------------------
# A new cell starts at the centre of the cells it connects to, in rounds so
# that chains of new cells follow their placed ends, and the legalizer then
# moves only new and resized cells.
proc new_cells {} {
    return [lmap inst [$::block getInsts] {
        if {[info exists ::start([$inst getName])]} { continue }
        set inst
    }]
}

# A cell goes to the centre of its placed loads, and only where none is
# placed yet to that of every cell it connects to.
proc peer_centre {inst loads_only} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ($loads_only && ![$iterm isOutputSignal])} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"
                    || ($loads_only && [$other isOutputSignal])} {
                continue
            }
            set box [$peer getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach round {1 2 3 4 5 6} {
    foreach inst [new_cells] {
        set centre [peer_centre $inst 1]
        if {$centre eq {}} {
            set centre [peer_centre $inst 0]
        }
        if {$centre ne {}} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}

# Repairs may size or buffer start cells too, since new loads on start
# nets can need a stronger driver. Every start cell that changes size is
# listed for the frozen check, and the others keep their places.
# Setup is repaired by sizing first and by buffering only where sizing
# falls short, since each buffer counts against the cells that the ECO adds.
proc repair_setup_eco {margin buffers} {
    set ::eco_setup_options {}
    source_hook eco_setup
    if {[worst_slack max] < $margin} {
        repair_timing -setup -setup_margin $margin -skip_buffering {*}$::eco_setup_options
    }
    if {$buffers && [worst_slack max] < $margin} {
        repair_timing -setup -setup_margin $margin {*}$::eco_setup_options
    }
}

# Before routing the new nets carry estimates, which read the new cones
# about 0.2 ns better than the first extraction, so sizing aims that much
# further there.
repair_design
repair_setup_eco [expr {$eco_setup_margin + $eco_estimate_gap}] 0
array unset ::known_cells
foreach name [array names start] {
    set ::known_cells($name) 1
}
assign_new_cells
connect_supplies

# ----------------------------------------------------------------------------
# Legalization with the start cells held
# ----------------------------------------------------------------------------
# Repair steps may push a neighbour aside to place a buffer, so every start
# cell of unchanged size goes back to its start place before it is held.
proc legalize_with_start_held {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![info exists ::start($name)] || [lindex $::start($name) 0] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getLocation] ne [lrange $::start($name) 1 2]} {
            puts "ECO: [$inst getName] back to its start place"
            $inst setLocation {*}[lrange $::start($name) 1 2]
            $inst setOrient [lindex $::start($name) 3]
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

legalize_with_start_held

# Wires of every net at a new, resized or moved cell, and of every net whose
# pins changed, are routed again.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start($name)] \
            && $start($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    if {[info exists start($name)]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "ECO: $moved start cells resized or moved, $rerouted nets routed again"

route_in_detail eco
signoff_extract eco_round_0
slack_line "after the edit"

# ----------------------------------------------------------------------------
# Hold and limit rounds on sign-off parasitics
# ----------------------------------------------------------------------------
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
    remember_cells
    foreach inst [$block getInsts] {
        set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    repair_design
    repair_setup_eco $eco_setup_margin 1
    set ::eco_hold_options [list -hold_margin $eco_hold_floor]
    source_hook eco_hold
    repair_timing -hold {*}$::eco_hold_options
    assign_new_cells
    connect_supplies
    legalize_with_start_held
    set again 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists placed($name)] && $placed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr again
            }
        }
    }
    global_route -end_incremental
    puts "ECO round $round: $again nets routed again"
    route_in_detail eco
    signoff_extract eco_round_$round
    slack_line "after ECO round $round"
}
check_placement -verbose

# Start cells that the ECO removed or resized, for the frozen check's list
set changed_file [open [file join $layout_dir eco_changed.txt] w]
foreach name [lsort $removed_cells] {
    puts $changed_file "removed\t$name"
}
# A start cell resized in place is no change of placement, so only those
# that legalization moved are listed.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start($name)] && [lindex $start($name) 0] ne [[$inst getMaster] getName]
            && [lrange $start($name) 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        puts $changed_file "moved\t$name"
    }
}
close $changed_file
save_stage eco
