# Ring notch round the monitor square and the stubs from the core supply pads

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
source [file join [file dirname [info script]] monitor.tcl]
lassign [monitor_square] monitor_x monitor_y
set notch [expr {round(31.0 * $dbu)}]

# Blockages of the grid build
# Only the monitor square stays blocked on the TopMetal layers, as the keep-out
# left it, with its margin of 2 um.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in {TopMetal1 TopMetal2}} {
        odb::dbObstruction_destroy $obstruction
    }
}
set margin [expr {2 * $dbu}]
foreach layer [list $top1 $top2] {
    odb::dbObstruction_create $block $layer [expr {$monitor_x - $margin}] [expr {$monitor_y - $margin}] [$core xMax] [$core yMax]
}

# Ring pieces and vias beyond the notch
proc beyond_notch {box} {
    upvar core core monitor_x monitor_x monitor_y monitor_y notch notch
    set north [expr {[$box yMin] >= [$core yMax] && [$box xMax] > $monitor_x - $notch}]
    set east [expr {[$box xMin] >= [$core xMax] && [$box yMax] > $monitor_y - $notch}]
    expr {$north || $east}
}

# Ring ends
# The piece of each ring side that reaches furthest towards the corner is cut back
# to where the notch turns in.
set ring_ends {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getWireShapeType] ne "RING"} {
                continue
            }
            if {[$box isVia]} {
                if {[beyond_notch $box]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && [$box yMin] >= [$core yMax]} {
                set side north
                set reach [$box xMax]
            } elseif {$layer eq "TopMetal1" && [$box xMin] >= [$core xMax]} {
                set side east
                set reach [$box yMax]
            } else {
                continue
            }
            if {![dict exists $ring_ends $name $side] || $reach > [lindex [dict get $ring_ends $name $side] 0]} {
                dict set ring_ends $name $side [list $reach $box]
            }
        }
    }
}

# Rail ends east of the square
# The Metal1 rails of the rows beside the square stop at it, which leaves their
# short ends between the core edge and the old ring corner without a feed.
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMin] >= [$core xMax] - $dbu && [$box yMin] >= $monitor_y - $notch && [$box yMax] <= [$core yMax] + $notch} {
                if {[$box isVia] || [[$box getTechLayer] getName] eq "Metal1"} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
}

# Notch
# Each ring turns in at the offset it keeps from the core edge, so the two
# rings never cross on one layer.
set added {}
foreach name {VDD VSS} {
    set north [lindex [dict get $ring_ends $name north] 1]
    set wire [$north getSWire]
    set x0 [$north xMin]
    set y0 [$north yMin]
    set y1 [$north yMax]
    set half [expr {($y1 - $y0) / 2}]
    set offset [expr {($y0 + $y1) / 2 - [$core yMax]}]
    set column [expr {$monitor_x - $offset}]
    set row [expr {$monitor_y - $offset}]
    odb::dbSBox_destroy $north
    lappend added [odb::dbSBox_create $wire $top2 $x0 $y0 [expr {$column + $half}] $y1 RING]
    lappend added [odb::dbSBox_create $wire $top1 [expr {$column - $half}] [expr {$row - $half}] [expr {$column + $half}] $y1 RING]

    set east [lindex [dict get $ring_ends $name east] 1]
    set wire [$east getSWire]
    set x0 [$east xMin]
    set x1 [$east xMax]
    set y0 [$east yMin]
    odb::dbSBox_destroy $east
    lappend added [odb::dbSBox_create $wire $top2 [expr {$column - $half}] [expr {$row - $half}] $x1 [expr {$row + $half}] RING]
    lappend added [odb::dbSBox_create $wire $top1 $x0 $y0 $x1 [expr {$row + $half}] RING]
}

