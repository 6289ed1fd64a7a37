# Picture of the layout around the ECO's new cells

set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
foreach macro {64x64 256x64 256x32} {
    read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# One picture round each new cell
# The cells of a change can lie far apart, so each gets a square of its own,
# named after it, in the folder of LAYOUT_PICTURES.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set margin $::env(PICTURE_MARGIN)
set count 0
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    save_image -area [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]] \
        -resolution $::env(PICTURE_RESOLUTION) $::env(LAYOUT_PICTURES)/[$inst getName].png
    incr count
}
if {$count == 0} {
    error "no eco_ cell in $::env(LAYOUT_DEF)"
}
