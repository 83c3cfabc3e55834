Scan chains
===========

Every flop of the design is a scan flop (SDFH) from the scan swap on, and ``flow/scan_stitch.tcl`` joins them into
chains on the placed database of each level. Each partition has eight chains of its own, from ``scan_in[i]`` to
``scan_out[i]``. The top has 48 ports: chains 0 to 39 pass straight through the partitions (``u_lane0`` to
``u_lane3``, then ``u_gather``), and chains 40 to 47 hold the top's own flops. You can repeat the run from the
repository root, with ``flow/scan.mk`` included after ``flow/flow.mk``::

    make scan-stitch scan-shift scan-shift-bad

``scan-stitch`` runs the stitching script on ``build/LEVEL/place/LEVEL.odb`` and writes the database, DEF, netlist
and chain list (``chains.txt``) to ``build/scan/LEVEL/``. The figures below come from the netlists ``46bf3c4c``
(lane), ``74de37e4`` (gather) and ``257710dd`` (top).

Chains
------

Each chain holds flops of one clock only. The partitions have only ``clk_core``, and the top gives its 68 ``pclk``
flops a chain of their own (47), so no chain crosses a clock and none needs a lockup latch.

==========  =======  ========  ==========  ===================  ===============  ================
Level       Chains   Clock     Flops       Flop to flop um      From scan_in um  To scan_out um
==========  =======  ========  ==========  ===================  ===============  ================
slu_lane    0-7      clk_core  1321-1322   1488-2051            11-53            5-39
slu_gather  0-7      clk_core  928-929     1095-1683            2-42             5-50
slu         40-46    clk_core  2779-2780   3923-5852            208-358          74-100
slu         47       pclk      68          136                  206              65
==========  =======  ========  ==========  ===================  ===============  ================

The script finds the core edge nearest the level's own scan ports (north in the lane, west in the gather partition
and the top). It cuts each clock's flops into slabs that reach in from that edge, one slab a chain, with lengths
that differ by at most one flop. Within a slab the chain snakes through an even number of bands, out from the edge
and back, so that it starts and ends near the ports. The slabs go to the ports in their order along the edge.

The top's own ports lie at the two ends of its west edge (``scan_in`` near the south corner, ``scan_out`` near the
north one), while its flops lie above the lanes, 160 um and more from ``scan_in``. Those wires are the longest of
the design, and the stitching script's repair buffers them (44 buffers in 25 nets).

SDFH has only a QN output, so every flop inverts. A chain of odd length gives its input pattern back inverted at
``scan_out``, and one of even length gives it unchanged.

Synchronizers
-------------

The first stage of every two-flop synchronizer (the flops named ``*_sync.first_stage*``) rides in its chain
directly ahead of its own second stage, which the script finds from the first stage's loads. The pair is never the
first or last element of a chain, so no chain starts or ends on a first stage, and the first stage feeds nothing
but its second stage. The top has eight such pairs, four on each clock, and the partitions have none. The script stops if a chain would end on a first stage.

Scan enable
-----------

The placement's repair already builds a tree of buffers and inverter pairs on ``scan_en``. The stitching script
walks it, counts the scan enables of flops and clock gates it reaches, and stops if one of them sees the enable
inverted.

==========  =====================  ======  ===========  ============
Level       Buffers and inverters  Levels  Max fanout   Scan enables
==========  =====================  ======  ===========  ============
slu_lane    549                    8       46           10,711
slu_gather  450                    13      47           7,557
slu         978                    12      41           19,791
==========  =====================  ======  ===========  ============

Timing after stitching
----------------------

Timing is at SS in the functional mode, with ideal clocks, as in the placement's report. The chain wires add a
load to some critical flop outputs in the gather partition, which the clock-tree stage's repair must win back.
The paths from ``scan_in`` and to ``scan_out`` meet setup with 115 ps or more at the top and 355 ps or more in the
partitions. In the partitions the first flop of a chain can sit next to its port, and such paths miss hold by up
to 10 ps before the tree.

==========  ==============  ==============  ===========  ===========
Level       Setup ps place  Setup ps after  Hold ps      Hold ps
                            stitching       place        after
==========  ==============  ==============  ===========  ===========
slu_lane    +75.1           +75.2           -5.7         -8.5
slu_gather  +34.6           +16.6           -11.4        -11.2
slu         +47.0           +29.9           +12.2        +12.2
==========  ==============  ==============  ===========  ===========

An earlier ordering snaked over the whole core and cut the snake into chains, which then started and ended
anywhere on the die. The top missed setup by 148 ps on the path from ``scan_in[46]``, through seven buffers, to its
chain's first flop.

Shift simulation
----------------

``scripts/scan_shift.py`` takes the stitched netlist of a level, and at the top the partitions' stitched netlists
too, and simulates it in Verilator with ``tests/scan/scan_shift_tb.sv``. The cell models are written from the
functions in the kit's Liberty files, and the memories are empty boxes. The testbench holds ``scan_en`` high,
drives ``clk_core`` and ``pclk`` from one 10 ns clock, and shifts a pattern 64 bits longer than the longest chain
into each chain, from a generator of its own. It then checks every ``scan_out``, chain by chain, against the
pattern delayed by the chain's length and inverted where that length is odd.

==========  ======  ======  =============  ============  =======  ======
Level       Chains  Cycles  Bits compared  Build s       Run s    Result
==========  ======  ======  =============  ============  =======  ======
slu_lane    8       2,708   1,386 a chain  30            1        pass
slu_gather  8       1,922   993 a chain    25            0        pass
slu         48      5,624   2,844 a chain  171           8        pass
==========  ======  ======  =============  ============  =======  ======

``scan-shift-bad`` opens the scan input of the middle flop of gather chain 3 in a copy of the netlist. That chain
failed and the other seven passed::

    FAIL chain 3 length 928: 481 of 993 bits wrong, first at cycle 929
    SCAN SHIFT FAIL: 1 of 8 chains

The whole run (stitching of the three levels, the three shifts and the broken netlist) took 4 min 48 s on four
threads.

Not checked
-----------

The shift was simulated without delays and before the clock tree, so hold on the shift paths rests on the later
stages' repair. Capture, shift timing in the shift mode (10 ns) and test coverage were not run in this record.
Later runs made the layout and equivalence checks on layouts that hold the chains. The flow's stitch stage carries
them into every later stage, and the whole
sign-off runs of ``make signoff`` at commit ``6365277`` passed their equivalence, LVS and DRC checks on the final
layouts of every level, while ``make ci`` proves the routed netlists equal to the RTL. The scan shift of the same
``make signoff`` passed every chain at every level, 48 of 48 at the top (run record Sign-off of the final
layouts). The slack check of those whole runs times the shift mode at SS, TT and FF, and it passed. Where the
flow's ``stitch`` stage runs the script, its outputs go to ``build/LEVEL/stitch/`` with a copy of the chain list
under ``build/scan/LEVEL/``.
