Whole sign-off of the top
=========================

The same layout was judged again by ``make signoff`` from a clean checkout and by its release run, with the same
figures. Those runs are in the run record Release 1.0 sign-off.

The top's layout of run ``finish-18`` (commit ``4249126``: the partition clock trunk, the dense M8 and M9 mesh
with its bump plan, and the gather partition planned 13 ps late), on the lane and gather partition of
``finish-16``, went through the whole sign-off command after the partitions' own runs on the same GDS. It took
77 minutes on eight cores, since the late change's top was run beside it::

    signoff run signoff/slu.toml -j 8 --record

Verdict: ``SIGNOFF OPEN``. 29 checks pass, and ``levels`` is open, because the lane's own run is not PASS
(``slu:levels`` in ``signoff/pending``). The IR check, which failed on ``finish-14``, passes, and the pending rows
of the top's drop and of the summed drop were removed.

=========================  ================  =========================
Figure                     Value             Limit
=========================  ================  =========================
Setup slack, func SS       +1.2 ps           0
Hold slack, FF             +3.8 ps           0
Clock insertion delay, SS  474.0 ps          -
Clock skew                 21.8 ps           -
Port skew                  7.2 ps            37 ps
Clock-pin slew at TT       28.0 ps           60 ps
Static IR drop             1.40% (9.8 mV)    1.5%
Power, workload            309.2 mW          -
Router violations          0                 0
DRC violations             0                 none beyond a stock block's
Line and branch coverage   99.8% and 99.8%   90%
Mutants caught             28 of 30          26 of 30
Control mutants caught     14 of 20          14 of 20
Placed cells               80,929            -
=========================  ================  =========================

The power now counts every partition at its own run's power (49.6 mW a lane, 89.0 mW for the gather
partition). The drop is worst at the gather partition's feed points, where the check joins the partition's
whole current to the centre of each supply strap::

    pass drop/VDD: 1.341 % (at most 1.5)
    pass drop/VSS: 1.403 % (at most 1.5)

``make ir-sum`` on the three runs passes, with a worst sum of 2.07% (gather partition, VDD). The worst setup path
is ``m_axi_arready`` into the gather partition, through the top's port buffer alone. An earlier whole run on
the same layout stopped at 20 minutes when the disk was full, and wrote no verdict.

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
