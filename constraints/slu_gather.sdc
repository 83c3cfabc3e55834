# Gather partition constraints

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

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
  # AXI4 read manager
  # The top has no AXI register of its own. It passes these pins to its north edge through one port buffer and
  # about 20 um of wire (37 ps for a BUFx4 at SS into 4 fF, and 2 ps of wire), so the gather partition gets the
  # top's 400 ps plus 40 ps.
  budget_ports $core_arrival m_axi_* 440

  # m_axi_arvalid also passes the top's reset gate and the wire to it, 68 ps at SS from the partition's pin to
  # the port in sign-off's timing of the top's run finish-27, where that path kept 134 ps of setup. The partition's
  # own path from its register through one gate to the pin takes 109 ps from the register's clock, and that
  # register can sit 50 ps after the registers' mean clock arrival (run finish-28a), so it gets 160 ps of the cycle
  # and the top 160 ps.
  set_output_delay {*}$core_arrival -max 560 [get_ports m_axi_arvalid]

  # Command, beat, reset and scan data
  # These pins meet a register within a few microns on both sides. Outside lies the neighbour's clock-to-output
  # (95 ps at SS), a port buffer (40 ps), a short wire to the top's logic and up to 30 ps of skew between the
  # two port registers, about 170 ps. With 200 ps outside, 519 ps stay inside, so a register that is placed
  # away from its pin still closes. Flat timing of the top checks the sum.
  budget_ports $core_arrival {cmd_* beat_* rst_core_n scan_in* scan_out*} 200

  # Scan enable, where the layout leaves it free
  # Its paths get the 6 ns that scan shift leaves them, the 10 ns cycle less the tester's 4 ns, in place of the
  # functional cycle, so that functional repair works on their hold alone.
  if {$scan_enable_free} {
    set_input_delay {*}$core_arrival 0 [get_ports scan_en]
    set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
  }
} else {
  # Tester pins
  budget_ports $core_arrival {cmd_* beat_* m_axi_* rst_core_n scan_*} 4000
}

# Hold margin on the AXI read data inputs
# Flat timing of the routed levels (run finish-6) read -1.8 ps of hold at FF on m_axi_rid, which the top had
# passed through the partition's timing view, so the partition keeps 5 ps of its own on the R channel. With
# 10 ps the padding left the top 1.9 ps short of setup on m_axi_rdata (run finish-10).
set_input_delay {*}$core_arrival -min -5 [get_ports {m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]

