# Late change on the routed lane

# Read the finished base lane and its constraints
source flow/platform.tcl
read_db $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
set reports $output/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints free
set_propagated_clock [all_clocks]
clock_slew_target
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Name queries
# The database keeps the netlist's brackets in cell names escaped, as in u_bank0.credit_q\[0\].
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc bank_of {name} {
  if {[regexp {^u_bank(\d+)\.} $name -> bank]} {
    return $bank
  }
  return ""
}

# Cell and net queries
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc count_added {} {
  global block base_places
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]] && ![string match FILLER* [master_of $inst]]} {
      incr count
    }
  }
  return $count
}

# Lock or free the base cells that are placed
proc lock_base {status} {
  global block base_places
  foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

# Keep the base placement, which no unchanged cell may leave
set base_places [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
puts "eco: base layout of [dict size $base_places] cells"

# Find the boundary registers, which launch the output ports
# The top times these ports from the lane's own clock arrival and clock-to-output, so the edit keeps new loads
# and new flops off these registers and their clock leaves.
set boundary_registers [dict create]
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 16 \
  -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    set inst [$block findInst [get_full_name [get_property $start instance]]]
    dict set boundary_registers [$inst getName] $inst
  }
}
puts "eco: [dict size $boundary_registers] boundary registers launch the output ports"

# Take the fill out and open an incremental routing session
remove_fillers
global_route -start_incremental

# Read the list of changes
set changes [open $::env(ECO_CHANGES)]
set records [split [string trim [read $changes]] \n]
close $changes

