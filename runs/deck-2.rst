Kit's deck around the code 31 ECO
=================================

This run compared what the kit's KLayout deck marks on the routed partition
before and after the code 31 ECO of release 1.2, in clips around every cell
and wire that the ECO touched. The released partition was the routed
``adf_stage`` of the build, and the partition after the ECO the one of commit
23d7613, whose DEF has the SHA-256 ``800dd605b6ce081c`` (first 16 hex digits)
and its stream ``73264f77c09bac33`` (the stream holds its write time). The
clean ``make signoff`` run rebuilt the same DEF. The commands were::

    make stage-eco-deck DECK_JOBS=5 DECK_CPUS=10-14
    make stage-eco-drc-cover DECK_WINDOWS=<sign-off's drc folder of the partition after the ECO>

A first run of the same target on an earlier build of the ECO
(``1d317550484b57f3``) gave the same counts rule by rule. The run on commit
23d7613 took 39.8 minutes on five cores.

Regions and clips
-----------------

The records list 1,108 added and 783 removed cells. Two of them were added and
taken out again within the ECO, so 781 removed cells were boxed from the
released DEF and 1,106 added cells from the ECO's DEF. Of the 4,301 touched
nets, 3,353 are routed differently. Their metal and vias were drawn layer by
layer from both DEFs and only the difference was kept, which gives
1,472.5 um² of changed regions.

The regions spread over the whole partition, so boxes less than 3 um apart
merge into a single cluster. That cluster, padded by 2 um, was cut into tiles
of at most 20 um that overlap by 2 um, and each tile was shrunk to its own
regions plus 2 um. The result is 52 clips of 15,845 um² in all, about 78% of
the partition's 20,295 um² with the overlaps counted twice.

The deck ran unchanged on each clip, cut with all layers from both streams.
A trial clip of 10 by 10 um given four cores used 1.17 of them for 57 s,
because the deck runs hierarchically, so each run was held to one core of
its own and eight ran side by side on cores 0 to 7. The 104 runs took
192 core-minutes, about 36 minutes of wall time, and the longest run took
212 s. Markers within 0.5 um of a clip's cut line (156,249) were dropped, and
the die edge is not a cut line.

Results
-------

==============  ==========  ==========  ==========  ==========
Rule            Before      After       Clips up    Clips down
==============  ==========  ==========  ==========  ==========
GATE.S.1        11          33          1           0
LIG.S.4-5       326         325         0           1
M1.S.2          307         306         0           1
M4.S.3          45          43          4           4
M4.S.4          39          39          4           3
M4.S.5          5,435       6,627       27          6
M5.S.5          1,618       2,297       26          4
V0.S.1          38          38          0           0
V1.S.4          2           2           0           0
V2.M3.AUX.2     31          33          7           5
V4.M5.AUX.2     86          82          0           2
V5.M6.AUX.2     148         148         3           2
==============  ==========  ==========  ==========  ==========

Counts are flat and summed over the clips, so a marker in the overlap of two
clips is counted in both. The check failed, because rules gained markers in
36 clips::

    deck clips: FAIL GATE.S.1 in clip 11 (72.564,34.251;91.469,54.087): 0 before, 22 after, new at (77.463, 45.414), (78.867, 45.414), (78.867, 45.441), (78.867, 45.549), (78.867, 45.630)
    deck clips: FAIL M4.S.3 in clip 23 (38.754,69.924;57.659,89.76): 0 before, 1 after, new at (44.720, 72.099)
    deck clips: FAIL M4.S.5 in clip 12 (89.469,34.251;108.375,54.087): 236 before, 434 after, new at (99.169, 49.416), ...
    deck clips: FAIL M5.S.5 in clip 40 (89.469,105.597;108.375,125.433): 28 before, 94 after, new at (96.216, 114.529), ...
    deck clips: FAIL V2.M3.AUX.2 in clip 46 (106.375,123.433;116.647,132.145): 0 before, 1 after, new at (114.972, 131.490)

Every rule that gained markers is one that sign-off counts among the markers
of the kit's own blocks, except GATE.S.1. You should therefore read the
M4.S.5 and M5.S.5 growth as more markers of the released kind, on the
routing that the ECO added, although no new marker was traced to its wire.
The 22 GATE.S.1 markers are new in kind. They lie in the row at y 45.36 um
between x 77.4 and 78.9 um, near ``_47355_`` (AND3x1) and ``_27250_``
(INVx6), and their cause was not traced. The seven new V2.M3.AUX.2 markers lie
0.6 to 1.4 um below the top edge of their clips.

The check's own failure
-----------------------

A copy of the ECO's stream was given one extra M2 rectangle,
(46.252, 57.646)-(46.752, 57.686), 10 nm above the M2 wire at y 57.618 to
57.636 um in clip 16. A first copy with an 18 nm tall rectangle gave no
marker, because M2.S.1 leaves out gaps that touch edges shorter than 36 nm.
The run on clip 16 alone (``DECK_ONLY=16``) then failed on it::

    M2.S.1                           0         1         1           0
    deck clips: FAIL M2.S.1 in clip 16 (38.754,52.087;57.659,71.924): 0 before, 1 after, new at (46.502, 57.641)

Sign-off's drc windows
----------------------

