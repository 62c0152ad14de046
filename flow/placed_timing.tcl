# ============================================================================
# placed_timing.tcl    Placed timing of one mode at the slow corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode [setting_from_env LAYOUT_MODE func]
open_stage place
read_sdc [file join $constraints_dir $mode.sdc]
set_scaled_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
proc group_slack {group delay} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing [llength $paths]]
}

set summary [open [file join $layout_dir timing_$mode.tsv] w]
puts $summary "mode\tgroup\tcheck\twns_ns\ttns_ns\tfailing\tendpoints"
puts "placed timing, mode $mode, corner $timing_corner"
puts [format "  %-14s %-6s %9s %11s %8s %9s" group check wns tns failing endpoints]
foreach group [lsort [sta::path_group_names]] {
    foreach delay {max min} {
        lassign [group_slack $group $delay] worst total failing endpoints
        if {$endpoints == 0} {
            continue
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $summary [format "%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $mode [string map {" " _} $group] $check $worst $total $failing $endpoints]
        puts [format "  %-14s %-6s %9.3f %11.3f %8d %9d" $group $check $worst $total $failing $endpoints]
    }
}
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $layout_dir timing_$mode.rpt]
report_checks -path_delay max -group_path_count $report_paths -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count $report_paths >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "reports written to $report"
