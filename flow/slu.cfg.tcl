# Top level settings

# Partition abstracts
set blocks [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : "build"}]
set macro_lefs [list $blocks/slu_lane/abstract/slu_lane.lef $blocks/slu_gather/abstract/slu_gather.lef]
proc macro_libraries {corner} {
  global blocks
  return [list $blocks/slu_lane/abstract/slu_lane_$corner.lib $blocks/slu_gather/abstract/slu_gather_$corner.lib]
}

# Outline: lanes in a row, gather and top logic above them, frozen at RTL
# freeze. Sized from the logic's area at 60% it came one row taller in
# finish-28c.
set frozen_core {410.994 292.410}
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

# Power grid. M8 and M9 carry no signals, so their straps take most of
# each layer. The M9 pitch is a sixteenth of the lane pitch (102.816 um),
# which puts a strap pair within 2.5 um of every lane's centre line.
set pdn_m5_pitch 5.4
set pdn_m6_pitch 5.4
set pdn_m7_pitch 10.8
set pdn_m8_pitch 5.4
set pdn_m8_width 1.7
set pdn_m9_pitch 6.426
set pdn_m9_width 2.0

# Placement, with signal wires from M2 up as in the lanes
set place_density 0.65
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree and repair
set sram_masters {}
set clock_slew_limit 50
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_branch_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set setup_margin 10

# Repair slews to 10% under the limit on the global routes, which read
# slews a few percent under the extracted wires
set slew_margin 10

# Keep the hold margin small. A margin of 10 ps padded the kernel and AXI
# paths between the ports and the partitions past their setup limits.
set hold_margin 3

# Delay buffer in front of a partition's clock pin, about 14 ps at SS, and
# the sizes that the last one may take. The LVT sizes alone left steps of
# 4 to 7 ps at the gather partition's pin, and the RVT ones fall between.
set balance_buffer BUFx12f_ASAP7_75t_L
set balance_step 14.0
set balance_trim_cells {}
foreach size {3 4 4f 5 6f 8 10 12f 16f 24} {
  lappend balance_trim_cells BUFx${size}_ASAP7_75t_L
}
foreach size {2 3 4 4f 5} {
  lappend balance_trim_cells BUFx${size}_ASAP7_75t_R
}

# Clock the partitions through a trunk of their own from the clock port.
# BUFx12f repeaters about 100 um apart were the fastest on the trunk's
# wires, by 4 to 6 ps a stage against BUFx24. Wider wires on M4 to M7 left
# the router with spacing faults for most of its passes and came out slower
# once extracted, so the nets keep the builder's double spacing alone.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing 100.0
set trunk_row_offset [expr {$upper_channel / 2}]
set trunk_rule {-spacing *2}

# A trunk node with several branches drives at most 55 um of wire on each
# and twice that in all, which keeps the far ends under 45 ps at SS. The
# repeaters that carry the port to the top node drive one branch each.
set trunk_reach 55.0

# Aim the builder and the repairs of clock nets 8 ps under the limit. The
# builder's estimate read a gated branch's 160 um of wire at 44 ps, which
# came out at 54 ps on the routed wires.
set clock_tree_slew 42

# Buffer a leaf net's load that lies more than 45 um from its leaf buffer
set clock_spur_reach 45.0
set clock_spur_buffer BUFx4_ASAP7_75t_L

# Clock the partitions a little after the top's registers. The AXI ready
# input reaches the gather partition through the top's port buffer alone,
# and the top's deeper tree costs that path about 10 ps more late derate
# than the partition's own budget counts. Since its SRAM clock pins moved onto
# branches, the partition's view reports its latest clock path about 20 ps
# earlier, and 7 ps left that input 2.2 ps short. With hold repaired into
# the partitions as well, 13 ps left it 0.1 ps short at sign-off, while the
# gather partition's outputs to the AXI ports kept 11 ps or more: 16 ps. The
# partition's tree aimed under the slew limit comes out 8.5 ps later on
# average, but its clock gate behind ARREADY no later, and 16 ps left that
# input 1.7 ps short in the flow (finish-28a), while the AXI outputs beside it
# kept 2.5 ps or more behind hold buffers of 37 ps at FF that their hold, 63.5
# ps there, did not need: 24 ps. ARREADY then keeps 4.1 ps at sign-off and
# 8.0 ps of hold at FF in the flow (finish-28).
# The kernel inputs reach the lanes from their ports through one port buffer,
# which repair cannot shorten, and the late change's lane takes up to 37 ps
# more setup on them (krd_req_record[2], 118.5 against 155.5 ps in the slow
# views of finish-25 and eco-9): its top missed by 6.7 ps on three inputs of
# each lane, the next kept 14.7 ps, and the lanes' outputs kept 52 ps or more
# of setup and their inputs 24.8 ps or more of hold at FF: 12 ps.
set balance_lateness {slu_lane 12 slu_gather 24}

# Repair the top's paths through the lanes with setup to spare. The late
# change's lane gives dist_ready 46 ps later, and its setup checks on the
# kernel inputs are up to 1.31 times the base lane's (krd_req_record[2] in
# the slow views of finish-25 and eco-9). Its top is this one with the new
# lane's views.
set reserve_cells u_lane*
set reserve_delay_derate 1.10
set reserve_check_derate 1.35

# Repair hold into the partitions with 10% of each one's latest insertion
# delay at FF on top of the common uncertainty (finish-16: lane 151.5 ps,
# gather partition 156.9 ps). A view reads a partition's hold without the 5%
# derates on its tree and its inside paths: flat timing of finish-21 read
# the lane's scan input 9.9 ps worse than its view did.
set partition_hold_reserve {u_lane* 15 u_gather 16}

# Routing
# Keep half of M2 for pin access from the cells' M1 pins, and less of the
# layers above for the detailed router's detours
set route_adjustments {M2 0.5 M3 0.3 M4-M7 0.15}
set route_iterations 64

# Repair the routed wires in up to four rounds. Hold repair on the global
# routes' estimates put up to four buffers on AXI outputs whose routed hold
# then read 71 ps, and they took those outputs 27 ps past setup (finish-25).
# Sign-off's extraction read the top's setup 4.6 ps below the flow's in
# finish-23, so the repair aims at 8 ps.
set routed_repair_rounds 4
set routed_setup_margin 8
