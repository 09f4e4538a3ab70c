# Parula-RVQ

Parula-RVQ is a four-stage residual vector-quantization encoder with beam
search for KV-cache compression, one unit per HBM3 stack. It takes 128-element
BF16 key and value vectors on a 256-bit AXI4-Stream input, rotates each by a
128-point Walsh-Hadamard transform, scales it to INT8, encodes its sixteen
8-element subvectors through four stages with a beam of four, and returns the
codes and scale as three 256-bit beats. It is built in ASAP7 at 1.4 GHz from a
front-end partition, one stage partition placed four times, 18 SRAMs and the
top level's own logic, on one clock.

![routed unit](runs/rvq_top_route.png)

The unit is 451.0 x 146.9 um, with the front end at the west, the four stages
in a row and the packer at the east. The RTL is frozen at these outlines
(specification, Floorplan).

The design is signed off. One `make signoff` from a clean checkout of commit
`959e07d` gave SIGNOFF PASS at `rvq_stage`, `rvq_front` and `rvq_top`, the
top with its `levels` check tied to the partitions' runs, and the project's
own scripts passed: floorplan, scan and reset checks, equivalence, per-macro
power, the unit's clock distribution, flat timing at SS and FF in both modes,
the port budgets of every partition in every slot, the bench and its handoff
checks on the flat netlist, and the hand-off package with its load check
([runs/signoff.rst](runs/signoff.rst)). `signoff/pending` is empty.

## Targets and results

Every figure is from that sign-off run. Sign-off rows name the check of
`signoff run` at the level, and `flat` is the project's flat timing of the
whole unit ([runs/flat_timing.rst](runs/flat_timing.rst)).

