Fill rate of the late change under colliding reads
==================================================

The late change filled a lane at 1.80 to 1.81 words per cycle at ``STAGE_DEPTH`` 31 while the kernel read the
macro of a bank's staging head in every cycle, against two (Design review, section Review of the late change,
finding 1). The loss came from ``dist_ready``, not from the grant. When a retry held a claimed head back, the room
sum still counted out only a sure write, so it saw the bank one word fuller than it would be and dropped
``dist_ready`` for a cycle. With 3-word records and reads switched from odd to even records, bank 0 of every lane
fell into a seven-cycle pattern in which this happened once, and the lane took three words a bank in seven cycles
instead of six. The same pattern formed at depths 7, 10 and 16.

Attempts
--------

The first attempt changed the claim. It counted, beside the credit count, the word that the lane FIFO may send
two cycles before the grant cycle whenever ``dist_ready`` is high, which is the word that ``dist_ready`` itself
counts before its bank is known. The lane then filled at two words per cycle at every depth. A review of that
change by a reviewer who had no part in it showed that it changes the requirements' rule instead of meeting it.
While ``dist_ready`` is high every head claims three words from full, and at depth 4 a head claims with one word
staged and no word on its way, so the late change behaves as the base revision there. Random-read stalls of the
workload run rose from 1835 to 3061 at depth 4, 1001 to 1835 at 5 and 499 to 595 at 7. The attempt was not kept.
Its layout was not closed either. The stage on the routed lane gave -76.0 ps with the sum written as one adder,
-212.4 ps with the word folded into the threshold and -42.3 ps with the claim taken from ``ready``'s own sum.

The second attempt, which is kept, leaves the claim rule as it was and changes only the room sum. A claimed head
that a retry holds back is written one cycle later, because it still claims and no retry can follow a retry, so a
read on its macro then loses to the claim. The sum now counts out the claimed head's write in both cases (``claim_valid`` in place of
``next_write`` on the right side of the comparison in ``slu_lane_bank.sv``, through the patch in ``eco/``). The
word that the sum leaves out is still covered by the write of the next head, which claims at the bank's limit and
waits at most one cycle (Stream load unit specification, section Bank collisions in the late change).

A review of this change by a reviewer who had no part in it found no overflow, lost word or failed assertion in
1,680 runs of a lane-only bench at depths 4, 5, 7, 10, 16 and 31, with record lengths 1 to 64, both read shapes and
five read patterns. A proof of the bank alone (SymbiYosys, property-directed reachability), with the lane FIFO
sending whenever ``dist_ready`` allows, other banks free to hold ``dist_ready`` low and reads following the request
logic, showed that the credit count never exceeds the depth and no word is pushed into a full FIFO, at depths 4, 5,
7 and 10. A copy whose sum counts the claimed write twice failed that proof at depth 4 within two seconds. The
proof did not finish at 16 and 31, and its files are not part of the repository. With the switch point of the
parity pass swept from 0 to 90 cycles at depths 7, 10, 16 and 31, 38 of 124 runs locked into the pattern before the
change (1.7297 to 1.8551 words per cycle) and none after it.

The workload's parity pass now fails when a lane takes fewer than 1.99 words per cycle at its port. On the old
patch it fails::

    BENCH ERROR at 7364.850 ns (core cycle 9952): lane 0 filled at 1.8113 words per cycle at its port, below two

Bench results
-------------

``make eco-review`` before and after the change. Stalls are the workload's ``colliding_kernel_stall_cycles`` under
random reads. All eleven runs of ``make eco-bench`` at depth 31 and the 22 of ``make eco-bench-depth`` at depths 4
and 31 pass after the change.

=====  =======================  =======================  ===================  ====================
Depth  Words per cycle, before  Words per cycle, after   Last fill_done,      Stalls, before/after
                                                         before/after
=====  =======================  =======================  ===================  ====================
4      1.9948 to 2.0000         1.9948 to 2.0000         399 / 399 cycles     1835 / 1835
5      1.9948 to 2.0000         1.9948 to 2.0000         403 / 403 cycles     1001 / 1001
16     1.7534 to 1.7655         1.9948 to 2.0000         498 / 446 cycles     225 / 225
31     1.7986 to 1.8113         1.9948 to 2.0000         542 / 501 cycles     224 / 224
=====  =======================  =======================  ===================  ====================

The last ``fill_done`` is counted from the first beat of the parity pass, and the base revision takes 399 cycles.
The remaining delay is the drain of the staging that the reads fill (finding 2), which the rule leaves.

Layout
------

The change moves the claimed write into ``dist_ready``'s comparison, whose cone the stage copies from the new
synthesis. On the routed lane the first stage of the change missed setup by 53.2 ps: the copied cones load
the outputs of the base lane's adder cells, of which the kit has one drive only, and one such output drove seven
pins at 244 ps of slew. The stage now puts the new loads of an adder output that keeps old loads behind a buffer
beside the adder, as it does for the boundary nets (eight buffers). That gave +12.4 ps, but the clock pins of bank
0's new flops reached 50.9 ps, because no leaf of the bank kept them within 45 ps and they sat 23 to 30 um from
their leaves. A new flop that no leaf keeps within 45 ps is now moved beside the nearest old clock pin of its leaf
and joined again.

