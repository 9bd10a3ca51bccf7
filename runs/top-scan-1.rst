Top: scan chains of the top's own flops
=======================================

The top's 4,421 flops (stations, register decode and reset distribution)
were swapped for scan flops after the taps and stitched by location after
placement, and the top was taken again to a routed, filled layout. The two
synchronizer first stages (``u_reset_dist.u_core_sync`` and
``u_reset_dist.u_port_sync``) keep their plain flops and stay out of every
chain, so no chain can end on one.

Commands::

    make top-place top-check top-final
    make scan-shift SCAN_NETLIST=build/top/final.v SCAN_CHAIN_FILE=build/top/scan_chains.txt \
        SCAN_TOP=adf_top SCAN_MORE=build/stage/final.v

Chains
------

The ``clk`` flops are cut along a serpentine of 5 um bands up the spine into
equal groups, and each chain starts at the flop nearest its scan input.
``build/top/scan_chains.txt`` lists the 200 partition chains under their top
ports as well, since they pass the top through port buffers only.

=========  =======  ======  ============  =================================
ports      clock    chains  flops         port places
=========  =======  ======  ============  =================================
0 to 199   both     200     as partition  beside each partition
200-217    clk      18      241 or 242    south end 4, west channels 3/4/3,
                                          north end 4
218        reg_clk  1       64            north end
=========  =======  ======  ============  =================================

What failed and what was changed
--------------------------------

The first stitch kept the port places of the earlier floorplan, with all top
scan inputs in the two southern channels and all scan outputs in the two
northern ones. Chains at the spine ends then ran up to 380 um to their ports,
and placement with repair ended 193 ps short::

    scan_out[200] (output)                462.00  655.03 -193.03 (VIOLATED)
    u_station6.u_fields.field[31].data[1]$_DFF_P_/SI  800.06  933.81 -133.75 (VIOLATED)

     50.17  406.88 ^ scan_in_213_port_buffer/Y (BUFx4_ASAP7_75t_R)
     76.59  483.47 ^ load_slew11621/Y (BUFx3_ASAP7_75t_R)
    124.67  907.91 ^ load_slew11625/Y (BUFx2_ASAP7_75t_R)

Each chain's port pair now goes to the spine end or channel end nearest the
middle of its stretch of the spine, and the stitch gives the groups the ports
in the same south-to-north order. Placement then met timing, with 16.4 ps left
on ``scan_out[206]``.

=============================  ============  ============
figure                         no top scan   top chains
=============================  ============  ============
routed setup WNS, SS           +5.5 ps       +28.9 ps
routed TNS                     0             0
routed hold                    +8.4 ps       +8.1 ps
router DRC                     0             0
top area (um2)                 3,824         4,389
hold buffers                   530           2,281
flat setup, func SS            +6.2 ps       +34.2 ps
flat hold, func FF             +4.9 ps       +2.2 ps
top ``clk`` port to register   539.5 ps      533.8 ps
skew, both levels, SS          59.2 ps       44.8 ps
=============================  ============  ============

Most new hold buffers sit on the scan links: 1,573 drive a scan input
directly and 627 more stand in strings ahead of those. The routed step now
runs on four threads. The later figures also rest on the partition as rerouted
with its macros two halos apart, which the run without top scan did not have.

Scan shift
----------

The simulation shifts all 219 chains. The 19 top chains pass, and so do the
partition chains that do not invert. The 88 others fail with 64 of 64 bits
wrong, which are exactly the 11 inverting chains of each copy (2, 4, 6, 8, 10,
13, 15, 17, 19, 21 and 23)::

    chains: warning: chain 2 ends at undriven net net5948
    FAIL chain 2 (clk, 241 flops, not inverting): 64 of 64 bits wrong
    ERROR: tests/scan_shift_tb.v:115: SCAN FAIL: 88 of 219 chains shifted wrongly

The chain tracer reads only the top netlist, stops at the partition's
``scan_out`` pin and so counts no inversion inside the partition. With the
inversion of each partition chain traced in ``build/stage/final.v`` and
the same bench, netlists and cell models, all 219 chains shift (SCAN PASS).
The check passes at the top once the tracer follows a chain into the netlists
given in ``SCAN_MORE``.

Not checked
-----------

The top's floorplan check does not look at the chains. The early sign-off
run and the whole sign-off of the top were not run here.
