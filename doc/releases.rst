Parula-RVQ release history
==========================

Parula-RVQ is released as a tagged commit of the project repository. The
figures of a release come from one ``make signoff`` on an earlier commit,
and ``signoff run --release`` is then run at every level on that run's
build. The commits between the sign-off run and the release add records and
documents, together with the changes that the release's section names. The
run record "Sign-off run" describes the sign-off run of every release.

=======  ===============  ============  ============  =============================================
release  commit           tag           sign-off run  result
=======  ===============  ============  ============  =============================================
1.5.2    ``9c5782a``      ``v1.5.2``    ``b037e0c``   SIGNOFF PASS at both spare partitions and
                                                      ``rvq_top.metal``, and in the release runs;
                                                      the top's own power in ``signoff/pending``
1.5.1    ``3ddb63a``      ``v1.5.1``    ``e8c4812``   SIGNOFF PASS at both spare partitions and
                                                      ``rvq_top.metal``, and in the release runs;
                                                      the top's own power in ``signoff/pending``
1.5      ``c0465af``      ``v1.5``      ``b905f88``   SIGNOFF PASS at all three spare
                                                      configurations and in the release runs;
                                                      the top's own power in ``signoff/pending``
1.4.1    ``193e090``      ``v1.4.1``    ``77068f8``   SIGNOFF PASS at all three ECO
                                                      configurations and in the release runs;
                                                      three missed targets in ``signoff/pending``
1.4      ``d1173ea``      ``v1.4``      ``b970218``   SIGNOFF PASS at ``rvq_stage.eco``,
                                                      ``rvq_front.eco`` and ``rvq_top.eco``, and
                                                      in the release runs; the timing correlation
                                                      fails
1.3.1    ``b7bd337``      ``v1.3.1``    ``2a00a88``   SIGNOFF PASS at all three ECO
                                                      configurations, and in the release runs
1.3      ``dbe9113``      ``v1.3``      ``936dd5d``   SIGNOFF PASS at both partitions and SIGNOFF
                                                      OPEN at the top, whose release run failed
1.2      ``5ed8b45``      ``v1.2``      ``bb0c1b4``   SIGNOFF PASS at every level, and in the
                                                      release runs
1.1      ``4783b5e``      ``v1.1``      ``959e07d``   SIGNOFF PASS at every level, and in the
                                                      release runs
1.0      tagged ``v1.0``  ``v1.0``      ``889b613``   SIGNOFF PASS at every level, and in the
                                                      release runs
=======  ===============  ============  ============  =============================================

Release 1.5.2
-------------

Release 1.5.2 mends the top's hold aims. The script that reads each
partition's minimum input delays for the top's three hold repairs stopped at
the first ``]`` of a port list, so the front end's ``vec_kv``, ``vec_set``,
``vec_last`` and ``vec_valid`` took no aim. ``flow/port_minimums.tcl`` now
reads whole port lists, braced or bare, an input pin without a minimum stops
the stage, and ``make check-port-minimums`` holds every input pin of the
partitions' abstracts so, with a fault case. The top was laid out again with
the mended aims and came out byte for byte as the unmended flow's, since the
four pins already stood 27.9 ps or more above their aim; the metal-only ECO
of release 1.5.1 applies to it unchanged, so the delivered design and its
figures are release 1.5.1's. The interface manual and the specification
state the input queue and its rates, when an accepted codebook beat has been
written, which words decode a result, reset and the codebook write window at
a stage's ports, ``m_axis_tvalid`` on entering reset against AXI4-Stream, and
the latency of a vector that finds the unit busy.

One ``make signoff`` on commit ``b037e0c`` passed all of its steps,
with SIGNOFF PASS at every delivered configuration. The run record is
"Release 1.5.2 hold aims". The release is commit ``9c5782a``, tagged
``v1.5.2``; release 1.5.1 stays buildable from ``3ddb63a``.

Release 1.5.1
-------------

Release 1.5.1 puts the codebook set that encoded each vector into bit [17]
of output beat 2, so that a host which swaps sets while vectors are in
flight knows which set decodes each result (interface manual, Output
beats). It is a metal-only ECO of release 1.5's top (specification, Result
set ECO): two packer registers and their logic are made of nine spare cells
of groups 34 and 36, the registers join the gated clock leaves of
``entry_kv`` and are cut into its chain links, and 21 nets are routed again
in M2 to M4 by a scripted stage on release 1.5's routed database. No cell
is added, moved, removed or resized, the wires and vias of M5 to M9 are
release 1.5's, and the partitions, ports, pins and outline are unchanged.
The RTL and the bench of release 1.2 stay locked; the RTL, model, bench and
case changes are patches in ``eco/result_set``, and the new run
``result_set`` puts results of both sets back to back under back-pressure
and carries release 1.3's scan hold, since sign-off's bench takes twelve
runs.

