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

## Current release

The current release is 1.5.2, commit `9c5782a`, tagged `v1.5.2`; the
[release history](doc/releases.rst) gives every release's commits and tags.
The top's hold repairs now aim every partition input that the top launches:
the script that reads the partitions' minimum input delays had passed over
the front end's `vec_kv`, `vec_set`, `vec_last` and `vec_valid`, and now
reads whole port lists and stops on an input pin with no minimum (`make
check-port-minimums`). The top was laid out again with the mended aims and
came out DEF for DEF at every stage as the unmended flow builds it, since
the four pins already stood 27.9 ps or more above their aim
([run record "Release 1.5.2 hold aims"](runs/hold_aims_1.5.2.rst)). The
delivered layout is therefore release 1.5.1's: bit [17] of output beat 2
carries the codebook set that encoded each vector, made by a metal-only ECO
of release 1.5's top, whose nine spare cells of two groups beside the packer
were rewired and 21 nets routed again in M2 to M4, with no cell added,
moved, removed or resized and the wires and vias of M5 to M9 unchanged
(specification, Result set ECO). The interface manual and the specification
now state the input queue and its rates, when an accepted codebook beat has
been written, which words decode a result, reset and the codebook write
window at a stage's ports, `m_axis_tvalid` on entering reset, and the
latency of a vector that finds the unit busy. The RTL of release 1.2 and the
bench stay locked; the RTL, model, bench and case changes of the result set
are patches in `eco/result_set` that make applies to a copy. One `make
signoff` from a clean checkout of commit `b037e0c`, beside the locked
limits, gave SIGNOFF PASS at `rvq_stage.spare`, `rvq_front.spare` and
`rvq_top.metal`, every project script passed, and `signoff run --release`
passed at all three on its build. The top's own power still misses its
target and stands in `signoff/pending` with the two four-build figures of
release 1.4.1 (open items). The test command passed 49 of 49 steps in
41:48 on commit `6788cd2`, beside the top's release run. Release 1.5.1 stays
buildable from its own commit, `3ddb63a`.

## Targets and results

Every figure is from the sign-off run of `b037e0c`. Sign-off rows name the
check of `signoff run` on the level's delivered configuration, the
partitions' spare configurations and the top's `rvq_top.metal`, and `flat`
is the project's flat timing of the whole unit
([run record "Flat timing and the unit's clock"](runs/flat_timing.rst)).
Release 1.5's figure follows in parentheses where release 1.5.1 moved it; release 1.5.2 moved none.

