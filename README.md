# Parula-RVQ

Parula-RVQ is a four-stage residual vector-quantization encoder with beam
search for KV-cache compression, one unit per HBM3 stack. It takes 128-element
BF16 key and value vectors on a 256-bit AXI4-Stream input, rotates each by a
128-point Walsh-Hadamard transform, scales it to INT8, encodes its sixteen
8-element subvectors through four stages with a beam of four, and returns the
codes and scale as three 256-bit beats. It is built in ASAP7 at 1.4 GHz from a
front-end partition, one stage partition placed four times, 18 SRAMs and the
top level's own logic, on one clock.

![floorplan of the unit](runs/rvq_top_floorplan.png)

The unit is 451.0 x 146.9 um, with the front end at the west, the four stages
in a row and the packer at the east, each stage's four SRAMs along its north
edge. The input stream enters at the west edge, the output stream leaves at
the east edge, and the clock, reset and scan pins are on the south edge. The
routed layout is in [runs/rvq_top_route.png](runs/rvq_top_route.png). The RTL
is frozen at these outlines (specification, Floorplan).

Release 1.4 lays the top out again and signs off the unit at every level. The
partitions are release 1.3's (release 1.2 with the release 1.3 ECO) and do not
change; the top keeps release 1.3.1's ports, pins, pin order and outline, which
its sign-off configuration holds in a frozen table. Its clock is now a trunk
drawn by the project's script, with taps for the top's register groups and
the tree builder only under them, built the same way in every build; its hold
repair keeps the partition inputs that it launches at their budget's minimum
plus a margin derived from the clock's movement between builds, follows the
clock leaves in its scan order, and repairs after routing on the extraction
that sign-off uses (specification, Clock structure of release 1.4). One `make
signoff` from a clean checkout of commit `b970218`, beside the locked limits,
rebuilt every level, applied the ECO, laid the top out again and ran the
sign-off command on each level's ECO configuration. It gave SIGNOFF PASS at
`rvq_stage.eco`, `rvq_front.eco` and `rvq_top.eco`, and `signoff run
--release` passed at all three on its build. Every project script passed but
the timing correlation, which fails on two input-port setup paths, 2.4 ps
apart through the reference register's clock (open items;
[runs/signoff.rst](runs/signoff.rst), [runs/clock_1.4.rst](runs/clock_1.4.rst)).

## Targets and results

Every figure is from that sign-off run. Sign-off rows name the check of
`signoff run` on the level's ECO configuration, and `flat` is the project's
flat timing of the whole unit ([runs/flat_timing.rst](runs/flat_timing.rst)).
Release 1.3.1's figure follows in parentheses where this release moved it.