# Supply pad stubs
# A supply pad joins the pad ring's buses with its vdd bus on TopMetal1 and
# TopMetal2 22 to 40 um in from its core-side edge, and its vss bus on TopMetal1
# 2 to 20 um in. Each stub runs from the inner edge of its own net's ring on the
# layer that crosses the ring sides, and turns to the bus's layer in the gap
# between the outer ring and the pad where it has to.
set ring_gap {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $top2 && [$box yMax] <= [$core yMin]} {
                dict set ring_gap $name [expr {[$core yMin] - [$box yMax]}]
            }
        }
    }
    if {![dict exists $ring_gap $name]} {
        utl::error FLW 32 "power ring: no south side of the $name ring"
    }
}
set ring_outer [expr {round(27.5 * $dbu)}]
set stubs {}

# The stubs are 28 um wide, because the kit wants slits in TopMetal wider than
# 30 um, and 28 um of TopMetal still carries ten times a pad's share of current.
set half_width [expr {round(14.0 * $dbu)}]
set pin_depth [expr {round(3.0 * $dbu)}]
set bus_depth {VDD 38.5 VSS 20.0}
set pad_pins {}

# One rectangle by its depth into the pad (negative towards the core) and by
# its reach either side of the pad's centre line
proc stub_box {wire layer inst depth0 depth1} {
    upvar core core half_width half_width added added
    set pad [$inst getBBox]
    set across0 [expr {([$pad xMin] + [$pad xMax]) / 2 - $half_width}]
    set across1 [expr {([$pad xMin] + [$pad xMax]) / 2 + $half_width}]
    set along0 [expr {([$pad yMin] + [$pad yMax]) / 2 - $half_width}]
    set along1 [expr {([$pad yMin] + [$pad yMax]) / 2 + $half_width}]
    if {[$pad xMax] <= [$core xMin]} {
        set box [odb::dbSBox_create $wire $layer [expr {[$pad xMax] - $depth1}] $along0 [expr {[$pad xMax] - $depth0}] $along1 STRIPE]
    } elseif {[$pad xMin] >= [$core xMax]} {
        set box [odb::dbSBox_create $wire $layer [expr {[$pad xMin] + $depth0}] $along0 [expr {[$pad xMin] + $depth1}] $along1 STRIPE]
    } elseif {[$pad yMax] <= [$core yMin]} {
        set box [odb::dbSBox_create $wire $layer $across0 [expr {[$pad yMax] - $depth1}] $across1 [expr {[$pad yMax] - $depth0}] STRIPE]
    } else {
        set box [odb::dbSBox_create $wire $layer $across0 [expr {[$pad yMin] + $depth0}] $across1 [expr {[$pad yMin] + $depth1}] STRIPE]
    }
    lappend added $box
    return $box
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set name VDD
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set name VSS
    } else {
        continue
    }
    set wire [lindex [[$block findNet $name] getSWires] 0]
    set pad [$inst getBBox]
    set sideways [expr {[$pad xMax] <= [$core xMin] || [$pad xMin] >= [$core xMax]}]
    if {$sideways} {
        set gap [expr {max([$core xMin] - [$pad xMax], [$pad xMin] - [$core xMax])}]
        set crossing $top2
    } else {
        set gap [expr {max([$core yMin] - [$pad yMax], [$pad yMin] - [$core yMax])}]
        set crossing $top1
    }
    set start [expr {[dict get $ring_gap $name] - $gap}]
    set turn [expr {$ring_outer + round(4.5 * $dbu) - $gap}]
    if {$turn > -round(7.0 * $dbu)} {
        utl::error FLW 31 "power ring: no room to turn between the ring and [$inst getName]"
    }
    set bus [expr {round([dict get $bus_depth $name] * $dbu)}]
    set bus_layer [expr {$name eq "VDD" ? $top2 : $top1}]
    if {$bus_layer eq $crossing} {
        set inner [stub_box $wire $crossing $inst $start $bus]
        lappend stubs $inner
    } else {
        lappend stubs [stub_box $wire $crossing $inst $start [expr {-2 * $dbu}]]
        set inner [stub_box $wire $bus_layer $inst $turn $bus]
    }
    lappend pad_pins [list $name $inner $inst]
}

