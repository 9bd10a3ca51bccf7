Partinico-ADF interface
=======================

Partinico-ADF is seen through two levels. The stage partition ``adf_stage``
takes headers from its match block, reads and merges action data, and drives
the operand to its action units and to the next stage. The top ``adf_top``
holds eight stages, the stations between them and the register decode, and
chains the operand from ``chain_in`` to ``chain_out``. This document gives
everything that is visible at their ports, so that a testbench and a reference
model can be written from it. The structure behind the ports is described in
*Partinico-ADF design plan*.

Widths follow the merge field width ``FIELD_W``, which is 16, 32 or 64 and is
16 in the delivered design. F = 512 / ``FIELD_W`` is the number of operand
fields and L = 256 / ``FIELD_W`` the number of local fields of an entry (32
and 16 at 16 bits). C is the partition's scan chain count and T the count of
the top's own chains, both set in ``rtl/adf_defs.vh``. Field f of a 512-bit bus is bits
``[f*FIELD_W +: FIELD_W]``, and its valid is bit f of the matching valid bus.

Edges are rising edges of ``clk`` unless ``reg_clk`` is named. A signal is
*sampled at edge n* when a register takes it at that edge. An output *loaded
at edge n* changes just after edge n and is sampled by the receiver at edge
n + 1.


Ports of adf_stage
------------------

Every signal port is synchronous to the clock given, including both resets,
which the top synchronizes before they reach the partition. The spine edge
faces the top's spine and the outer edge faces the match and action blocks.

.. list-table::
   :header-rows: 1
   :widths: 18 6 16 9 7 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - spine
     - core clock, 1.125 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - spine
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - spine
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - spine
     - register port reset, active low
   * - ``addr_valid``
     - in
     - 1
     - clk
     - outer
     - a header is present
   * - ``addr_index``
     - in
     - 9
     - clk
     - outer
     - entry index, bit 8 selects the bank
   * - ``addr_profile``
     - in
     - 3
     - clk
     - outer
     - merge profile of the header
   * - ``addr_chain_start``
     - in
     - 1
     - clk
     - outer
     - the header starts a chain, so every upstream field is taken as invalid
   * - ``addr_idle``
     - in
     - 1
     - clk
     - outer
     - with ``addr_valid`` 0, offers the cycle to a commit
   * - ``op_valid``
     - out
     - 1
     - clk
     - outer
     - the operand belongs to a header
   * - ``op_data``
     - out
     - 512
     - clk
     - outer
     - operand to the action units
   * - ``op_field_valid``
     - out
     - F
     - clk
     - outer
     - valid of each operand field
   * - ``fwd_in_data``
     - in
     - 512
     - clk
     - spine
     - operand from the upstream stage
   * - ``fwd_in_valid``
     - in
     - F
     - clk
     - spine
     - field valids from the upstream stage
   * - ``fwd_out_data``
     - out
     - 512
     - clk
     - spine
     - operand to the downstream stage
   * - ``fwd_out_valid``
     - out
     - F
     - clk
     - spine
     - field valids to the downstream stage
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - spine
     - register write request
   * - ``reg_addr``
     - in
     - 20
     - reg_clk
     - spine
     - word address
   * - ``reg_data``
     - in
     - 32
     - reg_clk
     - spine
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - spine
     - write acknowledge
   * - ``scan_en``
     - in
     - 1
     -
     - spine
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - C
     -
     - outer
     - scan chain inputs, chain C − 1 on ``reg_clk``
   * - ``scan_out``
     - out
     - C
     -
     - outer
     - scan chain outputs, tied low before the chains are stitched


Ports of adf_top
----------------

Stage s (0 to 7) owns bit s of the one-bit address and operand buses and slice
s of the wider ones. Stages 0, 2, 4 and 6 face the west edge and stages 1, 3,
5 and 7 the east edge, in row ⌊s / 2⌋ + 1 counted from the south.
A stage's ports lie in the middle band of its row.

