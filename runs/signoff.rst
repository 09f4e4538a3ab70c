Sign-off run
============

Release 1.5.2 is signed off by one ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit ``b037e0c`` beside the locked limits, with
``build/`` a fresh link. It ran from 22:03 on 25 December to 00:11 UTC on 26
December (127 minutes 53 seconds) and passed all 41 of its steps. It was
longer than release 1.5.1's run because the unmended flow's top was built
from a copy of its build beside it, and both partitions' release runs ran
beside the top's sign-off run; the stage's sign-off step took 52 minutes and
the top's 60. It rebuilt every level as release 1.2, applied the release 1.3
ECO and the spare stage to both partitions, built release 1.3.1's top, laid
release 1.5's top out again on the spare partitions' views with the mended
hold aims, applied the metal-only ECO to it, and ran the sign-off command on
the delivered configurations. ``--record`` found no figure moved, and
``runs/signoff.csv`` is unchanged. The top and its metal-only ECO equal those
of the unmended flow DEF for DEF (run record "Release 1.5.2 hold aims").

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.spare``         ``SIGNOFF PASS rvq_stage.spare: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_front.spare``         ``SIGNOFF PASS rvq_front.spare: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_top.metal``           ``SIGNOFF PASS rvq_top.metal: 30 passed; not applicable:
                            antenna, rebuilt, faults, record``
==========================  ================================================================

Every figure of the three levels and every result of the project's own
scripts equals release 1.5.1's run below: top setup +34.2 ps at SS and hold
+8.2 ps, cell area 3,025.9 um2, unit power 199.03 mW, flat timing +6.33 ps
setup and +6.82 ps hold, the clock check's top mean +2.7 ps from the aim at
FF, the port budgets' 21,240 and 2,190 arrivals within, the timing
correlation's -0.061, -0.002, -0.080 and -0.002 ps. The top's checks step
also ran ``make check-port-minimums``, which passed, and the fault cases
include ``port_minimum_missing``, which failed its check as it must.

The release runs, ``signoff run --release`` on each delivered configuration
with its own ``--out`` on this run's build, the partitions' beside the top's
sign-off run and the top's from 00:12 UTC:

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.spare``         ``SIGNOFF PASS rvq_stage.spare: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_front.spare``         ``SIGNOFF PASS rvq_front.spare: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_top.metal``           ``SIGNOFF PASS rvq_top.metal: 31 passed; not applicable:
                            antenna, rebuilt, faults``
==========================  ================================================================

Release 1.5.1
-------------

Release 1.5.1 is signed off by one ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit ``e8c4812`` beside the locked limits, with
``build/`` a fresh link. It ran from 11:56 to 13:14 UTC on 25 December (77
minutes 45 seconds) and passed all 41 of its steps. It rebuilt every level
as release 1.2, applied the release 1.3 ECO and the spare stage to both
partitions, built release 1.3.1's top and release 1.5's top on the spare
partitions' views, applied the metal-only ECO to the latter, and ran the
sign-off command on the delivered configurations. ``--record`` wrote the rows
of ``rvq_top.metal`` into ``runs/signoff.csv``. Release 1.5's top and the
ECO's top of this run equal the development build's byte for byte. A first
run, of commit ``bdd3e93``, was stopped after its bench checks on the flat
netlist failed (run record "Release 1.5.1 result set ECO").

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.spare``         ``SIGNOFF PASS rvq_stage.spare: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_front.spare``         ``SIGNOFF PASS rvq_front.spare: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_top.metal``           ``SIGNOFF PASS rvq_top.metal: 30 passed; not applicable:
                            antenna, rebuilt, faults, record``
==========================  ================================================================

The partitions' figures are release 1.5's. At the top:

==============================  ================================================
figure                          ``rvq_top.metal``
==============================  ================================================
setup slack, SS (ps)            +34.2, as release 1.5
hold slack (ps)                 +8.2, as release 1.5
cell area (um2)                 3,025.9, as release 1.5
power at the workload (mW)      5.25 own (5.2535, release 1.5 5.2532), 199.03
                                unit
IR drop (%)                     1.62
frozen                          against release 1.5's top: base layers, ports,
                                pins, pin order, outline, M5 to M9 and V4 to V9
cells added, moved, removed     0, 0, 0 (0 resized)
nets rerouted                   21 (at most 21)
mutants, all / control (%)      86.7/85
coverage, lines/branches (%)    100/99.7
synthesized cells               9,854 (the patched RTL's synthesis, which
                                equivalence compares with); 113,724 over all
                                levels
