Sign-off run
============

Release 1.2 is signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit ``bb0c1b4`` beside the locked limits, with ``build/`` a
fresh link. It ran from 04:43 to 06:08 UTC on 24 December (85 minutes, with
the test command running beside it for half an hour) and passed all 20 of its
steps. Every level gives SIGNOFF PASS, ``lock`` included, and the top's
``levels`` check is tied to the partitions' runs of the same make.
``--record`` renewed ``runs/signoff.csv``, because the change moves every
level's area, power and slack on purpose (run record "Margin, area and
power"), so the ``record`` check was not applicable in this run.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage``               ``SIGNOFF PASS rvq_stage: 28 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults, record``
``rvq_front``               ``SIGNOFF PASS rvq_front: 28 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults, record``
``rvq_top``                 ``SIGNOFF PASS rvq_top: 29 passed; not applicable: frozen,
                            antenna, rebuilt, faults, record``
==========================  ================================================================

Figures
-------

Setup is at SS in the functional mode and hold is the worst of SS and FF. The
partitions' setup and hold are their own sign-off runs, and the top's are
timed with the partitions' timing views. Release 1.1's figures are in
parentheses.

===========================  ==============  ==============  ==============  ==========================
figure                       stage           front end       top             limit
===========================  ==============  ==============  ==============  ==========================
setup slack (ps)             +11.2 (+1.8)    +11.6 (+20.4)   +22.4 (+44.0)   0
hold slack (ps)              +6.6 (+3.2)     +7.2 (+7.5)     +9.8 (+7.9)     0
cell area (um2)              4,648.7         1,843.6         3,052.3         --
                             (4,878.5)       (1,938.8)       (2,983.6)
power at the workload (mW)   44.43 (48.49)   16.04 (15.97)   197.60          --
                                                             (213.55)
IR drop (%)                  0.54 (0.57)     0.89 (0.89)     1.54 (1.64)     1 (partitions), 2 (top)
mutants, all / control (%)   96.7/80         96.7/90         86.7/85         85/70
coverage, lines/branches     100/100         100/99.4        100/99.7        90/90
(%)
synthesized cells            23,880          8,756           9,928 own       48,000, 18,000, 20,000
die area (um2)               11,944          3,822.1         66,244          the frozen outlines
===========================  ==============  ==============  ==============  ==========================

The top's power is the unit's: its own cells and each partition copy's own
run. The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
floorplan, scan and reset checks    PASS at every level; the scan shift moved all 31,680 scan flops
                                    through the 80 chains
equivalence                         the last netlist of every level equals its RTL
per-macro power                     stage and front end pass (each SRAM at or above its estimate)
clock distribution                  PASS: partition pins spread 8.8 ps (SS) and 5.6 ps (FF), slew
                                    at most 14.0 ps, port registers within 14.8 ps of the mean
flat timing                         PASS: func SS setup +6.33 ps, FF hold +6.82 ps; the same in
                                    shift; every mode and corner passes
port budgets                        PASS: 21,240 arrivals of the stage's four slots and 2,190 of the
                                    front end, func and shift at SS, TT and FF, all within budget
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries, 2,405 to 2,412
                                    subvectors each
hand-off package and load check     the load gives every flat slack back with an offset of 0.00 ps
==================================  ===============================================================

Flat timing excerpt
-------------------

