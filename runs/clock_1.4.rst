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

Every build is of commit ``b970218``, at four threads, followed by
``make check-clock``, ``make flat-timing`` and ``make check-budgets`` on the
same unit.

* (a) the delivered top: ``make eco-top``, on the ECO partitions' views, in
  the sign-off run of commit ``b970218`` (run record "Sign-off run"); a build
  of the same commit outside that run gave the same DEF byte for byte.
* (b) the partitions' views changed: ``make final gds LEVEL=rvq_top
  TOP_CLOCK=trunk`` in a checkout whose ``build/`` holds the release 1.2
  partitions, so the top reads their base views.
* (c) the top's repair settings changed: as (a) with ``HOLD_MARGIN=8``, the
  hold repairs before detailed routing keeping 8 ps instead of 9 ps.
* (d) the top's placement changed: as (a) with ``PLACE_DENSITY=0.55`` instead
  of 0.50.
* release 1.3.1's top (the tree builder's tree, on the partitions' base
  views, with the flow's own extraction), as the project's root builds it in
  ``build/rvq_top``, measured by the same clock check.

Clock
~~~~~

Figures of ``make check-clock`` (ps, SS / FF). The aim is the mean of the
partitions' registers, each partition's clock pin plus its view's insertion.
The move is the largest difference between builds (a) to (d).

=============================================  ===========  ===========  ===========  ===========  ===========  ==========  ==========
figure                                         1.3.1        (a)          (b)          (c)          (d)          move        plan: in a
                                                                                                                            build, move
=============================================  ===========  ===========  ===========  ===========  ===========  ==========  ==========
partitions' registers, spread (limit 14)       10.8 / 12.1  6.1 / 12.1   10.0 / 11.4  6.1 / 12.5   7.9 / 9.7    3.9 / 2.8   10, 8
partition clock pins, spread                   8.8 / 5.6    17.3 / 3.8   21.4 / 5.5   17.3 / 4.0   19.2 / 2.8   4.1 / 2.7   --
port registers from the top's mean (limit 20)  14.8 / 10.7  11.7 / 15.4  11.3 / 13.2  12.6 / 15.8  8.4 / 12.0   4.2 / 3.8   --
port registers from the aim                    14.8 / 15.8  21.1 / 15.8  19.5 / 12.5  21.0 / 15.6  22.3 / 16.4  2.8 / 3.9   10, 14
the top's mean from the aim                    -0.1 / +5.1  -9.3 / -0.4  -8.2 / +0.7  -8.5 / +0.2  -14.9 /      6.7 / 5.2   5, 5
                                                                                                   -4.5
aim                                            404.5 /      408.6 /      409.2 /      408.2 /      409.8 /      1.6 / 1.4   --
                                               231.0        234.9        235.7        234.7        236.1
slew at a partition clock pin, SS (limit 30)   14.0         12.4         12.4         12.4         12.4         --          30
clock check                                    PASS         PASS         PASS         PASS         PASS
=============================================  ===========  ===========  ===========  ===========  ===========  ==========  ==========

Every build passes the clock check. Two moves exceed the plan: the top's mean
against the aim moves 6.7 ps at SS and 5.2 ps at FF, against 5 ps, almost all
of it in build (d), whose denser placement put the top's groups closer to
their taps and earlier. Three of the plan's bounds in a build are missed:

* The partitions' registers spread 11.4 to 12.5 ps at FF in builds (a) to (c)
  against 10 ps (9.7 ps in (d)). The front end's chain is set to the worse of
  its SS and FF errors, and its wire, about 60 um longer than a stage pin's,
  is a larger share of its delay at FF: its registers stand 2 to 6 ps ahead
  of the stage's at SS and 10 to 12 ps behind at FF.
