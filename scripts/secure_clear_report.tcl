# ============================================================================
# secure_clear_report.tcl    Reach and latency of the secure clear
# ============================================================================

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_scripts settings.tcl]
source [file join $flow_scripts late_stages.tcl]

set corner      [setting_from_env SECURE_CORNER slow]
set layout_def  [setting_from_env SECURE_DEF [file join $layout_dir final.def]]
set spef        [setting_from_env SECURE_SPEF ""]
set set_file    [setting_from_env SECURE_SET [file join $project_dir tests cases secure_set.txt]]
set limit_ns    [setting_from_env SECURE_LIMIT_NS 6.25]
set clear_pin   u_test.u_clear_gate/Y
set_thread_count [setting_from_env SECURE_THREADS 2]

foreach file [list $layout_def $spef $set_file] {
    if {$file eq "" || ![file readable $file]} {
        puts "secure clear: cannot read '$file'"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design in shift, one corner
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
set clock_tree_built                    1
source [file join $constraints_dir shift.sdc]
set_propagated_clock [all_clocks]
read_spef $spef
set_cmd_units -time ns -capacitance fF

# ----------------------------------------------------------------------------
# Secure set
# ----------------------------------------------------------------------------
# Netlist names carry escaped brackets and the synthesis suffix of the
# register, which are taken off before the patterns are matched.
set patterns {}
set in [open $set_file]
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend patterns [string map {[ \\[ ] \\]} $line]
}
close $in

set block   [ord::get_db_block]
set members {}
set matched [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            lappend members $inst
            dict incr matched $pattern
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Walks forward from the clear gate through combinational cells to the reset
# pins of the flops behind it.
set reached [dict create]
set start   [[[$block findInst [lindex [split $clear_pin /] 0]] findITerm [lindex [split $clear_pin /] 1]] getNet]
set nets    [list $start]
set seen    [dict create [$start getName] 1]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set reached [$inst getName] [[$iterm getMTerm] getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
                    dict set seen [[$output getNet] getName] 1
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}

set failures 0
puts "secure clear, corner $corner"
puts "  layout $layout_def"
foreach pattern $patterns {
    set count [expr {[dict exists $matched $pattern] ? [dict get $matched $pattern] : 0}]
    puts [format "  %-40s %5d flops" [string map {\\ {}} $pattern] $count]
    if {$count == 0} {
        puts "FAIL  no flop matches [string map {\\ {}} $pattern]"
        incr failures
    }
}

set missing {}
foreach inst $members {
    if {![dict exists $reached [$inst getName]] || [dict get $reached [$inst getName]] ne "RESET_B"} {
        lappend missing [$inst getName]
    }
}
puts [format "  secure set %d flops, %d flops behind %s" [llength $members] [dict size $reached] $clear_pin]
if {[llength $missing] > 0} {
    puts "FAIL  [llength $missing] flops of the secure set without the clear on RESET_B, such as [lrange $missing 0 4]"
    incr failures
}
set member_names [dict create]
foreach inst $members {
    dict set member_names [$inst getName] 1
}
set extra {}
foreach name [dict keys $reached] {
    if {![dict exists $member_names $name]} {
        lappend extra $name
    }
}
if {[llength $extra] > 0} {
    puts "FAIL  [llength $extra] flops outside the secure set take the clear, such as [lrange $extra 0 4]"
    incr failures
}

# ----------------------------------------------------------------------------
# Latency from scan_en and checks
# ----------------------------------------------------------------------------
# The clear asserts from scan_en through the two kept gates and its tree.
# No flop may shift before the second entry edge, so the latest arrival at a
# reset pin, counted from the clear gate's input, must stay within a core
# period.
set latest  -1e30
set worst   ""
set recovery  1e30
set removal   1e30
# Path ends are freed by the next search, so their facts are copied first.
set clear_ends {}
foreach path [find_timing_paths -from [get_ports scan_en] -through [get_pins $clear_pin] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend clear_ends [list [sta::time_sta_ui [$path data_arrival_time]] [get_property $path slack] \
                            [get_full_name [get_property $path endpoint]]]
}
set gate_pin     [get_pins u_test.u_clear_select/A]
set gate_arrival [expr {max([get_property $gate_pin arrival_max_rise], [get_property $gate_pin arrival_max_fall])}]
foreach facts $clear_ends {
    lassign $facts end_arrival slack endpoint
    set arrival [expr {$end_arrival - $gate_arrival}]
    if {$arrival > $latest} {
        set latest $arrival
        set worst  $endpoint
    }
    set recovery [expr {min($recovery, $slack)}]
}
foreach path [find_timing_paths -through [get_pins $clear_pin] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set removal [expr {min($removal, [get_property $path slack])}]
}
if {$latest < -1e29} {
    puts "FAIL  no timed path from scan_en through $clear_pin"
    incr failures
} else {
    puts [format "  latest clear arrival %.3f ns after scan_en at %s, limit %.3f ns" $latest $worst $limit_ns]
    puts [format "  worst recovery slack %.3f ns, worst removal slack %.3f ns" $recovery $removal]
    if {$latest > $limit_ns} {
        puts [format "FAIL  clear arrives %.3f ns after scan_en, over %.3f ns" $latest $limit_ns]
        incr failures
    }
    if {$recovery < 0 || $removal < 0} {
        puts "FAIL  recovery or removal of the clear is not met"
        incr failures
    }
}

if {$failures > 0} {
    puts "SECURE CLEAR FAIL"
    exit 1
}
puts "SECURE CLEAR PASS"