The top's sign-off configuration ``rvq_top.metal`` holds a frozen table
against release 1.5's top, base layers and M5 to M9 included, and goals of
no cell added, moved or removed and at most the 21 rewired nets. The
project adds the ECO's equivalence against release 1.5's top with bit 17
and the changed registers left out, the timing of the used spares and the
leaves they joined, the mutants of the new logic, the scan checks with the
used spare flops on their chain, and a spare map that marks the used cells,
each with a fault case. The handoff checks of the patched bench stand down
from a scan shift until the reset after it.

One ``make signoff`` on commit ``e8c4812`` built release 1.5 and then the
ECO and passed all 41 steps, with SIGNOFF PASS at every delivered
configuration. The top's timing, clock figures, cell area and the flat
timing are release 1.5's; its own power is 5.25 mW and stays in
``signoff/pending``. The run record is "Release 1.5.1 result set ECO";
design review rows M1 to M14 come from one reading of the change. The
release is commit ``3ddb63a``, tagged ``v1.5.1``; release 1.5 stays
buildable from ``c0465af``.

Release 1.5
-----------

Release 1.5 puts spare cells into the base layers of every level, so that a
late functional fix can be made in metal alone (specification, Spare cells).
A group holds two inverters, a NAND2, a NOR2, an AOI21, an OAI21, an AO22 for
a 2:1 mux, a scan flop and a high and a low tie cell, every input on the
group's own low tie net. The stage master has 50 groups and the front end 20,
about 1% of their cells, placed by a scripted stage in the fill of their
release 1.3 ECO databases with nothing else moved; the top, laid out again
as release 1.4.1 lays it out on those views, has 40 in its strips and
channels, as many as keep every logic cell within 25 um of a whole group.
The RTL, the outlines, the partitions' places, pins and budgets and the
unit's pins are unchanged; the partitions' abstracts and timing arcs equal
release 1.2's.

Each partition has a spare sign-off configuration with a frozen table against
its release 1.3 ECO layout. ``make check-spares`` holds every level to the
plan and ``make check-view-arcs`` the partitions' views to the base flow's,
each with fault cases, and the hand-off package carries a spare cell map for
every level. A group of port clock gates too small for a tap of its own no
longer joins the tap of free port registers, which had left a port register
13.2 ps from the aim; the flow reads output delays as sign-off does; the
project's own rows of ``signoff/pending`` have keys without a colon; and
``make eco-correlation-path`` takes a port from its command line.

One ``make signoff`` on commit ``b905f88`` passed all 34 steps in 65
minutes, with SIGNOFF PASS at every level. The spares take 1.00% of the
stage's cells, 1.01% of the front end's and 1.25% of the top's, and the unit's
cell area is 23,673.6 um2. The top's new layout raised its own power from
4.76 to 5.25 mW and its hold buffers from 2,788 to 3,264: the top
synthesized anew on the spare partitions' views, whose numbers the spare
stage's rerouted wires had changed, and drew a placement whose port taps
needed more delay cells; on release 1.4.1's views the same flow gave 2,791
hold buffers. The own power stays in ``signoff/pending``. The run record is
"Release 1.5 spare cells", with the generated "Buffers and power by origin"
of release 1.5; design review rows S1 to S10 come from one reading of the
plan.

Release 1.4.1
-------------

Release 1.4.1 lays the top out again to recover the top's clock power and to
build the clock plan of release 1.4 in full. The RTL, the partitions, their
outlines, pins and budgets, the floorplan and the unit's pins are release
1.4's. The top's clock power was split by part, which showed the leaf trees
under the taps (302 cells, 3.17 of 4.54 mW), their single-load delay chains
and the three buffers in a row ahead of each tree. Three attempts addressed
these: the taps lost their bridge cells, the leaf trees were built in larger
clusters, and the register taps' trees no longer balance the branches behind
clock gates against the free registers. The port registers and, newly, the
registers that drive partition inputs keep balanced trees on taps of their
own.

The taps are set again after detailed routing on sign-off's extraction by
the flavors of their delay cells, aiming 25 ps late on the global routes to
leave room. ``make check-clock`` now fails on the plan's bounds in a build,
with a bound for the partition drivers and the stream registers' latency in
its report, and ``make clock-moves`` compares builds. The flat timing tables
the clock reconvergence credit by crossing. The flow's final timing, the
correlation and the repair after routing read the constraints as OpenROAD
resolves them, which puts the ports' reference register where sign-off puts
it and closes the correlation gap of release 1.4. The README became short,
and this history moved out of it.

