Whole sign-off of the late change
=================================

This record is of stage ``eco-5``. The ECO lane of stage ``eco-6``, which meets setup, and the whole and release
runs of both revisions from ``make signoff`` and ``make release`` are in the run record Release 1.0 sign-off.

The late change's lane (stage ``eco-5``, made by ``make eco-lane`` on the base lane of ``finish-16`` with the
patch ``eco/01_lane_grant.patch``) went through the whole sign-off command in 18 minutes on eight cores::

    signoff run signoff/eco/eco_slu_lane.toml -j 8 --record

Verdict: ``SIGNOFF FAIL``. 27 checks pass, among them frozen (outline, pins, pin order and clock tree kept, the
16 new flops excepted), goals (280 cells added or moved against 300), gatesim, LVS, DRC, IR drop and the bench
with the late change's tests. Slack is open, and mutants failed only because the base lane's pending row, which
then covered every configuration of a file named ``slu_lane``, had nothing to hold: the late change's lane
catches 29 of 30 mutants with its staging in use. The configurations were renamed after the run, so that the
base row no longer covers them.

=========================  ================  =========================
Figure                     Value             Limit
=========================  ================  =========================
Setup slack, func SS       -149.1 ps         0
Hold slack, FF             -0.8 ps           0
Cells added or moved       280 (0 moved)     300
Cells removed              113               -
Clock-pin slew at TT       37.6 ps           60 ps
Static IR drop             0.49% (3.4 mV)    1.0%
Power, workload            50.1 mW           -
Kernel stall cycles        215 (base 3068)   -
Mutants caught             29 of 30          26 of 30
Control mutants caught     20 of 20          14 of 20
Line and branch coverage   100% and 100%     90%
=========================  ================  =========================

The setup misses::

    fail setup/func/SS: -0.1491 ns (at least 0), u_bank0.buffer_empty_q$_DFFE_PP_/QN to
      u_bank0.behind_valid_q$_DFF_P_/D; 16 of 21910 endpoints miss, by 1.005 ns in all
    fail hold/func/FF: -0.000803 ns (at least 0), u_bank2.g_slot[19].entry_q[0]$_DFF_P_/QN to
      u_bank1.credit_q[4]$_DFFE_PP_/SI; 1 of 21910 endpoints miss

The copied claim logic sits in the grant rooms, 15 to 40 um from the grant logic that drives it, and the setup
repair may not add buffers within the cell budget. The run record Late change on the routed lane gives the three
attempts to close it and their figures. The hold miss is one scan path into a credit register, which the
budget-limited repair left.

The late change's top
---------------------

The base top's layout with the changed lane's views and GDS went through the whole sign-off command beside the
base top's run, in 67 minutes on six cores::

    signoff run signoff/eco/eco_slu.toml -j 6 --record

Verdict: ``SIGNOFF FAIL``. 27 checks pass, among them frozen (27 of 27 items, the top and gather partition as
built), LVS, DRC, electrical and clocks. It fails on three::

    fail setup/func/SS: -0.11244 ns (at least 0), krd0_req_record[0] to u_lane0/krd_req_record[0]; 23 of 40670 endpoints miss
    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
    fail slu_lane: no run of its own has judged this GDS

The changed lane's GDS had been streamed again from the same DEF after the lane's run, which changed only its
header dates. Its IR and power checks therefore counted the lanes from their Liberty alone (111.0 mW in all
against 309.2 mW in the base top), so the drop of 1.40% is optimistic, and the ECO revision's IR sum was not
run. The GDS was restored byte for byte to the file that the lane's run judged, and these checks must be run
again.
