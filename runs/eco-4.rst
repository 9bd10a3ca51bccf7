Top timing ECO
==============

This run moves the flat budget checks onto the top's own clock references and
makes a timing ECO on the routed top after its strap ECO, with the partition
after the code 31 ECO in every copy (``make top-timing``, eco/README.rst). The
target is every copy's budget margin at 2 ps or more, in every group of both
clocks, setup at SS and hold at FF in both modes. The target is missed. The
attempts and the deck clips were run on the working build. The clean ``make
signoff`` run of release 1.3 (runs/release-1.3.rst) rebuilt the same
released top (DEF SHA-256 21076888c3ab02fc in both) and gave the gate,
sign-off and flat figures below again.

References
----------

``make build/top_eco/references.txt`` writes the registers that the top's
constraints count each clock's port budgets from, in one OpenROAD session a
mode and corner with the partition's timing views. On the top after its strap
ECO they are:

=====  =======  ==========================================  ==================================
Mode   Corner   ``clk``                                     ``reg_clk``
=====  =======  ==========================================  ==================================
both   SS       ``u_station0.u_fields.valid_out[17]``       ``u_reg_decode.req_q``
both   TT       ``u_station0.u_fields.field[29].data[1]``   ``u_reg_decode.addr_q[13]``
both   FF       ``u_station3.u_fields.field[6].data[7]``    ``u_reg_decode.addr_q[13]``
=====  =======  ==========================================  ==================================

On the 1.3 top the ``clk`` registers are
``u_station4.u_fields.field[16].data[14]`` at SS,
``u_station0.u_fields.field[29].data[0]`` at TT and
``u_station2.u_fields.field[18].data[13]`` at FF, in both modes, and the
``reg_clk`` registers are unchanged. The clean run held them to its own
sign-off of the 1.3 top (``make top-timing-references-match``: 12 of 12
equal). On the top after its strap ECO all twelve equal the
``-reference_pin`` of the constraints as sign-off read them in the clean run
of release 1.2 (``references_match.tcl`` on its
``timing/`` folder). Two things were needed for that. The sessions extract the
top with the kit's via resistances, which the flow's own parasitics lack;
from the flow's parasitics the ``clk`` picks at SS and FF differed. And the flops' views come with
the clock gates' enable condition taken off their clock arc, as sign-off reads
them; without that the shift mode loses every gated register and picked other
``clk`` registers at SS and FF. The router's own session, with sign-off's
parasitics, still picked other ``clk`` registers, so the sessions run in
OpenROAD (tools/README.rst). The same script, given the reference file of the
1.3 top and the sign-off folder of the 1.2 top, reports a mismatch at the
four ``clk`` entries of SS and FF, as it must.

The flat picks of the earlier checks, taken for the record only, are
``u_stage4/u_profile_table.profile[1].field[11].select[1]`` in release 1.1 and
``u_stage1/u_select_decode.select_onehot[1430]`` in release 1.2, both with
``u_stage3/u_reg_port.held_data[11]`` for ``reg_clk``. runs/eco-3.rst names
``u_stage3/u_select_decode.select_onehot[1009]`` for release 1.2; the flat
session of the layout as released gives ``select_onehot[1430]`` of
``u_stage1``, as does the flat timing log of the clean run of release 1.2,
and under it the gate of release 1.2 is reproduced to the tenth of a
picosecond (``u_stage0`` hold ``addr`` -0.8 ps, ``u_stage6`` setup
``scan_out`` -1.3 ps).

The short paths
---------------

Under the top's own references the top after its strap ECO has 27 group
margins below 2 ps. The partition's budgets were set against a partition
register in flat timing, whose clock runs with the copies', while the top's
references are station and decode registers. Two paths show the two kinds.

``scan_out[9]`` of ``u_stage6`` to the port ``scan_out[159]``, setup at SS.
The top's share is one buffer (``output5891``, BUFx6f, 24.0 ps). The launch
flop's clock arrives at 586.0 ps on the north trunk, the reference
``u_station0.u_fields.valid_out[17]`` at 479.9 ps on the south trunk, with
13.0 ps of reconvergence credit::

    586.01 ^ u_stage6/u_forward_out.field[17].data[7]$_DFF_P_/CLK
    875.50 ^ scan_out[159] (out)
    1368.94 ^ u_station0.u_fields.valid_out[17]$_DFF_P_/CLK
      13.04  clock reconvergence pessimism
    -400.00  output external delay