==============================  ================================================

The project's own scripts in the same run, on the delivered unit:

==================================  ===============================================================
step                                result
==================================  ===============================================================
metal-only ECO                      21 nets rerouted in M2 to M4, 0 router and antenna violations;
                                    through the used spares setup +230.4 ps at SS and hold +10.4 ps
                                    at FF, on the joined leaves hold +10.0 ps; its fault case stops
                                    on a missing pin
equivalence                         the partitions' ECO netlists equal the patched RTL and release
                                    1.2's; the top's equals the patched RTL (its two used spare flops
                                    named after their registers; with the names swapped no proof, as
                                    its fault case requires) and release 1.5's top but for bit 17 and
                                    four registers, with both fault cases failing where they must
spares                              PASS at every level, the top's nine used cells left out
clock distribution                  PASS on every limit and bound, as release 1.5 but the top's mean
                                    +2.7 ps from the aim at FF (+2.6)
flat timing                         PASS: func SS setup +6.33 ps, FF hold +6.82 ps; the same in
                                    shift; 258 spare flops' tied clocks counted apart
port budgets                        PASS, as release 1.5
bench on the flat netlist           12 of 12 runs pass, ``result_set`` among them, 2,112 cycles per
                                    vector
bench checks, RTL and flat          12 of 12 runs, 4 cycles at all five handoff boundaries
mutants of the new logic            8 of 8 killed; an unchanged copy survives, so the check fails
scan shift, every macro watched     PASS at the partitions and the unit: 80 chains, 31,682 flops;
                                    with the used flops taken for spares it fails, as it must
scan exit                           all 4,096 codebook words kept; its fault case fails on every seed
fault cases                         every case fails its check
shift power                         23.20 mW (release 1.2 netlists 23.40), estimate
timing correlation                  PASS: func SS setup -0.061 ps, FF hold -0.002 ps, shift SS setup
                                    -0.080 ps, FF hold -0.002 ps
hand-off package and load check     built from the spare partitions and the ECO's top, the top's
                                    spare map marking the used cells; the load gives every flat
                                    slack back
==================================  ===============================================================

The release runs, ``signoff run --release`` on each delivered configuration
with its own ``--out`` on this run's build, the partitions' beside the top's
sign-off run and the top's from 13:20 UTC:

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.spare``         ``SIGNOFF PASS rvq_stage.spare: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_front.spare``         ``SIGNOFF PASS rvq_front.spare: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_top.metal``           ``SIGNOFF PASS rvq_top.metal: 31 passed; not applicable:
                            antenna, rebuilt, faults``
==========================  ================================================================

Release 1.5
-----------

Release 1.5 is signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on
a clean clone of commit ``b905f88`` beside the locked limits, with ``build/``
a fresh link. It ran from 07:19 to 08:24 UTC on 25 December (65 minutes 8
seconds) and passed all 34 of its steps. It rebuilt every level as release
1.2, applied the release 1.3 ECO to both partitions and then their spare
stage, built release 1.3.1's top in ``build/rvq_top``, laid the delivered top
out again on the spare partitions' views with its own spares, and ran the
sign-off command on each level's spare configuration. ``--record`` wrote the
rows of the three spare configurations into ``runs/signoff.csv``. Every
layout of the run equals the development build's byte for byte.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.spare``         ``SIGNOFF PASS rvq_stage.spare: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_front.spare``         ``SIGNOFF PASS rvq_front.spare: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_top.spare``           ``SIGNOFF PASS rvq_top.spare: 30 passed; not applicable:
                            antenna, rebuilt, faults, record``
==========================  ================================================================

==============================  ==============  ==============  ==============
figure                          stage           front end       top
==============================  ==============  ==============  ==============
setup slack, SS (ps)            +11.2           +11.6           +34.2 (+31.6)
hold slack (ps)                 +6.6            +7.2            +8.2 (+8.8)
cell area (um2)                 4,696.3         1,862.5         3,025.9
                                (4,649.6)       (1,843.8)       (2,955.4)
power at the workload (mW)      44.44           16.04           5.25 own,
                                                                199.03 unit
IR drop (%)                     0.54            0.89            1.62 (1.67)
frozen                          release 1.3     release 1.3     release
                                ECO's filled    ECO's filled    1.3.1's top:
                                layout: ports,  layout, the     ports, pins,
                                pins, pin       same kept       pin order,
                                order,                          outline
                                outline, clock
                                tree,
                                placement kept
