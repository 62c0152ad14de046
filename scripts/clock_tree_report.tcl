# ============================================================================
# clock_tree_report.tcl    Insertion, skew, gates and rails of the clock trees
# ============================================================================

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts late_stages.tcl]

set stage         [setting_from_env LAYOUT_STAGE cts]
set insertion_max [setting_from_env CLOCK_INSERTION_MAX 3.0]
set skew_max      [setting_from_env CLOCK_SKEW_MAX 0.6]
set report_name   [setting_from_env CLOCK_REPORT_NAME clock_tree_$stage]
set lead_floors   [setting_from_env CLOCK_SRAM_LEAD $sram_lead]

# Both corners are loaded for the SRAM lead. Every other figure is taken at
# the slow corner.
open_stage_corners $stage
if {$stage eq "cts"} {
    read_clocked_constraints func
    estimate_parasitics -placement
} else {
    set timing_scenes {slow fast}
    extract_routed ${stage}_clock
    read_clocked_constraints func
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
set sinks [lmap iterm $sink_iterms {sta_pin $iterm}]
trace_clock [[$block findBTerm clk_smp] getNet]

# Latency midway between early and late, and the late arrival
proc latency {pin {clock clk_core} {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [list [expr {($early + $late) / 2}] $late]
    }
    return {}
}

proc stats {times} {
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set gated [gated_register_names]
set group_names {"always-on free" "always-on gated" "switched free" "switched gated" "SRAM clock pins"}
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
    } else {
        set group [format "%s %s" [expr {[is_switched_name $name] ? "switched" : "always-on"}] \
                       [expr {[dict exists $gated $name] ? "gated" : "free"}]]
    }
    dict lappend groups $group [list $mid [get_full_name $pin]]
    lappend all [list $mid [get_full_name $pin]]
    set latest_late [expr {max($latest_late, $late)}]
}