# Room for the stubs
# Where a stub comes within 3 um of its own net's metal beside it, the gap is
# filled. One that comes near the other net's ring on its own layer, at a
# corner of the core, is narrowed to keep 3 um from it. The other net's straps run out to
# its ring across the stub's path, so they are cut back 3 um short of the stub
# and lose their vias there. Each strap is still fed at its far end and by the
# straps that cross it.
set clearance [expr {round(3.0 * $dbu)}]
proc near {a b margin} {
    expr {[$a xMin] - $margin < [$b xMax] && [$b xMin] < [$a xMax] + $margin &&
          [$a yMin] - $margin < [$b yMax] && [$b yMin] < [$a yMax] + $margin}
}
set kept {}
foreach stub $stubs {
    set wire [$stub getSWire]
    set layer [$stub getTechLayer]
    set other [$block findNet [expr {[[$wire getNet] getName] eq "VDD" ? "VSS" : "VDD"}]]
    set x0 [$stub xMin]
    set y0 [$stub yMin]
    set x1 [$stub xMax]
    set y1 [$stub yMax]
    set across_x [expr {[$stub xMax] > [$core xMin] && [$stub xMin] < [$core xMax]}]
    foreach own_wire [[$wire getNet] getSWires] {
        foreach box [$own_wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || ![near $stub $box $clearance] || [near $stub $box 0]} {
                continue
            }
            set along0 [expr {max([$box xMin], $x0)}]
            set along1 [expr {min([$box xMax], $x1)}]
            set beside0 [expr {min([$box yMax], $y1)}]
            set beside1 [expr {max([$box yMin], $y0)}]
            if {$across_x} {
                set along0 [expr {max([$box yMin], $y0)}]
                set along1 [expr {min([$box yMax], $y1)}]
                set beside0 [expr {min([$box xMax], $x1)}]
                set beside1 [expr {max([$box xMin], $x0)}]
            }
            if {$along1 <= $along0} {
                continue
            }
            if {$across_x} {
                odb::dbSBox_create $wire $layer $beside0 $along0 $beside1 $along1 STRIPE
            } else {
                odb::dbSBox_create $wire $layer $along0 $beside0 $along1 $beside1 STRIPE
            }
        }
    }
    foreach other_wire [$other getSWires] {
        foreach box [$other_wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "RING" || ![near $stub $box $clearance]} {
                continue
            }
            if {$across_x} {
                if {[$box xMax] <= ($x0 + $x1) / 2} {
                    set x0 [expr {max($x0, [$box xMax] + $clearance)}]
                } else {
                    set x1 [expr {min($x1, [$box xMin] - $clearance)}]
                }
            } else {
                if {[$box yMax] <= ($y0 + $y1) / 2} {
                    set y0 [expr {max($y0, [$box yMax] + $clearance)}]
                } else {
                    set y1 [expr {min($y1, [$box yMin] - $clearance)}]
                }
            }
        }
    }
    if {$x0 != [$stub xMin] || $y0 != [$stub yMin] || $x1 != [$stub xMax] || $y1 != [$stub yMax]} {
        set narrowed [odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE]
        set added [lsearch -all -inline -not -exact $added $stub]
        lappend added $narrowed
        set pad_pins [lmap entry $pad_pins {lreplace $entry 1 1 [expr {[lindex $entry 1] eq $stub ? $narrowed : [lindex $entry 1]}]}]
        odb::dbSBox_destroy $stub
        set stub $narrowed
    }
    lappend kept $stub
}
foreach stub $kept {
    set layer [$stub getTechLayer]
    set other [$block findNet [expr {[[[$stub getSWire] getNet] getName] eq "VDD" ? "VSS" : "VDD"}]]
    set doomed {}
    set trimmed {}
    foreach other_wire [$other getSWires] {
        foreach box [$other_wire getWires] {
            if {![near $stub $box $clearance]} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
                    lappend doomed $box
                }
                continue
            }
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            if {[$box getWireShapeType] eq "RING"} {
                utl::error FLW 33 "power ring: a stub of [[[$stub getSWire] getNet] getName] crosses the other ring"
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {[$box dx] > [$box dy]} {
                if {[$stub xMax] + $clearance >= $x1} {
                    set x1 [expr {[$stub xMin] - $clearance}]
                } else {
                    set x0 [expr {[$stub xMax] + $clearance}]
                }
            } else {
                if {[$stub yMax] + $clearance >= $y1} {
                    set y1 [expr {[$stub yMin] - $clearance}]
                } else {
                    set y0 [expr {[$stub yMax] + $clearance}]
                }
            }
            lappend trimmed [list $other_wire [$box getWireShapeType] $x0 $y0 $x1 $y1]
            lappend doomed $box
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }
    foreach entry $trimmed {
        lassign $entry other_wire shape x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            odb::dbSBox_create $other_wire $layer $x0 $y0 $x1 $y1 $shape
        }
    }
}

