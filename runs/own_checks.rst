Own checks of the targets
=========================

The sign-off command judges timing, slew, each level's IR drop, DRC and LVS.
The targets that it does not measure are held by five scripts in ``scripts/``,
which you run from make once the top Makefile has the line
``include scripts/checks.mk`` after ``include flow/flow.mk``. Each script prints
its progress and ends with a PASS or FAIL line, and exits non-zero on a failure
or on a missing file, tool or report. The checks read the layouts of
``CHECK_STAGE`` (``finish`` by default) as they stand and build nothing, so you
can run them beside a flow run. Their output goes to ``build/checks/``.

===================  =========================================================
Target               What it runs
===================  =========================================================
``check-targets``    ``check_targets.tcl`` in OpenROAD on each level's DEF
``clock-report``     ``clock_report.tcl`` in OpenROAD, each level in each mode
``clock-slew``       ``clock_slew.tcl`` in OpenROAD, each level in each mode
``ir-sum``           ``ir_sum.py`` on each level's sign-off report
``flat-timing``      ``flat_timing.tcl`` in OpenSTA, one session per mode and
                     corner
===================  =========================================================

Each target has a ``-bad`` twin that makes a bad input on the fly and passes only
when the check fails on it for the expected reason. ``make -j3 clock-report``
runs the partitions side by side before the top.

What each check holds
---------------------

``check_targets.tcl`` holds the routed layout to the floorplan targets. On a
layout without routing it checks only the SLVT share and the room for the late
change, since ``check_floorplan.tcl`` holds the rest on the placed layout.

================  ============================================================
Item              Rule
================  ============================================================
utilization       The cells of the scan-swapped netlist, at their sizes in the
                  layout, plus the macros, over the core: 62% for the lane and
                  64% for the gather partition, within 1.0 point
channels          Every channel between facing partitions at the top is at
                  most 10 um wide, and no partitions overlap
pin edges         Top: ``krdN_*`` south under lane N, ``m_axi_*`` north,
                  ``desc_*`` and ``apb_*`` west. Lane: ``krd_*`` south,
                  ``dist_*`` and ``fill_*`` north. Gather: ``m_axi_*`` north,
                  ``cmd_*`` and ``beat_*`` west
M6 in a lane      The M6 tracks inside the reserved bands that carry no wire,
                  strap or pin of the lane are at least a third of all M6
                  tracks
M6 at the top     Every M6 shape of the top over a lane lies inside that lane's
                  bands, taken from the gaps in the abstract's M6 blockage
SLVT              At most 28% of the cells at each level, and over all levels
                  with the lane counted four times
late change room  Each bank's two reserved areas beside its grant have room
                  for 75 cells (300 a lane) at the lane's mean cell area, fill
                  left out
================  ============================================================

The utilization target counts the netlist before the tree and repair, so the
tree, hold and repair buffers are left out and the final figure is printed
beside it. The core is snapped to whole rows and sites, which moves the figure
by under 0.3 points, and repair resizes or removes some of the counted cells,
which moved it by at most 0.3 points between placement and the finished
layouts. The tolerance of 1.0 point covers both.

``clock_report.tcl`` traces ``clk_core`` from its port through buffers,
inverters and clock gates to the register, macro and partition clock pins, and
reads every pin's slew at SS, TT and FF, in one session for each mode. It
writes the slews to ``clock_MODE_slews.tsv`` and the insertion delay of the
level's own clock pins to ``clock_MODE.tsv``. At the top it adds each
partition's own insertion delay (from the partition's report of the same stage
and mode) to the arrival at its clock pin, and gives the skew over every
register of the chip. It fails where a clock pin's slew is over 60 ps at TT.
A routed stage needs the flow's SPEF, and an earlier stage is timed with wires
estimated from the placement.