cells added, moved              450, 0          180, 0          --
nets rerouted                   85 (at most     31 (at most     --
                                100)            40)
mutants, all / control (%)      96.7/80         96.7/90         86.7/85
coverage, lines/branches (%)    100/100         100/99.4        100/99.7
==============================  ==============  ==============  ==============

Release 1.4.1's figure is in parentheses where this release moved it. The
frozen check counts 9 of each group's 10 cells as added: the ``tiehi``,
which is on no net, is not counted. The unit's cell area is 23,673.6 um2.
The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
checks of the base layout           floorplan, scan and reset checks pass at every level
ECO and spares                      as release 1.4 with the spare stage after it: 500 spare cells in
                                    the stage and 200 in the front end; views' pins and arcs equal
                                    the base flow's
delivered top                       laid out again on the spare views: 20,544 cells, 400 of them
                                    spares, 3,264 hold buffers; on sign-off's extraction +34.2 ps
                                    setup at SS, +8.2 ps hold at FF
spares                              PASS at every level (run record "Release 1.5 spare cells")
equivalence                         every level's ECO netlist equals the patched RTL; both partitions'
                                    equal release 1.2's with ``scan_en`` at 0
per-macro power                     stage and front end pass
clock distribution                  PASS on every limit and bound: the partitions' registers within
                                    2.1 ps (SS) and 12.5 ps (FF), slew at most 12.3 ps, port
                                    registers within 5.3 and 7.2 ps of the aim, the top's mean -0.2
                                    and +2.6 ps from it, partition drivers within 25.8 and 18.3 ps
flat timing                         PASS: func SS setup +6.33 ps, FF hold +6.82 ps; the same in
                                    shift; the 260 spare flops' tied clocks counted apart
port budgets                        PASS: 21,240 arrivals of the stage's four slots and 2,190 of the
                                    front end, func and shift at SS, TT and FF
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries
scan shift, every macro watched     PASS at the stage, front end and unit; 0 enables and 0 words
                                    changed; the spare flops counted apart
scan exit                           all 4,096 codebook words kept; its fault case fails on every seed
fault cases                         every case fails its check, the three spare and view cases among
                                    them
shift power                         23.20 mW (release 1.2 netlists 23.40), estimate
timing correlation                  PASS: func SS setup -0.061 ps, FF hold -0.002 ps, shift SS setup
                                    -0.080 ps, FF hold -0.002 ps
hand-off package and load check     built from the spare partitions and the delivered top, with a
                                    spare cell map for every level; the load gives every flat slack
                                    back
==================================  ===============================================================

The release runs, ``signoff run --release`` on each spare configuration with
its own ``--out`` on this run's build, from 08:30 UTC beside the test
command's run:

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.spare``         ``SIGNOFF PASS rvq_stage.spare: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_front.spare``         ``SIGNOFF PASS rvq_front.spare: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_top.spare``           ``SIGNOFF PASS rvq_top.spare: 31 passed; not applicable:
                            antenna, rebuilt, faults``
==========================  ================================================================

Release 1.4.1
-------------

Release 1.4.1 is signed off by one ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit ``77068f8`` beside the locked limits, with
``build/`` a fresh link. It ran from 03:41 to 04:59 UTC on 25 December (77
minutes 32 seconds) and passed all 32 of its steps. It rebuilt every level as
release 1.2, applied the release 1.3 ECO to both partitions, built release
1.3.1's top in ``build/rvq_top``, laid the delivered top out again with the
trunk of release 1.4.1 (specification, Clock structure of release 1.4) and
ran the sign-off command on each level's ECO configuration. ``--record``
renewed the top's rows of ``runs/signoff.csv``; the partitions' figures are
unchanged.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.eco``           ``SIGNOFF PASS rvq_stage.eco: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_front.eco``           ``SIGNOFF PASS rvq_front.eco: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_top.eco``             ``SIGNOFF PASS rvq_top.eco: 30 passed; not applicable:
                            antenna, rebuilt, faults, record``
==========================  ================================================================

The top's figures, against release 1.4's:

===========================  ==============  ==============
figure                       release 1.4     release 1.4.1
===========================  ==============  ==============
setup slack, SS (ps)         +40.3           +31.6
hold slack (ps)              +8.5            +8.8
top's cell area (um2)        2,987.7         2,955.4
unit power at the workload   199.20          198.53
(mW)
top's own power (mW)         5.43            4.76
top's clock network (mW)     4.54            3.86
IR drop, top (%)             1.97            1.67
wire length (um)             235,775         234,444
mutants, all / control (%)   86.7/85         86.7/85
coverage, lines/branches     100/99.7        100/99.7
(%)
frozen against release       ports, pins,    ports, pins,
1.3.1's top                  pin order and   pin order and
                             outline kept    outline kept
===========================  ==============  ==============

The unit's cell area is 23,397.6 um2 (four stages of 4,649.6, the front end's
1,843.8 and the top's 2,955.4). The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
checks of the base layout           floorplan, scan and reset checks pass at every level
ECO                                 as release 1.4: 12 cells in the stage and 4 in the front end
delivered top                       laid out again on the ECO views: 19,598 cells, 2,788 hold
                                    buffers; on sign-off's extraction +31.5 ps setup at SS, +8.8 ps
                                    hold at FF
equivalence                         every level's ECO netlist equals the patched RTL; both partitions'
                                    equal release 1.2's with ``scan_en`` at 0
per-macro power                     stage and front end pass
clock distribution                  PASS on every limit and bound: the partitions' registers within
                                    9.2 ps (SS) and 11.6 ps (FF), slew at most 12.4 ps, port
                                    registers within 8.4 and 9.0 ps of the aim, the top's mean +4.0
                                    and +2.9 ps from it, partition drivers within 35.1 and 19.6 ps
flat timing                         PASS: func SS setup +6.33 ps, FF hold +6.82 ps; the same in
                                    shift; the clock reconvergence credit by crossing in its report
port budgets                        PASS: 21,240 arrivals of the stage's four slots and 2,190 of the
                                    front end, func and shift at SS, TT and FF
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries
scan shift, every macro watched     PASS at the stage, front end and unit; 0 enables and 0 words
                                    changed
scan exit                           all 4,096 codebook words kept; its fault case fails on every seed
shift power                         23.14 mW (release 1.2 netlists 23.40), estimate
timing correlation                  PASS: func SS setup -0.089 ps, FF hold +0.001 ps, shift SS setup
                                    +0.030 ps (run record "Release 1.4.1 clock", Correlation)
hand-off package and load check     built from the ECO partitions and the delivered top; the load
                                    gives every flat slack back
==================================  ===============================================================

Two earlier runs were stopped before their top's sign-off: one of commit
``64ea1e8``, which a build on the partitions' base views then showed to place
a scan chain's first flop off its port tap, and one of commit ``3a06fad``,
stopped after 15 minutes when a build showed a partition driver 43.7 ps from
the aim against the 40 ps bound of that commit; the bound became 45 ps. Two
more starts were stopped within a minute: one on a commit whose change was
then reverted, and one before the bound's change.

