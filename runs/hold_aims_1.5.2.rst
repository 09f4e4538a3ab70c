Release 1.5.2 hold aims
=======================

The top's hold repairs at the clock stage, at global route and after
detailed routing aim the earliest arrival of each partition input that the
top launches at the partition's minimum input delay plus the top's 22 ps
margin (specification, Clock structure of release 1.4). Release 1.5.2 mends
how ``flow/port_hold.tcl`` reads those minimums, makes a pin without one stop
the stage, and lays the top out again with the mended aims.

The fault
---------

The script matched each ``set_input_delay -min`` line of a partition's
constraints with the pattern ``\[get_ports \{?([^\]\}]+)\}?\]``, which stops
at the first ``]``. The front end's line

::

    set_input_delay {*}$outside -min 0 [get_ports {vec_data[*] vec_kv vec_set vec_last vec_valid}]

gave it ``vec_data[*`` alone, so ``vec_kv``, ``vec_set``, ``vec_last`` and
``vec_valid`` matched no minimum and were passed over without a word: they
never joined the repair's targets. The stage's constraints name one pattern a
line and were read correctly. The port budget check, which reads the written
constraints with its own parser, held all four within their budget in every
sign-off run.

The mend
--------

``flow/port_minimums.tcl`` reads the whole port list of ``get_ports``,
braced or one bare name, and keeps the clock's and the case analysis' ports
apart. ``port_hold_aims`` takes each input pin's minimum from it; a pin that
finds none and is neither the clock nor held by case analysis stops the stage
with the list of such pins, and each partition instance's count of aimed and
held inputs is printed. ``checks/port_budgets.py`` also reads a bare port
name now; it read only braced lists, which is all that the written
constraints hold, and fails on any line that it does not read. The other
readers of the constraints take the clock port (``tools/equiv.py``,
``checks/clock_pins.tcl``) or a whole ``[get_ports ...]`` term
(``flow/eco_constraints.tcl``) and were left as they are.

``make check-port-minimums`` holds every input pin of both partitions'
abstracts to the same procedures, in the top's checks step of CI and of
``make signoff``, with the fault case ``port_minimum_missing`` (the front
end's constraints without the minimum of ``issue_credit``), which fails it
as it must:

::

    rvq_stage: 642 inputs, minimum 138 at -5 ps, 485 at 5 ps, 17 at 0 ps; 2 clock or held by case analysis
    rvq_front: 272 inputs, minimum 1 at 7 ps, 269 at 0 ps; 2 clock or held by case analysis
    PASS every input of 2 partitions has a minimum input delay or is the clock or held

With the old pattern put back into ``flow/port_minimums.tcl`` of a scratch
copy of commit ``b037e0c``, the check fails

::

    rvq_front: 272 inputs, minimum 1 at 7 ps, 265 at 0 ps; 2 clock or held by case analysis
    FAIL rvq_front: 4 inputs without a minimum: vec_kv vec_last vec_set vec_valid

and so does the top's clock stage (``make eco-top LEVEL=rvq_top`` on a copy
of the sign-off run's build below, 1 minute 42 seconds):

::

    port hold aims at fast: u_front (rvq_front) 266 inputs aimed, 1 held by case analysis
    Error: clock_trunk.tcl, 715 port hold aims: 4 partition inputs have no minimum input delay
      in their constraints: u_front/vec_kv u_front/vec_last u_front/vec_set u_front/vec_valid

The layout
----------

The sign-off run of ``b037e0c`` (run record "Sign-off run") laid the top
out again with the mended aims. Each of the three repairs now times 2,334 of
2,830 partition inputs (2,330 of 2,826 before) and raises 890 (886) to their
aim; the front end has 270 inputs aimed and ``scan_en`` held. The repairs
found the same shortfalls as before, 106 ``vec_data`` pins by up to 6.2 ps
and ``issue_credit`` by 0.9 ps at the clock stage and 2 ``vec_data`` pins by
up to 3.0 ps at global route, and none of the four new pins, and inserted
the same 1,583, 5, 3 and 1,651 hold buffers.

The unmended flow, commit ``aa22b63``, run on a copy of the same build from
the clock stage on (``make eco-top LEVEL=rvq_top``, then ``make metal-top``),
gave the same DEF at every stage, byte for byte: the clock stage, global
route, detailed route, fill and the final layout, and then the metal-only
ECO's stage and its final layout, with the same netlist and constraints.
Its parasitics and streams differ only in their time stamps. The four pins arrive at the routed
unit's FF corner at 49.85 ps (``vec_kv``), 51.87 ps (``vec_last``),
62.12 ps (``vec_set``) and 69.46 ps (``vec_valid``) after the front end's
register clock (flat timing, ``func_fast``), 27.9 ps and more above their
22 ps aim, so the repair had nothing to add there. The metal-only ECO of the
result set applies to this top as before, with the same 21 nets rerouted and
the same timing through its spares.