# Find the net behind a reference of the list
set touched [dict create]
set new_nets [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc resolve {reference} {
  global block new_nets
  set rest [string range $reference [expr {[string first : $reference] + 1}] end]
  switch -- [lindex [split $reference :] 0] {
    new {
      if {![dict exists $new_nets $rest]} {
        set net [odb::dbNet_create $block eco_net[string trim $rest _]]
        dict set new_nets $rest $net
      }
      return [dict get $new_nets $rest]
    }
    net {
      set net [$block findNet $rest]
      if {$net eq "NULL"} {
        set net [$block findNet [db_name $rest]]
      }
    }
    port {
      set port [$block findBTerm $rest]
      if {$port eq "NULL"} {
        error "no port $rest"
      }
      set net [$port getNet]

      # Take an input's signal behind its port buffer and the hold buffers in a row after it, which
      # keep the hold margin of the kernel inputs
      while 1 {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [master_of [[lindex $loads 0] getInst]]]} {
          break
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    pin {
      set split [string last / $rest]
      set inst [$block findInst [db_name [string range $rest 0 [expr {$split - 1}]]]]
      if {$inst eq "NULL"} {
        error "no cell for $reference"
      }
      set iterm [$inst findITerm [string range $rest [expr {$split + 1}] end]]
      set net [$iterm getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# Connect a pin to a new net, and remember the driver that it leaves
set sweep {}
proc reconnect {iterm net} {
  global sweep
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set driver [driver_of $old]
    if {$driver ne "NULL"} {
      lappend sweep [$driver getInst]
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Add the new cells and flops. Flops become scan flops at once, on the scan enable and clock that
# placement chooses for them.
set new_cells {}
set new_flops [dict create]
foreach record $records {
  set fields [split $record]
  lassign $fields kind name master_name
  if {$kind ni {cell flop}} {
    continue
  }
  if {$kind eq "flop"} {
    set master_name [scan_twin $master_name]
    set inst_name [db_name $name]
  } else {
    set inst_name eco[string trim $name _]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  foreach connection [lrange $fields 3 end] {
    lassign [split $connection =] pin reference
    if {[string match clock:* $reference]} {
      dict set new_flops $inst [string range $reference 6 end]
      continue
    }
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
puts "eco: added [llength $new_cells] cells, [dict size $new_flops] of them flops"

# Feed the chosen loads of old nets from new signals
set fed 0
foreach record $records {
  set fields [split $record]
  if {[lindex $fields 0] ne "feed"} {
    continue
  }
  set net [resolve [lindex $fields 1]]
  foreach load [lrange $fields 2 end] {
    set split [string last / $load]
    set inst [$block findInst [db_name [string range $load 0 [expr {$split - 1}]]]]
    reconnect [$inst findITerm [string range $load [expr {$split + 1}] end]] $net
    incr fed
  }
}
puts "eco: $fed old loads fed from new signals"

# Join the changed endpoints to their new cones
set endpoints 0
foreach record $records {
  set fields [split $record]
  switch [lindex $fields 0] {
    endpoint {
      lassign $fields kind name pin reference
      set inst [$block findInst [db_name $name]]
      reconnect [$inst findITerm $pin] [resolve $reference]
      incr endpoints
    }
    port {
      lassign $fields kind name reference
      set driver [driver_of [[$block findBTerm $name] getNet]]
      if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} {
        error "output $name has no port buffer"
      }
      reconnect [[$driver getInst] findITerm A] [resolve $reference]
      incr endpoints
    }
    clock {
      error "a changed clock ($record) is not supported"
    }
  }
}
puts "eco: $endpoints endpoints joined to new cones"

# Take out the removed registers, and close their scan chains behind them. The next flop's scan input may
# lie behind hold buffers, which then take the chain's net.
set removed 0
foreach record $records {
  lassign [split $record] kind name
  if {$kind ne "remove"} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  set scan_in [[$inst findITerm SI] getNet]
  foreach load [loads_of [[$inst findITerm QN] getNet]] {
    if {[[$load getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} [master_of [$load getInst]]]} {
      reconnect $load $scan_in
    }
  }
  set data [[$inst findITerm D] getNet]
  touch $data
  lappend sweep [[driver_of $data] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: removed $removed registers"

# Sweep the gates that drive nothing any more, back through their cones. The sweep goes by name,
# since a gate may be queued again after it is gone.
set sweep [concat [lmap inst $sweep {$inst getName}] [lmap inst $new_cells {$inst getName}]]
set new_names [lmap inst $new_cells {$inst getName}]
set dead 0
set dead_new 0
while {[llength $sweep] > 0} {
  set inst [$block findInst [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$inst eq "NULL" || [$inst isBlock] || [regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} [master_of $inst]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } elseif {[driver_of $net] ne "NULL"} {
      lappend sweep [[[driver_of $net] getInst] getName]
    }
  }
  if {[dict exists $base_places [$inst getName]]} {
    incr dead
  } else {
    incr dead_new
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
set new_cells {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}
puts "eco: removed $dead old gates that drove nothing, and $dead_new new ones; [llength $new_cells] new cells stay"

# Drop the nets that are left with no pin
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Collect the boundary nets: the outputs of the boundary registers, and each input's net behind its port
# buffer and the hold buffers after it
set boundary_nets [dict create]
dict for {name inst} $boundary_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set boundary_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  while 1 {
    dict set boundary_nets [$net getName] $net
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [master_of [[lindex $loads 0] getInst]]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Move the new loads of each boundary net behind a buffer of their own, placed beside the net's driver
# A new load on a boundary net slows the port's old path, so the buffer keeps the net's load as in the base
# lane and the new logic takes the delay.
set new_lookup [dict create]
foreach inst $new_cells {
  dict set new_lookup [$inst getName] 1
}

# Treat the outputs of the base lane's adder cells that keep old loads as boundary nets too
# The kit has adder cells in one drive only, and the sums of the credit and room counts feed both the old ready
# logic and the new claims. Their new loads put some 100 ps on an adder output's old paths.
foreach inst [$block getInsts] {
  if {[dict exists $new_lookup [$inst getName]] || ![regexp {^(FA|HA)} [master_of $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set boundary_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set boundary_master [$db findMaster BUFx2_ASAP7_75t_R]
set boundary_buffers {}
set boundary_names [dict create]
set targets [dict create]
dict for {name net} $boundary_nets {
  set driver [driver_of $net]
  set moved {}
  set kept 0
  foreach load [loads_of $net] {
    if {[dict exists $new_lookup [[$load getInst] getName]]} {
      lappend moved $load
    } else {
      incr kept
    }
  }
  if {$driver eq "NULL" || [llength $moved] == 0 || $kept == 0} {
    continue
  }
  set index [llength $boundary_buffers]
  set buffer [odb::dbInst_create $block $boundary_master ecoboundary$index]
  set branch [odb::dbNet_create $block eco_net_boundary$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach load $moved {
    $load disconnect
    $load connect $branch
  }
  touch $net
  touch $branch
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set targets $buffer [list $x $y]
  lappend boundary_buffers $buffer
  dict set boundary_names [$buffer getName] 1
  puts "eco: [llength $moved] new loads of $name behind [$buffer getName], beside [[$driver getInst] getName]"
}

# Find the grant rooms that the floorplan kept free beside the macros' enable pins
set rooms {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $rooms] == 0} {
  error "the layout has no grant rooms"
}

# Aim each new cell at the placed cells and boundary buffers that it connects to. Passes let cells that
# meet only new cells follow those aimed before them.
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $base_places [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
        } elseif {[dict exists $targets $neighbour]} {
          lassign [dict get $targets $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Put each new cell in the room nearest its aim, at the room's point nearest that aim
# A cell whose aim lies more than 10 um from every room is placed at its aim. The rooms serve the grants, and
# the request unit's loss logic, placed in a room, put some 45 um of wire on the kernel inputs' way to loss_q.
set room_reach [expr {10 * $dbu}]
set room_use [dict create]
set at_aim 0
foreach inst $new_cells {
  if {![dict exists $targets $inst]} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  lassign [dict get $targets $inst] x y
  set best ""
  foreach room $rooms {
    lassign $room x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set py [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $room
      set best_distance $distance
      set best_point [list $px $py]
    }
  }
  if {$best_distance > $room_reach} {
    incr at_aim
    set best_point [list $x $y]
  } else {
    dict incr room_use $best
  }
  $inst setLocation {*}$best_point
  $inst setPlacementStatus PLACED
}
puts "eco: $at_aim cells placed at their aim, farther than [microns $room_reach] um from every room"
dict for {room count} $room_use {
  lassign $room x0 y0 x1 y1
  puts "eco: $count cells in the room at ([microns $x0] [microns $y0]) to ([microns $x1] [microns $y1])"
}

# Legalize the new cells alone
lock_base LOCKED
detailed_placement
lock_base PLACED
check_placement

# Count the boundary buffers with the new cells
set new_cells [concat $new_cells $boundary_buffers]

# Join each new flop to a leaf of its own clock in its bank: the net of a leaf buffer or of a clock gate's
# output that clocks other flops of the bank. The nearest leaf whose clock pins stay within 45 ps of slew at
# the placement estimate takes the flop, which leaves room for the routed wires under the tree's 50 ps. A
# leaf that clocks a boundary register takes no new flop, because its later and slower clock reaches the
# output ports.
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      return pin:[$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc leaf_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set leaves [dict create]
set boundary_leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $new_flops $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[driver_of $net] ne "NULL"} {
    dict lappend leaves [list [clock_root $net] [bank_of [$inst getName]]] $net
  }
  if {[dict exists $boundary_registers [$inst getName]]} {
    dict set boundary_leaves [$net getName] 1
  }
}

# Measure each candidate with the flop on it, nearest first
set leaf_slew_target 45.0
proc join_leaf {inst root} {
  global leaves boundary_leaves leaf_slew_target
  if {[regexp {^pin:(.*)/(\w+)$} $root -> gate pin]} {
    set root pin:[db_name $gate]/$pin
  }
  set key [list $root [bank_of [$inst getName]]]
  if {![dict exists $leaves $key]} {
    error "no leaf of $root clocks the bank of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set candidates {}
  foreach net [lsort -unique [dict get $leaves $key]] {
    if {[dict exists $boundary_leaves [$net getName]]} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend candidates [list $nearest $net]
  }
  if {[llength $candidates] == 0} {
    error "every leaf of $root in the bank of [$inst getName] clocks a boundary register"
  }
  set clock_pin [$inst findITerm CLK]
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance net
    $clock_pin connect $net
    set slew [leaf_slew $net]
    if {$slew <= $leaf_slew_target} {
      set best $net
      set best_slew $slew
      set best_distance $distance
      break
    }
    if {$best eq "" || $slew < $best_slew} {
      set best $net
      set best_slew $slew
      set best_distance $distance
    }
    $clock_pin disconnect
  }
  if {[$clock_pin getNet] eq "NULL"} {
    $clock_pin connect $best
    puts "eco: no leaf keeps [$inst getName] within [format %.0f $leaf_slew_target] ps, so it takes the leaf of least slew"
  }
  touch $best
  puts [format "eco: %s on clock leaf %s, %s um from its nearest pin, %.1f ps of slew" \
    [$inst getName] [$best getName] [microns $best_distance] $best_slew]
  return [list $best $best_slew]
}

estimate_parasitics -placement
set missed {}
dict for {inst root} $new_flops {
  lassign [join_leaf $inst $root] net slew
  if {$slew > $leaf_slew_target} {
    lappend missed $inst $root $net
  }
}

# Move each flop that no leaf keeps within the target beside the nearest old clock pin of its leaf, and join it again
# The flop's clock wire is then short, and its data paths take the distance instead.
if {[llength $missed] > 0} {
  foreach {inst root net} $missed {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    touch $net
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[dict exists $new_flops [$iterm getInst]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set point [list $px $py]
      }
    }
    $inst setLocation {*}$point
    puts "eco: [$inst getName] moved [microns $nearest] um to beside a clock pin of [$net getName]"
  }
  lock_base LOCKED
  detailed_placement
  lock_base PLACED
  check_placement
  estimate_parasitics -placement
  foreach {inst root net} $missed {
    join_leaf $inst $root
  }
}

# Insert each new flop into a scan chain behind a flop of its bank that has a successor, and give it that
# flop's scan enable. The flop goes where its predecessor and successor share its clock leaf, or else one of
# them, and nearest among those: a scan path between two leaves needs hold buffers for their skew, and on the
# lane of finish-28 the nearest flops alone left the edit 23 hold buffers and the cell budget 2 over.
set chain_after [dict create]
dict for {inst root} $new_flops {
  lassign [$inst getLocation] x y
  set bank [bank_of [$inst getName]]
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  foreach other [$block getInsts] {
    if {![is_scan_flop $other] || [dict exists $new_flops $other] || [bank_of [$other getName]] ne $bank} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    set shared [expr {[[$other findITerm CLK] getNet] eq $leaf}]
    if {$best ne "" && ($shared + 1 < $best_rank || ($shared + 1 == $best_rank && $distance >= $best_distance))} {
      continue
    }
    set successor ""
    set frontier [list [[$other findITerm QN] getNet]]
    while {[llength $frontier] > 0 && $successor eq ""} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach load [loads_of $net] {
        set load_inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
          set successor $load
          break
        }
        if {[string match BUF* [master_of $load_inst]]} {
          lappend frontier [[$load_inst findITerm Y] getNet]
        }
      }
    }
    if {$successor ne ""} {
      set rank [expr {$shared + [expr {[[[$successor getInst] findITerm CLK] getNet] eq $leaf}]}]
      if {$best eq "" || $rank > $best_rank || ($rank == $best_rank && $distance < $best_distance)} {
        set best $other
        set best_rank $rank
        set best_distance $distance
        set best_successor $successor
      }
    }
  }
  if {$best eq ""} {
    error "no scan flop with a successor in the bank of [$inst getName]"
  }
  set feed [$best_successor getNet]
  $best_successor disconnect
  $best_successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $feed
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  touch $feed
  touch [[$best findITerm SE] getNet]
  if {[dict exists $chain_after [$best getName]]} {
    dict set chain_after [$inst getName] [dict get $chain_after [$best getName]]
  }
  dict set chain_after [$best getName] [$inst getName]
  puts "eco: [$inst getName] in a chain behind [$best getName], ahead of [[$best_successor getInst] getName],\
    $best_rank of them on its clock leaf"
}

# Write the chains with the new flops in them
if {[info exists ::env(ECO_CHAINS)]} {
  set file [open $::env(ECO_CHAINS)]
  set lines [split [string trim [read $file] \n] \n]
  close $file
  set chains {}
  foreach line $lines {
    if {[string match "chain *" $line]} {
      lappend chains [list $line {}]
      continue
    }
    set name [string trim $line]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set members [lindex $chains end 1]
    lappend members $name
    while {[dict exists $chain_after $name]} {
      set name [dict get $chain_after $name]
      lappend members $name
    }
    lset chains end 1 $members
  }
  set file [open $output/chains.txt w]
  foreach chain $chains {
    lassign $chain header members
    if {[regexp {length \d+} $header]} {
      regsub {length \d+} $header "length [llength $members]" header
    }
    puts $file $header
    foreach name $members {
      puts $file "  $name"
    }
  }
  close $file
  puts "eco: wrote $output/chains.txt"
}

global_connect

# Find the changed paths: the cones behind the changed endpoints and the new flops, and the logic that
# the new flops feed, each up to the registers, macros and ports
set changed_cells [dict create]
set changed_nets [dict create]
proc is_leaf {inst} {
  return [expr {[$inst isBlock] || [regexp {^(DFF|SDF|ICG)} [master_of $inst]]}]
}

proc walk {net direction} {
  global changed_cells changed_nets
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $changed_nets [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    dict set changed_nets [$net getName] $net
    if {$direction eq "back"} {
      set driver [driver_of $net]
      set next [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    } else {
      set next [lmap load [loads_of $net] {$load getInst}]
    }
    foreach inst $next {
      if {[is_leaf $inst]} {
        continue
      }
      dict set changed_cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}
            && [$iterm isOutputSignal] == ($direction ne "back")} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
}

foreach record $records {
  set fields [split $record]
  switch [lindex $fields 0] {
    endpoint {
      walk [[[$block findInst [db_name [lindex $fields 1]]] findITerm [lindex $fields 2]] getNet] back
    }
    feed {
      walk [resolve [lindex $fields 1]] forward
    }
  }
}
dict for {inst root} $new_flops {
  walk [[$inst findITerm D] getNet] back
  walk [[$inst findITerm QN] getNet] forward
}
foreach inst $new_cells {
  dict set changed_cells [$inst getName] $inst
}
dict for {name net} $touched {
  dict set changed_nets $name $net
}
puts "eco: [dict size $changed_cells] cells and [dict size $changed_nets] nets on the changed paths"

# Repair the changed paths alone: every other cell and net is held as it is, and the cells outside the
# new ones stay locked where they are
proc hold_unchanged {held} {
  global block changed_cells changed_nets
  foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $changed_cells [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
}

# Hold the boundary buffers through each setup repair that may take buffers out
proc hold_boundary {held} {
  global boundary_buffers
  foreach buffer $boundary_buffers {
    $buffer setDoNotTouch $held
  }
}

# Swap the logic cells of setup paths under a slack to SLVT in place, until no path gains
# The kit's threshold flavours share footprint and pins, so a swap moves no cell and keeps every wire. A cell
# with less than the guard of hold slack at any pin stays, and a swap that takes the worst hold slack below
# the floor is taken back, since several faster cells on one short path add up.
proc swap_to_slvt {corner slack guard} {
  set db [ord::get_db]
  set floor [expr {min([sta::worst_slack -min], 2.0)}]
  set swapped 0
  for {set round 0} {$round < 8} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 400 -endpoint_path_count 4 \
      -slack_max $slack] {
      foreach point [get_property $path points] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst ne ""} {
          dict set candidates [get_full_name $inst] $inst
        }
      }
    }
    set count 0
    dict for {name inst} $candidates {
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} $cell -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
        continue
      }
      if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
        continue
      }
      set hold_slack [expr {1e9}]
      foreach pin [get_pins -of_objects $inst] {
        set pin_slack [get_property $pin slack_min]
        if {$pin_slack ne "" && $pin_slack < $hold_slack} {
          set hold_slack $pin_slack
        }
      }
      if {$hold_slack < $guard} {
        continue
      }
      replace_cell $inst ${base}_ASAP7_75t_SL
      if {[sta::worst_slack -min] < $floor} {
        replace_cell $inst $cell
      } else {
        incr count
      }
    }
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Give the changed logic cells of paths from the input ports and to the output ports under a slack a larger
# drive, SLVT or both, one cell at a time. The best variant that gains at the cell's output is kept, unless it
# takes the worst setup slack below zero or below where it was, or hold below the floor. Only threshold swaps
# are tried where the cells may not change footprint.
proc size_port_paths {slack guard resize} {
  global changed_cells variants boundary_names
  set floor [expr {min([sta::worst_slack -min], 2.0)}]
  set paths [concat \
    [find_timing_paths -path_delay max -corner slow -from [all_inputs] -group_path_count 400 -endpoint_path_count 4 \
      -slack_max $slack] \
    [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 400 -endpoint_path_count 4 \
      -slack_max $slack]]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst ne "" && [dict exists $changed_cells [get_full_name $inst]]
          && ![dict exists $boundary_names [get_full_name $inst]]} {
        dict set cells [get_full_name $inst] $inst
      }
    }
  }
  set changed 0
  dict for {name inst} $cells {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*?)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $cell -> function drive vt] || [regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $cell]} {
      continue
    }
    set out_pin [get_pins -of_objects $inst -filter "direction==output"]
    if {[llength $out_pin] != 1} {
      continue
    }
    set hold_slack [expr {1e9}]
    foreach pin [get_pins -of_objects $inst] {
      set pin_slack [get_property $pin slack_min]
      if {$pin_slack ne "" && $pin_slack < $hold_slack} {
        set hold_slack $pin_slack
      }
    }
    if {$hold_slack < $guard} {
      continue
    }
    set worst [sta::worst_slack -max]
    set best $cell
    set best_slack [get_property $out_pin slack_max]
    foreach variant [dict get $variants $function] {
      lassign $variant other_drive other_vt other
      if {$other eq $cell || $other_drive < $drive || ($other_vt ne $vt && $other_vt ne "SL")
          || (!$resize && $other_drive != $drive)} {
        continue
      }
      replace_cell $inst $other
      set gain [get_property $out_pin slack_max]
      if {$gain > $best_slack + 0.5 && [sta::worst_slack -max] >= min($worst, 0.0) && [sta::worst_slack -min] >= $floor} {
        set best $other
        set best_slack $gain
      }
    }
    replace_cell $inst $best
    if {$best ne $cell} {
      incr changed
    }
  }
  return $changed
}

# List the drives and thresholds of each logic function of the kit
set variants [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*?)x(\d+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> function drive vt]} {
      dict lappend variants $function [list $drive $vt [$master getName]]
    }
  }
}

# Time the placed edit
estimate_parasitics -placement
set edit_setup [sta::worst_slack -max]
set edit_hold [sta::worst_slack -min]
puts [format "eco: placed edit, setup %.1f ps, hold %.1f ps" $edit_setup $edit_hold]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/edit_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/edit_hold.rpt

# Repair slews and hold with buffers, and setup by sizes and pin swaps alone, since a setup repair that
# buffers spends cells of the budget without bound
set edit_names [lmap inst $new_cells {$inst getName}]
hold_unchanged 1
lock_base LOCKED
repair_design -slew_margin $slew_margin
hold_boundary 1
repair_timing -setup -setup_margin $setup_margin -sequence {unbuffer size swap vt_swap}
hold_boundary 0
repair_timing -hold -hold_margin $hold_margin

# Give the failing paths SLVT cells, unchanged cells among them, and size the changed cells again
# A cell keeps its threshold where any pin has less than 10 ps of hold slack.
set vt_hold_guard 10
hold_unchanged 0
set slvt_placed [swap_to_slvt slow 0 $vt_hold_guard]
hold_unchanged 1
repair_timing -setup -setup_margin $setup_margin -sequence {size swap}
puts [format "eco: %d cells swapped to SLVT on the placed edit, setup %.1f ps, hold %.1f ps" \
  $slvt_placed [sta::worst_slack -max] [sta::worst_slack -min]]

# Size the changed cells of the port paths toward the base lane's margin
# The top was closed against the base lane, which had 55 ps or more on every kernel input. With 16 ps left
# in the lane the top's kernel path missed by 14 ps, so the ports are sized toward 40 ps.
set port_slack_target 40
hold_unchanged 0
set port_sized [size_port_paths $port_slack_target $vt_hold_guard 1]
hold_unchanged 1
puts [format "eco: %d cells of the port paths sized or swapped, setup %.1f ps, hold %.1f ps" \
  $port_sized [sta::worst_slack -max] [sta::worst_slack -min]]

# Take out the hold buffers of this stage that later buffers upstream made needless, each where its own
# hold slack less its delay stays 3 ps over the margin. The hold repair that follows puts back any that
# were needed after all. Every such buffer costs its delay on the setup paths through it.
set pruned 0
hold_unchanged 0
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] || ![string match hold* [$inst getName]]
      || ![string match BUF* [master_of $inst]]} {
    continue
  }
  set buffer_in [[$inst findITerm A] getNet]
  set buffer_out [[$inst findITerm Y] getNet]
  if {[llength [$buffer_out getBTerms]] > 0} {
    continue
  }
  set pin_a [get_pins [$inst getName]/A]
  set pin_y [get_pins [$inst getName]/Y]
  set delay [expr {[get_property $pin_y arrival_min] - [get_property $pin_a arrival_min]}]
  if {[get_property $pin_y slack_min] - $delay < $hold_margin + 3} {
    continue
  }
  foreach load [loads_of $buffer_out] {
    $load disconnect
    $load connect $buffer_in
  }
  touch $buffer_in
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $buffer_out
  incr pruned
}
hold_unchanged 1
puts [format "eco: %d needless hold buffers taken out, setup %.1f ps, hold %.1f ps" \
  $pruned [sta::worst_slack -max] [sta::worst_slack -min]]

# Let hold repair buffer the unchanged nets into endpoints with less than 2 ps of hold, since the new flops
# load their clock leaves and make some unchanged hold paths shorter than the clock
set freed 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -slack_max 2.0] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_property $path endpoint]]]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
repair_timing -hold -hold_margin $hold_margin
puts [format "eco: hold repair with %d unchanged nets freed, setup %.1f ps, hold %.1f ps" \
  $freed [sta::worst_slack -max] [sta::worst_slack -min]]

