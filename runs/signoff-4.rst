Clean make signoff, fourth run (release 1.2 candidate)
======================================================

One ``make signoff`` call rebuilt the released partition and top, the
partition's code 31 ECO and the top's die-edge strap ECO from a clean clone
of commit 1865b64, with ``build/`` empty and the clone beside the locked
limits::

    git clone <repository> clean && cd clean
    make signoff

The run started at 19:45 on 2026-12-22. The minutes that ``make signoff``
printed for its parts: the partition build 1, the released partition's
sign-off 24 (while the ECOs and views were built in 8), the partition ECO's
sign-off 25 (while the views gate ran), the top's sign-off 37 (while the
own checks ran in 11), and 89 in all.

A first call on commit 23d7613 stopped the partition ECO's function checks,
because ``make signoff`` did not build the patched copy's model and bench
before judging it. Commit 1865b64 makes the sign-off targets build what they
read, and this run is the second call.

Rebuilt layouts
---------------

The released partition and top came out byte-identical to release 1.1, and
the partition after its ECO equal to the ECO build of runs/eco-2.rst. First
16 hex digits of each file's SHA-256:

=====================================  ==================  ==================
file                                   this run            release 1.1
=====================================  ==================  ==================
``build/stage/final.v``                fc28cf502b9b5911    fc28cf502b9b5911
``build/views/adf_stage.spef``         945198dd9aae8b20    945198dd9aae8b20
``build/top/final.v``                  b8f761c464040c5c    b8f761c464040c5c
``build/top/final.def``                b4400eb35b87593f    b4400eb3…
``build/top/final.spef``               c545de050c9e5e32    c545de05…
``build/top_eco/final.def``            c15aff2b5f3fd758    c15aff2b…
``build/top_eco/final.spef``           ffc1ac2a91f637c3    ffc1ac2a…
``build/stage_eco/final.def``          800dd605b6ce081c    (new)
``build/stage_eco/final.v``            d7e037231b06c17d    (new)
``build/views_eco/adf_stage.spef``     80b89dd0bc0d33f1    (new)
=====================================  ==================  ==================

Verdicts
--------

::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN adf_stage_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN adf_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    signoff: took 89 min
    signoff: failed: stage-eco-gate own-checks

``record`` wrote each level's figures to runs/signoff.csv, which this record
commits. The top's one open item is ``levels``, which is open because the
partition after its ECO is. Its drc sampled the same 402 windows and marked
nothing judged, with 192,326 markers of the stock blocks' rules (187,605 in
release 1.1, with the released partition in every copy). The open goal of the partition after its ECO is
``nets_rerouted`` (6,772, at most 6,669). The own checks failed only on the
views gate's budget check (below).

Figures
-------

=====================================  ================  ================  ================
figure (sign-off's report)             ``adf_stage``     ``adf_stage_eco`` ``adf_top_eco``
=====================================  ================  ================  ================
setup slack, ``func`` at SS            +50.7 ps          +21.7 ps          +40.4 ps
hold slack, ``func`` at FF             +12.4 ps          +8.0 ps           +6.3 ps
setup slack, ``shift`` at SS           +574.9 ps         +573.9 ps         +282.1 ps
clock skew                             23.6 ps           26.9 ps           38.9 ps
static IR drop                         0.56%             0.57%             VDD 0.886%
power                                  38.2 mW           38.6 mW           338.7 mW
cell area                              5,698.16 um²      5,731.31 um²      4,021.88 um²
cells placed                           37,962            38,287            26,640
drc markers judged                     0                 0                 0
cells added, removed, resized, moved   \-                1,106, 781, 0, 0  0, 0, 0, 0
nets rerouted                          \-                6,772 (at most    2 (at most 2)
                                                         6,669)
=====================================  ================  ================  ================

Own checks
----------

==================================  ==================================  ==================================
check                               release 1.1 (released layouts)      release 1.2 (after both ECOs)
==================================  ==================================  ==================================
flat timing, ``func``               setup +29.0 ps at SS, hold +8.1 ps  setup +2.1 ps at SS, hold +8.1 ps
                                    at FF                               at FF
flat timing, ``shift``              setup +278.1 ps, hold +8.1 ps       setup +278.1 ps, hold +8.1 ps
clock report                        556.6 ps from the top's port, 220.6 559.3 ps, 223.4 ps, skew 59.3 ps:
                                    ps in a partition, skew 56.6 ps:    pass
                                    pass
budget margins (``flat-rebudget``)  pass, smallest +0.1 ps (hold,       FAIL: ``u_stage6`` setup
                                    ``addr`` of ``u_stage0``)           ``scan_out`` -0.1 ps (was +13.2)
SLVT share                          partition 0.3%, top 8.8%            partition 0.7%
testbench                           36 runs pass                        36 runs of the patched copy pass
decode fault planted                \-                                  caught in 4 of 4 runs
equivalence of the ECO's netlist    \-                                  EQUIVALENT
scan shift                          partition and top pass              partition and top pass, new flops
                                                                        in the chains
four-state                          pass                                pass on the patched RTL
frozen table of the ECO             \-                                  equals the ECO's records
==================================  ==================================  ==================================

The flat setup slack of +2.1 ps is the merge valid path into a field clock
gate of the partition after the ECO (runs/eco-2.rst). The budget margins of
every other copy and group stay at 0 ps or more.

Not run in this call: the kit's deck on clips (``make stage-eco-deck``, about
40 minutes, runs/deck-2.rst) and CI in a clean clone.
