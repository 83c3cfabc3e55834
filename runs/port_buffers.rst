Port buffers
============

The first sign-off run of the routed lane (layout checks only) passed everything but one electrical item, which
wants a buffer or pad on every port that switches::

    FAIL  electrical   12 of 13 items passed, 132 s
            fail port_buffers: 43 ports meet logic with no buffer or pad between: dist_last[0], dist_last[1],
            dist_valid[0], dist_valid[1], fill_count[0] and 38 more

The placement's repairs had buffered most ports on their own, for slew or hold, but not those whose register
stands right at the pin. The placement stage now buffers every port before its first repair (``buffer_ports``).
The clock port is left out, and so is ``scan_en``, which is held by case analysis in both modes.

==========  ====================  ==============================
Level       Buffers added         port_buffers in sign-off
==========  ====================  ==============================
slu_lane    172 in, 264 out       43 ports failed, then passed
slu_gather  627 in, 596 out       passed
slu         734 in, 1164 out      passed
==========  ====================  ==============================

The buffers cost the lane nothing in setup. In the gather partition they lengthen the AXI ready path, whose repair
is recorded under setup and hold repair.