.. list-table::
   :header-rows: 1
   :widths: 18 6 18 9 14 35

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west, channel between rows 2 and 3
     - core clock
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register port clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, synchronized inside
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low, synchronized inside
   * - ``addr_valid``
     - in
     - 8
     - clk
     - west, east
     - bit s for stage s
   * - ``addr_index``
     - in
     - 72
     - clk
     - west, east
     - ``[9s +: 9]`` for stage s
   * - ``addr_profile``
     - in
     - 24
     - clk
     - west, east
     - ``[3s +: 3]`` for stage s
   * - ``addr_chain_start``
     - in
     - 8
     - clk
     - west, east
     - bit s for stage s
   * - ``addr_idle``
     - in
     - 8
     - clk
     - west, east
     - bit s for stage s
   * - ``op_valid``
     - out
     - 8
     - clk
     - west, east
     - bit s for stage s
   * - ``op_data``
     - out
     - 4,096
     - clk
     - west, east
     - ``[512s +: 512]`` for stage s
   * - ``op_field_valid``
     - out
     - 8F
     - clk
     - west, east
     - ``[F*s +: F]`` for stage s
   * - ``op_ready``
     - out
     - 1
     - clk
     - west, channel between rows 2 and 3
     - the stages are out of reset and accept headers
   * - ``chain_in_data``
     - in
     - 512
     - clk
     - south, at the spine
     - operand from the other pipeline half, to stage 0
   * - ``chain_in_valid``
     - in
     - F
     - clk
     - south, at the spine
     - its field valids
   * - ``chain_out_data``
     - out
     - 512
     - clk
     - north, at the spine
     - operand of stage 7 after its station
   * - ``chain_out_valid``
     - out
     - F
     - clk
     - north, at the spine
     - its field valids
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - register write request
   * - ``reg_addr``
     - in
     - 20
     - reg_clk
     - north
     - stage in ``[19:17]``, partition word address in ``[16:0]``
   * - ``reg_data``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - write acknowledge
   * - ``scan_en``
     - in
     - 1
     -
     - east, channel between rows 2 and 3
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8C + T
     -
     - west, east
     - ``[C*s +: C]`` are stage s's chains, on its side, and ``[8C +: T]``
       the top's own chains, at the ends of the channels

At 16 bits ``op_field_valid`` is 256 bits wide and the scan buses 219 bits
(25 chains for each stage and 19 of the top).


Operand and forwarded outputs
-----------------------------

A header is sampled at edge n. It reads the entry at ``addr_index`` as the RAM
holds it at edge n + 1, uses profile ``addr_profile`` as the profile table
holds it just before edge n + 1, and merges with the forwarded input sampled
at edge n + 2. Its results are loaded into the operand and forwarded outputs
at edge n + 3.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case at edge n
     - Operand port after edge n + 3
     - Forwarded port after edge n + 3
   * - ``addr_valid`` 1, ``addr_chain_start`` 0
     - ``op_valid`` 1, merged fields
     - the same fields and valids as the operand port
   * - ``addr_valid`` 1, ``addr_chain_start`` 1
     - ``op_valid`` 1, merged fields with every upstream source invalid
     - the same fields and valids as the operand port
   * - ``addr_valid`` 0
     - ``op_valid`` 0, every ``op_field_valid`` 0, ``op_data`` holds
     - field f passes on ``fwd_in`` field f as sampled at edge n + 2, with
       its valid

Each output field f of a header is built from the select code and enable that
the header's profile holds for field f. The field is valid when the enable is
1 and the selected source is valid.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Select code
     - Source
     - Source valid
   * - i, for 0 ≤ i < L
     - local field i, entry bits ``[i*FIELD_W +: FIELD_W]``
     - always
   * - 32 + g, for 0 ≤ g < F
     - upstream field g, ``fwd_in_data`` field g
     - ``fwd_in_valid[g]`` sampled at edge n + 2, and chain start 0
   * - 31 (from release 1.2)
     - constant zero, all ``FIELD_W`` bits 0
     - always, whatever ``addr_chain_start`` is
   * - any other code
     - none
     - never

