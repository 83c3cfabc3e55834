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
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $pdn_m8_pitch -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pdn_m9_pitch -offset 4.0

    # Space the V6 and V8 cuts apart, since the default via arrays break
    # the kit's cut spacing there
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Join the partitions' M6 supply pins from the M7 straps
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {slu_lane slu_gather}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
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
