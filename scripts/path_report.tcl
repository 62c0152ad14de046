# ============================================================================
# path_report.tcl    Worst paths, gating checks and clock sinks, one corner
# ============================================================================

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_scripts settings.tcl]
source [file join $flow_scripts late_stages.tcl]

set mode        [setting_from_env PATH_REPORT_MODE func]
set corner      [setting_from_env PATH_REPORT_CORNER slow]
set layout_def  [setting_from_env PATH_REPORT_DEF [file join $layout_dir final.def]]
set spef        [setting_from_env PATH_REPORT_SPEF ""]
set report_dir  [setting_from_env PATH_REPORT_DIR [file join $project_dir build paths]]
set path_count  [setting_from_env PATH_REPORT_COUNT 3]
set_thread_count [setting_from_env PATH_REPORT_THREADS 2]

foreach file [list $layout_def $spef] {
    if {$file eq "" || ![file readable $file]} {
        puts "path report: cannot read '$file'"
        exit 1
    }
}
file mkdir $report_dir
set report [open [file join $report_dir ${mode}_$corner.txt] w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc report_text {command} {
    with_output_to_variable text $command
    return [string trimright $text]
}

# ----------------------------------------------------------------------------
# Design, libraries and parasitics of one corner
# ----------------------------------------------------------------------------
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_spef $spef

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
set clock_tree_built                    1
source [file join $constraints_dir $mode.sdc]
set_propagated_clock [all_clocks]

# The port budgets read clock arrivals while the SDC runs, and the loads set
# before that stay on the nets' reduced models. The SPEF is read a second
# time to bring every net up to its final load.
read_spef $spef
set_cmd_units -time ns -capacitance fF

# The core period is that of the grade the report is asked for (CORE_PERIOD),
# which the constraints read.
set core_period [get_property [get_clocks clk_core] period]
say [format "mode %s, corner %s, clk_core period %.3f ns" $mode $corner $core_period]
say "  layout     $layout_def"
say "  parasitics $spef"
say [format "  worst setup %.4f ns, worst hold %.4f ns" [worst_slack max] [worst_slack min]]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# A later search frees the path ends of an earlier one, so their facts are
# copied out before any path is reported.
proc end_facts {path_ends} {
    lmap path_end $path_ends {
        list [get_property $path_end slack] [$path_end check_role] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [[get_property $path_end startpoint] is_top_level_port] [[get_property $path_end endpoint] is_top_level_port]
    }
}

# Worst path ends over every group, each endpoint once, sorted by slack
proc worst_ends {delay count args} {
    set ends [end_facts [find_timing_paths -path_delay $delay -group_path_count $count \
                             -endpoint_path_count 1 -sort_by_slack {*}$args]]
    return [lrange $ends 0 [expr {$count - 1}]]
}

# One line for a path end, then the path itself
proc show_path {label facts delay} {
    lassign $facts slack role start end
    say [format "%s: slack %.4f ns, %s, from %s to %s" $label $slack $role $start $end]
    say [report_text [list report_checks -path_delay $delay -from $start -to $end \
                          -format full -fields {fanout cap slew} -digits 4]]
    say ""
}

proc title {text} {
    say [string repeat - 78]
    say $text
    say [string repeat - 78]
}

# One line a path group for setup and hold, whatever the corner
title "Worst slack by path group (clk_core period [format %.3f $core_period] ns)"
say [format "  %-14s %10s %10s  %s" group setup hold "worst setup path"]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set worst [dict create max - min -]
    set where "no timed path"
    foreach delay {max min} {
        set facts [lindex [worst_ends $delay 1 -path_group [list $group]] 0]
        if {[llength $facts]} {
            dict set worst $delay [format %.4f [lindex $facts 0]]
            if {$delay eq "max"} {
                set where "[lindex $facts 2] to [lindex $facts 3]"
            }
        }
    }
    say [format "  %-14s %10s %10s  %s" $group [dict get $worst max] [dict get $worst min] $where]
}
say ""

