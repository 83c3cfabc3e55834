Release 1.0 sign-off
====================

This record is of the layouts ``finish-16``, ``finish-18`` and ``eco-6``. The top and the ECO lane were then laid
out again as ``finish-21`` and ``eco-7``, and the top once more as ``finish-23``. The whole runs, release runs and
own checks of the final layouts are in the run record Sign-off of the final layouts.

``make signoff`` was run once from a clean clone of commit ``f8b21b2``, with ``build/`` linked to the filled
cache. No stage was redone: the content stamps of every stage, stream, netlist and the late change's steps matched,
so the layouts are those of ``finish-16`` (lane and gather partition), ``finish-18`` (top) and ``eco-6`` (the ECO
lane). It ran the whole sign-off with ``--record`` on the lane, the gather partition, the ECO lane, the ECO top and
the top, in that order, from 05:12 to 08:13, and then the project's own checks side by side. Other whole runs used
the machine at the same time, so the times are not those of an idle machine.

The release runs (``make release``, which passes ``--release``) judged the same layouts, one level at a time:

* the lane and the gather partition at commit ``39c535d``, and the top at the same commit once more after the
  machine's memory limit stopped its first run 58 minutes in, while three whole runs ran at once;
* the ECO lane at commit ``b8a571a`` and the ECO top at commit ``8b2153f``, which add the ECO top's lane
  comparison in the kernel run (``eco/22-mutants.patch``). These two ran from a build folder of their own, whose
  ``eco/src`` carries that patch and whose layouts are links to the same cache. That folder held the ECO lane's
  release run under ``signoff/release/`` but, when the ECO top's run started, nothing at
  ``signoff/eco_slu_lane``, the path of the lane's run that the ECO top's configuration names. The ECO top's
  power, IR and levels checks therefore could not run, and its record check missed the power figure. The link
  was added during that run, too late for it. ``make signoff``'s run of the same layout passed all four checks.
  The ECO top's release run was then made again at commit ``528ce5f`` on the idle machine, with the link in place,
  in 54 minutes on 14 cores.

A release run compares its figures with ``runs/signoff.csv``, which ``make signoff`` wrote. That check passed at
every level, in the ECO top's second release run too.

Verdicts
--------

=========================  ==============================  ==============================
Level                      ``make signoff``                Release run
=========================  ==============================  ==============================
``slu_lane``               OPEN, 29 pass, mutants open     FAIL, 30 pass, mutants
``slu_gather``             PASS, 30 pass                   PASS, 31 pass
``slu``                    OPEN, 29 pass, levels open      FAIL, 30 pass, levels
``slu_lane``, late change  PASS, 29 pass                   PASS, 30 pass
``slu``, late change       OPEN, 28 pass, mutants and      FAIL, 30 pass, slack
                           slack open                      (run again, see above)
=========================  ==============================  ==============================

The verdict lines of ``make signoff``::

    SIGNOFF OPEN slu_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS slu_gather: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS eco_slu_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN eco_slu (not signed off): 28 passed; open: mutants, slack; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN slu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

