# Power grid

source flow/platform.tcl
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the M6 bands that the floorplan reserved in a lane
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set bands [lsort -real -index 0 $bands]

# Lay rails and M5 straps, with supply pins on M6 in a partition and on M9
# at the top
set pin_layer [expr {$level eq "slu" ? "M9" : "M6"}]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

switch $level {
  slu {

    # Lay M6 straps across the top's own rows and M7 to M9 over the whole die.
    # The M6 straps stop at the partitions, whose M6 bands stay free for the
    # top's signals. M5 and M7 both run upright, so they meet only through M6.
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 1.0
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $pdn_m7_pitch -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing 1.0 -pitch $pdn_m8_pitch -offset 4.0

    # Centre one M9 pair on the gather partition, whose current is the
    # densest, so that a bump column lies over it
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "slu_gather"} {
        set box [$inst getBBox]
        set gather_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    set core_llx [expr {double([$core xMin]) / $dbu}]
    set m9_offset [expr {fmod($gather_x - ($pdn_m9_width + 1.0) / 2 - $core_llx, $pdn_m9_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing 1.0 -pitch $pdn_m9_pitch -offset $m9_offset

    # Space the V6 and V8 cuts apart, since the default via arrays break
    # the kit's cut spacing there
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Cross each partition's M6 supply pins with M7 pairs of its own, one pair
    # astride its centre line. The sign-off check feeds a partition at the
    # centre of each supply pin, so its whole current passes the vias there.
    # Widen that pair to four straps of each rail, 0.2 um apart.
    foreach master_name {slu_lane slu_gather} {
      set master [[ord::get_db] findMaster $master_name]
      set centre [expr {double([$master getWidth]) / $dbu / 2}]
      set half_pair [expr {(0.544 + 0.072) / 2}]
      define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name
      add_pdn_stripe -grid $master_name -layer M7 -width 0.544 -spacing 0.072 -pitch $pdn_m7_pitch \
        -offset [expr {fmod($centre - $half_pair, $pdn_m7_pitch)}]
      foreach step {1 2 3} {
        set shift [expr {$half_pair + $step * (0.544 + 0.2)}]
        add_pdn_stripe -grid $master_name -layer M7 -width 0.544 -pitch $pdn_m7_pitch -number_of_straps 1 \
          -nets VSS -offset [expr {$centre - $shift}]
        add_pdn_stripe -grid $master_name -layer M7 -width 0.544 -pitch $pdn_m7_pitch -number_of_straps 1 \
          -nets VDD -offset [expr {$centre + $shift}]
      }
      add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch 0.078
      add_pdn_connect -grid $master_name -layers {M7 M8}
    }

    # Lay the gather partition's M8 straps just beside its M6 pin pairs, VSS
    # below and VDD above, to keep the M7 run from M8 to each pin short
    set master [[ord::get_db] findMaster slu_gather]
    set pin_ys {}
    foreach net {VSS VDD} {
      foreach pin [[$master findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
          lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
    set pin_ys [lsort -real $pin_ys]
    set pair_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]
    add_pdn_stripe -grid slu_gather -layer M8 -width $pdn_m8_width -spacing 1.0 -pitch $pdn_m8_pitch \
      -offset [expr {$pair_y - ($pdn_m8_width + 1.0) / 2}]
    add_pdn_connect -grid slu_gather -layers {M8 M9} -cut_pitch 0.114
  }

  default {

    # Fill each stretch between bands with M6 straps, kept clear of the bands
    set strap_width 0.288
    set strap_spacing 0.096
    set set_width [expr {2 * $strap_width + $strap_spacing}]
    set gap_lly $core_lly
    foreach band [concat $bands [list [list $core_ury $core_ury]]] {
      lassign $band band_lly band_ury
      set usable [expr {$band_lly - $gap_lly - 2 * $strap_spacing - $set_width}]
      if {$usable >= 0} {
        set count [expr {int(floor($usable / $pdn_m6_pitch)) + 1}]
        set margin [expr {($band_lly - $gap_lly - $set_width - ($count - 1) * $pdn_m6_pitch) / 2}]
        add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
          -pitch $pdn_m6_pitch -offset [expr {$gap_lly - $core_lly + $margin}] -number_of_straps $count
      }
      set gap_lly $band_ury
    }

    add_pdn_connect -grid core -layers {M5 M6}

    # Join the macros' M4 supply pins to the M5 straps
    define_pdn_grid -name macros -voltage_domains CORE -macro -default
    add_pdn_connect -grid macros -layers {M4 M5}
  }
}

pdngen
write_stage
