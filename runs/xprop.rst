Unknown outputs after reset
===========================

Every level of the stream load unit must drive each control output to a known 0 or 1 once its reset has acted,
whatever state the registers and macros power up in. The check simulates each level in four states from a start
in which every register and every macro word is unknown, in three views: the RTL, the synthesized netlist
(``build/LEVEL/synth/synth.v``) and the final netlist written from the routed DEF
(``build/LEVEL/netlist/final.v``). The late change is checked in the same way on its patched RTL and on its
routed lane, where the registers that it adds are judged beside the outputs. No control output and no new
register of either revision is unknown after reset.

You can repeat the runs from the repository root, with the make include ``tools/xprop.mk`` read by the top
``Makefile``::

    make xprop xprop-bad xprop-final-bad
    make eco xprop-eco xprop-eco-bad

``make xprop`` writes the final netlists from the finished layouts if they are missing, so it needs the flow to
have reached the ``finish`` stage. ``make xprop-eco`` needs the changed lane's layout, which ``make eco`` builds.
Each run writes its log to ``build/xprop/LEVEL/VIEW.log``, or ``build/xprop/eco/LEVEL/VIEW.log`` for the late
change. The figures below come from the RTL at commit ``9725548`` and the netlists listed here, as
``git hash-object`` gives them.

===========  ================  ================  ================
Level        Synthesized       Final             Final, late change
===========  ================  ================  ================
slu_lane     ``a6a9ad24``      ``00f2bd73``      ``e7c60b65``
slu_gather   ``3d382bec``      ``4bcd2350``      as the base
slu          ``f24637ad``      ``ba56b813``      as the base
===========  ================  ================  ================

Stimulus
--------

The testbenches are in ``tests/xprop/``. Each clock starts unknown for 0.1 ns, as at power-up, and then runs low
first, so that every flop sees a clean first edge. ``clk_core`` has a period of 740.7 ps and ``pclk`` one of
10 ns. Every input other than the clocks and resets is held at an idle value: valid and select inputs low, data,
address and scan inputs 0, ``scan_en`` low, and the ready inputs (``m_axi_arready``, ``beat_ready``) high. The
design has no test mode input.

==========  ============================================================  ==================================
Level       Reset                                                         Idle after release
==========  ============================================================  ==================================
slu_lane    ``rst_core_n`` low for 55 edges of ``clk_core`` (40.7 ns),     300 ``clk_core`` cycles
            released between edges
slu_gather  as the lane                                                   300 ``clk_core`` cycles
slu         ``rst_core_n`` and ``presetn`` low together for 40 ns          300 ``pclk`` cycles (about 4,050
            (54 edges of ``clk_core``, 4 of ``pclk``), released at once    ``clk_core`` cycles)
==========  ============================================================  ==================================

Each output is sampled in the middle of every cycle of its own clock and judged from the fourth rising edge after
the reset fell, which is the shortest reset in cycles. An address or beat field is judged only in cycles where
its valid is high. Wide data buses (``krd_rsp_data``, ``beat_data``, ``apb_prdata``) and ``scan_out`` are not
judged.

==========  ==========================================================================================
Level       Outputs judged
==========  ==========================================================================================
slu_lane    ``dist_ready``, ``fill_done``, ``fill_idle``, ``fill_swap_request``, ``krd_req_ready``,
            ``krd_rsp_valid``, ``krd_swap_ready``, ``krd_half``
slu_gather  ``cmd_ready``, ``cmd_axi_error``, ``m_axi_arvalid``, ``m_axi_rready``, ``beat_valid``; with
            ``m_axi_arvalid``: ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``,
            ``m_axi_arburst``, ``m_axi_arcache``, ``m_axi_arprot``; with ``beat_valid``:
            ``beat_word_valid``, ``beat_lane``, ``beat_last``
slu         ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready``, the AR fields as in the gather partition,
            ``krdN_req_ready``, ``krdN_rsp_valid``, ``krdN_swap_ready``, ``krdN_half`` (N = 0 to 3),
            ``apb_pready``, ``apb_pslverr``
==========  ==========================================================================================

Netlists and cell models
------------------------

The top runs with the partitions' own netlists in place of its boxes, the synthesized top with the synthesized
partitions and the final top with the final partitions. The final netlists hold everything that the router added:
the scan flops, the clock tree and its buffers, hold and repair buffers, and tie cells. The lane's holds 30,139
cells, of which 10,575 are scan flops (``SDFHx1`` to ``SDFHx3``), 7,796 hold buffers and 646 clock tree cells.
Taps, fill and decaps are left out when the netlist is written.

The netlists use LVT, RVT and SLVT cells, for which the kit has no Verilog models. ``scripts/xprop_netlist.py``
therefore writes a model of each cell type in use from the function in the kit's TT Liberty files, at run time.
There are three sets, so that the RTL and synthesized runs need no layout:

