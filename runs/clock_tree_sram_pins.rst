SRAM clock pins and clock buffers
=================================

The first clock trees were built on the lane, from its placed database, to settle how the SRAM clock pins join
the tree and which buffers the tree uses. The figures are the clock arrival at SS, midway between early and late,
on the placement's wire estimates. You can repeat the final state with ``make cts-slu_lane``.

SRAM pins
---------

The SRAM clock pins are taken off the clock net before the tree is built, so that the builder does not give them
a tree of their own. They then have to be hung on the register tree by the flow.

Hung directly on the nearest leaf net, each SRAM added its 25 fF and up to 46 um of wire to a leaf that also
drives registers. The SRAMs came out 55 to 80 ps after the mean of the flops, and the registers on those leaves
50 ps after it::

    343.92 u_bank0.u_macro0.u_macro/clk
    361.71 u_bank3.u_macro0.u_macro/clk
    336.85 u_request.loss_q[2]$_SDFF_PP0_/CLK      (mean of the flops 279.6)

A copy of the nearest leaf buffer beside the SRAM, fed from that leaf buffer's input, took the wire off the leaf
but put it on the upper net, whose ``BUFx2`` then switched in 80 ps, and the copy drove the SRAM pin at 102 ps.
The flow now gives each SRAM a ``BUFx16f`` halfway between the leaf buffer and the pin, which splits the wire
between the two nets.

Buffers
-------

The builder chose RVT buffers of its own accord. A list of LVT buffers (``BUFx4`` to ``BUFx24``, ``BUFx24`` at
the root) shortened the tree by 37 ps, and a clock-path slew limit of 50 ps at SS (60 ps before) brought the
largest clock-pin slew down to the figures below.

===============================  ==============  ==============  ===============  ===============
Tree                             Mean of flops   Latest flop     SRAM pins        Clock-pin slew
===============================  ==============  ==============  ===============  ===============
RVT, SRAM on its leaf            279.6 ps        336.9 ps        334.7-361.7 ps   not measured
LVT, 60 ps, buffer at leaf       242.7 ps        257.1 ps        259.1-274.2 ps   72.0 ps routed
LVT, 50 ps, buffer halfway       234.2 ps        265.0 ps        250.1-267.8 ps   43.3 ps routed
===============================  ==============  ==============  ===============  ===============

The latest flops in the last row are the read slot registers of bank 3, which share the upper net of the leaf
that feeds that bank's SRAMs. None of them is a port register.

Not checked
-----------

These runs were made before scan stitching and before the port buffers. The final figures of every level are in
the clock tree document.