A field's data loads only when its new valid is 1. When a field is invalid
its data holds the value it last loaded, on ``op_data``, ``fwd_out_data`` and
``chain_out_data`` alike. The operand and forwarded registers are separate, so
``op_data`` holds through cycles without a header while ``fwd_out_data``
passes upstream fields on.

Field data is not reset. ``rst_n`` clears every valid to 0, but the data bits
of every field are undefined after it, because at the edge that samples the
reset a field's data may still load as it would without reset. A field's data
is therefore compared only once the field has loaded with its valid 1 after
the last reset.

Local field i lies in RAM word ⌊i × ``FIELD_W`` / 64⌋. At 16 bits a select
code of 0 to 15 picks one quarter of a 64-bit macro word.

Code 31 is release 1.2's change. It lies between the last local code (15 at
16 bits) and the first upstream code at every accepted width, so no port,
register address or latency changes. An action unit that needs a cleared,
valid field selects it instead of spending a local field of the entry on
zeros. With a header and the enable at 1, a code-31 field is valid and loads
all-zero data at edge n + 3 on both outputs, so a field that last held other
data reads 0 afterwards. Without a header, field f passes upstream field f on
whatever its code is, as for every other code.


Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Path
     - Latency
   * - address port to operand port and forwarded output of the same stage
     - 3 cycles (sampled at n, loaded at n + 3)
   * - forwarded input of a header to the outputs
     - sampled at n + 2, loaded at n + 3
   * - forwarded input to forwarded output without a header
     - 1 cycle (sampled at m, loaded at m + 1)
   * - output register of stage k to input register of stage k + 1 (through
       the station)
     - exactly 2 cycles
   * - header of stage k to header of stage k + 1
     - the match blocks send it exactly 3 cycles later
   * - ``chain_in`` at the top to stage 0
     - sampled by stage 0 at n + 2 of stage 0's header, no top register
   * - stage 7 forwarded output to ``chain_out``
     - 1 cycle (station 7)
   * - stage 0 header at n to ``chain_out``
     - loaded at n + 25
   * - ``rst_n`` at the top port to the stages and ``op_ready``
     - 3 ``clk`` edges, or 4 when the first sample misses
   * - ``reg_rst_n`` at the top port to the partitions
     - 3 ``reg_clk`` edges, or 4 when the first sample misses

The address and operand ports of the top have no registers of their own, so
the stage latencies hold at the top ports unchanged.


Register port
-------------

Transfers
~~~~~~~~~

The register port is write only and carries one transfer at a time, with a
four-phase handshake on ``reg_clk``. ``clk`` must run more than four times as
fast as ``reg_clk``, and neither clock faster than its rated frequency.

1. The requester sets ``reg_addr`` and ``reg_data`` and raises ``reg_req``
   while ``reg_ack`` is low. Address and data stay stable while ``reg_req`` is
   high.
2. The port takes the request at a ``reg_clk`` edge at which ``reg_req`` is 1,
   ``reg_rst_n`` is 1, no transfer is held, the quiet window has passed and the
   synchronized done is low. Address and data are sampled at that edge.
3. ``reg_ack`` rises after the write has taken effect and stays high until
   ``reg_req`` falls, even if the core's done falls first.
4. The requester drops ``reg_req`` after it sees ``reg_ack`` high. At the first
   edge that samples ``reg_req`` low the held transfer clears and ``reg_ack``
   falls.
5. After the edge at which a held transfer clears, or at which ``reg_rst_n``
   is sampled low, the next four ``reg_clk`` edges take no request. This is
   the quiet window. A request raised meanwhile waits until it can be taken.

