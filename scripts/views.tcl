# Hand-off views of the final layout, one corner or one mode a session

set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set out $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set top edgerton_rx

# Each written file says on its first line which command made it
proc stamp {path comment} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    puts -nonewline $handle "$comment\n$text"
    close $handle
}

# Libraries of the corner
# The SRAMs come at -55 C, where the cells and pads are at -40 C.
set libraries {
    slow_1p08V_125C {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C memories slow_1p08V_125C}
    typ_1p20V_25C {cells typ_1p20V_25C pads typ_1p2V_3p3V_25C memories typ_1p20V_25C}
    fast_1p32V_m40C {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C memories fast_1p32V_m55C}
}
set names [dict get $libraries $corner]
read_liberty $kit/lib/sg13g2_stdcell_[dict get $names cells].lib
read_liberty $io/sg13g2_io_[dict get $names pads].lib
foreach macro {64x64 256x64 256x32} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_[dict get $names memories].lib
}

# Final database
read_db $::env(LAYOUT_ODB)

# Layout views
# The abstract blocks each layer in use over the whole die, since nothing is
# routed across a finished chip, and keeps the outline and the pad pins exact.
if {$::env(VIEW_STEP) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    stamp $out/$top.lef "# Written by make views: write_abstract_lef -bloat_occupied_layers on the final database (scripts/views.tcl)"
    write_verilog $out/$top.v
    write_verilog -include_pwr_gnd $out/${top}_power.v
    exit
}

# Constraints of a mode
# Each mode is read on the final database and written again with every
# collection expanded, so that integration reads the names of the routed netlist.
if {$::env(VIEW_STEP) eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/${top}_$mode.sdc
    stamp $out/${top}_$mode.sdc "# Written by make views: write_sdc after read_sdc constraints/$mode.sdc on the final database at $corner (scripts/views.tcl)"
    exit
}

# Parasitics
# The kit's rules hold one RC model, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# Timing model
# The functional constraints are read without their set_driving_cell lines,
# because the model would otherwise count the board's buffer into every arc,
# clock ports included, and the integrator adds its own drive.
set handle [open constraints/func.sdc r]
set constraints {}
foreach line [split [read $handle] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        append constraints "$line\n"
    }
}
close $handle
set model_sdc $work/func_model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
stamp $out/${top}_$corner.lib "/* Written by make views: write_timing_model at $corner in the functional mode, from constraints/func.sdc without set_driving_cell (scripts/views.tcl) */"
