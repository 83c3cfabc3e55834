# Lane partition constraints

# Select the mode
set sdc_mode func
foreach name {SIGNOFF_MODE SDC_MODE} {
  if {[info exists ::env($name)]} {
    set sdc_mode $::env($name)
  }
}
set core_period [dict get {func 740.7 shift 10000} $sdc_mode]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64}]

# Scan enable
# Functional mode holds scan_en low. It selects the scan inputs, opens the clock gates and holds the macro enables
# low, so no functional path passes through it. In scan shift it is a tester pin like every other, timed from 0 to
# 4 ns below, so the scan flops' SE pins, the clock gates' test enables and the macro enable gates have setup and
# hold against it. The layout stages and the timing views set SDC_SCAN_EN_FREE, which leaves scan_en free in func
# too: repair then sees its tree, and a view carries its arcs. Its earliest arrival is then 0 ps after the clock,
# as in scan shift, so that hold is repaired to the same bound.
set scan_enable_free [expr {$sdc_mode eq "shift" || [info exists ::env(SDC_SCAN_EN_FREE)]}]
if {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load the pins
# Set SDC_WITHOUT_DRIVERS when you write timing views, so that the driver's delay stays out of every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budget the ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

proc budget_ports {arrival patterns delay} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay {*}$arrival -max $delay $inputs
  set_input_delay {*}$arrival -min 0 $inputs
  set_output_delay {*}$arrival -max $delay $outputs
  set_output_delay {*}$arrival -min 0 $outputs
}

if {$sdc_mode eq "func"} {
  # Kernel read port
  # The top passes these pins to its south edge through one port buffer and about 20 um of wire. A BUFx4 at SS
  # into 4 fF takes 37 ps and the wire 2 ps, so the lane gets the top's 300 ps plus 40 ps.
  budget_ports $core_arrival krd_* 340

  # Distribution, fill control, reset and scan data
  # These pins meet a register within a few microns on both sides. Outside lies the neighbour's clock-to-output
  # (95 ps at SS), a port buffer (40 ps), the 10 um channel and up to 30 ps of skew between the two port
  # registers, about 170 ps. With 200 ps outside, 519 ps stay inside, so a register that is placed away from
  # its pin still closes. Flat timing of the top checks the sum.
  budget_ports $core_arrival {dist_* fill_* rst_core_n scan_in* scan_out*} 200

  # Scan enable, where the layout leaves it free
  # Its paths get the 6 ns that scan shift leaves them, the 10 ns cycle less the tester's 4 ns, in place of the
  # functional cycle, so that functional repair works on their hold alone.
  if {$scan_enable_free} {
    set_input_delay {*}$core_arrival 0 [get_ports scan_en]
    set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
  }
} else {
  # Tester pins
  budget_ports $core_arrival {dist_* fill_* krd_* rst_core_n scan_*} 4000
}

# Hold margin on the kernel inputs
# The top times these paths through the lane's timing view, which read +3.6 ps of hold at FF, but flat timing
# of the routed levels (run finish-6) read -13.8 ps on krd0_swap_valid, which passes one buffer at the top and one
# gate here. With 20 ps of margin the lane added nothing on that path and flat timing still read -2.9 ps (run
# finish-8), so the lane delays its kernel inputs for 40 ps of hold of its own, in both modes.
set_input_delay {*}$core_arrival -min -40 [get_ports -filter "direction == input" krd_*]
