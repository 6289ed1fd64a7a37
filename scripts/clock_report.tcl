# Clock latency at every sink of each clock, one corner a session

set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)

# Views of the corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
foreach macro {64x64 256x64 256x32} {
    read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# Parasitics
# Without a SPEF the routed wires are extracted here with the kit's rules. The
# timer sees an extraction only once it is written out and read back.
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_RULES)
    write_spef $::env(CLOCK_EXTRACTED)
    read_spef $::env(CLOCK_EXTRACTED)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Found *" $line]} {
        dict set unannotated $line 1
    }
}

# Constraints
# The derates come off, so that each sink has one latency, that of the tree itself.
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Latency at the sinks
# Register and macro clock pins count as sinks. The latency is that of the
# clock's rising edge, which reaches a pin behind an inverter (a falling-edge
# register) as its falling arrival, so the earlier of the two arrivals is taken.
# A sink that the clock does not reach has no arrival, and is printed so that
# the report fails on it.
foreach name $::env(CLOCK_NAMES) {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        puts "CLOCK $corner $name missing"
        continue
    }
    set sinks [all_registers -clock $name -clock_pins]
    set nets {}
    foreach net [get_nets -quiet -of_objects $sinks] {
        dict set nets [get_full_name $net] $net
    }
    set bare 0
    dict for {net_name net} $nets {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                incr bare
                puts "BARE $corner $name $net_name"
            }
        }
    }
    set count 0
    set total 0.0
    set least ""
    set most ""
    set unreached 0
    foreach pin $sinks {
        set arrival ""
        foreach edge {rise fall} {
            set time [get_property $pin arrival_max_$edge]
            if {[string is double -strict $time] && abs($time) < 1e6 && ($arrival eq "" || $time < $arrival)} {
                set arrival $time
            }
        }
        if {$arrival eq ""} {
            incr unreached
            puts "UNREACHED $corner $name [get_full_name $pin]"
            continue
        }
        incr count
        set total [expr {$total + $arrival}]
        if {$least eq "" || $arrival < $least} { set least $arrival; set first [get_full_name $pin] }
        if {$most eq "" || $arrival > $most} { set most $arrival; set last [get_full_name $pin] }
    }
    if {$count == 0} {
        puts "CLOCK $corner $name sinks 0 unreached $unreached bare $bare"
        continue
    }
    set mean [expr {$total / $count}]
    puts [format "CLOCK %s %s sinks %d unreached %d bare %d min %.4f mean %.4f max %.4f skew %.4f" \
        $corner $name $count $unreached $bare $least $mean $most [expr {$most - $least}]]
    puts "EARLIEST $corner $name $first"
    puts "LATEST $corner $name $last"
}
puts "CORNER DONE $corner"
