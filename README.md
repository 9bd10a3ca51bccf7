# Partinico-ADF

Partinico-ADF fetches action data for eight match-action stages of a switch
pipeline and chains it from stage to stage. Each stage is one hardened
partition, `adf_stage`, with an action RAM of eight 256x64 SRAM macros and a
512-bit merge crossbar. The partition is placed eight times around a vertical
spine owned by the top, `adf_top`, which holds a register station on every
forwarded link, the register decode and the clock and reset distribution. Both
levels are built on ASAP7 for 1.125 GHz and take one header per cycle with no
backpressure. The field width of the crossbar is 16 bits.

<img src="runs/rebudget-stage.png" width="220" alt="Routed stage partition">

The design is not signed off. The table gives each target with the figure
measured so far and the run that produced it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | partition +7.4 ps (sign-off); partition +37.3 ps and flat +32.4 ps after the rebudget | stage-signoff-1, rebudget |
| hold at SS and FF | slack at least 0 | partition +6.2 ps (sign-off); flat +5.3 ps at FF | stage-signoff-1, rebudget |
| insertion delay inside a partition | at most 350 ps | 223 ps at SS | rebudget (clock report) |
| insertion delay from the top root | at most 595 ps | 542 ps at SS | rebudget (clock report) |
| skew over both levels | at most 100 ps | 47.6 ps at SS | rebudget (clock report) |
| address port to operand port | at most 5 cycles | 3 cycles | testbench, every run |
| output register to next input register | exactly 2 cycles | 2 cycles | testbench, chain and workload runs |
| throughput | at least 1.0 header per cycle | 1.0 | testbench, workload run |
| port budgets of one partition SDC | flat timing passes in every copy | passes; the top exceeds the new partition budgets by up to 52 ps at partition inputs | rebudget |
| scan chains | at most 250 flops | partition 240 and 241, top 241 and 242 | stage-route-1, top-scan-1 |
| SLVT share | at most 25% of cells | partition 0.1%, top 6.0% | `make vt-share` on the routed netlists |
| partition outline | 1.3:1, 48% at the start | 125.28 x 162.0 um, 48.4% | stage-route-1 |
| channels between rows | at most 10 um | 5.04 um | top-route-1 |
| static IR drop | 1.5% in each level | partition 0.54%, top 1.564% on VSS | stage-signoff-1, top-signoff-1 |
| partition cells | 24,000 planned | 27,278 after synthesis | sizing |
| sign-off | SIGNOFF PASS at every level | partition FAIL in its whole run (gatesim, mutants, record; gatesim and mutants pass run alone since); top FAIL (lvs, drc, ir, levels, record) | stage-signoff-1, top-signoff-1 |

## Status

The RTL is frozen at commit 758e548, the last change to `rtl/`. The
outline that 48% starting utilization gives at the freeze is 125.28 x 162.0 um
(20,295.4 um²) for the partition and 291.168 x 663.12 um (193,079.4 um²) for
the top die, derived in the specification (*Partition outline at RTL freeze*)
and held as goals on `die_area_um2` in both sign-off configurations. Later RTL
changes need a reason from a report, a review or a failing test. CI runs
coverage from the freeze on.


What is closed: the RTL of both levels and its testbench (ten runs, every run
passing at 16, 32 and 64 bits), both levels placed, clock-tree built, routed
and streamed on the designed floorplan, scan chains stitched and shifted at
both levels, flat timing passing in every copy in both modes at SS and FF,
and the one rebudget of the partition's port budgets.

What is open, each item with its figure in `signoff/pending` or below:

- The partition's whole sign-off failed gatesim, mutants and record
  (runs/stage-signoff-1.rst). After the bench was corrected, gatesim run alone
  passes 20 of 20, and mutants run alone catch 30 of 30 and 19 of 20 (the top:
  30 of 30 and 20 of 20); no whole run has been made since. The one survivor,
  bit 0 of the register port's quiet counter stuck at 0, shortens the quiet
  window from four cycles to two; no bench run yet brings a done to the port
  in the third or fourth cycle after a drop.
- The top's first whole sign-off fails lvs and drc (the partition cell in the
  top's stream differs from the partition's own stream, and drc finds M1
  minimum-area, latch-up and M2 corner-spacing markers), ir (1.564% on VSS
  against 1.5%), levels and record; see runs/top-signoff-1.rst.
- After the rebudget the top's hold repair pads the partition inputs, so the
  top uses up to 52 ps more outside the partition than the new budgets allow
  (`scan_in` 456.6 ps against 405 ps). Flat timing still passes, on the
  partition's own slack (runs/rebudget.rst).

Known weakness: nine of the mutants that the bench catches at the top (seven
in the select decode and crossbar, two in select registers) are caught by
profile writes chosen for the (stage, field, code) pairs of the current draw,
listed as `EXTRA_FIELD` in the bench. The general pattern of the bench reaches
one (field, code) pair in eight at each stage, so another draw or a change of
the RTL's text will bring such survivors back. Covering every pair takes some
16,000 register writes, which does not fit the bench's 40 s.

Figures come from the runs named in the table, made on commits af3b61d
(partition sign-off) and e25d338 (rebudget and top sign-off); runs/runs.rst
lists every run.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off (only its SIGNOFF PASS counts as signed off), the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

The test command, which CI runs, is:

    make ci

It runs sign-off's function checks of both levels (lock, design, bench and
mutants), synthesis and placement of the partition with gates on
unmatched constraints, unconstrained endpoints, illegal macros and unconnected
supplies, the floorplan and scan check, the equivalence of the placed netlist
with the RTL, the early sign-off of both levels, the scan shift, threshold
share and four-state checks, and the testbench at 16, 32 and 64 bits. It ends
with a line that counts the steps passed and failed, after about 25 minutes on
this machine (15 cores) from a clean checkout.

| target | what it builds |
|---|---|
| `make synth-stage`, `make synth-top` | netlists of each level in `build/syn/` |
| `make stage-place` | the partition from floorplan to detailed placement |
| `make stage-final stage-views` | the routed partition, its stream and its abstract and timing views |
| `make top-place` | the top from floorplan to detailed placement on the partition's views |
| `make bench-widths` | every testbench run at 16, 32 and 64 bits |
| `make fourstate`, `make scan-shift`, `make scan-shift-top`, `make vt-share` | the project's own checks |
| `make flat-timing`, `make top-clock-report` | flat timing across both levels and the two-level clock report |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/handoff/` |
| `make signoff` | both levels rebuilt and signed off with `signoff`, then every own check |

`build/` is the output folder. Make it a link to a cache folder if you want
results kept between checkouts.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, budgets), the interface, the design review and the integration notes |
| `rtl/` | the RTL, one module per file; `rtl/adf_defs.vh` sets the field width |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `sim/` | simulation models of the macro and the clock-gate cell |
| `constraints/` | the SDC of each level, both modes |
| `flow/` | the partition's flow stages, `flow/top/` the top's and `flow/common/` the procedures that both share |
| `scripts/`, `tests/` | the project's own checks and their failing cases |
| `signoff/`, `designs/` | sign-off configurations, limits and pending items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a tool |
