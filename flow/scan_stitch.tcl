# Scan chain stitching

source flow/platform.tcl
read_db $::env(FLOW_INPUT)
read_constraints free

set block [ord::get_db_block]
set start [clock seconds]

# Net and cell queries
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow a clock pin back through buffers and clock gates to its port
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set root [[lindex $ports 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net $name is driven by [$inst getName] ($master_name)"
    }
  }
  dict set clock_roots $name $root
  return $root
}

# Collect the scan flops by clock
set flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  incr flop_count
}
dict for {clock members} $flops {
  puts "scan flops on $clock: [llength $members]"
}

# Find each synchronizer's first stage and the flop that it feeds. The pair
# is kept together in a chain, first stage ahead, and never at either end of
# a chain, so that the first stage feeds only its own second stage.
set first_stage_pattern {*_sync.first_stage*}
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match $first_stage_pattern [$inst getName]] || [[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D"} {
          lappend loads [$next getInst]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  dict set second_stage [$inst getName] [lindex $loads 0]
  puts "synchronizer [$inst getName] -> [[lindex $loads 0] getName]"
}
puts "synchronizer first stages: [dict size $second_stage]"

# Sort the ports into the level's own chains and those of its blocks. The
# RTL leaves an own chain's input unread and ties its output low.
set own_indexes {}
set block_indexes {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    if {[llength [[$port getNet] getITerms]] == 0} {
      lappend own_indexes $index
    } else {
      lappend block_indexes $index
    }
  }
}
set own_indexes [lsort -integer $own_indexes]
set block_indexes [lsort -integer $block_indexes]
if {[llength $own_indexes] == 0} {
  error "no unread scan_in port is left for the level's own chains"
}

# Share the own chains out among the clocks in proportion to their flops,
# at least one each, largest clock first
set clocks [lsort -command {apply {{a b} {
  global flops
  expr {[llength [dict get $flops $b]] - [llength [dict get $flops $a]]}
}}} [dict keys $flops]]
set chain_total [llength $own_indexes]
set chains_of [dict create]
set given 0
foreach clock [lrange $clocks 1 end] {
  set share [expr {max(1, round(double([llength [dict get $flops $clock]]) * $chain_total / $flop_count))}]
  dict set chains_of $clock $share
  incr given $share
}
dict set chains_of [lindex $clocks 0] [expr {$chain_total - $given}]
if {[dict get $chains_of [lindex $clocks 0]] < 1} {
  error "[llength $clocks] clocks for $chain_total chains"
}

# Find the core edge nearest the scan ports. Each chain takes a slab that
# reaches in from that edge, and snakes through an even number of bands in
# it, so that it starts and ends on the edge and its port wires stay short.
set core [$block getCoreArea]
set port_x 0.0
set port_y 0.0
foreach index $own_indexes {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [[$block findBTerm $name] getBBox]
    set port_x [expr {$port_x + [$box xCenter] / (2.0 * [llength $own_indexes])}]
    set port_y [expr {$port_y + [$box yCenter] / (2.0 * [llength $own_indexes])}]
  }
}
set edges [list \
  west [expr {$port_x - [$core xMin]}] east [expr {[$core xMax] - $port_x}] \
  south [expr {$port_y - [$core yMin]}] north [expr {[$core yMax] - $port_y}]]
set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
set band_height [expr {sqrt(3.0 * [$core dx] * [$core dy] / $flop_count)}]
puts [format "chains start and end on the %s edge, bands about %.2f um" $edge [expr {$band_height / 1000.0}]]

proc place_of {box} {
  global core edge
  switch $edge {
    west {return [list [$box yMin] [expr {[$box xMin] - [$core xMin]}]]}
    east {return [list [$box yMin] [expr {[$core xMax] - [$box xMin]}]]}
    south {return [list [$box xMin] [expr {[$box yMin] - [$core yMin]}]]}
    north {return [list [$box xMin] [expr {[$core yMax] - [$box yMin]}]]}
  }
}

# Order each clock's flops along the edge, with second stages riding on
# their first stage
set chains {}
set chain_index 0
foreach clock $clocks {
  set riders [dict values $second_stage]
  set units {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $riders} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
      lappend unit [dict get $second_stage [$inst getName]]
    }
    lappend units [list {*}[place_of [$inst getBBox]] $unit]
  }
  set units [lsort -integer -index 0 $units]

  # Give the slabs to the clock's ports in the same order along the edge
  set count [dict get $chains_of $clock]
  set ports {}
  foreach index [lrange $own_indexes $chain_index [expr {$chain_index + $count - 1}]] {
    lappend ports [list $index [lindex [place_of [[$block findBTerm "scan_in\[$index\]"] getBBox]] 0]]
  }
  set ports [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
  incr chain_index $count

  # Cut the order into slabs that differ by at most one flop. A pair that
  # would cross a cut swaps places with the next single flop.
  set clock_flops [llength [dict get $flops $clock]]
  set position 0
  for {set part 0} {$part < $count} {incr part} {
    set target [expr {$clock_flops / $count + ($part < $clock_flops % $count)}]
    set slab {}
    set length 0
    while {$length < $target} {
      set entry [lindex $units $position]
      if {$length + [llength [lindex $entry 2]] > $target} {
        set next [expr {$position + 1}]
        while {[llength [lindex $units $next 2]] != 1} {
          incr next
        }
        set units [linsert [lreplace $units $next $next] $position [lindex $units $next]]
        set entry [lindex $units $position]
      }
      lappend slab $entry
      incr length [llength [lindex $entry 2]]
      incr position
    }

    # Snake through the slab's bands, out from the edge and back
    set extent [expr {[lindex $slab end 0] - [lindex $slab 0 0]}]
    set bands [expr {max(2, 2 * round($extent / (2.0 * $band_height)))}]
    set size [llength $slab]
    set chain {}
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $slab [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]]
      set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $order -index 1 $members] {
        lappend chain [lindex $entry 2]
      }
    }

    # Move the nearest single flop to each end that holds a pair
    set singles [lsearch -all -exact [lmap unit $chain {llength $unit}] 1]
    set first [lindex $singles 0]
    set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
    set last [lindex $singles end]
    set chain [linsert [lreplace $chain $last $last] end [lindex $chain $last]]
    lappend chains [list [lindex $ports $part] $clock [concat {*}$chain]]
  }
}

