=============
Design review
=============

The plan of the stream load unit, the Stream load unit architecture, was reviewed
before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported each fault with its failing case.
The first table keeps the fourteen findings of the Design review of the
architecture plan. A second review of the plan worked four more cases, kept in the
second table. The late change was reviewed against its specification and its
patch to the lane's grant, and the third table keeps those findings. The tests are
testbench runs, selected with ``+test=NAME``.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A read that loses at one bank is served a cycle late. Through the read
       register and the output register its data would leave five cycles after
       acceptance, against the limit of four.
     - serious
     - The retried bank's macro output bypasses its read register into the
       rotation and the output register, and the other banks hold their read
       registers for one cycle. The latency is four cycles in all cases.
     - ``+test=kernel`` (collisions on every bank in both shapes, response
       checked at four cycles). The bypass path in the lane's placed timing
       reports (runs/).
   * - 2
     - A gather of 13-word records, or of 3-word records at byte 48, needs two
       lines per record but sends one request per index. The rest of the record
       is not read and the lane does not finish its fill.
     - serious
     - Gathered records are 1, 2, 4 or 8 words at a 64-byte aligned base plus the
       index times the record size, so each lies in one line. Other lengths are
       rejected with code 4 and the unit stays usable.
     - ``+test=gather`` (every allowed length, and a rejected length followed by
       a good descriptor).
   * - 3
     - One-word records at an 8-byte stride. Walking one group of four records per
       cycle asks for a new line only every other cycle, half the required rate.
     - serious
     - Streams with a stride of 1 to 7 words and at least the record length use
       the dense line walk. It requests one line per cycle, and the line serves
       all record words in it, up to eight records. The realigner emits up to
       eight words in one beat.
     - ``+test=workload`` (``strided_beats_per_cycle`` at least 0.99 on dense
       1-, 8- and 13-word streams).
   * - 4
     - Eight-word records at stride 64 from byte 8 read lines 0, 1, 2, 3, 1, 2,
       3, 4, which is 1.75 times the reads. Overlapping records (8 words at
       stride 8) need more words from one line than one beat carries.
     - moderate
     - Strided streams are walked record by record. The first segment of the
       next record is merged into the last token of the current one when it
       starts on that record's last line, after its last word, so every line of
       a forward stream without overlap is read once, in address order. Strides
       that step backwards never merge. Overlapping records are served one
       segment per token, which is a known limit of the fill rate. The
       throughput figure is defined on dense streams.
     - ``+test=strided`` (AXI read count against the expected count for lines
       that two records use, and the data of overlapping records).
   * - 5
     - With one-word records and macro ``r mod 2``, each bank uses one macro, a
       half holds 256 records, and record 256 aliases record 0.
     - moderate
     - A macro and row mapping for each record length uses all eight macros and
       all 1,024 words of a half when the length is a power of two. The record
       field spans exactly the half's records.
     - ``+test=strided`` (full halves at lengths 1, 2, 3, 4, 8, 13 and 64, read
       back). ``+test=kernel``.
   * - 6
     - The kernel ready, driven through the collision logic from a request
       register 155 um away, takes about 355 ps of a 374 ps budget before the
       late change adds its compare.
     - serious
     - The loss at each bank is computed in the accept cycle from the port inputs
       and the bank's registered claim, and registered at the south edge. Ready
       comes from those flops alone. The late change alters only the claim,
       beside the macros. With 40 ps for the top's port buffer, the lane's
       budget is 360.7 ps.
     - Placed timing reports (runs/) of the ready and loss paths, for the late
       change once it is built.
   * - 7
     - Area at 0.11 um\ :sup:`2` per cell ignores the scan flops at 0.36
       um\ :sup:`2`. A 93 x 185 um lane lands at 64 to 67% instead of 62%.
     - moderate
     - Area is estimated by cell type. The first floorplan is 96.5 x 193 um for a
       lane and about 420 x 280 um for the top, recomputed from the first
       synthesis before the outline is frozen.
     - First synthesis and placement records (runs/), and the floorplan check of
       utilization.
   * - 8
     - The locked cell limits (90,000, 110,000 and 60,000) are twice the planned
       sizes, so the size check would pass a lane too large for sign-off on this
       machine.
     - moderate
     - None. The locked figure is a ceiling, because synthesis settings alone move
       the count by half. The planned sizes stay, and ``STAGE_DEPTH`` is set from
       the first count. It is 31.
     - First synthesis counts (runs/).
   * - 9
     - One reserved M6 band 62 um tall leaves bank 0 fed through M5 alone, about
       48 mV (6.8%) against the lane's 1.0%.
     - moderate
     - Reserved M6 bands are at most 15 um tall, with M6 supply straps and pins
       between them.
     - The lane's static IR drop (runs/), and the floorplan check of the bands.
   * - 10
     - The sequencer starts a stream to half 1 from a stale copy of lane 2's
       half while lane 2 swaps to half 1 in the same cycle, and the stream
       overwrites the kernel's half. Waiting for the stream instead deadlocks.
     - serious
     - Half ownership lives only in the sequencer, which grants swaps first and
       starts no stream in a cycle with a grant. A held descriptor starts in the
       next cycle with the new halves. The specification states the order that
       the stream controller must keep and what happens otherwise.
     - ``+test=swap`` (a swap request in every cycle around a start, and
       descriptors out of order).
   * - 11
     - A core reset alone with 128 reads outstanding. The restarted stream reuses
       ID 0, a stale beat is taken as its first line, and the per-ID toggles go
       out of step.
     - serious
     - ``rst_core_n`` is the AXI port's ARESETn, so the fabric drops outstanding
       reads with it. ``m_axi_arvalid`` and ``m_axi_rready`` are low in reset,
       and the testbench's memory model drops its reads too.
     - ``+test=reset`` (core reset with over 100 reads outstanding, then a
       checked stream). The model checks (a core reset with reads outstanding).
   * - 12
     - Each reset clears only its own side of a toggle crossing. A core reset
       after an odd number of APB writes replays the last one, a write just after
       the reset is lost, and readies stay high during a core reset.
     - serious
     - Each reset is synchronized into both domains, and both sides of each
       crossing clear when either is active. Core-register accesses during a core
       reset complete with PSLVERR. The ``pclk`` side checks the synchronized
       core reset before the acknowledge, and after a reset the core side serves
       nothing until it has seen both toggles at 0. Each ready and valid is held
       low by an out-of-reset flag. The minimum lengths cover the other domain.
     - ``+test=reset`` (each reset alone and both together in mid-traffic, at
       the minimum length, from random start states, and an access in the first
       cycle after) and ``+test=crossing`` (each reset in each core cycle of a
       register crossing).
   * - 13
     - In the late change, priority at two words from full counts only staged
       words while three pairs are in flight. The input stops before the write
       gets priority, and the strided rate falls to about 0.6. A 2-bit counter
       cannot count four refusals and then a win.
     - serious
     - The claim counts credits (staged words plus words in flight), the count
       that also drops the lane's ready, and takes it in the grant cycle itself.
       A write claims once it has been refused four cycles running, so it wins
       on the fifth contended cycle. The 2-bit counter saturates at 3 and clears
       on a write, and the look-ahead supplies the fourth refusal (section
       Wording of the late change). Because a read can then beat a head that
       does not claim, the look-ahead registers a claim for the present head and
       one for the entry behind it, and picks one by the registered read
       command.
     - The ECO revision's lane assertions (a head refused four cycles running is
       written next, the picked claim equals the rule, the staging stays within
       its depth), and the base bench on the patched RTL at ``STAGE_DEPTH`` 4
       and 31 (fill rate and stalls in ``+test=workload``). In the ECO
       revision, ``+test=kernel`` runs reads in runs of 4 and 5 on the writes'
       macros and checks that only the fifth read of a run may lose.
   * - 14
     - With 64-word records, a retry that always wins could leave a backlog, and
       a read could then lose twice in the base revision.
     - moderate
     - Partly rejected. In the base revision writes are never held back, words
       for one macro arrive at least two cycles apart, and with the pairing rule
       no bank receives two words in one cycle. No backlog forms, so a retry
       never meets a write to its macro.
     - The lane assertions (no retry meets a staging write to its macro, no bank
       receives two words in one cycle), which the reference model follows.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Dense 13-word records from word 0. The plan's group walk requests lines 0,
       1, 3, 4, then 2. If line 3 serves both its records on arrival, lane 1
       gets record 1's words 11 and 12 before words 3 to 10, and beats carry no
       word index. If it waits instead, lines are requested twice and the fill
       falls below one beat per cycle.
     - serious
     - Strided streams are walked record by record, and the first segment of the
       next record is merged into the current record's last token when it starts
       on that line after the record's last word, so every line of a forward
       stream is requested once, in address order. The lane FIFOs hold 64 words,
       enough for the longest record's burst of eight words in and two out per
       cycle, and ``beat_ready`` counts each beat's real words per lane, so lane
       changes cost no cycle.
     - ``+test=strided`` (dense 13-word records, word order checked).
       ``+test=workload`` (the rate).
   * - 2
     - Dense 6-word records from word 1. A lane FIFO sends record 0's word 5
       with record 1's word 0, both for bank 1, so one waits in staging. Two
       writes to one macro then fall in consecutive cycles, a retry meets the
       second, and the fixed-latency response carries wrong data.
     - serious
     - The pairing rule. A lane FIFO sends a single word only when it is the last
       of its record, so even-length records stay paired and no bank receives two
       words in one cycle.
     - ``+test=kernel`` (this stream with colliding reads). The lane assertions.
   * - 3
     - In the late change, refused writes queue and the fill loses its spacing.
       With 8-word records, words 0 and 4 of a record stand together in bank 0's
       staging FIFO at full credit. A read loses to word 0, and its retry meets
       word 4's claim on the same macro. If the write wins, the response carries
       wrong data.
     - serious
     - A retry always wins its macro and the staging head waits one cycle. The
       next cycle's claim and loss prediction treat that head as still pending.
     - The ECO revision's lane assertions (a retry never meets a write to its
       macro, and the picked claim equals the rule). In the ECO revision,
       ``+test=kernel`` fills halves of 8- and 64-word records against runs of
       4 reads, checks that a loss follows another two cycles later, which is
       where a retry meets the next claim, and checks the data read back.
   * - 4
     - Descriptor A loads a buffer, the lanes swap, a producer rewrites the
       buffer, and descriptor B loads it again. Lines still among the last four
       requested are not read again, so B receives A's old data.
     - serious
     - No line is reused across descriptors. The unit keeps no list of recently
       requested lines at all.
     - ``+test=strided`` (memory changed between two descriptors that read the
       same lines).

