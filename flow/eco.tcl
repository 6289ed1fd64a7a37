# ECO on the routed database
# The routed and filled database from the flow is repaired against extracted
# parasitics, and the result replaces the flow's 5_route.odb, so the final
# stage and its GDS take it up. The stage always starts again from the flow's
# own 5_3_fillcell.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# Modes
# The functional constraints take over the flow's two corners, and scan shift
# gets two scenes of its own, so that the repair also sees the shift mode's
# hold and removal checks, which the flow's single mode never timed.
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty [lmap library [get_libs *slow*] {get_name $library}]
define_scene shift_fast -mode shift -liberty [lmap library [get_libs *fast*] {get_name $library}]
set_mode func

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc eco_report {file} {
    report_tns > $file
    report_wns >> $file
    foreach scene {slow fast shift_slow shift_fast} {
        foreach path {max min} {
            set heading [open $file a]
            puts $heading "\n$scene $path"
            close $heading
            report_checks -path_delay $path -scenes $scene -format end -group_path_count 3 >> $file
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
eco_report $reports/5_4_eco_before.rpt

# Repair
# Fillers come out so that new and resized cells find room, and go back after.
remove_fillers
source $::env(ECO_REPAIR_TCL)

# Antenna margin
# The router's own antenna count passed a net into an SRAM's BIST address pin that
# sign-off's count, on the database written from the final DEF, put at 254 against
# the limit of 200: the two read the wires next to the macro's Metal2 pin
# differently (172 against 254). Every net above 80% of the limit by the router's
# count therefore gets a metal bridge, or a diode where no bridge serves.
repair_antennas -ratio_margin 20
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report $reports/5_4_eco_after.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/5_4_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/5_4_eco_hold_paths.rpt
check_antennas -report_file $reports/5_4_eco_antennas.rpt

write_db $results/5_route.odb
write_db $results/5_4_eco.odb
