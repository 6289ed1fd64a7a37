# SRAM placement: the west column and the survivor banks beside the decoder

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Each memory by its instance name
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set found 0
    foreach role {hist0 hist1 coef state proj0 proj1 surv0 surv1} {
        if {[regexp -nocase "(^|\[._/\])u_${role}(\[._/\]|$)" $name]} {
            if {[dict exists $memories $role]} {
                utl::error FLW 10 "macro placement: both [dict get $memories $role] and $name look like $role"
            }
            dict set memories $role $name
            set found 1
        }
    }
    if {!$found} {
        utl::error FLW 11 "macro placement: $name has no place in the floorplan"
    }
}
foreach role {hist0 hist1 coef state proj0 proj1 surv0 surv1} {
    if {![dict exists $memories $role]} {
        utl::error FLW 12 "macro placement: no instance for $role"
    }
}

proc height_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getHeight] / double([[ord::get_db_block] getDefUnits])}
}

proc width_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getWidth] / double([[ord::get_db_block] getDefUnits])}
}

# West column
# The three logic bands share the height that the six memories leave, in the
# proportion 250 : 300 : 515 of the MAC, FFT and timing bands.
set column_x [expr {$core_x0 + 40.0}]
set back_gap 3.0
set column_macros 0.0
foreach role {hist0 hist1 coef state proj1 proj0} {
    set column_macros [expr {$column_macros + [height_of [dict get $memories $role]]}]
}
set free [expr {$core_y1 - $core_y0 - $column_macros - 2 * $back_gap}]
set mac_band [expr {$free * 250.0 / 1065.0}]
set fft_band [expr {$free * 300.0 / 1065.0}]

set y $core_y0
place_macro -macro_name [dict get $memories hist0] -location [list $column_x $y] -orientation MX
set y [expr {$y + [height_of [dict get $memories hist0]] + $mac_band}]
place_macro -macro_name [dict get $memories hist1] -location [list $column_x $y] -orientation R0
set y [expr {$y + [height_of [dict get $memories hist1]] + $back_gap}]
place_macro -macro_name [dict get $memories coef] -location [list $column_x $y] -orientation MX
set y [expr {$y + [height_of [dict get $memories coef]] + $fft_band}]
place_macro -macro_name [dict get $memories state] -location [list $column_x $y] -orientation R0
set y [expr {$y + [height_of [dict get $memories state]] + $back_gap}]
place_macro -macro_name [dict get $memories proj1] -location [list $column_x $y] -orientation MX
set y [expr {$core_y1 - [height_of [dict get $memories proj0]]}]
place_macro -macro_name [dict get $memories proj0] -location [list $column_x $y] -orientation R0

# Survivor banks
# SURV0 sits 40 um below the monitor square and SURV1 a decoder band further
# down, both centred in the part of the core east of the column.
set monitor_edge [expr {($core_x1 - $core_x0) / 5.0}]
set east_x0 [expr {$column_x + [width_of [dict get $memories hist0]] + 36.0}]
set surv_width [width_of [dict get $memories surv0]]
set surv_x [expr {($east_x0 + $core_x1 - $surv_width) / 2.0}]
set decoder_band [expr {($core_y1 - $core_y0) * 0.25}]
set surv0_y [expr {$core_y1 - $monitor_edge - 40.0 - [height_of [dict get $memories surv0]]}]
set surv1_y [expr {$surv0_y - $decoder_band - [height_of [dict get $memories surv1]]}]
place_macro -macro_name [dict get $memories surv0] -location [list $surv_x $surv0_y] -orientation R0
place_macro -macro_name [dict get $memories surv1] -location [list $surv_x $surv1_y] -orientation MX

foreach role [dict keys $memories] {
    [$block findInst [dict get $memories $role]] setPlacementStatus FIRM
}
