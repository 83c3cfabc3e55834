CI time
=======

The landing checks (``make ci``) took 31 min 16 s in CI on a fresh clone, against a target of 30 minutes. They now
run side by side on the machine's 15 cores, and a full run from an empty build folder took 20 min 35 s on a machine
that other layout jobs used at the same time. Every result is the same as in a run of one step at a time. You can
repeat the measurement from the repository root::

    rm -rf build/*
    time make ci

Both runs below started from an empty build folder and an empty home folder, with each tool run timed by a wrapper
outside the repository.

Cause
-----

``make ci`` built its targets one after the other. Only the bench, the mutants and the early checks ran their three
levels side by side, and each of those waited for the slowest level. The top's mutants alone took 15.5 minutes,
during which the layout, the proofs and the scan shift waited. The serial run used 120 CPU minutes in 36 minutes,
which is 3.3 cores on average out of 15.

Fix
---

``make ci`` now runs ``make -j15 --output-sync=target --keep-going ci-checks``. The bench, mutants, early check,
scan shift and routed proof of each level are targets of their own, so that each can start once its own inputs
exist and the partitions' checks need not wait for the top. The routed proofs run in
``build/LEVEL/equivalence_routed/``, apart from the proofs of the synthesized netlists.

Every run of a tool with several threads goes through ``scripts/cores.py``, which takes as many slots from make's
job server as the run has threads. The slots in use never add up to more than 15. The thread counts of the tools
are those of the serial flow, so the results do not change. The sign-off command's ``-j`` is set by subset:

==================  ====  =============================================================
Sign-off subset     -j    Reason
==================  ====  =============================================================
bench               1     each run kept about one core busy at ``-j 2``
coverage            1     a run of its own beside the bench, described below
mutants             4     as before
mutants, top        6     the longest step
early, partitions   1     each run kept about one core busy at ``-j 2``
early, top          4     as before
==================  ====  =============================================================

Synthesis, the layout stages and the top's mutants, early check and scan shift take free slots ahead of the other
steps, which take slots in the order they arrived. A layout stage's slots are kept for the layout for two seconds
after it ends. Without that, make started the next stage a moment too late, and a long check took the slots in
between. In the first two runs the top's power grid, placement and clock tree each waited two to five minutes in
this way, and ``make ci`` took 27 and 26 minutes.

The layout stages, proofs and four-state runs count the time they print from when they got their cores, so the
times in the log are those of the tools alone.

Results
-------

The serial times come from one step after another, with the three levels side by side where the target already
ran them so. The last column gives the minutes and seconds from the start of the parallel run.

=======================================  =============  ========  ==========================================
Step                                     Serial s       CPU s     Side by side (min:s)
=======================================  =============  ========  ==========================================
docs                                     1              1         0:00
bench (lane, gather, top)                126, 126, 130  520       1:19-4:49, 0:12-3:12, 8:18-13:01
mutants (lane, gather, top)              368, 318, 933  4,320     12:01-19:46, 8:18-15:49, 0:00-15:35
synthesis, three levels                  11             16        0:00-0:06
lane layout to its views                 67             122       0:05-1:03
gather layout to its views               84             170       0:06-1:13
top floorplan and placement              40             98        1:13-1:44
floorplan check and its bad case         11             11        not timed
early (lane, gather, top)                193, 181, 374  1,153     15:41-20:35, 15:41-19:57, 1:44-7:47
top stitch, clock tree, route, finish    179            320       3:12-11:17 (clock tree from 7:48)
GDS of the three levels                  45             44        not timed
routed check and its bad case            2              2         not timed
proofs of the synthesized netlists       23             42        16:44-17:59, with the routed proofs
routed netlists and their proofs         42             67
four-state check and its bad case        9              16        15:38-15:43
scan shift and its bad case              224            322       top 297 s, partitions 50 to 59 s
Total                                    2,176          7,227     20:35, 7,488 CPU s
=======================================  =============  ========  ==========================================

The serial run took 36 min 16 s, longer than the 31 min 16 s of CI because other jobs ran on the machine: the load
average was 15 at the median (3 to 25), and the machine was 12.5 cores busy on average. In the parallel run the
load average was 19 at the median (5 to 28) and the machine was 14.2 cores busy, 6.1 of them with ``make ci``.

The top's mutants took 935 s on six cores against 933 s on four in the serial run. The top's clock tree still
waited 4.5 minutes for cores, which the top's early check and the partitions' mutants held when the stitch ended.
The partitions' early checks, the last steps to end, started only at 15:41, after the longer checks that had
arrived before them.

Same results
------------

Every netlist, DEF, LEF, Liberty view, SPEF file, scan chain list, cell report and stage summary of the parallel
run has the same SHA-256 as in the serial run. The GDS files differ only in the dates of their library and cell
records. Every item and verdict of the bench, mutants and early checks, every proof verdict and every four-state
verdict are the same. The top's mutant file differs from the serial run's only in which bench run caught a
mutant first, which depends on the order in which the runs end. The partitions' files agree in the same way
across the five parallel runs.

One note of the gather partition's mutants differs. In the serial run mutant 20 (``u_addrgen.state[1]`` stuck at
0) was set aside by rule and redrawn, while in the CI run before this change and in every parallel run it stayed a
survivor::

    note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, ...
    note: survivor 20 (all): rtl/gather/slu_gather_addrgen.sv:110: u_addrgen.state[1] stuck at 0 in ...

The sign-off command stops that analysis after a time limit, so the outcome depends on the machine's load and not
on the order of the steps. The partition's mutants pass in every run.

Not checked
-----------

``.ci/run`` itself was not run: the packages it installs were already present, and the measured runs used this
worktree with its build folder rather than a fresh clone. The time depends on what else the machine runs, and no
run was made on an idle machine. ``scripts/cores.py`` needs GNU make 4.4 or newer, whose job server is a named
pipe. With an older make, each tool run takes a single slot, and the thread count is no longer held to 15.

Later runs
----------

``.ci/run`` on a fresh clone of commit ``8b2153f``, with an empty home and build folder, printed::

    ci: every landing check passed in 17 min 28 s

Two whole sign-off runs of the top used the machine at the same time.

``.ci/run`` on a fresh clone of commit ``dc69a8a`` (top ``finish-23``), with an empty home and build folder and
the environment cleared to ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``, printed::

    ci: every landing check passed in 15 min 57 s

Nothing else ran on the machine at the time.

``.ci/run`` on a fresh clone of commit ``0d7209b``, from an empty build folder, printed::

    ci: every landing check passed in 16 min 22 s

Its finish DEFs of all three levels are byte for byte those of the build cache that ``make signoff`` used at
``6365277`` (run record Sign-off of the final layouts). The load of the machine during this run was not
recorded.

Coverage
--------

``make ci`` now runs the sign-off's coverage check at every level. ``make coverage`` runs the same targets
(``coverage-slu_lane``, ``coverage-slu_gather`` and ``coverage-slu``), each of which calls
``signoff run signoff/LEVEL.toml --only coverage -j 1`` into ``build/signoff/LEVEL.coverage``. The bench targets
are unchanged.

A sign-off run that holds both the bench and coverage simulates every test twice, once for the bench and once with
coverage, and does so one test after another at ``-j 1``. Each level was run in this way, one level at a time on a
machine with a load average of 3 to 11, to see what coverage adds::

    signoff run signoff/LEVEL.toml --only lock,design,bench,coverage -j 1 --out build/signoff/LEVEL.cov

==========  ======================  ======================  ========  =======  ===================
Level       Lines                   Branches                Wall s    CPU s    Bench alone s
==========  ======================  ======================  ========  =======  ===================
slu_lane    99.03% (204 of 206)     100% (99 of 99)         402       404      126
slu_gather  100% (385 of 385)       99.46% (183 of 184)     392       395      126
slu         99.79% (937 of 939)     99.76% (416 of 417)     400       402      130
==========  ======================  ======================  ========  =======  ===================

The last column is the serial time of the bench in the results above. Every level passes the 90% bar. The
unreached points are the staging slot registers of ``slu_lane_bank`` (lines 153 and 154) and the stalled arm of
``slu_gather_realign`` (line 109), as in the record of coverage and mutants.

With coverage in the bench's run, each level's bench would take about 400 s instead of 130 s, and the top's bench,
which ran from 8:18 to 13:01 in the parallel run, would probably end after the top's mutants (15:35). The coverage runs therefore
take a job slot each beside the bench, and add about 270 s of CPU time a level (roughly 810 s in all) to the 7,227
CPU s of ``make ci``. ``make ci`` used 6.1 of its 15 cores on average, so the extra runs are expected to fit in the
free slots.

A whole ``make ci`` with the coverage targets was not timed, and a ``--only coverage`` run on its own was not
timed either. The 270 s a level is the wall time of the combined run less the bench's serial time, which was
measured on another day under another load.

Routed gate
-----------

The routed gate now also reads each level's final DEF and the router's report, as described in "Own checks of
the targets" under "Routed gate". ``make check-routed`` took 5.4 s on one core, most of it in the top's DEF of
176 MB, and ``make check-routed-bad`` took 1.7 s, against 2 s for both before. Both were timed by hand, outside
``make ci``.
