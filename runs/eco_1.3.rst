Release 1.3 ECO
===============

Release 1.3 holds every memory enable at 0 while ``scan_en`` is 1
(specification, Memories in scan test). In release 1.2 each stage SRAM's
``ce_in`` and ``we_in`` came straight from scan flops, so every shift cycle
could read or write a codebook, and the two-ports' ``ren_in`` likewise. The
change was made as an ECO on the routed release 1.2 databases. Every figure
below is from the sign-off run on commit ``936dd5d`` (run record "Sign-off
run") unless another run is named.

Patch and netlist change
------------------------

``eco/rtl.patch`` adds ``enable & ~scan_en`` and ``write_enable & ~scan_en`` to
``rvq_sram_1p_256x64`` and ``read_enable & ~scan_en`` to ``rvq_sram_2p_128x64``
(whose write pin was gated in 1.2). Resynthesis of the patched copy with the
base settings turns the polarity inverter behind each enable register into a
NOR gate with ``scan_en``. The ECO places the gates at the macro pins instead,
so each macro gets an ``INVx1`` of a buffered ``scan_en`` branch and an
``AND2x2`` in front of each gated pin. Each new cell takes the nearest stretch
of whole fill cells of its own width.

=================  =====================  ===========================  =============================
level              cells added            distance to the pin (um)     nets routed again
=================  =====================  ===========================  =============================
``rvq_stage``      4 INVx1, 8 AND2x2      ANDs 1.55 to 2.28, INVs      21 (8 enable nets, 12 new,
                                          1.70 to 6.05                 1 ``scan_en`` branch)
``rvq_front``      2 INVx1, 2 AND2x2      ANDs 1.37 and 1.64, INVs     7
                                          2.07 and 3.75
=================  =====================  ===========================  =============================

The incremental global route and the detailed route each took about a second,
with 0 router violations. No repair was needed: the new paths keep 332 ps of
setup at SS and 31.8 ps of hold at FF through the ANDs (``make eco-timing``).

Frozen and goals
----------------

==================  ===============  =============  ===============  =================  =============
level               ``cells_added``  removed,       ``cells_moved``  ``nets_rerouted``  frozen items
                                     resized
==================  ===============  =============  ===============  =================  =============
``rvq_stage.eco``   12 (at most 12)  0, 0           0                21 (at most 42)    6 of 6 pass
``rvq_front.eco``   4 (at most 4)    0, 0           0                7 (at most 14)     6 of 6 pass
``rvq_top.eco``     --               --             --               --                 not run
==================  ===============  =============  ===============  =================  =============

At the top, frozen stops with ``frozen.start is the final layout itself``: the
top's DEF is release 1.2's byte for byte. ``make eco-top-frozen`` compares every
file of the top's database and both partition abstracts with release 1.2's
instead, and all ten are equal. Its fault case moves one component by one
database unit in a copy and must fail. The row stood in ``signoff/pending``
with a ``tool:`` reason. Release 1.3.1 removed the top's frozen table and
goals, since the ECO does not change the top, and renamed the comparison
``make eco-top-unchanged``.

First attempt
-------------

The first ECO build let each inverter take the nearest net of the ``scan_en``
tree, which was the net of the partition's ``scan_en`` pin itself. The stage
sign-off passed, but the pin's capacitance in the stage's timing view rose
from 16.2 to 37.1 fF and its allowed transition fell from 287 to 183 ps, and
the top's sign-off failed ``electrical``::

    fail slew/func/SS: 2 pins over; worst u_stage4/scan_en 0.1963 ns (at most 0.1832),
         u_stage1/scan_en 0.1956 ns (at most 0.1832)

The inverters now load only branches behind a buffer (all four stage
inverters share one), and the pin keeps 16.2 fF and 287 ps, as in 1.2.

Slack before and after
----------------------

Sign-off slack in ps, the worst over both modes and all corners; release 1.2
from its sign-off run on ``bb0c1b4``.

===========  ==============  ==============  ==============  ==============
level        setup 1.2       setup 1.3       hold 1.2        hold 1.3
===========  ==============  ==============  ==============  ==============
stage        +11.2           +11.2           +6.6            +6.6
front end    +11.6           +11.6           +7.2            +7.2
top          +22.4           +22.4           +9.8            +9.8
unit flat    +6.33 (SS)      +6.33 (SS)      +6.82 (FF)      +6.82 (FF)
===========  ==============  ==============  ==============  ==============

The stage's first-slot context (``make eco-timing`` and the flat timing) is
unchanged as well. The stage's cell area grew by 0.87 um2 and the front end's
by 0.27 um2; the stage's sign-off power moved from 44.432 to 44.433 mW.

Scan shift
----------

The scan shift check now watches every macro: any enable other than a clean 0
at a rising edge while ``scan_en`` is 1 fails it, and so does any word changed
from its preloaded pattern after 1,856 shift cycles of test data (twice the
longest chain and more). On the release 1.2 netlists it fails for the macros
alone, while every chain passes (``make eco-check-shift-base``)::

    macro u_codebook.u_even_a.u_ram fakeram_256x64: ce_in 1 on 847 edges, unknown on 194;
          we_in 1 on 846 edges, unknown on 196; enable asserted on 1405 edges, first at
          edge 0 (5 ns); 483 writes; 207 of 256 words changed
    unit: macro enables: FAIL (18 of 18 macros asserted an enable in shift)
          macro contents: FAIL (16 of 18 macros changed in shift)

On the ECO netlists it passes at the stage, the front end and the unit
(``make eco-check-shift``)::

    macro enables: PASS (18 macros)
    macro contents: PASS (18 macros)

The exit check (``make check-scan-exit``) preloads all 16 codebook macros,
shifts a random load, then a last load with both write enables of each stage
and the 29 registers of the reset path at 0, lowers ``scan_en`` with ``rst_n``
low for 8 edges and compares all 4,096 words: none changed, on both seeds. With
the last load left random, words were written at capture edges 1 to 4 on every
seed (13, 7, 11 and 10 words), so the check can fail.

Shift power
-----------

The unit's power in shift mode, from the activity of its shift simulation over
the last 800 shift edges, at the typical corner with each level's typical
parasitics (``make eco-shift-power``). The macro rows rest on the SRAM's
typical-only Liberty and are estimates.

=========================  ==========  ==========
part (mW)                  1.2         1.3
=========================  ==========  ==========
front end                  1.1757      1.1754
each stage                 2.99-3.02   2.97-3.00
top's own cells            2.4574      2.4574
18 macros (estimate)       7.7297      7.7002
unit (estimate)            23.4034     23.2919
=========================  ==========  ==========

The SRAM Liberty charges each clock edge the same whether the macro is
accessed or not, and the macro clocks still run in shift, so the power figure
hides most of the change. The accesses show it: over the whole shift the 16
stage macros had an enable asserted at 22,708 edges, made 7,021 writes and
changed 3,227 words in 1.2, and 0, 0 and 0 after the ECO; the front end's two
had 2,004 read edges and now 0.

Equivalence
-----------

=====================================  ============================================
check                                  result
=====================================  ============================================
sign-off ``equiv`` (ECO netlist and    pass at both partitions, compared with
the resynthesized patched RTL)         ``scan_en`` at 0
sign-off ``rtl``                       pass at every level
``make eco-equiv`` (ECO database and   equivalent, exit 0: stage 797 points, front
the patched RTL)                       end 794
``make eco-equiv-base`` (ECO netlist   equivalent, exit 0: stage 28,769 points,
and the 1.2 netlist, ``scan_en`` 0)    front end 12,782
the same with ``scan_en`` free         not equivalent, at exactly the 8 gated stage
                                       pins and the 2 gated front-end pins
a read enable rewired in a copy        not equivalent at that pin
=====================================  ============================================

Bench and mutants
-----------------

The locked bench passes all eleven runs on the patched RTL at every level and
on the flat ECO netlist, with 2,112 cycles per vector and the 4-cycle handoff
at all five boundaries. Coverage and mutant scores equal release 1.2's at every
level. Of the drawn mutants, three lie in the new gating: stage 96 (the
inverted ``scan_en`` of ``u_odd_b``'s enable) and top 101 were caught, and two
(an ungated ``we_in`` behind a gated ``ce_in``, and an ungated two-port read)
were set aside by sign-off's rule, since neither changes an output under the
interface's rules. A probe that removed the whole gating of the 256 x 64
wrapper passed all eleven locked runs, so ``eco/tb.patch`` adds the run
``scan_hold``: it sends full codebook loads and a swap while ``scan_en`` is 1,
resets, and checks that the old codebooks still give the results. It passes on
the patched RTL, fails on the 1.2 RTL (an output beat differs at cycle 19006)
and fails on that probe. Removing one term of the 256 x 64 wrapper, or the
two-port's read gating, still shows at no port.

Correlation with sign-off
-------------------------

The top's hold repair aims at 12 ps because sign-off read its hold up to 5 ps
worse than the flow's final report. On the path ``u_broadcast.cb_even[116]`` to
``cb_pair[11]`` at FF the flow read 18.38 ps and sign-off 13.40 ps. Line by
line, the views, derates, uncertainty, libraries, pin loads and the way
reconvergence is credited were the same; the difference was the parasitics.
The flow's SPEF comes from the layout tool's own extractor, and sign-off
extracts again with OpenROAD and the kit's via resistances, which gives a net
capacitance between 0.35 and 1.28 times the flow's and 1.8% more resistance.
On that path the capture branch behind ``clockgate$_35`` came out 4.1 ps later
at sign-off.

=============================  ========  ========  ==========
line (ps)                      sign-off  flow      ECO timing
=============================  ========  ========  ==========
launch clock arrival           240.25    236.59    240.34
``clockgate$_35/GCLK`` delay   27.05     25.26     27.06
capture clock arrival          279.72    271.42    279.83
slack                          13.401    18.381    13.389
=============================  ========  ========  ==========

The ECO's timing (``flow/eco_timing.tcl``) reads parasitics extracted as
sign-off extracts them (``flow/eco_parasitics.tcl``), one corner a session,
and times the inputs of a gate on one net one at a time, as sign-off's timer
does. ``make eco-correlation`` holds it within 1 ps of the delivered top's
sign-off run on that path and on the top's worst hold path:

::

    path u_broadcast.cb_odd[232]$_DFFE_PP_/QN to u_broadcast.cb_even[216]$_DFFE_PP_/SI, min, fast corner
    slack here 9.816 ps, sign-off 9.809 ps, difference +0.007 ps
    path u_broadcast.cb_even[116]$_DFFE_PP_/QN to u_broadcast.cb_pair[11]$_DFFE_PP_/SI, min, fast corner
    slack here 13.389 ps, sign-off 13.401 ps, difference -0.012 ps

The ECO's timing was also within 0.91 ps of sign-off on every register path
of the stage at FF and SS (the stage's worst hold path: 6.661 against 6.646
ps). Output ports stay apart by 11 to 52 ps, because the layout tool takes the
reference register's late clock for an output delay with a reference pin where
sign-off takes the early one, so the ECO judges no output port with this
timing.

Not checked
-----------

- ``scan_en`` is held by case analysis in both modes, so the timing of its own
  changes is not checked (design review, D1).
- No capture patterns were simulated beyond the exit sequence.
- The gate-level run ``scan_hold`` in sign-off's gatesim is the only check of
  the bench's new run on the netlists; the flat bench runs the eleven locked
  runs.
