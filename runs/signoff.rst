Sign-off run
============

The design is signed off by one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``889b613``, with ``build/`` a fresh link and the
locked limits copied in. It ran from 18:12 to 19:26 UTC on 23 December
(74.5 minutes) and passed all 19 of its steps. Every level gives SIGNOFF
PASS, the top with its ``levels`` check tied to the partitions' runs of the
same make. ``--record`` renewed ``runs/signoff.csv``, so the ``record``
check was not applicable in this run. The release runs below compare against
those figures.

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
timed with the partitions' timing views.

===========================  ==========  ==========  ==========  ==========================
figure                       stage       front end   top         limit
===========================  ==========  ==========  ==========  ==========================
setup slack (ps)             +9.2        +21.6       +39.1       0
hold slack (ps)              +6.1        +7.6        +7.9        0
IR drop, VDD / VSS (%)       0.56/0.55   0.89/0.76   1.60/1.64   1 (partitions), 2 (top)
power at the workload (mW)   48.4        16.0        212.9       --
mutants, all / control (%)   96.7/80     96.7/90     86.7/85     85/70
coverage, lines/branches     100/100     100/99.4    100/99.7    90/90
(%)
synthesized cells            23,880      8,756       9,791 own   72,000, 27,000, 30,000
die area (um2)               11,944      3,822.1     66,244      the frozen outlines
===========================  ==========  ==========  ==========  ==========================

The project's own scripts in the same run:

==================================  ===============================================================
step                                result
==================================  ===============================================================
floorplan, scan and reset checks    PASS at every level (top: 13 of 13 floorplan items)
equivalence                         the last netlist of every level equals its RTL
per-macro power                     stage and front end pass (each SRAM at or above its estimate)
clock distribution                  PASS: partition pins spread 8.7 ps (SS) and 4.7 ps (FF), slew
                                    at most 20.8 ps, port registers within 14.7 ps of the mean
flat timing                         PASS: func SS setup +5.60 ps, FF hold +6.16 ps; shift SS setup
                                    +4,683.2 ps; every mode and corner passes
bench on the flat netlist           11 of 11 runs pass, 2,112 cycles per vector
bench checks, RTL and flat          4 cycles at all five handoff boundaries, 2,405 to 2,412
                                    subvectors each
hand-off package and load check     package built in 16 s; the load gives every flat slack back with
                                    an offset of 0.00 ps
==================================  ===============================================================

Flat timing excerpt
-------------------

