Parula-RVQ design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases for one kind of failure.
A second set of cases came later from a reading of the plan and the
requirements. Each row gives the failing case, its severity, the fix or the
reason for none, and the bench run or flow run that covers it. A run named
``test=NAME`` is a run of the top-level testbench; its status is in the run
table under ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The handoff of subvector i is formed after subvector i + 1 has loaded
       the input registers, so the sideband left each stage one subvector
       late, and with no subvector following, the bank still held the
       parents of the one before.
     - At its last read the stage copies its whole current bank into a
       handoff bank on its own count; the handoff reads only that bank.
     - ``test=gap_boundary`` (a vector followed by an idle gap, and a
       key-to-value boundary), checked against the model
   * - R2
     - high
     - ``kv`` and ``set`` arrived with ``valid`` in handoff cycle 3, but the
       address register for pair 0 loads in cycle 1, so pairs 0 to 2 were read
       from the wrong half or set.
     - ``start``, ``first``, ``kv`` and ``set`` lead ``valid`` by three
       cycles and are held for the subvector's reads; the front end drives
       stage 1 the same way.
     - ``test=kv_swap`` (alternating halves with a swap, best codeword among
       0 to 5); the latency check of ``test=workload``
   * - R3
     - high
     - A swap and a codebook beat between two beats of a vector hung the
       stream, since the vector was counted in flight at its first beat.
     - A vector takes its set and is counted in flight at its last beat;
       configuration beats between its beats act as if they came before it.
     - ``test=config_in_vector`` (a swap and a load after each of beats 0
       to 6)
   * - R4
     - medium
     - A codebook beat that started at an odd codeword needed half writes, and
       one at codeword 254 wrapped.
     - ``tuser`` carries a beat index m; the beat is codewords 4m to 4m + 3,
       written as pairs 2m and 2m + 1.
     - ``test=codebook_load`` (full loads of every stage and half, read
       back through encodes)
   * - R5
     - medium
     - Ties resolved by lane 2 x beam + odd chose differently at four and
       eight lanes.
     - Lanes are numbered 4 x odd + beam; ties resolve by error, then
       codeword, then beam.
     - model unit test of planted ties; ``test=ties``
   * - R6
     - medium
     - A lane clock gate that closed when issue stopped froze the tail of a
       subvector in the adder tree.
     - Each pipeline level is gated by its own valid bit, delayed one cycle a
       level.
     - ``test=kv_swap`` (best codeword among 248 to 255); mutants on the gate
       enables
   * - R7
     - medium
     - The registered stream ports could not clear before the reset pipeline
       reached them, so a reset in mid-packet cut or merged packets.
     - ``rst_n`` resets both stream interfaces; a reset register beside each
       port holds ``s_axis_tready`` and ``m_axis_tvalid`` low from the second
       edge after reset is sampled.
     - ``test=reset_traffic`` (reset in each beat of an input and an output
       packet, and a transfer in the first cycle after reset)
   * - R8
     - medium
     - Reset in mid-load made a half-written set active, or reverted to an
       older model.
     - Reset makes set A active and does not change the SRAMs; the host
       treats both sets as undefined, loads set B and swaps first.
     - ``test=reset_state`` (reset in mid-load, reload, swap, check codes;
       encodes from set A after a reset with no load; a reset that cuts a
       load leaves the other set's codebooks)
   * - B1
     - high
     - Partition origins off the kit's track grids put the stage's pins and
       the M6 corridors off track in some slots.
     - Origins on a 1.728 um grid in x and 8.64 um in y; south strip
       8.64 um; channels 10.368 um.
     - the floorplan check in CI; the top's route of the broadcast
   * - B2
     - medium
     - The macro power added by sign-off came on top of the Liberty files'
       own clock energy, so each macro was charged 8.8 or 11.5 mW.
     - ``macro_mw`` is the estimate less the mean Liberty power of the
       macro's instances at the workload; idle SRAM clocks are gated.
     - the power run at each level
   * - B3
     - medium
     - The front end at 32 um was over the 62% starting figure.
     - Utilization is the project's figure; outlines are set from the
       synthesized counts.
     - the utilization check in CI at every level
   * - B4
     - medium
     - SRAMs block M1 to M4, and M6 between tracks reserved one in three takes
       only single wires, so the planned straps and pins did not fit.
     - SRAMs in a row along the stage's north edge with shared pin channels;
       the reservation is grouped into corridors of 45 of every 135 tracks.
     - the floorplan check in CI; partition routing with no violations

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - medium
     - A power workload that runs on one set only leaves the two macros of
       the other set gated, so with one ``macro_mw`` for every 256 x 64
       macro the busy pair carries about 6.9 mW and the idle pair 3.1 mW in
       the IR run. The required 5 mW at the idle pair's places is never
       checked.
     - The workload alternates the active set, so each macro's Liberty
       power is near the mean and every macro carries about 5 mW.
     - ``test=workload`` (the sets alternate vector by vector over an even
       number of vectors); the per-instance macro power check on the power
       run

Review of release 1.2
---------------------

The change of the scan structure, the port budgets and the clock gates in
release 1.2 was reviewed by one reviewer who had only the requirements and
the specification. The figures in the covering runs are in the run record
"Margin, area and power".

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - Minimums above zero were set at the recorded earliest arrival less
       14 ps, while the earliest arrivals moved by 8 to 10 ps between the
       two recorded builds. The front end's ``issue_credit`` (7 ps against
       21.8 ps) would fail the budget check after a small move, and the
       frozen partition would need another hold closure.
     - The stage's ``in_*`` keeps 5 ps: it is driven over plain wire by
       the previous slot's output registers, whose clock pin is held within
       the same 14 ps as the receiver's, and both recorded builds arrive at
       19.0 ps or later (28.1 ps in the sign-off run). ``issue_credit`` was returned to zero in one build;
       the top's tree, rebuilt from the changed front-end views, then missed
       the clock distribution check (a scan head 26.9 ps from the mean at
       FF, partition pins 14.3 ps apart at SS), so it keeps 7 ps in this
       release and the finding stays open. A build that moves either below
       its minimum fails the check.
     - ``make check-budgets`` in CI and in ``make signoff``
   * - C2
     - medium
     - The 14 ps margin covers the spread between partition clock pins,
       but a group launched by a register of the top can move by the 20 ps
       that the top's port registers are allowed against the mean, so
       ``issue_credit`` could arrive 8 ps early against a 7 ps minimum.
     - The scan inputs keep the share with a 20 ps margin (earliest 37.5
       and 26.9 ps in the sign-off run). ``issue_credit`` keeps 7 ps (C1), and the broadcast its
       release 1.1 figure of -5 ps, which a 20 ps margin on its 9.6 ps of
       1.1 would lower to -11 ps; both stay open.
     - ``make check-budgets``; ``make check-clock`` (port registers within
       20 ps of the mean)
   * - C3
     - low
     - The delay cell ahead of each partition ``scan_in`` pin drives a port
       wire, which the specification's own rule on port buffers forbids, and
       the partition's constraints assume a ``BUFx4f`` there.
     - The delay cell drives only the short wire to the pin and the
       partition's own input buffer, which drives the wire inside; the
       specification states the exception, and the flat timing times the
       pin with the delay cell's edge.
     - flat timing at SS and FF in both modes; sign-off ``electrical`` at
       ``rvq_top``
   * - C4
     - low
     - The scan heads have no reset, since their D is the unit's scan input,
       against the rule that every flop has a synchronous reset.
     - The specification names the heads as flops without a reset; no
       function reads them.
     - ``make check-reset`` at ``rvq_top`` (no control output unknown after
       reset from an all-unknown start)
