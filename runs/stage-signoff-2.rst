Stage partition: passing whole sign-off
=======================================

.. image:: stage-signoff-2.png
   :width: 240

The picture shows the routed partition that this run judged, the layout of
the rebudget, rebuilt from the committed flow.

The whole sign-off of ``adf_stage`` was run on the partition after the
rebudget, with the frozen RTL, six cores and ``--record``. It took 58 minutes.
A first whole run on the same layout was stopped after its slack check
failed, and the constraints were corrected before this one.

Command::

    signoff run signoff/adf_stage.toml -j 6 --record

Verdict
-------

``SIGNOFF PASS adf_stage: 28 passed``. Frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The record check wrote the run's
figures to runs/signoff.csv, which later runs are held to.

Lines from the report::

    PASS  slack        33 of 33 items passed, 838 s
    PASS  clocks       16 of 16 items passed, 1973 s
    PASS  drc          3 of 3 items passed, 3038 s
    PASS  ir           2 of 2 items passed, 3470 s
    PASS  gatesim      22 of 22 items passed, 3090 s
    PASS  mutants      2 of 2 items passed, 3372 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stopped run had failed only this item by then::

    FAIL  slack        32 of 33 items passed, 930 s
            fail hold/shift/FF: -0.001397 ns (at least 0), scan_in[24] to u_reg_port.held_data[8]$_DFFE_PP_/SI

Figures
-------

==========================  ============  ==========================
figure                      value         limit or goal
==========================  ============  ==========================
setup slack, func SS        +45.7 ps      0
hold slack, FF              +12.2 ps      0
clock latency (SS)          206 ps        350 ps (design target 250)
clock skew                  29.6 ps       the partition's 50 ps share
clock slew                  28.6 ps       60 ps
port skew                   17.9 ps       30 ps
static IR drop              0.67%         1.5%
power (workload)            37.7 mW       (none)
cell area (um2)             5,668         (none)
utilization                 57.8%         (none)
die area (um2)              20,295.4      at most 20,295.4 (goal)
lines, branches covered     100%, 100%    90%
mutants, all / control      100% / 100%   85% / 70%
headers per cycle           1.0           at least 1.0
operand latency             3 cycles      at most 5
DRC, router markers         0, 0          0
==========================  ============  ==========================

Diagnosis and fix
-----------------

**Shift-mode hold at scan_in[24].** The rebudget gave the functional mode
measured ``-min`` budgets, but the shift mode kept 0 ps on every port. The
last chain is clocked by ``reg_clk`` and takes the register port's budgets,
35 ps in the functional mode. The flow repairs hold in the functional mode,
where ``scan_en`` holds the scan inputs untimed, so the path from
``scan_in[24]`` into the chain's first flop was never padded, and with 0 ps
outside it missed by 1.4 ps at FF. Shift mode runs the same paths outside the
partition, so it now takes the functional ``-min`` budgets, and its ``-max``
stays 4.5 ns for the 10 ns shift clock. The layout did not change, since the
flow reads only the functional constraints.

**Mutants.** The survivor of the first run (bit 0 of the register port's
quiet counter stuck at 0) is caught by the new ``+test=quiet_window`` run,
which times each acknowledge at the top's ports against the latency of an
idle port. All 30 and all 20 control mutants are caught.

Not checked
-----------

Paths through the macros rest on their typical-only view and are estimates.
The macros are black boxes in drc and lvs. drc reads 45 of the partition's
221 windows, as the command chooses. The flow itself does not repair hold in
shift mode; sign-off's shift mode is the only check of those paths.
