# The process monitor's square at the northeast corner of the core

# A fifth of the core edge on a side. Its west edge moves out to the next site
# boundary, since a fifth of the edge lies off the manufacturing grid and the
# rails and the ring's notch end on it. Its south edge sits 0.6 um above a row
# boundary, so the rail on that boundary keeps its spacing outside the square.
proc monitor_square {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row [$site getHeight]
    set column [$site getWidth]
    set edge [expr {[$core dx] / 5}]
    set x0 [expr {[$core xMin] + ([$core dx] - $edge) / $column * $column}]
    set y0 [expr {[$core yMax] - $edge}]
    set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row * $row + [$block getDefUnits] * 6 / 10}]
    list $x0 $y0 [$core xMax] [$core yMax]
}
