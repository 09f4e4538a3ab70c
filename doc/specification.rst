Parula-RVQ specification
========================

Parula-RVQ compresses the key and value vectors of an accelerator's KV cache
before they are written to HBM. One unit serves one HBM3 stack. Each
128-element BF16 vector is rotated by a Walsh-Hadamard transform, scaled to
INT8 and encoded as sixteen 8-element subvectors, each by four stages of
residual vector quantization with a beam of four. The unit returns sixteen code
paths of four 8-bit codes and the scale. It is built in ASAP7 at 1.4 GHz from a
front-end partition, one stage partition placed four times, and the top level's
own logic, all on one clock. The ports and beat formats are in the Parula-RVQ
interface manual.

Levels
------

==============  ==============================  ======================  ============
level           instances                       macros                  planned cells
==============  ==============================  ======================  ============
``rvq_top``     the unit                        the five partitions     25,000 own
``rvq_front``   ``u_front``                     2 x 128 x 64 two-port   22,000
``rvq_stage``   ``u_stage1`` to ``u_stage4``    4 x 256 x 64 one-port   60,000 each
==============  ==============================  ======================  ============

The top's own logic is ``u_ingress`` (input port, beat decoder, codebook write
sequencer, in-flight counters), ``u_broadcast`` (the registers of the codebook
broadcast in each channel), ``u_packer`` (output packing, output queue, credits)
and the reset pipeline. SRAMs and clock gates sit behind the wrappers
``rvq_sram_1p_256x64``, ``rvq_sram_2p_128x64`` and ``rvq_clock_gate``.

The sizing parameter ``LANES`` of ``rvq_stage`` is 4 or 8; it is 8.

Sizing
~~~~~~

``LANES`` was set after the first synthesis of every level at 714 ps with the
slow Liberty, register policy keep and inferred clock gates (the first
placement run of each level):

===============  ========  =========  =========
level            planned   LANES = 8  LANES = 4
===============  ========  =========  =========
``rvq_stage``    60,000    23,880     16,134
``rvq_front``    22,000    8,756      --
top's own        25,000    9,793      --
===============  ========  =========  =========

Eight lanes come nearest the planned 60,000, so ``LANES`` is 8. The design is
smaller than planned throughout, because ASAP7 cells are larger than the plan's
0.14 um2 a cell and the arithmetic needs fewer of them. Nothing was added to
reach a size. The plan's sizes are replaced by these counts, and the outlines
below are derived from them.

The sign-off limits follow from these counts. Each level is planned at twice
its synthesized cells (48,000 for the stage, 18,000 for the front end and
20,000 for the top's own logic), and the sign-off ceiling is 1.5 times that
plan. Each level's die area is held at its frozen outline (Floorplan, RTL
freeze).

The delivered unit synthesizes to 113,724 cells over all levels, the
sign-off command's ``all_levels_cells`` at ``rvq_top.metal`` in the sign-off
run of release 1.5.2 (commit ``b037e0c``). That count takes the top from the
synthesis of the patched RTL, 9,854 cells, with which equivalence compares
the layout; the delivered top's netlist is release 1.5's, from a synthesis of
9,937 cells, with the metal-only change (Result set ECO).

Front end
---------

Numbers
~~~~~~~

An input element is BF16 with sign s, exponent e (8 bits) and fraction f
(7 bits). An element with e = 0 (zero or subnormal) or e = 255 (infinity or
NaN) counts as zero. Every other element has the significand M = 128 + f.

Let E be the largest e over the elements that do not count as zero, and E = 0
if all do. Each element becomes the signed fixed-point integer

    F_i = (-1)^s x floor(16 M_i / 2^(E - e_i))

which is 0 for elements that count as zero and for shifts of 12 or more. F_i
lies in [-4095, 4095] (13 bits).

Rotation
~~~~~~~~

The rotation is the unnormalized 128-point Walsh-Hadamard transform in natural
order:

    Y_k = sum over i of (-1)^popcount(i AND k) x F_i,   k = 0 to 127

Y_k lies in [-524160, 524160] (20 bits signed).

Scale
~~~~~

A is the largest magnitude of Y_k over k. The scale is the BF16 value of
A x 2^(E - 138), rounded toward zero:

- A = 0 gives scale 0x0000.
- Otherwise let n = floor(log2 A) (0 to 19). The biased exponent is
  x = E - 138 + n + 127. The fraction is the seven bits of A below its
  leading one, (A x 2^(7 - n)) mod 128 for n <= 7 and floor(A / 2^(n - 7))
  mod 128 otherwise.
- x <= 0 gives 0x0000, x >= 255 gives 0x7F7F, and any other x gives
  {0, x[7:0], fraction}.

INT8 rounding
~~~~~~~~~~~~~

With A > 0, the reciprocal R = floor(127 x 2^24 / A) (at most 31 bits), and

    q_k = sign(Y_k) x min(127, floor((abs(Y_k) x R + 2^23) / 2^24))

With A = 0 every q_k is 0. q_k lies in [-127, 127]. Subvector j (0 to 15) is
q_8j to q_8j+7, element t of it in bits [8t+7:8t] of a 64-bit word.

Issue
~~~~~

The front end stages the input beats in SRAM 0 (four vectors), converts,
rotates and rounds each vector, and writes its sixteen subvectors to SRAM 1
(eight vectors). It starts a vector only while ``issue_credit`` is 1, and then
issues its sixteen subvectors in order, one every P cycles, P = 1024 / LANES +
4 = 132. Vectors follow each other with no gap while data and credit allow, so
a vector takes 16 P = 2,112 cycles.

Stage
-----

Search
~~~~~~

Each stage holds, for each set and half, 256 codewords c_0 to c_255 of eight
signed INT8 elements. For a subvector it receives up to four valid beams
b = 0 to 3, each with residual r_b (eight INT8), error and path. For every
valid beam b and every codeword j it computes

    d(b, j) = sum over t of (r_b,t - c_j,t)^2

which is at most 8 x 255^2 = 520,200 and so below the invalid mark 2^20 - 1.
The four candidates (b, j) that come first in the order

    d ascending, then j ascending, then b ascending

become the output beams 0 to 3, in that order. Output beam i of candidate
(b, j) has:

- residual: r_b,t - c_j,t saturated to [-128, 127], element by element
- error: d(b, j)
- path: {path_b[23:0], j}

Candidates of an invalid beam (error all ones) are never chosen. At least four
candidates are valid at every stage, since stage 1 has one valid beam and 256
codewords.

Pipeline
~~~~~~~~

At eight lanes the stage reads one even and one odd codeword a cycle, pair m
(codewords 2m and 2m + 1) at address {kv, m} of the even and odd SRAM of the
subvector's set, m = 0 to 127. Lane 4 x o + b computes d(b, 2m + o). At four
lanes it reads codeword m (m = 0 to 255) from the even or odd SRAM by m[0], and
lane b computes d(b, m).

Cycles count from the start register (cycle 0, which is handoff cycle 0 of the
previous stage) for read m:

=========  =================================================================
cycle      register
=========  =================================================================
1 + m      SRAM address
2 + m      SRAM output
3 + m      set select and codeword register, one copy for each beam band
4 + m      difference r - c, 9 bits signed (handoff cycle 4 for m = 0)
5 + m      squares
6 + m      sums of four squares
7 + m      distance of each lane, 19 bits
8 + m      pre-sort, first level
9 + m      pre-sort: the lanes' candidates as a sorted list of four
10 + m     merge with the best-four list
=========  =================================================================

The best-four list is the only loop. In one cycle it takes the two sorted
lists of four (the list and the new candidates), compares every pair, and
selects each rank by a one-hot mux. An entry already in the list wins over a
new candidate of equal error; among the new candidates the lower lane wins.
This gives the order above at both values of ``LANES``. A list entry holds the
error, parent beam, code and codeword, so the handoff reads no SRAM.

The final list of a subvector is the list after the merge of its last read, at
cycle 1024 / LANES + 9 (137 at eight lanes). That is handoff cycle 0 of the
next stage, so a stage adds exactly 1024 / LANES + 9 cycles from its start
register to the next stage's start register, and the handoff from the final
list to the next stage's first difference register takes 4 cycles.

At its last read the stage copies the current bank (residuals, paths,
``first``, ``kv``, ``set``, ``scale``) to a handoff bank on its own count,
whether or not another subvector follows. The handoff reads only that bank.
Each pipeline level is clock-gated by its own valid bit, delayed one cycle a
level, so the tail of a subvector is never held.