* Port registers stand 19.5 to 22.3 ps from the aim at SS and 12.5 to 16.4 ps
  at FF against 10 ps: the west strip's ``port_data`` and ``queue_data``
  registers and the east strip's ``m_axis_tdata`` sit early on their taps'
  leaf trees (the taps' trims are set at SS on the global routes, and the
  plan's second setting after detailed routing is not built).
* The top's mean stands 8.2 to 14.9 ps ahead of the aim at SS against 5 ps.

The port registers stand within the clock check's 20 ps of the top's mean in
every build (8.4 to 15.8 ps), which is what the scan heads' and scan inputs'
delay cells assume. Release 1.3.1's top, measured the same way, misses the
register spread at both corners and the port registers' bound at both.

Timing, cells and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final figures are, for the release 1.4 builds, the final stage's
lines on sign-off's extraction one mode and corner a session, and for
release 1.3.1 its final report on the flow's own extraction. Flat timing is
the project's ``make flat-timing``; its worst setup path lies inside the
stage in every build, and its worst hold path inside the stage except in (d),
where it is the top's own. Hold buffers are the ``hold`` cells of the final
DEF.

==========================  ==========  ==========  ==========  ==========  ==========
figure                      1.3.1       (a)         (b)         (c)         (d)
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS at SS (ps)        +31.2       +37.9       +41.0       +44.7       +40.8
hold WNS at FF (ps)         +7.9        +8.5        +8.5        +7.6        +6.2
flat setup SS / hold FF     +6.33 /     +6.33 /     +6.33 /     +6.33 /     +6.33 /
                            +6.82       +6.82       +6.82       +6.82       +6.17
top's cells                 20,362      20,015      20,089      20,040      19,445
hold buffers                3,224       3,110       3,225       3,059       2,945
==========================  ==========  ==========  ==========  ==========  ==========

Build (b), on the partitions' base views, holds one hold buffer more than
release 1.3.1's top; the delivered build (a) holds 114 fewer.

Port budgets
~~~~~~~~~~~~

Earliest arrival of each group at FF over the slots and both modes, against
the minimum plus the launching register's margin (``make check-budgets``, ps).
Every build passes.

========================  ========  ===========  ======  ======  ======  ======
group                     needed    1.3.1        (a)     (b)     (c)     (d)
========================  ========  ===========  ======  ======  ======  ======
front end ``vec_*``       22        13.9         37.6    30.6    39.4    31.5
front end                 29        27.6         52.8    44.0    55.0    54.0
``issue_credit``
front end ``scan_in``     22        26.9         42.6    42.9    37.7    39.0
front end ``rst_n``       22        58.5         52.4    43.7    52.6    46.2
stage ``cb_*``            17        30.0         27.5    26.6    26.8    23.1
stage ``in_*``            21        28.1         29.8    30.2    29.9    30.8
stage ``scan_in``         22        37.5         37.3    34.5    36.8    34.6
stage ``rst_n``           22        47.7         37.4    38.9    37.9    40.4
========================  ========  ===========  ======  ======  ======  ======

Release 1.3.1's column is its sign-off run's; against release 1.4's margins
its ``vec_*`` and ``issue_credit`` fall short. The earliest arrivals move by
up to 8.8 ps (``vec_*``) and 11.0 ps (``issue_credit``) between the four
builds, inside the top's 22 ps margin.

Clock latency
~~~~~~~~~~~~~

Mean clock arrival from ``clk`` (ps, SS / FF), from the flat timing, which
writes it into the hand-off package.

====================  =============  =============  =============  =============  ==========
registers             (a)            (b)            (c)            (d)            move
====================  =============  =============  =============  =============  ==========
the whole unit        407.1 / 232.5  408.2 / 233.7  406.7 / 232.3  407.8 / 233.3  1.5 / 1.4
the top's             399.3 / 234.5  401.0 / 236.4  399.7 / 234.9  394.9 / 231.6  6.1 / 4.8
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
* A first sign-off run, of commit ``ae9d29f``, timed the top's worst hold
  path (``u_ingress.vec_data[197]$_DFFE_PP_/SI`` at FF) at +3.05 ps, where the
  flow's final report read +7.0 ps. The flow had run sign-off's extraction
  script in the layout tool, whose extraction differs from OpenROAD's: timed
  on OpenROAD's extraction of the same DEF, one corner a session, the path
  read +3.053 ps. The flow now extracts in OpenROAD and repairs hold after
  routing at FF alone on it (one buffer added, +8.5 ps). That run was stopped
  after the top's timing checks, since its top was to change; the sign-off
  run of this release is the second.

Correlation
-----------

The top's final stage times the layout on sign-off's extraction with
sign-off's timer settings, one mode and corner a session, and ``make
eco-correlation`` times the top's worst setup path at SS and worst hold path
at FF of each mode against the sign-off run of the same build (commit
``b970218``):

=================  ==============================================  ==========  ==========  ==========
mode, corner       path                                            flow (ps)   sign-off    difference
                                                                               (ps)        (ps)
=================  ==============================================  ==========  ==========  ==========
func, SS, setup    ``m_axis_tready`` to ``u_packer.m_axis_tlast``  +37.926     +40.316     -2.390
func, FF, hold     ``u_ingress.queue_data[791]`` to                +8.530      +8.522      +0.008
                   ``u_ingress.queue_data[533]/SI``
shift, SS, setup   ``scan_in[78]`` to                              +4,693.083  +4,695.454  -2.371
                   ``u_packer.entry_scale[18]/SI``
shift, FF, hold    as func                                         +8.530      +8.522      +0.008
=================  ==============================================  ==========  ==========  ==========

The hold paths, between registers of the top, agree within 0.01 ps, so the
hold repair after routing sees what sign-off sees; before it extracted in
OpenROAD, the flow read the same worst hold path 4 ps better than sign-off
(Trials). Both setup paths start at an input port, whose delay counts from
the clock at a reference register of the top (``-reference_pin``): the
flow's session puts that register's clock, ``u_ingress.queue_data[498]/CLK``
at SS, at 431.3 ps and sign-off's at 428.9 ps, which moves the port's
arrival and the slack by 2.4 ps. That reference arrival is what keeps the
two apart, as it kept the output ports apart in release 1.3 (11 to 52 ps);
the two timers read the same register-to-register paths alike. ``make
eco-correlation`` therefore fails on the two setup cases, the sign-off run's
only failed step, and stays in as a listed miss. Release 1.4.1 found that
the cause is not one register timed two ways: the two timers chose different
reference registers, ``entry_path[651]`` at sign-off, whose late arrival is
the 428.9 ps above (run record "Release 1.4.1 clock", Correlation).

Hold buffers, cells, area and power
-----------------------------------

Before is release 1.3.1's top, whose accounting is release 1.2's (run record
"Buffers and power by origin", ``runs/accounting_1.2.rst``); after is the
delivered top, ``flow/accounting.py --levels rvq_top`` on the sign-off run's
build (``runs/accounting_1.4.rst``, its ``build/signoff/eco_levels`` linking
each level's name to its ECO sign-off run). Power is the sign-off run's at
the workload, typical corner.

==========================================  ===============  ===============
figure                                      release 1.3.1    release 1.4
==========================================  ===============  ===============
top's cells                                 20,362           20,015
top's cell area (um2)                       3,052.3          2,987.7
hold buffers                                3,224            3,110
  ending on a scan input (flop SI)          1,523            512
  ending on a partition pin                 0                736
  starting at an input port                 1,118            639
  ending on a flop D                        1,426            1,436
clock network cells                         1,330            1,234
top's own power (mW)                        3.835            5.428
  clock network (mW)                        2.949            4.536
unit power (mW)                             197.61           199.20
top's IR drop (%)                           1.54             1.97
==========================================  ===============  ===============

The scan order that follows the clock leaves removed two thirds of the hold
delay on scan inputs, and the trunk's port taps and the port hold aims moved
the input ports' hold delay to the partition pins whose budgets needed it
(``vec_*``, ``issue_credit``, the broadcast). The top's hold buffers, cells
and area fell. Its own power rose by 1.59 mW, all of it in the clock network,
with 96 fewer clock cells: the two trunks, the taps and their 97 delay cells
drive long wires at every edge where release 1.3.1's tree shared its upper
levels, and the leaf trees are held to 8 ps of skew. This record does not
split the 1.59 mW among these, and no change in this release addressed it; the target of a lower own power is missed, and the
unit's 199.20 mW stays within its 205.0 mW.
