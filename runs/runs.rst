Runs
====

Placement runs at SS, with scan flops, clock gates, 5% derates and 20 ps of
setup uncertainty, on ideal clocks. Area is that of the standard cells and
taps. No level has been routed yet, so no DRC count is given.

==========  ==========  ========  ========  =========  ========  ==========  ===========
level       reached     WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC         area (um2)
==========  ==========  ========  ========  =========  ========  ==========  ===========
rvq_stage   placement   -3.1      -3.1      -12.8      0.099     not routed  4,387
rvq_front   placement   +34.9     0.0       -12.0      0.099     not routed  1,723
rvq_top     placement   +141.9    0.0       -12.6      0.099     not routed  2,435
==========  ==========  ========  ========  =========  ========  ==========  ===========

Records: ``rvq_stage_place.rst``, ``rvq_front_place.rst``,
``rvq_top_place.rst``.
