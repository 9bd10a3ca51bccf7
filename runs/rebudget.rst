Partition port budgets from flat timing
=======================================

.. image:: rebudget-stage.png
   :width: 240

.. image:: rebudget-top.png
   :width: 120

The pictures show the routed partition and the routed top of this run.

The partition budgets were set once from flat timing of the routed top, with
its own scan chains, and the routed partition in all eight places, with
extracted parasitics at both levels. The partition, the top, flat timing and
the clock report were then run again under the new budgets. The top budgets
stay as they are. The shift mode keeps its 4.5 ns on every port, because the
10 ns shift clock leaves over 5 ns of slack on every port path.

Commands::

    make flat-timing top-clock-report flat-rebudget
    make stage-final stage-views top-final
    make flat-timing top-clock-report flat-rebudget

The runs read ``build/top/final.v`` with ``build/top/final.spef``, and the
partition's ``final.v`` with its flow SPEF (``adf_stage.spef``) under each copy
by ``read_spef -path``. They take the top constraints and, inside each copy,
the crossing exceptions of the partition constraints.

An earlier table of largest outside delays was taken from a partition layout
made before the inner macro pairs were moved two halos apart, and from a top
without its own scan chains. Both layouts had changed, so the budgets below
come from a new run on the delivered ones.

Outside delay
-------------

Delays count from the mean clock arrival at the copy's own registers, as the
partition constraints count them, with the 5% derates. The ``-max`` budgets
come from the slow corner (SS) and the ``-min`` budgets from the fast one (FF):

- input, ``-max``: the late arrival of the data at the partition pin, less the
  mean late clock arrival at the copy's registers;
- output, ``-max``: the period plus the copy's mean early clock arrival, less
  the 27 ps setup uncertainty and the setup required time at the pin;
- input, ``-min``: the early arrival of the data at the pin, less the mean
  early clock arrival;
- output, ``-min``: the copy's mean late clock arrival plus the 8 ps hold
  uncertainty, less the hold required time at the pin (the time before which
  the data must not reach it).

The registers of the ``reg_*`` groups and of each copy's last scan chain are
clocked by ``reg_clk`` (4 ns), all others by ``clk`` (889 ps). Each ``-max``
budget is the largest delay of its group over the eight copies, rounded up to
5 ps, and each ``-min`` budget the smallest, rounded down to 5 ps and never
below 0.

Results
-------

Largest outside delay at SS in ps, by copy:

========  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====  =====
group     0       1       2       3       4       5       6       7       largest  first  new
========  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====  =====
addr      396.4   396.9   396.7   397.5   398.1   398.8   401.8   403.0   403.0    400    405
op        405.2   404.9   412.6   420.4   417.1   416.6   414.0   413.1   420.4    445    425
fwd_in    606.3   158.1   306.1   153.7   319.2   177.9   330.0   166.3   606.3    630    610
fwd_out   173.0   331.7   162.6   325.2   174.6   287.5   160.5   216.8   331.7    450    335
rst_n     313.3   314.1   306.7   308.3   249.2   316.8   332.7   334.2   334.2    400    335
reg_in    2138.5  2140.1  2129.5  2130.8  2102.4  2103.3  2089.7  2089.9  2140.1   2400   2145
reg_out   2034.4  2032.9  2031.8  2030.8  1978.5  1991.8  1987.8  1987.7  2034.4   2400   2035
scan_in   396.7   397.0   396.9   397.9   398.2   398.7   401.7   403.0   403.0    400    405
scan_out  405.3   405.1   384.6   392.8   417.1   416.7   414.2   413.3   417.1    445    420
========  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====  =====

Smallest outside delay at FF in ps, by copy:

