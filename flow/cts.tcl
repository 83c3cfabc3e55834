# Clock tree

source flow/platform.tcl
read_db $::env(FLOW_INPUT)
read_constraints free
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_OUTPUT)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Aim the tree at the level's target at the slow corner, under the clock-pin
# slew limit
clock_slew_target

# Take the SRAM clock pins off the clock net. The builder would put them on a
# tree of their own, clocked well before the registers that talk to them, and
# hold repair would pay for the difference.
set parked {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    if {$master in $sram_masters} {
      set iterm [$block findITerm [get_full_name $pin]]
      lappend parked $iterm
      $iterm disconnect
    } elseif {[dict exists $insertion_targets $master]} {
      lappend partition_pins [get_full_name $pin]
    }
  }
}
puts "parked [llength $parked] SRAM clock pins"

# Take the partitions' clock pins off the net as well where the level gives
# them a trunk. The builder would otherwise balance the top's registers
# against each partition's latest internal path, and reach the partitions
# through the registers' tree.
set trunk_pins {}
if {[info exists trunk_buffer]} {
  foreach name $partition_pins {
    set iterm [$block findITerm $name]
    lappend trunk_pins $iterm
    $iterm disconnect
  }
  puts "parked [llength $trunk_pins] partition clock pins for the trunk"
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -repair_clock_nets
set_propagated_clock [all_clocks]

# Find whether a clock net lies behind a clock gate
proc gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return 0
}

# Collect the drivers of the ungated leaf nets
set leaf_drivers {}
set seen [dict create]
foreach pin [register_clock_pins] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![gated $net]} {
    lappend leaf_drivers [$driver getInst]
  }
}

# Hang the SRAM clock pins on the register tree, so that each SRAM is
# clocked with the registers around it. A pin joins the nearest leaf buffer,
# and the pins whose leaves share a driver form a branch: a buffer on that
# driver's input feeds one buffer sized for each SRAM's 25 fF clock pin. The
# branch has as many stages as the registers' path, and the tree's own nets
# keep the loads that the builder sized them for. Hung straight on a leaf's
# input, 14 SRAM buffers and their wires took one net of the gather
# partition to 100 ps at SS. Each new buffer stands halfway to its loads,
# which splits the long wires between its input and output nets.
set groups [dict create]
foreach iterm $parked {
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach inst $leaf_drivers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      break
    }
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "leaf buffer [$best getName] is not driven by a buffer"
  }
  dict lappend groups [[$driver getInst] getName] $iterm
  puts [format "%s/%s joins %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Build each branch
set count 0
set branch 0
dict for {driver_name iterms} $groups {
  set driver [$block findInst $driver_name]
  set trunk [[$driver findITerm A] getNet]
  set pin_names {}
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    $iterm connect $trunk
    lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set x_sum [expr {$x_sum + [[$iterm getBBox] xCenter]}]
    set y_sum [expr {$y_sum + [[$iterm getBBox] yCenter]}]
  }
  lassign [$driver getLocation] x y
  set branch_x [expr {($x + $x_sum / [llength $iterms]) / 2}]
  set branch_y [expr {($y + $y_sum / [llength $iterms]) / 2}]
  insert_buffer -buffer_cell $sram_branch_buffer -net [$trunk getName] -load_pins [get_pins $pin_names] \
    -location [list [expr {$branch_x / $dbu}] [expr {$branch_y / $dbu}]] \
    -buffer_name clkbuf_sram_branch_$branch -net_name clknet_sram_branch_$branch
  set branch_net [[[lindex $iterms 0] getNet] getName]
  foreach iterm $iterms pin_name $pin_names {
    set box [$iterm getBBox]
    set x [expr {($branch_x + [$box xCenter]) / 2}]
    set y [expr {($branch_y + [$box yCenter]) / 2}]
    insert_buffer -buffer_cell $sram_clock_buffer -net $branch_net -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_sram_$count -net_name clknet_sram_$count
    incr count
  }
  puts "branch $branch on the input of $driver_name feeds [llength $iterms] SRAM clock pins"
  incr branch
}

