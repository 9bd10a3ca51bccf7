Top rebuild 2: register decode repair
=====================================

This run lays the 1.4 top out again from RTL in which the register decode
drives the partitions' address and data from a second register, loaded at
the same edge as the request. The constraints, the partition and its code 31
ECO are unchanged; the partition's netlist, DEF and SPEF, before and after
the ECO, came out equal to release 1.3's. Two faults of the top's flow that
the new layout's sign-off showed were fixed on the way (Layouts, below).

Cause and fix
-------------

The decode registered ``reg_req`` twice but ``reg_addr`` and ``reg_data``
once, while the partition samples request, address and data at one edge. A
request whose last high cycle at the top met the partition's take was
therefore carried out with the address and data of the next port cycle, a
write that no request asked for. That happens to a one-cycle request and to
a request dropped just as the quiet window or ``reg_rst_n`` ends. With
address and data on a second register, the partition takes all three from
one port cycle, and no latency changes. The top gains 49 ``reg_clk`` flops.

The testbench's ``quiet_window`` and ``reset_reg`` runs now abandon staging
writes around the take edge with a profile write parked on the port from
the drop on, and check by a header that the parked field stays off:

======================  =============================  =================
Run, 16 bits            Old decode                     Repaired decode
======================  =============================  =================
``quiet_window``        BENCH FAIL, 28 mismatches      BENCH PASS
``reset_reg``           BENCH FAIL, 10 mismatches      BENCH PASS
======================  =============================  =================

The first failures on the old decode::

    ERROR 2115.5 ns cycle 2377: one-cycle request to an idle port: stage 2 profile 0 field 0 was enabled by a write that was never requested
    ERROR 3019.8 ns cycle 3393: request held through reg_rst_n, dropped 6 edges after it: stage 2 profile 0 field 2 was enabled by a write that was never requested

On the repaired decode every run passes at 16, 32 and 64 bits on both
copies of the RTL, and the function checks of the top, the partition and
the partition after code 31 pass (lock, design, bench, mutants, coverage).

Layouts
-------

The top was laid out three times on the repaired RTL. Each later layout
fixes what sign-off or the flat checks found on the one before.

A. Commit 22f62c1, clean ``make signoff`` (99 minutes). The top's sign-off
   failed on clock slew, because the tree step held the register decode's
   root net before the tree builder ran, which then built no tree below it,
   so one buffer drove all 114 ``reg_clk`` flops of the top::

       clocks      slew/func/TT 345.7 ps (at most 60), u_reset_dist.port_rst_n$_DFF_P_/CLK; 114 of 4470 pins over
       electrical  slew/func/SS 3 pins over; worst u_reset_dist.port_rst_n$_DFF_P_/CLK 0.3592 ns (at most 0.32)

   The layout of top-rebuild-1 had the same tree step, so it had the same
   fault; its sign-off was never run.

B. Commit 1f9d4b4, working build. The root is held after the tree is built.
   With the three flops of the port reset synchronizer at the spine centre
   on it, the decode's tree took four levels and 183 ps and clocked the
   decode 140 ps behind the partitions' ``reg_clk`` registers, so those
   flops now hang on a buffer of their own, fed from the branch's nearest
   row. The decode's tree then had two levels (58.7 to 59.9 ps) and sign-off
   passed ``clocks`` and ``electrical`` (``--only clocks,electrical,slack``),
   but missed hold at FF::

       slack  hold/func/FF: -0.005532 ns (at least 0), scan_in[213] to u_station5.u_fields.field[14].data[9]$_DFF_P_/SI; 2 of 14280 endpoints miss

   Flat timing missed hold by 11.6 ps at 7 ends, all ``scan_in`` into
   station flops. The flow repairs hold with an 8 ps margin before the
   budget rounds, whose first round makes over 6,000 changes, and the
   rounds' flat session, held at the slow corner's registers, could not see
   the fast corner's reference. An earlier run of the flow that had been
   stopped also wrote into this build's round folders, so B's figures are
   indicative only.

C. Commit caf796f, clean ``make signoff``. Each budget round also lists the
   top registers fed from a top input port with under 8 ps of hold at FF,
   under the fast corner's own reference and under the flat pick, and pads
   them where setup at SS leaves room. Round 1 padded 29 of them, 23 with
   one buffer and 6 with two (worst -11.5 ps); rounds 2 and 3 found none. The
   rounds made 6,400, 22 and 1 changes.

The top's synthesis gives 9,484 cells without the partitions (9,378
before). The layout of C against top-rebuild-1:

