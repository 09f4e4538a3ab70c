Sign-off run
============

The design is signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``959e07d``, with ``build/`` a fresh link and the
locked limits copied in. It ran from 23:52 on 23 December to 01:02 UTC on 24
December (70 minutes) and passed all 20 of its steps. Every level gives
SIGNOFF PASS, the top with its ``levels`` check tied to the partitions' runs
of the same make. ``--record`` renewed ``runs/signoff.csv``, because the port
budgets, the broadcast placement and the partitions' clock trees moved every
level's figures on purpose, so the ``record`` check was not applicable in this
run. The clone stood outside the project's folder, where the ``lock`` check
has no locked limits to compare, so ``lock`` was not applicable either. The
release runs below ran it.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage``               ``SIGNOFF PASS rvq_stage: 27 passed; not applicable: lock,
                            frozen, antenna, rebuilt, levels, faults, record``
``rvq_front``               ``SIGNOFF PASS rvq_front: 27 passed; not applicable: lock,
                            frozen, antenna, rebuilt, levels, faults, record``
``rvq_top``                 ``SIGNOFF PASS rvq_top: 28 passed; not applicable: lock,
                            frozen, antenna, rebuilt, faults, record``
==========================  ================================================================

Figures
-------

Setup is at SS in the functional mode and hold is the worst of SS and FF. The
partitions' setup and hold are their own sign-off runs, and the top's are
timed with the partitions' timing views. Release 1.0's figures are in
parentheses.

===========================  ==============  ==============  ==============  ==========================
figure                       stage           front end       top             limit
===========================  ==============  ==============  ==============  ==========================
setup slack (ps)             +1.8 (+9.2)     +20.4 (+21.6)   +44.0 (+39.1)   0
hold slack (ps)              +3.2 (+6.1)     +7.5 (+7.6)     +7.9 (+7.9)     0
IR drop (%)                  0.57            0.89            1.64            1 (partitions), 2 (top)
power at the workload (mW)   48.5            16.0            213.5           --
mutants, all / control (%)   96.7/80         96.7/90         86.7/85         85/70
coverage, lines/branches     100/100         100/99.4        100/99.7        90/90
(%)
synthesized cells            23,880          8,756           9,785 own       72,000, 27,000, 30,000
die area (um2)               11,944          3,822.1         66,244          the frozen outlines
===========================  ==============  ==============  ==============  ==========================

Both the stage's worst setup path (``scan_in[4]``, SS) and its worst hold
path (``scan_in[13]``, FF) start at a scan input, whose -35 ps minimum takes
hold buffers under its setup. The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
floorplan, scan and reset checks    PASS at every level
equivalence                         the last netlist of every level equals its RTL
per-macro power                     stage and front end pass (each SRAM at or above its estimate)
clock distribution                  PASS: partition pins spread 9.4 ps (SS) and 11.7 ps (FF), slew
                                    at most 14.1 ps, port registers within 12.8 ps of the mean
flat timing                         PASS: func SS setup +15.26 ps, FF hold +7.31 ps; shift SS setup
                                    +4,653.8 ps; every mode and corner passes
port budgets                        PASS: 21,240 arrivals of the stage's four slots and 2,190 of the
                                    front end, func and shift at SS, TT and FF, all within budget
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries, 2,405 to 2,412
                                    subvectors each
hand-off package and load check     package built in 26 s; the load gives every flat slack back with
                                    an offset of 0.00 ps
==================================  ===============================================================

Flat timing excerpt
-------------------

