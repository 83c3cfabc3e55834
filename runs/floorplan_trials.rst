Floorplan trials
================

Before the first netlists existed, the flow was run on a throw-away netlist of each level with the real ports and
macros (32,000 cells in the lane, 21,000 in the gather partition, 26,000 at the top). Three runs there changed
the floorplan and grid scripts.

Room beside the grants
----------------------

The first lane floorplan capped the cell density at 50% in an 8 x 10 um box beside each macro's enable pins. The
placer read the cap as a hard blockage and left every box empty, which pushed the grant logic about 11 um away
from the enables it drives, and the legality check then failed on the tap cells that stand inside the boxes (77
of them). The boxes became soft blockages of 4.32 x 4.32 um, which the placer keeps free and the legality check
accepts. The late change needs about 6 um2 beside each macro, and each box offers 18.7 um2.

=================================  ==============  =====================
Box                                Cells inside    Legality check
=================================  ==============  =====================
50% cap, 8 x 10 um                 0%              77 taps reported
Soft blockage, 4.32 x 4.32 um      0 to 5%         clean
=================================  ==============  =====================

On the real lane, the enable paths from the grant meet with 209 ps to spare.

M6 at the top
-------------

The top's first grid had M6 straps across the whole die, like a partition's. The straps over the lanes were cut
by the abstracts' M6 blockage except where the bands are open, so ten straps ran exactly through the bands that
the lanes keep for the top's wires. The top now lays no M6 straps: M5 joins M7 directly, and M7 joins the
partitions' M6 supply pins.

=========================  ============================  ===========================
Top grid                   M6 straps over lane 0         M6-M7 vias on lane 0's pins
=========================  ============================  ===========================
Straps on M5, M6, M7-M9    10 (all inside the bands)     612
Straps on M5, M7-M9        0                             612
=========================  ============================  ===========================

Abstract of the lane
--------------------

The lane's abstract blocks every layer in use over the whole die, M6 included, so the top could not have used the
bands. The abstract step now replaces the M6 blockage by rectangles between the bands, and the top's picture
shows the five bands open in every lane.

Not checked
-----------

These figures come from the throw-away netlists, whose logic is not the design's.
