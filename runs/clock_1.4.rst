Release 1.4 clock
=================

Release 1.4 lays the top out again with the clock structure of the
specification's Clock structure of release 1.4: a trunk drawn by
``flow/clock_trunk.tcl``, taps for the top's register groups, the tree builder
only under the taps, hold aims at the partition inputs that the top launches,
and the top's setup and hold repair on sign-off's extraction after detailed
routing. The partitions are release 1.2's with the release 1.3 ECO, unchanged.
This record gives the builds of the release side by side, the trials that led
to them, the correlation of the flow's final timing with sign-off, and the
top's hold buffers, cells, area and power before and after.

Builds
------

Every build is of commit ``ae9d29f``, at four threads, followed by
``make check-clock``, ``make flat-timing`` and ``make check-budgets`` on the
same unit.

* (a) the delivered top: ``make eco-top``, on the ECO partitions' views. The
  sign-off run of commit ``ae9d29f`` built the same top (run record "Sign-off
  run").
* (b) the partitions' views changed: ``make handoff LEVEL=rvq_top
  TOP_CLOCK=trunk`` in a checkout whose ``build/`` holds the release 1.2
  partitions, so the top reads their base views.
* (c) the top's repair settings changed: as (a) with ``HOLD_MARGIN=8``, the
  hold repairs before detailed routing keeping 8 ps instead of 9 ps.
* (d) the top's placement changed: as (a) with ``PLACE_DENSITY=0.55`` instead
  of 0.50.
* release 1.3.1's top (the tree builder's tree, on the partitions' base
  views), as the project's root builds it in ``build/rvq_top``, measured by
  the same clock check.

Clock
~~~~~

Figures of ``make check-clock`` (ps, SS / FF). The aim is the mean of the
partitions' registers, each partition's clock pin plus its view's insertion.
The move is the largest difference between builds (a) to (d).

=============================================  ===========  ===========  ===========  ===========  ===========  ==========  ==========
figure                                         1.3.1        (a)          (b)          (c)          (d)          move        plan: in a
                                                                                                                            build, move
=============================================  ===========  ===========  ===========  ===========  ===========  ==========  ==========
partitions' registers, spread (limit 14)       10.8 / 12.1  4.9 / 11.8   9.9 / 11.6   4.9 / 12.1   3.6 / 11.5   6.3 / 0.6   10, 8
partition clock pins, spread                   8.8 / 5.6    16.2 / 3.2   21.4 / 6.3   16.2 / 3.2   15.0 / 1.3   6.4 / 5.0   --
port registers from the top's mean (limit 20)  14.8 / 10.7  12.4 / 14.7  13.5 / 12.7  11.8 / 14.8  9.6 / 10.6   3.9 / 4.2   --
port registers from the aim                    14.8 / 15.8  17.2 / 13.2  19.0 / 10.6  16.7 / 12.9  15.7 / 12.3  3.3 / 2.6   10, 14
the top's mean from the aim                    -0.1 / +5.1  -5.5 / +1.5  -5.5 / +2.1  -5.1 / +1.9  -10.0 /      4.9 / 3.8   5, 5
                                                                                                   -1.7
aim                                            404.5 /      403.6 /      406.3 /      404.1 /      403.8 /      2.7 / 2.0   --
                                               231.0        231.7        233.6        231.8        231.6
slew at a partition clock pin, SS (limit 30)   14.0         12.3         12.3         12.2         12.3         --          30
clock check                                    PASS         PASS         PASS         PASS         PASS
=============================================  ===========  ===========  ===========  ===========  ===========  ==========  ==========

Every build passes the clock check, and every figure moves between builds by
less than the plan allows. Three of the plan's bounds in a build are missed in
every release 1.4 build:

* The partitions' registers spread 11.5 to 12.1 ps at FF against 10 ps. The
  front end's chain is set to the worse of its SS and FF errors, and its wire,
  about 60 um longer than a stage pin's, is a larger share of its delay at FF:
  its registers stand 2 to 5 ps ahead of the stage's at SS and 11 to 12 ps
  behind at FF.
* Port registers stand 15.7 to 19.0 ps from the aim at SS against 10 ps: the
  west strip's ``port_data`` and ``queue_data`` registers sit early on their
  taps' leaf trees (the taps' trims are set at SS on the global routes, and
  the plan's second setting after detailed routing is not built).
* The top's mean stands 5.1 to 10.0 ps ahead of the aim at SS against 5 ps.