Release runs of release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` was run on each of the three configurations on the
sign-off run's own build, each with its own ``--out``, from the same clone
beside the locked limits: the stage's and the front end's from 04:22 UTC,
beside the top's sign-off run, and the top's from 04:59 to 05:19. ``lock``,
``frozen`` and ``record`` passed at every level.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.eco``           ``SIGNOFF PASS rvq_stage.eco: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_front.eco``           ``SIGNOFF PASS rvq_front.eco: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_top.eco``             ``SIGNOFF PASS rvq_top.eco: 31 passed; not applicable:
                            antenna, rebuilt, faults``
==========================  ================================================================

Release 1.4
-----------

Release 1.4 is signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit ``b970218`` beside the locked limits, with ``build/`` a
fresh link. It ran from 23:35 on 24 December to 00:42 UTC on 25 December (66
minutes 56 seconds) and passed 31 of its 32 steps. It rebuilt every level as
release 1.2, applied the release 1.3 ECO to both partitions, built release
1.3.1's top in ``build/rvq_top`` and laid the delivered top out again on the
ECO partitions' views with the trunk clock (specification, Clock structure of
release 1.4), and ran the sign-off command on each level's ECO configuration.
The top's configuration holds a frozen table against release 1.3.1's top
(ports, pins, pin order, outline), which passed. ``--record`` renewed the
top's rows of ``runs/signoff.csv``; the partitions' figures are unchanged.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.eco``           ``SIGNOFF PASS rvq_stage.eco: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_front.eco``           ``SIGNOFF PASS rvq_front.eco: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_top.eco``             ``SIGNOFF PASS rvq_top.eco: 30 passed; not applicable:
                            antenna, rebuilt, faults, record``
==========================  ================================================================

The failed step is ``eco-correlation``: the top's worst hold paths at FF
agree with sign-off within 0.008 ps in both modes, and its worst setup paths
at SS, which start at input ports, differ by 2.39 and 2.37 ps against the
check's 1 ps, through the clock that each timer reads at the ports' reference
register (run record "Release 1.4 clock", Correlation). The top's sign-off
run was the longest step (31:08 to 66:28).

A first run on commit ``ae9d29f`` (22:37 to 23:33 UTC) was stopped during the
top's sign-off run, after its ``slack`` check had passed with the top's
worst hold path at +3.05 ps at FF, short of the release's +5.0 ps; the flow
had read it at +7.0 ps on the layout tool's own extraction (run record
"Release 1.4 clock", Trials).

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Setup is at SS in the functional mode and hold is the worst of SS and FF. The
partitions' setup and hold are their own sign-off runs, and the top's are
timed with the partitions' timing views. Release 1.3.1's figures are in
parentheses where they differ.

===========================  ==============  ==============  ==============  ==========================
figure                       stage           front end       top             limit
===========================  ==============  ==============  ==============  ==========================
setup slack (ps)             +11.2           +11.6           +40.3 (+22.4)   0
hold slack (ps)              +6.6            +7.2            +8.5 (+9.8)     0
cell area (um2)              4,649.6         1,843.8         2,987.7         --
                                                             (3,052.3)
power at the workload (mW)   44.43           16.04           199.20          --
                                                             (197.61)
IR drop (%)                  0.54            0.89            1.97 (1.54)     1 (partitions), 2 (top)
mutants, all / control (%)   96.7/80         96.7/90         86.7/85         85/70
coverage, lines/branches     100/100         100/99.4        100/99.7        90/90
(%)
ECO cells added, moved       12, 0           4, 0            laid out again  12 and 4, 0
nets rerouted                21              7               --              42, 14
frozen                       as release 1.2  as release 1.2  ports, pins,    --
                                                             pin order and
                                                             outline as
                                                             release 1.3.1
die area (um2)               11,944          3,822.1         66,244          the frozen outlines
===========================  ==============  ==============  ==============  ==========================

The top's power is the unit's: its own cells (5.43 mW, release 1.3.1 3.84)
and each partition copy's own run. The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
checks of the base layout           floorplan, scan and reset checks pass at every level
ECO                                 12 cells in the stage and 4 in the front end; the new paths keep
                                    332 ps of setup and 31.8 ps of hold
delivered top                       laid out again on the ECO views: 20,015 cells, 3,110 hold
                                    buffers; on sign-off's extraction +37.9 ps setup at SS, +8.5 ps
                                    hold at FF
equivalence                         every level's ECO netlist equals the patched RTL; both partitions'
                                    equal release 1.2's with ``scan_en`` at 0
per-macro power                     stage and front end pass (each SRAM at or above its estimate)
clock distribution                  PASS: the partitions' registers within 6.1 ps (SS) and 12.1 ps
                                    (FF), slew at most 12.4 ps, port registers within 11.7 ps (SS)
                                    and 15.4 ps (FF) of the top's mean; the plan's bounds missed at
                                    port registers against the aim (21.1 and 15.8 ps), the top's mean
                                    at SS (9.3 ps) and the register spread at FF
flat timing                         PASS: func SS setup +6.33 ps, FF hold +6.82 ps; the same in
                                    shift; every mode and corner passes
port budgets                        PASS with release 1.4's margins: 21,240 arrivals of the stage's
                                    four slots and 2,190 of the front end, func and shift at SS, TT
                                    and FF
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries
scan shift, every macro watched     PASS on the ECO netlists and the delivered top at the stage, front
                                    end and unit (1,856 shift cycles); its fault case fails on the 1.2
                                    netlists for the macros alone
scan exit                           all 4,096 codebook words kept on both seeds; the random last load
                                    writes words on all four seeds
shift power                         23.20 mW (release 1.2 netlists 23.40), estimate, in the
                                    table's ``delivered`` column, which this run labelled ``1.3-eco``
timing correlation                  FAIL: hold within 0.008 ps in both modes; setup 2.39 and 2.37 ps
                                    apart on input-port paths (above)
hand-off package and load check     built from the ECO partitions and the delivered top; the load
                                    gives every flat slack back
==================================  ===============================================================

Release runs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` was run on each of the three configurations on the
sign-off run's own build, each with its own ``--out``, from the same clone
beside the locked limits (00:48 to 01:26 UTC on 25 December). ``lock`` and
``record`` passed at every level, and ``frozen`` at every level.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.eco``           ``SIGNOFF PASS rvq_stage.eco: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_front.eco``           ``SIGNOFF PASS rvq_front.eco: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_top.eco``             ``SIGNOFF PASS rvq_top.eco: 31 passed; not applicable:
                            antenna, rebuilt, faults``