Top level
---------

``u_ingress`` registers the input stream, decodes the beat types, forwards
vector beats to the front end, and turns each codebook beat into two broadcast
cycles of one even and one odd codeword on the standby set. It counts the
vectors in flight of each set (5-bit counters), and holds a codebook beat while
the standby set has any. ``u_broadcast`` registers the broadcast in each
channel before it enters the next stage. ``u_packer`` takes beam 0's path of
each subvector from stage 4, queues two vectors and sends each as three beats;
its free entries are the front end's credits.

Latency
-------

A stage adds 1024 / LANES + 9 cycles, 137 at eight lanes, from its start
register to the start register of the next stage or of the packer. The
end-to-end latency counts clock edges from the edge that accepts a vector's
eighth beat on ``s_axis`` to the first edge at which ``m_axis_tvalid`` is
sampled 1 for the vector's first output beat. It is exact under these
conditions:

- the unit holds no vector, result or waiting beat, as after reset,
- the packer has credit for the vector,
- the vector's eight beats are offered back to back, with ``s_axis_tvalid``
  held at 1 from the first beat until the eighth is accepted.

The latency is then 3,709 cycles:

=======================  ===================================================  ======
part                     from the end of the part before to                   cycles
=======================  ===================================================  ======
input and front end      the edge at which stage 1 samples ``in_start`` for   3,155
                         subvector 15
stages 1 to 4            the edge at which the packer samples stage 4's       548
                         ``out_start`` for subvector 15
packer                   the first edge at which ``m_axis_tvalid`` is         6
                         sampled 1
=======================  ===================================================  ======

The input and front end part is made of three spans:

=====================  =====================================================  ======
span                   ends at                                                cycles
=====================  =====================================================  ======
input queue            the edge at which the front end samples the eighth     16
                       beat (``vec_valid`` and ``vec_last`` at 1)
front end              the edge at which stage 1 samples ``in_start`` for     1,159
                       subvector 0
issue                  the edge at which stage 1 samples ``in_start`` for     1,980
                       subvector 15, 15 x 132 cycles later
=====================  =====================================================  ======

The second span is the front end's own latency. It holds the writes of the
last beat into SRAM 0, the conversion of the vector and the read of subvector
0 from SRAM 1.

In a burst, beats 5 to 7 are still in the input queue when the eighth beat is
accepted, because vector beats leave the queue one every four cycles. A vector
whose beats are each accepted at least four cycles after the one before finds
the queue empty, so its input queue span is 3 cycles and its latency 3,696
cycles.