# Stitch each chain from its scan_in port to its scan_out port
foreach entry $chains {
  lassign $entry index clock members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set span 0
  set last_box ""
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set box [$inst getBBox]
    if {$last_box ne ""} {
      incr span [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set last_box $box
  }

  # Drive the output port's buffer from the chain's end in place of its tie
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[driver_of $port_net] getInst]
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  set tie [[driver_of $tie_net] getInst]
  if {![is_buffer $buffer] || ![regexp {^TIE} [[$tie getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a tied buffer"
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[dict exists $second_stage [$end getName]]} {
      error "chain $index ends on synchronizer stage [$end getName]"
    }
  }
  set in_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set out_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set first_box [[lindex $members 0] getBBox]
  set in_span [expr {abs([$in_box xMin] - [$first_box xMin]) + abs([$in_box yMin] - [$first_box yMin])}]
  set out_span [expr {abs([$out_box xMin] - [$box xMin]) + abs([$out_box yMin] - [$box yMin])}]
  puts [format "chain %d on %s: %d flops, %.0f um from flop to flop, %.0f um from scan_in, %.0f um to scan_out" \
    $index $clock [llength $members] [expr {$span / 1000.0}] [expr {$in_span / 1000.0}] [expr {$out_span / 1000.0}]]
}

# Follow a block chain's ports through the buffers that repair added
proc follow {net direction} {
  set inverted 0
  while 1 {
    if {$direction eq "in"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "scan net [$net getName] has [llength $loads] loads"
      }
      set iterm [lindex $loads 0]
    } else {
      set iterm [driver_of $net]
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $inst [[$iterm getMTerm] getName] $inverted]
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      error "scan net [$net getName] passes [$inst getName] ($master_name)"
    }
    if {[regexp {^INV} $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
  }
}

# Check that each block chain runs straight from port to port
set block_chains {}
foreach index $block_indexes {
  lassign [follow [[$block findBTerm "scan_in\[$index\]"] getNet] in] in_inst in_pin in_inverted
  lassign [follow [[$block findBTerm "scan_out\[$index\]"] getNet] out] out_inst out_pin out_inverted
  regexp {\[(\d+)\]} $in_pin -> in_bit
  regexp {\[(\d+)\]} $out_pin -> out_bit
  if {$in_inst ne $out_inst || $in_bit != $out_bit || $in_inverted || $out_inverted} {
    error "scan_in\[$index\] reaches [$in_inst getName]/$in_pin and scan_out\[$index\] comes from [$out_inst getName]/$out_pin"
  }
  set clock [clock_root [[$in_inst findITerm clk_core] getNet]]
  lappend block_chains [list $index $clock [$in_inst getName] $in_bit]
  puts "chain $index on $clock: through [$in_inst getName] chain $in_bit"
}

# Repair the new chain nets and legalize the buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "after stitching: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Report the scan enable tree, which repair builds of buffers and inverter
# pairs, and fail on an enable that sees it inverted
proc enable_tree {net depth inverted} {
  global tree_cells tree_depth tree_fanout tree_sinks
  set tree_depth [expr {max($tree_depth, $depth)}]
  set tree_fanout [expr {max($tree_fanout, [llength [$net getITerms]] - ([driver_of $net] ne "NULL"))}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      incr tree_cells
      enable_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {$inverted ^ [string match INV* $master_name]}]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} {
        error "scan enable of [$inst getName] is inverted"
      }
      incr tree_sinks
    }
  }
}
set tree_cells 0
set tree_depth 0
set tree_fanout 0
set tree_sinks 0
enable_tree [[$block findBTerm scan_en] getNet] 0 0
puts "scan_en tree: $tree_cells buffers and inverters, $tree_depth levels, fanout up to $tree_fanout, $tree_sinks scan enables"

# Write the chain list
set lines {}
foreach entry [lsort -integer -index 0 [concat $chains $block_chains]] {
  if {[llength $entry] == 4} {
    lassign $entry index clock inst_name bit
    lappend lines "chain $index scan_in\[$index\] scan_out\[$index\] clock $clock through $inst_name $bit"
    continue
  }
  lassign $entry index clock members
  lappend lines "chain $index scan_in\[$index\] scan_out\[$index\] clock $clock length [llength $members]"
  foreach inst $members {
    lappend lines "  [$inst getName]"
  }
}
write_stage
write_verilog $::env(FLOW_OUTPUT)/$level.v

# Keep a copy of the chain list under build/scan for the shift test
set build [expr {[info exists ::env(FLOW_BLOCKS)] ? $::env(FLOW_BLOCKS) : "build"}]
foreach folder [lsort -unique [list [file normalize $::env(FLOW_OUTPUT)] [file normalize $build/scan/$level]]] {
  file mkdir $folder
  set file [open $folder/chains.txt w]
  puts $file [join $lines \n]
  close $file
}
puts "stitched [llength $chains] chains of $flop_count flops in [expr {[clock seconds] - $start}] s"
