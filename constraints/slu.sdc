# Stream load unit top constraints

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

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
set apb_arrival [at_mean_arrival pclk]

proc budget_ports {arrival patterns delay} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay {*}$arrival -max $delay $inputs
  set_input_delay {*}$arrival -min 0 $inputs
  set_output_delay {*}$arrival -max $delay $outputs
  set_output_delay {*}$arrival -min 0 $outputs
}

# Split the scan pins by clock
# Chain 47 holds the pclk flops, so its pins count from pclk.
set core_scan_pins {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
set apb_scan_pins {scan_in[47] scan_out[47]}

if {$sdc_mode eq "func"} {
  # Descriptor port
  budget_ports $core_arrival desc_* 280

  # AXI4 read manager
  budget_ports $core_arrival m_axi_* 400

  # Kernel read ports
  budget_ports $core_arrival krd* 300

  # APB4 port
  budget_ports $apb_arrival apb_* 4000

  # Scan data
  # The chains carry nothing in functional mode. Their pins get the budget of a registered partition pin, so
  # that every endpoint stays timed without an exception.
  budget_ports $core_arrival $core_scan_pins 200
  budget_ports $apb_arrival $apb_scan_pins 200

  # Scan enable, where the layout leaves it free
  # Its paths get the 6 ns that scan shift leaves them, the 10 ns cycle less the tester's 4 ns, in place of the
  # functional cycle, so that functional repair works on their hold alone.
  if {$scan_enable_free} {
    set_input_delay {*}$core_arrival 0 [get_ports scan_en]
    set_input_delay {*}$apb_arrival 0 -add_delay [get_ports scan_en]
    set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
  }
} else {
  # Tester pins
  budget_ports $core_arrival [concat {desc_* m_axi_* krd* scan_en} $core_scan_pins] 4000
  budget_ports $apb_arrival [concat {apb_*} $apb_scan_pins] 4000
  set_input_delay {*}$apb_arrival -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_arrival -min 0 -add_delay [get_ports scan_en]

  # Scan enable into both domains
  # scan_en reaches the flops and clock gates of both clocks, so it arrives from each clock and is timed inside
  # each domain, setup and hold. Its arrival from one clock also starts paths to the other clock's flops, which
  # the one-cycle crossing bound below would fail by the tester's 4 ns. The tester moves scan_en once a shift
  # cycle against both clocks alike, so every path from it is bounded by the 10 ns shift cycle, with the
  # tester's 4 ns counted in, and hold stays as the clocks and the crossings' hold exception give it.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
}

# Asynchronous resets
# rst_core_n and presetn feed the two-flop synchronizers of both domains, and rst_core_n also gates m_axi_arvalid.
# Each gets an arrival at its own clock's edge, so that the timer starts paths there and the bounds below count
# from the pin.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Bound the raw resets to one functional core cycle, so that both domains see a reset edge within a cycle of each
# other.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports {rst_core_n presetn}]
# rst_core_n is also the AXI port's ARESETn, under which ARVALID must be low, so the pin holds m_axi_arvalid low
# through one gate, ahead of the synchronizer. Bound that path from pin to pin like the AXI port's own paths, to
# one core cycle of the mode less m_axi_arvalid's output budget, so that ARVALID is low at the first edge after a
# reset that arrives with the clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n] -to [get_ports m_axi_arvalid]
# A reset may fall at any time, so no path from the raw resets has a hold requirement: a synchronizer's first stage
# may sample it late, and m_axi_arvalid falls with rst_core_n whenever it comes.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# APB to core crossing
# Requests cross by a toggle through a two-flop synchronizer, with their address and data held. Bound the path to
# one core cycle, so that the held data settles before the toggle is seen two core cycles later.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks pclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Core to APB crossing
# Acknowledge toggles, read data and the synchronized core reset come back the same way. Bound them like the
# requests.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk_core] -to [get_clocks pclk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
