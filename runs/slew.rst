Slew of the scan enable and clock trees
=======================================

Sign-off holds every pin to the libraries' 0.32 ns slew limit, and the flow holds every pin of a clock tree to
50 ps (``clock_slew_limit``). The gather partition's whole run on ``finish-13`` failed the first on 40 pins of
its scan-enable tree, and ``make clock-slew``, the project's new check of the second, found the partition's SRAM
clock feeds at twice the limit. Both causes lay in the flow and were fixed there. You can repeat the runs with
``make finish-slu_gather finish-slu_lane``, then
``signoff run signoff/LEVEL.toml --only slack,electrical -j 4 --out build/signoff/LEVEL.electrical`` and
``make clock-slew SIGNOFF_RUN='build/signoff/%s.electrical'``.

Scan enable
-----------

Both modes hold ``scan_en`` by case analysis, and the router's timer gives a net under a held value no slew of
its own. On the ``finish-13`` layout it reads 0.0 ps at ``rebuffer129/Y``, where sign-off's timer reads
337.5 ps, so no repair from placement to routing saw the tree. Its cells come from the repair inside the
timing-driven global placement, which sized them by load alone while the cells were still bunched, and one
``INVx2`` was left driving 21 inverters over 34 um::

    fail slew/func/SS: 40 pins over; worst rebuffer196/A 0.3599 ns (at most 0.32),
         u_axi.beat_data[257]$_DFF_P_/SE 0.3599 ns (at most 0.32)

The stitching script only walks this tree, at every level, and no repair saw the top's tree either, which passed
sign-off at 0.298 ns. A slew margin alone does not help. Repaired on the global routes of ``finish-13``
with a 10% margin, the tree stayed at 344.9 ps, and the gather partition routed with the margin and the hold
in place still reads 367.9 ps at SS on the flow's extraction. Released for the repair, the tree came down to
255.7 ps.

The route stage now lifts the hold on ``scan_en`` for its ``repair_design`` and sets it again after, at every
level, and repairs with the 10% slew margin at every level, because the global routes read the tree about 4%
under sign-off's extraction (344.7 against 359.9 ps).

Clock trees
-----------

The clock tree stage hung each SRAM's ``BUFx16f`` clock buffer on the input net of the nearest leaf buffer,
after the builder had sized that net for its leaves. In the gather partition 14 of the 17 SRAM clock pins
landed on the net of ``clkbuf_5_3__f_clk_core``: 15 leaf buffers, 14 SRAM buffers and 23 fF of wire from
x = 45 to 131 um. Its far end reached 101.5 ps at SS. A larger driver or the SRAM buffers next to the leaves
still left 54 to 111 ps on the placement's estimates, because the wire, not the driver, set the slew.

The SRAM pins whose leaves share a driver now form a branch: a ``BUFx24`` on that driver's input feeds one
``BUFx16f`` for each SRAM pin. The branch has the same number of stages as the registers' path, so the SRAMs
are still clocked with their registers, and the tree's own nets keep the loads that the builder sized them for.

Results
-------

Worst clock-path slew of each level in ps, from ``make clock-slew``. The func and shift modes give the same
figures at every level. The layouts before are those of the whole sign-off runs (``finish-9``, ``finish-13``,
``finish-14``), timed with their parasitics. The partitions after are this run's layouts with the parasitics of
their ``--only slack,electrical`` runs, and the top after was rebuilt on them and timed on the flow's SPEF.

==========  ======  ===========================  ======================================
Level       Corner  Before                       After
==========  ======  ===========================  ======================================
slu_lane    SS      43.5 (clock gate)            44.4 (clock gate)
slu_lane    TT      37.1                         40.6
slu_lane    FF      37.0                         40.5
slu_gather  SS      101.5 (30 pins over 50 ps)   46.6 (``clkbuf_sram_165425/A``)
slu_gather  TT      92.7 (29 pins over)          40.9
slu_gather  FF      93.0 (24 pins over)          39.6
slu         SS      48.1 (``clkbuf_2_0_0``)      47.5 (``clkbuf_2_0_0``)
slu         TT      43.7                         44.0
slu         FF      42.2                         43.0
==========  ======  ===========================  ======================================

=========================  ==============  ==============  ===============
Figure                     Lane            Gather          Top
=========================  ==============  ==============  ===============
Scan enable at SS, before  272.4 ps        359.9 ps        297.8 ps
Scan enable at SS, after   237.2 ps        250.6 ps        77.1 ps (flow)
Electrical, after          pass            pass            not run
Setup at SS, after         +30.1 ps        +15.9 ps        -13.1 ps (flow)
Hold at FF, after          +2.9 ps         +2.7 ps         +1.3 ps (flow)
=========================  ==============  ==============  ===============

Scan-enable slews are the worst ``SE`` pin at SS on the sign-off runs' parasitics. Electrical passes slew and
capacitance at SS, TT and FF in both modes on both partitions, and fanout has no limit in the libraries or
the constraints, so sign-off has nothing to judge there. The partitions' slack comes from their sign-off runs.
The gather partition's setup slack fell from +28.5 to +15.9 ps.

What was not checked
--------------------

No whole sign-off run was made, and the equivalence, scan shift and gate-level checks did not run on the new
layouts. The lane was built from the RTL before the change to ``dist_ready``, so its figures only show that the
flow's changes do it no harm.

The top was not run through sign-off. Rebuilt on the new partitions, it misses setup by 13.1 ps in the flow's
own timing, on ``m_axi_arready`` into the gather partition, and its hold is +1.3 ps. The gather partition's
timing view now gives a latest internal clock path about 21 ps shorter (256.3 against 277.9 ps at the smallest
slew), since its SRAM clock pins are no longer its latest, and the top's builder balances its own registers
against that path. A rebuild of the top with the route stage's repair under the hold, on partitions with the
same branches, missed the same path by 2.0 ps, so the top's balance needs a new look before its next whole run.
