# Clock-path slew

set level $::env(SLEW_LEVEL)
set mode $::env(SLEW_MODE)
set stage [expr {[info exists ::env(SLEW_STAGE)] ? $::env(SLEW_STAGE) : "finish"}]
set build [expr {[info exists ::env(SLEW_BUILD)] ? $::env(SLEW_BUILD) : "build"}]
set signoff_runs [expr {[info exists ::env(SLEW_SIGNOFF)] ? $::env(SLEW_SIGNOFF) : "$build/signoff/%s"}]
set output [expr {[info exists ::env(SLEW_OUT)] ? $::env(SLEW_OUT) : "$build/checks/$level/$stage"}]
set layout [expr {[info exists ::env(SLEW_DEF)] ? $::env(SLEW_DEF) : "$build/$level/$stage/$level.def"}]
set corner_tags {slow SS typical TT fast FF}
file mkdir $output
puts "clock_slew: $level at stage $stage, mode $mode"

proc stop {message} {
  global level stage mode
  puts "FAIL $message"
  puts "clock_slew: $level $stage $mode FAIL"
  exit 1
}

# Find the parasitics of each corner: the sign-off run's when it was made
# from this layout, else the flow's own extraction of it
foreach path [list $layout constraints/$level.sdc] {
  if {![file exists $path]} {
    stop "sources: no $path"
  }
}
set run [format $signoff_runs $level]
set layout_hash [lindex [exec sha256sum $layout] 0]
set recorded ""
if {[file exists $run/report.json]} {
  set file [open $run/report.json]
  regexp "\"\[^\"\]*/$level/$stage/$level\\.def\": \"(\[0-9a-f\]+)\"" [read $file] -> recorded
  close $file
}
set spefs [dict create]
if {$recorded eq $layout_hash} {
  set origin "sign-off run $run"
  dict for {corner tag} $corner_tags {
    dict set spefs $corner $run/parasitics/$tag.spef
  }
} else {
  set origin "flow's extraction, since [expr {$recorded eq "" ? "no sign-off run in $run records this layout" : "the sign-off run in $run was made from another layout"}]"
  dict for {corner tag} $corner_tags {
    dict set spefs $corner $build/$level/$stage/$level.spef
  }
}
dict for {corner spef} $spefs {
  if {![file exists $spef]} {
    stop "sources: no parasitics $spef for [dict get $corner_tags $corner] ($origin)"
  }
}
puts "clock_slew: parasitics from the $origin"

# Read the libraries of every corner through the flow's own setup
foreach {name value} [list FLOW_LEVEL $level FLOW_CORNERS [dict keys $corner_tags] FLOW_THREADS 1 \
    FLOW_SDC constraints/$level.sdc FLOW_BLOCKS $build SDC_MODE $mode] {
  set ::env($name) $value
}
source flow/platform.tcl
puts "clock_slew: limit $clock_slew_limit ps from flow/$level.cfg.tcl"

# Read the layout and its wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  if {![file exists $lef]} {
    stop "sources: no macro view $lef"
  }
  read_lef $lef
}
read_def $layout
puts "clock_slew: read $layout"
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
  puts "clock_slew: read $spef for [dict get $corner_tags $corner]"
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Trace each clock from its source. Buffers, inverters, gates and other
# cells pass the clock on, and register, macro and partition clock pins
# end it.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set pins {}
set tree_nets [dict create]
set visited [dict create]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set port [[ord::get_db_block] findBTerm $source_name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      set net [get_nets -quiet [[$port getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects $source]
    }
    if {$net in {"" NULL}} {
      stop "tree: clock $clock_name has no net at $source_name"
    }
    lappend nets $net
    dict set tree_nets [get_full_name $net] 1
  }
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
      if {[dict exists $insertion_targets $master]} {
        lappend pins [list $pin partition $clock_name]
        continue
      }
      if {[[[ord::get_db] findMaster $master] isBlock]} {
        lappend pins [list $pin macro $clock_name]
        continue
      }
      if {[dict exists $register_pins $name]} {
        lappend pins [list $pin register $clock_name]
        continue
      }
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend pins [list $pin data $clock_name]
        continue
      }
      switch -regexp -- $master {
        {^ICG} {set kind gate}
        {^(BUF|HB)} {set kind buffer}
        {^INV} {set kind inverter}
        default {set kind logic}
      }
      lappend pins [list $pin $kind $clock_name]
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins [list $out $kind $clock_name]
        set next [get_nets -quiet -of_objects $out]
        if {$next ne ""} {
          lappend nets $next
          dict set tree_nets [get_full_name $next] 1
        }
      }
    }
  }
}
set counts [dict create]
foreach entry $pins {
  dict incr counts [lindex $entry 1]
}
puts "clock_slew: [llength $pins] pins on the trees of [llength [all_clocks]] clocks ($counts)"
if {![dict exists $counts register]} {
  stop "tree: no register clock pin is reached from [lmap clock [all_clocks] {get_full_name $clock}]"
}

