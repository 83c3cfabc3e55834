# Repair on routed wires

# Repair setup and hold on the extracted wires, route and extract again, and keep only the rounds that gain.
# Buffers that hold repair placed on the global routes' estimates come out first where the routed wires leave
# their path's hold to spare.
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $hold_margin -skip_layers \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args [list -sequence {unbuffer size swap vt_swap}] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $reports/drc.rpt]
