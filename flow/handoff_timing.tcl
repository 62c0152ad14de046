# ============================================================================
# handoff_timing.tcl    Constraints and timing, one grade, mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

set handoff_dir [file join $layout_dir handoff]
set grades      [string map {: " "} [setting_from_env HANDOFF_GRADES "160:6.25 140:7.142"]]
set grade       [setting_from_env HANDOFF_GRADE [lindex $grades 0]]
set mode        [setting_from_env LAYOUT_MODE func]
set corner      [setting_from_env HANDOFF_CORNER slow]
set view_modes  [setting_from_env HANDOFF_VIEW_MODES {func shift}]
set_thread_count [setting_from_env HANDOFF_THREADS 2]

# The first grade is the one the layout is built for. It gets the full
# reports and the timing views, each further grade its constraints and a
# summary in a folder of its own.
set full_report [expr {$grade eq [lindex $grades 0]}]
set timing_dir  [file join $handoff_dir timing {*}[expr {$full_report ? {} : $grade}]]
set sdc_dir     [file join $handoff_dir sdc $grade]
set ::env(CORE_PERIOD) [dict get $grades $grade]
file mkdir $sdc_dir $timing_dir

# Only this corner's libraries are loaded, as sign-off times each corner.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The port budgets take the mean clock arrival on the extracted wires, so
# the SPEF comes first. It is read again after the constraints, because a
# net whose arrival the SDC asked for keeps the reduced model of the loads
# set before.
set spef [file join $handoff_dir ${design}_$corner.spef]
read_spef $spef
set clock_tree_built                    1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
read_sdc [file join $constraints_dir $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------
# The flow reads its constraints with the slow libraries, so the slow
# session writes them, with every period and reference pin resolved. The
# load that the constraints set on every port also reaches the supply
# ports, which the plain netlist does not have, so those lines are left out.
# The timing views are written from a copy without the set_driving_cell
# lines either, which name the slow library and which a model can count
# into every arc.
if {$corner eq "slow"} {
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        }
    }
    set sdc [file join $sdc_dir $mode.sdc]
    write_sdc -no_timestamp $sdc
    set file [open $sdc]
    set lines [split [read -nonewline $file] \n]
    close $file
    set lines [lmap line $lines {
        if {[regexp {^set_load .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $supplies} {
            continue
        }
        set line
    }]
    set file [open $sdc w]
    puts $file [join $lines \n]
    close $file

    if {$full_report && $mode in $view_modes} {
        set file [open [file join $sdc_dir ${mode}_view.sdc] w]
        foreach line $lines {
            if {![string match set_driving_cell* $line]} {
                puts $file $line
            }
        }
        close $file
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open [file join $timing_dir ${mode}_$corner.tsv] w]
puts $summary "mode\tcorner\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
puts $summary [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $mode $corner \
                   [worst_slack max] [sta::total_negative_slack_cmd max] \
                   [worst_slack min] [sta::total_negative_slack_cmd min]]
close $summary

if {!$full_report} {
    exit 0
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $timing_dir ${mode}_$corner.rpt]
set file [open $report w]
puts $file [format "grade %s, mode %s, corner %s, clk_core period %.3f ns" $grade $mode $corner \
                [get_property [get_clocks clk_core] period]]
close $file
report_tns -max >> $report
report_tns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count $report_paths -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count $report_paths >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "reports written to $report"
