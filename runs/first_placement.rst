First placement
===============

Every level was taken from its first full-size netlist through floorplan, scan swap, power grid, global and
detailed placement, with setup repair at the slow corner against ideal clocks. The top was placed on the
partitions' abstracts and timing views, written from their placed databases. You can repeat the run from the
repository root::

    make -f flow/flow.mk -j2 place-slu_lane place-slu_gather
    make -f flow/flow.mk -j2 abstract
    make -f flow/flow.mk place-slu check-floorplan pictures

Each stage names the hashes of its inputs in ``build/LEVEL/STAGE/inputs.sha256``. The figures below come from the
netlists ``f632ba36`` (lane, ``STAGE_DEPTH`` 28), ``d44a443f`` (gather) and ``238bcfdc`` (top), with the
constraints of the same day. Timing is at SS in the functional mode, with 5% OCV and the constraints' uncertainty.

Floorplans
----------

==========  ===================  ===================  ===============================================
Level       Die um               Core um              Placement
==========  ===================  ===================  ===============================================
slu_lane    91.260 x 181.440     90.180 x 180.360     macros flush west (MY) and east (R0), banks 0 to 3
                                                      at y 5.712, 48.672, 91.632 and 134.592
slu_gather  191.052 x 53.730     189.972 x 52.650     index buffer and eight reorder macros in a row
                                                      along the north edge
slu         404.730 x 291.600    403.650 x 290.520    lanes at x 5.184, 106.272, 207.360 and 308.448,
                                                      gather at (207.360, 198.336)
==========  ===================  ===================  ===============================================

The lane keeps 5 M6 bands of 12.10 um, 945 of its 2,835 M6 tracks (33.3%). The channels between lanes are
9.828 um, and the gather partition is 9.876 um above the lanes.

Results
-------

==========  ===========  ========  =======  ===========  ========  =========  =========  ======
Level       Utilization  WNS ps    TNS ps   Hold ps      Cells     Area um2   Overflow   Time s
==========  ===========  ========  =======  ===========  ========  =========  =========  ======
slu_lane    62.06%       +71.0     0        -10.0        19,620    4,630      0          14
slu_gather  64.25%       +37.5     0        -12.5        20,195    3,980      0          18
slu         (74.6%)      +80.8     0        -9.0         52,042    11,018     0          49
==========  ===========  ========  =======  ===========  ========  =========  =========  ======

Utilization is that of the floorplan (cells with scan flops before repair, and macros, over the core). The top
has no target, and its figure counts the partitions as macros. Hold is against ideal clocks, before the tree and
its repair. The time covers all four stages of the level, with lane and gather side by side on four threads each.

Worst paths
-----------

==========  ==========================================  ================================================  ========
Level       Start                                       End                                               Slack ps
==========  ==========================================  ================================================  ========
slu_lane    ``u_bank2.buffer_empty_q``                  ``u_bank2.claim_valid_q``                         +71.0
slu_lane    ``u_swap.half_q``                           ``u_request.read_address_q[26]``                  +74.7
slu_gather  ``u_axi.u_rob.head[3]``                     ``u_axi.u_rob.macro_tag[15]``                     +37.5
slu_gather  ``u_addrgen.token_offset[2]``               ``u_addrgen.queue_tag[2][20]``                    +40.1
slu         ``u_sequencer.fill_swap_grant[3]``          ``u_lane3`` (timing view)                         +80.8
slu         ``u_lane1`` (timing view)                   ``u_distribution.g_lane[1].u_fifo.occupancy[6]``  +84.6
==========  ==========================================  ================================================  ========

The lane's worst path runs through two full adders of the staging count into the claim register::

     4    3.1  148.2  149.8  334.5 v _26149_/SN (FAx1_ASAP7_75t_R)
     3    1.6   88.2  129.7  464.2 v _26157_/SN (FAx1_ASAP7_75t_R)
                             616.9   data arrival time
                             687.9   data required time
                              71.0   slack (MET)

The gather's reorder buffer head, which missed by 121 ps in the plain timing of the netlist, meets after
placement and repair with 37.5 ps to spare.

Congestion
----------

The global route estimate has no overflow at any level. The lane's tightest spot uses 79% of the routable
capacity, the top's 116% in the channel east of lane 1, and 4.6% of the gather partition's area is above its
capacity, tightest at 120% beside the reorder macros' pin edges. The gather's M4 and M6 carry a third
of their tracks:

::

    M4              267108         86041           32.21%             0 /  0 /  0
    M6              236138         75307           31.89%             0 /  0 /  0

Not checked
-----------

No clock tree, hold repair, scan stitching or routing was run, so hold and the wire figures are estimates. The
top reads the partitions through views of placed layouts with ideal clocks. The power grid was built but not
analysed. The SDC, netlists and timing views were changing during the day, so a later synthesis moves these
figures.
