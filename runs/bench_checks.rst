Bench checks inside the unit
============================

The unit's testbench (``tb/rvq_tb.sv``) drives and checks the unit at its
ports. Sign-off runs it on the RTL of every level, on netlists and on mutants, and
its design check fails a bench that binds a module into the design or names a
signal under ``dut``. Two checks need registers inside the unit, the
front end's input store and the handoff between partitions. They are bound into
the same bench and run by ``make bench-checks`` with the eleven cases of the
sign-off bench, on the RTL and on the flat netlist.

=================================================  ==============================================
file                                               contents
=================================================  ==============================================
``tb/rvq_front_input_checks.sv``                   the input store's two checks, bound into
                                                   ``rvq_front_input``
``tb/rvq_handoff_checks.sv``                       handoff cycles per subvector at the five
                                                   boundaries
``tb/rvq_handoff_rtl.sv``                          its connection to the RTL registers
``tb/rvq_handoff_netlist.sv``                      its connection to the flat netlist's flops
``checks/bench.mk``                                the runs and the fault cases
``tests/faults/front_input_plant.sv``              bad states planted in the input store
``tests/faults/front_input_unqualified.sed``       a copy of the checks without the wait for reset
``tests/faults/handoff_channel_register.sed``      a register in the channel from stage 1 to
                                                   stage 2
=================================================  ==============================================

Input store checks
------------------

The input store takes a beat only after the hold register has written the
beat before it to SRAM 0, and only while the store has a free beat. Both rules
were immediate assertions in ``rtl/rvq_front_input.sv`` until the top's gate
simulation, which runs the partitions as RTL from random start states, failed
them at 1 ns, before reset had reached the front end. They now stand in the
testbench under the same condition (``reset_n && store``), and are enabled from
the first edge that samples the front end's ``reset_n`` low. The register that
records that edge has an initial value of 0, so no start state enables the
checks early.

====================================  =========================================
check                                 fails when a stored beat finds
====================================  =========================================
``!write_enable || hold_finish``      the hold register still writing
``free_beats != 0``                   no free beat in the store
====================================  =========================================

==========================================  ==========================================================
run                                         outcome
==========================================  ==========================================================
``make bench-checks-rtl``                   all 11 cases pass, neither check fires
``make bench-fault-front_input_overlap``    the first check fires once on a hold still writing,
                                            planted at the first beat after reset
``make bench-fault-front_input_full``       the second check fires once on four full slots,
                                            planted at the first beat after reset
``make bench-fault-front_input_start``      both states planted before the first edge: the run
                                            passes with no check firing, and a copy of the checks
                                            without the wait fires both at 357 ps and 1,071 ps
==========================================  ==========================================================

The netlist runs leave these checks out, because ``rvq_front_input`` does not
exist in a netlist.

Handoff boundaries
------------------

The specification (Stage, Pipeline) gives 4 cycles from a stage's final list
to the next stage's first difference register, and the interface manual
(Handoff timing) numbers them. The check takes, for every subvector at every
boundary, the edge that loads the sender's register of cycle 0 and the edge
that loads the receiver's register of cycle 4, and fails a run on any other
count than 4. The front end has no list. It drives stage 1 with the same
timing, and its register of cycle 0 is the read of the subvector from SRAM 1,
whose word becomes ``out_beams`` in cycle 2. The packer's registers of cycle 3
are ``valid_seen`` and ``path_seen``, and of cycle 4 its entry register.

=========================  ====================================  =====================================
boundary                   loaded in cycle 0                     loaded in cycle 4
=========================  ====================================  =====================================
front end to stage 1       ``u_issue.read_enable``, the SRAM 1   stage 1 difference registers, read 0
                           read
stage k to stage k + 1     best-four list at the merge of the    difference registers of stage k + 1,
                           last read (``merge_load``,            read 0 (``difference_load``,
                           ``last[9]``)                          ``first[3]``)
stage 4 to the packer      stage 4 best-four list, as above      ``u_packer.entry_path``, loaded on
                                                                 ``valid_seen``
=========================  ====================================  =====================================

On the RTL the loads are the registers' own enables. On the flat netlist they
are read from the flops of the same registers, which keep the RTL names and
give the value inverted on QN, and from the D pin of the front end's read
register. A reset of either partition clears the handoffs in flight.

