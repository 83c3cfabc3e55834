# Floorplan check

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CHECK_LEVEL)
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

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc side_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set distances [list bottom [expr {$y0 - $dy0}] top [expr {$dy1 - $y1}] left [expr {$x0 - $dx0}] right [expr {$dx1 - $x1}]]
  set side bottom
  set nearest 1e9
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

# Read the kit's LEFs, the macros' and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  error "no layout $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_llx die_lly die_urx die_ury
lassign $core core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "check_floorplan: %s, die %.3f x %.3f um, core %.3f x %.3f um" $level \
  [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] $core_width $core_height]

# Check the flow's routing layers
set top_layer [expr {$level eq "slu" ? "M7" : "M6"}]
regexp {^(M\d)-(M\d)$} $signal_layers -> lowest highest
check routing_layers [expr {$highest eq $top_layer && [string index $lowest 1] >= 1}] "signal layers $signal_layers, limit M1-$top_layer"

# Check that every instance is placed, and gather cells, macros and flops
set cells {}
set macros {}
set cell_area 0.0
set scan_flops 0
set plain_flops 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[is_physical $master]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  lappend cells $box
  set cell_area [expr {$cell_area + [overlap_area $box $box]}]
  if {[regexp {^SDF[HL]x} [$master getName]]} {
    incr scan_flops
  } elseif {[regexp {^DFF} [$master getName]]} {
    incr plain_flops
  }
}
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
check scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops"
set macro_area 0.0
foreach inst $macros {
  set box [box_microns [$inst getBBox]]
  set macro_area [expr {$macro_area + [overlap_area $box $box]}]
}
set core_area [expr {$core_width * $core_height}]
puts [format "placed utilization %.1f%% (cells %.1f um2 with repairs, macros %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# Check the utilization as planned, from the layout just after the scan swap:
# the core is snapped to whole rows and sites, which moves it by under 0.3
# points, so 0.5 points of tolerance are allowed
if {$level ne "slu"} {
  set swapped_area 0.0
  set scan_db [ord::get_db]
  set swapped [open $::env(CHECK_SWAPPED_DEF)]
  set in_components 0
  while {[gets $swapped line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+) } $line -> master_name]} {
      set master [$scan_db findMaster $master_name]
      if {$master eq "NULL"} {
        error "master $master_name of the swapped layout is not in the LEFs"
      }
      if {![$master isBlock] && ![is_physical $master]} {
        set swapped_area [expr {$swapped_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $swapped
  set planned [expr {100.0 * ($swapped_area + $macro_area) / $core_area}]
  check utilization [expr {abs($planned - $utilization) <= 0.5 && $utilization == [dict get {slu_lane 62.0 slu_gather 64.0} $level]}] \
    [format "%.2f%% of the core with scan flops before repair, target %.1f%%" $planned $utilization]
}

# Check the pin sides
set pin_sides [dict get {
  slu_lane {krd_* bottom dist_* top fill_* top}
  slu_gather {m_axi_* top beat_* left cmd_* left}
  slu {krd0_* bottom krd1_* bottom krd2_* bottom krd3_* bottom m_axi_* top desc_* left apb_* left}
} $level]
set pin_boxes [dict create]
set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [box_microns [$bterm getBBox]]
  dict set pin_boxes $name $box
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      dict lappend pin_groups $pattern [list $name [side_of $box $die]]
    }
  }
}
foreach {pattern side} $pin_sides {
  set wrong {}
  set count 0
  if {[dict exists $pin_groups $pattern]} {
    foreach pin [dict get $pin_groups $pattern] {
      incr count
      if {[lindex $pin 1] ne $side} {
        lappend wrong [lindex $pin 0]
      }
    }
  }
  check pins_$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 2]"
}

# Check the pins' layers against the routing limit
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string index $layer 1] > [string index $top_layer 1] && [$bterm getSigType] ni {POWER GROUND}} {
        incr high_pins
      }
    }
  }
}
check pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"

# Check the keep-outs around macros
if {$level ne "slu"} {
  lassign $macro_halo halo_x halo_y
  set intruders 0
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
    foreach box $cells {
      if {[overlap_area $box $keepout] > 0} {
        incr intruders
      }
    }
  }
  check keepouts [expr {$intruders == 0}] "$intruders cells within the macro halo of $halo_x x $halo_y um"
}

