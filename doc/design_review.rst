Partinico-ADF design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each row gives
a case that fails under the plan as first written, how serious it is, the fix
now in the plan or the reason for none, and the test or run that covers it.
The rows R2-1 to R2-3 come from a second reading of the plan, after the
register port and the resets had been worked out in detail. Row ECO-1 comes
from the kit's deck on the top of release 1.0 and is fixed by an ECO. Rows
ECO2-1 to ECO2-9 come from a review of release 1.2's change of function
(select code 31) and of its ECO on the routed partition, by working the cases
through the specification and the patched RTL in simulation. Rows REF-1 to
REF-6 come from the planning of release 1.3, which moves the flat budget
checks onto the top's own clock references, and rows FRM-1 to FRM-6 from the
planning of release 1.4, which rebuilds the top's clock trees.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Station 3 holds field 5 valid with data A. Stage 3 then sends field 5
       invalid, the field's clock gate closes and the valid stays 1, so stage
       4 merges stale data as valid. In reset the gates stay closed, the
       valids stay unknown and stages 4 to 7 pass X to ``chain_out_valid``.
     - serious
     - Field valids load every cycle and take the reset. Only a field's data
       bits are gated, by its new valid, in the operand, forwarded and
       station registers.
     - testbench runs with valid-to-invalid field transitions at every stage
       and station, and the four-state check of both levels after reset
       (``make fourstate``)
   * - DR2
     - A commit waits for an idle slot under full traffic and ``reg_rst_n``
       pulses. Software writes staging word 0 in the first ``reg_clk`` cycle
       after the reset, the commit completes, and its done acknowledges the
       staging write, which never happened. A short ``rst_n`` just after done
       rises does the same.
     - serious
     - The core raises done only for a request that stayed high from the copy
       to completion and drops the transfer, a pending commit included, when
       the request falls first. The port takes a new request only while the
       synchronized done is low. An interrupted transfer is never
       acknowledged and is retried.
     - testbench runs with each reset alone in mid-transfer with a commit
       pending, and an access in the first cycle after each reset, with the
       tables checked against the model
   * - DR3
     - At a field width of 16, profile 0 field 16 and profile 1 field 0 share
       address 0x110, 48 sources do not fit a 5-bit select, the pass-through
       code 8 + f names a local field, links grow to 544 bits and 18 ``clk``
       chains meet 15 scan pins. At 64, codes 0 to 7 name local fields that
       do not exist.
     - serious
     - The map no longer depends on the width (profile stride 32, 6-bit
       select, code i for local field i, code 32 + f for upstream field f).
       Port widths and chain counts are formulas, and the specification,
       model and testbench are written in terms of ``FIELD_W``.
     - ``make bench-widths``, which runs every testbench run against the
       model at 16, 32 and 64 bits
   * - DR4
     - The top's ``reg_ack`` was combinational from ``reg_addr`` through a
       multiplexer on ``reg_addr[19:17]``, which leaves 4.0 − 2.0 − 2.0 −
       0.027 ns before any gate.
     - serious
     - The register decode registers the port, and ``reg_ack`` is the
       registered OR of the eight partition acknowledges.
     - sign-off timing of the top's register port in ``func``
   * - DR5
     - With the partitions on the die edge each side needs about 2,300 top
       ports with a buffer at each, but M2, M4 and M6 beside a partition
       belong to it and the three channels give about 1,100 tracks.
     - serious
     - A top strip about 5 um wide along the west and east edges holds the
       port buffers and the top's pins on M4 and M6, facing the partition
       pins.
     - floorplan check of pin sides and layers, and sign-off's electrical
       check of a buffer at each switching port
   * - DR6
     - Entry 5 is striped over stages 2 and 3. Its two commits go through two
       register ports at least about 40 cycles apart, and a header in between
       reads the new low half at stage 2 and the old high half at stage 3.
     - serious
     - The interface states the outcome and the rule that a striped entry is
       written at an unused index and the match entry is repointed.
     - testbench case that installs a striped entry at a new index under
       traffic while the old index is still read whole
   * - DR7
     - Partition budgets equal to the top's leave the top no share. The top's
       port buffer costs 25 to 45 ps and the register run down the spine
       about 300 ps, so most instances would show negative port-path slack
       while flat timing passes.
     - minor
     - First partition budgets of 400 ps for ``addr_*``, 445 ps for ``op_*``
       and 2.4 ns for ``reg_*``.
     - first flat run and the per-instance port-path slack table at the
       rebudget
   * - DR8
     - Stage 0's forwarded-input budget of 570 ps left 85 ps for up to 167 um
       from the south end of the spine, which takes about 92 ps on M5.
     - minor
     - 630 ps.
     - flat timing of stage 0's forwarded-input paths
   * - DR9
     - Field 5 carries local data L, then a cycle without a header arrives
       with upstream field 5 invalid. One rule gave the upstream data, the
       other L.
     - minor
     - One rule: the data of a field loads only where its new valid is 1.
     - testbench check of held data in every cycle
   * - DR10
     - Stitching by location could end a chain on a synchronizer's first
       stage.
     - minor
     - A first stage feeds only its second stage, and no chain ends on it.
     - sign-off's crossings check after layout, and the scan shift
       simulation of every chain (``make scan-shift``), which fails when a
       synchronizer's first stage is in a chain
   * - DR11
     - The operand registers could not line the outer edge, where the macro
       pairs cover about 84 um of the 152 um edge.
     - minor
     - The address, operand and scan pins and the operand registers sit in
       the free middle band of the outer edge.
     - floorplan check of pin sides
   * - DR12
     - The top register address was 23 bits, against a 20-bit port.
     - minor
     - A 20-bit top port with the stage number in ``reg_addr[19:17]``.
     - testbench writes to every stage
   * - DR13
     - The spine-edge pin count was stated as 1,150.
     - minor
     - Corrected to 1,115 at 32 bits and given as a formula in ``FIELD_W``
       (1,147 at 16 bits).
     - floorplan check of pins per edge
   * - DR14
     - The locked cell counts are twice the estimates (48,000 and 34,000).
     - not adopted
     - The locked count is a ceiling set at twice each level's estimate,
       because synthesis settings alone move the count by half. The planned
       sizes of 24,000 and 17,000 cells stand.
     - the first synthesis count, recorded against the plan
   * - DR15
     - Insertion delay and skew are not bounded in the locked limits.
     - not adopted
     - Sign-off's clock latency and skew figures count only one level's
       registers, not macro pins or a partition's registers, so they cannot
       measure the caps across both levels.
     - the project's own clock measurement at both levels, on the pending
       list until the caps are met
   * - R2-1
     - The requester drops ``reg_req`` before ``reg_ack`` just after the core
       raised done. The port is idle again at once and takes the next
       request, and the late synchronized done acknowledges it before its
       own write has happened.
     - serious
     - After a held request clears the port takes no request for a quiet
       window, and then only while the synchronized done is low. The
       requester keeps the request low after a drop for the time that the
       interface gives and takes an acknowledge in that time as the dropped
       transfer's.
     - testbench run ``+test=late_done``, which drops commits around the
       core's done and raises the next commit inside the drop window,
       checking that an acknowledge in the window is counted as the dropped
       transfer's and that the next acknowledge follows its own write, and
       ``+test=quiet_window``, which checks that no request raised after a
       same-stage drop or around a ``reg_rst_n`` pulse is acknowledged before
       the four-edge quiet window and an idle port's latency have passed
   * - R2-2
     - A request is held high through a reset of either domain. The plan said
       an interrupted transfer is never acknowledged, which leaves a
       requester that still holds its request waiting indefinitely.
     - minor
     - A request still high when either reset ends is a new transfer, which
       is executed and acknowledged. Writes are idempotent, and a request
       that the requester dropped is not acknowledged after the window that
       the interface gives.
     - testbench runs ``+test=reset_core`` and ``+test=reset_reg``, which
       hold a request through each reset alone and check the write and the
       acknowledge after the reset
   * - R2-3
     - The top synchronizes ``rst_n``, so the match blocks cannot see the
       edge at which the stages leave reset. A packet started near that edge
       can lose the headers of its first stages while later stages process
       the rest.
     - serious
     - A new top output, ``op_ready``, equals the ``rst_n`` of the stages. A
       header is accepted when sampled at an edge where ``op_ready`` is 1,
       and match blocks start a packet only at or after that edge.
     - testbench run ``+test=op_ready``, which checks under full traffic
       that a header sampled while ``op_ready`` is 0 is ignored and that a
       packet started at the first edge with ``op_ready`` 1 is processed
       whole
   * - ECO-1
     - The kit's deck, run on the whole merged top of release 1.0, marks
       M9.S.8 at the west and east die edges. The grid generator's channel
       straps there are 0.8 um wide and 0.56 um apart, where the deck wants
       1.0 um between any two long M9 shapes. Sign-off counts the rule among
       the kit's own blocks' markers, so the release passed, but a full-chip
       deck marks both places.
     - minor
     - Metal-only ECO on the released top (``eco/``). Each channel strap
       keeps its outer edge and becomes 0.57 um wide, 1.02 um from the
       other, with its V8 vias trimmed to fit. Every cell and every layer
       below V8 stays as released.
     - the kit's deck on M8, V8 and M9 of the whole merged top before and
       after the ECO, and the clean ``make signoff`` run of release 1.1 with
       the ECO's own sign-off configuration (``runs/signoff-3.rst``)
   * - ECO2-1
     - Profile 2 field 5 loads 0xBEEF from local field 3, then the field is
       set to code 31. In the released RTL code 31 selects no source, so the
       next header leaves the field invalid and both outputs hold 0xBEEF.
       A code-31 field reads 0 only if the field's clock gate opens, so the
       valid registers' D pins alone do not carry the change.
     - serious
     - The new valid drives both the valid register and the clock gate
       enable of every field of the operand and forwarded registers (2F
       gates, 64 at 16 bits), and the ECO copies the cones of the gate
       enables as well as those of the valid registers.
     - testbench run ``+test=select_codes`` (the 0xBEEF case on every stage),
       sign-off's gate simulation of the ECO's netlist, and the equivalence
       check of that netlist with the patched RTL
   * - ECO2-2
     - Widening the one-hot select to one more source per field shifts the
       index of every decoded-select flop above field 0 and renames most of
       them, so the routed partition could not keep its registers.
     - serious
     - The code-31 decode is a register of its own, ``select_zero``, one bit
       per field. The ECO stops when any released register changes its name,
       pin or polarity in the patched synthesis.
     - the ECO's patch step (5,831 registers kept) and sign-off's ``frozen``
       and ``rtl`` checks of the partition after the ECO
   * - ECO2-3
     - A header on code 31 sampled between a profile write's request and its
       acknowledge sees either the field's old select and enable or the new
       ones, code 31 and its enable together, and once one header sees the
       new pair every later one does. Writes to different stages are
       separate transfers, so one packet can meet code 31 at one stage and
       the old code at the next.
     - minor
     - None needed. The rule is the one the interface gives for every
       profile write.
     - testbench run ``+test=select_codes`` (writes to and from code 31 under
       traffic on two stages, each required to show the old and the new
       result)
   * - ECO2-4
     - A header at the index of a commit in flight reads the old or the new
       entry. A code-31 field of that header is valid and zero either way,
       since its data does not come from the entry.
     - minor
     - None needed. The model marks a code-31 field's data as known even
       where the entry is not.
     - testbench run ``+test=commits`` with a code-31 field in the profile
   * - ECO2-5
     - Chain start, enable 0, no header, every field width: a code-31 field is
       valid under chain start, invalid with its data held under enable 0,
       and without a header field f passes upstream field f. Local codes end
       at 15, 7 and 3 and upstream codes start at 32, so code 31 meets no
       other code at 16, 32 or 64 bits.
     - minor
     - None needed.
     - testbench runs ``+test=select_codes`` and ``+test=chain`` at 16, 32 and
       64 bits (``make eco-bench-widths``)
   * - ECO2-6
     - ``select_zero`` has no reset, like the one-hot selects. It loads from
       ``read_valid``, which is reset, so it is 0 from the second edge of a
       reset on. A header in flight across ``rst_n`` behaves as it does on a
       local code, and after ``rst_n`` every profile enable is 0, so a
       code-31 field stays invalid until its profile is written again.
     - minor
     - None needed.
     - testbench runs ``+test=reset_core`` and ``+test=short_reset_probe``,
       and the four-state check of the patched RTL
       (``make stage-eco-fourstate``)
   * - ECO2-7
     - The new flops join the scan chains and the clock tree of a routed
       partition. A flop clocked from an early leaf ahead of a later one in a
       chain is a hold risk in shift mode at FF, and each added load on a
       leaf moves the clock of the released flops on it.
     - serious
     - Each new flop is clocked from a leaf whose flops arrive at or before
       the mean register clock at SS and FF, one new flop a leaf, taking the
       leaf whose wire grows least for its sink count, and is moved beside
       that leaf's nearest sink. It is put in front of its nearest chained
       flop. Hold is repaired on the ECO's cells after the route.
     - scan shift of the ECO's netlist and of the top with it
       (``make stage-eco-scan-shift stage-eco-scan-shift-top``), and
       sign-off's hold in both modes at FF
   * - ECO2-8
     - The enable path from a select flop through the valid OR to a field
       clock gate is among the partition's worst setup paths, and a gate sits
       earlier in the clock tree than its flops. The new cone's cells go into
       leftover space and may route worse than the released cone.
     - moderate
     - The new cells are placed at their neighbours' mean and reuse the
       released fanout trees. The ECO repairs setup with a 40 ps margin
       before the route and again after it, on its own cells only.
     - sign-off's setup at SS of the partition after the ECO, and the
       record of the merge valid path before and after (``runs/eco-2.rst``,
       ``runs/eco-3.rst``)
   * - ECO2-9
     - The top judges the partition by its views. A partition after the ECO
       whose clock latency or port arcs move uses up the thinnest budget
       margins at the top (``addr`` hold of ``u_stage0`` +0.1 ps, ``fwd_out``
       setup of ``u_stage1`` +0.7 ps), and a top signed off with the
       released views would not see it.
     - serious
     - The top's ECO configuration takes the partition's ECO views, stream
       and patched RTL. A gate compares the latency and every port arc of the
       views before and after the ECO, and every copy's budget margins are
       judged on the ECO's netlist and parasitics before the top is judged.
     - ``make stage-eco-gate`` and the clean ``make signoff`` run of release
       1.2
   * - REF-1
     - The flat checks take as ``clk`` reference the register nearest the
       mean of every register, the copies' included. The code 31 ECO moves
       the partition's mean register clock by +0.47 ps at SS, the choice
       falls on another register, and the reconvergence credit of
       ``scan_out[9]`` of ``u_stage6`` falls from 26.3 to 13.0 ps.
     - serious
     - The flat checks read the top's own references from a file that a
       make step writes for each top layout, as the top's sign-off picks
       them. A missing file, entry or register stops the check.
     - ``make top-timing-references-cases``, and the reference file held to
       the top's sign-off in the clean run (``make
       top-timing-references-match``)
   * - REF-2
     - A budget gate on the top of release 1.2 can never pass: that top must
       stay byte-identical, and ``fwd_out`` of ``u_stage1`` ends at a station
       flop at +0.7 ps under any reference.
     - serious
     - The gate of release 1.3 judges a new top, the top after a timing ECO.
       ``stage-eco-gate`` keeps judging the top of release 1.2 and stays
       listed as its miss.
     - ``make top-timing-gate``
   * - REF-3
     - One reference for both corners differs from sign-off's pick, which it
       makes in one session a corner: on the top of release 1.2 the ``clk``
       register is ``u_station0`` at SS and ``u_station3`` at FF.
     - moderate
     - The file holds one entry for each mode, corner and clock, and each
       flat session holds one corner.
     - the reference file and its match with the sign-off run
       (``runs/eco-4.rst``)
   * - REF-4
     - The ``reg_clk`` reference moves too: ``reg_out`` hold of ``u_stage6``
       and ``u_stage7`` was +1.0 ps in release 1.1.
     - moderate
     - The file holds the ``reg_clk`` reference as well, and the gate
       judges both clocks.
     - ``make top-timing-gate``
   * - REF-5
     - A new reference inside the top's budget rounds (``12_eco``) would
       change the rebuilt top of every release.
     - serious
     - The rounds keep the constraints' own choice. Only the checks of the
       timing ECO read the file.
     - the released layouts rebuilt byte-identical in the clean run of
       release 1.3
   * - REF-6
     - A frozen table without placement and logic, and no goal on removed
       cells, lets an ECO remove a buffer on another copy's link unseen.
     - serious
     - The timing ECO's configuration keeps ports, pins, pin order, outline,
       clock tree, placement, logic and the supply layers, with no except,
       and its goals hold cells removed and moved at 0.
     - sign-off's frozen check and goals of ``adf_top_timing``
   * - FRM-1
     - The top's registers and the copies run in different frames: each
       partition clock pin sat one buffer behind its tap, and ``reg_clk`` ran
       from the north end, so the register decode clocked about 100 ps
       before the south copies' ``reg_clk`` flops. Every output group that
       counts from a top register missed by up to 20 ps.
     - serious
     - The partition pins of both clocks hang on branches of their own, built
       by script with the same stages on both halves. The trunk and branch
       nets are routed first, within their span, and the ``clk`` branch's
       root chain is set on the routed layout so that the copies' mean
       register clock lies on the top's at SS and FF (plan, *Clocking*): on
       the 1.4 top +0.6 ps at SS and -1.8 ps at FF.
     - budget gate of the 1.4 top (runs/top-rebuild-3.rst, 17 below 2 ps);
       open for ``op`` and ``scan_out``
   * - FRM-2
     - The pick always clocks near the mean, so a spread target bounds
       nothing; the half of the trunk that it lies on decides each copy's
       credit (13 to 30 ps at SS).
     - serious
     - Every path between a copy and a top register parts at the trunk's
       centre buffer, so the credit is the same for every register that can
       be picked.
     - ``make top-tree-margins`` (pick and other half within 1.6 ps), and
       ``top-budget-record`` on the 1.4 top (17 and 15 below 2 ps,
       runs/top-rebuild-3.rst)
   * - FRM-3
     - The 1.3 top's shares belong to another frame: under the flat picks its
       ``addr`` setup is -13 to -18 ps.
     - moderate
     - The rebuild drops the 1.3 timing ECO's cells, and the budget rounds
       plan the shares again under each round's own references.
     - budget gate of the 1.4 top (``addr`` at +2.5 ps or more)
   * - FRM-4
     - The registered groups' budgets include the one-buffer offset, so
       moving the top's registers into the copies' frame breaks hold of the
       forwarded outputs and the reset inputs.
     - moderate
     - The budget rounds pad them out of their setup slack.
     - budget gate of the 1.4 top (``fwd_out`` +2.0 ps, ``rst_n`` +6.6 ps or
       more)
   * - FRM-5
     - No run measured the ``reg_clk`` insertion and skew caps.
     - moderate
     - The clock report covers ``reg_clk`` at both levels and both corners.
     - ``make top-clock-report`` (``reg_clk`` 425.3 ps, skew 55.0 ps at SS,
       runs/top-rebuild-3.rst)
   * - FRM-6
     - A narrower ``make signoff`` would drop partition checks that close
       release 1.2's items.
     - moderate
     - ``make signoff`` keeps every check of the partition and its ECO
       (``stage-checks``) beside the top's.
     - clean ``make signoff`` on the 1.4 tree, ``stage-checks`` passing
       (runs/top-rebuild-3.rst)