Wording of the late change
==========================

The plan said that a refused write "wins on the fourth contended cycle", which
lets reads win three times running. The requirements say that reads win unless
the bank "has refused a write four cycles running". The specification follows
the requirements, and the plan's phrase is read as one cycle short. A write is
refused in at most four cycles running and claims its macro in the fifth.

Finding 13 took a 2-bit counter to allow only three refusals before the win. The
claim for a grant cycle is decided two cycles ahead, so the counter needs to hold
only the refusals up to the cycle before the pick. When the bank picks the
present head in that cycle, the head has been refused once more, which is the
fourth refusal.

The plan also picked between the two heads "by the registered loss bits". A read
that beats a head that does not claim leaves no loss bit, so the loss bits alone
cannot tell whether the head was written. The pick uses the read command that the
request register loads with the loss bits (valid, retry and macro of each bank),
together with the head's own registers.

Review of the late change
=========================

The patched lane was simulated on its own at ``STAGE_DEPTH`` 4 to 31, with a lane
FIFO that sends whenever ``dist_ready`` allows, kernel reads aimed at the heads'
macros and core resets in mid-collision. Each response came four cycles after
acceptance with the right data, no word was lost, no head was refused five cycles
running, and the picked claim matched the rule of the specification. With no
colliding reads the ECO revision filled at two words per lane per cycle, as the
base revision does. The faults below come from the remaining cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - 3-word records at ``STAGE_DEPTH`` 31. The kernel reads odd records in
       every cycle for the first 28 cycles of the fill and then even records
       (shape 0). After about 150 cycles bank 0 repeats a seven-cycle loop. In
       cycle ``X`` its credit count is 29, so head A (macro 0) claims and is
       written. In ``X+1`` the read that lost to A retries and refuses head B
       (macro 0), and ``dist_ready`` is low. In ``X+2`` B claims at 30 and is
       written, and in ``X+3`` the second retry passes head C (macro 1). From
       ``X+4`` to ``X+6`` the count is 28, so head D does not claim and loses to
       three reads. In ``X+7`` a new word lifts the count to 29 and the loop
       starts again. The bank writes three words in seven cycles but receives
       three in six, so the lane accepts 1.71 words per cycle while locked. The
       half takes 424 cycles at the lane port instead of 384 (0.906 beats per
       cycle), and the base revision takes 384. When the kernel switches the
       parity at random about every 64 cycles, halves fill at 0.91 to 0.99
       beats per cycle. The loop also forms at depths 7, 10 and 16, but not at 4
       to 6. The workload's colliding pass uses random reads, which kept the
       banks well below the threshold in the lane simulation, and its AXI
       figure can hide the loss because the lane FIFO and the reorder buffer
       absorb 40 cycles.
     - serious
     - Fixed in ``dist_ready``, with the rule unchanged. The loop's lost cycle
       is one in which a retry holds a claimed head back and the room sum,
       which counted out only a sure write, dropped ``dist_ready``. The head
       is written in the next cycle, so the sum now counts out the claimed
       head's write in both cases (run record Fill rate of the late change
       under colliding reads). The lane fills at 1.9948 to 2.0000 words per
       cycle at depths 4, 5, 16 and 31, with the same kernel stalls as before.
     - ``+test=workload`` on the ECO revision, in ``make eco-bench-depth`` at
       ``STAGE_DEPTH`` 4 and 31 and in ``make eco-review`` at 4, 5, 16 and 31.
       A full half of 3-word records fills while the kernel reads odd records
       for 28 cycles from the first beat and then even records, and the run
       fails when a lane takes fewer than 1.99 words per cycle at its port. It
       failed on the patch before the fix at depth 31 (1.7986 to 1.8113) and
       passes after it. Known limits gives the figures at each depth.
   * - 2
     - 8-word records at ``STAGE_DEPTH`` 31 while the kernel reads even records
       in each cycle. The reads hold each bank near 29 words, which must drain
       after the last word. ``fill_done`` comes 31 cycles after the last word
       leaves the lane FIFO when the kernel stops reading then, and 87 cycles
       after it when the kernel reads on. The base revision takes 6 cycles in
       both cases. The ECO revision takes 6 and 7 at depth 5, and 17 and 41 at
       depth 16. With colliding reads the last swap after the last beat
       therefore comes about 25 cycles later at depth 31 than the 21 cycles
       that Known limits gives for all depths.
     - moderate
     - None in the grant, because the drain is the staging that the rule lets
       reads fill. Known limits must give the ECO revision's last swap with
       colliding reads at each listed depth.
     - ``+test=workload`` on the ECO revision at ``STAGE_DEPTH`` 4, 5, 16 and
       31 (``make eco-review``). The kernel reads even records in every cycle
       until the last beat and then asks for the swap. The last swap came 43
       cycles (2-word records) and 45 cycles (8-word records) after the last
       beat at depth 31, and 28 and 30 at depth 16. At 4 and 5 it came after
       21 and 24 cycles, as in the base revision. With reads until the swap it
       came after 105 cycles at 31 and 59 at 16. Known limits gives the
       figures.
   * - 3
     - The new lane assertion that the credit count stays within
       ``STAGE_DEPTH`` compares the five-bit ``credit_q`` with
       ``5'(STAGE_DEPTH)``. At the design's depth of 31 that value is 31, the
       largest that the register holds, so the check cannot fail. A bank with
       all 32 entries full (input register, 30 slots and head) wraps the count
       to 0, which also reads as an empty bank and lets ``dist_ready`` rise.
     - minor
     - Check the step that would pass the limit instead. No cycle may have
       ``credit_q`` at ``STAGE_DEPTH``, a word for the bank in the placement
       register and no write. The grant does not change.
     - A check that the bench binds into every bank
       (``credit_step_within_depth``) in ``make eco-bench`` and ``make
       eco-bench-depth``, since the sign-off bench may not reach inside the
       design. It passed in every run at ``STAGE_DEPTH`` 4 and 31, where the
       highest credit count in the workload was 2 and 30. A copy whose
       ``dist_ready`` ignores the credit count also passed every run, because
       the claim at two words from full drains the bank first. With the
       claim's credit term removed as well, the check failed at depth 31 two
       cycles before the staging overflowed, while the assertion on
       ``credit_q`` stayed silent.

