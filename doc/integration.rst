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

The figures in this guide are from the final layouts. The lane and the gather
partition and the top are those of run ``finish-28``, and the lane of the late
change that of stage ``eco-10``. Each figure names the run,
or the sign-off run on that layout, that it was read from.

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
DEF and GDS checksums in ``SHA256SUMS`` with the inputs that each level's
sign-off run records in its ``report.json``. The whole runs of the lane and the
gather partition recorded the DEF and GDS of ``finish-28``, and the whole run of
the late change's lane the DEF and GDS of ``eco-10``. The whole runs of the two
tops recorded the top's DEF of ``finish-28`` and their merged GDS.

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
(``[[rebuilt]]`` in its configuration). The whole runs on ``finish-28`` and
``eco-10`` found them equal. A partition whose layout changes therefore fails sign-off until you
run ``make views`` and commit the result.

Pins and edges
==============

The floorplan stage places every pin. West and east pins lie on the horizontal
layers and north and south pins on the vertical ones, as the flow's settings of
each level list them (``flow/LEVEL.cfg.tcl``). The table gives the pins with
their span along the edge, measured from the level's south-west corner. The
top's pins are from the DEF of run ``finish-28`` and the partitions' from their
abstracts of run ``finish-28``. The late change keeps the lane's outline and
pins, and the abstract of ``eco-10`` has the same pins as that of ``finish-28``.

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
     - ``krd0_*`` to ``krd3_*``, each under its lane, from x = 33.4, 136.2,
       239.1 and 341.9 um, each group 32.4 um long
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
       (y = 1.0 to 285.5 um)
     - 319
     - M4, M6
   * - ``slu_lane``
     - south
     - ``krd_*`` (x = 28.2 to 60.6 um)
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
     - M1 to M9 blocked, as the layout uses every layer
   * - ``slu_lane``
     - 93.096 x 184.950 um
     - M1 to M6 blocked, but for five M6 bands
   * - ``slu_gather``
     - 191.052 x 53.730 um
     - M1 to M6 blocked over the whole die

The chip can route no wire across ``slu``. A lane keeps a third of its M6
tracks free for the top's distribution bus, and its abstract leaves those five
bands open. Each band is 12.352 um tall, and they start at y = 12.272, 49.264,
86.256, 123.248 and 160.240 um (run ``finish-28``, and the same in ``eco-10``).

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

Each partition builds its own ``clk_core`` tree, planned at an insertion delay
of 235 ps for the lane and 250 ps for the gather partition at SS. The top
reaches the five partition clock pins through a trunk of its own from the clock
port, which brings them about 250 ps after the port at SS. The top's own flops
hang on the trunk node nearest their first branch and are held back until they
come a partition's insertion delay after its pin. The lanes' registers are therefore
planned 12 ps after the mean arrival of the top's flops, and the gather
partition's 24 ps after it, because their kernel and AXI ready inputs come from
the top's ports through the port buffer alone. Clock trees, section The top's tree, describes the
trunk.

The timing views carry the insertion delay, so you balance the chip's registers
that talk to ``slu`` against the arrival at its registers, not at its clock
pin. The table gives the arrival at each level's own registers in functional
mode, as the mean with the earliest and latest in parentheses, from the
``finish`` stage's summary of each run. The last column is the largest slew at
any input of the clock network at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 26 14

   * - Registers
     - Run
     - SS
     - FF
     - Slew, SS
   * - ``slu`` own flops
     - ``finish-28``
     - 496.0 ps (482.0 to 549.1)
     - 310.8 ps (300.5 to 342.7)
     - 34.6 ps
   * - ``slu_lane``
     - ``finish-28``
     - 229.7 ps (219.3 to 242.6)
     - 142.3 ps (133.1 to 152.2)
     - 41.4 ps
   * - ``slu_gather``
     - ``finish-28``
     - 260.5 ps (248.9 to 272.0)
     - 160.5 ps (151.7 to 168.9)
     - 40.7 ps
   * - ``slu_lane``, late change
     - ``eco-10``
     - 229.8 ps (219.3 to 243.0)
     - 142.3 ps (133.1 to 152.2)
     - 43.0 ps