With the output ready and no codebook beat waiting, a vector that finds the
unit busy gives its first result beat no later than the later of 3,709 cycles
after its last beat and 2,112 cycles after the previous result's first beat.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin, piped to
each partition and registered again at the partition's boundary. A reset
register beside each stream port holds ``s_axis_tready`` and
``m_axis_tvalid`` at 0 from the second edge after ``rst_n`` is first sampled
low. The minimum reset length is 8 cycles. That covers the reset pipeline
(three registers from the pin to a partition's logic) and the deepest
registered path between partitions (the four handoff cycles), so that no
partition still out of reset can pass stale data to one that has left it.
Reset discards every vector and result, drops codebook beats that have not
been written yet, and makes set A active. It does not change the SRAM
contents, but since a reset can cut a load, the host treats both sets as
undefined after a reset and loads set B and swaps before its first vector.

Clocks and constraints
----------------------

The unit has one functional clock, ``clk``, at 1.4 GHz, a quarter of the
5.6 Gb/s HBM3 pin rate. Its period is 714 ps. Scan shift runs on the same root
at 100 MHz. There are no asynchronous domains.

=========  ===========  ========  ==============================================
mode       clock        period    case analysis
=========  ===========  ========  ==============================================
``func``   ``clk``      714 ps    ``scan_en`` = 0; capture runs in this mode
``shift``  ``clk``      10 ns     ``scan_en`` = 1
=========  ===========  ========  ==============================================

Uncertainty is 20 ps for setup and 8 ps for hold. Setup and hold are timed at
the slow corner (SS, 0.63 V, 100 C) and hold also at the fast corner, with
5% on-chip-variation derates, early and late, on cells and nets. Constraints
are written in ps and fF.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.

================================  ==========  ===========  ===================
ports                             outside     inside       note
================================  ==========  ===========  ===================
``s_axis_*`` inputs               300 ps      394 ps       west edge
``s_axis_tready``                 300 ps      394 ps       from a register
``m_axis_*`` outputs              360 ps      334 ps       east edge
``m_axis_tready``                 360 ps      334 ps       into a register
``rst_n``                         357 ps      337 ps       half the period
``scan_*`` (shift mode)           5 ns        4.98 ns      south edge
``scan_in`` (functional mode)     357 ps      337 ps       no function
``scan_out`` (functional mode)    200 ps      494 ps       no function
================================  ==========  ===========  ===================

The inside figure is the period less the outside delay and the setup
uncertainty. The stream inputs are driven by a ``BUFx4f_ASAP7_75t_R``; the
input stream's ports are loaded with 10 fF and the output stream's with 20 fF.

Every partition port is registered inside the partition. A crossing between
two partitions, or between a partition and the top's own registers, is split
40/20/40: each partition keeps 40% of the period (286 ps) at its ports and the
channel gets 20% (143 ps). A partition is therefore constrained with 428 ps
(60%) outside each input and each output, and with zero minimum delay outside
for hold. The stage has one set of budgets for all four slots.

The budgets are held to the arrivals that the unit's flat timing finds at
every partition pin, in every slot, mode and corner, counted from the mean
clock at that slot's own registers (``make check-budgets``). An input's
arrival is the outside delay that it uses and an output's the inside delay. A
group keeps the crossing share where its latest arrival plus a margin stays
within the share and its earliest arrival less the margin stays at or above
zero. Otherwise its figure is the arrival with the margin, rounded outward to
a whole ps. (Release 1.4 checks the arrivals with larger margins, 16 ps and
22 ps by launching register; see Clock structure of release 1.4.) The margin
is 14 ps, the spread that Clock distribution allows between partition clock
pins, because an arrival counts from its own slot's
clock, which can move that far against the register that launches it with no
change in the data path.

A zero minimum makes a partition add hold delay that an input may not need.
The stage's handoff inputs are driven over plain wire by the output registers
of the previous slot, a partition whose clock pin is held within the same
14 ps as the receiver's (``make check-clock``), so their earliest arrival
depends neither on the top's hold repair nor on a top register's place against
the mean. Their earliest arrival lies more than the margin above zero in every
recorded build, and their minimum is that arrival less the margin. The front
end's ``issue_credit`` takes 7 ps in the same way, from the credit relay's last
hop beside its pin, although a register of the top may sit up to 20 ps from
the mean, more than the margin (design review, C1 and C2). Groups whose
arrival the top's hold repair sets (``vec_*``, ``rst_n``) keep zero, since a
minimum above zero would only move their hold delay from the partition into
the top. The earliest ``vec_*`` arrival of the sign-off run is 13.9 ps, 0.1 ps
less than the margin.

Every partition scan chain starts at a register of the top, ``scan_head``, in
the south strip under the partition's ``scan_in`` pins. It samples the unit's
scan input in both modes (its SI and D are the same net), so each partition
chain is one flop longer than the partition's own. The heads have no reset,
since no function reads them. A head is a port register of the top, held
within 20 ps of the mean clock, so its group takes a 20 ps margin. A
``HB1xp67_ASAP7_75t_R`` delay cell between each head and its pin keeps the
earliest arrival clear of it, and every unit scan input reaches its first
register through a ``HB4xp67_ASAP7_75t_R``, because the input counts from the
mean clock with a zero minimum and the register that it feeds may be clocked
up to 20 ps after that mean (Clock distribution). The delay cells are kept out
of the repairs. A head's delay cell drives only the short wire to the pin and
the partition's own input buffer there, and the flat timing times the pin
with that cell's edge.

The arrivals below are the latest and earliest over the slots, modes and
corners of the flat timing recorded for this change (run record "Margin,
area and power"), and, for the minimums, of release 1.1 (run record "Port
budgets"). Every other group keeps the share, with its arrivals listed in the
package's budget tables.

================  ==========  =============  =============  ============  ======================
ports             mode        latest,        outside        outside       reason
                              earliest       max            min
================  ==========  =============  =============  ============  ======================
stage             both        215.7,         428.4          -5            registers beside the
``cb_*``                      30.0 (1.1:                                  pins
                              9.6)
stage             both        227.0,         428.4          5             previous slot's
``in_*``                      28.1 (1.1:                                  output registers
                              19.0)
front end         both        130.3,         428.4          7             the credit relay's
``issue_credit``              27.6 (1.1:                                  last hop beside the
                              31.3)                                       pin
================  ==========  =============  =============  ============  ======================

The stage's and the front end's ``scan_in`` keep the share in both modes.
Their earliest arrivals are 37.5 and 26.9 ps, more than their 20 ps margin,
where release 1.1 had -14.4 and 2.6 ps and minimums of -35 and -18 ps, and
the shift mode's maximums of 5,085 and 5,101 ps return to 428.4 ps. The unit's scan inputs feed the heads and the
first flops of the top's own chains, and return to the reset's half period
(357 ps) in the functional mode. The unit's scan outputs keep 200 ps, because
they come from the partitions' last flops, which keep the partitions' 40% of
the period, and 357 ps would leave the top 51 ps of wire from the partition
pin to the south edge. A build of this change with 357 ps there missed setup
by 11.8 ps.

The slots differ in one respect. In the first slot the front end drives beam 0
with error 0 and path 0 and beams 1 to 3 with residual 0, error all ones and
path 0 (interface manual, Handoff bus), so those 400 inputs are constants there.
The lanes of beams 1 to 3 then compute equal distances, and the timer counts
the pre-sort gates that compare them as gates whose inputs switch together,
which slows them by up to 10 ps each. The stage is therefore repaired for setup
twice, with its own constraints and with these inputs held at their first-slot
values, and the setup repair keeps no margin beyond that. The margin is the
largest difference between a slot's worst setup slack in flat timing and the
stage's own (the stage alone for slots 2 to 4, the stage with the first-slot
constants for slot 1). Before the two-context repair it was 13.4 ps in slot 1
and 0.0 ps in the others, and with it 0.0 ps in every slot, so the margin is
0 ps. Hold keeps 5 ps inside the partitions.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge, and the top's tree runs from
there in the south strip and on M5 to M7. Each partition clock pin has a driver
of its own, a ``BUFx12_ASAP7_75t_L`` placed in the south strip under the pin, so
that every partition pin sees the same cell, the same short wire and the same
edge. The tree balances the drivers' inputs with the top's own registers. After
the first global route, a partition pin that arrives more than 5 ps ahead of
the latest one, and a leaf of port registers more than 10 ps ahead of the mean
arrival, get a ``BUFx2`` ahead of their clock pins, in the flavor (``_R``,
``_L`` or ``_SL``, about 20, 11 and 7 ps at SS) or none that brings them
nearest their aim. A port register more than 10 ps after the mean that hangs
on a tree buffer behind a clock gate is moved onto the gate itself. The routed
layout moves port registers by up to 5 ps against that estimate, which the
20 ps target below must hold.

==================================  ==========  =================================
figure                              target      reason
==================================  ==========  =================================
spread between partition clock      14 ps       a tenth of the channel's 20% of
pins, SS and FF                                 the period (143 ps)
slew at a partition clock pin, SS   30 ps       three quarters of the 41 ps with
                                                which the partitions are signed
                                                off (their clock port driven by a
                                                ``BUFx4f_ASAP7_75t_R``)
port register from the mean         20 ps       two thirds of the 30 ps that
arrival, SS and FF                              sign-off allows
==================================  ==========  =================================

Inside the partitions, a clock gate whose loads are flops alone, at most
eight within a half perimeter of 15 um, drives them itself as a leaf of the
tree. Left to the tree builder, every gate drove a ``BUFx12_ASAP7_75t_L`` of
its own, and those 667 buffers of the stage's 849 clock cells took most of its
clock power. A leaf gate whose edge at SS comes out slower than the tree's
55 ps is sized up to ``ICGx2`` or ``ICGx3``, and the tree is then built again
around the new sizes. The top's gates keep their buffers, since a late port
register of the top is brought to the mean by moving it between a gate and its
buffer.

Hold repair at every level may use the platform's delay cells
``HB1xp67`` to ``HB4xp67`` (``_R``), which give several times a buffer's delay
for their area. The port buffers keep their cells meanwhile, so that no port
wire is driven by a slow delay cell.

A crossing between two partitions spends the channel's share on the wire, the
top's registers in the channel and the skew between the two clock pins, so the
clock takes a tenth of it. The four stages share one master, whose internal
tree is the same in every slot. Matched pins give matched registers only if
the front end's tree has the same insertion delay as the stage's, which the
tree builder does not aim at by itself (the two came out 20 ps apart once the
port budgets changed). Each partition's tree is therefore brought up to a mean
insertion of 280 ps at SS, as the tree builder estimates it, by clock delay
buffers ahead of its root in the same three flavors. Unaided, the two trees
came to between 232 and 268 ps over the builds of the release 1.1 change,
since the tree builder spends skew on the paths that it sees before the port
budgets are read again after the tree.

Clock structure of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 replaces the top's tree above with a structure that the project's
scripts build the same way in every build, and leaves the partitions' trees
as they are. The top is laid out again on the ECO partitions' views
(``make eco-top``, with ``TOP_CLOCK=trunk`` in ``flow/rvq_top.mk``); release
1.3.1's top, built as described above, stays in ``build/rvq_top`` as the start
of the delivered top's frozen table, which keeps its ports, pins, pin order
and outline. The design review's rows E1 to E9 hold the findings on the plan
of this section, and rows F1 to F8 those on the structure as release 1.4
built it; where the build differs from that plan, this section says so.
Release 1.4.1 lays the top out again with the changes that this section
describes as its own: no bridge cells ahead of the taps, taps of their own
for the registers that drive partition inputs, clustered leaf trees that do
not balance the register taps' clock gates, and a second setting of the taps
after detailed routing. The partitions, the floorplan and the trunk's
topology do not change.

The top's clock is a trunk and a set of taps. The trunk is drawn by
``flow/clock_trunk.tcl`` from queries of the placed database: the partition
clock pins, the top's registers and their places, and the rows of the south
strip. No coordinate of one build is written into it.

* ``clk`` enters at the middle of the south edge. Its net drives the root
  buffer of each of two trunks, which stand in different rows of the south
  strip, and the front end's chain.
* The partition trunk runs in the upper rows of the strip. The four stage
  pins hang on a binary tree whose hub stands midway between the four pins
  and whose two nodes stand midway between each pair, so every stage pin
  sees the same cells and the same lengths of wire. The front end's pin
  hangs on a chain of two cells more than the tree has levels, evenly spaced
  from the clock pin toward the front end's pin: its wire is about 60 um
  longer than a stage pin's, and wire is a larger share of a path's delay at
  FF than at SS, so short stretches keep its SS and FF errors close. The
  chain's cells are sized from a fixed list (``BUFx8``, ``BUFx12``,
  ``BUFx16f`` in the L and SL flavors, one size for the first cell and one
  for the rest) so that the front end's registers (pin plus the front end's
  view insertion) meet the stage's registers at SS and FF, the worse of the
  two errors being the one minimized; a chain still late at both corners with
  its fastest pair loses a cell. The chain is sized on the placement's
  estimate, again on the global routes, and once more after detailed routing
  on sign-off's extraction by swapping its cells' flavors, which keeps every
  footprint and wire. Each partition pin keeps its own ``BUFx12_ASAP7_75t_L``
  driver under the pin.
* The register trunk runs in the lower rows of the strip. It halves the
  unit's width down to stretches of at most 120 um, and the middle node of
  each stretch feeds the taps in it.