The outside delay against the copy's own mean clock is 438.4 ps against the
budget of 420 ps (-18.4 ps). The ``reg_clk`` chain of ``u_stage0`` behaves
the same way: its flops clock at 477.3 ps and ``u_reg_decode.req_q`` at
373.5 ps, and its margin is -20.4 ps behind one output buffer.

``addr_index[7]`` into ``u_stage0``, hold at FF. The port's input delay counts
from ``u_station3.u_fields.field[6].data[7]`` at 306.7 ps, and the top's
share is one input buffer (``input86``, BUFx2, 12.5 ps). The smallest outside
delay is 9.1 ps against the ``-min`` budget of 15 ps (-5.9 ps), while its
setup margin at SS is +33.4 ps.

Attempts
--------

Each attempt was judged by ``make top-timing-gate`` under the references of
its own layout.

1. Swaps alone, planned under the references of the top after its strap ECO:
   101 cells swapped in their footprints (73 buffers in front of address and
   scan inputs to HB2xp67, 26 port buffers of ``scan_out`` and ``reg_out`` to
   SLVT, and the two buffers of ``u_stage1``'s short forwarded outputs).
   No wire changed and the references stayed. 19 group margins stayed below 2 ps: every output group of the
   north copies and the ``reg_clk`` chains (no swap in one buffer recovers
   10 to 20 ps), the address hold of ``u_stage2`` and ``u_stage4`` to
   ``u_stage7`` (the swap that meets hold misses setup), and the forwarded
   hold of ``u_stage0`` (+0.3 ps, behind a BUFx12f that is already the
   slowest flavour of its footprint).
2. Round 1 as built: the same swaps, then an HB1xp67 in front of each of the
   214 short inputs that no swap serves. The delay cells and their 428
   rerouted nets moved the ``clk`` reference at SS from ``u_station0`` to
   ``u_station4`` and at FF from ``u_station3`` to ``u_station2``. Under the
   new references the output groups of the south copies missed instead of
   the north copies', and the address setup fell to between -3.0 and
   +1.3 ps. 30 group margins were below 2 ps.
3. Round 2 as built: 377 more swaps planned under the references of round 1.
   Swaps keep every wire, and the references stayed. 26 group margins stay
   below 2 ps. This is the released top of 1.3.

No swap or delay cell on the top's port paths recovers the output groups.
Each is one buffer from the copy's pin to the port, and the miss is the
offset between the copy's clock and the station that the constraints pick, about
20 ps between the two sides of the spine. The copy's clock buffer at the top
(``u_stage6_clock_delay11829`` and its peers) could shift a copy, but the
window between the output groups' setup at SS and hold at FF is 2.3 ps for
``op`` of ``u_stage6`` and below 0 for its ``scan_out``, so no shift gives
both 2 ps, and the clock tree is kept. A rebalance of the top's clock tree,
which is a rebuild of the top, is what would close it. Neither the budgets
nor the top's constraints were changed.

Cells and nets
--------------

=====================  ========  =====  ==========================================
Figure                 Result    Goal   Note
=====================  ========  =====  ==========================================
``cells_added``        214       214    HB1xp67: 145 R, 67 SL, 2 L
``cells_resized``      478       478    101 in round 1, 377 in round 2
``cells_removed``      0         0
``cells_moved``        0         0      the fillers are placed again
``nets_rerouted``      428       560    the changed nets whose wires moved
=====================  ========  =====  ==========================================

The frozen check keeps ports, logic, the clock tree, placement, pins, pin
order and outline, and V7 to M9 with V9 and Pad, with no exception: 13 of 13
items passed. The router was given 560 nets and held every other as a
special net. Sign-off counts 428 rerouted nets, as many as the deck's script
finds changed among the 560.

Before and after
----------------

Each copy's worst setup and hold margin (ps) and its group, over both modes,
under the top's own references (judged) and, for the record, under the flat
picks of release 1.1 and 1.2.

==========  ======================  ======================  ======================  ======================
Copy        Before, top's own       After, top's own        After, pick of 1.1      After, pick of 1.2
==========  ======================  ======================  ======================  ======================
u_stage0    -20.4 reg_out / -5.9    -20.4 reg_out / +1.0    -13.5 addr / +1.4       -14.5 addr / +6.7
u_stage1    -20.4 reg_out / -5.7    -20.4 reg_out / +2.3    -14.5 addr / +1.2       -15.5 addr / +8.0
u_stage2    -10.9 reg_out / -1.8    -10.9 reg_out / +1.4    -13.9 addr / +2.6       -14.9 addr / +7.1
u_stage3    -0.3 reg_out / -2.5     -8.8 scan_out / +1.4    -13.1 addr / +2.4       -14.1 addr / +7.1
u_stage4    -11.9 scan_out / -3.3   -7.2 reg_out / +4.0     -14.3 addr / +5.2       -15.3 addr / +3.6
u_stage5    -11.1 scan_out / -3.2   -6.6 reg_out / +4.2     -15.6 addr / +5.4       -16.6 addr / +3.3
u_stage6    -18.4 scan_out / -4.5   -3.3 scan_out / +3.4    -17.3 addr / +1.0       -18.4 addr / +1.0
u_stage7    -17.4 scan_out / -3.8   -2.3 scan_out / +2.0    -15.6 addr / +1.0       -16.7 addr / +1.0
==========  ======================  ======================  ======================  ======================

Before the ECO, under the flat picks, the worst margins were those of release
1.2's gate: +0.2 ps (1.1) and -0.8 ps (1.2), both ``addr`` hold of
``u_stage0``. After the ECO the address inputs carry the delay that the top's
FF reference asks for, and under either flat pick their setup falls to -13 to
-18 ps. Every hold entry before the ECO is ``addr``.

The gate after the ECO, as the clean run printed it::

    budget gate: FAIL, 26 below 2 ps: u_stage0 addr setup 0.8 ps (u_stage0/addr_profile[0], func ss);
    u_stage0 fwd_in hold 1.0 ps (u_stage0/fwd_in_data[261], func ff); u_stage0 op setup -5.1 ps ...

Other targets
-------------

=========================================  ==========================  ==========================
Target                                     Before (top after straps)   After (1.3 top)
=========================================  ==========================  ==========================
top sign-off setup, SS                     +39.9 ps                    +32.8 ps
top sign-off hold, FF                      +6.5 ps                     +3.7 ps
flat timing ``func``, SS setup / FF hold   +1.1 / +8.1 ps              +1.1 / +8.1 ps
flat timing ``shift``, SS setup / FF hold  +278.1 / +8.1 ps            +278.1 / +8.1 ps
insertion inside a partition (350 ps)      223.4 ps                    223.4 ps
insertion from the top root (595 ps)       559.1 ps                    559.1 ps
skew over both levels (100 ps)             59.1 ps                     59.1 ps
static IR drop at the top (1.5%)           0.886%                      0.892%
SLVT share at the top (25%)                8.8%                        10.4%
=========================================  ==========================  ==========================

Flat timing's worst paths lie inside the partitions and do not change.

Deck clips
----------

``make top-timing-deck`` ran the kit's deck on 37 clips (3,394 um2) around
every swapped and added cell and every rerouted net's changed wiring, on the
stream before and after (12 minutes on four cores). Totals by rule where they
differ:

================  ========  =======  ==========================================
Rule              Before    After    New markers
================  ========  =======  ==========================================
M4.S.5            198       178      none
M5.S.5            203       203      four in clip 1 at (141.14, 6.10) to
                                     (141.26, 3.01), two in clip 2 at
                                     (131.50, 26.77)
V2.M3.AUX.2       23        25       (135.30, 34.02), (289.31, 98.82),
                                     (0.49, 246.51), (289.12, 589.41)
V4.M5.AUX.2       58        54       none
V5.M6.AUX.2       281       287      nine in clips 6, 10, 15, 31 and 35, at
                                     the die edges and beside ``u_stage0``
================  ========  =======  ==========================================

Every other rule is unchanged. The new markers are of parallel-run and via
auxiliary rules that the router does not model and that the released routing
carries at the same rate, as in release 1.2. Sign-off counts them among the
stock blocks' markers. Not fixed.

Picture
-------

.. image:: eco-4.png
   :width: 300

The top after the ECO, drawn by ``make build/top_timing/final.png``
(``eco/stage_picture.py``): delay cells red (``u_stage0``'s forwarded inputs on
the spine, the address inputs at the die edges), swapped cells orange (port
buffers along the die edges), partitions dark.

What was not run
----------------

The kit's whole deck was not run on the whole top; sign-off's drc ran on 402
of the die's 2,010 windows. Antenna rules are not applicable on this kit in
sign-off, and the ECO's rerouted nets were not checked for them otherwise.
