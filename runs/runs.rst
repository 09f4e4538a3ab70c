Runs
====

Each row is the last run of its kind at the level. Timing is at SS with 5%
derates and 20 ps of setup uncertainty; hold is the worst of SS and FF.
Placement rows are on ideal clocks. Routed rows are the flow's final reports
on extracted parasitics. Overflow is global routing's last count of
overflowing tracks. Area is that of the standard cells and taps.

==========  ============  ========  ========  =========  ========  ==========  ==========
level       reached       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC         area (um2)
==========  ============  ========  ========  =========  ========  ==========  ==========
rvq_stage   placement     -3.1      -3.1      -12.8      --        not routed  4,387
rvq_front   placement     +34.9     0.0       -12.0      --        not routed  1,723
rvq_top     placement     +141.9    0.0       -12.6      --        not routed  2,435
rvq_stage   final         +6.9      0.0       +6.6       1         0           4,913
rvq_stage   final, 15ps   +17.6     0.0       +6.0       2         0           4,910
rvq_front   final         +16.5     0.0       +7.4       1         0           1,971
rvq_top     final         +54.6     0.0       +7.9       4         0           3,156
unit flat   final         -3.7      -16.5     +6.6       --        --          --
rvq_top     final, 15ps   +48.3     0.0       +8.0       1         0           3,147
unit flat   final, 15ps   +4.3      0.0       +6.0       --        --          --
rvq_stage   final, slot   +5.6      0.0       +6.2       1         0           4,916
rvq_front   final, slot   +16.5     0.0       +7.4       0         0           1,971
rvq_top     final, clk    +29.6     0.0       +8.0       3         0           3,095
unit flat   final, slot   +5.60     0.0       +6.16      --        --          --
rvq_stage   final, 1.1    +2.6      0.0       +3.8       1         0           4,933
rvq_front   final, 1.1    +15.3     0.0       +7.3       1         0           1,974
rvq_top     final, 1.1    +26.8     0.0       +8.0       3         0           3,174
unit flat   final, 1.1    +15.26    0.0       +7.31      --        --          --
rvq_stage   final, 1.2    +6.3      0.0       +6.8       1         0           4,703
rvq_front   final, 1.2    +7.0      0.0       +6.9       1         0           1,879
rvq_top     final, 1.2    +31.2     0.0       +7.9       1         0           3,242
unit flat   final, 1.2    +6.33     0.0       +6.82      --        --          --
rvq_top     final, 1.4    +37.9     0.0       +8.5       1         0           3,178
unit flat   final, 1.4    +6.33     0.0       +6.82      --        --          --
rvq_top     final, 1.4.1  +31.5     0.0       +8.8       3         0           3,145
unit flat   final, 1.4.1  +6.33     0.0       +6.82      --        --          --
rvq_stage   final, 1.5    +6.3      0.0       +6.8       --        0           4,751
rvq_front   final, 1.5    +7.0      0.0       +6.9       --        0           1,898
rvq_top     final, 1.5    +34.2     0.0       +8.2       3         0           3,216
unit flat   final, 1.5    +6.33     0.0       +6.82      --        --          --
rvq_top     final, 1.5.1  +34.2     0.0       +8.2       --        0           3,216
unit flat   final, 1.5.1  +6.33     0.0       +6.82      --        --          --
==========  ============  ========  ========  =========  ========  ==========  ==========

Rows marked 15ps follow the stage's 15 ps setup margin, which the flat
timing record explains. Rows marked slot and clk are the builds of the sign-off
run (commit ``889b613``): the stage repaired in its first-slot context without
margin, and the top with a driver of its own at every partition clock pin.
Rows marked 1.1 are the builds of release 1.1's sign-off run (commit
``959e07d``): the broadcast beside its pins, the port budgets from the
measured arrivals and the partitions' trees brought to one insertion.
Rows marked 1.2 are the builds of release 1.2's sign-off run (commit
``bb0c1b4``): clock gates as leaves of the partitions' trees, hold repair with
delay cells, the scan heads and the new port budgets. Rows marked 1.3 are the
ECO of release 1.3's sign-off run (commit ``936dd5d``) on those databases,
whose top is release 1.2's unchanged; its global route was incremental and
reported no overflow figure. Release 1.3.1's sign-off run (commit
``2a00a88``) rebuilt the same databases, and every figure equals those rows.
The row marked 1.4 is the top of release 1.4's sign-off run (commit
``b970218``), laid out again with the trunk clock on the ECO partitions'
views, its timing on sign-off's extraction one mode and corner a session;
the partitions' rows are release 1.2's with the ECO, unchanged. Its three
sibling builds are in the run record "Release 1.4 clock". The row marked
1.4.1 is the top of release 1.4.1's sign-off run (commit ``77068f8``), laid
out the same way with release 1.4.1's taps; its siblings are in the run
record "Release 1.4.1 clock". The rows marked 1.5 are release 1.5's sign-off
run (commit ``b905f88``): the partitions with their spares, routed
incrementally on the release 1.3 ECO's layout (no global route of their
own), and the top laid out again on them with its own spares (run record
"Release 1.5 spare cells"). The rows marked 1.5.1 are release 1.5.1's
sign-off run (commit ``e8c4812``): release 1.5's top with the metal-only ECO,
whose 21 nets were routed incrementally, and the unit on it (run record
"Release 1.5.1 result set ECO"). Release 1.5.2's sign-off run (commit
``b037e0c``) laid the top out again with the mended hold aims, and every
figure equals those rows (run record "Release 1.5.2 hold aims").

