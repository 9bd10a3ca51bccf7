Top rebuild 3: copies back on the top's mean
============================================

This run lays the 1.4 top out again with two changes to the top's flow from
the tree step on: the clock trunk and branch nets are routed first, each
within 1.1 times its span plus 5 um (``11_groute``), and the ``clk``
branch's root chain is set on the routed layout (``12_route``). The RTL, the
constraints, the partition and its code 31 ECO are unchanged.

Cause
-----

On top-rebuild-2 (layout C) the copies' mean register clock ran 14.9 ps
ahead of the top's at SS and 15.5 ps at FF, where top-rebuild-1 had it within
5 ps. Layouts A and C of top-rebuild-2 came from the same tree-step database
for ``clk`` (the same arrivals at every sink on placement estimates), so the
clock's arrivals were read on both routed databases (``12_route``, extracted),
buffer by buffer, ps at SS:

======================================  ==============  ==============
Point                                   A               C
======================================  ==============  ==============
``clk_north_trunk`` input               111.5           118.3
``clk_south_trunk`` input               111.6           110.3
tap inputs, rows 1 to 4                 207.5 to 209.7  209.2 to 220.3
trees below the taps, tap to registers  259 to 280      259 to 280
partition ``clk`` pins, mean            302.4           305.0
top ``clk`` registers, mean             510.6           517.2
======================================  ==============  ==============

The trees below the taps, row by row, came out within 1 ps of each other on
both; the difference lies in the trunk. On C the wire from the centre buffer to the
north half took 25 ps against 17 ps to the south half, and the north taps
arrived 9 to 11 ps after the south taps. The trunk nets run along the spine
on M6 and M7, where the spine's signals also run, and the router laid them
with the other nets, in steps round those wires, differently on each layout.
The tree step estimates the trunk 35 to 45 ps short at SS and the branch
about 20 ps short, so a branch depth set on one routed layout (top-rebuild-1)
did not hold on the next. ``op`` setup of ``u_stage6`` and ``u_stage7``
(-18.9 and -19.6 ps on C) came from the same offset: the post-route repair
worked in a frame where the copies were early and inserted 903 hold buffers
over its rounds, two of them in front of ``u_stage7/op_field_valid[14]``, the
worst of those pins, and the budget rounds take no hold buffer out.

Repair
------

- ``11_groute``: every net that the tree step keeps at the trunk rule (34:
  the ``clk`` and ``reg_clk`` trunks and branches) is held within 1.1 times
  its span plus 5 um on M6 and M7, so the router takes these nets first and
  they give way last.
- ``12_route``: after detailed routing, on extracted wires, the flow reads
  the copies' mean register clock (the partition pins' mean arrival plus the
  partition's own latency, midway between early and late) against the mean
  of the top's ``clk`` registers at SS and FF. It measures in place what each
  threshold flavour of the first, a middle and the last root buffer of the
  branch adds, and what a middle stage takes, predicts every chain of two to
  five stages, and applies the one whose worse offset is least (among those
  within 0.5 ps of it, the one with fewest changes). It routes the changed
  nets and reads the offsets again, all before the post-route repair
  (``flow/top/branch_trim.tcl``).

Attempts
--------

Each was judged by the budget gate on the routed top, under its own
references.

1. The trim alone, from layout C's global routes (working build): the chain
   went to four stages (LVT, RVT, SLVT, SLVT), predicted +2.6 / -3.7 ps and
   routed +2.5 / -3.6 ps at SS / FF. The post-route repair inserted 434 hold
   buffers over its rounds (903 on C). Gate: 22 below 2 ps, worst -15.3 ps (``op`` setup of
   ``u_stage1``), with three ``addr`` setup misses of -0.4 to -0.5 ps that
   round 3 of the budget rounds made under a reference that moved between
   rounds. The ``op`` windows came out about 7 ps narrower than on C: the
   added stage and the threshold flavours move SS 1.6 to 3.3 times as far as
   FF, so the copies' offset at SS less that at FF rose from +0.6 to +6.1 ps, and an output's
   window between the ``-max`` at SS and the ``-min`` at FF shrinks by that
   difference.
