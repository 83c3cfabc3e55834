Sign-off of the final layouts
=============================

The top was laid out again as run ``finish-21`` (run record on the top's clock plan, sections Clock-path slew
on the trunk and Setup reserved for the late change), and the late change as stage ``eco-7`` (run record on the
late change, section Boundary of the changed lane). The lane and the gather partition keep the layouts of
``finish-16``, whose whole runs from ``make signoff`` at ``f8b21b2`` judged the same GDS and stand. Every run below
used ``build/`` linked to the same cache, in the order top, ECO lane and ECO top, so that the ECO top's check of
its partitions' runs read the ECO lane's new run::

    signoff run signoff/slu.toml -j 8 --record                     # at 57071e1, 74 minutes
    signoff run signoff/eco/eco_slu_lane.toml -j 6 --record        # at 75f78a0, 22 minutes
    signoff run signoff/eco/eco_slu.toml -j 8 --record             # at 75f78a0, 61 minutes

The three whole runs ran from a second checkout of the repository beside the first, where the sign-off command
finds no lock folder, so their lock check reads not applicable. The lock copies are unchanged since the last
run that judged them, and CI checks them on every landing. The release runs below ran from a checkout where the
lock is found.

Verdicts
--------

=========================  ==========================================  ======================================
Level                      Whole run                                   Release run
=========================  ==========================================  ======================================
``slu``                    OPEN, 28 pass, levels open                  FAIL, 30 pass, levels
``slu_lane``, late change  PASS, 28 pass                               PASS, 30 pass
``slu``, late change       PASS, 29 pass                               PASS, 31 pass
=========================  ==========================================  ======================================

