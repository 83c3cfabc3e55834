Coverage and mutants
====================

The top-level testbench (``slu_tb``, eleven runs) was measured for line and branch coverage and for mutant
detection at each of the three levels, and three runs were strengthened to catch the mutants that survived. You can
repeat every figure below from the repository root, one level at a time::

    signoff run signoff/LEVEL.toml -j 4 --only coverage --out build/signoff/LEVEL.coverage
    signoff run signoff/LEVEL.toml -j 4 --only mutants --out build/signoff/LEVEL.mutants
    signoff run signoff/slu.toml -j 4 --only lock,design,bench --out build/signoff/slu.bench2

At the first measurement the lane and gather configurations did not yet name the macro models of the other levels,
which the top-level testbench simulates too, and the bench did not build::

    error run: the bench does not build: %Error-MODMISSING: rtl/common/slu_sram_2p_128x64.sv:21:3: Cannot find
    file containing module: 'fakeregfile_128x64'

The first lane and gather figures therefore come from a copy of each configuration with those ``[[macro]]``
entries added. Both configurations carry them now, and every figure after the change comes from the configurations
as they are in the repository.

Coverage
--------

All three levels were above 90% before any change. The new tests add no coverage of their own. The change comes
from the exclusions described below.

==========  ======================  ======================  ======================  ======================
Level       Lines before            Lines after             Branches before         Branches after
==========  ======================  ======================  ======================  ======================
slu_lane    94.47% (205 of 217)     99.03% (205 of 207)     94.50% (103 of 109)     100% (98 of 98)
slu_gather  99.46% (368 of 370)     100% (368 of 368)       98.78% (162 of 164)     99.39% (162 of 163)
slu         98.47% (901 of 915)     99.78% (901 of 903)     97.93% (379 of 387)     99.73% (374 of 375)
==========  ======================  ======================  ======================  ======================

Two exclusions were added, each to its own level and to the top. An exclusion matches whole lines, so it also
drops the arm of each branch that was reached. The lane's exclusion leaves out 11 points, of which 6 were never
reached.

========================  ================================================  ==================================================
Module                    Lines                                             Why no input reaches them
========================  ================================================  ==================================================
``slu_lane_bank``         buffer push and pop branches (181 to 192), and    In the base revision the staging head is written
                          the claim taken from the staging slots or the     in the cycle after it loads, because every read
                          input register (245)                              that needs its macro then loses to the claim and
                                                                            no retry meets a write (assertions
                                                                            ``claim_matches_head`` and
                                                                            ``retry_meets_write``). No word is pushed behind
                                                                            the head. Only the late change uses this logic.
``slu_gather_addrgen``    ``default`` arm of the state machine (205)        The state register takes only its seven coded
                                                                            values from reset on.
========================  ================================================  ==================================================

Two points stay counted and unreached. The staging slot registers of ``slu_lane_bank`` (lines 154 and 155) load
only on a push, but raising ``scan_en`` opens their clock gates, so an input does reach them. The realigner holds a
beat while ``beat_ready`` is low (``slu_gather_realign``, line 109), and ``beat_ready`` falls only when a lane FIFO
lacks room for another beat. A 64-word record, the worst case, brings a lane FIFO to exactly its limit of 56
pending words, so no run stalls the realigner. This point is not excluded, because the margin is zero and the
gather partition's own port allows a stall.

Mutants
-------

The bars are 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic.

==========  =======  ===========  ===========  ======
Level       Draw     Before       After        Result
==========  =======  ===========  ===========  ======
slu_lane    all      18 of 30     20 of 30     fails
slu_lane    control  18 of 20     18 of 20     passes
slu_gather  all      24 of 30     26 of 30     passes
slu_gather  control  17 of 20     17 of 20     passes
slu         all      27 of 30     28 of 30     passes
slu         control  14 of 20     14 of 20     passes
==========  =======  ===========  ===========  ======

Five survivors change what the ports show, and each is now caught.

==========  ===  ==========================================================  ==========  ==============================================
Level       No.  Change                                                      Caught by   What the run sees
==========  ===  ==========================================================  ==========  ==============================================
slu_lane    3    ``slu_lane_request.sv:68``, bank 3 compares the read's      kernel      A read of macro 0 stalls on a write to macro 1
                 macro with a claim stuck at macro 0                                     of bank 3, which the run reports as a stall
                                                                                         with no collision.
