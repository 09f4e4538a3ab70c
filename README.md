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

Every level gives SIGNOFF PASS on the builds of this commit (sign-off runs
`rvq_stage`, `rvq_front` and `rvq_top`, the top with its `levels` check tied to
the partitions' runs), and the project's own scripts pass: floorplan, scan and
reset checks, equivalence, per-macro power, flat timing and the bench on the
flat netlist. These ran level by level; one `make signoff` from a clean
checkout was not run in one piece.

## Targets and results

Figures are from the builds of the commit that carries this README; each
names its run.
Sign-off runs are `signoff run` at the level; `flat` is the project's flat
timing of the whole unit (runs/flat_timing.rst).

| target | required | measured | run |
|---|---|---|---|
| clock | 1.4 GHz (714 ps), SS with 5% OCV | stage setup +20.6 ps, hold +5.9 ps | sign-off `rvq_stage` |
| | | top setup +41.3 ps, hold +7.8 ps (partitions by their views) | sign-off `rvq_top` |
| | | front end setup +21.6 ps, hold +7.6 ps | sign-off `rvq_front` |
| | | unit flat, func/SS: setup +4.2 ps, hold +13.0 ps; FF hold +6.0 ps | `flat` |
| throughput | 2,112 cycles per vector | 2,112 (RTL and flat netlist) | bench `test=workload`, `make flat-bench` |
| handoff | at most 4 cycles | 4 cycles; idle latency 3,709 cycles as specified | bench and flat bench latency checks |
| function | bench passes | 11 of 11 runs pass at every level | sign-off `bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | stage 100/100%, 97/80%; front 100/99.4%, 97/90%; top 100/99.7%, 87/85% | sign-off `coverage`, `mutants` |
| SLVT share | at most 28% | stage 7.4%, front end 6.0%, top 3.7% | flow final reports |
| IR drop | 3% per rail (1% partition, 2% top) | stage 0.57%, front end 0.89%, top 1.64% at its bump array | sign-off `ir` |
| SRAM power | 5 mW per 256x64, 4 mW per two-port | 5.06 mW each 256x64; regfiles 4.0 and 6.7 mW | `checks/macro_power.py` on the sign-off power runs |
| unit outline | about 3:1 | 3.07:1 | floorplan check |
| channels | at most 12 um | 10.368 um | floorplan check |
| utilization | 62% starting figure | stage 55.7%, front end 62.0% after routing | flow final reports |
| DRC, LVS | no class beyond a stock block's | 0 router and 0 deck violations; LVS passes | sign-off `drc`, `lvs`, `routing` |
| equivalence | last netlist equals the RTL | proved at every level | `make equiv` |

## Open items

Nothing stands in `signoff/pending`. The flat timing of the unit closes only
because the stage is repaired with 15 ps of setup margin: the top's clock
tree still drives `u_stage1` from a weaker leaf than the other stages
(runs/flat_timing.rst). The top-level mutant score is 26 of 30, exactly at
its bar. The design is far smaller than the plan's 290,000 cells: 113,583
synthesized cells over all levels (specification, Sizing).

## Using it

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks, the flow to hand-off views at every level, early sign-off, the project's checks, equivalence, the sign-off layout and timing checks, and every fault case |
| `make handoff LEVEL=rvq_stage` | one level to GDS, netlist, SPEF, SDC and (partitions) LEF and Liberty views |
| `make signoff` | every level from a clean checkout, the sign-off command in full, and the project's own scripts |
| `make flat-timing`, `make flat-bench` | flat timing of the unit and the bench on the flat netlist |

The documents are in doc/: the specification (with floorplan and clocking),
the interface manual and the design review. Run records are in runs/.