* A tap is one buffer in the strip under a group of the top's registers,
  fed from its stretch's node directly (release 1.4 put a bridge buffer
  between them). The groups are taken by place: the west strip, each channel
  between partitions, the east strip and the stretches of the south strip
  between channel middles. A group of more than 160 sinks is cut into bands,
  each with its own tap, and a group of fewer than 8 joins the largest group
  of its place, of its own kind where there is one. From release 1.5 a group
  of port clock gates joins only another group of gates, and keeps its own
  tap where its place has none: in a build of release 1.5 a leaf gate of
  port registers that joined a tap of free port registers came out 30 ps
  ahead of them. The port registers of
  each group (those that an input port of the unit reaches or that drive an
  output port) and, from release 1.4.1, the partition drivers (the top's
  registers that a partition input's fan-in reaches) take taps of their own,
  banded in the same way: one for those on the clock, one for the clock gates
  that drive them directly and, from release 1.4.1, one for the clock gates
  with trees of their own, since the tree builder balances the two kinds of
  gate under one tap only coarsely. These are the port taps; the others are
  register taps.
* The tree builder grows only the trees under the taps and the clock gates,
  without timing, with leaf clusters of up to 32 sinks within 40 um. Under
  the port taps it balances the branches behind clock gates against the free
  registers, and under the register taps it does not (release 1.4 balanced
  both): the port budgets count from the port and partition driver
  registers alone, and sign-off times the top's own paths with whatever
  skew the trees leave. Clock gates whose loads are close flops drive them
  directly, as in the partitions, except gates of port registers, which keep
  a buffer.
* After the trees, the top's own eight scan chains are linked again in order
  of their flops' leaf clock nets (``flow/scan_order.tcl``), so that a chain
  steps between flops of one leaf, which need no hold delay between them.
  Each chain's first flop, which the unit's scan input reaches, stays first
  and its last flop last, since both hang on port taps.

All taps share one aim at each corner: the mean of the partitions' registers,
each partition's clock pin arrival plus its view's insertion at the pin's
slew. The plan gave each tap the register arrival of the partition that its
group faces; the partitions' registers stand within the spread below of that
mean, so a single aim moves a group by at most half of it. A tap that comes out
early at SS on the global routes is brought to the aim plus 15 ps with
``BUFx2`` delay cells ahead of its own input, in the flavor that comes
nearest. The 15 ps allow for the taps' trees, which read 10 to 26 ps faster at
SS on sign-off's extraction after routing than on the global routes. When
even the latest register group is ahead of that, the register trunk's root
takes the delay cells; a port group later than the aim would delay the
partition trunk, which none of the recorded builds needed.

After detailed routing, on sign-off's extraction, each tap's delay cells are
set again by their flavors alone, which keeps every footprint and wire, at SS
and FF together, the worse of the two errors being the one minimized. A
register tap is set by its registers' mean, which makes the top's mean. A
port tap is set so that its register furthest from the aim, against the
bound of its kind below, comes nearest. A flavor moves a tap by 4 to 13 ps
at SS, so a tap keeps the number of cells that the global routes gave it, and
one that needed none there cannot be set again.

The hold repair of the top keeps the arrivals at the partitions' inputs that
the top launches (a register or an input port of the top) at their budget's
minimum plus the top's margin below, at FF: ahead of each hold repair,
``flow/port_hold.tcl`` gives every such input a minimum delay that raises its
requirement from the partition's own hold check to that aim, with 5 ps more
for the change from the stage's parasitics to the routed layout's at the
clock and global route stages and 1 ps after detailed routing. It reads
each partition's minimums from the partition's constraints
(``flow/port_minimums.tcl``), and an input pin that takes none, and is neither
the clock nor held by case analysis, stops the stage; ``make
check-port-minimums`` holds the same for every input pin of the partitions'
abstracts. The feed hops' nets, kept as built against repair, are opened to
that repair alone.
An input that another partition launches is a plain wire from that
partition's facing output pin (Port budgets), so the top adds nothing there.

The top's detailed route stage (``flow/detail_route_top.tcl``) extracts the
routed layout as sign-off does, from its DEF in an OpenROAD session of its own
(``flow/eco_parasitics.tcl``; the layout tool's own extraction read the worst
hold path 4 ps better than sign-off), reads it with sign-off's timer
settings and sets the front end's chain and the taps again. It then repairs
hold on it at FF in a session of that corner alone, as sign-off times each
corner (``flow/route_repair_top.tcl``), and routes the new cells there. That
session, and the final stage's sessions below, read each mode's constraints
as OpenROAD resolves them on the same layout and parasitics
(``flow/signoff_constraints.tcl``): the port delays count from the register
nearest the mean clock arrival, many registers lie within hundredths of a ps
of it, and the layout tool's own choice differed from sign-off's by a
register whose late arrival is 2.4 ps later. Setup is not repaired after
routing; it keeps 10.9 to 31.5 ps at SS in the four builds of release 1.4.1,
and hold at SS keeps 19.4 ps or more. The top's own scan chains are linked
again in every build, so the chain map comes with each build's hand-off
package. The final stage replaces
the flow's parasitics with that extraction and adds sign-off's figures, one
mode and corner a session, to its summary (run record "Release 1.4 clock",
Correlation). The hold repairs keep 9 ps before detailed routing (the unit's
5 ps and the 4 ps that detailed routing takes from what they leave) and 6 ps
after it (5 ps and 1 ps for the wires of the cells that it adds), where
release 1.3.1's top kept 12 ps to cover the difference between the flow's
extraction and sign-off's. The timer's hold repair pads endpoints that meet
hold narrowly against coupling unless its margin lies just under zero; the
repair after detailed routing, on sign-off's extraction, therefore takes its
margin as added hold uncertainty and pads nothing, while the repairs before
it pad as before (``HOLD_PADDING``). A build with no padding at any stage
left 2,642 hold buffers against 3,109, but its setup slack fell to 1.9 ps
(run record "Release 1.4 clock"), so it is not used.

The figures below bound each build and how far a figure may move between two
builds that differ only in the partitions' timing views or in the top's
placement or repair settings. The trunk's cells, places and topology are set
by the floorplan and the pins, so they do not move. A quantized choice moves
by up to a whole step between two builds, although it is within half a step
of its aim in each. The front end's chain moves its registers by up to one
step of its list (about 6 ps) and routing detours a stage pin by up to 2 ps.
A tap's setting moves by up to one flavor step (about 9 ps at SS) and its
tree by its skew change. Each partition's own insertion moves with its views
by the change that the views carry, which ``make check-clock`` records.

=========================================  =========  ============  ========================================
figure                                     in every   move between  reason
                                           build      two builds
=========================================  =========  ============  ========================================
spread between partition registers, SS     14 ps      8 ps          the front end's chain, whose SS and FF
and FF                                                              errors differ by up to 14 ps, so that
                                                                    its best flavors leave up to 11 ps at
                                                                    one corner, and 3 ps of detours
slew at a partition clock pin, SS          30 ps      --            as today
port register from the aim, SS and FF      10 ps      14 ps         half a flavor step after the route,
                                                                    and leaf skew
partition driver from the aim, SS and FF   45 ps      14 ps         the drivers' gated branches, balanced
                                                                    coarsely (up to 34 ps), and the taps'
                                                                    flavor range
mean of the top's registers from the aim,  5 ps       5 ps          mean of the taps' residuals
SS and FF
=========================================  =========  ============  ========================================

The plan's 10 ps between the partitions' registers is not met by the chain
(release 1.4's builds reached 12.5 ps at FF and release 1.4.1's 13.6 ps), so
14 ps, the clock check's own limit, stands as the bound in a build. The
partition drivers have no bound in the plan; 45 ps is what the four builds of
release 1.4.1 meet (run record "Release 1.4.1 clock").

``make check-clock`` keeps its limits (14 ps between the partitions'
registers, 30 ps of slew at a partition clock pin at SS, 20 ps from a port
register to the mean of the top's registers) and fails on every bound of the
table in a build as well. It also reports the stream port registers' latency
(mean, earliest, latest and against the top's mean) and the transition at
``clk`` at each corner. ``make clock-moves`` takes the check's reports of
several builds and fails when a figure, or a port register or partition
driver by itself, moves further than the table allows. Of the four builds of
release 1.4.1, three pass the check and one misses the port registers' bound
by 1.7 ps at SS; every move is within the table but the partition drivers',
which move by up to 39.6 ps at SS (run record "Release 1.4.1 clock").

Every figure above and every margin below is under the sign-off derates. The
partition trunk and the register trunk share only the clock net, so a
crossing between a top register and a partition register loses the
common-path credit of everything below it. That loss is part of the
crossing's timing in every sign-off run; the margins below cover only how far
a recorded arrival can move.

The port budgets' margins follow from the movement. An arrival starts at the
launching register's clock and counts from the receiving registers' mean
clock, so it moves by both. ``make check-budgets`` holds every partition
input's earliest arrival above its minimum, and every latest arrival below
its maximum, by the margin of its launching register, found from the flat
timing's fan-in of the pin (the earliest path's start where the search stops
at a hierarchical net). An output's arrival is the partition's own inside
delay, launched and counted from the same partition's registers, so it keeps
no margin.

================================  ==========  ===============================
launching register                margin      derivation
================================  ==========  ===============================
a partition's output register     16 ps       8 ps at each end
a register or input of the top    22 ps       14 ps (port register) and 8 ps
                                              (receiving partition)
================================  ==========  ===============================

These margins replace the 14 ps and 20 ps of Port budgets. The 14 ps of the
top's margin is the move that the table allows a port register or partition
driver; port registers keep it in the four builds of release 1.4.1 (12.0 ps),
partition drivers do not (39.6 ps at SS, 20.6 ps at FF). The margin is not
widened for them, since ``make check-budgets`` holds every arrival that they
launch at its minimum plus 22 ps in every build, and it did in all four. The
partitions' budgets do not change: where an earliest arrival does not stand a margin above
its minimum (``vec_*`` at 13.9 ps, ``issue_credit`` at 27.6 ps against 29 ps
and the broadcast at 9.6 ps in earlier builds), the top's hold repair keeps
it there, as above.

The unit's clock latency from ``clk`` to the mean register, at each corner,
for the unit, the top's registers and each partition, is written into the
flat timing's reports (``flat_timing.rpt`` and each session's summary in the
hand-off package), so that the chip's own tree can be balanced against it;
its movement between the four builds is in the run record. The flat timing
also tables, for the worst path of each kind of crossing, the clock
reconvergence credit that the timer gives and the pessimism of the unshared
clock path, in ``flat_timing.rpt``.

Floorplan
---------

The unit is a row of five partitions on a south strip, with data flowing west
to east. Every partition is placed R0, and every partition origin lies on a
grid of 1.728 um in x and 8.64 um in y. These are the least common multiples of
the kit's site, row and routing pitches (0.054, 0.048 and 0.064 um in x; 0.27,
0.048 and 0.064 um in y), so each slot sees the same sites, rows and tracks,
and the stage's pins are on track in all four.

