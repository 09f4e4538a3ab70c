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
Reset discards every vector and result, makes set A active and leaves the
codebooks undefined.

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
