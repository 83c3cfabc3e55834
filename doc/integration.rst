================
Chip integration
================

The stream load unit is delivered as the hardened block ``slu``. It holds four
lane partitions (``u_lane0`` to ``u_lane3``, each a ``slu_lane``) and the gather
partition (``u_gather``, a ``slu_gather``), with the top's own logic beside
them. You place ``slu`` in the chip as one macro and connect its ports,
clocks, resets, scan chains and supplies as this guide describes. The views of
the two partitions are delivered as well, for flat analyses and reviews that
look inside the block. What the ports do is specified in the Stream load unit
interface.

Measured figures come from the layouts of runs ``finish-9`` (lane),
``finish-13`` (gather partition) and ``finish-14`` (top), and from the whole
sign-off runs and the clock report (``make clock-report``) made on those
layouts. Each figure below names its run.

Views
=====

``make handoff`` collects the views of every level into a folder of its own,
``build/handoff/REVISION/LEVEL/``, where the revision is ``base`` or ``eco``
(section Revisions). The folder of each revision also holds ``SHA256SUMS``,
which lists every file with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.odb``
     - routed database after fill
   * - ``LEVEL.def``
     - the same layout in DEF
   * - ``LEVEL.gds``
     - layout. The top's contains the partitions' layouts, and the kit's SRAM
       macros are left as empty cells.
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, written from the routed wires with the
       clock tree propagated
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics that the timing view of the same corner was written with
   * - ``LEVEL.v``
     - netlist written from the DEF, without taps and fill
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode with every budget resolved on this layout

To confirm that a revision's views are of the signed-off layouts, compare the
DEF and GDS checksums in ``SHA256SUMS`` with the inputs that each level's whole
sign-off run records in its ``report.json``. In the base revision they are
equal for runs ``finish-9``, ``finish-13`` and ``finish-14``.

The constraints in ``constraints/`` select their mode from the environment and
count each port budget from a register that they find in the layout. The
written SDC files need neither. Each budget in them counts from the clock at
one register, which ``-reference_pin`` names.

The kit's extraction rules hold a single RC corner, so the three SPEF files of
a level contain the same parasitics. The sign-off runs extract the layout again
with their own settings and keep the result under
``build/signoff/LEVEL/parasitics/``.

A timing view cannot carry every path exception of its level. The top's view
may therefore be tighter than its constraints on the paths that they bound,
the raw resets and the paths between ``pclk`` and ``clk_core`` (section Resets).
You time those paths with the top's SDC.

The abstracts and timing views of the two partitions are also committed under
``views/``. ``make views`` refreshes them from the base revision's hand-off, and
the sign-off of each partition compares them with the ones just built
(``[[rebuilt]]`` in its configuration). A partition whose layout changes
therefore fails sign-off until you run ``make views`` and commit the result.

Pins and edges
==============

The floorplan stage places every pin. West and east pins lie on the horizontal
layers and north and south pins on the vertical ones, as the flow's settings of
each level list them (``flow/LEVEL.cfg.tcl``). The table gives the pins as the
abstracts of runs ``finish-9``, ``finish-13`` and ``finish-14`` show them, with
their span along the edge measured from the level's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 9 51 11 17

   * - Level
     - Edge
     - Ports
     - Pins
     - Layers
   * - ``slu``
     - south
     - ``krd0_*`` to ``krd3_*``, each under its lane, from x = 52.1, 155.0,
       257.8 and 360.6 um
     - 4 x 279
     - M5
   * - ``slu``
     - north
     - ``m_axi_*``, over the gather partition (x = 210.8 to 382.6 um)
     - 591
     - M5, M7
   * - ``slu``
     - west
     - ``desc_*``, ``apb_*``, ``clk_core``, ``rst_core_n``, ``pclk``,
       ``presetn``, ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - 319
     - M4, M6
   * - ``slu_lane``
     - south
     - ``krd_*`` (x = 47.0 to 73.6 um)
     - 279
     - M5
   * - ``slu_lane``
     - north
     - ``dist_*``, ``fill_*``, ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]`` (x = 19.6 to 73.6 um)
     - 177
     - M5
   * - ``slu_gather``
     - north
     - ``m_axi_*`` (x = 18.7 to 171.8 um)
     - 591
     - M5
   * - ``slu_gather``
     - west
     - ``cmd_*``, ``beat_*``, ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 676
     - M4, M6

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Level
     - Die
     - Layers in the abstract
   * - ``slu``
     - 412.074 x 293.490 um
     - M1 to M9 blocked over the whole die
   * - ``slu_lane``
     - 93.096 x 184.950 um
     - M1 to M6 blocked, but for five M6 bands
   * - ``slu_gather``
     - 191.052 x 53.730 um
     - M1 to M6 blocked over the whole die