==============  ==============  ==================  =========================
region          origin (um)     size (um)           contents
==============  ==============  ==================  =========================
west strip      0, 8.64         13.824 x 138.24     ``u_ingress``, input port
``u_front``     13.824, 8.64    27.648 x 138.24     SRAM 0 and SRAM 1
channel         41.472, 8.64    10.368 x 138.24     broadcast hop 0
``u_stage1``    51.84, 8.64     86.4 x 138.24
``u_stage2``    148.608, 8.64   86.4 x 138.24
``u_stage3``    245.376, 8.64   86.4 x 138.24
``u_stage4``    342.144, 8.64   86.4 x 138.24
east strip      428.544, 8.64   22.464 x 138.24     ``u_packer``, output port
south strip     0, 0            451.008 x 8.64      clock trunk, reset, scan
==============  ==============  ==================  =========================

The unit is 451.008 x 146.88 um, 3.07:1. The channels between partitions are
10.368 um wide (six steps of the x grid), below the 12 um limit.

The top's registers that drive partition pins stand beside those pins. Each
hop of the broadcast, with its clock gates and the inverters that restore its
polarity, is bound to the channel west of the stage that it feeds, within
12 um above and below that stage's ``cb_*`` pins, and the credit relay's last
hop likewise to the west strip beside the front end's ``issue_credit`` pin.
Every other load of those registers, the next hop and the scan chain among
them, hangs behind a ``BUFx4_ASAP7_75t_R`` of its own, and the nets from the
registers to the pins are kept as built. Left free, the placer put each hop
halfway between the hop before it and its stage, and two slots read their
``cb_*`` pins over wires as long as a stage.

Outlines
~~~~~~~~

Utilization is the project's own figure: standard-cell area, taps included,
over the core area outside the macros and their halos. It differs from
sign-off's utilisation_pct, which counts macros too. The starting figure is
62%.

The stage's width is set by its SRAM row along the north edge: four macros of
16.72 um, two pin channels of 8.64 um and the halos between the back-to-back
pairs give 86.32 um, which is 86.4 um on the x grid. At that width the logic
needs 120.96 um (14 bands of 8.64 um) to stay under 62%. The partitions are
made 16 bands high (138.24 um) instead, because 14 bands make the unit 3.49:1
and the unit must be about 3:1. The front end takes the same height and the
least width on the x grid that keeps it under 62% with its two regfiles side
by side.

==============  =================  ==============  ============  ===========
level           outline (um)       synthesized     cell area     utilization
                                   cells           (um2)
==============  =================  ==============  ============  ===========
``rvq_stage``   86.4 x 138.24      23,880          4,274         49.1%
``rvq_front``   27.648 x 138.24    8,756           1,665         53.8%
``rvq_top``     451.008 x 146.88   9,787 own       2,008         17.0%
==============  =================  ==============  ============  ===========

The cell areas include the scan flops; the utilizations are the floorplan's
estimate before placement. Placement, the clock tree and repair add buffers,
which the run records give.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the outlines above: ``rvq_stage`` 86.4 x 138.24 um,
``rvq_front`` 27.648 x 138.24 um, and the unit 451.008 x 146.88 um with
10.368 um channels, each die equal to its core, on the 1.728 um and 8.64 um
grids. The outlines do not grow. A later RTL change needs a reason from a
report, a review or a failing test.

Stage
~~~~~

The four SRAMs form a row along the north edge, in pairs whose pin edges face
each other across a pin channel 8.64 um wide: ``u_even_a`` (MY) and
``u_even_b`` (R0) share the west channel, ``u_odd_a`` (MY) and ``u_odd_b``
(R0) the east one. The pin channels are open to standard cells,
so the SRAM address, write and codeword registers are placed beside the SRAM
pins. The lanes lie south of the
row, and the data moves east through the pre-sort, the best-four list and the
handoff registers at the east edge.

Pins
~~~~

The stage's ``in_*`` and ``cb_*`` pins are on the west edge and ``out_*`` on
the east edge, on M4. Bit i of ``out_*`` lies at the same y and layer as bit i
of ``in_*``, and the front end's ``out_*`` lie at the stage's ``in_*``
positions, so every handoff crosses its channel as a straight wire. ``clk``,
``rst_n`` and the scan pins are on the south edge, on M5. No pin lies in an M6
corridor.

Layers and corridors
~~~~~~~~~~~~~~~~~~~~

Partitions route M1 to M6 and the top M1 to M7; M8 and M9 carry power. In each
8.64 um of a partition's height, M6 tracks 45 to 89 of the 135 are reserved for
the top as one corridor. The top runs the codebook broadcast, the credit and the
in-flight signals east in these corridors. A wire at a one-in-three spacing
would fit only single 32 nm wires between reserved tracks, which is why the
reservation is grouped. No partition metal lies in a corridor, and the
partition abstract shows the corridors free.

Power and IR drop
-----------------

