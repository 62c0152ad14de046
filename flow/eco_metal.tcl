# ============================================================================
# eco_metal.tcl    Metal-only ECO route on spare cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The fix is routed on the lower layers alone, so that the masks above stay
# as they are. Every other wire is held as it stands.
set start_dir         [setting_from_env ECO_START_DIR $project_dir/build/layout]
set edit_file         [setting_from_env ECO_EDITS {}]
set eco_bottom_layer  Metal1
set eco_top_layer     [setting_from_env ECO_TOP_LAYER Metal3]
set eco_iterations    64

read_db [file join $start_dir final.odb]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Each edit names a cell pin and the net that it joins, or '-' for a pin
# that is cut from its net. A spare input leaves its tie, and the output of
# a replaced cell leaves its loads.
set touched [dict create]
set edits 0
set handle [open $edit_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line "\t"] inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO edit: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO edit: no pin $pin_name on $inst_name"
    }
    # Spares are kept from repair as dont_touch, and stay so once wired
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$net_name ne "-"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "ECO edit: no net $net_name"
        }
        $iterm connect $net
        dict set touched $net_name 1
    }
    $inst setDoNotTouch $kept
    incr edits
}
close $handle
puts "ECO edits: $edits pins on [dict size $touched] nets"

# Nets that the edits leave without a pin go
set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed $name
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "ECO nets removed: [llength $removed] ([join $removed {, }])"

set handle [open [file join $layout_dir eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $handle "routed\t$name"
}
foreach name [lsort $removed] {
    puts $handle "removed\t$name"
}
close $handle

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# The router would move neighbours of the fix and the clock trunks, so every
# other signal net is made special, with its routed shapes as fixed special
# wires. Only the wires of the fix are then routed, and only those are
# taken into the final database.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held"

# ----------------------------------------------------------------------------
# Route of the fix
# ----------------------------------------------------------------------------
set_routing_layers -signal ${min_signal_layer}-${eco_top_layer}
global_route -verbose
detailed_route -output_drc [file join $layout_dir eco_route_drc.rpt] -droute_end_iter $eco_iterations \
    -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1

set antennas [check_antennas -report_file [file join $layout_dir eco_route_antenna.rpt]]
puts "antenna violations on the fix: $antennas"

# Only the fix's wires are written. The held nets' shapes stay in the start
# layout, and some of them have no form as special wires in DEF.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}
write_def [file join $layout_dir eco_route.def]
