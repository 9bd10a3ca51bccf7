Partinico-ADF design plan
=========================

Partinico-ADF fetches action data for the eight match-action stages of a switch
pipeline half and chains it from stage to stage. Each stage is one hardened
partition, ``adf_stage``, placed eight times. The top, ``adf_top``, owns a
vertical spine between the two partition columns. The spine holds one register
station on every forwarded link, the register decode, and the clock and reset
distribution. Both levels are built on ASAP7 for 1.125 GHz (889 ps), and every
stage takes one header per cycle with no backpressure.

This plan is the specification of the design. What is seen at the ports and
registers, with every outcome that a testbench checks, is given in
*Partinico-ADF interface* and is not repeated here.

The merge field width ``FIELD_W`` is 16, 32 or 64 bits. The first synthesis
fixed it at 16 bits, the accepted width whose partition comes nearest 24,000
cells (see *Field width sizing*). Throughput does not depend on it. The plan
holds for every accepted width, and its examples and sizes are given at 16
bits. The following symbols are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10

   * - Symbol
     - Meaning
     - At 16 bits
   * - F
     - operand fields, 512 / ``FIELD_W``
     - 32
   * - L
     - local fields of one entry, 256 / ``FIELD_W``
     - 16
   * - S
     - crossbar sources, L + F = 768 / ``FIELD_W``
     - 48
   * - C
     - scan chains of one partition (``ADF_STAGE_CHAINS``)
     - 25
   * - T
     - scan chains of the top's own logic (``ADF_TOP_CHAINS``)
     - 19

``FIELD_W`` and the two chain counts are set once in ``rtl/adf_defs.vh``,
which both levels, the reference model and the testbench read.


Function
--------

Every cycle the address port of a stage may carry one header. A header holds
a valid bit, a 9-bit entry index, a 3-bit profile number, a chain-start bit
and an idle-slot flag. For a valid header the stage reads one 256-bit entry of
its action RAM, splits it into L local fields and merges them with the F
fields of the operand that arrives from the upstream stage. The header's
profile chooses, for each output field, one local field, one upstream field or
none. The merged operand, 512 bits with F field valids, leaves on the operand
port to the stage's action units and on the forwarded port to the next stage.
A cycle without a header passes the upstream operand on to the next stage.

A header with chain start set begins a new chain, so every upstream field is
taken as invalid for it. An output field is valid when the profile enables it
and its source is valid. Local fields are always valid.

Field valids are loaded every cycle and are cleared by reset. The data bits of
a field load only when the field's new valid is 1, so an invalid field holds
its last data. The load is the field's clock-gate enable. This rule holds in
the operand, forwarded-in, forwarded-out and station registers alike.

Entries wider than 256 bits are striped over two adjacent stages at the same
index. The upstream stage places its half with its own profile, and the
downstream stage passes those fields through and adds its own.


Pipeline
--------

Edges are counted from the rising edge at which the address port is sampled.

.. list-table::
   :header-rows: 1
   :widths: 8 60

   * - Edge
     - Registers loaded
   * - 0
     - address port registers (valid, index, profile, chain start, idle)
   * - 1
     - RAM address, chip enables and write enable at the macros, which
       sample them, the selected profile (select and enable of each field),
       and the header valid, chain start and bank
   * - 2
     - slice register (256 bits, after the bank multiplexer, loaded only
       for a valid header), forwarded-in register, decoded selects and
       header valid
   * - 3
     - operand register and forwarded-out register

The operand therefore leaves three cycles after its header is sampled. A
forwarded-out register loaded at edge 3 of stage k is taken by the station at
edge 4 and by the forwarded-in register of stage k+1 at edge 5, which is edge
2 of stage k+1. The match blocks therefore send the header for stage k+1
exactly three cycles after the header for stage k. Every link from one
partition's output register to the next partition's input register takes two
cycles, and so does the link between two copies of the subsystem, because
``chain_in`` reaches the forwarded-in register of stage 0 with no top register
in between.


Action RAM
----------

The RAM holds 512 entries of 256 bits in eight ``fakeram_256x64`` macros, each
behind the wrapper ``adf_sram_256x64`` and instantiated directly in
``adf_stage`` as ``u_ram_b<b>_w<w>``. Bank b is ``addr_index[8]`` and holds
entries 256b to 256b + 255, the row is ``addr_index[7:0]``, and word w (0 to 3)
holds entry bits 64w + 63 down to 64w. Local field i is entry bits
``[i*FIELD_W +: FIELD_W]``, so word w carries 64 / ``FIELD_W`` local fields,
fields 4w to 4w + 3 at 16 bits.

A read enables the four macros of one bank. A commit writes the four macros of
the entry's bank with the 256-bit staging register. The macro clocks of each
bank pass through their own clock gate, enabled by that bank's chip enable.
Chip enables are held low while ``scan_en`` is 1, so a scan shift never
touches the RAM.

The kit's behavioral model of the macro ORs a write into the old word.
Simulation therefore uses the project's own model with the macro's pins, which
overwrites.


Merge crossbar
--------------

