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

The last release is 1.3, commit f961b04 (runs/release-1.3.rst). The tops of
releases 1.1 to 1.3 are built from their release commits (d891ed1, 7808e91,
f961b04); this tree builds the 1.4 top instead, which is not released.

The 1.4 top is rebuilt on the partition after its code 31 ECO in every copy,
with clock trees that put the top's registers and the copies' registers in
one frame (plan, *Clocking*): the partition pins of `clk` and `reg_clk` hang
on branches of their own, so that every path between a copy and a top
register parts at the trunk's centre and the credit no longer depends on the
register that the top's constraints pick. The trunk and branch nets are
routed first, and the `clk` branch's root chain is set on the routed layout,
so that the copies' mean register clock lies on the top's at both corners
(+0.6 ps at SS, -1.8 ps at FF). The die-edge M9 straps are drawn
in the grid step, the budget rounds plan each round under that layout's own
references and pad the top's input-port hold at FF, and the flat checks read
the flops' views as sign-off reads them. In the clean `make signoff` of
runs/top-rebuild-3.rst the 1.4 top has SIGNOFF PASS, and its budget gate
fails with 17 group margins below 2 ps, all in `op` and `scan_out` (worst -13.7 ps);
every other group of both clocks is at 2 ps or more, and flat timing passes
in both modes (signoff/pending).

The figures in the table are those of release 1.3 unless the run column
names top-rebuild-3, the clean `make signoff` on the 1.4 top.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | partition after its ECO +21.7 ps, 1.4 top +20.8 ps (sign-off); flat +1.1 ps | top-rebuild-3 |
| hold at SS and FF, both modes | slack at least 0 | partition after its ECO +12.5 ps, 1.4 top +5.9 ps (sign-off, FF); flat +6.2 ps at FF | top-rebuild-3 |
| insertion delay inside a partition | at most 350 ps | `clk` 219.4 ps at SS | top-rebuild-3 (clock report) |
| insertion delay from the top root | at most 595 ps | `clk` 534.9 ps, `reg_clk` 425.3 ps at SS | top-rebuild-3 (clock report) |
| skew over both levels | at most 100 ps | `clk` 47.6 ps, `reg_clk` 55.0 ps at SS | top-rebuild-3 (clock report) |
| address port to operand port | at most 5 cycles | 3 cycles | testbench, every run |
| output register to next input register | exactly 2 cycles | 2 cycles | testbench, chain and workload runs |
| throughput | at least 1.0 header per cycle | 1.0 | testbench, workload run |
| port budgets of one partition SDC | every copy within them by 2 ps, under the top's own references | 1.4 top: missed, 17 group margins below 2 ps, all `op` and `scan_out` (`op` setup -13.7 to -6.9 ps in every copy, the rest -0.6 to +1.8 ps); 1.3 top: 26 below 2 ps | top-rebuild-3 (`top-budget-gate`), release-1.3 |
| scan chains | at most 250 flops | partition after the ECO 244, top 242 | eco-3, signoff-3 |
| SLVT share | at most 25% of cells | partition after its ECO 0.7%, 1.4 top 14.2% | top-rebuild-3 (`vt-share`) |
| partition outline | 1.3:1, 48% at the start; at most the outline derived at RTL freeze | 125.28 x 162.0 um, 48.4%; 20,295.4 um² | signoff-3 |
| top die | at most the die derived at RTL freeze | 291.168 x 663.12 um, 193,079.3 um² | signoff-3 |
| channels between rows | at most 10 um | 5.04 um | signoff-3 (`top-check`) |
| static IR drop | 1.5% in each level | partition after its ECO 0.57%, 1.4 top 1.01% | top-rebuild-3 |
| lines and branches covered, mutants caught | 90%; 85% of all and 70% of control mutants | 100%, 100%; 30 of 30 and 20 of 20 on the patched copy | signoff-5 |
| cells (release 1.1) | 24,000 per partition and 17,000 at the top planned, 209,000 in all | partition 27,260 after synthesis and 37,962 placed; top 9,386 after synthesis and 26,640 placed; 227,238 after synthesis and 330,336 placed in all, with 64 macros placed | signoff-3 |
| sign-off | SIGNOFF PASS at every level | released partition, partition after its ECO and 1.4 top PASS in one clean `make signoff`; `--release` not run on the 1.4 top (PASS on the 1.3 top after its timing ECO) | top-rebuild-3, release-1.3 |
| kit deck on M8, V8 and M9 of the whole merged top | no M9.S.8 marker and no new marker | 1.1 top: M9.S.8 0 (2 before the ECO), no other rule; 1.4 top: not run | eco-1 |
| kit deck on clips around the partition's ECO | no new marker | missed: GATE.S.1 no new marker (11 to 11); M4.S.5 5,599 to 6,797 and M5.S.5 1,699 to 2,326 over 60 clips, and one or two more in a few clips of six other rules | eco-3 |
| kit deck on clips around the top's timing ECO | no new marker | missed: over 37 clips V2.M3.AUX.2 23 to 25 and V5.M6.AUX.2 281 to 287, and six new M5.S.5 markers in two clips (203 to 203 in all); M4.S.5 198 to 178 | eco-4 |

