# ============================================================================
# common.tcl    Procedures of the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS $threads]
file mkdir $layout_dir

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
proc read_timing_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc open_stage {stage} {
    read_timing_libraries
    read_db [file join $::layout_dir $stage.odb]
}

proc save_stage {stage} {
    write_db  [file join $::layout_dir $stage.odb]
    write_def [file join $::layout_dir $stage.def]
}

proc source_hook {name} {
    set hook [file join $::hook_dir $name.tcl]
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
# Sign-off extracts with the capacitance scaled by 1.12 at the slow corner
# and by 0.88 at the fast one, while the platform's layer values are
# nominal. Every estimate from placement on is scaled the same way, so the
# repairs see the wires that sign-off will. The values are set for each
# scene by name, because a corner's values do not reach the scenes of
# further modes. A session without scenes takes the slow scale.
set rc_scale {slow 1.12 fast 0.88}

proc rc_scale_of {scene} {
    return [dict get $::rc_scale [expr {[string match *fast $scene] ? "fast" : "slow"}]]
}

proc set_scaled_rc {{scenes {}}} {
    set file [open $::rc_script]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            continue
        }
        if {![regexp -- {-capacitance\s+(\S+)} $line -> cap]} {
            eval $line
            continue
        }
        foreach scene [expr {[llength $scenes] ? $scenes : {slow}}] {
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * [rc_scale_of $scene]}]" command
            if {[llength $scenes]} {
                append command " -corner $scene"
            }
            eval $command
        }
    }
}

# ----------------------------------------------------------------------------
# Clocks and domains of registers
# ----------------------------------------------------------------------------
# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst getFirstInput]
        }
        if {$next eq "NULL"} {
            return none
        }
        set iterm $next
    }
    return none
}

proc domain_of {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "PD_SW"} {
        return PD_SW
    }
    return PD_AON
}

# ----------------------------------------------------------------------------
# Clock gates and tap point
# ----------------------------------------------------------------------------
# Gates of the register groups, by name, the two domain gates left out
proc register_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_master
                && [$inst getName] ni [list $::core_gate_name $::smp_gate_name]} {
            lappend gates [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $gates] {lindex $entry 1}]
}

# Branch of a gate, found by walking up its clock through buffers to the
# switched core clock (switched), the clk_core port (aon) or the switched
# sample clock (sample).
proc gate_branch {gate} {
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            if {[[lindex [$net getBTerms] 0] getName] eq "clk_core"} {
                return aon
            }
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $::core_gate_name} {
            return switched
        }
        if {[$inst getName] eq $::smp_gate_name} {
            return sample
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "clock gate [$gate getName] hangs from no known clock branch"
}

# The tap point stands at the west end of the strip between the polarity
# and CIR zones, halfway between the macros.
proc tap_point {} {
    set pol_top    0.0
    set cir_bottom 1e9
    set zone_west  1e9
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set box    [$inst getBBox]
        if {$master eq $::pol_bank_master} {
            set pol_top   [expr {max($pol_top, [dbu_to_um [$box yMax]])}]
            set zone_west [expr {min($zone_west, [dbu_to_um [$box xMin]])}]
        } elseif {$master eq $::cir_bank_master} {
            set cir_bottom [expr {min($cir_bottom, [dbu_to_um [$box yMin]])}]
        }
    }
    if {$cir_bottom - $pol_top < 2 * $::macro_halo + 2 * 3.78} {
        error [format "no rows between the macro zones (%.1f to %.1f um)" $pol_top $cir_bottom]
    }
    return [list [expr {$zone_west - $::macro_halo + $::tap_inset}] [expr {($pol_top + $cir_bottom) / 2}]]
}

# Sites of the register gates, in columns from the root of each branch:
# east of the tap point, north of the always-on root at the south-west
# corner, and east of the sample clock pin inside PD_SW.
proc clock_gate_sites {gates} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set core_x [dbu_to_um [$core xMin]]
    set core_y [dbu_to_um [$core yMin]]
    set sw_x   [dbu_to_um [[lindex [[$block findRegion PD_SW] getBoundaries] 0] xMin]]
    set pin    [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
    lassign [tap_point] tap_x tap_y
    set half   [expr {($::gate_column - 1) / 2.0 * $::gate_pitch_y}]
    set origin [dict create \
                    switched [list [expr {$tap_x + $::gate_offset}] [expr {$tap_y - $half}]] \
                    aon      [list [expr {$core_x + $::aon_root_offset + $::gate_offset}] [expr {$core_y + 2 * 3.78}]] \
                    sample   [list [expr {$sw_x + $::gate_offset}] [dbu_to_um [$pin yCenter]]]]
    set counts [dict create switched 0 aon 0 sample 0]
    set sites  {}
    foreach gate $gates {
        set branch [gate_branch $gate]
        set index  [dict get $counts $branch]
        dict incr counts $branch
        lassign [dict get $origin $branch] x y
        lappend sites $gate $branch \
            [expr {$x + ($index / $::gate_column) * $::gate_pitch_x}] \
            [expr {$y + ($index % $::gate_column) * $::gate_pitch_y}]
    }
    return $sites
}

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------
proc switched_group {} {
    set group [[ord::get_db_block] findGroup PD_SW]
    if {$group eq "NULL"} {
        error "group PD_SW is missing"
    }
    return $group
}