``clock_slew.tcl`` holds every pin of the clock trees to the flow's own
clock-path limit, ``clock_slew_limit`` in the level's settings (50 ps), at SS,
TT and FF. It traces every clock from its source through buffers, inverters,
clock gates and other cells to the register, macro and partition clock pins,
and reads the slew at each input and output on the way. A level takes the
sign-off run's SPEF of each corner when that run was made from the stage's DEF
as it is now, and otherwise the flow's SPEF for every corner. It fails on a pin
over the limit at any corner, on a missing file, on a clock net without wires
in a corner, on a tree that reaches no register, and on a report line that it
cannot read. The slews go to ``clock_slew_MODE.tsv``.

``ir_sum.py`` reads ``ir_drop_pct`` and the ``drop/NET`` items of the ``ir``
check in each level's ``report.json`` and fails where a partition's drop plus
the top's is over 2.5% on a rail. A level that lists no rail counts its worst
drop for every rail.

``flat_timing.tcl`` links the top over the partitions' netlists, reads each
partition's SPEF into every instance with ``-path`` and the top's last, and
reads the top's constraints with the macros derated by 10% as in the
partitions' own. A level takes the sign-off run's netlist and parasitics when
that run was made from the stage's DEF as it is now, and otherwise the flow's
SPEF with a netlist that ``flat-timing`` writes from the same DEF. It fails on
negative setup or hold slack in any mode and corner, on a loaded net without
parasitics, and when a SPEF is missing. OpenSTA keeps one parasitic network
for a net that crosses a partition's edge, the driving level's, so the other
level's part of the 3,078 boundary nets is left out. The script counts them
and lists them in ``MODE_CORNER.unannotated``.

Results on the finished layouts
-------------------------------

The layouts were being rebuilt while the checks ran, so the finish stage's DEF
and SPEF of each level, with the scan swap's DEF and the partitions' abstracts,
were copied into ``build/checks/snapshot`` and checked with
``FLOW_BUILD=build/checks/snapshot``. The lane and gather layouts are those
finished after the top's, so the top's abstracts are one round older than the
partitions' layouts.

==============================  ==============  ==============  ==============
Item                            ``slu_lane``    ``slu_gather``  ``slu``
==============================  ==============  ==============  ==============
utilization (target)            62.20% (62)     63.92% (64)     no target
with the tree and repair        66.68%          71.93%
SLVT                            0.03%           3.90%           8.21%
SLVT over all levels                                            3.60%
pin edges                       pass            pass            pass
free M6 tracks in the bands     965 of 2,890
top's M6 over the lanes                                         127 of 3,860
                                                                reserved, none
                                                                outside
widest channel                                                  9.822 um
room a bank (needed 15.6 um2)   33.1 to 37.1
verdict                         PASS            PASS            PASS
==============================  ==============  ==============  ==============

On the placed layouts the SLVT shares were 2.17%, 3.43% and 1.57% (2.14% over
all levels), and each lane bank had 33.5 to 37.1 um2 free against 17.6 needed.

==========  ======  =========================  ==============  ================
Level       Mode    Insertion SS / TT / FF ps  Skew SS ps      Worst clock pin
                                                               at TT
==========  ======  =========================  ==============  ================
slu_lane    func    229.6 / 173.6 / 142.0      36.8            33.7 ps (macro)
slu_gather  func    248.6 / 186.2 / 150.9      50.8            32.8 ps (macro)
slu         func    452.5 / 340.2 / 276.7      24.1            31.0 ps
whole chip  func    431.8 to 496.1 at SS       64.3
slu_lane    shift   238.1 / 179.0 / 146.3      29.9            33.7 ps
slu_gather  shift   257.5 / 191.0 / 154.2      50.8            32.8 ps
slu         shift   481.1 / 352.9 / 284.0      53.0            31.0 ps
whole chip  shift   438.7 to 498.5 at SS       59.8
==========  ======  =========================  ==============  ================

Every clock pin is within 60 ps at TT, so the clock report passes at every
level and in both modes. The partitions' clock pins at the top arrive at 211.5
to 214.7 ps at SS, and the gather partition's registers are the latest of the
chip (496.1 ps at SS).

=======  ======  ==========  ==========
Mode     Corner  Setup ps    Hold ps
=======  ======  ==========  ==========
func     SS      -18.95      -16.89
func     FF      131.03      -13.34
shift    SS      -3,822.27   -5.18
shift    FF      -3,613.90   -9.62
=======  ======  ==========  ==========

