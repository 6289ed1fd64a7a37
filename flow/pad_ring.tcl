# Pad ring of the chip

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

# Pad order on each side
# West and east run from south to north, south and north from west to east.
set sides {
    IO_WEST {
        u_pad_vdd_w0 u_pad_vss_w0
        adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]
        adc_clk
        adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11]
        u_pad_iovdd_w0 u_pad_iovss_w0
    }
    IO_SOUTH {
        rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2]
        u_pad_vdd_s0 u_pad_vss_s0
        clk_core
        u_pad_iovdd_s0 u_pad_iovss_s0
        bist_start bist_done bist_fail scan_out[0] scan_out[1] scan_out[2]
        host_clk
    }
    IO_EAST {
        u_pad_vdd_e0 u_pad_vss_e0
        host_tx_ready host_tx_valid host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
        host_rx_ready host_rx_valid host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3]
    }
    IO_NORTH {
        u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n1 u_pad_vss_n1
    }
}

# Pads facing the monitor square
# The stretch of the east and north rows beyond the square's edges takes only the
# east side's IO supply pair, so the monitor's own pads can go there.
set corner_pads {IO_EAST {u_pad_iovdd_e0 u_pad_iovss_e0}}

# A signal pad is the instance whose pad pin is on the port's net
proc pad_of {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $name
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 1 "pad ring: no pad or port $name"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    utl::error FLW 2 "pad ring: port $name reaches no pad"
}

# Rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad pitch
# The pads of a stretch are spread evenly, so every pair of neighbours gets an I/O
# filler between them and no supply pad abuts another pad.
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end [expr {[$die dx] / double($dbu) - $row_start}]
set monitor_edge [expr {[$core dx] / double($dbu) / 5.0}]
set monitor_start [expr {[$core yMax] / double($dbu) - $monitor_edge}]

proc spread {row names low high} {
    set count [llength $names]
    set pitch [expr {($high - $low) / double($count)}]
    set index 0
    foreach name $names {
        set centre [expr {$low + ($index + 0.5) * $pitch}]
        place_pad -row $row -location [expr {round($centre - $::env(IO_WIDTH) / 2.0)}] [pad_of $name]
        incr index
    }
}

foreach {row names} $sides {
    set high $row_end
    if {$row in {IO_EAST IO_NORTH}} {
        set high $monitor_start
    }
    spread $row $names $row_start $high
}
foreach {row names} $corner_pads {
    spread $row $names $monitor_start $row_end
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# Signal ports on Metal5
# The bond pads carry their pin on every layer from Metal2 to TopMetal2, and the
# ports come out on the top one. Signal nets stay on Metal5 and below, ports
# included, so each signal port takes the same square on Metal5.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set squares {}
        foreach box [$bpin getBoxes] {
            lappend squares [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach square $squares {
            odb::dbBox_create $moved $metal5 {*}$square
        }
        $moved setPlacementStatus FIRM
    }
}
remove_io_rows