The chip can route no wire across ``slu``. A lane keeps a third of its M6
tracks free for the top's distribution bus, and its abstract leaves those five
bands open. Each band is 12.352 um tall, and they start at y = 12.272, 49.264,
86.256, 123.248 and 160.240 um (run ``finish-9``).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Clock
     - Functional mode
     - Scan shift
     - Reaches
   * - ``clk_core``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - every level
   * - ``pclk``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns
     - the top only

Each level builds its own ``clk_core`` tree, and the top balances its own
registers against the partitions' registers, as Clock trees, section Balancing
the top, describes. The timing views carry the insertion delay, so you balance
the chip's registers that talk to ``slu`` against the arrival at its registers,
not at its clock pin. The insertion delays below are in functional mode, each
the mean arrival at the level's own registers with the earliest and latest in
parentheses, from the clock report on runs ``finish-9``, ``finish-13`` and
``finish-14``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``slu`` own registers
     - every register of the unit
     - partition clock pins at the top
   * - SS
     - 511.3 ps (491.2 to 532.8)
     - 491.2 to 551.4 ps
     - 274.0 to 285.0 ps
   * - TT
     - 390.4 ps (376.7 to 404.2)
     - 376.7 to 429.5 ps
     - 211.7 to 220.9 ps
   * - FF
     - 321.3 ps (310.0 to 333.7)
     - 310.0 to 360.8 ps
     - 175.8 to 183.8 ps

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Partition
     - Planned at SS
     - SS
     - TT
     - FF
   * - ``slu_lane``
     - 235 ps
     - 231.3 ps
     - 174.8 ps
     - 143.0 ps
   * - ``slu_gather``
     - 250 ps
     - 236.1 ps
     - 179.0 ps
     - 146.7 ps

The latest registers of the unit are the gather partition's few that share a
leaf buffer with an SRAM's clock buffer. Every clock pin of the three levels
sees at most 34.8 ps of slew at TT, against a limit of 60 ps (same report).

Resets
======

