Margin, area and power
======================

Release 1.1 signed off with +1.8 ps of setup and +3.2 ps of hold in the stage,
both on paths from a scan input, and with no account of where its area and
power went. This change counts the routed buffers and the unit's power by
cause, removes the three largest causes that serve a constraint rather than
the function where the flow can reach them, and closes every level with at
least 5 ps of setup and hold. The RTL gains one register stage at the head of
each partition scan chain, called for by the stage's timing report, and the
outlines are unchanged. Every figure after the change is from the sign-off
run of commit ``bb0c1b4`` (``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout, run record "Sign-off run"), and every figure before it from
release 1.1's sign-off run of ``959e07d``.

Accounting before the change
----------------------------

``flow/accounting.py`` attributes every routed buffer, inverter and tie cell
of a level to the stage and command that added it, by the first layout
database in which it stands and its name, and splits each level's sign-off
power at the workload by group. Its output for release 1.1 is
``runs/accounting_1.1.rst`` and for this change ``runs/accounting_1.2.rst``;
both reconcile with the sign-off figures (cells, area and power to 0.05 mW).

Routed buffers and inverters of release 1.1 by origin, area in um2 (a stage
counts four times in the unit column):

==========================================  =============  =============  =============  =======
origin                                      stage          front end      top            unit
==========================================  =============  =============  =============  =======
synthesis, QN polarity inverters            4,010, 182.0   1,044, 47.4    2,893, 128.2   903.6
synthesis, other                            2,237, 100.6   846, 49.1      286, 13.2      464.7
clock tree                                  849, 192.6     332, 71.2      682, 138.8     980.2
clock insertion and clock delay             2, 0.2         1, 0.1         35, 3.4        4.1
design repair at placement                  780, 63.1      255, 22.2      3,893, 453.0   727.6
port buffers                                1,109, 83.0    365, 31.2      690, 53.5      416.7
tie cells                                   0              185, 8.1       0              8.1
setup repair                                157, 10.9      72, 3.9        490, 48.3      95.9
hold repair after the tree                  2,391, 208.3   1,456, 125.7   1,558, 122.8   1,081.9
hold repair after global routing            539, 39.4      194, 14.1      1,020, 77.0    248.7
feed buffers of the broadcast               0              0              964, 76.6      76.6
==========================================  =============  =============  =============  =======

Buffers and inverters were 12,074 of the stage's 29,683 cells, 4,750 of the
front end's 11,572 and 12,511 of the top's 19,108. Power at the workload, in
mW, with the SRAM figure the specification's estimate:

====================  =======  =========  ========  =======  =======
group                 stage    front end  top own   unit     share
====================  =======  =========  ========  =======  =======
clock network         10.778   1.953      2.864     47.93    22.4%
registers             11.429   2.422      0.714     48.85    22.9%
synthesized logic     4.457    0.648      0.005     18.48    8.7%
polarity inverters    0.899    0.105      0.004     3.70     1.7%
repair cells          0.685    0.094      0.035     2.87     1.3%
SRAMs (estimate)      20.243   10.745     --        91.72    42.9%
level                 48.490   15.968     3.621     213.55
====================  =======  =========  ========  =======  =======

Leakage is 0.56 mW of the stage's 48.49 mW, of which 0.52 mW is the SRAMs',
so threshold voltage was not a cause worth a change. The three largest causes
that serve a constraint rather than the function:

#. The clock tree's leaf buffers. The tree builder put a ``BUFx12_ASAP7_75t_L``
   behind each of the stage's clock gates, 667 of its 849 clock cells, each
   driving the six flops of one gate. The clock network is 22.4% of the
   unit's power and its tree 980 um2.
#. Hold repair, 1,331 um2 over the unit. In the stage, 920 of its 1,895 hold
   chains end on a scan input (the chains are stitched before the tree is
   built, so neighbours in a chain sit on different leaves), and 602 chains
   with 1,442 buffers start at an input port, whose minimum budget of 0 ps
   (``in_*``) or -35 ps (``scan_in``) lies below its real arrival.
#. The QN polarity inverters, 904 um2 and 3.7 mW: the scan flops have only
   QN, and synthesis keeps every register's polarity, so each flop drives an
   inverter. Removing them needs synthesis to absorb the inversion into the
   logic behind each register, which this change does not do.