Review of the fill-rate fix
===========================

Two fixes of finding 1 of the late change's review were reviewed in turn. The
first counted in the claim the word that the lane FIFO may send two cycles before
the grant cycle, and it was not kept. The second, which is kept, counts the
claimed head's write out of ``dist_ready``'s room sum and leaves the claim rule
as it was. Each was run on the patched lane at depths 4 to 31 in the testbench
and in a lane-only bench, and the second also in a proof of the bank alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - First fix, depth 4. A bank holds one word, ``dist_ready`` is high and
       no word is on its way. The count reaches ``STAGE_DEPTH - 2`` and the
       head claims, so a read on its macro loses, where the requirements' rule
       lets it win. At every depth the head claims three words from full while
       ``dist_ready`` is high, and the workload's random-read stalls rise from
       1835 to 3061 at depth 4 and from 1001 to 1835 at 5.
     - serious
     - The fix was not kept, because it changes the rule instead of meeting
       it.
     - ``+test=kernel`` at depth 4 (``make eco-bench-depth``), whose model
       expects that read to win.
   * - 2
     - Second fix. The kernel test's parity-switch pass shows more stalls, 100
       to 107 a lane at depth 31 and 107 to 117 at 16, and 2 of 560 lane-only
       runs at depth 16 show a few more. Keeping ``dist_ready`` high keeps the
       banks at the claim threshold for longer, so more reads meet a claim.
     - minor
     - None within the rule. The workload's stall figure is the same as before
       at every depth from 4 to 31.
     - ``+test=workload`` (``colliding_kernel_stall_cycles``) in ``make
       eco-review``.
   * - 3
     - Second fix. The room sum now counts out a write two cycles ahead, beside
       the word that it already leaves out. If both rested on one write, a
       bank at its limit would overflow.
     - none found
     - The two rest on different writes (Stream load unit specification,
       section Bank collisions in the late change). A proof of the bank alone
       holds at depths 4, 5, 7 and 10, and a copy that counts the write twice
       fails it at depth 4. The proof did not finish at 16 and 31.
     - The staging assertions and the bench's credit check in every run of
       ``make eco-bench-depth`` and ``make eco-review``, and 1,680 lane-only
       runs at depths 4 to 31 with no failure.
