# ============================================================================
# handoff_check.tcl    Read-back checks of the hand-off views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count [setting_from_env HANDOFF_THREADS 2]

# The timing views of one mode are read in a session of their own, since
# the views of every mode name the same cell. The func session also checks
# the abstract, the parasitics, the timing reports and the supply taps. A
# constraints session reads one SDC of one grade on the netlist.
set handoff_dir   [file join $layout_dir handoff]
set check_dir     [file join $handoff_dir check]
set check_mode    [setting_from_env HANDOFF_CHECK_MODE func]
set grades        [string map {: " "} [setting_from_env HANDOFF_GRADES "160:6.25 140:7.142"]]
set main_grade    [lindex $grades 0]
set shift_period  40.0
set probe_clock   clk_core
set probe_output  [dict get {func tx_valid shift scan_out[2] constraints {}} $check_mode]
set probe_input   [dict get {func {} shift scan_in[2] constraints {}} $check_mode]
set report_modes  {func shift off}
set supply_pins   {VDD_AON POWER VDD_SW POWER VSS GROUND}
set block_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer  TopMetal1
set chip_layer    TopMetal2
set chip_margin   40.0
set tap_width     10.0
set tap_pitch     60.0
file mkdir $check_dir

if {$check_mode eq "constraints"} {
    lassign [split [setting_from_env HANDOFF_CHECK_SDC $main_grade/func] /] sdc_grade sdc_mode
    set report_file [file join $check_dir sdc_${sdc_grade}_$sdc_mode.txt]
} elseif {$check_mode eq "func"} {
    set report_file [file join $handoff_dir check.txt]
} else {
    set report_file [file join $handoff_dir check_$check_mode.txt]
}
set report [open $report_file w]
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

