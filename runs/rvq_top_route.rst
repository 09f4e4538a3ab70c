Unit routing
============

The unit (``rvq_top``) was routed on the routed partitions' abstracts with
``make final LEVEL=rvq_top``. Two things had to change before it routed
clean: the way the top reaches the partitions' south-edge pins, and the
crowding in the south-west corner.

South-edge pins
---------------

The first detailed route ended with 304 violations, and extraction refused the
layout::

    Violations left: 159 Short on M5, 139 Short on M6, 2 Lef58EolKeepOut on M5, ...
      6 at ( 27.57 8.63 ) - ( 28.71 8.72 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

All 297 shorts lay at y = 8.63 to 8.72 um, on the scan, clock and reset pins
that every partition has on M5 at its south edge, against ``inst:u_front`` and
``inst:u_stageN``. The raw abstract blocks M1 to M6 from y = -0.023 um, since
the partition's M5 supply straps end 23 nm below its outline, so an M5 wire
from the south strip could not reach a pin without entering the obstruction.
The router went round over M6 and M7 and came down into the pin through the
obstruction.

A first fix opened a window in the obstruction over each edge pin, 0.04 um
wider than the pin on each side. It made things worse (391 M4 and 318 M5
spacing violations), because the router takes an obstruction as wide metal,
which needs 0.072 um. The abstract now only cuts away the part of the
obstruction that lies beyond the outline in front of each signal pin, 0.08 um
wider than the pin on each side, and leaves the partition's own area blocked.

Corner congestion
-----------------

With the pins reachable, global routing overflowed on 92 gcell edges (at 15%
derating), all in the south strip between x = 10 and 30 um, under the front
end. The ingress logic sat beside the stream pins, which were 4 M4 tracks
apart and filled only the lower 52 um of the west strip, and spilled into the
south strip. The stream pins of the unit and the vector pins of the front end
are now 6 tracks apart, and the top places at a density of 0.50.

=======================  ==========  ==========  ==========
figure                   first       pins open   final
=======================  ==========  ==========  ==========
pin step (M4 tracks)     4           4           6
place density            0.60        0.60        0.50
routing derating         25%         15%         10%
overflowing edges        424         92          1
router violations        304         0           0
setup WNS at SS          --          +36.8 ps    +52.5 ps
hold WNS at FF           --          +7.7 ps     +7.9 ps
=======================  ==========  ==========  ==========

The last overflowing edge is a vertical gcell edge with one track, at
(39.9, 6.3) um under the front end's east corner, and global routing reports
free tracks on it. The detailed route has no violation.

Clock and hold
--------------

The tree balances the partitions' clock pins against the top's own 4,017
flops with the latency of each partition's view. At SS the registers arrive
at 377 ps on average, spread over 55 ps, and the port registers lie within
26.1 ps of the mean; the clock-pin slew is 38.6 ps at the typical corner.

Hold repair added 1,811 buffers after the tree and 1,503 after global
routing. The input stream has no minimum delay outside, and its port
registers are clocked up to 29 ps after the mean arrival, so most input bits
need a buffer.

Not checked here: sign-off of the unit and its DRC on the merged stream.