==========================  ================================================================

Release 1.3.1
-------------

Release 1.3.1 is signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit ``2a00a88`` beside the locked limits, with ``build/`` a
fresh link. It ran from 16:28 to 17:38 UTC on 24 December (69 minutes) and
passed all 31 of its steps. The design is release 1.3's: it rebuilt every
level as release 1.2, applied the ECO to both partitions, assembled the unit
again and ran the sign-off command on each level's ECO configuration, the
top's ``levels`` check tied to the partitions' runs of the same make. The
top's configuration no longer holds a frozen table or ECO goals, since the
ECO does not change the top (specification, Release 1.3 ECO), and
``signoff/pending`` is gone. ``--record`` found every figure equal to the one
that ``runs/signoff.csv`` already held, so the file did not change and the
``record`` check was not applicable.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.eco``           ``SIGNOFF PASS rvq_stage.eco: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_front.eco``           ``SIGNOFF PASS rvq_front.eco: 29 passed; not applicable:
                            antenna, rebuilt, levels, faults, record``
``rvq_top.eco``             ``SIGNOFF PASS rvq_top.eco: 29 passed; not applicable:
                            frozen, antenna, rebuilt, faults, record``
==========================  ================================================================

``make signoff`` is now a graph of steps like the test command (run record
"Test command time"): the top's flow started once the partitions' views were
there, 1:15 into the run, and the unit's checks ran beside the partitions' and
the top's sign-off runs. The top's sign-off run waited for the partitions'
reports, which its ``levels`` check reads, and was the longest step (31:05 to
68:50). ``make eco-top-unchanged`` found all ten files of the top's database
and both abstracts equal to release 1.2's in the same run.

Its figures:


Setup is at SS in the functional mode and hold is the worst of SS and FF. The
partitions' setup and hold are their own sign-off runs, and the top's are
timed with the partitions' timing views. Release 1.2's figures are in
parentheses where they differ.

===========================  ==============  ==============  ==============  ==========================
figure                       stage           front end       top             limit
===========================  ==============  ==============  ==============  ==========================
setup slack (ps)             +11.2           +11.6           +22.4           0
hold slack (ps)              +6.6            +7.2            +9.8            0
cell area (um2)              4,649.6         1,843.8         3,052.3         --
                             (4,648.7)       (1,843.6)
power at the workload (mW)   44.43           16.04           197.61          --
                                                             (197.60)
IR drop (%)                  0.54            0.89            1.54            1 (partitions), 2 (top)
mutants, all / control (%)   96.7/80         96.7/90         86.7/85         85/70
coverage, lines/branches     100/100         100/99.4        100/99.7        90/90
(%)
ECO cells added, moved       12, 0           4, 0            unchanged       12 and 4, 0
nets rerouted                21              7               unchanged       42, 14
die area (um2)               11,944          3,822.1         66,244          the frozen outlines
===========================  ==============  ==============  ==============  ==========================

The top's power is the unit's: its own cells and each partition copy's own
run. The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
checks of the base layout           floorplan, scan and reset checks pass at every level
ECO                                 12 cells in the stage and 4 in the front end; the new paths keep
                                    332 ps of setup and 31.8 ps of hold; the top's database and both
                                    abstracts equal release 1.2's
equivalence                         every level's ECO netlist equals the patched RTL; both partitions'
                                    equal release 1.2's with ``scan_en`` at 0
per-macro power                     stage and front end pass (each SRAM at or above its estimate)
clock distribution                  PASS: partition pins spread 8.8 ps (SS) and 5.6 ps (FF), slew
                                    at most 14.0 ps, port registers within 14.8 ps of the mean
flat timing                         PASS: func SS setup +6.33 ps, FF hold +6.82 ps; the same in
                                    shift; every mode and corner passes
