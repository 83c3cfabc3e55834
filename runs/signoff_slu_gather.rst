Whole sign-off of the gather partition
======================================

The gather partition's layout of run ``finish-13`` (the RTL and constraints of commit ``1c3f87c``, with the
testbench of commit ``c1d58a2``) went through the whole sign-off command in 12 minutes on eight cores::

    signoff run signoff/slu_gather.toml -j 8 --record

Verdict: ``SIGNOFF FAIL``. 26 checks pass and ``electrical`` fails, which is listed in ``signoff/pending``.

=========================  ===============  =========================
Figure                     Value            Limit
=========================  ===============  =========================
Setup slack, func SS       +28.5 ps         0
Hold slack, FF             +2.0 ps          0
Setup slack, shift SS      +5.58 ns         0
Clock insertion delay, SS  236.6 ps         -
Clock skew                 44.0 ps          -
Port skew                  24.7 ps          37 ps
Clock-pin slew at TT       29.6 ps          60 ps
Static IR drop             0.77% (5.4 mV)   1.0%
Power, workload            89.2 mW          -
Router violations          0                0
DRC violations             0                none beyond a stock block's
Line and branch coverage   100% and 99.5%   90%
Mutants caught             27 of 30         26 of 30
Control mutants caught     17 of 20         14 of 20
Placed cells               28,338           -
=========================  ===============  =========================

The failure::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 40 pins over; worst rebuffer196/A 0.3599 ns (at most 0.32),
                 u_axi.beat_data[257]$_DFF_P_/SE 0.3599 ns (at most 0.32)

The 40 pins are on the scan enable's buffer tree to the beat register. The layout of ``finish-12``, with M5
straps at 5.4 um, passed this check. The top's route stage repairs slews with a 10% margin since its own first
run found the same kind of miss; the partition's does not yet.

Earlier run
-----------

The first whole run, on ``finish-12``, failed three checks:

===========  ========================================================  ==========================================
Check        Finding                                                   Fix
===========  ========================================================  ==========================================
ir           1.17% on VDD, 1.12% on VSS at the reorder buffer's        M5 straps at 2.7 um (0.77%)
             macros, against 1.0%
structure    19 constant AR outputs, 7 unused inputs                   listed under ``[[allow]]``
mutants      25 of 30, a tag bit of reorder-buffer slot 102 stuck      index lines through all 128 slots in the
             at 0 among the survivors                                  gather run
===========  ========================================================  ==========================================
