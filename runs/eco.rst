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

Timing of the change
--------------------

The patch was rewritten for timing with the same claims and the same cycle behaviour at the ports. The write
decision and the expected write now pick results that are computed ahead of them:

* The ready compare is made for none, one and two sure writes (``room_fits``), and ``write`` and
  ``write_expected`` select the result last, so the adder no longer lies behind the late select.
* ``next_write`` is judged for both claims (``write_expected``) and picked by ``write``.
* The first three entries of two cycles ahead are found at fixed positions, and ``write`` picks the claim and
  the entry behind it at the registers.

The rewritten bank was proved equal to the first patch, register for register, by an inductive equivalence
check at ``STAGE_DEPTH`` 31 and 4, and the check fails on a changed room. ``make eco-bench-depth`` passes all
eleven runs at both depths with the figures of the first patch (224 and 1835 stall cycles).

Computing the claim's credit anew for both outcomes took 353 copied gates, so the claim keeps the base lane's
``credit_next``. The cells of the edit that aim more than 10 um from every grant room are now placed at their
aim (``ECO_ROOM_REACH`` in ``flow/eco.tcl``). Otherwise the select crosses the 15 to 40 um between the grant
logic and the rooms twice.

==================================  ==========  ==========  ==========  ==========
Worst setup at SS (ps)              First run   Rewrite,    Rewrite,    Rewrite, at aim,
                                                rooms       at aim      cones as synthesized
==================================  ==========  ==========  ==========  ==========
``u_distribution.ready_q``          -221.4      -153.1      -120.4      -85.2
``u_bankN.claim_valid_q``           -160.3      -142.4      -110.5      -88.8
``u_bankN.behind_valid_q``          -124.4      -82.9       -56.6       -74.6
``u_bankN.credit_q[4]``             -47.3       -184.7      -129.5      -85.1
``u_request.loss_q``                -43.8       -94.3       -113.6      -93.4
Cells added or moved                284         367         315         352
==================================  ==========  ==========  ==========  ==========

The first column is from an older base lane, and the others are from the final base lane. Hold at FF is
+0.6 ps in the third column and +0.1 ps in the fourth. None of the rewrites meets both the clock and the budget,
and each goes over the budget, so ``make eco`` keeps the first patch, with every new cell in a grant room, which
stays within 300 cells. The rewritten patch and the placement at the cells' aim were tried in a scratch tree and
are not in the project.

The worst path is now base logic. The grant's ``write`` (an ``OA331x1``) and its inverter, an ``INVx1``
with 14 loads, also drive the new cells, and the credit count behind them slows down::

    _20093_/Y (OA331x1_ASAP7_75t_L)    10   10.7  137.8   93.7  556.2
    _27783_/Y (INVx1_ASAP7_75t_R)      14   16.2  191.4  137.5  693.7
    u_bank1.credit_q[4]$_DFFE_PP_/D                           1064.0   -129.5 slack