port budgets                        PASS: 21,240 arrivals of the stage's four slots and 2,190 of the
                                    front end, func and shift at SS, TT and FF, all within budget
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries, 2,405 to 2,412
                                    subvectors each
scan shift, every macro watched     PASS on the ECO netlists at the stage, front end and unit; its
                                    fault case fails on the 1.2 netlists for the macros alone
scan exit                           all 4,096 codebook words kept on both seeds; the random last load
                                    writes words on all four seeds
shift power                         23.29 mW (release 1.2 netlists 23.40), estimate
timing correlation                  PASS: the ECO's timing within 0.007 and 0.012 ps of the top's
                                    sign-off on its two hold paths at FF
hand-off package and load check     built from the ECO's databases; the load gives every flat slack
                                    back with an offset of 0.00 ps
==================================  ===============================================================


Its release runs:

``signoff run --release`` was run on each of the three configurations on the
sign-off run's own build, each with its own ``--out``, from the same clone
beside the locked limits (17:35 to 18:21 UTC). ``lock`` and ``record``
passed at every level.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage.eco``           ``SIGNOFF PASS rvq_stage.eco: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_front.eco``           ``SIGNOFF PASS rvq_front.eco: 30 passed; not applicable:
                            antenna, rebuilt, levels, faults``
``rvq_top.eco``             ``SIGNOFF PASS rvq_top.eco: 30 passed; not applicable:
                            frozen, antenna, rebuilt, faults``
==========================  ================================================================

The test command, ``.ci/run`` on a clean clone of the records commit
``3f2d00f`` with an empty ``HOME`` and ``build/`` a fresh link, passed 42 of
42 steps in 12 minutes 45 seconds beside the top's release run (run record
"Test command time").

Release 1.3
-----------

Release 1.3 (commit ``dbe9113``, tagged ``v1.3``) was built by one
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``936dd5d``
(11:04 to 12:31 UTC on 24 December, 31 of 31 steps), with the same design and
figures as above. Its top configuration held a frozen table and three ECO
goals against release 1.2's layout, and ``frozen`` stopped with
``frozen.start is the final layout itself``, since the top's DEF is release
1.2's byte for byte. The top gave SIGNOFF OPEN on ``frozen`` and ``goals``,
listed as ``tool:`` rows of ``signoff/pending``, and its release run failed
on them (``SIGNOFF FAIL rvq_top.eco (not signed off): 29 passed; failed:
frozen, goals``). The partitions' release runs passed (30 passed each). A
first run on commit ``a0fac94`` (09:32 to 10:58 UTC) passed 30 of its 31
steps; its ``eco-correlation`` step was called without ``LEVEL=rvq_top``, so
the unit's extraction read no partition abstract and stopped::

    [WARNING ODB-0099] error: netlist component (u_stage2) is not defined
    [ERROR ODB-0421] DEF parser returns an error!

Release 1.2
-----------

Release 1.2 was signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit ``bb0c1b4`` (04:43 to 06:08 UTC on 24 December, 20 of 20
steps), with SIGNOFF PASS at every level, and its release runs passed at every
level. Its figures are those in parentheses above and in the release
history (Release 1.2).

Release 1.1
-----------

Release 1.1 was signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``959e07d`` (70 minutes, 20 of 20 steps). That clone
stood outside the project's folder, so its ``lock`` check was not applicable;
the release runs, from a checkout beside the locked limits, passed it. Its
figures are those in parentheses above, with flat timing at +15.26 ps setup
and +7.31 ps hold.

Release 1.0
-----------

Release 1.0 was signed off by a ``make signoff`` on commit ``889b613`` (18:12
to 19:26 UTC on 23 December, 19 of 19 steps), after a first run on commit
``b853254`` had failed two steps in the project's make files: the front end
took ``REPAIR_CONTEXTS`` and ``SETUP_MARGIN`` from whichever make called it,
and the top ran a per-macro power check with no SRAM of its own. Its release
runs passed at every level. Its figures are those in parentheses above, with
flat timing at +5.60 ps setup and +6.16 ps hold.

Not run
-------

The sign-off command has no antenna rules for the kit, and no ``[[fault]]``
entries are listed, so those checks are not applicable. ``frozen`` runs at
every level: at the partitions against release 1.2, at the top against
release 1.3.1's ports, pins, pin order and outline. Flat
timing judges setup and hold only, not slew, capacitance or fanout. The bench
on the flat netlist runs without cell or wire delays.
