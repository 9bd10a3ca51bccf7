Top: partition views to routed layout
=====================================

.. image:: top-route-1.png
   :width: 200

The top was placed again on the routed partition's own views (abstract LEF,
slow and fast Liberty written one corner a session, without port drivers), and
taken through the clock tree, global route, detailed route, fill and the
merged stream. Flat timing and the clock report then read both routed netlists
with extracted parasitics at both levels.

Commands::

    make top-place top-check top-final
    make flat-timing top-clock-report

Clock structure
---------------

``clk`` enters on the west edge in the middle channel. Three BUFx16f cells run
it to the spine centre, where it splits north and south. Each half runs to a
hub midway between two rows, and each hub drives the taps of its two rows,
which sit on the spine at the height of the partition clock pins. The trunk
cells are placed by script, fixed, kept from repair, routed on M6 and M7 at
twice the width and spacing. The tree builder works only below the taps, where
it takes each partition clock pin with the clock latency inside that the
partition's view gives, so the station flops come out balanced to the
partitions' registers. ``reg_clk`` gets a tree of its own.

Runs
----

Setup is the slow corner (SS), hold the worse of SS and FF. Area is the top's
own cells, taps included, without the partitions and fill.

============================  ========  ========  ========  ========  =====  ==========
stage (delivered run)         WNS (ps)  TNS (ps)  hold      overflow  DRC    area (um2)
============================  ========  ========  ========  ========  =====  ==========
placement, ideal clocks       +41.6     0         (none)                     3,207
clock tree, repair            +22.9     0         +8.0                       3,742
global route                  +9.3      0         -4.3      0
global route, setup repair    +18.3     0         -0.1      0                3,750
detailed route                +35.2     0         -18.4               0
detailed route, repair        +5.5      0         +8.4                0      3,824
final, with fill              +5.5      0         +8.4                0      3,824
============================  ========  ========  ========  ========  =====  ==========

The timing here is the top's own, with each partition as its Liberty view. The
final layout holds 23,307 top cells besides taps and fill: 4,421 registers,
256 clock gates, 1,580 clock buffers and 12,303 repair and port buffers, 530
of them hold buffers.

What failed and what was changed
--------------------------------

**Placement on the partition's views.** The stand-in view had no timing on
the forwarded pins, so the paths into and out of the partitions were first
timed here. With BUFx4 port buffers, ``chain_in`` into stage 0 missed by
11.4 ps after placement (TNS -19.8 ps). The chain inputs now get BUFx12f
port buffers, since they drive up to 170 um to stage 0, and placement ends at
+41.6 ps. Each copy's worst port-path slack after placement, ideal clocks:

==========  ========  =========  =======  ========
copy        setup in  setup out  hold in  hold out
==========  ========  =========  =======  ========
u_stage0    +41.6     +100.0     +96.3    +109.8
u_stage1    +50.1     +100.7     +98.0    +144.8
u_stage2    +158.8    +100.0     +97.6    +109.8
u_stage3    +158.5    +100.5     +97.8    +144.9
u_stage4    +159.0    +100.3     +97.6    +109.8
u_stage5    +158.0    +100.7     +97.8    +145.3
u_stage6    +70.0     +100.1     +97.7    +110.1
u_stage7    +68.7     +100.5     +97.9    +115.6
==========  ========  =========  =======  ========

**Gated branches.** With the taps, the clock gates and their gated nets all
given to one tree build, the gated flops came out up to 170 ps after the
ungated ones, because each gate was balanced before its own tree stood::

    clk      ss     registers   4356    468.1    591.8    638.5    170.3
    clk      ss     blocks         8    255.0    265.8    278.1     23.2

That put the top's latest flop at 638 ps, over the 595 ps insertion limit, and
hold repair stopped at its buffer limit with 5,772 ends missing. The trees
behind the gates are now built first, and the tap trees after them, so each
gate is balanced with the delay that stands behind it::

    clk      ss     registers   4356    447.7    458.0    472.6     24.9

**Stage 0's chain input.** On global routes ``chain_in`` to stage 0 missed by
13.9 ps. Its top path takes 135 ps, inside the 145 ps that the plan gives it,
but the clock paths of the top run twice as long as the partition's, and their
5% derates took the rest::

    485.00 1049.57 v input external delay
      6.00 1184.37 v u_stage0/fwd_in_data[367] (adf_stage)
      1.61 1159.51 ^ u_stage0/clk (adf_stage)
                   -13.92   slack (VIOLATED)

