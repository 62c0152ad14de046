# ============================================================================
# abstract_trial.tcl    Chip route against the abstract of sts_top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count [setting_from_env HANDOFF_THREADS 2]

set handoff_dir     [file join $layout_dir handoff]
set abstract        [setting_from_env ABSTRACT_LEF [file join $handoff_dir $design.lef]]
set trial_dir       [setting_from_env ABSTRACT_TRIAL_DIR [file join $handoff_dir abstract_trial]]
set case_dir        [file join $project_dir tests cases abstract_top]
set sources_file    [file join $project_dir signoff $design.sources.toml]
file mkdir $trial_dir

set report [open [file join $trial_dir trial.txt] w]
set failed 0
set started [clock milliseconds]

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

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc box_rect {box {dx 0} {dy 0}} {
    return [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

# ----------------------------------------------------------------------------
# Kit, abstract and chip netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
read_verilog [file join $case_dir chip_top.v]
link_design chip_top
say "abstract $abstract"

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set inst   [$block findInst u_block]
set master [$inst getMaster]

# ----------------------------------------------------------------------------
# Die and tracks
# ----------------------------------------------------------------------------
# The margin is a whole number of track pitches in both directions, so the
# chip's tracks run on the block's pins.
set trial_margin 100.8
set block_width  [dbu_to_um [$master getWidth]]
set block_height [dbu_to_um [$master getHeight]]
set die_x1       [expr {$block_width + 2 * $trial_margin}]
set die_y1       [expr {$block_height + 2 * $trial_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list 0 0 $die_x1 $die_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

place_macro -macro_name u_block -location [list $trial_margin $trial_margin] -orientation R0 -exact
$inst setPlacementStatus FIRM
set outline [box_rect [$inst getBBox]]

# ----------------------------------------------------------------------------
# Chip pins
# ----------------------------------------------------------------------------
# Each chip pin faces the block pin that it drives or reads, on the edge
# that pins.tsv names. A pin on the far edge makes its net go round the
# block.
set pin_file [open [file join $case_dir pins.tsv]]
set pin_plan {}
foreach line [split [read $pin_file] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
        lappend pin_plan {*}$line
    }
}
close $pin_file

foreach {chip_pin edge port} $pin_plan {
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "block port $port is not connected in chip_top"
    }
    lassign [box_rect [$iterm getBBox]] x0 y0 x1 y1
    set along_x [expr {round(($x0 + $x1) / 2.0 / [um $track_pitch_x]) * $track_pitch_x}]
    set along_y [expr {round(($y0 + $y1) / 2.0 / [um $track_pitch_y]) * $track_pitch_y}]
    switch $edge {
        north   {set location [list $along_x $die_y1]; set layer [lindex $pin_layers_v 0]}
        south   {set location [list $along_x 0.0];     set layer [lindex $pin_layers_v 0]}
        west    {set location [list 0.0 $along_y];     set layer [lindex $pin_layers_h 0]}
        default {set location [list $die_x1 $along_y]; set layer [lindex $pin_layers_h 0]}
    }
    place_pin -pin_name $chip_pin -layer $layer -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# One TopMetal2 pad of each rail lands on the block's TopMetal1 pin at the
# rail's first sign-off source, through an array of TopVia2 cuts that the
# 6 um strap encloses.
set supply_pins {VDD_AON POWER VDD_SW POWER VSS GROUND}
set tap_size    10.0
set tap_cuts    3
set cut_size    0.90
set cut_space   1.06
set enclosure   0.50

set via [odb::dbVia_create $block tap_via]
set params [odb::dbViaParams]
$params setBottomLayer [$tech findLayer TopMetal1]
$params setCutLayer    [$tech findLayer TopVia2]
$params setTopLayer    [$tech findLayer TopMetal2]
$params setXCutSize    [um $cut_size]
$params setYCutSize    [um $cut_size]
$params setXCutSpacing [um $cut_space]
$params setYCutSpacing [um $cut_space]
$params setNumCutRows  $tap_cuts
$params setNumCutCols  $tap_cuts
foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
    $params set$side [um $enclosure]
}
$via setViaParams $params

set sources [open $sources_file]
set sources_text [read $sources]
close $sources

foreach {name type} $supply_pins {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    add_global_connection -net $name -inst_pattern u_block -pin_pattern "^$name\$" [expr {$type eq "POWER" ? "-power" : "-ground"}]

    set pattern [format {sources\.%s = \[\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $name]
    if {![regexp $pattern $sources_text -> tap_x tap_y]} {
        error "no TopMetal1 source of $name in $sources_file"
    }
    set x [expr {[um $trial_margin] + [um $tap_x]}]
    set y [expr {[um $trial_margin] + [um $tap_y]}]
    set half [um [expr {$tap_size / 2}]]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer TopMetal2] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}] STRIPE
    odb::dbSBox_create $wire $via $x $y STRIPE
    set taps($name) [list $x $y]
}
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
global_route -verbose
detailed_route -output_drc [file join $trial_dir route_drc.rpt] -droute_end_iter 64 \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
write_def [file join $trial_dir chip_top.def]
set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
# Every shape of a routed net is gathered by layer. A via adds its metal
# boxes on both sides, joined to each other.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set index 0
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] vx vy
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend shapes [list $index [$layer getName] [box_rect $box $vx $vy] via]
                }
            }
        } else {
            lappend shapes [list $index [[$shape getTechLayer] getName] [box_rect $shape] wire]
        }
        incr index
    }
    return $shapes
}