# Find the pin edge of a fakeram, whose pins lie on its west side in R0
proc pin_edge {inst} {
  return [dict get {R0 left MY right MX left R180 right} [$inst getOrient]]
}

if {$level eq "slu_lane"} {

  # Check the outline
  set ratio [expr {$core_height / $core_width}]
  check outline [expr {abs($ratio - $aspect_ratio) < 0.02 && $aspect_ratio == 2.0}] [format "core height over width %.3f" $ratio]

  # Check the macro columns: bank b in row b from the south, pins facing
  # the channel, flush with the core's edges
  set rows [lsort -real -unique [lmap inst $macros {expr {[microns [[$inst getBBox] yMin]]}}]]
  check macro_count [expr {[llength $macros] == 8 && [llength $rows] == 4}] "[llength $macros] macros in [llength $rows] rows"
  set misplaced {}
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set west [expr {$x0 < ($core_llx + $core_urx) / 2}]
    set facing [expr {[pin_edge $inst] eq ($west ? "right" : "left")}]
    set flush [expr {$west ? abs($x0 - $core_llx) < 0.06 : abs($x1 - $core_urx) < 0.06}]
    regexp -nocase {bank\D*?(\d+)} [$inst getName] -> bank
    set row [lsearch -real $rows $y0]
    if {!$facing || !$flush || $row != $bank} {
      lappend misplaced "[$inst getName] ([$inst getOrient], row $row)"
    }
  }
  check macro_columns [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

  # Check the reserved M6 bands: full width, at most m6_band_max tall, a
  # third of the tracks, and no supply strap or pin inside
  set m6 [$tech findLayer M6]
  set m6_pitch [microns [$m6 getPitch]]
  set band_tracks 0
  set bands {}
  set bad_bands 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    lassign [box_microns $box] x0 y0 x1 y1
    lappend bands [list $y0 $y1]
    set tracks [expr {int(floor(($y1 - 0.016) / $m6_pitch)) - int(ceil(($y0 - 0.016) / $m6_pitch)) + 1}]
    incr band_tracks $tracks
    if {$y1 - $y0 > 15.0 + 1e-6 || $x0 > $die_llx || $x1 < $die_urx} {
      incr bad_bands
    }
  }
  set all_tracks [expr {int(floor(($die_ury - 0.016) / $m6_pitch)) + 1}]
  set share [expr {double($band_tracks) / $all_tracks}]
  check m6_bands [expr {[llength $bands] > 0 && $bad_bands == 0 && $share >= 1.0 / 3.0 - 1e-9}] \
    [format "%d bands, %d of %d M6 tracks (%.1f%%), %d too tall or short of the width" [llength $bands] $band_tracks $all_tracks [expr {100 * $share}] $bad_bands]

  set crossing 0
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        incr straps
        foreach band $bands {
          if {[$box yMax] / double($dbu) > [lindex $band 0] && [$box yMin] / double($dbu) < [lindex $band 1]} {
            incr crossing
          }
        }
      }
    }
  }
  check m6_straps [expr {$straps > 0 && $crossing == 0}] "$straps M6 supply straps, $crossing inside a band"

  # Check that each bank keeps room for the late change
  # The late change may add or move 300 cells a lane, a quarter of them at each bank's grant, so the two rooms
  # beside a bank's macros must keep that much free area at the lane's mean cell area.
  lassign $grant_room room_width room_height
  set needed [expr {300 * $cell_area / [llength $cells] / 4}]
  set bank_free {}
  foreach inst $macros {
    lassign [box_microns [[$inst findITerm ce_in] getBBox]] px0 py0 px1 py1
    set pin_x [expr {($px0 + $px1) / 2}]
    set pin_y [expr {($py0 + $py1) / 2}]
    set halo [expr {[lindex $macro_halo 0] + 1.0}]
    if {[pin_edge $inst] eq "right"} {
      set room [list [expr {$pin_x + $halo}] [expr {$pin_y - $room_height / 2}] [expr {$pin_x + $halo + $room_width}] [expr {$pin_y + $room_height / 2}]]
    } else {
      set room [list [expr {$pin_x - $halo - $room_width}] [expr {$pin_y - $room_height / 2}] [expr {$pin_x - $halo}] [expr {$pin_y + $room_height / 2}]]
    }
    set used 0.0
    foreach box $cells {
      set used [expr {$used + [overlap_area $box $room]}]
    }
    set free [expr {$room_width * $room_height - $used}]
    puts [format "grant room beside %s: %.1f um2 free" [$inst getName] $free]
    regexp {u_bank(\d+)} [$inst getName] -> bank
    if {![dict exists $bank_free $bank]} {
      dict set bank_free $bank 0.0
    }
    dict set bank_free $bank [expr {[dict get $bank_free $bank] + $free}]
  }
  set short {}
  dict for {bank free} $bank_free {
    if {$free < $needed} {
      lappend short "bank $bank [format %.1f $free] um2"
    }
  }
  check grant_room [expr {[dict size $bank_free] == 4 && [llength $short] == 0}] \
    "[dict size $bank_free] banks, each needs [format %.1f $needed] um2 free, short: $short"
}