The worst setup and hold path of every crossing in the functional mode at SS
and FF, from the package's ``timing/crossings.txt`` of this run (setup and
hold slack in ps; stages 1 to 3 have no path to the top's registers)::

    whole unit           func   slow         15.26    15.67  verdict PASS
    u_front>u_stage1     func   slow        330.80   121.05  u_front/u_issue.residual[34]$_DFFE_PP_ -> u_stage1/bank_residual[34]$_DFFE_PP_; u_front/u_issue.residual[63]$_DFFE_PP_ -> u_stage1/bank_residual[63]$_DFFE_PP_
    u_stage1>u_stage2    func   slow        332.54   117.67  u_stage1/u_handoff.out_beams[339]$_DFFE_PP_ -> u_stage2/bank_path[71]$_DFFE_PP_; u_stage1/u_handoff.out_beams[233]$_DFFE_PP_ -> u_stage2/bank_residual[129]$_DFFE_PP_
    u_stage2>u_stage3    func   slow        339.16   126.81  u_stage2/u_handoff.out_beams[339]$_DFFE_PP_ -> u_stage3/bank_path[71]$_DFFE_PP_; u_stage2/u_handoff.out_beams[233]$_DFFE_PP_ -> u_stage3/bank_residual[129]$_DFFE_PP_
    u_stage3>u_stage4    func   slow        337.22   127.07  u_stage3/u_handoff.out_beams[339]$_DFFE_PP_ -> u_stage4/bank_path[71]$_DFFE_PP_; u_stage3/u_handoff.out_beams[233]$_DFFE_PP_ -> u_stage4/bank_residual[129]$_DFFE_PP_
    top>u_front          func   slow        172.18   121.71  u_ingress.vec_data[169]$_DFFE_PP_ -> u_front/beat_data[169]$_DFF_P_; u_ingress.vec_data[218]$_DFFE_PP_ -> u_front/beat_data[218]$_DFF_P_
    u_front>top          func   slow        157.67   149.51  u_front/u_issue.issue_taken$_SDFF_PP0_ -> u_taken_relay.hop[0]$_DFF_P_; u_front/u_input.vec_ready$_DFF_P_ -> u_ingress.ready_seen$_DFF_P_
    top>u_stage1         func   slow        293.76   132.57  u_broadcast.cb_even[6]$_DFFE_PP_ -> u_stage1/write_even[6]$_DFFE_PP_; u_broadcast.hop_write[0]$_DFF_P_ -> u_stage1/write$_SDFF_PP0_
    top>u_stage2         func   slow        248.41   125.41  u_reset.pipe_rst_n[2]$_DFF_P_ -> u_stage2/reset_n$_DFF_P_; u_broadcast.cb_even[101]$_DFFE_PP_ -> u_stage2/write_even[37]$_DFFE_PP_
    top>u_stage3         func   slow        291.29   129.87  u_broadcast.cb_odd[161]$_DFFE_PP_ -> u_stage3/write_odd[33]$_DFFE_PP_; u_reset.pipe_rst_n[3]$_DFF_P_ -> u_stage3/reset_n$_DFF_P_
    top>u_stage4         func   slow        327.59   126.45  u_broadcast.cb_odd[241]$_DFFE_PP_ -> u_stage4/write_odd[49]$_DFFE_PP_; u_broadcast.cb_odd[202]$_DFFE_PP_ -> u_stage4/write_odd[10]$_DFFE_PP_
    u_stage4>top         func   slow        394.59   119.69  u_stage4/u_handoff.out_beams[98]$_DFFE_PP_ -> u_packer.path_seen[14]$_DFF_P_; u_stage4/u_handoff.out_beams[105]$_DFFE_PP_ -> u_packer.path_seen[21]$_DFF_P_
    whole unit           func   fast        168.82     7.31  verdict PASS
    u_front>u_stage1     func   fast        518.71    43.38  u_front/u_issue.residual[34]$_DFFE_PP_ -> u_stage1/bank_residual[34]$_DFFE_PP_; u_front/u_issue.residual[63]$_DFFE_PP_ -> u_stage1/bank_residual[63]$_DFFE_PP_
    u_stage1>u_stage2    func   fast        518.09    38.40  u_stage1/u_handoff.out_beams[106]$_DFFE_PP_ -> u_stage2/bank_path[22]$_DFFE_PP_; u_stage1/u_handoff.out_beams[63]$_DFFE_PP_ -> u_stage2/bank_residual[63]$_DFFE_PP_
    u_stage2>u_stage3    func   fast        511.28    55.21  u_stage2/u_handoff.out_beams[106]$_DFFE_PP_ -> u_stage3/bank_path[22]$_DFFE_PP_; u_stage2/u_handoff.out_beams[63]$_DFFE_PP_ -> u_stage3/bank_residual[63]$_DFFE_PP_
    u_stage3>u_stage4    func   fast        514.03    51.90  u_stage3/u_handoff.out_beams[106]$_DFFE_PP_ -> u_stage4/bank_path[22]$_DFFE_PP_; u_stage3/u_handoff.out_beams[63]$_DFFE_PP_ -> u_stage4/bank_residual[63]$_DFFE_PP_
    top>u_front          func   fast        437.46    52.01  u_ingress.vec_data[169]$_DFFE_PP_ -> u_front/beat_data[169]$_DFF_P_; u_ingress.vec_data[216]$_DFFE_PP_ -> u_front/beat_data[216]$_DFF_P_
    u_front>top          func   fast        432.68    70.53  u_front/u_issue.issue_taken$_SDFF_PP0_ -> u_taken_relay.hop[0]$_DFF_P_; u_front/u_input.vec_ready$_DFF_P_ -> u_ingress.ready_seen$_DFF_P_
    top>u_stage1         func   fast        499.42    60.17  u_broadcast.cb_even[6]$_DFFE_PP_ -> u_stage1/write_even[6]$_DFFE_PP_; u_broadcast.hop_write[0]$_DFF_P_ -> u_stage1/write$_SDFF_PP0_
    top>u_stage2         func   fast        485.39    40.80  u_reset.pipe_rst_n[2]$_DFF_P_ -> u_stage2/reset_n$_DFF_P_; u_broadcast.cb_even[101]$_DFFE_PP_ -> u_stage2/write_even[37]$_DFFE_PP_
    top>u_stage3         func   fast        497.66    44.38  u_broadcast.cb_odd[161]$_DFFE_PP_ -> u_stage3/write_odd[33]$_DFFE_PP_; u_reset.pipe_rst_n[3]$_DFF_P_ -> u_stage3/reset_n$_DFF_P_
    top>u_stage4         func   fast        523.18    45.33  u_reset.pipe_rst_n[4]$_DFF_P_ -> u_stage4/reset_n$_DFF_P_; u_broadcast.cb_odd[202]$_DFFE_PP_ -> u_stage4/write_odd[10]$_DFFE_PP_
    u_stage4>top         func   fast        541.41    55.02  u_stage4/u_handoff.out_beams[102]$_DFFE_PP_ -> u_packer.path_seen[18]$_DFF_P_; u_stage4/u_handoff.out_scale[8]$_DFFE_PP_ -> u_packer.scale_seen[8]$_DFF_P_

