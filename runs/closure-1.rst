Closure: port budgets, hold in both modes and the top's grid
============================================================

Both levels were rebuilt three times in this round, each time from the
committed flow with the thread counts pinned, and judged by ``make
flat-rebudget``, ``make flat-timing`` and the flows' own reports. The last
build is the one that the clean ``make signoff`` run of commit 3ade370
rebuilds (runs/signoff-1.rst).

Why the top padded the partition inputs
---------------------------------------

The partition closed hold under its ``-min`` budgets with room to spare. On
its own, at FF, ``addr_valid`` had 18.3 ps of hold slack under its 15 ps
budget. At the top, the same input fell 1.3 ps short of the fast view's hold
requirement with no pad, so the top's hold repair added a buffer of about
17 ps at FF and 40 ps at SS, which took ``addr`` past its 405 ps ``-max``
budget in every copy::

    partition alone, FF:   15.00  124.22 v input external delay
                            7.96  149.57   library hold time
                                   18.33   slack (MET)
    top, FF, no pad:      221.53 ^ u_stage0/clk
                            8.00   clock uncertainty
                           92.64   library hold time (fast view)
                          322.17   data required time, against 320.87 arriving

The view holds no clock uncertainty, and the top adds its own 8 ps once, so
uncertainty is not counted twice. The difference is the top's clock path.
The partition's clock pin sits about 220 ps down the top's trunk, whose 5%
on-chip variation is about 20 ps at FF between early and late. An input that
is launched from a port earns no reconvergence credit for that trunk, and the
partition's own timing never sees it. The top's 8 ps hold margin comes on
top.

What changed
------------

- The partition's flow repairs its ``clk`` inputs (address, forwarded operand,
  scan) as if their ``-min`` budgets were 20 ps lower. The fast view's hold
  requirement at ``addr_valid`` fell from 80.1 to 56.4 ps at the smallest
  slew, and the top stopped padding the address inputs.
- In ``func`` the scan inputs keep only their hold check, with a
  ``-setup`` false path proved by sign-off's equivalence check at each level
  (``scan_en`` held at 0 against RTL that reads no ``scan_in``). Their
  ``-max`` budget now stands in ``shift`` only. The flow and the views still
  time them for setup in ``func``, so one hold repair covers ``shift``.
- The top's tree step holds the partition pins to their budgets. It pads a
  pin under its ``-min`` where the ``-max`` leaves room, weakens the port
  buffer where it does not, and upsizes the top's buffers ahead of a pin over
  its ``-max``. It counts outside delays as ``flat-rebudget`` does, from the
  copy's clock pin plus the mean latency inside, which the views step now
  writes for each corner.
- The top's grid moved to M8 and M9. Via stacks join the partitions' M6
  supply pins and the top's M5 and M6 straps, and M7 carries supply only as
  their landings. The M9 pitch of 11.988 um puts a strap pair on every
  partition's centre. The floorplan check now fails on any supply shape on
  M7 beyond a via landing (355 such shapes on the previous layout).
- Each level's final step reports hold in ``shift`` too.

Results
-------

``make flat-rebudget``, margins below 0 under the partition budgets, in ps:

==============================  ===============================  ======================================
layout                          setup                            hold
==============================  ===============================  ======================================
previous (signed-off) layouts   addr -27.3 to -40.8 (8 copies)   scan_in -0.3 to -3.7 (4 copies)
partition allowance, old grid   fwd_in -15.6, fwd_out -30.6,     addr -0.6, rst_n -15.2 to -22.8,
                                -26.0                            reg_out -10.9 to -13.7
budget pass (pads), old grid    fwd_out -39.5, -6.8              addr -0.1, -0.3, reg_out -9.5 to -12.8
budget pass, new grid (final)   op -2.0 to -8.5, scan_out -6.0   addr -8.4 to -14.0, rst_n -19.4,
                                to -12.3, fwd_in -7.2,           -19.9, reg_out -9.1, -9.8
                                fwd_out -16.6
==============================  ===============================  ======================================

The first row is read with this round's constraints, in which the scan
inputs have no ``-max`` budget in ``func``. Under the old ones the same
layout also missed ``scan_in`` by up to 49.7 ps.

Flow reports of the final build:

============================  ===========  ===========
figure                        partition    top
============================  ===========  ===========
setup WNS, SS                 +47.0 ps     +22.9 ps
hold, FF, ``func``            +8.7 ps      +8.1 ps
hold, FF, ``shift``           +7.7 ps      +5.8 ps
router DRC                    0            0
============================  ===========  ===========

The grid alone, routed on the partition of the previous layout, read a static
drop of 0.805% on VDD and 0.588% on VSS in sign-off's ir check (``--only ir``),
against 1.237% with M7 straps.

What stays open
---------------

The budget pass runs before global routing, and the repairs that follow see
the partition's timing views, not its budgets, so they undo part of it. The
margins moved by up to 20 ps from one build to the next. The pass has to run
again on the routed top, as a scripted ECO judged in the flat session that
``flat-rebudget`` uses. Two measurements also disagree with the top's own
timing: the flat session takes the mean of every register, the copies'
included, as the reference of the top's port delays (about 30 ps later than
the top's own ``reg_clk`` registers), and the latency written by the views
step is taken with an ideal slew at the clock pin. The new via stacks were
first seen by sign-off's drc in the clean run, which found their landings on
M6 and M7 too wide (runs/signoff-1.rst).
