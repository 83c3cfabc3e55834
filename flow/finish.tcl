# Fill and final views

source flow/platform.tcl
read_db $::env(FLOW_INPUT)
set reports $::env(FLOW_OUTPUT)/reports
file mkdir $reports

# Fill every gap in the rows. Decap cells are left out, because their M1
# shapes can break spacing to wires that are already routed.
filler_placement $filler_masters
global_connect
check_placement
write_stage

# Time the final layout at both corners
set ::clock_tree_built 1
read_constraints free
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(FLOW_OUTPUT)/$level.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew -scenes slow > $reports/skew.rpt
report_design_area > $reports/area.rpt
write_summary $reports/summary.txt [clock_figures {slow fast}]
