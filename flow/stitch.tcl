# ============================================================================
# stitch.tcl    Scan chains stitched by placed location
# ============================================================================

set block        [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# ----------------------------------------------------------------------------
# Chain members by domain and clock
# ----------------------------------------------------------------------------
# Spare flops stay out of the chains
set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [is_spare_name [$inst getName]]} {
        continue
    }
    dict lappend members "[domain_of $inst] [clock_root [$inst findITerm CLK]]" $inst
}

set pools [dict create \
    "PD_AON clk_core" [list $scan_aon_chain] \
    "PD_SW clk_smp"   [list $scan_sample_chain] \
    "PD_SW clk_core"  $scan_core_chains]
foreach key [dict keys $members] {
    if {![dict exists $pools $key]} {
        error "[llength [dict get $members $key]] scan flops in $key fit no chain"
    }
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of flops into parts of equal count along one axis
proc split_along {insts axis parts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [centre $inst] $axis] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set result {}
    set total [llength $keyed]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last  [expr {($part + 1) * $total / $parts - 1}]
        lappend result [lmap entry [lrange $keyed $first $last] {lindex $entry 1}]
    }
    return $result
}

# Orders flops in horizontal bands, each band run east and west in turn
proc serpentine {insts} {
    set band_height [um $::scan_band_height]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# The last flop of a chain must not be a synchronizer's first stage, whose
# capture can be metastable. It trades places with the nearest flop before it.
proc safe_end {insts} {
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [[lindex $insts $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set moved [lindex $insts $index]
        set insts [lreplace $insts $index $index]
        lappend insts $moved
    }
    return $insts
}

set chains [dict create]
dict for {key chain_list} $pools {
    set insts [expr {[dict exists $members $key] ? [dict get $members $key] : {}}]
    if {[llength $chain_list] == 1} {
        set parts [list $insts]
    } else {
        # Two columns by x, then rows by y within each column
        set rows  [expr {[llength $chain_list] / 2}]
        set parts {}
        foreach column [split_along $insts 0 2] {
            lappend parts {*}[split_along $column 1 $rows]
        }
    }
    foreach chain $chain_list part $parts {
        lassign $key domain clock
        dict set chains $chain [list $domain $clock [safe_end [serpentine $part]]]
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc tail_net {chain} {
    set net [[ord::get_db_block] findNet "${::scan_out_port}_tail_$chain"]
    if {$net eq "NULL"} {
        error "chain $chain has no tail net from the scan stage"
    }
    return $net
}

set plan [open [file join $layout_dir scan_chains.tsv] w]
puts $plan "chain\tdomain\tclock\tposition\tflop\tx_um\ty_um"
puts "scan chains"
puts [format "  %-5s %-7s %-9s %6s %10s  %s" chain domain clock flops "wire (um)" last]
set over 0
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry domain clock insts
    if {[llength $insts] == 0} {
        error "chain $chain ($domain, $clock) has no flops"
    }
    set data [port_net "$scan_in_port\[$chain\]"]
    set wire 0
    set previous {}
    set position 0
    foreach inst $insts {
        [$inst findITerm SCD] connect $data
        set data [net_of [$inst findITerm Q] "[$inst getName]__q"]
        lassign [centre $inst] x y
        if {$previous ne {}} {
            set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
        puts $plan [format "%d\t%s\t%s\t%d\t%s\t%.2f\t%.2f" $chain $domain $clock $position [$inst getName] \
                        [dbu_to_um $x] [dbu_to_um $y]]
        incr position
    }
    set tail [tail_net $chain]
    foreach sink [$tail getITerms] {
        $sink disconnect
        $sink connect $data
    }
    odb::dbNet_destroy $tail
    puts [format "  %-5s %-7s %-9s %6d %10.0f  %s" $chain $domain $clock [llength $insts] [dbu_to_um $wire] \
              [[lindex $insts end] getName]]
    if {[llength $insts] > $scan_chain_max} {
        puts "  warning: chain $chain holds [llength $insts] flops, more than $scan_chain_max"
        incr over
    }
}
close $plan
if {$over > 0} {
    puts "warning: $over chains exceed $scan_chain_max flops"
}
