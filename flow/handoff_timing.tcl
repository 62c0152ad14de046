# ============================================================================
# handoff_timing.tcl    Parasitics, constraints and timing, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

set handoff_dir [file join $layout_dir handoff]
set mode        [setting_from_env LAYOUT_MODE func]
set corner      [setting_from_env HANDOFF_CORNER slow]
set view_modes  [setting_from_env HANDOFF_VIEW_MODES {func shift}]
set_thread_count [setting_from_env HANDOFF_THREADS 2]
file mkdir [file join $handoff_dir sdc] [file join $handoff_dir timing]

# Only this corner's libraries are loaded, as sign-off times each corner.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
restore_cut_resistance

# The platform's rules hold one process model, so both corners get the same
# wires. The func session of each corner writes its SPEF, and the other
# modes read it.
set spef [file join $handoff_dir ${design}_$corner.spef]
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_clocked_constraints $mode
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------
# The flow reads its constraints with the slow libraries, so the slow
# session writes them.
if {$corner eq "slow"} {
    set sdc [file join $handoff_dir sdc $mode.sdc]
    write_sdc $sdc

    # The timing views are written from a copy without the set_driving_cell
    # lines, which name the slow library and which a model can count into
    # every arc.
    if {$mode in $view_modes} {
        set source [open $sdc]
        set view   [open [file join $handoff_dir sdc ${mode}_view.sdc] w]
        foreach line [split [read -nonewline $source] \n] {
            if {![string match set_driving_cell* $line]} {
                puts $view $line
            }
        }
        close $source
        close $view
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open [file join $handoff_dir timing ${mode}_$corner.tsv] w]
puts $summary "mode\tcorner\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
puts $summary [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $mode $corner \
                   [worst_slack max] [sta::total_negative_slack_cmd max] \
                   [worst_slack min] [sta::total_negative_slack_cmd min]]
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $handoff_dir timing ${mode}_$corner.rpt]
file delete $report
report_tns -max >> $report
report_tns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count $report_paths -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count $report_paths >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "reports written to $report"