========  ======  ======  ======  ======  ======  ======  ======  ======  ========  =====  =====
group     0       1       2       3       4       5       6       7       smallest  first  new
========  ======  ======  ======  ======  ======  ======  ======  ======  ========  =====  =====
addr      15.4    15.7    15.7    16.1    15.3    15.5    17.3    18.1    15.3      0      15
op        30.0    29.8    42.0    37.0    20.8    20.5    18.2    17.4    17.4      0      15
fwd_in    12.1    37.1    68.0    43.7    82.3    38.2    65.3    41.6    12.1      0      10
fwd_out   20.0    31.2    12.1    27.5    7.0     24.4    10.6    25.6    7.0       0      5
rst_n     162.9   163.5   149.2   150.5   119.1   146.4   166.5   167.7   119.1     0      115
reg_in    38.3    39.4    38.7    39.7    39.7    40.1    43.9    43.9    38.3      0      35
reg_out   52.2    51.1    46.1    45.1    43.4    34.6    11.7    11.7    11.7      0      10
scan_in   15.4    15.7    15.7    16.1    15.3    15.5    17.4    18.1    15.3      0      15
scan_out  30.1    29.9    42.0    37.1    20.8    20.6    18.4    17.6    17.6      0      15
========  ======  ======  ======  ======  ======  ======  ======  ======  ========  =====  =====

``scan_in`` and ``scan_out`` are the ``clk`` chains. The ``reg_clk`` chain
takes the budgets of ``reg_in`` and ``reg_out``. ``scan_en`` shares the budgets
of ``rst_n``.

The two budget sets of the functional mode, ``-min`` and ``-max`` in ps:

========  ======  ========  ========  ============
group     dir     first     new       set by stage
========  ======  ========  ========  ============
addr      input   0/400     15/405    4 / 7
op        output  0/445     15/425    7 / 3
fwd_in    input   0/630     10/610    0 / 0
fwd_out   output  0/450     5/335     4 / 1
rst_n     input   0/400     115/335   4 / 7
reg_in    input   0/2400    35/2145   0 / 1
reg_out   output  0/2400    10/2035   6 / 0
scan_in   input   0/400     15/405    4 / 7
scan_out  output  0/445     15/420    7 / 4
========  ======  ========  ========  ============

The ``-min`` budgets stay small because the top registers are balanced to the
partitions' registers, so an outside path holds only a clock-to-output or a
port buffer, and its wire. ``fwd_in`` is held to 10 ps by stage 0 alone, which takes ``chain_in``
straight from its port buffer. The other copies see 37 ps or more there.

Each copy under both sets
-------------------------

Worst port-path slack of each copy in flat timing (the worse of SS and FF),
and the budget's smallest margin over its groups in the same run (setup: budget
less the largest delay; hold: smallest delay less the ``-min`` budget). The
first columns are the run before the rebudget, the others the run after the
partition and the top were built again under the new budgets.

==========  ===========================  ==============  ===========================  ===============
copy        first: setup in/out,         first: budget   new: setup in/out,           new: budget
            hold in/out                  setup / hold    hold in/out                  setup / hold
==========  ===========================  ==============  ===========================  ===============
u_stage0    +38.3 +45.7 +2.2 +31.1       +3.3 / +12.1    +44.0 +41.9 +5.3 +13.3       -49.4 / -1.6
u_stage1    +104.9 +46.2 +13.5 +30.8     +3.0 / +15.7    +86.4 +42.8 +9.3 +38.8       -50.0 / +0.2
u_stage2    +123.4 +66.6 +13.5 +19.1     +3.1 / +12.1    +94.1 +58.2 +12.0 +13.4      -36.9 / -2.5
u_stage3    +121.8 +58.5 +14.0 +38.3     +2.1 / +16.1    +92.3 +68.5 +12.2 +40.3      -37.9 / +3.4
u_stage4    +161.5 +34.2 +12.9 +17.9     +1.8 / +7.0     +50.2 +33.1 +7.4 +22.8       -34.7 / +0.6
u_stage5    +95.5 +34.7 +13.2 +21.4      +1.2 / +15.5    +50.0 +33.7 +7.5 +30.0       -35.4 / +0.7
u_stage6    +77.6 +37.5 +15.3 +19.7      -1.8 / +10.6    +53.2 +32.5 +9.5 +22.2       -51.6 / +1.0
u_stage7    +76.2 +38.6 +16.2 +18.7      -3.0 / +11.7    +52.2 +33.6 +9.5 +29.3       -35.7 / +1.3
==========  ===========================  ==============  ===========================  ===============

Slacks and margins are in ps. Every copy passes flat timing under both sets.

The partition
-------------

