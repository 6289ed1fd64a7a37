# Placement, trees, scan and routing of the ECO's cells

# Every net with its pins, and every cell with its master and place, so that
# the nets and cells that an edit or a repair touched can be found afterwards
proc connections {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set result $net [lsort $pins]
    }
    return $result
}

proc cell_masters {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result $inst [[$inst getMaster] getName]
    }
    return $result
}

proc touched_nets {before after} {
    set touched {}
    dict for {net pins} $after {
        if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
            lappend touched $net
        }
    }
    return $touched
}

# Cells that are new or have another master since the snapshot
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Cells and nets that a repair added take the prefix of the ECO, so that every
# new object is found by one pattern
proc name_as_eco {cells_before nets_before} {
    foreach cell [changed_cells $cells_before] {
        if {![dict exists $cells_before $cell] && ![string match eco_* [$cell getName]]} {
            $cell rename eco_[$cell getName]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $nets_before $net] && ![string match eco_* [$net getName]]} {
            $net rename eco_[$net getName]
        }
    }
}

# First places
# A new cell starts at the mean place of the cells it shares a net with, counted
# again once its new neighbours have places, and a new register without other
# neighbours at its reference register.
proc place_near_neighbours {cells} {
    set placed {}
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach cell $cells {
            set xs {}
            set ys {}
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $cell} {
                        continue
                    }
                    if {[$neighbour getPlacementStatus] ne "NONE" || $neighbour in $placed} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {$xs eq {} && [dict exists $::eco_registers [$cell getName]]} {
                lassign [[dict get $::eco_registers [$cell getName]] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            if {$xs eq {}} {
                continue
            }
            $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $cell setPlacementStatus PLACED
            lappend placed $cell
        }
    }
    foreach cell $cells {
        if {$cell ni $placed} {
            utl::error ECO 20 "[$cell getName] shares no net with a placed cell"
        }
    }
}

# Legal places for the given cells alone
# Every other placed cell is LOCKED while the placer runs and PLACED again
# afterwards, so only the given cells move.
proc place_with_others_locked {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach cell $cells {
        utl::info ECO 21 "[$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
    }
}

# Trees of clock, reset and scan enable
# The root of a net is found back through buffers and inverters, with the
# number of inversions, and stops at a clock gate, so that two leaves with the
# same root carry the same clock, gated alike.
proc tree_root {net} {
    if {[dict exists $::tree_roots $net]} {
        return [dict get $::tree_roots $net]
    }
    set driver [driver_of $net]
    set root [list $net 0]
    if {$driver ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|clkbuf)_\d+$} $master]} {
            set root [tree_root [[[$driver getInst] findITerm A] getNet]]
        } elseif {[regexp {^sg13g2_(inv|clkinv)_\d+$} $master]} {
            lassign [tree_root [[[$driver getInst] findITerm A] getNet]] top inverted
            set root [list $top [expr {!$inverted}]]
        }
    }
    dict set ::tree_roots $net $root
    return $root
}
set ::tree_roots {}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance_to_net {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The nearest net of the same tree as the reference register's pin, with room
# for one more load under the constraints' fanout limit
proc nearest_leaf {reference pin x y} {
    set root [tree_root [pin_net $reference $pin]]
    set best NULL
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst] || [string match eco_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [tree_root $net] ne $root || [load_count $net] >= $::fanout_limit} {
            continue
        }
        set distance [distance_to_net $net $x $y]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error ECO 22 "no net of the tree at [$reference getName]/$pin has room for a load"
    }
    return $best
}
set ::fanout_limit 8

# Scan domain of a register: its clock pad's net and edge, as the chains are stitched
proc scan_domain {flop} {
    set net [pin_net $flop CLK]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(inv|clkinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(buf|clkbuf)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    list [$net getName] $inverted
}

# The register whose scan input follows a register's output, through the
# buffers and delay cells that hold repair may have put between them
proc scan_successor {flop} {
    set nets [list [pin_net $flop Q]]
    for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return $iterm
                }
                if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate\w*|dlyb\w*|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                    lappend next [pin_net $inst X]
                }
            }
        }
        set nets $next
    }
    return NULL
}