if {$level eq "slu_gather"} {

  # Check the macro row along the north edge, pins facing common channels
  set far {}
  set reorder 0
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {[[$inst getMaster] getName] eq $reorder_master} {
      incr reorder
    }
    if {$core_ury - $y1 > 0.1} {
      lappend far [$inst getName]
    }
  }
  check macro_row [expr {[llength $macros] == 9 && $reorder == 8 && [llength $far] == 0}] \
    "[llength $macros] macros, $reorder reorder buffer macros, [llength $far] off the north edge"
  set sorted [lsort -real -index 0 [lmap inst $macros {list [microns [[$inst getBBox] xMin]] [pin_edge $inst]}]]
  set edges [lmap entry $sorted {lindex $entry 1}]
  check macro_orientation [expr {$edges eq {right left right left right left right left right}}] "pin edges from the west: $edges"
}

if {$level eq "slu"} {

  # Check the lanes in a row along the south edge, u_lane0 in the west
  set lanes {}
  foreach lane {0 1 2 3} {
    lappend lanes [box_microns [[$block findInst u_lane$lane] getBBox]]
  }
  set gather [box_microns [[$block findInst u_gather] getBBox]]
  set row_ok 1
  set widest 0.0
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $lanes $lane] x0 y0 x1 y1
    if {$y0 != [lindex $lanes 0 1] || $y0 - $core_lly > 10.0} {
      set row_ok 0
    }
    if {$lane > 0} {
      set channel [expr {$x0 - [lindex $lanes [expr {$lane - 1}] 2]}]
      set widest [expr {max($widest, $channel)}]
      if {$channel <= 0} {
        set row_ok 0
      }
    }
  }
  check lane_row $row_ok "four lanes in a row along the south edge, west to east"
  check lane_channels [expr {$widest <= 10.0 + 1e-6 && $lane_channel <= 10.0}] [format "widest channel %.3f um" $widest]

  # Check the gather partition over lanes 2 and 3, at most 10 um above them
  lassign $gather gx0 gy0 gx1 gy1
  set gap [expr {$gy0 - [lindex $lanes 0 3]}]
  check gather_place [expr {$gx0 >= [lindex $lanes 1 2] && $gx0 <= [lindex $lanes 2 0] + 1.0 && $gx1 <= [lindex $lanes 3 2] + 1.0 && $gap > 0 && $gap <= 10.0 + 1e-6}] \
    [format "gather at (%.3f %.3f), %.3f um above the lanes" $gx0 $gy0 $gap]

  # Check that the kernel pins of lane N lie below lane N
  set astray 0
  dict for {name box} $pin_boxes {
    if {[regexp {^krd(\d)_} $name -> lane]} {
      lassign $box x0 y0 x1 y1
      if {$x0 < [lindex $lanes $lane 0] || $x1 > [lindex $lanes $lane 2]} {
        incr astray
      }
    }
  }
  check kernel_pins_below_lanes [expr {$astray == 0}] "$astray kernel pins outside their lane's span"

  # Check that most of the top's own logic lies north-west, over lanes 0 and 1
  set north_west 0.0
  foreach box $cells {
    lassign $box x0 y0 x1 y1
    if {$y0 >= [lindex $lanes 0 3] && $x1 <= $gx0} {
      set north_west [expr {$north_west + [overlap_area $box $box]}]
    }
  }
  set share [expr {100.0 * $north_west / $cell_area}]
  check top_logic [expr {$share >= 50.0}] [format "%.1f%% of the top's cell area north-west of the gather" $share]
}

puts "check_floorplan: $level $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
