# Scan flop swap

source flow/platform.tcl
read_db $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "design $level has no connected scan_en port"
}
set scan_net [$scan_port getNet]

# Swap every plain flop for its scan twin under the same name
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan flop $twin_name is not in the libraries"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  # Connect the data, clock and output as before
  foreach {old new} {D D CLK CLK QN QN Q QN} {
    if {[dict exists $nets $old]} {
      [$scan_flop findITerm $new] connect [dict get $nets $old]
    }
  }
  if {![dict exists $nets QN] && ![dict exists $nets Q]} {
    [$scan_flop findITerm QN] connect [odb::dbNet_create $block ${name}_scan_out]
  }

  # Hold SI on the flop's own output until the chains are stitched, so
  # that each output already carries the load of one scan input
  [$scan_flop findITerm SE] connect $scan_net
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}

if {[llength $missing] > 0} {
  error "no scan twin for [llength $missing] flops, such as [lrange $missing 0 4]"
}
puts "swapped $swapped flops for scan flops"

write_stage
