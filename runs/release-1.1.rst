Release 1.1
===========

.. image:: signoff-2-top.png
   :width: 120

Release 1.1 is commit d891ed1. It is release 1.0 (commit 6a959ef) with the
die-edge strap ECO of ``eco/`` on the routed top and the ECO's sign-off
configuration ``signoff/adf_top_eco.toml``; ``make signoff`` and
``make views`` now judge and hand off the top after the ECO. The commits
after d891ed1 change only ``runs/``, ``doc/`` and the README, which no build
step reads.

The clean run
-------------

One ``make signoff`` call in a clean clone of d891ed1, with ``build/`` empty,
started at 09:37 on 2026-12-22 and took 54 minutes (runs/signoff-3.rst)::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: took 54 min
    signoff: every level and check passed

Every own check passed in the same run, on the released top and on the top
after the ECO: flat timing +29.0 ps setup at SS and +8.1 ps hold at FF in
``func``, the clock report (556.6 ps from the top's ``clk`` port, 220.7 ps
inside a partition, 56.6 ps of skew, all at SS), and the budget margins of
every copy (smallest +0.1 ps). The released top came out byte-identical to
release 1.0 (netlist b8f761c464040c5c).

The release bar
---------------

``signoff run --release`` then ran in the same clone, on the build of the
clean run, one level at a time. It compares each figure with
``runs/signoff.csv`` as the clean run recorded it.

The partition, ``signoff run signoff/adf_stage.toml --release -j 6``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS adf_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top after the ECO, ``signoff run signoff/adf_top_eco.toml --release -j 8``::

    PASS  frozen       26 of 26 items passed, 162 s
    PASS  drc          3 of 3 items passed, 1790 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS adf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both runs took their place after the clean run: the partition's from 11:43,
the top's from 14:18.

Hand-off views
--------------

``make views`` wrote these files into ``build/handoff/`` in the clean run.
The top's stream, netlist, parasitics and constraints come from the ECO's
output (``build/top_eco/``), the partition's from its routed layout. The
first 16 hex digits of each file's SHA-256 are given; each GDS holds the time
at which it was written, so its checksum changes from one rebuild to the next
while its contents do not.

==========================  ==============  ===================================
file                        size (bytes)    SHA-256, first 16 digits
==========================  ==============  ===================================
``adf_stage.gds``           85,381,752      b0c6142be8051c06 (holds its time)
``adf_stage.lef``           283,139         6c44961d0a272466
``adf_stage_slow.lib``      4,546,689       b3c672e262c4b729
``adf_stage_typical.lib``   4,629,114       523861d035a56c97
``adf_stage_fast.lib``      4,689,569       a2bfc67ebfdacdd7
``adf_stage.v``             15,539,010      fc28cf502b9b5911
``adf_stage.spef``          88,994,335      945198dd9aae8b20
``adf_stage.sdc``           8,633           072d06c09bb863bc
``adf_top.gds``             190,157,484     0d694b19b2178cfe (holds its time)
``adf_top.v``               34,030,209      b8f761c464040c5c
``adf_top.spef``            80,143,823      ffc1ac2a91f637c3
``adf_top.sdc``             6,693           254cc86a4a928dd6
==========================  ==============  ===================================

Every partition view and the top's netlist and constraints equal those of
release 1.0. The top's parasitics differ, since the ECO's narrower straps
couple less to the port nets at the die edges (runs/eco-1.rst); its stream is
6,208 bytes smaller.

Release 1.0 still rebuilds
--------------------------

A clone of 6a959ef, with its own empty ``build/``, rebuilt the top
byte-identically to release 1.0: netlist b8f761c4…, DEF b4400eb3… and
parasitics c545de05…, and a stream of 190,163,692 bytes. That holds when the
partition's views are built before the top, as ``make signoff`` builds them.
``make top-final`` alone on an empty tree runs the top's steps without the
partition's slow timing view, since the top flow's library step leaves out a
view that is missing without an error, and the top then comes out different.
The flow scripts stay as released; this is listed below.

What is open
------------

- Sign-off's drc of the top ran on 402 of the die's 2,010 windows, as it
  draws them; 60 of them held the ECO's straps (runs/signoff-3.rst). The
  other windows were not checked by sign-off. The whole kit deck ran only on
  M4 to M9 of both layouts and on clips of the rest (runs/deck-1.rst), and on
  M8, V8 and M9 of the whole top (runs/eco-1.rst).
- The kit's deck still marks the rules that sign-off counts among the stock
  blocks' markers; doc/integration.rst lists them with counts and causes.
- The top's grid step still draws the narrow channel straps; the ECO corrects
  them after routing.
- ``make top-final`` on an empty tree without the partition's views gives a
  different top, as said above.
- The thinnest budget margins are +0.1 and +0.2 ps, at the address inputs of
  ``u_stage0`` and ``u_stage1``.
- The weaknesses that the README lists: nine top mutant catches that rest on
  draw-specific profile writes, one partition control mutant caught only by
  the short reset probe, and the macros' typical-only timing view.