The window streams of sign-off's last drc run of the partition after the ECO
hold 45 of the die's 221 windows. Each stream is flat and keeps the die's
boundary shape, so its bounding box is the whole die. The windows are the
cells of a 13 by 17 grid of 9.637 by 9.529 um, and a stream holds the shapes
within about 0.6 um of its cell, with long wires kept whole.
``make stage-eco-drc-cover`` places each stream on the grid cell that holds
most of its shapes. The windows cover 501.6 of the 1,472.5 um² of regions
(34.1%), and 11 clips had no window at all. Note that those windows were cut
from an earlier build of the ECO (DEF ``9de57b811b374e54``), so they show
where sign-off looked, not what it found on the layout that was run here.

====  =================================  ======  =====  ==================
Clip  Box (um)                           Before  After  Windows
====  =================================  ======  =====  ==================
0     (18.77, 22.67)-(23.85, 36.25)      25      27     37
1     (21.85, 22.67)-(27.91, 36.25)      27      27     37
2     (47.64, 24.14)-(57.66, 36.25)      4       5      \-
3     (55.66, 16.41)-(74.56, 36.25)      54      54     \-
4     (72.56, 19.41)-(91.47, 36.25)      15      15     \-
5     (89.47, 19.05)-(108.38, 36.25)     30      34     33, 36
6     (106.38, 24.29)-(117.95, 36.25)    37      34     26, 33
7     (11.10, 34.25)-(23.85, 54.09)      53      53     28, 29, 41
8     (21.85, 34.25)-(40.75, 54.09)      94      98     23, 28, 29
9     (38.75, 34.25)-(57.66, 54.09)      133     140    23
10    (55.66, 34.25)-(74.56, 54.09)      150     216    \-
11    (72.56, 34.25)-(91.47, 54.09)      167     303    \-
12    (89.47, 34.25)-(108.38, 54.09)     314     632    5, 7, 33
13    (106.38, 34.25)-(121.72, 54.09)    214     370    5, 7, 26, 33
14    (9.44, 52.09)-(23.85, 71.92)       74      74     29, 31, 32, 38, 39
15    (21.85, 52.09)-(40.75, 71.92)      169     157    0, 2, 23, 29, 32
16    (38.75, 52.09)-(57.66, 71.92)      482     611    0, 2, 3, 23
17    (55.66, 52.09)-(74.56, 71.92)      427     481    3, 4, 20
18    (72.56, 52.09)-(91.47, 71.92)      322     318    4, 13, 19, 22
19    (89.47, 52.09)-(108.38, 71.92)     322     332    5, 10, 13
20    (106.38, 52.09)-(124.89, 71.92)    278     294    5, 25
21    (4.94, 69.92)-(23.85, 86.78)       37      37     34
22    (21.85, 69.92)-(40.75, 89.76)      176     196    0, 24, 34
23    (38.75, 69.92)-(57.66, 89.76)      387     607    0, 3
24    (55.66, 69.92)-(74.56, 89.76)      394     436    3, 9, 15, 18, 20
25    (72.56, 69.92)-(91.47, 89.76)      308     338    15, 16, 18, 19
26    (89.47, 69.92)-(108.38, 89.76)     273     327    12
27    (106.38, 69.92)-(125.28, 89.76)    242     307    12
28    (18.12, 96.01)-(23.85, 107.60)     23      25     27, 30, 35
29    (21.85, 87.76)-(40.75, 107.60)     165     178    21, 27, 34, 35
30    (38.75, 87.76)-(57.66, 107.60)     430     502    14, 21
31    (55.66, 87.76)-(74.56, 107.60)     334     320    8, 11, 14, 17, 18
32    (72.56, 87.76)-(91.47, 107.60)     289     297    6, 11, 16, 17, 18
33    (89.47, 87.76)-(108.38, 107.60)    277     287    1, 12
34    (106.38, 87.76)-(122.55, 107.60)   245     268    1, 12
35    (12.72, 105.60)-(23.85, 119.85)    39      39     27
36    (21.85, 105.60)-(40.75, 125.43)    78      80     21, 27
37    (38.75, 105.60)-(57.66, 123.86)    153     175    14, 21
38    (55.66, 105.60)-(74.56, 125.43)    200     260    11, 14
39    (72.56, 105.60)-(91.47, 125.43)    122     230    6, 11
40    (89.47, 105.60)-(108.38, 125.43)   171     316    1
41    (106.38, 105.60)-(119.23, 125.43)  141     270    1
42    (23.55, 123.43)-(29.95, 143.27)    18      17     \-
43    (59.31, 123.43)-(74.56, 143.27)    43      46     \-
44    (72.56, 123.43)-(91.47, 143.27)    14      14     40
45    (89.47, 123.43)-(108.38, 142.64)   44      41     40
46    (106.38, 123.43)-(116.65, 132.15)  28      27     \-
47    (15.87, 141.81)-(23.85, 161.05)    12      11     \-
48    (21.85, 141.27)-(40.75, 161.11)    18      17     \-
49    (38.75, 154.93)-(57.66, 161.07)    5       5      \-
50    (55.66, 141.27)-(74.56, 161.11)    20      16     43
51    (72.56, 141.27)-(76.99, 161.11)    9       9      43
====  =================================  ======  =====  ==================

Before and After are the clip's markers of every rule. The windows are
numbered as sign-off wrote them.

Not checked
-----------

The whole deck on the whole partition was not run. Not checked were the
partition outside the 52 clips, markers within 0.5 um of a cut line and
markers longer than 1 um across the overlap of two tiles. The 22 new GATE.S.1
markers of clip 11 lie at the west edges of two new OA332x1 cells in row 164
(``eco31_28405`` at x = 77.436 um, next to a filler, and ``eco31_28404`` at
x = 78.840 um, behind a one-site filler). Their cause was not traced, and they
are not fixed in this release.