=========================  ==========================================  ===========
File                       Cell types of                               Models
=========================  ==========================================  ===========
``build/xprop/cells.v``    the synthesized netlists and the RTL        95
``build/xprop/final/``     the final netlists and the RTL              221
``build/xprop/eco/``       the final netlists of the late change       221
=========================  ==========================================  ===========

``scripts/xprop_final.py`` lists the cell types for the final sets. A cell whose every pin is a supply pin in the
kit's LEF (tap, fill, decap) gets an empty model in ``physical.v`` beside the set, so a netlist written with
those cells still runs. A cell type with neither a Liberty function nor such a LEF fails the run. The macros use
their models in ``sim/``, whose arrays start unknown.

A model flop takes an edge from or to an unknown clock value as a possible edge and keeps its state only where the
next state equals it. A plain ``posedge`` would load a flop behind a clock gate whose enable is unknown, and so
hide an unreset gated register. The clock gate latch is modelled in the same way. With ``scan_en`` low the scan
flop's next state is its D input, whatever its scan input holds. The netlists run without timing
(``-nospecify``), so every cell has zero delay.

A run passes only if the simulator exits with 0 within ``XPROP_TIMEOUT`` (600 s), the testbench prints its pass
line, and every line of the log comes from the testbench. A missing netlist stops make, and a crash, a time-out
or any other line in the log fails the run.

Results
-------

"Known from" is the first cycle from which the output stays known, in cycles of its own clock.

==========  ===========  =======  =======  ====================  ==========  =======
Level       View         Verdict  Outputs  Cycles judged         Known from  Seconds
==========  ===========  =======  =======  ====================  ==========  =======
slu_lane    RTL          pass     8        352                   1 to 2      0.1
slu_lane    synthesized  pass     8        352                   1 to 2      0.2
slu_lane    final        pass     8        352                   1 to 2      0.3
slu_gather  RTL          pass     15       352                   1 to 2      0.2
slu_gather  synthesized  pass     15       352                   2           0.2
slu_gather  final        pass     15       352                   2           0.3
slu         RTL          pass     28       4,095 core, 300 APB   1 to 4      0.6
slu         synthesized  pass     28       4,095 core, 300 APB   3 to 4      3.5
slu         final        pass     28       4,095 core, 300 APB   3 to 4      6.1
==========  ===========  =======  =======  ====================  ==========  =======

The synthesized view is named ``netlist`` in the make targets (``make xprop-slu_lane-netlist``), and the final
one ``final``.

The output counts include the AR and beat fields (10 in the gather partition, 7 at the top). These were never
valid in the idle runs, so they were not judged at all.

