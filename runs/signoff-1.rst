Clean make signoff, first run
=============================

.. image:: signoff-1-top.png
   :width: 120

.. image:: signoff-1-stage.png
   :width: 200

The pictures show the layouts that this run judged: the merged top stream
with M2, M3 and the spine's M7 (``make top-stream-picture``, which writes it
from ``build/top/final.gds``), and the routed partition.

One ``make signoff`` call rebuilt both levels from a clean clone of commit
3ade370, with ``build/`` empty and an empty home folder, and ran both whole
sign-offs with ``--record`` and every own check::

    git clone <repository> clean && cd clean
    env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... make signoff

It started at 20:39 and took 166 minutes. The partition was built in
6 minutes, its sign-off took 69 minutes while the top was built in 13, and
the top's sign-off took 90 minutes while the own checks ran in 21. The
layouts came out byte-identical to those built in the working checkout from
the same commit (the DEF, netlist and views of both levels compared).

Verdicts
--------

::

    SIGNOFF PASS adf_stage: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF FAIL adf_top (not signed off): 26 passed; failed: crossings, drc;
      not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: failed: own-checks top-signoff

The partition passes. The top fails on crossings and drc. With the setup check
of the scan inputs taken off in ``func`` (runs/closure-1.rst), sign-off took
the 200 partition scan inputs for asynchronous inputs with no ``[[crossing]]``
entry::

    FAIL  crossings    2 of 3 items passed, 196 s
            fail unlisted/func: 200 crossings with no [[crossing]] entry:
            scan_in[198] (asynchronous) to u_stage7.scan_in[23] (clk), ...

Commit 675d317 lists them as a ``func`` crossing of scheme ``other`` with the
reason, and ``signoff run --only crossings`` then passed 4 of 4 on the same
layout. The top's whole run has not been made again.

The drc failure comes from the new grid's via stacks, which no sign-off run
had seen before (runs/closure-1.rst)::

    FAIL  drc          3 of 6 items passed, 5398 s
      fail rule/M6.W.2: 623 of 'Max. vertical width of M6 : 640nm'
      fail rule/M7.W.2: 933 of 'Max. horizontal width of M7 : 640nm'
      fail rule/V7.M7.EN.1: 106 of 'Min. enclosure of V7 by M7 on at least
        two opposite sides : 11nm'
      note: the deck ran on 402 of the die's 2010 windows

The landings of the stacks on M6 and M7 are wider than the 640 nm that those
layers allow, and some V7 cuts lack their enclosure. The stacks need landings
held to the layer's width, by narrower cut arrays or by more stacks of fewer
cuts. The static drop passed at 0.87% on the same layout. The lock check had
nothing to compare from the clean clone, which has no locked limits beside
it, and reads N/A at both levels.

Own checks
----------

Every own check passed except ``flat-rebudget``, which stands in
``signoff/pending``:

==================================  =========================================
check                               result
==================================  =========================================
floorplan and scan, both levels     pass; chains of at most 241 (partition)
                                    and 242 flops (top); channels 5.04 um;
                                    no supply on M7 beyond via landings
scan shift                          pass; 25 chains in the partition, 219 at
                                    the top
four-state                          pass; no control output unknown after
                                    reset
SLVT share                          partition 0.3%, top 6.9%
flat timing, ``func``               setup +17.9 ps at SS, hold +5.9 ps at FF
flat timing, ``shift``              setup +341.5 ps at SS, hold +5.9 ps at FF
clock report                        543.5 ps from the top's ``clk`` port
                                    (limit 595), 221.2 ps inside a partition
                                    (limit 350), skew 60.8 ps (limit 100)
testbench                           36 runs pass at 16, 32 and 64 bits
flat-rebudget                       fail: 18 margins below 0 (below)
==================================  =========================================

``flat-rebudget``, the groups and copies under their budgets (ps)::

    setup op -2.0 to -8.5 and scan_out -6.0 to -12.3 (u_stage4 to u_stage7),
          fwd_in -7.2 (u_stage0), fwd_out -16.6 (u_stage1)
    hold  addr -8.4 to -14.0 (u_stage4 to u_stage7), rst_n -19.4, -19.9
          (u_stage4, u_stage5), reg_out -9.1, -9.8 (u_stage6, u_stage7)

The cause is in runs/closure-1.rst, and runs/budget-eco-1.rst gives a trial on a
branch that leaves only the address inputs.

Figures
-------

==========================  ==============  ==============
figure                      partition       top
==========================  ==============  ==============
setup, SS (both modes)      +50.7 ps        +29.7 ps
hold, FF (both modes)       +12.4 ps        +6.0 ps
static IR drop              0.56%           0.87%
clock latency, SS           222.1 ps        503.6 ps
power                       38.2 mW         335.8 mW
cells after synthesis       27,260          9,386
cells placed                37,962          26,992
cell area                   5,698.2 um2     3,976.1 um2
==========================  ==============  ==============

The top's power and cells are its own, without the partitions. Both levels
hold 8 x 37,962 + 26,992 = 330,688 placed cells and 64 macros.
``runs/signoff.csv`` holds the figures that both runs recorded.

Not run or not checked
----------------------

- The top's whole sign-off with the crossing entry of commit 675d317 and a
  grid that meets the deck.
- The lock check, which needs the locked limits beside the checkout.
