Sign-off of the final layouts
=============================

The final layouts are the lane and the gather partition of run ``finish-16``, the top of run ``finish-23`` (run
record Hold into the partitions, views against flat timing) and the late change's lane of stage ``eco-7``. They
were judged in two steps from one clone, with ``build/`` linked to an empty folder::

    git clone REPOSITORY final && cd final && ln -s EMPTY_FOLDER build && make signoff

The first ``make signoff``, at ``cffcca2``, started at 22:11 from the empty folder. It laid out all three levels
again in 8 minutes, and their finish DEFs are byte for byte those of the earlier runs (SHA-256 ``7dc1173b...`` for
the lane, ``dcd1f6b6...`` for the gather partition and ``3b6fd1b5...`` for the top). It then made the late change,
wrote the hand-off views and ran the four partition runs, and stopped there. The faults check of the gather
partition and of the late change's lane found that two own checks failed on their clean copies, before any fault
was planted::

    error scan_shift_open_chain: the command fails without the fault: make[2]: *** [flow/scan.mk:39:
      scan-shift-slu_gather] Error 1
    error xprop_eco_unreset_refusal: the command fails without the fault: make[2]: *** [tools/xprop.mk:117:
      build/xprop/eco/cells.v] Error 1

Both checks read the routed netlists (``build/LEVEL/netlist/final.v``), which the own checks wrote only after the
whole runs, so a fault's copy of the build had none. The earlier runs had found them in a filled cache. ``make
netlists`` now writes them with the layouts (commit ``c5a71c6``). The tops of the first attempt were stopped,
since their check of the levels would have read the failed partition runs.

The second ``make signoff``, at ``c5a71c6``, ran in the same clone on the same build folder, with only
``build/signoff/`` removed. No layout input had changed, so it redid no layout stage and wrote the missing
netlists. It started at 23:10 and ended at 01:58 (2 h 47 min): the four partition runs side by side on three
threads each (46 minutes), the two tops side by side on six threads each (92 minutes), and the project's own
checks of both revisions, three at a time (30 minutes). Every whole run ran with ``--record``, and the lock check
passed in each. The release runs are those of commit ``f2f3498`` on the same layouts (section Release runs).

Verdicts
--------

=============================  ==============  ============================================  ======================
Level                          Layout          Whole run (``make signoff`` at ``c5a71c6``)   Release (``f2f3498``)
=============================  ==============  ============================================  ======================
``slu_lane``                   ``finish-16``   OPEN, 29 pass, mutants open                   FAIL, 30 pass
``slu_gather``                 ``finish-16``   PASS, 30 pass                                 PASS, 31 pass
``slu``                        ``finish-23``   OPEN, 29 pass, levels open                    FAIL, 30 pass
``slu_lane``, late change      ``eco-7``       PASS, 31 pass                                 PASS, 30 pass
``slu_gather``, late change    ``finish-16``   PASS, 30 pass                                 not run
``slu``, late change           ``finish-23``   PASS, 31 pass                                 PASS, 31 pass
=============================  ==============  ============================================  ======================

The verdict lines, as ``make signoff`` printed them::

    slu_lane: SIGNOFF OPEN slu_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
    slu_gather: SIGNOFF PASS slu_gather: 30 passed; not applicable: frozen, antenna, levels, record
    eco_slu_lane: SIGNOFF PASS eco_slu_lane: 31 passed; not applicable: antenna, levels, record
    eco_slu_gather: SIGNOFF PASS eco_slu_gather: 30 passed; not applicable: antenna, levels, faults, record
    eco_slu: SIGNOFF PASS eco_slu: 31 passed; not applicable: antenna, rebuilt, record
    slu: SIGNOFF OPEN slu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

The base top's only open item is its check of the partitions' runs, which reads the lane's run::

    OPEN  levels       1 of 2 items passed, 0 s

The late change's lane now compares its committed views (``rebuilt``) and plants a fault for each of the late
change's own checks (``faults``, 7 of 7). Its gather partition is the base partition, frozen from the routed
database before fill (``frozen``, 27 of 27 items), with no cell added or moved, and its bench runs the changed
lanes. The late change's top reads that partition's run for its check of the levels.