The partitions' latest registers are the few that share a leaf buffer with an
SRAM's clock buffer. Every clock pin must see at most 60 ps of slew at TT. The
whole sign-off runs on ``finish-28`` and ``eco-10`` read at most 25.9 ps on the
lane, 25.0 ps on the gather partition, 28.8 ps on the late change's lane and
25.6 ps on the top's own flops. Every pin of a clock tree, buffers and gates
included, must stay under 50 ps at SS in both modes. The flow builds and repairs
each tree for a target under that limit (45 ps in the partitions, 42 ps at the
top), and ``make clock-slew`` and ``make clock-slew-eco`` check the limit on the
whole runs' parasitics: at most 42.2 ps on the lane, 48.0 ps on the gather
partition, 48.9 ps on the top and 42.5 ps on the late change's lane, at SS.

Resets
======

``rst_core_n`` and ``presetn`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own clock domain and another in the other domain,
so you may assert and release them at any time while both clocks run. Each
must last at least 40 ns and at least four cycles of each clock, and at least
50 ns while ``clk_core`` runs at 10 ns in scan shift. The specification, section Resets,
derives these lengths. A reset while the other clock is stopped is not
supported, unless that clock's own reset is held low until the clock has run
four cycles. ``rst_core_n`` is also the AXI port's ARESETn, so the fabric must
drop its outstanding reads when you assert it, and ``m_axi_arvalid`` is low
whenever it is low.

The top's SDC bounds every path from the reset pins to one functional core
cycle (740.7 ps) from the pin, with no hold requirement, and the paths between
``pclk`` and ``clk_core`` to the same bound. The path from ``rst_core_n``
through one gate to ``m_axi_arvalid`` is bounded like a path of the AXI port, to
one core cycle less the port's 400 ps output budget (340.7 ps from pin to pin).
The partitions' own ``rst_core_n`` pins are driven by the top's synchronized core reset and are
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

The chip must keep ``m_axi_arready`` and the R channel inputs within their
budgets. They pass the top into the gather partition with the least slack of
the block, +4.1 ps of setup at SS on ``m_axi_arready`` and +4.0 ps of hold at FF
on ``m_axi_rvalid``, in the sign-off run on ``finish-28``.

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
   * - ``slu_gather`` ``m_axi_arvalid``
     - 560 ps, for the top's reset gate
     - none
   * - ``slu_gather`` ``cmd_*``, ``beat_*``, ``rst_core_n``, scan data
     - 200 ps
     - none

Every partition pin takes 4 ns in scan shift. ``scan_en`` is held at 0 in
functional mode and takes 4 ns in scan shift, at the top against both clocks.
Each partition's timing view has setup and hold arcs on ``scan_en``, so the top
times the scan enable into its partitions in scan shift.

Power
=====

The supplies are ``VDD`` and ``VSS`` at 0.7 V. The top's supply pins are its
M9 straps, 64 of each rail, 2.0 um wide and 6.426 um apart within a rail (DEF
of ``finish-28``). A partition's supply pins are its M6 straps outside the
reserved bands, 26 ``VDD`` and 25 ``VSS`` shapes in a lane and 10 of each in the
gather partition (abstracts of ``finish-28``, and the same in ``eco-10``). The
top joins them from M7, with four straps of each rail astride each partition's
centre line.

The chip feeds the top at bumps on its M9 straps. The bumps have 16 um pads on a
lattice of 11 rows 25 um apart, the first 12.5 um above the south edge, and 15
columns 25.704 um apart, one of them on the gather partition's centre line at
x = 306.342 um. The rails alternate along every row and every column, which
gives 82 ``VDD`` and 83 ``VSS`` bumps. Each pad is joined to the two M9 straps of
its rail under it. The specification, section Bumps, derives the plan. The
sign-off takes the feed points from ``signoff/slu_power.toml``, which ``make
bump-sources`` writes from the top's routed straps (820 ``VDD`` and 830 ``VSS``
points for ``finish-28``).

The static drop may reach 2.5% on each rail, divided as 1.0% inside each
partition and 1.5% at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 14 14 12

   * - Level
     - Run
     - Power, workload
     - Drop on VDD
     - Drop on VSS
     - Limit
   * - ``slu_lane``
     - whole run on ``finish-28``
     - 49.6 mW
     - 0.47%
     - 0.44%
     - 1.0%
   * - ``slu_gather``
     - whole run on ``finish-28``
     - 88.9 mW
     - 0.50%
     - 0.54%
     - 1.0%
   * - ``slu_lane``, late change
     - whole run on ``eco-10``
     - 50.3 mW
     - 0.47%
     - 0.44%
     - 1.0%
   * - ``slu``
     - whole run on ``finish-28``
     - 310.3 mW, the unit
     - 1.34%
     - 1.40%
     - 1.5%
   * - ``slu``, late change
     - whole run on ``finish-28`` with ``eco-10``
     - 313.8 mW, the unit
     - 1.34%
     - 1.40%
     - 1.5%

The top's figures are from the IR check of its whole run on ``finish-28``, which
counts every partition at the power of its own run. ``make ir-sum`` and
``make ir-sum-eco`` add the top's drop to each partition's for the two
revisions.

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
``finish-28``, and from the chain list of ``eco-10`` for the late change, which
adds its 16 new flops to chains 1 and 2 of every lane.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 23 23

   * - Top chains
     - Level
     - Clock
     - Flops, base
     - Flops, late change
   * - 0 to 7
     - ``u_lane0`` (its chains 0 to 7)
     - ``clk_core``
     - 1,321 (chain 0), 1,322
     - 1,330 (chains 1 and 2), 1,322 (chains 3 to 7)
   * - 8 to 15
     - ``u_lane1``
     - ``clk_core``
     - 1,321 (chain 8), 1,322
     - 1,330 (chains 9 and 10), 1,322 (chains 11 to 15)
   * - 16 to 23
     - ``u_lane2``
     - ``clk_core``
     - 1,321 (chain 16), 1,322
     - 1,330 (chains 17 and 18), 1,322 (chains 19 to 23)
   * - 24 to 31
     - ``u_lane3``
     - ``clk_core``
     - 1,321 (chain 24), 1,322
     - 1,330 (chains 25 and 26), 1,322 (chains 27 to 31)
   * - 32 to 39
     - ``u_gather`` (its chains 0 to 7)
     - ``clk_core``
     - 928, 929 (chain 39)
     - as base
   * - 40 to 46
     - top
     - ``clk_core``
     - 2,779 (chain 40), 2,780
     - as base
   * - 47
     - top
     - ``pclk``
     - 68
     - as base

The scan flops have only an inverted output, so a chain inverts at each flop.
A bit therefore leaves a chain inverted when the chain has an odd number of
flops, which holds for chains 0, 8, 16, 24, 39 and 40 in both revisions. At
10 ns the longest chains take 27.8 us to load.

Revisions
=========

The design has two revisions. The ECO revision adds the late change to the lane
(Stream load unit specification, section Bank collisions in the late change),
which all four lanes take. ``make eco`` applies the patches in ``eco/`` to a
copy of the sources in ``build/eco/src``, synthesizes the patched lane and
edits the difference into the finished lane of ``finish-28``. The edited lane
is written to ``build/eco/slu_lane/finish/``. Its outline, pins and clock tree
are those of the base lane, and in ``eco-10`` the edit added 287 cells and moved
5 base cells, 292 against a budget of 300. Each new flop joins a scan chain beside
flops of its own clock leaf. The stage also gives cells on the failing setup
paths the kit's SLVT flavour in place, which keeps their footprint, pins and
wires, and 58 base cells are resized in place.
The gather partition and the top keep their base layouts. The ECO revision's top
is the top of ``finish-28`` with the changed lane's views. Its GDS is merged again with the changed lane's
(``build/eco/slu/finish/slu.gds``), and its timing views and SDC are written
with the changed lane's timing views. You integrate both revisions in the same
way, because they share pins, outline, supply pins and budgets.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - Result
   * - ``make eco``
     - the late change on the finished lane, its views and netlist, the ECO
       top's GDS and the check of the cell budget
   * - ``make handoff REVISION=base``
     - the base revision in ``build/handoff/base/``, with each level rebuilt
       first where its sources have changed
   * - ``make handoff REVISION=eco``
     - the ECO revision in ``build/handoff/eco/``, from the changed lane's
       ``build/eco/slu_lane/finish/slu_lane.odb`` and ``.def``
   * - ``make handoff``
     - both revisions
   * - ``make views``
     - the committed partition views, from the base revision's hand-off, and
       the changed lane's under ``views/eco/``
   * - ``make signoff``
     - every level rebuilt with its routed netlist, the late change made and
       the hand-off views written, the whole sign-off of the three base
       levels and of the late change's lane, gather partition and top, then
       the project's own checks of both revisions

``ECO_BUILD`` (``build/eco`` by default) and ``ECO_LANE_STAGE`` (``finish``)
name another folder or stage for the changed lane. The changed lane's GDS,
timing views and netlist, and the ECO top's merged GDS and timing views, are
written under ``ECO_BUILD``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 15 15

   * - Level
     - Layout
     - Whole sign-off run
     - Setup, SS
     - Hold, FF
   * - ``slu_lane``
     - ``finish-28``
     - open, on the mutant score alone (29 checks pass)
     - +55.4 ps
     - +0.1 ps
   * - ``slu_gather``
     - ``finish-28``
     - pass (30 checks)
     - +18.8 ps
     - +3.0 ps
   * - ``slu``
     - ``finish-28``
     - open, on its check of the partitions' runs alone (29 checks pass)
     - +4.1 ps
     - +4.0 ps
   * - ``slu_lane``, late change
     - ``eco-10``
     - pass (31 checks)
     - +37.0 ps
     - +2.7 ps
   * - ``slu_gather``, late change
     - ``finish-28``
     - pass (30 checks)
     - +18.8 ps
     - +3.0 ps
   * - ``slu``, late change
     - ``finish-28`` with ``eco-10``
     - pass (31 checks)
     - +4.1 ps
     - +4.0 ps

Every row is a whole run with ``--record`` on the layouts of ``finish-28`` and
``eco-10``: the four partitions side by side, then the two tops side by side.
The base top's setup repair reserves 1.35 times the lanes' setup checks for the
late change, whose kernel-input arcs are up to 1.29 times the base lane's, and
its tree clocks the lanes 12 ps after its own registers (run record Clock slew
margin, frozen outlines and the late change's kernel inputs). In the late
change's top the kernel inputs keep 21 ps or more of setup in the flow, and both
tops share their worst paths, ``m_axi_arready`` for setup and ``m_axi_rvalid``
for hold. The ECO revision passes the whole sign-off at every level, and the
base revision stays open on the lane's mutant score. No release run has been
made on these layouts.

Open items
==========

The items below are open. Those that a check sees are listed in
``signoff/pending``.

* The lane's testbench catches 18 of 30 mutants against 26, because the
  survivors lie in the staging logic that only the late change uses. The late
  change's lane catches 29 of 30. The top's check of its partitions' runs
  cannot pass while the lane's run is open.
* The thinnest margins are the lane's hold at FF, +0.1 ps on ``krd_req_shape``
  in its whole run, and the top's setup on ``m_axi_arready`` into the gather
  partition, +4.1 ps at SS.
* No release run has been made on these layouts.
