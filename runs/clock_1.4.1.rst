Release 1.4.1 clock
===================

Release 1.4.1 lays the top out again with release 1.4's trunk and changes to
its taps and leaf trees (specification, Clock structure of release 1.4). The
partitions, the floorplan, the partitions' places and the unit's pins are
release 1.4's. This record splits release 1.4's clock power by part, gives the
attempts at it, the four builds against the clock check that now enforces the
plan's bounds, the hold buffers by cause, the timing correlation and the
common-path credit by crossing.

Clock power of release 1.4 by part
----------------------------------

``flow/accounting.py`` on the sign-off run of release 1.4 (commit
``b970218``), typical corner at the workload. Cell is the cells' internal
power, net the switching power of the nets that they drive (wire and load
pins). The registers' own clock pins count with the registers (0.84 mW, the
same in both releases).

===========================================  =====  =======  ======  ========  =======
part                                         cells  cell mW  net mW  total mW  share %
===========================================  =====  =======  ======  ========  =======
partition trunk and drivers                      9    0.076   0.047     0.123      2.7
register trunk (nodes and tap bridges)          32    0.275   0.096     0.371      8.2
front end chain                                  4    0.048   0.026     0.074      1.6
port taps: tap buffers                          13    0.108   0.033     0.141      3.1
port taps: delay cells                          68    0.095   0.036     0.132      2.9
port taps: leaf trees                           62    0.453   0.412     0.865     19.1
register taps: tap buffers                      11    0.090   0.053     0.143      3.1
register taps: delay cells                      29    0.042   0.017     0.059      1.3
register taps: leaf trees                      240    1.129   1.177     2.306     50.8
trees behind clock gates                       139    0.003   0.012     0.014      0.3
clock gates                                    627    0.304   0.004     0.308      6.8
clock network                                 1234                      4.536    100.0
===========================================  =====  =======  ======  ========  =======