| target | required | measured | run |
|---|---|---|---|
| clock | 1.4 GHz (714 ps), SS with 5% OCV | stage setup +1.8 ps, hold +3.2 ps | sign-off `rvq_stage` |
| | | front end setup +20.4 ps, hold +7.5 ps | sign-off `rvq_front` |
| | | top setup +44.0 ps, hold +7.9 ps (partitions by their views) | sign-off `rvq_top` |
| | | unit flat, func: setup +15.26 ps at SS, hold +7.31 ps at FF; shift passes | `flat` |
| clock distribution | partition pins within 14 ps, slew under 30 ps, port registers within 20 ps of the mean | 9.4 ps (SS), 11.7 ps (FF); 14.1 ps; 12.8 ps | `make check-clock` |
| port budgets | every arrival of every slot within its partition's budget | 21,240 arrivals of the stage's four slots and 2,190 of the front end, all within | `make check-budgets` |
| throughput | 2,112 cycles per vector | 2,112 (RTL and flat netlist) | bench `test=workload`, `make flat-bench` |
| handoff | 4 cycles at every boundary | 4 at all five boundaries, RTL and flat netlist; idle latency 3,709 cycles | `make bench-checks` |
| function | bench passes | 11 of 11 runs at every level and on the flat netlist | sign-off `bench`, `make flat-bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | stage 100/100%, 96.7/80%; front 100/99.4%, 96.7/90%; top 100/99.7%, 86.7/85% | sign-off `coverage`, `mutants` |
| SLVT share | at most 28% | stage 8.5%, front end 7.6%, top 2.8% | flow final reports |
| IR drop | 3% per rail (1% partition, 2% top) | stage 0.57%, front end 0.89%, top 1.64% at its bump array | sign-off `ir` |
| SRAM power | 5 mW per 256x64, 4 mW per two-port | 5.06 mW each 256x64; two-port 4.0 and 6.75 mW | `make check-macro-power` |
| unit outline | about 3:1, frozen | 451.008 x 146.88 um, 3.07:1 | floorplan check, sign-off `goals` |
| channels | at most 12 um | 10.368 um | floorplan check |
| utilization | 62% starting figure | stage 55.9%, front end 62.1% after routing | flow final reports |
| DRC, LVS | no class beyond a stock block's | 0 router violations; deck markers only in rules that stock blocks break too; LVS passes | sign-off `drc`, `lvs`, `routing` |
| equivalence | last netlist equals the RTL | proved at every level | `make equiv` |

## Open items

Nothing stands in `signoff/pending`, and nothing below fails a check.

- The port budgets were set from one build's arrivals with a margin of 14 ps
  (20 ps on the scan inputs). A later build whose arrivals move by more fails
  `make check-budgets` and needs new figures and a re-closure of the
  partitions (specification, Port budgets; [runs/port_budgets.rst](runs/port_budgets.rst)).
- The stage's slack is thin: +1.8 ps setup and +3.2 ps hold at sign-off, both
  on paths from a scan input, whose -35 ps minimum takes hold buffers under
  its setup. Its hold repair aims at 5 ps and does not reach it there.
- Each partition's clock tree is padded at its root to one insertion delay
  (280 ps at SS, as the tree builder estimates it), because the builder does
  not aim at one and the top must match both partition pins and registers. A
  tree that comes out later than that aim is not corrected.
- The top-level mutant score is 26 of 30, exactly at its bar. The four
  survivors of the all-modules draw and the three of the control draw are
  argued unobservable at the unit's ports in
  [runs/bench_checks.rst](runs/bench_checks.rst).
- The input store's two assertions and the handoff checks run in the
  project's bench checks, not in sign-off's bench, whose design check refuses
  a bench that reaches inside the design.
- The sign-off run was made from a clone outside the project's folder, where
  its `lock` check does not apply. The release runs, from a checkout of the
  same commit beside the locked limits, passed `lock` at every level.
- The design is far smaller than the plan's 290,000 cells: 113,583
  synthesized cells over all levels (specification, Sizing).
- SRAM power and every path through an SRAM rest on typical-only models and
  are estimates. SRAM 0 is checked at 6.75 mW against its 4 mW estimate.
- The scan shift can write the stage codebooks, and no ATPG patterns exist
  (integration notes).

## Release 1.1

Release 1.1 makes the partitions' port budget files true. The broadcast
registers and the credit relay's last hop stand beside the pins that they
feed, the budgets come from the measured arrivals with a stated margin, both
partitions are re-closed against them, and `make check-budgets` holds every
arrival of every slot to them in CI and in `make signoff`. The RTL and the
outlines are unchanged. Its figures come from the sign-off run above, on
commit `959e07d`; the commits after it add records and documents only.
`signoff run --release` gave SIGNOFF PASS at every level on that build
(verdict lines in [runs/signoff.rst](runs/signoff.rst)). The release is commit
`4783b5e`, tagged `v1.1`, whose figures are those of the run on `959e07d`.

The hand-off package holds the unit GDS with both partitions merged, the flat
netlist, each partition's LEF abstract, Liberty at slow, typical and fast,
netlist and SPEF of each corner, pin files, each partition's budgets as plain
SDC with the table of every slot's arrivals against them, the unit's plain SDC
for `func` and `shift`, the flat timing reports at SS and FF with the worst
path of every crossing, and a manifest. `make handoff-unit` builds it into
`build/package` from the routed databases and the flat timing, and
`make handoff-load-check` loads it alone into the timer and gets the flat
slack back. The integration notes ([doc/integration.rst](doc/integration.rst))
describe it for the chip team. The open items above stay open in 1.1.
Release 1.0 is the commit tagged `v1.0`.

## Using it

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks, the flow to hand-off views at every level, early sign-off, the project's checks, equivalence, the sign-off layout and timing checks, the unit's clock, flat timing, the port budgets, the hand-off package, the bench checks and every fault case |
| `make handoff LEVEL=rvq_stage` | one level to GDS, netlist, SPEF, SDC and (partitions) LEF and Liberty views |
| `make signoff` | every level from a clean checkout, the sign-off command in full, and the project's own scripts; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make flat-timing`, `make flat-bench` | flat timing of the unit and the bench on the flat netlist |
| `make check-clock` | latency and slew at every partition clock pin and the top's port registers, SS and FF |
| `make check-budgets` | every arrival at every partition pin of the flat timing, in every slot, mode and corner, against the partitions' port budgets |
| `make bench-checks` | the bench with the input store's assertions and the handoff checks, on the RTL and the flat netlist |
| `make handoff-unit`, `make handoff-load-check` | the hand-off package and its load into the timer |

The documents are in doc/: the specification (with floorplan and clocking),
the interface manual, the design review and the integration notes. Run
records are in runs/.
