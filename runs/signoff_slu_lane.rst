First whole sign-off of the lane
================================

The lane partition's first whole run of the sign-off command read the finished layout of run ``finish-6`` (commit
``e08ef8a``), with the testbench of commit ``4cce103``. It took 27 minutes on four cores::

    signoff run signoff/slu_lane.toml -j 4

Verdict: ``SIGNOFF FAIL``, 24 checks passed, failed: gatesim, structure, record; open: mutants.

Figures
-------

=========================  ===============  =========================
Figure                     Value            Limit
=========================  ===============  =========================
Setup slack, func SS       +65.4 ps         0
Hold slack, func FF        +3.0 ps          0
Clock skew                 34.7 ps          -
Port skew                  22.4 ps          37 ps
Clock-pin slew at TT       27.7 ps          60 ps
Static IR drop             0.44% (3.1 mV)   1.0%
Power, workload            49.4 mW          -
Router violations          0                0
DRC violations             0                none beyond a stock block's
Line and branch coverage   99.0% and 100%   90%
Mutants caught             20 of 30         26 of 30
=========================  ===============  =========================

The power and IR figures rest on the kit's fakeram view and the 1.5 mW per macro that the limits count, so they are
estimates. DRC ran on 38 of the die's 190 windows.

Failures
--------

``gatesim`` failed every run from the first clock edge::

    %Error: slu_lane_fifo.sv:243: Assertion failed in slu_tb.dut.u_distribution.g_lane[0].u_fifo.send_only_when_ready

The lane is simulated as its netlist and the rest of the unit as RTL, from random and all-ones start states. The
top's lane FIFO asserts that it sends only after a cycle of ``dist_ready``, and the assertion is held off only while
its reset register reads 0. That register starts random, so the assertion is judged in the first cycles, before
the reset has reached it. The assertion has to stay off until the reset has acted.

``structure`` found ``fill_length[6]`` unread. Lengths run from 1 to 64 and the lane keeps the length minus one
in six bits, so the top bit carries nothing. The configuration now lists it under ``[[allow]]`` with that reason.

``record`` failed because ``runs/signoff.csv`` does not exist yet. It is written by a run with ``--record``.

``mutants`` stays open with the twelve survivors in the staging slots, as ``runs/verification.rst`` describes.