# Clock, reset, scan enable and chain of a new register
# The register goes into its domain's chain behind the nearest register of that
# domain that is no synchronizer's first stage, whose follower must stay next to it.
proc hook_register {flop reference} {
    lassign [$flop getLocation] x y
    foreach pin {CLK RESET_B SCE} {
        set net [nearest_leaf $reference $pin $x $y]
        attach $flop $pin $net
        utl::info ECO 23 "[$flop getName]/$pin on [$net getName]"
    }

    set domain [scan_domain $reference]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst] && $inst ne $flop && ![string match *.stage1* [$inst getName]]} {
            lassign [$inst getLocation] px py
            lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $inst]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        if {[scan_domain $previous] ne $domain} {
            continue
        }
        set follower [scan_successor $previous]
        if {$follower eq "NULL" || ![is_register [$follower getInst]] || [scan_domain [$follower getInst]] ne $domain} {
            continue
        }
        set link [$follower getNet]
        attach $flop SCD $link
        $follower disconnect
        $follower connect [pin_net $flop Q]
        utl::info ECO 24 "[$flop getName] in the chain between [$previous getName] and [[$follower getInst] getName]"
        return
    }
    utl::error ECO 25 "no place in a scan chain for [$flop getName]"
}

# Routing of the touched nets
# Their wires go, and the incremental global route and the detailed route give
# them new ones. The edits must have begun with global_route -start_incremental.
proc reroute {nets report} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    utl::info ECO 30 "[llength $nets] nets routed again"
}

# Timing of the changed paths
# These are the paths through any pin of a touched net, in every scene.
proc changed_pins {nets} {
    set pins {}
    foreach net $nets {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets [$net getName]]]
    }
    return $pins
}

proc failing_ends {nets} {
    set ends {}
    set pins [changed_pins $nets]
    foreach delay {max min} margin [list $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] {
        foreach path [find_timing_paths -through $pins -path_delay $delay -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            dict set ends [get_full_name $pin] $pin
        }
    }
    return $ends
}

proc report_changed_paths {nets file} {
    set pins [changed_pins $nets]
    set channel [open $file w]
    puts $channel "Paths through the [llength $nets] touched nets"
    close $channel
    foreach scene $::scenes {
        foreach delay {max min} {
            set channel [open $file a]
            puts $channel "\n$scene $delay"
            close $channel
            report_checks -through $pins -path_delay $delay -scenes $scene -format end \
                -group_path_count 20 -endpoint_path_count 1 >> $file
        }
    }
    report_checks -through $pins -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
    report_checks -through $pins -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
}

proc write_touched {nets file} {
    set channel [open $file w]
    foreach net [lsort -unique $nets] {
        puts $channel [$net getName]
    }
    close $channel
}

# Setup at the slow corner and hold at the fast one, in every mode
proc report_timing_summary {file} {
    set channel [open $file w]
    close $channel
    foreach {scene delay} {slow max fast min shift_slow max shift_fast min bist_slow max bist_fast min} {
        set channel [open $file a]
        puts $channel "\n$scene $delay"
        close $channel
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 5 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Extraction for the timer, which sees the wires only through a SPEF file
proc extract {file} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $file
    read_spef $file
}

# Repair of the failing changed paths
# Every cell and net off those paths is dont_touch while the repair runs, so
# only the changed paths are sized and buffered, and set free again afterwards.
# Cells alone are not enough: hold repair then still buffers every other
# endpoint under the margin. Names are compared without the escapes, which
# the timer leaves out.
proc repair_changed_paths {ends} {
    set cells {}
    set nets {}
    dict for {name end} $ends {
        foreach delay {max min} {
            foreach path [find_timing_paths -to $end -path_delay $delay -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    foreach cell [get_cells -quiet -of_objects $pin] {
                        dict set cells [get_full_name $cell] 1
                    }
                    foreach net [get_nets -quiet -of_objects $pin] {
                        dict set nets [get_full_name $net] 1
                    }
                }
            }
        }
    }
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells [string map {\\ {}} [$inst getName]]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $nets [string map {\\ {}} [$net getName]]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    utl::info ECO 40 "repair on [dict size $cells] cells and [dict size $nets] nets of the failing paths"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
