Die-edge M9 strap ECO
=====================

The two top ECOs described here (the strap ECO of release 1.1 and the timing
ECO of release 1.3) are built from their release commits, d891ed1 and
f961b04; since release 1.4 this tree draws the die-edge straps in the top's
grid step and builds no top ECO. The partition's code 31 ECO below is still
built here.

This ECO changes the supply straps at the west and east edges of the
released top (release 1.0) and nothing else. Every cell, every signal wire
and every layer below V8 stay as released. The released RTL and flow scripts
are not edited, so ``make top-final`` still rebuilds the released top, and
the ECO runs on that database.

Failing markers
---------------

The kit's DRC deck, run on the whole merged top, marks M9.S.8 once at each
die edge, along the whole height of the die. The markers lie between the two
M9 straps that stand nearest to each edge.

========  ==========================  ==========================  ==========
Edge      VDD strap (x, um)           VSS strap (x, um)           Gap (um)
========  ==========================  ==========================  ==========
West      0.436 to 1.236              1.796 to 2.596              0.560
East      288.676 to 289.476          290.036 to 290.836          0.560
========  ==========================  ==========================  ==========

Sign-off counts M9.S.8 among the markers that the kit's own blocks also
carry, so the release passed, but a deck run on the full chip marks both
places.

Cause
-----

The top's M9 straps are 1.6 um wide at an 11.988 um pitch, placed to suit
the partitions, and the nearest regular strap stands 5.6 um from each die
edge. Between the die edge and the outer partitions lies a 3.94 um channel
with the top's own rows and their M5, M6 and M8 straps, and no regular M9
strap crosses it. The grid generator repairs such a channel with a pair of
straps of its own, narrowed to fit. It sizes them by the technology LEF,
whose spacing table asks 0.5 um between M9 shapes from 0.5 to 1.0 um wide,
and draws two 0.8 um straps 0.56 um apart.

The kit's deck measures M9.S.8 by edge length, not by width. Any M9 shape
with an edge of 1.0 um or longer must stand 1.0 um from its neighbours, so
two straps that run the die's height need 1.0 um whatever their width. The
regular straps stand 1.04 um apart and pass. The channel pair fails.

Change
------

``edge_straps.tcl`` reads the released routed top (``build/top/final.odb``)
and finds the four M9 straps that are narrower than the regular ones. Each
strap keeps its outer edge, so its clearance to the die edge stays as
released, and gives up 230 nm on its inner side, which opens each gap to
1.02 um (the rule plus 20 nm). The straps are then 0.57 um wide.

The V8 vias under each strap are replaced. A new via keeps the rows and the
M8 enclosure of the one it replaces and drops the cut columns that no longer
fit under the narrower strap with 20 nm of M9 around them, so every cut
stays over the M8 that it stood on. Each strap keeps all its stacks from the
M6 and M8 channel straps. The VDD and VSS pin shapes on the four straps move
with them.

The script checks that both supplies are still in one piece, writes the
database, DEF, netlist and parasitics to ``build/top_eco``, and make holds
the netlist to the released one. The stream is then written and merged with
the partition as the top flow does.

Layers
------

The ECO touches M9 and V8. Each new V8 via carries its own M8 enclosure,
drawn inside the M8 straps that were there, so sign-off's frozen check counts
M8 as changed too. Every other layer is unchanged, and sign-off's ECO
configuration holds them to the released database.

Running it
----------

``make top-eco`` builds the released top if needed, applies the ECO, streams
the result, and draws both edges before and after (``edge_west.png`` and
``edge_east.png`` in ``build/top_eco``). ``make views`` writes the top's
hand-off views from it, and ``make signoff`` signs it off with
``signoff/adf_top_eco.toml``, whose ``[frozen]`` table starts from the
released top.

The extracted parasitics of signal wires near the die edges change slightly,
because the extraction sees the narrower M9 above them. ``make
eco-flat-timing``, ``make eco-flat-rebudget`` and ``make eco-clock-report``
repeat the flat checks on the changed top's parasitics.

The grid step of the top flow is left as released. A later rebuild of the
top's grid folds the change in, as the power grid section of the plan says.

Timing ECO of the top
=====================

This ECO starts from the routed top after its strap ECO and changes only the
top's cells beside partition pins whose budget margin, under the top's own
clock references, is below 2 ps. Every copy holds the partition after the code
31 ECO. ``make top-timing`` builds it into ``build/top_timing``.

References
----------

The top's constraints count every port budget from one register of each
clock, the one whose clock lies nearest the mean of the top's own registers.
The top's sign-off reads each mode and corner in a session of its own, so the
choice can differ by corner. ``make build/top_eco/references.txt`` writes the
register for both clocks in each mode and corner, from one OpenROAD session a
mode and corner with the partition's timing views, the top's wires extracted
with the kit's via resistances, and the flops' views with the clock gates'
enable condition taken off the clock arc, as sign-off reads them. The budget
checks of this ECO read that file one corner at a time and print the
registers they use.

Rounds
------

Each round first measures every copy's budget margins in four flat sessions
(func and shift, setup at SS and hold at FF) under its start's references and
lists the pins below 2 ps. It then tries, for the top cell that serves each
such pin alone, every cell of the same footprint (``BUFx2`` and ``HB2xp67``,
``BUFx4f`` and ``BUFx5``, and so on, in each threshold flavour), in one
session a mode and corner. A swap moves no cell and leaves no gap.

1. Round 1 swaps where a swap brings the pin to 2 ps in every session. At the
   short inputs that no swap serves it then tries one ``HB1xp67`` delay cell
   in front of the pin, and adds the one whose worst margin is largest where
   it reaches 2 ps. The delay cells are placed in the gaps of the rows with
   every other cell locked, the fillers are placed again, and the changed nets
   are routed with every other net held.
2. Round 2 plans again on the layout of round 1, under that layout's own
   references, with swaps alone. Swaps keep every wire, so they keep the
   references too.

Goals
-----

The goals of ``signoff/adf_top_timing.toml`` come from the two plans and from
the lists of changed nets that the swap steps write, before sign-off ran:

==================  =====  ==============================================
Figure              Goal   Source
==================  =====  ==============================================
``cells_added``     214    delay cells in front of the short inputs that
                           no swap serves in round 1
``cells_resized``   478    cells that either round swaps (101 and 377,
                           each counted once)
``cells_removed``   0      the ECO removes no cell
``cells_moved``     0      no released cell moves
``nets_rerouted``   560    the nets of the swapped and added cells whose
                           pins move
==================  =====  ==============================================

Checks
------

``make top-timing-gate`` judges every copy of the top after this ECO at 2 ps.
``make top-timing-before`` gives the same table for the top after the strap
ECO, and ``make top-timing-references-report`` gives it, for the record only,
under the flat picks of release 1.1 and 1.2. ``make
top-timing-references-cases`` shows the judged sessions stopping on a missing
reference file, a missing entry and a register that the design does not hold.
After the top's sign-off, ``make top-timing-references-match`` holds the
reference file to the registers that sign-off's sessions took.