slu_lane    29   ``slu_lane_bank.sv:201``, bank 2 drops ``ready`` in a       workload    ``dist_ready`` dips and the lane falls behind.
                 cycle in which it writes and takes no word                              The last swap comes 230 cycles after the last
                                                                                         beat, against a limit of 64.
slu_gather  1    ``slu_gather_addrgen.sv:64``, the dense walk's start        strided     The stream never finishes, and the swap is not
                 table misses start word 7 at a stride of 7 words                        granted.
slu_gather  24   ``slu_gather_addrgen.sv:64``, the same table misses start   strided     The stream never finishes.
                 word 2 at a stride of 1 word
slu         11   ``slu_distribution.sv:135``, lane 3's room is checked       workload    ``beat_ready`` falls after most beats. The last
                 with a wrong word count                                                 swap comes 256 cycles after the last beat.
==========  ===  ==========================================================  ==========  ==============================================

The tests behind them are these.

* The collision passes of the kernel run now write 32 one-word records a line apart, so that each bank takes a
  write to both of its macros, and a fourth pass reads record 1 in shape 0. The expected stall of each write is
  derived from the placement rules for the kernel half's record length, instead of assuming macro 0.
* The workload run fills a full half of 2-word and of 8-word records with the swap asked for at once, and fails
  when a lane swaps more than 64 cycles after the last R beat. The limit allows 32 cycles to drain a full lane
  FIFO and 32 for the path to ``krdN_swap_ready``, which measures 21 to 24 cycles. With 2-word records each pair
  of words moves one bank on, so a bank often writes in a cycle in which it takes no word.
* The strided run walks dense streams at strides of 1 to 7 words from each of the eight start words, with lengths
  of 1 up to the stride and counts that vary with the start word. Each half is read back in full.

The remaining survivors change no port in any legal run, and no test can catch them.

* The staging slots and the blocked head of ``slu_lane_bank`` (lane 0, 6, 10, 11, 15, 17, 18, 21, 27 and 28 in
  the full draw and 90 and 107 in the control draw, top 5, 92, 100, 106 and 107). The head is never blocked in
  the base revision, so ``write`` equals ``head_valid_q`` and the buffer stays empty. The prover did not settle
  them within its time limit.
* Gather 10 and 33 force entries of the division table that no dense walk looks up. The lane tags at position 6
  see offsets of 6 to 12 and the line step sees 8 to 14, and the true entry, later in the table, overrides the
  forced one.
* Gather 20 makes ``state == SETUP`` true in the walk as well, which reloads ``dense`` from the held command with
  the same value. Gather 8 enables the index buffer in every cycle, which adds reads of the same row that no
  output uses.
* Gather 93 and 94 (control) raise ``cmd_ready`` before the address generator or the reorder buffer is empty. A
  stream still ends only when every lane has reported ``fill_done``, which follows the last beat, so the end comes
  in the same cycle. Gather 103 (control) clears bit 9 of the count, which is 0 for every gather that passes the
  count check.
* Top 0 raises the room limit for four arriving words from 52 to 53 pending words, which no lane FIFO reaches.
  Top 96 leaves the lane read's valid pipeline without reset, and the pipeline empties itself in the first two
  cycles of any legal reset. Top 109 reloads the AR attributes in other cycles from the command register, which
  holds them for the whole stream.

The lane stays below its bar. Ten of its thirty mutants are drawn in logic that only the late change uses, so at
most 20 of 30 can be caught while the base revision is built. No RTL bug was found.

Run times
---------

The bench check passes, with 11 runs (``lock``, ``design`` and ``bench`` all pass). The sign-off measured
``rtl_simulation_s`` at 13.2 s for all runs together in the final check and at 7.3 s in the check before it,
against the limit of 40 s. The first check, before the change, measured 10.6 s. Wall times vary with the load of
the machine, so the simulated times compare the runs better. The wall times below are those of the final check.

