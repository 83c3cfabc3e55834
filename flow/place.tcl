# Placement

source flow/platform.tcl
read_db $::env(FLOW_INPUT)
read_constraints free
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_OUTPUT)/reports
file mkdir $reports

# Spread cells with timing and room for routes
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_wns > $reports/global_place.rpt

# Buffer every port, so that no port meets logic directly
buffer_ports

# Repair slew, load and fanout, then legalize
repair_design
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_L/H] 0]
detailed_placement

# Repair setup against ideal clocks at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring

check_placement
global_connect

# Report timing, area and cells
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt
report_design_area > $reports/area.rpt
report_cell_usage >> $reports/area.rpt

# Estimate congestion with a global route
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Sum up the stage for the run table
write_summary $reports/summary.txt

write_stage