The crossbar builds 512 output bits, each an S-input AND-OR (48 inputs at 16
bits). At edge 2 each field's 6-bit select code is decoded into one bit per
source, F × S bits in all. The decode folds in the header valid, the field
enable and chain start, so a disabled field, an upstream source under chain
start and a code that names no field all give a row of zeros. The field's
valid is the OR of its selected sources' valids, which makes an unselected
field invalid. Without a header each output field f selects upstream field f,
which is the pass-through.

The crossbar is bit-sliced. Output bit b of every field draws only on bit b of
every source, so the crossbar for bit b sits in one band across the partition,
perpendicular to the spine. The pin order described under Floorplan follows
from this.

Select code i (0 ≤ i < L) names local field i, and code 32 + f (0 ≤ f < F)
names upstream field f. These codes, and the register map, are the same for
every accepted width.

Release 1.2 adds code 31, a constant-zero source that is always valid. Its
decode is a register of its own, one bit per field (``select_zero``), beside
the one-hot selects, so that every released register keeps its name. The bit
folds in the header valid and the field enable, but not chain start. It adds
to the field's valid OR and nothing to the data AND-OR, because with a header
every one-hot bit of a code-31 field is 0 and the merged data is then 0. The field's
new valid drives both the valid register and the field's clock gate enable in
the operand and forwarded registers, so the change reaches the 2F valid
registers and the 2F gate enables as well as the F new flops. It is made as an
ECO on the routed partition (``eco/``), described in its README.


Register port and table writes
------------------------------

The register port runs on ``reg_clk`` (250 MHz), which is asynchronous to
``clk``. It is write only, with a four-phase request and acknowledge. The
staging register, the commit and the profile table are written through it.

The request, its address and its data are held in ``reg_clk`` port registers.
The request level is synchronized into ``clk`` by ``adf_sync``. The core side
copies the held address and data into ``clk`` registers once it sees the
synchronized request, which is a qualified crossing because the held words are
stable by then. It then carries out the write and raises a done level, which
is synchronized back into ``reg_clk`` and raises the acknowledge.

A commit waits for an idle slot, a cycle whose address-port registers hold
``addr_valid`` 0 and ``addr_idle`` 1. At the next edge the four macros of the
entry's bank are written, so a commit never meets a read. A profile write
takes one edge and changes one field of one profile.

The core raises done only for a request that stays high from the copy to the
end of the write. If the synchronized request falls first, the core drops the
transfer, a pending commit included, and gives no done. After a held request
clears, the port side keeps a quiet window before it takes another request,
and it takes one only while the synchronized done is low. A done raised just
before the core saw the request fall can still be on its way back. The window
covers the core's synchronizer, its done update and the done synchronizer,
because ``clk`` runs more than four times faster than ``reg_clk``. A done is
therefore never taken as the answer to a later transfer. The handshake rules,
the window included, are given in *Partinico-ADF interface*.

The top registers its register port and decodes the stage number from
``reg_addr[19:17]``. A second register drives ``reg_addr[16:0]`` and
``reg_data`` to all eight partitions and the request to the addressed
partition alone, so that a partition takes request, address and data of one
port cycle. ``reg_ack`` is the registered OR of the eight
partition acknowledges, since only the addressed partition can raise one. No
top register-port path runs combinationally from port to port.


Resets
------

``rst_n`` belongs to ``clk`` and ``reg_rst_n`` to ``reg_clk``. Both are active
low. The top synchronizes each reset once, with one ``adf_sync`` (two flops
without reset) per domain at the spine centre, and then drives every partition
and station from one distribution register per domain, so that all eight
stages leave reset in the same cycle. The top output ``op_ready`` is a
register loaded from the synchronized core reset at the same edge as the
distribution register, so it equals the ``rst_n`` seen by the partitions.

Inside both levels the resets are synchronous. Every flop has a synchronous
reset or none, because the ASAP7 scan flops have no asynchronous reset. Both
clocks must therefore run while a reset is asserted. Only control state is
reset (valids, the register-port state, the pending commit and the profile
enables). The RAM, the staging register, the profile selects, the field data,
the address-port fields other than valid, and the held register address and
data are not reset. A field's data clock gate is enabled by the field's new
valid without regard to reset, so the data may still load at the edge that
samples reset.


Clock gating and scan
---------------------