=========================  ===============================  ===============================
boundary                   RTL (cycles, subvectors)         flat netlist
=========================  ===============================  ===============================
front end to stage 1       4 to 4, 2,412                    4 to 4, 2,412
stage 1 to stage 2         4 to 4, 2,410                    4 to 4, 2,410
stage 2 to stage 3         4 to 4, 2,408                    4 to 4, 2,408
stage 3 to stage 4         4 to 4, 2,406                    4 to 4, 2,406
stage 4 to the packer      4 to 4, 2,405                    4 to 4, 2,405
=========================  ===============================  ===============================

The counts are over all eleven cases, 384 at every boundary in the workload.
They fall by boundary because the reset cases cut subvectors between stages.
The RTL figures are from ``make bench-checks-rtl`` and the flat ones from
``make bench-checks-flat`` on the final netlists of 23 December
(``rvq_top`` 15:58, ``rvq_front`` 15:55, ``rvq_stage`` 15:55 UTC), where the
flat bench's own checks also passed every case. An earlier run on the netlists
before those builds gave the same figures.

The fault case ``make bench-fault-handoff_channel_register`` applies
``tests/faults/handoff_channel_register.sed`` to a copy of ``rvq_top.sv``,
which adds a register on every handoff signal from stage 1 to stage 2. The
results stay right, so only the timing shows it::

    handoff stage 1 to stage 2 took 5 cycles, specified 4
    handoff front end to stage 1: 20 subvectors, 4 to 4 cycles, 0 unmatched loads, pass
    handoff stage 1 to stage 2: 19 subvectors, 5 to 5 cycles, 0 unmatched loads, FAIL
    handoff stage 2 to stage 3: 18 subvectors, 4 to 4 cycles, 0 unmatched loads, pass

The bench's idle latency check fails on the same run (3,710 cycles against
3,709), which ends it early.

Top-level mutants
-----------------

The mutant run of ``rvq_top`` left four survivors in the draw over all
modules. Each changes a register that no port of the unit can see, so no
bench at the ports can catch it. Sign-off's proof left them undecided
within its time limit, since each equality rests on a count of 19 to 137
cycles.

``1``, ``u_stage4.u_handoff.out_scale`` loaded when ``next_valid`` is 0
  ``out_scale`` reaches the unit's ports only through the packer, which takes
  it in the cycle of ``out_valid``. The mutant loads at every edge but the one
  where ``next_valid`` is 1, so in that cycle it holds what it took one edge
  earlier. Both edges load ``parent_scale``, which changes only at ``copy``,
  9 cycles before ``finish`` and at least 132 cycles before the next
  subvector's ``copy``. The packer sees the same scale.

``10``, ``u_stage4.subvector_first`` inverted in its own hold
  ``subvector_first`` toggles in every cycle after ``in_start`` instead of
  holding. Only the handoff bank reads it, at ``copy``, 128 cycles after the
  start register (``1024 / LANES`` reads). That count is even, and the bank
  takes the value loaded at the start.

``13``, bit 18 of ``u_quantize.multiplier`` stuck at 1 while stepping
  The multiplier is shifted right once per step and only its bit 0 is read.
  The first forced one enters at bit 18 with the first shift and would reach
  bit 0 with the nineteenth. A product takes 19 steps, the last read after 18
  shifts, and the next load replaces the word.

``23``, ``u_stage1.u_presort.group_error[120]`` stuck at 0
  This is bit 0 of the third error in the odd codeword's sorted group. In
  stage 1 only beam 0 is valid, so that error is always the invalid mark, and
  the mutant makes it 0xFFFFE. The merge then places it at rank 3 of the
  candidates, where it joins an invalid entry and the result is still all
  ones. Every candidate of beam 0 is at most 520,200, and 256 of them enter
  the best-four list in each subvector, so no invalid entry reaches the final
  list.

The mutated unit that the mutant run writes was also simulated beside the
RTL on the same stimulus, with every port compared in every cycle from 12
cycles after the first reset. Over the eleven cases none of the four
survivors differed from the RTL, while mutants 2, 12, 20 and 26, which the
bench catches, did. That comparison was run once and is not part of the
project.

========================  ===============  ===============
draw                      before           after
========================  ===============  ===============
all modules (bar 26)      26 of 30         26 of 30
control logic (bar 14)    17 of 20         17 of 20
========================  ===============  ===============

Before is the sign-off run of 23 December 13:38 (``build/signoff/rvq_top``),
after is ``signoff run signoff/rvq_top.toml --only design,bench,mutants``
(``build/signoff/tb_top``), which drew the same mutants and left the same
survivors. The bench passed on the RTL at all three levels (``--only
design,bench`` into ``build/signoff/tb_top``, ``tb_stage`` and ``tb_front``).
The score stays exactly at its bar.

