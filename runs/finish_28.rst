Clock slew margin, frozen outlines and the late change's kernel inputs
======================================================================

The layouts of the repair of ARVALID in reset and of the scan enable in scan
shift (``finish-25`` to ``finish-27`` and ``eco-9``) lost ground in two
figures. The late change's top missed setup by 6.7 ps on kernel inputs into
the lanes, against 4.0 ps before, and the gather partition's clock tree read
51.4 ps at SS on two pins, over the project's 50 ps. Runs ``finish-28a`` to
``finish-28`` and stages ``eco-10a`` and ``eco-10`` lay every level out once
more with the fixes. You can repeat them with ``make finish`` and ``make eco``.

Clock slew
----------

The clock tree stage built the partitions' trees to the 50 ps limit itself, and
the route and late-change stages held clock paths to it as well. The SRAM
branch buffers join a leaf buffer's input net after the builder has sized that
net, and on the gather partition of ``finish-25`` the flow's extraction read
50.6 ps there and sign-off's 51.4 ps::

    slu_gather: FAIL clock_slew/func/SS: worst 51.4 ps at clkbuf_sram_branch_04210/A (buffer), 2 pins over 50 ps

Each level now names a target under its limit (``clock_tree_slew``: 45 ps in
the partitions, 42 ps at the top as before), and the clock tree, route and
late-change stages hold every clock path to it. The flow's worst clock pin at
SS then read 41.4 ps in the lane, 40.7 ps in the gather partition and 34.6 ps
at the top.

ARVALID budget and frozen outlines
----------------------------------

With the new tree the register that drives ``m_axi_arvalid`` in the gather
partition came 50 ps after the partition's mean clock arrival, and the 580 ps
output budget left the path 10.6 ps short (``finish-28a``). The top's side of
that path, its reset gate, port buffer and wire, took 68 ps and kept 134 ps of
setup in sign-off's timing of ``finish-27``, so the budget moved to 560 ps,
which leaves 160 ps to each side.

The floorplan sized each core from its netlist's area. The gather partition's
netlist for the new budget gave a core one row taller, 191.052 x 54.000 um
(``finish-28b``), over the die area that the specification froze, and the top
grew one row from its own logic's area (``finish-28c``). The floorplan now
keeps every level's frozen core and reports the utilization it gives (64.38%
in the gather partition).

The late change's kernel inputs
-------------------------------

The late change's top is the base top with the changed lane's views. Its
misses were three kernel inputs of each lane, and the next kept 14.7 ps
(sign-off's timing of ``finish-27`` with ``eco-9``, read again over every lane
pin)::

    u_lane0/krd_req_shape (slu_lane)      859.3706  866.0356   -6.6650 (VIOLATED)
    u_lane0/krd_req_record[2] (slu_lane)  863.8434  867.7408   -3.8974 (VIOLATED)
    u_lane0/krd_req_word[0] (slu_lane)    862.6073  865.0646   -2.4573 (VIOLATED)
    u_lane0/krd_req_record[0] (slu_lane)  879.7998  865.1146   14.6851 (MET)

These inputs reach the lanes from their ports through one port buffer, 20.5 ps
in all, which repair cannot shorten. The changed lane's setup arcs on them are
up to 1.31 times the base lane's in the slow views (``krd_req_record[2]``, 118.5
against 155.5 ps), over the 1.25 that the base top's repair reserved on the
lanes' checks. The lanes' outputs kept 52 ps or more of setup in that run, and
their inputs 24.8 ps or more of hold at FF.

The base top now reserves 1.35 on the lanes' checks, and its tree clocks the
lanes 12 ps after its own registers. In the new views the changed lane's arcs
are at most 1.29 times the base lane's (``krd_req_shape``, 107.9 against
139.4 ps).

The gather partition's tree, aimed under the slew limit, came out 8.5 ps later
on average, but the clock gate behind ``m_axi_arready`` no later. With the
gather partition 16 ps after the top's registers that input missed by 1.7 ps in
the top's flow (``finish-28a``), on a path of one port buffer, while the AXI
address outputs beside it kept 2.5 ps behind hold buffers that their hold,
63.5 ps at FF, did not need. The plan is now 24 ps.