proc finish {name} {
    close $::report
    if {$::failed} {
        puts "$name: FAIL"
        exit 1
    }
    puts "$name: pass"
    exit 0
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Period of a clock as an SDC written by the timer sets it, or empty
proc sdc_period {path clock} {
    if {![file readable $path]} {
        return ""
    }
    if {[regexp -line "^create_clock -name $clock -period (\\S+) " [read_text $path] -> period]} {
        return $period
    }
    return ""
}

proc layer_names {boxes} {
    return [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Constraints of one grade and mode
# ----------------------------------------------------------------------------
# The SDC must read on the plain netlist without a warning, so that it names
# only objects that the chip sees, and set the grade's period. The port
# budgets are the same in ns at every grade, so a further grade's input and
# output delays must equal those of the first.
if {$check_mode eq "constraints"} {
    set sdc [file join $handoff_dir sdc $sdc_grade $sdc_mode.sdc]
    say "constraints $sdc"
    foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_verilog [file join $handoff_dir $design.v]
    link_design $design

    set sdc_error 1
    set sdc_message "cannot read $sdc"
    if {[file readable $sdc]} {
        with_output_to_variable text {set ::sdc_error [catch {read_sdc $::sdc} ::sdc_message]}
    } else {
        set text ""
    }
    set warnings [regexp -all -line -inline {^\[WARNING.*$} $text]
    verdict [expr {!$sdc_error && [llength $warnings] == 0}] \
        [format "read on %s.v, %d warnings%s" $design [llength $warnings] [expr {$sdc_error ? ", error: $sdc_message" : ""}]]
    foreach warning [lrange $warnings 0 4] {
        say "         $warning"
    }

    set expected [expr {$sdc_mode eq "shift" ? $shift_period : [dict get $grades $sdc_grade]}]
    set period ""
    if {!$sdc_error && [llength [get_clocks -quiet $probe_clock]]} {
        set period [get_property [get_clocks $probe_clock] period]
    }
    verdict [expr {$period ne "" && abs($period - $expected) < 1e-4}] \
        [format "%s period %s, %.3f ns for %s at grade %s" $probe_clock \
             [expr {$period eq "" ? "none" : "[format %.3f $period] ns"}] $expected $sdc_mode $sdc_grade]

    if {$sdc_grade ne $main_grade} {
        set main_sdc [file join $handoff_dir sdc $main_grade $sdc_mode.sdc]
        foreach name {own main} path [list $sdc $main_sdc] {
            set delays($name) {}
            if {[file readable $path]} {
                set delays($name) [regexp -all -line -inline {^set_(?:input|output)_delay .*$} [read_text $path]]
            }
        }
        set differ 0
        foreach own $delays(own) main $delays(main) {
            if {$own ne $main} {
                incr differ
            }
        }
        verdict [expr {[llength $delays(own)] > 0 && $differ == 0}] \
            [format "%d input and output delays, %d differ from grade %s" [llength $delays(own)] $differ $main_grade]
    }
    finish "hand-off check, $sdc_grade $sdc_mode constraints"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef [file join $handoff_dir $design.lef]
set master [[ord::get_db] findMaster $design]
say "abstract [file join $handoff_dir $design.lef]"
verdict [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "macro $design of class BLOCK"
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
verdict [expr {$width > 0 && $height > 0}] [format "size %.2f x %.2f um" $width $height]

set signal_pins {}
set stray_pins  {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    lappend signal_pins [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    set layers [layer_names $boxes]
    foreach layer $layers {
        if {$layer ni $signal_layers} {
            lappend stray_pins [$mterm getName]
        }
    }
    if {[llength $layers] == 0} {
        lappend stray_pins [$mterm getName]
    }
}
verdict [expr {[llength $signal_pins] > 0 && [llength $stray_pins] == 0}] \
    [format "%d signal pins, each on %s only (%d not)" [llength $signal_pins] [join $signal_layers /] [llength $stray_pins]]

foreach {name type} $supply_pins {
    set mterm [$master findMTerm $name]
    set straps 0
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            incr straps [llength [$mpin getGeometry]]
            lappend layers {*}[layer_names [$mpin getGeometry]]
        }
    }
    verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && $straps > 0 && [lsort -unique $layers] eq $supply_layer}] \
        [format "supply pin %s (%s), %d straps on %s" $name $type $straps $supply_layer]
}

set covered {}
set chip_obstructions 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq $chip_layer} {
        incr chip_obstructions
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered $layer
    }
}
set open_layers {}
foreach layer $block_layers {
    if {$layer ni $covered} {
        lappend open_layers $layer
    }
}
verdict [expr {[llength $open_layers] == 0}] "obstruction over the whole block on [join $block_layers /]"
verdict [expr {$chip_obstructions == 0}] "$chip_layer free for the chip ($chip_obstructions obstructions)"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# A probe design holds one instance of the block, clocked at clk_core and
# observed at one output and, in shift, one scan input. The clock is
# propagated: with an ideal clock the reader takes the first corner's clock
# tree latency out of the arcs of both corners.
set probe_sdc    [file join $handoff_dir sdc $main_grade $check_mode.sdc]
set probe_period [sdc_period $probe_sdc $probe_clock]
verdict [expr {$probe_period ne ""}] \
    [format "%s probe at the %s period of %s: %s" $check_mode $probe_clock $probe_sdc \
         [expr {$probe_period eq "" ? "none" : "[format %.3f $probe_period] ns"}]]
if {$probe_period eq ""} {
    finish "hand-off check, $check_mode views"
}

set probe [file join $check_dir probe.v]
set file [open $probe w]
puts $file "module handoff_probe ($probe_clock, tx_valid, scan_in, scan_out);"
puts $file "  input $probe_clock;"
puts $file "  output tx_valid;"
puts $file "  input \[7:0\] scan_in;"
puts $file "  output \[7:0\] scan_out;"
puts $file "  $design u_block (.$probe_clock\($probe_clock\), .tx_valid(tx_valid), .scan_in(scan_in), .scan_out(scan_out));"
puts $file "endmodule"
close $file

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [file join $handoff_dir ${design}_${check_mode}_$corner.lib]
}
read_verilog $probe
link_design handoff_probe
create_clock -name $probe_clock -period $probe_period [get_ports $probe_clock]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock $probe_clock [get_ports $probe_output]
if {$probe_input ne ""} {
    set_input_delay 0 -clock $probe_clock [get_ports $probe_input]
}

# Each corner's view is written in a session of its own. Loaded together,
# the fast view would carry the slow clock-to-output, so the late and the
# early arrival at the probe output must both be lower in the fast view.
foreach corner $corners {
    set cell [[sta::find_liberty ${design}_${check_mode}_$corner] find_liberty_cell $design]
    set missing {}
    foreach name $signal_pins {
        if {[$cell find_liberty_port $name] eq "NULL"} {
            lappend missing $name
        }
    }
    verdict [expr {[llength $missing] == 0}] \
        [format "%s %s view has every signal pin of the abstract (%d missing)" $check_mode $corner [llength $missing]]

    foreach delay {max min} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -to [get_ports $probe_output]]
        set arrival($corner,$delay) ""
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            set arrival($corner,$delay) [format %.3f [expr {$delay eq "max" ? $probe_period - $slack : $slack}]]
        }
        verdict [expr {$arrival($corner,$delay) ne "" && $arrival($corner,$delay) > 0}] \
            [format "%s %s view, %s to %s, %s: %s ns" $check_mode $corner $probe_clock $probe_output \
                 [expr {$delay eq "max" ? "late" : "early"}] $arrival($corner,$delay)]
    }

    # The chip times its scan inputs in shift against the setup and hold of
    # the first flop of each chain.
    if {$probe_input ne ""} {
        foreach delay {max min} {
            set paths [find_timing_paths -corner $corner -path_delay $delay -from [get_ports $probe_input]]
            set check ""
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                set check [format %.3f [expr {$delay eq "max" ? $probe_period - $slack : -$slack}]]
            }
            verdict [expr {$check ne ""}] \
                [format "%s %s view, %s %s against %s: %s ns" $check_mode $corner $probe_input \
                     [expr {$delay eq "max" ? "setup" : "hold"}] $probe_clock $check]
        }
    }
}
foreach delay {max min} {
    verdict [expr {$arrival(fast,$delay) ne "" && $arrival(slow,$delay) ne "" && $arrival(fast,$delay) < $arrival(slow,$delay)}] \
        [format "%s fast view faster than slow at %s, %s" $check_mode $probe_output [expr {$delay eq "max" ? "late" : "early"}]]
}

