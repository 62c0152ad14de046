# ============================================================================
# clock_tree_report.tcl    Insertion, skew and rails of the core clock tree
# ============================================================================

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts late_stages.tcl]

set stage         [setting_from_env LAYOUT_STAGE cts]
set insertion_max [setting_from_env CLOCK_INSERTION_MAX 3.0]
set skew_max      [setting_from_env CLOCK_SKEW_MAX 0.6]
set report_name   [setting_from_env CLOCK_REPORT_NAME clock_tree_$stage]

open_stage $stage
read_clocked_constraints func
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    extract_routed ${stage}_clock
}

set block  [ord::get_db_block]
set report [open [file join $layout_dir $report_name.txt] w]
set failed 0

proc say {text} {
    puts $text
    puts $::report $text
}

proc verdict {ok text} {
    if {!$ok} {
        set ::failed 1
    }
    say [format "  %-4s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The network is traced from the clock ports through buffers, inverters and
# clock gates. Registers and macro pins reached so are its sinks.
proc trace_clock {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set out [$inst getFirstOutput]
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set out [$inst findITerm GCLK]
        } else {
            lappend ::sink_iterms $iterm
            continue
        }
        lappend ::clock_insts $inst
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            trace_clock [$out getNet]
        }
    }
}

set sink_iterms {}
set clock_insts {}
trace_clock [[$block findBTerm clk_core] getNet]
set sinks [lmap iterm $sink_iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set core_clock_insts $clock_insts
trace_clock [[$block findBTerm clk_smp] getNet]

# Latency at the slow corner, midway between early and late
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [list [expr {($early + $late) / 2}] $late]
    }
    return {}
}

set groups [dict create]
set unclocked {}
set all {}
set latest_late 0.0
foreach pin $sinks {
    set name [get_full_name [$pin instance]]
    set times [latency $pin]
    if {$times eq {}} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign $times mid late
    if {[[[$block findInst $name] getMaster] isBlock]} {
        set group "SRAM clock pins"
    } elseif {[is_switched_name $name]} {
        set group "switched registers"
    } else {
        set group "always-on registers"
    }
    dict lappend groups $group [list $mid [get_full_name $pin]]
    lappend all [list $mid [get_full_name $pin]]
    set latest_late [expr {max($latest_late, $late)}]
}

say "clk_core tree of stage $stage at the slow corner (latency midway between early and late, ns)"
say [format "  %-20s %6s %8s %8s %8s" group sinks min mean max]
foreach group {"always-on registers" "switched registers" "SRAM clock pins"} {
    if {![dict exists $groups $group]} {
        say [format "  %-20s %6d" $group 0]
        continue
    }
    set times [lmap entry [dict get $groups $group] {lindex $entry 0}]
    say [format "  %-20s %6d %8.3f %8.3f %8.3f" $group [llength $times] \
             [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
             [tcl::mathfunc::max {*}$times]]
}

set all       [lsort -real -index 0 $all]
set earliest  [lindex $all 0]
set latest    [lindex $all end]
set insertion [lindex $latest 0]
set skew      [expr {$insertion - [lindex $earliest 0]}]
say [format "  earliest sink %8.3f  %s" [lindex $earliest 0] [lindex $earliest 1]]
say [format "  latest sink   %8.3f  %s" [lindex $latest 0] [lindex $latest 1]]
say [format "  latest late arrival, derate included %8.3f" $latest_late]

say "checks"
verdict [expr {[llength $unclocked] == 0}] [format "every sink clocked (%d of %d without clk_core)" \
                                               [llength $unclocked] [llength $sinks]]
foreach name [lrange $unclocked 0 9] {
    say "         $name"
}
verdict [expr {$insertion <= $insertion_max}] [format "insertion %.3f ns, at most %.3f" $insertion $insertion_max]
verdict [expr {$skew <= $skew_max}] [format "skew %.3f ns, at most %.3f" $skew $skew_max]

# ----------------------------------------------------------------------------
# Domains and rails of the clock cells
# ----------------------------------------------------------------------------
# A cell of the clock network belongs to PD_SW exactly when it stands in
# the switched region, and then draws from VDD_SW.
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set clock_cells 0
set misplaced {}
foreach inst $clock_insts {
    incr clock_cells
    set group    [$inst getGroup]
    set member   [expr {$group ne "NULL" && [$group getName] eq "PD_SW"}]
    set box      [$inst getBBox]
    set inside   [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] \
                            && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
    set supply   ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set supply [[$iterm getNet] getName]
        }
    }
    set expected [expr {$member ? "VDD_SW" : "VDD_AON"}]
    if {$member != $inside || $supply ne $expected} {
        lappend misplaced [format "%s (%s, %s, on %s)" [$inst getName] \
                               [expr {$member ? "PD_SW" : "PD_AON"}] \
                               [expr {$inside ? "inside PD_SW" : "outside PD_SW"}] \
                               [expr {$supply eq "" ? "no supply" : $supply}]]
    }
}
verdict [expr {$clock_cells > 0 && [llength $misplaced] == 0}] \
    [format "clock cells in their own domain's region and on its rail (%d of %d wrong)" \
         [llength $misplaced] $clock_cells]
foreach entry [lrange $misplaced 0 9] {
    say "         $entry"
}

# ----------------------------------------------------------------------------
# Spread by sink group
# ----------------------------------------------------------------------------
# The SRAM clock pins lead the switched registers on purpose, for the hold of
# their inputs, so the skew above holds that lead. The registers' own spread
# and the lead are given apart, with the clock gate, which is no sink.
set register_times {}
set switched_times {}
foreach group {"always-on registers" "switched registers"} {
    if {[dict exists $groups $group]} {
        set times [lmap entry [dict get $groups $group] {lindex $entry 0}]
        lappend register_times {*}$times
        if {$group eq "switched registers"} {
            set switched_times $times
        }
    }
}

set gate_times {}
foreach inst $core_clock_insts {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        set times [latency [get_pins [$inst getName]/CLK]]
        if {$times ne {}} {
            lappend gate_times [$inst getName]/CLK [lindex $times 0]
        }
    }
}

say "spread by sink group"
dict for {group entries} $groups {
    set times [lmap entry $entries {lindex $entry 0}]
    say [format "  %-20s %8.3f" $group [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
if {[llength $register_times]} {
    say [format "  registers alone      %8.3f" \
             [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
}
if {[llength $switched_times] && [dict exists $groups "SRAM clock pins"]} {
    set switched_mean [expr {[tcl::mathop::+ {*}$switched_times] / [llength $switched_times]}]
    set leads [lmap entry [dict get $groups "SRAM clock pins"] {expr {$switched_mean - [lindex $entry 0]}}]
    say [format "  SRAM lead on the switched registers' mean %.3f to %.3f (set to %.2f)" \
             [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $sram_lead]
}
foreach {name time} $gate_times {
    say [format "  clock gate pin %s at %.3f" $name $time]
}

close $report
if {$failed} {
    puts "clock tree report: FAIL"
    exit 1
}
puts "clock tree report: pass"
