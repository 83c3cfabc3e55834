Hold and setup margins at the partition edges
=============================================

Flat timing of the routed levels of run ``finish-6`` (``make flat-timing``, each partition's netlist and
parasitics read into every copy) missed hold at FF, although every level met it alone and the top met it
through the partitions' timing views::

    krd0_swap_valid (in)                          1.0  301.7
    input7534/Y (BUFx3_ASAP7_75t_SL)              8.3  310.0
    u_lane0/rebuffer1659/Y (BUFx4_ASAP7_75t_R)   18.4  328.4
    u_lane0/_28432_/Y (AND5x1_ASAP7_75t_R)       15.9  344.3
    u_lane0/u_swap.request_q$_DFF_P_/D            0.0  344.4
                                                      -13.8   slack (VIOLATED)

The swap request reaches a lane register through one buffer at the top and one gate in the lane. The top's
port is timed from the top's own registers, and at FF the lane's registers come about 40 ps after them once
the early and late derates of both trees are counted. The lane's constraints let its kernel inputs arrive at
the lane's own mean clock arrival, so the lane saw no hold problem. The gather partition's ``m_axi_rid``
inputs missed by 1.8 ps the same way.

Fixes
-----

Each partition now sets a negative minimum input delay on the inputs that come straight from the top's
ports, so that its own hold repair pads them. The size of that margin costs setup on the same paths at the
top, since the top's port budget leaves them only the port buffer and the partition's own path.

=========  ===========================================================================  =====================
Run        Change                                                                       Result
=========  ===========================================================================  =====================
finish-7   lane ``krd_*`` -20 ps, gather R channel -10 ps                               top -1.4 ps setup on
                                                                                        ``m_axi_arready``
finish-8   gather times ``m_axi_arready`` from 460 ps, with -5 ps of hold               top +14.2 ps, flat
                                                                                        hold -2.9 ps on
                                                                                        ``krd0_swap_valid``
finish-9   lane ``krd_*`` -40 ps; both partitions resynthesized with the new budgets    gather -10.4 ps hold,
                                                                                        top -22.2 ps hold on
                                                                                        ``m_axi_arready``
finish-10  AR and skid registers behind clock gates (RTL)                               top -1.9 ps setup on
                                                                                        ``m_axi_rdata``
finish-11  gather R channel -5 ps, ``m_axi_arready`` back to 440 ps with -5 ps          top -7.9 ps setup on
                                                                                        ``m_axi_arready``
finish-12  no margin on ``m_axi_arready``                                               top +9.2 ps setup,
                                                                                        +5.2 ps hold
=========  ===========================================================================  =====================

Until ``finish-9``, ``m_axi_arready`` enabled 85 AR and skid registers of the gather partition through a
buffer tree. Its longest path inside the partition was then about as long as the partition's clock tree and
its shortest a few gates, and no top could place it between both limits. The RTL now loads those registers
through two clock gates, so the input reaches two valid flags and two gate enables.

In ``finish-11`` the partition's repair had put three hold buffers (96 ps at SS) on the common part of the
path to the two valid flags, where the routed layout left them 33 ps of hold slack at FF::

    rebuffer9973/Y (INVx1_ASAP7_75t_R)     4.8  155.9
    hold9231/Y (BUFx2_ASAP7_75t_R)        10.9  166.8
    hold9232/Y (BUFx2_ASAP7_75t_R)        10.8  177.7
    hold10031/Y (BUFx4_ASAP7_75t_R)       15.3  192.9
    ...
    u_axi.skid_valid$_DFFE_PP_/D                 210.3   data arrival time
                                                  33.6   slack (MET)

The same happened at the top's kernel ready outputs in ``finish-6``, whose three hold buffers stood where
flat timing found 103.5 ps of hold slack. The flow has no step that removes hold buffers once the routed wires
show them unneeded, so such buffers stay, and a port path that gets them loses their delay at setup.

==========================  ===============  ===============
Figure                      finish-6         finish-12
==========================  ===============  ===============
Lane setup / hold           +51.2 / +3.7 ps  +22.5 / +3.1 ps
Gather setup / hold         +21.1 / +1.4 ps  +22.7 / +3.7 ps
Top setup / hold            -2.4 / +3.6 ps   +9.2 / +5.2 ps
Flat hold, func FF          -13.8 ps         +0.2 ps
Flat hold, shift FF         -9.5 ps          +5.1 ps
Flat setup, func SS         +14.5 ps         +10.9 ps
==========================  ===============  ===============

Level figures are the flow's own, on extracted wires, and the flat figures of ``finish-12`` rest on the
flow's extraction of each level. The thinnest flat hold, +0.2 ps at FF in the functional mode, runs from the
scan input ``scan_in[5]`` into lane 0, which that mode times as a port registered beside its pin. The lane's setup slack fell from +51.2 to +22.5 ps when
it was resynthesized with the new constraints (``finish-9``), with the same RTL.
