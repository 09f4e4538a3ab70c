Routing and the first sign-off runs
===================================

Every level was taken from placement to GDS with ``make handoff``: clock tree
with the constraints read again after it, repair at the slow and fast
corners, global and detailed routing, fill, final netlist, SPEF per corner,
GDS, and the partitions' abstract and timing views from their routed
databases, one corner a session.

Unit shape
----------

The first placements used partitions 14 bands of 8.64 um high (120.96 um),
which made the unit 451.0 x 129.6 um, 3.49:1. The floorplan check failed it
against the required 3:1. The partitions are now 16 bands high (138.24 um),
which makes the unit 451.0 x 146.9 um, 3.07:1, and lowers the stage's
utilization from 59.9% to 49.1% at the floorplan (55.7% after routing).

Routed results
--------------

::

    rvq_stage  setup WNS 6.9 ps at slow; hold WNS 15.6 ps at slow, 6.6 ps at fast
               utilization 55.7% (cells and taps 4912.5 um2 over 8819.8 um2)
               DRT-0199 Number of violations = 0
    rvq_front  setup WNS 16.5 ps at slow; hold WNS 21.5 ps at slow, 7.4 ps at fast
               utilization 62.0% (cells and taps 1970.5 um2 over 3177.5 um2)
    rvq_top    setup WNS 54.6 ps at slow; hold WNS 23.6 ps at slow, 7.9 ps at fast

The top's tree puts the port registers within 28.9 ps of the mean arrival at
SS (the limit is 30 ps) with a clock-pin slew of 38.8 ps at the typical
corner.

Sign-off of the partitions
--------------------------

``signoff run signoff/rvq_stage.toml`` (run ``rvq_stage_full``) failed
``structure`` on 32 unread inputs, the top byte of each incoming path, which a
stage shifts out by design; they are now listed with their reason. It also
showed the second review's case S1: on a workload that used set B only, the
set A SRAMs drew 0.13 mW and the set B SRAMs 3.61 mW of Liberty power. The
workload now swaps before every vector, and the second run
(``rvq_stage_full2``) gives every SRAM 1.96 mW, 5.06 mW with the added
3.1 mW.

==========================  ================  ================
figure                      rvq_stage_full2   rvq_front_full
==========================  ================  ================
setup slack (SS)            +12.0 ps          +21.6 ps
hold slack                  +6.5 ps           +7.6 ps
power (workload, TT)        48.4 mW           15.95 mW
IR drop (limit 1%)          0.56%             0.89%
clock skew                  23 ps             28 ps
DRC, router violations      0, 0              0, 0
mutants (all, control)      97%, 80%          97%, 90%
==========================  ================  ================

Both runs failed only ``record`` (no recorded figures yet); the front end also
failed ``structure`` on its 400 tied handoff bits, now listed, after which the
check passes.

After the stage's repair margin was raised to 15 ps (see the flat timing
record), both partitions were run again in full with ``--record``:

::

    SIGNOFF PASS rvq_stage: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rvq_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The stage's setup slack is then +20.6 ps and its hold slack +5.9 ps, with
IR drop 0.57% and 48.5 mW at the workload.

Not run here: IR drop of the unit at bump positions.

IR drop of the unit
-------------------

The first full run of the top fed each rail at 42 single points, one at the
centre of each bump of the staggered array that the specification gives, and
failed:

::

    fail drop/VDD: 3.1579 % (at most 2), 22.1 mV at clkbuf_leaf_78_clk (333.396, 30.51)
    fail drop/VSS: 2.6446 % (at most 2), 18.5 mV at u_stage2 (191.808, 57.959)

A single point crowds the whole bump's current into one spot of a 1.6 um M9
strap, while a bump's 16 um pad lands on the strap over its whole length. Each
bump is now fed at five points 4 um apart along its strap, which is what the
pad does. The unit's power at the workload is 213.6 mW.

==============  ==========  ==========
rail            before      after
==============  ==========  ==========
VDD             3.16%       1.60%
VSS             2.64%       1.64%
==============  ==========  ==========

The partitions' own drop (0.57% and 0.89%) comes on top, within the 3% that
the requirements give each rail.

Sign-off of the unit
--------------------

With the bumps fed over their pads, the top's full run failed only DRC::

    fail rule/V6.S.1-2-3: 33046 of 'Min. spacing between V6 : 45nm' at (13.31, 5.13) in rvq_top, ...

The markers lay in the via stacks that join the top's M2 rails to its M7
straps in the strips and channels, where pdngen's default array puts V6 cuts
closer than 45 nm. That stack now uses a 78 nm cut pitch, as the M6-M7
connection to the partitions already did. The top was rebuilt and run again:

::

    SIGNOFF PASS rvq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its setup slack is +41.3 ps and hold +7.8 ps on the partitions' views, IR
drop 1.64%, 213.2 mW at the workload, and 113,583 synthesized cells over all
levels. Flat timing after the rebuild reads +4.2 ps setup at func/SS and
+6.0 ps hold at FF, and all eleven bench runs pass on the flat netlist.
