# ============================================================================
# place_check.tcl    Constraint, macro and supply checks of the placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode [setting_from_env LAYOUT_MODE func]
open_stage place
set block [ord::get_db_block]

set results  {}
set failures 0
proc record {passed label {detail ""}} {
    set status [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr ::failures
    }
    set line [format "%s  %s: %s" $status $::mode $label]
    if {$detail ne ""} {
        append line "  ($detail)"
    }
    lappend ::results $line
    puts $line
}

# ----------------------------------------------------------------------------
# Names in the constraints
# ----------------------------------------------------------------------------
# Every object query of the mode's constraints must find something. The
# queries are wrapped while the file is read, and each empty one is kept.
set empty_queries {}
set query_count   0
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $object_queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [format {
        incr ::query_count
        set found [uplevel 1 [list ::checked_%1$s {*}$args]]
        if {[llength $found] == 0} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $query]
}
read_sdc [file join $constraints_dir $mode.sdc]
foreach query $object_queries {
    rename ::$query {}
    rename ::checked_$query ::$query
}
record [expr {$query_count > 0 && [llength $empty_queries] == 0}] "every query of $mode.sdc finds an object" \
    [format "%d queries%s" $query_count [expr {[llength $empty_queries] ? ", empty: [join [lrange $empty_queries 0 4] {; }]" : ""}]]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# An endpoint that the timer lists as unconstrained still passes when a
# maximum delay bounds its path, as on the asynchronous and scan inputs, or
# when case analysis holds its clock pin, as in the switched domain when off.
proc clock_held {name} {
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach pin {CLK A_CLK} {
        set clock [get_pins -quiet "$inst/$pin"]
        if {[llength $clock] > 0} {
            return [expr {[sta::pin_sim_logic_value $clock] in {0 1}}]
        }
    }
    return 0
}

proc max_delay_bound {object} {
    foreach path [find_timing_paths -to $object -path_delay max] {
        if {[get_property $path slack] < 1e20} {
            return 1
        }
    }
    return 0
}

set_scaled_rc
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -verbose}
set listed {}
foreach line [split $setup_text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend listed $name
    }
}

# A report that names no endpoint must be empty, so that a change of its
# layout fails here rather than passing
if {[llength $listed] == 0 && [string trim $setup_text] ne ""} {
    record 0 "unconstrained endpoints read from the timer" [string range [string trim $setup_text] 0 120]
}
set held     0
set bounded  0
set open_ends {}
foreach name $listed {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] > 0 && [max_delay_bound $object]} {
        incr bounded
    } elseif {[string first / $name] > 0 && [clock_held $name]} {
        incr held
    } else {
        lappend open_ends $name
    }
}
record [expr {[llength $open_ends] == 0}] "no unconstrained endpoint" \
    [format "%d listed, %d bounded by a maximum delay, %d behind a held clock%s" [llength $listed] \
         $bounded $held [expr {[llength $open_ends] ? ", open [lrange $open_ends 0 2]" : ""}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name off the manufacturing grid"
    }
    if {[domain_of $inst] ne "PD_SW"} {
        lappend faults "$name outside PD_SW"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        lassign [macro_keepout $other] kx0 ky0 kx1 ky1
        if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
            lappend faults "$name within the halo of [$other getName]"
        }
    }
}
record [expr {[llength $macros] == 12 && [llength $faults] == 0}] "12 macros legal" \
    [format "%d macros%s" [llength $macros] [expr {[llength $faults] ? ", [lrange $faults 0 3]" : ""}]]

set legal [expr {![catch {check_placement -verbose} message]}]
record $legal "placement legal" [expr {$legal ? "" : $message}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set wrong {}
set counts [dict create VDD_AON 0 VDD_SW 0 VSS 0]
foreach inst [$block getInsts] {
    set wanted [expr {[domain_of $inst] eq "PD_SW" ? "VDD_SW" : "VDD_AON"}]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net  [$iterm getNet]
        set want [expr {$type eq "POWER" ? $wanted : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        } else {
            dict incr counts $want
        }
    }
}
record [expr {[llength $wrong] == 0}] "every supply pin on its rail" \
    [format "%s%s" [join [lmap {net count} $counts {format "%s %d" $net $count}] ", "] \
         [expr {[llength $wrong] ? ", [llength $wrong] wrong, first [lrange $wrong 0 2]" : ""}]]

foreach net {VDD_AON VDD_SW VSS} {
    set joined [expr {![catch {check_power_grid -net $net} message]}]
    record $joined "$net grid connected" [expr {$joined ? "" : $message}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set report [open [file join $layout_dir place_check_$mode.txt] w]
puts $report [join $results \n]
close $report
if {$failures > 0} {
    error "$failures placement checks failed in mode $mode"
}
