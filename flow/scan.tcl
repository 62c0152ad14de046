# ============================================================================
# scan.tcl    Swap of the flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set db     [ord::get_db]
set block  [ord::get_db_block]

set scan_enable [scan_enable_net]

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------
proc is_exempt {name} {
    foreach pattern $::scan_exempt_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set plain_flops {}
set exempt      {}
foreach inst [$block getInsts] {
    if {![dict exists $scan_twins [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[is_exempt $name]} {
        lappend exempt "$name ([domain_of $inst], [clock_root [$inst findITerm CLK]])"
        continue
    }
    lappend plain_flops $inst
}

# Each exemption names exactly one flop, so a renamed register shows here
if {[llength $exempt] != [llength $scan_exempt_flops]} {
    error "scan exemptions matched [llength $exempt] flops for [llength $scan_exempt_flops] patterns: $exempt"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin takes the old instance's name, module, group and place. Its scan
# data pin stays open until the chains are stitched after global placement.
set swapped [dict create]
foreach inst $plain_flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set twin   [odb::dbInst_create $block $master ${name}__scan 0 [$inst getModule]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict incr swapped [$master getName]
}

puts "scan swap"
dict for {master count} $swapped {
    puts [format "  %-20s %6d" $master $count]
}
puts "  left without scan: [llength $exempt]"
foreach entry $exempt {
    puts "    $entry"
}

set unswapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfr|dll|dlh)} $master] && ![is_exempt [$inst getName]]} {
        lappend unswapped "[$inst getName] ($master)"
    }
}
if {[llength $unswapped] > 0} {
    error "sequential cells without a scan twin: [lrange $unswapped 0 9]"
}

# ----------------------------------------------------------------------------
# Chain tails
# ----------------------------------------------------------------------------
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

proc is_tie_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match *tie* [$master getName]]} {
            return 1
        }
        if {![string match *buf* [$master getName]]} {
            return 0
        }
        set net [[$driver getInst] findITerm A]
        set net [$net getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Each scan output is tied low in the netlist behind its scan_mode gate,
# and for chains 1 to 7 also behind an isolation clamp. The tied input
# takes the end of the chain.
proc tied_input {inst depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[is_tie_net [$iterm getNet]]} {
            return $iterm
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$depth > 0 && $driver ne "NULL" && [string match sg13g2_and2_* [[[$driver getInst] getMaster] getName]]} {
            set found [tied_input [$driver getInst] [expr {$depth - 1}]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

proc scan_out_input {port} {
    set driver [[port_net $port] getFirstOutput]
    if {$driver eq "NULL"} {
        error "port $port has no driver"
    }
    set sink [tied_input [$driver getInst] 2]
    if {$sink eq "NULL"} {
        error "port $port is not tied low behind [[$driver getInst] getName]"
    }
    return $sink
}

# Removes buffers and ties left without a load behind a detached net
proc sweep_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

# The tie is cut before placement, whose buffering would otherwise bury it.
# Each tail net stays undriven until the stitch step joins its chain to it.
foreach chain [list $scan_aon_chain $scan_sample_chain {*}$scan_core_chains] {
    set sink [scan_out_input "$scan_out_port\[$chain\]"]
    set tie  [$sink getNet]
    $sink disconnect
    $sink connect [odb::dbNet_create $block "${scan_out_port}_tail_$chain"]
    sweep_dead $tie
    puts "  chain $chain ends at [[$sink getInst] getName]/[[$sink getMTerm] getName]"
}

source_hook scan
save_stage scan
