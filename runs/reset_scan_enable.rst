ARVALID in reset and the scan enable in scan shift
==================================================

Two faults changed every layout. ``m_axi_arvalid`` stayed high for up to four
``clk_core`` edges after ``rst_core_n`` fell, against the AXI rule that ARVALID
is low during reset. And ``scan_en`` was timed in no mode: every level's SDC
held it by case analysis, at 1 in scan shift, so the tester's 0 to 4 ns budget
on it timed nothing, hold repair never saw its tree, and the partitions' timing
views had no arc on it. Runs ``finish-24`` to ``finish-26`` and stage ``eco-9``
lay every level out again with both fixes. You can repeat them with ``make
finish`` and ``make eco``.

ARVALID
-------

The pin reached the AR register only through the core reset synchronizer, the
gather partition's reset register and its out-of-reset flag. The reset test now
has a phase in which the memory holds ARREADY low while a read waits, and a
40 ns core reset falls between two edges. A check in the memory model fails the
run at any edge with ``rst_core_n`` low and ``m_axi_arvalid`` not 0. On the RTL
before the fix the run failed at the four edges after the fall::

    BENCH ERROR at 249.750 ns (core cycle 337): m_axi_arvalid is 1 at edge 1 of a core reset
    BENCH ERROR at 251.970 ns (core cycle 340): m_axi_arvalid is 1 at edge 4 of a core reset

The top now gates the port with the pin in one gate (commit ``bb46087``), and
every bench run passes. The path from ``rst_core_n`` through the gate to the
port is timed as a path of the AXI port, without an exception but the hold one.

The gate and its wire took the top's path from the gather partition's pin to
the port to 127 ps at SS, and the first layout (``finish-24``) missed setup on
it by 16.6 ps. The gather partition now budgets that output at 580 ps in place
of 440 ps, and its own path from ``out_of_reset`` through one gate to the pin
fell from 170 to 108 ps.

Scan enable
-----------

Functional mode keeps ``scan_en`` at 0 by case analysis. Scan shift leaves it
free, with the tester's 0 to 4 ns, at the top against both clocks. The layout
stages and the view writer read the functional constraints with ``scan_en``
free (``read_constraints free``), arriving 0 ps after the clock at the earliest,
as in scan shift, so that hold repair reaches the SE pins, the clock gates' test
enables and the macro enable gates. Three attempts led there:

==============  ==========================================  ==========================================
Run             ``scan_en`` in the layout stages            Result at the top
==============  ==========================================  ==========================================
``finish-24``   0 ps, earliest and latest                   -128.5 ps setup into the lanes' ``scan_en``
                                                            at the functional cycle
``finish-24b``  latest -5259.3 ps, earliest 0 ps            the timer took -5259.3 ps as the earliest
                                                            too: -5263.9 ps of hold
``finish-25``   0 ps, paths bounded by 6 ns (10 ns less     setup and hold of ``scan_en`` met
                the tester's 4 ns)
==============  ==========================================  ==========================================

The partitions' sign-off slack check (``signoff run --only slack,electrical``
on ``finish-24``) then timed ``scan_en`` in scan shift. The worst setup paths in
shift end at clock-gate SE pins with more than 5.3 ns to spare, and the hold of
``scan_en`` at FF, read by a separate query over every endpoint it reaches, was
+27.1 ps over 10,719 endpoints in the lane and +22.7 ps over 7,576 in the
gather partition. The partitions' views now carry setup and hold arcs on
``scan_en`` (a hold arc of 86 to 115 ps at FF in the lane's view).

At the top, the scan shift constraints first bounded the paths from one
clock's ``scan_en`` arrival to the other clock's flops with ``-through`` the
``scan_en`` net. Sign-off's timer crashed on that exception in the shift mode
at SS (signal 11 in ``ExceptionThru::matches``), so every path from ``scan_en``
in scan shift is now bounded by the 10 ns cycle with ``-from`` the port.

Routed repair at the top
------------------------

In ``finish-25`` the top missed setup by 26.9 ps on 38 AXI address outputs of
the gather partition. The route stage's hold repair, on global-route
estimates, had put up to four buffers on each, and the routed wires then read
+71 ps of hold on them. The top's route stage now repairs the routed wires in
up to four rounds, removing buffers first (``routed_repair_rounds``):

==============  ===========  =================  ==========
Run             Round        Setup (flow)       Hold
==============  ===========  =================  ==========
``finish-25``   routed       -26.9 ps           +5.9 ps
scratch         1 and 2      +0.05 ps           +5.9 ps
``finish-26``   routed       -13.1 ps           +3.2 ps
``finish-26``   1, kept      +4.8 ps            +3.1 ps
==============  ===========  =================  ==========

The scratch run aimed at 0 ps and the stage at 8 ps. Its second round was
undone for too little gain.

Late change
-----------

On the new base lane the late change's patch, mapped for area with no clock,
put the new room sum into ``ready_q`` twelve gates deep, and the changed lane
missed setup by 77.7 ps there and by 21.8 ps on the kernel inputs into
``read_valid_q``. The patch is now mapped for a 550 ps period as well, which
leaves 330 ps inside it, with the same 245 gates:

============  ==================  ========  ===========================
Mapping       Setup, hold (flow)  Gates     Added and moved (budget 300)
============  ==================  ========  ===========================
area          -77.7 ps, +0.8 ps   245       292 added
450 ps        +16.1 ps, +0.6 ps   250       305, over the budget
550 ps        +7.8 ps, +1.8 ps    245       298 (stage ``eco-9``)
============  ==================  ========  ===========================

The reset gate's path first had no exception, timed as a path of the AXI port.
Sign-off's early checks in CI (``.ci/run`` on a fresh clone of ``209fe7f``, with
four cores) failed the top on it::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n
    fail input_delay/func: rst_core_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