The final netlists give the same figures as the synthesized ones. Every partition output is known by the second
edge (the reset register, then the output registers), and every core output of the top by the fourth (two
synchronizer stages, the partitions' reset registers, then the output registers). ``apb_pready`` is known from
the third ``pclk`` edge and ``apb_pslverr`` from the fourth. The top's core outputs therefore meet the four-cycle
mark with no cycle to spare. The clock tree, the hold buffers and the scan flops add no cycle. The RTL shows some
outputs known earlier (``m_axi_rready`` and ``krdN_req_ready`` from cycle 1), because an ``if`` on an unknown
condition takes its ``else`` branch. The netlists are the stricter views.

Late change
-----------

``make xprop-eco`` runs the changed lane alone and the base top with the changed lane in each lane's place, on
the patched RTL (``build/eco/src/``) and on the final netlists. The gather partition is not changed, so the top
keeps its base netlist. ``scripts/xprop_final.py`` finds the registers that the change adds by comparing the flops
of the changed lane's final netlist with the base lane's, and the testbench samples each of them in every cycle.
A register is judged from the edge on which its reset first acts: the second at the lane (its reset register,
then the register) and the fourth at the top. An idle register without a reset still becomes known one edge later,
once its inputs have left reset, and so it fails.

``behind_macro_q`` takes the staging entry's macro bit, which is unknown data while ``behind_valid_q`` is low. It
is therefore judged during reset, and after it only in cycles where ``behind_valid_q`` is high, as an AR field is
with its valid. The same rule applies to any new register that sits beside a ``_valid_q`` register of the same stem.

======================  ======  ====================================  ==========  ==========
Register (each bank)    Bits    Judged                                Lane        Top
======================  ======  ====================================  ==========  ==========
``refusal_q``           2       every cycle                           from 2      from 4
``behind_valid_q``      1       every cycle                           from 2      from 4
``behind_macro_q``      1       during reset, then with its valid     from 2      from 4
======================  ======  ====================================  ==========  ==========

There are 16 new flops in a lane (four banks) and 64 at the top.

========  =======  =======  ==================  ===========  ==========  =======
Level     View     Verdict  Outputs, registers  Core cycles  Known from  Seconds
========  =======  =======  ==================  ===========  ==========  =======
slu_lane  RTL      pass     8, 16               352, 354     1 to 2      0.2
slu_lane  final    pass     8, 16               352, 354     1 to 2      0.3
slu       RTL      pass     28, 64              4,095        1 to 4      0.6
slu       final    pass     28, 64              4,095        3 to 4      6.2
========  =======  =======  ==================  ===========  ==========  =======

"Core cycles" gives the cycles judged of the outputs and of the registers judged in every cycle. At the lane the
registers are judged from the second edge, two cycles before the outputs. ``behind_macro_q`` is judged in 53
cycles at the lane and 50 at the top, the cycles of reset from its mark, since ``behind_valid_q`` stays low while
the lane is idle.

Register without reset
----------------------

Each bad-input target copies a final or synthesized netlist to a ``bad/`` folder and duplicates the input logic
of one register, with the output of the lane's reset register (``reset_n``) tied to its inactive value. The
duplicated logic includes the reset buffers on the way. Every other register keeps its reset, and the run must
fail naming the register or the output that it drives.

=====================  ====================  ========================  ============  ==========
Target                 Netlist               Register                  Cells copied  Known from
=====================  ====================  ========================  ============  ==========
``xprop-bad``          lane, synthesized     ``u_swap.half_q``         5             never
``xprop-final-bad``    lane, final           ``u_swap.half_q``         7             never
``xprop-eco-bad``      changed lane, final   ``u_bank0.refusal_q[0]``  9             cycle 3
=====================  ====================  ========================  ============  ==========

``half_q`` holds its value while idle, so it stays unknown and ``krd_half`` with it::

    xprop: krd_half is driven by register u_swap.half_q, written without its reset from reset_n to build/xprop/final/bad/slu_lane.v (7 cells of input logic copied)
    xprop: krd_half is unknown in cycle 4 (3.063 ns), value X
    XPROP FAIL slu_lane final: 1 of 8 outputs unknown: krd_half
    xprop-final-bad: the check failed on krd_half, as it must

``refusal_q[0]`` clears itself in the first cycle with no refusal, so without its reset it is unknown in cycle 2
only. The register mark catches it there::

    xprop: register u_bank0.refusal_q[0], written without its reset from reset_n to build/xprop/eco/bad/slu_lane.v (9 cells of input logic copied)
    xprop: u_bank0.refusal_q[0] is unknown in cycle 2 (1.581 ns), value X
    XPROP FAIL slu_lane eco-final: 1 of 8 outputs and 16 registers unknown: u_bank0.refusal_q[0]
    xprop-eco-bad: the check failed on u_bank0.refusal_q[0], as it must

``xprop-bad`` stays on the synthesized netlist because the sign-off's planted fault ``xprop_unreset_half`` copies
its output over the synthesized lane.

The check was also seen to fail on a time-out (``XPROP_TIMEOUT=2`` on the top), on a log line that the testbench
did not print, on a truncated netlist (a syntax error) and on a missing netlist. A lane netlist written with its
taps, fill and decaps (159,106 more instances of 7 types) passed as the one without them does.

Run times
---------

The times are wall-clock times of ``make -j2``, from an empty ``build/xprop/``, with the netlists in place. Each
simulation runs on one thread and builds on two. Writing the cell models takes about 4 s a set.

=====================================  =================  =================
Command                                Before             After
=====================================  =================  =================
``make xprop xprop-bad``               12.5 s (7 runs)    21.7 s (10 runs)
``make xprop-final-bad``               -                  3.4 s (1 run)
``make xprop-eco xprop-eco-bad``       -                  16.9 s (5 runs)
=====================================  =================  =================

Where make has to write the final netlists first, that takes about 3 s for the lane and 15 s for the top and the
gather partition together. The final top run is the longest at about 6 s.

Limits
------

The check sees only unknown values. A register whose idle next state does not depend on itself becomes known
within a cycle even without a reset. With the reset taken from ``u_axi.cmd_axi_error`` (``cmd_axi_error``),
``u_read.response_valid_q`` (``krd_rsp_valid``) or ``u_axi.out_of_reset`` (``m_axi_rready``), every output
stayed known and the check passed. In the last case ``m_axi_rready`` rises during reset, which only a functional
test can catch. The registers of the late change are held to the tighter mark above, but the other registers are
seen only through the outputs. The following were not checked:

- the AR and beat fields, which no idle run makes valid
- one top reset released alone, or released while the other clock is stopped
- the timing of the reset in the final netlists, which run with zero delay (recovery and removal are left to
  static timing)
- the synthesized netlist of the late change
- the scan shift, which is held off here and checked by the scan shift simulation
