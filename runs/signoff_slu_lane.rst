Whole sign-off of the lane
==========================

The lane partition's layout of run ``finish-9`` (the RTL and constraints of commit ``d9dc304``) went through
the whole sign-off command, which took 15 minutes on eight cores and wrote the record of its figures::

    signoff run signoff/slu_lane.toml -j 8 --record

Verdict: ``SIGNOFF OPEN``. All 26 checks that apply pass, and the one open item is the mutant score, which is
listed in ``signoff/pending``. Record, frozen, antenna, rebuilt, levels, goals and faults had nothing to judge.

=========================  ===============  =========================
Figure                     Value            Limit
=========================  ===============  =========================
Setup slack, func SS       +26.6 ps         0
Hold slack, FF             +2.7 ps          0
Setup slack, shift SS      +5.62 ns         0
Clock insertion delay, SS  230.1 ps         -
Clock skew                 26.2 ps          -
Port skew                  18.1 ps          37 ps
Clock-pin slew at TT       27.3 ps          60 ps
Static IR drop             0.52% (3.6 mV)   1.0%
Power, workload            49.5 mW          -
Router violations          0                0
DRC violations             0                none beyond a stock block's
Line and branch coverage   99.1% and 100%   90%
Mutants caught             20 of 30         26 of 30
Control mutants caught     18 of 20         14 of 20
Placed cells               29,714           -
=========================  ===============  =========================

Power and IR drop rest on the kit's fakeram view and the 1.5 mW per macro that the limits count (42.3 mW of
the 49.5 mW), so they are estimates. DRC ran on 38 of the die's 190 windows, and 20,222 markers in 11 rules
that stock blocks break too were not judged. LVS traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck, and took each SRAM as its LEF pins.

The open mutants::

    OPEN  mutants      1 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

The survivors sit in the staging slots behind each bank's head, which the base revision never fills because
every word is written to its macro the cycle after it reaches the head (``runs/verification.rst``).

Earlier run
-----------

The first whole run, on the layout of run ``finish-6``, failed gate-level simulation: the top's lane FIFO
assertion ``send_only_when_ready`` was judged from a random start before the reset had reached its register.
Every module's assertions now wait until their reset register has read 0 for eight edges in a row (four on
``pclk``), and gatesim passes all 22 runs on both netlists. A second run, on ``finish-7``, passed every check
but the mutants and failed ``record`` only because ``signoff/pending`` still listed the record as missing.