The control draw left three survivors, 96, 98 and 108. None of them reaches
a port either, and sign-off's proof left each undecided within its time
limit. They were found in ``signoff run signoff/rvq_top.toml --only
design,bench,mutants`` on the release 1.0 RTL (design and bench 14 of 14,
the same four survivors of the all-modules draw, control 17 of 20).

``96``, ``u_packer.current_set`` loaded when ``start_seen`` is 0
  ``current_set`` is read only into ``done_set``, at the edge that ends a
  cycle with ``valid_seen`` and index 15, and only ``done_set`` goes on to the
  ports, through the in-flight counters of ``u_ingress``. Stage 4 changes
  ``out_set`` only at the edge that raises ``out_start``, so ``set_seen`` takes
  a new value only together with ``start_seen``. Counting the cycle in which
  ``start_seen`` is 1 as cycle 0, the RTL holds the new set from cycle 1 and
  the mutant from cycle 2, and ``valid_seen`` of the same subvector is 1 in
  cycle 3. Both then hold that set until the next start, at least 132 cycles
  later. After a reset the mutant follows ``set_seen`` while the RTL keeps its
  old value. Stage 4 and the packer leave reset at the same edge, and stage 4
  clears the shift register that gives both its ``out_start`` and its
  ``out_valid``, so every later ``valid_seen`` has its own ``start_seen``
  three cycles before it.

``98``, ``u_stage4.u_codebook.enable_even_a`` set to 1 in reset
  While the stage's reset register is 0, for at least 8 cycles, the mutant
  enables ``u_even_a`` of set A. The same reset clears ``write_enable_a`` at
  the same edge, so the macro is clocked at each of these edges and at the
  first edge after the reset, and every one of those edges is a read of
  ``address_a``. The SRAM contents are unchanged and only ``word_even_a`` can
  differ. The reset also clears the sequencer, so no read request falls in
  these cycles, and the first edge after the reset loads ``enable_even_a``
  with 0 again. ``word_even_a`` is read only by the codeword register at
  ``fetch`` (``valid[2]``), two cycles after the request whose read produced
  the word. ``subvector_set`` cannot change in between, because the last
  fetch of a subvector comes 129 cycles after its start register and the next
  start register at least 132 cycles after it. Every fetch of set A after a
  reset therefore takes a word that its own request read.

``108``, ``u_front.beat_valid`` without its reset
  ``beat_valid`` then copies ``vec_valid`` in every cycle. The reset registers
  of the front end and of ``u_ingress`` are both the third register from the
  pin, so they are 0 at the same edges, and ``u_ingress`` clears
  ``vec_valid`` at the first of them. The mutant can therefore differ only in
  the cycle after that edge, where it may pass on a beat that the ingress
  sent just before the reset. That beat reaches ``rvq_front_input`` at the
  second reset edge, where every control register takes its reset value.
  ``complete`` needs ``position`` at 7, which the first edge cleared, so the
  beat only loads ``hold`` and ``hold_base``. ``write_enable`` stays 0, so
  SRAM 0 sees the changed address and data only while its write clock is
  gated, and every later store reloads both registers at the edge that raises
  ``write_enable``.

The mutated unit that the mutant run writes was simulated beside the RTL on
the eleven cases, with every port compared in every cycle from 12 cycles
after the first reset, once from a start of all ones and once from all zeros.
None of 96, 98 and 108 differed from the RTL in the 425,853 cycles of either
start, while the caught mutants 100 and 107 differed in all eleven cases. A
copy of the RTL with each change written in by hand showed that the changes
take effect inside. For 96, ``current_set`` differed in 2,768 to 19,511
cycles of each case, but ``done_set`` never differed in a cycle with
``done_valid``. For 98, ``enable_even_a`` differed in 92 cycles of
``reset_traffic`` and 64 of ``reset_state``, and ``word_even_a`` in 5,653,
but the codeword register never did. For 108, ``beat_valid`` differed in 9
cycles, but ``write_enable`` and the slot states never did. Both comparisons
were run once and are not part of the project, so no test was added for
these three.

Not checked
-----------

The internal checks are not part of sign-off's bench, gate simulation or
mutant runs, so the mutant score rests on the port checks alone. They did not
run on the partition netlists inside an otherwise RTL unit, and the input
store checks did not run from a random start state other than the planted
one, because the project's simulations start every register unknown.
