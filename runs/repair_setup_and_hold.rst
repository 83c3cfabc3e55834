Setup and hold repair in one call
=================================

The clock tree stage first repaired setup and then hold, in two calls. On the gather partition the hold repair
took back most of the setup slack, and the routed layout missed setup. You can repeat the final state with
``make route-slu_gather``.

Cause
-----

The inputs carry a minimum delay of 0 from the registers' mean clock, so the first register behind every input
needs an early path of some 40 ps at FF. The AXI ready input is also the tightest setup path of the partition.
The hold repair padded it with ``BUFx2`` cells, and the routed wires then took the rest::

    m_axi_arready (in)                      1.0  703.8
    input2268/Y (BUFx2_ASAP7_75t_R)        31.9  735.7
    hold5335/Y (BUFx2_ASAP7_75t_R)         33.5  805.4
    hold5342/Y (BUFx2_ASAP7_75t_R)         29.3  942.9
    u_axi.address_line[9]$_DFFE_PP_/D            943.0
                                                  -8.8   slack (VIOLATED)

Fix
---

The clock tree and route stages now repair setup and hold in one call (``repair_timing`` with both margins),
which returns to setup after the hold buffers are in.

================================  ============  ==========  ============  ===========
Repair                            Tree setup    Tree hold   Routed setup  Routed hold
================================  ============  ==========  ============  ===========
setup, then hold                  +1.1 ps       +11.7 ps    -8.8 ps       +9.3 ps
setup and hold together           +23.5 ps      +10.3 ps    +16.2 ps      +10.2 ps
================================  ============  ==========  ============  ===========

A setup margin of 20 ps in place of 10 ps did not help (+14.7 ps routed), because the path is held by its hold
padding and not by its logic. A later run lowered the partitions' hold margin from 10 to 5 ps, which gave the
path the rest of its slack (+21.1 ps routed, with the scan chains stitched).

Not checked
-----------

These runs were made before scan stitching. Repairing hold only on the global routes, and not at the clock tree,
was also tried and left the gather partition 16.8 ps short of hold after routing, so hold is repaired at both
stages.
