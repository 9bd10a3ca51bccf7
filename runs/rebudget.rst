Partition port budgets from flat timing
=======================================

The partition budgets were rebudgeted once, from flat timing of the routed top
with the routed partition in all eight places and extracted parasitics at both
levels. Each budget is the largest delay outside the partition that a port
group sees over the eight copies, rounded up to 5 ps. The top budgets stay as
they are. The budgets below are for the functional mode. The shift mode keeps
its 4.5 ns, because the 10 ns shift clock leaves over 5 ns of slack on every
port path.

Commands::

    make flat-timing top-clock-report flat-rebudget

The runs read ``build/top/final.v`` with ``build/top/final.spef``, and the
partition's ``final.v`` with its flow SPEF (``adf_stage.spef``) under each copy
by ``read_spef -path``. They take the top constraints in both modes and, inside
each copy, the crossing exceptions of the partition constraints.

Outside delay
-------------

Delays are taken at the slow corner (SS) with the 5% derates, from the mean
clock arrival at the copy's own registers, as the partition constraints count
them:

- input: the late arrival of the data at the partition pin, less the mean late
  clock arrival at the copy's registers;
- output: the time from the late arrival at the pin to the next edge at the
  copy's mean early clock arrival, less the 27 ps setup uncertainty, that is
  the period plus that mean, less the uncertainty and the required time at the
  pin.

The registers of the ``reg_*`` groups and of each copy's last scan chain are
clocked by ``reg_clk`` (4 ns), all others by ``clk`` (889 ps).

Results
-------

Largest outside delay of each group in ps, by copy, and the two budget sets:

========  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====  =====
group     0       1       2       3       4       5       6       7       largest  first  new
========  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====  =====
addr      428.6   429.0   430.9   431.8   421.5   422.1   421.9   421.7   431.8    400    435
op        413.3   412.9   447.7   456.4   431.6   431.1   431.1   431.4   456.4    445    460
fwd_in    658.3   108.9   267.8   119.1   296.5   125.1   278.4   150.3   658.3    630    660
fwd_out   184.8   320.6   179.8   290.3   172.3   280.9   176.9   192.5   320.6    450    325
rst_n     339.3   339.5   331.4   330.6   218.4   218.9   248.1   248.5   339.5    400    340
reg_in    2134.3  2134.6  2100.0  2100.7  2064.5  2064.8  2066.1  2065.7  2134.6   2400   2135
reg_out   2012.0  2012.2  1984.6  1996.5  1991.3  1991.1  1989.5  1989.8  2012.2   2400   2015
scan_in   428.8   429.1   430.9   431.9   421.2   422.1   422.2   421.4   431.9    400    435
scan_out  414.4   414.0   392.1   400.4   432.5   432.1   432.1   432.4   432.5    445    435
========  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====  =====

``scan_in`` and ``scan_out`` are the ``clk`` chains. The ``reg_clk`` chain is
counted with ``reg_in`` and ``reg_out``, whose budgets it shares.

Each copy's worst port-path slack in the flat run (the worse of SS and FF), and
its smallest margin under each budget set (budget less the outside delay seen,
over all groups):

==========  ========  =========  =======  ========  ===============  ==============
copy        setup in  setup out  hold in  hold out  first budgets    new budgets
==========  ========  =========  =======  ========  ===============  ==============
u_stage0    +6.2      +52.8      +10.2    +23.4     -28.8 scan_in    +0.7 rst_n
u_stage1    +100.4    +53.5      +13.4    +32.1     -29.1 scan_in    +0.4 reg_in
u_stage2    +104.9    +75.4      +16.1    +15.8     -30.9 scan_in    +4.1 scan_in
u_stage3    +104.5    +67.5      +16.5    +41.7     -31.9 scan_in    +3.1 scan_in
u_stage4    +113.2    +33.9      +4.9     +8.3      -21.5 addr       +2.5 scan_out
u_stage5    +112.9    +34.5      +5.1     +28.8     -22.1 scan_in    +2.9 scan_out
u_stage6    +112.8    +34.4      +7.7     +15.9     -22.2 scan_in    +2.9 scan_out
u_stage7    +113.2    +34.1      +7.7     +23.9     -21.7 addr       +2.6 scan_out
==========  ========  =========  =======  ========  ===============  ==============

Slacks and margins are in ps. Every copy passes flat timing, so the first
budgets were met with slack inside the partition where the top took more than
its share.

What changes
------------

- ``addr_*`` and the ``clk`` scan inputs grow from 400 to 435 ps. The top's
  input port buffer takes about 50 ps at SS, and the clock paths of the top
  are twice as long as the partition's, so their 5% derates take more than the
  first budget allowed.
- ``op_*`` grows from 445 to 460 ps, set by stage 3.
- ``fwd_in_*`` grows from 630 to 660 ps, set by stage 0 alone, which takes
  ``chain_in`` from the south end. Every other copy sees 300 ps or less.
- ``fwd_out_*`` falls from 450 to 325 ps: the longest half link, on the
  diagonals, takes 321 ps.
- ``rst_n`` falls from 400 to 340 ps, ``reg_*`` inputs from 2.4 to 2.135 ns
  and ``reg_ack`` from 2.4 to 2.015 ns.

Before this run the top was routed once with hold repaired on global-route
parasitics. That layout padded 7,449 operand outputs with hold buffers, up to
six on one output, and its flat run saw 585.9 ps outside ``op_*`` (stage 3)
where the layout above sees 456.4 ps. The top was fixed first (see
``top-route-1.rst``), and the budgets come from the layout that is delivered.

Not checked
-----------

The partition constraints were not changed, so no partition run under the new
budgets was made. The partition's SPEF is the flow's own extraction, not the
one sign-off makes. Paths through the macros rest on their typical-only view
and are estimates.
