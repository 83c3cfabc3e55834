# Core clock report

set level $::env(CLOCK_LEVEL)
set stage $::env(CLOCK_STAGE)
set mode $::env(CLOCK_MODE)
set build [expr {[info exists ::env(CLOCK_BUILD)] ? $::env(CLOCK_BUILD) : "build"}]
set output [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "$build/checks/$level/$stage"}]
set layout [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build/$level/$stage/$level.def"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/$level/$stage/$level.spef"}]
set partition_reports [expr {[info exists ::env(CLOCK_REPORTS)] ? $::env(CLOCK_REPORTS) : "$build/checks"}]
set slew_limit 60.0
file mkdir $output
puts "clock_report: $level at stage $stage, mode $mode, $layout"

proc stop {message} {
  global level stage mode
  puts "FAIL $message"
  puts "clock_report: $level $stage $mode FAIL"
  exit 1
}

# Read the libraries of every corner through the flow's own setup
foreach {name value} [list FLOW_LEVEL $level FLOW_CORNERS "slow typical fast" FLOW_THREADS 1 \
    FLOW_SDC constraints/$level.sdc FLOW_BLOCKS $build SDC_MODE $mode] {
  set ::env($name) $value
}
foreach path [list $layout $::env(FLOW_SDC)] {
  if {![file exists $path]} {
    stop "no $path"
  }
}
source flow/platform.tcl
set corner_names {slow SS typical TT fast FF}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  if {![file exists $lef]} {
    stop "no macro view $lef"
  }
  read_lef $lef
}
read_def $layout
puts "clock_report: read $layout"

# Read the extracted wires of a routed layout, or estimate them from the
# placement before routing
if {[file exists $parasitics]} {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
  puts "clock_report: read $parasitics at every corner"
} elseif {$stage in {route finish}} {
  stop "no extracted wires $parasitics for the routed stage $stage"
} else {
  puts "clock_report: no extracted wires at stage $stage, so wires are estimated from the placement"
}

# Read the constraints with the tree built
set ::clock_tree_built [expr {$stage ni {floorplan scan_swap pdn place stitch}}]
read_constraints
set_propagated_clock [all_clocks]
if {![file exists $parasitics]} {
  estimate_parasitics -placement
}
if {!$::clock_tree_built} {
  puts "clock_report: stage $stage has no clock tree yet, so the clock net is timed as it stands"
}

# Trace the tree from the clock port: buffers, inverters, gates and other
# cells pass the clock on, and register, macro and partition clock pins end it
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set port [[ord::get_db_block] findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no clk_core port"
}
set tree {}
set sinks {}
set visited [dict create]
set nets [get_nets [[$port getNet] getName]]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set block_master [[[ord::get_db] findMaster $master] isBlock]
    if {$master in {slu_lane slu_gather}} {
      lappend sinks [list $pin partition]
    } elseif {$block_master} {
      lappend sinks [list $pin macro]
    } elseif {[dict exists $register_pins $name]} {
      lappend sinks [list $pin register]
    } else {
      lappend tree [list $pin [expr {[string match ICG* $master] ? "gate" : "buffer"}]]
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree [list $out [expr {[string match ICG* $master] ? "gate" : "buffer"}]]
        set next [get_nets -quiet -of_objects $out]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
}
set counts [dict create]
foreach entry [concat $tree $sinks] {
  dict incr counts [lindex $entry 1]
}
puts "clock_report: tree of [dict get $counts buffer] buffer pins, [expr {[dict exists $counts gate] ? [dict get $counts gate] : 0}] gate pins, [llength $sinks] clock pins ([dict remove $counts buffer gate])"
if {[llength $sinks] == 0} {
  stop "clk_core reaches no clock pin"
}

# Read the slew at every pin of the tree in every corner
proc pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