Integrated clock gates stand behind the wrapper ``adf_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` and takes ``scan_en`` as its test enable. A partition
holds 14 + 3F gates (110 at 16 bits): one per RAM bank, one per field in each
of the forwarded-in, operand and forwarded-out registers, one per slice word
and one per staging word. Each station holds F gates, one per field.
Synchronizers stand behind ``adf_sync``.

Scan flops are swapped in after the floorplan and stitched by location after a
first global placement, in chains of at most 250 flops. A chain never mixes
``clk`` and ``reg_clk`` flops. The first stage of a synchronizer feeds only its
second stage, so it keeps its plain flop and is left out of the chains, and no
chain ends on it. The RTL ties the scan outputs low until the flow stitches
the chains.


Sizes
-----

Flops
~~~~~

The partition's flops follow from the pipeline and the tables.

.. list-table::
   :header-rows: 1
   :widths: 40 20 10

   * - Group
     - Flops
     - At 16 bits
   * - address port registers
     - 15
     - 15
   * - header pipeline (valid, chain start and bank at edges 1 and 2)
     - 4
     - 4
   * - selected profile
     - 7F
     - 224
   * - decoded selects
     - F × S
     - 1,536
   * - slice register
     - 256
     - 256
   * - forwarded-in register
     - 512 + F
     - 544
   * - operand register (with ``op_valid``)
     - 513 + F
     - 545
   * - forwarded-out register
     - 512 + F
     - 544
   * - profile table (8 profiles, 6-bit select and enable per field)
     - 56F
     - 1,792
   * - staging register
     - 256
     - 256
   * - register port, ``clk`` side (address and data copy, busy, done,
       request synchronizer)
     - 56
     - 56
   * - total in ``clk``
     - 2,124 + 66F + F × S
     - 5,772
   * - register port, ``reg_clk`` side (held request, address and data,
       acknowledge, quiet counter, done synchronizer)
     - 59
     - 59

The port registers alone number 1,648 at 16 bits (address 15, forwarded-in
544, forwarded-out 544, operand 545).

The top holds the eight stations, 8 × (512 + F) flops (4,352 at 16 bits), four
``clk`` flops for the core reset synchronizer, its distribution register and
``op_ready``, and 114 ``reg_clk`` flops for the register decode and the port
reset. Its ``clk`` flops number 4,356 at 16 bits.

Planned size
~~~~~~~~~~~~

The hand-off sheet estimates 24,000 cells for each partition and 17,000 for
the top. Of the accepted field widths, 16 bits comes nearest, and at 16 bits
the partition's planned size is its synthesized size, 27,260 cells without
the eight macros. That is 14% above the estimate, where 32 bits would fall 39%
below it (*Field width sizing*). The count is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - Cells at 16 bits after synthesis
     - Count
   * - flops (the table above)
     - 5,831
   * - inverters, most of them at flop outputs, because the only flop with a
       scan twin has an inverted output
     - 4,322
   * - AND-OR cells (8,915 OA332 and 1,895 AO32 among them), mostly the
       crossbar's select trees, which give each of the 512 operand bits a
       choice of S = 48 sources
     - 11,453
   * - AND gates, mostly the one-hot select terms
     - 5,085
   * - clock gates
     - 110
   * - other cells
     - 459
   * - total
     - 27,260

Halving the field width doubles F and S together, so the crossbar grows as
their product, which is why 16 bits lands above the estimate while 32 bits
lands below it. The top was planned at 17,000 cells and synthesizes to 9,484
cells without its partitions. The routed sizes of both levels are given in
the README with the run that measured them.

Scan chains
~~~~~~~~~~~

The chain count of a level is its ``clk`` flop count divided by 250 and
rounded up, plus one ``reg_clk`` chain. At 16 bits a partition needs 24 + 1 =
25 chains, whose 24 ``clk`` chains hold up to 6,000 flops against 5,772. The
top needs 18 + 1 = 19 chains, whose 18 ``clk`` chains hold up to 4,500 flops
against 4,356. Both counts were set in ``rtl/adf_defs.vh`` from the
synthesized flop counts when ``FIELD_W`` was fixed, and the scan ports are
sized from them. The top's scan buses are 8C + T bits wide, 219 at 16 bits.

Ports per edge
~~~~~~~~~~~~~~

The partition's pins divide between its two long edges as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 10

   * - Edge
     - Pins
     - Count
     - At 16 bits
   * - spine
     - forwarded in and out 2 × (512 + F), register port 54, clocks and
       resets 4, ``scan_en``
     - 1,083 + 1,024 / ``FIELD_W``
     - 1,147
   * - outer
     - address 15, operand 513 + F, scan 2C
     - 528 + 512 / ``FIELD_W`` + 2C
     - 610

The top's ports divide over the four die edges as follows. The 2T ports of
the top's own chains are spread over the six channel ends, ⌈2T / 6⌉ to an end,
starting at the west end of the channel between rows 1 and 2 and alternating
between west and east (21 west and 17 east at 16 bits).

.. list-table::
   :header-rows: 1
   :widths: 10 50 26 10

   * - Edge
     - Ports
     - Count
     - At 16 bits
   * - west
     - address, operand and scan ports of stages 0, 2, 4 and 6, ``clk``,
       ``op_ready``, part of the top's scan ports
     - 4 × (528 + 512 / ``FIELD_W`` + 2C) + 2, plus its share of 2T
     - 2,463
   * - east
     - address, operand and scan ports of stages 1, 3, 5 and 7,
       ``scan_en``, the rest of the top's scan ports
     - 4 × (528 + 512 / ``FIELD_W`` + 2C) + 1, plus its share of 2T
     - 2,458
   * - north
     - ``chain_out`` 512 + F, register port 54, ``reg_clk``, ``rst_n``,
       ``reg_rst_n``
     - 569 + 512 / ``FIELD_W``
     - 601
   * - south
     - ``chain_in`` 512 + F
     - 512 + 512 / ``FIELD_W``
     - 544

Partition outline
~~~~~~~~~~~~~~~~~

The outline is a rectangle with its long edge on the spine and a height of 1.3
times its width. Its area is the synthesized cell area plus the macro area,
divided by the starting utilization of 0.48. The design is bus-bound, which is
why the utilization starts low. The width is rounded to a step of 0.432 um,
which is a whole number of sites and of M5 tracks. The height is rounded to a
step of 2.16 um, the least common multiple of the 0.27 um row height and the
0.048 um M4 track pitch, so that a macro at the north edge sits on a row with
its pins on M4 tracks. A core margin of 1.08 um surrounds the rows.

At 16 bits the first synthesis gives 4,201 um² of cells (see *Field width
sizing*), and the eight macros of 16.72 um by 42 um take 5,618 um². The area is
then (4,201 + 5,618) / 0.48 = 20,456 um², which at 1.3:1 gives a width of
125.44 um. Rounded to its step this is 290 × 0.432 = 125.28 um, and 1.3 times
that, 162.86 um, rounds to 75 × 2.16 = 162.0 um. The outline of 125.28 um by
162.0 um holds 20,295 um², which puts the utilization at 48.4%. The floorplan
script computes the outline from the synthesized netlist by the same rule.

Partition outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 758e548. Synthesis of the frozen RTL gives
4,199.3 um² of cells, and with the macros' 5,617.9 um² the area at 48% is
(4,199.3 + 5,617.9) / 0.48 = 20,452.5 um². The rule above then gives a width
of 290 × 0.432 = 125.28 um and a height of 75 × 2.16 = 162.0 um, the same
outline as before the freeze, at 48.4% utilization.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um²)
   * - partition
     - 125.28
     - 162.0
     - 20,295.4
   * - top die
     - 291.168
     - 663.12
     - 193,079.4

The top die follows from the partition outline by the rules under *Top die*.
Both areas are goals on ``die_area_um2`` in the sign-off configuration of
each level, so a later layout that grows the outline fails sign-off. Later RTL
changes need a reason from a report, a review or a failing test.

Macro pairs and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The macros have their 139 signal pins on one long edge, on M4 at a 0.288 um
pitch. They are placed as four facing pairs, one per word, with bank 0
mirrored so that its pins face those of bank 1 across one channel. The channel
holds the word's bank multiplexer, its 64 slice flops and the write-data
drivers.

The channel width is the sum of its wires, its cells and its pin halos. About
140 nets run the length of a channel (64 slice outputs, 64 write data, row
address, chip enables, write enable and clocks). M3 and M5 leave about 30 free
tracks per micrometre, so the nets need 4.7 um. The channel's cells, with the
hold buffers of the 148 macro inputs, take about 90 um², which is 3.6 um over
the 42 um macro height at 60% density. The halos at the two pin edges take
2 × 1.08 um. The sum of 10.5 um is rounded up to 10.8 um, two strap pitches of
the grid, and to 10.82 um on the 0.054 um site grid. A pair is then
2 × 16.72 + 10.82 = 44.26 um wide and 42 um high.

Neighbouring pairs stand back to back with two macro halos (2.16 um) between
them, because abutting macros break the M4 spacing rule along the edge where
they meet. Words 0 and 1 sit against the south edge and words 2 and 3 against the
north edge, two pairs side by side with the even word outermost, pushed to the
outer edge. The macro rows lie on the 2.16 um step, from 2.16 um to 44.16 um
and from 118.8 um to 160.8 um.

The two pairs of a row span 44.26 + 2.18 + 44.26 = 90.7 um from the core edge
at 1.08 um, the gap being two halos on the site grid. That leaves
125.28 − 91.78 = 33.5 um on the spine side for the forwarded registers and the
crossbar in the macro rows. Along the outer edge the free middle band runs from 44.16 +
1.08 = 45.24 um to 118.8 − 1.08 = 117.72 um, which is 72.48 um long.

Top die
~~~~~~~

The die is built from rows. The row pitch is the partition height plus a
channel of at least 5 um, rounded up to 0.192 um, the least common multiple
of the M4 and M6 track pitches (0.048 um and 0.064 um) that carry the
partition's pins. The pins of every row then fall on the same tracks. The row
pitch is 162.0 + 5.0 = 167.0 um rounded to 167.04 um, so the channels are
5.04 um, and a channel over 10 um stops the floorplan. Four rows give a height
of 4 × 162.0 + 3 × 5.04 = 663.12 um.

The spine width is set by its vertical wiring. At a row boundary the 512 + F
wires of a diagonal link run vertically (544 at 16 bits), together with the 52
register address and data wires and a request and an acknowledge for each of
the eight partitions, 612 wires in all. M5 at 0.048 um and M7 at 0.064 um give
36.5 tracks per micrometre. With 55% of them left to these wires after the
straps and the pin access, the spine needs 612 / (36.5 × 0.55) = 30.52 um,
which is 30.564 um on the site grid.

Each outer strip is 5 um rounded up to the site grid, 5.022 um. The die is
then 2 × 125.28 + 30.564 + 2 × 5.022 = 291.168 um wide and 663.12 um high.

Each outer strip holds the buffers that every switching top port needs, about
2,450 per side (the address, operand and scan ports of four stages), and the
top's pins of those ports on M4 and M6.

The top is estimated at 17,000 cells: the stations' 4,352 flops, a buffer at
each of about 6,000 switching ports, the register decode, and the hold buffers
that the short crossings will need.


Floorplan
---------

Partition
~~~~~~~~~

The spine edge carries the forwarded, register, clock and reset pins and
``scan_en``. The outer edge carries the address, operand and scan pins. Pins
are placed on M4 and M6, on every second track and clear of the M6 straps.
Signals are routed on M2 to M6.

Pins are ordered bit-major on both long edges. On the spine edge, forwarded-in
bit (f, b) sits next to forwarded-out bit (f, b), with all fields of bit b
together and bit 0 at the south end. Crossbar slice b then lies in one band
perpendicular to the spine, and the forwarded registers line the spine edge.
The register port, clocks, resets, ``scan_en`` and the field valids sit at the
middle of the spine edge, between the lower and the upper half of the bits.
At 16 bits the 1,147 pins spread over the 159.84 um height of the core, about
0.139 um of edge per pin on two layers.

On the outer edge the operand pins lie in the free middle band between the
macro pairs, in the same bit-major order, with the address, ``op_valid``, the
operand field valids and the scan pins at its middle. The operand registers
sit beside them. At 16 bits the 610 pins spread over the 72.48 um band,
about 0.119 um of edge per pin on two layers.

Macro pins and the macro power stripes are on M4. Rows are cut around each
macro with a halo of 1.08 um.

Top
~~~

The stages sit in four rows, south to north, west and east of the spine. West
partitions are placed R0 and east partitions MY, so the spine edge faces the
spine in both and the vertical pin order is the same.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 22 22

   * - Row
     - West
     - East
     - Link inside the row
     - Link to the next row
   * - 1
     - stage 0
     - stage 1
     - 0 to 1, crossing
     - 1 to 2, diagonal
   * - 2
     - stage 2
     - stage 3
     - 2 to 3, crossing
     - 3 to 4, diagonal
   * - 3
     - stage 4
     - stage 5
     - 4 to 5, crossing
     - 5 to 6, diagonal
   * - 4
     - stage 6
     - stage 7
     - 6 to 7, crossing
     - chain out

Because forwarded pins are interleaved, a crossing is a straight hop across
the spine and a diagonal is a vertical run of one row pitch (167.04 um). Each
station's flops are placed at the midpoint of their link, so no half link is
longer than half a diagonal plus half the spine, 83.5 + 15.3 = 99 um.
``u_station0`` to ``u_station6`` register links 0 to 6, and ``u_station7``
registers stage 7's output and drives ``chain_out`` at the north end.
``chain_in`` enters at the south end of the spine and reaches stage 0's pins
over at most one partition height and the spine width, about 190 um.

Each outer strip belongs to the top. Its pins face the partition pins of the
same row, in the same order and on the same layer, so each top port runs
about 5 um through its buffer to the partition pin. The register port,
``reg_clk``, both reset inputs and ``chain_out`` are at the north end of the
spine and ``chain_in`` at the south end, on M3, M5 and M7. ``clk`` and
``op_ready`` are on the west edge in the middle of the channel between rows 2
and 3, and ``scan_en`` is on the east edge opposite them. The ports of the
top's own scan chains are spread over the ends of the three channels on both
edges, as given under Ports per edge.

Signals at the top route up to M7. M7 over the partitions is available to the
top, and the spine uses M5 and M7 for its vertical runs.


Clocking
--------

Insertion delay is at most 350 ps inside a partition, from its clock pin to
any register or macro clock pin, with a design target of 250 ps. From the
top's ``clk`` port it is at most 595 ps to any register of either level. Skew
is at most 100 ps over all registers of both levels, split as 50 ps inside
the partition and 50 ps at the top. The top's share covers the spread of the
eight partition clock-pin arrivals and of the station flops. Both caps hold
for ``reg_clk`` as well.

The partition tree is rooted at the ``clk`` pin in the middle group of the
spine edge. It drives about 5,800 flops at 16 bits and the clock gates. Port
registers are kept close to the mean arrival, because every port budget
counts from it. The macro clocks hang behind their two bank gates. Each bank
gate is placed in the middle of its four macros and fed from the tree level
that brings the macros nearest to 20 ps ahead of the register mean, which
eases hold at the macro inputs.

At the top, ``clk`` enters on the west edge in the channel between rows 2 and
3 and runs about 146 um along it to the spine centre. There the trunk splits
north and south. Each half runs to a hub midway between two taps, and each hub
drives the taps of its two rows. The taps sit on the spine at the height of
the partition clock pins, about 84 um above the foot of each row, which puts
them 80 um from the centre for rows 2 and 3 and 247 um for rows 1 and 4. The
trunk and taps are placed by script and routed on M6 and M7 under a rule
of twice the width and spacing. The router lays every trunk wire at the
default rule instead (tapered in the routed DEF), and the extraction reads
them so. Each tap drives the two partition clock pins of its row,
which face each other across the spine, and the station flops near it, and
the tree below the taps balances them; since release 1.4 the partition
clock pins leave the taps once those trees are built (below). The top's delay
from its port to a partition clock pin is at most 595 ps minus the hardened
partition's insertion delay, with a design target of 300 ps.

Clock frames (release 1.4). The top's sign-off counts each port budget from
one register of the top, the one whose clock lies nearest the mean of the
top's registers, and the reconvergence credit that a copy gets against it is
the delay that their two clock paths share, times the 10% between the late
and the early derate. Up to release 1.3 the partition clock pins hung on the
taps, one buffer (about 20 ps) behind the balanced tree. The copies then ran
about 20 ps behind the top's registers, and the credit changed with the
register that the constraints picked: at SS about 30 ps for a pick under the
copy's own tap, about 21 ps under the other tap of its half and about 13 ps
on the other half, and the pick moves with any change of the top's wiring.
Release 1.4 takes both terms out:

- The partition ``clk`` pins hang on a branch of their own, fed from the
  trunk's centre buffer: a chain of root buffers beside the centre, a buffer
  midway to each hub, one at each hub and one at each row, which drives the
  row's two pins. Both halves have the same stages over the same lengths. Every
  path between a copy and a top register parts at the centre buffer, so the
  credit is that of the trunk from the port to the centre (about 10 ps at SS)
  for every copy and every register that can be picked. On the tree-step
  database the margins under the pick and under the register nearest the mean
  on the other half of the trunk differ by at most 1.6 ps (``make
  top-tree-margins``).
- The copies' mean register clock lies on the top's mean at SS and at FF. The
  tree step builds the root chain with three buffers; after detailed routing
  the flow reads both means on extracted wires and gives the chain the stage
  count (two to five) and the threshold flavour of each stage that bring
  both offsets nearest to zero, then routes the changed nets, before the
  post-route repair (``12_route``). On the routed 1.4 top
  (runs/top-rebuild-3.rst) the chain has four stages (SLVT, LVT, LVT, SLVT)
  and the partition pins arrive at 311.1 ps at SS and 202.4 ps at FF, which
  with the partition's own 197.4 and 118.1 ps (midway between early and
  late) gives 508.5 and 320.5 ps against the top's 507.9 and 322.3 ps.
- ``reg_clk`` runs from its port at the north end down the spine to the
  centre in a trunk of its own, then in the same branch to the partitions'
  ``reg_clk`` pins, and the register decode's tree is fed from the branch's
  northern row buffer. On the routed 1.4 top the decode's registers (423.2
  ps at SS, 273.3 ps at FF) clock 21.2 and 12.5 ps after the partitions'
  ``reg_clk`` registers (333.4 + 68.6 and 218.9 + 41.9 ps). The three flops
  of the port reset synchronizer at the spine centre hang on a buffer of
  their own, fed from the branch's nearest row (371 ps at SS).

The registered groups were measured with the one-buffer offset in place. In
the copies' frame the forwarded outputs and the reset inputs of the rows near
the centre lose hold, and the budget rounds (``12_eco``) pad them out of
their setup slack, which is over 40 ps in every copy.

The tree step's estimates on placement are 35 to 45 ps short of the routed
trunk at SS and about 20 ps short of the routed branch, while the trees
below the taps come out within a few picoseconds of them, and the router
lays the long trunk nets round the spine's wires differently on each layout
unless they go first. So the trunk and branch nets are routed first, each
held within 1.1 times its span plus 5 um (``11_groute``), and the root chain
is set on the routed layout. The windows that the frame
leaves are in runs/top-rebuild-3.rst.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Case analysis
   * - ``func``
     - 0.889 ns
     - 4.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both
modes. Timing is signed off at SS (0.63 V, 100 C) and at FF, with 5% OCV on
cells and nets. The macros have a typical view only and are derated by 10%.
In ``shift`` the scan enable opens every clock gate and holds the RAM chip
enables low.

``clk`` and ``reg_clk`` are asynchronous. A path between them ends only at the
first stage of a synchronizer or at the core's copy of the held address and
data. Each such path is bounded to one ``clk`` period (889 ps) without clock
latency and has no hold check. The copy loads at least two ``clk`` edges after
the held request is first sampled, so the held words have settled a period
before it. At the top, the reset ports are asynchronous, and the path from
each to its synchronizer is bounded in the same way to one ``clk`` period,
which is shorter than a ``reg_clk`` period and so holds for ``reg_rst_n``
too. The bounds hold in both modes, because flops left out of the
chains keep their functional inputs in ``shift``.


Timing budgets
--------------

Port delays count from the mean clock arrival at the registers, not from the
clock pin. Each partition budget is the top's budget plus the top's own share
of the path, so a partition that meets its budget leaves the flat path met in
every placement. One partition SDC holds for all eight copies.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 18 36

   * - Ports
     - Top budget
     - First partition budget
     - Partition budget after the rebudget (min / max)
     - Reason
   * - ``addr_*``
     - input 355 ps
     - input 400 ps
     - 15 / 405 ps
     - the top's port buffer and strip wire take 45 ps
   * - ``op_*``
     - output 400 ps
     - output 445 ps
     - 15 / 425 ps
     - the same 45 ps
   * - ``op_ready``
     - output 400 ps
     - none
     - none
     - top only, timed with the operand port
   * - ``chain_in_*``, ``chain_out_*``
     - 485 ps
     - none
     - none
     - top only, because they connect to the far pipeline half
   * - ``fwd_in_*``
     - none
     - input 630 ps
     - 10 / 610 ps
     - set by stage 0, fed from ``chain_in`` (485 ps) through a port buffer
       and up to about 190 um of wire
   * - ``fwd_out_*``
     - none
     - output 450 ps
     - 5 / 335 ps
     - set by the longest half link, half a diagonal plus half the spine
   * - ``reg_req``, ``reg_addr``, ``reg_data``, ``reg_ack``
     - 2.0 ns on ``reg_clk``
     - 2.4 ns on ``reg_clk``
     - 35 / 2,145 ps in, 10 / 2,035 ps out
     - the top's registered run of about 570 um down the spine, from the
       decode at the north end to row 1
   * - ``rst_n``
     - asynchronous
     - input 400 ps
     - 115 / 335 ps
     - from the distribution register at the spine centre to the farthest
       row, about 247 um
   * - ``reg_rst_n``
     - asynchronous
     - input 2.4 ns on ``reg_clk``
     - 35 / 2,145 ps
     - the same run as the register port
   * - ``scan_in`` in ``func``
     - 0 ps, hold only
     - input 400 ps
     - 15 ps, hold only
     - ``scan_en`` at 0 selects D in every scan flop, so no register
       takes ``scan_in`` and its setup is not checked (see below)
   * - ``scan_out`` in ``func``
     - 400 ps
     - output 445 ps
     - 15 / 420 ps
     - it sits among the operand pins and shares their budget, except the
       ``reg_clk`` chain, which takes the register port's budget
   * - every port in ``shift``
     - 4.0 ns
     - 4.5 ns
     - 0 / 4.5 ns
     - the 10 ns shift clock leaves ample room

In ``func`` the scan inputs keep only their hold check, at the ``-min``
budget that ``shift`` gives them (15 ps, or 35 ps for the ``reg_clk`` chain).
Sign-off's equivalence check of each level proves that this is safe: with
``scan_en`` held at 0 the netlist equals RTL that never reads ``scan_in``.
The flow and the partition's timing views still time the scan inputs for
setup in ``func``. A single hold repair then covers ``shift``, whose hold
paths are among those of ``func`` and whose ``-min`` budgets are the same,
and the views carry the scan arcs that the top times in ``shift``.

The top's clock paths are about twice as long as the partition's, and their
5% on-chip variation takes about 20 ps of hold from every path that crosses
into a partition, which the partition's own timing does not see. A partition
that just meets its ``-min`` budgets therefore gives timing views that ask the
top to pad its inputs beyond the budgets, and at the address and scan inputs
the padding ran past the ``-max`` budgets. The partition's flow repairs its
``clk`` inputs (address, forwarded operand and scan) as if their ``-min``
budgets were 20 ps lower, so that the views ask the top for no more than the
budgets give. The views and sign-off read the budgets as they stand.

The top keeps every copy within the partition budgets in two places. Its
tree step pads, weakens or upsizes the top's cells at the partition pins,
from the timing views and the partitions' clock latency. The repairs after
it see the views and not the budgets, so after routing the top runs budget
rounds (its step ``12_eco``). Each round times the top flat, with the
partition's routed netlist and parasitics under every copy, lists the changes
that bring each copy's outside delays within the budgets with 2 ps to spare,
applies them to the routed database and routes the touched nets again. The
rounds end when one lists no change, after three at most, and the final step
and ``make flat-rebudget`` judge the result. A change is one of these:

* an upsized buffer of the top on a path over its ``-max`` budget;
* a buffer pad on a pin under its ``-min`` budget where the ``-max`` leaves
  room for it;
* a weaker buffer next to such a pin;
* a delay cell (HB1xp67 to HB4xp67) in place of the top's buffer in front
  of a partition input, where a pad does not fit;
* a buffer pad at the data pin of a top register fed from a top input port
  with less than 8 ps of hold at FF (the margin of the flow's own hold
  repair), timed under the fast corner's own reference and under the flat
  pick, where setup at SS leaves room for it.

The last serves the address inputs. They come straight from the top's
ports, whose input delay is 0 ps at least and 355 ps at most, so a copy's
address path must take at least 15 ps at FF and at most 50 ps at SS. A pad
adds about 11 ps at FF and 32 ps at SS, while a delay cell's delay grows less
from FF to SS, least in LVT and SLVT. Each candidate cell is timed in place
with the routed wires, and the one whose smaller margin is the largest is
kept.

The first budgets have minimum delays of 0 on every port at both levels.
The top keeps them. ``scan_en`` has a constant
value in each mode, so the input delay it is given (that of ``rst_n`` in the
partition and of the address ports at the top) is never timed.

The partition budgets are rebudgeted once, after the first flat run with
extracted parasitics across both levels. For each port group the new budget is
the largest delay outside the partition that the flat run shows over the
eight placements at SS, rounded up to 5 ps, and its minimum delay the smallest
at FF, rounded down to 5 ps. For the address and operand groups that is the
top's budget plus the top's largest share. A top budget is never
changed. Both budget sets are recorded in ``runs/`` with each instance's worst
port-path slack.

The flat checks of the budgets count the top's ports from the registers that
the top's own budgets are signed off against. The top's constraints take, for
each clock, the register whose clock lies nearest the mean of the registers
in the session. At the top the partitions are timing views, so only the top's
own registers count, and sign-off reads each mode and corner in a session of
its own, so each corner can have its own register. In a flat session the
copies' 47,000 registers make up nearly all of that mean, and a change inside
a partition then picks another reference: the code 31 ECO moved the
partition's mean register clock by +0.47 ps at SS, and the new choice moved
the margin of ``scan_out`` of ``u_stage6`` by 13 ps. The flat checks
therefore read the top's references from a file that a make step writes for
each top layout, from one session a mode and corner of the top as its
sign-off reads it, and each check holds one corner with that corner's
references. A partition change cannot move them.

Every copy must show at least 2 ps on every budget group of both clocks,
setup at SS and hold at FF in both modes, under these references and the one
partition SDC. 2 ps is the margin that the top's budget rounds aim at, and
more than four times the 0.47 ps by which the code 31 ECO moved the mean
register clock (1.9 ps).

Note that the top's references are themselves registers near a mean, and a
change of the top's own wiring can move them. The top's timing ECO of
release 1.3 added delay cells and routed their nets, which moved the ``clk``
reference at SS from ``u_station0`` to ``u_station4``. The copies on the two
sides of the spine sit about 20 ps apart in clock arrival from those
stations, and each copy's output margins moved by up to 21 ps
(``runs/eco-4.rst``).


Power grid
----------

The partition grid has VDD and VSS rails on M1 and M2 along the rows and
straps on M5 (vertical) and M6 (horizontal), starting at a 5.4 um pitch. M5
straps run over the macros to reach their M4 supply stripes. The partition's
power pins are its M6 straps.

The top's power is on M8 and M9, and its power pins are its M9 straps. M7
carries no supply straps. The supply reaches the layers below through via
stacks that use M7 only as a landing: from M9 to the partitions' M6 supply
pins and to the top's own M6 straps, and from M8 to the top's M5 straps. The
top's grid is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Joined to
   * - M5
     - vertical
     - 0.12
     - 5.4
     - M2 rails, M6, M8 by stacks
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M5, M9 by stacks
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - M5 by stacks, M9
   * - M9
     - vertical
     - 1.6
     - 11.988
     - M8, the top's M6 and the partitions' M6 pins by stacks

The IR analysis draws a partition's current at the middle of each of its M6
supply pins, so the M6 between that point and the nearest stack carries nearly
all of it. The centres of a west and an east partition are 155.844 um apart,
and the M9 pitch is 155.844 / 13 = 11.988 um, which puts a VSS and a VDD strap
1.32 um either side of the centre of every partition. The earlier grid, with
M7 straps at 10.8 um over the partitions, left up to 4.1 um of M6 to that
point and read 1.237% (VDD). This grid, with the stack sizes below, reads
0.886% (VDD) and 0.742% (VSS) in the second clean ``make signoff`` run
(runs/signoff-2.rst), with each partition at the 38.23 mW of its own run; both
worst points lie at the top's own cells in the spine.

Every M8 strap runs midway between two rows of M6 straps, clear of the
partitions' M6 pins in all four rows, so no stack has to land next to a strap
of the other net. M6 and M7 allow no shape wider than 640 nm across their
direction (the kit's rules M6.W.2 and M7.W.2), and a stack's landings take
the size of its cut array, so no stack takes the whole crossing of two
1.6 um straps. Over the partitions each stack has five columns of cuts, a
488 nm landing on M7. Stacks from the top's own M6 straps have two columns,
so each of their M7 landings takes three tracks and the spine keeps its M7
tracks for its vertical wires. Stacks from M5 to M8 have six rows of cuts, a
444 nm landing on M6, with as many rows of V6 as of V7, so every V7 cut is
enclosed by M7 above and below. The cuts of V6 to V8 in stacks from M6 are at
a 0.114 um pitch, and those in stacks from M5 at 0.078 um. The first M8 and M9
grid let its stacks take the whole crossing; sign-off's drc in the clean
``make signoff`` run found 623 M6.W.2, 933 M7.W.2 and 106 V7.M7.EN.1
markers at them (runs/signoff-1.rst).

No regular M9 strap crosses the 3.94 um channel between each die edge and
the outer partitions, so the grid generator repairs each channel with two
0.8 um straps of its own. It spaces them 0.56 um apart, as the technology
LEF allows, but the kit's deck wants 1.0 um between any two long M9 shapes
(M9.S.8). Release 1.1 corrects both pairs by a metal-only ECO on the
released top (``eco/``): each strap keeps its outer edge and becomes 0.57 um
wide, 1.02 um from the other. The grid step is left as released. A later
rebuild of the top's grid folds the change in, by drawing the channel straps
in the grid step with that spacing, and the ECO is then dropped.

The static IR-drop limit is 3% per rail. Because the drops of the two levels
add, it is split as 1.5% in the partition and 1.5% at the top. Each macro is
taken at 2.5 mW, as if read every cycle, which places 20 mW at the macro
supply pins of every partition. A grid that misses its share is tightened at
its own level.


Threshold voltages
------------------

Synthesis maps to RVT and LVT cells. Timing repair may use SLVT cells, up to
25% of the cells of each level. Hold buffers and the clock-gate cell are
RVT. The top's budget rounds may put LVT or SLVT delay cells in front of
partition inputs (see Timing budgets).