Static IR drop is limited to 3% of the supply on each rail, shared as 1%
inside a partition and 2% at the top, since the drops add. Partitions have M1
and M2 rails, M5 straps (also over the SRAMs' M4 supply pins) and M6 straps
outside the corridors, which are their supply pins. The top's grid is M7, M8
and M9. M9 straps 1.6 um wide run north to south every 21.6 um for each rail
(VSS at x = 4.0 + 21.6 k um, VDD at x = 7.2 + 21.6 k um, k = 0 to 20).

The unit is fed from a staggered bump array on those straps, which IR drop is
computed against. Bumps lie in four rows at y = 18.36, 55.08, 91.8 and
128.52 um. In row r, a rail has a bump on each of its straps with k + r even,
so the bumps of one rail are 43.2 um apart along a row and 36.72 um apart
between rows, with 42 bumps for each rail. A bump's pad is 16 um across and
lands on its strap over that length, so IR drop feeds each bump at five points
4 um apart along the strap. Fed at a single point a bump, the unit dropped
3.16% on VDD, over the top's 2%; fed over its pad, 1.60% on VDD and 1.64% on
VSS (the top's sign-off runs before and after, in the run records).

SRAM power is estimated at 5 mW for each 256 x 64 macro and 4 mW for each
two-port macro. The macros' Liberty files already charge 1.345 pJ on every
edge of each clock pin (3.8 mW for a pin clocked every cycle at 1.4 GHz), and
sign-off adds ``macro_mw`` to that. ``macro_mw`` is therefore the estimate
less the macro's Liberty power at the workload:

- The workload swaps sets before every vector, so every 256 x 64 macro is
  read in about half the cycles and draws 1.96 mW from Liberty (run
  ``rvq_stage_full2``). ``macro_mw`` is 3.1 mW, and each macro carries
  5.06 mW.
- The front end's two regfiles differ by design: SRAM 0 is read twice for
  every vector and draws 2.95 mW, SRAM 1 draws 0.20 mW. ``macro_mw`` is
  3.8 mW, so the less busy one carries its 4 mW and the other 6.7 mW, which
  errs on the safe side for IR drop.

The project's macro power check holds every SRAM instance of a sign-off power
run to at least its estimate less 5%.

Test and clock gating
---------------------

Every flop is an ASAP7 SDFH scan flop with a synchronous reset. Scan flops
have only QN, so the chains invert. Each level stitches its own chains by
location after a first global placement: sixteen in a stage, eight in the
front end and eight for the top's own flops, at most about 800 flops a chain.
All 80 chains reach the unit's ``scan_in`` and ``scan_out`` pins on the south
edge. Each of the 72 partition chains starts at a ``scan_head`` register of
the top beside the partition (Port budgets), so it is one flop longer than the
partition's own chain. The heads have no reset. ``scan_en`` drives the test
enable of every clock gate.

Clock gates are ``ICGx1_ASAP7_75t_R``, or ``ICGx2`` and ``ICGx3`` of the same
flavor where a gate drives its registers itself (Clock distribution). The
SRAM wrappers gate each macro's clock by its own enable, so an idle macro
sees no clock edge. Synthesis infers a gate for every enabled register bank,
which gates each lane level of the stage by its own valid bit. SLVT cells are
kept to at most 28% of the cells.

Memories in scan test
~~~~~~~~~~~~~~~~~~~~~

No memory is accessed while ``scan_en`` is 1. Each SRAM wrapper passes its
macro enables through an AND with the inverse of ``scan_en``, so ``ce_in`` and
``we_in`` of every 256 x 64 and ``ren_in`` and ``wen_in`` of every two-port
are 0 in every shift cycle, whatever the enable registers hold. No shift reads
or writes a memory, the contents of every memory are unchanged by any shift,
as they are by a reset, and each macro's read data holds the word of its last
functional read. The macro clocks still run in shift, because ``scan_en``
opens every clock gate, and a macro does nothing at a clock edge while its
enables are 0. The power analysis still charges each macro the energy of its
clock pin at every edge, about 4.8 mW for the 18 macros at 100 MHz, so what the
change saves in shift is the accesses, not the clock.

``scan_en`` is held by case analysis in both modes, so no timing check covers
its own changes. It may change only at a falling edge of ``clk``, in a cycle
run at the shift period, so that it has half a shift period (5 ns) to settle
at every flop, clock gate and macro enable before the next rising edge. The
path from the ``scan_en`` pin to a macro enable is the pin's buffer tree, an
inverter and an AND.

A capture cycle (``scan_en`` 0 after a shift) is a functional cycle, so the
enable registers act as the shift loaded them. At the first capture edge a
memory whose enable register holds 1 is read, a 256 x 64 whose write enable
register holds 1 as well is written at the loaded address with the loaded
data, and a two-port whose write enable register holds 1 is written at its
loaded write address with the loaded data. At later edges the memories are
accessed as the loaded state of the logic requests. A pattern that must keep
the codebooks loads 0 into both codebook write enable registers of every stage
(``u_codebook.write_enable_a`` and ``u_codebook.write_enable_b``), which
makes every 256 x 64 write wait for the logic behind those registers.

The unit leaves scan test with its codebooks kept by this sequence:

#. ``rst_n`` is held low from the last shift on.
#. The last scan load puts 0 into both codebook write enable registers of
   every stage and into every register of the reset path: the pin register
   ``u_reset.pin_rst_n``, the eleven ``u_reset.pipe_rst_n`` registers, each
   partition's own ``reset_n`` register, and the reset registers of the top's
   own blocks (``reset_n`` of ``u_ingress``, ``u_packer``, ``u_broadcast`` and
   the three relays, ``port_reset_n`` of ``u_ingress`` and ``u_packer``, and
   ``u_ingress.port_release``). All other registers may hold any value.
#. ``scan_en`` falls at the falling edge after the last shift edge, and
   ``rst_n`` stays low at the first 8 rising edges after it (C1 to C8), so
   that it is first sampled high at C9 or later.

The first capture edge then finds every write enable at 0, and from that edge
on the whole unit is held in reset, so no codebook is written before the host
does so. Either half alone is not enough: with only the write enables at 0 a
loaded write request reaches the memories at the second or a later edge, as
it moves along the broadcast hops, and with only the reset path at 0 the first
edge writes wherever both loaded enables of a set are 1. After the reset, set
A is active and both sets hold what they held at the first shift edge,
provided that no codebook load was in flight when the shift began; a beat that
was accepted and not yet written is lost, as at a reset. A host whose
codebooks were in set B swaps sets before its first vector.

Both streams carry no transfers from the first shift edge until the reset
after the last shift ends. ``s_axis_tready`` and ``m_axis_tvalid`` come from
registers on the chains and toggle with the shifted data, so the KV writer
holds ``s_axis_tvalid`` low and the write queue holds ``m_axis_tready`` low
(or is held in reset) through that time. The chain map of the hand-off
package (integration notes, Hand-off package) gives each register's chain,
position and the polarity in which the chain loads it. A unit that leaves
scan test any other way must have its codebooks reloaded, as after a reset.

Release 1.3 ECO
---------------

Release 1.3 holds the memory enables off during shift (Memories in scan test)
as a functional ECO on the signed-off release 1.2 design. The RTL of release
1.2 stays frozen, and the change is a patch that the build applies to a copy.
The patch adds one statement for each enable in the two SRAM wrappers.

The ECO changes each partition's routed database by script and leaves the
top's database as it is. Beside each macro it adds an ``INVx1`` of the nearest
branch of the ``scan_en`` buffer tree and an ``AND2x2`` in front of each
gated enable pin. The inverters load only branches behind a buffer, never the
net of the ``scan_en`` pin itself, so the pin's capacitance in the partition's
timing view stays what the top was built against. Each new cell takes a stretch of whole fill cells of its own
width, the nearest to its pin, so no other cell moves and no fill cell is
added. The touched nets are routed again incrementally, the level is extracted
and timed, and the level's views are written as in the base flow. The unit is
assembled again from the top's database and the partitions' new views.

Synthesis of the patched RTL gives one NOR gate of ``scan_en`` and the enable
register's inverse output for each gated enable, in place of the polarity
inverter there. The ECO puts the gates at the macro pins instead, where
neither that inverse output nor an inverse of ``scan_en`` is at hand, so it
adds an inverter for each macro. Each AND drives one macro pin a few
micrometres away and needs no buffer. The two-port's write pin was already
held off in shift in release 1.2, so the front end gains one AND for each of
its two macros, on ``ren_in``. In release 1.2's sign-off run the enable
paths to the stage's macro pins had at least 301 ps of setup slack at SS and
25.7 ps of hold slack at FF, so the AND's delay of 20 to 50 ps needs no
repair.

The ECO changes two levels, the stage and the front end, and only they carry
ECO goals and a frozen table against their release 1.2 layout:

==============  ==========================  ===============  ===============  =================
level           cells added                 ``cells_added``  ``cells_moved``  ``nets_rerouted``
==============  ==========================  ===============  ===============  =================
``rvq_stage``   4 ``INVx1``, 8 ``AND2x2``   at most 12       0                at most 42
``rvq_front``   2 ``INVx1``, 2 ``AND2x2``   at most 4        0                at most 14
==============  ==========================  ===============  ===============  =================

A stage's ECO changes 21 nets: the 8 enable nets that now end at the ANDs
(repair gave each macro pin a net of its own), 8 AND outputs, 4 inverter
outputs and the branch of ``scan_en`` that the inverters load. The front
end's changes 7 (2 enable nets, 2 AND outputs, 2 inverter outputs and 1
branch). The router may move one neighbouring wire for each touched net, so
the ceiling is twice the count. These are the project's own goals, held by
each partition's ECO sign-off configuration beside the locked limits. Its
frozen table keeps the partition's ports, pins, pin order, outline, clock
tree and the place of every start cell. The fill cells that the new cells
replace are not start cells in this sense, and are not counted.

The ECO does not change the top. Its database is reused as release 1.2 built
it, and the unit is assembled again only by merging the partitions' new
streams into the top's. The top's ECO sign-off configuration therefore holds
the locked limits and the partitions' ECO views, but no frozen table and no
ECO goals: with nothing changed at that level there is no change to judge
against a start. That the top is unchanged is shown by the project's own check
``make eco-top-unchanged``: every file of the top's database in the ECO's
folder, and each partition's abstract from its ECO, equals release 1.2's byte
for byte. Its fault case moves one component of a copy of the top's DEF by
one database unit, and the check must then fail. Release 1.4 lays the top out
again (Clock structure of release 1.4), so that check no longer applies and
is gone: the top's configuration holds a frozen table against release
1.3.1's top instead, which keeps its ports, pins, pin order and outline, and
each partition's ECO abstract must still equal its base flow's before the
top is built on it.

Every target that release 1.2 met is met again: at least 5 ps of setup and
hold at every level in every mode and corner, the flat timing, the unit's
power and cell area within their limits, the port budgets and clock
distribution, and the checks of the bench. The ECO adds 3.9 um2 of cells to
the unit.

Spare cells
-----------

Every level carries spare cells in its base layers, so that a late
functional fix can be made in the metal layers alone. Release 1.5 adds them
without changing the RTL, the outlines, the partitions' places, the unit's
pins, the partitions' pins and budgets or the clock structure. The spares
stand in groups, and every group holds the same cells:

==========  ========================  =====  ===========  ==========================================
role        cell                      count  area (um2)   use in a fix
==========  ========================  =====  ===========  ==========================================
``inv``     ``INVx1_ASAP7_75t_L``     2      0.0875       a polarity, or the select of the mux
``nand2``   ``NAND2xp5_ASAP7_75t_L``  1      0.0583       an AND or OR term with an inverter
``nor2``    ``NOR2xp33_ASAP7_75t_L``  1      0.0583       the dual term
``aoi21``   ``AOI21xp5_ASAP7_75t_L``  1      0.0729       an enable or a term of three inputs
``oai21``   ``OAI21xp5_ASAP7_75t_L``  1      0.0729       the dual term
``ao22``    ``AO22x1_ASAP7_75t_L``    1      0.1312       a 2:1 mux, with an ``inv`` on its select
``sdfh``    ``SDFHx1_ASAP7_75t_L``    1      0.3645       a register, the design's own scan flop
``tiehi``   ``TIEHIx1_ASAP7_75t_L``   1      0.0437       a constant 1
``tielo``   ``TIELOx1_ASAP7_75t_L``   1      0.0437       a constant 0, and the group's ties
==========  ========================  =====  ===========  ==========================================

A group is 10 cells and 0.933 um2. The counts are those of the smallest
usual fix, a register with a load enable. The flop has only QN, so the
register is held by the mux with its select on an ``inv`` (D = en ? new :
held), the held value is QN through the second ``inv``, and a synchronous
clear or an enable term takes the NAND2, NOR2, AOI21 or OAI21. The cells
are the smallest of each kind in the design's flop flavour (LVT). A spare
drives a net of at most 25 um, whose slew and delay the fix's own timing
checks. Wider fixes (a comparison, a parity) take the gates of two
groups. A buffer, an XOR and a hold delay cell were left out, since the
partitions' area budget binds and each would cost a tenth of the groups.

Instances are named ``spare_gNN_ROLE_K`` (``spare_g07_inv_0`` and
``spare_g07_inv_1``), with the group's tie net ``spare_gNN_tie_lo``, so
that reports and the frozen tables find them by the prefix ``spare_``.
Groups are numbered from 00 in order of their place, by x and then y. The
names of the top's groups hold for one layout only, so the hand-off package
carries each level's spare cell map (instance, group, role, cell, place and
orientation).

