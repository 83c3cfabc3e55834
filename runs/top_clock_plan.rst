The top's clock plan
====================

The top's tree of run ``finish-14`` reached its flops 516 ps after the clock port at SS, and the 5% derates on
that tree took about 40 ps from every path between a top port and a partition. Such a path is launched from the
top's reference register, late, and captured at the partition's clock pin, early, with no common path to credit,
so it pays 5% of both arrivals. The top's flops must in turn come a partition's planned insertion delay after the
partition pins, so the margin on these paths follows the arrival at the partition pins. Run ``finish-15`` gives
the partitions a trunk of their own and takes that arrival from about 280 ps to about 227 ps. You can repeat it
with ``make finish-slu``.

Where the 516 ps went
---------------------

The builder balanced the top's flops against each partition's latest internal path from its timing view, and
reached the partitions through the flops' tree. Traced on the flow's extraction of ``finish-14`` (SS, midway
between early and late), the way to lane 0 runs east to a branch over lane 2 and then back west::

    clkbuf_0_clk_core         BUFx24   (1, 239)     33.8 ps
    clkbuf_1_0_0_clk_core     BUFx12f  (86, 223)    68.9 ps
    clkbuf_2_0_0_clk_core     BUFx12f  (172, 219)  107.9 ps
    clkbuf_3_0__f_clk_core    BUFx16f  (245, 195)  150.5 ps
    clkbuf_4_0_0_clk_core     BUFx12f  (219, 196)  175.8 ps
    clkbuf_5_0_0_clk_core     BUFx12f  (196, 196)  198.5 ps
    clkbuf_6_0__f_clk_core    BUFx8    (129, 194)  245.8 ps
    clkbuf_leaf_3_clk_core    BUFx8    (83, 194)   283.4 ps
    u_lane0/clk_core                               285.1 ps

Lanes 2 and 3 left that branch early and got four and five delay buffers, and the gather partition one. All five
pins ended between 274 and 285 ps. The flops sat 15 to 27 cells behind the port, in a tree of 17 levels.

The lane 3 pin lies 431 um of wire from the clock port, which sits on the west edge at (0, 253). A buffered wire
on the clock layers costs about 0.45 ps per um at SS on the extracted routes. No trunk therefore brings the lanes
much below 200 ps, or the top's flops below about 435 ps, while the lanes keep their planned 235 ps.

Trunk forms
-----------

Each form was built on the same placed and stitched top. It was judged at the clock tree stage (placement
estimates, after repair) and on the global routes of that stage's database, before the route stage's repair,
and then routed and extracted by the flow to see where the estimates went wrong. Arrivals are at SS. The last
column gives the worst setup and hold of the paths from a top port into a partition, on the flow's extraction.

=========  ============================================================  =================  ===============
Run        Tree                                                          Top flops, ps      Port to
                                                                         (tree, global,     partition,
                                                                         extracted)         setup / hold
=========  ============================================================  =================  ===============
finish-14  builder's tree for every sink                                 526, 590, 511      +10.5 / +6.0
trunk-a    H of ``BUFx24`` from the port, flops held back at the port    508, 520, 497      -31.1 / -3.5
trunk-b    as trunk-a, flops hung on the repeater nearest their branch   505, 524, 496      -5.0 / +5.5
trunk-c    as trunk-b, a buffer beside each pin, twice the wire width    482, 549, 507      +5.0 / +5.6
trunk-d    as trunk-c, double spacing only                               513, 562, 498      +15.0 / -0.2
trunk-e    ``BUFx12f``, 0.12 um wires on M4 and M5 and 0.16 um above     476, 536, 487      +11.3 / +4.1
trunk-f    ``BUFx12f``, double spacing only                              476, 521, 456      +19.0 / +8.3
finish-15  as trunk-f, a partition padded from three quarters of a step  477, 524, 461      +17.5 / +4.6
=========  ============================================================  =================  ===============

The estimates are the trap. The placement's estimate reads a long trunk wire about 8% slower than the extracted
route, and the global routes read it 10 to 20% slower again, while a path of delay cells hardly moves. In
trunk-a the partitions reached their pins through wire and the flops through 13 delay cells at the port. On the
global routes the partitions came about 35 ps later against the flops than at the tree stage, the route stage
padded the kernel and AXI inputs for hold, and those paths missed setup by up to 31 ps once the partitions came
early again on the extracted wires::

    krd3_req_record[4] (in)                 1.0  827.9
    input7598/Y (BUFx2_ASAP7_75t_R)        30.6  858.4
    hold42596/Y (BUFx2_ASAP7_75t_R)        35.9  894.3
    u_lane3/krd_req_record[4] (slu_lane)    0.3  894.5
                                                 -31.1   slack (VIOLATED)

