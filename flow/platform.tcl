# Kit and design setup

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : "slow fast"}]
source flow/$level.cfg.tcl

# Pin the thread count so that runs repeat exactly
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Read libraries by corner
set corner_tag {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
      read_liberty -corner $corner $platform/lib/NLDM/$name
    }
  }
  foreach lib [macro_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# Scan twin of a plain flop
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }

  # The libraries give DFFHQx4's Q and SDFHx4's QN the same function, so the
  # strong plain flops map onto the strongest scan flop pin for pin
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge vt]} {
    return SDF${edge}x4_ASAP7_75t_$vt
  }
  return ""
}

# Read technology, cells and netlist
proc read_design {} {
  global platform level macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

# Read constraints and wire values
proc read_constraints {} {
  global platform
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
  source $platform/setRC.tcl

  # Estimate clock wires on M5, since the platform's 51 ohm/um for clocks is
  # far above the layer that the tree is routed on
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Write a stage's database and DEF
proc write_stage {} {
  global level
  set dir $::env(FLOW_OUTPUT)
  file mkdir $dir
  write_db $dir/$level.odb
  write_def $dir/$level.def
  puts "wrote $dir/$level.odb and $level.def"
}
