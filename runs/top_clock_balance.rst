Balancing the top's tree against the partitions
===============================================

The top's tree has to clock its own flops together with the partitions' registers, which sit a partition's
insertion delay behind its clock pin. Four ways of building it were run on the routed partitions' views. You can
repeat the final one with ``make finish-slu``. Arrivals are at SS, midway between early and late, and a
partition's registers are its pin's arrival plus its planned insertion delay (235 ps in a lane, 250 ps in the
gather partition).

Builder alone
-------------

The builder reads a partition's latest internal path from its timing view (265 to 310 ps in a lane), not its mean,
and it left the partitions spread over 40 ps. Lanes 2 and 3 came out about 40 ps before the top's flops::

    u_lane0 clock pin 267 ps     u_lane2 clock pin 223 ps     top flops 497 ps
    u_lane1 clock pin 260 ps     u_lane3 clock pin 221 ps     u_gather clock pin 263 ps

Delay buffers at the partition pins
-----------------------------------

The flow now measures each partition after the tree is built and puts delay buffers in front of each one that is
early. With ``BUFx4`` cells (about 24 ps) the partitions ended anywhere from 0 to 23 ps late, and ``BUFx12f``
cells (about 14 ps) brought them within 8 ps. The kernel and AXI port paths into the partitions were then the
worst of the top, within a few picoseconds of zero either way, because the top's 500 ps tree adds about 25 ps of
late derate to the reference clock of every port.

A trunk of its own for the partitions
-------------------------------------

To shorten the top's tree, the partition pins were taken off the clock net, the flops' tree was built alone (299
to 323 ps), the partitions got a small tree of their own from the clock port, and the flops' tree was then
delayed to meet them. The top's flops came down from 536 to 464 ps. But the partition trunk's long wires read
about 13 ps later on the placement's estimates than on the routed wires, so the clock tree stage padded the
kernel inputs for hold that the routed layout did not need, and setup failed::

    krd3_req_record[6] (in)                 1.7  787.2
    hold33450/Y (BUFx4_ASAP7_75t_R)        40.1  827.4
    input7614/Y (BUFx2_ASAP7_75t_L)        23.1  850.5
    hold40430/Y (BUFx2_ASAP7_75t_R)        34.6  885.1
                                                 -34.1   slack (VIOLATED)

The same path had 35.5 ps of hold slack at FF after routing, so both hold buffers were waste. This structure was
dropped.

Final
-----

The builder builds the whole tree, the flow adds ``BUFx12f`` delay buffers at the partition pins and then sizes
the last one (``BUFx3`` to ``BUFx24``) to bring each partition within about 3 ps of its plan, the top's hold
margin is 3 ps, and the gather partition is planned 7 ps late. The AXI ready input into the gather partition has
only about 5 ps between its setup and hold limits at the top. Without the sizing, a 14 ps delay buffer could not
place the gather partition inside that window.

=============================  ==========  ========================  ======================
Top tree                       Top flops   Worst setup, port path    Worst hold
=============================  ==========  ========================  ======================
``BUFx4`` delay, hold 10 ps    501.7 ps    -2.9 ps (AXI ready)       +9.2 ps
``BUFx12f`` delay, hold 10 ps  500.6 ps    -7.2 ps (krd2_req_ready)  +5.0 ps
trunk of its own, hold 3 ps    452.5 ps    -34.1 ps (krd3)           +1.4 ps
gather 5 ps late, hold 3 ps    491.2 ps    +7.3 ps (AXI ready)       -2.4 ps (AXI ready)
sized, 5 ps late, hold 0 ps    506.8 ps    -0.2 ps (AXI ready)       -0.8 ps (top flops)
sized, 7 ps late, hold 1.5 ps  512.2 ps    +8.7 ps (AXI ready)       -1.8 ps (AXI ready)
sized, 7 ps late, hold 3 ps    513.0 ps    -2.4 ps (krd2_req_ready)  +3.6 ps
=============================  ==========  ========================  ======================

Routed figures at SS (setup) and FF (hold), with the scan chains stitched from the third row on. The last row
is the final run, where the AXI ready pin meets with +2.9 ps of setup and +3.6 ps of hold. A change of the top's
settings places and routes the top again, and the pins at the partitions' edges then move by up to 6 ps.

The kernel ready output misses because of hold buffers. Its minimum output delay of 0 counts from the top's flops,
whose late derate over 500 ps of tree makes the top pad the output with three buffers (90 ps at SS), and the
lane's own budget for that output left 40 ps for the top::

    u_lane2/krd_req_ready (slu_lane)      507.0  806.7
    output8681/Y (BUFx2_ASAP7_75t_L)       21.1  827.8
    hold37012/Y (BUFx2_ASAP7_75t_R)        24.5  852.3
    hold37013/Y (BUFx2_ASAP7_75t_R)        24.9  877.2
    hold34677/Y (BUFx4_ASAP7_75t_R)        40.5  917.8
                                                  -2.4   slack (VIOLATED)

Not checked
-----------

Flat timing of the top with the partitions' netlists and parasitics was not run, so the balance is judged only
through the partitions' views.
