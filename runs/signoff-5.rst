Clean make signoff, fifth run (release 1.2 candidate)
=====================================================

One ``make signoff`` call rebuilt the released partition and top, the
partition's code 31 ECO in its second version (runs/eco-3.rst) and the top's
die-edge strap ECO from a clean clone of commit 7808e91, with ``build/``
empty and the clone beside the locked limits::

    git clone <repository> clean && cd clean
    make signoff

The run started at 23:46 on 2026-12-22 and took 91 minutes. The minutes that
``make signoff`` printed for its parts: the partition build 2, the released
partition's sign-off 26 (while the ECOs and views were built in 27), the
partition ECO's sign-off 25, the views gate under 1, and the top's sign-off
37 (while the own checks ran in 11). CI ran in another clean clone
beside it for 17 minutes.

Rebuilt layouts
---------------

The released partition and top came out byte-identical to release 1.1, and
the partition after its ECO equal to the ECO build of runs/eco-3.rst. First
16 hex digits of each file's SHA-256:

=====================================  ==================  ==================
file                                   this run            release 1.1
=====================================  ==================  ==================
``build/stage/final.v``                fc28cf502b9b5911    fc28cf502b9b5911
``build/views/adf_stage.spef``         945198dd9aae8b20    945198dd9aae8b20
``build/top/final.v``                  b8f761c464040c5c    b8f761c464040c5c
``build/top/final.def``                b4400eb35b87593f    b4400eb35b87593f
``build/top/final.spef``               c545de050c9e5e32    c545de050c9e5e32
``build/top_eco/final.def``            c15aff2b5f3fd758    c15aff2b5f3fd758
``build/top_eco/final.spef``           ffc1ac2a91f637c3    ffc1ac2a91f637c3
``build/stage_eco/final.def``          82ed5dcc5dd6df82    (new)
``build/stage_eco/final.v``            2a9147704752182f    (new)
``build/views_eco/adf_stage.spef``     a67db4e4554da217    (new)
=====================================  ==================  ==================

Verdicts
--------

::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_stage_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: took 91 min
    signoff: failed: stage-eco-gate own-checks

``record`` wrote each level's figures to runs/signoff.csv, which this record
commits. The top's drc sampled its windows and marked nothing judged, with
192,064 markers in 14 rules that the stock blocks also break. The own checks
failed on the views gate alone (below).

Figures
-------

=====================================  ================  ================  ================
figure (sign-off's report)             ``adf_stage``     ``adf_stage_eco`` ``adf_top_eco``
=====================================  ================  ================  ================
setup slack, ``func`` at SS            +50.7 ps          +21.7 ps          +39.9 ps
hold slack, ``func`` at FF             +12.4 ps          +12.5 ps          +6.5 ps
setup slack, ``shift`` at SS           +574.9 ps         +572.9 ps         +282.1 ps
clock skew                             23.6 ps           26.6 ps           38.9 ps
static IR drop                         0.56%             0.57%             VDD 0.886%
power                                  38.2 mW           38.6 mW           338.7 mW
cell area                              5,698.16 um²      5,731.63 um²      4,021.88 um²
drc markers judged                     0                 0                 0
cells added, removed, resized, moved   \-                1,107, 781, 0, 0  0, 0, 0, 0
nets rerouted                          \-                6,075 (at most    2 (at most 2)
                                                         6,669)
=====================================  ================  ================  ================

Own checks
----------

==================================  ==================================  ==================================
check                               release 1.1 (released layouts)      release 1.2 (after both ECOs)
==================================  ==================================  ==================================
flat timing, ``func``               setup +29.0 ps at SS, hold +8.1 ps  setup +1.1 ps at SS, hold +8.1 ps
                                    at FF                               at FF
flat timing, ``shift``              setup +278.1 ps, hold +8.1 ps       setup +278.1 ps, hold +8.1 ps
clock report                        556.6 ps from the top's port, 220.7 559.1 ps, 223.4 ps, skew 59.1 ps:
                                    ps in a partition, skew 56.6 ps:    pass
                                    pass
budget margins (``flat-rebudget``)  pass, smallest +0.1 ps (hold,       FAIL: ``u_stage0`` and ``u_stage1``
                                    ``addr`` of ``u_stage0``)           hold ``addr`` -0.8 and -0.7 ps,
                                                                        ``u_stage6`` and ``u_stage7``
                                                                        setup ``scan_out`` -1.3 and -0.3
                                                                        ps
SLVT share                          partition 0.3%, top 8.8%            partition 0.7%
testbench                           36 runs pass                        36 runs of the patched copy pass
decode fault planted                \-                                  caught in 4 of 4 runs
equivalence of the ECO's netlist    \-                                  EQUIVALENT
scan shift                          partition and top pass              partition and top pass, new flops
                                                                        in the chains
four-state                          pass                                pass on the patched RTL
frozen table of the ECO             \-                                  equals the ECO's records
==================================  ==================================  ==================================

The flat setup slack of +1.1 ps is the merge valid path into a field clock
gate of the partition after the ECO. The budget margins fail because the
top's constraints take another register as clk reference once the
partition's clock moves, which runs/eco-3.rst shows. With the released
reference held, every copy is at 0 ps or more.

Not run in this call: the kit's deck on clips (``make stage-eco-deck``, 35
minutes, runs/eco-3.rst).
