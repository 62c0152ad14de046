# ============================================================================
# floorplan.tcl    Die, domains, macros and pins of sts_top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_timing_libraries
read_verilog $netlist
link_design $design

set db     [ord::get_db]
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------------
proc master_area {master} {
    return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

set cell_area     0.0
set macro_area    0.0
set scan_growth   0.0
set aon_area      0.0
set flop_count    0
set macros        {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
            lappend macros $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set growth 0.0
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set growth [expr {[master_area $twin] - $area}]
        set scan_growth [expr {$scan_growth + $growth}]
        incr flop_count
    }
    if {![is_switched_name [$inst getName]]} {
        set aon_area [expr {$aon_area + $area + $growth}]
    }
}

set total_area  [expr {$cell_area + $scan_growth + $macro_area}]
set core_area   [expr {$total_area / $target_utilization}]
set core_width  [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_area / $core_width}]

# ----------------------------------------------------------------------------
# Macro zones
# ----------------------------------------------------------------------------
set pol_master  [$db findMaster $pol_bank_master]
set cir_master  [$db findMaster $cir_bank_master]
set pol_width   [dbu_to_um [$pol_master getWidth]]
set pol_height  [dbu_to_um [$pol_master getHeight]]
set cir_width   [dbu_to_um [$cir_master getWidth]]
set cir_height  [dbu_to_um [$cir_master getHeight]]
set cir_pair    [expr {2 * $cir_height + $cir_channel}]
set pol_pair    [expr {2 * $pol_height + $pol_channel}]
set cir_zone    [expr {2 * $cir_pair + $macro_back_gap}]
set pol_zone    [expr {2 * $pol_pair + $macro_back_gap}]
set zone_height [expr {$cir_zone + $pol_zone + 2 * $macro_back_halo + $macro_strip_min}]

# The macro column sets the least core height; the width then keeps the area.
if {$core_height < $zone_height} {
    puts [format "core height %.1f um is below the macro column's %.1f um, widened instead" \
              $core_height $zone_height]
    set core_height $zone_height
    set core_width  [expr {$core_area / $core_height}]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set row_height  [dbu_to_um [$row_site getHeight]]
set site_width  [dbu_to_um [$row_site getWidth]]
set core_sites  [expr {int(ceil($core_width / $site_width))}]
set core_rows   [expr {int(ceil($core_height / $row_height))}]

# The outline is fixed at RTL freeze. The size derived above is still
# printed, so that a later netlist shows how far it has moved from it.
if {[info exists frozen_core_sites]} {
    puts [format "derived core %d sites x %d rows, frozen outline %d x %d used" \
              $core_sites $core_rows $frozen_core_sites $frozen_core_rows]
    set core_sites $frozen_core_sites
    set core_rows  $frozen_core_rows
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_y}]

puts "floorplan figures (um, um2)"
puts [format "  standard cells        %12.0f  (%d flops to swap)" $cell_area $flop_count]
puts [format "  scan growth           %12.0f" $scan_growth]
puts [format "  macros                %12.0f  (%d SRAMs)" $macro_area [llength $macros]]
puts [format "  core at %.0f%%         %12.0f" [expr {100 * $target_utilization}] $core_area]
puts [format "  core                  %9.2f x %.2f  (%d sites, %d rows, ratio %.2f)" \
          $core_width $core_height $core_sites $core_rows [expr {$core_width / $core_height}]]