The test command's runs, each ``.ci/run`` on a clean clone with an empty
``HOME`` and ``build/`` a fresh link:

=========================  ==========  ==========  ============================================
commit                     length      steps       note
=========================  ==========  ==========  ============================================
``936dd5d`` (release 1.3)  38:54       40 of 42    five phases one after the other; two fault
                                                   cases read paths that had moved
``6e4d88d``                19:56       42 of 42    one graph of steps, six at once
``2a00a88``                14:01       42 of 42    seven at once, layout checks on four cores;
                                                   beside the top's sign-off run
``3f2d00f``                12:45       42 of 42    the same; beside the top's release run
``821007e``                14:05       42 of 42    the same; machine otherwise idle
``b292cb7``                13:11       41 of 41    release 1.4's top laid out again on the ECO
                                                   views (before its repair on sign-off's
                                                   extraction); the unchanged check gone
``fb4f8b1``                12:30       41 of 41    release 1.4's design and records; beside
                                                   the top's release run at first
``4b9c8f7``                21:58       41 of 41    release 1.4.1's design and records; beside
                                                   the top's release run for 16 minutes
``c628362``                21:05       42 of 42    release 1.5's design and records; beside
                                                   the three release runs
``4a1c813``                24:41       47 of 48    release 1.5.1's ECO; the project's own
                                                   equivalence of its top with the patched RTL
                                                   ended without a proof
``e0b2c17``                20:45       49 of 49    release 1.5.1's design and records; beside
                                                   the top's release run
``6788cd2``                41:48       49 of 49    release 1.5.2's mended hold aims and the
                                                   top's new check; beside the top's release
                                                   run for 40 minutes
``80ae8f6``                36:56       49 of 49    release 1.5.2 named by commit; machine
                                                   otherwise idle, the stage's layout checks
                                                   15:36 and its ECO 9:28
=========================  ==========  ==========  ============================================

Records: ``rvq_stage_place.rst``, ``rvq_front_place.rst``,
``rvq_top_place.rst`` (first placements), ``route.rst`` (routing and the first
sign-off runs), ``rvq_top_route.rst`` (the unit's pin access and congestion),
``flat_timing.rst`` (flat timing of the unit and its clock),
``bench_checks.rst`` (checks inside the unit on the bench),
``port_budgets.rst`` (the broadcast placement and the port budgets),
``signoff.rst`` (the sign-off run and the release runs),
``ci.rst`` (the test command's step times before and after release 1.3.1),
``eco_1.3.rst`` (release 1.3: the ECO, its frozen figures, the shift and exit
checks, shift power, equivalence and the timing correlation),
``margin_area_power.rst`` (release 1.2: the accounting, the stage's margin,
area and power), ``accounting_1.1.rst``, ``accounting_1.2.rst`` and
``accounting_1.4.rst`` and ``accounting_1.4.1.rst`` (the accounting's output
for each release; 1.4 and 1.4.1 the top alone), ``clock_1.4.rst`` (release
1.4: the top's clock builds side by side, the trials, the correlation and the
hold accounting), ``clock_1.4.1.rst`` (release 1.4.1: the clock power by
part, the attempts, the four builds against the enforced clock check, the
hold buffers by cause, the correlation and the common-path credit),
``spares_1.5.rst`` (release 1.5: the spares of each level, the builds of the
top, the top against release 1.4.1 and the causes of its rises),
``metal_1.5.1.rst`` (release 1.5.1: the spares used, the rewired nets, the
builds and the timing before and after), ``hold_aims_1.5.2.rst`` (release
1.5.2: the hold aims' fault, its mend, the check that stops on it and the
top laid out again).
