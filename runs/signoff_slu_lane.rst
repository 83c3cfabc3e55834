Whole sign-off of the lane
==========================

The same layout was judged again by ``make signoff`` from a clean checkout and by its release run, with the same
figures. Those runs are in the run record Release 1.0 sign-off.

The lane partition's layout of run ``finish-16`` (the final base RTL of commit ``43a1cab``, with the scan-enable
repair and the SRAM clock branches of commit ``7d956b4``) went through the whole sign-off command, which took
26 minutes on eight cores and wrote the record of its figures::

    signoff run signoff/slu_lane.toml -j 8 --record

Verdict: ``SIGNOFF FAIL``. 28 checks pass. The mutant score is open and listed in ``signoff/pending``. The
``faults`` check failed with an error in this run, because the Makefile gained an include of ``eco/eco.mk``
while the run's fault copies were being made, and each copy then lacked that file. The same six faults were
planted again on the same layout in runs of their own (``--only faults``), and after two fixes to the
clock-slew fault's inputs all six were caught::

    PASS  faults       6 of 6 items passed, 393 s

=========================  ===============  =========================
Figure                     Value            Limit
=========================  ===============  =========================
Setup slack, func SS       +28.5 ps         0
Hold slack, FF             +2.0 ps          0
Clock insertion delay, SS  228.8 ps         -
Clock skew                 24.0 ps          -
Port skew                  14.3 ps          37 ps
Clock-pin slew at TT       29.8 ps          60 ps
Static IR drop             0.44% (3.1 mV)   1.0%
Power, workload            49.6 mW          -
Router violations          0                0
DRC violations             0                none beyond a stock block's
Line and branch coverage   99.0% and 100%   90%
Mutants caught             18 of 30         26 of 30
Control mutants caught     18 of 20         14 of 20
Placed cells               30,131           -
=========================  ===============  =========================

Power and IR drop rest on the kit's fakeram view and the 1.5 mW per macro that the limits count, so they are
estimates. DRC ran on 38 of the die's 190 windows, and the markers in rules that stock blocks break too were not
judged. LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.

The open mutants::

    OPEN  mutants      1 of 2 items passed, 1351 s
            fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)

Every survivor needs a staged word, a waiting head or a staging depth below 8, which no legal input gives in
the base revision at ``STAGE_DEPTH`` 31 (run record Coverage and mutants, section Lane draw after the dist_ready
change). The late change's lane, which uses the staging, catches 29 of 30 (run record Whole sign-off of the late
change).

Earlier run
-----------

On ``finish-9`` (commit ``1c3f87c``, before the ``dist_ready`` change and the slew fixes) the run was
``SIGNOFF OPEN`` with 26 checks passing: setup +26.6 ps, hold +2.7 ps, IR drop 0.52%, 49.5 mW, mutants 20 of 30.
The scan-enable tree then read 0.355 ns of slew at SS on 147 pins in a quick run on the first layout of the new
RTL, which the scan-enable repair of commit ``7d956b4`` mended (run record Slew of the scan enable and clock
trees).