One ``make signoff`` on commit ``77068f8`` passed all 32 steps, with SIGNOFF
PASS at every level; the top's own power fell from 5.43 to 4.76 mW, short of
release 1.3.1's 3.84 mW, its hold buffers from 3,110 to 2,788 and its cell
area from 2,987.7 to 2,955.4 um2, and ``make eco-correlation`` passed within
0.09 ps. Of four builds that differ as release 1.4's did, three pass the
enforced clock check and one misses a port register by 1.7 ps, and the
partition drivers move up to 39.6 ps between them; these and the power stand
in ``signoff/pending``. The run records are "Release 1.4.1 clock" and the
generated "Buffers and power by origin" of release 1.4.1; design review rows
F1, F3, F6 and F7 are closed and F4 stays open.

Release 1.4
-----------

Release 1.4 lays the top out again so that its clock comes out the same way
in every build, and repairs the top's hold at its causes. The plan came
first, as the specification's Clock structure of release 1.4, and was
reviewed afresh (design review, E1 to E9). The RTL, the partitions and their
budgets are unchanged. The partitions are release 1.3's (release 1.2 with the
release 1.3 ECO), and the top keeps release 1.3.1's ports, pins, pin order
and outline, which its sign-off configuration holds in a frozen table.

The top's clock is a trunk drawn by ``flow/clock_trunk.tcl`` from queries of
the placed top, with taps for the top's register groups and the tree builder
only under them. The front end's clock chain is sized to the stage's
registers and set again after routing by flavor swaps. The top's own scan
chains follow the clock leaves. The hold repairs keep each partition input
that the top launches at its budget's minimum plus 22 ps, a margin derived
from the clock's movement between builds. After detailed routing the top is
extracted in OpenROAD as sign-off extracts it, and its hold is repaired at FF
on that extraction, keeping 6 ps. Before routing the flow keeps 9 ps, where
release 1.3.1 kept 12 ps.

``make check-budgets`` holds the new margins, which close review rows C1 and
C2. ``make check-clock`` measures the partitions' registers and reports the
plan's bounds, and the flat timing writes the unit's clock latency into the
hand-off package. Four builds that differ in the partitions' views, the top's
hold margin and its placement density all pass the clock, flat timing and
budget checks. They are compared in the run record "Release 1.4 clock",
together with the timing correlation and the hold accounting, and the
delivered top's accounting is in its generated run record "Buffers and power
by origin".

The figures come from the sign-off run on commit ``b970218``. One ``make
signoff`` from a clean checkout of that commit, beside the locked limits,
rebuilt every level, applied the ECO, laid the top out again and ran the
sign-off command on each level's ECO configuration. It gave SIGNOFF PASS at
``rvq_stage.eco``, ``rvq_front.eco`` and ``rvq_top.eco``. Every project
script passed except the timing correlation, which fails on two input-port
setup paths, 2.4 ps apart through the clock of the ports' reference register.
``signoff run --release`` gave SIGNOFF PASS at all three configurations on
that run's build (run record "Sign-off run", Release runs). The commits after
``b970218`` add records and documents, and make the top's ``handoff`` write
no views of the top. The test command passed 41 of 41 steps in 12:30 on
commit ``fb4f8b1``.

The figures that release 1.4 moved, against release 1.3.1:

==============================  ==============  ==============
figure                          release 1.3.1   release 1.4
==============================  ==============  ==============
unit power at the workload      197.61 mW       199.20 mW
(estimate)
top's own power                 3.84 mW         5.43 mW
unit standard-cell area         23,494.5 um2    23,429.9 um2
top's standard-cell area        3,052.3 um2     2,987.7 um2
top's hold buffers              3,224           3,110
top's IR drop                   1.54%           1.97%
unit shift power (estimate)     23.29 mW        23.20 mW
==============================  ==============  ==============

Both sign-off runs also measured the release 1.2 netlists in shift, at 23.40 mW.

The release is commit ``d1173ea``, tagged ``v1.4``. Release 1.3.1 stays
buildable from its own commit, ``b7bd337``.

Release 1.3.1
-------------

Release 1.3.1 signs off release 1.3's design without changing it. The top's
ECO configuration drops the frozen table and goals that could not apply to a
level that the ECO leaves unchanged. In this release ``make
eco-top-unchanged`` (formerly ``eco-top-frozen``) is the project's own check
that the top and both abstracts are release 1.2's, and ``signoff/pending`` is
removed.

