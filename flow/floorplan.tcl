# Floorplan

source flow/platform.tcl
read_design
read_constraints free

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Count cell area with every flop as its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]

switch $level {
  slu_lane {

    # Keep the core frozen at RTL freeze, which the target utilization sized
    lassign $frozen_core core_width core_height
    puts [format "core %.3f x %.3f um, %.2f%% utilization" $core_width $core_height \
      [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

    # Check that both macro columns and their channel fit
    set macros [macros_of $macro_master]
    set macro_master_db [$db findMaster $macro_master]
    set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
    set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
    set rows_of_macros [expr {[llength $macros] / 2}]
    set stack_height [expr {$rows_of_macros * $macro_height + ($rows_of_macros - 1) * $macro_row_gap}]
    set channel [expr {$core_width - 2 * ($macro_width + [lindex $macro_halo 0])}]
    if {$channel < $min_channel || $stack_height > $core_height} {
      error "lane core $core_width x $core_height um leaves a channel of $channel um and no room for a stack of $stack_height um"
    }
  }

  slu_gather {

    # Keep the core frozen at RTL freeze, which the target utilization sized at the width of lanes 2 and 3
    lassign $frozen_core core_width core_height
    puts [format "core %.3f x %.3f um, %.2f%% utilization" $core_width $core_height \
      [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

    set reorder_macros [macros_of $reorder_master]
    set index_macros [macros_of $index_master]
    if {[llength $reorder_macros] != 8 || [llength $index_macros] != 1} {
      error "expected 8 $reorder_master and 1 $index_master, found [llength $reorder_macros] and [llength $index_macros]"
    }
    set reorder_db [$db findMaster $reorder_master]
    set index_db [$db findMaster $index_master]
    set reorder_width [expr {double([$reorder_db getWidth]) / $dbu}]
    set reorder_height [expr {double([$reorder_db getHeight]) / $dbu}]
    set index_width [expr {double([$index_db getWidth]) / $dbu}]
    set index_height [expr {double([$index_db getHeight]) / $dbu}]
    set row_width [expr {$index_width + 8 * $reorder_width + 5 * $macro_channel}]
    if {$row_width > $core_width || $reorder_height + $min_channel > $core_height} {
      error "gather core $core_width x $core_height um cannot hold a macro row of $row_width x $reorder_height um"
    }
  }

  slu {

    # Read the partitions' outlines from their abstracts
    set lane_db [$db findMaster slu_lane]
    set gather_db [$db findMaster slu_gather]
    set lane_width [expr {double([$lane_db getWidth]) / $dbu}]
    set lane_height [expr {double([$lane_db getHeight]) / $dbu}]
    set gather_width [expr {double([$gather_db getWidth]) / $dbu}]
    set gather_height [expr {double([$gather_db getHeight]) / $dbu}]

    # Stack the lanes' row, the channel above it and the upper row, which
    # holds the gather partition in the east and the top logic in the west
    set lane_row_width [expr {4 * $lane_width + 3 * $lane_channel}]
    set logic_width [expr {2 * $lane_width + $lane_channel}]
    set logic_height [expr {$cell_area / ($logic_utilization / 100.0) / $logic_width}]
    set upper_height [expr {max($gather_height, $logic_height)}]
    set row_width [expr {max($lane_row_width, $logic_width + $lane_channel + $gather_width)}]
    set core_width [snap [expr {$row_width + 2 * $side_strip}] $site_width]
    set core_height [snap [expr {$port_strip + $lane_height + $upper_channel + $upper_height + $side_strip}] $row_height]

    # Keep the core frozen at RTL freeze where the partitions still fit it
    lassign $frozen_core frozen_width frozen_height
    if {$frozen_width < $core_width || $frozen_height < $port_strip + $lane_height + $upper_channel + $gather_height + $side_strip} {
      error [format "frozen core %.3f x %.3f um cannot hold the partitions" $frozen_width $frozen_height]
    }
    puts [format "core %.3f x %.3f um, %.3f x %.3f um from the logic's area" $frozen_width $frozen_height $core_width $core_height]
    set core_width $frozen_width
    set core_height $frozen_height
  }
}

# Make the die, rows and tracks
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_urx $die_ury $core_width $core_height]

switch $level {
  slu_lane {

    # Group the macros by bank, two to a bank
    set banks [dict create]
    foreach inst $macros {
      if {![regexp -nocase {bank\D*?(\d+)} [$inst getName] -> bank]} {
        error "no bank number in macro name [$inst getName]"
      }
      dict lappend banks $bank $inst
    }
    if {[dict size $banks] != $rows_of_macros} {
      error "found banks [dict keys $banks] among [llength $macros] macros"
    }

    # Place bank b in row b from the south, pins facing the channel
    # (the macro pins lie on its west edge, so the west column is mirrored)
    set track_step 0.048
    set stack_lly [snap [expr {$core_lly + ($core_height - $stack_height) * $macro_stack_south_share}] $track_step]
    set east_llx [expr {$core_llx + [snap [expr {$core_width - $macro_width}] $site_width]}]
    foreach bank [lsort -integer [dict keys $banks]] {
      set y [expr {$stack_lly + $bank * ($macro_height + $macro_row_gap)}]
      lassign [dict get $banks $bank] west east
      place_macro -macro_name [$west getName] -location [list $core_llx $y] -orientation MY -exact
      place_macro -macro_name [$east getName] -location [list $east_llx $y] -orientation R0 -exact
      $west setPlacementStatus FIRM
      $east setPlacementStatus FIRM
      puts [format "bank %d: %s at (%.3f %.3f) MY, %s at (%.3f %.3f) R0" $bank \
        [$west getName] $core_llx $y [$east getName] $east_llx $y]
    }

    # Keep pins over the channel between the macro columns
    set channel_llx [expr {$core_llx + $macro_width + [lindex $macro_halo 0]}]
    set channel_urx [expr {$east_llx - [lindex $macro_halo 0]}]
    set_io_pin_constraint -pin_names [ports_matching {krd_*}] \
      -region bottom:[format %.3f-%.3f $channel_llx $channel_urx]
    set_io_pin_constraint -pin_names [ports_matching {dist_* fill_* clk_core rst_core_n scan_*}] \
      -region top:[format %.3f-%.3f $channel_llx $channel_urx]

    # Keep room free for the late change beside each bank's grant, next to
    # the enable pins that it drives, clear of the rows' end caps
    lassign $grant_room room_width room_height
    foreach inst $macros {
      set pin [[$inst findITerm ce_in] getBBox]
      set pin_x [expr {double([$pin xCenter]) / $dbu}]
      set pin_y [expr {double([$pin yCenter]) / $dbu}]
      set halo [expr {[lindex $macro_halo 0] + 1.0}]
      if {$pin_x < ($core_llx + $core_urx) / 2} {
        set x0 [expr {$pin_x + $halo}]
      } else {
        set x0 [expr {$pin_x - $halo - $room_width}]
      }
      set y0 [expr {$pin_y - $room_height / 2}]
      create_blockage -region [list $x0 $y0 [expr {$x0 + $room_width}] [expr {$y0 + $room_height}]] -soft
    }

    # Reserve M6 bands for the top, a third of the M6 tracks, in bands of at
    # most m6_band_max with the M6 supply straps between them
    set m6 [$tech findLayer M6]
    set m6_pitch [expr {double([$m6 getPitch]) / $dbu}]
    set m6_offset 0.016
    set m6_tracks [expr {int(($die_ury - $m6_offset) / $m6_pitch) + 1}]
    set band_tracks_total [expr {int(ceil($m6_tracks * $m6_reserved_share))}]
    set band_count [expr {int(ceil($band_tracks_total * $m6_pitch / $m6_band_max))}]
    set band_tracks [expr {int(ceil(double($band_tracks_total) / $band_count))}]
    set band_period [expr {$m6_tracks / $band_count}]
    for {set band 0} {$band < $band_count} {incr band} {
      set first [expr {$band * $band_period + ($band_period - $band_tracks) / 2}]
      set y0 [expr {$m6_offset + $first * $m6_pitch - $m6_pitch / 2}]
      set y1 [expr {$y0 + $band_tracks * $m6_pitch}]
      create_obstruction -region [list 0 $y0 $die_urx $y1] -layer M6
    }
    puts [format "M6 bands: %d of %d tracks in %d bands of %.2f um" \
      [expr {$band_tracks * $band_count}] $m6_tracks $band_count [expr {$band_tracks * $m6_pitch}]]
  }

  slu_gather {

    # Line the reorder buffer macros up along the north edge under the AXI
    # pins, in back-to-back pairs whose pins face common channels, with the
    # index buffer at the west end facing the first channel
    set track_step 0.048
    set x [expr {$core_llx + [snap [expr {($core_width - $row_width) / 2}] $site_width]}]
    set index_y [snap [expr {$core_ury - $index_height}] $track_step]
    set reorder_y [snap [expr {$core_ury - $reorder_height}] $track_step]
    set index [lindex $index_macros 0]
    place_macro -macro_name [$index getName] -location [list $x $index_y] -orientation MY -exact
    $index setPlacementStatus FIRM
    set row_llx $x
    set x [expr {$x + $index_width + $macro_channel}]
    set word 0
    foreach inst $reorder_macros {
      set orientation [expr {$word % 2 == 0 ? "R0" : "MY"}]
      place_macro -macro_name [$inst getName] -location [list $x $reorder_y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      puts [format "word %d: %s at (%.3f %.3f) %s" $word [$inst getName] $x $reorder_y $orientation]
      set x [expr {$x + $reorder_width}]
      if {$word % 2 == 1} {
        set x [snap [expr {$x + $macro_channel}] $site_width]
      }
      incr word
    }

    # Put the AXI pins north over the macro row, and the beat and command
    # pins west towards the top's lane FIFOs and sequencer
    set_io_pin_constraint -pin_names [ports_matching {m_axi_*}] \
      -region top:[format %.3f-%.3f $row_llx $x]
    set_io_pin_constraint -pin_names [ports_matching {beat_* cmd_* clk_core rst_core_n scan_*}] -region left:*
  }

  slu {

    # Place the lanes in a row along the south edge, u_lane0 in the west.
    # Partition pins on M5 stay on the top's tracks only where x is on a
    # grid common to the sites and the M3 and M5 pitches, so the pitch of
    # the row is rounded down onto that grid, keeping channels within limit
    set block_grid 0.432
    set lane_pitch [snap [expr {$lane_width + $lane_channel}] $block_grid]
    set lane_llx [expr {[snap [expr {$core_llx + $side_strip}] $block_grid] + $block_grid}]
    set lane_lly [snap [expr {$core_lly + $port_strip}] $row_height]
    set lane_ury [expr {$lane_lly + $lane_height}]
    for {set lane 0} {$lane < 4} {incr lane} {
      set x [expr {$lane_llx + $lane * $lane_pitch}]
      place_macro -macro_name u_lane$lane -location [list $x $lane_lly] -orientation R0 -exact
      [$block findInst u_lane$lane] setPlacementStatus FIRM
      set_io_pin_constraint -pin_names [ports_matching krd${lane}_*] \
        -region bottom:[format %.3f-%.3f $x [expr {$x + $lane_width}]]
      puts [format "u_lane%d at (%.3f %.3f)" $lane $x $lane_lly]
    }

    # Place the gather partition over lanes 2 and 3, a channel above them,
    # with its west pins on the M4 and M6 tracks
    set gather_llx [expr {$lane_llx + 2 * $lane_pitch}]
    set gather_lly [snap [expr {$lane_ury + $upper_channel}] 0.192]
    place_macro -macro_name u_gather -location [list $gather_llx $gather_lly] -orientation R0 -exact
    [$block findInst u_gather] setPlacementStatus FIRM
    puts [format "u_gather at (%.3f %.3f)" $gather_llx $gather_lly]

    # Put AXI north over the gather, descriptor, APB and the rest west
    set_io_pin_constraint -pin_names [ports_matching {m_axi_*}] \
      -region top:[format %.3f-%.3f $gather_llx [expr {$gather_llx + $gather_width}]]
    set_io_pin_constraint -pin_names [ports_matching {desc_* apb_* clk_core rst_core_n pclk presetn scan_*}] -region left:*
  }
}

# Cut rows around macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Place pins
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 1.0

write_stage
