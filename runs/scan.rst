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

``make scan-shift`` simulates the routed netlist of each level, ``build/LEVEL/netlist/final.v``, which is written
from the finished DEF without taps and fill. At the top the partitions' routed netlists are read too. Routing
renames no flop, so the chain list of the stitch stage (``build/LEVEL/stitch/chains.txt``) still holds for the
routed layout, and the script proves that before it simulates. ``SCAN_NETLIST`` and ``SCAN_CHAINS`` name other
folder patterns, with ``{level}`` for the level's name.

``scripts/scan_shift.py`` first traces every chain in the netlist, back from each ``scan_out`` bit through
buffers, inverters, scan flops and partition chains to its ``scan_in`` bit. Pin directions and functions come
from the kit's Liberty files. The traced chains are then compared with the chain list and with the counts of the
specification's section Clock gating and scan (8 chains in each partition and 48 at the top, 40 of them through
the partitions). The check fails where:

* a chain is open, loops, starts at another port or passes a cell that is not a buffer, inverter or scan flop,
* a chain of the netlist is missing from the list, or the list names a chain that the netlist lacks,
* the list gives other flops, or another order, than the netlist,
* the number of chains differs between the list, the netlist and the specification,
* a scan flop lies on no chain.

Where the list lacks a chain, nothing is simulated. Otherwise the simulation runs with the testbench
``tests/scan/scan_shift_tb.sv``. The cell models are written from the functions in the Liberty files, and the
memories are empty boxes. The testbench holds ``scan_en`` high, drives ``clk_core`` and ``pclk`` from one 10 ns
clock, and shifts a pattern 64 bits longer than the longest chain into each chain, from a generator of its own.
It then checks every ``scan_out``, chain by chain, against the pattern delayed by the chain's length. A bit is
expected inverted where the trace counts an odd number of inversions, since every flop gives ``QN`` and repair may
add inverters. No routed chain holds an inverter, so the parity is that of the length.

==========  ======  ======  ===========  =============  ===========  =======  ======
Level       Chains  Flops   Cycles       Bits compared  Simulated s  Total s  Result
==========  ======  ======  ===========  =============  ===========  =======  ======
slu_lane    8       10,575  2,708        1,386 a chain  1            4        pass
slu_gather  8       7,425   1,922        993 a chain    1            5        pass
slu         48      19,527  5,624        2,844 a chain  8            15       pass
==========  ======  ======  ===========  =============  ===========  =======  ======

The simulator compiles and runs the testbench in one step, in four states from time zero, so a flop that the
pattern has not yet reached reads unknown and any unknown that reaches a ``scan_out`` after the chain's length
fails the compare. The command comes from ``SCAN_SIMULATOR`` in the tools' make include. The first routed runs
above used an open simulator with a random start state and took 28, 23 and 180 s to build.

The trace takes 4 s in a partition and 7 s at the top, most of it in reading the Liberty files.

Bad inputs
----------

``scan-shift-bad`` runs two bad inputs on the gather partition. It first opens the scan input of the middle flop
of chain 3 in a copy of the routed netlist. The trace and the simulation both fail on that chain, and the other
seven pass::

    FAIL chain 3 from scan_in[3] to scan_out[3]: an open scan input after 464 elements
    FAIL scan flops: 464 of slu_gather on no chain, first ['u_addrgen.credits[0]$_DFF_P_', ...]
    FAIL chain 3 length 928: 481 of 993 bits wrong, first at cycle 929
    SCAN SHIFT FAIL: 1 of 8 chains

It then drops chain 5 from a copy of the chain list. The stitched netlists used to be simulated from the list
alone, so such a chain was skipped without a word. Now the check fails on it, and on the count::

    FAIL chains: 7 in the chain list, 8 in the netlist, 8 in the specification
    FAIL chain 5 of 928 flops, from scan_in[5] to scan_out[5], is not in the chain list

``eco-scan-shift`` runs the same script on the late change's routed lane, with the chain list that the change's
own stage writes (``build/eco/slu_lane/finish/chains.txt``). Its chains hold 1,322 to 1,329 flops, 10,591 in all.
``eco-scan-shift-bad`` opens a scan input in chain 2, which holds new flops.

Run times
---------

The times are for ``make scan-shift scan-shift-bad`` on four threads, on a machine shared with other runs, so
they vary by some 10%. The stitched netlists were simulated before, and the routed ones after, first in an open
simulator that builds a binary and then in the team's simulator. The broken chain on the stitched netlist was not
timed again and is taken from the earlier run, and the stitched whole run adds it to the 3 min 57 s of the shift
itself.

====================  ===============  ================  ================
Step                  Stitched         Routed, built     Routed
====================  ===============  ================  ================
slu_lane              31 s             33 s              4 s
slu_gather            28 s             28 s              5 s
slu                   176 s            195 s             15 s
broken chain          30 s             32 s              5 s
chain list short                       5 s               4 s
whole run             4 min 27 s       5 min 4 s         36 s
====================  ===============  ================  ================

The routed run includes the writing of the gather partition's and the top's routed netlists, which
``equivalence-routed`` also needs.

Not checked
-----------

The shift was simulated without delays, so hold on the shift paths rests on the sign-off's timing in the shift
mode, which the whole runs of ``make signoff`` at commit ``6365277`` checked at SS, TT and FF and passed. Capture
and test coverage were not run. The same whole runs passed their equivalence, LVS and DRC checks on the final
layouts of every level, which hold the chains, and ``make ci`` proves the routed netlists equal to the RTL. Where
the flow's ``stitch`` stage runs the script, its outputs go to ``build/LEVEL/stitch/`` with a copy of the chain
list under ``build/scan/LEVEL/``.