The test command now runs its 42 steps as one graph, each step waiting only
for the results that it reads. It took 14:01 on commit ``2a00a88``, against
38:54 for release 1.3 (run record "Test command time"), and ``make signoff``
runs the same way in 69 minutes.

The figures come from the sign-off run on commit ``2a00a88``. The commits
after it add records and documents, make the sign-off run's patched copy of
the sources a step of its own, and point the ECO root's ``model`` link at the
patched copy. ``signoff run --release`` gave SIGNOFF PASS at all three
configurations on that run's build (run record "Sign-off run", Release
1.3.1), where the test command also passed 42 of 42 steps in 12:45 on the
records commit ``3f2d00f``. The release is commit ``b7bd337``, tagged
``v1.3.1``.

Release 1.3
-----------

Release 1.3 holds every memory enable at 0 while ``scan_en`` is 1, as an ECO
on release 1.2, and changes nothing in the functional mode. The RTL,
constraints and base flow of release 1.2 stay as they are. The RTL change is
``eco/rtl.patch`` and the bench's new run ``scan_hold`` is ``eco/tb.patch``,
which make applies to copies under ``build/eco``. The ECO's script adds an
inverter of ``scan_en`` and an AND in front of each gated enable beside every
macro, in place of fill cells, on each partition's routed database (12 cells
in a stage, 4 in the front end). The unit is assembled again from the top's
unchanged database.

The specification states what a capture cycle can do to a memory and the
sequence that leaves scan test with the codebooks kept, and the hand-off
package now holds the scan chain map. The change was reviewed afresh (design
review, Review of release 1.3), and release 1.2's rows C1 and C2 stay open.

The figures come from the sign-off run on commit ``936dd5d``, which gave
SIGNOFF PASS at both partitions and SIGNOFF OPEN at the top, on a frozen table
that the top's configuration should not have held. The top's release run
failed on it. The release is commit ``dbe9113``, tagged ``v1.3``, and stays
buildable from that commit.

Release 1.2
-----------

Release 1.2 recovers margin, area and power at their causes and changes no
function. ``flow/accounting.py`` counts the routed buffers by origin and the
unit's power by group, before and after the change (the generated run records
"Buffers and power by origin" of releases 1.1 and 1.2). A clock gate with a
few close flops now drives them itself instead of through a ``BUFx12`` of its
own, hold repair may use the kit's delay cells, every partition scan chain
starts at a register of the top beside the partition, and the handoff inputs
take a minimum budget above zero. The RTL gains the 72 scan heads, and the
outlines are unchanged. The change was reviewed afresh (design review, Review
of release 1.2).

The stage's worst paths no longer start at a scan input, and every level keeps
at least 5 ps of setup and hold (run record "Margin, area and power"):

==============================  ==============  ==============
figure                          release 1.1     release 1.2
==============================  ==============  ==============
unit power at the workload      213.55 mW       197.60 mW
(estimate)
unit cell area                  24,436 um2      23,491 um2
==============================  ==============  ==============

The figures come from the sign-off run on commit ``bb0c1b4``, and the commits
after it add records and documents only. ``signoff run --release`` gave
SIGNOFF PASS at every level on that build (run record "Sign-off run",
Release 1.2). The open items listed at the time stayed open. The release is
commit ``5ed8b45``, tagged ``v1.2``, whose figures are those of the run on
``bb0c1b4``, and it stays buildable from that commit.

Release 1.1
-----------

Release 1.1 makes the partitions' port budget files true. The broadcast
registers and the credit relay's last hop stand beside the pins that they
feed, the budgets come from the measured arrivals with a stated margin, both
partitions are closed again against them, and ``make check-budgets`` holds
every arrival of every slot to them in CI and in ``make signoff`` (run record
"Port budgets"). The RTL and the outlines are unchanged.

The release is commit ``4783b5e``, tagged ``v1.1``, signed off on commit
``959e07d``. That sign-off run took 70 minutes and passed 20 of 20 steps, and
the unit's flat timing kept +15.26 ps of setup and +7.31 ps of hold (run
record "Sign-off run", Release 1.1).

Release 1.0
-----------

Release 1.0 is the first release. It is the commit tagged ``v1.0``, signed
off by a ``make signoff`` on commit ``889b613`` that passed 19 of 19 steps.
That run gave SIGNOFF PASS at ``rvq_stage``, ``rvq_front`` and ``rvq_top``,
the top with its ``levels`` check tied to the partitions' runs, and the
project's own scripts passed, the hand-off package and its load check among
them. The unit's flat timing kept +5.60 ps of setup and +6.16 ps of hold, and
the release runs passed at every level (run record "Sign-off run", Release
1.0).