Group pitch
~~~~~~~~~~~

Two figures set the groups of a level. Every logic cell must lie within
25 um (Manhattan) of every cell of a group, so that a fix never runs a long
wire, and the spares should take about 1% of the level's standard-cell
area. A group's place is the centre of its cells' bounding box. The flow
covers the level's rows within 23 um of a place, leaving 2 um for the
spread of a group's cells around it, by a k-centre cover of the rows outside
the macros and partitions (in coordinates turned by 45 degrees the
Manhattan distance is the larger axis distance, and a cluster's best centre
is the middle of its bounding box).

==============  ==================  ==========  ======  ==========  =========
level           cell area, release  1% budget   groups  spare area  share
                1.4.1 (um2)         (um2)               (um2)
==============  ==================  ==========  ======  ==========  =========
``rvq_stage``   4,649.6             46.5        50      46.66       1.00%
``rvq_front``   1,843.8             18.4        20      18.66       1.01%
``rvq_top``     2,955.4             29.6        40      37.32       1.25%
==============  ==================  ==========  ======  ==========  =========

In the partitions the budget binds. Fifty groups at the stage and twenty at
the front end reach every row within 14 um of a place, about a 13 um pitch,
and a group's cells, each in the nearest stretch of fill of its width,
spread up to 9 um around it, so a fix in a partition finds a whole group
within 18 um. A fix to the stage master uses the same group in all four
slots, so 50 groups serve the stage; a fix to one slot alone is made in the
top.

At the top the bound binds. Its logic lies in strips and channels 8.6 to
22.5 um wide, and a group covers only a short length of such a strip: 32
groups, about the budget, leave parts of the strips up to 28.5 um from the
nearest. The cover needs 40 groups (1.25% of the top's other cells in the
delivered build), and they stand 12 in the south strip, 4 in each of the
four channels, 5 in the west strip beside the ingress and 7 in the east
strip beside the packer. The unit's spares are 242.6 um2, 1.02% of its 23,673.6 um2 of cells.

Placement
~~~~~~~~~

The partitions' spares are added to their delivered routed databases, the
release 1.3 ECO's, by a scripted stage. Each cell takes the nearest stretch
of whole fill cells of its own width to its group's place, so no other cell
moves; the fill stage that follows found no gap to fill. The tie nets are
routed by the incremental global and detailed router, and the views are
written as the base flow writes them. The abstract must equal the base
flow's, and ``make check-view-arcs`` holds the timing views' pins and arcs
to the base flow's in every corner, so the stage's one set of port budgets
holds in all four slots.

The top is laid out again as release 1.4.1 lays it out, on the spare
partitions' views. Its groups are placed after global and detailed
placement: each cell takes the nearest free stretch of sites to its group's
place and is then held there (FIRM), since a group that the legalizer was
left to place in a crowded channel moved 19 um. Every spare cell and tie net
is marked do-not-touch, so the repairs and the clock tree leave them alone.
The output delays are read in the flow as sign-off reads them (Clock
structure of release 1.4), which puts an output path within 0.4 ps of
sign-off and changed no repair cell of the delivered build. The top's
synthesis reads the spare partitions' views, whose numbers the rerouted
wires of the spare stage moved a little, so the top's netlist is a new
synthesis (9,937 cells, 9,916 in release 1.4.1) and its layout a new draw
(run record "Release 1.5 spare cells").

Ties and the spare flop
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's D, SI, SE and CLK among them, is tied to
the group's ``tielo`` output, and no output is loaded. The ``tiehi`` stays
free as a spare constant. A fix cuts an input from the tie net and wires it
to its new driver; the tie cell stays in place for the inputs that remain.
A spare flop with its clock tied holds no timing path: sign-off's design
structure, constraint coverage and equivalence checks pass with the 260
spare flops in place, with no entry of their own.

The spare flop's clock is tied and joined later. The two choices cost:

==========================  =========================================  ==========================================
choice                      now                                        in a fix
==========================  =========================================  ==========================================
clock pin on a leaf net     1.7 uW a flop at TT (0.95 fJ internal and  only D and QN are rewired
from the start              0.49 fF of pin a cycle), 0.43 mW over
                            the unit's 260 flops; every leaf tree
                            rebuilt around them; no hold path, since
                            D is constant
tied, joined later          nothing                                    CLK joins a leaf net of its region: one
                                                                       pin and up to 25 um of wire, 3 to 6 fF,
                                                                       which moves that leaf's sinks by a few ps;
                                                                       the fix times them and the new register
==========================  =========================================  ==========================================

The partitions' trees are the signed-off trees of their routed databases,
and the top's own power is already over the project's target for it, so
every level ties the clock. A fix joins the flop to a leaf net that no clock
gate drives, or to a gated leaf whose enable is the new register's own load
enable, which then needs no mux. The fix runs ``make check-clock`` and
``make check-budgets`` and the sign-off timing on its extracted layout.

A spare flop is not on a scan chain. A fix that uses it as a register cuts
the link between two chain flops on the leaf net that the spare joins, wires
the first one's QN to the spare's SI and the spare's QN to the second one's
SI, and joins SE to the nearest branch of ``scan_en``. Flops on one leaf
have nearly the same clock arrival, and the fix times the new links in
shift mode. Since the flop has only QN, every register after it on the chain is loaded
in the other polarity: the chain map, the scan shift check and the
sequence that leaves scan test take the new map.

