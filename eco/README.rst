Die-edge M9 strap ECO
=====================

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
