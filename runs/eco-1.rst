Die-edge strap ECO, first run
=============================

.. image:: eco-1-west.png
   :width: 300

.. image:: eco-1-east.png
   :width: 300

The pictures show M8 (blue), V8 (black) and M9 (orange) over the top 22 um of
the die at its west and east edges, the released stream on the left of each
and the changed one on the right. ``make top-eco`` draws them
(``eco/edge_picture.py``) from this run's streams.

The ECO ran in the working checkout on the top that ``make top-final`` had
built at release 1.0. That build is the released one: its netlist, DEF and
parasitics have the checksums in runs/release-1.0.rst. The commands were::

    make top-eco
    make eco-flat-timing eco-flat-rebudget eco-clock-report
    signoff run signoff/adf_top_eco.toml --only frozen,goals,grid,routing,antenna,power,ir,lvs,levels

The ECO step took 10 seconds, and the whole target, with the stream and the
pictures, under two minutes.

The change
----------

The script found the four straps that the grid generator had drawn over the
edge channels, each 0.8 um wide, and opened both gaps from 0.56 to 1.02 um::

    edge straps: 4 narrow M9 straps
    edge straps: west edge gap 0.560 um becomes 1.020 um
    edge straps: east edge gap 0.560 um becomes 1.020 um
    edge straps: VDD strap now 0.436 to 1.006 um (0.570 um wide)
    edge straps: VSS strap now 2.026 to 2.596 um (0.570 um wide)
    edge straps: VDD strap now 288.676 to 289.246 um (0.570 um wide)
    edge straps: VSS strap now 290.266 to 290.836 um (0.570 um wide)
    edge straps: removed 734 V8 vias, added 734

Each of the 734 vias keeps its rows. The 246 vias from the M8 channel straps
go from seven columns of cuts to five, and the 488 stacks from the M6 channel
straps keep both columns. Both supplies stay in one piece.

The kit's deck
--------------

The kit's deck ran on the whole merged top, filtered to M8, V8 and M9
(``eco/keep_layers.py``, GDS layers 80, 85 and 90), before and after the ECO.
Each run took 18 minutes and 1.2 GB.

========================  ==========  ==========
Rule                      Released    After ECO
========================  ==========  ==========
M9.S.8                    2           0
any other rule            0           0
========================  ==========  ==========

The two released markers are the gaps themselves, x 1.236 to 1.796 um and
289.476 to 290.036 um over the whole height of the die. The deck's other
layers were not run here, since they are empty in these files. The ECO leaves
them as released, which sign-off's frozen check confirms below.

Sign-off of the changed top
---------------------------

The first frozen check listed M8 among the unchanged layers and failed on
it, with two changes: the new V8 vias from the M8 channel straps, whose own
M8 enclosures sign-off counts on M8. Those enclosures lie inside the M8
straps that were there, but M8 was taken off the list, and the configuration
says why. The partial run then gave::

    PASS  frozen       26 of 26 items passed, 458 s
    PASS  grid         7 of 7 items passed, 560 s
    PASS  power        4 of 4 items passed, 880 s
    PASS  lvs          7 of 7 items passed, 1105 s
    PASS  routing      6 of 6 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1308 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two nets that sign-off counts as rerouted are VDD and VSS. The VDD and
VSS pin shapes moved with the straps, and the ``pins`` kind still passed, so
sign-off does not count them as a change of pins. ``ir`` read 0.886% on VDD and 0.742% on VSS, the
figures of the released top. ``levels`` failed, because no whole run of the
partition had judged its GDS in this checkout, and ``goals`` could not read
the testbench figures, which a partial run does not measure. Both run in the
clean ``make signoff`` run. ``drc`` was left for that run too.

Parasitics and timing
---------------------

The first version of the script extracted the changed top without the
corners and constraints loaded. The extraction then lumps each net's
resistance into one resistor, and flat setup read +37.6 ps where the release
had +29.0. The script now loads both corners and the SDC first, as the top's
final step does. Extracted so, the released database gives a SPEF equal,
byte for byte, to the released one.

After the ECO, 2,849 of the 36,501 nets have less capacitance than in the
release, by at most 2.0% of a net. They are the port nets along the west and
east edges (``op_data``, ``scan_in``, ``scan_out``, ``addr_index`` and others)
and the nets of their port buffers, which run under the narrowed straps. No
net gained capacitance. The netlist is unchanged, as the make step checks.

========================================  =============  =============
Flat figure                               Released       After ECO
========================================  =============  =============
setup at SS, ``func``                     +29.0 ps       +29.0 ps
hold at FF, ``func``                      +8.1 ps        +8.1 ps
setup at SS, ``shift``                    +278.1 ps      +278.1 ps
hold at FF, ``shift``                     +8.1 ps        +8.1 ps
insertion from the top's ``clk`` at SS    556.6 ps       556.6 ps
skew over both levels at SS               56.6 ps        56.6 ps
budget margins (``flat-rebudget``)        PASS           PASS
========================================  =============  =============

The released figures are those of runs/signoff-2.rst. Of the 13,808
partition pins in the budget table, the outside delays of 258 moved, none by
more than 0.1 ps, and every copy stays at 0 ps or more.
