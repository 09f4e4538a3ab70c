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
with its own ``--out``.

==========================  ================================================================
level                       verdict line
==========================  ================================================================
``rvq_stage``               running; its verdict is not yet recorded
``rvq_front``               ``SIGNOFF PASS rvq_front: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults``
``rvq_top``                 running; its verdict is not yet recorded
==========================  ================================================================

Not run
-------

The sign-off command has no antenna rules for the kit, and no ``[[fault]]``
entries or frozen design are listed, so those checks are not applicable. Flat
timing judges setup and hold only, not slew, capacitance or fanout. The bench
on the flat netlist runs without cell or wire delays.