A staging write, a profile write or an unmapped write is acknowledged within
12 ``reg_clk`` cycles of the edge that takes it. A commit waits for an idle
slot and is acknowledged within the same time after the slot. At the top,
``reg_req`` passes two registers on its way to the partition and the
acknowledge passes one, so the top adds three ``reg_clk`` edges to the times
counted from the take and one to a commit's time counted from its slot, and ``reg_ack`` falls at the third edge after the one that samples
``reg_req`` low.

A requester that drops ``reg_req`` before ``reg_ack`` rises abandons the
transfer. An acknowledge already on its way through the top's registered
decode can still reach the port up to 4 ``reg_clk`` cycles after the drop.
After the drop the requester therefore keeps ``reg_req`` low for at least 8
``reg_clk`` cycles and ignores ``reg_ack`` during them. An acknowledge in that
window belongs to the dropped transfer, which then did take effect. Without
one the transfer may or may not have taken effect, and software retries it,
which is safe because every write is idempotent. A done from an abandoned
transfer is never taken as the acknowledge of the next one.

Register map
~~~~~~~~~~~~

Addresses are word addresses of one partition. At the top, ``reg_addr[19:17]``
selects the stage and ``reg_addr[16:0]`` is the partition address, so profile
2, field 5 of stage 3 is at 0x60145. Data bits not listed are ignored. The map
is the same for every accepted field width.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Word address
     - Data
     - Effect
   * - 0x00000 + w, w = 0 to 7
     - ``[31:0]``
     - staging word w, which becomes entry bits ``[32w+31:32w]``
   * - 0x00010
     - ``[8:0]`` entry index
     - commit: the 256-bit staging register is written to the entry in the
       next idle slot, and the acknowledge follows that write
   * - 0x00100 + 32p + f, p = 0 to 7, f < F
     - ``[5:0]`` select, ``[8]`` enable
     - select code and enable of field f of profile p
   * - any other, including 0x00100 + 32p + f with f ≥ F
     - none
     - acknowledged, no effect

The staging register keeps its contents after a commit, so an entry that
differs from the last one in a few words needs only those words rewritten. It
is not reset, so after power-up all eight words are written before the first
commit. A profile write sets one field's select and enable at the same edge.

Table writes seen from the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An idle slot is a cycle in which the address port is sampled with
``addr_valid`` 0 and ``addr_idle`` 1. A commit uses the first idle slot
sampled at or after the third ``clk`` edge after the edge that takes it (the
fourth when the first synchronizer sample misses). A header sampled
before that slot reads the old entry and a header sampled after it reads the
new entry. Because the slot cannot be seen at the ports, a header at the same
index sampled between the request and the acknowledge may read either, but
once one header has read the new entry every later one does.

A profile write takes effect at one ``clk`` edge inside the transfer. A header
sampled before ``reg_req`` rises uses the old select and enable, a header
sampled after ``reg_ack`` rises uses the new ones, and a header in between may
use either, with the same once-new-always-new rule.


Resets
------

Each reset can be asserted alone, in mid-traffic. Hold each reset low for at
least 8 cycles of its own clock, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Cleared
     - While asserted
   * - ``rst_n``
     - ``op_valid``, every field valid (operand, forwarded and, at the top,
       ``chain_out_valid``), the pending commit, the core's transfer state,
       every profile enable, and ``op_ready`` at the top
     - no header is accepted and no write takes effect, and the core raises
       no done. Only a write completed before the reset can still be
       acknowledged. The port can hold a request meanwhile.
   * - ``reg_rst_n``
     - the held transfer and ``reg_ack`` at both levels, and the quiet window
       is restarted. ``reg_ack`` at the top is 0 from one ``reg_clk`` edge
       after ``reg_rst_n`` reaches the partitions.
     - ``reg_req`` is ignored

Neither reset clears the RAM, the staging register, the profile selects or the
field data, and the field data is undefined after ``rst_n``, as given under
Operand and forwarded outputs.

Outcomes of each reset alone:

