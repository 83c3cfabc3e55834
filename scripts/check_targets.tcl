# Target check

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set ::env(FLOW_BLOCKS) $build
source flow/$level.cfg.tcl

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc stop {message} {
  global level stage
  puts "FAIL $message"
  puts "check_targets: $level $stage FAIL"
  exit 1
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc is_fill {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

proc is_physical {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# Count the cells and SLVT cells of a DEF's components, without loading it
proc count_vt {path} {
  if {![file exists $path]} {
    error "no layout $path"
  }
  set cells 0
  set slvt 0
  set names {}
  set file [open $path]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) (\S+) } $line -> name master_name]} {
      if {[is_physical $master_name] || ![string match *_ASAP7_75t_* $master_name]} {
        continue
      }
      incr cells
      if {[string match *_SL $master_name]} {
        incr slvt
      }
      lappend names $name
    }
  }
  close $file
  if {$cells == 0} {
    error "no standard cells in $path"
  }
  return [list $cells $slvt $names]
}

# Collect the M6 shapes of a block as {x0 y0 x1 y1 kind}: routed signal
# wires, supply wires and pins
proc m6_shapes {block} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
            continue
          }
          lappend shapes [concat [box_microns $shape] signal]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [concat [box_microns $box] supply]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [concat [box_microns $box] pin]
        }
      }
    }
  }
  return $shapes
}

# Find the M6 track positions of a block, sorted
proc m6_tracks {block} {
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M6"} {
      return [lsort -real [lmap y [$grid getGridY] {microns $y}]]
    }
  }
  error "no M6 tracks in the layout"
}

# Mark the tracks that a shape's height covers
proc tracks_under {tracks y0 y1} {
  set first [expr {[lsearch -bisect -real $tracks [expr {$y0 - 1e-6}]] + 1}]
  set covered {}
  for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] <= $y1 + 1e-6} {incr index} {
    lappend covered $index
  }
  return $covered
}

proc in_band {y0 y1 bands} {
  foreach band $bands {
    if {$y0 >= [lindex $band 0] - 1e-6 && $y1 <= [lindex $band 1] + 1e-6} {
      return 1
    }
  }
  return 0
}

proc side_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set side south
  set nearest 1e9
  foreach {name distance} [list south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}] west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}]] {
    if {$distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

# Read the kit's LEFs, the macros' and the layout
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$level/$stage/$level.def"}]
puts "check_targets: $level at stage $stage, $layout"
if {![file exists $layout]} {
  stop "layout: no $layout"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  if {![file exists $lef]} {
    stop "layout: no macro view $lef"
  }
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# Decide whether the layout is routed
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0}]
puts "check_targets: $routed_nets routed nets"
if {$stage in {route finish} && !$routed} {
  stop "routing: stage $stage has no routed net"
}
if {!$routed} {
  puts "check_targets: the layout is not routed, so the items that check_floorplan holds on a placed layout are left to it"
}

# Gather cells and macros
set cells {}
set cell_area 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_microns [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [overlap_area $box $box]}]
  } elseif {![is_fill [$master getName]]} {
    lappend cells [list [$inst getName] [$master getName] $box]
    if {![is_physical [$master getName]]} {
      set cell_area [expr {$cell_area + [overlap_area $box $box]}]
    }
  }
}

# Check the share of SLVT cells
lassign [count_vt $layout] level_cells level_slvt level_names
check slvt_$level [expr {100.0 * $level_slvt / $level_cells <= 28.0}] \
  [format "%d of %d cells (%.2f%%), limit 28%%" $level_slvt $level_cells [expr {100.0 * $level_slvt / $level_cells}]]

# Count every lane four times over all levels
if {$level eq "slu"} {
  set all_cells $level_cells
  set all_slvt $level_slvt
  foreach {partition copies} {slu_lane 4 slu_gather 1} {
    set path $build/$partition/$stage/$partition.def
    if {[catch {count_vt $path} counts]} {
      check slvt_all 0 "cannot count $partition: $counts"
      set all_cells 0
      break
    }
    lassign $counts cells_of slvt_of
    puts [format "%s: %d of %d cells SLVT, counted %d times" $partition $slvt_of $cells_of $copies]
    incr all_cells [expr {$copies * $cells_of}]
    incr all_slvt [expr {$copies * $slvt_of}]
  }
  if {$all_cells > 0} {
    check slvt_all [expr {100.0 * $all_slvt / $all_cells <= 28.0}] \
      [format "%d of %d cells over all levels (%.2f%%), limit 28%%" $all_slvt $all_cells [expr {100.0 * $all_slvt / $all_cells}]]
  }
}

