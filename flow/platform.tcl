# Kit and design setup

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : "slow fast"}]
source flow/$level.cfg.tcl

# Fill cells of the kit in every threshold voltage, since a gap is filled
# with its neighbours' implant
set filler_masters {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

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
# The layout stages and the timing views read them with scan_en free (free), so that repair sees the scan
# enable's tree and a view carries its arcs. The own checks and the written sign-off constraints read each mode
# as sign-off does (mode).
proc read_constraints {{scan_enable mode}} {
  global platform
  if {$scan_enable eq "free"} {
    set ::env(SDC_SCAN_EN_FREE) 1
  } elseif {$scan_enable eq "mode"} {
    unset -nocomplain ::env(SDC_SCAN_EN_FREE)
  } else {
    error "read_constraints: scan_enable is free or mode, not $scan_enable"
  }
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
  source $platform/setRC.tcl

  # Estimate clock wires on M5, since the platform's 51 ohm/um for clocks is
  # far above the layer that the tree is routed on
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Hold every clock path to the level's target for the tree, which lies under
# the sign-off limit by the margin that the level gives it, wherever a stage
# builds or repairs a clock net
proc clock_slew_target {} {
  global clock_slew_limit clock_tree_slew
  if {![info exists clock_tree_slew] || $clock_tree_slew > $clock_slew_limit} {
    error "the level sets no clock tree slew target under its limit of $clock_slew_limit ps"
  }
  set_max_transition -clock_path $clock_tree_slew [all_clocks]
}

# Slow the arcs of the level's reserved cells down for setup repair, where
# the level names them, and restore the common derate after it
proc reserve_setup {state} {
  global reserve_cells reserve_delay_derate reserve_check_derate
  if {![info exists reserve_cells]} {
    return
  }
  set cells [get_cells $reserve_cells]
  if {$state eq "on"} {
    set_timing_derate -late -cell_delay $reserve_delay_derate $cells
    set_timing_derate -late -cell_check $reserve_check_derate $cells
  } else {
    set_timing_derate -late -cell_delay 1.05 $cells
    set_timing_derate -late -cell_check 1.0 $cells
  }
}

# Raise the hold uncertainty at each partition's clock pin for hold repair,
# where the level names a reserve, and take it back after it. A timing view
# folds the partition's clock tree and its inside data paths into one hold
# arc, which the common 5% derates don't reach, so it reads hold better than
# flat timing by 5% of the tree's insertion delay and 5% of the inside path.
proc reserve_hold {state} {
  global partition_hold_reserve core_clock
  if {![info exists partition_hold_reserve]} {
    return
  }
  set sdc [open $::env(FLOW_SDC)]
  set text [read $sdc]
  close $sdc
  if {![regexp "set_clock_uncertainty\\s+-hold\\s+(\[0-9.\]+)\\s+\\\[get_clocks\\s+$core_clock\\\]" $text -> common]} {
    error "no hold uncertainty of $core_clock in $::env(FLOW_SDC)"
  }
  foreach {pattern reserve} $partition_hold_reserve {
    set pins [get_pins $pattern/$core_clock]
    if {[llength $pins] == 0} {
      error "no partition clock pin matches $pattern/$core_clock"
    }
    if {$state eq "on"} {
      set_clock_uncertainty -hold [expr {$common + $reserve}] $pins
    } else {
      unset_clock_uncertainty -hold $pins
    }
  }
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

# Sum up a stage for the run table, with its own figures after the common ones
proc write_summary {path {extra {}}} {
  global level
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set figures [list \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_ps [format %.1f [sta::worst_slack -min]] \
    cells $cells \
    area_um2 [format %.1f $area] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
  set summary [open $path w]
  foreach {name value} [concat $figures $extra] {
    puts $summary "$name $value"
    puts "$level $name $value"
  }
  close $summary
}

# Core clock and the plan of its tree: each partition's insertion delay at
# the slow corner, midway between early and late, which the top's tree
# balances against its own registers
set core_clock clk_core
set insertion_targets {slu_lane 235 slu_gather 250}
set insertion_tolerance 15

# Find the core clock's register pins outside SRAMs and partitions
proc register_clock_pins {} {
  global core_clock
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Read the core clock's rising arrival at a pin in one corner, midway
# between early and late
proc clock_arrival {pin scene} {
  global core_clock
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($core_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Measure the core clock at the registers of each corner (mean, earliest and
# latest arrival) and the largest slew at any input of a clock network
proc clock_figures {scenes} {
  set pins [register_clock_pins]
  set figures {}
  foreach scene $scenes {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    lappend figures \
      clock_latency_${scene}_ps [format %.1f [mean $arrivals]] \
      clock_earliest_${scene}_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
      clock_latest_${scene}_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]
  }

  # The slow corner sets the largest slew
  set slew 0.0
  foreach pin [get_pins -hierarchical -filter "is_clock==1 && direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend figures clock_pin_slew_ps [format %.1f $slew]
  return $figures
}

# Extract the routed wires into a SPEF file and time every corner with it
proc read_routed_parasitics {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
