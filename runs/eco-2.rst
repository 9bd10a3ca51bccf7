Select code 31 ECO on the routed partition
==========================================

This record covers the functional ECO of release 1.2 (select code 31, a
constant-zero source) on the released routed partition, as ``make stage-eco``
runs it (``eco/code31/README.rst`` gives the steps). The figures in the tables
come from the ECO build of commit 23d7613 in this work folder, which the
clean ``make signoff`` run of runs/signoff-4.rst rebuilt with the same
checksums, unless a row names another run.

The cone and the cells
----------------------

The patched synthesis kept all 5,831 released registers with their names,
pins and polarities and added the 32 ``select_zero`` flops. The fan-in cone of
the 64 valid D pins, the 64 field clock gate enables and the 32 new D pins
holds 1,011 gates and the 32 flops, 1,043 cells on 2,839 nets.

=========================================================  ===========
Step                                                       Count
=========================================================  ===========
cells created from the cone (32 as scan flops)             1,043
released gates swept, dead once the 128 pins moved         779
new loads hung on released fanout trees                    2,730
released tree buffers and inverters left with no load      2
repair cells before the route                              65
repair cells after the route                               0
cells added, as sign-off's ``frozen`` counts them          1,106
cells removed                                              781
nets with new or other pins, routed again                  3,093
nets that the router moved and that took back their        618 of 3,516
released wiring
=========================================================  ===========

The 32 new flops are clocked from 80 ungated ``clk`` leaves whose flops arrive
at or before the partition's mean register clock (222.1 ps at SS, 127.8 ps at
FF), at most two a leaf. Their chains grew from 240 or 241 flops to at most
244, within 250.

A first version reused the 25 released gates whose logic the patched cone
repeats, by a signature of each gate's logic back to registers. It changed
6,583 nets, but the project's own equivalence check found the netlist
not equivalent to the patched RTL (``eqcheck`` verdict NOT-EQUIVALENT at
``fwd_out_valid[0]``), while the same ECO without the reuse is equivalent.
The reuse was dropped, and the cause was not traced.

Nets rerouted
-------------

The goal of 6,669 nets (derived in the ECO's README before the ECO was run in
full) is missed: sign-off counts 6,772 (1.5% over), and the item stands in
``signoff/pending``. About 3,500 nets whose pins did not change were moved by
the detailed router, which shifts neighbours to reach the new cells' pins.
These were tried:

===================================================================  ==============================
Attempt                                                              Result
===================================================================  ==============================
every other net held as a special net during the route               181 new pins had no access
                                                                     point (DRT-0073), no route
nets of the released cells within 0.5 um of a new cell left free,    45 violations and 12 wiring
the rest held                                                        faults left, 2,929 nets moved
wires of the changed nets destroyed before the route                 3,753 other nets moved
only nets whose pins changed routed again (``stage_changed_nets``)   7,390 nets
moved nets given their released wiring back where a DRC check        6,772 nets (this build)
stays clean (``stage_hold_nets``)
===================================================================  ==============================

Note that the goal takes the new cone's nets as synthesis counts them (2,839)
and the old cone's as the layout does (3,766). The cells goal scales the new
cone by the released flow's growth from synthesis to layout (1.392), and the
same scaling of the nets would have given 7,782. The goal was not changed
after the run.

Timing of the partition
-----------------------

The merge valid path into the field clock gates lost most of its slack. In the
released layout its worst path had +110.6 ps at SS, the widest margin of the
crossbar. After the ECO it is the partition's worst path. It starts at a
forwarded-in valid register and runs through two released inverters and a
released BUFx3 (154 ps) of that register's fanout tree, which now drives new
loads farther away, before the new cone's AND-OR gates. The flow's own timing
(``make stage-eco-enable-paths``, extracted wires):

=====================================  ===============  ===============
Worst path into the 64 gate enables    released         after the ECO
=====================================  ===============  ===============
setup at SS                            +110.6 ps        +2.1 ps
hold at SS                             +265.7 ps        +256.1 ps
setup at FF                            +476.5 ps        +406.1 ps
hold at FF                             +130.2 ps        +120.1 ps
=====================================  ===============  ===============

Sign-off (runs/signoff-4.rst) reads the partition after the ECO at +21.7 ps
setup in ``func`` at SS (+50.7 ps released), +573.9 ps in ``shift`` (+574.9
ps), and +8.0 ps hold at FF in both modes (+12.4 ps). Its frozen check passes
with 1,106 cells added, 781 removed, none resized or moved, every released
port, pin and clock tree sink kept but for the 32 new flops, and V0, V6 and
M7 unchanged. Flat timing of the whole top with the partition after the ECO
in every copy gives +2.1 ps setup at SS, on the same merge valid path, and
+8.1 ps hold at FF.

The kit's deck on 52 clips around the ECO and sign-off's drc windows over them
are in runs/deck-2.rst. The deck finds 22 new GATE.S.1 markers at two new
cells and more M4 and M5 wire-end markers, and sign-off's 45 windows held
about a third of the ECO's regions.

The views gate
--------------

``make stage-eco-gate`` compares the partition's views before and after the
ECO and then runs every copy's budget check on the ECO's netlist and
parasitics. The mean register clock moved later at every corner:

======  ==============================  ==============================
Corner  ``clk`` (early, late)           ``reg_clk`` (early, late)
======  ==============================  ==============================
slow    +0.750 ps, +0.812 ps            +0.306 ps, +0.337 ps
typical +0.514 ps, +0.562 ps            +0.212 ps, +0.234 ps
fast    +0.378 ps, +0.418 ps            +0.169 ps, +0.186 ps
======  ==============================  ==============================

Against that clock, the output arcs of ``op_data``, ``op_field_valid`` and
``fwd_out_data`` grew most, by up to 43.7 ps at the slow corner's largest
table point (full slew and load) and by about 4 to 6 ps at the smallest. The
output buffers' nets are among those the router moved. The gate itself sets no
limit, and the budget margins of every copy are judged by the flat budget
check (runs/signoff-4.rst).

Own equivalence check
---------------------

``make stage-eco-equiv`` proves the ECO's netlist equal to the patched RTL,
with the reference written by the patched synthesis. It was seen to fail on
the version with reused gates, as above.
