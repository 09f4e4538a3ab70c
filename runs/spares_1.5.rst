Release 1.5 spare cells
=======================

Release 1.5 puts spare cell groups into the base layers of every level
(specification, Spare cells). The partitions get them in the fill of their
release 1.3 ECO databases; the top is laid out again as release 1.4.1 lays it
out, on the spare partitions' views, with its own groups placed after
placement. This record gives the spares of each level, the builds of the top
that led to the delivered one, the top against release 1.4.1 with the causes
of its rises, and the sign-off figures.

Spares by level
---------------

``make check-spares`` on the sign-off run's build (commit ``b905f88``). The
share is the spare area over the level's other standard cells; the reach is
the farthest logic cell from every cell of its nearest group.

==============  ======  ===========  ==========  ======  =========  ============
level           groups  spare cells  area (um2)  share   reach      logic cells
==============  ======  ===========  ==========  ======  =========  ============
``rvq_stage``   50      500          46.66       1.003%  17.9 um    28,292
``rvq_front``   20      200          18.66       1.012%  17.5 um    10,909
``rvq_top``     40      400          37.32       1.249%  23.3 um    20,144
==============  ======  ===========  ==========  ======  =========  ============

Each partition's spare stage routed the tie nets incrementally and ended
with no router violation (the stage's had 83 after the first pass and none
after the third), and its fill step placed no filler. The stage's ECO database and every level's release 1.2 database
were rebuilt byte for byte equal to release 1.4.1's sign-off build, so the
spares are the only change in the partitions. Their abstracts equal the base
flow's, and ``make check-view-arcs`` found every view's 1,152 (stage) and 772
(front end) pins and 1,721 and 639 arcs equal to the base flow's.

Builds of the top
-----------------