==========================================  ======================  ======================
Target                                      top-rebuild-1           C
==========================================  ======================  ======================
budget gate, group margins below 2 ps       19, worst -17.2         28, worst -19.6
record: other half of the trunk             17 below                22 below
record: flat pick                           9 below, worst -5.0     12 below, worst -12.3
flat ``func``, SS setup / FF hold           +1.1 / -2.2 (3 ends)    +1.1 / +6.3
flat ``shift``, SS setup / FF hold          +306.5 / -2.2           +347.6 / +6.3
``clk`` from the top root, SS (595)         526.8                   538.1
``clk`` skew over both levels, SS (100)     45.2                    46.7
``reg_clk`` from the top root, SS (595)     497.9                   426.1
``reg_clk`` skew over both levels, SS       92.7                    55.3
SLVT share of the top (25%)                 not run                 6.7%
scan shift through the top's chains         not run                 PASS
==========================================  ======================  ======================

Arrivals midway between early and late on the extracted top of C, ps:

=========================================  =========  =========
Sinks                                      SS         FF
=========================================  =========  =========
top ``clk`` registers, mean (4,356)        517.3      328.6
partition ``clk`` pins, mean (8)           305.0      195.0
copies' ``clk`` registers, mean            502.4      313.1
top ``reg_clk`` registers, mean (114)      423.9      273.7
partition ``reg_clk`` pins, mean (8)       333.8      219.1
=========================================  =========  =========

The copies now run about 15 ps ahead of the top's registers at both
corners, where top-rebuild-1 had them within 5 ps. The branch's depth was
not changed.

Budget gate
-----------

Each copy's worst margin on C, ps, over both modes, setup at SS and hold at
FF:

==========  ========================  ========================  ========================
Copy        Top's own references      Other half of trunk       Flat pick
            (judged)                  (record)                  (record)
==========  ========================  ========================  ========================
u_stage0    -4.3 scan_out hold        -5.4 scan_out hold        +0.8 addr hold
u_stage1    -6.3 scan_out hold        -7.4 scan_out hold        -1.8 reg_in hold
u_stage2    -5.4 scan_out hold        -6.5 scan_out hold        -1.6 addr hold
u_stage3    -4.1 scan_out hold        -5.3 scan_out hold        +0.7 addr hold
u_stage4    -6.4 scan_out hold        -7.5 scan_out hold        -0.8 addr hold
u_stage5    -5.6 scan_out hold        -6.7 scan_out hold        -1.4 addr hold
u_stage6    -18.9 op setup            -17.0 op setup            -11.5 op setup
u_stage7    -19.6 op setup            -17.7 op setup            -12.3 op setup
==========  ========================  ========================  ========================

All 28 margins below 2 ps are ``op`` and ``scan_out``: ``op`` hold -9.1 to
-3.3 ps and ``scan_out`` hold -9.3 to -4.1 ps in every copy, ``op`` setup
-19.6 to +1.0 ps and ``scan_out`` setup -2.8 to +1.6 ps. The references are
``u_station2.u_fields.field[11].data[15]`` (SS),
``u_station3.u_fields.field[10].data[5]`` (TT) and
``u_station7.u_fields.field[6].data[13]`` (FF) for ``clk``, and
``u_reg_decode.stage_data[8]`` (SS, TT) and ``u_reg_decode.stage_data[9]``
(FF) for ``reg_clk``. Their window is still narrower than 4 ps, as in
top-rebuild-1, and the gate stays open (``signoff/pending``).

Sign-off
--------

Layout C, from the clean ``make signoff`` on caf796f (121 minutes, CI ran
in another clone beside it)::

    SIGNOFF PASS adf_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_stage_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: top-checks

``top-checks`` fails on ``top-budget-gate`` alone; every other own check of
the top passes, and so does every own check of the partition and its ECO
(``stage-checks``) and ``top-references-match``. The top's sign-off figures:
setup +25.9 ps at SS, hold +6.0 ps at FF, clock skew 50.7 ps, IR drop
1.01%, 30,062 cells placed, 0 drc markers beyond the stock blocks'. The
partition after its ECO: setup +21.7 ps, hold +12.5 ps, as in release
1.3.

What was not run
----------------

The kit's deck on M8, V8 and M9 of the merged top, ``signoff run
--release`` and the hand-off views were not run on this layout. The
budget gate's window derivation for ``op`` and ``scan_out`` was not made.

Picture
-------

.. image:: top-rebuild-2.png
   :width: 300

The top after its final step (``make build/top/final.png``).