==============  ===================  ==================  =============
Run             Simulated, before    Simulated, after    Wall, after
==============  ===================  ==================  =============
workload        6 us                 7 us                1.20 s
strided         13 us                16 us               1.73 s
gather          9 us                 9 us                1.09 s
kernel          5 us                 8 us                1.06 s
swap            5 us                 5 us                0.50 s
apb             6 us                 6 us                0.53 s
axi             6 us                 6 us                0.57 s
reset           11 us                11 us               1.37 s
crossing        25 us                25 us               3.25 s
random, seed 1  9 us                 9 us                0.70 s
random, seed 2  9 us                 9 us                1.19 s
==============  ===================  ==================  =============

The new workload section draws more random numbers, so the colliding fills that follow it use other addresses,
and ``bench_colliding_kernel_stall_cycles`` moves from 3059 to 3068. The other figures are unchanged at 1.

Gather draw after the RTL freeze
--------------------------------

The RTL changes of runs ``finish-9`` and ``finish-10`` (the AR registers behind clock gates) changed the
gather partition's draw, and its first whole sign-off run caught 25 of 30. A tag bit of reorder-buffer slot 102
stuck at 0 survived, because no index line had passed through that slot. The gather run now sends eight
gathers of 256 records after its other gathers. Each makes 272 requests and so moves the slots on by 16, and
the bench fails if any of the 128 slots saw no index line. The partition's whole run on ``finish-13`` then
caught 27 of 30, and 17 of 20 in control logic. The bench's eleven runs took 8.8 s together.

The survivors were traced in the RTL and change nothing at the unit's ports:

* The index buffer's RAM enable stuck at 1 adds reads whose data is either unused or the same row again.
* Two mutants in the dense lane lookup corrupt an entry that a later entry of the same loop always overwrites,
  unless the stride step is 0, which the sequencer rejects.
* ``state == SETUP`` true in the walk state reloads stream constants from command registers that change only
  when a command is accepted, which needs the address generator idle.
* Two control mutants raise ``cmd_ready`` early. The top starts a stream only when no stream is active and
  ends one only when all four lanes are done, so the early ready never reaches the top's ports.
* ``count_less[9]`` stuck at 0 applies only to gathers, whose count is at most 256.

Lane draw after the dist_ready change
-------------------------------------

The ``dist_ready`` change (run record Fill rate at every staging depth) rewrote the bank's ready logic, and the lane's
draw moved with it. On the current RTL the lane's check catches 18 of 30 in the full draw, where it caught 20 of
30 before, and still 18 of 20 in control logic. Two mutants of the new draw were proved equivalent and replaced.
The bench is unchanged.

=====  ==========================================================================================  ==============
No.    Change                                                                                      Needs
=====  ==========================================================================================  ==============
0      ``slu_lane_bank.sv:153``, bit 38 of bank 1's staging slot 5 stuck at 0                      a staged word
6      ``slu_clock_gate.sv:11``, clock pin of bank 3's slot 10 gate stuck at 1                     a staged word
10     ``slu_lane_bank.sv:186``, bank 3's buffer stays empty after a push                          a staged word
11     ``slu_lane_bank.sv:174``, bit 4 of bank 2's read pointer set in every cycle out of reset    a staged word
13     ``slu_lane_bank.sv:200``, bit 2 of bank 0's room sum stuck at 1                             a sum near 30
16     ``slu_lane_bank.sv:189``, bit 0 of bank 0's count set in every cycle without a lone push    a staged word
18     ``slu_lane_bank.sv:148``, bank 0's slot 6 never loads                                       a staged word
19     ``slu_lane_bank.sv:153``, bit 38 of bank 2's staging slot 17 inverted                       a staged word
22     ``slu_lane_bank.sv:119``, bank 2 drops a head that is not written                           a waiting head
28     ``slu_lane_bank.sv:113``, bank 2's head counts as free while it waits                       a waiting head
29     ``slu_lane_bank.sv:219``, bank 0's sure write ignores a retry on the claimed macro          a waiting head
30     ``slu_lane_bank.sv:200``, bit 1 of bank 1's credit plus placement word inverted             a sum near 30
90     ``slu_lane_bank.sv:173``, bit 23 of bank 2's read pointer inverted (control)                a staged word
107    ``slu_lane_bank.sv:189``, bank 2's buffer is not marked empty after its last pop (control)  a staged word
=====  ==========================================================================================  ==============

The room sum is the count that ``ready`` compares with the room of ``STAGE_DEPTH - 1`` words. It adds the credit,
the placement register's word for the bank, the port register's word for the bank, and one word more while
``dist_ready`` is high.

