# Partinico-ADF

Partinico-ADF fetches action data for eight match-action stages of a switch
pipeline and chains it from stage to stage. Each stage is one hardened
partition, `adf_stage`, with an action RAM of eight 256x64 SRAM macros and a
512-bit merge crossbar. The partition is placed eight times around a vertical
spine owned by the top, `adf_top`, which holds a register station on every
forwarded link, the register decode and the clock and reset distribution. Both
levels are built on ASAP7 for 1.125 GHz and take one header per cycle with no
backpressure. The field width of the crossbar is 16 bits.

<img src="runs/signoff-2-top.png" width="120" alt="Merged top stream with the eight partitions, M2, M3 and the spine's M7">

This is release 1.2, commit 7808e91. Sign-off passes at both levels, with
its release bars, but two of the project's own checks miss their targets, so
the release is not signed off in full. Release 1.2 adds one change of
function, made as an ECO on the routed partition (`eco/code31/`): select code
31 now selects a constant-zero source that is valid with every header whose
field enable is 1, whether chain start is 0 or 1 (interface, *Operand and
forwarded outputs*). A register of its own per field, `select_zero`, is ORed
into the field's valid, which drives both the valid register and the field's
clock gate in the operand and forwarded registers. The ECO synthesizes the
patched copy with the released settings, copies into the routed database the
fan-in cones of the 64 valid registers, the 64 gate enables and the 32 new
flops, sweeps the old cone, places the new cells around the locked layout,
clocks each new flop from an early leaf and places it beside that leaf's
sinks, stitches the flops into the chains, routes the nets whose pins changed,
and gives the nets that the router moved their released wiring back. The top
keeps its release 1.1 layout and takes the partition's ECO stream and views
in all eight copies.

The clean `make signoff` run of commit 7808e91 (runs/signoff-5.rst) gave
SIGNOFF PASS for the released partition, the partition after the ECO and the
top after both ECOs, and `signoff run --release` passed on both ECO
configurations (runs/release-1.2.rst). Two own checks miss. Every copy's
budget margins on the ECO's netlist fall below 0 by up to 1.3 ps, because
the top's constraints then pick another register as clock reference; with
the released reference held, every copy is within its budgets
(runs/eco-3.rst). The kit's deck on clips around the ECO finds no new
GATE.S.1 marker, but more of the M4 and M5 parallel-run markers that the
released routing already carries. Release 1.1 (commit d891ed1) still
rebuilds byte-identical.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | partition after the ECO +21.7 ps, top +39.9 ps (sign-off); flat +1.1 ps (+29.0 in release 1.1) | signoff-5 |
| hold at SS and FF, both modes | slack at least 0 | partition after the ECO +12.5 ps, top +6.5 ps (sign-off, FF); flat +8.1 ps at FF | signoff-5 |
| insertion delay inside a partition | at most 350 ps | 223.4 ps at SS | signoff-5 (clock report) |
| insertion delay from the top root | at most 595 ps | 559.1 ps at SS | signoff-5 (clock report) |
| skew over both levels | at most 100 ps | 59.1 ps at SS | signoff-5 (clock report) |
| address port to operand port | at most 5 cycles | 3 cycles | testbench, every run |
| output register to next input register | exactly 2 cycles | 2 cycles | testbench, chain and workload runs |
| throughput | at least 1.0 header per cycle | 1.0 | testbench, workload run |
| port budgets of one partition SDC | every copy within them | missed: `u_stage0` and `u_stage1` hold `addr` -0.8 and -0.7 ps, `u_stage6` and `u_stage7` setup `scan_out` -1.3 and -0.3 ps; every copy within them, smallest +0.2 ps, with the released clock reference held | signoff-5 (`stage-eco-gate`), eco-3 |
| scan chains | at most 250 flops | partition after the ECO 244, top 242 | eco-3, signoff-3 |
| SLVT share | at most 25% of cells | partition after the ECO 0.7%, top 8.8% | signoff-5 (`vt-share`) |
| partition outline | 1.3:1, 48% at the start; at most the outline derived at RTL freeze | 125.28 x 162.0 um, 48.4%; 20,295.4 um² | signoff-3 |
| top die | at most the die derived at RTL freeze | 291.168 x 663.12 um, 193,079.3 um² | signoff-3 |
| channels between rows | at most 10 um | 5.04 um | signoff-3 (`top-check`) |
| static IR drop | 1.5% in each level | partition after the ECO 0.57%, top 0.89% | signoff-5 |
| lines and branches covered, mutants caught | 90%; 85% of all and 70% of control mutants | 100%, 100%; 30 of 30 and 20 of 20 on the patched copy | signoff-5 |
| cells (release 1.1) | 24,000 per partition and 17,000 at the top planned, 209,000 in all | partition 27,260 after synthesis and 37,962 placed; top 9,386 after synthesis and 26,640 placed; 227,238 after synthesis and 330,336 placed in all, with 64 macros placed | signoff-3 |
| sign-off | SIGNOFF PASS at every level | released partition, partition after the ECO and top after both ECOs PASS; `--release` PASS on both ECO configurations | signoff-5, release-1.2 |
| kit deck on M8, V8 and M9 of the whole merged top | no M9.S.8 marker and no new marker | M9.S.8 0 (2 before the ECO), no other rule | eco-1 |
| kit deck on clips around the partition's ECO | no new marker | missed: GATE.S.1 no new marker (11 to 11); M4.S.5 5,599 to 6,797 and M5.S.5 1,699 to 2,326 over 60 clips, and one or two more in a few clips of six other rules | eco-3 |

