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

This is the release 1.2 candidate, and it is not signed off. Release 1.2 adds
one change of function, made as an ECO on the routed partition
(`eco/code31/`): select code 31 now selects a constant-zero source that is
valid with every header whose field enable is 1, whether chain start is 0 or
1 (interface, *Operand and forwarded outputs*). A register of its own per
field, `select_zero`, is ORed into the field's valid, which drives both the
valid register and the field's clock gate in the operand and forwarded
registers. The ECO synthesizes the patched copy with the released settings,
copies into the routed database the fan-in cones of the 64 valid registers,
the 64 gate enables and the 32 new flops, sweeps the old cone, places the new
cells around the locked layout, clocks the new flops from early leaves and
stitches them into the chains, and routes only the nets whose pins changed.
The top keeps its release 1.1 layout and takes the partition's ECO stream and
views in all eight copies.

The clean `make signoff` run of commit 1865b64 (runs/signoff-4.rst) gave
SIGNOFF PASS for the released partition, but the partition after the ECO and
the top after both ECOs stay open, for three reasons. The router moved 6,772
nets against a goal of 6,669. After the ECO the partition's mean register
clock is 0.8 ps later at SS, which leaves the `scan_out` setup margin of
`u_stage6` at -0.1 ps under the one partition SDC. The kit's deck finds new
markers on clips around the ECO, among them 22 GATE.S.1 markers at two new
cells (runs/deck-2.rst). Each stands in `signoff/pending` or below.
Release 1.1 (commit d891ed1) is the signed-off release, and it still
rebuilds byte-identical (runs/inputs-1.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | partition after the ECO +21.7 ps, top +40.4 ps (sign-off); flat +2.1 ps (+29.0 in release 1.1) | signoff-4 |
| hold at SS and FF, both modes | slack at least 0 | partition after the ECO +8.0 ps, top +6.3 ps (sign-off, FF); flat +8.1 ps at FF | signoff-4 |
| insertion delay inside a partition | at most 350 ps | 223.4 ps at SS | signoff-4 (clock report) |
| insertion delay from the top root | at most 595 ps | 559.3 ps at SS | signoff-4 (clock report) |
| skew over both levels | at most 100 ps | 59.3 ps at SS | signoff-4 (clock report) |
| address port to operand port | at most 5 cycles | 3 cycles | testbench, every run |
| output register to next input register | exactly 2 cycles | 2 cycles | testbench, chain and workload runs |
| throughput | at least 1.0 header per cycle | 1.0 | testbench, workload run |
| port budgets of one partition SDC | every copy within them | missed: `u_stage6` setup `scan_out` -0.1 ps; every other margin 0 ps or more | signoff-4 (`stage-eco-gate`) |
| scan chains | at most 250 flops | partition after the ECO 244, top 242 | eco-2, signoff-3 |
| SLVT share | at most 25% of cells | partition after the ECO 0.7%, top 8.8% | signoff-4 (`vt-share`) |
| partition outline | 1.3:1, 48% at the start; at most the outline derived at RTL freeze | 125.28 x 162.0 um, 48.4%; 20,295.4 um² | signoff-3 |
| top die | at most the die derived at RTL freeze | 291.168 x 663.12 um, 193,079.3 um² | signoff-3 |
| channels between rows | at most 10 um | 5.04 um | signoff-3 (`top-check`) |
| static IR drop | 1.5% in each level | partition after the ECO 0.57%, top 0.89% | signoff-4 |
| lines and branches covered, mutants caught | 90%; 85% of all and 70% of control mutants | 100%, 100%; 30 of 30 and 20 of 20 on the patched copy | signoff-4 |
| cells (release 1.1) | 24,000 per partition and 17,000 at the top planned, 209,000 in all | partition 27,260 after synthesis and 37,962 placed; top 9,386 after synthesis and 26,640 placed; 227,238 after synthesis and 330,336 placed in all, with 64 macros placed | signoff-3 |
| sign-off | SIGNOFF PASS at every level | released partition PASS; partition after the ECO OPEN (`nets_rerouted` 6,772 of 6,669); top after both ECOs OPEN (`levels`) | signoff-4 |
| kit deck on M8, V8 and M9 of the whole merged top | no M9.S.8 marker and no new marker | M9.S.8 0 (2 before the ECO), no other rule | eco-1 |
| kit deck on clips around the partition's ECO | no new marker | missed: GATE.S.1 0 to 22 in one clip, M4.S.5 and M5.S.5 up in 27 and 26 of 52 clips | deck-2 |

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
and sign-off's frozen check of the ECO with every released cell in place.

What is open, or was not run:

- `adf_stage_eco:goals:nets_rerouted`: 6,772 nets rerouted against a goal of
  6,669, derived before the run in the ECO's README. The router moves about
  3,500 neighbour nets to reach the new cells' pins, and only 618 of them
  take their released wiring back (runs/eco-2.rst).
- `stage-eco-gate`: every copy's budget margin on the ECO's netlist and
  parasitics is 0 ps or more but for `scan_out` setup of `u_stage6`, -0.1 ps
  (13.2 ps in release 1.1). The partition's mean register clock is 0.8 ps
  later at SS after the ECO. Not fixed in the partition ECO yet.
- `adf_top_eco:levels`: open with the partition after its ECO.
- The kit's deck on 52 clips around the ECO finds new markers: GATE.S.1 22
  (0 before) at two new cells, and more of the M4 and M5 wire-end rules that
  sign-off counts among stock blocks' markers (runs/deck-2.rst).
- `signoff run --release` was run only as runs/release-1.2.rst says; with
  items open it cannot pass.
- Sign-off's drc draws its windows at random (45 of the partition's 221),
  and they held about a third of the ECO's regions (runs/deck-2.rst).