==============  ==============================================  ==========  =========
Top run         Partitions                                      Setup       Hold
==============  ==============================================  ==========  =========
``finish-28a``  gather 16 ps late, lanes 12 ps                  -1.7 ps     +8.0 ps
``finish-28b``  gather 24 ps late, gather one row taller        +7.2 ps     +7.2 ps
``finish-28c``  gather on its frozen core, top one row taller   +13.3 ps    +4.2 ps
``finish-28``   every core frozen                               +3.4 ps     +4.4 ps
==============  ==============================================  ==========  =========

The setup and hold figures are the flow's, on its own extraction.

Late change on the new lane
---------------------------

On the lane of ``finish-28`` the ECO stage first came to 297 cells added and 5
moved, over its budget of 300 (``eco-10a``). It had put each new flop behind the
nearest flop of its bank in a scan chain, and those scan paths crossed between
clock leaves, so hold repair took 23 buffers. The stage now puts each new flop
where its predecessor and successor share its clock leaf, or one of them, and
the nearest among those. Every new flop found at least one neighbour on its
leaf and eight found two, and the change came to 287 added and 5 moved
(``eco-10``), with setup +24.5 ps and hold +2.9 ps in the flow.

Sign-off
--------

The whole runs used ``--record``: the four partitions side by side at ``-j 3``,
then the two tops side by side at ``-j 6``, between commits ``00a5ea4`` and
``d3e437c``. A rebuild of every level at ``d3e437c`` gave the same DEFs, byte
for byte (the lane ``da965467...``, the changed lane ``7002382e...``, the top
``2f9f89fa...``).

====================  ==========  ==============================  ========  ========
Run                   Layout      Verdict                         Setup SS  Hold FF
====================  ==========  ==============================  ========  ========
``slu_lane``          finish-28   OPEN, mutants alone, 29 pass    +55.4 ps  +0.1 ps
``slu_gather``        finish-28   PASS, 30 checks                 +18.8 ps  +3.0 ps
``slu``               finish-28   OPEN, levels alone, 29 pass     +4.1 ps   +4.0 ps
``eco_slu_lane``      eco-10      PASS, 31 checks                 +37.0 ps  +2.7 ps
``eco_slu_gather``    finish-28   PASS, 30 checks                 +18.8 ps  +3.0 ps
``eco_slu``           finish-28   PASS, 31 checks                 +4.1 ps   +4.0 ps
====================  ==========  ==============================  ========  ========

The verdict lines::

    slu_lane: SIGNOFF OPEN slu_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
    slu_gather: SIGNOFF PASS slu_gather: 30 passed; not applicable: frozen, antenna, levels, record
    eco_slu_lane: SIGNOFF PASS eco_slu_lane: 31 passed; not applicable: antenna, levels, record
    eco_slu_gather: SIGNOFF PASS eco_slu_gather: 30 passed; not applicable: antenna, levels, faults, record
    eco_slu: SIGNOFF PASS eco_slu: 31 passed; not applicable: antenna, rebuilt, record
    slu: SIGNOFF OPEN slu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The gather partition's first whole run on ``finish-28`` failed its faults check
before any fault was planted, because the routed netlist in the build was still
that of ``finish-28b``::

    error scan_shift_open_chain: the command fails without the fault: make: *** [flow/scan.mk:39: scan-shift-slu_gather] Error 1

``make netlists`` wrote it again, and the run above passed. The worst setup
path of both tops is ``m_axi_arready`` into the gather partition and the worst
hold path ``m_axi_rvalid`` into it. In the late change's top the kernel inputs
keep 21 ps or more of setup in the flow. The lane's hold, +0.1 ps at FF on
``krd_req_shape`` into ``u_request.read_address_q[20]``, is the thinnest margin of
the runs (+3.4 ps in the flow).

The project's own checks pass on both revisions: the targets (SLVT 3.84% over
all levels, utilization 62.20% in the lane and 64.07% in the gather partition,
channels at most 9.822 um), the change's cell budget (292 of 300), scan shift,
the four-state reset check, the changed lane's equivalence with the patched RTL,
the clock-path slew (at most 42.2 ps in the lane, 48.0 ps in the gather
partition, 48.9 ps at the top and 42.5 ps in the changed lane, at SS), the IR
sum (at most 1.94%), the clock report and flat timing across the hierarchy
(setup +8.6 ps at SS and hold +2.4 ps at FF in the base revision, +7.4 ps and
+2.0 ps in the ECO revision). No release run was made on these layouts.