## Status

The RTL is frozen at commit 758e548, the last change to `rtl/`. The
outline that 48% starting utilization gives at the freeze is 125.28 x 162.0 um
(20,295.4 um²) for the partition and 291.168 x 663.12 um (193,079.4 um²) for
the top die, derived in the specification (*Partition outline at RTL freeze*)
and held as locked goals on `die_area_um2`. Later RTL changes need a reason
from a report, a review or a failing test.

What is closed: the RTL of both levels and its testbench (twelve runs, every
run passing at 16, 32 and 64 bits, with resets held for the stated eight
cycles and a separate probe of shorter pulses); both levels routed to GDS on
the designed floorplan with scan at both levels; the top's grid on M8 and M9;
the top's budget rounds; flat timing in every copy in both modes; the
die-edge M9 spacing by the ECO of release 1.1 (runs/eco-1.rst); release 1.1
signed off (runs/signoff-3.rst, runs/release-1.1.rst); every build input
required, so that a missing view stops its step with an error that names it
(runs/inputs-1.rst). For release 1.2: the change of function in the
specification and the review (rows ECO2-1 to ECO2-9); the patched model and
testbench covering every review case at every width, with a planted decode
fault caught (`make eco-bench-widths eco-bench-fault`); the ECO on the routed
partition, equivalent to the patched RTL (`make stage-eco-equiv`), with its
new flops in the chains (`make stage-eco-scan-shift stage-eco-scan-shift-top`);
sign-off's frozen check of the ECO with every released cell in place and
6,075 nets rerouted of at most 6,669; SIGNOFF PASS at both levels in one clean
run and with the release bars (runs/signoff-5.rst, runs/release-1.2.rst); no
new GATE.S.1 marker on the deck's clips, since new cells stay out of row spans
without a neighbouring row (runs/eco-3.rst).

What is open, or was not run:

- `stage-eco-gate`: every copy's budget margins on the ECO's netlist and
  parasitics: `u_stage0` and `u_stage1` hold `addr` -0.8 and -0.7 ps,
  `u_stage6` and `u_stage7` setup `scan_out` -1.3 and -0.3 ps. The top's
  constraints take as clk reference the register whose clock lies nearest
  the mean of every register. The ECO moves the partition's mean register
  clock by +0.47 ps at SS, another register is picked, and the clock
  reconvergence credit of the copies' port paths changes by up to 13 ps.
  With the released reference held (`make eco-flat-rebudget-pinned`), every
  copy is within its budgets, the smallest margin +0.2 ps. Listed in
  `signoff/pending`.
- The kit's deck on 60 clips around the ECO: M4.S.5 5,599 to 6,797 and M5.S.5
  1,699 to 2,326, rules of parallel run on adjacent tracks that the router
  does not know and that the released routing breaks at the same rate, and
  one or two more markers in a few clips of LIG.S.4-5, M1.S.2, M4.S.3,
  M4.S.4, V2.M3.AUX.2 and V4.M5.AUX.2 (runs/eco-3.rst). Sign-off counts all of
  these among the stock blocks' markers. Not fixed.
- Sign-off's drc draws its windows at random (45 of the partition's 221),
  and they held 34% of the ECO's regions (runs/eco-3.rst). The kit's whole
  deck was not run on the whole partition.
- The grid step of the top flow still draws the narrow channel straps, and
  the ECO of release 1.1 corrects them after routing.

