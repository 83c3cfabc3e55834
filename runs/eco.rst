Late change on the routed lane
==============================

The late change (Stream load unit specification, Bank collisions in the late change) is made on the base
lane's finished database, not by a new layout. The RTL change is the patch set in ``eco/``, which make applies to a copy of
``rtl/`` and ``tb/`` in ``build/eco/src``. You run the whole change with::

    make eco                    # netlist compare, edit, repair, route, fill, views, top GDS, cell budget
    make equivalence-eco        # the changed lane's final netlist against the patched RTL
    make eco-scan-shift         # a pattern through all eight scan chains of the changed lane
    make eco-budget-bad         # the budget check on a budget of 10 cells and on a missing layout

The results go to ``build/eco/slu_lane`` (``synth``, ``diff``, ``finish``, ``abstract``, ``netlist``). The
changed revision's top is the base top's layout, streamed to ``build/eco/slu/finish/slu.gds`` with the changed
lane in each lane's place. The figures below are from the base lane
built from commit ``417eb6f`` and the patch ``eco/01_lane_grant.patch`` whose SHA-256 begins with
``bd4ab5d923b6``.

How the change is made
----------------------

The patched lane is synthesized with the base lane's script and settings. ``flow/eco_diff.py`` then compares
the base layout's netlist with the patched one. Registers, clock gates and macros keep their names in both, so
each of their inputs is compared by random simulation of its cone, and by the SMT solver where the patterns
are nearly constant. A changed endpoint gets a copy of its new cone, which stops at every layout net of the
same function or its inverse. Before copying, the script also tries feeding a few old nets from new signals
where that leaves more of the old logic in use. The copied logic is then mapped once more as one module for
area (``flow/eco_patch.py``), because every cell counts against the budget.

=====================================  =========
Netlist compare                        Count
=====================================  =========
Changed endpoints                      17
New flops                              16
Removed flops                          0
Old nets fed from new signals          5
Gates to copy, as synthesized          266
Gates to copy, mapped for area         243
=====================================  =========

The changed endpoints are ``claim_valid_q`` and ``claim_macro_q`` of every bank, ``ready_q`` of the
distribution input, and ``loss_q`` and ``read_valid_q`` of the kernel request unit. The new flops are
``refusal_q[1:0]``, ``behind_valid_q`` and ``behind_macro_q`` of every bank.

``flow/eco.tcl`` makes the edit on the finished database. It removes the fill, adds the cells, joins the
changed endpoints and sweeps the gates that drive nothing any more. Each new cell goes to the grant room
(Stream load unit specification, Floorplan) nearest the cells that it connects to, and is legalized with every base cell set
``LOCKED``. Each new flop becomes an ``SDFH`` scan flop, is clocked from the leaf net of its own bank's tree
that comes nearest it, and is put into a scan chain behind the nearest flop of its bank. The chain list with
the new flops is written to ``build/eco/slu_lane/finish/chains.txt``. No clock buffer is added.

Repair is held to the changed paths. Every other net and cell is marked do-not-touch and every base cell stays
locked. Slews and hold are repaired with buffers, and setup with sizes, threshold and pin swaps and buffer
removal only, because a setup repair that buffers takes cells without bound. The router's own repair on extracted
wires is tried after routing and taken back when its cells do not fit in the budget. The touched nets lose their
wires and are routed again incrementally, and the rows are filled again.

Results
-------

============================================  ============  ==========  ==========  ==========
Layout                                        Cells added   Setup, SS   Hold, FF    Router or
                                              or moved                              DRC markers
============================================  ============  ==========  ==========  ==========
Base lane, flow's extraction                  0             +25.9 ps    +1.8 ps     0
Change, cones copied as synthesized           305           -172.1 ps   -1.8 ps     0
Change, copied logic mapped for area          284           -221.4 ps   +0.7 ps     0
Change, setup also repaired with buffers      402           -22.7 ps    +0.4 ps     0
Change, mapped for area, sign-off             284           -206.1 ps   +1.0 ps     0
============================================  ============  ==========  ==========  ==========