# Split the long spurs of the leaf nets where the level asks for it. A
# clock gate 52 um from its leaf buffer read 57.5 ps of slew at SS on the
# routed wires, 30 ps of it in its own wire, while the placement's estimate
# read 41 ps. Each load farther than the reach gets a buffer halfway.
if {[info exists clock_spur_reach]} {
  set spurs 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    foreach iterm [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
      set box [$iterm getBBox]
      set load_x [expr {double([$box xCenter]) / $dbu}]
      set load_y [expr {double([$box yCenter]) / $dbu}]
      if {abs($load_x - $x) + abs($load_y - $y) > $clock_spur_reach} {
        insert_buffer -buffer_cell $clock_spur_buffer -net [$net getName] \
          -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
          -location [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]] \
          -buffer_name clkbuf_spur_$spurs -net_name clknet_spur_$spurs
        incr spurs
      }
    }
  }
  puts "split $spurs spurs of the leaf nets"
}

# Trunk for the partitions, where the level has one. Each partition's clock
# pin gets a buffer beside it, so that the long wires end on buffers and are
# routed on the clock layers. The buffers of the partitions in the row are
# paired off by position into an H, with a node midway between each pair
# and pair of pairs, in the channel over the row. Other partitions hang on
# the H's top node, and repeaters carry the port to it.

# Name an instance's pin
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find a pin's centre in microns
proc pin_place {pin} {
  global dbu
  set box [$pin getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Insert a trunk buffer that drives the given loads
proc trunk_buffer_at {net loads x y} {
  global trunk_buffer trunk_nodes
  set number [llength $trunk_nodes]
  set inst [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] \
    -load_pins [lmap iterm $loads {get_pins [iterm_name $iterm]}] -location [list $x $y] \
    -buffer_name clkbuf_trunk_$number -net_name clknet_trunk_$number]
  lappend trunk_nodes $inst
  return $inst
}

# Pair the leaves off by position, a node midway between each pair
proc trunk_split {net leaves y} {
  set sorted [lsort -real -index 1 [lmap leaf $leaves {list $leaf [lindex [pin_place $leaf] 0]}]]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    if {[llength $part] > 1} {
      set x [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
      set members [lmap entry $part {lindex $entry 0}]
      set node [trunk_buffer_at $net $members $x $y]
      trunk_split [[$node findITerm Y] getNet] $members $y
    }
  }
}

# Split a trunk node's long branches with repeaters, and isolate its
# longest branches behind a buffer at the node while it drives more than two
# reaches of wire. A node that drove three branches of 54 to 104 um read
# 84 ps of slew at SS at the far end, against the 50 ps limit.
proc trunk_relieve {node} {
  global trunk_spacing trunk_reach
  set net [[$node findITerm Y] getNet]
  lassign [pin_place [$node findITerm Y]] x y
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set limit [expr {[llength $loads] > 1 ? $trunk_reach : $trunk_spacing}]
  set branches {}
  set total 0.0
  foreach load $loads {
    lassign [pin_place $load] load_x load_y
    set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set hops [expr {max(1, int(ceil($length / $limit)))}]
    set target $load
    for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
      set share [expr {double($hop) / $hops}]
      set repeater [trunk_buffer_at $net [list $target] [expr {$x + $share * ($load_x - $x)}] \
        [expr {$y + $share * ($load_y - $y)}]]
      set target [$repeater findITerm A]
    }
    lappend branches [list $target [expr {$length / $hops}]]
    set total [expr {$total + $length / $hops}]
  }
  foreach branch [lsort -real -decreasing -index 1 $branches] {
    if {$total <= 2 * $trunk_reach || [llength $branches] < 2} {
      break
    }
    lassign $branch target length
    trunk_buffer_at $net [list $target] $x $y
    set total [expr {$total - $length}]
  }
}

# Find how far the top's registers come after the latest partition's
# registers, less that partition's planned lateness
proc registers_error {} {
  global partition_pins insertion_targets balance_lateness block
  set wanted [tcl::mathfunc::max {*}[lmap name $partition_pins {
    set master [[[[$block findITerm $name] getInst] getMaster] getName]
    expr {[clock_arrival [get_pins $name] slow] + [dict get $insertion_targets $master] \
      - [dict get $balance_lateness $master]}}]]
  return [expr {[mean [lmap pin [register_clock_pins] {clock_arrival $pin slow}]] - $wanted}]
}

