Unknown outputs after reset
===========================

Every level of the stream load unit must drive each control output to a known 0 or 1 once its reset has acted,
whatever state the registers and macros power up in. The check simulates each level in four states, on the RTL
and on the synthesized netlist (``build/LEVEL/synth/synth.v``), from a start in which every register and every
macro word is unknown. No control output of any level is unknown after reset.

You can repeat the runs from the repository root, with the make include ``tools/xprop.mk`` read by the top
``Makefile``::

    make xprop xprop-bad

Each run writes its log to ``build/xprop/LEVEL/VIEW.log``. The figures below come from the RTL at commit
``434974a`` and the netlists ``0e7e9949`` (lane), ``9fcabe11`` (gather) and ``f24637ad`` (top), as
``git hash-object`` gives them.

Stimulus
--------

The testbenches are in ``tests/xprop/``. Each clock starts unknown for 0.1 ns, as at power-up, and then runs low
first, so that every flop sees a clean first edge. ``clk_core`` has a period of 740.7 ps and ``pclk`` one of
10 ns. Every input other than the clocks and resets is held at an idle value: valid and select inputs low, data,
address and scan inputs 0, ``scan_en`` low, and the ready inputs (``m_axi_arready``, ``beat_ready``) high.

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

Cell models
-----------

The netlists use LVT and SLVT cells, for which the kit has no Verilog models. ``scripts/xprop_netlist.py``
therefore writes a model of each cell type in use (97 types) from the function in the kit's TT Liberty files into
``build/xprop/cells.v`` at run time. The RTL runs use the same model of the clock gate cell. The macros use their
models in ``sim/``, whose arrays start unknown. The top runs with the two partitions' own netlists in place of its
boxes.

A model flop takes an edge from or to an unknown clock value as a possible edge and keeps its state only where the
next state equals it. A plain ``posedge`` would load a flop behind a clock gate whose enable is unknown, and so
hide an unreset gated register. The clock gate latch is modelled in the same way.

Results
-------

"Known from" is the first cycle from which the output stays known, in cycles of its own clock.

==========  =======  =======  =======  ====================  ==========  =======
Level       View     Verdict  Outputs  Cycles judged         Known from  Seconds
==========  =======  =======  =======  ====================  ==========  =======
slu_lane    RTL      pass     8        352                   1 to 2      0.1
slu_lane    netlist  pass     8        352                   1 to 2      0.2
slu_gather  RTL      pass     15       352                   1 to 2      0.1
slu_gather  netlist  pass     15       352                   2           0.3
slu         RTL      pass     28       4,095 core, 300 APB   1 to 4      0.8
slu         netlist  pass     28       4,095 core, 300 APB   3 to 4      4.9
==========  =======  =======  =======  ====================  ==========  =======

The output counts include the AR and beat fields (10 in the gather partition, 7 at the top). These were never
valid in the idle runs, so they were not judged at all. The whole ``make xprop`` takes about 8 s, 5 s of which
goes to the cell models.

In the netlists every partition output is known by the second edge (the reset register, then the output
registers), and every core output of the top by the fourth (two synchronizer stages, the partitions' reset
registers, then the output registers). ``apb_pready`` is known from the third ``pclk`` edge and ``apb_pslverr``
from the fourth. The top's core outputs therefore meet the four-cycle mark with no cycle to spare. The RTL shows
some outputs known earlier (``m_axi_rready`` and ``krdN_req_ready`` from cycle 1), because an ``if`` on an
unknown condition takes its ``else`` branch. The netlist is the stricter of the two views.

Register without reset
----------------------

``xprop-bad`` proves that the check sees a lost reset. It copies the lane netlist to ``build/xprop/bad/`` and
duplicates the input logic of ``u_swap.half_q``, the register behind ``krd_half``, with the output of the lane's
reset register tied to its inactive value (7 cells). Every other register keeps its reset. ``half_q`` holds its
value while idle, so it stays unknown, and the run fails as it must::

    xprop: krd_half is driven by register u_swap.half_q, written without its reset to build/xprop/bad/slu_lane.v
    xprop: krd_half is unknown in cycle 4 (3.063 ns), value X
    XPROP FAIL slu_lane netlist: 1 of 8 outputs unknown: krd_half
    xprop-bad: the check failed on krd_half, as it must

================  =================  ===================
``krd_half``      Lane netlist       Copy without reset
================  =================  ===================
Cycles unknown    0 of 352           352 of 352
Known from        cycle 2            never
================  =================  ===================

Limits
------

The check sees only unknown values. A register whose idle next state does not depend on itself becomes known
within a cycle even without a reset. With the reset taken from ``u_axi.cmd_axi_error`` (``cmd_axi_error``),
``u_read.response_valid_q`` (``krd_rsp_valid``) or ``u_axi.out_of_reset`` (``m_axi_rready``), every output
stayed known and the check passed. In the last case ``m_axi_rready`` rises during reset, which only a functional
test can catch. The following were not checked:

- the AR and beat fields, which no idle run makes valid
- one top reset released alone, or released while the other clock is stopped
- the placed and routed netlists
