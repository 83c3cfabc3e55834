Gather macro channels
=====================

The first placements of the gather partition showed the only crowded spots of the partitions: about 5% of its
area above the routable capacity in the global route estimate, tightest at 120%, always beside the pin edges of
the reorder macros. Each ``fakeregfile_128x64`` has 212 signal pins on one 33.6 um edge, and the macros stand in
back-to-back pairs whose pin edges share an 8 um channel, so 424 pins meet in each channel. The AXI pins sit over
the macro row, and their read data crosses it on M5 and M6.

Two changes were tried on the same netlist (``d06f9a10``), one at a time, against the floorplan as built:

===============================  ========  ===================  ===========
Floorplan                        WNS ps    Area above capacity  Tightest
===============================  ========  ===================  ===========
8 um channels, AXI over the row  +45.2     5.1%                 120%
12 um channels                   +34.9     5.9%                 120%
AXI pins along the whole edge    +42.0     4.5%                 121%
===============================  ========  ===================  ===========

Neither moved the tightest spot, which is the pin edge itself, and wider channels spread the logic and cost
10 ps. The floorplan keeps 8 um channels and the AXI pins over the macro row, where the read data is short. No
run overflowed, so the crowding is left for detailed routing to judge.

Not checked
-----------

Detailed routing was not run, so whether the pin edges route clean is open.