# Vias where the new shapes cross the grid
# Every via is an array of TopVia2 cuts like the ring corners that pdngen drew,
# sized to the crossing.
set corner_via [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$corner_via eq "NULL"} {
    utl::error FLW 30 "power ring: no TopMetal1 to TopMetal2 via at the ring corners"
}
proc via_for {dx dy} {
    upvar corner_via corner_via block block
    set name "notch_via_${dx}_${dy}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set params [$corner_via getViaParams]
    set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set margin_x [expr {2 * max([$params getXBottomEnclosure], [$params getXTopEnclosure]) + [$params getXCutSize]}]
    set margin_y [expr {2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure]) + [$params getYCutSize]}]
    $params setNumCutCols [expr {($dx - $margin_x) / $pitch_x + 1}]
    $params setNumCutRows [expr {($dy - $margin_y) / $pitch_y + 1}]
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$corner_via getViaGenerateRule]
    $via setViaParams $params
    return $via
}

# A new array replaces the vias that it overlaps, unless one of them already
# covers the whole crossing.
proc top_vias_near {net x0 y0 x1 y1} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2" &&
                [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend found $box
            }
        }
    }
    return $found
}
foreach new $added {
    set net [[$new getSWire] getNet]
    set other [expr {[[$new getTechLayer] getName] eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    set crossings {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $other} {
                continue
            }
            if {[$new getTechLayer] eq $top1 && $box in $added} {
                continue
            }
            set x0 [expr {max([$new xMin], [$box xMin])}]
            set y0 [expr {max([$new yMin], [$box yMin])}]
            set x1 [expr {min([$new xMax], [$box xMax])}]
            set y1 [expr {min([$new yMax], [$box yMax])}]
            if {$x1 - $x0 < 2 * $dbu || $y1 - $y0 < 2 * $dbu} {
                continue
            }
            lappend crossings [list $wire $x0 $y0 $x1 $y1]
        }
    }
    foreach crossing $crossings {
        lassign $crossing wire x0 y0 x1 y1
        set old [top_vias_near $net $x0 $y0 $x1 $y1]
        set covered 0
        foreach box $old {
            if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        foreach box $old {
            odb::dbSBox_destroy $box
        }
        set via [via_for [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 20 * 10}] [expr {($y0 + $y1) / 20 * 10}] STRIPE
    }
}

# Supply pins
# The kit's supply pads have no pin at their bond pads, so the pins of VDD and
# VSS sit on the stubs where they overlap the pads' buses.
foreach name {VDD VSS} {
    set port [$block findBTerm $name]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
foreach entry $pad_pins {
    lassign $entry name stub inst
    set pad [$inst getBBox]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    set x0 [expr {max([$stub xMin], [$pad xMin])}]
    set y0 [expr {max([$stub yMin], [$pad yMin])}]
    set x1 [expr {min([$stub xMax], [$pad xMax])}]
    set y1 [expr {min([$stub yMax], [$pad yMax])}]
    odb::dbBox_create $pin [$stub getTechLayer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
}

# Bond pads of the supply pads
# Each abuts its pad's own supply metal, so it joins the pad's net.
foreach inst [$block getInsts] {
    if {[string match IO_BOND_u_pad_vdd_* [$inst getName]]} {
        set net [$block findNet VDD]
    } elseif {[string match IO_BOND_u_pad_vss_* [$inst getName]]} {
        set net [$block findNet VSS]
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        $iterm connect $net
    }
}