if {$corner eq "slow"} {
    title "Worst $path_count setup paths"
    set rank 0
    foreach facts [worst_ends max $path_count] {
        show_path "setup [incr rank]" $facts max
    }

    # Paths that start and end inside show what binds once the port budgets
    # are set aside. The next ones are listed by a line each.
    title "Worst setup paths between registers and macros"
    set inside {}
    foreach facts [worst_ends max 400] {
        lassign $facts slack role start end start_port end_port
        if {$role eq "setup" && !$start_port && !$end_port && [llength $inside] < 4 * $path_count} {
            lappend inside $facts
        }
    }
    set rank 0
    foreach facts $inside {
        lassign $facts slack role start end
        say [format "  %2d  %.4f  %s to %s" [incr rank] $slack $start $end]
    }
    say ""
    set rank 0
    foreach facts [lrange $inside 0 [expr {$path_count - 1}]] {
        show_path "internal [incr rank]" $facts max
    }

    # Inputs and outputs of each interface, as the constraints name them
    set interfaces {
        packet      {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}
                    {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last}
        sample      {smp_valid smp_data[*]}
                    {}
        transmit    {tx_ready}
                    {tx_valid tx_data[*]}
        power       {pwr_good}
                    {pwr_off_req}
    }
    set switched_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match ${switched_prefix}* [get_full_name $pin]]} {
            lappend switched_clock_pins $pin
        }
    }
    title "Worst setup path of each interface"
    foreach {name inputs outputs} $interfaces {
        foreach {direction ports} [list input $inputs output $outputs] {
            if {![llength $ports]} {
                continue
            }
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            set found [worst_ends max 1 $option [get_ports $ports]]
            if {![llength $found]} {
                say "$name $direction: no timed path"
                say ""
                continue
            }
            show_path "$name $direction" [lindex $found 0] max

            # An output that a clamp enable also reaches shows its data path
            # from the switched registers as well.
            if {$direction eq "output" && ![string match ${::switched_prefix}* [lindex $found 0 2]]} {
                set found [worst_ends max 1 -from $switched_clock_pins -to [get_ports $ports]]
                if {[llength $found]} {
                    show_path "$name output from the switched domain" [lindex $found 0] max
                }
            }
        }
    }
}

if {$corner eq "fast"} {
    title "Worst $path_count hold paths"
    set rank 0
    foreach facts [worst_ends min $path_count] {
        show_path "hold [incr rank]" $facts min
    }
}

# ----------------------------------------------------------------------------
# Clock gating checks
# ----------------------------------------------------------------------------
# Each integrated gate checks its enable at GATE against its own clock, the
# domain gates included. The register gates are clocked ahead of the
# registers that launch their enables, so an enable has less than a period.
# Setup is listed at the slow corner and hold at the fast one, a line a
# gate, then the worst paths. Gating checks that the timer infers on plain
# cells are counted apart.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        lappend gate_enables [get_pins [$inst getName]/GATE]
    }
}
set inferred 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    incr inferred [$path_end is_gated_clock]
}
title "Clock gating checks, $check"
if {[llength $gate_enables]} {
    set found [worst_ends $delay [llength $gate_enables] -to $gate_enables]
    foreach facts $found {
        lassign $facts slack role start end
        say [format "  %.4f  %s to %s" $slack $start $end]
    }
    set worst "none"
    if {[llength $found]} {
        set worst "[format %.4f [lindex $found 0 0]] ns"
    }
    say [format "gating %s: worst %s, %d of %d gate enables timed, %d inferred gating checks" $check \
             $worst [llength $found] [llength $gate_enables] $inferred]
    say ""
    set rank 0
    foreach facts [lrange $found 0 [expr {$path_count - 1}]] {
        show_path "gate enable $check [incr rank]" $facts $delay
    }
} else {
    say "gating $check: no integrated clock gates, $inferred inferred gating checks"
    say ""
}

# ----------------------------------------------------------------------------
# SRAM reads
# ----------------------------------------------------------------------------
# Each SRAM wrapper captures A_DOUT in registers behind its own capture gate
# (u_cg_capture). One line an SRAM for the read into them, setup at the slow
# corner and hold at the fast one, then the worst read in full.
title "SRAM reads, A_DOUT to the capture registers, $check"
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set reads {}
foreach name [lsort $macros] {
    set gate    [$block findInst [regsub {\.u_macro$} $name ""].u_cg_capture.u_cell]
    set capture {}
    if {$gate ne "NULL"} {
        set capture [lsort -unique [lmap pin [gate_register_pins $gate] {$pin instance}]]
    }
    set found {}
    if {[llength $capture]} {
        set found [worst_ends $delay 1 -through [get_pins $name/A_DOUT*] -to $capture]
    }
    if {[llength $found]} {
        lassign [lindex $found 0] slack role start end
        say [format "  %-40s %.4f  %3d capture registers, to %s" $name $slack [llength $capture] $end]
        lappend reads [lindex $found 0]
    } else {
        say [format "  %-40s no timed read, %d capture registers" $name [llength $capture]]
    }
}
set reads [lsort -real -index 0 $reads]
set worst "none"
if {[llength $reads]} {
    set worst "[format %.4f [lindex $reads 0 0]] ns"
}
say [format "SRAM read %s: worst %s, %d of %d SRAMs timed" $check $worst [llength $reads] [llength $macros]]
say ""
if {[llength $reads]} {
    show_path "SRAM read $check" [lindex $reads 0] $delay
}

# ----------------------------------------------------------------------------
# Clock sink groups
# ----------------------------------------------------------------------------
# Latency is midway between the early and late rising arrival. The sign-off
# figure clock_skew_ns is the largest spread of any clock's register pins in
# any mode and corner, without macros and clock gates.
proc rise_latency {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc group_line {name times counted} {
    if {![llength $times]} {
        return [format "  %-22s %6d" $name 0]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "  %-22s %6d %9.3f %9.3f %9.3f %9.3f  %s" $name [llength $times] $earliest $latest \
                [expr {$latest - $earliest}] $mean $counted]
}

set block [ord::get_db_block]
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        foreach clock [get_property $pin clocks] {
            dict lappend gate_pins [get_name $clock] $pin
        }
    }
}

