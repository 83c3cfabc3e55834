# Repair on routed wires

# Repair the changed paths on extracted wires, route and extract again, and keep only the rounds that gain.
# Setup is repaired by sizes alone, as before routing, and the whole repair is taken back if its cells do
# not fit in what the budget leaves.
begin_trial
repair_routed_timing -rounds 3 -hold_margin $routed_hold_margin -skip_layers -skip_design \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args [list -setup_margin 0 -sequence {unbuffer size swap vt_swap}] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
if {[count_added] > $::env(ECO_BUDGET)} {
  puts "eco: the repair on routed wires would add [count_added] cells in all, over the budget of $::env(ECO_BUDGET), and is taken back"
  end_trial -undo
} else {
  end_trial -keep
}
