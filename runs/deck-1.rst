Kit's deck on the delivered layouts
===================================

This run counted what the kit's KLayout deck marks on the partition and the
top of release 1.0, for the table in the integration notes (*What the kit's
deck marks*). The layouts were ``build/stage/final.gds`` and
``build/top/final.gds`` of the release build. The deck was used unchanged,
one run at a time, each held to four cores.

The whole deck could not be run on either layout. It runs hierarchically and
used about one core in spite of its own thread setting. On the whole
partition it was stopped after 11.6 minutes (3.6 GB) at GATE.S.1, about 15 of
some 250 rules, and on the top's metal layers (GDS 19 to 90) after 18 minutes
(4.9 GB) at M1.W.1, which alone took 158 s. Both would have run for hours.
What did finish:

==========================================  ==========  =========
Input                                       Wall time   Peak RSS
==========================================  ==========  =========
partition, M4 to M9 and V4 to V8            5:01        1.06 GB
top, M4 to M9 and V4 to V8                  17:27       1.92 GB
top, all layers, five clips (2,132 um²)     12:27       1.29 GB
==========================================  ==========  =========

The layer runs took GDS layers 40 to 90 at datatype 0 and dropped the cells
that then held no shapes, which changes no geometry on those layers. The
clips, in um, were the west edge (0, 155)-(12, 175), the spine's reset fence
(125, 322)-(166, 340), the north edge at the decode fence
(128, 645)-(163, 663.12), the east edge (279.168, 490)-(291.168, 510) and the
inside of a west partition across a macro (28, 20)-(56, 30), about 1.1% of
the die. Markers within 0.5 um of a clip's cut line (12,624) were taken as
artefacts of the cut and dropped.

Counts are flat, with a marker that the report lists once for a repeated
cell counted once for each placement, so the top's count holds its eight
partition copies. The partition's counts on M4 to M9 equal those of the
partition cell inside the top's run.

======================  ==========  ==========  ==============================
Rule                    adf_stage   adf_top     Where
======================  ==========  ==========  ==============================
M4.S.5                  5,210       45,300      signal M4 ends and via pads
M5.S.5                  1,556       14,056      signal M5 ends and via pads
M4.S.3                  49          483         grid stack pads on M4
M4.S.4                  33          289         grid stack pads on M4
M9.S.8                  0           2           die-edge M9 channel straps
V4.M5.AUX.2             23,516      225,638     every M4 to M5 grid via cut
V5.M6.AUX.2             28,733      274,272     every V5 under M6
V6.M7.AUX.2             0           47,520      top's M6 to M7 stack arrays
V7.M8.AUX.2             0           90,978      top's M7 to M8 stack arrays
======================  ==========  ==========  ==============================

In the clips the deck also marked, inside library cells, M1.S.2 and LIG.S.4-5
once in every SDFHx1 (LIG.S.4-5 also in DFFHQNx1 and DFFHQNx2), V1.S.4 in
DFFHQNx1 and DFFHQNx2, V0.S.1 in every ICGx8DC_ASAP7_75t_L, and V2.M3.AUX.2
at the middle cut of every M2 to M3 grid via. Their totals were not measured.
The deck names the M1.S.2 check with a blank string in its report.

Sign-off counts every one of these rules among the markers that the kit's own
blocks carry, so both levels pass. The ECO of release 1.1 removes the two
M9.S.8 markers (runs/eco-1.rst). No marker falls on a macro pin, because the
macros are empty cells in both streams.

Not checked: the whole deck on either whole layout; the layers from the wells
to V0, M1 to M3 and V1 to V3 outside the five clips; markers within 0.5 um of
a clip's cut line; V9 and Pad, which neither layout has; the inside and pins
of ``fakeram_256x64``; top-level cells that no clip held (ICGx8DC_ASAP7_75t_R
among them); and the deck's grid and angle checks, which it turns off itself.