Stage margin
------------

The stage's worst setup (``scan_in[4]``, SS) and hold (``scan_in[13]``, FF)
paths of 1.1 started at scan inputs that came straight from unit ports over
the top's wires, ahead of the partition's clock, so their minimum budget was
-35 ps and hold buffers sat under a 428 ps maximum. The top now registers
every partition scan input (specification, Port budgets): 72 ``scan_head``
flops in the south strip under the pins, whose SI joins D, each followed by a
``HB1xp67`` held out of the repairs. The stage's and front end's ``scan_in``
return to the share in both modes, with earliest arrivals of 37.5 and
26.9 ps. The worst setup and hold paths of the stage no longer touch a
scan input. Setup runs from ``u_lanes.g_lane[1].u_lane.difference[39]`` to
``square[74]`` (+11.2 ps at SS) and hold from ``u_sequencer.last[6]`` to
``last[7]`` (+6.6 ps at FF).

A first try with the head's delay cell left free lost it in placement, whose
repair took all 72 cells out again (earliest arrival 12.7 ps, under the
margin); the cells are now kept from the repairs. The unit's scan inputs
returned to 357 ps in the functional mode. The scan outputs did not: at
357 ps the top missed setup from the partitions' last flops to the south
edge by 11.8 ps, so they keep 200 ps. The top's own chains then missed flat
hold by 2.4 ps at FF from ``scan_in[76]`` to the reset's pin register, which
sits 37 ps after the mean at FF, and the top's hold repair stopped short of
it at aims of 7 and 14 ps. Every unit scan input now reaches its first
register through a ``HB4xp67`` kept from the repairs.

Area and power
--------------

Clock gates as leaves. A clock gate whose loads are flops alone, at most
eight within 15 um, drives them itself as a leaf of the tree, and one whose
edge at SS exceeds the tree's 55 ps is sized to ``ICGx2`` or ``ICGx3`` before
the tree is built again. Judged at the tree on the stage's placed layout, the
tree's power fell from 7.0 to 3.8 mW by the flow's own estimate while the
gates' rose from 2.1 to 2.8 mW, and the spread of the registers' clock at SS
went from 20.7 to 26.0 ps. A try that made every gate a leaf drove the SRAM
clocks at 391 ps of slew, so gates with a macro load stay behind their
buffer, and sizing by the slew measured before the tree sized every gate up,
since the unbuffered root then gave every gate a slow input. The top keeps a
buffer behind each gate: with leaf gates its port registers, already on their
gates, could not be brought to the mean, and one came 29 ps after it.

Hold repair with delay cells. Hold repair may take ``HB1xp67`` to
``HB4xp67``. Judged on the stage, the hold cells fell from 3,246 to 2,167 and
the cells and taps from 4,822 to 4,710 um2, but the first try resized port
buffers to delay cells and left setup at -14.4 ps from ``cb_odd[56]``, so the
port buffers keep their cells during hold repair. At the top, a 10 ps hold aim
left sign-off at +4.1 ps on a scan link of the broadcast behind its far-load
buffer, where the top's own final report read +8.8 ps. In builds with
``issue_credit`` at zero (below), a 14 ps aim with the delay cells took the
top's setup from +43 to +9 ps and missed the clock check, and plain buffers
with a 5 ps aim missed it too. The top's hold aim is 12 ps, which sign-off
reads as +9.8 ps.

Budget minimums. The stage's ``in_*``, which arrive 19.0 ps and more after
the mean in both recorded builds, take a 5 ps minimum, and the front end's
``issue_credit`` 7 ps (specification, Port budgets). Returning
``issue_credit`` to zero after the design review rebuilt the top's tree from
the changed views, which then missed the clock check (a scan head 26.9 ps
from the mean at FF), so the 7 ps stays with the review's finding open.

Classes moved, routed cells and area (um2) of the stage, before and after:

====================================  =================  =================  =========  =========
class                                 stage 1.1          stage 1.2          unit 1.1   unit 1.2
====================================  =================  =================  =========  =========
clock tree buffers                    849, 192.6         248, 54.2          980.2      385.1
clock gates                           1,044, 274.0       1,044, 284.9       1,345.8    1,392.8
hold repair                           2,930, 247.7       2,142, 149.7       1,330.6    885.0
port buffers                          1,109, 83.0        1,109, 80.9        416.7      398.6
design repair                         780, 63.1          740, 60.2          727.6      751.0
setup repair                          157, 10.9          183, 12.7          95.9       100.2
scan heads' and inputs' delay cells   --                 --                 --         12.4
QN polarity inverters                 4,010, 182.0       4,008, 181.6       903.6      905.0
all cells                             29,683, 4,878.5    28,280, 4,648.7    24,436.3   23,490.8
====================================  =================  =================  =========  =========

The stage's columns give cells and um2, the unit's um2. The unit's power at
the workload by group, in mW (``runs/accounting_1.1.rst`` and
``runs/accounting_1.2.rst``):

====================  ========  ========
group                 1.1       1.2
====================  ========  ========
clock network         47.93     32.97
registers             48.85     48.77
synthesized logic     18.48     18.19
polarity inverters    3.70      3.64
repair cells          2.87      2.33
SRAMs (estimate)      91.72     91.72
unit                  213.55    197.60
====================  ========  ========

The stage's clock network fell from 10.78 to 6.99 mW and its power from
48.49 to 44.43 mW. The front end's stayed at 16.04 mW (15.97 in 1.1): its
leaf gates took 119 of its 332 tree cells out, but its clock network rose from
1.95 to 2.06 mW, since its gates, sized up, now drive their registers
themselves. The top's own power rose from 3.62 to 3.84 mW with its 72 heads
and the longer hold repair.

Targets
-------

============================================  ==================  ==========================================
target                                        required            sign-off run
============================================  ==================  ==========================================
unit power at the workload                    at most 205.0 mW    197.60 mW (``power_mw`` at ``rvq_top``)
unit standard-cell area                       at most 23,700 um2  23,490.8 um2 (4 x 4,648.73 + 1,843.55 +
                                                                  3,052.29)
setup and hold of every level, every mode     at least +5.0 ps    stage +11.2, +6.6; front end +11.6, +7.2;
and corner                                                        top +22.4, +9.8
flat timing, SS setup, FF hold, both modes    at least +5.0 ps    +6.33 and +6.82 in both modes
SIGNOFF PASS at every level                   unchanged           PASS at all three, ``lock`` included
budget and clock checks                       unchanged           pass; pins 8.8 ps (SS) and 5.6 ps (FF)
                                                                  apart, port registers within 14.8 ps
SLVT share                                    at most 28%         stage 6.0%, front end 6.9%, top 3.1%
IR drop                                       1% and 2%           stage 0.54%, front end 0.89%, top 1.54%
cycles per vector, handoff                    2,112; 4 cycles     2,112; 4 at all five boundaries, flat
equivalence, mutants, coverage                at their bars       as in 1.1 (run record "Sign-off run")
============================================  ==================  ==========================================

Slack of each level at sign-off, in ps:

===========  ===============  ===============
level        1.1              1.2
===========  ===============  ===============
stage        +1.8, +3.2       +11.2, +6.6
front end    +20.4, +7.5      +11.6, +7.2
top          +44.0, +7.9      +22.4, +9.8
unit flat    +15.26, +7.31    +6.33, +6.82
===========  ===============  ===============

Setup is at SS and hold the worst of SS and FF, the same in both modes. The
stage's first-slot repair context reads the same +6.3 ps of setup in the
flow's final report as its own. The unit's worst setup path now lies inside a
stage (``u_lanes.g_lane[1].u_lane.difference[39]`` to ``square[74]``, +6.33 ps
in every slot), where release 1.1 had +15.26 ps; the stage's own setup repair
aims at zero margin and sign-off reads it at +11.2 ps.

What was not done or not checked
--------------------------------

- The polarity inverters stay (cause 3 above).
- The top's clock tree comes out differently after any change to the
  partitions' views or the top's repair, and four of the builds of this
  change missed the clock distribution check, by up to 10.1 ps on a port
  register and 5.8 ps on the partition pins. The sign-off build passed it.
- The stage's repair is still closed in one slot context besides its own
  (specification, Port budgets); the flat timing covers all four slots.
- The SRAM power is the specification's estimate, so the unit's power is an
  estimate too.