## Status

The RTL was frozen at commit 758e548. The one change to `rtl/` since is
commit 22f62c1, which drives the partitions' register address and data from
a second register in the top's register decode, loaded with the request,
so that a partition takes request, address and data from one port cycle.
The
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
without a neighbouring row (runs/eco-3.rst). For release 1.3: the rule for the
flat checks' clock references in the specification (*Timing budgets*) and
review rows REF-1 to REF-6; the reference file, equal in all twelve entries to
the registers that the top's sign-off took (`make
top-timing-references-match`), and the checks stopping on a missing file,
entry or register (`make top-timing-references-cases`); the timing ECO with
its own configuration, frozen check and goals (214 cells added, 478 resized,
none removed or moved, 428 nets rerouted of at most 560); the released layouts
of 1.1 and 1.2 rebuilt byte-identically (runs/release-1.3.rst). For the 1.4
top: SIGNOFF PASS on the partition, the partition after its ECO and the 1.4
top in one clean `make signoff`, with flat timing in both modes, the clock
report of both clocks, scan shift through the top's chains, the threshold
share and the reference match passing, the copies' mean register clock on
the top's at both corners, and the partition and its ECO byte-identical to
release 1.3 (runs/top-rebuild-3.rst).

What is open, or was not run:

- `top-budget-gate`, the 1.4 top: 17 group margins below 2 ps, all `op` and
  `scan_out` (runs/top-rebuild-3.rst). The `op` window between the `-max` at
  SS and the `-min` at FF is -6.7 to -7.9 ps in the copies' frame, so every
  copy misses there; five `scan_out` misses lie in windows of 4.8 ps or more
  that the budget rounds leave on the wrong side. Listed in
  `signoff/pending`.
- The 1.4 top has had no `signoff run --release`, no `make views` and no
  run of the kit's deck (M9.S.8 on the edge straps drawn in the grid step).
- The misses of releases 1.2 and 1.3 (`stage-eco-gate`, `top-timing-gate`,
  the deck on clips around the 1.3 timing ECO) judged tops that this tree no
  longer builds; they stand in their release records (runs/release-1.2.rst,
  runs/release-1.3.rst, runs/eco-4.rst).
- The kit's deck on 60 clips around the ECO: M4.S.5 5,599 to 6,797 and M5.S.5
  1,699 to 2,326, rules of parallel run on adjacent tracks that the router
  does not know and that the released routing breaks at the same rate, and
  one or two more markers in a few clips of LIG.S.4-5, M1.S.2, M4.S.3,
  M4.S.4, V2.M3.AUX.2 and V4.M5.AUX.2 (runs/eco-3.rst). Sign-off counts all of
  these among the stock blocks' markers. Not fixed.
- Sign-off's drc draws its windows at random (45 of the partition's 221),
  and they held 34% of the ECO's regions (runs/eco-3.rst). The kit's whole
  deck was not run on the whole partition.

Known weaknesses: the top's references are registers near a mean; on the 1.4
top every copy's credit against them is that of the trunk to its centre,
whatever register is picked. The root chain that puts the copies on the
top's mean is chosen from threshold flavours and stage counts, which move SS
1.6 to 3.3 times as far as FF, so a routing that moved both corners alike
would leave a corner difference (+2.4 ps on this layout), which narrows the
output windows by as much. The register decode clocks 21.2 ps after the
copies' `reg_clk` registers at SS and 12.5 ps at FF; no `reg_clk` group is
below 2 ps (`reg_in` +3.9 ps at the least), and the trim does not touch
`reg_clk`. The budget rounds' first round makes over 3,000 changes, and the
rounds ended with 22 changes in the third, not with a round without
changes.
The flat setup slack after the code 31 ECO is
+1.1 ps, on the merge valid path into a field clock gate. Nine of the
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
passed and failed. In a clean clone of commit 42a69a2 it passed 18 of 18 in
28 minutes on 6 cores (`CI_CORES=6`), while `make signoff` ran beside it.

| target | what it builds |
|---|---|
| `make synth-stage`, `make synth-top` | netlists of each level in `build/syn/` |
| `make stage-place` | the partition from floorplan to detailed placement |
| `make stage-final stage-views` | the routed partition, its stream and its abstract and timing views |
| `make top-place` | the top from floorplan to detailed placement on the partition's views |
| `make top-final` | the routed top on the partition after its code 31 ECO, with its budget rounds after routing (step `12_eco`, planned under each round's own references, with the top's input-port hold at FF padded), and its stream merged with the partition's |
| `make stage-eco-src` | the patched copy of the RTL, model and testbench in `build/stage_eco/src/` |
| `make stage-eco stage-eco-views` | the code 31 ECO on the routed partition, its stream and its views, in `build/stage_eco/` and `build/views_eco/` |
| `make eco-bench-widths`, `make eco-bench-fault` | every testbench run of the patched copy at 16, 32 and 64 bits, and the planted decode fault that the bench must catch |
| `make stage-eco-frozen`, `make stage-eco-equiv`, `make stage-eco-scan-shift`, `make stage-eco-fourstate` | the ECO's own checks |
| `make stage-eco-deck`, `make stage-eco-drc-cover`, `make stage-eco-enable-paths` | the kit's deck on clips around the ECO before and after (about 35 minutes on six cores, not part of `make signoff`), the share of those clips that sign-off's drc windows held, and the paths into the field clock gates |
| `make bench-widths` | every testbench run at 16, 32 and 64 bits |
| `make fourstate`, `make scan-shift`, `make scan-shift-top`, `make vt-share` | the project's own checks |
| `make top-tree-margins` | every copy's budget margins on the tree step's database, under the top's pick and under the register nearest the mean on the other half of the trunk |
| `make flat-timing`, `make top-clock-report` | flat timing across both levels in both modes, and the clock report of `clk` and `reg_clk` at both levels and both corners |
| `make top-budget-gate`, `make top-budget-record` | every copy's budget margins under the top's own references (judged at 2 ps) and, for the record, under the flat pick and under the register on the other half of the trunk |
| `make top-references-cases`, `make top-references-match` | the budget checks on a missing reference file, a missing entry and a register that the design does not hold, and the reference file against the registers of the top's last sign-off |
| `make top-stream-picture` | a picture of the merged top stream |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/handoff/`, the partition's from its code 31 ECO and the top's from the top built on it |
| `make signoff` | the partition, its code 31 ECO and the top on it rebuilt; the released partition, the partition after its ECO and the top signed off with `signoff --record`, every own check of the partition and its ECO (`make stage-checks`) and of the top (`make top-checks`) run beside the sign-off runs, and the reference file held to the top's sign-off, with a log of each part in `build/signoff_logs/` (about 95 minutes, runs/top-rebuild-3.rst) |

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
| `eco/` | the die-edge strap ECO of release 1.1, with its own notes, the code 31 ECO of release 1.2 (`eco/code31/` holds its patches and notes) and the top's timing ECO of release 1.3 |
| `scripts/`, `tests/` | the project's own checks and their failing cases |
| `signoff/`, `designs/` | sign-off configurations, limits and pending items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a tool |