title "Clock sink groups (mode $mode, corner $corner, latency in ns)"
say [format "  %-22s %6s %9s %9s %9s %9s  %s" group sinks earliest latest spread mean "in clock_skew_ns"]
foreach clock {clk_core clk_smp} {
    set groups [dict create "always-on registers" {} "switched registers" {} "SRAM clock pins" {} "clock gate pins" {}]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name [$pin instance]]
        set latency [rise_latency $clock $pin]
        if {$latency eq ""} {
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict lappend groups "SRAM clock pins" $latency
        } elseif {[string match ${switched_prefix}* $name]} {
            dict lappend groups "switched registers" $latency
        } else {
            dict lappend groups "always-on registers" $latency
        }
    }
    foreach pin [expr {[dict exists $gate_pins $clock] ? [dict get $gate_pins $clock] : {}}] {
        set latency [rise_latency $clock $pin]
        if {$latency ne ""} {
            dict lappend groups "clock gate pins" $latency
        }
    }

    say "$clock"
    set registers {}
    set every {}
    dict for {name times} $groups {
        set counted [expr {[string match *registers $name] ? "yes" : "no"}]
        say [group_line $name $times $counted]
        if {$counted eq "yes"} {
            lappend registers {*}$times
        }
        if {$name ne "clock gate pins"} {
            lappend every {*}$times
        }
    }
    if {[llength $registers]} {
        say [format "  %s register spread, as clock_skew_ns counts it %7.3f" $clock \
                 [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
        say [format "  %s spread of every sink, SRAM pins included %9.3f" $clock \
                 [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
    }
    set srams    [dict get $groups "SRAM clock pins"]
    set switched [dict get $groups "switched registers"]
    if {[llength $srams] && [llength $switched]} {
        set switched_mean [expr {[tcl::mathop::+ {*}$switched] / [llength $switched]}]
        set leads [lmap time $srams {expr {$switched_mean - $time}}]
        say [format "  SRAM lead on the switched mean %.3f to %.3f, at least %.2f by the clock tree stage" \
                 [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [dict get $sram_lead $corner]]
    }
}

# ----------------------------------------------------------------------------
# Named arcs
# ----------------------------------------------------------------------------
# PATH_REPORT_ARCS lists arcs as LABEL=FROM>THROUGH>TO, with '-' for an end
# left open and '+' between several points that a path must pass. Each is
# reported as timed with its worst slack, or as untimed where case analysis
# or the constraints leave no path in this mode. The point @clamp_enable
# stands for the output of the gate that forms the clamp enable.
set arcs [setting_from_env PATH_REPORT_ARCS ""]

# Synthesis gives the enable gate a generated name, and the layout buffers
# its net. It is found from the enable pin of one clamp, back through the
# buffers and inverters of the enable tree to the first cell with more than
# one input.
proc clamp_enable_gate {clamp_pin} {
    set pin [get_pins -quiet $clamp_pin]
    for {set depth 0} {$depth < 16 && [llength $pin] == 1} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] > 1} {
            say "clamp enable: [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
            return $driver
        }
        set pin $inputs
    }
    say "clamp enable: no gate found behind $clamp_pin"
    exit 1
}
if {$arcs ne ""} {
    title "Named arcs (mode $mode, corner $corner)"
    foreach arc $arcs {
        lassign [split $arc "="] label ends
        lassign [split $ends ">"] from through to
        set options {}
        foreach {flag names} [list -from $from -through $through -to $to] {
            foreach name [expr {$names eq "-" ? {} : [split $names +]}] {
                if {$name eq "@clamp_enable"} {
                    if {![info exists enable_gate]} {
                        set enable_gate [clamp_enable_gate {u_iso_tx.g_bit[0].u_and/B}]
                    }
                    lappend options $flag $enable_gate
                    continue
                }
                set objects [get_pins -quiet $name]
                if {[llength $objects] == 0} {
                    set objects [get_ports -quiet $name]
                }
                if {[llength $objects] == 0 && $flag eq "-through"} {
                    set objects [get_nets -quiet $name]
                }
                if {[llength $objects] == 0} {
                    say "arc $label: $name matches nothing"
                    exit 1
                }
                lappend options $flag $objects
            }
        }
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -slack_max 1e30]
            if {[llength $paths] == 0} {
                say [format "arc %-24s %s untimed" $label [expr {$delay eq "max" ? "setup" : "hold"}]]
                continue
            }
            set path [lindex $paths 0]
            say [format "arc %-24s %s slack %7.3f ns  %s to %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
                     [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
        }
    }
}

close $report