The worst setup and hold path of every crossing in the functional mode at SS
and FF, from the package's ``timing/crossings.txt`` of this run (setup and
hold slack in ps; stages 1 to 3 have no path to the top's registers)::

    whole unit           func   slow          6.33    19.96  verdict PASS
    u_front>u_stage1     func   slow        352.68   123.95  u_front/u_issue.residual[39]$_DFFE_PP_ -> u_stage1/bank_residual[39]$_DFFE_PP_; u_front/u_issue.residual[35]$_DFFE_PP_ -> u_stage1/bank_residual[35]$_DFFE_PP_
    u_stage1>u_stage2    func   slow        307.99   128.97  u_stage1/u_handoff.out_beams[444]$_DFFE_PP_ -> u_stage2/bank_path[84]$_DFFE_PP_; u_stage1/u_handoff.out_beams[272]$_DFFE_PP_ -> u_stage2/bank_residual[168]$_DFFE_PP_
    u_stage2>u_stage3    func   slow        292.48   132.98  u_stage2/u_handoff.out_beams[444]$_DFFE_PP_ -> u_stage3/bank_path[84]$_DFFE_PP_; u_stage2/u_handoff.out_beams[361]$_DFFE_PP_ -> u_stage3/bank_residual[205]$_DFFE_PP_
    u_stage3>u_stage4    func   slow        307.87   131.78  u_stage3/u_handoff.out_beams[444]$_DFFE_PP_ -> u_stage4/bank_path[84]$_DFFE_PP_; u_stage3/u_handoff.out_beams[272]$_DFFE_PP_ -> u_stage4/bank_residual[168]$_DFFE_PP_
    top>u_front          func   slow        230.59   110.61  u_ingress.vec_valid$_DFF_P_ -> u_front/beat_valid$_SDFF_PP0_; u_ingress.vec_data[204]$_DFFE_PP_ -> u_front/beat_data[204]$_DFF_P_
    u_front>top          func   slow        140.19   153.80  u_front/u_issue.issue_taken$_SDFF_PP0_ -> u_taken_relay.hop[0]$_DFF_P_; u_front/u_input.vec_ready$_DFF_P_ -> u_ingress.ready_seen$_DFF_P_
    top>u_stage1         func   slow        278.11   133.57  u_broadcast.cb_odd[58]$_DFFE_PP_ -> u_stage1/write_odd[58]$_DFFE_PP_; u_broadcast.cb_even[50]$_DFFE_PP_ -> u_stage1/write_even[50]$_DFFE_PP_
    top>u_stage2         func   slow        276.53   137.56  u_broadcast.cb_odd[91]$_DFFE_PP_ -> u_stage2/write_odd[27]$_DFFE_PP_; scan_head[29]$_DFF_P_ -> u_stage2/u_sequencer.last[8]$_DFF_P_
    top>u_stage3         func   slow        258.33   138.62  u_broadcast.cb_odd[184]$_DFFE_PP_ -> u_stage3/write_odd[56]$_DFFE_PP_; u_broadcast.cb_even[158]$_DFFE_PP_ -> u_stage3/write_even[30]$_DFFE_PP_
    top>u_stage4         func   slow        276.33   142.08  u_broadcast.cb_odd[225]$_DFFE_PP_ -> u_stage4/write_odd[33]$_DFFE_PP_; u_broadcast.cb_even[242]$_DFFE_PP_ -> u_stage4/write_even[50]$_DFFE_PP_
    u_stage4>top         func   slow        363.78   132.82  u_stage4/u_handoff.out_beams[114]$_DFFE_PP_ -> u_packer.path_seen[30]$_DFF_P_; u_stage4/u_handoff.out_beams[99]$_DFFE_PP_ -> u_packer.path_seen[15]$_DFF_P_
    whole unit           func   fast        176.65     6.82  verdict PASS
    u_front>u_stage1     func   fast        505.94    66.58  u_front/u_issue.out_set$_DFFE_PP_ -> u_stage1/subvector_set$_DFFE_PP_; u_front/u_issue.residual[35]$_DFFE_PP_ -> u_stage1/bank_residual[35]$_DFFE_PP_
    u_stage1>u_stage2    func   fast        504.24    53.21  u_stage1/u_handoff.out_beams[99]$_DFFE_PP_ -> u_stage2/bank_path[15]$_DFFE_PP_; u_stage1/u_handoff.out_beams[272]$_DFFE_PP_ -> u_stage2/bank_residual[168]$_DFFE_PP_
    u_stage2>u_stage3    func   fast        492.45    57.91  u_stage2/u_handoff.out_beams[99]$_DFFE_PP_ -> u_stage3/bank_path[15]$_DFFE_PP_; u_stage2/u_handoff.out_beams[361]$_DFFE_PP_ -> u_stage3/bank_residual[205]$_DFFE_PP_
    u_stage3>u_stage4    func   fast        504.59    55.26  u_stage3/u_handoff.out_beams[99]$_DFFE_PP_ -> u_stage4/bank_path[15]$_DFFE_PP_; u_stage3/u_handoff.out_beams[272]$_DFFE_PP_ -> u_stage4/bank_residual[168]$_DFFE_PP_
    top>u_front          func   fast        460.49    40.22  u_ingress.vec_valid$_DFF_P_ -> u_front/beat_valid$_SDFF_PP0_; u_ingress.vec_data[206]$_DFFE_PP_ -> u_front/beat_data[206]$_DFF_P_
    u_front>top          func   fast        385.82    77.06  u_front/u_issue.issue_taken$_SDFF_PP0_ -> u_taken_relay.hop[0]$_DFF_P_; u_front/u_input.vec_ready$_DFF_P_ -> u_ingress.ready_seen$_DFF_P_
    top>u_stage1         func   fast        485.31    67.95  u_broadcast.cb_odd[58]$_DFFE_PP_ -> u_stage1/write_odd[58]$_DFFE_PP_; u_broadcast.cb_even[50]$_DFFE_PP_ -> u_stage1/write_even[50]$_DFFE_PP_
    top>u_stage2         func   fast        482.08    69.90  u_broadcast.cb_even[88]$_DFFE_PP_ -> u_stage2/write_even[24]$_DFFE_PP_; scan_head[29]$_DFF_P_ -> u_stage2/u_sequencer.last[8]$_DFF_P_
    top>u_stage3         func   fast        472.81    73.12  u_broadcast.cb_odd[184]$_DFFE_PP_ -> u_stage3/write_odd[56]$_DFFE_PP_; u_broadcast.cb_even[158]$_DFFE_PP_ -> u_stage3/write_even[30]$_DFFE_PP_
    top>u_stage4         func   fast        472.58    69.17  u_broadcast.cb_odd[238]$_DFFE_PP_ -> u_stage4/write_odd[46]$_DFFE_PP_; scan_head[62]$_DFF_P_ -> u_stage4/u_handoff.out_start$_DFF_P_
    u_stage4>top         func   fast        538.17    54.38  u_stage4/u_handoff.out_beams[100]$_DFFE_PP_ -> u_packer.path_seen[16]$_DFF_P_; u_stage4/u_handoff.out_beams[108]$_DFFE_PP_ -> u_packer.path_seen[24]$_DFF_P_

Release runs
------------

``signoff run --release`` was then run at each level on the same build, each
with its own ``--out``, in the same clone with the renewed
``runs/signoff.csv`` in place. Each started once its own level's steps of
the make had finished, beside the make's later steps. Each compared its figures with those that the sign-off run had recorded,
and the ``lock`` and ``record`` checks passed at every level.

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
empty ``HOME`` and ``build/`` a fresh link, passed 30 of 30 steps in 31.4
minutes, run beside the top's release run.

Release 1.1
-----------

Release 1.1 was signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``959e07d`` (70 minutes, 20 of 20 steps). That clone
stood outside the project's folder, so its ``lock`` check was not applicable;
the release runs, from a checkout beside the locked limits, passed it. Its
figures are those in parentheses above, with flat timing at +15.26 ps setup
and +7.31 ps hold.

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
