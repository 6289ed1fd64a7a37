# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 3
set strip [expr {50 * [$block getDefUnits]}]

# Core-side net of a pad by the port it serves
proc pad_net {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 40 "scan: the pad of $port has nothing on $pin"
            }
            return $net
        }
    }
    utl::error FLW 41 "scan: no pad on $port"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domains
# A flop's clock is followed back through buffers, inverters and clock gates to
# a clock pad. The domain is that pad's port and whether the path inverts.
set roots {}
foreach port {clk_core adc_clk host_clk} {
    dict set roots [[pad_net $port p2c] getName] $port
}
proc domain_of {flop} {
    upvar roots roots
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {![dict exists $roots [$net getName]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            utl::error FLW 42 "scan: the clock of [$flop getName] comes from no clock pad"
        }
        set cell [[$driver getInst] getMaster]
        switch -glob [$cell getName] {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[[$driver getInst] findITerm A] getNet]
            }
            sg13g2_buf_* {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            sg13g2_*lgcp_* {
                set net [[[$driver getInst] findITerm CLK] getNet]
            }
            default {
                utl::error FLW 43 "scan: the clock of [$flop getName] passes [$cell getName]"
            }
        }
    }
    list [dict get $roots [$net getName]] [expr {$inverted ? "fall" : "rise"}]
}

# Flops by domain
set segments {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend segments [domain_of $inst] $inst
}

# Order in a strip
# Flops are taken in strips 50 um high from south to north, east-bound and
# west-bound in turn, so neighbours in a chain are neighbours on the die.
proc by_location {flops} {
    upvar strip strip
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Synchronizers
# A first stage is followed by the flop it feeds, wherever that flop lies in the
# strips, so its output reaches that flop alone and no chain or segment ends on
# it.
proc keep_pairs {flops} {
    set position {}
    foreach flop $flops {
        dict set position [$flop getName] 1
    }
    set follower {}
    foreach flop $flops {
        if {![string match *.stage1* [$flop getName]]} {
            continue
        }
        foreach load [[[$flop findITerm Q] getNet] getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $position [$next getName]]} {
                dict set follower [$flop getName] $next
            }
        }
    }
    set followers [dict values $follower]
    set ordered {}
    foreach flop $flops {
        if {$flop in $followers} {
            continue
        }
        lappend ordered $flop
        while {[dict exists $follower [$flop getName]]} {
            set flop [dict get $follower [$flop getName]]
            lappend ordered $flop
        }
    }
    return $ordered
}

# Segment order
# Every chain starts in the core domain. The ADC segment comes last, and its
# falling-edge flops lead it, so the shift from them into its rising-edge flops
# needs no latch. Each other change of clock gets a lockup latch.
set order {{clk_core rise} {host_clk rise} {adc_clk fall} {adc_clk rise}}
dict for {domain flops} $segments {
    if {$domain ni $order} {
        utl::error FLW 44 "scan: no place in the chains for flops of $domain"
    }
}
set stream {}
foreach domain $order {
    if {[dict exists $segments $domain]} {
        foreach flop [keep_pairs [by_location [dict get $segments $domain]]] {
            lappend stream [list $domain $flop]
        }
    }
}

# Chains of equal length
# A cut that would end a chain on a synchronizer's first stage moves on by one.
set total [llength $stream]
set chains {}
set first 0
for {set index 1} {$index <= $chain_count} {incr index} {
    set cut [expr {$index * $total / $chain_count}]
    while {$cut < $total && [string match *.stage1* [[lindex $stream $cut-1 1] getName]]} {
        incr cut
    }
    lappend chains [lrange $stream $first $cut-1]
    set first $cut
}

# Wiring
set test_mode [pad_net test_mode p2c]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set latches 0

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set index 0
foreach links $chains {
    set previous [pad_net scan_in\[$index\] p2c]
    set previous_domain {}
    set previous_flop {}
    foreach link $links {
        lassign $link domain flop
        if {$previous_domain ne {} && $previous_domain ne $domain && [lindex $previous_domain 0] ne [lindex $domain 0]} {
            set name "scan_lockup_${index}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            place_beside $latch $previous_flop
            place_beside $tie $previous_flop
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            set previous [output_net $latch Q]
            incr latches
        }
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
        set previous_domain $domain
        set previous_flop $flop
    }

    # Tail through a gate that holds scan_out low outside test mode
    set scan_out [pad_net scan_out\[$index\] c2p]
    set driver [driver_of $scan_out]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        if {[string match sg13g2_tie* [[$old getMaster] getName]]} {
            odb::dbInst_destroy $old
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    place_beside $gate $previous_flop
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $scan_out
    utl::info FLW 45 "scan: chain $index has [llength $links] flops"
    incr index
}
utl::info FLW 46 "scan: $latches lockup latches"