# Move each hold buffer of this stage from a register's data pin to the input of the gate before it that the
# short path enters by, where the long path enters by another input. At the data pin the buffer delays the
# long path too, which on the kernel inputs' way to loss_q cost some 45 ps.
set shifted 0
hold_unchanged 0
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] || ![string match hold* [$inst getName]]
      || ![string match BUF* [master_of $inst]]} {
    continue
  }
  set buffer_in [[$inst findITerm A] getNet]
  set buffer_out [[$inst findITerm Y] getNet]
  set loads [loads_of $buffer_out]
  set gate_pin [driver_of $buffer_in]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || $gate_pin eq "NULL"
      || [llength [loads_of $buffer_in]] != 1 || [is_leaf [$gate_pin getInst]]} {
    continue
  }
  set gate [$gate_pin getInst]
  set short ""
  set long ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {$short eq "" || $hold_slack < $short_hold} {
      set short $iterm
      set short_hold $hold_slack
    }
    if {$long eq "" || $setup_slack < $long_setup} {
      set long $iterm
      set long_setup $setup_slack
    }
  }
  if {$short eq $long} {
    continue
  }
  set register_pin [lindex $loads 0]
  set short_net [$short getNet]
  $register_pin disconnect
  $register_pin connect $buffer_in
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $short_net
  $short disconnect
  $short connect $buffer_out
  $inst setLocation {*}[$gate getLocation]
  $inst setPlacementStatus PLACED
  touch $short_net
  touch $buffer_in
  touch $buffer_out
  incr shifted
  puts "eco: [$inst getName] moved from [[$register_pin getInst] getName] to [$gate getName]/[[$short getMTerm] getName]"
}
hold_unchanged 1
repair_timing -hold -hold_margin $hold_margin
puts [format "eco: %d hold buffers moved off the long paths, setup %.1f ps, hold %.1f ps" \
  $shifted [sta::worst_slack -max] [sta::worst_slack -min]]