puts [format "  die                   %9.2f x %.2f" $die_x1 $die_y1]
puts [format "  utilization           %12.1f %%" [expr {100 * $total_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Power domains and rows
# ----------------------------------------------------------------------------
# The switched region exists before the rows are made, so that its rows are
# its own and a gap free of rows keeps the two VDD rails apart.
set aon_x1 [expr {$core_x0 + round($aon_width / $site_width) * $site_width}]
set aon_utilization [expr {100 * $aon_area / (($aon_x1 - $core_x0 - $domain_gap) * $core_height)}]
puts [format "  always-on column      %9.2f x %.2f  (%.0f um2 of cells, %.1f %%)" \
          [expr {$aon_x1 - $core_x0}] $core_height $aon_area $aon_utilization]

create_voltage_domain PD_SW -area [list $aon_x1 $core_y0 $core_x1 $core_y1]
initialize_floorplan -site $site -gap $domain_gap \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set region [$block findRegion PD_SW]
$region setRegionType EXCLUSIVE
set group [$block findGroup PD_SW]
set switched_cells 0
foreach inst [$block getInsts] {
    if {[is_switched_name [$inst getName]]} {
        $group addInst $inst
        incr switched_cells
    }
}
puts [format "  PD_SW                 %9.2f x %.2f  (%d cells in group)" \
          [expr {$core_x1 - $aon_x1}] $core_height $switched_cells]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The platform's tracks miss the cell pins, so Metal1 to Metal5 share the
# site pitch in x and a ninth of the row in y, counted from the die corner.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Pairs face each other across a channel: the lower macro is mirrored so that
# both pin edges (the bottom edge in R0) open onto it.
proc place_bank {inst x y orient} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set x [expr {round([um $x] / double($grid)) * $grid}]
    set y [expr {round([um $y] / double($grid)) * $grid}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set back [um $::macro_back_halo]
    set halo [um $::macro_halo]
    if {$orient eq "MX"} {
        odb::dbBox_create $inst $halo $back $halo $halo
    } else {
        odb::dbBox_create $inst $halo $halo $halo $back
    }
    puts [format "  %-40s %-4s %9.3f %9.3f" [$inst getName] $orient [dbu_to_um $x] [dbu_to_um $y]]
}

set pol_banks {}
set cir_banks {}
foreach inst $macros {
    if {[regexp {u_pol_bank(\d+)} [$inst getName] -> index]} {
        dict set pol_banks $index $inst
    } elseif {[regexp {u_cir_bank(\d+)} [$inst getName] -> index]} {
        dict set cir_banks $index $inst
    }
}
if {[dict size $pol_banks] != 8 || [dict size $cir_banks] != 4} {
    error "expected 8 polarity and 4 CIR banks, found [dict size $pol_banks] and [dict size $cir_banks]"
}

puts "macro placement (lower left, um)"
set cir_x [expr {$core_x1 - $cir_width}]
foreach pair {0 1} {
    set top [expr {$core_y1 - $pair * ($cir_pair + $macro_back_gap)}]
    place_bank [dict get $cir_banks [expr {2 * $pair + 1}]] $cir_x [expr {$top - $cir_height}] R0
    place_bank [dict get $cir_banks [expr {2 * $pair}]]     $cir_x [expr {$top - $cir_pair}]   MX
}

set pol_x_east [expr {$core_x1 - $pol_width}]
set column_gap [expr {ceil(2 * $macro_halo / $track_pitch_x) * $track_pitch_x}]
set pol_x_west [expr {$pol_x_east - $column_gap - $pol_width}]
foreach column {0 1} x [list $pol_x_west $pol_x_east] {
    foreach pair {0 1} {
        set bottom [expr {$core_y0 + (1 - $pair) * ($pol_pair + $macro_back_gap)}]
        set first  [expr {4 * $column + 2 * $pair}]
        place_bank [dict get $pol_banks $first]              $x $bottom MX
        place_bank [dict get $pol_banks [expr {$first + 1}]] $x [expr {$bottom + $pol_height + $pol_channel}] R0
    }
}

set strip_y0 [expr {$core_y0 + $pol_zone}]
set strip_y1 [expr {$core_y1 - $cir_zone}]
puts [format "  logic strip between zones  y %.2f to %.2f (%.1f um, %.1f um of rows)" \
          $strip_y0 $strip_y1 [expr {$strip_y1 - $strip_y0}] [expr {$strip_y1 - $strip_y0 - 2 * $macro_back_halo}]]
puts [format "  logic west of the macros   x %.2f to %.2f (CIR) and %.2f (polarity)" \
          $aon_x1 [expr {$cir_x - $macro_halo}] [expr {$pol_x_west - $macro_halo}]]
if {$strip_y1 - $strip_y0 - 2 * $macro_back_halo < $macro_strip_min} {
    error [format "logic strip has %.1f um of rows, below %.1f" \
               [expr {$strip_y1 - $strip_y0 - 2 * $macro_back_halo}] $macro_strip_min]
}

# Rows are cut around each keep-out rather than by one halo, so that the
# back edges give up only their own halo.
set site_dbu [$row_site getWidth]
set keepouts [lmap inst $macros {macro_keepout $inst}]
set cut 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} {
            continue
        }
        set left {}
        foreach span $spans {
            lassign $span sx0 sx1
            if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                lappend left $span
                continue
            }
            if {$kx0 > $sx0} {
                lappend left [list $sx0 $kx0]
            }
            if {$kx1 < $sx1} {
                lappend left [list $kx1 $sx1]
            }
        }
        set spans $left
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }
    set name   [$row getName]
    set origin [$box xMin]
    set y      [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    incr cut
    set index 0
    foreach span $spans {
        lassign $span sx0 sx1
        set first [expr {$origin + int(ceil(double($sx0 - $origin) / $site_dbu)) * $site_dbu}]
        set count [expr {($sx1 - $first) / $site_dbu}]
        if {$count * $site_dbu < [um $macro_back_halo]} {
            continue
        }
        odb::dbRow_create $block ${name}_$index $row_site $first $y $orient HORIZONTAL $count $site_dbu
        incr index
    }
}
puts "  rows cut around the macro keep-outs: $cut"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each group is spread evenly over its span in the order of the plan, bit 0
# first, and the pins of a group alternate between the two layers of their
# edge. The placer snaps each pin onto the nearest free track of the edge.
set assigned {}
foreach {edge span start end patterns} $pin_plan {
    if {$edge in {north south}} {
        set high   [expr {$span eq "aon" ? $aon_x1 : $die_x1}]
        set layers $pin_layers_v
    } else {
        set high   $die_y1
        set layers $pin_layers_h
    }
    set from  [expr {$start * $high}]
    set to    [expr {$end * $high}]
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [lsearch -exact $ports [$bterm getName]] < 0} {
                lappend matched [$bterm getName]
            }
        }
        lappend ports {*}[lsort -dictionary $matched]
    }
    lappend assigned {*}$ports
    set count [llength $ports]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            north   {set location [list $along $die_y1]}
            south   {set location [list $along 0.0]}
            west    {set location [list 0.0 $along]}
            default {set location [list $die_x1 $along]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "  pins %-6s %8.2f to %8.2f um  %3d ports, %5.2f um apart" $edge $from $to $count $pitch]
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $assigned [$bterm getName]] < 0} {
        error "port [$bterm getName] has no edge in the pin plan"
    }
}

source_hook floorplan
save_stage floorplan