proc is_switched_name {name} {
    return [string match "${::switched_prefix}*" $name]
}

proc remember_cells {} {
    array unset ::known_cells
    foreach inst [[ord::get_db_block] getInsts] {
        set ::known_cells([$inst getName]) 1
    }
}

# Cells added by repair or buffering join no group. A new cell joins PD_SW
# when every sink it drives is a PD_SW member, or when every input it has is
# driven from PD_SW, else it stays always-on and the legalizer keeps it out
# of the exclusive region. The second rule keeps a buffer that repair puts in
# front of a clamp on the switched rail, because its input floats with the
# domain off and only the clamp may stand between the domains.
proc assign_new_cells {} {
    set block  [ord::get_db_block]
    set group  [switched_group]
    set loose  {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![info exists ::known_cells([$inst getName])]} {
            lappend loose $inst
        }
    }
    set joined 1
    set total 0
    while {$joined > 0} {
        set joined 0
        set remaining {}
        foreach inst $loose {
            if {[drives_only_switched $inst $group] || [driven_by_switched $inst $group]} {
                $group addInst $inst
                incr joined
            } else {
                lappend remaining $inst
            }
        }
        set loose $remaining
        incr total $joined
    }

    # An always-on cell left deep inside the exclusive region stops the
    # legalizer, so it is put at the column's edge first.
    set box   [lindex [[$block findRegion PD_SW] getBoundaries] 0]
    set moved 0
    foreach inst $loose {
        if {![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] \
                && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            $inst setLocation [expr {[$box xMin] - [um $::domain_gap] - [$cell getDX]}] [$cell yMin]
            incr moved
        }
    }
    remember_cells
    puts [format "domain assignment: %d new cells joined PD_SW, %d stay always-on (%d moved out of PD_SW)" \
              $total [llength $loose] $moved]
    return $total
}

proc drives_only_switched {inst group} {
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            incr sinks
            set sink_group [[$sink getInst] getGroup]
            if {$sink_group eq "NULL" || [$sink_group getName] ne [$group getName]} {
                return 0
            }
        }
    }
    return [expr {$sinks > 0}]
}

proc driven_by_switched {inst group} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set driver_group [[$driver getInst] getGroup]
        if {$driver_group eq "NULL" || [$driver_group getName] ne [$group getName]} {
            return 0
        }
        incr inputs
    }
    return [expr {$inputs > 0}]
}

# add_global_connection -region leaves region cells on the first rule's
# supply without an error, so the switched rail is connected here by group.
proc connect_supplies {} {
    set block   [ord::get_db_block]
    set vdd_aon [$block findNet VDD_AON]
    set vdd_sw  [$block findNet VDD_SW]
    set vss     [$block findNet VSS]
    set counts  [dict create aon 0 switched 0 macro_pins 0]
    foreach inst [$block getInsts] {
        set group    [$inst getGroup]
        set switched [expr {$group ne "NULL" && [$group getName] eq "PD_SW"}]
        foreach iterm [$inst getITerms] {
            set sig [[$iterm getMTerm] getSigType]
            set pin [[$iterm getMTerm] getName]
            if {$sig eq "POWER"} {
                if {$switched} {
                    $iterm connect $vdd_sw
                } else {
                    $iterm connect $vdd_aon
                }
            } elseif {$sig eq "GROUND"} {
                $iterm connect $vss
            } else {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                dict incr counts macro_pins
            } elseif {$sig eq "POWER"} {
                dict incr counts [expr {$switched ? "switched" : "aon"}]
            }
        }
    }
    puts [format "supply connection: %d cells on VDD_AON, %d cells on VDD_SW, %d macro supply pins" \
              [dict get $counts aon] [dict get $counts switched] [dict get $counts macro_pins]]
    return $counts
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Keep-out of an SRAM in DBU: the full halo but for the back edge (top in
# R0, bottom in MX), which keeps its own.
proc macro_keepout {inst} {
    set box  [$inst getBBox]
    set back [um $::macro_back_halo]
    set halo [um $::macro_halo]
    if {[$inst getOrient] eq "MX"} {
        return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $back}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $back}]]
}

