Runs
====

Each row is one run that decided something. Setup is the slow corner (SS,
0.63 V, 100 C) with 5% derates and 27 ps of uncertainty, hold the worse of SS
and FF. Area is standard-cell area without macros, partitions, taps and fill.
A dash means the figure does not exist at that stage. The record of each run
gives its commands, its failing paths or report lines and what followed.

.. list-table::
   :header-rows: 1
   :widths: 16 9 15 9 7 12 8 6 9 12

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - sizing at 16, 32 and 64 bits
     - both
     - synthesis
     - met by the synthesis estimate
     - \-
     - \-
     - \-
     - \-
     - 4,201 (16 bits)
     - sizing
   * - partition, first placement
     - partition
     - detailed placement
     - +59.5
     - 0
     - -8.6 (ideal clocks)
     - \-
     - \-
     - 5,200
     - stage-route-1
   * - partition, first route
     - partition
     - routed, stream
     - +24.4
     - 0
     - +9.8
     - 0
     - 442
     - 5,708
     - stage-route-1
   * - partition, macro pairs apart
     - partition
     - routed, stream
     - +6.4
     - 0
     - +8.2
     - 0
     - 0
     - 5,805
     - stage-signoff-1
   * - partition, first whole sign-off
     - partition
     - sign-off
     - +7.4
     - 0
     - +6.2
     - 0
     - 0
     - 5,805
     - stage-signoff-1
   * - top, placement on the partition's views
     - top
     - detailed placement
     - +41.6
     - 0
     - \-
     - \-
     - \-
     - 3,207
     - top-route-1
   * - top, first route
     - top
     - routed, stream
     - +5.5
     - 0
     - +8.4
     - 0
     - 0
     - 3,824
     - top-route-1
   * - flat, first budgets
     - both
     - flat timing
     - +6.2
     - 0
     - +4.9
     - \-
     - \-
     - \-
     - rebudget
   * - top, own scan chains
     - top
     - routed, stream
     - +28.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,389
     - top-scan-1
   * - partition after the rebudget
     - partition
     - routed, stream
     - +37.3
     - 0
     - +12.5
     - 0
     - 0
     - 5,668
     - rebudget
   * - top after the rebudget
     - top
     - routed, stream
     - +11.6
     - 0
     - +8.1
     - 0
     - 0
     - 4,575
     - rebudget
   * - flat after the rebudget
     - both
     - flat timing
     - +32.4
     - 0
     - +5.3
     - \-
     - \-
     - \-
     - rebudget
   * - top, first whole sign-off
     - top
     - sign-off
     - +51.2
     - 0
     - +6.3
     - 0
     - 59,167 (drc)
     - 4,109
     - top-signoff-1
   * - partition, passing whole sign-off
     - partition
     - sign-off
     - +45.7
     - 0
     - +12.2
     - 0
     - 0
     - 5,668
     - stage-signoff-2
   * - top, new stream and grid
     - top
     - routed, stream
     - +26.1
     - 0
     - +8.1
     - 0
     - 0
     - 4,102
     - top-signoff-2
   * - flat, new top
     - both
     - flat timing
     - +22.4
     - 0
     - +1.6
     - \-
     - \-
     - \-
     - top-signoff-2
   * - top, passing whole sign-off
     - top
     - sign-off
     - +32.9
     - 0
     - +0.6
     - 0
     - 0
     - 4,102
     - top-signoff-2
   * - partition, closure rebuild
     - partition
     - routed
     - +47.0
     - 0
     - +8.7
     - 0
     - 0
     - 5,698
     - closure-1
   * - top, M8 and M9 grid, budget pass
     - top
     - routed
     - +22.9
     - 0
     - +8.1
     - 0
     - 0
     - 3,976
     - closure-1
   * - top, budget change round (branch)
     - top
     - routed, ECO
     - +27.5
     - 0
     - +8.1
     - 0
     - 0
     - \-
     - budget-eco-1
   * - partition, clean make signoff
     - partition
     - sign-off, PASS
     - +50.7
     - 0
     - +12.4
     - 0
     - 0
     - 5,698
     - signoff-1
   * - top, clean make signoff
     - top
     - sign-off, FAIL (crossings, drc)
     - +29.7
     - 0
     - +6.0
     - 0
     - 1,662 (drc, sampled)
     - 3,976
     - signoff-1
   * - flat, clean make signoff
     - both
     - flat timing
     - +17.9
     - 0
     - +5.9
     - \-
     - \-
     - \-
     - signoff-1
   * - top, stack landings and budget rounds
     - top
     - routed, budget rounds
     - +25.6
     - 0
     - +8.1
     - 0
     - 0 (router); kit deck: no width or enclosure marker
     - \-
     - closure-2
   * - partition, second clean make signoff
     - partition
     - sign-off, PASS
     - +50.7
     - 0
     - +12.4
     - 0
     - 0
     - 5,698
     - signoff-2
   * - top, second clean make signoff
     - top
     - sign-off, PASS
     - +40.3
     - 0
     - +6.4
     - 0
     - 0 (drc, sampled)
     - 4,022
     - signoff-2
   * - flat, second clean make signoff
     - both
     - flat timing
     - +29.0
     - 0
     - +8.1
     - \-
     - \-
     - \-
     - signoff-2
   * - top, die-edge strap ECO
     - top
     - ECO on the routed top, partial sign-off
     - +29.0 (flat)
     - 0
     - +8.1 (flat)
     - \-
     - kit deck on M8, V8 and M9: 2 before, 0 after
     - 4,022
     - eco-1
   * - partition and top, kit's deck on the delivered layouts
     - both
     - release 1.0 streams
     - \-
     - \-
     - \-
     - \-
     - kit deck, M4 to M9: partition 59,097 and top 698,538 markers, all in rules that stock blocks break
     - \-
     - deck-1
   * - partition, third clean make signoff
     - partition
     - sign-off, PASS
     - +50.7
     - 0
     - +12.4
     - 0
     - 0
     - 5,698
     - signoff-3
   * - top after the ECO, third clean make signoff
     - top
     - sign-off, PASS
     - +40.3
     - 0
     - +6.4
     - 0
     - 0 (drc, sampled)
     - 4,022
     - signoff-3
   * - flat after the ECO, third clean make signoff
     - both
     - flat timing
     - +29.0
     - 0
     - +8.1
     - \-
     - \-
     - \-
     - signoff-3
   * - release 1.1, ``--release`` at both levels
     - partition, top after the ECO
     - sign-off, PASS
     - +50.7, +40.3
     - 0
     - +12.4, +6.4
     - 0
     - 0 (drc, sampled)
     - 5,698, 4,022
     - release-1.1
   * - top rebuilt with every build input required
     - both
     - routed, ECO, views; byte-identical to release 1.1
     - not run
     - not run
     - not run
     - not run
     - 0 (drc, sampled; 60 of 402 windows on the changed straps)
     - not run
     - inputs-1
   * - partition, kit's deck on clips around the code 31 ECO
     - partition
     - ECO on the routed partition, streams
     - \-
     - \-
     - \-
     - \-
     - kit deck on 52 clips: M4.S.5 5,435 to 6,627, M5.S.5 1,618 to 2,297, GATE.S.1 11 to 33 (new in one clip)
     - \-
     - deck-2
   * - partition, select code 31 ECO on the routed layout
     - partition
     - patch, place, scan, repair, route, hold, final, views
     - +2.1 ps (flow); +21.7 ps (sign-off)
     - 0
     - +9.5 ps (flow); +8.0 ps (sign-off)
     - 0 (incremental)
     - 0 (router)
     - 5,731
     - eco-2
   * - both levels and both ECOs, fourth clean make signoff
     - both
     - sign-off of the released partition, the partition after its ECO and the top
     - partition +50.7, after ECO +21.7, top +40.4; flat +2.1 ps
     - 0
     - partition +12.4, after ECO +8.0, top +6.3; flat +8.1 ps
     - 0
     - 0 (drc, sampled)
     - 5,698, 5,731, 4,022
     - signoff-4
   * - release 1.2 candidate, ``--release`` on the partition after its ECO
     - partition
     - release bars on the clean run's build
     - +21.7 ps (sign-off)
     - 0
     - +8.0 ps (sign-off)
     - 0
     - 0 (drc, sampled)
     - 5,731
     - release-1.2
   * - partition, select code 31 ECO, second version
     - partition
     - patch, place, scan, repair, route, hold with reroute, final, views; kit deck on 60 clips
     - +1.1 ps (flow); +21.7 ps (sign-off)
     - 0
     - +12.7 ps (flow); +12.5 ps (sign-off)
     - 0 (incremental)
     - 0 (router); kit deck on clips: GATE.S.1 11 to 11, M4.S.5 5,599 to 6,797, M5.S.5 1,699 to 2,326
     - 5,732
     - eco-3
   * - both levels and both ECOs, fifth clean make signoff
     - both
     - sign-off of the released partition, the partition after its ECO and the top
     - partition +50.7, after ECO +21.7, top +39.9; flat +1.1 ps
     - 0
     - partition +12.4, after ECO +12.5, top +6.5; flat +8.1 ps
     - 0
     - 0 (drc, sampled)
     - 5,698, 5,732, 4,022
     - signoff-5
   * - release 1.2, ``--release`` on both ECO configurations
     - partition after its ECO, top after both ECOs
     - sign-off, PASS
     - +21.7, +39.9
     - 0
     - +12.5, +6.5
     - 0
     - 0 (drc, sampled)
     - 5,732, 4,022
     - release-1.2
   * - top, timing ECO, first attempt: swaps in the footprint under the references of the 1.2 top
     - top
     - swap, route, final; budget gate
     - +1.1 ps (flat)
     - 0
     - +8.1 ps (flat)
     - 0 (incremental)
     - 0 (router)
     - \-
     - eco-4
   * - top, timing ECO as released: round 1 swaps and 214 delay cells, round 2 swaps under round 1's references
     - top
     - two rounds of swap, place, route, final; budget gate; kit deck on 37 clips
     - +1.1 ps (flat); +32.8 ps (sign-off)
     - 0
     - +8.1 ps (flat); +3.7 ps (sign-off)
     - 0 (incremental)
     - 0 (router); kit deck on clips: V2.M3.AUX.2 23 to 25, V5.M6.AUX.2 281 to 287, M5.S.5 203 to 203
     - 4,034
     - eco-4
   * - every level and all three ECOs, sixth clean make signoff
     - both
     - sign-off of the released partition, the partition after its ECO, the top after both ECOs of 1.2 and the 1.3 top
     - partition +50.7, after ECO +21.7, top of 1.2 +39.9, top of 1.3 +32.8; flat +1.1 ps
     - 0
     - partition +12.4, after ECO +12.5, top of 1.2 +6.5, top of 1.3 +3.7; flat +8.1 ps
     - 0
     - 0 (drc, sampled)
     - 5,698, 5,732, 4,022, 4,034
     - release-1.3
   * - release 1.3, ``--release`` on the top after its timing ECO
     - top
     - release bars on the clean run's build
     - +32.8 ps
     - 0
     - +3.7 ps
     - 0
     - 0 (drc, sampled)
     - 4,034
     - release-1.3
   * - top rebuilt with its clock frames, on the partition after code 31 (working build)
     - top
     - budget gate under the top's own references; no sign-off run
     - flat +1.1 ps; budget gate 19 below 2 ps, worst -17.2 ps
     - 0
     - flat -2.2 ps (3 ends)
     - 3
     - not run
     - not run
     - top-rebuild-1
   * - top laid out again on the repaired register decode, clean make signoff (layout C)
     - top
     - sign-off, SIGNOFF PASS at both levels; budget gate missed
     - +25.9 (sign-off); flat +1.1; budget gate 28 below 2 ps, worst -19.6 ps
     - 0
     - +6.0 (sign-off, FF); flat +6.3
     - 1
     - 0
     - 4,049.6
     - top-rebuild-2
   * - top with the trunk and branch nets routed first and the clk branch's root chain set on the routed layout, clean make signoff
     - top
     - sign-off, SIGNOFF PASS at both levels; budget gate missed
     - +20.8 (sign-off); flat +1.1; budget gate 17 below 2 ps, worst -13.7 ps
     - 0
     - +5.9 (sign-off, FF); flat +6.2
     - 1
     - 0
     - 4,192.6
     - top-rebuild-3
