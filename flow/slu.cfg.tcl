# Top level settings

# Partition abstracts
set blocks [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : "build"}]
set macro_lefs [list $blocks/slu_lane/abstract/slu_lane.lef $blocks/slu_gather/abstract/slu_gather.lef]
proc macro_libraries {corner} {
  global blocks
  return [list $blocks/slu_lane/abstract/slu_lane_$corner.lib $blocks/slu_gather/abstract/slu_gather_$corner.lib]
}

# Outline: lanes in a row, gather and top logic above them
set lane_channel 10.0
set upper_channel 10.0
set port_strip 6.48
set side_strip 4.32
set logic_utilization 60.0
set core_margin 0.54
set macro_halo {1.08 1.08}

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Power grid
set pdn_m5_pitch 5.4
set pdn_m7_pitch 10.8
set pdn_m8_pitch 21.6
set pdn_m9_pitch 21.6

# Placement, with signal wires from M2 up as in the lanes
set place_density 0.65
set signal_layers M2-M7
set clock_layers M4-M7