Release 1.3.1's top, measured the same way, misses the register spread at
both corners and the port registers' bound at both.

Timing, cells and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final figures are on sign-off's extraction for the release 1.4
builds and on the flow's own for release 1.3.1. Flat timing is the project's
``make flat-timing``; its worst paths lie inside the partitions, which no
build changes. Hold buffers are the ``hold`` cells of the final DEF.

==========================  ==========  ==========  ==========  ==========  ==========
figure                      1.3.1       (a)         (b)         (c)         (d)
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS at SS (ps)        +31.2       +29.6       +38.1       +33.2       +44.4
hold WNS at FF (ps)         +7.9        +7.0        +8.4        +7.6        +8.7
flat setup SS / hold FF     +6.33 /     +6.33 /     +6.33 /     +6.33 /     +6.33 /
                            +6.82       +6.82       +6.82       +6.82       +6.82
top's cells                 20,362      20,014      20,086      20,040      19,445
hold buffers                3,224       3,109       3,222       3,059       2,945
==========================  ==========  ==========  ==========  ==========  ==========

Port budgets
~~~~~~~~~~~~

Earliest arrival of each group at FF over the slots and both modes, against
the minimum plus the launching register's margin (``make check-budgets``, ps).
Every build passes.

========================  ========  ===========  ======  ======  ======  ======
group                     needed    1.3.1        (a)     (b)     (c)     (d)
========================  ========  ===========  ======  ======  ======  ======
front end ``vec_*``       22        13.9         40.9    32.4    42.8    36.7
front end                 29        27.6         57.4    47.2    59.8    57.6
``issue_credit``
front end ``scan_in``     22        26.9         46.1    46.7    40.8    41.8
front end ``rst_n``       22        58.5         56.9    49.0    56.4    50.3
stage ``cb_*``            17        30.0         30.1    27.0    30.1    26.6
stage ``in_*``            21        28.1         30.0    30.6    30.1    30.4
stage ``scan_in``         22        37.5         40.9    37.2    40.7    38.1
stage ``rst_n``           22        47.7         42.5    44.9    43.0    44.7
========================  ========  ===========  ======  ======  ======  ======

Release 1.3.1's column is its sign-off run's, checked against release 1.3.1's
margins; against release 1.4's, its ``vec_*`` and ``issue_credit`` fall
short. The earliest arrivals move by up to 10.4 ps (``vec_*``) and 12.6 ps
(``issue_credit``) between the four builds, inside the top's 22 ps margin.

Clock latency
~~~~~~~~~~~~~

Mean clock arrival from ``clk`` (ps, SS / FF), from the flat timing, which
writes it into the hand-off package.

====================  =============  =============  =============  =============  ==========
registers             (a)            (b)            (c)            (d)            move
====================  =============  =============  =============  =============  ==========
the whole unit        402.5 / 229.5  405.6 / 231.9  403.0 / 229.7  402.0 / 228.9  3.6 / 3.0
the top's             398.1 / 233.2  400.8 / 235.7  399.0 / 233.7  393.8 / 229.9  7.0 / 5.8
====================  =============  =============  =============  =============  ==========

Trials
------

These builds of the same partitions led to the delivered design; each was
judged on the clock check, the flat timing and the port budgets.

* The prototype's front end chain, two cells from the partition root sized on
  the placement's estimate toward the stage pins, put the front end's
  registers 19.1 ps behind the stage's at FF. Sized toward the stage's
  registers and again on the global routes, 14.5 ps, over the clock check's
  14 ps. ``BUFx24`` cells in its list changed no choice. Four cells from the
  clock net, 13.4 ps; with their flavors set again on sign-off's extraction
  after routing, 11.8 ps, build (a).
* Hold aims with a 3 ps allowance left one broadcast input 0.34 ps short of
  its 22 ps margin in the flat timing; the allowance is 5 ps.
* Hold aims at every partition input, the handoff inputs included, put hold
  buffers on three handoff nets between the second and third stages, which the
  hand-off's pin check found; the aims now skip inputs that a partition
  launches.
* The repair after detailed routing with the timer's padding against coupling
  added 1,128 hold buffers where no endpoint was under its 6 ps margin (1,462
  with the 5 ps allowance); without padding it added none.
* The same repair without padding at every stage left 2,642 hold buffers, but
  its setup slack fell to +1.9 ps at SS, so the stages before detailed routing
  pad as before.
* The trunk's cells drove nets of their own names, which the sign-off
  command's netlist reader refused (113 names); the nets are named apart.
