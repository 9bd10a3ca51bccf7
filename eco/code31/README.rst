Select code 31 ECO
==================

Release 1.2 gives select code 31 a source of its own: a constant zero that is
valid whenever a header is sampled with the field's enable at 1, whether chain
start is 0 or 1. The interface specification gives the behaviour under
*Operand and forwarded outputs*, and the design plan the decode under *Merge
crossbar*. The released RTL, testbench, model and flow scripts stay as they
are, so ``make stage-final`` still rebuilds the released routed partition, and
the change is made as an ECO on that database.

The change
----------

``rtl.patch`` adds one register per field, ``select_zero``, beside the one-hot
selects of the decode. It loads ``read_valid & enable & (code == 31)`` at edge
2, like every one-hot bit, and is ORed into the field's valid in the crossbar.
The field's data needs no change, because every one-hot bit of a field is 0
under code 31 with a header, so the merged data is already 0. The new valid
drives both the field's valid register and the enable of the field's clock
gate in the operand and forwarded registers, so the zero data is loaded.
Widening the one-hot select instead would renumber most of its flops, and
every released register must keep its name.

``test.patch`` changes the model (code 31 is a source that is always valid
with all-zero data) and the testbench. The twelve bench runs keep their names
and the code-31 cases go into them (``select_codes``, ``commits``, ``chain``,
``reset_core``). ``faults/code31_decode.patch`` plants a decode fault (chain
start folded into the zero select) that ``make eco-bench-fault`` requires the
bench to catch.

``make stage-eco-src`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/stage_eco/src`` and applies both patches there.

The cone
--------

The patched copy is synthesized with the released script and constraints. It
keeps every one of the 5,831 released registers with its name, pin and
polarity, and adds the 32 ``select_zero`` flops (at 16 bits). The ECO copies
into the database the fan-in cone of 160 pins, back to registers and ports:

=======================================  =====  ==============================
Pins                                     Count  Register or gate
=======================================  =====  ==============================
valid D pins                             64     ``u_operand.valid_out``,
                                                ``u_forward_out.valid_out``
clock gate enables                       64     ``u_operand.field[f].u_gate``,
                                                ``u_forward_out.field[f].u_gate``
new flops' D pins                        32     ``u_select_decode.select_zero``
=======================================  =====  ==============================

The cone holds 1,011 gates and the 32 new flops, 1,043 cells, on 2,839 nets
(inputs, internal nets and the 160 pins' nets). Its inputs are the one-hot
selects, the forwarded-in valids, the profile selects and enables, the header
valid, chain start and ``merge_valid``, and ``rst_n``. The same 128 released
pins have a cone of 2,196 cells on 3,766 nets in the released layout, where
the fanout trees of the select and valid registers count in it.

Steps
-----

``make stage-eco`` runs these steps, each saving a database in
``build/stage_eco``:

#. ``stage_patch.py`` writes the patch from the patched synthesis, and
   ``stage_1_patch.tcl`` takes the fillers out, creates the cone's cells (the
   new flops as scan flops), moves the 128 released pins to the new cone and
   sweeps the gates that drive nothing. Buffers and inverters of a register's
   fanout tree are kept for the next step.
#. ``stage_2_place.tcl`` places the new cells at the mean of their
   neighbours, legalizes them with every released cell locked, hangs each new
   load of a released register on the nearest net of that register's tree of
   the same polarity, preferring the nets that lost a pin to the old cone, and
   sweeps the tree cells left with no load. New cells stay out of row spans
   that have no row above or below (see *Row ends* below).
#. ``stage_3_scan.tcl`` clocks each new flop from an ungated ``clk`` leaf
   whose flops arrive at or before the partition's mean register clock at SS
   and FF, one new flop a leaf. Of those leaves it takes the one whose wire
   would grow least, weighted by the leaf's sink count, and moves the flop
   next to that leaf's nearest sink. Each new flop goes in front of the
   nearest chained flop whose chain has room. The chains grow from 240 or
   241 to at most 244 flops, within 250.
#. ``stage_4_repair.tcl`` repairs slew, load and setup with every released
   cell held, leaving 40 ps of setup margin for the route.
#. ``stage_changed_nets.py`` lists the nets whose pins changed, and
   ``stage_5_route.tcl`` routes them incrementally and repairs timing after
   the route, again with every released cell held in size and place.
   ``stage_critical_nets.tcl`` then lists the changed nets within 40 ps of
   the setup limit.
#. ``stage_hold_nets.py`` gives every net that the router moved without a
   change of its pins its released wiring back and checks the layout. The
   nets in violations are routed again by ``stage_hold_reroute.tcl`` with
   every other net held as a special net, in rounds until the layout is
   clean. Of the nets in each violation the moved nets are freed first, then
   the changed nets, the clock nets and last the critical changed nets. Held
   clock wires on M4 to M6 get a halo of obstruction that keeps the rerouted
   nets at the clock rule's double spacing, which the router keeps only
   from regular nets. Where the router is left with violations among free
   nets alone, the held nets that pass within 1 um are freed as well.
   ``stage_5_hold.tcl`` reads the result.
#. ``stage_6_final.tcl`` fills, checks and writes the database, DEF and
   netlist, and the released stream script streams it. ``make
   stage-eco-views`` writes the views into ``build/views_eco``, which the
   released top's build never reads.

Row ends
--------

OA332x1 draws the dummy gate at one of its edges 1.5 nm shorter than the
others, and relies on the cell in the next row to extend it. Where the row
above or below is missing, as over the macros and at the die's top and
bottom rows, the kit's deck measures a gate pitch of 108 nm there and marks
GATE.S.1 along the cell's height. The released layout has one such cell
(``_45343_``, 11 markers, which sign-off does not flag). ``open_spans.tcl``
lists the row spans without a neighbouring row, and the place, scan and
repair steps legalize new cells with placement blockages over them.

Layers
------

The new cells change the base layers where they stand and the swept cells
where they stood. Their routes use M1 to M6 and V1 to V5, the layers of the
partition's signal routing. V0, V6 and M7 are not touched, and are the layers
that the frozen table keeps.

Goals
-----

The goals of ``signoff/adf_stage_eco.toml`` were set from the cone before the
ECO was run in full:

==================  ======  ===================================================
Figure              Bound   Derivation
==================  ======  ===================================================
``cells_added``     1,452   the cone's 1,043 cells, grown by the released
                            flow's factor from synthesis to layout
                            (37,970 / 27,268 = 1.392)
``cells_removed``   2,196   the released layout's cone of the same pins
``cells_moved``     0       released cells are locked
``cells_resized``   0       released cells are held
``nets_rerouted``   6,669   the nets of both cones (2,839 and 3,766), and
                            one chain net and one clock net per new flop
==================  ======  ===================================================

Note that the nets bound takes the new cone's nets as synthesis counts them
and the old cone's as the layout does. The cells bound scales the new cone
to the layout, and the nets bound does not.

The frozen table (``signoff/adf_stage_eco.frozen.toml``) is written by
``stage_frozen.py`` from the steps' cell records. ``make stage-eco-frozen``
writes it again and fails when the committed copy differs.