Hanging the flops' tree on the trunk (trunk-b) lets the flops share the long wires, and with them the error. From
trunk-c on, the flops hang on the node over lanes 0 and 1, the latest node within 100 um of their first branch.
They share the trunk up to there with those lanes, and up to the top node with the rest.

Wide wires do not pay. The router tapered every trunk net of trunk-c to the default width, probably because twice
the default is not among the widths that the technology allows on M4 to M7. The estimate had counted the width,
so the whole tree came about 25 ps later on the extracted wires than at the tree stage. With widths that the
layers allow (trunk-e), the detailed router kept 13 spacing faults on M5 for most of its 64 passes, and the
extracted trunk came out slower than trunk-f's. ``BUFx12f`` repeaters were 4 to 6 ps a stage faster than
``BUFx24`` in a sizing pass over trunk-d's tree, because the larger cell's own delay outweighs its drive at about
100 um.

The last form adds delay buffers to a partition only from three quarters of a step early, since the trunk's
buffer beside each pin can be trimmed over about two thirds of a step. In trunk-f the gather partition ended
5.8 ps early against its plan at the tree stage, and in ``finish-15`` within 1 ps.

Final layout
------------

Run ``finish-15`` was built by make with the settings now in the flow. The partitions' stages were run again for
the changed clock tree script, and their layouts and timing views came out byte for byte the same. The
figures below are the flow's own on its extraction, unless the row names sign-off or flat timing.

===================================  =========================  =========================
Figure                               finish-14                  finish-15
===================================  =========================  =========================
Top flops, SS                        511.3 ps (491.3-532.8)     460.6 ps (442.0-477.9)
Top flops, FF                        321.3 ps                   288.8 ps
Partition clock pins, SS             274.0-285.1 ps             223.7-229.5 ps
Cells from the port to a lane pin    8, or 5 to 6 and 4 to 5    6, and one delay buffer
                                     delay buffers              on lane 3
Cells from the port to a top flop    15-27, mean 21.0           13-26, mean 19.7
Levels of the builder's tree         17                         10
AXI ready input, setup / hold        +12.3 / +6.0 ps            +20.8 / +9.1 ps
Kernel request inputs, setup         +10.5 ps                   +17.5 ps
Insertion delay, sign-off SS         516.4 ps                   466.2 ps
Port skew, sign-off                  17.6 ps                    10.0 ps
Setup, sign-off, func SS             +4.1 ps                    +10.4 ps
Hold, sign-off, FF                   +5.5 ps                    +4.3 ps
Flat setup, func SS                  +13.8 ps                   +20.5 ps
Flat hold, func FF                   +1.5 ps                    +2.0 ps
Flat hold, shift FF                  +3.0 ps                    +5.7 ps
===================================  =========================  =========================

The sign-off figures of ``finish-15`` come from ``signoff run signoff/slu.toml --only slack,clocks -j 4``, in
which all 36 slack items and all 16 clock items passed. The worst setup is still the AXI ready input into the
gather partition, and the kernel request into lane 2 follows at +11.1 ps::

    PASS  slack        36 of 36 items passed, 631 s
    PASS  clocks       16 of 16 items passed, 2432 s
    figures: period_ns=0.7407 setup_slack_ns=0.010369 hold_slack_ns=0.004349

On that path the derates now take 35.2 ps, against 40.1 ps in ``finish-14``. The reference register is clocked
501.6 ps late and the gather partition's pin 214.2 ps early (555.1 and 259.8 ps before).

The worst hold, +4.3 ps at FF, is a scan path inside lane 3's FIFO in the top. The hold margin of 3 ps sets it,
not the tree. A hold margin of 5 ps (run trunk-h) left the flow's worst hold at +4.3 ps as well and took its worst
setup from +17.5 to +5.3 ps, so the margin stays at 3 ps.

Flat timing (``make flat-timing``, every level from its sign-off run's netlist and parasitics, the top's from the
slack run above) moves the same way. The worst setup across the levels was the AXI ready input into a clock gate
of the gather partition at +13.8 ps, and is now the kernel request into lane 2 at +20.5 ps, with the AXI ready
input at +22.3 ps. The worst hold across the levels was the kernel swap request into lane 0 at +1.5 ps, and that
path now has +15.5 ps. The worst hold is now +2.0 ps inside the gather partition's reorder buffer,
the same path and figure as in ``finish-14``, and the next are inside the lanes at +2.7 ps. The top's tree does
not reach those.

The gather partition is planned 7 ps after the top's flops. It came within 1 ps of that at the tree stage and
15.6 ps after the flops on the extracted wires, because its path holds three delay cells where the flops' path
holds wire, which the placement's estimate reads slow. The AXI ready input therefore has more setup and less
hold than planned, and both sides keep about 9 ps or more.

Not checked
-----------