The ready path runs through the new words-due adder, which is mapped for area into ``OR5`` and ``AND5``
chains (about 300 ps after the adder's first full adder). Mapping the patch for a short period gave 377 gates,
more than the 303 copied, so the copy was kept as synthesized. That gained 36 ps but took 37 more cells.

Open
~~~~

* The best rewrite misses setup by 129.5 ps at SS (93.4 ps with the cones as synthesized) with 15 cells over
  the budget (52 over). The kept first patch stays within the budget and misses by more.
* The late ``write`` needs its own driver for the new loads. The setup repair may not buffer within the budget,
  and about 40 cells would have to be freed in the copied logic to afford it.
* The sign-off command read the third column's layout at -109.6 ps of setup at SS and +122.5 ps at FF, with
  +0.8 ps of hold at FF. Its frozen check passes, and electrical now passes on every limit, so the pending row
  for the scan-enable tree has nothing left to hold. Only the frozen, slack, electrical and goals checks were
  run.
  The equivalence check of the routed lane and the scan shift were not run on the rewrite.

Threshold swap in place
-----------------------

The fourth attempt keeps the first patch and its grant rooms, and spends no cells on setup. The kit's LVT,
RVT and SLVT cells share footprint and pins, so a cell can take the SLVT flavour without moving and without
new wires. The stage now swaps the logic cells of the failing setup paths to SLVT, unchanged cells among them,
once on the placed edit and once on the routed wires for paths under 5 ps. A cell keeps its threshold where a
pin has less than 10 ps of hold slack, and a swap that lowers the worst hold slack is taken back, because
several faster cells on one short path add up (a first try without that step left -8.5 ps of hold on
``krd_swap_valid``). The size repair of the changed cells then runs again. Hold repair may also buffer the
unchanged nets into endpoints left under 2 ps of hold: the new flops load their clock leaves, which made the
scan path into ``u_bank1.credit_q[4]`` miss by 1.2 ps, and that net was do-not-touch before.

A trial in a scratch session on the routed lane of the third column, before the change to the stage, showed
the gain: swapping 172 cells took setup from -149.0 ps to -39.7 ps, and the four endpoints left were
``loss_q`` and ``ready_q`` behind the kernel request inputs.

==============================================  ============  ==========  ==========  ==========
Layout (``make eco`` at ``0248447``, eco-6)     Cells added   Setup, SS   Hold, FF    Cells swapped
                                                or moved                              to SLVT
==============================================  ============  ==========  ==========  ==========
First patch, rooms, flow's extraction           280           -161.7 ps   -1.1 ps     0
Same with the swap, flow's extraction           283           +3.3 ps     +2.7 ps     177
Same with the swap, sign-off (``--only``)       283           +14.3 ps    +2.0 ps     177
==============================================  ============  ==========  ==========  ==========

The budget check and the sign-off's ``frozen`` check agree::

    eco_budget: 283 added, 0 moved, 113 removed, 126 resized in place
    PASS eco_budget: 283 cells added or moved, within the budget of 300

    frozen  cells_added 283, cells_removed 113, cells_resized 126, cells_moved 0, nets_rerouted 787

The 126 unchanged cells resized in place are threshold swaps, which move nothing, and the budget counts only
cells added or moved. SLVT cells make up 1.0% of the lane, against the limit of 28%. The sign-off run of slack,
frozen, electrical and goals passed every item but the pending row that the miss no longer needs, which is
removed. The whole run of the changed lane is recorded in the run record Whole sign-off of the late change.

The changed top
~~~~~~~~~~~~~~~

With the swapped lane's views the changed top misses setup by 29.8 ps at SS on 9 endpoints (sign-off's slack
check alone, before the whole run), against -112.4 ps with the first patch. The lane meets its own port
budgets, but two of its boundaries got later than the base lane's, by the lane's own timing at SS on each
run's extraction:

=====================  ==============  ==============  ==========
Port                   Base lane       Changed lane    Change
=====================  ==============  ==============  ==========
``dist_ready``         +279.5 ps       +233.6 ps       -45.9 ps
``krd_req_record[2]``  +57.9 ps        +15.8 ps        -42.2 ps
``krd_req_word[0]``    +65.7 ps        +24.3 ps        -41.5 ps
``krd_req_shape``      +58.9 ps        +19.3 ps        -39.6 ps
``krd_req_ready``      +67.0 ps        +35.1 ps        -32.0 ps
=====================  ==============  ==============  ==========

``dist_ready`` leaves ``u_distribution.ready_q``, which now drives one load more (9.7 fF in place of 6.3 fF,
clock-to-output 121 ps in place of 96 ps), and whose clock leaf took three new flops. Behind it the top's lane
FIFO computes its occupancy in 430 ps, so the base top had only about 16 ps there. The kernel inputs pass the
new loss prediction logic on their way to ``loss_q``.

A third attempt, in a scratch session of the stage, tightened every port's delay by its base slack less 5 ps,
so that the repairs and the swaps would keep the boundary, and let the swap take flops too. The swap then
restored ``dist_ready``, but the kernel inputs still missed the tightened budget by 43.1 ps (already on SLVT
cells from the port to ``loss_q``), the ready path inside the lane fell to -19.4 ps, and hold broke at -7.6 ps,
so it was not kept. The changed top's setup stays open with the second attempt's -29.8 ps.

Boundary of the changed lane
----------------------------

Run eco-7 keeps the first patch and the threshold swap, and works on the two boundaries that the changed top
missed on. Its causes sit in the stage, so every fix is made there, and the RTL patch, the
clock tree and the budget stay as they were.

