# ============================================================================
# scan_enable.tcl    Scan enable tree built by region
# ============================================================================

set block   [ord::get_db_block]
set zones   [macro_zones]
set sw_box  [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set sw_x0   [dbu_to_um [$sw_box xMin]]
set core_y0 [dbu_to_um [[$block getCoreArea] yMin]]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Any buffers and inverter pairs already on the net are taken out, and every
# sink is sorted into its region by where global placement put it.
lassign [scan_enable_walk] sinks buffers local
foreach inst $buffers {
    set output [$inst getFirstOutput]
    set net    [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set gate_net [scan_enable_net]
foreach iterm $local {
    if {[$iterm getNet] ne $gate_net} {
        $iterm disconnect
        $iterm connect $gate_net
    }
}

set regions [dict create aon {} west {} channels {}]
foreach sink $sinks {
    lassign $sink iterm depth inversions
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin ni $scan_enable_sink_pins || $inversions % 2} {
        error "scan enable reaches [$inst getName]/$pin, which is no scan enable pin"
    }
    set box [$iterm getBBox]
    set x   [dbu_to_um [$box xCenter]]
    set y   [dbu_to_um [$box yCenter]]
    dict lappend regions [scan_enable_region $inst $x $y $zones] [list $x $y $iterm]
}

# ----------------------------------------------------------------------------
# Cells and clusters
# ----------------------------------------------------------------------------
# Splits pins into groups of at most the fanout. Each cut goes to the widest
# gap along either side, between two channels or two rows of macros, where
# both halves still fit the planned number of groups, and halves the longer
# side where no gap is wide enough. Groups are planned a little below the
# fanout to leave room for such cuts.
proc split_pins {pins} {
    set size  $::scan_enable_fanout
    set count [llength $pins]
    if {$count <= $size} {
        return [list $pins]
    }
    set groups [expr {max(2, int(ceil(double($count) / $::scan_enable_mean)))}]
    set widest 0.0
    set spans  {}
    foreach axis {0 1} {
        set sorted($axis) [lsort -real -index $axis $pins]
        lappend spans [expr {[lindex $sorted($axis) end $axis] - [lindex $sorted($axis) 0 $axis]}]
        for {set index 1} {$index < $count} {incr index} {
            set needed [expr {($index + $size - 1) / $size + ($count - $index + $size - 1) / $size}]
            set gap    [expr {[lindex $sorted($axis) $index $axis] - [lindex $sorted($axis) [expr {$index - 1}] $axis]}]
            if {$needed <= $groups && $gap > $widest} {
                set widest $gap
                set best   [list $axis $index]
            }
        }
    }
    if {$widest >= $::scan_enable_gap} {
        lassign $best axis cut
    } else {
        set axis [expr {[lindex $spans 0] >= [lindex $spans 1] ? 0 : 1}]
        set cut  [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    }
    return [concat [split_pins [lrange $sorted($axis) 0 [expr {$cut - 1}]]] \
                [split_pins [lrange $sorted($axis) $cut end]]]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set x [expr {$x + [lindex $pin 0]}]
        set y [expr {$y + [lindex $pin 1]}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# A cell that falls on a macro or its halo goes to the nearest side of it
# that lies in the core, and every cell stays inside its own domain.
proc tree_site {region x y width} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row   3.78
    if {$region eq "aon"} {
        return [list [expr {min($x, $::sw_x0 - $::domain_gap - $width)}] $y]
    }
    set x [expr {max($x, $::sw_x0)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0  [expr {[dbu_to_um [$box xMin]] - $::macro_halo}]
        set x1  [expr {[dbu_to_um [$box xMax]] + $::macro_halo}]
        set y0  [expr {[dbu_to_um [$box yMin]] - $::macro_halo}]
        set y1  [expr {[dbu_to_um [$box yMax]] + $::macro_halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - $width}] $y]]
        if {$y0 - $row >= [dbu_to_um [$core yMin]]} {
            lappend moves [list [expr {$y - $y0}] $x [expr {$y0 - $row}]]
        }
        if {$y1 + $row <= [dbu_to_um [$core yMax]]} {
            lappend moves [list [expr {$y1 - $y}] $x $y1]
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Places one cell of the tree and connects the pins that it drives.
proc tree_cell {master name region pins x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    lassign [tree_site $region $x $y [dbu_to_um [$master getWidth]]] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    if {$region ne "aon"} {
        [switched_group] addInst $inst
    }
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach pin $pins {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
    }
    return [list $x $y [$inst findITerm A]]
}

# ----------------------------------------------------------------------------
# Tree by region
# ----------------------------------------------------------------------------
# Each level puts one buffer at the centroid of every cluster of the level
# below, until one region root can drive them all.
set roots {}
dict for {region pins} $regions {
    if {[llength $pins] == 0} {
        continue
    }
    set level  1
    set counts {}
    while {[llength $pins] > $scan_enable_fanout} {
        set master [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells]) - 1}]]
        set next   {}
        foreach group [split_pins $pins] {
            set name [format "%s%s_%d_%04d" $scan_enable_prefix $region $level [llength $next]]
            lappend next [tree_cell $master $name $region $group {*}[centroid $group]]
        }
        lappend counts [llength $next]
        set pins $next
        incr level
    }
    set root [tree_cell $scan_enable_root_cell ${scan_enable_prefix}${region}_root $region $pins {*}[centroid $pins]]
    lappend roots [list {*}$root $region]
    puts "scan enable tree, $region: [llength [dict get $regions $region]] sinks, [join $counts { + }] cells by level, and a root"
}

# ----------------------------------------------------------------------------
# Port buffer and feeds
# ----------------------------------------------------------------------------
# The port buffer stands at the pin, behind the shift enable gate. Each
# region root is fed on a straight line from it, with a repeater at every
# step, so that no feed carries a slow edge across the block.
set port    [$block findBTerm $scan_enable_port]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set port_x  [dbu_to_um [$pin_box xCenter]]
set port_y  $core_y0

set feeds {}
foreach root $roots {
    lassign $root x y input region
    set stages [expr {int(ceil((abs($x - $port_x) + abs($y - $port_y)) / $scan_enable_step)) - 1}]
    set target [lrange $root 0 2]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share  [expr {double($stage) / ($stages + 1)}]
        set feed_x [expr {$port_x + $share * ($x - $port_x)}]
        set feed_y [expr {$port_y + $share * ($y - $port_y)}]
        set domain [expr {$feed_x < $sw_x0 ? "aon" : $region}]
        set target [tree_cell $scan_enable_feed_cell ${scan_enable_prefix}${region}_feed_$stage $domain \
                        [list $target] $feed_x $feed_y]
    }
    lappend feeds $target
    puts "scan enable tree, $region: $stages repeaters from the port"
}
set port_buffer [tree_cell $scan_enable_port_cell ${scan_enable_prefix}port aon $feeds $port_x $port_y]
[lindex $port_buffer 2] connect $gate_net

# ----------------------------------------------------------------------------
# Supplies and protection
# ----------------------------------------------------------------------------
# The cells and their nets keep their places, sizes and loads through every
# later repair, so the mark stays on them to the end of the flow. The supply
# pins are connected before it is set, because a marked cell takes no new
# connection.
connect_supplies
remember_cells
set tree_cells {}
set tree_nets  {}
foreach inst [$block getInsts] {
    if {[string match ${scan_enable_prefix}* [$inst getName]]} {
        lappend tree_cells [$inst getName]
        lappend tree_nets  [[[$inst findITerm X] getNet] getName]
    }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
scan_enable_report
