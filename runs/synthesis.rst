First synthesis
===============

The first synthesis of every level ran at the real clock (740.7 ps), at the slow corner, with the LVT and SLVT
libraries and the functional mode of each level's constraints. The top was synthesized with the four lanes and the
gather partition as boxes. You can repeat every figure below from the repository root::

    make synth
    make synth-slu_lane-depth-4 synth-slu_lane-depth-16 synth-slu_lane-depth-31

Each run takes under ten seconds. The reports are in ``build/LEVEL/synth/``, and ``tools/README.rst`` lists them
together with the equivalence targets.

Cell counts
-----------

The lane is at its default staging depth of 28 words. Cells are standard cells, including the RTL's clock gates,
and the macros are counted apart. The slack is the synthesis estimate of the layout, after a margin of 5% on paths
between registers on top of the constraints' own derate.

==========  ======  ======  ===========  =====  ==============  ===============  =========
Level       Cells   Flops   Clock gates  SLVT   Cell area um2   Macro area um2   Slack ps
==========  ======  ======  ===========  =====  ==============  ===============  =========
slu_lane    17,897  9,675   124          0.2%   3,770           5,504            +1
slu_gather  18,058  7,425   132          2.8%   3,277           2,546            +3
slu         44,290  19,527  264          0.2%   8,802           0                +4
==========  ======  ======  ===========  =====  ==============  ===============  =========

All three levels are far from the 28% limit on SLVT cells, because an SLVT cell is taken only where a path needs
it. The areas and slacks rest on the typical-only SRAM models, so they are estimates.

Staging depth
-------------

The lane was synthesized at three more depths to find how ``STAGE_DEPTH`` moves the size.

=======  ===========  ==========  ================================
Depth    Lane cells   Lane flops  Total (4 lanes, gather and top)
=======  ===========  ==========  ================================
4        7,053        2,475       90,560
16       12,470       6,075       112,228
28       17,897       9,675       133,936
31       19,409       10,575      139,984
=======  ===========  ==========  ================================

Each word of depth adds 458 cells to a lane (300 of them flops), or 1,830 cells to the unit. The planned total of
265,000 cells would need a depth of about 99, so the legal depth nearest to it is 31, which gives 139,984 cells.
The lanes (19,409 against 45,000) and the gather partition (18,058 against 55,000) are far smaller than planned,
and the top is larger (44,290 against 30,000). Depth 31 also meets the clock by the estimate (+3 ps) and shortens
kernel stalls on collisions, so 31 is the choice. The RTL default stays at 28 until the lane's RTL is final.

Worst paths
-----------

The estimate of the layout counts wires, port buffers and the buffers that placement will add on nets of high
fan-out. These are its latest paths of each level.

==========  ===========================================  ==================================================  ========
Level       Start                                        End                                                 Slack ps
==========  ===========================================  ==================================================  ========
slu_lane    ``u_request.loss_q[1]``                      ``krd_req_ready`` (340 ps budget)                   +0.9
slu_lane    ``u_bank0.buffer_empty_q``                   ``u_bank0.read_slot_q[0]``                          +2.5
slu_lane    ``krd_req_shape``                            ``u_request.read_valid_q[0]``                       +11.8
slu_gather  ``u_axi.u_rob.output_tag[27]``               ``u_realign.beat_data[1]``                          +3.3
slu_gather  ``m_axi_arready``                            ``u_axi.skid_id[2]``                                +3.8
slu_gather  ``command_stride[7]``                        ``u_addrgen.next_start[23]``                        +5.0
slu         ``u_distribution.g_lane[0].u_fifo.tail[0]``  ``u_distribution.g_lane[0].u_fifo.tail[5]``         +4.4
slu         ``u_gather/beat_lane[1]``                    ``u_distribution.room_seen``                        +5.5
slu         ``u_distribution.g_lane[1].u_fifo.tail[2]``  ``u_distribution.g_lane[1].u_fifo.row_enable[34]``  +6.4
==========  ===========================================  ==================================================  ========

A plain timing of each netlist at SS with the same constraints (ideal clocks, no wires and no added buffers) shows
what the gather partition leaves to placement::

    -121.5 ps  u_axi.u_rob.head[3] -> u_axi.u_rob.g_macro[0].u_ram.u_macro/ren_in
     -88.2 ps  u_axi.beat_id[1] -> u_axi.u_rob.slot_valid[16]

The reorder buffer's read enable is decided from the head slot's valid bit, a 128-way choice, and then drives the
enables of all eight two-port macros and 87 other loads. The slot write decodes ``beat_id`` into 128 valid bits in
the same way. Both nets need a buffer tree across the macro row, so the read decision should move one cycle earlier.
The lane (+141 ps) and the top (+152 ps) have no negative path in that timing.

Port budgets and the clock tree
-------------------------------

The first run of the gather partition missed the clock by 34 ps on ``u_axi.out_of_reset`` to ``m_axi_arvalid``.
Synthesis counted the output delay from the clock's source and took its own estimate of the tree (135 ps) away
from the path, while the constraints give port delays from the mean clock arrival at the registers. A zero network
latency on every clock in the synthesis script made both count from the registers.

======================================  ==========================  ==========================
Path                                    Tree taken away             From the registers' clock
======================================  ==========================  ==========================
``out_of_reset`` to ``m_axi_arvalid``   -33.6 ps                    +139.4 ps
Whole gather partition                  missed by 34 ps             met, +20 ps
======================================  ==========================  ==========================

Equivalence
-----------

Each netlist was proved equal to its RTL with ``scan_en`` held at 0 and the scan outputs taken off both sides.

==========  =========  ======
Level       Result     Time
==========  =========  ======
slu_lane    equal      5 s
slu_gather  equal      11 s
slu         equal      11 s
==========  =========  ======

Every level's RTL holds values that the language leaves open (case defaults, and at the top a read past an array
end), so the proof lets such a value take whatever serves.

Not checked
-----------

Hold is not timed at synthesis. The shift mode was not synthesized, since its clock is 13 times slower. The
constraints of all three levels passed the early sign-off checks (sdc, constrained, exceptions) on these netlists,
once each level's configuration names the port budgets of the partitions and the top's scan pins in functional
mode.