# Read the clock's latency at a pin, midway between early and late. The
# timer sees only the falling edge at a pin behind a clock gate whose test
# enable is held high (scan shift), so the falling edge's latency is taken
# there.
set fall_time [sta::time_sta_ui [lindex [[lindex [get_clocks clk_core] 0] waveform] 1]]
set falling_only 0
proc pin_arrival {pin scene} {
  global fall_time falling_only
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  if {[regexp {\(clk_core v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    incr falling_only
    return [expr {($early + $late) / 2 - $fall_time}]
  }
  return ""
}

set table [open $output/clock_${mode}_slews.tsv w]
puts $table "pin\tkind\tSS_ps\tTT_ps\tFF_ps"
set worst [dict create]
set over {}
set tree_over {}
set missing 0
foreach entry [concat $tree $sinks] {
  lassign $entry pin kind
  set row [list [get_full_name $pin] $kind]
  foreach corner {slow typical fast} {
    set slew [pin_slew $pin $corner]
    if {$slew eq ""} {
      incr missing
      lappend row -
      continue
    }
    lappend row $slew
    set key $kind,$corner
    if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slew [get_full_name $pin]]
    }
    if {$corner eq "typical" && $slew > $slew_limit} {
      if {$kind in {buffer gate}} {
        lappend tree_over "[get_full_name $pin] $slew"
      } else {
        lappend over "[get_full_name $pin] $slew"
      }
    }
  }
  puts $table [join $row \t]
}
close $table
puts "clock_report: slews of every tree pin in $output/clock_${mode}_slews.tsv"

puts "Worst slew by kind of pin (ps)"
puts [format "  %-10s %8s %8s %8s  %s" kind SS TT FF "pin at TT"]
foreach kind {buffer gate register macro partition} {
  if {![dict exists $worst $kind,typical]} {
    continue
  }
  set figures [lmap corner {slow typical fast} {lindex [dict get $worst $kind,$corner] 0}]
  puts [format "  %-10s %8.1f %8.1f %8.1f  %s" $kind {*}$figures [lindex [dict get $worst $kind,typical] 1]]
}

# Measure insertion delay and skew at the level's own clock pins
set arrivals [dict create]
set partition_pins [dict create]
foreach entry $sinks {
  lassign $entry pin kind
  foreach corner {slow typical fast} {
    set arrival [pin_arrival $pin $corner]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {$kind eq "partition"} {
      dict set partition_pins [get_full_name [get_cells -of_objects $pin]] $corner $arrival
    } else {
      dict lappend arrivals $corner $arrival
    }
  }
}
if {$falling_only > 0} {
  puts "clock_report: $falling_only clock pin arrivals come from the falling edge alone, so their latency is the falling edge's"
}
set summary [open $output/clock_$mode.tsv w]
puts $summary "corner\tmean_ps\tearliest_ps\tlatest_ps"
puts "Insertion delay of $level's own clock pins (ps)"
puts [format "  %-7s %8s %8s %8s %8s" corner mean earliest latest skew]
set own [dict create]
foreach corner {slow typical fast} {
  if {![dict exists $arrivals $corner]} {
    stop "no clock arrival at $level's clock pins in corner $corner"
  }
  set values [dict get $arrivals $corner]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  dict set own $corner [list $mean $earliest $latest]
  puts $summary [format "%s\t%.2f\t%.2f\t%.2f" [dict get $corner_names $corner] $mean $earliest $latest]
  puts [format "  %-7s %8.1f %8.1f %8.1f %8.1f" [dict get $corner_names $corner] $mean $earliest $latest [expr {$latest - $earliest}]]
}
close $summary

# Add each partition's own insertion delay to its clock pin's arrival at
# the top, from the partition's report of the same stage and mode
set failures 0
if {$level eq "slu"} {
  puts "Insertion delay across levels (ps): clock pin at the top plus the partition's own"
  puts [format "  %-7s %-10s %8s %8s %8s %8s" corner instance pin mean earliest latest]
  foreach corner {slow typical fast} {
    lassign [dict get $own $corner] mean earliest latest
    set all_earliest $earliest
    set all_latest $latest
    dict for {instance pin_arrivals} $partition_pins {
      set partition [get_property [get_cells $instance] ref_name]
      set path $partition_reports/$partition/$stage/clock_$mode.tsv
      if {![file exists $path]} {
        stop "no clock report $path of $partition, so the levels cannot be added"
      }
      set file [open $path]
      set found ""
      foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq [dict get $corner_names $corner]} {
          set found [lrange $line 1 3]
        }
      }
      close $file
      if {$found eq ""} {
        stop "no [dict get $corner_names $corner] line in $path"
      }
      set at_pin [dict get $pin_arrivals $corner]
      lassign $found inner_mean inner_earliest inner_latest
      puts [format "  %-7s %-10s %8.1f %8.1f %8.1f %8.1f" [dict get $corner_names $corner] $instance $at_pin \
        [expr {$at_pin + $inner_mean}] [expr {$at_pin + $inner_earliest}] [expr {$at_pin + $inner_latest}]]
      set all_earliest [expr {min($all_earliest, $at_pin + $inner_earliest)}]
      set all_latest [expr {max($all_latest, $at_pin + $inner_latest)}]
    }
    if {[dict size $partition_pins] != 5} {
      stop "[dict size $partition_pins] partition clock pins reached, 5 expected"
    }
    puts [format "  %-7s %-10s %8s %8.1f %8.1f %8.1f  skew %.1f over every register of the chip" [dict get $corner_names $corner] top "" \
      $mean $all_earliest $all_latest [expr {$all_latest - $all_earliest}]]
  }
}

# Judge the clock pins' slew at the typical corner, and name the other
# pins of the tree that are over it
if {[llength $tree_over] > 0} {
  puts "clock_report: [llength $tree_over] buffer or gate pins over $slew_limit ps at TT, first [lrange $tree_over 0 2]"
}
if {$missing > 0} {
  stop "$missing pins of the tree without a slew or an arrival"
}
if {[llength $over] > 0} {
  puts "FAIL clock_pin_slew: [llength $over] clock pins over $slew_limit ps at TT, first [lrange $over 0 2]"
  puts "clock_report: $level $stage $mode FAIL"
  exit 1
}
puts [format "PASS clock_pin_slew: worst clock pin %.1f ps at TT, limit %.0f ps" \
  [tcl::mathfunc::max {*}[lmap kind {register macro partition} {expr {[dict exists $worst $kind,typical] ? [lindex [dict get $worst $kind,typical] 0] : 0}}]] $slew_limit]
puts "clock_report: $level $stage $mode PASS"
