# Power grid: TopMetal ring and straps, Metal1 rails, Metal5 straps over the SRAMs

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Room for the ring's notch
# The ring leaves the northeast corner and runs round the monitor square inside
# the core. These TopMetal blockages keep the straps and the ring's corner out of
# its path while the grid is built, and the notch itself is drawn afterwards.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
source [file join [file dirname [info script]] monitor.tcl]
lassign [monitor_square] monitor_x monitor_y
set notch [expr {round(31.0 * $dbu)}]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
odb::dbObstruction_create $block $top1 [expr {$monitor_x - $notch}] [expr {$monitor_y - $notch}] $monitor_x [$die yMax]
odb::dbObstruction_create $block $top1 [$core xMax] [expr {$monitor_y - $notch}] [$die xMax] [$die yMax]
odb::dbObstruction_create $block $top2 [expr {$monitor_x - $notch}] [expr {$monitor_y - $notch}] [$die xMax] $monitor_y
odb::dbObstruction_create $block $top2 [expr {$monitor_x - $notch}] [$core yMax] [$die xMax] [$die yMax]

# Core grid
# The ring is fed by stubs from the ten core supply pads alone, which are drawn
# with the notch, so pdngen makes no pad connections of its own.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# VDD! runs on Metal4 from the pin edge to 38.8 um and VDDARRAY! from 45.5 um to
# the far edge. The offsets put a VDD strap over each group in either orientation
# (18 and 52 um up in R0, 8 and 42 um in MX), and VSS! spans the whole height.
foreach {orient offset} {R0 18.0 MX 8.0} {
    define_pdn_grid -name sram_$orient -macro -cells {RM_IHPSG13_1P_.*} -orient $orient -grid_over_boundary -voltage_domains CORE
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width 2.0 -pitch 34.0 -offset $offset -starts_with POWER
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}
