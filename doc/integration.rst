Parula-RVQ integration notes
============================

Parula-RVQ is one encoder unit for one HBM3 stack, 451.008 x 146.88 um in
ASAP7, on a single clock at 1.4 GHz. It takes key and value vectors from the
KV writer on a 256-bit AXI4-Stream input at its west edge and sends codes to
the HBM write queue on a 256-bit AXI4-Stream output at its east edge. Clock,
reset and scan pins are on the south edge. Inside, the front-end partition and
four placements of the stage partition stand in a row on a south strip
(specification, Floorplan). The unit is handed to the chip as a package of
GDS, flat netlist, parasitics, constraints and flat timing reports, together
with the partitions' abstracts and timing views. Beat formats, handshakes and
reset behaviour are specified in the Parula-RVQ interface manual.

The figures below come from the sign-off run of release 1.5, one
``make signoff`` on a clean checkout of commit ``b905f88`` on 25 December,
which rebuilt every level as release 1.2, applied the release 1.3 ECO to both
partitions, added the spare groups of release 1.5 to them, laid the top out
again on their views with the trunk clock of release 1.4 and its own spare
groups, ran the sign-off command on each level's spare configuration and then
the project's own scripts (run records "Sign-off run", "Release 1.3 ECO",
"Release 1.4 clock" and "Release 1.5 spare cells"). The sign-off command gave
SIGNOFF PASS at the stage, the front end and the top, and its release runs
passed at all three. The partitions are release 1.3's with spares in their
fill; the top keeps release 1.3.1's ports, pins, pin order and outline (the
top's frozen table). Its steps are named where their figures are used.

==================  ==========================================================
step                what was run
==================  ==========================================================
routed builds       the layout flow of every level, as release 1.2
ECO                 ``make eco-partition eco-timing`` on the stage and the
                    front end, with the spare stage after the ECO's fill
top                 ``make eco-top``: the top laid out again on the spare
                    partitions' views with the trunk clock and its spares
sign-off runs       ``signoff run`` of ``rvq_stage.spare``,
                    ``rvq_front.spare`` and ``rvq_top.spare``, the top with
                    its levels tied to the partitions' runs
clock check         ``make check-clock`` on the routed unit
spares              ``make check-spares`` on every level
flat timing         ``make flat-timing`` on the unit with the spare partitions
scan checks         ``make eco-check-shift`` (every chain, every macro) and
                    ``make check-scan-exit``
package             ``make handoff-unit`` and ``make handoff-load-check``
==================  ==========================================================

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the top's registers (see
Clock below). The budgets are those of the specification (Clocks and
constraints, Port budgets) and of the top's locked limits. The inside figure
is the period less the outside delay and the 20 ps setup uncertainty. Pin
places are from the package's ``rvq_top/rvq_top.pins.tsv``.

======================  =========  ==============  ========  =====  ======  ======================
ports                   edge       pins (um)       outside   min    inside  driver or load
                                                   (ps)      (ps)   (ps)
======================  =========  ==============  ========  =====  ======  ======================
``s_axis_*`` inputs     west, M4   y 12.97 to      300       0      394     ``BUFx4f_ASAP7_75t_R``
                                   90.73
``s_axis_tready``       west, M4   y 13.26         300       0      394     10 fF
``m_axis_*`` outputs    east, M4   y 12.97 to      360       0      334     20 fF
                                   87.28
``m_axis_tready``       east, M4   y 13.26         360       0      334     ``BUFx4f_ASAP7_75t_R``
``rst_n``               south, M5  x 226.52        357       0      337     ``BUFx4f_ASAP7_75t_R``
``scan_in``,            south, M5  x 1.16 to       357       0      337     ``BUFx4f_ASAP7_75t_R``
functional                         448.81
``scan_out``,           south, M5  x 1.16 to       200       0      494     10 fF
functional                         448.81
``scan_*``, shift       south, M5  x 1.16 to       5,000     0      4,980   as above
                                   448.81
======================  =========  ==============  ========  =====  ======  ======================

In shift mode the stream ports and ``rst_n`` keep their functional budgets.
``scan_en`` is held by case analysis (0 in the functional mode, 1 in shift)
and is not timed as a path. Pins on the west and east edges are 0.288 um
apart, with ``tvalid`` lowest.

