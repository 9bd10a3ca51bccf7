Stage partition: first whole sign-off
=====================================

The whole sign-off of ``adf_stage`` was run once on the routed partition of
commit af3b61d (macro pairs two halos apart, first port budgets), with six
cores. It took 58 minutes.

Command::

    signoff run signoff/adf_stage.toml -j 6

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed, and gatesim, mutants and record failed.
Frozen, antenna, rebuilt, levels and faults had nothing to judge.

Lines from the report::

    PASS  slack        33 of 33 items passed, 1371 s
    PASS  clocks       16 of 16 items passed, 2545 s
    PASS  drc          3 of 3 items passed, 2444 s
    PASS  ir           2 of 2 items passed, 3480 s
    FAIL  gatesim      0 of 20 items passed, 2561 s
            fail synth/test=striped: fails from seed2: BENCH FAIL, after: ERROR 9.4 ns cycle 11: reg_ack rose with no request
    FAIL  mutants      1 of 2 items passed, 2806 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for adf_stage

Figures
-------

==========================  ============  ==========================
figure                      value         limit or goal
==========================  ============  ==========================
setup slack, func SS        +7.4 ps       0
hold slack, func FF         +6.2 ps       0
clock latency (SS)          197 ps        350 ps (design target 250)
clock skew                  36.8 ps       the partition's 50 ps share
clock slew                  27.5 ps       60 ps
port skew                   20.8 ps       30 ps
static IR drop              0.54%         1.5%
power (workload)            38.6 mW       (none)
cell area (um2)             5,805         (none)
utilization                 58.5%         (none)
die (um)                    125 x 162     1.3:1
lines, branches covered     100%, 100%    90%
mutants, all / control      70% / 80%     85% / 70%
headers per cycle           1.0           at least 1.0
operand latency             3 cycles      at most 5
DRC, router markers         0, 0          0
==========================  ============  ==========================

Diagnosis
---------

**gatesim.** Every run fails at 9.4 ns from a random start. The bench checks
that ``reg_ack`` never rises without a request, and it starts that check
before ``reg_rst_n`` has reached the flops behind the port. From a random
start the top's reset synchronizer, the distribution register, the partition's
port register and the top's acknowledge register hold random values for the
first few ``reg_clk`` cycles, so a random ``reg_ack`` is expected there. The
RTL runs start from zeros and never show it. The bench must judge ``reg_ack``
only once the reset has had time to act. The bench now leaves ``reg_ack``
unjudged during the first five ``reg_clk`` cycles of ``reg_rst_n``, and
``signoff run signoff/adf_stage.toml --only gatesim`` then passed all 20
runs on the partition after the rebudget (891 s).

**mutants.** The survivors sat in the per-field select decode (the
chain-start term of an upstream source), the per-entry write decode of the
profile table, one crossbar source bit and the quiet counter of the register
port. The bench then wrote only some profile entries and reached only some
sources of each field. Once it wrote every profile entry of every stage,
``--only mutants`` caught 30 of 30 and 19 of 20.

**record.** No run has been recorded yet. A whole run is recorded with
``--record`` once the layout is frozen.

Not checked
-----------

The partition was rebuilt with the new port budgets while this run was under
way. The layout was exported in the run's first minute, before the rebuild,
and drc holds the stream to that database before it runs, so the figures
above belong to commit af3b61d. Paths through the macros rest on their
typical-only view and are estimates. The macros are black boxes in drc and
lvs.