* A request still held when ``rst_n`` ends is a new transfer. It is executed
  after ``rst_n`` ends, even if it had taken effect before the reset. It is
  acknowledged within 12 ``reg_clk`` cycles after ``rst_n`` ends, or after its
  slot for a commit, with the top's edges as under Transfers. At the top, this
  includes a request that falls at the top port less than three ``reg_clk``
  cycles before ``rst_n`` rises there, which may be carried out again after
  ``rst_n``.
* A request still held when ``reg_rst_n`` ends is a new transfer as well. It is
  taken after the quiet window, executed and acknowledged.
* A transfer that a reset interrupts, and that the requester drops, is an
  abandoned transfer as given under Transfers. Software retries it unless
  ``reg_ack`` rose in the window after the drop.
* ``reg_rst_n`` does not touch the pipeline, and ``rst_n`` does not touch the
  port side of the register port. The two resets can end in either order.

First access after each reset:

* After ``rst_n``, the first header sampled at an edge where the stage is out
  of reset is processed normally. Every profile enable is 0 at that point, so
  each header gives ``op_valid`` 1 with every field invalid until software
  writes the profiles again.
* After ``reg_rst_n``, a request raised in the first ``reg_clk`` cycle is
  taken by the partition at the fifth edge at which its ``reg_rst_n`` is
  sampled high, at the earliest, and is then executed and acknowledged. At the
  top the reset and request registers add their edges as given under
  Latencies.

op_ready and the address port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No header is accepted while the stage is in reset. A header sampled at an edge
at which the stage's ``rst_n`` is 0 is ignored, and a header's results appear
only if ``rst_n`` is 1 at all four edges n to n + 3. At the top, ``op_ready``
equals the ``rst_n`` seen by every stage. A header is accepted when it is
sampled at an edge where ``op_ready`` is 1, at every stage. Match blocks start
a packet only at or after the first such edge, so every packet is processed
whole. A packet in flight when ``op_ready`` falls is cut off, and ``chain_in``
data that reaches stage 0 while it is in reset is dropped.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a commit and a valid header in the same cycle
     - the header is read normally and the commit waits, because commits take
       only idle slots
   * - ``addr_valid`` 1 with ``addr_idle`` 1
     - ``addr_idle`` is ignored while ``addr_valid`` is 1, so the cycle is a
       header
   * - ``addr_valid`` 0 with ``addr_idle`` 0
     - neither a header nor an idle slot, so a pending commit keeps waiting
   * - a commit under full traffic
     - it waits as long as no idle slot arrives
   * - a header at the index being committed
     - old or new entry as given under Table writes seen from the ports
   * - a profile rewritten while headers use it
     - each header sees every field either old or new, so a profile can be
       seen half rewritten. Software rewrites only profiles that no header in
       flight uses.
   * - a striped entry rewritten in place
     - the two halves are committed through two partitions' ports at least
       about 40 cycles apart, and a header in between reads one new and one
       old half. A striped entry is therefore never rewritten in place.
       Software writes both halves at an unused index and then repoints the
       match entry.
   * - staging writes and a commit
     - they never overlap, because the port carries one transfer at a time.
       The commit writes the staging register as it stands at its slot, and
       the order of the staging writes before it is free.
   * - an unmapped address
     - acknowledged, no effect
   * - a late done from an abandoned transfer and the next request
     - the requester waits out the window after the drop, and the port takes
       the next request only after the quiet window and while the
       synchronized done is low, so the late done never acknowledges it
   * - a request held through ``rst_n``
     - executed and acknowledged after ``rst_n`` ends
   * - a request raised or held during ``reg_rst_n``
     - ignored during the reset, then taken as a new transfer if still high
   * - a header while the stage is in reset
     - ignored
   * - requests to two stages
     - never at the same time, because the top carries one transfer at a time
       and only the addressed partition can acknowledge
   * - the end of ``rst_n`` and the end of ``reg_rst_n``
     - order free