==========================================  ===========================================================
build                                       result
==========================================  ===========================================================
groups at their places, legalized           318 logic cells beyond 25 um (worst 31.2 um): a group in a
with the rest                               crowded channel moved 19 um in legalization
groups in the nearest free sites after      ``make check-clock`` failed: a port register 12.5 ps (SS)
placement, held (FIRM)                      and 13.2 ps (FF) from the aim, over the plan's 10
a small group of gates keeps its own tap    37 taps, single-register taps with 7 delay cells each
unless its place has one of its kind        (3,290 hold buffers)
only groups of port clock gates keep their  ``make check-clock`` passed; ``make check-spares`` failed by
own tap; the cover at 24 um                 0.16 um (25.16 um to a group's farthest cell)
the cover at 23 um (delivered)              both checks pass
==========================================  ===========================================================

The port register of the second build, ``u_ingress.queue_user[33]``, hangs on
a leaf clock gate (5 flops) whose group was too small for a tap and had joined
the tap of the free port registers of its stretch. The tree builder balanced
the two kinds of branch coarsely: on the global routes the tap's sinks spread
from 812.1 to 848.5 ps, the gated ones earliest, and no flavor of the tap's
delay cells can fix a spread inside one tap. Groups of port clock gates now
join only other gates, or keep their own tap. The same build with the old
rule missed the bound again (10.9 ps at SS).

A fault of the flow was found on the way: the partitions' spare settings were
given to their stage as make variables of its target, which make passes to
every prerequisite, so that a rebuild placed spares into the base
partitions' placement. Each ECO stage now gets its own environment in its
command, and the base databases were rebuilt and compared equal to release
1.4.1's.

The top against release 1.4.1
-----------------------------

Release 1.4.1 from its sign-off run (commit ``77068f8``), release 1.5 from
this one. Hold buffers are the cells named ``hold``; the clock network is the
power of its parts at the workload, typical corner, from the sign-off power
run's instances.

==================================  ==============  ==============  =========
figure                              release 1.4.1   release 1.5     change
==================================  ==============  ==============  =========
top's own power                     4.757 mW        5.253 mW        +0.496
clock network (sign-off figure)     3.865 mW        4.370 mW        +0.505
leaf trees                          383 cells,      438 cells,      +0.313
                                    2.821 mW        3.134 mW
tap delay cells                     52, 0.115 mW    125, 0.254 mW   +0.140
tap buffers                         22, 0.279 mW    27, 0.337 mW    +0.058
trunk, drivers and clock gates      0.651 mW        0.645 mW        -0.006
registers                           4,089, 0.841    4,129, 0.840    0.000
spares (leakage only)               --              0.0002 mW       +0.000
hold buffers                        2,788           3,264           +476
top's cell area (sign-off)          2,955.4 um2     3,025.9 um2     +70.5
setup at SS, sign-off               +31.6 ps        +34.2 ps
hold at FF, sign-off                +8.8 ps         +8.2 ps
synthesized top                     9,916 cells     9,937 cells
==================================  ==============  ==============  =========

The rise is in the clock network and the hold buffers; of the cell area's
70.5 um2, the spares are 37.3. By part, from ``flow/accounting.py`` on both
sign-off runs (run records "Buffers and power by origin" of releases 1.4.1
and 1.5):

=====================================  ===============  ===============  ========
part                                   release 1.4.1    release 1.5      change
=====================================  ===============  ===============  ========
port taps: leaf trees                  164, 1.499 mW    182, 1.800 mW    +0.301
port taps: delay cells                 39, 0.085 mW     89, 0.179 mW     +0.094
port taps: tap buffers                 15, 0.200 mW     19, 0.248 mW     +0.048
register taps: delay cells             13, 0.030 mW     36, 0.075 mW     +0.045
register taps: leaf trees              80, 1.307 mW     79, 1.317 mW     +0.010
other parts of the clock network       0.744 mW         0.751 mW         +0.007
hold buffers ending on flop D          1,490            1,536            +46
hold buffers ending on an output port  122              353              +231
hold buffers ending on flop SI         416              486              +70
hold buffers ending on a partition     530              501              -29
pin
hold buffers on inverted D and logic   24               168              +144
other hold buffers                     206              220              +14
hold repair after the tree, after      1,348 and 1,440  1,605 and 1,659  +476
global routing
=====================================  ===============  ===============  ========

The clock network rose in the port taps, and the hold buffers at the output
ports and on the inverted paths into registers. Three builds of the
top, each with one change of release 1.5 taken back, and one on release
1.4.1's partition views, show where it comes from:

==========================================  ===========  =====  ===========  ==========  =============
build                                       synthesized  taps   tap delay    leaf cells  hold buffers
                                            top cells           cells
==========================================  ===========  =====  ===========  ==========  =============
release 1.5 as delivered                    9,937        27     125          438         3,264
without the top's spares                    9,937        --     --           --          3,228
without the output delay rewrite            9,937        27     125          438         3,264
with release 1.4.1's tap rule               9,937        24     76           460         3,265
on release 1.4.1's partition views          9,916        25     75           363         2,791
release 1.4.1                               9,916        22     52           383         2,788
==========================================  ===========  =====  ===========  ==========  =============

The top's synthesis reads the partitions' timing views. The spare stage
routed the tie nets and moved some neighbouring wires, which changed a few
numbers of those views (a pin's smallest load index from 1.030 to 1.066 fF,
for one), and the top then synthesized to 9,937 cells instead of 9,916 and
placed differently. On that placement the south strip's port taps came 40 ps
earlier at the clock stage (south1_ports 273.1 ps against 312.2) and a late
group in channel 0 (398.7 ps) held the register trunk's shared delay to 4
cells instead of 10, so each tap took its own: that is most of the clock
network's rise and of the hold buffers'. On release 1.4.1's views the same
flow gave 2,791 hold buffers. The top's own spares account for 36 hold
buffers, and the tap rule for 3 taps and 49 delay cells of this build. The
output delay rewrite changed no cell and no slack of the delivered build:
its repair after routing had no output-port path to mend at either reading.

Timing correlation
------------------

``make eco-correlation`` on the sign-off run passed: func SS setup -0.061 ps,
FF hold -0.002 ps, shift SS setup -0.080 ps, FF hold -0.002 ps. Output paths
no longer bind the flow's worst slack; with the output delays written
against their reference register, ``make eco-correlation-path`` on
``m_axis_tdata[177]`` (func, SS, setup), now taken from the command line,
gave 142.537 ps against sign-off's 142.142 ps (+0.395 ps), where release
1.4.1's flow read such paths up to 62 ps low.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
``b905f88`` with a fresh ``build/``: 34 of 34 steps in 65:08, SIGNOFF PASS
at ``rvq_stage.spare``, ``rvq_front.spare`` and ``rvq_top.spare`` (run record
"Sign-off run"). The spare figures above, the top's in the table against
release 1.4.1, and the unit's:

============================  ===============  ===============
figure                        release 1.4.1    release 1.5
============================  ===============  ===============
unit power (mW)               198.53           199.03
unit cell area (um2)          23,397.6         23,673.6
flat setup SS / hold FF (ps)  +6.33 / +6.82    +6.33 / +6.82
port register from the aim    8.4 / 9.0        5.3 / 7.2
(ps, SS / FF)
partition drivers from the    35.1 / 19.6      25.8 / 18.3
aim (ps, SS / FF)
============================  ===============  ===============

What failed or went unchecked
-----------------------------

* The top's own power misses release 1.3.1's 3.84 mW (5.253 mW), and its
  hold buffers rose to 3,264, for the causes above.
* The four-build figures of release 1.4.1 (the partition drivers' move and
  one build's port register) were not measured again.
* The flat timing and the scan checks now count the spare flops apart: their
  tied clock pins are left out of the unclocked count and their flops out of
  the chains' count. The flat timing's filter was run on a sample with one
  other unclocked pin, which it still counted as a gap; the scan checks were
  seen failing on the spares before the change.
* No metal-only change was made with the spares in this release; the joins
  of a spare flop's clock and of a chain link are planned, not tried.