# Check that every net of the trees has wires in every corner. A net that
# the parasitics miss would be timed with its pin loads alone.
dict for {corner tag} $corner_tags {
  set missing {}
  foreach name [dict keys $tree_nets] {
    with_output_to_variable text [list report_net -scene $corner -digits 4 $name]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
      stop "parasitics: unparsed net report of $name in $tag"
    }
    if {$wire == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    stop "parasitics: [llength $missing] of [dict size $tree_nets] clock nets without wires in $tag, such as [lrange $missing 0 2]"
  }
}
puts "clock_slew: every one of [dict size $tree_nets] clock nets has wires in every corner"

# Read the slew at every pin of the trees in every corner
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 2 $pin]
  set text [string trim $text]
  set number {([0-9]+\.[0-9]+)}
  if {![regexp "^\\S+ \\^ $number:$number v $number:$number\$" $text -> rise_min rise_max fall_min fall_max]} {
    stop "slews: unparsed slew report at [get_full_name $pin]: $text"
  }
  return [expr {max($rise_max, $fall_max)}]
}

set table [open $output/clock_slew_$mode.tsv w]
puts $table "pin\tkind\tclock\tSS_ps\tTT_ps\tFF_ps"
set worst [dict create]
set over [dict create]
foreach entry $pins {
  lassign $entry pin kind clock_name
  set name [get_full_name $pin]
  set row [list $name $kind $clock_name]
  foreach corner [dict keys $corner_tags] {
    set slew [pin_slew $pin $corner]
    lappend row $slew
    foreach key [list $corner $corner,$kind] {
      if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slew $name $kind]
      }
    }
    if {$slew > $clock_slew_limit} {
      dict incr over $corner
    }
  }
  puts $table [join $row \t]
}
close $table
puts "clock_slew: slews of every pin in $output/clock_slew_$mode.tsv"

# Report the worst pin of each corner and kind
puts "Worst clock-path slew of $level in $mode (ps, limit $clock_slew_limit)"
puts [format "  %-6s %-10s %8s  %s" corner kind slew pin]
dict for {corner tag} $corner_tags {
  foreach kind {buffer inverter gate logic register data macro partition} {
    if {[dict exists $worst $corner,$kind]} {
      lassign [dict get $worst $corner,$kind] slew name
      puts [format "  %-6s %-10s %8.1f  %s" $tag $kind $slew $name]
    }
  }
}

# Judge every corner
set failed 0
dict for {corner tag} $corner_tags {
  lassign [dict get $worst $corner] slew name kind
  set count [expr {[dict exists $over $corner] ? [dict get $over $corner] : 0}]
  set status [expr {$count > 0 ? "FAIL" : "PASS"}]
  puts [format "%s clock_slew/%s/%s: worst %.1f ps at %s (%s), %d pins over %s ps" $status $mode $tag $slew $name $kind \
    $count $clock_slew_limit]
  if {$count > 0} {
    set failed 1
  }
}
puts "clock_slew: $level $stage $mode [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
