Stage partition: clock tree to routed layout
============================================

.. image:: stage-route-1.png
   :width: 280

The stage partition (16-bit fields, eight ``fakeram_256x64`` macros) was taken
from the placed database through the clock tree, global route, detailed route,
fill and the final stream, and its views were written. The sign-off groups
slack, electrical, clocks, placement, routing, macros and grid were then run
on ``build/stage/final.def``.

Commands::

    make stage-final stage-views
    signoff run signoff/adf_stage.toml --only slack,electrical,clocks,placement,routing,macros,grid

Clock tree
----------

Both clocks got their own tree of BUFx12 and BUFx8 cells, with clock wires
priced on M5 and skew bounded to 30 ps. The macro clock pins were taken off
their two bank gates before the tree was built, and put back behind them
afterwards, with a small tree of their own. Each bank gate was moved to the
middle of its four macros and fed from the tree level that brought the macros
nearest the register mean. That is the root buffer's net: the gate and its
small tree take about 160 ps, so any lower level clocked the macros 50 to
160 ps late, and the port net itself slowed the whole tree by 30 ps.

Arrivals on extracted wires, in ps, from ``scripts/stage_clock_report.tcl``:

=========  ======  =========  =====  =====  =====  ======
clock      corner  sinks      min    mean   max    spread
=========  ======  =========  =====  =====  =====  ======
clk        SS      registers  207.2  218.7  231.5  24.3
clk        SS      macros     210.6  213.8  218.5  7.9
clk        FF      registers  116.1  126.4  138.4  22.4
clk        FF      macros     121.9  123.8  125.7  3.8
reg_clk    SS      registers  96.7   97.7   99.1   2.4
reg_clk    FF      registers  53.8   54.5   55.1   1.3
=========  ======  =========  =====  =====  =====  ======

Stages
------

Setup is the slow corner (SS) and hold the worse of SS and FF, both with the
5% derates of the constraints and a hold margin of 8 ps.

=====================  ========  ========  ========  ========  ===========
stage                  WNS (ps)  TNS (ps)  hold      overflow  cells, taps
=====================  ========  ========  ========  ========  ===========
placement, ideal       +59.5     0         -8.6                5,200 um2
clock tree, repair     +15.0     0         +8.1                5,590 um2
global route           -50.9     -391.7    +2.7      0
global route, repair   +17.6     0         +8.6      0         5,708 um2
detailed route         +24.4     0         +9.8                5,708 um2
=====================  ========  ========  ========  ========  ===========

Global routing ends with no overflow, at 31% of the tracks. The spine edge
and the four macro pin channels are the fullest places, with single gcells at
100% on M2 to M4 and means of 15 to 42% per layer. The router leaves 2
markers and its full check finds 442, all between the inner macro pairs (see
below).

The final layout holds 37,189 cells besides taps and fill (8,330 of them
repair buffers, most of them hold buffers on the scan links), 474 clock buffers
and 5,831 registers, with 5,615 um2 of cells, 93 um2 of taps and 5,618 um2 of
macros.

Sign-off
--------

The first run failed electrical on two items.

- ``slew/func/SS`` and ``slew/shift/SS``: 13 scan enable pins over the
  320 ps limit, the worst 348 ps at ``u_reg_port.held_data[30]$_DFFE_PP_/SE``.
  The scan enable is held by case analysis in both modes, and a constant net
  is not repaired, so no repair after placement had seen its slew.
- ``port_buffers``: 85 ports (``addr_valid``, ``fwd_in_valid[0]`` and more)
  met logic with no buffer between, since no step had buffered the ports.

The clock tree step now buffers every port, puts a buffer on the scan enable
by hand (the port buffering leaves out a port under case analysis), and the
clock tree and global route steps repair slew with the scan enable's case
analysis lifted, keeping 15% of the limit in hand. The final step reports slew
with that case analysis lifted, and the 13 pins showed there before the fix.
The second run passed all seven groups (SIGNOFF PARTIAL, since the other
groups were left out).

=========================  ==============  ==============
figure                     first run       second run
=========================  ==============  ==============
setup slack, SS            +26.9 ps        +23.4 ps
hold slack, FF             +8.6 ps         +9.3 ps
clock latency              222 ps          218 ps
clock skew                 19.6 ps         26.6 ps
clock slew                 30.7 ps         30.6 ps
port skew                  9.9 ps          13.6 ps
router violations          0               0
scan enable slew           348 ps          258 ps
ports without a buffer     85              0
groups failed              electrical      none
=========================  ==============  ==============

Left open
---------

The inner macro pairs stand 20 nm apart (``u_ram_b1_w0`` against
``u_ram_b0_w1``, and ``u_ram_b1_w2`` against ``u_ram_b0_w3``), so their M4
shapes break the spacing rule at 442 places along x = 45.35 um. The router
reports them and sign-off's routing check does not count them, but they are
real. A copy of the flow with the inner pairs moved right by two macro halos
(2.16 um) routed with no marker at all (+28.0 ps setup, +11.3 ps hold).

Not run here: drc and lvs (the macro has no layout, so the stream holds it as
an empty cell), antenna, power, ir and the checks before layout. Paths through
the macros rest on their typical-only view and are estimates. In the sessions
that write the views, one corner each and without port drivers, hold reads
+27.5 ps at SS and +7.9 ps at FF. Before the ports were buffered it read
-11.6 ps and -4.5 ps there, on input paths that the drivers had slowed.
