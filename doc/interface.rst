Parula-RVQ interface
====================

Parula-RVQ takes key and value vectors on a 256-bit AXI4-Stream input and
returns, for each vector, three 256-bit beats of codes on an AXI4-Stream
output. Codebooks and set swaps arrive in-band on the same input. This manual
gives what is seen at the ports of every level and the outcome wherever two
requests meet on one resource. The arithmetic and the search are in the
Parula-RVQ specification.

All levels run on one clock, ``clk``. Every input is sampled and every output
changes on its rising edge. Ports are active high except ``rst_n``.

Unit ports (``rvq_top``)
------------------------

=====================  =====  =====  =========================================
port                   width  dir    meaning
=====================  =====  =====  =========================================
``clk``                1      in     core clock, 1.4 GHz (714 ps)
``rst_n``              1      in     synchronous reset, active low
``s_axis_tdata``       256    in     input beat
``s_axis_tuser``       12     in     beat type and codebook fields
``s_axis_tlast``       1      in     last beat of a vector packet
``s_axis_tvalid``      1      in     input beat valid
``s_axis_tready``      1      out    unit accepts the input beat
``m_axis_tdata``       256    out    output beat
``m_axis_tlast``       1      out    third beat of a result
``m_axis_tvalid``      1      out    output beat valid
``m_axis_tready``      1      in     write queue accepts the output beat
``scan_en``            1      in     scan shift enable
``scan_in``            80     in     scan chain inputs
``scan_out``           80     out    scan chain outputs
=====================  =====  =====  =========================================

A beat is transferred at a rising edge where both ``tvalid`` and ``tready``
are 1. ``s_axis_tready`` and ``m_axis_tvalid`` come straight from registers.
The unit never withdraws ``m_axis_tvalid`` or changes ``m_axis_tdata`` and
``m_axis_tlast`` while a beat waits for ``m_axis_tready``.

Scan chains 0 to 63 belong to the four stages (sixteen each, stage 1 first),
chains 64 to 71 to the front end and chains 72 to 79 to the top's own
registers. Each of chains 0 to 71 starts at a register of the top
(``scan_head``) that samples its ``scan_in`` bit on every edge, in both
modes, so a bit reaches the partition one edge later. ``scan_out`` is 0 in the
RTL; the chains are stitched in the layout and hold no function while
``scan_en`` is 0.

Input beats
~~~~~~~~~~~

``s_axis_tuser`` types each beat.

=========  =======  ==========================================================
bits       field    meaning
=========  =======  ==========================================================
[2:0]      type     0 key vector, 1 value vector, 2 codebook write, 3 set swap,
                    4 to 7 reserved
[3]        kv       codebook write: 0 key codebook, 1 value codebook
[5:4]      stage    codebook write: target stage, 0 for stage 1 to 3 for stage 4
[11:6]     index    codebook write: beat index m, 0 to 63
=========  =======  ==========================================================

Fields that a type does not use are ignored.

A vector beat holds sixteen BF16 elements. Element 16b + t of the vector is in
``s_axis_tdata[16t+15:16t]`` of beat b, for b from 0 to 7.

A codebook write beat holds four 64-bit codewords, 4m to 4m + 3, of the named
stage and half. Codeword 4m + w is in ``s_axis_tdata[64w+63:64w]``. Element t
of a codeword is the signed INT8 in bits [8t+7:8t]. The beat is written to
the standby set of that stage.

A set swap beat makes the standby set active and the active set standby. Its
data is ignored.

``s_axis_tlast`` is read only on vector beats.

Packets and malformed input
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats take effect in stream order. A vector packet is the run of vector beats
(types 0 and 1) from the end of the previous vector packet up to and including
the next vector beat with ``s_axis_tlast`` = 1. Codebook, swap and reserved
beats that arrive between its beats are not part of it, and act as if they had
come before the packet.

A packet of exactly eight beats, with ``s_axis_tlast`` on the eighth, is a
vector. Its half (key or value) is the type of its last beat, and its set is
the set that is active when its last beat is accepted. Every other packet is
malformed and is discarded whole, with no output:

=======================================  =====================================
input                                    outcome
=======================================  =====================================
``tlast`` on beat 1 to 7                 packet discarded; the next vector
                                         beat starts a new packet
no ``tlast`` on beat 8                   packet discarded up to and including
                                         its next beat with ``tlast``
reserved type (4 to 7)                   beat accepted and ignored; it does not
                                         end or extend a packet
key and value beats mixed in a packet    allowed; the last beat's type decides
=======================================  =====================================

Output beats
~~~~~~~~~~~~

Each vector gives one result of three beats, in input order. Malformed packets
give none.

=====  ==================================  ===================================
beat   bits                                contents
=====  ==================================  ===================================
0      [32j+31:32j], j = 0 to 7            code path of subvector j
1      [32j+31:32j], j = 0 to 7            code path of subvector 8 + j
2      [15:0]                              scale (BF16)
2      [16]                                half: 0 key, 1 value
2      [17]                                set: 0 A, 1 B
2      [255:18]                            0
=====  ==================================  ===================================

``m_axis_tlast`` is 1 on beat 2 only. A code path holds the stage 1 code in
bits [31:24], stage 2 in [23:16], stage 3 in [15:8] and stage 4 in [7:0].

Codebook sets and in-flight vectors
-----------------------------------

Each stage holds two sets, A and B, of a key and a value codebook. Reset makes
set A active. Neither set holds a defined codebook after reset, so the host
loads set B and swaps before its first vector. A vector is in flight of its set
from the acceptance of its last beat until the packer has taken its sixteenth
subvector from stage 4. From release 1.5.1, bit [17] of a result's beat 2
names the set that encoded its vector, the one active when the vector's last
beat was accepted; earlier releases give 0 there.
A host that swaps sets while vectors are in flight decodes each result with
the words that the set it names held when the vector's last beat was
accepted. A load of that set can be written before the result leaves the
unit, so the host keeps the old words until the result has arrived.

======================================  ======================================
case                                    outcome
======================================  ======================================
codebook beat while the standby set     the beat is taken into the input
has vectors in flight                   queue and waits at its head until they
                                        are done; beats behind it wait too,
                                        and ``s_axis_tready`` falls once the
                                        queue is full
codebook beat while only the active     written once the beats ahead of it
set has vectors in flight               have left the input queue; vectors in
                                        flight are not affected
set swap at any time                    takes effect at once; vectors already
                                        accepted keep their set
swap or codebook beat between the       acts as if it came before the vector,
beats of a vector                       so the vector uses the new active set
two swaps in a row                      the first set is active again
writes of one codeword twice            the later write holds
======================================  ======================================

An accepted codebook beat has been written 64 cycles after the later of its
acceptance and the first result beat of every vector accepted before it. It
is written to all four SRAM words of its pairs before any vector accepted
after it reads that stage.

Back-pressure
-------------

``s_axis_tready`` falls while the unit's input queue of four beats is full.
Beats leave the queue in stream order: a vector beat at most once every four
cycles and only while the front end has room for it, a codebook beat in two
cycles once its set has no vector in flight, and any other beat in one cycle.
``m_axis_tready`` may stay 0 for any time: results queue in
the packer (two vectors), then in the front end, and then the input stops. No
beat is lost or reordered, and processing resumes from where it stopped.

Reset
-----

``rst_n`` is sampled at every rising edge. It must be 0 at no fewer than 8
consecutive rising edges. Let edge 0 be the first edge at which it is sampled
0, and edge F the first edge after it at which it is sampled 1.

=======================================  =====================================
signal                                   behaviour
=======================================  =====================================
``s_axis_tready``                        0 from edge 2 on; back to 1 at edge
                                         F + 6, so the first beat can be
                                         transferred at edge F + 7
``m_axis_tvalid``                        0 from edge 2 on, until a new
                                         result exists; it can still be 1 in
                                         the cycles after edges 0 and 1,
                                         which differs from AXI4-Stream's
                                         TVALID low during reset, and a beat
                                         that the write queue takes then
                                         belongs to a result that the reset
                                         discards
beats transferred at edges 0 to 2        discarded
vectors, results and held beats          discarded
active set                               A
codebook contents                        unchanged by reset; undefined for
                                         the host, since a reset can cut a
                                         load