No legal input gives a staged word, a waiting head or a room sum near 30. Two words for the same macro of one bank
are at least four words apart in fill order, because word ``w`` of record ``r`` goes to bank ``(w + r) mod 4`` and
the macro changes with each record (with every fourth record at length 1). The port carries at most two words a
cycle and the fill pipeline never stalls, so such words reach the staging head at least two cycles apart. A read
that loses to a write retries in the next cycle, when the head holds no word for its macro, and so no head waits.
The credit then counts only the input register and the head, and the room sum stays at 5 or less against a room
of 30 at ``STAGE_DEPTH`` 31. Mutants 13 and 30 could change ``ready`` only at depths below 8, and the bench keeps
the design's depth.

Three attempts were made before the item was left open.

* The bank's assertions ``retry_meets_write`` and ``claim_matches_head`` together forbid a waiting head, and they
  held in every run. A monitor bound into each bank, in separate runs of the simulator that are not kept, found
  in all eleven runs no staged word, no waiting head, a credit of at most 2 and ``ready`` never low. It counted
  7,608 retries followed one cycle later by a head for the retried macro, the closest that a legal input comes.
* A core reset is the only legal input that breaks the fill order in mid-stream. A run with 136 core resets
  during fills of 2-, 3-, 5- and 6-word records, with reads in every cycle, gave the same counts of zero.
* The prover takes the lane's ports without constraints. Inputs that break the pairing rule or the last flags
  bring words for one macro to a bank in consecutive cycles, so heads wait and slots fill. The prover found a
  distinguishing trace for 0, 6, 18 and 90, and stopped at its frame or conflict limit for the other ten. With
  ``patience = 10`` in ``signoff/slu_lane.toml`` the check gave the same 18 of 30 and the same outcome for every
  proof. The proofs ran with the same limits as before and end on frames and conflicts, not on time, so the
  setting was not kept.

==========  =======  ==========================  ==========================
Level       Draw     Before the change           On the current RTL
==========  =======  ==========================  ==========================
slu_lane    all      20 of 30                    18 of 30
slu_lane    control  18 of 20                    18 of 20
slu_gather  all      26 of 30                    26 of 30
slu_gather  control  17 of 20                    17 of 20
slu         all      28 of 30                    28 of 30
slu         control  14 of 20                    14 of 20
==========  =======  ==========================  ==========================

