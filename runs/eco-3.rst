Select code 31 ECO, second version
==================================

The first version of the partition ECO (runs/eco-2.rst) missed three
targets: the router moved 6,772 nets against a goal of 6,669, the views gate
left ``u_stage6`` at -0.1 ps on ``scan_out``, and the kit's deck found 22 new
GATE.S.1 markers at two new OA332x1 cells. This record covers the changes to
the ECO's place, scan and hold steps (commit 537e4f5) and the layout they
give. The change of function, the cone and the equivalence are as in
runs/eco-2.rst. Figures come from the ECO build of commit 7808e91 in this work
folder, which the clean ``make signoff`` run of runs/signoff-5.rst rebuilt
with the same checksums, unless a row names another run.

.. image:: eco-3.png
   :width: 300
   :alt: The partition after the ECO, with its new cells in red and the new flops in blue

GATE.S.1 at row ends
--------------------

OA332x1 draws its dummy gate nearest one edge from y -3.5 to 273.5 nm,
where every other gate of the cell and of the fillers runs from -5 to
275 nm. A cell in the next row normally extends it. Both new cells stood in
the row at y 45.36 um between x 73.98 and 92.88 um, where the rows below stop
at a macro, so the short gate ended 1.5 nm early. The deck's pitch check then
saw the two full gates beside it 88 nm apart and marked GATE.S.1 along the
cell's height, 11 markers for each cell. The released layout has the same
case once, ``_45343_`` at x 37.962 um under the row at y 117.45 um, with the
same 11 markers, which sign-off's drc windows do not reach. The stream of the
cell is the kit's own in both layouts.

The place, scan and repair steps now legalize new cells with a placement
blockage over every row span that has no row above or below it (12 spans:
the rows along the macros' edges and the die's bottom and top rows).

Nets that the router moves
--------------------------

The first version restored the released wiring of every moved net, checked
the layout, and handed each restored net in a violation back to the router's
wiring, in rounds. A net handed back could then block another restored net,
so only 618 of the 3,516 moved nets kept their released wiring. The second
version restores all of them and routes again only the nets in violations,
with every other net held as a special net:

- Of the nets in each violation, moved nets are freed first, then changed
  nets, clock nets and last the 152 changed nets within 40 ps of the setup
  limit, so that the paths that the repair timed keep their wires.
- A first try freed changed nets first. It closed in one round with 2,226
  moved nets left, but the critical nets' neighbours moved, and the flow's
  setup slack fell from +2.1 to -2.8 ps.
- Held clock nets lost their rule's double spacing in the router, which keeps
  it only from regular nets. In a try without halos, rerouted nets ran beside
  the clock trunks and the partition's mean register clock came out 3.5 ps
  later at SS. Each held clock wire on M4 to M6 now gets a halo of
  obstruction as wide as the rule's extra spacing during the reroute.
- Where the router stops with violations among free nets alone, the held nets
  within 1 um of them are freed too.

::

    stage hold nets: 3388 moved nets take their released wiring
    stage hold nets: round 0, 9277 violations, 0 wiring faults
    stage hold nets: round 1, 2213 nets free (33 changed), 45 violations, 0 wiring faults
    stage hold nets: round 2, 2225 nets free (39 changed), 21 violations, 0 wiring faults
    stage hold nets: round 3, 2226 nets free (40 changed), 18 violations, 0 wiring faults
    stage hold nets: 18 violations among free nets, 334 held nets within 1.0 um of them
    stage hold nets: round 4, 2560 nets free (156 changed), 0 violations, 0 wiring faults
    stage hold nets: 1122 nets keep their released wiring, 2404 other nets routed again

The hold step takes 14 minutes, most of it in the first round's routing.

The new flops' clock leaves
---------------------------

The first version clocked each new flop from the nearest early leaf by the
leaf's centroid. The nearest sink of that leaf lay up to 39 um from the flop,
and the leaf's wire grew so much that its sinks arrived up to 9 ps later.
The new flops themselves arrived 1.5 ps after the partition's mean, against
the rule that they arrive at or before it. The scan step now takes, for each
new flop, the early leaf whose nearest sink is closest, weighted by the
leaf's sink count, one new flop a leaf, and moves the flop beside that sink
(1.1 um away on average, at most 2.7 um). The flops' data wires grow instead,
and the repair step buffers them.

Clock arrival at SS at every register clock pin of the partition, against
the released partition (partition-level extraction; the first version is the
layout of runs/signoff-4.rst):

==============================================  ===========  ===========
Figure                                          first        second
==============================================  ===========  ===========
mean shift of the 5,839 released registers      +0.52 ps     -0.10 ps
median shift of the released registers          +0.20 ps     -0.42 ps
largest mean shift of one leaf's sinks          +6.3 ps      +1.5 ps
new flops' mean arrival                         239.2 ps     236.1 ps
released partition's mean arrival               237.7 ps     237.7 ps
==============================================  ===========  ===========

The mean register clock that the views step writes for the top's budget pass
(``clk``, late, SS) moved from 212.198 ps in release 1.1 to 213.010 ps in the
first version and to 212.671 ps in this one (+0.47 ps).

The partition before and after
------------------------------

