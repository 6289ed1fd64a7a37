# Scan flops in place of the plain ones
# The kit's scan flops have two pins more than their plain twins, which the
# database refuses to swap in place, so each flop is built anew under its own name.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan enable from its pad
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$scan_enable eq "NULL"} {
    utl::error FLW 22 "scan: scan_en reaches no pad"
}

set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

foreach old $plain {
    set name [$old getName]
    set master [$db findMaster [dict get $twins [[$old getMaster] getName]]]
    set new [odb::dbInst_create $block $master "${name}_scan"]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$new findITerm [[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} {
            utl::error FLW 20 "scan: [$master getName] has no pin [[$iterm getMTerm] getName] for $name"
        }
        $pin connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $old
    $new rename $name
}
utl::info FLW 21 "scan: [llength $plain] flops replaced"

# Constraints on the new flops
# Exceptions do not follow an instance that is built anew, so the project's
# constraints are read again before the floorplan writes its own copy.
read_sdc $::env(FLOW_SDC)
