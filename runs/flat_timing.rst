Flat timing and the unit's clock
================================

The unit is timed flat with ``make flat-timing``. The top's final netlist and
the final netlists of ``rvq_front`` and ``rvq_stage`` are linked as one
hierarchy, and each level's extracted parasitics are read, the top's at the
root and each partition's under its own instance path (``u_front`` and
``u_stage1`` to ``u_stage4``). Both modes are timed with the top's own
constraints at the slow, typical and fast corners, one session each, with
clocks propagated and 5% derates. The memories, which have a typical view
only, get the 10% derate of their partitions' constraints. The kit has one set
of extraction rules, so the slow and fast parasitics hold the same values.

The figures below are from the routed databases built from commit
``1d042c1`` (flow with the first-slot context and the partition clock
drivers), stage and front end routed at 15:55 and the top at 15:58 UTC on
23 December. ``build/flat/flat_timing.rpt`` holds the full tables.

Setup miss in u_stage1
----------------------

Before this change flat timing failed by 3.7 ps at SS, inside ``u_stage1``
only, on paths from the lanes' error registers to the pre-sort::

    Startpoint: u_stage1/u_lanes.g_lane[2].u_lane.error[3]$_DFFE_PP_
    Endpoint: u_stage1/u_presort.group_error[65]$_DFFE_PP_

The analysis below was made on the next build, which carried the 15 ps stage
margin. There the path read 26.48 ps in ``u_stage1`` and 52.49 ps in
``u_stage2`` to ``u_stage4``. The clock was not the cause. Changing the top's leaf delay to ``u_stage1`` by 28 ps, or
its slew, moved launch and capture alike and left the slack unchanged. The
data path itself was 25.8 ps longer, spread over nine gates, and the timer's
delay calculation showed the term that differs, present in ``u_stage1`` and
absent in the other slots::

    u_stage1/_32290_ (AO221x1) C v -> Y v
    Inputs that switch together: delay 9.96, slew 0.000
    u_stage1/_31701_ (FAx1) B v -> SN v
    Inputs that switch together: delay 8.32
    u_stage1/_31536_ (AO332x2) B2 v -> Y v
    Inputs that switch together: delay 4.63

The timer counts gate inputs that carry one signal as switching together. In
the first slot the front end drives beams 1 to 3 with residual 0, error all
ones and path 0, and beam 0 with error 0 and path 0, from tie cells (400
``in_beams`` bits of ``u_stage1``). With those inputs constant, the lanes of
beams 1 to 3 compute equal distances, and the pre-sort gates that compare
them have inputs that switch together. The stage alone, with those 400 inputs
held at their first-slot values by case analysis, reproduced the flat figures
exactly:

==============================  ===========  =========================
stage, worst setup (ps)         stage alone  stage with slot-1 inputs
==============================  ===========  =========================
lane 2 error to pre-sort path   52.49        26.48 (flat ``u_stage1``:
                                             26.48)
whole stage                     17.64        4.25 (flat: 4.24)
==============================  ===========  =========================

With the timer's term turned off (``set_joint_inputs 0``) both slots read
52.67 ps, which confirms the cause. The effect is physical and belongs to the
first slot, so it is not turned off.

Fix
---

The stage's setup repair now runs twice, once with its own constraints and
once with ``constraints/rvq_stage.slot1.sdc`` added, which holds the 400
inputs at their first-slot values. The 15 ps setup margin that covered the
miss before is gone, since the measured difference between each slot and the
stage in that slot's context is 0.0 ps (specification, Clocks and
constraints).

==========================  ===================  =================
figure (ps)                 15 ps margin, no     context repair,
                            context              no margin
==========================  ===================  =================
stage alone, final WNS      17.6                 5.6
stage with slot-1 inputs    4.25                 5.6
flat, u_stage1 setup        4.24                 5.60
flat, u_stage2 to 4 setup   17.64                5.60
flat, func SS setup WNS     +4.25                +5.60
flat, func FF hold WNS      +6.02                +6.16
==========================  ===================  =================

