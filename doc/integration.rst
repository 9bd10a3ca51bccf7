Partinico-ADF integration notes
===============================

Partinico-ADF is handed over as the assembled top ``adf_top``, which holds
eight placed copies of the hardened stage partition ``adf_stage`` around a
vertical spine. You place one top for each half of a 16-stage pipeline, two
per pipeline. These notes give what you need to place it, connect it, clock
it and drive its register port. The ports are specified in *Partinico-ADF
interface* and the floorplan, clocking and budgets in *Partinico-ADF design
plan*.


Placing the partitions
----------------------

The eight copies sit in four rows, stage 2r − 2 west and stage 2r − 1 east of
the spine in row r, counted from the south. West copies are placed R0 and
east copies MY. Both orientations put the partition's spine edge against the
spine and keep the same vertical pin order, so a crossing is a straight hop
and a diagonal is a vertical run of one row pitch. Every copy is the same
hardened block, signed off once for all eight placements, and must not be
resized or reoriented in any other way.

Each partition is 125.28 um wide and 162.0 um high, and rows are separated by
channels of 5.04 um. The spine is 30.564 um wide and holds the stations, the
register decode, the reset synchronizers and the clock trunk. Along the west
and east die edges a strip 5.022 um wide belongs to the top and holds the
buffers and pins of the address, operand and scan ports. The die is
291.168 um wide and 663.12 um high. These sizes are derived in the plan.


Pins and layers
---------------

The partitions route signals on M2 to M6. The top routes signals up to M7,
and M7 over the partitions is the top's. Power at the top is on M8 and M9, so
you connect to the top's M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Ports
     - Die edge
     - Placement
   * - address, operand and scan ports of stages 0, 2, 4, 6
     - west
     - M4 and M6, in the middle band of the stage's row, bit-major
   * - address, operand and scan ports of stages 1, 3, 5, 7
     - east
     - M4 and M6, in the middle band of the stage's row, bit-major
   * - ``clk``, ``op_ready``
     - west
     - in the middle of the channel between rows 2 and 3
   * - ``scan_en``
     - east
     - in the middle of the channel between rows 2 and 3
   * - the top's own scan chains
     - west, east
     - M4 and M6, at the ends of the three channels
   * - ``chain_in_*``
     - south
     - centred on the spine
   * - ``chain_out_*``, register port, ``reg_clk``, ``rst_n``,
       ``reg_rst_n``
     - north
     - centred on the spine

Each pin in a strip faces the partition pin that it feeds, so the match and
action blocks of a stage connect to that stage's row. Pins on the north and
south edges are on M3, M5 and M7.


Chaining two copies
-------------------

``chain_out`` of the first half connects to ``chain_in`` of the second. Stage
0 registers ``chain_in`` with no top register in front of it, so this link
takes two cycles like every link inside the top, and the match blocks of the
second half send their stage 0 header three cycles after the stage 7 header
of the first half. Each copy is signed with 485 ps outside its chain ports, so
each uses at most 889 − 27 − 485 = 377 ps of the cycle on its side. The link
between two copies therefore leaves 889 − 27 − 2 × 377 = 108 ps for your wire
and for the clock skew between the copies.


Clocks and resets
-----------------

``clk`` and ``reg_clk`` must run whenever either reset is asserted, because
every reset inside the design is synchronous. Either clock may stop while no
header is in flight, ``reg_req`` and ``reg_ack`` are low and neither reset is
asserted. The insertion delay from the
top's ``clk`` port stays within the cap given in the plan, and you balance the
tree that drives ``clk`` to your match and action blocks against it. The port
budgets of the top count from the mean clock arrival at its registers.

``rst_n`` and ``reg_rst_n`` may be driven asynchronously. The top synchronizes
each once and releases all eight stages in the same cycle, so do not add
synchronizers per stage. The minimum pulse and the latencies are given in the
interface. Either reset can be asserted alone, and a request held through it
is carried out after it ends.

``op_ready`` tells the match blocks when the stages accept headers. Start a
packet only at or after the first edge at which ``op_ready`` is sampled 1,
so that every packet is processed whole. A packet in flight when ``op_ready``
falls is lost.

``scan_en`` must be 0 in functional operation. A scan shift leaves the RAM
untouched but not the flops. The first cycles after ``scan_en`` falls run from
the shifted state and can write the RAM, so after scan assert both resets and
write the RAM, the staging register and the profiles again.


