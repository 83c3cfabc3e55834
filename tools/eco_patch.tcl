# Synthesis of the patch logic

# Read the arguments: module, output netlist
lassign $argv source netlist
puts "synth: patch logic of $source into $netlist"

# Read the slow corner's LVT cells, and bar the cells that the lane's synthesis bars
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* DHL* DLL* SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 4

# Build for area, since every cell counts against the change's budget. The module has no clock, so a period
# of 550 ps puts its inputs and outputs at 110 ps and leaves 330 ps inside. Without it the room sum into
# ready_q came out twelve gates deep and 77.7 ps past setup on the lane of finish-25, whose patch inputs
# arrive up to 574 ps into the cycle.
read_rtl -top eco_patch $source
synthesize -goal area -effort high -period 550
write_netlist $netlist
report_cell_usage
