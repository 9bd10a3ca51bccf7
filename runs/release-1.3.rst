Release 1.3
===========

Release 1.3 is commit f961b04: the timing ECO on the routed top after its
strap ECO (runs/eco-4.rst), and flat budget checks that count the top's ports
from the top's own clock references. Later commits add the make targets of
the kit's deck on clips around the ECO and of its picture, which ``make
signoff`` does not run, and change ``runs/``, ``doc/`` and the README.

The release is not signed off in full, because two of the project's own
checks miss their targets, and the gate of release 1.2 still fails on the
top of 1.2 (below).

Clean make signoff
------------------

One ``make signoff`` call rebuilt every level and all three ECOs from a clean
clone of commit f961b04, with ``build/`` empty::

    git clone <repository> clean && cd clean
    make signoff

The run started at 06:03 and took 160 minutes. The minutes that
``make signoff`` printed for its parts: the partition build 2, the released
partition's sign-off 38 (while the partition's ECO, the top's two ECOs and
the views were built in 61, of which the timing ECO's plan took 18), the
partition ECO's sign-off 25, the views gate under 1, the sign-off of the top
after both ECOs of 1.2 37 (while the own checks ran in 12), the timing ECO's
checks 4 and the sign-off of the 1.3 top 33. CI ran in another
clean clone beside it for 28 minutes.

Rebuilt layouts
---------------

The released layouts of 1.1 and 1.2 came out byte-identical, and the top after
the timing ECO equal to the working build of runs/eco-4.rst. First 16 hex
digits of each file's SHA-256:

=====================================  ==================  ==================
file                                   this run            release 1.2
=====================================  ==================  ==================
``build/stage/final.v``                fc28cf502b9b5911    fc28cf502b9b5911
``build/views/adf_stage.spef``         945198dd9aae8b20    945198dd9aae8b20
``build/top/final.v``                  b8f761c464040c5c    b8f761c464040c5c
``build/top/final.def``                b4400eb35b87593f    b4400eb35b87593f
``build/top/final.spef``               c545de050c9e5e32    c545de050c9e5e32
``build/top_eco/final.def``            c15aff2b5f3fd758    c15aff2b5f3fd758
``build/top_eco/final.spef``           ffc1ac2a91f637c3    ffc1ac2a91f637c3
``build/stage_eco/final.def``          82ed5dcc5dd6df82    82ed5dcc5dd6df82
``build/stage_eco/final.v``            2a9147704752182f    2a9147704752182f
``build/views_eco/adf_stage.spef``     a67db4e4554da217    a67db4e4554da217
``build/top_timing/final.def``         21076888c3ab02fc    (new)
``build/top_timing/final.v``           656a4db12781badd    (new)
``build/top_timing/final.spef``        386e1acd5eea6d55    (new)
=====================================  ==================  ==================

Verdicts
--------

::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_stage_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS adf_top_timing: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: took 160 min
    signoff: failed: stage-eco-gate own-checks top-timing-checks

The three failed parts are the two budget gates (``own-checks`` fails on
``stage-eco-gate`` alone, ``top-timing-checks`` on ``top-timing-gate``
alone). The 1.3 top's sign-off figures:

=====================================  ==================  ==================
figure (sign-off's report)             ``adf_top_eco``     ``adf_top_timing``
=====================================  ==================  ==================
setup slack, ``func`` at SS            +39.9 ps            +32.8 ps
hold slack, ``func`` at FF             +6.5 ps             +3.7 ps
setup slack, ``shift`` at SS           +282.1 ps           +282.1 ps
clock skew                             38.9 ps             38.9 ps
static IR drop                         VDD 0.886%          VDD 0.892%
power                                  338.7 mW            338.7 mW
cell area                              4,021.88 um²        4,034.36 um²
drc markers judged                     0                   0
cells added, removed, resized, moved   0, 0, 0, 0          214, 0, 478, 0
nets rerouted                          2 (at most 2)       428 (at most 560)
=====================================  ==================  ==================

The top's drc sampled 402 of the die's 2,010 windows and judged no marker,
with 192,198 markers in 14 rules that the stock blocks also break.

``record`` wrote each configuration's figures to runs/signoff.csv, which this
record commits.

The top's references
--------------------

``make top-timing-references-match`` held the reference file of the 1.3 top
to the constraints as the top's sign-off read them in this run::

    references match: func SS clk u_station4.u_fields.field[16].data[14]$_DFF_P_/CLK
    references match: func SS reg_clk u_reg_decode.req_q$_DFF_P_/CLK
    references match: func TT clk u_station0.u_fields.field[29].data[0]$_DFF_P_/CLK
    references match: func TT reg_clk u_reg_decode.addr_q[13]$_DFF_P_/CLK
    references match: func FF clk u_station2.u_fields.field[18].data[13]$_DFF_P_/CLK
    references match: func FF reg_clk u_reg_decode.addr_q[13]$_DFF_P_/CLK
    ...
    references match: PASS, 12 references equal those of build/signoff/adf_top_timing/timing

Own checks
----------

Every own check passed but the two budget gates. ``stage-eco-gate`` judges
the top of release 1.2 and gives its figures again (``u_stage0`` and
``u_stage1`` hold ``addr`` -0.8 and -0.7 ps, ``u_stage6`` and ``u_stage7``
setup ``scan_out`` -1.3 and -0.3 ps). ``top-timing-gate`` judges the 1.3 top
at 2 ps::

    budget gate: FAIL, 26 below 2 ps: u_stage0 addr setup 0.8 ps (u_stage0/addr_profile[0], func ss); ...

The three reference cases stopped as they must, flat timing of the 1.3 top
passed in both modes (``func`` +1.1 ps setup at SS, +8.1 ps hold at FF), the
clock report passed (559.1 ps from the top root, 223.4 ps inside a partition,
59.1 ps skew), every one of its 219 chains shifted, and its SLVT share is
10.4%.

``signoff run --release``
-------------------------

On the clean run's build, after it. The top after its timing ECO,
``signoff run signoff/adf_top_timing.toml --release -j 12`` (24 minutes)::

    PASS  frozen       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS adf_top_timing: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off views
--------------

``make views`` wrote these in the clean run, from the layouts that it judged.
First 16 hex digits of each file's SHA-256; each GDS holds its write time.

==========================  ==============  ==================
file                        size (bytes)    SHA-256, first 16
==========================  ==============  ==================
``adf_stage.gds``           89,810,478      8df5d619253d7eaf
``adf_stage.lef``           283,139         88e40b85516cb204
``adf_stage_slow.lib``      4,549,445       1c456e03f840485e
``adf_stage_typical.lib``   4,629,353       2451768f97d6ad3d
``adf_stage_fast.lib``      4,687,151       fc1f526a00e4ff0d
``adf_stage.v``             15,549,081      2a9147704752182f
``adf_stage.spef``          93,847,549      a67db4e4554da217
``adf_stage.sdc``           8,633           072d06c09bb863bc
``adf_top.gds``             195,005,802     d0c05d7b6a179a45
``adf_top.v``               34,043,586      656a4db12781badd
``adf_top.spef``            80,795,817      386e1acd5eea6d55
``adf_top.sdc``             6,693           254cc86a4a928dd6
==========================  ==============  ==================

The partition's views are those of release 1.2. The top's netlist and
parasitics are those of the 1.3 top after its timing ECO.

CI passed 18 of 18 steps in a clean clone of commit 42a69a2, in 28 minutes on
6 cores, while ``make signoff`` ran beside it.

What stays open
---------------

=====================================  ==============================================
Item                                   Figure
=====================================  ==============================================
``top-timing-gate``                    26 group margins below 2 ps under the top's
                                       own references; worst ``reg_out`` setup
                                       -20.4 ps (``u_stage0``, ``u_stage1``),
                                       ``scan_out`` setup -9.1 ps, ``op`` setup
                                       -7.4 ps, ``addr`` setup -3.0 ps. Cause: one
                                       station register as reference, about 20 ps
                                       from the copies on the far side of the spine,
                                       and the ECO's own wiring moved it
                                       (runs/eco-4.rst)
``stage-eco-gate``                     the miss of release 1.2 on the top of 1.2,
                                       unchanged
kit's deck on clips around the         V2.M3.AUX.2 23 to 25, V5.M6.AUX.2 281 to 287,
timing ECO                             six new M5.S.5 markers in two clips, of
                                       rules that the router does not model
                                       (runs/eco-4.rst)
=====================================  ==============================================

Still open from earlier releases
--------------------------------

- The kit's deck on clips around the partition's ECO of release 1.2 (M4.S.5
  and M5.S.5 and a few others, runs/eco-3.rst).
- The top's grid step still draws the narrow channel straps that the ECO of
  release 1.1 corrects.
- Sign-off's drc samples windows. The kit's whole deck was never run on a
  whole layout.
- The macros have a typical timing view only, so paths through them are
  estimates.
