# Queries and edits of the routed netlist for the ECO's logic change

# Registers by RTL name
# A register's instance carries its RTL name with the brackets escaped and a
# suffix from synthesis (pending\[3\]$_DFFE_PN0P_), so registers are looked up
# by the instance name up to the dollar, without the escapes.
proc register_name {inst} {
    set full [string map {\\ {}} [$inst getName]]
    string range $full 0 [string first "\$" $full]-1
}

proc register {name} {
    if {![info exists ::register_index]} {
        set ::register_index {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[is_register $inst]} {
                dict set ::register_index [register_name $inst] $inst
            }
        }
    }
    if {![dict exists $::register_index $name]} {
        utl::error ECO 1 "no register $name in the layout"
    }
    dict get $::register_index $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error ECO 2 "[$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Registers that a net depends on, through at most depth gates
proc cone_registers {net depth} {
    set found {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return $found
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [list [register_name $inst]]
    }
    if {$depth == 0} {
        return [list ?]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    lsort -unique $found
}

# Nets in the fan-in of a pin, at most depth gates back
proc fanin_nets {iterm depth} {
    set net [$iterm getNet]
    set nets [list $net]
    set driver [driver_of $net]
    if {$depth == 0 || $driver eq "NULL" || [is_register [$driver getInst]]} {
        return $nets
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets {*}[fanin_nets $input [expr {$depth - 1}]]
        }
    }
    lsort -unique $nets
}

# The net that carries a function of exactly the given registers into the
# given pins. Of several such nets (buffered or inverted copies) the one that
# reaches the most of the pins is taken.
proc net_between {sources pins depth} {
    set sources [lsort -unique $sources]
    set reach {}
    foreach pin $pins {
        foreach net [fanin_nets $pin $depth] {
            dict incr reach $net
        }
    }
    set best NULL
    set best_reach 0
    dict for {net count} $reach {
        if {$count > $best_reach && [cone_registers $net 6] eq $sources} {
            set best $net
            set best_reach $count
        }
    }
    if {$best eq "NULL"} {
        utl::error ECO 3 "no net carries a function of $sources alone into the given pins"
    }
    utl::info ECO 4 "[$best getName] carries $sources into $best_reach of [llength $pins] pins"
    return $best
}

# New cells and nets
# Every new instance and net is named with the prefix eco_, by which the stage
# finds them later.
proc eco_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error ECO 5 "no cell $master in the libraries"
    }
    odb::dbInst_create [ord::get_db_block] $cell eco_$name
}

# Nets take a name of their own, since a Verilog reader refuses a wire and a cell
# of one name
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] eco_net_$name
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Every load of one net moves to another
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# A new register takes its clock, reset and scan enable from the reference
# register's trees, at the nearest leaf, once it is placed.
proc eco_register {master name reference} {
    set flop [eco_cell $master $name]
    dict set ::eco_registers [$flop getName] $reference
    return $flop
}

# Registers and ports that a pin reaches, at most depth gates on
proc fanout_ends {iterm depth} {
    set inst [$iterm getInst]
    if {[is_register $inst] || ![[$inst getMaster] isCoreAutoPlaceable]} {
        return [list [register_name $inst]/[[$iterm getMTerm] getName]]
    }
    set ends {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        if {$depth == 0} {
            return [list ?]
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend ends {*}[fanout_ends $load [expr {$depth - 1}]]
            }
        }
        if {[[$output getNet] getBTerms] ne {}} {
            lappend ends port
        }
    }
    lsort -unique $ends
}

# Value of a net for given values of the registers it depends on
# Only the simple gates that such cones are made of are known, and any other
# cell stops the script.
proc evaluate {net values} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [dict get $values [register_name $inst]]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_([a-z0-9]+?)_\d+$} $master -> kind]} {
        utl::error ECO 6 "cannot evaluate $master"
    }
    set in {}
    foreach pin {A B C D A1 A2 B1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            dict set in $pin [evaluate [$iterm getNet] $values]
        }
    }
    switch $kind {
        buf - clkbuf { dict get $in A }
        inv - clkinv { expr {![dict get $in A]} }
        and2 { expr {[dict get $in A] && [dict get $in B]} }
        or2 { expr {[dict get $in A] || [dict get $in B]} }
        nand2 { expr {!([dict get $in A] && [dict get $in B])} }
        nor2 { expr {!([dict get $in A] || [dict get $in B])} }
        or3 { expr {[dict get $in A] || [dict get $in B] || [dict get $in C]} }
        nor3 { expr {!([dict get $in A] || [dict get $in B] || [dict get $in C])} }
        a21oi { expr {!(([dict get $in A1] && [dict get $in A2]) || [dict get $in B1])} }
        default { utl::error ECO 7 "cannot evaluate $master" }
    }
}

# Every combination of the given registers, as dicts of name and value
proc combinations {registers} {
    set result [list {}]
    foreach register $registers {
        set next {}
        foreach values $result {
            lappend next [dict replace $values $register 0] [dict replace $values $register 1]
        }
        set result $next
    }
    return $result
}

# A net must give the expression's value for every combination of the
# registers that the expression names by the short names of bindings
proc expect_function {net bindings expression} {
    set check {{bindings values expression} {
        dict for {short register} $bindings {
            set $short [dict get $values $register]
        }
        expr $expression
    }}
    set all [combinations [dict values $bindings]]
    foreach values $all {
        set given [evaluate $net $values]
        set wanted [apply $check $bindings $values $expression]
        if {$given != $wanted} {
            utl::error ECO 8 "[$net getName] gives $given where $expression gives $wanted for $values"
        }
    }
    utl::info ECO 9 "[$net getName] is $expression in all [llength $all] cases"
}
