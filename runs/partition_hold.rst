Hold into the partitions: views against flat timing
===================================================

Flat timing of the final layouts of the last record (top ``finish-21``) missed hold at FF in the functional
mode by 0.5 ps in both revisions, on the path from ``scan_in[4]`` into a scan input of ``u_lane0``. The top's own
sign-off, which times the partitions by their timing views, passed the same path. Runs ``finish-22`` and
``finish-23`` take the miss out at its cause. You can repeat them with ``make finish`` and ``make eco``, then
``make flat-timing`` and ``make flat-timing-eco``.

Cause
-----

The top's own timing read the path at +9.4 ps on the flow's extraction of ``finish-21``, with a hold arc of
111.0 ps at ``u_lane0/scan_in[4]`` in the lane's FF view::

     277.7  277.7   clock network delay (propagated)
       0.7  278.4 v scan_in[4] (in)
      15.5  293.9 v input8269/Y (BUFx2_ASAP7_75t_L)
       3.2  297.1 v u_lane0/scan_in[4] (slu_lane)
     168.6  168.6   clock network delay (propagated)
       8.0  176.6   clock uncertainty
     111.0  287.7   library hold time
               9.4   slack (MET)

Flat timing read the same path at -0.53 ps. The view folds the lane's clock tree and the path from its pin
to the register into one hold arc, and the sign-off's 5% derates, early and late, apply to cells and nets but
not to that arc. Flat timing derates the lane's tree (late, about 146 ps at FF) and its three hold buffers
(early, about 41 ps) as well, and 5% of the two is 9.4 ps, the gap between the two readings. Every input of
every partition has that gap; the scan inputs show it first, since the lane leaves them no hold margin of its
own, where its kernel inputs have about 40 ps.

Fix
---

The top's hold repair (``reserve_hold`` in ``flow/platform.tcl``, around ``repair_timing`` in the tree and
routing stages) raises the hold uncertainty at each partition's clock pin by 10% of the partition's latest
insertion delay at FF, the derates on a tree and on an inside path no longer than the tree:

==========  ================================  =======  ================================
Partition   Latest insertion at FF (finish)   Reserve  Hold uncertainty at the pin
==========  ================================  =======  ================================
slu_lane    151.5 ps                          15 ps    8 + 15 = 23 ps
slu_gather  156.9 ps                          16 ps    8 + 16 = 24 ps
==========  ================================  =======  ================================

The uncertainty is taken back after the repair, so that the flow's reports, the views and sign-off read the
constraints as written. A probe on ``finish-21`` with 24 ps at the pins found 70 endpoints under zero: three
lane scan inputs and the gather partition's AXI read data and ID inputs, whose setup slack was 62 to 65 ps.

``finish-22`` repaired them, and sign-off's slack check then found the AXI ready input short of setup::

    fail setup/func/SS: -8e-05 ns (at least 0), m_axi_arready to u_gather/m_axi_arready

That input reaches the gather partition through the port buffer alone, and its budget counts from the top's
registers, so the only margin it has is how late the partition is clocked after them (13.3 ps). The
partition's outputs to the AXI address ports had 11 ps or more. ``finish-23`` plans the gather partition
16 ps after the top's registers. The LVT sizes of the last buffer before its clock pin gave 258.5 to 266.1 ps
there, in steps of 3 to 7 ps, and did not move from 13.3 ps; RVT sizes (BUFx2 to BUFx5) now join the trim, and
the partition lands 15.6 ps after the registers. The lanes' trims, with the same choice, land within 0.9 ps of
their plan.

Before and after
----------------

======================================  ==============  ==============  ==============
Figure                                  ``finish-21``   ``finish-22``   ``finish-23``
======================================  ==============  ==============  ==============
Flat hold, FF func, base revision       -0.53 ps        +1.97 ps        +1.97 ps
Flat hold, FF func, late change         -0.46 ps        +0.75 ps        (below)
Flat setup, SS func, base revision      +10.11 ps       +11.00 ps       +13.87 ps
Top sign-off setup (``--only slack``)   +0.6 ps         -0.08 ps        +3.0 ps
Top sign-off hold (``--only slack``)    +4.1 ps         +3.8 ps         +3.2 ps
Flow's final setup, top                 +6.2 ps         +4.0 ps         +7.6 ps
Top cells                               82,461          82,203          82,199
======================================  ==============  ==============  ==============

The flat figures of ``finish-22`` and ``finish-23`` take the partitions from their whole runs and the top from
the flow's extraction, since no sign-off run of these layouts existed yet. On ``finish-23`` the worst flat hold
(+2.0 ps) is a scan hop inside a lane's bank, and ``u_lane0/scan_in[4]`` is no longer among the worst paths.
The figures of the whole runs of ``finish-23`` are in the run record Sign-off of the final layouts.