| target | required | measured | run |
|---|---|---|---|
| clock | 1.4 GHz (714 ps), SS with 5% OCV, at least +5 ps of setup and hold | stage setup +11.2 ps, hold +6.6 ps | sign-off `rvq_stage.eco` |
| | | front end setup +11.6 ps, hold +7.2 ps | sign-off `rvq_front.eco` |
| | | top setup +40.3 ps, hold +8.5 ps, partitions by their views | sign-off `rvq_top.eco` |
| | | unit flat: setup +6.33 ps at SS, hold +6.82 ps at FF, both modes | `flat` |
| power | unit at most 205.0 mW at the workload | 199.20 mW (197.61); stage 44.43, front end 16.04, top's own 5.43 (3.84) | sign-off `power` at `rvq_top.eco` |
| area | unit standard cells at most 23,700 um2 | 23,429.9 um2 (23,494.5): stage 4,649.6 x 4, front end 1,843.8, top 2,987.7 (3,052.3) | sign-off `cell_area_um2` |
| memories in shift | no enable asserted, contents unchanged | 0 enables asserted and 0 words changed in 18 macros over 1,856 shift cycles (release 1.2: every macro, 3,227 words) | `make eco-check-shift`, `make eco-check-shift-base` |
| leaving scan test | codebooks kept by the specified sequence | all 4,096 codebook words kept; a random last load writes some | `make check-scan-exit` |
| ECO goals | stage 12 cells, front end 4, none moved; at most 42 and 14 nets rerouted | stage 12, 0 moved, 21 nets; front end 4, 0 moved, 7 nets | sign-off `frozen`, `goals` at both partitions |
| top's abstract | ports, pins, pin order and outline as release 1.3.1 | all four kept | sign-off `frozen` at `rvq_top.eco` |
| top's hold repair | fewer hold buffers, less own area and power than release 1.3.1 | 3,110 hold buffers (3,224), 2,987.7 um2 (3,052.3); own power 5.43 mW (3.84), missed | `flow/accounting.py`, sign-off `power` |
| correlation | the flow's worst setup (SS) and hold (FF) slack in each mode within 1 ps of sign-off's | hold within 0.008 ps; setup 2.39 and 2.37 ps apart on input-port paths, missed | `make eco-correlation` |
| functional mode unchanged | ECO netlists equal release 1.2's with `scan_en` at 0 | proved at both partitions | `make eco-equiv-base` |
| shift power | recorded | 23.20 mW (23.40), estimate | `make eco-shift-power` |
| clock distribution | partitions' registers within 14 ps, slew under 30 ps, port registers within 20 ps of the mean | 6.1 ps (SS), 12.1 ps (FF); 12.4 ps; 11.7 ps (SS), 15.4 ps (FF); the same check passes on four builds (run record "Release 1.4 clock") | `make check-clock` |
| port budgets | every arrival of every slot within its partition's budget by its launching register's margin (22 ps top, 16 ps partition) | 21,240 arrivals of the stage's four slots and 2,190 of the front end, all within; `issue_credit` 52.8 ps against 29, the broadcast 27.5 against 17 | `make check-budgets` |
| throughput | 2,112 cycles per vector | 2,112 (RTL and flat netlist) | bench `test=workload`, `make flat-bench` |
| handoff | 4 cycles at every boundary | 4 at all five boundaries, RTL and flat netlist | `make bench-checks` |
| function | bench passes | 12 of 12 runs at every level (11 locked and `scan_hold`); 11 of 11 on the flat netlist | sign-off `bench`, `gatesim`, `make flat-bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | stage 100/100%, 96.7/80%; front 100/99.4%, 96.7/90%; top 100/99.7%, 86.7/85% | sign-off `coverage`, `mutants` |
| SLVT share | at most 28% | stage 6.0%, front end 6.9%, top 5.6% | flow final reports |
| IR drop | 3% per rail (1% partition, 2% top) | stage 0.54%, front end 0.89%, top 1.97% (1.54%) at its bump array | sign-off `ir` |
| SRAM power | 5 mW per 256x64, 4 mW per two-port | 5.06 mW each 256x64; two-port 4.0 and 6.75 mW | `make check-macro-power` |
| unit outline | about 3:1, frozen | 451.008 x 146.88 um, 3.07:1 | floorplan check, sign-off `goals` |
| channels | at most 12 um | 10.368 um | floorplan check |
| utilization | 62% starting figure | stage 53.3%, front end 59.1% after routing | flow final reports |
| DRC, LVS | no class beyond a stock block's | 0 router violations; deck markers only in rules that stock blocks break too; LVS passes | sign-off `drc`, `lvs`, `routing` |
| equivalence | last netlist equals the RTL | proved at every level against the patched RTL, the delivered top included | `make eco-equiv`, sign-off `equiv`, `rtl` |

## Open items

There is no `signoff/pending`: every check of the sign-off command passes at
every level. These targets of release 1.4 are missed, each with its figure
and cause (run record "Release 1.4 clock"):

- The top's own power rose from 3.84 to 5.43 mW, all in its clock network
  (2.95 to 4.54 mW): the two trunks, the taps and their 97 delay cells drive
  long wires at every edge, and the leaf trees are held to 8 ps of skew. The
  unit stays within its limit (199.20 of 205.0 mW). No attempt in this
  release addressed it.
- `make eco-correlation` fails on the top's worst setup paths at SS, which
  start at input ports: the flow reads them 2.39 ps (func) and 2.37 ps
  (shift) below sign-off, because the two timers put the ports' reference
  register's clock 2.4 ps apart. The hold paths agree within 0.008 ps. It is
  the sign-off run's only failed step.
- The clock check passes its limits in every build, but the plan's bounds in
  a build are missed: the partitions' registers spread up to 12.5 ps at FF
  (10 ps), port registers stand up to 22.3 ps from the aim at SS (10 ps) and
  the top's mean up to 14.9 ps from it (5 ps); between builds the top's mean
  moved 6.7 ps at SS (5 ps). The taps' trims are set at SS on the global
  routes and not again after detailed routing, all taps share one aim
  rather than their facing partition's, and the check measures port
  registers rather than each tap (design review, E2, E3, E7).
- The top's hold buffers fell only from 3,224 to 3,110: the scan order
  removed 1,011 on scan inputs, but the port budgets' new margins take 736 at
  the partition pins. A build on the partitions' base views holds 3,225.
- The timer's hold repair pads narrow endpoints against coupling before
  routing; a build without that padding at every stage held 2,642 hold
  buffers but lost its setup margin (+1.9 ps), so the padding stays there.

- A fresh review of the clock structure as built left five rows open
  (design review, F1, F3, F4, F6 and F7): the margins rest on clock bounds
  that the clock check reports but does not enforce, the taps are not set
  again after routing, the registers that drive partition pins have no clock
  bound of their own, the stream port registers' latency is not reported on
  its own, and the lost common-path credit is not tabled by crossing. The
  port budget check holds the resulting arrivals in every build.

These fail no check:

- `scan_en` is held by case analysis in both modes, so its own changes are not
  timed. The interface allows them only at a falling edge in a cycle run at
  the shift period (design review, D1).
- The SRAM Liberty charges every clock edge whether or not a macro is
  accessed, and the macro clocks still run in shift, so the shift power
  figure hides most of the change; the access counts show it
  ([runs/eco_1.3.rst](runs/eco_1.3.rst)).
- One gating term of the 256 x 64 wrapper removed alone, or the two-port's
  read gating removed, shows at no port, so no bench run can catch it; the
  scan shift check on the netlists does.

- The port budgets' minimums are release 1.1's and 1.2's, held by the top's
  hold repair at release 1.4's margins; a later top that cannot hold them
  fails `make check-budgets` (design review, C1 and C2, closed in release
  1.4).
- The QN polarity inverters, 905 um2 and 3.6 mW over the unit, stay: the
  scan flops have only QN and synthesis keeps every register's polarity
  ([runs/margin_area_power.rst](runs/margin_area_power.rst)).
- Each partition's clock tree is padded at its root to one insertion delay
  (280 ps at SS, as the tree builder estimates it). A tree that comes out
  later than that aim is not corrected.
- The top-level mutant score is 26 of 30, exactly at its bar. The survivors
  are argued unobservable at the unit's ports in
  [runs/bench_checks.rst](runs/bench_checks.rst).
- The input store's two assertions and the handoff checks run in the
  project's bench checks, not in sign-off's bench, whose design check refuses
  a bench that reaches inside the design.
- The design is far smaller than the plan's 290,000 cells: 113,717
  synthesized cells over all levels (specification, Sizing).
- SRAM power and every path through an SRAM rest on typical-only models and
  are estimates, and so does the unit's power. SRAM 0 is checked at 6.75 mW
  against its 4 mW estimate.
- No ATPG patterns exist; the scan checks cover the shift and the exit from
  scan test (integration notes).

## Release 1.4

Release 1.4 lays out the top again so that its clock comes out the same way
in every build, and repairs its hold at the causes. The plan came first: the
specification's Clock structure of release 1.4, reviewed afresh (design
review, E1 to E9). The trunk is drawn by `flow/clock_trunk.tcl` from queries
of the placed top; the front end's chain is sized to the stage's registers
and set again after routing by flavor swaps; the top's own scan chains
follow the clock leaves; the hold repairs keep each partition input that the
top launches at its minimum plus 22 ps; and after detailed routing the top
is extracted in OpenROAD as sign-off extracts it and its hold repaired at FF
on that, keeping 6 ps where the flow kept 12 ps before routing in release
1.3.1 (9 ps now). `make check-budgets` holds the new margins, which close
review rows C1 and C2, `make check-clock` measures the partitions' registers
and reports the plan's bounds, and the flat timing writes the unit's clock
latency into the hand-off package. Four builds that differ in the
partitions' views, the top's hold margin and its placement density all pass
the clock, flat timing and budget checks, side by side in
[runs/clock_1.4.rst](runs/clock_1.4.rst) with the correlation and the hold
accounting ([runs/accounting_1.4.rst](runs/accounting_1.4.rst)). The RTL,
the partitions and their budgets are unchanged. Its figures come from the
sign-off run on commit `b970218`; the commits after it add records and
documents, and make the top's `handoff` write no views of the top.
`signoff run --release` gave SIGNOFF PASS at
all three configurations on that run's build (verdict lines in
[runs/signoff.rst](runs/signoff.rst)), and the test command passed 41 of 41
steps in 12:30 on commit `fb4f8b1`. The release is commit `d1173ea`, tagged `v1.4`. Release
1.3.1 stays buildable from its own commit, `b7bd337`.

## Release 1.3.1

Release 1.3.1 signs off release 1.3's design without changing it. The top's
ECO configuration drops the frozen table and goals that could not apply to a
level the ECO leaves unchanged, `make eco-top-unchanged` (formerly
`eco-top-frozen`) is the project's own check that the top and both
abstracts are release 1.2's, and `signoff/pending` is removed. The test
command now runs its 42 steps as one graph, each waiting only for the
results it reads, and took 14:01 on commit `2a00a88` against 38:54 for
release 1.3 ([runs/ci.rst](runs/ci.rst)); `make signoff` runs the same way in
69 minutes. Its figures come from the sign-off run on commit `2a00a88`; the
commits after it add records and documents, and make the sign-off run's
patched copy of the sources a step of its own and the ECO root's `model`
link the patched copy's. `signoff run --release` gave SIGNOFF PASS at all
three configurations on that run's build (verdict lines in
[runs/signoff.rst](runs/signoff.rst)). The release is commit `b7bd337`,
tagged `v1.3.1`.

## Release 1.3

Release 1.3 holds every memory enable at 0 while `scan_en` is 1, as an ECO on
release 1.2, and changes nothing in the functional mode. The RTL, constraints
and base flow of release 1.2 stay as they are; the RTL change is
`eco/rtl.patch` and the bench's new run `scan_hold` is `eco/tb.patch`, which
make applies to copies under `build/eco`. The ECO's script adds an inverter of
`scan_en` and an AND in front of each gated enable beside every macro, in
place of fill cells, on each partition's routed database (12 cells in a stage,
4 in the front end), and the unit is assembled again from the top's
unchanged database. The specification states what a capture cycle can do to
a memory and the sequence that leaves scan test with the codebooks kept, and
the hand-off package now holds the scan chain map. The change was reviewed
afresh (design review, Review of release 1.3); release 1.2's rows C1 and C2
stay open. Its figures come from the sign-off run on commit `936dd5d`, which
gave SIGNOFF PASS at both partitions and SIGNOFF OPEN at the top on a frozen
table that its configuration should not have held; its top release run
failed on it. The release is commit `dbe9113`, tagged `v1.3`, and stays
buildable from that commit.

## Release 1.2

Release 1.2 recovers margin, area and power at their causes and changes no
function. `flow/accounting.py` counts the routed buffers by origin and the
unit's power by group ([runs/accounting_1.1.rst](runs/accounting_1.1.rst),
[runs/accounting_1.2.rst](runs/accounting_1.2.rst)). A clock gate with a few
close flops now drives them itself instead of through a `BUFx12` of its own,
hold repair may use the kit's delay cells, every partition scan chain starts
at a register of the top beside the partition, and the handoff inputs take a
minimum budget above zero. The stage's worst paths no longer start at a scan
input, every level keeps at least 5 ps of setup and hold, the unit's power
fell from 213.55 to 197.60 mW and its cell area from 24,436 to 23,491 um2
([runs/margin_area_power.rst](runs/margin_area_power.rst)). The RTL gains the
72 scan heads, and the outlines are unchanged. The change was reviewed
afresh (design review, Review of release 1.2). Its figures come from the
sign-off run on commit `bb0c1b4`; the commits after it add records and
documents only. `signoff run --release` gave SIGNOFF PASS at every level on
that build (verdict lines in [runs/signoff.rst](runs/signoff.rst)). The
release is commit `5ed8b45`, tagged `v1.2`, whose figures are those of the
run on `bb0c1b4`. The open items above stay open.

The hand-off package holds the unit GDS with both partitions merged, the flat
netlist, each partition's LEF abstract, Liberty at slow, typical and fast,
netlist and SPEF of each corner, pin files, the scan chain map, each
partition's budgets as plain SDC with the table of every slot's arrivals
against them, the unit's plain SDC for `func` and `shift`, the flat timing
reports at SS and FF with the worst path of every crossing, and a manifest.
`make signoff` builds it into `build/eco/package` from the ECO's databases,
which its manifest names, and `make handoff-load-check` loads it alone into
the timer and gets the flat slack back. The integration notes
([doc/integration.rst](doc/integration.rst)) describe it for the chip team.

Release 1.2 is commit `5ed8b45`, tagged `v1.2`, and stays buildable from that
commit. Release 1.1 is commit `4783b5e`, tagged `v1.1`, signed off on
`959e07d`, and release 1.0 is the commit tagged `v1.0`.

## Using it

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command, about 14 minutes on 15 cores: model tests, sign-off function checks, the flow to hand-off views at every level, early sign-off, the project's checks, equivalence, the sign-off layout and timing checks, the unit's clock, flat timing, the port budgets, the hand-off package, the bench checks and every fault case, as one graph of steps with their times in `build/ci` |
| `make handoff LEVEL=rvq_stage` | one level to GDS, netlist, SPEF, SDC and (partitions) LEF and Liberty views |
| `make signoff` | every level from a clean checkout as release 1.2, the ECO of both partitions, release 1.3.1's top and the delivered top laid out again on the ECO partitions, the sign-off command in full on the ECO configurations, and the project's own scripts; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make flat-timing`, `make flat-bench` | flat timing of the unit and the bench on the flat netlist |
| `make check-clock` | latency and slew at every partition clock pin, the partitions' registers, and the top's port registers against the mean and the aim, SS and FF |
| `make check-budgets` | every arrival at every partition pin of the flat timing, in every slot, mode and corner, against the partitions' port budgets by the margin of its launching register |
| `make bench-checks` | the bench with the input store's assertions and the handoff checks, on the RTL and the flat netlist |
| `make handoff-unit`, `make handoff-load-check` | the hand-off package and its load into the timer |
| `make accounting` | routed buffers by origin and power by group, from the build and its sign-off |
| `make picture-floorplan` | the floorplan picture above, from the placed levels |
| `make eco-partition eco-timing LEVEL=rvq_stage` | the ECO of one partition on its routed database, and its timing as sign-off reads it |
| `make eco-top LEVEL=rvq_top`, `make eco-root` | the delivered top laid out again with the trunk clock on the ECO partitions' views, from the delivered design's project root under `build/eco/root` |
| `make eco-correlation LEVEL=rvq_top` | the top's worst setup path at SS and hold path at FF in each mode on sign-off's extraction, against the sign-off run |
| `make eco-check-shift`, `make check-scan-exit` | the scan shift with every macro watched, and the exit from scan test |
| `make eco-equiv`, `make eco-equiv-base` | the ECO's netlists against the patched RTL and against release 1.2 |

The documents are in doc/: the specification (with floorplan and clocking),
the interface manual, the design review and the integration notes. Run
records are in runs/.