# Check the utilization of a partition. The target counts the scan-swapped
# netlist before the tree and repair, so the cells of the scan swap's layout
# are counted at their sizes in this layout. The core is snapped to whole rows
# and sites (under 0.3 points) and repair resizes or removes some of those
# cells (0.3 points at most so far), so 1.0 point of tolerance is allowed.
if {$routed && $level ne "slu"} {
  set swapped $build/$level/scan_swap/$level.def
  if {[catch {count_vt $swapped} counts]} {
    check utilization 0 "cannot read the netlist before repair: $counts"
  } else {
    set before [dict create]
    foreach name [lindex $counts 2] {
      dict set before $name 1
    }
    set kept_area 0.0
    foreach cell $cells {
      lassign $cell name master_name box
      if {[dict exists $before $name]} {
        set kept_area [expr {$kept_area + [overlap_area $box $box]}]
      }
    }
    set planned [expr {100.0 * ($kept_area + $macro_area) / $core_area}]
    set target [dict get {slu_lane 62.0 slu_gather 64.0} $level]
    check utilization [expr {abs($planned - $target) <= 1.0}] \
      [format "%.2f%% of the core before the tree and repair, target %.1f%% within 1.0 point" $planned $target]
    puts [format "utilization with the tree and repair: %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }
}

# Check the pin edges
set pin_edges [dict get {
  slu_lane {krd_* south dist_* north fill_* north}
  slu_gather {m_axi_* north cmd_* west beat_* west}
  slu {krd0_* south krd1_* south krd2_* south krd3_* south m_axi_* north desc_* west apb_* west}
} $level]
set pin_boxes [dict create]
if {$routed} {
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] > 0 && [$bterm getSigType] ni {POWER GROUND}} {
      dict set pin_boxes [$bterm getName] [box_microns [$bterm getBBox]]
    }
  }
  foreach {pattern side} $pin_edges {
    set count 0
    set wrong {}
    dict for {name box} $pin_boxes {
      if {[string match $pattern $name]} {
        incr count
        if {[side_of $box $die] ne $side} {
          lappend wrong $name
        }
      }
    }
    check pins_$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
      "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 2]"
  }
}

# Check that each lane keeps a third of its M6 tracks free: the reserved
# bands must hold no wire or pin of the lane's own
if {$level eq "slu_lane" && $routed} {
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lassign [box_microns $box] x0 y0 x1 y1
      lappend bands [list $y0 $y1]
    }
  }
  set tracks [m6_tracks $block]
  set used [dict create]
  set intruders 0
  foreach shape [m6_shapes $block] {
    lassign $shape x0 y0 x1 y1 kind
    foreach index [tracks_under $tracks $y0 $y1] {
      dict set used $index 1
    }
    foreach band $bands {
      if {$y1 > [lindex $band 0] + 1e-6 && $y0 < [lindex $band 1] - 1e-6} {
        incr intruders
      }
    }
  }
  set free 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    set y [lindex $tracks $index]
    if {![dict exists $used $index] && [in_band $y $y $bands]} {
      incr free
    }
  }
  set share [expr {double($free) / [llength $tracks]}]
  check m6_free [expr {[llength $bands] > 0 && $intruders == 0 && $share >= 1.0 / 3.0 - 1e-9}] \
    [format "%d of %d M6 tracks free in %d bands (%.1f%%), %d lane shapes inside a band" \
      $free [llength $tracks] [llength $bands] [expr {100.0 * $share}] $intruders]
}

