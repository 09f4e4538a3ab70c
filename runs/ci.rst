Test command time
=================

The test command, ``.ci/run``, ran for 38 minutes 54 seconds on a clean
clone of commit ``936dd5d`` (release 1.3). The statement of work aims at 30
minutes on the developers' machine, 15 cores and 47 GB.

Before
------

``make ci`` ran in five phases, each waiting for the one before: the model,
then the function checks of every level beside the layout chains of the two
partitions (five jobs), then the top's layout chain, the unit's checks and the
fault cases one after the other. The times below come from that run's log
(start of each step) and its pass and fail marks (end).

======================  =======  =======
step                    start    length
======================  =======  =======
flow-rvq_stage          0:17     3:29
function-rvq_stage      0:17     10:35
function-rvq_top        0:17     19:52
early-rvq_stage         3:46     4:56
eco-rvq_stage           9:14     1:53
layout-rvq_stage        11:30    14:04
flow-rvq_top            25:35    1:08
layout-rvq_top          27:50    6:27
unit's checks           34:17    2:27
fault cases             36:44    2:10
======================  =======  =======

Three things set the length. The top's flow waited 22 minutes for the
partitions' whole phase, although it needs only their views, which were
ready after 3.5 minutes. The unit's checks and fault cases, 4.6 minutes of
mostly single-threaded work, ran one at a time at the end. The top's mutants
took 20 minutes on 3 cores, while the machine's other 12 were shared by up to
four other jobs.

The longest step that cannot be shortened is the sign-off command's exception
audit, one single-threaded run for each mode at SS, which takes about 5.5
minutes at the stage. With 3 cores the stage's layout run started the second
audit only after the first (16:16 to 16:22 and 16:22 to 16:28 in the first run
below), so that run needs 4.

After
-----

``make ci`` is now one graph of 42 steps (ci.mk). Each step waits only for
the steps whose results it reads, make runs up to seven at once, and the
partitions' function checks wait for their own flows so that the first
minutes' flows keep their cores. Every step leaves ``build/ci/STEP.time``
beside its log, and ``tools/ci_times.py`` prints the table below at the end
of the run; it fails if a step has no readable time. Every tool's thread count
is pinned: the flows at 4 (``THREADS``), the top's function checks at 6
cores, the stage's at 3, the front end's at 2, the early runs at 2 and the
layout runs at 4.

The stamps that decide whether a stage runs again now write their new hash
under the shell's process number, so that two makes that check one stamp at
once (the top's flow and a partition's ECO, for example) cannot remove each
other's file.

No check and no level was dropped: the 42 steps are those of release 1.3,
with ``eco-top-frozen-fault`` renamed ``eco-top-unchanged-fault``.

=========================  =======================  ==========  =========
run                        commit                   length      steps
=========================  =======================  ==========  =========
release 1.3 (before)       ``936dd5d``              38:54       40 of 42
first graph, 6 jobs        ``6e4d88d``              19:56       42 of 42
7 jobs, layout on 4 cores  ``2a00a88``              14:01       42 of 42
the same, records added    ``3f2d00f``              12:45       42 of 42
the same, machine idle     ``821007e``              14:05       42 of 42
=========================  =======================  ==========  =========

In the first graph's run the stage's layout run waited 1.4 minutes for a job
slot and then ran its two audits one after the other, and was the last step to
end (4:27 to 19:51). The second run (``.ci/run`` on a clean clone, empty
``HOME``, ``build/`` a fresh link) ran beside the top's sign-off run of
release 1.3.1 and a layout experiment of four threads. A later run on
``821007e`` with the machine otherwise idle took 14:05, so the steps' lengths
vary by about a minute between runs, and the runs beside other work were not
measurably slower. The second run's longest steps, from the table that the
run printed:

======================  =======  =======
step                    start    length
======================  =======  =======
flow-rvq_stage          0:01     1:51
function-rvq_top        0:07     9:53
flow-rvq_top            1:53     2:16
eco-rvq_stage           1:52     1:55
function-rvq_stage      1:53     6:32
early-rvq_stage         2:01     3:43
layout-rvq_stage        4:24     9:32
layout-rvq_top          6:02     4:29
handoff-unit            7:31     1:16
check-faults            7:31     1:36
======================  =======  =======

``make ci`` took 13:56 of it. The path that sets the length is the stage's
flow, its ECO and its layout run (1:51, 1:55 and 9:32, with 37 seconds' wait
for a slot); the top's mutants end four minutes earlier.
