Top rebuild 1: clock frames
===========================

This run rebuilds the top on the partition after the code 31 ECO in every
copy, with the clock trees of release 1.4 (plan, *Clocking*, clock frames),
the die-edge M9 straps drawn in the grid step and the budget rounds planned
under each round's own references. It ran on the working build of the
session that made the change; it is not a clean run, and neither the top's
sign-off nor ``--release`` was run on it. Every figure below is from that
build (``make top-final top-budget-gate top-budget-record top-clock-report
flat-timing``).

Clock frames
------------

Arrivals midway between early and late, ps, on the extracted top:

=========================================  =========  =========
Sinks                                      SS         FF
=========================================  =========  =========
top ``clk`` registers, mean (4,356)        499.3      316.9
partition ``clk`` pins, mean (8)           302.5      194.1
partition ``clk`` pins, spread             5.9        5.0
copies' ``clk`` registers, mean            499.9      312.2
register decode, mean (65 ``reg_clk``)     412.0      272.7
partition ``reg_clk`` pins, mean (8)       345.3      228.5
copies' ``reg_clk`` registers, mean        413.9      280.2
=========================================  =========  =========

The copies' means add the partition's own latency (197.4 and 118.1 ps for
``clk``, 68.6 and 51.7 ps for ``reg_clk``). Before the rebuild the copies ran
about 20 ps behind the top's registers (runs/eco-4.rst).

Attempts
--------

Each was judged by the budget gate on the routed top, under its own
references.

1. Partition pins on a branch built by the tree builder from the centre:
   the copies were 32 ps late at SS on the tree step; fed from the west trunk
   buffer instead, 53 group margins below 2 ps after routing. The tree
   builder's branch came out 20 ps unbalanced between rows once routed, with
   rows 3 and 4 late.
2. The branch built by script (same stages on both halves), two root
   buffers: 35 below 2 ps. The branch was balanced (spread 7 ps), but the
   top's trees came out about 40 ps slower at SS once extracted than the
   tree step's estimate, so the copies ran 27 ps early.
3. Three root buffers: copies on the top's mean at SS (0.6 ps) and 4.7 ps
   early at FF. Budget rounds planned under each round's references (three
   rounds: 1,137, 1,256 and 373 changes). 19 below 2 ps; this is the layout
   of this record.

The tree step's view (``make top-tree-margins``, placement parasitics) under
the pick and under the register nearest the mean on the other half of the
trunk differed by at most 1.6 ps in any group, where the 1.3 top differed by
up to 21 ps.

Margins
-------

Each copy's worst margin, ps, over both modes, setup at SS and hold at FF:

==========  ======================  ======================  ======================
Copy        Top's own references    Other half of trunk     Flat pick
            (judged)                (record)                (record)
==========  ======================  ======================  ======================
u_stage0    -7.4 op setup           -7.5 op setup           -5.0 addr setup
u_stage1    -8.6 op setup           -8.6 op setup           -4.9 addr setup
u_stage2    -7.9 op setup           -7.9 op setup           -5.0 addr setup
u_stage3    -9.5 op setup           -9.5 op setup           -3.9 addr setup
u_stage4    -17.2 scan_out setup    -17.2 scan_out setup    -0.0 addr setup
u_stage5    -13.3 op setup          -13.3 op setup          +1.1 addr setup
u_stage6    -11.8 op setup          -11.8 op setup          -0.4 addr setup
u_stage7    -13.1 op setup          -13.1 op setup          +0.6 addr setup
==========  ======================  ======================  ======================

The gate (target 2 ps) fails with 19 group margins below it; under the
register on the other half of the trunk 17 are below it. The flat pick is
``u_stage1/u_select_decode.select_onehot[561]`` for ``clk`` and
``u_stage2/u_reg_port.held_data[23]`` for ``reg_clk``; 9 below 2 ps there.
The top's own references are ``u_station7.u_fields.valid_out[4]`` (SS),
``u_station6.u_fields.field[11].data[6]`` (TT) and
``u_station7.u_fields.field[14].data[3]`` (FF) for ``clk`` and
``u_reg_decode.data_q[1]`` for ``reg_clk`` at every corner, in both modes.

The gate as printed::

    budget gate: FAIL, 19 below 2 ps: u_stage0 op hold 0.1 ps (u_stage0/op_data[407], func ff);
    u_stage0 op setup -7.4 ps (u_stage0/op_data[506], func ss); u_stage0 scan_out hold -0.3 ps ...
    u_stage4 scan_out setup -17.2 ps (u_stage4/scan_out[7], func ss); ...

Every group other than ``op`` and ``scan_out`` is at 2 ps or more in every
copy: ``addr`` at least +2.1, ``fwd_in`` +5.9, ``fwd_out`` +2.0, ``reg_in``
+3.8, ``reg_out`` +23.3, ``rst_n`` +9.2, ``scan_in`` +10.7.

What stays open and why
-----------------------

``op`` and ``scan_out`` of every copy end at a top port behind the top's
output buffer, and the short ones behind a hold buffer that the port's own
hold needs. Their window between the ``-max`` at SS and the ``-min`` at FF,
in the copies' frame with the credit of the trunk to the centre, is narrower
than the 4 ps that 2 ps on both sides needs: ``u_stage0/op_data[506]`` is at
-7.4 ps of setup with its hold buffer (27.6 ps at SS), and the hold side of
the same group is at +0.1 ps. A larger credit for every copy needs a longer
shared trunk ahead of the split, which the 595 ps insertion limit bounds;
that derivation is not made yet. ``u_stage4/scan_out[7]`` (-17.2 ps) is one
pin whose route is longer than its neighbours'; it was not looked at.

Other targets
-------------

==========================================  ===================================
Target                                      This build
==========================================  ===================================
flat timing ``func``, SS setup / FF hold    +1.1 / -2.2 ps (3 ends), missed
flat timing ``shift``, SS setup / FF hold   +306.5 / -2.2 ps (3 ends), missed
``clk`` from the top root (595 ps)          526.8 ps at SS
``clk`` skew over both levels (100 ps)      45.2 ps at SS
``reg_clk`` from the top root (595 ps)      497.9 ps at SS
``reg_clk`` skew over both levels (100 ps)  92.7 ps at SS
clock report                                PASS (both clocks, both corners)
==========================================  ===================================

The flat timing checks read the flops' views as sign-off reads them. The
three hold ends below 0 were not looked at. Not run on this build: the top's
sign-off (so no IR, drc or sign-off slack), the threshold share, scan shift
through the chains, the kit's deck, and the reference match, which needs the
sign-off's timing folder.

Picture
-------

.. image:: top-rebuild-1.png
   :width: 300

The rebuilt top after its final step (``make build/top/final.png``).