# Regions of the tree: the always-on column, the switched rows west of the
# macros, and the channels between the macros. The strip between the
# polarity and CIR zones is split at its middle, each half going with the
# zone beside it.
proc macro_zones {} {
    set pol_west  1e9
    set pol_top   0.0
    set cir_west  1e9
    set cir_floor 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set box    [$inst getBBox]
        if {$master eq $::pol_bank_master} {
            set pol_west [expr {min($pol_west, [dbu_to_um [$box xMin]] - $::macro_halo)}]
            set pol_top  [expr {max($pol_top, [dbu_to_um [$box yMax]])}]
        } elseif {$master eq $::cir_bank_master} {
            set cir_west  [expr {min($cir_west, [dbu_to_um [$box xMin]] - $::macro_halo)}]
            set cir_floor [expr {min($cir_floor, [dbu_to_um [$box yMin]])}]
        }
    }
    return [dict create pol_west $pol_west cir_west $cir_west split_y [expr {($pol_top + $cir_floor) / 2}]]
}

proc scan_enable_region {inst x y zones} {
    if {[domain_of $inst] ne "PD_SW"} {
        return aon
    }
    set west [dict get $zones [expr {$y < [dict get $zones split_y] ? "pol_west" : "cir_west"}]]
    return [expr {$x >= $west ? "channels" : "west"}]
}

# The shift enable is scan_en gated by scan_mode in the test controller.
# Its tree starts at the output of that gate.
proc scan_enable_net {} {
    set gate [[ord::get_db_block] findInst $::scan_enable_gate]
    if {$gate eq "NULL"} {
        error "shift enable gate $::scan_enable_gate is missing"
    }
    set net [[$gate findITerm X] getNet]
    if {$net eq "NULL"} {
        error "shift enable gate $::scan_enable_gate drives no net"
    }
    return $net
}

# Walks the shift enable net from its gate through buffers and inverters,
# level by level. Returns the sink pins, each with its depth in cells and
# the number of inversions before it, the cells passed, and the pins of the
# test controller itself, which stay on the gate's own net.
proc scan_enable_walk {} {
    set nets  [list [list [scan_enable_net] 0]]
    set sinks   {}
    set buffers {}
    set local   {}
    set depth   0
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match $::scan_enable_local [$inst getName]]} {
                    lappend local $iterm
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend buffers $inst
                    lappend next [list [[$inst findITerm X] getNet] $inversions]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend buffers $inst
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
                } else {
                    lappend sinks [list $iterm $depth $inversions]
                }
            }
        }
        set nets $next
        incr depth
    }
    return [list $sinks $buffers $local]
}

# Levels and buffers of the tree by region, and with timing loaded the
# insertion delay and the worst slew on its pins.
proc scan_enable_report {{timed 0}} {
    lassign [scan_enable_walk] sinks buffers
    set zones  [macro_zones]
    set counts [dict create aon 0 west 0 channels 0]
    foreach inst $buffers {
        lassign [$inst getLocation] x y
        dict incr counts [scan_enable_region $inst [dbu_to_um $x] [dbu_to_um $y] $zones]
    }
    set levels 0
    foreach sink $sinks {
        set levels [expr {max($levels, [lindex $sink 1])}]
    }
    puts "scan enable tree"
    puts [format "  sinks %d, buffers %d, levels %d" [llength $sinks] [llength $buffers] $levels]
    dict for {region count} $counts {
        puts [format "  %-9s %5d buffers" $region $count]
    }
    if {!$timed} {
        return
    }
    set port      [get_ports $::scan_enable_port]
    set late_in   [get_property $port arrival_max]
    set early_in  [get_property $port arrival_min]
    set latest    -1e30
    set earliest  1e30
    set slew      0.0
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set pin   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest   [expr {max($latest, [get_property $pin arrival_max] - $late_in)}]
        set earliest [expr {min($earliest, [get_property $pin arrival_min] - $early_in)}]
        set slew     [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach inst $buffers {
        set input [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] 0]
        set slew  [expr {max($slew, [get_property $input slew_max])}]
    }
    puts [format "  insertion %.3f to %.3f ns, worst slew %.3f ns" $earliest $latest $slew]
}