``dist_ready`` left ``ready_q`` late because ``ready_q`` drove the new adder's carry input in a grant room and
because leaf 35 took three new flops, one of them 33 um away. The leaf of each new flop is now chosen by its
slew as well as its distance. The stage estimates the wires of the placed edit, puts the flop on each leaf of
its bank in order of distance and keeps the first leaf whose clock pins stay within 45 ps, which leaves room
under the tree's 50 ps for the routed wires. If no leaf stays within 45 ps, the flop takes the leaf of least
slew. A leaf that clocks a boundary register (one of the 276 registers that launch an output port,
``ready_q`` and ``loss_q`` among them) takes no new flop. The new loads of each boundary net, which is a
boundary register's output or an input's net behind its port buffer, are moved behind one ``BUFx2`` placed
beside the net's driver. Seven nets have such loads: ``ready_q``, ``running_q``, the four ``loss_q`` bits and
``krd_req_valid``. The buffers are held do-not-touch through each setup repair that may remove buffers,
because the first run without that lost the buffer on ``ready_q`` again.

The kernel inputs lost their margin on the way to ``loss_q``. The loss prediction sat in the grant room at
(68.3, 89.9), some 45 um of wire from ``_21886_`` and ``loss_q``, and the hold repair had put two buffers on
``loss_q[1]/D``, which the long path had to pass as well (SS, flow's extraction, eco-6)::

    _21886_/Y (AO331x1_ASAP7_75t_SL)       3   11.0  124.2   76.4  713.8
    ecopatch403/Y (AND3x2_ASAP7_75t_SL)    1    3.8   33.6   33.6  840.3
    hold10659/Y (BUFx4_ASAP7_75t_SL)       1    0.7   12.0   28.6  868.9
    hold10660/Y (BUFx4_ASAP7_75t_R)        1    0.7   13.9   33.1  902.0
    u_request.loss_q[1]$_SDFF_PP0_/D                                 15.9   slack

Four steps of the stage shorten these paths:

* A new cell whose aim lies more than 10 um from every grant room is placed at its aim (235 of the 259
  cells), since the rooms serve the grants.
* The changed cells of paths from the inputs and to the outputs with less than 40 ps are given a larger drive
  or SLVT, one at a time, on the placed edit, and SLVT again on the routed wires. A variant is kept only if it
  gains at the cell's output and keeps the worst setup slack and the worst hold slack above their floors. The
  40 ps come from the top, which missed by 14 ps with 16 ps in the lane.
* Hold buffers of the stage that later buffers upstream made needless are taken out when their own hold
  slack less their delay stays 3 ps over the margin (five in this run).
* A hold buffer of the stage at a register's ``D`` pin is moved to the input of the gate before it that the
  short path enters by, where the long path enters by another pin. ``hold10677`` at ``loss_q[3]/D`` cost
  48 ps on the kernel inputs, while its hold path came in from ``krd_req_valid`` on another pin of
  ``ecopatch397``. Three buffers were moved.

The worst kernel input path after the change, from ``krd_req_shape``, is base logic into the new cells (SS,
flow's extraction, eco-7)::

    _21883_/Y (AO21x2_ASAP7_75t_SL)        6   18.0   78.9   52.4  743.8
    ecopatch404/Y (OR3x2_ASAP7_75t_SL)     2    6.4   38.1   48.6  830.5
    ecopatch406/Y (AND3x4_ASAP7_75t_SL)    1   10.3   43.4   37.3  884.7
    u_request.loss_q[0]$_SDFF_PP0_/D                                 22.8   slack

The ports' slack in the lane at SS, each from the flow's extraction of its own run:

=====================  ==============  ==============  ==============
Port                   Base lane       eco-6           eco-7
                       (finish-16)
=====================  ==============  ==============  ==============
``dist_ready``         +275.8 ps       +228.1 ps       +271.3 ps
``krd_req_record[2]``  +55.4 ps        +12.1 ps        +37.8 ps
``krd_req_word[0]``    +61.4 ps        +20.6 ps        +27.2 ps
``krd_req_shape``      +54.9 ps        +15.9 ps        +22.8 ps
``krd_req_ready``      +63.0 ps        +26.2 ps        +72.9 ps
=====================  ==============  ==============  ==============

``ready_q`` is clocked at 250.0 ps with 30.7 ps of slew (249.7 ps and 30.5 ps in the base lane, 260.4 ps and
52.3 ps in eco-6), and its output carries 7.0 fF (6.5 fF and 10.1 fF), so its clock-to-output is 99.4 ps
against the base lane's 97.4 ps and eco-6's 123.4 ps.

==========================================  ==============  ==============
Figure                                      eco-6           eco-7
==========================================  ==============  ==============
Lane setup at SS, sign-off                  +14.3 ps        +13.5 ps
Lane hold at FF, sign-off                   +2.0 ps         +0.8 ps
Changed top's setup at SS, sign-off         -29.8 ps        +0.1 ps
Worst clock-pin slew at SS                  53.3 ps         46.6 ps
Cells added or moved (budget check)         283             296
SLVT share of the lane                      1.0%            0.7%
==========================================  ==============  ==============

The sign-off figures are from ``--only`` runs (slack, electrical and frozen on the lane, slack on the top),
and every check that was run passes on the lane. The clock slew is the flow's extraction in eco-6 and
``make clock-slew-eco`` on the flow's extraction in eco-7, where no pin is over 50 ps. The worst pin is a
base clock gate (46.6 ps), and the worst new flop is ``u_bank3.refusal_q[0]`` at 45.3 ps. The budget check
counts 292 cells added and 4 base cells moved, which are the base gates of the kernel paths that the sizing
made larger::

    eco_budget: 292 added, 4 moved, 113 removed, 61 resized in place
    PASS eco_budget: 296 cells added or moved, within the budget of 300

The changed top now meets setup at SS, by 0.1 ps at ``u_lane0/krd_req_word[0]``. Seven of its eight worst
endpoints are kernel inputs of the lanes (up to +8.4 ps), and the eighth is the gather partition's
``m_axi_arready`` (+1.2 ps, as before the change). The ``dist_ready`` paths that missed by up to 29.8 ps no
longer come near the worst. Hold at FF is +3.8 ps as before. With the top's slack met, the pending
row for it is removed. All eight scan chains of eco-7 shift a pattern through the new flops
(``make eco-scan-shift``).

Those top figures are on the base top of ``finish-18``. The base top of ``finish-21`` repairs its paths through
the lanes with setup reserved for the late change (run record on the top's clock plan, section Setup reserved
for the late change). On it the changed top with eco-7 meets setup by +0.6 ps at ``m_axi_arready``, the base
top's own worst path, and by +6.2 ps on the kernel inputs (``krd1_req_shape``), with +4.1 ps of hold at FF
(``signoff run signoff/eco/eco_slu.toml --only slack``, run ``eco_slu.slack22``). On the base top of
``finish-23``, whose hold repair keeps a reserve at the partitions' clock pins (run record Hold into the
partitions, views against flat timing), the changed top meets setup by +3.0 ps at the same input and hold by
+3.2 ps in its whole run.

Open
~~~~

* The changed top's margin on the kernel inputs is 0.1 ps on the base top of ``finish-18`` and 6.2 ps on
  that of ``finish-21``. The worst path is base logic (``_21883_``, an
  ``AO21x2`` with 18 fF) that now also drives the new loss prediction. Moving the new loads of every net in
  the inputs' logic behind a buffer of their own, tried once, took seven buffers more (296 cells added) and
  left the kernel inputs 5 to 8 ps worse, so it was not kept.
* Five new flops of banks 0 and 3 find no leaf within 45 ps at the placement estimate and take the leaf of
  least slew (45.2 ps to 51.2 ps at the estimate, at most 45.3 ps on the routed wires).
* The budget leaves 4 cells.
* The figures above come from ``--only`` runs of the slack, electrical and frozen checks on the lane and of
  slack on the top. The whole runs and release runs of eco-7 and of the changed top on ``finish-21`` and
  ``finish-23`` are recorded in the run record Sign-off of the final layouts. The equivalence check proves
  eco-7's routed netlist equal to the patched RTL (``make equivalence-eco``), and ``make eco-budget-bad`` fails
  on both bad inputs as it must.
