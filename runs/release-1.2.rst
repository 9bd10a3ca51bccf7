Release 1.2
===========

Release 1.2 is commit 7808e91: the select code 31 ECO on the routed partition
in its second version (runs/eco-3.rst), carried into all eight copies of the
top after its die-edge strap ECO. The clean ``make signoff`` run of that commit
(runs/signoff-5.rst) gave SIGNOFF PASS for the released partition, the
partition after its ECO and the top after both ECOs, and rebuilt the
partition and top of release 1.1 byte-identically. Later commits change only
``runs/``, ``doc/`` and the README.

The release is not signed off in full, because two of the project's own
checks miss their targets (below).

``signoff run --release``
-------------------------

Both on the clean run's build, one after the other, each with 12 cores.

The partition after its ECO, ``signoff run signoff/adf_stage_eco.toml
--release -j 12`` (22 minutes)::

    PASS  frozen       10 of 10 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS adf_stage_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top after both ECOs, ``signoff run signoff/adf_top_eco.toml --release
-j 12`` (24 minutes)::

    PASS  frozen       26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS adf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

What stays open
---------------

=====================================  ==============================================
Item                                   Figure
=====================================  ==============================================
``stage-eco-gate``                     ``u_stage0`` and ``u_stage1`` hold ``addr``
                                       -0.8 and -0.7 ps, ``u_stage6`` and
                                       ``u_stage7`` setup ``scan_out`` -1.3 and -0.3
                                       ps; every copy at 0 ps or more (smallest
                                       +0.2 ps) with the top's clk reference held
                                       at the register of release 1.1
                                       (runs/eco-3.rst)
kit's deck on clips around the ECO     no new GATE.S.1 marker; M4.S.5 5,599 to 6,797
                                       and M5.S.5 1,699 to 2,326 over 60 clips, and
                                       one or two more in a few clips of six other
                                       rules, all of kinds that the released
                                       routing carries (runs/eco-3.rst)
=====================================  ==============================================

Hand-off views
--------------

``make views`` wrote these in the clean run, from the layouts that it judged.
First 16 hex digits of each file's SHA-256; each GDS holds its write time.

==========================  ==============  ==================
file                        size (bytes)    SHA-256, first 16
==========================  ==============  ==================
``adf_stage.gds``           89,810,478      2d5b4f61ebeb0e63
``adf_stage.lef``           283,139         88e40b85516cb204
``adf_stage_slow.lib``      4,549,445       1c456e03f840485e
``adf_stage_typical.lib``   4,629,353       2451768f97d6ad3d
``adf_stage_fast.lib``      4,687,151       fc1f526a00e4ff0d
``adf_stage.v``             15,549,081      2a9147704752182f
``adf_stage.spef``          93,847,549      a67db4e4554da217
``adf_stage.sdc``           8,633           072d06c09bb863bc
``adf_top.gds``             194,926,560     1264cfe356fe6a23
``adf_top.v``               34,030,209      b8f761c464040c5c
``adf_top.spef``            80,143,823      ffc1ac2a91f637c3
``adf_top.sdc``             6,693           254cc86a4a928dd6
==========================  ==============  ==================

The partition's abstract keeps the outline and pins of release 1.1. The
top's netlist and parasitics are those of release 1.1 after its strap ECO.

CI passed 18 of 18 steps in a clean clone of commit 7808e91, in 17 minutes,
while ``make signoff`` ran beside it.

Still open from earlier releases
--------------------------------

- The top's grid step still draws the narrow channel straps that the ECO of
  release 1.1 corrects.
- Sign-off's drc samples windows. The kit's whole deck was never run on a
  whole layout.
- The macros have a typical timing view only, so paths through them are
  estimates.