=======================================  =====================================

Both streams are reset with the unit: the KV writer and the write queue must be
reset by the same ``rst_n``. A beat accepted in the first cycle after
``s_axis_tready`` rises is processed normally. Here "from edge k" means that
the registered port holds the value in the cycle that follows edge k, so the
partner samples it at edge k + 1.

Scan test
---------

``scan_en`` at 1 shifts every chain by one bit at each rising edge. It may
change only at a falling edge of ``clk``, in a cycle run at the shift period
(10 ns). While it is 1 no memory is read or written: the enables of every SRAM
(``ce_in`` and ``we_in`` of the stage's 256 x 64 macros, ``ren_in`` and
``wen_in`` of the front end's two-port macros) are held at 0, whatever their
registers hold. The contents of every memory are unchanged by any shift, and
each memory's read data holds its last functional read.

=======================================  =====================================
case                                     outcome
=======================================  =====================================
any number of shift cycles               no memory access; contents unchanged
capture edge (``scan_en`` 0 after a      a memory whose loaded enable register
shift)                                   is 1 is read; a 256 x 64 whose write
                                         enable register is 1 as well, or a
                                         two-port whose write enable register
                                         is 1, is written at the loaded
                                         address with the loaded data
later capture edges                      memories accessed as the loaded state
                                         of the logic requests
leaving scan test by the sequence below  codebooks kept; set A active
leaving scan test any other way          codebooks undefined, as after a reset
=======================================  =====================================

To leave scan test with the codebooks kept, ``rst_n`` is held low from the last
shift on, and the last load puts 0 into both codebook write enable registers of
every stage and into every register of the reset path (specification, Memories
in scan test). ``scan_en`` then falls at the falling edge after the last shift
edge, and ``rst_n`` is sampled low at the next 8 rising edges at least, after
which the unit leaves reset as described above. Both sets then hold what they
held at the first shift edge, unless a codebook load was in flight when the
shift began, and set A is active, so a host whose codebooks were in set B
swaps sets before its first vector. The chain map of the hand-off package
gives each register's chain, position and polarity.

Neither stream carries a transfer from the first shift edge until that reset
ends. ``s_axis_tready`` and ``m_axis_tvalid`` come from registers on the
chains and toggle with the shifted data, so the KV writer holds
``s_axis_tvalid`` low and the write queue holds ``m_axis_tready`` low, or is
held in reset, through that time. ``scan_en`` is 0 whenever ``rst_n`` is used
as a functional reset.

Front end ports (``rvq_front``)
-------------------------------

=====================  =====  =====  =========================================
port                   width  dir    meaning
=====================  =====  =====  =========================================
``clk``                1      in     core clock
``rst_n``              1      in     synchronous reset from the top's reset
                                     pipeline
``vec_data``           256    in     vector beat
``vec_kv``             1      in     half of the vector, with ``vec_last``
``vec_set``            1      in     set of the vector, with ``vec_last``
``vec_last``           1      in     beat carries ``s_axis_tlast``
``vec_valid``          1      in     vector beat valid
``vec_ready``          1      out    front end can take more beats
``issue_credit``       1      in     packer has room for one more vector
``issue_taken``        1      out    front end took the credit (one cycle)
``out_beams``          464    out    handoff beams to stage 1
``out_start``          1      out    handoff start
``out_valid``          1      out    handoff beams valid
``out_first``          1      out    subvector 0 of a vector
``out_kv``             1      out    half
``out_set``            1      out    set
``out_scale``          16     out    scale of the vector
``scan_en``            1      in     scan shift enable
``scan_in``            8      in     scan chain inputs
``scan_out``           8      out    scan chain outputs
=====================  =====  =====  =========================================

The top forwards every vector beat to the front end, malformed packets
included, and the front end applies the same packet rule as the top, so both
discard the same packets. SRAM 0 takes one 64-bit word a cycle, so the top
sends at most one vector beat every four cycles. ``vec_ready`` is registered.
While it is 1 the top may send beats at that rate, and the front end takes
every beat that arrives up to 8 cycles after it falls.

``issue_credit`` is a level. The front end starts a vector only while it is
1, and pulses ``issue_taken`` for one cycle when it starts. The packer lowers
``issue_credit`` when it has no room for a further vector. The front end starts
at most one vector in 16 P cycles, so the credit loop across the unit may take
up to that long.

Stage ports (``rvq_stage``)
---------------------------

=====================  =====  =====  =========================================
port                   width  dir    meaning
=====================  =====  =====  =========================================
``clk``                1      in     core clock
``rst_n``              1      in     synchronous reset
``in_beams``           464    in     handoff beams from the previous stage
``in_start``           1      in     handoff start
``in_valid``           1      in     handoff beams valid
``in_first``           1      in     subvector 0 of a vector, with start
``in_kv``              1      in     half, with start
``in_set``             1      in     set, with start
``in_scale``           16     in     scale, with valid
``cb_write``           1      in     write this stage's codebook
``cb_set``             1      in     set written
``cb_kv``              1      in     half written
``cb_pair``            7      in     pair index
``cb_even``            64     in     codeword 2 x ``cb_pair``
``cb_odd``             64     in     codeword 2 x ``cb_pair`` + 1
``out_beams``          464    out    handoff beams to the next stage
``out_start``          1      out    handoff start
``out_valid``          1      out    handoff beams valid
``out_first``          1      out    subvector 0 of a vector, with start
``out_kv``             1      out    half, with start
``out_set``            1      out    set, with start
``out_scale``          16     out    scale, with valid
``scan_en``            1      in     scan shift enable
``scan_in``            16     in     scan chain inputs
``scan_out``           16     out    scan chain outputs
=====================  =====  =====  =========================================

Every partition port is registered inside the partition.

A stage registers ``rst_n`` once, so its logic is in reset from edge 1 to
edge F, with edges 0 and F as in Reset, counted at the stage's ``rst_n``.
``out_start`` and ``out_valid`` are 0 from edge 1 on until the outputs of a
new start, and ``in_start`` and ``cb_write`` are taken again from edge F + 1.

Codebook writes
~~~~~~~~~~~~~~~

A cycle with ``cb_write`` = 1 writes ``cb_even`` to the even SRAM and
``cb_odd`` to the odd SRAM of set ``cb_set``, at address
{``cb_kv``, ``cb_pair``}. The top turns codebook beat m into two such cycles,
pairs 2m and 2m + 1, in that order, and never writes a set that a vector in
flight reads.

``cb_write`` must not name the set of a subvector at the edges from the one
that samples its ``in_start`` to 1024 / LANES - 1 edges after it, since a
write takes the memory port from that subvector's read. A write sampled
earlier is read by the subvector, and one sampled later is not.

Handoff bus
~~~~~~~~~~~

``out_beams`` and ``in_beams`` hold four beams of 116 bits in ascending order
of the search (beam 0 best). Beam b is in bits [116b+115:116b]:

==========  ==========  ======================================================
bits        field       meaning
==========  ==========  ======================================================
[63:0]      residual    eight signed INT8, element t in [8t+7:8t]
[83:64]     error       squared distance; all ones marks an invalid beam
[115:84]    path        codes so far; each stage shifts its code in at [7:0]
==========  ==========  ======================================================

The front end drives stage 1 with beam 0 = (subvector, error 0, path 0) and
beams 1 to 3 = (residual 0, error all ones, path 0).

Handoff timing
~~~~~~~~~~~~~~

Cycles count from the sender's final best-four list register (handoff cycle 0).

=====  ======================================================================
cycle  event
=====  ======================================================================
-1     sender's ``out_start``, ``out_first``, ``out_kv``, ``out_set`` are 1 or
       valid for one cycle
0      receiver's start register; sender's final list
1      receiver's address register for pair 0; sender forms the next residuals
2      sender's ``out_valid``, ``out_beams``, ``out_scale`` for one cycle
3      receiver's input register loads the beams (current residual bank)
4      receiver's first difference register
=====  ======================================================================

``start``, ``first``, ``kv`` and ``set`` lead ``valid`` by exactly three
cycles. Starts are at least P = 1024 / LANES + 4 cycles apart (132 at eight
lanes). There is no back-pressure between partitions. The front end drives
stage 1 with the same timing.
