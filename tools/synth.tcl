# Synthesis of one level

# Read the arguments: level, output folder, then parameters as NAME=VALUE and the source files
set words [lassign $argv level out_dir]
set parameters [lsearch -all -inline $words *=*]
set sources [lsearch -all -inline -not $words *=*]
file mkdir $out_dir
puts "synth: $level into $out_dir [join $parameters]"

# Read the slow corner
# LVT comes first, so that it sets the units and gives every flop and clock cell. SLVT adds faster logic cells
# only, and the macros come last, since their libraries count in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set liberty [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
set macros [dict get {
  slu_lane {fakeram_256x64}
  slu_gather {fakeram7_128x64 fakeregfile_128x64}
  slu {}
} $level]
foreach macro $macros {
  lappend liberty $lib_dir/$macro.lib
}
read_liberty $liberty

# Record the libraries for the equivalence check
set record [open $out_dir/liberty.txt w]
puts $record [join $liberty \n]
close $record

# Read the layers and cell outlines for the wire estimate
set lef_dir $platform/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Bar cells
# The first two patterns are the platform's own. DFFHQx4 and the set-reset flop have no scan twin, and the RTL
# has no falling edge or latch, so every register becomes a DFFHQN, which is swapped for an SDFH after the
# floorplan. Scan flops come later, and clock gates only from the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Weigh Vt and margin
# An SLVT cell counts as 4% larger than its LVT twin, so SLVT goes only where a path needs it. The make target
# holds the share to 28% of the cells. Paths between registers are also lengthened by 5% beyond the constraints'
# derate, as room for what placement and the clock tree take.
set_layout_estimate -figures {leak_price 0.04 derate 0.05}

# Read the design
# The top reads the partitions' text only for their ports.
set options [list -top $level -ignore_assertions]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
if {$level eq "slu"} {
  lappend options -blackbox slu_lane -blackbox slu_gather
}
read_rtl {*}$options $sources

# Keep registers and their polarity
# The sign-off comparison with the RTL follows registers by name, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Pin the thread count
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read the constraints of the functional mode
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Count port budgets from the registers' clock
# The constraints give port delays from the mean clock arrival at the registers once the tree is built. A zero
# network latency makes synthesis count them so too, in place of adding or taking away its estimate of the tree.
set_clock_latency 0 [all_clocks]

# Keep every instantiated clock gate, also one whose enable is constant
set kept_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $kept_gates]} {
  set_dont_touch $kept_gates
}
puts "synth: [llength $kept_gates] clock gates kept"

# Synthesize
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
puts "synth: netlist written"

# Report
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/electrical.rpt

# Count cells by kind and Vt
# Macros and the partitions' boxes are counted apart from the standard cells.
set cells 0
set flops 0
set slvt 0
set gates 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set boxes 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $macros} {
    incr macro_count
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  if {![string match *_ASAP7_75t_* $master]} {
    incr boxes
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set counts [open $out_dir/cells.rpt w]
puts $counts "level $level"
puts $counts "parameters [expr {[llength $parameters] ? [join $parameters ,] : "default"}]"
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share %.4f" $share]
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts "macros $macro_count"
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts "partitions $boxes"
puts $counts [format "wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $counts [format "tns_ps %.1f" [total_negative_slack -max]]
close $counts
puts "synth: $cells cells, $flops flops, [format %.1f [expr {100 * $share}]]% SLVT, $macro_count macros"
