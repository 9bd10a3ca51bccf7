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

Both levels are signed off, and this is release 1.1. It is release 1.0 with
one metal-only ECO on the top (`eco/`). The grid generator had drawn two
narrow M9 straps 0.56 um apart over the channel between each die edge and the
outer partitions, where the kit's deck wants 1.0 um (M9.S.8). The ECO runs on
the released routed top, narrows each of those straps on its inner side so
that each pair stands 1.02 um apart, trims their V8 vias to fit, and streams
the top again. Every cell, every signal wire and every layer below M8 stay as
released, and sign-off's ECO configuration holds them to it.

One `make signoff` call rebuilt both levels and the ECO from a clean checkout
of commit d891ed1 in 54 minutes. It gave SIGNOFF PASS for `adf_stage` and for
the top after the ECO (`adf_top_eco`), with every own check passing
(runs/signoff-3.rst), and `signoff run --release` then passed on both
(runs/release-1.1.rst). Release 1.1 is that commit; later commits add only
records and documents. Release 1.0 is commit 6a959ef and still rebuilds as
released. The table gives each target with the figure of the clean run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | partition +50.7 ps, top +40.3 ps (sign-off); flat +29.0 ps | signoff-3 |
| hold at SS and FF, both modes | slack at least 0 | partition +12.4 ps, top +6.4 ps (sign-off, FF); flat +8.1 ps at FF | signoff-3 |
| insertion delay inside a partition | at most 350 ps | 220.7 ps at SS | signoff-3 (clock report) |
| insertion delay from the top root | at most 595 ps | 556.6 ps at SS | signoff-3 (clock report) |
| skew over both levels | at most 100 ps | 56.6 ps at SS | signoff-3 (clock report) |
| address port to operand port | at most 5 cycles | 3 cycles | testbench, every run |
| output register to next input register | exactly 2 cycles | 2 cycles | testbench, chain and workload runs |
| throughput | at least 1.0 header per cycle | 1.0 | testbench, workload run |
| port budgets of one partition SDC | every copy within them | every margin 0 ps or more, smallest +0.1 ps (hold, `addr` of `u_stage0`) | signoff-3 (`flat-rebudget`) |
| scan chains | at most 250 flops | partition 241, top 242 | signoff-3 (floorplan and scan checks) |
| SLVT share | at most 25% of cells | partition 0.3%, top 8.8% | signoff-3 (`vt-share`) |
| partition outline | 1.3:1, 48% at the start; at most the outline derived at RTL freeze | 125.28 x 162.0 um, 48.4%; 20,295.4 um² | signoff-3 |
| top die | at most the die derived at RTL freeze | 291.168 x 663.12 um, 193,079.3 um² | signoff-3 |
| channels between rows | at most 10 um | 5.04 um | signoff-3 (`top-check`) |
| static IR drop | 1.5% in each level | partition 0.56%, top 0.89% | signoff-3 |
| lines and branches covered, mutants caught | 90%; 85% of all and 70% of control mutants | 100%, 100%; 30 of 30 and 20 of 20 at each level | signoff-3 |
| cells | 24,000 per partition and 17,000 at the top planned, 209,000 in all | partition 27,260 after synthesis and 37,962 placed; top 9,386 after synthesis and 26,640 placed; 227,238 after synthesis and 330,336 placed in all, with 64 macros placed | signoff-3 |
| sign-off | SIGNOFF PASS at every level | partition PASS, top after the ECO PASS | signoff-3 |
| kit deck on M8, V8 and M9 of the whole merged top | no M9.S.8 marker and no new marker | M9.S.8 0 (2 before the ECO), no other rule | eco-1 |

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
the designed floorplan with scan at both levels; the top's grid on M8 and M9
with M7 left to signals and its via stacks within the width rules of M6 and
M7; the top's budget rounds, which keep every copy within the one partition
SDC's budgets; flat timing passing in every copy in both modes at SS and FF;
hold repaired for both modes in the flow; the die-edge M9 spacing, by the ECO
of release 1.1, after which the kit's deck finds no marker on M8, V8 and M9 of
the whole top (runs/eco-1.rst); one clean `make signoff` with SIGNOFF PASS
for the partition and the top as delivered; and `signoff run --release` on
both. The router's own commands stand behind procedures in `tools/`. Nothing
stands in `signoff/pending`.

What is open, or was not run:

- Sign-off's drc draws its windows at random: 402 of the top's 2,010
  and 45 of the partition's 221 in the clean run. The whole kit deck was run
  only on M4 to M9 of both layouts and on clips of the rest, since it runs for
  hours on either (runs/deck-1.rst).
- The kit's deck still marks, on both levels, the rules that sign-off counts
  among the kit's own blocks' markers (M4 and M5 spacing at wire ends, the
  AUX enclosure rules at via arrays, and rules inside library cells). The
  integration notes list them with their counts and causes (*What the kit's
  deck marks*). None is fixed in this release.
- The grid step of the top flow still draws the narrow channel straps, and
  the ECO corrects them after routing. A rebuild of the grid folds the change
  in.

Known weaknesses: the budget margins of the address inputs of `u_stage0` and
`u_stage1` are +0.1 and +0.2 ps, the thinnest of the design. Nine of the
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

It runs sign-off's function checks of both levels (lock, design, bench,
mutants and coverage), synthesis and placement of the partition with gates on
unmatched constraints, unconstrained endpoints, illegal macros and unconnected
supplies, the floorplan and scan check, the equivalence of the placed netlist
with the RTL, the early sign-off of both levels, the scan shift, threshold
share and four-state checks, and the testbench at 16, 32 and 64 bits. The
steps run side by side on about 10 of the machine's 15 cores, and each step
writes its own log to `build/ci/`. CI ends with a line that counts the steps
passed and failed; in a clean clone of commit 5599c75 it passed 16 of 16
in 842 s.

| target | what it builds |
|---|---|
| `make synth-stage`, `make synth-top` | netlists of each level in `build/syn/` |
| `make stage-place` | the partition from floorplan to detailed placement |
| `make stage-final stage-views` | the routed partition, its stream and its abstract and timing views |
| `make top-place` | the top from floorplan to detailed placement on the partition's views |
| `make top-final` | the routed top, with its budget rounds after routing (step `12_eco`), and its stream merged with the partition's; the partition and its views are built first when they are missing |
| `make top-eco` | the die-edge strap ECO on the routed top, its stream, and pictures of both edges before and after, in `build/top_eco/` |
| `make bench-widths` | every testbench run at 16, 32 and 64 bits |
| `make fourstate`, `make scan-shift`, `make scan-shift-top`, `make vt-share` | the project's own checks |
| `make flat-timing`, `make top-clock-report`, `make flat-rebudget` | flat timing across both levels, the two-level clock report and each copy's budget margins |
| `make eco-flat-timing`, `make eco-clock-report`, `make eco-flat-rebudget` | the same three on the top after the ECO |
| `make top-stream-picture` | a picture of the merged top stream |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/handoff/`, the top's from the ECO |
| `make signoff` | both levels and the ECO rebuilt, the partition and the top after the ECO signed off with `signoff --record`, the top built while the partition is judged and the own checks run while the top is, with a log of each part in `build/signoff_logs/`; about an hour on this machine |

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
| `eco/` | the die-edge strap ECO of release 1.1, with its own notes |
| `scripts/`, `tests/` | the project's own checks and their failing cases |
| `signoff/`, `designs/` | sign-off configurations, limits and pending items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a tool |