Figures
-------

=============================  ============  ============  ============  ============  ============  ============
Figure (whole runs)            Lane          Gather        Top           ECO lane      ECO gather    ECO top
=============================  ============  ============  ============  ============  ============  ============
Setup slack, func SS           +28.5 ps      +15.9 ps      +3.0 ps       +13.5 ps      +15.9 ps      +3.0 ps
Hold slack, FF                 +2.0 ps       +2.7 ps       +3.2 ps       +0.8 ps       +2.7 ps       +3.2 ps
Clock-pin slew, TT             29.8 ps       28.9 ps       24.0 ps       31.0 ps       28.9 ps       24.0 ps
Port skew                      14.3 ps       9.9 ps        12.4 ps       14.7 ps       9.9 ps        12.4 ps
Static IR drop, worst rail     0.44%         0.73%         1.40%         0.50%         0.73%         1.40%
Power, workload                49.6 mW       89.0 mW       309.9 mW      50.3 mW       89.1 mW       313.3 mW
Router and DRC violations      0 and 0       0 and 0       0 and 0       0 and 0       0 and 0       0 and 0
Line and branch coverage       99.0, 100%    100, 99.5%    99.8, 99.8%   100, 100%     100, 100%     100, 100%
Mutants, all and control       18, 18        26, 17        28, 14        29, 20        26, 17        28, 19
Placed cells                   30,131        27,624        82,199        30,310        27,624        82,199
Cells added or moved           -             -             -             296 of 300    0             0
=============================  ============  ============  ============  ============  ============  ============

Every figure of the base levels and of the late change's lane equals that of the runs at ``6365277`` on the same
layouts, except the tops' power (309.9 and 313.3 mW, against 309.8 and 313.2 mW) and IR drop (1.405%, against
1.403%). The cause of that difference in the last digit was not traced. The late change's gather partition
gives the base partition's timing and layout figures, and its own power (89.1 mW) and coverage, since its bench
runs the changed lanes. The worst setup path of both tops is the AXI ready input into the gather partition.

Own checks
----------

``make signoff`` ran the project's own checks on these runs' layouts and parasitics::

    make --keep-going -j 3 check-targets clock-report clock-slew ir-sum flat-timing scan-shift xprop \
      eco-budget clock-slew-eco ir-sum-eco flat-timing-eco eco-scan-shift equivalence-eco xprop-eco \
      check-targets-eco clock-report-eco

Every one passed:

=============================================  ==============================================================
Check                                          Result
=============================================  ==============================================================
``check-targets``                              pass at every level (utilization, channels, pin edges, M6
                                               third, SLVT share 3.40% over all levels, grant rooms)
``clock-report``                               pass at every level and mode (clock pins at most 35.4 ps at TT)
``clock-slew``                                 pass at every level, both modes and every corner: lane
                                               46.4 ps, gather 46.6 ps and top 46.0 ps at SS
``ir-sum``                                     pass, 2.07% worst (gather partition, VDD)
``flat-timing``                                pass: +12.68 ps setup at SS (func), +1.97 ps hold at FF (func),
                                               +6.91 ps hold at FF (shift)
``scan-shift``                                 pass on the final netlists of every level, 48 of 48 chains at
                                               the top, each chain traced against the list first
``xprop``                                      pass at every level on RTL, synthesized and final netlists
``eco-budget``                                 pass, 292 added, 4 moved, 113 removed, 61 resized in place
``clock-slew-eco``                             pass, both modes and every corner, 46.4 ps at SS
``ir-sum-eco``                                 pass, 2.07% worst (gather partition, VDD), the ECO lane 1.90%
``flat-timing-eco``                            pass: +11.65 ps setup at SS (func), +0.75 ps hold at FF (func),
                                               +6.91 ps hold at FF (shift)
``eco-scan-shift``                             pass, 8 of 8 chains with the new flops
``equivalence-eco``                            the ECO lane's routed netlist is equivalent to the patched RTL
``xprop-eco``                                  pass on the changed lane and top, RTL and final netlists, with
                                               the 16 new registers of each lane known after reset