# Check the room left beside each bank's grant for the late change: 300
# cells a lane, spread over four banks, at the lane's mean cell area
if {$level eq "slu_lane"} {
  set rooms {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend rooms [box_microns [$blockage getBBox]]
    }
  }
  set logic_cells [llength [lsearch -all -inline -not -regexp [lmap cell $cells {lindex $cell 1}] {^TAPCELL}]]
  set mean_area [expr {$cell_area / $logic_cells}]
  set needed [expr {300 * $mean_area / 4}]
  set bank_free [dict create]
  foreach room $rooms {
    lassign $room x0 y0 x1 y1
    set nearest ""
    set best 1e9
    foreach inst $macros {
      lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
      set distance [expr {abs(($mx0 + $mx1 - $x0 - $x1) / 2) + abs(($my0 + $my1 - $y0 - $y1) / 2)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    if {$nearest eq "" || ![regexp -nocase {bank\D*?(\d+)} [$nearest getName] -> bank]} {
      continue
    }
    set used 0.0
    foreach cell $cells {
      set used [expr {$used + [overlap_area [lindex $cell 2] $room]}]
    }
    dict set bank_free $bank [expr {([dict exists $bank_free $bank] ? [dict get $bank_free $bank] : 0.0) + [overlap_area $room $room] - $used}]
  }
  set short {}
  foreach bank [lsort -integer [dict keys $bank_free]] {
    set free [dict get $bank_free $bank]
    puts [format "bank %d: %.1f um2 free beside the grant, %.1f um2 needed" $bank $free $needed]
    if {$free < $needed} {
      lappend short $bank
    }
  }
  check eco_room [expr {[dict size $bank_free] == 4 && [llength $short] == 0}] \
    [format "%d rooms in %d banks, %.1f um2 a bank for 75 cells of %.3f um2, short in banks {%s}" \
      [llength $rooms] [dict size $bank_free] $needed $mean_area $short]
}

if {$level eq "slu"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {slu_lane slu_gather}} {
      dict set partitions [$inst getName] [box_microns [$inst getBBox]]
    }
  }
  if {[dict size $partitions] != 5} {
    check partitions 0 "[dict size $partitions] partitions in the top, 5 expected"
  }

  # Check the channels between facing partitions
  if {$routed} {
    set widest 0.0
    set channels 0
    set overlaps 0
    dict for {first a} $partitions {
      dict for {second b} $partitions {
        if {$first >= $second} {
          continue
        }
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        if {min($ax1, $bx1) - max($ax0, $bx0) > 0} {
          set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
          set span [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } elseif {min($ay1, $by1) - max($ay0, $by0) > 0} {
          set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
          set span [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } else {
          continue
        }

        # Skip a pair with another partition between them
        set blocked 0
        lassign $span sx0 sy0 sx1 sy1
        set channel [list [expr {min($sx0, $sx1)}] [expr {min($sy0, $sy1)}] [expr {max($sx0, $sx1)}] [expr {max($sy0, $sy1)}]]
        dict for {third c} $partitions {
          if {$third ni [list $first $second] && [overlap_area $c $channel] > 0} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        incr channels
        if {$gap < 0} {
          incr overlaps
        }
        set widest [expr {max($widest, $gap)}]
        puts [format "channel %s to %s: %.3f um" $first $second $gap]
      }
    }
    check channels [expr {$channels >= 5 && $overlaps == 0 && $widest <= 10.0 + 1e-6}] \
      [format "%d channels, widest %.3f um, limit 10 um, %d overlaps" $channels $widest $overlaps]

    # Check that the kernel pins of lane N lie below lane N
    set astray 0
    set kernel 0
    dict for {name box} $pin_boxes {
      if {[regexp {^krd(\d)_} $name -> lane] && [dict exists $partitions u_lane$lane]} {
        incr kernel
        lassign $box x0 y0 x1 y1
        lassign [dict get $partitions u_lane$lane] lx0 ly0 lx1 ly1
        if {$x0 < $lx0 || $x1 > $lx1} {
          incr astray
        }
      }
    }
    check kernel_pins_under_lanes [expr {$kernel > 0 && $astray == 0}] "$astray of $kernel kernel pins outside their lane's span"
  }

  # Check that the top routes M6 over each lane only in the lane's reserved
  # bands, which the lane's abstract leaves open
  if {$routed} {
    set lane_master [[ord::get_db] findMaster slu_lane]
    set lane_height [microns [$lane_master getHeight]]
    set blocked {}
    foreach box [$lane_master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend blocked [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
    set bands {}
    set bottom 0.0
    foreach interval [concat [lsort -real -index 0 $blocked] [list [list $lane_height $lane_height]]] {
      if {[lindex $interval 0] > $bottom + 1e-6} {
        lappend bands [list $bottom [lindex $interval 0]]
      }
      set bottom [expr {max($bottom, [lindex $interval 1])}]
    }
    set tracks [m6_tracks $block]
    set shapes [m6_shapes $block]
    set outside 0
    set reserved_total 0
    set used_total 0
    foreach lane {0 1 2 3} {
      set inst [$block findInst u_lane$lane]
      if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
        check m6_over_lanes 0 "u_lane$lane is missing or not in R0"
        continue
      }
      lassign [dict get $partitions u_lane$lane] lx0 ly0 lx1 ly1
      set lane_bands [lmap band $bands {list [expr {$ly0 + [lindex $band 0]}] [expr {$ly0 + [lindex $band 1]}]}]
      set reserved 0
      foreach y $tracks {
        if {$y > $ly0 && $y < $ly1 && [in_band $y $y $lane_bands]} {
          incr reserved
        }
      }
      set used [dict create]
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1 kind
        if {$x1 <= $lx0 || $x0 >= $lx1 || $y1 <= $ly0 || $y0 >= $ly1} {
          continue
        }
        if {![in_band $y0 $y1 $lane_bands]} {
          incr outside
        }
        foreach index [tracks_under $tracks $y0 $y1] {
          dict set used $index 1
        }
      }
      puts [format "u_lane%d: the top uses %d of the lane's %d reserved M6 tracks" $lane [dict size $used] $reserved]
      incr reserved_total $reserved
      incr used_total [dict size $used]
    }
    check m6_over_lanes [expr {[llength $bands] > 0 && $outside == 0}] \
      [format "%d top M6 shapes over a lane outside its bands, %d of %d reserved tracks in use" $outside $used_total $reserved_total]
  } else {
    puts "check_targets: the top's M6 over the lanes is checked once the top is routed"
  }
}

if {$failed > 0} {
  puts "check_targets: $level $stage FAIL ($failed failed, $passed passed)"
  exit 1
}
puts "check_targets: $level $stage PASS ($passed passed)"
