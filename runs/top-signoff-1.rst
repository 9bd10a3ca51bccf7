Top: first whole sign-off
=========================

The whole sign-off of ``adf_top`` was run once on the routed top of commit
e25d338 (own scan chains, partition budgets after the rebudget), with the
partition as its abstract, its stream and its three Liberty views, and six
cores. It took 103 minutes, 66 of them in drc.

Command::

    signoff run signoff/adf_top.toml -j 6 --out build/signoff/adf_top_full

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, and mutants, ir, drc, lvs, levels and
record failed. Frozen, antenna, rebuilt and faults had nothing to judge.

Lines from the report::

    FAIL  lvs          1 of 3 items passed, 559 s
            fail gds/cells: 1 cells differ between the GDS and the database: adf_stage is not drawn as in its library
    FAIL  ir           1 of 2 items passed, 1669 s
            fail drop/VSS: 1.564 % (at most 1.5), 10.9 mV at u_stage7 (223.506, 581.013)
    FAIL  mutants      2 of 3 items passed, 4076 s
            fail pending/*: nothing fails under the pending row adf_top:mutants: remove the row
    FAIL  drc          2 of 6 items passed, 6158 s
            fail gds/cells: 1 cells differ between the GDS and the database: adf_stage is not drawn as in its library
            fail rule/ACTIVE.LUP.1: 86 of 'Maximum distance, to prevent latch-up, ...' at (218.32, 64.26) in adf_top ...
            fail rule/M1.A.1: 59064 of 'Min. area of M1 : 504nm2' at (129.03, 651.16) in adf_top ...
            fail rule/M2.S.6: 17 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (17.90, 582.60) in adf_top ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail adf_stage: build/signoff/adf_stage/report.json says FAIL

Figures
-------

==========================  ============  ==========================
figure                      value         limit or goal
==========================  ============  ==========================
setup slack, func SS        +51.2 ps      0 (top registers and ports,
                                          partitions by their views)
hold slack                  +6.3 ps       0
clock latency (SS)          509 ps        595 ps
clock skew (top registers)  42.5 ps       100 ps over both levels
clock slew                  25.9 ps       60 ps
port skew                   27.7 ps       30 ps
static IR drop              1.564% (VSS)  1.5%
power (workload)            338 mW        (none)
lines, branches covered     100%, 100%    90%
mutants, all / control      100% / 100%   85% / 70%
cells, both levels          227,382       (none)
die (um)                    291 x 663     (none)
==========================  ============  ==========================

The power figure is 338 mW: the eight partitions' own runs plus the top.

Diagnosis and what followed
---------------------------

**lvs and drc, gds/cells.** Sign-off holds the partition cell in the top's
stream to the partition's own stream, and finds them different. The stream
step renames the partition's via cells (``VIA_*`` to ``adf_stage_VIA_*``) so
that they cannot stand for a top via of the same name, which was the first
suspect. A trial that renamed the top's via cells instead and kept the
partition cell as written failed lvs the same way (``signoff run
signoff/adf_top.toml --only lvs``, 235 s), so the via names are not the cause,
and the trial was not kept. The cause is still open.

**mutants.** Both bars are met (30 of 30, 20 of 20). The item failed because
the pending row written before the bench was improved was still there when
the run started. The row has been removed.

**ir.** The VSS drop reaches 1.564% at stage 7, in the north-east row, with
both supplies fed over their 27 M9 pin shapes. The top's M8 and M9 straps at
10.8 um, with the M7 straps at 21.6 um carrying the current down to the
partitions' M6 pins, leave too much resistance between the north row and the
nearest pins. Not yet changed.

**drc rules.** 59,064 M1 minimum-area markers, 86 latch-up markers and 17 M2
corner-spacing markers, on 402 of the die's 2,010 windows. The M1 markers
begin at the spine edge of the north-west partition, and the latch-up markers
lie inside east partitions, which are mirrored. Whether they come from the
merge of the partition into the top's stream or from the layout itself is not
known yet. The partition's own drc, on 45 of its 221 windows, found none of
them.

**levels, record.** The partition's own run is FAIL (runs/stage-signoff-1.rst)
and no run has been recorded yet.

Not checked
-----------

drc ran on a fifth of the die's windows. Paths inside the partitions are timed
by the partition's Liberty views here; flat timing is the project's own run
(runs/rebudget.rst). Paths through the macros rest on their typical-only view
and are estimates.
