# Partition abstract and timing view

source flow/platform.tcl
read_db $::env(FLOW_INPUT)
set output $::env(FLOW_OUTPUT)
file mkdir $output

# Read the constraints without driving cells, which a view would count
# into every arc
set sdc [open $::env(FLOW_SDC)]
set text [read $sdc]
close $sdc
set filtered [open $output/view_$corners.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $filtered $line
  }
}
close $filtered
set ::env(FLOW_SDC) $output/view_$corners.sdc

# Time the routed partition with its clock tree, so that the view carries
# the tree's insertion delay for the top's tree to balance, and with scan_en
# free, so that it carries the scan enable's arcs for the top's scan shift
set ::clock_tree_built 1
read_constraints free
set_propagated_clock [all_clocks]
read_routed_parasitics $output/${level}_$corners.spef

# Write the view of the one corner loaded, since a session with several
# gives the fast view the slow clock-to-output
foreach corner $corners {
  write_timing_model -corner $corner -library_name ${level}_$corner $output/${level}_$corner.lib
  puts "wrote $output/${level}_$corner.lib"
}

# Write the abstract once, in the slow session
if {[lsearch $corners slow] >= 0} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef

  # Open the reserved M6 bands in the abstract, which blocks every layer in
  # use over the whole partition
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_urx [expr {double([$die xMax]) / $dbu}]
  set die_ury [expr {double([$die yMax]) / $dbu}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $bands] > 0} {
    set rects {}
    set lly 0.0
    foreach band [concat [lsort -real -index 0 $bands] [list [list $die_ury $die_ury]]] {
      lassign $band band_lly band_ury
      if {$band_lly > $lly} {
        append rects [format "     RECT  0 %.3f %.3f %.3f ;\n" $lly $die_urx $band_lly]
      }
      set lly $band_ury
    }
    set lef [open $output/$level.lef]
    set text [read $lef]
    close $lef
    set obs [string first "\n  OBS\n" $text]
    set pins [string range $text 0 $obs]
    set blockages [string range $text [expr {$obs + 1}] end]
    if {$obs < 0 || ![regsub {(LAYER M6 ;\n)(\s*RECT[^\n]*\n)+} $blockages "\\1$rects" blockages]} {
      error "abstract of $level has no M6 blockage to open"
    }
    set text $pins$blockages
    set lef [open $output/$level.lef w]
    puts -nonewline $lef $text
    close $lef
    puts "opened [llength $bands] M6 bands in the abstract"
  }
  puts "wrote $output/$level.lef"
}
