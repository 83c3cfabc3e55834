============
Clock trees
============

The stream load unit has two clocks. ``clk_core`` (740.7 ps at SS) reaches every register of the three levels,
and ``pclk`` (10 ns) reaches the APB registers of the top only. Each level builds its own tree in the ``cts``
stage of the layout flow (``flow/cts.tcl``). The partitions are built first. The top then sees each partition
as one clock pin, behind which the partition's registers are clocked a planned insertion delay later.

You build a level's tree with ``make cts-LEVEL`` (for example ``make cts-slu_lane``). The stage writes its
figures to ``build/LEVEL/cts/reports/summary.txt``, and the ``route`` and ``finish`` stages write the same
figures on extracted wires.

Measures
========

The insertion delay of a level is the mean clock arrival at its registers at SS, each arrival taken midway
between its early and late value under the 5% derates. SRAM clock pins and partition clock pins are left out of
the mean. The skew figures below are the earliest and latest of those arrivals.

Targets
=======

==========  ===============================  ======================  ==================================
Level       Sinks                            Insertion delay at SS   Tree
==========  ===============================  ======================  ==================================
slu_lane    10,575 flops, 8 SRAM clock pins  235 ps                  its own
slu_gather  7,425 flops, 17 SRAM clock pins  250 ps                  its own
slu         19,459 flops, 5 partitions       follows the partitions  partitions balanced to its flops
slu         68 flops on ``pclk``             none                    its own
==========  ===============================  ======================  ==================================

A partition's tree must come within 15 ps of its target, or the ``cts`` stage stops. The top's tree counts on
these targets, so you change a target in ``flow/platform.tcl`` for both levels at once.

Every clock pin must see a slew of at most 60 ps at TT. The tree is built for a limit of 50 ps at SS
(``set_max_transition -clock_path`` in the flow, not in the constraints), which keeps every clock pin under 60 ps
at SS as well.

Building a partition's tree
===========================

The tree is built of LVT buffers (``BUFx4`` to ``BUFx24``, with a ``BUFx24`` root), and its wires are estimated
on M5, the layer that clock routes mostly take. RVT buffers, the builder's own choice, gave the lane 280 ps of
insertion delay against 243 ps with LVT.

The SRAM clock pins are taken off the clock net before the tree is built, and hung on the register tree after
it. The builder would otherwise give the SRAMs a tree of their own. Each SRAM pin (25 fF) gets a ``BUFx16f``
that shares the input of the nearest ungated leaf buffer. The new buffer stands halfway between that leaf buffer
and the pin, so that neither net carries the whole wire. The SRAMs are then clocked 15 to 35 ps after the mean
of the flops.

After the tree, the constraints are read again with ``::clock_tree_built`` set to 1. The port delays then count
from the register nearest the mean arrival, as in sign-off. Setup and hold are repaired together at SS and FF,
with a setup margin of 10 ps and a hold margin of 5 ps. The setup margin covers the difference between the
placement's wire estimates and the extracted routes, which moved the slack by up to 15 ps either way. The hold margin is small because
sign-off's extraction agreed with the flow's within 2 ps on the lane. The ``route`` stage repairs both again on
the global routes.

Balancing the top
=================

The top's flops are balanced against the partitions' registers, not against their clock pins. The builder
reads a partition's latest internal path from its timing view, which is 30 to 50 ps above the mean. So after
the tree is built, the flow compares each partition's pin arrival plus its planned insertion delay with the mean
arrival at the top's own flops. A partition that comes out early gets ``BUFx12f`` delay buffers (about 14 ps
each at SS) in front of its clock pin, until it is within half a buffer of its planned lateness. The last of
these buffers is then sized (``BUFx3`` to ``BUFx24``) to the strength that brings the partition nearest its plan.

The lanes are planned at no lateness. The gather partition is planned 7 ps after the top's flops, because its
AXI ready input comes from the top's port through the port buffer alone. That path has only a few picoseconds
between its setup and hold limits at the top, and the top's deeper tree adds about 14 ps of late derate that the
partition's own budget does not count.

The top's hold margin is 3 ps, against 5 ps in the partitions. A margin of 10 ps padded the paths between the
kernel and AXI ports and the partitions with hold buffers that those paths could not afford for setup, and a
margin of 0 left flop-to-flop paths of the top a picosecond short of hold after routing.

Measured results
================

The figures are from the ``finish`` stage, on extracted wires, in the functional mode (the lane from run
``finish-9``, the gather partition and the top from ``finish-12``).

==========  ============  ================  ============  =============  =========  =========
Level       Insertion SS  Earliest-latest   Insertion FF  Clock slew SS  Setup WNS  Hold WNS
==========  ============  ================  ============  =============  =========  =========
slu_lane    231.2 ps      222.8-249.8 ps    143.0 ps      43.6 ps        +22.5 ps   +3.1 ps
slu_gather  240.4 ps      230.7-262.5 ps    149.8 ps      41.0 ps        +22.7 ps   +3.7 ps
slu         528.3 ps      512.5-540.8 ps    339.1 ps      40.7 ps        +9.2 ps    +5.2 ps
==========  ============  ================  ============  =============  =========  =========

The whole sign-off runs measure the clock-pin slew at TT and the port registers' spread around their mean at
SS (the limit is 37 ps). Their figures are in the sign-off records in ``runs/``. The partitions' latest
registers are the few that share a leaf with an SRAM's buffer.

The top's insertion delay is about twice a partition's, because its flops must wait for the partitions' trees.
Its 5% derate costs the paths that cross a partition's edge about 25 ps, which the partitions' port budgets of
40 ps for the top's buffer and wire do not count. At FF the same derates put the partitions' registers up to
about 40 ps after the top's reference register, so the inputs that come straight from the top's ports need
hold margin inside the partition. The lane keeps 40 ps on its kernel inputs and the gather partition 5 ps on
its AXI read data, as the run record on hold and setup margins at the partition edges describes.
