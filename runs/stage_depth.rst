Fill rate at every staging depth
================================

The lane filled at two words per cycle only from a ``STAGE_DEPTH`` of 6, against the requirement that the rates
hold at any depth from 4 to 31. ``dist_ready`` kept room for four words per bank beyond the credit count,
whatever those words were, so at depth 4 it fell as soon as a bank held a single word. Since every word spends two
cycles in the count (the input register, then the head), a bank holds one word most of the time at full rate.

Fix
---

``dist_ready`` now counts the words actually on their way to each bank (Stream load unit specification, section
Lane fill and word placement). The port register's word counts only for its own bank, the head's write counts out of the credit in
the cycle before it happens when the claim makes it sure, and one word of the port is left out because a
staging head never waits two cycles in a row. Three lane assertions hold the reasoning: ``head_waits_once``,
``sure_write_taken`` and the existing ``staging_overflow``. The late change's rule ("within two words of full")
stays on the same credit count.

The bench runs at other depths through ``tb/slu_tb_depth.sv``, which sets every lane's ``STAGE_DEPTH`` by
``defparam``, since the bench that the sign-off runs keeps the design's defaults::

    make bench-depth BENCH_DEPTH=4

CI runs it at depth 4. The strided run fails on a slow fill, and did so on the old RTL at depth 4::

    BENCH ERROR at 8906.270 ns (core cycle 12035): dense 13-word stream filled at 0.6775 beats per cycle

Results
-------

All eleven runs at each depth, in the simulator, before and after the change. The strided figure is beats of
eight words per cycle, so 1.0000 is two words per cycle in each lane. The lag is the number of cycles from the
last beat of a dense stream of 2-word records to the last lane's swap.

=====  =======================  =========================  ==================  ====================
Depth  Strided, before          Strided, after             2-word lag, before  2-word lag, after
=====  =======================  =========================  ==================  ====================
4      0.6221 (2 runs fail)     1.0000 (all pass)          348 cycles          21 cycles
5      1.0000 (workload fails)  1.0000 (all pass)          276 cycles          21 cycles
16     -                        1.0000 (all pass)          -                   21 cycles
31     1.0000                   1.0000 (all pass)          21 cycles           21 cycles
=====  =======================  =========================  ==================  ====================

The kernel stall figure of the workload run (``colliding_kernel_stall_cycles``) reads 3061 at every depth after
the change, the same as at depth 31 before it.

Not checked
-----------

No formal proof covers the rule. The staging assertions ran in every simulation at depths 4, 5, 16 and 31 and never
fired, but the one-word allowance rests on the grant's behaviour in the base revision. The late change lets reads
refuse a write for up to three cycles, so it must keep the staging within its depth on its own terms.