Release runs
------------

``signoff run --release`` was then run at each level on the same build, each
with its own ``--out``, from a checkout of the same commit beside the locked
limits, with the renewed ``runs/signoff.csv`` in place, from about 00:30 to
01:40 UTC. Each compared its
figures with those that the sign-off run had recorded, and the ``lock`` and
``record`` checks passed at every level.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage``               ``SIGNOFF PASS rvq_stage: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults``
``rvq_front``               ``SIGNOFF PASS rvq_front: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults``
``rvq_top``                 ``SIGNOFF PASS rvq_top: 30 passed; not applicable: frozen,
                            antenna, rebuilt, faults``
==========================  ================================================================

The test command, ``.ci/run`` on a clean clone of the same commit with an
empty ``HOME``, passed 30 of 30 steps in 1,604 s (26.7 minutes), run beside
the top's release run.

Release 1.0
-----------

Release 1.0 was signed off by a ``make signoff`` on commit ``889b613`` (18:12
to 19:26 UTC on 23 December, 19 of 19 steps), after a first run on commit
``b853254`` had failed two steps in the project's make files: the front end
took ``REPAIR_CONTEXTS`` and ``SETUP_MARGIN`` from whichever make called it,
and the top ran a per-macro power check with no SRAM of its own. Its release
runs passed at every level. Its figures are those in parentheses above, with
flat timing at +5.60 ps setup and +6.16 ps hold.

Not run
-------

The sign-off command has no antenna rules for the kit, and no ``[[fault]]``
entries or frozen design are listed, so those checks are not applicable. Flat
timing judges setup and hold only, not slew, capacitance or fanout. The bench
on the flat netlist runs without cell or wire delays.
