Release 1.2 candidate
=====================

Release 1.2 is not made. Its candidate is commit 1865b64: the select code 31
ECO on the routed partition, carried into all eight copies of the top after
its die-edge strap ECO. The clean ``make signoff`` run of that commit
(runs/signoff-4.rst) signed off the released partition again, but left the
partition after its ECO and the top open, and its own checks failed on one
budget margin. Release 1.1 (commit d891ed1) stays the signed-off release, and
the clean run rebuilt its partition and top byte-identically.

What stops the release
----------------------

=====================================  ==============================================
Item                                   Figure
=====================================  ==============================================
``adf_stage_eco:goals:nets_rerouted``  6,772 nets, at most 6,669 (runs/eco-2.rst)
``stage-eco-gate``                     ``u_stage6`` setup ``scan_out`` -0.1 ps under
                                       the partition SDC (+13.2 ps in release 1.1)
``adf_top_eco:levels``                 open with the partition after its ECO
kit's deck on clips around the ECO     22 new GATE.S.1 markers at two new cells, and
                                       more M4 and M5 wire-end markers
                                       (runs/deck-2.rst)
=====================================  ==============================================

``signoff run --release``
-------------------------

The partition after its ECO, ``signoff run signoff/adf_stage_eco.toml --release -j 8``
on the clean run's build (22 minutes)::

    FAIL  goals        7 of 8 items passed
    SIGNOFF FAIL adf_stage_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Under the release bars the open ``nets_rerouted`` goal fails, and every other
check passes, ``record`` included. ``signoff run --release`` on
``adf_top_eco`` was not run, for lack of time in the session. With its
``levels`` item open it cannot pass.

Hand-off views of the candidate
-------------------------------

``make views`` wrote these in the clean run, from the layouts that it judged.
First 16 hex digits of each file's SHA-256; each GDS holds its write time.

==========================  ==============  ==================
file                        size (bytes)    SHA-256, first 16
==========================  ==============  ==================
``adf_stage.gds``           89,567,124      387f9d1d736e3fe7
``adf_stage.lef``           283,139         88e40b85516cb204
``adf_stage_slow.lib``      4,548,916       31de8ccecd37826d
``adf_stage_typical.lib``   4,632,320       9a5a2c702095dcb2
``adf_stage_fast.lib``      4,691,227       d494820508ff010c
``adf_stage.v``             15,549,064      d7e037231b06c17d
``adf_stage.spef``          93,476,742      80b89dd0bc0d33f1
``adf_stage.sdc``           8,633           072d06c09bb863bc
``adf_top.gds``             194,665,280     70376bdb7b0d4873
``adf_top.v``               34,030,209      b8f761c464040c5c
``adf_top.spef``            80,143,823      ffc1ac2a91f637c3
``adf_top.sdc``             6,693           254cc86a4a928dd6
==========================  ==============  ==================

The partition's abstract keeps its outline and pins but its checksum differs
from release 1.1's (``6c44961d0a272466``), because it is written from the
layout after the ECO. The top's netlist and parasitics are those of release
1.1.

Still open from earlier releases
--------------------------------

- The top's grid step still draws the narrow channel straps that the ECO of
  release 1.1 corrects.
- Sign-off's drc samples windows. The kit's whole deck was never run on a
  whole layout.
- The macros have a typical timing view only, so paths through them are
  estimates.
