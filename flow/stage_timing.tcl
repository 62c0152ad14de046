# ============================================================================
# stage_timing.tcl    Timing of a clocked stage, one mode, both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]

set stage [setting_from_env LAYOUT_STAGE cts]
set mode  [setting_from_env LAYOUT_MODE func]
open_stage_corners $stage

# Placed stages are timed on estimated wires, routed ones on extracted wires.
# The port budgets count from the registers' mean clock arrival, which the
# constraints take as they are read, so on a routed stage they are read
# once the extracted wires are in, as sign-off reads them.
if {$stage eq "cts"} {
    read_clocked_constraints $mode
    estimate_parasitics -placement
} else {
    set timing_scenes {slow fast}
    extract_routed ${stage}_$mode
    read_clocked_constraints $mode
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
proc corner_slack {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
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

set summary [open [file join $layout_dir ${stage}_timing_$mode.tsv] w]
puts $summary "stage\tmode\tcorner\tcheck\twns_ns\ttns_ns\tfailing\tendpoints"
puts "$stage timing, mode $mode"
puts [format "  %-6s %-6s %9s %11s %8s %9s" corner check wns tns failing endpoints]
foreach corner {slow fast} {
    foreach delay {max min} {
        lassign [corner_slack $corner $delay] worst total failing endpoints
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $summary [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d" $stage $mode $corner $check $worst $total $failing $endpoints]
        puts [format "  %-6s %-6s %9.3f %11.3f %8d %9d" $corner $check $worst $total $failing $endpoints]
    }
}
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $layout_dir ${stage}_timing_$mode.rpt]
file delete $report
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count $report_paths -fields {slew cap fanout} >> $report
    report_checks -scenes $corner -path_delay min -group_path_count $report_paths >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "reports written to $report"