proc find {parent node} {
    upvar $parent up
    while {$up($node) != $node} {
        set up($node) $up($up($node))
        set node $up($node)
    }
    return $node
}

set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [list [[$box getTechLayer] getName] [box_rect $box [lindex $outline 0] [lindex $outline 1]]]
}

set signal_nets 0
set open_nets   {}
set intrusions  {}
set wire_length 0
set via_count   0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getName] [box_rect $box]]
            }
        }
    }
    # The block stands in R0, so its pin shapes move by its origin alone. A
    # diode that the router added is judged by its pin's box on Metal1.
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend pins [list Metal1 [box_rect [$iterm getBBox]]]
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [[$box getTechLayer] getName] [box_rect $box [lindex $outline 0] [lindex $outline 1]]]
            }
        }
    }
    set terminals [expr {[llength [$net getBTerms]] + [llength [$net getITerms]]}]
    if {$terminals < 2} {
        continue
    }
    incr signal_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wire_length [$wire getLength]
        set shapes [net_shapes $net]
        set nodes {}
        set previous_via -1
        foreach shape $shapes {
            lassign $shape index layer rect kind
            if {$kind eq "via"} {
                incr via_count [expr {$index != $previous_via}]
                set previous_via $index
            }
        }
    } else {
        set shapes {}
    }

    # Keep-out: no shape of the net lies over the block on Metal1 to Metal5,
    # but for the part that stands on one of the net's own block pins.
    foreach shape $shapes {
        lassign $shape index layer rect kind
        if {$layer ni $keepout_layers} {
            continue
        }
        set areas [list $outline]
        foreach obstruction $obstructions {
            if {[lindex $obstruction 0] eq $layer} {
                lappend areas [lindex $obstruction 1]
            }
        }
        foreach area $areas {
            if {![overlaps $rect $area]} {
                continue
            }
            set part [clip $rect $area]
            set on_pin 0
            foreach pin $pins {
                if {[lindex $pin 0] eq $layer && [inside $part [lindex $pin 1]]} {
                    set on_pin 1
                }
            }
            if {!$on_pin} {
                lappend intrusions [format "%s %s %s" [$net getName] $layer [lmap value $part {dbu_to_um $value}]]
                break
            }
        }
    }

    # Opens: the wire's shapes and the pins form one connected piece. Shapes
    # of one via share its index, so they start joined.
    set items {}
    foreach shape $shapes {
        lassign $shape index layer rect kind
        lappend items [list $layer $rect "s$index"]
    }
    set count 0
    foreach pin $pins {
        lappend items [list {*}$pin "p$count"]
        incr count
    }
    array unset parent
    foreach item $items {
        set parent([lindex $item 2]) [lindex $item 2]
    }
    set total [llength $items]
    for {set i 0} {$i < $total} {incr i} {
        lassign [lindex $items $i] layer_i rect_i id_i
        for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
            lassign [lindex $items $j] layer_j rect_j id_j
            if {$layer_i eq $layer_j && [touches $rect_i $rect_j]} {
                set parent([find parent $id_i]) [find parent $id_j]
            }
        }
    }
    set pieces {}
    for {set i 0} {$i < $count} {incr i} {
        lappend pieces [find parent "p$i"]
    }
    if {[llength [lsort -unique $pieces]] != 1} {
        lappend open_nets [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set markers 0
set drc_report [file join $trial_dir route_drc.rpt]
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}

say [format "  info %d signal nets, %.1f um of wire, %d vias, routed in %.0f s" \
         $signal_nets [dbu_to_um $wire_length] $via_count $route_seconds]
verdict [expr {$signal_nets == [llength $pin_plan] / 3}] \
    [format "%d nets between chip pins and block pins (%d in pins.tsv)" $signal_nets [expr {[llength $pin_plan] / 3}]]
verdict [expr {$markers == 0}] "router violations: $markers"
verdict [expr {[llength $open_nets] == 0}] "open nets: [llength $open_nets] [join $open_nets]"
verdict [expr {[llength $intrusions] == 0}] \
    "wires and vias over the block on [join $keepout_layers /] off its pins: [llength $intrusions]"
foreach intrusion [lrange $intrusions 0 9] {
    say "       $intrusion"
}

foreach {name type} $supply_pins {
    lassign $taps($name) x y
    set landing {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            set landing [box_rect $box $x $y]
        }
    }
    set own 0
    set other {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [box_rect $box [lindex $outline 0] [lindex $outline 1]]
                if {[[$box getTechLayer] getName] ne "TopMetal1" || ![overlaps $landing $rect]} {
                    continue
                }
                if {[$mterm getName] eq $name && [inside $landing $rect]} {
                    set own 1
                } elseif {[$mterm getName] ne $name} {
                    lappend other [$mterm getName]
                }
            }
        }
    }
    verdict [expr {$own && [llength $other] == 0}] \
        [format "%s tap at %.2f %.2f um: %d TopVia2 cuts on its own TopMetal1 pin%s" $name \
             [dbu_to_um $x] [dbu_to_um $y] [expr {$tap_cuts * $tap_cuts}] \
             [expr {[llength $other] ? ", also on [lsort -unique $other]" : ""}]]
}

close $report
if {$failed} {
    puts "abstract trial: FAIL"
    exit 1
}
puts "abstract trial: pass"
