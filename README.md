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

The current release is 1.4.1, commit `193e090`, tagged `v1.4.1`; the
[release history](doc/releases.rst) gives every release's commits and tags. It lays the top out again to recover
the top's clock power and to build release 1.4's clock plan in full: taps
without bridge cells, taps of their own for the registers that drive
partition inputs, leaf trees in larger clusters that do not balance the
register taps' clock gates, the taps set again after routing on sign-off's
extraction, a clock check that fails on the plan's bounds, and the flow's
timing reading the constraints as sign-off resolves them (specification,
Clock structure of release 1.4). The RTL, the partitions and the unit's pins
and outline are release 1.4's. One `make signoff` from a clean checkout of
commit `77068f8`, beside the locked limits, gave SIGNOFF PASS at
`rvq_stage.eco`, `rvq_front.eco` and `rvq_top.eco`, every project script
passed, and `signoff run --release` passed at all three on its build. The
top's own power and two clock figures of the four builds miss their targets
and stand in `signoff/pending` (open items). The test command passed 41 of
41 steps in 21:58 on commit `4b9c8f7`, beside the top's release run.

## Targets and results

Every figure is from the sign-off run of `77068f8`. Sign-off rows name the
check of `signoff run` on the level's ECO configuration, and `flat` is the
project's flat timing of the whole unit
([run record "Flat timing and the unit's clock"](runs/flat_timing.rst)).
Release 1.4's figure follows in parentheses where this release moved it.

