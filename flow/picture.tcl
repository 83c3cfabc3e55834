# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and M6 with its straps and blockages, and on a routed
# layout every signal wire as well
foreach {control visible} {
  "*" false
  "Layers/*" false
  "Layers/M6" true
  "Instances/*" true
  "Instances/Physical/*" false
  "Nets/Power" true
  "Nets/Ground" true
  "Shape Types/*" true
  "Misc/Instances/*" true
  "Misc/Scale bar" true
  "Misc/Detailed view" true
  "Blockages/*" true
} {
  gui::set_display_controls $control visible $visible
}
if {$::env(PICTURE_ROUTED)} {
  foreach control {"Layers/*" "Nets/Signal" "Nets/Clock"} {
    gui::set_display_controls $control visible true
  }
  foreach control {"Nets/Power" "Nets/Ground" "Blockages/*" "Instances/StdCells/*"} {
    gui::set_display_controls $control visible false
  }
}

# Draw the whole die at 500 pixels on its longer side, since the offscreen
# view has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -area [list 0 0 $width $height] -width [expr {int(500 * min(1.0, $width / $height))}] $::env(PICTURE_PNG)
puts "drew $::env(PICTURE_PNG)"
exit