Each tap's delay cells cost 4 to 13 uW (2 to 7 cells a tap). Release 1.3.1's
whole tree had 180 cells at the full clock rate, 2.56 mW, where release 1.4's
leaf trees alone had 302 at 3.17 mW, and each of the 24 taps drove its tree
through three ``BUFx12`` cells in a row (bridge, tap, the tree's root). Of the
leaf trees' 302 cells, 93 drove a single load: chains that the tree builder
added to delay the free registers to the branches behind clock gates, since
it balances both under one tap, and its clusters held a few gates each.

Attempts
--------

Each change was judged first on the clock stage alone, with the clock
network's power estimated at the workload's activity on the placement's
parasitics (4.77 mW for release 1.4's own stage, against 4.54 mW at
sign-off), and then through the routed top. Every attempt keeps release
1.4's trunk, aim and hold aims.

========================================================  ===========  =======  ========================================
change                                                    clock        leaf     result
                                                          network mW   cells
========================================================  ===========  =======  ========================================
release 1.4, as built                                     4.77         302
leaf skew 20 ps instead of 8                              4.77         302      no change: the tree builder does not
                                                                                bind on it
1: no bridge cells; a tap's delay cells ahead of its own  4.58         308      kept
input
gates and flops on taps of their own, with 1              4.76         302      dropped: as many single-load chains
leaf aim 65 ps instead of 55, with 1                      4.55         308      dropped
2: leaf clusters of up to 32 sinks within 40 um, with 1   4.28         240      kept
gates keep a buffer of their own, with 1                  4.46         268      dropped
3: register taps' trees not balanced against gated        4.06         181      kept
branches, with 1                                          (routed
                                                          3.85)
3 with leaf aim 65 ps                                     3.99         166      dropped: the register pins' slew at TT
                                                                                rose toward sign-off's 60 ps
3 without ``BUFx12`` in the trees                         4.08         237      dropped
1, 2, 3, partition driver taps, merged groups, aim 15 ps  routed 3.83  238      the structure carried on
late
========================================================  ===========  =======  ========================================

The three attempts address the three causes above. Attempt 3 leaves the
registers behind clock gates under a register tap up to 130 ps later than the
free ones (the tree builder's own skew report), which sign-off times with the
rest of the top's paths; the routed top with it kept +17.8 ps of setup and
3,001 hold buffers. The port taps keep the balanced trees, since the port
budgets count from their registers.

The delivered top (build (a) below, the sign-off run's) has a clock network of
3.865 mW against release 1.4's 4.536 mW, and its own power, 4.757 mW, stays
above release 1.3.1's 3.84 mW (``flow/accounting.py`` on the sign-off run of
commit ``77068f8``, generated record ``runs/accounting_1.4.1.rst``):

=======================================  ===========  =============
part (mW)                                release 1.4  release 1.4.1
=======================================  ===========  =============
partition trunk, drivers and front end   0.197        0.198
chain
register trunk (and 1.4's tap bridges)   0.371        0.145
tap buffers                              0.284        0.280
tap delay cells                          0.191        0.115
leaf trees                               3.171        2.806
clock gates and the trees behind them    0.322        0.322
clock network                            4.536        3.865
the top's own power                      5.428        4.757
=======================================  ===========  =============

The rest of the miss is structural: the taps' leaf trees start in the south strip and climb
their channel or strip to every group, where release 1.3.1's tree shared its
upper levels across groups, and 22 taps still drive their trees through two
``BUFx12`` cells in a row. The target is missed and listed in
``signoff/pending`` with the sign-off run's figure.

Builds
------

Builds (a) to (c) are of commit ``77068f8``, the sign-off run's, and build (d)
of ``fe47b43``, whose flow is the same (the later commit changes the partition
drivers' bound and a comment); each was followed by the clock check of
``77068f8``, ``make flat-timing`` and ``make check-budgets`` on the same
unit, at four threads. Build (a) is the sign-off run's own; a build of
``3a06fad`` outside it gave the same taps, cells and figures, as did (b) and
(c) there.

* (a) the delivered top, ``make eco-top`` on the ECO partitions' views;
* (b) the partitions' base views, ``make handoff LEVEL=rvq_top TOP_CLOCK=trunk``
  in the project's root;
* (c) as (a) with ``HOLD_MARGIN=8``;
* (d) as (a) with ``PLACE_DENSITY=0.55``.

Clock check
~~~~~~~~~~~

Figures of ``make check-clock`` (ps, SS / FF), against the bounds that it now
enforces, and the largest move between the builds from ``make clock-moves``.
The aim is the mean of the partitions' registers.

=============================================  =======  ===========  ===========  ===========  ===========  ===========  =======
figure                                         bound    (a)          (b)          (c)          (d)          move         bound
                                                                                                                         move
=============================================  =======  ===========  ===========  ===========  ===========  ===========  =======
partitions' registers, spread                  14       9.2 / 11.6   9.4 / 8.9    5.8 / 13.6   6.4 / 7.0    3.7 / 6.6    8
slew at a partition clock pin, SS              30       12.4         12.4         12.4         12.5         --           --
port registers from the aim                    10       8.4 / 9.0    6.2 / 7.3    8.5 / 8.3    11.7 / 9.7   11.1 / 12.0  14
                                                                                                            (register)
the top's mean from the aim                    5        +4.0 / +2.9  +0.6 / +2.1  +3.3 / +2.5  +0.3 / +1.1  3.7 / 1.8    5
partition drivers from the aim                 45       35.1 / 19.6  22.2 / 13.3  43.7 / 20.7  16.2 / 12.8  39.6 / 20.6  14
                                                                                                            (register)
port registers from the top's mean (limit)     20       10.4 / 11.9  6.4 / 9.4    10.0 / 10.8  12.0 / 8.6   --           --
aim                                            --       410.5 /      409.5 /      409.7 /      415.5 /      6.0 / 4.2    --
                                                        236.6        235.8        235.7        239.9
input stream registers, mean latency           --       411.3 /      409.4 /      411.3 /      416.6 /      7.3 / 7.8    --
                                                        239.6        237.1        238.1        244.9
output stream registers, mean latency          --       412.0 /      411.2 /      411.4 /      414.9 /      3.6 / 2.6    --
                                                        237.1        239.4        236.8        237.2
transition at ``clk``                          --       20.9 / 10.6  22.3 / 11.3  21.2 / 10.8  22.2 / 11.2  --           --
clock check                                             PASS         PASS         PASS         FAIL
=============================================  =======  ===========  ===========  ===========  ===========  ===========  =======

Three builds pass the check and build (d) misses it by 1.7 ps:
``u_ingress.queue_data[553]`` stands 11.7 ps from the aim at SS. Its tap,
``south0_ports``, stands 11.8 ps early at SS and 9.7 ps late at FF on
sign-off's extraction, a spread between the corners that no flavor of its
delay cells can close, since a flavor moves both corners the same way.

Port registers move by up to 12.0 ps between builds, within the 14 ps that the
top's 22 ps budget margin assumes. The partition drivers do not: the most
moved, ``u_broadcast.cb_even[0]``, stands 39.6 ps apart at SS between builds
(c) and (d). The drivers hang behind clock gates on the port taps, whose trees
the tree builder balances only coarsely (up to 34 ps of skew in its own
reports), and which gates share a tree moves with the placement. Their bound
in a build is what the builds meet (45 ps); their movement stays a miss of
the plan (design review, F4). ``make check-budgets`` holds every arrival that
they launch at its minimum plus 22 ps in every build, so no budget is broken
by it in these four.

Timing, cells and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final figures on sign-off's extraction, one mode and corner a
session; flat timing from ``make flat-timing``; hold buffers are the ``hold``
cells of the final DEF, and the clock network's power is estimated at the
workload on the final parasitics at the typical corner.

==========================  ==========  ==========  ==========  ==========  ==========
figure                      1.4 (a)     (a)         (b)         (c)         (d)
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS at SS (ps)        +37.9       +31.5       +27.2       +30.8       +10.9
hold WNS at FF (ps)         +8.5        +8.8        +8.1        +8.1        +8.6
flat setup SS / hold FF     +6.33 /     +6.33 /     +6.33 /     +6.33 /     +6.33 /
                            +6.82       +6.82       +6.82       +6.82       +6.82
top's cells                 20,015      19,598      20,152      19,524      19,181
hold buffers                3,110       2,788       3,220       2,706       2,704
clock network (mW)          4.54        3.87        4.27        3.87        4.32
==========================  ==========  ==========  ==========  ==========  ==========

Port budgets
~~~~~~~~~~~~

Earliest arrival of each group at FF over the slots and both modes, against
the minimum plus the launching register's margin (``make check-budgets``,
ps). Every build passes.

========================  ========  ======  ======  ======  ======
group                     needed    (a)     (b)     (c)     (d)
========================  ========  ======  ======  ======  ======
front end ``vec_*``       22        37.1    36.4    37.2    31.9
front end                 29        44.9    61.7    40.3    54.7
``issue_credit``
front end ``scan_in``     22        41.3    37.4    38.3    35.9
front end ``rst_n``       22        60.3    58.7    58.3    47.5
stage ``cb_*``            17        24.2    27.3    25.1    25.7
stage ``in_*``            21        29.9    30.3    30.0    30.0
stage ``scan_in``         22        34.2    32.4    34.7    28.6
stage ``rst_n``           22        43.4    44.3    43.1    35.0
========================  ========  ======  ======  ======  ======

Clock latency
~~~~~~~~~~~~~

Mean clock arrival from ``clk`` (ps, SS / FF), from the flat timing.

====================  =============  =============  =============  =============  ==========
registers             (a)            (b)            (c)            (d)            move
====================  =============  =============  =============  =============  ==========
the whole unit        410.8 / 234.7  409.7 / 234.1  409.7 / 233.5  415.3 / 238.0  5.6 / 4.5
the top's             414.5 / 239.4  410.1 / 237.9  413.0 / 238.2  415.8 / 240.9  5.7 / 3.0
====================  =============  =============  =============  =============  ==========

Trials on the way
~~~~~~~~~~~~~~~~~

* With the taps set again after routing by their registers' mean, port
  registers stood up to 21 ps from the aim; set by the middle of their
  earliest and latest registers, 14.2 ps, since a tap's partition drivers
  spread wider than its port registers; set by the register furthest from the
  aim against its kind's bound, 8.8 ps.
* The scan order moved a top chain's first flop, which the unit's scan input
  reaches, off its port tap onto an unbalanced register tap, 25.3 ps from the
  aim; the chains now keep their first flop first.
* Aimed 15 ps late on the global routes, taps came out 10 to 26 ps earlier
  after routing, and one whose cells were all in their slowest flavor left a
  scan head 12.3 ps from the aim in build (b); aimed 25 ps late, every tap
  but one could be set again.
* Two delay cells at least on every tap, for room either way, made the large
  register taps 17 ps late and added 450 hold buffers.
* Gates of port registers with trees of their own on taps apart from those
  that drive their flops directly brought the partition drivers from 37 to 27
  ps of the aim in one build; small groups of them kept as taps of their own
  raised the clock network to 4.23 mW and the drivers to 51 ps, so small
  groups join the others as before.

Hold buffers by cause
---------------------

Before is release 1.4's delivered top, after is release 1.4.1's, each from
``flow/accounting.py --levels rvq_top`` on its sign-off run.

==========================================  ===============  ===============
figure                                      release 1.4      release 1.4.1
==========================================  ===============  ===============
top's cells                                 20,015           19,598
top's cell area (um2)                       2,987.7          2,955.4
hold buffers                                3,110            2,788
  ending on a flop D                        1,436            1,490
  ending on a partition pin                 736              541
  ending on a scan input (flop SI)          512              416
  ending on an output port                  163              122
  starting at an input port                 639              862
  starting at a partition pin               346              262
clock network cells                         1,234            1,108
==========================================  ===============  ===============

The hold buffers at partition pins fell by 195: the partition drivers now
hang on balanced taps set after routing, so fewer of their arrivals need
delay to reach the budgets' minimum plus 22 ps. Those on scan inputs fell by
96, since the register taps' unbalanced trees put more neighbouring flops of
a chain on one leaf. More start at input ports (862 against 639), because the
top's registers now stand later against the ports' reference register than
in release 1.4 (the top's mean 4.0 ps after the aim at SS instead of 9.3 ps
before it). The cell area fell by 32.3 um2.

Correlation
-----------

Release 1.4's ``make eco-correlation`` failed on the two input-port setup
paths, 2.39 ps (func) and 2.37 ps (shift) below sign-off. The port delays
count from a reference register, the one whose clock arrival, midway between
early and late, is nearest the mean of all registers. Many registers lie
within hundredths of a ps of that mean, and the layout tool's delays differ
from OpenROAD's by up to 0.06 ps a pin at the clock port's drive, so the two
chose different registers whose late arrivals differ by 2.4 ps:

=====================================  ======================  ======================
                                       flow session            sign-off
=====================================  ======================  ======================
mean of 4,089 clock pins, SS           399.267                 399.245
``u_ingress.queue_data[498]``, midway  399.269 (chosen)        399.296
``u_packer.entry_path[651]``, midway   399.289                 399.245 (chosen)
=====================================  ======================  ======================

The register-to-register paths agreed because the same register times alike
in both (``entry_path[651]`` at 428.965 ps late in the flow and 428.932 ps at
sign-off). The top's final timing, the correlation sessions and the hold
repair after routing now have OpenROAD resolve each mode's constraints on the
same DEF and parasitics and write them back with the reference register
named (``flow/signoff_constraints.tcl``, ``flow/eco_constraints.tcl``), with
the kit's clock gate models mended as sign-off mends them. On release 1.4's
layout, unchanged, the four cases came to:

=================  =================  =================
case               before (ps)        after (ps)
=================  =================  =================
func, SS, setup    -2.390             -0.026
func, FF, hold     +0.008             +0.008
shift, SS, setup   -2.371             -0.007
shift, FF, hold    +0.008             +0.008
=================  =================  =================

In the sign-off run of release 1.4.1 (commit ``77068f8``) every case passes,
and the flow's sessions and sign-off name the same reference register:

=================  ==============================================  ============  ============  ==========
mode, corner       path                                            flow (ps)     sign-off      difference
                                                                                 (ps)          (ps)
=================  ==============================================  ============  ============  ==========
func, SS, setup    ``u_ingress.queue_user[1]`` to                  +31.541       +31.630       -0.089
                   ``u_ingress.queue_data[510]``
func, FF, hold     ``u_packer.entry_path[112]`` to                 +8.767        +8.766        +0.001
                   ``u_packer.entry_path[876]``
shift, SS, setup   ``scan_in[64]`` to ``scan_head[64]``            +4,675.792    +4,675.762    +0.030
shift, FF, hold    as func                                         +8.767        +8.766        +0.001
=================  ==============================================  ============  ============  ==========

Paths to output ports still read 31 to 62 ps below sign-off's at SS and up
to 35 ps at FF in the flow's sessions, at setup and hold, although the
reference register is the same: the flow's worst setup in the shift mode,
4,666.2 ps, is such a path, where sign-off's worst is the scan input path
above. ``make eco-correlation`` compares sign-off's worst paths and does not
see it. After the release, the cause was found on the sign-off run's build:
for an output delay with ``-reference_pin``, sign-off's timer takes the
reference register's arrival on the data's side (late for setup, early for
hold) and gives no reconvergence credit, where the layout tool takes it as a
capture clock, on the other side, and gives back only the clock path that
the reference register shares with the launching one. For ``s_axis_tready``
at SS setup the reference register's early and late arrivals are 383.6 and
445.3 ps, less 30.8 ps of credit, which is the whole 30.9 ps gap (76.3 ps in
the flow, 107.3 ps at sign-off). Rewriting each such output delay, in the
resolved constraints, as a plain delay less the reference register's
arrival on the data's side brought every output port of both modes at SS
and FF within 0.84 ps of sign-off in a trial on that build, with the four
correlation cases unchanged. The change was not made: it changes the
constraints that the repair after routing reads, so the top would be laid
out again, and the hold repair at FF would see output ports up to 35 ps
better than now. Until then the flow is pessimistic at the output ports.

Common-path credit by crossing
------------------------------

The flat timing now tables, for the worst path of each kind of crossing, the
clock reconvergence credit that the timer gives and the pessimism that the
unshared clock path costs (``flow/flat_credit.tcl``, section "clock
reconvergence credit by kind of crossing" of ``flat_timing.rpt``). Release
1.3.1's tree shared its upper levels; release 1.4's and 1.4.1's trunks share
only ``clk`` between the partition trunk, the front end's chain and the
register trunk.

Func mode, worst path of each kind; credit and the unshared pessimism in ps.
Release 1.3.1's figures are its top's flat timing in the same script;
release 1.4.1's are the sign-off run's.

=====================  ===============  ===============  ===============  ===============
kind of crossing       credit SS setup  credit FF hold   unshared SS      unshared FF
                       1.3.1 / 1.4.1    1.3.1 / 1.4.1    1.3.1 / 1.4.1    1.3.1 / 1.4.1
=====================  ===============  ===============  ===============  ===============
top to front end       10.92 / 0.00     6.13 / 0.00      43.31 / 57.59    26.10 / 30.97
top to stage           5.00 / 0.00      6.13 / 0.00      53.77 / 61.42    24.97 / 31.78
front end to stage     10.92 / 0.00     6.13 / 0.00      46.57 / 57.37    24.64 / 31.31
front end to top       5.00 / 0.00      6.13 / 0.00      47.71 / 52.51    25.64 / 29.23
stage to stage         5.00 / 9.44      6.13 / 9.00      53.64 / 51.45    26.02 / 24.00
stage to top           11.79 / 0.00     6.65 / 0.00      48.74 / 54.27    25.89 / 30.04
inside the top         29.93 / 30.78    26.59 / 29.51    28.54 / 40.28    7.48 / 4.88
=====================  ===============  ===============  ===============  ===============

The trunk loses 5.0 to 11.8 ps of credit at SS setup and 6.1 to 6.7 ps at FF
hold on every crossing between the top and a partition and between the
front end and a stage; stage to stage gains, since the stages share the
partition trunk's hub. The worst of these crossings keeps 128 ps of setup and
44.7 ps of hold, so none binds. The stage-to-stage credit depends on the
slot: 9.44 ps between the second and third stage, which share only the hub,
and 15.0 to 15.4 ps between the others at SS in release 1.4's build, whose
partition trunk is the same.