``check-targets-eco``                          pass on the changed lane: SLVT 0.69%, utilization 62.06%,
                                               pin edges, M6 bands and grant rooms
``clock-report-eco``                           pass at every level of the late change, changed lane 31.7 ps
                                               and top 25.0 ps at TT
=============================================  ==============================================================

Flat timing of both revisions, which missed hold by 0.5 ps on ``finish-21``, passes::

    Worst slack of the flat design (ps)
      mode   corner      setup       hold  unannotated
      func   SS          12.68      14.21            0
      func   FF         135.19       1.97            0
      shift  SS         175.50      20.81            0
      shift  FF         390.51       6.91            0
    flat_timing: finish PASS

The base revision's worst flat hold is a scan hop inside a lane's bank; the ECO revision's (+0.75 ps) is inside
the ECO lane, where its own run reads +0.8 ps.

Release runs
------------

The release runs ran from a clean clone of commit ``f2f3498`` with ``build/`` linked to the same cache as
``make signoff``, the two tops side by side on four threads each from 18:39, and the three partitions side by
side on two threads each from 19:13, once the own checks had ended::

    signoff run signoff/eco/eco_slu.toml --release -j 4 --out build/signoff/release/eco_slu       # 90 minutes
    signoff run signoff/slu.toml --release -j 4 --out build/signoff/release/slu                   # 104 minutes
    signoff run signoff/slu_lane.toml --release -j 2 --out build/signoff/release/slu_lane         # 53 minutes
    signoff run signoff/slu_gather.toml --release -j 2 --out build/signoff/release/slu_gather     # 39 minutes
    signoff run signoff/eco/eco_slu_lane.toml --release -j 2 --out build/signoff/release/eco_slu_lane  # 45 minutes

Their verdict lines::

    SIGNOFF FAIL slu_lane (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
    SIGNOFF PASS slu_gather: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS eco_slu_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS eco_slu: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL slu (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

Each compared its figures with the records of its whole run in ``runs/signoff.csv``, and every record item
passed. A release run allows nothing open, so the lane's mutant score and the base top's check of the
partitions' runs, OPEN in the whole runs, fail there. The late change's lane and top pass, and its gather
partition, whose configuration came later, has had no release run. The ECO revision is not signed off in full. Under kernel reads that collide in every cycle its lane fills at 1.80 words per cycle (0.90
beats per cycle) at ``STAGE_DEPTH`` 31, against 2 (Design review, section Review of the late change, finding 1),
while the sign-off's bench, whose colliding reads are random, records 1 beat per cycle
(``bench_colliding_fill_beats_per_cycle``). The miss stands in ``signoff/pending`` as ``eco_fill_rate``, beside
``overlap_fill_rate``, the lower fill rate of overlapping records (Stream load unit
specification, section Known limits). A later change to ``dist_ready`` in the late change closed the first miss
(run record Fill rate of the late change under colliding reads).

The runs of finish-21
---------------------

Before ``finish-23``, the top of ``finish-21`` and the ECO lane of ``eco-7`` went through whole runs one level at
a time (top at ``57071e1``, ECO lane and ECO top at ``75f78a0``) from a second checkout where the lock check
reads not applicable, and through release runs at ``82094e3`` (ECO lane) and ``00f5abb`` (top and ECO top). The
base top was OPEN on levels alone in its whole run (28 pass) and FAIL on levels alone at release (30 pass). The
ECO lane passed its whole run with 28 checks and its release run with 30, the ECO top with 29 and 31. Both tops had +0.6 ps of setup and +4.1 ps of hold. Flat
timing of both revisions missed hold at FF in the functional mode by 0.5 ps on ``scan_in[4]`` into ``u_lane0``
(-0.53 ps base, -0.46 ps ECO), the cause and fix of which the run record Hold into the partitions, views
against flat timing gives. ``runs/runs.csv`` lists these runs as ``whole-21``, ``whole-eco-7``, ``flat-21`` and
``release-22``.