The verdict lines::

    SIGNOFF OPEN slu (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS eco_slu_lane: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eco_slu: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS eco_slu_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS eco_slu: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL slu (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The release runs ran at ``82094e3`` (ECO lane) and ``00f5abb`` (top and ECO top), which add only run records to
the commits of the whole runs, and each compared its figures with the records of its whole run in
``runs/signoff.csv``, with every record item passing. The top's release run took 108 minutes on four cores
beside the ECO top's and CI. The lane's and the gather partition's release runs at ``39c535d`` judged the GDS that
stands (``runs/release.rst``).

The top's only open item is still its check of the partitions' runs, which reads the lane's run::

    OPEN  levels       1 of 2 items passed, 0 s
            fail slu_lane: build/signoff/slu_lane/report.json says OPEN

Figures
-------

=============================  ==============  ==============  ==============
Figure (whole runs)            Top             ECO lane        ECO top
=============================  ==============  ==============  ==============
Setup slack, func SS           +0.6 ps         +13.5 ps        +0.6 ps
Hold slack, FF                 +4.1 ps         +0.8 ps         +4.1 ps
Clock-pin slew, TT             24.5 ps         31.0 ps         24.5 ps
Port skew                      11.8 ps         14.7 ps         11.8 ps
Static IR drop, worst rail     1.40%           0.50%           1.40%
Power, workload                309.8 mW        50.3 mW         313.2 mW
Router and DRC violations      0 and 0         0 and 0         0 and 0
Line and branch coverage       99.8%, 99.8%    100%, 100%      100%, 100%
Mutants, all and control       28, 14          29, 20          28, 19
Placed cells                   82,461          30,310          82,461
Cells added or moved           -               296 of 300      -
=============================  ==============  ==============  ==============

Against the runs of ``make signoff`` at ``f8b21b2`` (top ``finish-18``, ECO lane ``eco-6``), the top's setup
went from +1.2 to +0.6 ps on the same AXI ready input into the gather partition, its clock-pin slew at TT from
28.0 to 24.5 ps and its port skew from 7.2 to 11.8 ps. The ECO top's setup went from -29.8 to +0.6 ps, its worst
path now the base top's own. The ECO lane's hold went from +2.0 to +0.8 ps at FF, on a scan path into a credit
register.

Own checks
----------

The project's own checks ran on these runs' layouts and parasitics::

    make --keep-going -j 3 check-targets clock-report clock-slew ir-sum flat-timing scan-shift xprop
    make --keep-going -j 3 clock-slew-eco ir-sum-eco flat-timing-eco eco-scan-shift equivalence-eco eco-budget

=============================================  ==============================================================
Check                                          Result
=============================================  ==============================================================
``check-targets``                              pass at every level (utilization, channels, pin edges, M6
                                               third, SLVT share 3.54% over all levels, grant rooms)
``clock-report``                               pass at every level and mode (clock pins at most 35.4 ps at TT)
``clock-slew``                                 pass at every level, both modes and every corner: lane
                                               46.4 ps, gather 46.6 ps and top 47.4 ps at SS
``ir-sum``                                     pass, 2.07% worst (gather partition, VDD)
``flat-timing``                                fails by 0.5 ps of hold at FF (func), +10.1 ps setup at SS
                                               (func), +6.9 ps hold at FF (shift)
``scan-shift``                                 pass at every level, 48 chains at the top
``xprop``                                      pass at every level on RTL and netlist
``eco-budget``                                 pass, 292 added, 4 moved, 113 removed, 61 resized in place
``clock-slew-eco``                             pass, both modes and every corner, 46.4 ps at SS
``ir-sum-eco``                                 pass, 2.07% worst (gather partition, VDD), the ECO lane 1.90%
``flat-timing-eco``                            fails by 0.5 ps of hold at FF (func) on the same path as the
                                               base revision, +9.3 ps setup at SS (func)
``eco-scan-shift``                             pass, 8 of 8 chains with the new flops
``equivalence-eco``                            the ECO lane's routed netlist is equivalent to the patched RTL
=============================================  ==============================================================

The top's clock-path slew, which failed at 84.0 ps on ``finish-18``, now passes on the whole run's parasitics::

    slu: PASS clock_slew/func/SS: worst 47.4 ps at clkbuf_trunk_1210022/A (buffer), 0 pins over 50 ps
    slu: PASS clock_slew/func/TT: worst 40.1 ps at clkbuf_trunk_1210022/A (buffer), 0 pins over 50 ps
    slu: PASS clock_slew/func/FF: worst 37.1 ps at clkbuf_trunk_1210022/A (buffer), 0 pins over 50 ps

Flat timing of both revisions misses hold at FF in the functional mode by 0.5 ps, on the same path into the
base lane's and the ECO lane's ``u_lane0`` alike (base revision shown)::

    mode   corner      setup       hold  unannotated
    func   SS          10.11      15.90            0
    func   FF         135.30      -0.53            0
    shift  SS         174.15      20.91            0
    shift  FF         390.09       6.91            0

    scan_in[4] (in)                                              0.7  281.6
    input8269/Y (BUFx2_ASAP7_75t_L)                             12.2  293.8
    u_lane0/hold4256/Y (BUFx2_ASAP7_75t_R)                      13.0  306.8
    u_lane0/hold4257/Y (BUFx2_ASAP7_75t_R)                      11.7  318.5
    u_lane0/hold4258/Y (BUFx4_ASAP7_75t_R)                      16.3  334.9
    u_lane0/u_distribution.input_data_q[64]$_DFF_P_/SI                 334.9
                                                                       -0.5   slack (VIOLATED)

The next paths have +2.0 ps in the base revision and +0.8 ps in the ECO revision. The ECO revision's flat setup
is +9.3 ps at SS, where ``eco-6`` missed by 0.9 ps. The path ends on the scan input of a scan flop, which the functional mode's
``scan_en`` of 0 does not select, and in the shift mode, where it carries the chain, every hold path has +6.9 ps
or more. The top's sign-off, which times the lane by its timing view, passes the same path with the rest of the
top at +4.1 ps or more. Views read a partition's hold a few picoseconds better than flat timing, and the lane's
scan inputs have no hold margin inside the partition, while the top's hold margin is 3 ps. The lane's register
is clocked at 321.6 ps (late) and the top's reference register at 280.9 ps (early), and the kernel inputs have
40 ps of hold margin inside the lane for that spread, which the scan inputs lack. On ``finish-18`` the worst flat
hold was +2.0 ps, inside the gather partition.

The top's own timing reads the same path at +9.4 ps at FF through the lane's view, on the flow's extraction, with
a hold arc of 111.0 ps at ``u_lane0/scan_in[4]``. The view therefore reads the lane's scan-input hold about 10 ps
better than flat timing does. A trial in a scratch build slowed the lanes' check arcs by 6% in the top's hold
repair as well (``reserve_hold_derate`` of 1.06, not kept). It left the path as it was, since 6% of the 111 ps
arc stays under the 9.4 ps of slack, and flat timing on the flow's extraction read -0.3 ps there. A hold margin
of about 12 ps on the top's paths into the lanes' scan inputs, or hold margin on the scan inputs inside the
lane as its kernel inputs have, would close it. Both change layouts whose whole runs, and those of the ECO top,
would have to be made again, so the item is left open.

Not run or not judged
---------------------

* The lock check was not judged in the three whole runs (section above).
* ``make signoff`` was not run again from a clean checkout on these layouts. Its steps were run one by one,
  as listed above, on the same cache.
