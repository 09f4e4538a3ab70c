Front end placement
===================

The front end (``rvq_front``) was placed with ``make place LEVEL=rvq_front``
under the same corner, uncertainty and derates as the stage.

Outline
-------

The front end has the stage's height (120.96 um) and its two register files on
the north edge: the input store (``u_stage_memory``) at the west corner,
mirrored so that its pins face the logic, and the result store
(``u_result_memory``) at the east corner. The first outline was sized from the
area with the halos of the register files counted in full, but the halos that
lie outside the die do not take core area, so the outline came out at 62.3%.
The floorplan script now widens the outline one grid step at a time until the
utilization is at most 62%.

=============  ================  ================
figure         before            after
=============  ================  ================
outline        27.648 x 120.96   29.376 x 120.96
utilization    62.3%             59.2% placed
=============  ================  ================

Result
------

::

    setup WNS 34.9 ps, TNS 0.0 ps, hold WNS -12.0 ps (ideal clocks)
    cells 9166 (flops 2755, clock gates 325, buffers and inverters 2154), taps 1057
    LVT 41.9%, RVT 50.6%, SLVT 7.4%

Synthesis gave 8,756 cells against the 22,000 of the plan. The eight chains
hold 344 or 345 flops each. Hold, the clock tree and routing were not run.

The front end drives 400 of its ``out_beams`` bits from tie cells (the error
and path of beam 0 and all of beams 1 to 3), so its timing view has no arc for
them. The top's constraints hold these pins at their values by case analysis.