Commit ``a78d32c`` bounds it from pin to pin to 740.7 - 400 = 340.7 ps, beside
the one-cycle bound of every path from the raw resets, which now arrive at their
clock's edge at the pin. The gate's path takes 110.0 ps. The top was laid out
again with it (``finish-27``: routed repair from -7.8 to +8.3 ps in two kept
rounds, hold +3.9 ps, 89,767 cells).

Sign-off
--------

Whole runs with ``--record`` on the design of ``209fe7f``, the four partitions
side by side at ``-j 3``:

==================  ==========  ==========================================  ========  ========
Run                 Layout      Verdict                                     Setup SS  Hold FF
==================  ==========  ==========================================  ========  ========
``slu_lane``        finish-25   OPEN, mutants alone (18 of 30), 29 pass     +35.8 ps  +2.9 ps
``slu_gather``      finish-25   PASS, 30 checks                             +27.9 ps  +3.6 ps
``eco_slu_lane``    eco-9       PASS, 31 checks                             +9.3 ps   +1.9 ps
``eco_slu_gather``  finish-25   PASS, 30 checks                             +27.9 ps  +3.6 ps
==================  ==========  ==========================================  ========  ========

The tops' whole runs on ``finish-26`` first failed the crossings check in scan
shift, where the raw resets now reach the synchronizers' D pins::

    fail unlisted/shift: 4 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset_core_sync.first_stage (clk_core), ...

Commit ``9aa2422`` lists the reset crossings in both modes. The runs after it were
stopped after 21 checks each, once the reset gate's path
needed its bound. On ``finish-26`` the base top passed slack (+3.2 ps setup at
SS, +2.8 ps hold at FF), crossings, electrical, power, LVS, bench, coverage and
equivalence, and the late change's top failed slack alone::

    fail setup/func/SS: -0.01103 ns (at least 0), krd3_req_shape to u_lane3/krd_req_shape; 12 of 40670 endpoints miss, by 0.0752 ns in all

The tops were then judged on ``finish-27`` at ``924e6f5`` by runs of 17
checks, of which ten had ended when this record was written (lock, design,
structure, placement, grid, crossings, slack, electrical, corners and
parasitics; routing, sdc, constrained, exceptions, clocks, levels and goals had
not). The sdc, constrained and exceptions checks passed on the final
constraints in CI's early check of the top at ``c0edd01``. Functional timing passes on the base top, +4.0 ps of setup at SS
(``m_axi_rvalid`` into ``u_gather``) and +3.9 ps of hold at FF, and the late
change's top misses setup::

    fail setup/func/SS: -0.006665 ns (at least 0), krd0_req_shape to u_lane0/krd_req_shape; 11 of 40670 endpoints miss, by 0.03222 ns in all

Both failed scan shift on the reset gate's path, whose bound was one functional
cycle in both modes::

    fail output_setup/shift/SS: -3.5382 ns (at least 0), rst_core_n to m_axi_arvalid; 1 of 1172 endpoints miss, by 3.538 ns in all

Commit ``5953862`` bounds that path by the cycle of each mode. Functional mode
reads the same 740.7 ps, so the layout stages see the same constraints, but the
tops' slack check has not run again since, and the layout was not rebuilt from
it to compare.

Own checks on these layouts: the targets pass at every level (SLVT 3.49% over
all levels, channels at most 9.822 um), the late change's cell budget passes
(298 of 300), scan shift and the four-state reset check pass at every level of
both revisions, and the changed lane is proved equivalent to the patched RTL.
The clock-path slew check fails on the gather partition::

    slu_gather: FAIL clock_slew/func/SS: worst 51.4 ps at clkbuf_sram_branch_04210/A (buffer), 2 pins over 50 ps

Not run on these layouts: the tops' mutants, IR drop, DRC and faults, the clock
report, the IR sum, flat timing across the hierarchy, and the release runs.
