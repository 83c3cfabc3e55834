Whole sign-off of the gather partition
======================================

The same layout was judged again by ``make signoff`` from a clean checkout and by its release run, with the same
figures. Those runs are in the run record Release 1.0 sign-off.

The gather partition's layout of run ``finish-16`` (the RTL of commit ``43a1cab``, with the scan-enable repair
and the SRAM clock branches of commit ``7d956b4``) went through the whole sign-off command in 18 minutes on
eight cores, after the lane's run on its own final layout::

    signoff run signoff/slu_gather.toml -j 8 --record

Verdict: ``SIGNOFF PASS``. All 30 checks that apply pass. Frozen, antenna, levels and record had nothing to
judge.

=========================  ===============  =========================
Figure                     Value            Limit
=========================  ===============  =========================
Setup slack, func SS       +15.9 ps         0
Hold slack, FF             +2.7 ps          0
Clock insertion delay, SS  236.9 ps         -
Clock skew                 26.9 ps          -
Port skew                  9.9 ps           37 ps
Clock-pin slew at TT       28.9 ps          60 ps
Static IR drop             0.73% (5.1 mV)   1.0%
Power, workload            89.0 mW          -
Router violations          0                0
DRC violations             0                none beyond a stock block's
Line and branch coverage   100% and 99.5%   90%
Mutants caught             26 of 30         26 of 30
Control mutants caught     17 of 20         14 of 20
Placed cells               27,624           -
=========================  ===============  =========================

The electrical check, which failed on ``finish-13`` with 40 scan-enable pins at 0.360 ns against 0.32 ns at SS,
passes: the route stage now repairs the scan-enable tree with ``scan_en`` released from its case analysis
(run record Slew of the scan enable and clock trees). The worst clock pin reads 46.6 ps at SS against the flow's 50 ps, after the SRAM clock pins
moved onto branches of their own. The committed views (``views/slu_gather``) match the rebuilt ones, and the
scan-shift fault was caught.

Power and IR drop rest on the kit's fakeram and fakeregfile views, so they are estimates. The setup slack fell
from +28.5 ps, because the slew repair on the global routes added buffers on the AXI ready path
(``m_axi_arready``), which is now the worst.

Earlier run
-----------

On ``finish-13`` (commit ``1c3f87c``) the run was ``SIGNOFF FAIL``: 26 checks passed, and electrical failed on
the scan-enable slew. Setup +28.5 ps, hold +2.0 ps, IR drop 0.77%, 89.2 mW, mutants 27 of 30.
