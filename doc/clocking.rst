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
slu         19,459 flops, 5 partitions       follows the partitions  trunk to the partitions, its own
slu         68 flops on ``pclk``             none                    its own
==========  ===============================  ======================  ==================================

A partition's tree must come within 15 ps of its target, or the ``cts`` stage stops. The top's tree counts on
these targets, so you change a target in ``flow/platform.tcl`` for both levels at once.

Every clock pin must see a slew of at most 60 ps at TT, and the project holds every pin of a tree, buffers and
gates included, to 50 ps at SS. The flow builds and repairs each tree for a target under that limit
(``clock_tree_slew`` in each level's settings, applied by ``set_max_transition -clock_path`` in the flow and not in
the constraints): 45 ps in the partitions and 42 ps at the top. The margin covers the SRAM branch buffers, whose
inputs join nets after the builder has sized them, and sign-off's extraction, which reads clock slews a few
percent above the flow's.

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

The top's tree
==============

The top's tree has two parts. The builder clocks the top's own flops, and the partitions get a trunk of their
own from the clock port. The partitions' clock pins are taken off the clock net before the builder runs. The
builder would otherwise balance the flops against each partition's latest internal path from its timing view,
which is 30 to 50 ps above the mean, and reach the partitions through the flops' tree.

The trunk is built of ``BUFx12f`` buffers, which were 4 to 6 ps a stage faster than ``BUFx24`` on its wires.
Its nets keep the builder's double spacing. A buffer at the port and repeaters about 100 um apart carry the
clock to a top node in the channel over the lanes, midway between the outer lane pins. The lanes are paired off
below it into an H, with a node midway between lanes 0 and 1 and one midway between lanes 2 and 3. Every
partition pin has a buffer of its own beside it, so that the long wires end on buffers and are routed on the
clock layers. The gather partition's buffer hangs on the top node.

A trunk node with several branches drives at most 55 um of wire on each and 110 um in all. A longer branch gets
repeaters, and the longest branches go behind a buffer beside the node until the rest fits. Three branches of 54
to 104 um on one ``BUFx12f`` gave 84 ps of slew at SS at their far ends, and two of 51 um about 40 ps. The
builder aims its own tree at 42 ps, and a leaf net's load more than 45 um from its leaf buffer gets a buffer
halfway, because the placement's estimate reads such a spur's wire well under the routed one (41 against
57.5 ps on one clock gate). The trunk has 19 buffers. A lane pin is nine buffers from the port, its delay
buffer included, and the gather partition's pin ten.

The lane 3 pin lies 431 um of wire from the clock port, and a buffered wire on the clock layers costs about
0.45 ps per um at SS. That sets the partitions' pin arrival near 225 ps, and the top's flops, which must come a
lane's 235 ps later, near 460 ps.

The flops' tree is hung on the latest trunk node within 100 um of its first branch, and the builder's buffers
ahead of that branch are removed. That node is then relieved like the others. The flops then share the trunk's long
wires with the partitions. The placement's estimate reads those wires about 8% slower than the extracted routes,
and the global routes read them 10 to 20% slower still. A trunk with no wire in common with the flops moved the
partitions against the flops by about 35 ps from one estimate to the next, and the route stage padded the port
inputs for hold that the extracted layout did not need.

Balancing the top
=================

The top's flops are balanced against the partitions' registers, not against their clock pins. After the trunk
is built, the flow compares each partition's pin arrival plus its planned insertion delay with the mean arrival
at the top's own flops. ``BUFx12f`` delay buffers (about 14 ps each at SS) first hold the flops' tree back at its
first branch, until no partition's registers come later than planned, and the last of them is sized to bring the
flops nearest that point. A partition that then comes out early gets delay buffers in front of its clock pin,
one for every step of about 14 ps from three quarters of a step on. The last delay buffer, or the trunk's buffer
beside the pin where none went in, is then sized (``BUFx3`` to ``BUFx24`` in LVT, ``BUFx2`` to ``BUFx5`` in RVT)
to the strength that brings the partition nearest its plan. Those sizes span about two thirds of a step. The LVT
sizes alone stepped 3 to 7 ps at the gather partition's pin, and the RVT ones fall between them.

The lanes are planned 12 ps after the top's flops. Their kernel inputs come from the top's ports through one
port buffer, which repair cannot shorten, and the late change's lane takes up to 1.29 times the base lane's
setup on them in the views of run ``finish-28``, while the lanes' outputs have setup to spare.

The gather partition is planned 24 ps after the top's flops. Its AXI ready input ``m_axi_arready`` also comes
from the top's port through the port buffer alone, and the top's deeper tree adds about 10 ps of late derate that
the partition's own budget does not count; 24 ps gives that input setup while the partition's outputs to the AXI
address ports, which the lateness launches later, keep setup of their own (in run ``finish-28`` the top's flow
reads 3.4 ps on ``m_axi_arready`` and 13.1 ps or more on those outputs).

The top's hold margin is 3 ps, against 5 ps in the partitions. A margin of 10 ps padded the paths between the
kernel and AXI ports and the partitions with hold buffers that those paths could not afford for setup, and a
margin of 0 left flop-to-flop paths of the top a picosecond short of hold after routing.

A partition's timing view folds its tree and the paths from its pins to its registers into one hold arc, which
the 5% derates do not reach, so the view reads hold into the partition better than flat timing does, by 5% of
the tree's insertion delay and 5% of the inside path (9.4 ps at a lane's scan input). During the top's hold
repair the hold uncertainty at each partition's clock pin is therefore raised by 10% of the partition's latest
insertion delay at FF: 15 ps for a lane and 16 ps for the gather partition, over the common 8 ps. The flow's
reports and the views read the constraints as written. Run record: Hold into the partitions, views against
flat timing.

Measured results
================

The figures are from the ``finish`` stage's summary of the final layouts of run ``finish-28``, on extracted
wires, in the functional mode.

==========  ============  ================  ============  =============  =========  =========
Level       Insertion SS  Earliest-latest   Insertion FF  Clock slew SS  Setup WNS  Hold WNS
==========  ============  ================  ============  =============  =========  =========
slu_lane    229.7 ps      219.3-242.6 ps    142.3 ps      41.4 ps        +41.8 ps   +3.4 ps
slu_gather  260.5 ps      248.9-272.0 ps    160.5 ps      40.7 ps        +19.8 ps   +3.4 ps
slu         496.0 ps      482.0-549.1 ps    310.8 ps      34.6 ps        +3.4 ps    +4.4 ps
==========  ============  ================  ============  =============  =========  =========

The whole sign-off runs on ``finish-28`` measure the clock-pin slew at TT and the port registers' spread
around their mean at SS (the limit is 37 ps): 25.9 ps and 12.9 ps on the lane, 25.0 ps and 11.7 ps on the gather
partition and 25.6 ps and 24.0 ps on the top. The project's clock-path slew check, on the parasitics of those
runs, reads at most 42.2 ps on the lane, 48.0 ps on the gather partition and 48.9 ps on the top at SS. The partitions' latest registers are the few that share a leaf with an SRAM's buffer.

The top's insertion delay is about twice a partition's, because its flops must wait for the trunk and the
partitions' trees. Its 5% derate costs the paths that cross a partition's edge about 23 ps, which the partitions'
port budgets of 40 ps for the top's buffer and wire do not count. At FF the same derates put the partitions'
registers up to about 40 ps after the top's reference register, so the inputs that come straight from the top's
ports need hold margin inside the partition. The lane keeps 40 ps on its kernel inputs and the gather partition
5 ps on its AXI read data, as the run record on hold and setup margins at the partition edges describes.