The worst setup and hold path of every crossing in the functional mode at SS
and FF, from the package's ``timing/crossings.txt`` of this run (setup and
hold slack in ps; stages 1 to 3 have no path to the top's registers)::

    crossing             mode   corner       setup     hold  setup path; hold path
    whole unit           func   slow          5.60    15.17  verdict PASS
    u_front>u_stage1     func   slow        331.37   128.54  u_front/u_issue.residual[34]$_DFFE_PP_ -> u_stage1/bank_residual[34]$_DFFE_PP_; u_front/u_issue.residual[3]$_DFFE_PP_ -> u_stage1/bank_residual[3]$_DFFE_PP_
    u_stage1>u_stage2    func   slow        318.81   130.96  u_stage1/u_handoff.out_beams[339]$_DFFE_PP_ -> u_stage2/bank_path[71]$_DFFE_PP_; u_stage1/u_handoff.out_set$_DFFE_PP_ -> u_stage2/subvector_set$_DFFE_PP_
    u_stage2>u_stage3    func   slow        327.21   132.97  u_stage2/u_handoff.out_beams[339]$_DFFE_PP_ -> u_stage3/bank_path[71]$_DFFE_PP_; u_stage2/u_handoff.out_set$_DFFE_PP_ -> u_stage3/subvector_set$_DFFE_PP_
    u_stage3>u_stage4    func   slow        315.39   145.31  u_stage3/u_handoff.out_beams[339]$_DFFE_PP_ -> u_stage4/bank_path[71]$_DFFE_PP_; u_stage3/u_handoff.out_set$_DFFE_PP_ -> u_stage4/subvector_set$_DFFE_PP_
    top>u_front          func   slow        103.77   116.25  u_credit_relay.hop[3]$_DFF_P_ -> u_front/credit$_SDFF_PP0_; u_ingress.vec_data[219]$_DFFE_PP_ -> u_front/beat_data[219]$_DFF_P_
    u_front>top          func   slow        194.18   136.00  u_front/u_issue.issue_taken$_SDFF_PP0_ -> u_taken_relay.hop[0]$_DFF_P_; u_front/u_input.vec_ready$_DFF_P_ -> u_ingress.ready_seen$_DFF_P_
    top>u_stage1         func   slow        145.99   134.28  u_broadcast.cb_even[41]$_DFFE_PP_ -> u_stage1/write_even[41]$_DFFE_PP_; u_broadcast.cb_odd[38]$_DFFE_PP_ -> u_stage1/write_odd[38]$_DFFE_PP_
    top>u_stage2         func   slow         70.16   136.51  u_broadcast.cb_odd[92]$_DFFE_PP_ -> u_stage2/write_odd[28]$_DFFE_PP_; u_broadcast.cb_set[1]$_DFFE_PP_ -> u_stage2/write_set$_DFFE_PP_
    top>u_stage3         func   slow         60.52   122.67  u_broadcast.cb_even[157]$_DFFE_PP_ -> u_stage3/write_even[29]$_DFFE_PP_; u_broadcast.cb_odd[159]$_DFFE_PP_ -> u_stage3/write_odd[31]$_DFFE_PP_
    top>u_stage4         func   slow        104.73   119.04  u_broadcast.hop_write[15]$_DFF_P_ -> u_stage4/write$_SDFF_PP0_; u_broadcast.cb_even[195]$_DFFE_PP_ -> u_stage4/write_even[3]$_DFFE_PP_
    u_stage4>top         func   slow        412.18   100.42  u_stage4/u_handoff.out_beams[84]$_DFFE_PP_ -> u_packer.path_seen[0]$_DFF_P_; u_stage4/u_handoff.out_beams[107]$_DFFE_PP_ -> u_packer.path_seen[23]$_DFF_P_
    whole unit           func   fast        176.95     6.16  verdict PASS
    u_front>u_stage1     func   fast        508.49    55.86  u_front/u_issue.residual[34]$_DFFE_PP_ -> u_stage1/bank_residual[34]$_DFFE_PP_; u_front/u_issue.out_scale[3]$_DFFE_PP_ -> u_stage1/bank_scale[3]$_DFFE_PP_
    u_stage1>u_stage2    func   fast        505.35    56.76  u_stage1/u_handoff.out_beams[335]$_DFFE_PP_ -> u_stage2/bank_path[67]$_DFFE_PP_; u_stage1/u_handoff.out_beams[211]$_DFFE_PP_ -> u_stage2/bank_path[35]$_DFFE_PP_
    u_stage2>u_stage3    func   fast        505.61    63.76  u_stage2/u_handoff.out_beams[335]$_DFFE_PP_ -> u_stage3/bank_path[67]$_DFFE_PP_; u_stage2/u_handoff.out_beams[211]$_DFFE_PP_ -> u_stage3/bank_path[35]$_DFFE_PP_
    u_stage3>u_stage4    func   fast        508.86    60.81  u_stage3/u_handoff.out_beams[335]$_DFFE_PP_ -> u_stage4/bank_path[67]$_DFFE_PP_; u_stage3/u_handoff.out_beams[211]$_DFFE_PP_ -> u_stage4/bank_path[35]$_DFFE_PP_
    top>u_front          func   fast        379.22    42.18  u_credit_relay.hop[3]$_DFF_P_ -> u_front/credit$_SDFF_PP0_; u_ingress.vec_data[192]$_DFFE_PP_ -> u_front/beat_data[192]$_DFF_P_
    u_front>top          func   fast        433.70    60.53  u_front/u_issue.issue_taken$_SDFF_PP0_ -> u_taken_relay.hop[0]$_DFF_P_; u_front/u_input.vec_ready$_DFF_P_ -> u_ingress.ready_seen$_DFF_P_
    top>u_stage1         func   fast        423.40    59.57  u_broadcast.cb_even[41]$_DFFE_PP_ -> u_stage1/write_even[41]$_DFFE_PP_; u_broadcast.cb_odd[38]$_DFFE_PP_ -> u_stage1/write_odd[38]$_DFFE_PP_
    top>u_stage2         func   fast        372.81    57.00  u_broadcast.cb_odd[109]$_DFFE_PP_ -> u_stage2/write_odd[45]$_DFFE_PP_; u_broadcast.cb_set[1]$_DFFE_PP_ -> u_stage2/write_set$_DFFE_PP_
    top>u_stage3         func   fast        367.87    52.10  u_broadcast.cb_even[157]$_DFFE_PP_ -> u_stage3/write_even[29]$_DFFE_PP_; u_broadcast.cb_odd[159]$_DFFE_PP_ -> u_stage3/write_odd[31]$_DFFE_PP_
    top>u_stage4         func   fast        376.83    47.63  u_broadcast.hop_write[15]$_DFF_P_ -> u_stage4/write$_SDFF_PP0_; u_broadcast.cb_even[195]$_DFFE_PP_ -> u_stage4/write_even[3]$_DFFE_PP_
    u_stage4>top         func   fast        552.64    43.23  u_stage4/u_handoff.out_beams[106]$_DFFE_PP_ -> u_packer.path_seen[22]$_DFF_P_; u_stage4/u_handoff.out_kv$_DFFE_PP_ -> u_packer.kv_seen$_DFF_P_