| target | required | measured | run |
|---|---|---|---|
| result set bit | bit [17] of beat 2 is the set that encoded the vector, checked against the model in every locked run and in a run with results of both sets back to back | 12 of 12 runs (11 locked and `result_set`); 8 of 8 mutants of the new logic killed | sign-off `bench`; `make check-result-set-mutants` |
| metal-only change | spare cells of the top rewired, every cell and the wires and vias of M5 to M9 as release 1.5 | 9 spares of groups 34 and 36 used; 0 cells added, moved, removed or resized; 21 nets rerouted (at most 21), all in M2 to M4 | sign-off `frozen`, `goals` at `rvq_top.metal`; [run record "Release 1.5.1 result set ECO"](runs/metal_1.5.1.rst) |
| against release 1.5 | every output but `m_axis_tdata[17]` and every register but the changed ones unchanged | 338 outputs, 4,125 registers and 627 clock gates proved with `scan_en` at 0; left out bit 17, its output and skid registers and the two new registers | `make metal-equiv-base` |
| timing of the change | at least +5 ps through the used spares and on the leaves they joined | setup +230.4 ps at SS, hold +10.4 ps at FF through the spares; +10.0 ps hold on the joined leaves | `make metal-timing` |
| spares | about 1% of each level's standard-cell area, every logic cell within 25 um of every cell of a group | stage 50 groups, 46.66 um2, 1.00%, 17.9 um; front end 20, 18.66 um2, 1.01%, 17.5 um; top 40, 37.32 um2, 1.25%, 23.3 um (the bound sets the top's count); 9 of the top's used by the ECO, left out of the tie and load checks | `make metal-check-spares` |
| spare stage | nothing else moved, the partitions' abstracts, pins and timing arcs kept | 0 cells moved; stage 85 nets rerouted (at most 100), front end 31 (at most 40); abstracts and every view's pins and arcs equal the base flow's | sign-off `frozen`, `goals`; `make check-view-arcs` |
| clock | 1.4 GHz (714 ps), SS with 5% OCV, at least +5 ps of setup and hold | stage setup +11.2 ps, hold +6.6 ps | sign-off `rvq_stage.spare` |
| | | front end setup +11.6 ps, hold +7.2 ps | sign-off `rvq_front.spare` |
| | | top setup +34.2 ps, hold +8.2 ps, as release 1.5, partitions by their views | sign-off `rvq_top.metal` |
| | | unit flat: setup +6.33 ps at SS, hold +6.82 ps at FF, both modes | `flat` |
| power | unit at most 205.0 mW at the workload | 199.03 mW (199.03); stage 44.44, front end 16.04, top's own 5.25 (5.25) | sign-off `power` at `rvq_top.metal` |
| top's own power | at most 3.84 mW, release 1.3.1's | 5.25 mW (5.25); missed | sign-off `power`; [run record "Release 1.5 spare cells"](runs/spares_1.5.rst) |
| area | unit standard cells at most 23,700 um2, spares in | 23,673.6 um2, as release 1.5: stage 4,696.3 x 4, front end 1,862.5, top 3,025.9 | sign-off `cell_area_um2` |
| top's hold buffers | reported against release 1.4.1's 2,788 | 3,264, release 1.5's; 2,791 when the same flow runs on release 1.4.1's partition views | run record "Release 1.5 spare cells" |
| clock distribution | partitions' registers within 14 ps, slew under 30 ps, port registers within 10 ps of the aim, the top's mean within 5 ps of it, partition drivers within 45 ps | 2.1 / 12.5 ps (SS / FF); 12.3 ps; 5.3 / 7.2 ps; -0.2 / +2.7 ps (+2.6); 25.8 / 18.3 ps | `make check-clock` |
| correlation | the flow's worst setup (SS) and hold (FF) slack in each mode within 1 ps of sign-off's | func setup -0.061 ps, hold -0.002 ps; shift setup -0.080 ps, hold -0.002 ps | `make eco-correlation` |
| memories in shift | no enable asserted, contents unchanged | 0 enables asserted and 0 words changed in 18 macros over 1,856 shift cycles (release 1.2: every macro, 3,227 words) | `make eco-check-shift`, `make eco-check-shift-base` |
| scan | every chain shifts; the spare flops on no chain unless a fix uses them | every chain at every level; the top's chain 77 504 flops with the two new registers; 258 spare flops counted apart | `make eco-check-shift`, `make metal-check-shift` |
| leaving scan test | codebooks kept by the specified sequence | all 4,096 codebook words kept; a random last load writes some | `make check-scan-exit` |
| top's abstract | ports, pins, pin order and outline as release 1.5, which kept release 1.3.1's | all four kept | sign-off `frozen` at `rvq_top.metal` |
| functional mode unchanged | ECO netlists equal release 1.2's with `scan_en` at 0 | proved at both partitions | `make eco-equiv-base` |
| shift power | recorded | 23.20 mW (release 1.2 netlists 23.40), estimate | `make metal-shift-power` |
| hold aims | each of the top's three hold repairs aims every partition input that the top launches at its minimum input delay plus 22 ps | 2,334 of 2,830 partition inputs timed and 890 raised to their aim at each repair, the front end's 270 inputs all aimed and `scan_en` held; every input pin of both abstracts finds its minimum | the top's flow logs ([run record "Release 1.5.2 hold aims"](runs/hold_aims_1.5.2.rst)); `make check-port-minimums` |
| port budgets | every arrival of every slot within its partition's budget by its launching register's margin (22 ps top, 16 ps partition) | 21,240 arrivals of the stage's four slots and 2,190 of the front end, all within | `make check-budgets` |
| throughput | 2,112 cycles per vector | 2,112 (RTL and flat netlist) | bench `test=workload`, `make flat-bench` |
| handoff | 4 cycles at every boundary | 4 at all five boundaries, RTL and flat netlist | `make bench-checks` |
| function | bench passes | 12 of 12 runs at every level (11 locked with `scan_hold` at the partitions and `result_set` at the top); 12 of 12 on the flat netlist | sign-off `bench`, `gatesim`, `make flat-bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | stage 100/100%, 96.7/80%; front 100/99.4%, 96.7/90%; top 100/99.7%, 86.7/85% | sign-off `coverage`, `mutants` |
| SLVT share | at most 28% | stage 5.9%, front end 6.8%, top 4.2% | flow final reports |
| IR drop | 3% per rail (1% partition, 2% top) | stage 0.54%, front end 0.89%, top 1.62% (1.67%) at its bump array | sign-off `ir` |
| SRAM power | 5 mW per 256x64, 4 mW per two-port | 5.06 mW each 256x64; two-port 4.0 and 6.75 mW | `make check-macro-power` |
| unit outline | about 3:1, frozen | 451.008 x 146.88 um, 3.07:1 | floorplan check, sign-off `goals` |
| channels | at most 12 um | 10.368 um | floorplan check |
| DRC, LVS | no class beyond a stock block's | 0 router violations; deck markers only in rules that stock blocks break too; LVS passes | sign-off `drc`, `lvs`, `routing` |
| equivalence | last netlist equals the RTL | proved at every level against the patched RTL, the metal ECO's top included | `make eco-equiv`, `make metal-unit-equiv`, sign-off `equiv`, `rtl` |

## Open items

`signoff/pending` lists, with their figures, the top's own power and the two
four-build figures of release 1.4.1, which releases 1.5, 1.5.1 and 1.5.2
did not measure again. Every step of `make signoff` passed. The other rows are known limits
of the design and its checks.

| item | figure | cause | where recorded |
|---|---|---|---|
| top's own power | 5.25 mW against 3.84 (release 1.4.1: 4.76) | the top synthesized anew on the spare partitions' views and drew a placement whose port taps came 40 ps earlier, so they took 125 delay cells (52) and the leaf trees 438 cells (383); on release 1.4.1's views the same flow gave 2,791 hold buffers and 75 delay cells | run record "Release 1.5 spare cells"; `signoff/pending` |
| top's hold buffers | 3,264 (release 1.4.1: 2,788) | the same draw; the top's own spares account for 36 | run record "Release 1.5 spare cells" |
| the top's synthesis | follows the partitions' timing views | a change of a view's numbers, as the spare stage's rerouted wires made, gives a new top netlist and layout | run record "Release 1.5 spare cells" |
| partition drivers between builds | up to 39.6 ps at SS against 14 ps over release 1.4.1's four builds; not measured again | their gated branches under the port taps are balanced coarsely by the tree builder; `make check-budgets` holds what they launch | [run record "Release 1.4.1 clock"](runs/clock_1.4.1.rst), Builds; [design review](doc/design_review.rst), F4; `signoff/pending` |
| clock check in one of four builds | release 1.4.1's build (d): a port register 11.7 ps from the aim at SS against 10; not measured again | its tap stood 11.8 ps early at SS and 9.7 ps late at FF | run record "Release 1.4.1 clock", Builds; `signoff/pending` |
| two mutants of the ECO | the set register written on every valid subvector, and `set_seen` in place of `current_set`, pass every run | every subvector of a vector carries its set, the credit limit keeps the entry being filled free, and the stage holds its set from one start to the next; argued unobservable, not proved | run record "Release 1.5.1 result set ECO" |
| the sign-off bench's runs | `result_set` carries release 1.3's scan hold, and `scan_hold` no longer runs alone at the top | sign-off's bench takes at most twelve runs | specification, Result set ECO |
| the ECO's long nets | four nets of 23.8 to 35.8 um against the plan's 25 um for a spare's net | the change spans two groups 21 um apart; their timing passes | specification, Result set ECO |
| the ECO's register names | the project's own equivalence of the top names the two used spare flops after their RTL registers | with the spare names the checker paired no register and found no proof | tools/README.rst |
| hold padding | without it 2,642 hold buffers in release 1.4, but only +1.9 ps of setup | the repair pads narrow endpoints against coupling before routing, and the padding stays | [run record "Release 1.4 clock"](runs/clock_1.4.rst), Trials |
| `scan_en` timing | its own changes are not timed | held by case analysis in both modes; the interface allows a change only at a falling edge of a cycle at the shift period | design review, D1 |
| shift power | hides most of the ECO's change | the SRAM Liberty charges every clock edge, accessed or not, and the macro clocks run in shift; the access counts show it | [run record "Release 1.3 ECO"](runs/eco_1.3.rst), Shift power |
| memory gating terms | one term of the 256 x 64 wrapper, or the two-port's read gating, removed alone shows at no port | no bench run can catch it; the scan shift check on the netlists does | run record "Release 1.3 ECO" |
| QN polarity inverters | 905 um2 and 3.6 mW over the unit | the scan flops have only QN, and synthesis keeps every register's polarity | [run record "Margin, area and power"](runs/margin_area_power.rst) |
| partition clock insertion | each tree padded at its root to 280 ps at SS | the tree builder's estimate; a later tree is not corrected | specification, Clock distribution |
| top-level mutants | 26 of 30, exactly at the bar | the survivors are argued unobservable at the unit's ports | [run record "Bench checks inside the unit"](runs/bench_checks.rst) |
| checks inside the unit | the input store's two assertions and the handoff checks run only in the project's bench checks | sign-off's design check refuses a bench that reaches inside the design | run record "Bench checks inside the unit" |
| size | 113,724 synthesized cells over all levels (sign-off `all_levels_cells` at `rvq_top.metal`, run of `b037e0c`; the top from the patched RTL's synthesis, whose layout is release 1.5's of 9,937 synthesized cells), against the plan's 290,000 | the arithmetic needs fewer cells than the plan assumed | specification, Sizing |
| estimates | SRAM power, every path through an SRAM and the unit's power; SRAM 0 checked at 6.75 mW against 4 mW | typical-only SRAM models | [integration notes](doc/integration.rst), Estimates |
| test patterns | no ATPG patterns | the scan checks cover the shift and the exit from scan test only | integration notes, Open items |

## Building and signing off

The project needs the machine's sign-off command, `signoff`, the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Python 3 with
numpy, and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, by
default `/opt/orfs/flow`). CI runs the test command, `.ci/run`, which installs
make, Python 3 and numpy and then runs `make ci`. `make signoff` runs outside
CI, and its failures are the next work.

| command | what it does |
|---|---|
| `make ci` | the test command, 21 to 37 minutes on 15 cores (runs table): model tests, sign-off function checks, the flow to hand-off views at every level, early sign-off, the project's checks, equivalence, the sign-off layout and timing checks, the unit's clock, flat timing, the port budgets, the hand-off package, the bench checks and every fault case, as one graph of steps with their times in `build/ci` |
| `make handoff LEVEL=rvq_stage` | one level to GDS, netlist, SPEF, SDC and (partitions) LEF and Liberty views |
| `make signoff` | every level from a clean checkout as release 1.2, the ECO and the spare stage of both partitions, release 1.3.1's top, release 1.5's top laid out again on the spare partitions and the metal-only ECO on it, the sign-off command in full on the delivered configurations, and the project's own scripts; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make flat-timing`, `make flat-bench` | flat timing of the unit and the bench on the flat netlist |
| `make check-clock` | latency and slew at every partition clock pin, the partitions' registers, the top's port registers and partition drivers against the aim, and the stream registers' latency, SS and FF; fails on the specification's limits and bounds |
| `make clock-moves CLOCK_MOVE_BUILDS="a=... b=..."` | the clock check's figures of several builds side by side, failing on a move past the specification's bounds |
| `make check-budgets` | every arrival at every partition pin of the flat timing, in every slot, mode and corner, against the partitions' port budgets by the margin of its launching register |
| `make bench-checks` | the bench with the input store's assertions and the handoff checks, on the RTL and the flat netlist |
| `make check-port-minimums` | every input pin of the partitions' abstracts against the minimum input delays that the top's hold aims read from the partitions' constraints |
| `make handoff-unit`, `make handoff-load-check` | the hand-off package and its load into the timer |
| `make accounting` | routed buffers by origin and power by group, from the build and its sign-off |
| `make picture-floorplan` | the floorplan picture above, from the placed levels |
| `make eco-partition eco-timing LEVEL=rvq_stage` | the ECO and the spare stage of one partition on its routed database, and the ECO's timing as sign-off reads it |
| `make check-spares`, `make check-view-arcs` | every level's spares against the plan, and the spare partitions' timing views against the base flow's |
| `make eco-top LEVEL=rvq_top`, `make eco-root` | the delivered top laid out again with the trunk clock and its spares on the spare partitions' views, from the delivered design's project root under `build/eco/root` |
| `make eco-correlation LEVEL=rvq_top` | the top's worst setup path at SS and hold path at FF in each mode on sign-off's extraction, against the sign-off run |
| `make eco-check-shift`, `make check-scan-exit` | the scan shift with every macro watched, and the exit from scan test |
| `make eco-equiv`, `make eco-equiv-base` | the ECO's netlists against the patched RTL and against release 1.2 |
| `make metal-top` | the metal-only ECO of release 1.5's top (`eco/result_set`), its final stage, the patched RTL's synthesis and the timing of the change, in the delivered design's project root under `build/metal/root` |
| `make metal-unit-TARGET` | a target of that root, such as `check-clock`, `flat-timing`, `check-budgets`, `flat-bench`, `bench-checks` or `equiv`, on the delivered unit |
| `make metal-equiv-base LEVEL=rvq_top` | the ECO's top against release 1.5's, bit 17 and the changed registers left out |
| `make metal-check-shift`, `make metal-check-scan-exit`, `make metal-check-spares`, `make metal-handoff` | the scan shift, the exit from scan test, the spare check and the hand-off package on the delivered design |
| `make check-result-set-mutants` | the RTL bench on each mutant of the new logic |
| `make metal-picture` | the picture of the change in the run record |

`make signoff` builds the hand-off package into `build/metal/package` from the
delivered databases, which its manifest names, and `make handoff-load-check`
loads it alone into the timer and gets the flat slack back. The
[integration notes](doc/integration.rst) list its files for the chip team.

The documents in doc/ are the specification (with floorplan and clocking),
the interface manual, the design review, the integration notes and the
[release history](doc/releases.rst). Run records are in runs/.
