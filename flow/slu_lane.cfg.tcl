# Lane partition settings

# Macros
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
proc macro_libraries {corner} {
  global platform
  return [list $platform/lib/NLDM/fakeram_256x64.lib]
}
set macro_master fakeram_256x64

# Outline, a 2:1 core frozen at RTL freeze from 62% utilization
set utilization 62.0
set aspect_ratio 2.0
set frozen_core {92.016 183.870}
set core_margin 0.54

# Macro columns and halos
set macro_row_gap 0.96
set macro_stack_south_share 0.55
set macro_halo {2.16 0.54}
set min_channel 30.0

# Reserved M6 bands for the top
set m6_reserved_share [expr {1.0 / 3.0}]
set m6_band_max 15.0

# Room for the late change beside each macro's enable pins. The change adds
# or moves at most 300 cells a lane, some 45 um2, so each of the eight rooms
# needs about 6 um2 and gets three times that.
set grant_room {4.32 4.32}

# Pins
set pin_hor_layers {M4}
set pin_ver_layers {M5}

# Power grid
set pdn_m5_pitch 5.4
set pdn_m6_pitch 5.4

# Placement, with signal wires from M2 up, since M1 holds the cells' pins
# and rails
set place_density 0.70
set signal_layers M2-M6
set clock_layers M4-M6

# Clock tree and repair
set sram_masters [list $macro_master]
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