Failures and fixes
------------------

The first ``make signoff`` from a clean checkout (commit ``b853254``, 16:41
to 17:59 UTC, 78 minutes) passed 18 of its 20 steps. Both failures were in the
project's make files, not the design:

``signoff-rvq_top``, ``levels``
  ``rvq_front: no run of its own has judged this GDS``. The front end took
  ``REPAIR_CONTEXTS`` and ``SETUP_MARGIN`` by ``?=`` from whichever make
  called it. Called from ``make signoff`` it received the stage's first-slot
  context, and called from the top it received none, so the top's flow
  rebuilt the front end after the front end's own sign-off run. The front end
  now sets both itself (commit ``889b613``), and in the second run the top's
  flow rebuilt no partition.

``macro-power-rvq_top``
  ``fail: no SRAM instance in the power report``. All 18 SRAMs stand in the
  partitions and are checked at their own levels, so the top no longer runs
  the per-macro check.

=======================  ==============  ==============
figure                   first run       second run
=======================  ==============  ==============
steps passed             18 of 20        19 of 19
``rvq_top`` verdict      SIGNOFF FAIL    SIGNOFF PASS
                         (levels)
``rvq_top`` setup/hold   +39.1/+7.9 ps   +39.1/+7.9 ps
``rvq_top`` power        197.0 mW        212.9 mW
=======================  ==============  ==============

The top's power differs because only a run with its levels tied adds the
partitions' own power runs.

Compared with the runs recorded before this work (commit ``3fb8d10``), the
stage's setup slack fell from +20.6 to +9.2 ps when its 15 ps setup margin was
replaced by the first-slot repair context, and the top's from +41.3 to +39.1
ps with the new clock distribution. Flat setup rose from +4.25 to +5.60 ps.

Release runs
------------

``signoff run --release`` was then run at each level on the same build, each
with its own ``--out``, from 18:51 to 19:49 UTC. Each compared its figures
with those that the sign-off run had recorded, and the ``record`` check
passed at every level.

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

Not run
-------

The sign-off command has no antenna rules for the kit, and no ``[[fault]]``
entries or frozen design are listed, so those checks are not applicable. Flat
timing judges setup and hold only, not slew, capacitance or fanout. The bench
on the flat netlist runs without cell or wire delays.