The partitions have one set of budgets each, written to the package as plain
SDC (``rvq_stage/rvq_stage.func.sdc`` and ``.shift.sdc``, the same for
``rvq_front``), with a ``BUFx4f_ASAP7_75t_R`` driver and 10 fF loads. Every
partition port has 428.4 ps outside (60% of the period, the far partition's
40% and the channel's 20%) and zero minimum delay, except the groups below
(specification, Port budgets). The broadcast arrives early in some slot and
needs more, and the stage's handoff inputs and the front end's issue credit
arrive well after zero, so their minimums lie above it. The top must keep
every arrival at or above these minimums.

========================  ==========  =============  =============
ports                     mode        outside max    outside min
========================  ==========  =============  =============
stage ``cb_*``            both        428.4 ps       -5 ps
stage ``in_*``            both        428.4 ps       5 ps
front ``issue_credit``    both        428.4 ps       7 ps
========================  ==========  =============  =============

Each partition scan chain starts at a register of the top (``scan_head``)
beside the partition's ``scan_in`` pins, so the partitions' scan inputs keep
the share in both modes. The scan outputs keep 5 ns in shift mode. ``make check-budgets`` holds every
arrival at every partition pin of the flat timing, in every slot, mode and
corner, inside these budgets by the margin of the register that launches it
(22 ps for a register or input of the top, 16 ps for a partition's; an
output's inside delay keeps none), and fails on any that does not, naming
the pin, slot, mode, corner and shortfall. The top's hold repair keeps the
inputs that it launches there (specification, Clock structure of release
1.4). The package's ``rvq_stage/rvq_stage.budgets.txt``
and ``rvq_front/rvq_front.budgets.txt`` are its tables: the budgets, and the
latest and earliest arrival of each group in each slot against them.

Clock
-----

``clk`` is an M5 pin at the middle of the south edge (x = 225.516 um). The
top's clock is a trunk drawn by the project's script in the south strip
(specification, Clock structure of release 1.4): a binary tree to the four
stage pins, a chain of four cells from the clock net to the front end's pin,
and a register trunk to taps under the top's register groups, whose leaf
trees the tree builder grows. The port registers and the registers that
drive partition inputs have taps of their own, set again after routing.
Each partition clock pin has its own ``BUFx12_ASAP7_75t_L`` in the strip
below it. The trunk brings the partitions' registers together, not their
pins: the front end's tree is about 11 ps longer than the stage's, so its
pin stands 14 to 20 ps ahead of the stage pins at SS.

==========================================  ==============  ==============
figure (ps)                                 SS              FF
==========================================  ==============  ==============
mean arrival at the top's registers         414.5           239.4
mean arrival at the unit's registers        410.8           234.7
spread of the top's registers               136.5           89.4
port registers from the top's mean          10.4            11.9
input stream registers, mean                411.3           239.6
output stream registers, mean               412.0           237.1
largest slew at a top register clock pin    61.4            31.2
partition clock pins, latency               134.0 to 154.4  87.9 to 94.0
partition clock pins, slew                  11.9 to 12.4    6.4 to 6.7
mean insertion inside the stage (view)      260.3           143.7
mean insertion inside the front end (view)  271.6           153.9
partitions' registers (pin plus insertion)  405.6 to 414.7  231.6 to 243.2
==========================================  ==============  ==============

The top's figures are from the final report of the sign-off run's routed
top, the partitions' from its clock check, and the unit's latency from its
flat timing (``timing/flat_timing.rpt`` in the package lists it for the top,
the unit and each partition at every corner). Inside the partitions, clock
gates with a few close flops drive them without a buffer of their own.

The unit was signed off with ``clk`` driven by a ``BUFx4f_ASAP7_75t_R`` and
no source latency (the top's locked limits name that driver on ``clk``),
which gives a transition of 20.9 ps at SS and 10.6 ps at FF at the pin. The
chip's clock must arrive at the pin with an edge at least as fast. The
stream budgets count from the mean arrival at the top's registers, so the
chip must clock the KV writer's and the write queue's port registers 414.5
ps (SS) and 239.4 ps (FF) after the edge at ``clk``, or take any difference
out of the 300 ps and 360 ps outside delays. The stream port registers
themselves stand within 3.2 ps of that mean, and their mean moved by up to
7.8 ps between four builds (run record "Release 1.4.1 clock"). Uncertainty is
20 ps for setup and 8 ps for hold in both modes, with 5% derates on cells and
nets, and the chip clock's jitter must fit within it.

A chip team may change, without a new draw of the unit's clock:

* its own tree ahead of ``clk`` and the source latency there, with an edge at
  the pin no slower than the one above;
* the clock of its own port registers, by the latency above, and the outside
  delays within the budgets of the port table;
* the load on the output stream up to the 20 fF of the limits, and the
  input stream's driver no weaker than ``BUFx4f_ASAP7_75t_R``.

Anything that changes the unit's layout draws the trunk again, since
``make eco-top`` draws it from queries of the layout: the partitions' views,
the top's placement or its repair settings. Four such builds moved the mean
at the top's registers by up to 5.7 ps at SS and 3.0 ps at FF and the unit's
by 5.6 and 4.5 ps, and the partition drivers by up to 39.6 ps at SS (run
record "Release 1.4.1 clock"); each must pass ``make check-clock`` and
``make check-budgets`` again, and ``make clock-moves`` gives its moves
against another build's clock check. One of the four missed the clock check
by 1.7 ps. A change of the unit's
pins, outline, partition places or floorplan changes what the trunk is drawn
from and needs a new plan.

Scan shift runs at 100 MHz (10 ns) on the same root and the same pin. There
is no separate test clock and no asynchronous domain.

Reset
-----

``rst_n`` is synchronous and active low, and must be 0 for at least 8
consecutive rising edges. It is timed with 357 ps outside, so the chip drives
it from a register on the same clock. It is registered at the pin, piped to
each partition and registered again at the partition's boundary. The KV
writer and the write queue must be reset by the same ``rst_n``, because both
stream interfaces are reset with the unit (interface manual, Reset).

=======================  =====================================================
signal                   behaviour (edge 0 samples ``rst_n`` low first, edge F
                         samples it high first)
=======================  =====================================================
``s_axis_tready``        0 from edge 2 and 1 again at edge F + 6, so the first
                         beat can be transferred at edge F + 7
``m_axis_tvalid``        0 from edge 2 until a new result exists
beats at edges 0 to 2    discarded
codebooks                undefined for the host, which loads set B and swaps
                         before its first vector
=======================  =====================================================

The reset check holds ``rst_n`` low for 8 cycles from an all-unknown state and
finds ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` at 0 at the
last edge of reset (scan and reset checks).

Scan
----

The unit has 80 chains, all with their own ``scan_in`` and ``scan_out`` pin on
the south edge. Every flop is an SDFH scan flop, which has only QN, so a chain
may come out inverted. Each partition chain starts at one of the top's 72
``scan_head`` registers, which samples the unit's scan input in both modes and
has no reset, and every unit scan input reaches its first register through a
delay cell. The lengths are those of the scan check, which shifted all 31,680
scan flops of the unit through their pins.

============  =========  ===================  =================================
chains        level      flops per chain      inverted chains
============  =========  ===================  =================================
0 to 63       stages     389 (head and 388),  15, 31, 47, 63
              (16 each)  last of each
                         stage 390
64 to 71      front end  345 or 346 (head     66, 69, 71
                         and 344 or 345)
72 to 79      top        502, chain 79 503    79
============  =========  ===================  =================================

Shift runs with ``scan_en`` at 1 and the clock at 100 MHz. ``scan_en`` drives
the scan enable of every flop and the test enable of every clock gate, so all
gated clocks run during shift. ``scan_en`` may change only at a falling edge
of ``clk``, in a cycle run at the shift period. ``scan_out`` is 0 in the RTL.
The chains exist only in the routed netlist (``rvq_top/rvq_top.v`` in the
package), and ``rvq_top/rvq_top.chains.tsv`` gives every register's chain,
position and polarity.

While ``scan_en`` is 1 no memory is read or written: the SRAM wrappers hold
``ce_in``, ``we_in``, ``ren_in`` and ``wen_in`` of every macro at 0, so a shift
leaves every codebook as it was. Test patterns must still keep the memories in
mind at capture: a capture edge applies the loaded enable registers, and can
write a codebook (specification, Memories in scan test). To leave scan test
with the codebooks kept, the last load puts 0 into both codebook write enable
registers of each stage and into every register of the reset path, with
``rst_n`` low, and ``rst_n`` stays low for 8 edges after ``scan_en`` falls;
set A is then active. Any other exit leaves the codebooks undefined, and the
host reloads them as after a reset. Neither stream may carry a transfer from
the first shift edge until that reset ends, since ``s_axis_tready`` and
``m_axis_tvalid`` come from registers on the chains.

=========================================  ===================================
check (release 1.4 sign-off run)           result
=========================================  ===================================
shift through every chain, every macro     no enable asserted at any of the
watched, stage, front end and unit         1,857 shift edges, no word of the
                                           18 memories changed
the same on the release 1.2 netlists       fails: every macro asserts an
                                           enable, 3,227 codebook words change
exit sequence, two random loads            all 4,096 codebook words kept
exit with the last load random             words written at capture edges 1
                                           to 4 on every seed
=========================================  ===================================

Power
-----

The unit has two rails, VDD and VSS. Its grid is M7, M8 and M9, and its supply
pins are M9 straps 1.6 um wide that run north to south every 21.6 um for each
rail, VSS at x = 4.0 + 21.6 k um and VDD at x = 7.2 + 21.6 k um (k = 0 to 20).
IR drop was computed against a staggered bump array on these straps
(specification, Power and IR drop), and its figures hold only for that array.

================  ===========================================================
item              bump array of the IR figures
================  ===========================================================
rows              y = 18.36, 55.08, 91.8 and 128.52 um
bumps in row r    on each strap of the rail with k + r even, 43.2 um apart
                  along a row and 36.72 um between rows
count             42 per rail
pad               16 um, fed at five points 4 um apart along its strap
================  ===========================================================

Static IR drop is limited to 3% per rail, 2% at the top and 1% inside each
partition, because the drops add. The sign-off runs give the top 1.64% (11.5
mV at 0.7 V), the stage 0.57% and the front end 0.89%, so the largest drops
add up to 2.53%. The unit draws 213.5 mW at the
workload (sign-off run ``rvq_top``).

SRAM power is estimated, at 5 mW per 256 x 64 macro and 4 mW per two-port
macro. Sign-off adds a fixed ``macro_mw`` to each macro's Liberty power at the
workload (sign-off runs, held by the project's macro power check):

=======================  =====  ===========  ==========  ==========  =========
macro                    count  Liberty      added       carried     estimate
                                (mW)         (mW)        (mW)        (mW)
=======================  =====  ===========  ==========  ==========  =========
``fakeram_256x64``       16     1.96         3.1         5.06        5
SRAM 0, two-port         1      2.95         3.8         6.75        4
SRAM 1, two-port         1      0.20         3.8         4.00        4
=======================  =====  ===========  ==========  ==========  =========

SRAM 0 of the front end stages every input beat and is read twice per vector,
so it is checked at 6.75 mW against its 4 mW estimate, which errs on the safe
side for IR drop.

Layers and keep-outs
--------------------

Signals are routed from M2 up to M7 at the top and up to M6 in the
partitions, and M1 and M2 also carry the standard-cell rails. M8 and M9 carry
power only. The top's M7 also holds supply straps 0.544 um wide every 5.4 um.
The SRAMs block M1 to M4. Chip routing over the unit was neither planned nor
checked.

In each 8.64 um band of a partition's height, M6 tracks 45 to 89 of the 135
belong to the top as one corridor, 2.848 um wide. In the unit the corridors
lie at y = 11.52 + 8.64 n to 14.368 + 8.64 n um (n = 0 to 15) over every
partition. The top runs the codebook broadcast, the credit and the in-flight
signals east in them. No partition metal lies in a corridor, and the partition
abstracts show them free. The partitions' M6 supply straps lie between the
corridors. Each SRAM keeps a halo of 1.08 um in x and 0.54 um in y free of
cells, and the top keeps the same halo around each partition.

Release 1.3 ECO
---------------

Release 1.3 is a functional ECO on the signed-off release 1.2 design, which
holds every memory enable off during shift. The RTL, constraints and base flow
scripts are release 1.2's, so a checkout of release 1.3 rebuilds release 1.2's
databases first. The RTL change is ``eco/rtl.patch`` and the bench's new run
``scan_hold`` is ``eco/tb.patch``; ``make eco-rtl`` applies both to copies
under ``build/eco``, and ``make eco-synth`` resynthesizes the copy with the
base settings. The ECO's script then adds 12 cells beside the memories of each
stage and 4 in the front end on the routed databases, in place of fill cells,
and writes the same views as the base flow into ``build/eco/rvq_stage`` and
``build/eco/rvq_front``. In release 1.3 the top's database was not changed.
The partitions' pins, abstracts and timing arcs at their ports are
unchanged, so a chip that integrated release 1.2 takes the new GDS, netlists,
parasitics and views in their place.

Release 1.4 top
---------------

Release 1.4 lays the top out again, on the ECO partitions' views, with the
clock of Clock above, the hold aims at the partition inputs and the repair
on sign-off's extraction (specification, Clock structure of release 1.4).
The flow runs in the ECO's project root, ``build/eco/root``, whose
``build/`` is the ECO's folder, and writes the top to ``build/eco/rvq_top``;
``TOP_CLOCK=trunk`` selects the trunk there. The project's root still builds
release 1.3.1's top in ``build/rvq_top``, which the delivered top's frozen
table compares with: ports, pins, pin order and outline are unchanged, so the
unit's abstract is release 1.3.1's. A chip that integrated release 1.3.1
takes the new GDS, netlist, parasitics and constraints in their place, and
the clock figures above in place of release 1.3.1's.

Release 1.4.1 lays the top out again in the same way, with the taps and leaf
trees changed as Clock above describes; its abstract is unchanged. A chip
that integrated release 1.4 takes the new GDS, netlist, parasitics,
constraints, scan chain map and clock figures.

Spare cells
-----------

From release 1.5 every level carries spare cell groups in its base layers
(specification, Spare cells): 50 in the stage master, 20 in the front end
and 40 in the top's strips and channels. A group holds two inverters, a
NAND2, a NOR2, an AOI21, an OAI21, an AO22 for a 2:1 mux, a scan flop and a
high and a low tie cell. Every input is on the group's own low tie net, the
flop's clock, D, SI and SE included, and no output is loaded. Each level's
spare cell map in the package (``LEVEL.spares.tsv``) gives every spare's
instance, group, role, cell, place and orientation, and the group's place.
Every logic cell lies within 25 um of every cell of some group.

A late fix in metal alone goes as follows:

#. Find the groups nearest the logic to change in the map of its level. A
   fix inside the stage changes the master, so all four slots; a fix to one
   slot alone is made in the top.
#. On the level's routed database, take each spare input that the fix needs
   off its tie net and connect it, connect the outputs, and leave the
   cells where they are. The other inputs stay tied.
#. For a register, join the spare flop's CLK to a leaf net of its region
   that no clock gate drives, or to the gated leaf whose enable is the new
   register's load enable. Cut the scan link between two flops on that leaf,
   wire the first flop's QN to the spare's SI and the spare's QN to the
   second flop's SI, and join SE to the nearest branch of ``scan_en``.
   Every register after it on that chain then loads in the other polarity.
#. Destroy the wires of every changed net and route them again with the
   router held to M1 to M4, so that M5 to M9 and the fill stay as they are.
#. Extract and time the level in both modes at every corner, and run the
   spare check with the used cells listed (``SPARE_CHECK_USED_LEVEL``), the
   clock and port budget checks, the scan shift check on the new chain map,
   and equivalence against the changed RTL.

Release 1.5.1 made its fix this way (below), and the steps are its
``flow/metal_stage.tcl`` and ``eco/result_set/connections.txt``.

The partitions' spares were added in their fill, so the release 1.3 ECO's
cells and wires are otherwise unchanged and the partitions' abstracts, pins
and timing arcs are release 1.2's. The top was laid out again with its
spares, so a chip that integrated release 1.4.1 takes the new GDS, netlist,
parasitics, constraints, chain map and spare maps.

Release 1.5.1 result set ECO
----------------------------

Release 1.5.1 puts the codebook set of each vector into bit [17] of output
beat 2 (interface manual, Output beats) by a metal-only ECO of release 1.5's
top (specification, Result set ECO). Nine spares of groups 34 and 36 beside
the packer were rewired, and 21 nets of the top were routed again in M2 to
M4. Every cell, fill cell and place, the wires and vias of M5 to M9, the
ports, pins, pin order and outline, and the partitions are release 1.5's. A
chip that integrated release 1.5 takes the top's new GDS layers M1 to M4 and
V1 to V3, netlist, parasitics and scan chain map, and the top's spare map,
which marks the nine cells used:

- The output stream changes in bit 17 of beat 2 alone; a host that reads
  only bits [16:0] of beat 2 sees no change.
- Chain 77 of the top holds 504 flops (502 before). Its two new flops stand
  at positions 330 and 336, the five flops between them load in the other
  polarity, and every later flop of that chain moves by one or two places.
  ``scan_out`` keeps its polarity.
- The port timing, the clock figures and the flat timing are release 1.5's
  (run record "Release 1.5.1 result set ECO").

Release 1.5.2 hold aims
-----------------------

Release 1.5.2 mends how the top's hold repairs read the partitions' minimum
input delays, so that the front end's ``vec_kv``, ``vec_set``, ``vec_last``
and ``vec_valid`` take their aim too. The top laid out again with the mended
aims, and its metal-only ECO, equal the top that the unmended flow builds on
the same partitions, DEF for DEF at every stage, with the same netlist and
parasitics, so a chip that integrated release 1.5.1 takes no new layout,
netlist or parasitics (run record "Release 1.5.2 hold aims").

Hand-off package
----------------

The package is built from the delivered databases: the partitions' ECO
layouts and views with their spares, and release 1.5's top with the metal-only
ECO of release 1.5.1. Its manifest says so in its ``built from`` line. It is
built into ``build/metal/package`` after every level is routed, the ECOs
applied and the unit timed flat:

#. ``make handoff LEVEL=rvq_top`` routes every level as release 1.2 and writes
   the partition views (the top brings its partitions up to date first).
#. ``make eco-partition eco-timing LEVEL=rvq_stage`` and the same for
   ``rvq_front`` apply the ECO, and ``make eco-top LEVEL=rvq_top`` lays the
   top out again on them (release 1.5).
#. ``make metal-top`` applies the metal-only ECO to that top, in the
   delivered design's project root ``build/metal/root``, from which the
   unit's steps below run (``make metal-unit-TARGET``).
#. ``make metal-unit-flat-timing`` times the unit flat in both modes at three
   corners.
#. ``make metal-handoff`` copies and derives the views and loads the package
   alone with the kit's Liberty in four sessions (functional and shift, SS
   and FF), which must reproduce the flat slack within 0.5 ps. It fails if a
   partition's abstract differs from the one the top was routed with, or if a
   source changes while the package is made.

``make signoff`` runs all of these. The ECO leaves the release 1.2 RTL and
scripts as they are, so the same checkout also rebuilds release 1.2's
databases, which the ECO then changes; release 1.2 itself stays buildable from
its own commit.

========================================  ====================================
file                                      contents
========================================  ====================================
``manifest.txt``                          commit, sources with times and
                                          sizes, and each file's size and
                                          SHA-256
``rvq_top/rvq_top.gds``                   GDS of the unit, partition streams
                                          merged
``rvq_top/rvq_top.v``                     flat netlist, the top and each
                                          partition module once
``rvq_top/rvq_top_CORNER.spef``           parasitics of the top's own nets
``rvq_top/rvq_top.MODE_CORNER.sdc``       unit constraints as plain SDC, as
                                          the flat timing read them
``rvq_top/rvq_top.pins.tsv``              unit pins (port, direction, edge,
                                          layer, x, y)
``rvq_top/rvq_top.partitions.tsv``        partition instances with their pins
                                          and nets
``rvq_top/pin_check.txt``                 handoff pin alignment of the stage
                                          and of the four channels
``rvq_top/rvq_top.chains.tsv``            scan chain map: each chain's
                                          registers from ``scan_in`` to
                                          ``scan_out``, with position and
                                          polarity
``LEVEL/LEVEL.lef``                       partition abstract
``LEVEL/LEVEL.v``                         partition netlist
``LEVEL/LEVEL_CORNER.lib``                partition timing view
``LEVEL/LEVEL_CORNER.spef``               partition parasitics
``LEVEL/LEVEL.MODE.sdc``                  partition port budgets, plain SDC
``LEVEL/LEVEL.pins.tsv``                  partition pins
``LEVEL/LEVEL.spares.tsv``                spare cell map of the level (the
                                          top's too): instance, group, role,
                                          cell, place, orientation, and
                                          whether a fix used it
``LEVEL/LEVEL.budgets.txt``               port budgets and their use in each
                                          slot
``timing/flat_timing.rpt``                flat totals, crossings and clock
                                          pins of every session
``timing/crossings.txt``                  worst paths of each crossing
``timing/MODE_CORNER/``                   summary, worst paths, paths inside
                                          each level and through each
                                          boundary, annotation report
========================================  ====================================

LEVEL is ``rvq_stage`` or ``rvq_front``, MODE is ``func`` or ``shift``, and
CORNER is ``slow``, ``typical`` or ``fast``. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same values. The package of
the sign-off run passed its pin check and its load check, which reproduced
every flat slack with an offset of 0.00 ps. Flat timing passed in both modes
at every corner, with 6.33 ps of setup at SS and 6.82 ps of hold at FF in the
functional mode (sign-off run of release 1.2, run record "Margin, area and
power").

Estimates
---------

The SRAM models have a typical view only. The constraints derate their delays
by 10%, early and late, at every corner. The following figures rest on them
and are estimates:

- Setup and hold of every path that starts or ends at an SRAM, in the level
  timing, the flat timing and the sign-off runs.
- SRAM power, which is the estimate of 5 mW and 4 mW per macro and not a
  characterized figure, and the unit's power and IR drop, which include it.

Open items
----------

#. The budgets' minimums were set from earlier builds' arrivals. Release 1.4
   holds every arrival above them by the launching register's margin (22 ps
   for the top's, 16 ps for a partition's), the top's hold repair keeping
   the inputs that it launches there; a later build that cannot fails
   ``make check-budgets``. ``make check-clock`` enforces the clock bounds in
   a build, but the partition drivers moved up to 39.6 ps between four
   builds against the 14 ps that the top's margin assumes (design review,
   F4).
#. The top's own power rose from 3.84 to 5.43 mW in release 1.4, in its
   clock network, release 1.4.1 brought it to 4.76 mW (run record
   "Release 1.4.1 clock"), and release 1.5's new layout of the top took it
   to 5.25 mW (run record "Release 1.5 spare cells"); release 1.5.1's
   change leaves it at 5.25 mW.
#. The flat timing is the project's own script, not part of the sign-off
   command. Slew, capacitance and fanout were not judged flat, and the bench
   on the flat netlist runs without delays.
#. Hold repair adds buffers and delay cells, and keeps 5 ps of margin inside
   the partitions and, at the top, 9 ps before routing and 6 ps after it on
   sign-off's extraction (run record "Release 1.4 clock"). From release
   1.5 the top's flow writes each output delay against its reference
   register as sign-off reads it, which put an output path within 0.4 ps of
   sign-off (run record "Release 1.5 spare cells").
#. The design is far below the plan's cell count, with 113,724 synthesized
   cells over all levels against about 290,000 (specification, Sizing; the
   sign-off command's ``all_levels_cells`` at ``rvq_top.metal`` in the
   sign-off run of release 1.5.2).
#. The top-level mutant score is at its bar, 26 of 30 with a bar of 26 (run
   record "Bench checks inside the unit").
#. The package holds no abstract or timing view of the unit itself, only of
   its partitions.
#. No test patterns were generated. The scan checks cover the shift and the
   exit from scan test, not capture patterns.
#. ``scan_en`` is held by case analysis in both modes, so its own changes are
   not timed; the interface allows them only at a falling edge in a cycle run
   at the shift period (design review, D1).