The gather partition's whole run on ``finish-13`` caught 27 of 30. The mutant check alone gives 26 of 30 both on
the current RTL and on the commit before the change, with mutant 8 (the index buffer's RAM enable stuck at 1) left
as a survivor, so the change did not lower it. The top's survivors are again in the lanes' staging logic (one
of the full draw and five in control logic), the lane FIFO's room limit and the reset of the lane read's valid
pipeline.

The bench check passes at all three levels on the current RTL.

Mutants of the late change's top
--------------------------------

The late change's top caught 25 of 30 mutants in the full draw of its whole run, one short of the bar, and 19 of 20
in control logic. Four of the six survivors sit in the claim logic of the changed banks. The lane's own check,
which draws other mutants in ``u_lane0``, catches 29 of 30 with the same bench. The kernel run filled all four
lanes alike, but it judged the stalls of its full-rate passes only by their number and by the cycle of the first.
A claim taken from the wrong staging entry, or a sure write counted in the wrong cycle, moves a stall by a cycle
or two, which those checks allow.

The kernel run now compares the lanes with each other. The four lanes are one partition, and in a dense fill at
one beat per cycle each lane receives its records in the same beat pattern as lane 0, a few cycles later. Each
lane's kernel agent starts its read runs at the beat of the lane's first record, so that every lane meets the
same reads at the same point of its records. Each lane's stall cycles, counted from that beat, must then equal
lane 0's. The check fails on a lane that stalls in another cycle, and on a fill whose lanes did not start the
expected number of cycles apart. The full-rate passes gained two fills, and a third pass was added.

* 32-word records against reads in runs of four, in which a bank's sure write decides ``dist_ready``.
* 4-word records read in shape 1. The words staged in a bank then change macro from one to the next, so the
  present head and the entry behind it claim different macros.
* 3-word records against reads of record 1 in every cycle, switched to record 0 sixty cycles into the fill. This
  is the loop of 3-word records that the design review describes in its review of the late change. Bank 0 of
  each lane claims at two words from full, and a retry meets the next head's claim while the room sum is at its
  limit. Only lanes 0 and 3 receive 3-word records in the same beat pattern, so only these two are compared.

The tests are in ``eco/22-mutants.patch``, which applies after the other testbench patches, and the base bench is
unchanged. The check was run alone on each level::

    signoff run signoff/eco/eco_slu.toml --only mutants -j 4 --out build/signoff/eco_slu.mutants
    signoff run signoff/eco/eco_slu_lane.toml --only mutants -j 4 --out build/signoff/eco_lane.mutants

The top's draw is the same as in the whole run, and every mutant that was caught before is still caught::

    FAIL  mutants      2 of 3 items passed, 712 s
            fail pending/*: nothing fails under the pending row eco_slu:mutants: remove the row

The row has been removed from ``signoff/pending``.

====  ======================================================================  ==========  ==========
No.   Change                                                                  Before      After
====  ======================================================================  ==========  ==========
0     ``slu_lane_fifo.sv:226``, lane 1's room limit for four arriving words   survived    survived
      is 53 pending words instead of 52
1     ``slu_lane_bank.sv:249``, lane 1 bank 1 takes the entry behind the      survived    kernel
      head from the wrong position
25    ``slu_lane_bank.sv:303``, lane 0 bank 1 never counts the claimed        survived    kernel
      head's write as sure
28    ``slu_lane_bank.sv:176``, lane 2 bank 1 reads macro 1 for the second    survived    survived
      staging slot
32    ``slu_lane_bank.sv:303``, lane 3 bank 0 compares a retry with the       survived    kernel
      other macro of the claim
97    ``slu_lane_read.sv:72``, lane 0's read valid pipeline has no reset      survived    survived
      (control)
====  ======================================================================  ==========  ==========

=============  =======  ===========  ===========
Level          Draw     Whole run    After
=============  =======  ===========  ===========
ECO top        all      25 of 30     28 of 30
ECO top        control  19 of 20     19 of 20
ECO lane       all      29 of 30     29 of 30
ECO lane       control  20 of 20     20 of 20
=============  =======  ===========  ===========

The lane's check keeps the survivor of its whole run, mutant 21, in which bank 1 inverts the part of a
candidate's valid bit that covers the staging entries and the input register.

Three survivors remain.

* Mutant 0 admits a 4-word beat for lane 1 at 53 pending words. The lane FIFO overruns only if an 8-word beat
  follows and lane 1 sends nothing for four cycles running. Its ``dist_ready`` does not stay low that long,
  because a head within two words of full claims and is written in at least one of any two cycles.
  A monitor bound into the top, in separate runs of the simulator that are not kept, found a lane's
  ``dist_ready`` low with words in its FIFO in 36 cycles of all eleven runs, each time for one cycle alone and
  all in the kernel run.
* Mutant 28 changes the macro of a claim only when the entry in the second staging slot claims, which needs a
  credit count of at least ``STAGE_DEPTH - 1`` with the head written in two cycles running, and holds macro 0.
  Of all the fills tried, only the 3-word loop gives that. With the fill started at word 3 of a line, lane 2 bank 1
  claimed so 41 times, and the mutated top stalled in the same cycles as the unmutated one. Lane 2 never receives
  3-word records in the same beat pattern as another lane of the same fill, so the kernel run cannot compare it.
* Mutant 97 takes the reset off ``valid_q``. A legal reset holds the lane's reset for at least four cycles, and
  the read request register clears in the first of them, so the two-stage pipeline is empty before the reset
  ends. Only a reset that the lane sees for a single cycle, far below the 40 ns minimum, would let a stale
  response through.

The bench check passes on both levels (``--only lock,design,bench``), and ``make eco-bench eco-bench-depth``
passes at the design's depth and at depths 4 and 31. The kernel run now simulates 18 us instead of 16 us. The
eleven runs took 8.0 s together at the top (``rtl_simulation_s``, 8.1 s at the lane) against the limit of 40 s,
and 17.2 s on the mutated top. ``bench_colliding_kernel_stall_cycles`` stays at 215, since the workload run is
unchanged. Each new comparison was seen to fail once: on mutants 1, 25 and 32, and on a copy of the bench whose
memory held back R beats, where lanes 0 and 3 of the 32-word fill started 14 cycles apart instead of 12.

Lane-port checks
----------------

A fault of the lane's ``input_empty`` that leaves out the placement register's word 0 (``place_valid_q[1]``
twice, ``rtl/lane/slu_lane_distribution.sv`` line 167) passed every test of ``make ci``. After a lone word 0 on
``dist_*``, with the banks empty, the lane then reports ``fill_idle``, and ``fill_done`` when the word is the
stream's last, 3 cycles after the word instead of 6. ``tb/slu_tb_lane_ports.sv`` is the missing test. It binds a
checker into every ``slu_lane`` that fails the run when ``fill_done`` or ``fill_idle`` is high within 5 cycles of
a word on ``dist_*``. The bound comes from the specification, sections Lane ports and Lane fill and word
placement: a word on the port in cycle ``p`` is in the port register, the placement register, its bank's input
register and the staging head in cycles ``p+1`` to ``p+4``, so the fill pipeline is not empty in any of them, and
both outputs are registered.

The sign-off bench may not reach inside the unit, so the checker is not one of its files. The project's own bench
runs compile it after the bench (``make bench-depth``, ``make eco-bench``, ``make eco-bench-depth``, ``make
eco-review`` and ``make overlap-rate``), on the RTL only, and fail a run whose log does not show the checker bound
in all four lanes. CI runs it at ``STAGE_DEPTH`` 4 on the base revision and at 4 and 31 on the late change.

These runs were made at commit ``f1d57dc``:

* On the RTL the bound holds with no cycle to spare. All eleven runs pass at depths 4 and 31, and a copy of the
  checker that asks for 7 cycles failed every one of the eleven runs at depth 4, on ``fill_done`` and on
  ``fill_idle`` 6 cycles after a word.
* With the fault, 9 of the 11 runs fail at depth 4 and at depth 31 (all but ``test=apb`` and ``test=swap``), and
  every message is the checker's. The strided run at depth 4 fails first at core cycle 207, and the gather run
  shows ``fill_done`` 3 cycles after a word.
* ``make bench-lane-ports-bad``, in CI, makes the faulty lane in a copy and needs the strided run at depth 4 to
  fail with the checker's message, and a bench without the checker to fail because it is bound in 0 of 4 lanes.

At the unit's ports the fault only moves events earlier. In the strided run at depth 4 the first swap came at core
cycle 443 instead of 446 and the descriptors after it were taken 2 to 3 cycles early, while every kernel response
still matched the model. The specification fixes the timing of ``fill_done`` and ``fill_idle`` at the lane's
ports, and gives no exact cycle count from the AXI port to a stream's end or to a swap, so no output of the unit
shows the fault as a miss. Without the checker the bench passes all eleven runs with the fault at depths 4 and 31
in the own bench runs. The sign-off bench, which sees only the unit's outputs, was not run on it.

Gate-level runs
---------------

The new tests ran at gate level in the whole runs of ``make signoff`` at commit ``6365277``. The lane
comparison of the late change's kernel run (``eco/22-mutants.patch``) landed in commit ``3bc00c2``, an ancestor
of ``6365277``, and the base bench last changed in ``43a1cab``. In each of the five whole runs the gate-level check (``gatesim``) simulated the
eleven bench runs on the synthesized and on the final netlist, each from four initial states, and passed
22 of 22 items. The late change's two runs simulated the bench of ``build/eco/src``, which carries every
patch in ``eco/``.

Open items
----------

* The lane-port checks run only in the project's own bench runs on the RTL. The sign-off bench, its mutant draws
  and its gate-level runs do not use them, so a fault that moves only ``fill_done`` or ``fill_idle`` earlier, like
  the one of ``input_empty`` above, survives those.
* The lane's mutant check fails at 18 of 30 in the full draw, because no legal input reaches its survivors.
* In the late change's bench, a copy whose ``dist_ready`` ignores the credit count passes every run at
  ``STAGE_DEPTH`` 4 and 31, because the claim at two words from full drains the bank before the count matters.
  It was found with the bad-input copies of the credit check, and no test reaches it yet.
