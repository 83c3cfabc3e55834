Gather macro channels in detailed routing
=========================================

The placement runs had kept 8 um channels between the gather partition's macro pairs, because wider channels did
not move the tightest spot of the global route estimate (see the record of the gather macro channels). The first
detailed route of the gather partition settled that question the other way: the router stopped after six rounds
with 837 markers left, and the count no longer fell. You can repeat both runs with ``make route-slu_gather``,
with ``macro_channel`` set in ``flow/slu_gather.cfg.tcl``.

Cause
-----

The markers sat on M4 at three pin edges, within a micron of the macros' boundaries: the channel between the index
buffer and the first reorder macro (x about 55 um), and the east edges of reorder macros 1 and 5 (x about 75 and
124 um). Each ``fakeregfile_128x64`` has 212 signal pins on one edge, between M4 supply stripes that end 48 nm
from that edge, so every pin is entered on M4 from the channel. Two facing pin edges put 424 such entries into
one 8 um channel, which also carries the channel's own logic and the hold buffers of the macro inputs::

    violation type: Corner Spacing
        srcs: net:_07492_ net:VDD
        bbox = (75.0880, 19.9440) - (75.1090, 19.9680) on Layer M4

======================  =====
Marker                  Count
======================  =====
Metal Spacing           350
Lef58SpacingEndOfLine   145
Lef58EolKeepOut         138
Short                   127
Corner Spacing          53
Cut Spacing             22
Cut Short, Open         2
======================  =====

The shorts also stopped the extraction that follows the route, so that run has no routed timing.

Fix
---

The channels were widened to 14 um (``macro_channel``). The row of macros still fits the 190 um width of lanes 2
and 3, and the outline, the pins and the placement density are unchanged.

=============  =================  ==============  ===========  ===========  =========
Channel        Router markers     Route time      Setup WNS    Hold WNS     Cells
=============  =================  ==============  ===========  ===========  =========
8 um           837 (not closing)  36 s            not timed    not timed    26,363
14 um          0                  42 s            +6.9 ps      +10.6 ps     26,499
=============  =================  ==============  ===========  ===========  =========

Both runs were made before scan stitching, with the clock tree and repair of that day. The global route of the
14 um run ends with 59 tracks over the adjusted capacity, all on edges with free tracks, so no edge is over its
real capacity.

Not checked
-----------

Channels between 8 and 14 um were not tried.