``make eco`` builds the third row's layout, and the last row is the sign-off command's reading of it. The
fourth row was one run with ``repair_timing -setup`` unrestricted, to measure what the timing of the change
costs. The cell count is the budget check's, which
compares the base and the changed DEF by cell name and place, with fill left out::

    eco_budget: 31928 cells in the base, 32103 in the change (fill left out)
    eco_budget: 284 added, 0 moved, 109 removed, 0 resized in place
    PASS eco_budget: 284 cells added or moved, within the budget of 300

The 284 cells are the 243 gates and 16 flops of the change and 25 cells of the repair, most of them hold
buffers. Three of the eight grant rooms, all on the east side of the channel, took the 259 cells of the
edit (127, 113 and 19). No base cell moved, and the clock tree keeps its cells and places. The sign-off's
``frozen`` check passes with the 16 new flops as its only exceptions, and counts the same 284 cells added,
109 removed and none moved or resized. The equivalence check proves the changed lane's netlist equal to the
patched RTL, and fails, as it must, on the base lane's netlist. All eight scan chains shift a pattern through
the new flops.

The changed top passes its ``frozen`` check on all 27 items against the base top before fill (ports, netlist,
clock tree, logic, placement, pins, pin order, outline and every routing layer), and its ``macros`` check with
the changed lane's abstract, timing views and GDS.

The setup miss lies in the change's logic. The new claim and the entry behind it are computed from
``credit_next`` and ``refusal_next``, which both depend on the grant's ``write`` of the same cycle, and
``next_write`` now passes the claim mux into the distribution input's ready compare. The worst path after the
change, from the flow's report (delay and time in ps)::

    u_request.read_macro_q[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     95.1  363.6
    _20302_/Y (OA331x1_ASAP7_75t_R)                                116.5  557.5
    _27717_/Y (INVx2_ASAP7_75t_R)                                   79.9  637.4
    ecopatch416/Y (OA331x2_ASAP7_75t_SL)                            50.5  763.3
    _28409_/SN (FAx1_ASAP7_75t_R)                                   37.8  921.7
    remap2824/Y (AND3x1_ASAP7_75t_R)                                33.9 1066.7
    ecopatch309/Y (INVx2_ASAP7_75t_SL)                              12.3 1157.4
    u_distribution.ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)            0.7 1158.1
                                                                        -221.4   slack (VIOLATED)

Open
----

* Setup misses by 206 ps at sign-off on 24 endpoints, all of them the claim, the entry behind it and the
  distribution input's ready. Closing it with buffers took 402 cells and still missed by 23 ps, so the RTL
  change must shorten the path from ``write`` to the claim before the layout can meet both the clock and the
  budget.
* The grant rooms lie beside the macros' enable pins, 15 to 40 um from the grant logic that the base layout
  placed. Placing the new cells at their aim in place of the rooms, tried once, gave 75 ps more setup
  (-146.6 ps in the flow's extraction) and was not kept.
* Electrical fails as in the base lane, on the scan-enable tree (147 pins at 0.355 ns against 0.32 ns at SS),
  which the change does not touch.
* The clock pins of the new flops reach 51.0 ps of slew at SS against the tree's target of 50 ps (60 ps at TT
  is the limit).
* Setup meets at TT (+83.6 ps) and FF (+150.9 ps), and DRC on 38 of the 190 windows is clean.
* Only the frozen, slack, electrical, DRC, placement and goal checks were run on the changed lane, and only
  frozen and macros on the changed top. Neither a whole sign-off run nor flat timing with the changed lane was
  made, and the bench was not run on the patched RTL here.
* The script's paths for a removed register, a changed output port and a new clock gate were not exercised,
  since the patch has none of them. A new clock gate or a register that changes its clock stops the script.
