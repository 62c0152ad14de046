# ============================================================================
# pdn.tcl    Power grid of both rails and the sign-off taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
foreach {name type} {VDD_AON POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}
connect_supplies

set_voltage_domain -name CORE  -power VDD_AON -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# The generator rejects the SRAM halos, which are wider at the pin edge than
# at the back edge, against the strip rows beside a back edge (PDN-0008).
# The rows are already cut around each keep-out, so the halos are taken off
# while the grids are built and put back after.
set sram_halos {}
foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
        lappend sram_halos [list $inst [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        odb::dbBox_destroy $halo
    }
}

# Metal5 is kept free over the SRAMs while the domain grids are built, so
# that their straps leave room for the denser SRAM straps.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set sram_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set box [$inst getBBox]
        lappend sram_keepouts [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Always-on column
# ----------------------------------------------------------------------------
define_pdn_grid -name aon_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid aon_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid aon_grid -layer Metal5    -width $m5_strap_width  -pitch $m5_strap_pitch  -offset $m5_strap_offset
add_pdn_stripe -grid aon_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_connect -grid aon_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid aon_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Switched region
# ----------------------------------------------------------------------------
define_pdn_grid -name sw_grid -voltage_domains PD_SW -pins TopMetal1
add_pdn_stripe -grid sw_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid sw_grid -layer Metal5    -width $m5_strap_width  -pitch $m5_strap_pitch  -offset $m5_strap_offset
add_pdn_stripe -grid sw_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_connect -grid sw_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid sw_grid -layers {Metal5 TopMetal1}

pdngen
foreach keepout $sram_keepouts {
    odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins that the
# domain grids never reach, so Metal5 straps cross them inside each macro.
# These grids are built in a second pass over the finished domain grids: in
# one pass with the rail via stacks the generator left them empty (PDN-0232).
pdngen -reset
set_voltage_domain -name CORE  -power VDD_AON -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS
define_pdn_grid -name domain_grids -existing
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -voltage_domains PD_SW
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

foreach entry $sram_halos {
    odb::dbBox_create {*}$entry
}

# ----------------------------------------------------------------------------
# VSS across the domain gap
# ----------------------------------------------------------------------------
# Each domain grid ends at its own boundary, so the always-on VSS straps would
# float apart from the switched ones. Both grids start their Metal5 straps at
# the same height, and each pair is joined across the row gap.
set vss      [$block findNet VSS]
set sw_x0    [[lindex [[$block findRegion PD_SW] getBoundaries] 0] xMin]
set west_ends [dict create]
set east_ends [dict create]
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" \
                || [$box getDY] != [um $m5_strap_width] || [$box getDX] < [um $m5_strap_pitch]} {
            continue
        }
        set key "[$box yMin] [$box yMax]"
        if {[$box xMax] < $sw_x0} {
            dict set west_ends $key [$box xMax]
        } elseif {[$box xMin] >= $sw_x0 && (![dict exists $east_ends $key] || [$box xMin] < [dict get $east_ends $key])} {
            dict set east_ends $key [$box xMin]
        }
    }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
dict for {key west} $west_ends {
    if {[dict exists $east_ends $key]} {
        lassign $key y0 y1
        odb::dbSBox_create $bridge $metal5 [expr {$west - [um 1]}] $y0 [expr {[dict get $east_ends $key] + [um 1]}] $y1 STRIPE
        incr bridges
    }
}
puts "VSS straps joined across the domain gap: $bridges"

# ----------------------------------------------------------------------------
# Sign-off taps
# ----------------------------------------------------------------------------
# Each tap moves to the centre of the nearest TopMetal1 strap of its net that
# spans the wanted height.
proc tap_on_strap {net_name x y} {
    set net  [[ord::get_db_block] findNet $net_name]
    set best {}
    set best_distance 1e12
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[um $y] < [$box yMin] || [um $y] > [$box yMax]} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set distance [expr {abs($centre - [um $x])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list TopMetal1 [dbu_to_um $centre] $y]
            }
        }
    }
    if {$best eq {}} {
        error "no TopMetal1 strap of $net_name crosses y = $y"
    }
    return $best
}

set core    [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
set sw_box  [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set sw_x0   [dbu_to_um [$sw_box xMin]]
set aon_w   [expr {$sw_x0 - $core_x0}]
set sw_w    [expr {$core_x1 - $sw_x0}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set targets [dict create VDD_AON {} VDD_SW {} VSS {}]
foreach fx {0.3 0.7} {
    foreach fy {0.25 0.75} {
        dict lappend targets VDD_AON [list [expr {$core_x0 + $fx * $aon_w}] [expr {$core_y0 + $fy * $aon_tap_band}]]
    }
}
foreach {fx fy} {0.5 0.5  0.25 0.25  0.75 0.25  0.25 0.75  0.75 0.75} {
    dict lappend targets VDD_SW [list [expr {$sw_x0 + $fx * $sw_w}] [expr {$core_y0 + $fy * $core_h}]]
}
foreach fy {0.25 0.75} {
    foreach fx {0.1667 0.5 0.8333} {
        dict lappend targets VSS [list [expr {$core_x0 + $fx * $core_w}] [expr {$core_y0 + $fy * $core_h}]]
    }
}

set taps_file [file join $layout_dir power_sources.toml]
set taps [open $taps_file w]
puts $taps "# generated by flow/pdn.tcl: TopMetal1 feed points of each rail (layer, x, y in um)"
puts $taps "\[power\]"
puts "sign-off taps"
dict for {net points} $targets {
    set entries {}
    foreach point $points {
        lassign [tap_on_strap $net {*}$point] layer x y
        lappend entries [format {["%s", %.3f, %.3f]} $layer $x $y]
        puts [format "  %-8s %-10s %9.3f %9.3f" $net $layer $x $y]
    }
    puts $taps "sources.$net = \[[join $entries {, }]\]"
}
close $taps
puts "taps written to $taps_file"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD_AON VDD_SW VSS} {
    check_power_grid -net $net
}

source_hook pdn
save_stage pdn
