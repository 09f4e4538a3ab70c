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

The design is signed off. One `make signoff` from a clean checkout of commit
`bb0c1b4`, beside the locked limits, gave SIGNOFF PASS at `rvq_stage`,
`rvq_front` and `rvq_top`, the top with its `levels` check tied to the
partitions' runs, and the project's own scripts passed: floorplan, scan and
reset checks, equivalence, per-macro power, the unit's clock distribution,
flat timing at SS and FF in both modes, the port budgets of every partition in
every slot, the bench and its handoff checks on the flat netlist, and the
hand-off package with its load check ([runs/signoff.rst](runs/signoff.rst)).
`signoff/pending` is empty.

## Targets and results

Every figure is from that sign-off run. Sign-off rows name the check of
`signoff run` at the level, and `flat` is the project's flat timing of the
whole unit ([runs/flat_timing.rst](runs/flat_timing.rst)). Release 1.1's
figure follows in parentheses where this release moved it.

| target | required | measured | run |
|---|---|---|---|
| clock | 1.4 GHz (714 ps), SS with 5% OCV, at least +5 ps of setup and hold | stage setup +11.2 ps, hold +6.6 ps (+1.8, +3.2) | sign-off `rvq_stage` |
| | | front end setup +11.6 ps, hold +7.2 ps (+20.4, +7.5) | sign-off `rvq_front` |
| | | top setup +22.4 ps, hold +9.8 ps (+44.0, +7.9), partitions by their views | sign-off `rvq_top` |
| | | unit flat: setup +6.33 ps at SS, hold +6.82 ps at FF, both modes (+15.26, +7.31) | `flat` |
| power | unit at most 205.0 mW at the workload | 197.60 mW (213.55); stage 44.43, front end 16.04, top's own 3.84 | sign-off `power` at `rvq_top` |
| area | unit standard cells at most 23,700 um2 | 23,490.8 um2 (24,436.3): stage 4,648.7 x 4, front end 1,843.6, top 3,052.3 | sign-off `cell_area_um2` |
| clock distribution | partition pins within 14 ps, slew under 30 ps, port registers within 20 ps of the mean | 8.8 ps (SS), 5.6 ps (FF); 14.0 ps; 14.8 ps | `make check-clock` |
| port budgets | every arrival of every slot within its partition's budget | 21,240 arrivals of the stage's four slots and 2,190 of the front end, all within | `make check-budgets` |
| throughput | 2,112 cycles per vector | 2,112 (RTL and flat netlist) | bench `test=workload`, `make flat-bench` |
| handoff | 4 cycles at every boundary | 4 at all five boundaries, RTL and flat netlist | `make bench-checks` |
| function | bench passes | 11 of 11 runs at every level and on the flat netlist | sign-off `bench`, `make flat-bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | stage 100/100%, 96.7/80%; front 100/99.4%, 96.7/90%; top 100/99.7%, 86.7/85% | sign-off `coverage`, `mutants` |
| SLVT share | at most 28% | stage 6.0%, front end 6.9%, top 3.1% | flow final reports |
| IR drop | 3% per rail (1% partition, 2% top) | stage 0.54%, front end 0.89%, top 1.54% at its bump array | sign-off `ir` |
| SRAM power | 5 mW per 256x64, 4 mW per two-port | 5.06 mW each 256x64; two-port 4.0 and 6.75 mW | `make check-macro-power` |
| unit outline | about 3:1, frozen | 451.008 x 146.88 um, 3.07:1 | floorplan check, sign-off `goals` |
| channels | at most 12 um | 10.368 um | floorplan check |
| utilization | 62% starting figure | stage 53.3%, front end 59.1% after routing | flow final reports |
| DRC, LVS | no class beyond a stock block's | 0 router violations; deck markers only in rules that stock blocks break too; LVS passes | sign-off `drc`, `lvs`, `routing` |
| equivalence | last netlist equals the RTL | proved at every level | `make equiv` |

## Open items

Nothing stands in `signoff/pending`, and nothing below fails a check.

- The port budgets rest on the recorded builds' arrivals with a margin of
  14 ps (20 ps on the scan inputs). A later build whose arrivals move by more
  fails `make check-budgets` and needs new figures and a re-closure of the
  partitions. The handoff inputs' 5 ps and the issue credit's 7 ps minimums
  bind the top to keep those inputs late, and the issue credit's and the
  broadcast's are launched by registers of the top, which may sit further
  from the mean than the margin (design review, C1 and C2; specification,
  Port budgets).
- The top's clock tree comes out differently after any change to the
  partitions' views or the top's repair. Four builds of this release missed
  the clock distribution check (by up to 10.1 ps on a port register, a scan
  head among them), and the sign-off build passed it. The top's hold repair
  aims at 12 ps, because sign-off reads the top's hold up to 5 ps worse than
  its own final report.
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
- The scan shift can write the stage codebooks, and no ATPG patterns exist
  (integration notes).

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
netlist and SPEF of each corner, pin files, each partition's budgets as plain
SDC with the table of every slot's arrivals against them, the unit's plain SDC
for `func` and `shift`, the flat timing reports at SS and FF with the worst
path of every crossing, and a manifest. `make handoff-unit` builds it into
`build/package` from the routed databases and the flat timing, and
`make handoff-load-check` loads it alone into the timer and gets the flat
slack back. The integration notes ([doc/integration.rst](doc/integration.rst))
describe it for the chip team.

Release 1.1 is commit `4783b5e`, tagged `v1.1`, signed off on `959e07d`, and
release 1.0 is the commit tagged `v1.0`.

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
| `make accounting` | routed buffers by origin and power by group, from the build and its sign-off |
| `make picture-floorplan` | the floorplan picture above, from the placed levels |

The documents are in doc/: the specification (with floorplan and clocking),
the interface manual, the design review and the integration notes. Run
records are in runs/.
