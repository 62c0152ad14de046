# ============================================================================
# spares.tcl    Spare cell groups for metal-only fixes
# ============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set sw_box  [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set sw_x0   [dbu_to_um [$sw_box xMin]]

proc is_spare_name {name} {
    return [expr {[string match "${::spare_prefix}*" $name]
                  || [string match "${::switched_prefix}${::spare_prefix}*" $name]}]
}

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
set group_cells {}
set input_count 0
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list [string map {sg13g2_ ""} $name]_$index $master]
        incr input_count [llength [signal_pins $master INPUT]]
    }
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_pin    [lindex [signal_pins $tie_master OUTPUT] 0]
set tie_count  [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend group_cells [list tie_$index $tie_master]
}

# Rows of the group, widest cells first
set footprint {}
set widths    {}
foreach entry [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $group_cells] {
    set width [dbu_to_um [[lindex $entry 1] getWidth]]
    set row 0
    while {$row < [llength $widths] && [lindex $widths $row] + $width > $spare_row_width} {
        incr row
    }
    if {$row == [llength $widths]} {
        lappend widths 0.0
        lappend footprint {}
    }
    lset widths $row [expr {[lindex $widths $row] + $width}]
    lset footprint $row [concat [lindex $footprint $row] [list $entry]]
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_rows  [llength $footprint]

# ----------------------------------------------------------------------------
# Candidate sites
# ----------------------------------------------------------------------------
# A site takes the whole footprint on rows of one domain, so it never meets
# a macro halo or the gap between the domains.
set row_height 0.0
set row_spans  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    set row_height [dbu_to_um [$box dy]]
    dict lappend row_spans $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

proc span_at {y x0 x1} {
    if {![dict exists $::row_spans $y]} {
        return {}
    }
    foreach span [dict get $::row_spans $y] {
        if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
            return $span
        }
    }
    return {}
}

set core      [$block getCoreArea]
set row_step  [expr {max(1, int(round($spare_grid / $row_height)))}]
set width_dbu [um $group_width]
set sites     {}
for {set index 0} {$index + $group_rows <= [llength $row_ys]} {incr index $row_step} {
    set y [lindex $row_ys $index]
    for {set x [$core xMin]} {$x + $width_dbu <= [$core xMax]} {incr x [um $spare_grid]} {
        set span [span_at $y $x [expr {$x + $width_dbu}]]
        if {$span eq {}} {
            continue
        }
        set site_width [lindex $span 3]
        set x_site [expr {[lindex $span 0] + (($x - [lindex $span 0] + $site_width - 1) / $site_width) * $site_width}]
        set fits 1
        for {set row 0} {$row < $group_rows} {incr row} {
            if {[span_at [lindex $row_ys [expr {$index + $row}]] $x_site [expr {$x_site + $width_dbu}]] eq {}} {
                set fits 0
                break
            }
        }
        if {$fits} {
            set domain [expr {[dbu_to_um $x_site] >= $sw_x0 ? "PD_SW" : "PD_AON"}]
            lappend sites [list $domain $x_site $index \
                               [expr {[dbu_to_um $x_site] + $group_width / 2}] \
                               [expr {[dbu_to_um $y] + $group_rows * $row_height / 2}]]
        }
    }
}
set site_free [lrepeat [llength $sites] 1]