Known weaknesses: the budget margins of the address inputs of `u_stage0` and
`u_stage1` are +0.1 and +0.2 ps in release 1.1, the thinnest of the design,
and the flat setup slack after the ECO is +1.1 ps, on the merge valid path into
a field clock gate. Nine of the
mutants that the bench catches at the top are caught by profile writes chosen
for the current draw (`EXTRA_FIELD` in the bench), since every code in every
field at every stage would take 16,384 writes, about 97 s of simulation
against 40 s for a run. One control mutant of the partition, the lost reset
of `u_addr_port.read_valid`, is caught only by the short reset probe. The
macros have a typical timing view only, so paths through them are estimates.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off (only its SIGNOFF PASS counts as signed off), the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

The test command, which CI runs, is:

    make ci

It runs sign-off's function checks of both levels and of the partition after
its code 31 ECO on the patched copy (lock, design, bench, mutants and
coverage), synthesis and placement of the partition with gates on
unmatched constraints, unconstrained endpoints, illegal macros and unconnected
supplies, the floorplan and scan check, the equivalence of the placed netlist
with the RTL, the early sign-off of both levels, the scan shift, threshold
share and four-state checks, and the testbench at 16, 32 and 64 bits. The
steps run side by side on about 10 of the machine's 15 cores, and each step
writes its own log to `build/ci/`. CI ends with a line that counts the steps
passed and failed. In a clean clone of commit 7808e91 it passed 18 of 18 in
17 minutes, while `make signoff` ran beside it.

| target | what it builds |
|---|---|
| `make synth-stage`, `make synth-top` | netlists of each level in `build/syn/` |
| `make stage-place` | the partition from floorplan to detailed placement |
| `make stage-final stage-views` | the routed partition, its stream and its abstract and timing views |
| `make top-place` | the top from floorplan to detailed placement on the partition's views |
| `make top-final` | the routed top, with its budget rounds after routing (step `12_eco`), and its stream merged with the partition's; the partition and its views are built first when they are missing |
| `make top-eco` | the die-edge strap ECO on the routed top, its stream merged with the partition after its code 31 ECO, and pictures of both edges before and after, in `build/top_eco/` |
| `make stage-eco-src` | the patched copy of the RTL, model and testbench in `build/stage_eco/src/` |
| `make stage-eco stage-eco-views` | the code 31 ECO on the routed partition, its stream and its views, in `build/stage_eco/` and `build/views_eco/` |
| `make eco-bench-widths`, `make eco-bench-fault` | every testbench run of the patched copy at 16, 32 and 64 bits, and the planted decode fault that the bench must catch |
| `make stage-eco-frozen`, `make stage-eco-equiv`, `make stage-eco-scan-shift`, `make stage-eco-scan-shift-top`, `make stage-eco-fourstate` | the ECO's own checks |
| `make stage-eco-gate` | the partition's views before and after the ECO, then every copy's budget margins on the ECO's netlist |
| `make stage-eco-deck`, `make stage-eco-drc-cover`, `make stage-eco-enable-paths` | the kit's deck on clips around the ECO before and after (about 35 minutes on six cores, not part of `make signoff`), the share of those clips that sign-off's drc windows held, and the paths into the field clock gates |
| `make bench-widths` | every testbench run at 16, 32 and 64 bits |
| `make fourstate`, `make scan-shift`, `make scan-shift-top`, `make vt-share` | the project's own checks |
| `make flat-timing`, `make top-clock-report`, `make flat-rebudget` | flat timing across both levels, the two-level clock report and each copy's budget margins |
| `make eco-flat-timing`, `make eco-clock-report`, `make eco-flat-rebudget` | the same three on the top after its ECO with the partition after its ECO in every copy |
| `make eco-flat-rebudget-pinned` | the budget margins after the ECO with the top's clk reference held at the register of release 1.1; a report that judges nothing |
| `make top-stream-picture` | a picture of the merged top stream |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/handoff/`, the partition's from its code 31 ECO and the top's from its strap ECO |
| `make signoff` | both levels and both ECOs rebuilt; the released partition, the partition after its ECO and the top after both ECOs signed off with `signoff --record`, the views gate run before the top is judged, and the own checks run while the top is, with a log of each part in `build/signoff_logs/`; about 90 minutes on this machine |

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
| `eco/` | the die-edge strap ECO of release 1.1, with its own notes, and the code 31 ECO of release 1.2 (`eco/code31/` holds its patches and notes) |
| `scripts/`, `tests/` | the project's own checks and their failing cases |
| `signoff/`, `designs/` | sign-off configurations, limits and pending items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a tool |
