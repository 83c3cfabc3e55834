# Gather partition settings

# Macros
set macro_lefs [list $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_128x64.lef]
proc macro_libraries {corner} {
  global platform
  return [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
}
set reorder_master fakeregfile_128x64
set index_master fakeram7_128x64

# Outline, within the span of lanes 2 and 3 and their channel, frozen at RTL
# freeze from 64% utilization. Sized again from the netlist synthesized for
# the 560 ps ARVALID budget it came one row taller (finish-28b), over the
# specification's frozen area.
set utilization 64.0
set frozen_core {189.972 52.650}
set core_margin 0.54

# Macro row and halos
set macro_channel 14.0
set macro_halo {1.08 0.54}
set min_channel 10.0

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}

# Power grid
# M5 straps at half the lanes' pitch. With 5.4 um the partition's 89 mW dropped 1.17% at the reorder buffer's
# macros in the first whole sign-off run, against 1.0%, while the M6 straps, which are its supply pins, drop
# nothing of their own; most of the drop lay in the rails and via stacks between M5 straps.
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4

# Placement, with signal wires from M2 up as in the lanes
set place_density 0.72
set signal_layers M2-M6
set clock_layers M4-M6

# Clock tree and repair
set sram_masters [list $reorder_master $index_master]
set clock_slew_limit 50
# Aim the builder and the repairs of clock nets 5 ps under the limit. The
# gather partition's tree, built to the limit itself, read 50.6 ps on the
# flow's extraction and 51.4 ps on sign-off's at SS, at an SRAM branch
# buffer's input that joined a net after the builder had sized it (finish-25).
set clock_tree_slew 45
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_branch_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set setup_margin 10
set hold_margin 5

# Repair slews to 10% under the limit on the global routes, which read
# slews a few percent under the extracted wires
set slew_margin 10

# Routing
# Keep half of M2 for pin access from the cells' M1 pins, and less of the
# layers above for the detailed router's detours
set route_adjustments {M2 0.5 M3 0.3 M4-M6 0.15}
set route_iterations 64