if {[llength $trunk_pins] > 0} {
  set port [$block findBTerm $core_clock]
  set port_net [$port getNet]
  set registers_root [[lindex [$port_net getITerms] 0] getInst]
  foreach iterm $trunk_pins {
    $iterm connect $port_net
  }

  # Put a buffer beside each partition's clock pin
  set trunk_nodes {}
  set leaves {}
  foreach iterm $trunk_pins {
    lappend leaves [[trunk_buffer_at $port_net [list $iterm] {*}[pin_place $iterm]] findITerm A]
  }

  # Find the row, the partitions whose clock pins share the commonest height
  set rows [dict create]
  foreach iterm $trunk_pins leaf $leaves {
    dict lappend rows [format %.1f [lindex [pin_place $iterm] 1]] $leaf
  }
  set row {}
  dict for {height members} $rows {
    if {[llength $members] > [llength $row]} {
      set row $members
      set row_y $height
    }
  }
  set xs [lmap leaf $row {lindex [pin_place $leaf] 0}]
  set top_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set top_y [expr {$row_y + $trunk_row_offset}]

  # Place the top node over the row and pair the row off below it
  set top [trunk_buffer_at $port_net $leaves $top_x $top_y]
  trunk_split [[$top findITerm Y] getNet] $row $top_y

  # Carry the port to the top node through evenly spaced repeaters, the
  # first one at the port
  lassign [pin_place $port] port_x port_y
  set stages [expr {int(ceil((abs($top_x - $port_x) + abs($top_y - $port_y)) / $trunk_spacing))}]
  set load [$top findITerm A]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set inst [trunk_buffer_at $port_net [list $load] \
      [expr {$port_x + $share * ($top_x - $port_x)}] [expr {$port_y + $share * ($top_y - $port_y)}]]
    set load [$inst findITerm A]
  }

  # Relieve the nodes that the level's reach calls for
  if {[info exists trunk_reach]} {
    foreach node $trunk_nodes {
      trunk_relieve $node
    }
  }

  # Give the trunk's nets the routing rule of the builder's upper levels
  create_ndr -name trunk {*}$trunk_rule
  foreach inst $trunk_nodes {
    assign_ndr -ndr trunk -net [[[$inst findITerm Y] getNet] getName]
  }
  estimate_parasitics -placement
  foreach name $partition_pins {
    puts [format "%s on the trunk at %.1f ps" $name [clock_arrival [get_pins $name] slow]]
  }

  # Hang the registers' tree on the latest trunk node within a repeater's
  # reach of its first branch. The registers then share most of the
  # partitions' long wires, and with them the error of their estimate, which
  # reads about 8% slower than the extracted wires and 10% faster than the
  # global routes. The builder's buffers ahead of that branch are left
  # without load and removed.
  set branch $registers_root
  set unused {}
  while 1 {
    set loads [lmap iterm [[[$branch findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    lappend unused $branch
    set branch [lindex $loads 0]
  }
  lassign [pin_place [$branch findITerm A]] branch_x branch_y
  set hang ""
  foreach inst $trunk_nodes {
    if {[$inst findITerm A] in $leaves} {
      continue
    }
    lassign [pin_place [$inst findITerm Y]] x y
    set arrival [clock_arrival [get_pins [$inst getName]/Y] slow]
    if {abs($x - $branch_x) + abs($y - $branch_y) <= $trunk_spacing && ($hang eq "" || $arrival > $hang_arrival)} {
      set hang $inst
      set hang_arrival $arrival
    }
  }
  if {$hang eq ""} {
    error "no trunk node within $trunk_spacing um of the registers' first branch [$branch getName]"
  }
  set input [$branch findITerm A]
  $input disconnect
  $input connect [[$hang findITerm Y] getNet]
  foreach inst $unused {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts [format "registers' tree hung on %s at %.1f ps" [$hang getName] $hang_arrival]

  # Relieve the node that took the registers' tree, and route the new
  # repeaters like the rest of the trunk
  if {[info exists trunk_reach]} {
    set count [llength $trunk_nodes]
    trunk_relieve $hang
    foreach inst [lrange $trunk_nodes $count end] {
      assign_ndr -ndr trunk -net [[[$inst findITerm Y] getNet] getName]
    }
    puts "trunk of [llength $trunk_nodes] buffers"
  }

  # Hold the registers' tree back with delay buffers at its first branch
  # until the latest partition's registers come no earlier than their
  # planned lateness after the top's, and trim the last one. Every partition
  # can then be padded to the registers.
  estimate_parasitics -placement
  set added 0
  while {$added < 16 && [registers_error] < 0} {
    set inst [insert_buffer -buffer_cell $balance_buffer -net [[$input getNet] getName] \
      -load_pins [get_pins [iterm_name $input]] -location [list $branch_x $branch_y] \
      -buffer_name clkbuf_registers_delay_[incr added] -net_name clknet_registers_delay_$added]
    set input [$inst findITerm A]
    estimate_parasitics -placement
  }
  if {$added > 0} {
    set buffer [[$input getInst] getName]
    set best_error ""
    foreach cell $balance_trim_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set error [registers_error]
      if {$error >= 0 && ($best_error eq "" || $error < $best_error)} {
        set best_cell $cell
        set best_error $error
      }
    }
    replace_cell $buffer $best_cell
    estimate_parasitics -placement
  }
  puts [format "registers' tree held back by %d delay buffers, %.1f ps after its plan" $added [registers_error]]
}

# Balance each partition against the top's registers. A partition's
# registers are clocked at its pin's arrival plus its planned insertion
# delay, and should come its planned lateness after the top's registers.
# The builder takes the view's latest internal path for that, so delay
# buffers go in front of each partition that comes out early, until the
# error is under half a buffer's delay, and the last one is then sized to
# bring the error under a few picoseconds.
proc partition_error {pin master} {
  global top_latency balance_lateness insertion_targets
  return [expr {[clock_arrival $pin slow] + [dict get $insertion_targets $master] \
    - [dict get $balance_lateness $master] - $top_latency}]
}

# With a trunk, the buffer beside each pin can be trimmed as well, and its
# sizes span about two thirds of a delay buffer's step. A delay buffer then
# goes in only where a partition is three quarters of a step early.
set balance_stop [expr {[llength $trunk_pins] > 0 ? 0.75 : 0.5}]

if {[llength $partition_pins] > 0} {
  estimate_parasitics -placement
  set top_latency [mean [lmap pin [register_clock_pins] {clock_arrival $pin slow}]]
  foreach name $partition_pins {
    set pin [get_pins $name]
    set master [[[[$block findITerm $name] getInst] getMaster] getName]
    set step $balance_step
    set added 0
    while {$added < 16} {
      set early [expr {-[partition_error $pin $master]}]
      if {$added > 0} {
        set step [expr {$last_early - $early}]
      }
      if {$early <= $step * $balance_stop} {
        break
      }
      set last_early $early
      set box [[$block findITerm $name] getBBox]
      set suffix [string map {/ _} $name]_[incr added]
      insert_buffer -buffer_cell $balance_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
        -buffer_name clkbuf_balance_$suffix -net_name clknet_balance_$suffix
      estimate_parasitics -placement
    }

    # Trim the last delay buffer's strength to the size that comes nearest,
    # or that of the trunk's buffer beside the pin where none was added
    if {$added > 0 || [llength $trunk_pins] > 0} {
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
        -filter "direction==output"]]]
      set best_error ""
      foreach cell $balance_trim_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set error [expr {abs([partition_error $pin $master])}]
        if {$best_error eq "" || $error < $best_error} {
          set best_cell $cell
          set best_error $error
        }
      }
      replace_cell $buffer $best_cell
      estimate_parasitics -placement
    }
    puts [format "%s at %.1f ps, its registers %.1f ps after the top's at %.1f ps, %d delay buffers" \
      $name [clock_arrival $pin slow] [expr {[partition_error $pin $master] + [dict get $balance_lateness $master]}] \
      $top_latency $added]
  }
}

# Legalize the tree's cells
detailed_placement

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints free
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -scenes slow > $reports/skew_before_repair.rpt
report_checks -path_delay max -digits 1 > $reports/setup_before_repair.rpt
report_checks -path_delay min -digits 1 > $reports/hold_before_repair.rpt

# Repair setup at the slow corner and hold at both, keeping a hold margin
# for the routed wires
repair_design
reserve_setup on
reserve_hold on
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
reserve_setup off
reserve_hold off
detailed_placement
check_placement

# Hold a partition's tree to its planned insertion delay, which the top's
# tree counts on
estimate_parasitics -placement
set figures [clock_figures {slow fast}]
if {[dict exists $insertion_targets $level]} {
  set latency [dict get $figures clock_latency_slow_ps]
  set target [dict get $insertion_targets $level]
  puts [format "insertion delay %.1f ps against the plan's %d ps" $latency $target]
  if {abs($latency - $target) > $insertion_tolerance} {
    error "insertion delay $latency ps is more than $insertion_tolerance ps off the plan's $target ps"
  }
}

# Report the tree and the timing
report_clock_skew -scenes slow > $reports/skew.rpt
report_clock_latency -scenes slow > $reports/latency.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
write_summary $reports/summary.txt $figures

write_stage