# Let the resized cells find room, since a larger size may overlap a neighbour. The repair may have
# taken buffers out, so cells are looked up by name.
foreach name [dict keys $changed_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $base_places $name] && [master_of $inst] ne [lindex [dict get $base_places $name] 3]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
lock_base PLACED
hold_unchanged 0
check_placement

# Route the nets of the repair's cells and of resized or moved cells again
set repaired 0
set earlier [dict create]
foreach name $edit_names {
  dict set earlier $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $earlier $name] || [string match FILLER* [master_of $inst]]} {
    continue
  }
  if {[dict exists $base_places $name]} {
    lassign [dict get $base_places $name] x y orient master_name
    if {[$inst getLocation] eq [list $x $y] && [master_of $inst] eq $master_name} {
      continue
    }
  } else {
    incr repaired
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
estimate_parasitics -placement
puts [format "eco: repair added %d cells, %d cells added in all, setup %.1f ps, hold %.1f ps" \
  $repaired [count_added] [sta::worst_slack -max] [sta::worst_slack -min]]
global_connect

# Route the touched nets again, globally and in detail. Repair may have taken some of them out.
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# Repair on the routed wires where the tools give a step for it, keeping 2 ps of hold, within which
# sign-off's extraction agreed with the flow's
set routed_hold_margin 2
if {[info exists ::env(FLOW_ROUTED_REPAIR)] && $::env(FLOW_ROUTED_REPAIR) ne ""} {
  hold_unchanged 1
  hold_boundary 1
  lock_base LOCKED
  source $::env(FLOW_ROUTED_REPAIR)
  lock_base PLACED
  hold_boundary 0
  hold_unchanged 0
}

# Count the router's markers
set router_violations 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt]
  set router_violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement
