Power grid of the top
=====================

The top's whole sign-off run on ``finish-14`` read a static drop of 3.23% on VDD and 3.58% on VSS. That run
counted the gather partition at 0 mW, because the partition's own run was made later. With the partition's
own run in place, the IR check on the same layout reads nearly four times as much, all of it at the gather
partition (run ``slu.ir0``)::

    signoff run signoff/slu.toml --only ir -j 4 --out build/signoff/slu.ir0

    fail drop/VDD: 12.484 % (at most 1.5), 87.4 mV at u_gather (306.342, 228.705)
    fail drop/VSS: 10.902 % (at most 1.5), 76.3 mV at u_gather (306.342, 228.321)

Cause
-----

The check models a partition as one node at its centre, joined to the centre point of each M6 supply strap,
so a partition's whole current leaves the top's grid through the vias nearest its centre line. The check's
``ir/VDD.current.csv`` shows the gather partition's 127.4 mA taking a single path. It enters the ten VDD
straps through the one M7 strap 0.54 um west of the centre line, whose V6 arrays carry up to 13.8 mA each and
whose segments carry up to 16.6 mA. That strap is fed by M8 straps carrying up to 27.7 mA, and those by the M9
strap under the nearest bump, which carries 43.9 mA. At 1.6 um every 21.6 um per rail, M8 and M9 were far
too sparse for this, although neither layer carries signals. The lanes read 15 to 26 mV at their nodes, and
up to 10 mV of it lay in the 0.288 um M6 strap between the nearest M7 strap and the lane's centre point
(1.5 mA over 5.1 um). The top's own cells beside the gather partition read 33.7 mV on VDD.

VSS had five bump rows against six for VDD because each rail's rows started at a fixed offset, and the sixth
VSS row's pad would have crossed the die's north edge.

Fix
---

The grid and the bump plan are now derived from each level's current, as the specification's section Power
grid sets out:

- M8 straps of 1.7 um every 5.4 um per rail and M9 straps of 2.0 um every 6.426 um per rail, with an M9 pair
  centred on the gather partition.
- M7 straps of each partition laid from its own outline, with one pair astride its centre line, widened to
  four straps of each rail. Over the gather partition, the M8 straps lie just beside its supply strap pairs.
- Bumps on a lattice of 25 um rows and 25.704 um columns, one column on the gather partition's centre line,
  with the rails alternating along every row and column (82 VDD and 83 VSS bumps). A pad feeds every M9
  strap of its rail under it.

Each design was built with ``make finish-slu`` and ``make bump-sources`` and judged with ``signoff run
signoff/slu.toml --only ir -j 4``. The first (layout ``top-grid-1``) had the denser M8 and M9, the partition
M7 pairs on the centre lines and the new bump lattice, but a single M7 pair at each centre line. It missed
at the gather partition, where the pair's V6 arrays still carried up to 16.1 mA each. The second (layout
``top-grid-2``) widened that pair to four straps of each rail::

    pass drop/VDD: 1.3431 % (at most 1.5), 9.4 mV at u_gather (306.342, 228.705)
    pass drop/VSS: 1.4053 % (at most 1.5), 9.84 mV at u_gather (306.342, 228.321)

Its V6 arrays at the gather partition carry at most 12.7 mA, its M8 segments 5.1 mA and its M9 segments
5.4 mA.

======================  ==================  ==================  ==================
Figure                  ``slu.ir0``         ``slu.ir2``         ``slu.ir3``
======================  ==================  ==================  ==================
Layout                  ``finish-14``       ``top-grid-1``      ``top-grid-2``
Gather node, VDD / VSS  87.4 / 76.3 mV      11.9 / 13.2 mV      9.4 / 9.8 mV
Lane nodes, VDD / VSS   15.2-23.7 /         2.8 / 3.0-3.1 mV    2.3 / 2.4 mV
                        19.3-25.7 mV
Own cells, VDD / VSS    33.7 / 30.9 mV      4.6 / 4.5 mV        4.4 / 5.0 mV
Top drop, VDD / VSS     12.48 / 10.90%      1.69 / 1.89%        1.34 / 1.41%
Summed, worst           13.17%              2.65%               2.17%
                        (gather VDD)        (gather VSS)        (gather VSS)
======================  ==================  ==================  ==================

The summed figures come from ``make ir-sum`` on each partition's whole run and the top's ``ir`` run. For
``slu.ir3`` every sum passes::

    slu_lane     VDD       0.441    1.343    1.784  PASS
    slu_lane     VSS       0.519    1.405    1.924  PASS
    slu_gather   VDD       0.684    1.343    2.027  PASS
    slu_gather   VSS       0.766    1.405    2.171  PASS

What remains at the gather partition lies in the check's model. Each of its supply straps carries 12.7 mA
into the one point at its centre, and the nearest V6 array alone takes up to 3.7 mV of the 9.4 mV on VDD.
The margin to the limit is 1.1 mV on VDD and 0.7 mV on VSS.

Timing and routing
------------------

The flow's figures at the finish stage of ``top-grid-2`` are +0.6 ps of setup and +3.8 ps of hold, against
+10.4 ps and +5.5 ps for ``finish-14``. The worst setup path is the AXI ready input into the gather
partition, one of the top's port paths into the partitions, whose few picoseconds of margin follow the top's
clock tree. A run of the sign-off command's ``slack`` and ``routing`` checks on the same layout (run
``slu.timing3``) passed both::

    signoff run signoff/slu.toml --only slack,routing -j 4 --out build/signoff/slu.timing3

    figures: setup_slack_ns=0.003714 hold_slack_ns=0.001475
    rules pass 0 violations
    shorts pass 0 shorts

=====================  ===============  ===============
Figure                 ``finish-14``    ``top-grid-2``
=====================  ===============  ===============
Setup, flow, finish    +10.4 ps         +0.6 ps
Hold, flow, finish     +5.5 ps          +3.8 ps
Setup, sign-off, SS    +4.1 ps          +3.7 ps
Hold, sign-off, FF     +5.5 ps          +1.5 ps
Router violations      0                0
=====================  ===============  ===============

The router's checker runs there with the supply wires included, so the new straps and via arrays meet the
technology LEF's rules. A run of the ``drc`` check (``slu.drc3``) passed on its 252 sampled windows. Its
markers in the rules that stock blocks break too rose from 189,225 to 297,778, mostly ``V7.M8.AUX.2`` on the
V7 arrays that the denser M8 adds.

Flat timing (``make flat-timing``, with the sign-off parasitics of ``slu.timing3`` and the partitions' own
runs) fails on hold at FF, where ``finish-14`` passed::

      mode   corner      setup       hold  unannotated
      func   SS          13.38      16.50            0
      func   FF         135.50      -5.37            0
      shift  SS         144.21      22.47            0
      shift  FF         366.42      -3.14            0

The worst path runs from ``krd0_swap_valid`` into ``u_lane0/u_swap.request_q``. The port launches on the
top's tree at 304.3 ps and the lane's register captures at 360.7 ps, so the path depends on the top's clock
tree against the partitions' clock pins and not on the grid. The new straps moved the placement and the
tree enough to take 6.9 ps from the +1.5 ps that ``finish-14`` had.

Not checked
-----------

LVS, the grid check and the rest of the whole sign-off did not run on the new layout. The pending rows for
the top's IR drop and the summed drop no longer have anything under them, and the check fails until they
are removed. Two runs made while the partitions' GDS files had been streamed again
from the same layouts (with new header dates only) counted the partitions at 0 mW and are not recorded here.
The partitions' GDS files must stay the ones that their own runs judged.
