Port budgets
============

Release 1.0 handed over one set of stage budgets that the unit did not keep.
The codebook broadcast arrived up to 53.6 ps after the 428.4 ps outside delay
(``u_stage3``), the stage's ``scan_in`` up to 6.5 ps before its zero minimum,
and the front end's ``scan_in`` 17.6 ps late and 4.3 ps early. This change
moves the broadcast registers to the pins that they feed, sets the budgets
from the measured arrivals, re-closes both partitions against them and adds
a check that holds every arrival of every slot to them. The RTL and the
outlines are unchanged.

Cause of the late broadcast
---------------------------

Each hop of ``u_broadcast`` feeds the ``cb_*`` pins of one stage and the next
hop's registers. The placer, left free, put each hop between the two. In the
release 1.0 top, hop 1 stood in the channel west of ``u_stage1`` (median x
48.8 um) although it feeds ``u_stage2`` at 148.6 um, and hop 3 in the channel
west of ``u_stage3``. The ``SDFHx1`` registers have only ``QN``, and repair
placed the inverter that restores each bit's polarity next to the next hop,
so ``u_stage3``'s worst bit ran from its register at x 242.5 um down to the
south strip, east to x 333 um and back to the pin, through eight buffers::

    u_broadcast.cb_pair[15]/CLK     436.5   (the register's clock, 75 ps after the mean)
    u_broadcast.cb_pair[15]/QN      495.8
    load_slew, rebuffer x 4         743.7   (x 243.9 to 333.4 um)
    _12497_ (INVx1)                 758.4   (x 334.2 um)
    load_slew x 3                   879.9   (back to x 243.9 um)
    u_stage3 pin                    879.9

``flow/feed_registers.tcl`` now binds each hop's registers, the clock gates
that clock only them and the inverters on the way to the pins to the channel
west of their stage, within 12 um of its ``cb_*`` pins. After the chains are
stitched, every other load of those nets (the next hop, the scan chain) is
moved behind a ``BUFx4_ASAP7_75t_R`` of its own, and the nets on the way to
the pins are kept as built. The regions alone did not do it: repair still
strung the next hop's buffers into the short nets (arrivals 272 to 366 ps),
and keeping the registers' own nets as built left the scan chain's hold
unrepairable until the scan loads went behind the buffers too. The credit
relay's last hop, which arrived at the front end's ``issue_credit`` anywhere
from 154 to 453 ps between builds, is bound beside that pin in the same way.

Latest ``cb_*`` arrival at SS and earliest at FF in the functional mode, from
the mean clock at each slot's registers (ps):

===========  =====================  =====================
slot         release 1.0            this change
===========  =====================  =====================
u_stage1     395.0, 30.7            200.6, 17.6
u_stage2     464.9, 32.0            185.8, 8.8
u_stage3     482.0, 27.4            205.5, 16.1
u_stage4     436.8, 23.2            169.9, 7.3
===========  =====================  =====================

The broadcast's setup slack in flat timing at SS rose from 146.0, 70.2, 60.5
and 104.7 ps in slots 1 to 4 to 293.8, 301.3, 291.3 and 327.6 ps.

Budgets
-------

A group keeps the 40/20/40 share unless its latest arrival plus 14 ps, or its
earliest less 14 ps, falls outside it; the scan inputs take 20 ps
(specification, Port budgets). The figures came from the flat timing of the
build with the broadcast fixed, and the partitions were then rebuilt against
them. Four rounds were needed:

#. All groups set to their arrival with the margin, outputs included. The
   tighter output budgets moved the front end's clock tree 20 ps later than
   the stage's, and the top could no longer match both partitions' pins and
   registers (pin spread 17.6 ps). The share is kept where it holds instead.
#. The trees still came out 26 ps apart after small constraint changes,
   because the tree builder spends skew on the paths that it sees before the
   budgets are read again. Each partition's tree is now brought to 280 ps at
   SS with buffers ahead of its root (stage 279.9, front end 281.2 ps).
#. A 34 ps margin on the scan inputs, which had arrived between 411.7 and
   446.0 ps at the front end over three builds, gave the stage a -49 ps
   minimum under a 456 ps maximum, and 16 scan inputs missed hold by up to
   23 ps. The unit's functional scan port budget, which carries no function,
   went from 357 to 200 ps, which brings the scan inputs within the share.
#. The scan margin is 20 ps, from the top's 20 ps port-register target, and
   every arrival lies within its budget.

Latest arrival at SS and earliest over all corners of the other groups in
the sign-off build (ps): ``in_*`` 201.6 to 204.4 and 19.0, ``out_*`` inside
203.0 to 206.5 and 27.1, stage ``rst_n`` 95.0 to 255.2 and 10.8, stage
``scan_in`` 271.9 and -13.6, front end ``scan_in`` 270.7 and -4.8, ``vec_*``
346.5 and 20.0, ``issue_credit`` 131.9 and 31.3.

Check
-----

``make check-budgets`` reads the flat timing's arrival at every partition pin
of every session and the partitions' budgets as plain SDC, and fails on any
arrival outside. In the sign-off build it read 21,240 arrivals of the stage's
four slots and 2,190 of the front end over func and shift at SS, TT and FF,
and passed. The untimed pins are the 400 first-slot inputs that case analysis
holds, the 32 path bits per slot that a stage neither reads nor drives, and
the 432 handoff outputs of ``u_stage4`` that the packer does not read. The
fault case ``budget_late_arrival`` plants 999 ps at ``u_stage3/cb_even[5]``
and the check names it.

Partitions and top
------------------

Slack from the flows' final reports of the sign-off build, against release
1.0 (ps):

===========  ===================  ===================
level        release 1.0          this change
===========  ===================  ===================
stage        +5.6 setup, +6.2     +2.6, +3.8
front end    +16.5, +7.4          +15.3, +7.3
top          +29.6, +8.0          +26.8, +8.0
unit flat    +5.60, +6.16         +15.26, +7.31
===========  ===================  ===================

Routed cells of each level, the baseline for later area work:

===========  ========  ======  ============  ===================  ======
level        cells     flops   clock gates   buffers, inverters   taps
===========  ========  ======  ============  ===================  ======
stage        29,683    6,209   1,044         12,074               1,874
front end    11,572    2,755   325           4,565                1,217
top          19,108    4,017   627           12,511               6,516
===========  ========  ======  ============  ===================  ======

The top grew by the 964 buffers that hold the broadcast's far loads. The
stage's sign-off slack is +1.8 ps setup and +3.2 ps hold (release 1.0: +9.2
and +6.1), both on paths from a scan input, whose -35 ps minimum takes hold
buffers under its setup. The hold is below the 5 ps that the stage's hold
repair aims at.