and of the release runs::

    slu_lane: SIGNOFF FAIL slu_lane (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
    slu_gather: SIGNOFF PASS slu_gather: 31 passed; not applicable: frozen, antenna, levels
    slu: SIGNOFF FAIL slu (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt
    eco_slu_lane: SIGNOFF PASS eco_slu_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco_slu: SIGNOFF FAIL eco_slu (not signed off): 26 passed; failed: power, ir, slack, levels, record; not applicable: antenna, rebuilt, faults
    eco_slu: SIGNOFF FAIL eco_slu (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults   (run again)

The release runs read the pending list as empty, so every open item fails there. The record check, which
``--record`` leaves out of ``make signoff``, passes in each release run.

Figures
-------

=============================  ==============  ==============  ==============  ==============  ==============
Figure (``make signoff``)      Lane            Gather          Top             ECO lane        ECO top
=============================  ==============  ==============  ==============  ==============  ==============
Setup slack, func SS           +28.5 ps        +15.9 ps        +1.2 ps         +14.3 ps        -29.8 ps
Hold slack, FF                 +2.0 ps         +2.7 ps         +3.8 ps         +2.0 ps         +3.8 ps
Clock-pin slew, TT             29.8 ps         28.9 ps         28.0 ps         36.6 ps         28.0 ps
Port skew                      14.3 ps         9.9 ps          7.2 ps          15.1 ps         7.2 ps
Static IR drop, worst rail     0.44%           0.73%           1.40%           0.50%           1.40%
Power, workload                49.6 mW         89.0 mW         309.2 mW        50.3 mW         312.7 mW
Router and DRC violations      0 and 0         0 and 0         0 and 0         0 and 0         0 and 0
Line and branch coverage       99.0%, 100%     100%, 99.5%     99.8%, 99.8%    100%, 100%      100%, 100%
Mutants, all and control       18, 18          26, 17          28, 14          29, 20          25, 19
Placed cells                   30,131          27,624          80,929          30,301          80,929
Cells added or moved           -               -               -               283 of 300      -
=============================  ==============  ==============  ==============  ==============  ==============

The ECO top's release run, with the lane comparison of the kernel run, caught 28 of 30 mutants and 19 of 20 in
control logic, which passes::

    PASS  mutants      2 of 2 items passed, 4378 s

Its two survivors are mutants 0 and 28 (run record Coverage and mutants, section Mutants of the late change's
top).

The top's open item is its check of the partitions' runs::

    OPEN  levels       1 of 2 items passed, 0 s
            fail slu_lane: build/signoff/slu_lane/report.json says OPEN

The ECO top's slack miss, from ``make signoff``::

    fail setup/func/SS: -0.029799 ns (at least 0), u_lane1/dist_ready to
      u_distribution.g_lane[1].u_fifo.occupancy[6]$_DFF_P_/D; 9 of 40670 endpoints miss, by 0.0888 ns in all

Own checks
----------

The own checks ran side by side after the whole runs. ``make signoff`` failed at the end on two of them::

    make[1]: *** [scripts/checks.mk:84: clock-slew] Error 1
    make[1]: *** [scripts/checks.mk:170: flat-timing-eco] Error 1

=============================================  ==============================================================
Check                                          Result
=============================================  ==============================================================
``check-targets``                              pass at every level (utilization, channels, pin edges, M6
                                               third, SLVT share 3.35% over all levels, grant rooms)
``clock-report``                               pass at every level and mode (clock pins at most 35.4 ps at TT)
``clock-slew``                                 lane 46.4 ps and gather 46.6 ps pass at SS; the top fails
``ir-sum``                                     pass, 2.07% worst (gather partition, VDD)
``flat-timing``                                pass, +10.5 ps setup at SS, +2.0 ps hold at FF (func), +6.9 ps
                                               hold at FF (shift)
``scan-shift``                                 pass at every level, 48 chains at the top
``xprop``                                      pass at every level on RTL and netlist
``eco-budget``                                 pass, 283 added, 0 moved, 113 removed, 126 resized in place
``ir-sum-eco``                                 pass, 2.07% worst, the ECO lane 1.90%
``flat-timing-eco``                            fails, -0.9 ps setup at SS (func), +2.0 ps hold at FF
``eco-scan-shift``                             pass, 8 of 8 chains with the new flops
``equivalence-eco``                            the ECO lane's routed netlist is equivalent to the patched RTL
=============================================  ==============================================================

The top's clock-path slew fails on its trunk, whose BUFx12f repeaters stand about 100 um apart::

    slu: FAIL clock_slew/func/SS: worst 84.0 ps at clkbuf_trunk_710013/A (buffer), 7 pins over 50 ps
    slu: FAIL clock_slew/func/TT: worst 71.9 ps at clkbuf_trunk_710013/A (buffer), 3 pins over 50 ps
    slu: FAIL clock_slew/func/FF: worst 67.2 ps at clkbuf_trunk_710013/A (buffer), 2 pins over 50 ps

The seven pins over 50 ps at SS are the inputs of four trunk repeaters (84.0, 76.3, 64.1 and 50.6 ps), the output
of one (59.5 ps), the clock gate of lane 2's FIFO channel (57.5 ps) and a delay buffer of the registers' branch
(54.9 ps). The check had not been run
on the top's final layout before.

Flat timing of the ECO revision reads the same kernel input paths as the ECO top's slack check, 0.9 ps short::

    mode   corner      setup       hold  unannotated
    func   SS          -0.94      11.97            0
    func   FF         135.67       1.96            0
    shift  SS         190.01      20.82            0
    shift  FF         398.20       6.57            0

with ``krd0_req_record[2]`` into ``u_lane0/u_request.loss_q[1]`` as the worst path. The ECO top's own slack check,
which times the lanes by their timing views, reads -29.8 ps.

``make clock-slew-eco``, which is not part of ``make signoff`` at ``f8b21b2``, was run on its own on ``eco-6``
with the parasitics of the ECO lane's whole run::

    FAIL clock_slew/func/SS: worst 53.3 ps at u_bank3.refusal_q[0]$_DFF_P_/CLK (register), 18 pins over 50 ps
    PASS clock_slew/func/TT: worst 37.5 ps at u_bank3.refusal_q[0]$_DFF_P_/CLK (register), 0 pins over 50 ps

Not run or not judged
---------------------

* The release runs of the base levels and of the ECO levels were made at different commits, which differ only in
  the late change's testbench, the run records and the pending list; the layouts and their sign-off
  configurations are the same.
* ``make clock-slew-eco`` is not part of ``make signoff`` at ``f8b21b2``. It was run once on its own on the ECO
  lane of ``eco-6`` (section Own checks).
* The ECO top's first release run could not judge power, IR drop and its partitions' runs (section above). The
  second one judged every check.
