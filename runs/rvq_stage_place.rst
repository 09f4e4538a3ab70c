Stage placement
===============

The stage (``rvq_stage``, eight lanes) was synthesized, floorplanned, scan
swapped, stitched and placed with ``make place LEVEL=rvq_stage``. Timing is at
SS with ideal clocks, 20 ps setup uncertainty and 5% derates on cells and
nets (10% on the memories).

Outline
-------

Synthesis gave 23,880 cells against the 60,000 of the plan, so the outline was
set again from the count. The memory row along the north edge sets the least
width: four macros of 16.72 um, two pin channels of 8.64 um and the two halos
between the back-to-back pair (86.32 um, 86.4 um on the 1.728 um grid). At that
width, 14 bands of 8.64 um are the least height that keeps the stage under
62%. The front end takes the same height.

==========================  ===============
figure                      value
==========================  ===============
outline                     86.4 x 120.96 um
cells and taps, scan flops  4,387 um2
core outside macros, halos  7,327 um2
utilization                 59.9%
==========================  ===============

Clock gates outside the chains
------------------------------

The first placement added 1,114 buffers behind one tie cell::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1114, moved 1, removed 0 buffers behind them.

The tie cell held the test enable of the 1,051 clock gates that synthesis had
inferred, so in shift mode those gates would have stopped the clock of most
flops and broken the chains. The scan swap now joins the test enable of every
clock gate to ``scan_en``, as it does for the flops.

=================================  ========  ========
figure                             before    after
=================================  ========  ========
gates with SE on ``scan_en``       4         1,055
buffers behind the tie cell        1,114     63
setup WNS                          +6.7 ps   +16.5 ps
=================================  ========  ========

Result
------

::

    setup WNS -3.1 ps, TNS -3.1 ps, hold WNS -12.8 ps (ideal clocks)
    cells 24655 (flops 6209, clock gates 1044, buffers and inverters 7147), taps 1650
    LVT 43.3%, RVT 48.2%, SLVT 8.5%

WNS is within 5% of the period (-36 ps). The latest paths are all in the
lanes: the last adder of the distance (``half`` to ``error``, a ripple of 13
full adders), the squares (``difference`` to ``square``) and the sums of four
squares (``square`` to ``half``), from -3 to +27 ps. The best-four merge
(``u_list``) has +26 ps. The sixteen chains hold 388 or 389 flops each.

Hold is not repaired before the clock tree. Routing, the clock tree and
extracted timing were not run.