Register port software rules
----------------------------

The register port is write only, with one four-phase transfer at a time on
``reg_clk``. Software follows these rules.

* After power-up, write all eight staging words before the first commit. The
  staging register keeps its contents after a commit.
* After every ``rst_n``, write every field of the profiles again, disabled ones
  included. ``rst_n`` clears every profile enable but not the RAM.
* Rewrite only profiles that no header in flight uses, since a profile in use
  can be seen half rewritten.
* Never rewrite a striped entry in place. Write both halves at an unused
  index, then repoint the match entry.
* Raise a new request only while ``reg_ack`` is low, and drop the request
  only after ``reg_ack`` is seen high.
* If a transfer is not acknowledged within the time given in the interface,
  or a reset interrupts it, drop the request. Keep it low and watch
  ``reg_ack`` for the time that the interface gives after a drop, and retry
  the transfer unless an acknowledge arrived then. Every write is idempotent,
  so a retry is always safe. A commit's time counts from an idle slot, so time
  a commit out only after its stage has been offered idle slots for that long.
* A commit is acknowledged only after an idle slot (``addr_valid`` 0 with
  ``addr_idle`` 1) reaches that stage, so the match block must offer idle
  slots while commits are pending.


Timing budgets
--------------

The partition is signed off with one SDC, ``constraints/adf_stage.sdc``, in
both modes and for all eight placements. Its port budgets count from the mean
clock arrival at the partition's registers. They were set twice: first from
the plan, and once more from flat timing of the routed top with the partition
in all eight places (runs/rebudget.rst). The SDC holds the second set, and the
top must keep every copy within it. The top itself is signed off with
``constraints/adf_top.sdc`` against the top budgets in the plan, and these are
the figures that your blocks must meet at the top's ports.

The table gives, for each port group in ``func``, both budget sets as
``-min`` / ``-max`` in ps, the copies whose flat delays set the second set,
and the smallest margin that the top leaves over the eight copies on the
layouts of the second clean ``make signoff`` run (runs/signoff-2.rst). Every
margin is 0 or more.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 16 16

   * - Group
     - First set
     - Second set
     - Set by (min / max)
     - Setup margin
     - Hold margin
   * - ``addr``
     - 0 / 400
     - 15 / 405
     - stage 4 / 7
     - +3.6 (stage 3)
     - +0.1 (stage 0)
   * - ``op``
     - 0 / 445
     - 15 / 425
     - stage 7 / 3
     - +9.1 (stage 2)
     - +2.6 (stage 1)
   * - ``fwd_in``
     - 0 / 630
     - 10 / 610
     - stage 0 / 0
     - +9.6 (stage 0)
     - +6.2 (stage 0)
   * - ``fwd_out``
     - 0 / 450
     - 5 / 335
     - stage 4 / 1
     - +0.7 (stage 1)
     - +11.3 (stage 4)
   * - ``rst_n``, ``scan_en``
     - 0 / 400
     - 115 / 335
     - stage 4 / 7
     - +18.2 (stage 7)
     - +5.2 (stage 4)
   * - ``reg_req``, ``reg_addr``, ``reg_data``, ``reg_rst_n``
     - 0 / 2,400
     - 35 / 2,145
     - stage 0 / 1
     - +914.6 (stage 1)
     - +23.5 (stage 0)
   * - ``reg_ack`` and the ``reg_clk`` chain's ``scan_out``
     - 0 / 2,400
     - 10 / 2,035
     - stage 6 / 0
     - +23.2 (stage 0)
     - +1.0 (stage 6)
   * - ``scan_in``
     - 0 / 400
     - 15 / none in ``func``
     - stage 4 / 7
     - not checked in ``func``
     - +7.4 (stage 6)
   * - ``scan_out``
     - 0 / 445
     - 15 / 420
     - stage 7 / 4
     - +6.4 (stage 2)
     - +2.2 (stage 1)

In ``shift`` every port has 4.5 ns of ``-max`` and the same ``-min`` budgets
as in ``func``. The scan inputs have no setup check in ``func``, because
``scan_en`` at 0 keeps every scan flop on its functional input.