Without margin and without the context (the first routed build of the day)
flat timing failed at -3.72 ps.

Clock at the partition pins
---------------------------

The top's stock tree drove ``u_front`` and ``u_stage1`` from BUFx4 leaves and
the other stages from BUFx8 and BUFx12 leaves. Each partition clock pin now
has a BUFx12 of its own under it, the clock routes on M5 to M7, and after the
first global route an early port register or partition pin gets a BUFx2 ahead
of its clock pin (``u_stage3``, 12.6 ps ahead of the latest pin, and 83 port
registers on 15 leaf nets in this run). ``make check-clock`` on the routed
unit:

============================  ==============  ==============  ========
figure                        before          after           target
============================  ==============  ==============  ========
partition pins, SS (ps)       153.3 to 178.9  140.8 to 149.6
spread, SS / FF (ps)          25.6 / --       8.7 / 4.7       14
slew at a pin, SS (ps)        up to 42.7      18.8 to 20.8    30
drivers                       BUFx4, BUFx8,   BUFx12          one cell
                              BUFx12
port registers from the       28.9            14.7 / 11.5     20
mean, SS / FF (ps)
============================  ==============  ==============  ========

The "before" figures are those of the previous record (routed databases of
23 December, 09:17). Routing the clock on M5 to M7, the layers on which it
is estimated, cut the spread of the top's register arrivals at SS from
76.7 ps to 47.1 ps. Before that, the west arm of the tree, on lower layers,
arrived 20 to 35 ps after the east one.

Totals
------

=====  =======  =========  =========  ========  ========  =======
mode   corner   setup WNS  setup TNS  hold WNS  hold TNS  result
                (ps)       (ps)       (ps)      (ps)
=====  =======  =========  =========  ========  ========  =======
func   slow     5.60       0.00       15.17     0.00      pass
func   typical  129.47     0.00       10.89     0.00      pass
func   fast     176.95     0.00       6.16      0.00      pass
shift  slow     4683.21    0.00       15.17     0.00      pass
shift  typical  4783.12    0.00       10.89     0.00      pass
shift  fast     4830.14    0.00       6.16      0.00      pass
=====  =======  =========  =========  ========  ========  =======

Every loaded driver has parasitics, and the constraint check finds no
unconstrained endpoint, unclocked register or port without a delay in either
mode.

The worst crossing figures over both modes and all corners (setup at SS, hold
at FF, ps):

==============================  =====  =====
crossing                        setup  hold
==============================  =====  =====
handoff, front end to stage 1   331.4  55.9
handoff, stage to stage         315.4  56.8
handoff, stage 4 to packer      412.2  43.2
broadcast into the stages       60.5   47.6
credit                          103.8  160.6
ingress                         230.6  42.2
reset pipeline                  200.9  83.3
scan ports of the partitions    73.1   16.0
==============================  =====  =====

Failure on a bad input
----------------------

With ``u_stage4`` left out of ``FLAT_INSTANCES`` the target stops before
timing and fails::

    missing parasitics of u_stage4
    func   slow   FAIL missing inputs
    flat timing: FAIL

A partition given a file that does not exist fails as a missing file, and one
given parasitics with a single net fails with 31,353 loaded drivers without
parasitics. ``make check-fault-clock_driver_weak`` makes ``u_stage1``'s clock
driver a BUFx4 in a copy of the routed unit, and the clock check fails on it::

    FAIL slow: partition clock pins driven by BUFx12_ASAP7_75t_L, BUFx4_ASAP7_75t_L, not one cell

Not checked
-----------

Slew, capacitance and fanout were not judged flat. Each corner's parasitics
come from the one set of extraction rules. The bench on the flat netlist runs
without cell or wire delays (the bench checks record gives its handoff
figures).