The new budgets give the partition 20 ps more on ``fwd_in`` and ``op``, and
the ``-min`` budgets let its hold repair count on the outside delay that flat
timing shows. Under the first budgets the worst path was ``fwd_in_valid[0]``,
which carried three hold buffers (112 ps at SS). Hold repair had added them
for an input taken to arrive at the reference register's early clock with no
outside delay, against a capture register clocked 22 ps later. It now carries
one (25 ps)::

    first:  40.79  952.21 v hold12217/Y (BUFx4_ASAP7_75t_R)
            40.90  993.11 v hold13238/Y (BUFx4_ASAP7_75t_R)
            30.39 1023.50 v hold14001/Y (BUFx2_ASAP7_75t_R)
                     6.36   slack (MET)
    new:    25.42  918.11 ^ hold12602/Y (BUFx2_ASAP7_75t_R)
                   101.23   slack (MET)

=========================  ============  ============
partition, routed          first         new
=========================  ============  ============
setup WNS, SS              +6.4 ps       +37.3 ps
setup TNS                  0             0
hold, FF                   +8.2 ps       +12.5 ps
hold, SS                   +28.0 ps      +30.3 ps
router DRC                 0             0
cells (um2)                5,898         5,761
=========================  ============  ============

The worst setup path of the partition is now ``fwd_in_valid`` into its
field's clock gate, with 37 ps to spare.

The top and flat timing
-----------------------

===============================  ===============  ===============
figure (ps, area in um2)         first            new
===============================  ===============  ===============
top's own setup WNS, SS          +28.9            +11.6
top's own TNS                    0                0
top's own hold                   +8.1             +8.1
top area                         4,389            4,575
top hold buffers                 2,281            2,813
flat func SS, setup / hold       +34.2 / +21.3    +32.4 / +21.1
flat func FF, setup / hold       +189.5 / +2.2    +186.4 / +5.3
flat shift SS, setup / hold      +319.2 / +21.3   +259.8 / +21.1
flat shift FF, setup / hold      +618.2 / +2.2    +571.0 / +5.3
top ``clk`` port to register     533.8 / 342.7    541.7 / 350.5
skew over both levels            44.8 / 34.3      47.6 / 45.3
partition pin to registers       207.5 / 126.7    223.4 / 131.8
===============================  ===============  ===============

The clock figures are SS / FF.

No end fails in either mode at either corner, and the clock report passes.

What the second run showed
--------------------------

Under the new budgets the partition leaves less hold padding on its inputs,
and the top's own hold repair, which times the partition through its fast view
and adds the top's 8 ps margin, padded the top side of those paths instead.
Its clock tree step found 1,739 hold misses, against 1,207 under the first
budgets, and 414 top hold buffers now drive partition pins (175 on
``scan_in``, 119 on ``fwd_in_data`` and 120 on ``addr_*``). At SS they add 40
to 60 ps outside the partition::

    355.00  901.27 v input external delay
     41.54  944.34 v input112/Y (BUFx4_ASAP7_75t_R)
     42.04  986.38 v hold13430/Y (BUFx4_ASAP7_75t_R)
     40.39 1026.76 v u_stage3/input7501/Y (BUFx2_ASAP7_75t_R)
    221.60   slack (MET)

So the second flat run sees more outside delay than the new budgets on
``addr`` (442.9 ps), ``scan_in`` (456.6), ``fwd_in`` (638.4, stage 0), ``op``
(434.8), ``fwd_out`` (347.5) and ``rst_n`` (342.7), and less than the new
``-min`` on ``fwd_out`` (2.5 ps at stage 2) and ``scan_in`` (14.9 ps at stage
0). Flat timing still passes, since the partition has slack of its own on
those paths, but a partition that just met these budgets would not. The cause
is on the top side, so the budgets were not changed a second time.

Left open
---------

- Hold at the partition inputs is now shared, and the top pads it with a
  margin of its own. The top's hold repair should leave the partition pins to
  what flat timing shows, or hold them to the ``-min`` budgets, before the
  budgets can be relied on in both directions.
- The ``-min`` budgets were rounded down to 5 ps from a single run, so a few
  picoseconds of change between layouts already crosses ``fwd_out`` and
  ``scan_in``.
- The partition's SPEF is the flow's own extraction, not the one sign-off
  makes. Paths through the macros rest on their typical-only view and are
  estimates. Neither level's sign-off was run here.