say "clk_core tree of stage $stage at the slow corner (latency midway between early and late, ns)"
say [format "  %-20s %6s %8s %8s %8s" group sinks min mean max]
foreach group $group_names {
    if {![dict exists $groups $group]} {
        say [format "  %-20s %6d" $group 0]
        continue
    }
    say [format "  %-20s %6d %8.3f %8.3f %8.3f" $group {*}[stats [lmap entry [dict get $groups $group] {lindex $entry 0}]]]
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
# Clock gates
# ----------------------------------------------------------------------------
# A gate is clocked ahead of the registers that launch its enable, and its
# enable must meet the setup of the gate's own latch at the slow corner.
# Every gate's test enable must come from the scan enable tree.
lassign [scan_enable_walk] scan_sinks scan_buffers
set scan_pins [dict create]
foreach sink $scan_sinks {
    set iterm [lindex $sink 0]
    dict set scan_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

set gate_lines {}
set worst_enable 1e30
set without_scan {}
set failing_enables 0
foreach gate [register_clock_gates] {
    set name   [$gate getName]
    set branch [gate_branch $gate]
    set clock  [expr {$branch eq "sample" ? "clk_smp" : "clk_core"}]
    set times  [lmap pin [gate_register_pins $gate] {lindex [latency $pin $clock] 0}]
    set clock_at [lindex [latency [get_pins $name/CLK] $clock] 0]

    set launch {}
    foreach start [get_fanin -to [get_pins $name/GATE] -startpoints_only] {
        if {[$start is_top_level_port]} {
            continue
        }
        set time [lindex [latency $start $clock] 0]
        if {$time ne ""} {
            lappend launch $time
        }
    }
    set launch_mean [expr {[llength $launch] ? [tcl::mathop::+ {*}$launch] / [llength $launch] : "nan"}]

    set slack "nan"
    foreach path [find_timing_paths -scenes slow -path_delay max -to [get_pins $name/GATE] -group_path_count 1] {
        set slack [get_property $path slack]
    }
    if {$slack ne "nan"} {
        set worst_enable [expr {min($worst_enable, $slack)}]
        if {$slack < 0} {
            incr failing_enables
        }
    }
    if {![dict exists $scan_pins $name/SCE]} {
        lappend without_scan $name
    }
    if {[llength $times]} {
        lassign [stats $times] count low mean high
    } else {
        lassign {0 nan nan nan} count low mean high
    }
    set launch_text -
    if {$launch_mean ne "nan"} {
        set launch_text [format %.3f $launch_mean]
    }
    set slack_text -
    if {$slack ne "nan"} {
        set slack_text [format %.3f $slack]
    }
    lappend gate_lines [format "  %-48s %-8s %5d %7.3f %7.3f %7.3f %7.3f %7s %7s" \
                            [string map {.u_cell "" \\ ""} $name] $branch $count $low $mean $high $clock_at \
                            $launch_text $slack_text]
}

if {[llength $gate_lines]} {
    say "register clock gates (slow corner, ns): sinks and their latency, the gate's clock,"
    say "the mean clock of the registers launching its enable, and the enable setup slack"
    say [format "  %-48s %-8s %5s %7s %7s %7s %7s %7s %7s" gate branch sinks min mean max clock launch slack]
    foreach line $gate_lines {
        say $line
    }
    verdict [expr {[llength $without_scan] == 0}] \
        [format "scan_en reaches the test enable of every gate (%d without)" [llength $without_scan]]
    foreach name [lrange $without_scan 0 9] {
        say "         $name"
    }
    verdict [expr {$failing_enables == 0}] \
        [format "every gate enable meets its setup (worst %.3f ns, %d failing)" $worst_enable $failing_enables]
}

# ----------------------------------------------------------------------------
# Spread by sink group
# ----------------------------------------------------------------------------
# The SRAM clock pins lead the free switched registers on purpose, for the
# hold of their inputs, so the skew above holds that lead. The registers'
# own spread and the lead at both corners are given apart.
set register_times {}
say "spread by sink group"
foreach group $group_names {
    if {[dict exists $groups $group]} {
        set times [lmap entry [dict get $groups $group] {lindex $entry 0}]
        say [format "  %-20s %8.3f" $group [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        if {$group ne "SRAM clock pins"} {
            lappend register_times {*}$times
        }
    }
}
if {[llength $register_times]} {
    say [format "  registers alone      %8.3f" \
             [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
}

# ----------------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------------
# Each SRAM clock leads the mean of the free switched registers, by at least
# the floor of each corner once the design is routed. Its lead on the
# registers that capture its A_DOUT, behind its wrapper's own capture gate,
# is given beside it.
if {[dict exists $groups "switched free"] && [dict exists $groups "SRAM clock pins"]} {
    set free [core_register_pins switched]
    foreach corner {slow fast} {
        set free_mean($corner) [mean_latency $free $corner]
    }
    say [format "SRAM lead (ns) on the free switched registers (mean %.3f slow, %.3f fast) and on its own capture registers" \
             $free_mean(slow) $free_mean(fast)]
    say [format "  %-40s %10s %10s %13s %13s %10s" SRAM "free slow" "free fast" "capture slow" "capture fast" registers]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set lead_lines {}
    foreach name [lsort $macros] {
        set pin  [get_pins $name/A_CLK]
        set gate [$block findInst [regsub {\.u_macro$} $name ""].u_cg_capture.u_cell]
        set captures [expr {$gate eq "NULL" ? {} : [gate_register_pins $gate]}]
        foreach corner {slow fast} {
            set clock_at [lindex [latency $pin clk_core $corner] 0]
            set lead($corner) [expr {$free_mean($corner) - $clock_at}]
            set capture_lead($corner) -
            if {[llength $captures]} {
                set capture_lead($corner) [format %.3f [expr {[mean_latency $captures $corner] - $clock_at}]]
            }
        }
        say [format "  %-40s %10.3f %10.3f %13s %13s %10d" $name $lead(slow) $lead(fast) \
                 $capture_lead(slow) $capture_lead(fast) [llength $captures]]
        lappend lead_lines [list $name $lead(slow) $lead(fast) [llength $captures]]
    }

    if {$stage ne "cts"} {
        say [format "SRAM lead floors %.2f ns slow, %.2f ns fast" [dict get $lead_floors slow] [dict get $lead_floors fast]]
        foreach entry $lead_lines {
            lassign $entry name slow_lead fast_lead capture_count
            verdict [expr {$slow_lead >= [dict get $lead_floors slow] && $fast_lead >= [dict get $lead_floors fast] \
                               && $capture_count > 0}] \
                [format "SRAM lead of %s: %.3f slow, %.3f fast, %d capture registers" \
                     $name $slow_lead $fast_lead $capture_count]
        }
    }
} elseif {$stage ne "cts"} {
    verdict 0 "SRAM lead: no SRAM clock pins or no free switched registers"
}

close $report
if {$failed} {
    puts "clock tree report: FAIL"
    exit 1
}
puts "clock tree report: pass"
