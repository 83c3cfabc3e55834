# Routing

source flow/platform.tcl
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints free
set_propagated_clock [all_clocks]
clock_slew_target
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_OUTPUT)/reports
file mkdir $reports

# Route globally, without room for congestion, so that a layout that
# overflows stops here
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/global_route_hold.rpt

# Repair slew, load and fanout on the global routes' wires
global_route -start_incremental
repair_design -slew_margin $slew_margin

# Repair setup at the slow corner and hold at both, keeping a hold margin
# for the detailed routes
reserve_setup on
reserve_hold on
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
reserve_setup off
reserve_hold off
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Repair antennas on the global routes. The kit's LEF has no antenna rules,
# so on ASAP7 this and the check after routing find nothing.
repair_antennas
check_placement

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/antennas.rpt

# Repair the last misses on the routed wires, where the level asks for it
if {[info exists routed_repair_rounds]} {
  source $::env(FLOW_ROUTE_REPAIR)
  check_antennas -report_file $reports/antennas.rpt
}

# Count the router's markers
set router_violations 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt]
  set router_violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
write_stage

# Time the routed wires at both corners
read_routed_parasitics $::env(FLOW_OUTPUT)/$level.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
write_summary $reports/summary.txt [concat [list router_violations $router_violations] [clock_figures {slow fast}]]