| target | required | measured | run |
|---|---|---|---|
| clock | 1.4 GHz (714 ps), SS with 5% OCV, at least +5 ps of setup and hold | stage setup +11.2 ps, hold +6.6 ps | sign-off `rvq_stage.eco` |
| | | front end setup +11.6 ps, hold +7.2 ps | sign-off `rvq_front.eco` |
| | | top setup +31.6 ps (+40.3), hold +8.8 ps (+8.5), partitions by their views | sign-off `rvq_top.eco` |
| | | unit flat: setup +6.33 ps at SS, hold +6.82 ps at FF, both modes | `flat` |
| power | unit at most 205.0 mW at the workload | 198.53 mW (199.20); stage 44.43, front end 16.04, top's own 4.76 (5.43) | sign-off `power` at `rvq_top.eco` |
| top's own power | at most 3.84 mW, release 1.3.1's | 4.76 mW (5.43), clock network 3.86 mW (4.54); missed after three attempts | sign-off `power`, `flow/accounting.py` |
| area | unit standard cells at most 23,700 um2 | 23,397.6 um2 (23,429.9): stage 4,649.6 x 4, front end 1,843.8, top 2,955.4 (2,987.7) | sign-off `cell_area_um2` |
| top's hold buffers | fewer than 3,110, cell area at most 2,987.7 um2 | 2,788 hold buffers, 2,955.4 um2 | `flow/accounting.py` |
| clock distribution | partitions' registers within 14 ps, slew under 30 ps, port registers within 10 ps of the aim, the top's mean within 5 ps of it, partition drivers within 45 ps | 9.2 / 11.6 ps (SS / FF); 12.4 ps; 8.4 / 9.0 ps; +4.0 / +2.9 ps; 35.1 / 19.6 ps | `make check-clock` |
| clock between builds | figures and registers move within the specification's bounds over four builds | three builds pass the check, one misses a port register by 1.7 ps; partition drivers move 39.6 ps against 14 | `make check-clock`, `make clock-moves` |
| correlation | the flow's worst setup (SS) and hold (FF) slack in each mode within 1 ps of sign-off's | func setup -0.089 ps, hold +0.001 ps; shift setup +0.030 ps, hold +0.001 ps (release 1.4: 2.39 ps missed) | `make eco-correlation` |
| memories in shift | no enable asserted, contents unchanged | 0 enables asserted and 0 words changed in 18 macros over 1,856 shift cycles (release 1.2: every macro, 3,227 words) | `make eco-check-shift`, `make eco-check-shift-base` |
| leaving scan test | codebooks kept by the specified sequence | all 4,096 codebook words kept; a random last load writes some | `make check-scan-exit` |
| ECO goals | stage 12 cells, front end 4, none moved; at most 42 and 14 nets rerouted | stage 12, 0 moved, 21 nets; front end 4, 0 moved, 7 nets | sign-off `frozen`, `goals` at both partitions |
| top's abstract | ports, pins, pin order and outline as release 1.3.1 | all four kept | sign-off `frozen` at `rvq_top.eco` |
| functional mode unchanged | ECO netlists equal release 1.2's with `scan_en` at 0 | proved at both partitions | `make eco-equiv-base` |
| shift power | recorded | 23.14 mW (release 1.2 netlists 23.40), estimate | `make eco-shift-power` |
| port budgets | every arrival of every slot within its partition's budget by its launching register's margin (22 ps top, 16 ps partition) | 21,240 arrivals of the stage's four slots and 2,190 of the front end, all within; `issue_credit` 44.9 ps against 29, the broadcast 24.2 against 17 | `make check-budgets` |
| throughput | 2,112 cycles per vector | 2,112 (RTL and flat netlist) | bench `test=workload`, `make flat-bench` |
| handoff | 4 cycles at every boundary | 4 at all five boundaries, RTL and flat netlist | `make bench-checks` |
| function | bench passes | 12 of 12 runs at every level (11 locked and `scan_hold`); 11 of 11 on the flat netlist | sign-off `bench`, `gatesim`, `make flat-bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | stage 100/100%, 96.7/80%; front 100/99.4%, 96.7/90%; top 100/99.7%, 86.7/85% | sign-off `coverage`, `mutants` |
| SLVT share | at most 28% | stage 6.0%, front end 6.9%, top 5.6% | flow final reports |
| IR drop | 3% per rail (1% partition, 2% top) | stage 0.54%, front end 0.89%, top 1.67% (1.97%) at its bump array | sign-off `ir` |
| SRAM power | 5 mW per 256x64, 4 mW per two-port | 5.06 mW each 256x64; two-port 4.0 and 6.75 mW | `make check-macro-power` |
| unit outline | about 3:1, frozen | 451.008 x 146.88 um, 3.07:1 | floorplan check, sign-off `goals` |
| channels | at most 12 um | 10.368 um | floorplan check |
| utilization | 62% starting figure | stage 53.3%, front end 59.1% after routing | flow final reports |
| DRC, LVS | no class beyond a stock block's | 0 router violations; deck markers only in rules that stock blocks break too; LVS passes | sign-off `drc`, `lvs`, `routing` |
| equivalence | last netlist equals the RTL | proved at every level against the patched RTL, the delivered top included | `make eco-equiv`, sign-off `equiv`, `rtl` |

## Open items

`signoff/pending` lists, with their figures, the three targets of release
1.4.1 that are missed: the top's own power and two clock figures of the four
builds. Every step of `make signoff` passed. The other rows are known limits
of the design and its checks.

| item | figure | cause | where recorded |
|---|---|---|---|
| top's own power | 4.76 mW against 3.84, after three attempts (release 1.4: 5.43) | the taps' leaf trees (244 cells, 2.81 mW) climb each channel and strip from the south strip, where release 1.3.1's tree shared its upper levels | [run record "Release 1.4.1 clock"](runs/clock_1.4.1.rst), Attempts; `signoff/pending` |
| partition drivers between builds | move up to 39.6 ps at SS against the 14 ps of the top's budget margin | their gated branches under the port taps are balanced coarsely by the tree builder; `make check-budgets` holds what they launch in every build | run record "Release 1.4.1 clock", Builds; [design review](doc/design_review.rst), F4; `signoff/pending` |
| clock check in one of four builds | build (d), placement density 0.55: a port register 11.7 ps from the aim at SS against 10 | its tap stands 11.8 ps early at SS and 9.7 ps late at FF, which no flavor of its delay cells closes | run record "Release 1.4.1 clock", Builds; `signoff/pending` |
| output-port paths in the flow | up to 62 ps below sign-off's at setup and hold, pessimistic | the layout tool reads an output delay's reference register as a capture clock (other side, shared-path credit), sign-off on the data's side; a rewrite of those delays came within 0.84 ps in a trial, not applied since it lays the top out again | run record "Release 1.4.1 clock", Correlation |
| hold padding | without it 2,642 hold buffers in release 1.4, but only +1.9 ps of setup | the repair pads narrow endpoints against coupling before routing, and the padding stays | [run record "Release 1.4 clock"](runs/clock_1.4.rst), Trials |
| `scan_en` timing | its own changes are not timed | held by case analysis in both modes; the interface allows a change only at a falling edge of a cycle at the shift period | design review, D1 |
| shift power | hides most of the ECO's change | the SRAM Liberty charges every clock edge, accessed or not, and the macro clocks run in shift; the access counts show it | [run record "Release 1.3 ECO"](runs/eco_1.3.rst), Shift power |
| memory gating terms | one term of the 256 x 64 wrapper, or the two-port's read gating, removed alone shows at no port | no bench run can catch it; the scan shift check on the netlists does | run record "Release 1.3 ECO" |
| QN polarity inverters | 905 um2 and 3.6 mW over the unit | the scan flops have only QN, and synthesis keeps every register's polarity | [run record "Margin, area and power"](runs/margin_area_power.rst) |
| partition clock insertion | each tree padded at its root to 280 ps at SS | the tree builder's estimate; a later tree is not corrected | specification, Clock distribution |
| top-level mutants | 26 of 30, exactly at the bar | the survivors are argued unobservable at the unit's ports | [run record "Bench checks inside the unit"](runs/bench_checks.rst) |
| checks inside the unit | the input store's two assertions and the handoff checks run only in the project's bench checks | sign-off's design check refuses a bench that reaches inside the design | run record "Bench checks inside the unit" |
| size | 113,717 synthesized cells over all levels, against the plan's 290,000 | the arithmetic needs fewer cells than the plan assumed | specification, Sizing |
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
| `make ci` | the test command, about 14 minutes on 15 cores: model tests, sign-off function checks, the flow to hand-off views at every level, early sign-off, the project's checks, equivalence, the sign-off layout and timing checks, the unit's clock, flat timing, the port budgets, the hand-off package, the bench checks and every fault case, as one graph of steps with their times in `build/ci` |
| `make handoff LEVEL=rvq_stage` | one level to GDS, netlist, SPEF, SDC and (partitions) LEF and Liberty views |
| `make signoff` | every level from a clean checkout as release 1.2, the ECO of both partitions, release 1.3.1's top and the delivered top laid out again on the ECO partitions, the sign-off command in full on the ECO configurations, and the project's own scripts; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make flat-timing`, `make flat-bench` | flat timing of the unit and the bench on the flat netlist |
| `make check-clock` | latency and slew at every partition clock pin, the partitions' registers, the top's port registers and partition drivers against the aim, and the stream registers' latency, SS and FF; fails on the specification's limits and bounds |
| `make clock-moves CLOCK_MOVE_BUILDS="a=... b=..."` | the clock check's figures of several builds side by side, failing on a move past the specification's bounds |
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

`make signoff` builds the hand-off package into `build/eco/package` from the
ECO's databases, which its manifest names, and `make handoff-load-check`
loads it alone into the timer and gets the flat slack back. The
[integration notes](doc/integration.rst) list its files for the chip team.

The documents in doc/ are the specification (with floorplan and clocking),
the interface manual, the design review, the integration notes and the
[release history](doc/releases.rst). Run records are in runs/.