The top reaches these margins in two places (the plan's *Timing budgets*): a
pass in its tree step pads, weakens or upsizes the top's cells at the
partition pins, and after routing its budget rounds time the top flat with
the partition under every copy and change the routed layout until a round
finds nothing to change. The address inputs are driven from the top's ports,
whose input delay is 355 ps at most and 0 ps at least, so a copy's address
path must take at least 15 ps at FF and at most 50 ps at SS. No buffer pad
fits that window; the rounds put a delay cell (HB2xp67 or HB3xp67, in LVT or
SLVT) in place of the top's input buffer in front of each short address pin.


What the kit's deck marks
-------------------------

Sign-off runs the kit's KLayout deck and fails on any rule that the kit's own
blocks never break. The rules that they do break are counted but not judged,
and a deck run on your full chip will mark them in this design too. The table
lists what the deck marks on the delivered partition and top (after the
die-edge strap ECO of release 1.1). Counts are flat, so the top's count holds
its eight partition copies. Rules on M4 to M9 were counted on the whole
layouts. The rules inside library cells were seen on clips of the top and are
given per cell, because the whole deck on either layout runs for hours
(runs/deck-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 30 36

   * - Rule
     - ``adf_stage``
     - ``adf_top``
     - Place
     - Cause
   * - M4.S.5, M5.S.5
     - 5,210, 1,556
     - 45,300, 14,056
     - signal wire ends and via pads on M4 and M5, in every region
     - Neighbouring tracks are 24 nm apart, inside the rule's 25 nm window,
       so every end that overlaps its neighbour by less than 44 nm is
       marked.
   * - M4.S.3, M4.S.4
     - 49, 33
     - 483, 289
     - M4 pads of the grid's M2 to M5 via stacks beside signal ends
     - A signal end on the next track stands under 40 nm from a stack pad.
   * - V4.M5.AUX.2
     - 23,516
     - 225,638
     - both cuts of every M4 to M5 grid via, also those on the macros' M4
       supply pins
     - The rule wants a V4 cut as wide as its M5 strap.
   * - V5.M6.AUX.2
     - 28,733
     - 274,272
     - every signal V5 and the grid's M5 to M6 vias
     - The rule tests the vertical edges of M6, which is a horizontal layer,
       so no V5 under M6 meets it.
   * - V6.M7.AUX.2
     - 0
     - 47,520
     - inner cut columns of the top's M6 to M7 stack arrays over the
       partitions and in the spine
     - Only the outer columns touch the edges of the M7 landing.
   * - V7.M8.AUX.2
     - 0
     - 90,978
     - every cut of the top's M7 to M8 stack arrays
     - Wide landings on a horizontal M8, as for V5.M6.AUX.2.
   * - V2.M3.AUX.2
     - one for each grid via from M2 to M3
     - one for each grid via from M2 to M3
     - the middle cut of each M2 to M3 grid via
     - The 18 nm cut does not span the 90 nm M3 pad.
   * - M1.S.2, LIG.S.4-5, V1.S.4, V0.S.1
     - one for each instance of the cells named
     - one for each instance of the cells named
     - inside the library's scan flops (SDFHx1), flops (DFFHQNx1, x2) and
       ICGx8DC clock gates
     - The library cells' own shapes meet corner to corner under the
       rule.
   * - M9.S.8
     - 0
     - 0 (2 in release 1.0)
     - the top's M9 channel straps at the west and east die edges
     - Fixed by the ECO of release 1.1, which spaces each pair 1.02 um apart.

Nothing is marked on the pins of ``fakeram_256x64``. The macro is an empty
cell in both streams, so the deck sees neither its pins nor its contents, and
its own layout must be checked where it is merged.


Hand-off views
--------------

The top of release 1.4, built by this tree on the partition after its code
31 ECO, is not released. It has SIGNOFF PASS, but its copies miss the
partition budgets by up to 13.7 ps under its own references
(runs/top-rebuild-3.rst).
Its copies' clocks and the top's registers are in one frame: every path
between a copy and a top register parts at the clock trunk's centre buffer,
so each copy's credit against the top's reference register is that of the
trunk from the port to the centre, about 10 ps at SS, whatever register the
top's constraints pick. The views of release 1.3 below stay the delivered
ones until a 1.4 release.

``make views`` writes the hand-off views of both levels into
``build/handoff/``, from the layouts that ``make signoff`` judges. From release
1.2 on, the partition's views come from the partition after the select code 31
ECO (``make stage-eco stage-eco-views``, in ``build/stage_eco/`` and
``build/views_eco/``), and the top's stream holds that partition in every copy.
From release 1.3 on, the top's views come from the top after its timing ECO
(``make top-timing``, in ``build/top_timing/``), which starts from the top
after the die-edge strap ECO. The flow steps that make each view, and what
reads each view back, are given below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - File
     - Contents
     - Made by
     - Read back by
   * - ``adf_stage.gds``
     - the layout of ``adf_stage`` after the code 31 ECO
     - ``make stage-eco``, on the routed partition of ``make stage-final``
     - the top's stream step, which merges it and stops when an instance
       count differs, and the top's lvs and drc in sign-off
   * - ``adf_stage.lef``
     - the abstract of ``adf_stage``, with its pins, blockages and M6 power
       pins; its outline and pins are those of release 1.1
     - ``make stage-eco-views``
     - the top's sign-off and its stream step (the released top was placed
       and routed against the released abstract)
   * - ``adf_stage_slow.lib``, ``adf_stage_typical.lib``,
       ``adf_stage_fast.lib``
     - the timing views of ``adf_stage`` at SS, TT and FF, each written in a
       session of its own, in ``func`` with the scan arcs kept and without
       port drivers; the mean register clock is 0.2 to 0.5 ps later than in
       release 1.1 (0.47 ps at SS), and the outputs' clock-to-output arcs
       grow most (runs/eco-3.rst)
     - ``make stage-eco-views``
     - the top's flow and the top's sign-off, which time the top against
       them in both modes
   * - ``adf_stage.v``, ``adf_stage.spef``
     - the routed netlist of ``adf_stage`` and its extracted parasitics, one
       file for every corner, since the kit's extraction rules hold one
       corner
     - ``make stage-eco-views``
     - flat timing, which reads them under every copy
   * - ``adf_top.gds``
     - the layout of ``adf_top`` after the die-edge strap ECO and the timing
       ECO, merged with eight copies of the partition after the code 31 ECO
     - ``make top-timing``, on the top of ``make top-eco``
     - the lvs and drc of the timing ECO's sign-off
   * - ``adf_top.v``, ``adf_top.spef``
     - the routed netlist of ``adf_top`` after the timing ECO, with its
       delay cells in front of short partition inputs and its cells swapped
       in their footprints, and the parasitics extracted after it
     - ``make top-timing``
     - flat timing after the ECO, the budget gate and the top's scan shift
   * - ``adf_stage.sdc``, ``adf_top.sdc``
     - the constraints of each level, for ``func`` and ``shift`` (the mode is
       chosen by the ``ADF_MODE`` variable)
     - committed in ``constraints/``
     - sign-off, in both modes at SS and FF

The views step also writes ``adf_stage_slow.latency`` and
``adf_stage_fast.latency`` (in ``build/views/`` and ``build/views_eco/``), the
mean clock latency from each clock pin to the registers, which the top's budget
pass reads. The released top was balanced to the release 1.1 latency and is not
rebuilt, so ``make stage-eco-gate`` compares the two views and then judges
every copy's budget margins on the ECO's netlist and parasitics. No abstract or timing view of
``adf_top`` is made.

The top's constraints count every port budget from one register of each
clock, the one whose clock lies nearest the mean of the registers in the
session. The top's sign-off, where the partitions are timing views, takes a
station register for ``clk`` and a register of the decode for ``reg_clk``,
at each corner its own. From release 1.3 on, the flat checks of every copy's
budgets take those same registers, read from ``references.txt`` in the top's
build folder, and hold one corner a session. A change inside a partition
then moves none of them. Note that the budgets of the partition were set
against a partition register in flat timing, whose clock runs with the
copies'. The stations' clocks lie up to about 20 ps from the copies on the
far side of the spine, so under the top's own references the output groups
of one side (``op``, ``scan_out`` and the ``reg_clk`` chain's ``scan_out``)
miss their budgets by up to 20 ps, and which side misses follows the station
that the constraints pick. A change of the top's wiring can move that pick: the
timing ECO's delay cells moved the ``clk`` register at SS from ``u_station0``
to ``u_station4`` (runs/eco-4.rst). If you rebalance or re-route the top,
write the reference file again and expect the copies' output margins to move
by that much.

The macros have a typical timing view only and are timed with a 10% derate,
so every figure in the views that passes through a macro is an estimate. The
macros have no layout, so both streams hold them as empty cells.
