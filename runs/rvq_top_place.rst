Unit placement
==============

The unit (``rvq_top``) was placed with ``make place LEVEL=rvq_top``, with the
five partitions as hardened blocks. Each partition's abstract and timing views
were written from its placed database, one corner a session, from its
constraints without port drivers. The abstract blocks M1 to M6 over the whole
partition but for the top's M6 corridors.

Floorplan
---------

==========  ===========  ===================
instance    origin (um)  outline (um)
==========  ===========  ===================
u_front     13.824       29.376 x 120.96
u_stage1    53.568       86.4 x 120.96
u_stage2    150.336      86.4 x 120.96
u_stage3    247.104      86.4 x 120.96
u_stage4    343.872      86.4 x 120.96
==========  ===========  ===================

The unit is 452.736 x 129.6 um (3.49:1), with channels of 10.368 um, an 8.64
um south strip and partition origins on the 1.728 um and 8.64 um grids. It is
wider than 3:1 because the stage's memory row, not its logic, sets the stage's
width.

Constant front-end outputs
--------------------------

The first early check found 368 inputs of ``u_stage1`` unconstrained::

    fail endpoints/func: 368 endpoints are unconstrained: u_stage1/in_beams[100], ...

Those inputs are driven by tied outputs of the front end, which have no arc in
its view. The top's constraints now hold the tied pins at 0 and 1 by case
analysis, and the check passes.

Result
------

::

    setup WNS 141.9 ps, TNS 0.0 ps, hold WNS -12.6 ps (ideal clocks)
    cells 12258 (flops 4017, clock gates 627, buffers and inverters 5662), taps 5748
    utilization 20.6% (cells and taps 2434.7 um2 over 11802.8 um2)

The top has 9,793 cells of its own against the 25,000 of the plan. Its eight
chains hold 502 or 503 flops each. The partition views rest on placed, untimed
clocks and estimated wires, so the top's slack across partition pins is an
estimate. Routing of the broadcast in the corridors, the clock tree and flat
timing were not run.