``rst_core_n`` and ``presetn`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own clock domain and another in the other domain,
so you may assert and release them at any time. Each must last at least 40 ns
and at least four cycles of every running clock, and at least 50 ns while
``clk_core`` runs at 10 ns in scan shift. The specification, section Resets,
derives these lengths. ``rst_core_n`` is also the AXI port's ARESETn, so the
fabric must drop its outstanding reads when you assert it.

The top's SDC bounds the path from each reset pin to its synchronizers to one
functional core cycle (740.7 ps), with no hold requirement, and the paths
between ``pclk`` and ``clk_core`` to the same bound. The partitions' own
``rst_core_n`` pins are driven by the top's synchronized core reset and are
timed like any registered partition pin.

Port budgets
============

A budget is the share of the cycle that lies outside the block, given as its
input and output delay. Minimum delays are 0. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. The specification, section
Clocks and timing budgets, derives the share inside.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports of ``slu``
     - Clock
     - Functional mode
     - Scan shift
   * - ``m_axi_*``
     - ``clk_core``
     - 400 ps
     - 4 ns
   * - ``desc_*``
     - ``clk_core``
     - 280 ps
     - 4 ns
   * - ``krd0_*`` to ``krd3_*``
     - ``clk_core``
     - 300 ps
     - 4 ns
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``clk_core``
     - 200 ps
     - 4 ns
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``pclk``
     - 200 ps
     - 4 ns

The kernel and AXI pins pass the top through one port buffer and about 20 um of
wire, so the partitions budget them 40 ps more than the top does.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Partition ports
     - Functional mode
     - Hold margin inside
   * - ``slu_lane`` ``krd_*``
     - 340 ps
     - 40 ps on the inputs
   * - ``slu_lane`` ``dist_*``, ``fill_*``, ``rst_core_n``, scan data
     - 200 ps
     - none
   * - ``slu_gather`` ``m_axi_*``
     - 440 ps
     - 5 ps on the R channel inputs
   * - ``slu_gather`` ``cmd_*``, ``beat_*``, ``rst_core_n``, scan data
     - 200 ps
     - none

Every partition pin takes 4 ns in scan shift.

Power
=====

The supplies are ``VDD`` and ``VSS`` at 0.7 V. The top's supply pins are its
M9 straps, 20 shapes for each rail. A partition's supply pins are its M6
straps outside the reserved bands (27 ``VDD`` and 26 ``VSS`` shapes in a lane,
11 of each in the gather partition), which the top joins from M7. Shape counts
are from the abstracts of runs ``finish-9``, ``finish-13`` and ``finish-14``.

The static drop may reach 2.5% on each rail, divided as 1.0% inside each
partition and 1.5% at the top, because the drops of the two levels add. The
top is fed at bumps on its M9 straps. The specification, section Power and IR
drop, gives the bump plan. The top's power grid is being redesigned, so take
the bump positions from that section and the feed points from
``signoff/slu_power.toml``, which ``make bump-sources`` writes from the top's
routed straps, and not from an earlier layout.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 12 20

   * - Level
     - Power, workload
     - Drop on VDD
     - Drop on VSS
     - Limit
     - Whole sign-off run on
   * - ``slu_lane``
     - 49.5 mW
     - 0.44%
     - 0.52%
     - 1.0%
     - ``finish-9``
   * - ``slu_gather``
     - 89.2 mW
     - 0.68%
     - 0.77%
     - 1.0%
     - ``finish-13``
   * - ``slu``
     - 220.7 mW
     - 3.23%
     - 3.58%
     - 1.5%
     - ``finish-14``

The top's drop is over its share. Its worst points are the lanes, each of which
the check takes as one node that carries the lane's whole current.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 740.7 ps and 10 ns
     - normal operation
   * - ``shift``
     - 1
     - both 10 ns
     - loading and unloading the chains

All flops are scan flops. The top has 48 chains, and each chain stays in one
level and one clock. The lengths below are from the stitch stage of runs
``finish-9``, ``finish-13`` and ``finish-14``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Top chains
     - Level
     - Clock
     - Flops
   * - 0 to 7
     - ``u_lane0`` (its chains 0 to 7)
     - ``clk_core``
     - 1,321 (chain 0), 1,322
   * - 8 to 15
     - ``u_lane1``
     - ``clk_core``
     - 1,321 (chain 8), 1,322
   * - 16 to 23
     - ``u_lane2``
     - ``clk_core``
     - 1,321 (chain 16), 1,322
   * - 24 to 31
     - ``u_lane3``
     - ``clk_core``
     - 1,321 (chain 24), 1,322
   * - 32 to 39
     - ``u_gather`` (its chains 0 to 7)
     - ``clk_core``
     - 928, 929 (chain 39)
   * - 40 to 46
     - top
     - ``clk_core``
     - 2,779 (chain 40), 2,780
   * - 47
     - top
     - ``pclk``
     - 68

The scan flops have only an inverted output, so a chain inverts at each flop.
A bit therefore leaves a chain inverted when the chain has an odd number of
flops, which holds for chains 0, 8, 16, 24, 39 and 40. At 10 ns the longest
chains take 27.8 us to load.

Revisions
=========

The design has two revisions. The base revision is the one built today. The
ECO revision adds the late change to the lane (the specification, section Bank
collisions in the late change), which all four lanes take. Its patches under
``eco/`` are applied to a copy of the sources in ``build/eco/src``, and the
lane is rebuilt to a database of its own ECO stage. The gather partition and
the top keep their base layouts. The ECO revision's top is the base top with
the ECO lane's views. Its GDS is merged again with the ECO lane's, and its
timing views and SDC are written with the ECO lane's timing views.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - Result
   * - ``make handoff REVISION=base``
     - the base revision in ``build/handoff/base/``, with each level rebuilt
       first where its sources have changed
   * - ``make handoff REVISION=eco``
     - the ECO revision in ``build/handoff/eco/``, from the ECO lane's
       ``build/eco/slu_lane/eco/slu_lane.odb`` and ``.def``
   * - ``make handoff``
     - both revisions
   * - ``make views``
     - the committed partition views, from the base revision's hand-off
   * - ``make signoff``
     - every level rebuilt, the whole sign-off of each, then the project's own
       checks

``ECO_BUILD`` (``build/eco`` by default) and ``ECO_LANE_STAGE`` (``eco``) name
another folder or stage for the ECO lane. The ECO lane's GDS, timing views and
netlist, and the ECO top's merged GDS and timing views, are written under
``ECO_BUILD``. The ECO lane is not built yet, so ``make handoff`` stops at the
ECO revision until its database exists.

Open items
==========

The items below are open in the base revision. Those that a check sees are
listed in ``signoff/pending``.

* The lane's testbench catches 20 of 30 mutants against 26, because the
  survivors lie in the staging slots that only the late change fills. The top's
  check of its partitions' runs cannot pass while the lane's run is open.
* The top's static drop is 3.23% on ``VDD`` and 3.58% on ``VSS`` against 1.5%,
  and its sum with a partition's reaches 4.35% against 2.5%. The power grid is
  being redesigned.
* The gather partition's scan-enable tree reaches 0.360 ns of slew at SS on 40
  pins against 0.32 ns (whole sign-off run on ``finish-13``).
* The top's port paths into the partitions keep only a few picoseconds of
  setup. The top's worst setup slack is 4.1 ps at SS in its whole sign-off run
  on ``finish-14``.
* The ECO revision is not built, so its views do not exist yet.
* The top's scan pins lie on the west edge, not on the east edge that the
  interface and the specification give.
