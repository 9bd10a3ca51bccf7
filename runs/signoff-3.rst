Clean make signoff, third run (release 1.1 candidate)
=====================================================

.. image:: signoff-2-top.png
   :width: 120

One ``make signoff`` call rebuilt both levels and the die-edge strap ECO from
a clean clone of commit d891ed1 (the ECO and its sign-off configuration, from 8e618eb, plus records), with ``build/`` empty, signed off the
partition and the top after the ECO with ``--record``, and ran every own
check::

    git clone <repository> clean && cd clean
    make signoff

The clone stood beside the locked limits, so sign-off's lock check ran at both
levels. The run started at 09:37 on 2026-12-22 and took 54 minutes. The
partition was built in 1 minute, and its sign-off took 22 minutes while the
top and its ECO were built in 6. The top's sign-off after the ECO took 30
minutes while the own checks ran in 7. The minutes are those that
``make signoff`` printed for each part.

The released top came out byte-identical to release 1.0: the first 16 hex
digits of the SHA-256 of its netlist are b8f761c464040c5c, as in
runs/release-1.0.rst, and those of its DEF and parasitics (b4400eb3…,
c545de05…) equal the ones of the rebuild of release 1.0 from commit 6a959ef.
The ECO's DEF and parasitics (c15aff2b…, ffc1ac2a…) equal those of the ECO
run of runs/eco-1.rst. The merged stream of the top after the ECO draws the same picture
as that of runs/signoff-2.rst, shown above, because the ECO changes only M9
and V8, which the picture leaves out.

Verdicts
--------

::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: took 54 min
    signoff: every level and check passed

``record`` is not applicable in a ``--record`` run: it wrote 19 figures of
each level to runs/signoff.csv, which this record commits.

Figures
-------

=====================================  ================  ==================
figure (sign-off's report)             ``adf_stage``     ``adf_top_eco``
=====================================  ================  ==================
setup slack, ``func`` at SS            +50.7 ps          +40.3 ps
hold slack, ``func`` at FF             +12.4 ps          +6.4 ps
setup slack, ``shift`` at SS           +574.9 ps         +282.1 ps
clock skew                             23.6 ps           38.9 ps
static IR drop                         0.56% (3.95 mV)   VDD 0.886%
                                                         (6.20 mV), VSS
                                                         0.742% (5.19 mV)
power                                  38.2 mW           335.8 mW
cell area                              5,698.16 um²      4,021.88 um²
cells placed                           37,962            26,640
drc markers judged                     0                 0
drc markers, stock blocks' rules       23,487             187,605
frozen                                 not applicable    26 of 26 pass
cells added, removed, resized, moved   \-                0, 0, 0, 0
nets rerouted                          \-                2 (at most 2)
=====================================  ================  ==================

The two rerouted nets are the supplies, VDD and VSS, which are the only nets
that the ECO touches; ``nets_rerouted`` is the count of sign-off's
``frozen`` check against the released routed top. The ir check reads the
top with the partitions traced to their pins and not checked inside, and the
partition's own drop comes on top of the top's.

Sign-off's drc
--------------

Sign-off's note on the top after the ECO reads: "the deck ran on 402 of the
die's 2010 windows; --seed draws others", and "187605 markers lie in 14 rules
that stock blocks break too, and are not judged". None of its markers is an
M9.S.8: the rules in its marker list are V5.M6.AUX.2, V4.M5.AUX.2,
V7.M8.AUX.2, V2.M3.AUX.2, M1.S.2, LIG.S.4-5, V6.M7.AUX.2, M4.S.5, M5.S.5,
V0.S.1, M4.S.3, LIG.LISD.S.7, M4.S.4 and V1.S.4.

The windows that sign-off drew near the die edges were read from the window
streams that it leaves in its drc folder (``window0.gds`` to
``window401.gds``, each the whole shapes that touch one window, in die
coordinates). ``scripts/drc_windows.py`` lists each window stream that holds
an M9 shape over the x range of one of the ECO's straps (west 0.436 to 1.006
and 2.026 to 2.596 um, east 288.676 to 289.246 and 290.266 to 290.836 um)::

    $PYTHON_EXE scripts/drc_windows.py build/so_top_eco_drc --layer M9 \
        --box west_vdd=0.436,1.006 --box west_vss=2.026,2.596 \
        --box east_vdd=288.676,289.246 --box east_vss=290.266,290.836

60 of the 402 windows hold the changed straps, 31 at the west edge and 29 at
the east, so sign-off's deck ran on the changed straps in this run and marked
nothing there. Run with x ranges that the top does not hold, the script
found no window, as it must. The figure of 60 comes from a script that was
not kept with this run. The committed script gave the same 31 and 29 windows
on a drc-only run of the same top, rebuilt byte-identically, with the same
402 windows and 187605 stock markers; the run record "Build inputs, first
run" gives that run. The kit's deck on M8, V8 and M9 of the whole merged top,
which does not sample, is in runs/eco-1.rst.

Own checks
----------

==================================  =========================================
check                               result
==================================  =========================================
floorplan and scan, both levels     pass; chains of at most 241 (partition)
                                    and 242 flops (top); channels 5.04 um;
                                    M7 supply only in 14,486 via landings,
                                    the largest 0.488 x 0.282 um
scan shift                          pass; 25 chains in the partition, 219 at
                                    the top
four-state                          pass; no control output unknown after
                                    reset
SLVT share                          partition 0.3%, top 8.8%
flat timing, ``func``               setup +29.0 ps at SS, hold +8.1 ps at FF,
                                    on the released top and after the ECO
flat timing, ``shift``              setup +278.1 ps at SS, hold +8.1 ps at
                                    FF, on both
clock report                        556.6 ps from the top's ``clk`` port
                                    (limit 595), 220.7 ps inside a partition
                                    (limit 350), skew 56.6 ps (limit 100),
                                    all at SS, on both
budget margins (``flat-rebudget``)  pass on both; every copy at 0 ps or
                                    more, smallest +0.1 ps (hold, ``addr`` of
                                    ``u_stage0``)
testbench                           36 runs pass at 16, 32 and 64 bits
==================================  =========================================

Each own check also ran its failing cases, which failed as they must.
