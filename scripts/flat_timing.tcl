# Flat timing across the levels

set platform $::env(FLOW_HOME)/platforms/asap7
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "finish"}]
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set signoff_runs [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "$build/signoff/%s"}]
set output [expr {[info exists ::env(FLAT_OUTPUT)] ? $::env(FLAT_OUTPUT) : "$build/checks/flat/$stage"}]
set levels {slu_lane slu_gather slu}
set instances {slu_lane {u_lane0 u_lane1 u_lane2 u_lane3} slu_gather {u_gather}}
set corner_tags {slow SS fast FF}
file mkdir $output

# Find a level's netlist and parasitics for one corner: the sign-off run's
# when it was made from the stage's layout as it is now, else the flow's own
# extraction with the netlist written from the same layout
proc level_sources {level corner} {
  global stage signoff_runs corner_tags
  set build $::build
  set run [format $signoff_runs $level]

  # Take the late change's lane from its own build and run
  if {$level eq "slu_lane" && [info exists ::env(FLAT_LANE_BUILD)]} {
    set build $::env(FLAT_LANE_BUILD)
    set run $::env(FLAT_LANE_SIGNOFF)
  }
  set layout $build/$level/$stage/$level.def
  set netlist $run/layout/final.v
  set spef $run/parasitics/[dict get $corner_tags $corner].spef
  set note "no sign-off netlist and parasitics in $run"
  if {[file exists $netlist] && [file exists $spef] && [file exists $run/report.json]} {
    set file [open $run/report.json]
    set report [read $file]
    close $file
    set note "the sign-off run in $run was made from another layout"
    if {[file exists $layout] && [regexp "\"[string map {. \\.} $layout]\": \"(\[0-9a-f\]+)\"" $report -> recorded]
        && $recorded eq [lindex [exec sha256sum $layout] 0]} {
      return [list $netlist $spef "sign-off run"]
    }
  }
  set netlist $build/checks/$level/$stage/$level.v
  set spef $build/$level/$stage/$level.spef
  if {![file exists $spef]} {
    error "no SPEF for $level at stage $stage: $note, and the flow wrote no $spef"
  }
  if {![file exists $netlist]} {
    error "no netlist $netlist written from the layout of $level at stage $stage"
  }
  return [list $netlist $spef "flow's extraction ($note)"]
}

# Read a report's worst slack
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack $side -digits 2]
  if {![regexp {worst slack (?:max|min) (-?[0-9.]+|INF)} $text -> slack] || $slack eq "INF"} {
    error "no $side path was timed"
  }
  return $slack
}

# Name the level of a pin of the linked design
proc level_of {pin} {
  return [expr {[regexp {^(u_lane\d|u_gather)/} $pin -> instance] ? $instance : "top"}]
}

# Run every mode and corner in a session of its own, since a session with
# both corners mixes their clock latencies
if {![info exists ::env(FLAT_MODE)]} {
  puts "flat_timing: levels $levels at stage $stage"
  foreach level $levels {
    foreach corner {slow fast} {
      if {[catch {level_sources $level $corner} found]} {
        puts "FAIL sources: $found"
        puts "flat_timing: $stage FAIL"
        exit 1
      }
      lassign $found netlist spef origin
      puts "flat_timing: $level [dict get $corner_tags $corner] from the $origin: $netlist, $spef"
    }
  }
  set results {}
  set failures 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $output/${mode}_$corner.log
      puts "flat_timing: timing $mode at [dict get $corner_tags $corner], log in $log"
      set status [catch {exec sta -no_splash -exit [info script] > $log 2>@1} message]
      set file [open $log]
      set text [read $file]
      close $file
      if {$status != 0 || ![regexp -line {^flat_timing: \S+ \S+ setup (\S+) hold (\S+) unannotated (\d+)} $text -> setup hold unannotated]} {
        puts [join [lrange [split [string trim $text] \n] end-5 end] \n]
        puts "FAIL $mode [dict get $corner_tags $corner]: the timing session did not finish"
        incr failures
        continue
      }
      lappend results [list $mode [dict get $corner_tags $corner] $setup $hold $unannotated]
      if {$setup < 0 || $hold < 0 || $unannotated > 0} {
        incr failures
      }
    }
  }
  puts "Worst slack of the flat design (ps)"
  puts [format "  %-6s %-6s %10s %10s %12s" mode corner setup hold unannotated]
  foreach result $results {
    puts [format "  %-6s %-6s %10.2f %10.2f %12d" {*}$result]
  }
  if {$failures > 0} {
    puts "flat_timing: $stage FAIL ($failures of 4 mode and corner runs with negative slack, unannotated nets or no result)"
    exit 1
  }
  puts "flat_timing: $stage PASS"
  exit 0
}

# Time one mode and corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get $corner_tags $corner]
puts "flat_timing: $mode at $tag"

# Read the cells and macros of this corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
  }
}
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link the top over the partitions' netlists
foreach level $levels {
  lassign [level_sources $level $corner] netlist spef origin
  read_verilog $netlist
}
link_design slu

# Read each partition's parasitics into every instance, then the top's
foreach {level names} $instances {
  lassign [level_sources $level $corner] netlist spef origin
  foreach name $names {
    puts "flat_timing: $spef into $name"
    read_spef -path $name $spef
  }
}
lassign [level_sources slu $corner] netlist spef origin
puts "flat_timing: $spef into the top"
read_spef $spef

# Count the drivers left without parasitics. A driver without loads does not
# count. OpenSTA keeps one network for a net that crosses a partition's edge,
# the top's, which was read last, so the partition's stub from its pin to its
# port buffer is missing from every such net. Those stubs are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listing $output/${mode}_$corner.unannotated
set file [open $listing w]
puts -nonewline $file $annotation
close $file
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set unannotated 0
set stubs 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially ne "" ? "partial" : "none"}]
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    # Count a top input port by the loads of its net, since an unread port has none
    set escaped [string map {[ \\[ ] \\]} $name]
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $escaped]
    if {$port eq "" && $pin ne ""} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
    } elseif {$port ne ""} {
      set loads 0
      set net [get_nets -quiet $name]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_full_name $load] ne $name} {
            incr loads
          }
        }
      }
    } else {
      set loads 1
    }
    if {$loads > 0} {
      incr unannotated
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    set driver_level [level_of $driver]
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[level_of $load] ne $driver_level} {
      incr stubs
    } else {
      incr unannotated
    }
  }
}
puts "flat_timing: $unannotated loaded drivers or loads without parasitics, $stubs partition stubs without parasitics, listed in $listing"

# Read the top's constraints with the tree built
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/slu.sdc
set_propagated_clock [all_clocks]

# Derate the macros' typical-only views by 10%, as each partition's own
# constraints do, since the top's constraints name no macro
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap master $macro_masters {string cat */ $master}]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap master $macro_masters {string cat */ $master}]]

# Report the worst paths and slacks
set report $output/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat_timing: $mode $tag setup $setup hold $hold unannotated $unannotated"
