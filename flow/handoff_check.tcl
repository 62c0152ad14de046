# ============================================================================
# handoff_check.tcl    Read-back checks of the hand-off views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count [setting_from_env HANDOFF_THREADS 2]

# The timing views of one mode are read in a session of their own, since
# the views of every mode name the same cell. The func session also checks
# the abstract, the timing reports and the supply taps.
set handoff_dir   [file join $layout_dir handoff]
set check_dir     [file join $handoff_dir check]
set check_mode    [setting_from_env HANDOFF_CHECK_MODE func]
set probe_clock   clk_core
set probe_output  [dict get {func tx_valid shift scan_out[2]} $check_mode]
set probe_input   [dict get {func {} shift scan_in[2]} $check_mode]
set probe_period  [dict get {func 7.142 shift 40.0} $check_mode]
set report_modes  {func shift off}
set supply_pins   {VDD_AON POWER VDD_SW POWER VSS GROUND}
set block_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer  TopMetal1
set chip_layer    TopMetal2
set chip_margin   40.0
set tap_width     10.0
set tap_pitch     60.0
file mkdir $check_dir

set report [open [file join $handoff_dir [expr {$check_mode eq "func" ? "check.txt" : "check_$check_mode.txt"}]] w]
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

proc layer_names {boxes} {
    return [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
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
    close $report
    if {$failed} {
        puts "hand-off check, $check_mode views: FAIL"
        exit 1
    }
    puts "hand-off check, $check_mode views: pass"
    exit 0
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Each report must open with its totals and worst slacks, agree with the
# summary to its rounding, and hold timed paths.
set summary_file [file join $handoff_dir timing summary.tsv]
array unset summary
if {[file exists $summary_file]} {
    set file [open $summary_file]
    foreach line [lrange [split [read -nonewline $file] \n] 1 end] {
        lassign [split $line \t] mode corner setup_wns setup_tns hold_wns hold_tns
        set summary($mode,$corner) [list $setup_tns $hold_tns $setup_wns $hold_wns]
    }
    close $file
}
foreach mode $report_modes {
    foreach corner $corners {
        set path [file join $handoff_dir timing ${mode}_$corner.rpt]
        set figures {}
        set paths 0
        if {[file exists $path]} {
            set file [open $path]
            set text [read $file]
            close $file
            foreach pattern {{^tns max (\S+)$} {^tns min (\S+)$} {^worst slack max (\S+)$} {^worst slack min (\S+)$}} {
                if {[regexp -line $pattern $text -> value] && [string is double -strict $value]} {
                    lappend figures $value
                }
            }
            set paths [regexp -all -line {^\s*\S+\s+slack \((MET|VIOLATED)\)$} $text]
        }
        set agree [expr {[llength $figures] == 4 && [info exists summary($mode,$corner)]}]
        if {$agree} {
            foreach value $figures expected $summary($mode,$corner) {
                if {abs($value - $expected) > 0.006} {
                    set agree 0
                }
            }
        }
        verdict [expr {$agree && $paths > 0}] \
            [format "timing report %s %s: %d figures as in the summary, %d paths" $mode $corner [llength $figures] $paths]
    }
}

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

close $report
if {$failed} {
    puts "hand-off check: FAIL"
    exit 1
}
puts "hand-off check: pass"