if {$check_mode ne "func"} {
    finish "hand-off check, $check_mode views"
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Each report must open with the period of its grade, its totals and worst
# slacks, agree with the summary to its rounding, and hold timed paths.
proc read_summary {path} {
    set rows [dict create]
    if {[file readable $path]} {
        foreach line [lrange [split [string trim [read_text $path]] \n] 1 end] {
            lassign [split $line \t] mode corner setup_wns setup_tns hold_wns hold_tns
            dict set rows $mode,$corner [list $setup_tns $hold_tns $setup_wns $hold_wns]
        }
    }
    return $rows
}

set summary [read_summary [file join $handoff_dir timing summary.tsv]]
foreach mode $report_modes {
    set period [sdc_period [file join $handoff_dir sdc $main_grade $mode.sdc] $probe_clock]
    foreach corner $corners {
        set path [file join $handoff_dir timing ${mode}_$corner.rpt]
        set figures {}
        set paths 0
        set stated ""
        if {[file exists $path]} {
            set text [read_text $path]
            regexp -line {^grade \S+, mode \S+, corner \S+, clk_core period (\S+) ns$} $text -> stated
            foreach pattern {{^tns max (\S+)$} {^tns min (\S+)$} {^worst slack max (\S+)$} {^worst slack min (\S+)$}} {
                if {[regexp -line $pattern $text -> value] && [string is double -strict $value]} {
                    lappend figures $value
                }
            }
            set paths [regexp -all -line {^\s*\S+\s+slack \((MET|VIOLATED)\)$} $text]
        }
        set agree [expr {[llength $figures] == 4 && [dict exists $summary $mode,$corner]}]
        if {$agree} {
            foreach value $figures expected [dict get $summary $mode,$corner] {
                if {abs($value - $expected) > 0.006} {
                    set agree 0
                }
            }
        }
        set timed [expr {$period ne "" && $stated ne "" && abs($stated - $period) < 0.001}]
        verdict [expr {$agree && $paths > 0 && $timed}] \
            [format "timing report %s %s, clk_core at %s: %d figures as in the summary, %d paths" \
                 $mode $corner [expr {$stated eq "" ? "no period" : "[format %.3f $stated] ns"}] [llength $figures] $paths]
    }
}

# The period moves only the setup side. Every further grade is slower, so
# its setup slack must be at least that of the first grade in each mode and
# corner, and its hold slack the same.
foreach grade [lrange [dict keys $grades] 1 end] {
    set other [read_summary [file join $handoff_dir timing $grade summary.tsv]]
    set lines {}
    set wrong {}
    foreach mode $report_modes {
        foreach corner $corners {
            if {![dict exists $other $mode,$corner] || ![dict exists $summary $mode,$corner]} {
                continue
            }
            lassign [dict get $summary $mode,$corner] setup_tns hold_tns setup hold
            lassign [dict get $other $mode,$corner] setup_tns hold_tns other_setup other_hold
            if {$other_setup < $setup - 0.001 || abs($other_hold - $hold) > 0.002} {
                lappend wrong "$mode $corner"
            }
            lappend lines [format "         %-5s %-4s setup %7.3f at %s, %7.3f at %s   hold %6.3f, %6.3f" \
                               $mode $corner $setup $main_grade $other_setup $grade $hold $other_hold]
        }
    }
    verdict [expr {[llength $lines] == [llength $report_modes] * [llength $corners] && [llength $wrong] == 0}] \
        [format "summary at grade %s: %d rows, setup no worse and hold as at grade %s%s" \
             $grade [llength $lines] $main_grade [expr {[llength $wrong] ? " except [join $wrong {, }]" : ""}]]
    foreach line $lines {
        say $line
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Both corners' SPEF are copies of one extraction, so every line but the
# capacitance unit must agree, and the two units must differ by the ratio
# of the corners' scales. The wire capacitance is the sum of the nets'
# totals.
set scale_slow [dict get $rc_scale slow]
set scale_fast [dict get $rc_scale fast]
set spef_lines 0
set spef_differ 0
array unset unit
array unset wire_pf
foreach corner $corners {
    set unit($corner) ""
    set wire_pf($corner) 0.0
}
set spef_slow [file join $handoff_dir ${design}_slow.spef]
set spef_fast [file join $handoff_dir ${design}_fast.spef]
if {[file readable $spef_slow] && [file readable $spef_fast]} {
    set spef_in(slow) [open $spef_slow]
    set spef_in(fast) [open $spef_fast]
    set total(slow) 0.0
    set total(fast) 0.0
    while {1} {
        set more_slow [gets $spef_in(slow) spef_line(slow)]
        set more_fast [gets $spef_in(fast) spef_line(fast)]
        if {$more_slow < 0 || $more_fast < 0} {
            if {$more_slow >= 0 || $more_fast >= 0} {
                incr spef_differ
            }
            break
        }
        incr spef_lines
        foreach corner $corners {
            if {[string match {\*D_NET *} $spef_line($corner)]} {
                set total($corner) [expr {$total($corner) + [lindex $spef_line($corner) 2]}]
            } elseif {[string match {\*C_UNIT *} $spef_line($corner)]} {
                set unit($corner) [lrange $spef_line($corner) 1 2]
            }
        }
        if {$spef_line(slow) ne $spef_line(fast) && ![string match {\*C_UNIT *} $spef_line(slow)]} {
            incr spef_differ
        }
    }
    close $spef_in(slow)
    close $spef_in(fast)
}
set scaled 0
if {[llength $unit(slow)] == 2 && [llength $unit(fast)] == 2 && [lindex $unit(slow) 1] eq [lindex $unit(fast) 1]} {
    set nominal_slow [expr {[lindex $unit(slow) 0] / $scale_slow}]
    set nominal_fast [expr {[lindex $unit(fast) 0] / $scale_fast}]
    set scaled [expr {abs($nominal_slow - $nominal_fast) < 1e-6 * $nominal_slow}]
    set factor [dict get {PF 1.0 FF 1e-3} [string toupper [lindex $unit(slow) 1]]]
    foreach corner $corners {
        set wire_pf($corner) [expr {$total($corner) * [lindex $unit($corner) 0] * $factor}]
    }
}
verdict [expr {$scaled && $spef_lines > 0 && $spef_differ == 0}] \
    [format "SPEF units slow %s, fast %s, %.2f and %.2f of one nominal unit; %d of %d other lines differ" \
         [join $unit(slow)] [join $unit(fast)] $scale_slow $scale_fast $spef_differ $spef_lines]
say [format "         wire capacitance slow %.1f pF, fast %.1f pF (ratio %.4f)" $wire_pf(slow) $wire_pf(fast) \
         [expr {$wire_pf(fast) > 0 ? $wire_pf(slow) / $wire_pf(fast) : 0}]]

# ----------------------------------------------------------------------------
# Supply taps from the chip
# ----------------------------------------------------------------------------
# A trial chip floorplan places the block and lays TopMetal2 straps of the
# three rails over it. Each rail must get vias down to its TopMetal1 pins.
set die_x [expr {$width + 2 * $chip_margin}]
set die_y [expr {$height + 2 * $chip_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x $die_y] \
    -core_area [list [expr {$chip_margin / 2}] [expr {$chip_margin / 2}] \
                    [expr {$die_x - $chip_margin / 2}] [expr {$die_y - $chip_margin / 2}]]
set block [ord::get_db_block]
set inst  [$block findInst u_block]
$inst setLocation [um $chip_margin] [um $chip_margin]
$inst setPlacementStatus FIRM

foreach {name type} $supply_pins {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    add_global_connection -net $name -inst_pattern u_block -pin_pattern "^$name\$" [expr {$type eq "POWER" ? "-power" : "-ground"}]
}
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW
define_pdn_grid -name chip_taps -macro -instances u_block -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid chip_taps -layer $chip_layer -width $tap_width -pitch $tap_pitch -nets {VDD_AON VDD_SW VSS}
add_pdn_connect -grid chip_taps -layers [list $supply_layer $chip_layer]
pdngen

foreach {name type} $supply_pins {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                incr vias
            }
        }
    }
    verdict [expr {$vias > 0}] "$name joined from $chip_layer by $vias vias"
}

finish "hand-off check"