Each partition clock pin now sits one BUFx4 behind its tap's balanced tree
(about 20 ps at SS). That returns the time to every partition input and to the
hold of the operand outputs, and takes it from the partition outputs, which
had 60 ps or more.

**Operand outputs.** On extracted wires the operand outputs of stages 4 and 5
missed by 3.2 ps. The BUFx4 RVT port buffer took 54 ps, where the operand
budgets leave the top 45 ps::

    548.34  886.83 v u_stage4/op_data[132] (adf_stage)
     53.84  940.67 v output2775/Y (BUFx4_ASAP7_75t_R)
                    -3.22   slack (VIOLATED)

Every output port now has a BUFx4f LVT buffer (29 ps). Inputs keep the slower
BUFx4 RVT, which helps hold at the partition inputs.

**Hold padding on global routes.** The next layout met timing (+1.2 ps setup,
+14.5 ps hold), but it held 10,738 hold buffers: 7,449 on output ports and
2,588 on the crossing stations, all placed by hold repair on global-route
parasitics with its 8 ps margin. The first flat run showed what they cost at
the slow corner, six buffers and 170 ps on one operand output::

     33.38  708.92 v u_stage0/output8780/Y (BUFx2_ASAP7_75t_R)
     40.69  749.61 v hold14153/Y (BUFx4_ASAP7_75t_R)
     30.29  895.31 v hold15368/Y (BUFx2_ASAP7_75t_R)
     25.44  920.75 v output5092/Y (BUFx4f_ASAP7_75t_L)

That made the outside delay of ``op_*`` 585.9 ps, which a partition budget
could not hold. Hold is now repaired on extracted wires alone. There, 29 ends
missed by up to 18.4 ps before repair and 35 hold buffers mended them.

==============================  ===========  ===========  ===========
figure                          first route  fast ports   delivered
==============================  ===========  ===========  ===========
routed setup WNS, SS            -3.2 ps      +1.2 ps      +5.5 ps
routed TNS                      -14.6 ps     0            0
routed hold                     +8.1 ps      +14.5 ps     +8.4 ps
router DRC                      0            0            0
top area (um2)                  3,954        4,658        3,824
hold buffers                                 10,738       530
flat setup, func SS                          +15.4 ps     +6.2 ps
flat hold, func FF                           +0.3 ps      +4.9 ps
insertion, top port, SS                      548.4 ps     539.5 ps
skew, both levels, SS                        63.3 ps      59.2 ps
``op_*`` outside delay                       585.9 ps     456.4 ps
==============================  ===========  ===========  ===========

Clock of both levels
--------------------

From ``make top-clock-report``, arrivals midway between early and late on the
extracted parasitics of both levels:

======================================  ========  ========  ======
figure                                  SS        FF        limit
======================================  ========  ========  ======
top ``clk`` port to any register        539.5 ps  344.4 ps  595 ps
partition clock pin to its registers    219.4 ps  134.3 ps  350 ps
skew over all registers, both levels    59.2 ps   40.9 ps   100 ps
======================================  ========  ========  ======

Flat timing
-----------

From ``make flat-timing``. No end fails in either mode. In shift mode the
worst setup path is the reset bound, and every port path has over 5.5 ns.

======  ======  ==========  ==========  ==========  ==========
mode    corner  setup WNS   setup TNS   hold WNS    hold TNS
======  ======  ==========  ==========  ==========  ==========
func    SS      +6.2 ps     0           +28.2 ps    0
func    FF      +167.4 ps   0           +4.9 ps     0
shift   SS      +414.1 ps   0           +28.2 ps    0
shift   FF      +656.1 ps   0           +4.9 ps     0
======  ======  ==========  ==========  ==========  ==========

Each copy's worst port-path slack is listed in ``rebudget.rst``. The worst
setup path is ``chain_in`` into stage 0, and the worst hold path a ``clk``
scan input into stage 4, both inside the partition.

Left open
---------

- Stage 0's chain input keeps 6.2 ps in flat timing, and the new ``fwd_in``
  budget (660 ps) asks the partition for 30 ps more on that group.
- The top's own scan chains are not inserted; its ``scan_in`` and
  ``scan_out`` ports of the top chains are tied in the RTL.
- Not run here: sign-off (the integrator runs it), antenna and IR-drop checks,
  KLayout DRC and LVS of the merged stream. The macros have no layout and
  stand in the stream as empty cells. Paths through the macros rest on their
  typical-only view and are estimates.
- The partition's parasitics are its flow's SPEF, not sign-off's extraction.