Flat timing fails. The worst setup path in functional mode enters at
``scan_in[47]``, the top's ``pclk`` chain, and is held by the 740.7 ps bound of
the ``clk_core`` to ``pclk`` crossing::

   200.0  751.4 ^ input external delay
     5.3  813.2 ^ u_apb.apb_prdata[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   740.7  740.7   max_delay
          -19.0   slack (VIOLATED)

In scan shift the same pins carry the tester's 4 ns budget against ``clk_core``
under the same bound, which gives the -3,822 ps. The chain's ports need a
budget against ``pclk`` or their own exception in the top's constraints. The
next setup paths run from ``m_axi_arready`` through the top's port buffer into
``u_gather/u_axi.address_line`` (-18.3 ps at SS), which the partition's own
budget does not see. The worst hold path is a scan connection inside the
reorder buffer (``u_gather/u_axi.u_rob.output_tag[32]`` to
``slot_valid[119]``), whose clocks arrive 420.4 and 523.8 ps after the root, so
the gather's hold margin of +1.4 ps in its own timing becomes -16.9 ps flat.

Notes from the clock report
---------------------------

The gather partition has 23 clock buffer pins over 60 ps at TT. The worst are the
SRAM clock buffers that hang on upper tree nets, for example
``clkbuf_sram_144899/A`` at 97.1 ps at TT and 99.9 ps at SS, and the inputs of
``clkbuf_leaf_65_clk_core`` (95.8 ps). The flow builds the tree for 50 ps on
clock paths at SS, so these nets are over its own limit, although every clock
pin behind them is within 60 ps.

In scan shift the timer sees only the falling edge at the clock pins behind
clock gates, whose test enable is then held high (10,138 pins in a lane). The
report takes the falling edge's latency there and counts those pins.

Routed gate
-----------

``make check-routed`` runs ``scripts/check_routed.py`` on the finished layout
of every level, and ``make ci`` runs it with its bad-input twin. It prints one
line for each item and ends with ``check_routed: PASS`` or ``FAIL``. A failed
item is held open by a row of ``signoff/pending`` with its key, except a
missing router report, which always fails.

==================  ========================  ==========================================
Item                Key                       Fails when
==================  ========================  ==========================================
router report       ``LEVEL:drc_report``      ``build/LEVEL/route/reports/drc.rpt`` is
                                              missing
router violations   ``LEVEL:routing``         the route stage's summary or the router's
                                              report gives a violation
setup and hold      ``LEVEL:slack:setup``,    ``wns_ps`` or ``hold_ps`` of the finish
                    ``LEVEL:slack:hold``      stage's summary is negative
unrouted nets       ``LEVEL:unrouted:NET``    a net of ``build/LEVEL/finish/LEVEL.def``
                                              with two or more connections has no
                                              wiring
==================  ========================  ==========================================

The router writes its report, empty, when it finds no violation. The route
stage writes 0 violations to its summary when the report is missing, so the
gate reads the report itself and counts its lines that begin with
``violation type``. Power and ground nets are left out of the unrouted count,
and a row ``LEVEL:unrouted`` holds every net of a level open. The script stops
with an error on a missing summary or DEF, on a line of either that it cannot
read, on a report that holds lines but no violation, and when the NETS section
holds another number of nets than its header gives.

On the finished layouts every level passed in 5.4 s, most of it spent on the
top's DEF of 176 MB. A connected net below has two or more connections.

==============================  ==============  ==============  ==============
Item                            ``slu_lane``    ``slu_gather``  ``slu``
==============================  ==============  ==============  ==============
router report                   empty           empty           empty
setup / hold slack ps           +24.9 / +2.7    +23.6 / +3.4    +7.6 / +3.8
connected nets                  30,821          28,899          84,755
of them without wiring          0               0               0
nets with one connection        26              33              117
==============================  ==============  ==============  ==============

Bad inputs
----------

=====================  ==============================================  =========================================
Target                 Input made on the fly                           Failure seen
=====================  ==============================================  =========================================
check-targets-bad      the lane's DEF with every cell swapped to SLVT  ``FAIL slvt_slu_lane`` (100.00%) and
                       and the rooms beside the grants removed         ``FAIL eco_room`` (0 rooms), nothing else
clock-report-bad       the lane's clock buffers swapped to BUFx2       ``FAIL clock_pin_slew``, 10,025 clock pins
                                                                       over 60 ps at TT (worst register 107.7)
ir-sum-bad             reports of 1.2/0.8% (lane), 0.9/0.7% (gather)   ``FAIL`` on the lane's VDD only (2.6%)
                       and 1.4/1.1% (top) on VDD/VSS
flat-timing-bad        the ``cts`` stage, which has no SPEF            ``FAIL sources: no SPEF for slu_lane at
                                                                       stage cts``
clock-slew-bad         the lane's clock buffers swapped to BUFx2, and  ``FAIL clock_slew/func/SS``, 11,506 pins
                       then the ``cts`` stage, which has no SPEF       over 50 ps (worst 238.0 ps), then
                                                                       ``FAIL sources: no parasitics``
check-routed-bad       the lane's summaries with 3 router violations   ``FAIL slu_lane:drc_report``,
                       and -12.5 ps of setup slack, no router report,  ``FAIL slu_lane:routing``,
                       and its DEF with the wiring of ``rst_core_n``   ``FAIL slu_lane:slack:setup`` and
                       removed                                         ``FAIL slu_lane:unrouted`` (1 of 30,821,
                                                                       ``rst_core_n``)
=====================  ==============================================  =========================================

Planted by the sign-off
-----------------------

The bad input of each of these checks is also a ``[[fault]]`` of a sign-off
configuration, and so are those of ``check-floorplan``, ``check-routed``,
``scan-shift`` and ``xprop``. The ``faults`` check plants each in a copy of the
project and its build. The fault's build runs the check's ``-bad`` target and
copies its input over the built file. Its command is the check itself, which
must pass on the clean copy and print the expected line on the planted one.
Make's ``-o`` option stops a check's target from rebuilding the layout stages
that it depends on in the copy. The IR sum is planted on sample reports within
the limits (``tests/cases/ir_sum/``), so that the fault needs no whole run's
reports, and a patch raises the lane's drop on VDD. The sample reports were
written when the sum of the real runs was still over. Flat timing loses the
lane's parasitics. The routed gate's fault names the three finished DEFs under
``needs``, because the copy leaves out built files over 1 MB that its run does
not read, and the clean gate reads the DEF of every level.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Configuration
     - Fault
     - Command
     - Line printed on the planted copy
   * - slu_lane
     - ``check_targets_slvt``
     - ``make check-targets``
     - ``FAIL slvt_slu_lane``
   * - slu_lane
     - ``clock_report_weak_tree``
     - ``make clock-report-slu_lane-func``
     - ``FAIL clock_pin_slew``
   * - slu_lane
     - ``check_floorplan_turned_macros``
     - ``make check-floorplan``
     - ``FAIL macro_columns``
   * - slu_lane
     - ``check_routed_violations``
     - ``make check-routed``
     - ``FAIL slu_lane:routing``
   * - slu_lane
     - ``xprop_unreset_half``
     - ``make xprop-slu_lane-netlist``
     - ``xprop: krd_half is unknown``
   * - slu_gather
     - ``scan_shift_open_chain``
     - ``make scan-shift SCAN_LEVELS=slu_gather``
     - ``FAIL chain 3``
   * - slu
     - ``ir_sum_over``
     - ``make ir-sum`` on the samples
     - ``ir_sum: FAIL``
   * - slu
     - ``flat_timing_no_parasitics``
     - ``make flat-timing``
     - ``FAIL sources: no SPEF for slu_lane``

Every fault was caught in ``signoff run signoff/LEVEL.toml --only faults`` on
the layouts of runs ``finish-9``, ``finish-13`` and ``finish-14``, with the
output in ``build/signoff/LEVEL.faults``. The lane's five took 245 s, the gather
partition's one 101 s, and the top's two 779 s, most of it in the clean flat
timing. The copies hold no sign-off run, so the clean flat timing ran on the
flow's extraction and read +10.45 ps of setup and +2.41 ps of hold at the worst,
against +13.79 ps and +1.47 ps on the sign-off runs' parasitics.

A dry run of ``make signoff`` runs the whole sign-off of every level, because
the recipe line that calls the sign-off command also calls make. Its fault
builds then inherit the dry run and fail. Run ``make signoff`` for real or not
at all.

Checks of the late change
-------------------------

The late change replaces the lane alone, so its own checks run on the changed lane's layout in
``build/eco/slu_lane/finish/`` and, where a check covers the top, on the base top with the changed lane's views.
``check-targets-eco`` holds the changed lane to the base lane's targets. Its netlist before the tree and repair is
the base lane's scan swap, so utilization counts those cells at their sizes in the changed layout.
``clock-report-eco`` reports the changed lane, the gather partition and the base top read with the changed lane's
abstract and timing views, with the partitions' reports in ``build/checks/eco/``. Both ran on the layouts of the
final sign-off runs.

==============================  ==================
Item                            changed ``slu_lane``
==============================  ==================
SLVT                            209 of 30,310 (0.69%)
utilization (target 62)         62.06%
with the tree and repair        68.11%
pin edges                       pass
free M6 tracks in the bands     965 of 2,890
room a bank (needed 14.6 um2)   35.5 to 37.1
verdict                         PASS
==============================  ==================

==============  ======  =========================  ===========  ===============
Level           Mode    Insertion SS / TT / FF ps  Skew SS ps   Worst clock pin
                                                                at TT
==============  ======  =========================  ===========  ===============
changed lane    func    230.2 / 173.7 / 142.1      25.5         31.7 ps
changed lane    shift   239.0 / 179.5 / 146.8      19.7         31.7 ps
slu_gather      func    236.2 / 179.2 / 147.0      29.9         35.4 ps
slu_gather      shift   244.4 / 184.4 / 151.1      30.3         35.4 ps
slu             func    483.9 / 366.8 / 300.7      52.0         25.0 ps
slu             shift   504.0 / 379.8 / 311.1      74.1         25.0 ps
==============  ======  =========================  ===========  ===============

Over every register of the chip the skew is 52.0 ps in the functional mode and 74.1 ps in scan shift, at SS.

Each own check of the late change has a ``[[fault]]`` in the late change's configurations. The bad inputs are
made by ``eco-budget-bad`` (400 cells turned over, 696 added or moved against 300), ``clock-slew-eco-bad``,
``clock-report-eco-bad``, ``check-targets-eco-bad`` (the same weak tree and SLVT swap as the base lane's),
``eco-scan-shift-bad`` (chain 2 opened), ``equivalence-eco-bad`` (an AND2 turned into an OR2, exit 1 after 18 s)
and ``flat-timing-eco-bad`` (no parasitics for the changed lane). The IR sum of the late change is planted on the
sample reports, with the changed lane's drop raised to 1.4% on VDD. Every fault was planted by hand in a copy of
the project and its build, and each command passed on the clean copy and printed its line on the planted one,
except that the clean flat timing of the late change was not run in the copy.

What did not run
----------------

``ir-sum`` fails, because no level has a sign-off report with its ``ir`` check
yet: ``build/signoff/LEVEL/report.json`` does not exist, and the lane's layout
run lists ``ir`` as not run. Once the full sign-off has run, ``make ir-sum``
gives the sums, and ``IR_REPORTS`` names another folder pattern if the runs
are kept elsewhere.

Flat timing ran on the flow's extraction, since no sign-off run was made from
the current layouts. The other level's part of the boundary nets is not timed,
as described above. The late change's room is checked as free area, not as
routing room.

The routed gate finds a net without any wiring, not an open in a net that is
partly routed, which is left to the sign-off's LVS. The ``faults`` check was
not run after the gate read the DEFs and the router reports. Instead, the
fault's build and command were repeated in a copy of the project that held
only the summaries, router reports and DEFs. The clean copy passed, and the
planted one printed ``FAIL slu_lane:routing``.