write_stage

# Time the routed change at both corners, and give the paths with less than 5 ps of setup slack SLVT cells on
# the routed wires
set routed_setup_margin 5
read_routed_parasitics $output/$level.spef
set slvt_routed [swap_to_slvt slow $routed_setup_margin $vt_hold_guard]
puts [format "eco: %d cells swapped to SLVT on the routed change, setup %.1f ps, hold %.1f ps" \
  $slvt_routed [sta::worst_slack -max] [sta::worst_slack -min]]

# Swap the port paths' cells to SLVT on the routed wires, where their hold slack is now known
set port_swapped [size_port_paths $port_slack_target $vt_hold_guard 0]
puts [format "eco: %d cells of the port paths swapped to SLVT on the routed change, setup %.1f ps, hold %.1f ps" \
  $port_swapped [sta::worst_slack -max] [sta::worst_slack -min]]
if {$slvt_routed + $port_swapped > 0} {
  write_stage
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew -scenes slow > $reports/skew.rpt
write_summary $reports/summary.txt [concat [list \
  router_violations $router_violations \
  eco_cells_added [count_added] \
  eco_gates_removed [expr {$dead + $removed}] \
  eco_flops_added [dict size $new_flops] \
  eco_edit_setup_ps [format %.1f $edit_setup] \
  eco_edit_hold_ps [format %.1f $edit_hold] \
  eco_slvt_swapped [expr {$slvt_placed + $slvt_routed}] \
  eco_port_cells_sized [expr {$port_sized + $port_swapped}]] [clock_figures {slow fast}]]
