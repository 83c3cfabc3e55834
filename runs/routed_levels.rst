Routed levels
=============

Every level was taken from its placed database through scan stitching, clock tree, routing and fill to a GDS,
and the top was floorplanned and placed on the routed partitions' views. You can repeat the run from the
repository root::

    make -j2 finish-slu_lane finish-slu_gather
    make -j2 abstract
    make finish-slu pictures

Each layout command runs on four threads, so the two partitions side by side use eight. The layout checks of
sign-off were then run on each level::

    signoff run signoff/LEVEL.toml -j 8 --only slack,electrical,clocks,routing,placement,macros,grid,antenna \
      --out build/signoff/LEVEL.layout

Stages
------

==========  ==================================================================================================
Stage       What it does
==========  ==================================================================================================
stitch      joins the scan flops into chains (``flow/scan_stitch.tcl``)
cts         builds the clock tree as the clock tree document describes, then repairs setup and hold
route       global route, repair on its wires, antenna repair, detailed route, then extraction and reports
finish      fills the rows, joins the supplies, writes the final database and DEF, and streams the GDS
abstract    writes each partition's LEF and its slow, fast and typical Liberty, one corner a session
==========  ==================================================================================================

The global route keeps half of M2 for the cells' pin access, 30% of M3 and 15% of the layers above it for the
detailed router's detours. Partitions route on M2 to M6 with the lane's reserved M6 bands blocked, and the top on
M2 to M7.

Results
-------

Timing is on extracted wires in the functional mode, setup at SS and hold at the worse of SS and FF. Overflow
counts tracks over the global router's adjusted capacity. No edge was over its real capacity.

==========  ========  ==========  =========  =========  =========  ========  ==========  =======
Level       Cells     Area um2    WNS ps     TNS ps     Hold ps    Overflow  Router DRC  Time s
==========  ========  ==========  =========  =========  =========  ========  ==========  =======
slu_lane    29,877    5,858       +51.2      0          +3.7       1         0           45
slu_gather  29,610    4,832       +21.1      0          +1.4       66        0           77
slu         83,846    13,749      -2.4       -2.4       +3.6       84        0           86
==========  ========  ==========  =========  =========  =========  ========  ==========  =======

The placement with port buffers fills 15% of the late-change room beside ``u_bank0.u_macro0`` (13% without
them). The floorplan check passes on the free area of each bank's two rooms, at least 18.1 um2 against the
17.6 um2 that the late change needs.

The time covers the stitch, clock tree, route and finish stages. Scan stitching and repair added 2,700 to 3,000
cells to each partition. The top grew from 55,000 cells at its clock tree to 84,000 after routing, mostly in
buffers that the repair on the global routes put on long nets over the partitions.

Sign-off layout checks
----------------------

==========  =========  =========  ===========  ===========  ==========  =============  ===================
Level       Setup ns   Hold ns    Latency ns   Port skew    Clock slew  Failed checks  Verdict
==========  =========  =========  ===========  ===========  ==========  =============  ===================
slu_lane    0.0654     0.0030     0.227        0.022 ns     27.7 ps     none           partial, all passed
slu_gather  0.0182     0.0016     0.249        0.034 ns     29.9 ps     none           partial, all passed
slu         0.0027     0.0042     0.520        0.014 ns     29.1 ps     none           partial, all passed
==========  =========  =========  ===========  ===========  ==========  =============  ===================

The port skew limit is 0.037 ns at every level. The gather partition's port registers reach 0.034 ns, at
``u_axi.skid_id[5]``.

Open items
----------

The first sign-off run of the top, on the constraints of that day, failed setup on the ``pclk`` scan chain (47)
in both modes, by 77.9 ps at SS in the functional mode and by 3.88 ns in the shift mode::

    fail setup/func/SS: -0.077943 ns (at least 0), scan_in[47] to u_apb.apb_prdata[23]$_DFFE_PP_/SI
    fail setup/shift/SS: -3.8779 ns (at least 0), scan_in[47] to u_apb.apb_prdata[23]$_DFFE_PP_/SI
    fail output_setup/shift/SS: -3.4432 ns (at least 0), u_apb.apb_prdata[26]$_DFFE_PP_/QN to scan_out[47]

The constraints then gave every scan port a delay on ``clk_core``, so the bound of one core cycle between the
clocks applied to the path into the ``pclk`` flops, and in the functional mode it also counted the reference
register's 490 ps of clock latency. The constraints now time chain 47's pins against ``pclk``, and the path meets
in the final run.

That run also missed hold by 2.4 ps at FF on the AXI ready input into the gather partition, with 7.3 ps of setup
slack at SS on the same pin. The final run plans the gather partition 7 ps late and meets both (+2.9 ps setup,
+3.6 ps hold), but the window between the two limits is only about 5 ps wide, and a change of placement moves it
by as much. One such change left the pin at +8.7 ps of setup and -1.8 ps of hold.

In the final run, sign-off reads the AXI ready pin at +2.7 ps of setup, and the flow's own extraction reads the
kernel ready output of lane 2 at -2.4 ps of setup, which sign-off reads at +55.2 ps. That output carries three
hold buffers, and the top balancing record shows why.

The top's 500 ps tree costs every port path that crosses a partition's edge about 25 ps of derate, and the
partitions' port budgets give the top only 40 ps for its port buffer and wire. Hold padding on the kernel and AXI
pins of the top then leaves these paths within a few picoseconds of both limits. A constraint change would widen
the window: a minimum input delay on the partitions' AXI and kernel inputs equal to the top's port buffer (about
10 ps at FF) would take the partitions' own hold padding off those paths.

Not checked
-----------

The checks of sign-off that read the GDS (drc, lvs), the power and IR drop, and the scan shift of the stitched
netlists were not run. The shift mode was timed only by sign-off, not by the flow. Flat timing of the top with
the partitions' netlists was not run. The SRAM timing rests on typical-only views, so paths through the SRAMs
are estimates.