proc nearest_site {domain x y} {
    set best  -1
    set least 1e30
    set index 0
    foreach site $::sites {
        if {[lindex $::site_free $index] && [lindex $site 0] eq $domain} {
            set distance [expr {abs([lindex $site 3] - $x) + abs([lindex $site 4] - $y)}]
            if {$distance < $least} {
                set least $distance
                set best  $index
            }
        }
        incr index
    }
    if {$best < 0} {
        error "no free site for a spare group in $domain"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Group placement
# ----------------------------------------------------------------------------
# Every input is tied low, RESET_B included, so that the spare flop stays in
# reset and no spare output is unknown in simulation. Each output gets a net
# of its own with no load, which the fix then extends.
set spare_groups {}
set spare_names  {}
set kept_names   {}

proc place_group {site reason} {
    lassign [lindex $::sites $site] domain x index center_x center_y
    lset ::site_free $site 0
    set number [llength $::spare_groups]
    set base   [format "%s%s%02d" [expr {$domain eq "PD_SW" ? $::switched_prefix : ""}] $::spare_prefix $number]
    set inputs {}
    set ties   {}
    for {set row 0} {$row < $::group_rows} {incr row} {
        set y    [lindex $::row_ys [expr {$index + $row}]]
        set span [span_at $y $x [expr {$x + $::width_dbu}]]
        set left $x
        foreach entry [lindex $::footprint $row] {
            lassign $entry suffix master
            set name ${base}_$suffix
            set inst [odb::dbInst_create $::block $master $name]
            $inst setOrient [lindex $span 2]
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            if {$domain eq "PD_SW"} {
                [switched_group] addInst $inst
            }
            incr left [$master getWidth]
            if {$master eq $::tie_master} {
                lappend ties $inst
                lappend ::kept_names $name
                continue
            }
            foreach pin [signal_pins $master INPUT] {
                lappend inputs [$inst findITerm $pin]
            }
            foreach pin [signal_pins $master OUTPUT] {
                [$inst findITerm $pin] connect [odb::dbNet_create $::block ${name}_$pin]
            }
            lappend ::spare_names $name
            if {[$master getName] ne $::spare_flop} {
                lappend ::kept_names $name
            }
        }
    }
    foreach tie [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties] {
        set net [odb::dbNet_create $::block [$tie getName]_$::tie_pin]
        [$tie findITerm $::tie_pin] connect $net
        foreach iterm [lrange $inputs 0 [expr {$::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        set inputs [lrange $inputs $::spare_tie_fanout end]
    }
    lappend ::spare_groups [list $base $domain $reason $center_x $center_y]
}

# ----------------------------------------------------------------------------
# Groups at the units
# ----------------------------------------------------------------------------
# A unit's cells are halved along their longer spread until each part holds
# the cells of one group, and each group stands at the centre of its part.
proc split_points {points parts} {
    set parts [expr {min($parts, [llength $points])}]
    if {$parts <= 1} {
        return [list $points]
    }
    set spans {}
    foreach axis {0 1} {
        set values [lmap point $points {lindex $point $axis}]
        lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    set axis   [expr {[lindex $spans 0] >= [lindex $spans 1] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first  [expr {$parts / 2}]
    set cut    [expr {int(round(double([llength $sorted]) * $first / $parts))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

foreach {pattern cells_per_group} $spare_units {
    set points  {}
    set domains [dict create PD_AON 0 PD_SW 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [list [dbu_to_um [$box xCenter]] [dbu_to_um [$box yCenter]]]
        dict incr domains [domain_of $inst]
    }
    if {[llength $points] == 0} {
        error "spare unit $pattern matches no placed cell"
    }
    set domain [expr {[dict get $domains PD_SW] > [dict get $domains PD_AON] ? "PD_SW" : "PD_AON"}]
    set parts  [expr {int(ceil(double([llength $points]) / $cells_per_group))}]
    foreach part [split_points $points $parts] {
        set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
        place_group [nearest_site $domain $x $y] "$pattern ([llength $points] cells)"
    }
}

# ----------------------------------------------------------------------------
# Groups over the rest of each domain
# ----------------------------------------------------------------------------
# The free site farthest from every group takes the next one, until the
# domain holds its count of groups.
foreach domain {PD_AON PD_SW} {
    set distances {}
    foreach site $sites {
        set least 1e30
        if {[lindex $site 0] eq $domain} {
            foreach group $spare_groups {
                if {[lindex $group 1] eq $domain} {
                    set least [expr {min($least, abs([lindex $site 3] - [lindex $group 3]) \
                                                     + abs([lindex $site 4] - [lindex $group 4]))}]
                }
            }
        }
        lappend distances [expr {[lindex $site 0] eq $domain ? $least : -1}]
    }
    while {1} {
        set count 0
        foreach group $spare_groups {
            if {[lindex $group 1] eq $domain} {
                incr count
            }
        }
        set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
        set distance [lindex $distances $farthest]
        if {$distance < 0 || $count >= [dict get $spare_group_count $domain]} {
            break
        }
        place_group $farthest "spread ([format %.0f $distance] um from the nearest)"
        lassign [lrange [lindex $sites $farthest] 3 4] x y
        set index 0
        foreach site $sites distance $distances {
            if {$distance >= 0} {
                lset distances $index [expr {min($distance, abs([lindex $site 3] - $x) + abs([lindex $site 4] - $y))}]
            }
            incr index
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies and protection
# ----------------------------------------------------------------------------
# The supply pins are connected before the mark, which a marked cell's pins
# no longer take. The spare flop stays unmarked, because the clock tree
# builder stops on a marked register.
connect_supplies
set_dont_touch [get_cells $kept_names]
remember_cells

# ----------------------------------------------------------------------------
# Plan and figures
# ----------------------------------------------------------------------------
set plan [open [file join $layout_dir spares.tsv] w]
puts $plan "group\tdomain\tinstance\tcell\tx_um\ty_um"
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare_name $name]} {
        continue
    }
    regexp {^(.*?_\d+)_} $name -> base
    lassign [$inst getLocation] x y
    puts $plan [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $base [domain_of $inst] $name [[$inst getMaster] getName] \
                    [dbu_to_um $x] [dbu_to_um $y]]
    dict incr counts "[domain_of $inst] [[$inst getMaster] getName]"
}
close $plan

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts "spare groups"
puts [format "  %-20s %-7s %8s %8s  %s" group domain x_um y_um placed_for]
foreach group $spare_groups {
    lassign $group base domain reason x y
    puts [format "  %-20s %-7s %8.1f %8.1f  %s" $base $domain $x $y $reason]
}
puts "spare cells by domain"
foreach domain {PD_AON PD_SW} {
    set groups [llength [lsearch -all -index 1 $spare_groups $domain]]
    set line [format "  %-7s %3d groups" $domain $groups]
    foreach key [lsort [dict keys $counts "$domain *"]] {
        append line [format ", %s %d" [lindex $key 1] [dict get $counts $key]]
    }
    puts $line
}
puts [format "  %d spare cells and %d ties among %d cells (%.2f %%)" [llength $spare_names] \
          [expr {[llength $spare_groups] * $tie_count}] $cells [expr {100.0 * [llength $spare_names] / $cells}]]