- The grid step of the top flow still draws the narrow channel straps, and
  the ECO of release 1.1 corrects them after routing.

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

It runs sign-off's function checks of both levels and of the partition after
its code 31 ECO on the patched copy (lock, design, bench, mutants and
coverage), synthesis and placement of the partition with gates on
unmatched constraints, unconstrained endpoints, illegal macros and unconnected
supplies, the floorplan and scan check, the equivalence of the placed netlist
with the RTL, the early sign-off of both levels, the scan shift, threshold
share and four-state checks, and the testbench at 16, 32 and 64 bits. The
steps run side by side on about 10 of the machine's 15 cores, and each step
writes its own log to `build/ci/`. CI ends with a line that counts the steps
passed and failed; in a clean clone of commit 5599c75 it passed 16 of 16
in 842 s. With the two steps of the ECO's function checks it has 18 steps, and
it was not run by hand in a clean clone for release 1.2, and CI runs it on
every landing.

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
| `make stage-eco-deck`, `make stage-eco-enable-paths` | the kit's deck on clips around the ECO before and after (about 40 minutes on five cores, not part of `make signoff`), and the paths into the field clock gates |
| `make bench-widths` | every testbench run at 16, 32 and 64 bits |
| `make fourstate`, `make scan-shift`, `make scan-shift-top`, `make vt-share` | the project's own checks |
| `make flat-timing`, `make top-clock-report`, `make flat-rebudget` | flat timing across both levels, the two-level clock report and each copy's budget margins |
| `make eco-flat-timing`, `make eco-clock-report`, `make eco-flat-rebudget` | the same three on the top after its ECO with the partition after its ECO in every copy |
| `make top-stream-picture` | a picture of the merged top stream |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/handoff/`, the partition's from its code 31 ECO and the top's from its strap ECO |
| `make signoff` | both levels and both ECOs rebuilt; the released partition, the partition after its ECO and the top after both ECOs signed off with `signoff --record`, the views gate run before the top is judged, and the own checks run while the top is, with a log of each part in `build/signoff_logs/`; about 80 minutes on this machine |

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