2. Trunk nets first and the trim (working build): the two halves of the
   trunk arrive within 0.6 ps at SS (107.8 and 107.3 ps at the trunk
   buffers' inputs) and the four taps within 2.3 ps. As built the copies
   were -9.0 / -10.9 ps off; the chain went to four stages (SLVT, LVT, LVT,
   SLVT), predicted +1.1 / -1.6 ps and routed +0.7 / -1.7 ps. The
   post-route repair inserted 337 hold buffers and the budget rounds made
   3,180, 222 and 22 changes. Gate: 17 below 2 ps, worst -13.7 ps (``op`` setup of
   ``u_stage1``); flat timing and the clock report passed. This is the
   flow of the clean run below.

Clean run
---------

Commit 87a0478, clean ``make signoff`` (95 minutes)::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_stage_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: top-checks

``top-checks`` fails on ``top-budget-gate`` alone; every other own check of
the top, every own check of the partition and its ECO (``stage-checks``) and
``top-references-match`` pass. The layout came out equal to the working
build of attempt 2 (the same ``12_eco`` database), and the partition and its
ECO came out byte-identical to release 1.3 (netlists, DEFs and the ECO's
parasitics).

The branch trim in ``12_route``::

    branch trim: as built: 3 stages (clk_partitions L, clk_partitions2 L, clk_partitions3 L), offset -9.0 ps at SS, -10.9 ps at FF
    branch trim: candidate 4 stages, SL | L L | SL: predicted +1.1 / -1.6 ps, 3 changes
    branch trim: routed: 4 stages (clk_partitions SL, clk_partitions2 L, clk_partitions4 L, clk_partitions3 SL), offset +0.7 ps at SS, -1.7 ps at FF

Arrivals midway between early and late on the extracted final top, ps:

=========================================  =========  =========
Sinks                                      SS         FF
=========================================  =========  =========
top ``clk`` registers, mean (4,356)        507.9      322.3
partition ``clk`` pins, mean (8)           311.1      202.4
copies' ``clk`` registers, mean            508.5      320.5
top ``reg_clk`` registers, mean (114)      423.2      273.3
partition ``reg_clk`` pins, mean (8)       333.4      218.9
copies' ``reg_clk`` registers, mean        402.0      260.8
=========================================  =========  =========

The copies' means add the partition's own latency from its timing views
(197.4 and 118.1 ps for ``clk``, 68.6 and 41.9 ps for ``reg_clk``). The
copies' ``clk`` registers lie +0.6 ps from the top's mean at SS and -1.8 ps
at FF (on C: -14.9 and -15.5). The register decode clocks 21.2 ps after the
copies' ``reg_clk`` registers at SS and 12.5 ps after at FF, about as on C
(21.5 ps at SS); the trim does not touch ``reg_clk``.

==========================================  ======================  ======================
Target                                      top-rebuild-2 (C)       this run
==========================================  ======================  ======================
budget gate, group margins below 2 ps       28, worst -19.6         17, worst -13.7
record: other half of the trunk             22 below                15 below, worst -13.8
record: flat pick                           12 below, worst -12.3   9 below, worst -3.1
top sign-off, setup at SS / hold at FF      +25.9 / +6.0 ps         +20.8 / +5.9 ps
top sign-off, clock skew / IR drop          50.7 ps / 1.01%         50.3 ps / 1.01%
top sign-off, cells placed                  30,062                  27,747
flat ``func``, SS setup / FF hold           +1.1 / +6.3             +1.1 / +6.2
flat ``shift``, SS setup / FF hold          +347.6 / +6.3           +355.4 / +6.2
``clk`` from the top root, SS (595)         538.1                   534.9
``clk`` skew over both levels, SS (100)     46.7                    47.6
``reg_clk`` from the top root, SS (595)     426.1                   425.3
``reg_clk`` skew over both levels, SS       55.3                    55.0
SLVT share of the top (25%)                 6.7%                    14.2%
scan shift through the top's chains         PASS                    PASS
post-route hold buffers (all rounds)        903                     337
budget rounds' changes                      6,400 / 22 / 1          3,180 / 222 / 22
==========================================  ======================  ======================

Budget gate
-----------

Each copy's worst margin, ps, over both modes, setup at SS and hold at FF:

==========  ========================  ========================  ========================
Copy        Top's own references      Other half of trunk       Flat pick
            (judged)                  (record)                  (record)
==========  ========================  ========================  ========================
u_stage0    -12.8 op setup            -12.9 op setup            +0.7 addr setup
u_stage1    -13.7 op setup            -13.8 op setup            -1.8 reg_in hold
u_stage2    -11.8 op setup            -11.9 op setup            -0.4 addr setup
u_stage3    -13.2 op setup            -13.3 op setup            +0.9 addr setup
u_stage4    -9.7 op setup             -9.8 op setup             -3.1 addr setup
u_stage5    -10.3 op setup            -10.4 op setup            -2.0 addr setup
u_stage6    -6.9 op setup             -7.1 op setup             +0.1 addr setup
u_stage7    -7.9 op setup             -8.0 op setup             -3.0 addr setup
==========  ========================  ========================  ========================

The 17 margins below 2 ps are all ``op`` and ``scan_out``: ``op`` setup in
every copy (-13.7 to -6.9 ps), ``op`` hold in ``u_stage6`` and ``u_stage7``
(-0.1 and +0.7 ps), ``scan_out`` setup in ``u_stage0`` to ``u_stage3``
(-0.6 to +0.9 ps) and ``scan_out`` hold in ``u_stage4``, ``u_stage6`` and
``u_stage7`` (-0.6 to +1.8 ps). Every other group of both clocks is at 2 ps
or more (``addr`` +2.5, ``fwd_out`` +2.0, ``rst_n`` +6.6, ``reg_in`` +3.9,
``scan_in`` +8.6 ps at the least). The references are
``u_station5.u_fields.valid_out[24]`` (SS) and
``u_station6.u_fields.field[4].data[8]`` (FF) for ``clk``, and
``u_reg_decode.stage_data[8]`` (SS) and ``u_reg_decode.stage_data[9]`` (FF)
for ``reg_clk``, in both modes.

The ``op`` windows, setup and hold margin added, are -6.7 to -7.9 ps in every
copy, so ``op`` misses 2 ps on one side at least in every copy whatever the
rounds do. The ``scan_out`` windows are +4.8 to +5.1 ps in ``u_stage0`` to
``u_stage5`` and +1.9 and +2.7 ps in ``u_stage6`` and ``u_stage7``: the
misses of ``u_stage0`` to ``u_stage4`` lie inside a window of 4 ps or more,
which the budget rounds left on the wrong side; that was not looked into. The gate stays open
(``signoff/pending``), at fewer misses than the 19 stated before the
register decode repair and with none below its -17.2 ps.

Also seen
---------

- The SLVT share of the top rose from 6.7% to 14.2% (limit 25%); the cells
  were not counted by the step that chose them.
- The routed trunk wires are all at the default rule: the routed DEF marks
  every wire of the 34 trunk and branch nets as tapered, although the nets
  carry a rule of twice the width and spacing.
- The budget rounds still end with changes in their last round (22).

What was not run
----------------

The kit's deck on M8, V8 and M9 of the merged top, ``signoff run
--release`` and the hand-off views were not run on this layout. The scripts
of the earlier layouts' budget rounds are the flow's own and run in every
build; no ECO script or patch was retired by this change.

Picture
-------

.. image:: top-rebuild-3.png
   :width: 300

The top after its final step (``make build/top/final.png``, clean run).
