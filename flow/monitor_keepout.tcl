# Keep-out for the process monitor at the northeast corner of the core

source [file join [file dirname [info script]] monitor.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [monitor_square] x0 y0 x1 y1

# No cells and no metal of ours inside the square
# On the TopMetal layers the blockage reaches 2 um further, because the grid's
# strap ends otherwise stop a fraction of a micron inside the square.
set margin [expr {2 * [$block getDefUnits]}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
foreach layer {TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x1 $y1
}