Checks
~~~~~~

``make check-spares`` reads each level's delivered layout and fails on a
group that lacks a role or holds one too many, an input off its group's tie
net, a loaded output, a logic cell more than 25 um from every cell of the
nearest group, or a spare area outside the plan (0.9 to 1.1% in the
partitions, at most 1.4% at the top). Its fault cases take one spare input
off its tie net and move one logic cell 50 um from every group. A fix that
uses spares lists them for the check by level (``SPARE_CHECK_USED_rvq_top``),
which then leaves them out of the tie and load checks, and the hand-off
package's spare cell map marks them used.

Each partition's spare sign-off configuration holds a frozen table against
the release 1.3 ECO's filled layout: ports, pins, pin order, outline, clock
tree and the place of every start cell. The fill cells that the spares
replace are not start cells to that check. The clock tree table counts the
spare flops as added sinks although their clocks are tied, so they stand
under except with that reason. Its goals are the spares' own:

==============  ===============  ===============  =================
level           ``cells_added``  ``cells_moved``  ``nets_rerouted``
==============  ===============  ===============  =================
``rvq_stage``   at most 500      0                at most 100
``rvq_front``   at most 200      0                at most 40
==============  ===============  ===============  =================

The rerouted nets are the groups' tie nets and the neighbours that the router
moves to reach them, at most one for each. The top keeps its frozen table
against release 1.3.1's top (ports, pins, pin order and outline).

Result set ECO
--------------

Release 1.5.1 puts the codebook set of each vector into bit [17] of output
beat 2 (interface manual, Output beats) as a metal-only ECO of release 1.5's
top: the base layers of that top stand, and only its spare cells and the
wires and vias of M1 to M4 change. The partitions are release 1.5's.

RTL
~~~

The packer gains two registers, ``entry_set[1:0]``, written with
``entry_kv`` when an entry takes its sixteenth subvector, from
``current_set``, which loads the set of each subvector as it starts. All
sixteen subvectors of a vector carry its set. Beat 2 is ``{1, 238'b0, entry_set[send_entry],
entry_kv[send_entry], entry_scale[send_entry]}``. The RTL of release 1.2 stays
frozen, and the change is a patch in ``eco/result_set`` that the build applies
after release 1.3's to a copy, with the bench, model and case patch beside it.
The copy is synthesized with the base settings only for the equivalence
checks; the layout is not built from it.

Cells and connections
~~~~~~~~~~~~~~~~~~~~~

The change takes nine cells of two groups near the packer, group 36 at
(441, 9) and group 34 at (435, 30). Release 1.5's netlist computes bit 17
of the beat (``beat_data[17]``) as the inverse ``_10864_`` of an OA331,
inverted by ``_16078_`` to the skid register and the port register's mux.
The spares compute the new bit and take over that inverter's input, so
only that pin and the two SI pins of the chain links move on existing cells:

==================  =======================  ===================================================
function            spare                    connections
==================  =======================  ===================================================
``entry_set[0]``    ``spare_g34_sdfh_0``     CLK on ``entry_kv[0]``'s gated leaf, SE and SI
                                             from ``entry_kv[0]``, QN to ``entry_kv[0]``'s SI
its data            ``spare_g34_inv_0``,     ``current_set`` from its QN through three
                    ``inv_1``, ``nor2_0``    inversions (the NOR2's inputs joined)
``entry_set[1]``    ``spare_g36_sdfh_0``     likewise on ``entry_kv[1]``'s leaf
its data            ``spare_g36_inv_0``      ``current_set`` from its QN
set of the sent     ``spare_g36_ao22_0``     ``~sel = send_entry & ~entry_set[1]``
entry, inverted                              ``| ~send_entry & ~entry_set[0]``
new bit             ``spare_g36_oai21_0``    ``~((~beat[1] | ~sel) & _10864_)``, the old bit
                                             or ``beat[1] & sel``
its inverse         ``spare_g36_inv_1``      to ``_16078_``'s input, whose output is the bit
==================  =======================  ===================================================

``beat[1]`` stands for beat 2, since the beat counter never reaches 3, and
the RTL's ``default`` arm gives the same value there. The connection list
(``eco/result_set/connections.txt``) names each pin and its net, by name or
as the net of another pin, and the stage reads it in order.

Each register joins the gated clock leaf of the ``entry_kv`` flop of its
entry, whose clock gate has the register's own load enable, so neither needs
a mux (Spare cells, Ties and the spare flop). The near group's flop is on
entry 1's leaf, 6.6 um from its clock gate, and the far one's on entry 0's,
20 um from its gate, because that leaf's sinks had the more hold slack to
give. The far flop's data from ``current_set`` passes two more stages of its
group for hold. The buffered leaves of the entries' last path words have the
same enable but come about 30 ps later, which the data from ``current_set``
cannot meet (run record "Release 1.5.1 result set ECO").

The change spans two groups 21 um apart, so four nets run longer than the
plan's 25 um for a spare's net: ``eco_entry_set_0_n`` 27.5 um, the
``current_set`` output 33 um, the ``scan_en`` branch 35.8 um and entry 0's
gated leaf 23.8 um. Their timing is checked with the rest (Checks below).

Each register is cut into the chain link that enters its ``entry_kv`` flop,
from ``entry_scale[15]`` and ``entry_scale[31]``, on the same leaf. Both
links are on chain 77 of the top, which grows from 502 to 504 flops and
keeps its polarity at ``scan_out``, since each new flop inverts once. The
new flops stand at positions 330 and 336 of the chain map, so the five
flops between them load in the other polarity, and every flop after
position 329 moves by one or two places. The chain map, the scan shift check and the exit from scan
test take the traced chains. The spare flop pattern of these checks leaves
the two used flops out by their path at the top (``!spare_g34_sdfh_0``), so
that the stage's flops of the same names stay spares.

Layout
~~~~~~

A scripted stage (``flow/metal_stage.tcl``) reads release 1.5's final
database, moves the 33 pins of the connection list, removes the wires of
every net that it touched and routes those nets again with the
incremental global and detailed routers. The detailed router keeps the
level's own top layer, since it draws anew every net with wire above its top
layer, and the touched nets are held to M2 to M4 by the layout tool's
per-net layer range (tools/). Nothing is placed, and the fill stays. The
stage stops on a router or antenna violation, and sets the used spares and
the tie nets do-not-touch again. The final stage then runs on the result as
on the base top.

The top's ECO sign-off configuration (``rvq_top.metal``) holds a frozen
table against release 1.5's top: base layers (every cell, fill included, in
its place), ports, pins, pin order and outline, and the wires and vias of
M5 to M9 and V4 to V9. Its goals are the change's own:

=================  =====================================================
figure             bound
=================  =====================================================
``cells_added``    0
``cells_moved``    0
``cells_removed``  0
``nets_rerouted``  at most 21, the nets that the list touches: 10 of
                   release 1.5, 9 new ones and the tie nets of groups
                   34 and 36
=================  =====================================================

Checks
~~~~~~

The ECO's netlist is proved equal to the patched RTL's synthesis and to the
patched RTL (sign-off ``equiv`` and ``rtl``). Against release 1.5's top,
``make metal-equiv-base`` proves every output but ``m_axis_tdata[17]`` and
every register but four equal with ``scan_en`` at 0. The four are the two new
registers and the output and skid registers of bit 17, whose next state
takes the new bit. ``make metal-timing`` times every path through the used
spares' outputs and every data pin of the flops on the two joined leaves,
the new chain links among them, at SS and FF in both modes, and each must
keep 5 ps; it fails when a named pin or a slack line is missing. The unit's
clock, port budget, flat timing, bench and hand-off checks run on the
delivered unit with the ECO's top.

Sign-off's bench takes at most twelve runs, and the locked eleven and
release 1.3's ``scan_hold`` already made twelve. The new run ``result_set``
therefore carries the scan hold sequence of ``scan_hold`` after its own
rounds, from its own reset, and the ECO's design description lists the
eleven locked runs and ``result_set``. The ``scan_hold`` case itself is
unchanged. The unit's bench checks run ``result_set`` on the RTL and the
flat netlist too, and their handoff checks stand down at a boundary from a
scan shift until a reset after it, since the shift moves arbitrary values
through the sequencers of the netlist.
