# Synthesis of the chip with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {64x64 256x64 256x32} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef

# Cells kept for layout
# Scan flops are swapped in after the floorplan, and the pads and clock gates are
# only ever instantiated by hand.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Cell counts by unit
# A second run keeps the modules, with logic still optimised across their
# borders, only to name each cell after its unit. The layout takes the flat
# run, whose register names the constraints match in every tool.
set count_units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$count_units} {
    set_keep_hierarchy -all -across
}

# Registers keep their names, so the netlist can be proved register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

if {$count_units} {
    write_netlist -flat -paths $out/$top.units.v
} else {
    write_netlist -flat $out/$top.v
    report_cell_usage > $out/cell_usage.txt
    report_design_area > $out/area.txt
    report_checks -path_count 20 > $out/timing.txt
    report_wns > $out/wns.txt
}
