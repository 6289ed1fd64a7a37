# Functional ECO on the routed 1.0 database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_SCRIPTS)/netlist_edit.tcl
source $::env(ECO_SCRIPTS)/layout_edit.tcl

# Modes
# Shift and BIST get scenes of their own beside the functional slow and fast
# ones. The BIST constraints source the functional file by a path from the
# project's root.
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set project [file dirname [file dirname $::env(ECO_SCRIPTS)]]
foreach mode {shift bist} {
    set work [pwd]
    cd $project
    read_sdc -mode $mode constraints/$mode.sdc
    cd $work
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty [lmap library [get_libs *slow*] {get_name $library}]
    define_scene ${mode}_fast -mode $mode -liberty [lmap library [get_libs *fast*] {get_name $library}]
}
set_mode func
set scenes {slow fast shift_slow shift_fast bist_slow bist_fast}

define_process_corner -ext_model_index 0 X
extract $::env(OBJECTS_DIR)/eco.spef
report_timing_summary $reports/eco_start.rpt

# Logic change
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
set nets_before [connections]
set cells_before [cell_masters]
set ::eco_registers {}
source $::env(ECO_EDIT)
set new_cells [changed_cells $cells_before]
utl::info ECO 10 "[llength $new_cells] new cells"

# Places
place_near_neighbours $new_cells
place_with_others_locked $new_cells

# Clock, reset, scan enable and scan chain of new registers
dict for {name reference} $::eco_registers {
    hook_register [$block findInst $name] $reference
}

# Routing
set touched [touched_nets $nets_before [connections]]
reroute $touched $reports/eco_route_drc.rpt

# Timing of the changed paths
extract $::env(OBJECTS_DIR)/eco.spef
report_changed_paths $touched $reports/eco_changed_paths.rpt
set failing [failing_ends $touched]

# Repair
# Only when a changed path fails. Every cell off the failing paths is kept
# as it is, so the repair sizes and buffers on those paths alone.
if {$failing ne {}} {
    utl::info ECO 11 "[dict size $failing] changed paths fail: [dict keys $failing]"
    global_route -start_incremental
    set nets_before [connections]
    set cells_before [cell_masters]
    repair_changed_paths $failing
    name_as_eco $cells_before $nets_before
    place_with_others_locked [changed_cells $cells_before]
    set repaired [touched_nets $nets_before [connections]]
    reroute $repaired $reports/eco_route_drc.rpt
    lappend touched {*}$repaired
    extract $::env(OBJECTS_DIR)/eco.spef
    report_changed_paths $touched $reports/eco_changed_paths_repaired.rpt
}

# Antennas
# The margin is that of the 1.0 ECO stage, since sign-off counts the wires at
# an SRAM's Metal2 pins higher than the router does. The 1.0 nets are already
# bridged to it, so only rerouted nets can need more.
repair_antennas -ratio_margin 20
check_antennas -report_file $reports/eco_antennas.rpt

# Filler cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Reports
extract $::env(OBJECTS_DIR)/eco.spef
report_timing_summary $reports/eco_final.rpt
report_changed_paths $touched $reports/eco_changed_paths_final.rpt
drt::check_drc -output_file $reports/eco_drc.rpt
write_touched $touched $reports/eco_touched_nets.txt

write_db $results/6_1_fill.odb
file copy -force $results/6_0_start.sdc $results/6_1_fill.sdc