Sign-off figures of the first version come from runs/signoff-4.rst, and of
the second from a ``signoff run signoff/adf_stage_eco.toml --only
frozen,goals,timing`` on this build, where the goals check also asked for the
bench and area figures that the partial run did not measure.

=======================================  ============  ============  ========
Figure                                   first         second        goal
=======================================  ============  ============  ========
cells added                              1,106         1,107         1,452
cells removed                            781           781           2,196
cells moved, cells resized               0, 0          0, 0          0, 0
nets rerouted                            6,772         6,075         6,669
setup slack, sign-off                    +21.7 ps      +21.7 ps
hold slack, sign-off                     +8.0 ps       +12.5 ps
setup slack at SS, flow                  +2.1 ps       +1.1 ps
merge valid path into the gate enables   +2.1 ps       +1.1 ps
flat setup at SS, hold at FF             +2.1, +8.1    +1.1, +8.1
=======================================  ============  ============  ========

The released partition's merge valid path into the field clock gates had
+110.6 ps at SS in the flow's extraction. The clock report after the ECO
reads 559.1 ps from the top root, 223.4 ps inside a partition and 59.1 ps of
skew at SS.

The views gate
--------------

Every copy's budget margins on the ECO's netlist (``make stage-eco-gate``)::

    budget margins: FAIL, 4 below 0 under the constraints' budgets: u_stage0 hold addr -0.8; u_stage1 hold addr -0.7; u_stage6 setup scan_out -1.3; u_stage7 setup scan_out -0.3

The top's constraints take as clk reference the register whose clock lies
nearest the mean of every register, and in the flat design the copies'
registers count in that mean. In release 1.1 it is
``u_stage4/u_profile_table.profile[1].field[11].select[1]``. After the ECO
the mean moves and the choice falls on
``u_stage3/u_select_decode.select_onehot[1009]``. The path from ``u_stage6``'s
``scan_out[9]`` to the top port ``scan_out[159]`` then gets 13.0 ps of clock
reconvergence credit in place of 26.3 ps, because the new reference shares
only the clock trunk down to ``clk_centre`` with ``u_stage6``. The inputs'
hold margins move the same way. With the released reference held (``make
eco-flat-rebudget-pinned``, which writes a copy of the top's constraints with
that one line changed and judges nothing), the same netlist and parasitics
give every copy 0 ps or more::

    u_stage0         7.5 scan_out       0.2 addr           1.7 reg_in         0.2 addr
    u_stage1         0.7 fwd_out        0.3 addr           0.1 reg_in         0.3 addr
    budget margins: PASS, every copy at 0 or more under the constraints' budgets

Any shift of the partition's clock picks another of the 47,000 registers,
since hundreds lie within a picosecond of the mean. The gate stays in
``signoff/pending`` with these figures. Neither the budgets nor the top's
constraints were changed.

The kit's deck on clips
-----------------------

``make stage-eco-deck`` ran the kit's deck on 60 clips that tile the
partition's ECO regions (1,485 um2 of changed wires, vias and cells), on the
released stream and on this ECO's stream (ECO DEF 82ed5dcc5dd6df82), in 35
minutes on 6 cores. Counts are flat and summed over the clips, with markers
within 0.5 um of a cut line dropped:

==============  ==========  ==========  ==========  ==========
Rule            Before      After       Clips up    Clips down
==============  ==========  ==========  ==========  ==========
GATE.S.1        11          11          0           0
LIG.S.4-5       344         346         2           0
M1.S.2          321         323         2           0
M4.S.3          47          45          2           4
M4.S.4          39          39          2           3
M4.S.5          5,599       6,797       31          7
M5.S.5          1,699       2,326       25          8
V0.S.1          50          50          0           0
V1.S.4          2           2           0           0
V2.M3.AUX.2     34          40          10          4
V4.M5.AUX.2     80          78          4           5
V5.M6.AUX.2     163         161         0           2
==============  ==========  ==========  ==========  ==========

GATE.S.1 no longer gains a marker. The 11 in both streams are those of the
released ``_45343_``. The check still fails, on rules that the released
layout carries in every clip:

- M4.S.5 and M5.S.5 ask adjacent-track wires on M4 and M5 to run in parallel
  for 44 nm or not at all. The router does not know the rule, and the
  released layout has 5,599 and 1,699 such markers in the same clips. Every
  wire that the ECO routes adds them at about the released rate.
- LIG.S.4-5 and M1.S.2 gained one marker each in two clips, one beside the new
  flop ``select_zero[22]`` at the row end by a tap cell, one among released
  cells where fill changed. V2.M3.AUX.2 and V4.M5.AUX.2 gained markers 0.6 to
  2 um inside clip edges, and M4.S.3 and M4.S.4 one or two in two clips.

None of these was traced further or fixed, and the deck's target of no new
marker stays missed.

Sign-off's drc in the clean run (runs/signoff-5.rst) read 45 of the
partition's 221 windows, which held 504.2 of the 1,485.2 um2 of ECO regions
(34.0%), by ``make stage-eco-drc-cover``. No clip lay wholly inside a window
but clip 59 at the top edge.

What was not done
-----------------

The whole deck on the whole partition was not run. The hold step's
``--reach`` of 1 um frees 334 nets for 18 violations, more than the
violations need.
