Top: passing whole sign-off
===========================

.. image:: top-signoff-2.png
   :width: 160

The picture shows the routed top with its eight partitions, the layout that
this run judged.

The top was rebuilt with the flow of commit a581a8f, which brought three changes to its flow: the
stream step inserts every instance of the partition cell, M7 straps stand at
half pitch over the partitions, and ``chain_in`` and ``chain_out`` are ordered
bit-major at the field width. The whole sign-off ran on commit 85a2b07, after
the partition's own whole run had passed, with six cores and ``--record``.
It took 103 minutes, most of it in drc.

Commands::

    make top-final
    signoff run signoff/adf_top.toml -j 6 --record
    make flat-timing top-clock-report

The flow steps changed later, at commit a554a9c, when both levels started to
share their scan, report and stream code. Both levels were built again from
that commit into separate folders, and every step's DEF, the netlists,
parasitics, scan chains and partition views came out byte-identical to the
layouts that both whole runs judged.

Verdict
-------

``SIGNOFF PASS adf_top: 29 passed``. Frozen, antenna, rebuilt, faults and
record had nothing to judge. The record check wrote the run's figures to
runs/signoff.csv.

Lines from the report::

    PASS  slack        36 of 36 items passed, 1155 s
    PASS  lvs          7 of 7 items passed, 1940 s
    PASS  ir           2 of 2 items passed, 2054 s
            pass drop/VDD: 1.237 % (at most 1.5), 8.66 mV at u_stage2 (67.662, 247.317)
    PASS  drc          3 of 3 items passed, 6152 s
    PASS  levels       1 of 1 items passed, 0 s
            pass adf_stage: build/signoff/adf_stage/report.json says PASS
    SIGNOFF PASS adf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

==========================  ==================  ============================
figure                      first run           this run
==========================  ==================  ============================
setup slack, func SS        +51.2 ps            +32.9 ps
hold slack, FF              +6.3 ps             +0.6 ps
clock latency (SS)          509 ps              514 ps
clock skew (top registers)  42.5 ps             34.3 ps
port skew                   27.7 ps             17.1 ps
static IR drop              1.564% (VSS)        1.237% (VDD)
power (workload)            338 mW              331 mW
lvs                         gds/cells failed    passed
drc markers judged          59,167              0 (402 of 2,010 windows)
mutants, all / control      100% / 100%         100% / 100%
cells, both levels          227,382             227,238
die area (um2)              193,079.3           193,079.3 (goal 193,079.4)
==========================  ==================  ============================

Flat timing and the clock report on the same layout:

==============================  ==================  ==================
figure                          SS                  FF
==============================  ==================  ==================
flat func setup / hold          +22.4 / +21.5 ps    +176.8 / +1.6 ps
flat shift setup / hold         +264.4 / +21.5 ps   +581.3 / +1.6 ps
top ``clk`` port to register    556.1 ps            347.7 ps
partition pin to registers      223.5 ps            131.8 ps
skew over both levels           57.6 ps             36.3 ps
==============================  ==================  ==================

Diagnosis and fixes
-------------------

**lvs and drc, gds/cells.** The stream step merged the partition with a
name-mapped tree copy. That copy creates instances only of cells that the top
does not hold, so every standard cell, tap and fill cell whose master the top
also uses was missing from the partition cell. The partition then differed
from its own stream, its via pads stood on M1 without their cells (59,064
minimum-area markers), its wells had no taps (86 latch-up markers) and some M2
corners had no neighbours. The step now inserts each instance of the partition
by hand and stops if the merged cell holds a different number of instances
than the partition's stream.

**ir.** The top fed each partition's M6 supply pins from M7 straps at a
21.6 um pitch, so up to 10.8 um of M6 lay between a point and its strap. A
macro grid now puts M7 straps at 10.8 um over each partition, joined to M6 and
M8, and the spine keeps its 21.6 um pitch. An ir-only run, made while the
partition's whole run was still going, read 0.914%. Its report gives no power
figure, so the cause of the difference was not established. The whole run,
which counts each partition with the 37.7 mW of its own run, reads 1.237%.

**levels.** The partition's whole run passed (runs/stage-signoff-2.rst).

Left open
---------

- Hold at the top is thin: 0.6 ps at FF from ``scan_in[133]`` into
  ``u_stage5/scan_in[8]``, and flat timing shows 1.6 ps at FF. The top's hold
  repair pads partition inputs only to the partition's views.
- The top's hold repair pads partition inputs beyond the rebudgeted ``-max``
  budgets, and ``scan_in`` of two copies arrives earlier than its ``-min``
  budget. Sign-off does not judge it. ``make flat-rebudget`` on this layout
  gives each copy's worst budget margin::

      copy           setup             hold
      u_stage0       -40.3 addr         1.2 fwd_out
      u_stage1       -41.0 scan_in      4.8 scan_in
      u_stage2       -38.5 addr         3.3 scan_in
      u_stage3       -39.7 addr         3.7 scan_in
      u_stage4       -27.5 scan_in     -3.6 scan_in
      u_stage5       -28.1 scan_in     -3.7 scan_in
      u_stage6       -49.2 scan_in     -0.7 scan_in
      u_stage7       -49.7 scan_in     -0.3 scan_in

  A trial of the tree step repaired hold with no margin first, then held
  the nets at the partition inputs untouched while the usual 8 ps margin was
  repaired elsewhere. It inserted 2,420 and then 78 hold buffers, against
  2,443 in one pass, so the padding at the partition inputs is what the
  partitions' fast views ask for, not the top's margin. The window itself is
  too narrow: ``scan_in`` enters the top with 355 ps of input delay at SS,
  and a hold buffer adds about 40 ps there (runs/rebudget.rst), so the
  padding that the fast views need takes the path past the 405 ps ``-max``
  budget. Only a
  second rebudget of these groups, which was not made, can close it. The trial
  was not kept and was not routed.
- Paths through the macros rest on their typical-only view and are
  estimates. drc reads 402 of the die's 2,010 windows, as the command
  chooses. The partitions are timed by their Liberty views, not flat; flat
  timing is the project's own check above.
