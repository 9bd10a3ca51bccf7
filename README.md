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

This is release 1.3, commit f961b04. Sign-off passes at both levels with its
release bars, but two of the project's own checks miss their targets (the
budget gate of the 1.3 top and the kit's deck on clips around its ECO), and
the gate of release 1.2 still fails on the 1.2 top, so the release is not
signed off in full. Release 1.3 adds a timing ECO on the routed
top after its strap ECO (`make top-timing`, eco/README.rst) and moves the
flat checks of every copy's port budgets onto the top's own clock
references: for each clock, the register that the top's sign-off counts the
top's port budgets from, at each corner its own, read from a file that a make
step writes for each top layout. A change inside a partition can no longer
move them. The ECO swaps the top's cells beside short partition pins in their
footprints and puts delay cells in front of the short inputs that no swap
serves, with every released cell in place and every other net held.

The clean `make signoff` run of commit f961b04 (runs/release-1.3.rst) gave
SIGNOFF PASS for the released partition, the partition after its code 31
ECO, the top after both ECOs of release 1.2 and the top after its timing
ECO, and rebuilt the released layouts of 1.1 and 1.2 byte-identically.
`signoff run --release` passed on the 1.3 top. The budget gate of the 1.3
top misses: 26 group margins stay below 2 ps, the worst -20.4 ps. The output
groups end at a top port behind one buffer and count from one station
register, whose clock lies about 20 ps from the copies on the far side of the
spine, so no top ECO on the port paths recovers them (runs/eco-4.rst). The
release 1.2 gate (`stage-eco-gate`) keeps judging the 1.2 top and stays
listed as its miss.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | partition after its ECO +21.7 ps, top after its timing ECO +32.8 ps (sign-off); flat +1.1 ps | release-1.3 |
| hold at SS and FF, both modes | slack at least 0 | partition after its ECO +12.5 ps, top after its timing ECO +3.7 ps (sign-off, FF); flat +8.1 ps at FF | release-1.3 |
| insertion delay inside a partition | at most 350 ps | 223.4 ps at SS | release-1.3 (clock report) |
| insertion delay from the top root | at most 595 ps | 559.1 ps at SS | release-1.3 (clock report) |
| skew over both levels | at most 100 ps | 59.1 ps at SS | release-1.3 (clock report) |
| address port to operand port | at most 5 cycles | 3 cycles | testbench, every run |
| output register to next input register | exactly 2 cycles | 2 cycles | testbench, chain and workload runs |
| throughput | at least 1.0 header per cycle | 1.0 | testbench, workload run |
| port budgets of one partition SDC | every copy within them by 2 ps, under the top's own references | missed: 26 group margins below 2 ps; worst `reg_out` setup -20.4 ps (`u_stage0`, `u_stage1`), `scan_out` setup -9.1 ps, `op` setup -7.4 ps, `addr` setup -3.0 ps; 27 below 2 ps before the ECO | release-1.3 (`top-timing-gate`), eco-4 |
| scan chains | at most 250 flops | partition after the ECO 244, top 242 | eco-3, signoff-3 |
| SLVT share | at most 25% of cells | partition after its ECO 0.7%, top after its timing ECO 10.4% | release-1.3 (`vt-share`) |
| partition outline | 1.3:1, 48% at the start; at most the outline derived at RTL freeze | 125.28 x 162.0 um, 48.4%; 20,295.4 um² | signoff-3 |
| top die | at most the die derived at RTL freeze | 291.168 x 663.12 um, 193,079.3 um² | signoff-3 |
| channels between rows | at most 10 um | 5.04 um | signoff-3 (`top-check`) |
| static IR drop | 1.5% in each level | partition after its ECO 0.57%, top after its timing ECO 0.89% | release-1.3 |
| lines and branches covered, mutants caught | 90%; 85% of all and 70% of control mutants | 100%, 100%; 30 of 30 and 20 of 20 on the patched copy | signoff-5 |
| cells (release 1.1) | 24,000 per partition and 17,000 at the top planned, 209,000 in all | partition 27,260 after synthesis and 37,962 placed; top 9,386 after synthesis and 26,640 placed; 227,238 after synthesis and 330,336 placed in all, with 64 macros placed | signoff-3 |
| sign-off | SIGNOFF PASS at every level | released partition, partition after its ECO, top after both ECOs of 1.2 and top after its timing ECO PASS; `--release` PASS on the top after its timing ECO | release-1.3 |
| kit deck on M8, V8 and M9 of the whole merged top | no M9.S.8 marker and no new marker | M9.S.8 0 (2 before the ECO), no other rule | eco-1 |
| kit deck on clips around the partition's ECO | no new marker | missed: GATE.S.1 no new marker (11 to 11); M4.S.5 5,599 to 6,797 and M5.S.5 1,699 to 2,326 over 60 clips, and one or two more in a few clips of six other rules | eco-3 |
| kit deck on clips around the top's timing ECO | no new marker | missed: over 37 clips V2.M3.AUX.2 23 to 25 and V5.M6.AUX.2 281 to 287, and six new M5.S.5 markers in two clips (203 to 203 in all); M4.S.5 198 to 178 | eco-4 |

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
without a neighbouring row (runs/eco-3.rst). For release 1.3: the rule for the
flat checks' clock references in the specification (*Timing budgets*) and
review rows REF-1 to REF-6; the reference file, equal in all twelve entries to
the registers that the top's sign-off took (`make
top-timing-references-match`), and the checks stopping on a missing file,
entry or register (`make top-timing-references-cases`); the timing ECO with
its own configuration, frozen check and goals (214 cells added, 478 resized,
none removed or moved, 428 nets rerouted of at most 560); the released layouts
of 1.1 and 1.2 rebuilt byte-identically (runs/release-1.3.rst).

What is open, or was not run:

- `top-timing-gate`: every copy's budget margins on the top after its timing
  ECO, under the top's own references, at 2 ps: 26 group margins below it,
  the worst `reg_out` setup -20.4 ps of `u_stage0` and `u_stage1`. The
  output groups end at a top port behind one buffer and count from one
  station register, whose clock lies about 20 ps from the copies on the far
  side of the spine. The ECO's own delay cells and wires moved the `clk`
  reference at SS from `u_station0` to `u_station4`, and with it which side
  misses. A rebalance of the top's clock tree would close it, and is a
  rebuild of the top (runs/eco-4.rst). Listed in `signoff/pending`.
- The kit's deck on 37 clips around the timing ECO: V2.M3.AUX.2 23 to 25,
  V5.M6.AUX.2 281 to 287 and six new M5.S.5 markers in two clips, of rules
  that the router does not model and that the released routing carries
  (runs/eco-4.rst). Not fixed.
- `stage-eco-gate`, the miss of release 1.2, which keeps judging the top of
  1.2: every copy's budget margins on the ECO's netlist and parasitics: `u_stage0` and `u_stage1` hold `addr` -0.8 and -0.7 ps,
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

Known weaknesses: the top's references are registers near a mean, so any
change of the top's wiring can pick another station and move every copy's
output margins by up to 21 ps; the reference file must be written again for
each top layout. The timing ECO's plan takes 18 minutes, since each trial of a
delay cell times the flat design again. The earlier flat checks (`make
flat-timing`, `make flat-rebudget` and their ECO forms) read the kit's flop
views as they are, in which a clock gate whose test enable is held at 1
passes no rising edge, so in `shift` they leave the gated registers untimed;
the checks of the timing ECO read the views as sign-off does. The top's sign-off hold falls from
+6.5 to +3.7 ps with the ECO. The flat setup slack after the code 31 ECO is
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
| `make top-timing` | the timing ECO of the top after its strap ECO, in two rounds, with its stream, in `build/top_timing/` |
| `make top-timing-gate`, `make top-timing-before`, `make top-timing-references-report` | every copy's budget margins under the top's own references on the top after its timing ECO (judged at 2 ps) and before it, and, for the record only, under the flat picks of release 1.1 and 1.2 |
| `make top-timing-references-cases`, `make top-timing-references-match` | the budget checks on a missing reference file, a missing entry and a register that the design does not hold, and the reference file against the registers of the top's last sign-off |
| `make timing-flat-timing`, `make timing-clock-report`, `make timing-scan-shift-top`, `make top-timing-deck` | flat timing, the clock report and scan shift of the top after its timing ECO, and the kit's deck on clips around it (about 12 minutes on four cores, not part of `make signoff`) |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/handoff/`, the partition's from its code 31 ECO and the top's from its timing ECO |
| `make signoff` | both levels and all three ECOs rebuilt; the released partition, the partition after its ECO, the top after both ECOs of 1.2 and the top after its timing ECO signed off with `signoff --record`, the views gate run before the 1.2 top is judged, and the own checks and the timing ECO's checks run beside the sign-off runs, with a log of each part in `build/signoff_logs/` |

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