No whole sign-off run was made on ``finish-15``, so its IR drop, DRC, LVS and the other checks are not judged on
the new tree, and the trunk forms other than ``finish-15`` went through the flow alone. The global routes read the
long data wires from the top's logic to lane 3 far slower than the extracted wires (setup from a top register into
lane 3 of -43 ps on the global routes, over 60 ps extracted), and the route stage's repair spends buffers on them.

Clock-path slew on the trunk
----------------------------

The whole run of ``finish-18`` read 84.0 ps of clock-path slew at SS on the trunk (``make clock-slew``, with the
run's parasitics), against the flow's limit of 50 ps. Seven pins were over the limit. Six of them lay on the
trunk: the H's top node drove three branches of 54, 102 and 104 um, and the node over lanes 0 and 1 drove
branches of 51, 51 and 84 um once the registers' tree was hung on it. The seventh was the clock gate of lane 2's
FIFO channel, which the builder had put on a leaf 52 um from its buffer. That spur read 57.5 ps on the routed
wires, 30 ps of it in its own wire, and 41 ps on the placement's estimate, so the builder saw no fault there.
A larger leaf buffer took it only to 52.0 ps. A repeater spacing of 100 um was right for the port's chain, where
each repeater drives one branch of about 88 um and its far end reads about 45 ps.

The clock tree stage now does three things on the top alone:

* A trunk node with several branches drives at most 55 um on each and 110 um in all (``trunk_reach``). A longer
  branch gets repeaters, and the longest branches are put behind a buffer beside the node until the rest fits.
  The node that takes the registers' tree is relieved again once it has them.
* A leaf net's load more than 45 um from its leaf buffer gets a ``BUFx4`` halfway (``clock_spur_reach``).
* The builder aims at 42 ps (``clock_tree_slew``). With the first two steps alone (``finish-19``), a gated branch
  of 160 um on one ``BUFx12f``, which the builder's estimate read at 44 ps, came out at 53.7 ps.

Worst clock-path slew of the top in ps, func and shift alike. ``finish-18`` is timed on its whole run's
parasitics, the others on the flow's extraction.

=========  =====================================  ======  ======  =========  ================
Run        Worst pin at SS                        SS      TT      FF         Pins over 50 ps
=========  =====================================  ======  ======  =========  ================
finish-18  ``clkbuf_trunk_710013/A``              84.0    71.9    67.2       7 at SS
finish-19  ``clkbuf_leaf_4__20111_/A``            53.7    49.4    48.1       2 at SS
finish-20  ``clkbuf_leaf_3__20239_/A``            41.6    37.2    36.1       0
finish-21  ``clkbuf_trunk_1210022/A``             45.9    38.3    35.1       0
=========  =====================================  ======  ======  =========  ================

The trunk now has 19 buffers against 11, and each lane's pin has one delay buffer in front of it, nine buffers
from the port in all. The
partitions' clock pins come at 264 to 267 ps on the placement's estimate in ``finish-21``, and the top's
registers follow them, so the flow's mean insertion delay at SS went from 460.6 ps in ``finish-15`` to 483.3 ps
in ``finish-20`` and 485.6 ps in ``finish-21``. At 5% a side, the derates on the paths between the ports and the
partitions grow by about 1 ps with it.

Setup reserved for the late change
----------------------------------

The late change's top is this layout with the changed lane's views, so every path through a lane that the change
makes slower must find its margin here. The changed lane of ``eco-6`` gives ``dist_ready`` 46 ps later and takes
about 40 ps more setup on the kernel inputs, and the changed top missed by 29.8 ps behind ``dist_ready`` in the
lane FIFOs' occupancy logic. The top's setup repair in the clock tree and route stages now slows the lanes' delay
arcs by 10% (about 50 ps on ``dist_ready``) and their check arcs by 25%, and restores the common derate after it
(``reserve_cells`` and the two derates in ``flow/slu.cfg.tcl``). Sign-off and the flow's own reports time the
layout with the common derate alone.

====================================================  ============  ============
Sign-off's slack check (``--only slack``)             finish-20     finish-21
====================================================  ============  ============
Base top, setup at SS                                 +1.0 ps       +0.6 ps
Base top, hold at FF                                  +4.6 ps       +4.1 ps
Late change's top on the lane of ``eco-6``, setup     not run       -8.1 ps
Flow's setup at SS on its extraction                  -0.4 ps       +6.2 ps
Cells                                                 81,974        82,461
====================================================  ============  ============

The base top's worst setup is the AXI ready input into the gather partition, as before. That path holds only
the port's input buffer, an SLVT ``BUFx12f``, so the reserve cannot help it. On the late change's top the
kernel inputs into lane 0 still miss by 5.9 ps with the input buffer already an SLVT ``BUFx4f``, and
``dist_ready`` into the occupancy logic misses by 8.1 ps, so the rest must come from the changed lane.
