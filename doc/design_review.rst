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
       FF, partition pins 14.3 ps apart at SS), so it kept 7 ps. Release
       1.4 keeps the minimums and holds each input that the top launches at
       its minimum plus 22 ps by the top's hold repair (specification, Clock
       structure of release 1.4): ``issue_credit`` arrives at 44.0 ps or
       later in its four builds against 29 ps. Closed in release 1.4.
     - ``make check-budgets`` with release 1.4's margins, in CI and in
       ``make signoff``; run record "Release 1.4 clock"
   * - C2
     - medium
     - The 14 ps margin covers the spread between partition clock pins,
       but a group launched by a register of the top can move by the 20 ps
       that the top's port registers are allowed against the mean, so
       ``issue_credit`` could arrive 8 ps early against a 7 ps minimum.
     - The scan inputs keep the share with a 20 ps margin (earliest 37.5
       and 26.9 ps in the sign-off run). ``issue_credit`` keeps 7 ps (C1), and the broadcast its
       release 1.1 figure of -5 ps, which a 20 ps margin on its 9.6 ps of
       1.1 would lower to -11 ps. Release 1.4 derives the margin from the
       launching register (22 ps for the top's) and the top's hold repair
       holds the broadcast at its minimum plus that margin: 23.1 ps or later
       in its four builds against 17 ps. Closed in release 1.4.
     - ``make check-budgets`` with release 1.4's margins; ``make
       check-clock`` (port registers within 20 ps of the mean); run record
       "Release 1.4 clock"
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

Review of release 1.3
---------------------

The change of test-mode behaviour in release 1.3, which holds the memory
enables off during shift, was reviewed by one reviewer who had only the
requirements, the specification and the interface manual. Release 1.2's rows
C1 and C2 stay open, since this change does not touch the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - D1
     - high
     - ``scan_en`` is held by case analysis in both modes, so the new path
       from ``scan_en`` through the inverter and the AND to each macro
       enable is never timed. If ``scan_en`` falls just after the last
       shift edge reaches the pins, a macro can sample shifted enables at
       that edge and write a codebook; a late fall before an at-speed
       capture edge reaches the pin in its setup window.
     - The interface manual and the specification now allow ``scan_en`` to
       change only at a falling edge of ``clk`` in a cycle run at the shift
       period, which leaves 5 ns each way to the rising edges; the exit
       sequence lowers it so. The path is not timed as data, since neither
       locked mode frees ``scan_en``, and stays open as a weakness.
     - the scan exit check (``scan_en`` falls at the falling edge after the
       last shift edge, and no codebook word changes)
   * - D2
     - high
     - The front end's row counts two ANDs and 7 nets, but the documents
       gate both ``ren_in`` and ``wen_in`` of each two-port, which would
       need four ANDs.
     - The two-port's write pin was already held off in shift in release
       1.2; the specification now says so and derives the front end's 7
       nets. The patch and the ECO gate ``ren_in`` only.
     - the scan shift check on the front end (no enable asserted, no word
       changed) and the ECO's ``frozen`` and ``goals`` at ``rvq_front``
   * - D3
     - medium
     - After the exit sequence the reset makes set A active, while the
       host may have been using set B, and a codebook load in flight when
       the shift began is cut, so "codebooks kept" did not give the host a
       usable state.
     - The specification and the interface manual state that set A is
       active after the exit, that both sets hold what they held at the
       first shift edge unless a load was in flight, and that a host whose
       codebooks were in set B swaps before its first vector.
     - the scan exit check (every codebook word compared after the reset)
   * - D4
     - medium
     - ``m_axis_tvalid`` comes from a register on a chain, so during shift
       it toggles with the shifted data and the write queue can take
       garbage beats; only the input partner was told to wait.
     - Both documents state that neither stream carries a transfer from
       the first shift edge until the exit reset ends, and that the write
       queue holds ``m_axis_tready`` low or is held in reset.
     - none; a rule for the partners, not testable at the unit's pins
   * - D5
     - low
     - The capture-edge statement left out the two-port: a loaded write
       enable of 1 writes it at the first capture edge.
     - Both documents now name the two-port's write at its loaded write
       address with the loaded data.
     - none; statement of behaviour
   * - D6
     - low
     - "a loaded write request reaches the memories at the second to
       fourth edge" is too short, since a request loaded in the first
       broadcast hop takes longer to reach stage 4.
     - The specification now says "at the second or a later edge, as it
       moves along the broadcast hops".
     - the scan exit fault case (writes seen at capture edges 1 to 4 over
       its seeds)
   * - D7
     - low
     - The power analysis charges every macro its clock-pin energy at every
       edge whatever its enables, and the macro clocks still run in shift,
       so "shift power without memory accesses" overstated the saving.
     - The specification states the macro clock energy that remains (about
       4.8 mW at 100 MHz) and that the change saves the accesses.
     - the shift power record (release 1.2 against the ECO)
   * - D8
     - low
     - "Every result of release 1.2 is kept" cannot hold literally for cell
       area, the release 1.2 slack at the gated pins was not given, and the
       rerouted-net ceiling was worded as one wire for each new one.
     - The specification gives release 1.2's slack at the gated pins, says
       that the targets are met again within their limits, gives the 3.9
       um2 added, and derives the ceiling from the touched nets.
     - the ECO's timing step; sign-off ``cell_area_um2`` and ``goals``

Review of the release 1.4 clock plan
------------------------------------

The plan of the top's new clock structure (specification, Clock structure of
release 1.4) was reviewed by one reviewer who had only the requirements and
the specification, before that structure was built into the project. The
plan was revised for each finding. The covering runs are release 1.4's four
builds (run record "Release 1.4 clock") and its sign-off run (run record
"Sign-off run"). Where the build differs from the fix, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The register side must carry about 280 ps more delay than the
       partition branch (the partitions' own insertion). ``BUFx2`` trims of
       7 to 20 ps cannot supply that, and delay made of other cells than
       the partitions' trees tracks them badly from SS to FF.
     - The leaf trees under the taps give the bulk of the insertion, in the
       partitions' tree cells. Trims only take up the residual, chosen for
       the worse of the SS and FF errors, and every figure is bounded at
       both corners.
     - ``make check-clock`` at SS and FF on the four release 1.4 builds: the
       partitions' registers within 6.1 to 10.0 ps at SS and 9.7 to 12.5 ps
       at FF (limit 14 ps; the plan's 10 ps missed at FF in three, open)
   * - E2
     - high
     - A quantized trim is within half a step of its aim in each build but
       can move by a whole step between two builds, and the route moves
       port registers by up to 5 ps against the placement estimate. The
       first plan's 12 ps and 10 ps figures and 15 ps margin did not allow
       for either.
     - Moves between builds take whole steps (port register 14 ps,
       partition registers 8 ps). Trims are set again after detailed
       routing by a flavor swap, so the route's shift does not remain. The
       margins become 16 ps and 22 ps.
     - four release 1.4 builds side by side: the partitions' registers move
       by 3.9 ps and port registers against the aim by 3.9 ps, within the
       plan, but the top's mean against the aim moves 6.7 ps at SS and 5.2
       ps at FF against 5 ps (open). The taps' trims are not set again after
       detailed routing; only the front end's chain is.
   * - E3
     - high
     - A port register 12 ps from the aim with the top's mean 10 ps on the
       other side stands 22 ps from the mean, over the clock check's 20 ps
       and the scan delay cells' assumption.
     - Port registers within 10 ps of their tap's aim, the mean within
       5 ps, at SS and FF; ``make check-clock`` measures against both.
     - ``make check-clock`` measures port registers against the aim and the
       mean: within 20 ps of the mean in every build (8.4 to 15.8 ps), but
       19.5 to 22.3 ps from the aim at SS and the mean 8.2 to 14.9 ps from it,
       past the plan's 10 ps and 5 ps (open)
   * - E4
     - high
     - With a larger margin, recorded arrivals (``vec_*`` 13.9 ps, the
       broadcast 9.6 ps) no longer stand a margin above their minimums, and
       delay on the hop nets has no legal place.
     - Minimums come from release 1.4's builds only; where an arrival is
       short of its margin, the top's hold repair keeps that path's hold
       delay at or above the margin at FF. The partitions' budgets stay.
     - ``make check-budgets`` with the new margins passes in the four builds
       and the sign-off run; the hold aims apply to the inputs that the top
       launches
   * - E5
     - high
     - The aim counted from the partition pins, and the front end's chain
       was sized to the stage pins, although arrivals count from the
       partitions' registers, whose insertion moves with their views.
     - Each tap's aim is the facing partition's mean register arrival per
       corner, from its extracted final timing. The front end's chain is
       sized to the stage's registers. The clock check records each
       partition's insertion.
     - ``make check-clock`` records each partition's insertion and measures
       the registers; all taps share one aim, the mean of the partitions'
       registers, rather than the facing partition's
   * - E6
     - medium
     - The two trunks share only the root, so a crossing loses the
       common-path credit below it (about 28 ps of setup and 14 ps of hold
       pessimism from the partitions' 280 ps alone), and the figures did
       not say whether they were derated.
     - Every figure and margin is stated under the sign-off derates; the
       lost common path is part of every sign-off run's timing and is not
       taken from the margins.
     - sign-off ``slack`` at ``rvq_top.eco`` and flat timing of the four
       builds (+6.33 ps setup in each, hold +6.17 to +6.82 ps)
   * - E7
     - medium
     - The stream ports' groups hold several hundred registers in columns
       138 um tall, beyond the 6 ps skew assumed for a port tap.
     - Port taps are banded at 160 sinks like the others, each band with its
       own tap and trim.
     - banded taps in every build; ``make check-clock`` measures the port
       registers, not each tap (open)
   * - E8
     - medium
     - The unit's clock latency to its registers changes by hundreds of ps,
       and chip integration is not told its value or movement.
     - The latency at SS and FF and its movement between builds go into
       the hand-off package's flat timing reports.
     - the flat timing's clock latency section, in the package from ``make
       handoff-unit``; its movement between builds in the run record
   * - E9
     - low
     - Aims of groups facing two partitions, the remedy for a late tap
       (delaying the partition trunk) and clock gates of port registers
       were undefined or contradicted Clock distribution.
     - A group takes the earlier partition's aim; a late tap moves up the
       register trunk or is sized up; port registers' gates keep a buffer.
     - the four release 1.4 builds: one aim for all taps; a port group later
       than the aim would delay the partition trunk, which no build needed,
       rather than move up the register trunk; port registers' gates keep a
       buffer

Review of release 1.4 as built
------------------------------

The section Clock structure of release 1.4, rewritten to describe what was
built, was reviewed again by one reviewer who had only the requirements, the
plan and the specification. Rows that stay open are listed in the README's
open items. Release 1.4.1 closes F1, F3, F6 and F7 and leaves F4 open with
its figure; its changes are in the fix column of each row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - high
     - The 22 ps margin assumes that a launching register of the top moves
       at most 14 ps against the partitions' registers between builds, but
       ``make check-clock`` limits port registers only to 20 ps from the
       top's own mean and reports the aim figures without failing. The
       builds already stand 14.9 ps from the aim.
     - Closed in release 1.4.1. ``make check-clock`` fails on every bound
       of the table in a build (fault case ``clock_relay_hop_late``), and
       ``make clock-moves`` on a move between builds past the table. Port
       registers move up to 12.0 ps between the four builds, within 14 ps;
       the partition drivers' move is F4.
     - ``make check-clock`` in CI and ``make signoff``; the four builds of
       run record "Release 1.4.1 clock" (three pass, build (d) misses the
       port registers' bound by 1.7 ps)
   * - F2
     - high
     - The stage's ``in_*`` minimum of 5 ps came from release 1.1's 19.0 ps
       less the old 14 ps margin; with 16 ps it would be 3 ps, and the top
       adds no delay on those wires.
     - The minimum stays; release 1.4's builds arrive at 29.8 to 30.8 ps,
       above 21 ps, and ``make check-budgets`` fails a build that does not.
     - ``make check-budgets`` on the four builds (run record "Release 1.4
       clock")
   * - F3
     - medium
     - The bounds cite half a trim step after the route, but the taps' trims
       are not set again after detailed routing, are chosen at SS only and
       only delay early taps.
     - Closed in release 1.4.1. After detailed routing, on sign-off's
       extraction, each tap's delay cells are set again by flavor at SS and
       FF together, a register tap by its mean and a port tap by its
       register furthest from the aim against its kind's bound; the taps aim
       25 ps late on the global routes so that the setting has room. A tap
       whose SS and FF errors differ by more than a flavor can move cannot
       be brought within 10 ps at both (build (d), 11.7 ps).
     - ``reports/taps.txt`` of each build; run record "Release 1.4.1 clock"
   * - F4
     - medium
     - The registers that drive partition pins (broadcast hops, the credit
       relay's last hop, the ingress's ``vec_*``) are not port registers for
       the taps or the clock check, yet the margin table gives them the port
       registers' 14 ps.
     - Open with its figure. The partition drivers take taps of their own
       (release 1.4.1) and ``make check-clock`` bounds them at 45 ps from
       the aim in a build, which the four builds meet (up to 43.7 ps), but
       they move up to 39.6 ps at SS between builds against the 14 ps of
       the margin: their gated branches are balanced coarsely by the tree
       builder. ``make check-budgets`` holds what they launch in every build.
     - ``make check-clock``, ``make clock-moves``, ``make check-budgets``;
       run record "Release 1.4.1 clock"
   * - F5
     - medium
     - Hold is repaired after routing at FF only, although hold is signed
       off at SS too, and the final parasitics might predate the repair.
     - The final stage extracts the final layout, after the repair, in the
       same way, and sign-off reads the top's hold at SS as +22.9 ps; SS
       needs no repair after routing.
     - sign-off ``slack`` at ``rvq_top.eco`` (SS hold +22.9 ps, FF +8.5 ps)
   * - F6
     - medium
     - The stream budgets count from the mean of the top's registers, but
       the stream port registers' own latency is not reported, nor its
       movement between builds or the ``clk`` transition assumed.
     - Closed in release 1.4.1. ``make check-clock`` reports the input and
       output stream registers' mean, earliest and latest latency and their
       mean against the top's at SS and FF, and the transition at ``clk``;
       their move between the four builds is up to 7.8 ps.
     - ``make check-clock``, ``make clock-moves``; run record "Release 1.4.1
       clock"; integration notes, Clock
   * - F7
     - low
     - The three branches from ``clk`` share no cell, so the lost
       common-path credit differs by slot, and the hold cost was given
       without release 1.3.1's count.
     - Closed in release 1.4.1. The flat timing tables, for the worst path
       of each kind of crossing, the timer's credit, the common clock pin
       and the pessimism of the unshared path, with a fault case; release
       1.3.1's tree gave 5.0 to 11.8 ps at SS setup where the trunk gives
       none outside the stages' shared hub.
     - ``make flat-timing`` (``flat_timing.rpt``), ``make signoff``; run
       record "Release 1.4.1 clock"
   * - F8
     - low
     - Port budgets and Clock distribution still state release 1.3.1's
       margins and pin basis, and the scan chain map changes with every
       build of the top.
     - Port budgets points to the new margins, and Clock structure of
       release 1.4 states that release 1.3.1's top is built as Clock
       distribution describes; the chain map comes with every hand-off
       package from its own build.
     - ``make handoff-unit`` (chain map in the package)

Review of the spare plan
------------------------

The section Spare cells of the specification was read by one reviewer who
had only the statement of work and the specification. Its ten findings are
below; the fix column gives what release 1.5 changed, and the last column the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - high
     - A spare flop's clock joins "the nearest leaf net", which is often a
       gated leaf, and a join of up to 25 um of wire moves that leaf by more
       than "well under a picosecond".
     - The plan joins a leaf that no gate drives, or a gated leaf whose
       enable is the new register's own, and gives the join as 3 to 6 fF
       and a few ps; the fix runs the clock and budget checks on its
       extracted layout.
     - specification, Spare cells; the checks of the release that uses the
       spares
   * - S2
     - high
     - Stitching a spare flop into a chain needs hold delay that the group
       lacks, and the QN-only flop inverts every later register of the
       chain.
     - The fix cuts a link between two flops on the leaf that the spare
       joins, so the new links see no skew, and takes the chain map, the
       scan shift check and the exit sequence in the new polarity.
     - specification, Spare cells; ``make eco-check-shift`` and the chain
       map of the release that uses them
   * - S3
     - high
     - The top gets its spares by a full layout, which reopens its clock,
       slack and hold figures, with no frozen clock tree and no goals.
     - The release lays the top out again, as its scope asks. The delivered
       top passes ``make check-clock`` and ``make check-budgets``, its
       frozen table against release 1.3.1's top, and sign-off; its figures
       stand beside release 1.4.1's in the run record. One build of it
       missed the port register bound by 3.2 ps, from a leaf gate that had
       joined a tap of free registers; the tap rule was changed (Clock
       structure of release 1.4).
     - ``make check-clock``, ``make check-budgets``, sign-off
       ``rvq_top.spare``; run record "Release 1.5 spare cells"
   * - S4
     - medium
     - The split of the top's groups among strips and channels cannot give
       the stated reach.
     - The split was counted by a rough rule; it is now taken from the
       delivered layout, region by region, and the check measures the reach.
     - ``make check-spares``; run record "Release 1.5 spare cells"
   * - S5
     - medium
     - The spread of a group's cells is not bounded, and the 1 um allowance
       is less than half a group's row.
     - The bound is now taken to the farthest cell of the nearest group,
       and the cover keeps 2 um for the spread. The partitions' groups
       spread up to 9 um in the fill, within the bound there. A group left
       to the legalizer at the top moved 19 um, so the top's spares take
       free sites and are held. The fill wording was corrected.
     - ``make check-spares``
   * - S6
     - medium
     - The kinds are argued from an incomplete case: the design's flops
       have only QN, and an XOR, a buffer and a delay cell are missing.
     - The register is now worked through with the QN-only flop. The
       other kinds stay out: the partitions' budget binds, and each would
       cost a tenth of their groups. A wide fix takes the gates of two
       groups.
     - specification, Spare cells
   * - S7
     - medium
     - How flops with tied clocks pass constraint coverage and equivalence
       is not stated.
     - Sign-off's structure, constrained and equiv checks pass with the
       spares in place, with no entry of their own; the plan says so.
     - sign-off ``structure``, ``constrained``, ``equiv`` and ``rtl`` at all
       three spare configurations
   * - S8
     - medium
     - ``make check-spares`` fails on the first real fix, and its fault case
       tests one condition.
     - A fix lists its used spares (``SPARE_CHECK_USED_LEVEL``), which the check
       leaves out of the tie and load checks; a second fault case moves a
       logic cell beyond every group.
     - fault cases ``spares_input_untied`` and ``spares_cell_uncovered``
   * - S9
     - low
     - Group numbers are not stable, and "200 groups" at the stage overstates
       what a fix to the master can use.
     - Groups are numbered by x and then y, and the hand-off package carries
       each level's spare cell map; the text now counts 50 for the master.
     - hand-off package, ``*.spares.tsv``
   * - S10
     - low
     - The top's groups are placed by geometry alone, and the power target
       that the plan cites is not in the specification.
     - The top's cover reaches every strip, the ingress and the packer
       among them; a heavier weight there is left to the release that needs
       it. The top's own power target is the project's, release 1.3.1's
       figure, and stands in ``signoff/pending``.
     - ``signoff/pending``; README, open items

Review of the result set ECO
----------------------------

The result set ECO of release 1.5.1 was read by one reviewer who had not
taken part in it: the specification's Result set ECO and Spare cells, the
interface manual, the patches, the connection list, the metal stage and the
sign-off configuration, against the statement of work and the plan. The
reviewer also evaluated the ECO's bit 17 against the patched RTL over all
512 states of its nine flops, traced both clock gates' enables and the chain
links in the netlists, and compared the two DEFs, and found the connections
and the logic right. Its fourteen findings were on the checks and the
documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - M1
     - high
     - ``make metal-timing`` passed on a mode and corner with no path, and on
       a pin name that matched nothing.
     - The report stops when a named pin is missing, and the check fails
       unless every case gives its four slack lines; a fault case names a
       pin that the layout lacks.
     - ``make metal-timing``, ``metal-timing-fault``
   * - M2
     - medium
     - The new chain links and the sinks whose clock the joins moved were
       timed only through the level's worst slack.
     - The check also times the data pins of every flop on the two joined
       leaves, SI included.
     - ``make metal-timing``
   * - M3
     - low
     - The plan said flops on one leaf share their arrival, while the far
       flop sits 20 um down its leaf.
     - The plan now says nearly the same arrival, and the fix times the
       links.
     - specification, Spare cells
   * - M4
     - medium
     - Four nets run past the plan's 25 um for a spare's net, unmentioned.
     - The specification gives their lengths and why: the change spans two
       groups 21 um apart; their timing passes.
     - specification, Result set ECO; ``make metal-timing``
   * - M5
     - low
     - The specification quoted a hold figure of an earlier build and did not
       name the worst path.
     - Figures moved to the run record, from the delivered build.
     - run record "Release 1.5.1 result set ECO"
   * - M6
     - medium
     - No run record, and the specification carried the history of the
       builds.
     - The run record holds the builds, the failing paths and the timing
       before and after; the specification keeps the choices.
     - run record "Release 1.5.1 result set ECO"
   * - M7
     - low
     - The chain's new polarities were not stated.
     - The specification gives the new flops' positions and the five flops
       between them that load in the other polarity.
     - specification, Result set ECO; ``make metal-check-scan-exit``
   * - M8
     - low
     - ``current_set`` was said to hold the first subvector's set; it loads at
       every start.
     - Reworded; all sixteen subvectors carry the vector's set.
     - specification, Result set ECO
   * - M9
     - low
     - The interface manual did not say which release carries the bit.
     - It says from release 1.5.1, and that earlier releases give 0.
     - interface manual, Codebook sets and in-flight vectors
   * - M10
     - medium
     - The metal stage cleared do-not-touch on the used spares and tie nets
       and left it so.
     - The stage sets it again after the edits.
     - ``flow/metal_stage.tcl``
   * - M11
     - low
     - The stage let another cell's input move to any net, and did not stop
       on router or antenna violations.
     - Such an input may move only to a new net or a spare's; the stage
       stops on a violation.
     - ``flow/metal_stage.tcl``
   * - M12
     - low
     - The specification did not name the step that holds the touched nets
       below M5.
     - It names the layout tool's per-net layer range, and the script says
       what the guides alone did.
     - specification, Result set ECO
   * - M13
     - low
     - The sign-off configuration's comment read as if the layout came from
       the patched synthesis.
     - Reworded.
     - ``signoff/rvq_top.metal.toml``
   * - M14
     - low
     - The connection list spoke of a clock 20 um later.
     - It speaks of the clock wire.
     - ``eco/result_set/connections.txt``
