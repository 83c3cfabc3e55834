Late change RTL
===============

The late change (Stream load unit specification, section Bank collisions in the late change) is written as one
patch on the lane's bank, ``eco/01_lane_grant.patch``. The frozen RTL stays as it is, and ``make eco-src`` copies
``rtl/`` and ``tb/`` into ``build/eco/src/`` and applies every patch in ``eco/`` in name order. A hunk that is
rejected or needs fuzz stops the copy::

    eco: applying eco/01_lane_grant.patch
      Hunk #1 FAILED at 32.
      1 out of 4 hunks FAILED
    eco: eco/01_lane_grant.patch does not apply to the frozen RTL

The patch replaces the single look-ahead claim with two candidates, the present head and the entry behind it,
picked by the grant's write decision. It adds the 2-bit refusal counter and takes the claim's credit count in the
grant cycle itself. The lane's other modules, the gather partition and the top are unchanged.

Bench on the patched RTL
------------------------

The base bench ran unchanged on the patched RTL at the design's depth (31) and at ``STAGE_DEPTH`` 4::

    make eco-bench
    make eco-bench-depth ECO_BENCH_DEPTHS="4 31"

All eleven runs pass at both depths, with every response checked at four cycles. The kernel run's collision
passes still see a stall at each colliding write, because a read that meets the same lone write in every cycle
is refused four times and then loses once to the refusal counter.

=====================================  ================  ==============  ==============
Figure (workload run)                  Base, 4 and 31    ECO, depth 31   ECO, depth 4
=====================================  ================  ==============  ==============
``strided_beats_per_cycle``            1.0000            1.0000          1.0000
``colliding_fill_beats_per_cycle``     1.0000            1.0000          1.0000
``colliding_kernel_stall_cycles``      3061 of 8325      224 of 8320     1835 of 8322
Last swap after the last 2-word beat   21 cycles         21 cycles       21 cycles
=====================================  ================  ==============  ==============

Each new assertion was seen to fail on a small change made on top of the patch in a scratch copy, with the bench
at depth 4:

===========================================  ===============================================================
Change                                       Assertions that fired
===========================================  ===============================================================
claim at ``STAGE_DEPTH + 1``                 ``claim_matches_rule``
no claim after four refusals                 ``claim_matches_rule``, ``written_after_four_refusals``
no claim at all (reads always win)           ``claim_matches_rule``, ``written_after_four_refusals``,
                                             ``credit_within_depth``, ``staging_overflow``
a retry does not take a head's macro         ``retry_meets_write``, ``read_meets_write``, and wrong data
sure write that ignores the retry            ``sure_write_taken``
candidates picked the wrong way round        ``claim_matches_rule`` and most others
===========================================  ===============================================================

The third row shows that the staging depth rests on the claim. Without any claim, the word that ``dist_ready``
leaves out overflows the staging FIFO at depth 4. With the claim one word past full (first row), or with up to
four more words of room in ``dist_ready``, no run overflowed, so the bench alone does not show the threshold's
margin. The argument in the specification does.

The bench target judged a run only by its last line, so these runs first passed with thousands of failed
assertions in their logs. It now also fails a run on the simulator's exit code, which a failed assertion sets.
The base RTL passes all eleven runs at depths 31 and 4 with the stricter target.

Synthesis
---------

``make eco-synth`` synthesizes the patched lane as the frozen one is synthesized and compares the counts::

    eco: lane cells 19454 frozen, 19474 patched, +20

=======================  ========  ========
Figure                   Frozen    Patched
=======================  ========  ========
cells                    19,454    19,474
flops                    10,575    10,591
clock gates              136       136
=======================  ========  ========

The sixteen new flops are the refusal counter and the second candidate's claim in each bank. Counted from the
netlists, the cells in the fan-in and fan-out of the claim and refusal registers of the four banks grow from 437 to
616. Independent synthesis restructures much of the bank's logic, so the netlists cannot tell which cells an ECO on
the routed database would add or move. The limit of 300 per lane is judged on that ECO.

Verilator
---------

In Verilator (``make eco-verilate``) the patched lane lints without a warning of its own, and all eleven runs
pass at the design's depth. The bench needs ``--timescale 1ns/1ps`` there, because without it every run stops in
its first step, on the frozen RTL as well::

    %Error-DIDNOTCONVERGE: tb/slu_tb.sv:3: Inactive region did not converge after '--converge-limit' of 100 tries

With no claim at all, the Verilator runs stop at the first failed assertion (``claim_matches_rule``), so the
assertions are checked there too.

Not checked
-----------

The claim now passes a multiplexer selected by the grant's write decision, so its path to the loss flops starts
at the request register and runs to the bank and back. It has not been timed on a layout. No bench test aims at
the refusal counter's boundary or at case 3 of the Design review, Second review, although the workload and kernel
runs reach both. No formal proof covers the rule, and ``STAGE_DEPTH`` values other than 4 and 31 were not run.