=========================================  =========  ========  ======================  ==============
Stage run on the routed base lane          Setup      Hold      Cells added or moved    Clock-pin slew
=========================================  =========  ========  ======================  ==============
``eco-7``, before the change               +0.5 ps    +0.7 ps   296                     46.5 ps
Change, first stage                        -53.2 ps   +2.7 ps   292                     51.4 ps
Adder outputs buffered                     +12.4 ps   +2.7 ps   298                     50.9 ps
New flops beside their leaves (``eco-8``)  +11.4 ps   +2.4 ps   295                     46.5 ps
=========================================  =========  ========  ======================  ==============

Not checked
-----------

No proof of the room sum at depths 16 and 31 finished, and no proof runs in the repository's own checks. The staging
assertions and the bench's credit check ran in every simulation at depths 4, 5, 7, 10, 16 and 31 and never fired.
The kernel test's parity-switch pass shows a few more stalls after the change (100 to 107 a lane at depth 31, 107 to
117 at 16), while the workload's stall figure is unchanged at every depth. The kernel test fails at depths 5, 10 and 16 on its check that a
loss of 4-word records comes two cycles after a loss, with this change and without it. The check holds at 4 and
31, where CI runs the bench, and it is listed as a weakness of the bench.

Whole runs
----------

The three levels of the late change went through whole runs with ``--record`` on the design of commit ``db8e0f9``
(the lane at ``db8e0f9``, the gather partition and the top at ``209d018``, which changes only documents and a
comment in the patch) on the base layouts, and the lane and the gather partition through release runs at
``98158f6``.

==================  =====================================  ============  ========  =====================
Level               Whole run                              Setup         Hold      Release run
==================  =====================================  ============  ========  =====================
ECO lane            PASS, 31 pass                          +17.1 ps      +2.0 ps   PASS, 32 pass
ECO gather          PASS, 30 pass                          +15.9 ps      +2.7 ps   PASS, 31 pass
ECO top             FAIL on slack, see below               -4.0 ps       +3.2 ps   not run
==================  =====================================  ============  ========  =====================

The ECO lane catches 29 of 30 mutants and 20 of 20 in control logic, and the ECO top 28 and 19. The top's run
failed setup::

    FAIL  slack        35 of 36 items passed, 1351 s
            fail setup/func/SS: -0.003987 ns (at least 0), krd0_req_word[0] to u_lane0/krd_req_word[0]; 6 of 40670 endpoints miss, by 0.01371 ns in all

The top stays as built and times the lanes by their views. The new lane's setup arcs on its kernel inputs are
slower than those of ``eco-7``, on whose lane the same top path had 0.1 ps: 146.2 against 142.0 ps on
``krd_req_word[0]`` and 153.0 against 148.6 ps on ``krd_req_shape`` in the slow view. The kernel inputs reach the
loss registers through the loss logic, which the change's synthesis maps again, and the stage's port-path sizing
ends at +11.4 ps in the lane where ``eco-7`` reached more. A scratch stage run with the port-path target raised
from 40 to 55 ps gained 0.4 ps and was not kept. In the lane's own report the kernel input's worst path in
``eco-8`` leaves the base logic at 734.3 ps and crosses three copied cells (XNOR2, OR4 and AO21, 180 ps) to
``read_valid_q``, where in ``eco-7`` it crossed four smaller ones (XOR2, OR3, an inverter and AND3, 148 ps) to
``loss_q``. The copied loss logic is mapped again for area with the rest of the patch, so its form follows the
change's synthesis. A scratch run that mapped the whole patch for a period of 120 ps gave 294 gates against 257
copied, so the stage kept the copy and added 323 cells, over the budget. The next step is to map the cones of the
loss registers alone for their paths.

The top's first run also read the ECO gather partition's run folder while that run was still going, so its
power, IR drop and levels checks reported no file ``build/signoff/eco_slu_gather/report.json``. A second whole
run at ``29edfef``, on the same design, passed them and failed on setup alone (SIGNOFF FAIL on slack alone, 30 checks pass, by the same -4.0 ps). Its power is 313.3 mW and its
worst IR drop 1.40%.

The project's flat timing check, which times the three levels as one netlist with the sign-off runs' parasitics,
passes on the same design: +8.4 ps setup in func at SS, +1.97 ps hold in func at FF and +6.0 ps hold in shift at
FF. The miss of 4.0 ps is therefore one of the lane's timing view, which the top's sign-off must use, and not of
the silicon paths as extracted. The project's IR sum gives pass, 2.07% worst (gather, VDD), ECO lane 1.90%.
