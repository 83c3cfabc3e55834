Whole sign-off of the top
=========================

The top's layout of run ``finish-14``, on the lane of ``finish-9`` and the gather partition of ``finish-13``
(commit ``1c3f87c``, testbench before the index-slot pass of the gather run), went through the whole sign-off
command in 51 minutes on eight cores::

    signoff run signoff/slu.toml -j 8 --record

Verdict: ``SIGNOFF FAIL``. 27 checks pass, and two fail: ``ir`` and ``levels``. Both are listed in
``signoff/pending``.

=========================  ===============  =========================
Figure                     Value            Limit
=========================  ===============  =========================
Setup slack, func SS       +4.1 ps          0
Hold slack, FF             +5.5 ps          0
Setup slack, shift SS      +144.5 ps        0
Clock insertion delay, SS  516.4 ps         -
Clock skew                 39.5 ps          -
Port skew                  17.6 ps          37 ps
Clock-pin slew at TT       28.0 ps          60 ps
Static IR drop             3.23% VDD,       1.5%
                           3.58% VSS
Power, workload            220.7 mW         -
Router violations          0                0
DRC violations             0                none beyond a stock block's
Line and branch coverage   99.8% and 99.8%  90%
Mutants caught             28 of 30         26 of 30
Control mutants caught     14 of 20         14 of 20
Placed cells               82,373           -
=========================  ===============  =========================

The power counts each lane with the 49.5 mW of its own run and the gather partition only with its macros'
13 mW, because no run of the gather partition's own had judged that GDS yet.

Failures
--------

``levels`` needs each partition's own run to pass on the same GDS. The lane's run is OPEN on its mutant score,
and the gather partition's run on ``finish-13`` was made after this one::

    fail slu_gather: no run of its own has judged this GDS
    fail slu_lane: build/signoff/slu_lane/report.json says OPEN

``ir`` fed the grid at the bump points that ``make bump-sources`` writes::

    fail drop/VDD: 3.2306 % (at most 1.5), 22.6 mV at u_lane2 (257.364, 99.504)
    fail drop/VSS: 3.5791 % (at most 1.5), 25.1 mV at u_lane0 (51.732, 95.894)

The check lists each partition as a single node at its centre, which carries the partition's whole current,
and those nodes are the worst points. The top's own cells drop at most 10.9 mV (1.56%) on VDD and 16.0 mV
(2.28%) on VSS, in the rows between the lanes and the gather partition. VSS has five rows of bumps against six
for VDD, because the VSS rows start 25 um higher. A layout with the top's M5 straps at half the pitch (2.7 um)
read 10.7 mV on VDD and 15.9 mV on VSS for the top's own cells, so the drop does not lie in the rails and M5.
Denser M8 and M9 straps and more bumps were not tried.

Earlier run
-----------

The first whole run, on ``finish-13``, failed five checks, each fixed before this run:

====================  ===========================================================  ===================================
Check                 Finding                                                      Fix
====================  ===========================================================  ===================================
structure             19 constant AR outputs, 58 unused inputs                     listed under ``[[allow]]``
crossings             120 crossings with no entry                                  resets, toggle synchronizers and
                                                                                   qualified data listed
electrical            nine scan-enable pins at 0.3205 ns of slew (limit 0.32 ns)   10% slew margin in the route stage
slack                 -3.3 ps, ``krd2_req_shape`` into lane 2                      re-placed top (+4.1 ps)
ir                    over 100%: M5 and M7 met only where two straps overlapped    M6 straps in the top's grid
====================  ===========================================================  ===================================
