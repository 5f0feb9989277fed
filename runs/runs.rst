Runs
====

One line for each run that reached a stage. Setup figures are at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty); before the clock tree they use ideal clocks, so hold is not yet judged. Area is the standard-cell area after the stage, and utilization is that area over the core less the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS func / shift (ps)
     - TNS func (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2), utilization
   * - 01 trial synthesis
     - 9116541
     - slice, depth 16
     - synthesis
     - +3 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - 4,097 (logic), 31,802 cells
   * - 02 first placement
     - 9116541
     - slice
     - global placement
     - -94.3 / not run
     - -5,892
     - not judged
     - 20,799
     - not run
     - 5,826, 41.3%
   * - 02 first placement
     - 9116541
     - top
     - global placement
     - -504 / not run
     - not recorded
     - not judged
     - not run
     - not run
     - not recorded
   * - 02 placement with repair
     - a20f2d4
     - slice
     - placement, repair
     - +40.8 / +769.9
     - 0
     - not judged
     - 23,965
     - not run
     - 5,567, 39.5%
   * - 02 placement with repair
     - a20f2d4
     - ingress
     - placement, repair
     - +101.5 / +759.0
     - 0
     - not judged
     - not run
     - not run
     - 2,798, 42.4%
   * - 02 placement with repair
     - e1f30d3
     - top
     - placement, repair
     - +52.6 / +386.7
     - 0
     - not judged
     - not run
     - not run
     - 3,273 (own cells)
   * - 03 top IR
     - a20f2d4
     - top
     - floorplan, static IR
     - not timed
     - not timed
     - not judged
     - not run
     - not run
     - VDD 1.73%, VSS 2.38% drop

   * - 04 first route
     - f27eb05
     - slice
     - GDS
     - +15.8 / +744
     - 0
     - +5.5 ps FF
     - 29 at no reserve, allowed
     - 4,855 router
     - 6,401, 45.4%
   * - 04 first route
     - f27eb05
     - ingress
     - GDS, views
     - +9.3 / +697
     - 0
     - +24.2 ps FF
     - 0 at 25% reserve
     - 0 router
     - 4,158, 62.9%
   * - 04 first route
     - f27eb05
     - top
     - GDS
     - -339 / +669
     - -34,402
     - +7.2 ps FF
     - 48% of the die over, allowed
     - 446 router
     - 9.9% of the free core
   * - 05 slice sign-off
     - 1737827
     - slice
     - whole sign-off, FAIL
     - +44.9 (sign-off)
     - 0
     - -7.2 ps FF, 113 endpoints
     - not judged
     - 405 markers, 404 LVS shorts
     - 6,264, 45.4%
   * - 06 ingress sign-off
     - 7d2c701
     - ingress
     - whole sign-off, FAIL
     - setup and hold pass (sign-off)
     - 0
     - passes
     - not judged
     - 0 markers, LVS clean
     - 4,158, 62.9%
   * - 08 outline attempt
     - 43e783f
     - slice, rows of 7, 2 and 7
     - global route probe
     - +58.9 / +765.0 (placed)
     - 0
     - not judged
     - 49,897
     - not run
     - 5,601, 39.0% placed
   * - 08 outline attempt
     - 43e783f
     - slice, rows of 7, 2 and 7, 10 um wider
     - global route probe
     - +58.5 / +711.8 (placed)
     - 0
     - not judged
     - 46,604
     - not run
     - 5,628, 35.6% placed
   * - 08 outline attempt
     - 43e783f
     - slice, two rows, 149.04 um high
     - global route probe
     - +46.4 / +740.0 (placed)
     - 0
     - not judged
     - 5,562
     - not run
     - 5,574, 31.1% placed
   * - 09 top sign-off
     - f9b1318
     - top, layout of run 04
     - whole sign-off, FAIL
     - -304 (sign-off)
     - not recorded
     - +2.5 ps FF
     - not judged
     - 8,158 markers, 127 LVS shorts
     - 3,061 (own cells)
   * - 10 taller slice, first route
     - 7f2e0dd
     - slice
     - GDS, whole sign-off FAIL
     - +11.1 / +755.5
     - 0
     - +19.8 ps FF
     - 91 after repair, at 15% and 10% reserve
     - 0 router; sign-off DRC clean
     - 7,089, 39.6%
   * - 10 taller slice, second route
     - b303e20
     - slice
     - GDS, views, whole sign-off
     - +9.3 / +649.6
     - 0
     - +8.8 ps FF
     - as above
     - 0 router; sign-off DRC clean
     - 6,157, 34.4%
   * - 11 ingress, hold at FF alone
     - b303e20
     - ingress
     - GDS, views, whole sign-off PASS
     - +11.1 / +692.2
     - 0
     - +6.7 ps FF
     - 0 at 25% reserve
     - 0 router
     - 3,193, 48.3%
   * - 12 top with partition clock feeds
     - 960f5c6
     - top
     - GDS, whole sign-off FAIL (-66.7 ps setup at sign-off)
     - -27.5 / +474.6
     - -27.5
     - +28.5 ps FF
     - allowed, none left
     - 0 router
     - 4,204, 12.9% of the free core
   * - 13 slice with a strip column
     - 332bfb0
     - slice
     - placement, global-route probe
     - +45.0 / +781.3
     - 0
     - not judged
     - 58,657 (taller slice on the same probe 6,244)
     - not run
     - 41.7% placed
   * - 16 slice, closure
     - 6c40605
     - slice
     - GDS, views, whole sign-off PASS
     - +11.8 / +761.2 (sign-off +0.6)
     - 0
     - +8.2 ps FF (sign-off +7.1)
     - allowed, none left
     - 0 router; sign-off DRC clean
     - 6,162, 34.4%
   * - 16 ingress, closure
     - 6c40605
     - ingress
     - GDS, views, whole sign-off PASS
     - +11.1 / +692.2
     - 0
     - +6.7 ps FF
     - 0 at 25% reserve
     - 0 router
     - 3,193, 48.3%
   * - 16 top, closure
     - 6c40605
     - top
     - GDS, partial sign-off FAIL (-76.7 ps setup at sign-off)
     - -52.9 / +391.2
     - -592.0
     - +7.7 ps FF (sign-off +3.9)
     - allowed, none left
     - 0 router
     - 3,289, 10.1% of the free core
   * - 17 top, west-margin layers for 637 nets
     - not committed
     - top
     - detailed route, stopped
     - not judged
     - not judged
     - not judged
     - allowed
     - 17,527 router (11,769 after hold), at the west margin
     - not recorded
   * - 17 top, closure
     - b94c1bb
     - top
     - GDS, partial sign-off (-43.2 ps setup at sign-off)
     - -14.7 / +464.8
     - -29.6
     - +10.4 ps FF (sign-off +0.5)
     - allowed, none left
     - 0 router
     - 3,770, 11.6% of the free core
   * - 18 top survivors
     - 7b5c376
     - top (bench)
     - bench, one check added
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - 19 narrowed ingress partition
     - 8e16340
     - ingress_narrow
     - GDS, views, whole sign-off PASS
     - +7.2 / +679.3 (sign-off +13.9)
     - 0
     - +8.1 ps FF (sign-off +6.7)
     - not run
     - 0 router
     - 3,180, 51.5%
   * - 19 narrowed top
     - 8e16340
     - xbar_narrow
     - GDS, views, whole sign-off OPEN (slack, slew, clock slew, die area listed)
     - -18.8 / +562.9 (sign-off -47.4)
     - -28.4
     - +10.4 ps FF (sign-off +0.6)
     - allowed, none left
     - 0 router
     - 3,762, 18.9% of the free core
   * - 20 top, working build
     - b791c4c
     - xbar
     - GDS, partial sign-off (slew passes); release run FAIL on the listed slack and die area
     - -15.5 / +465.6 (sign-off -44.1)
     - -29.3
     - +10.4 ps FF (sign-off +1.2)
     - allowed, none left
     - 0 router
     - 3,769, 11.6% of the free core
   * - 20 narrowed top, working build
     - b791c4c
     - xbar_narrow
     - GDS, partial sign-off (slew and clock slew pass, frozen passes)
     - -16.9 / +562.7 (sign-off -45.8)
     - -32.7
     - +10.4 ps FF (sign-off +0.6)
     - allowed, none left
     - 0 router
     - 3,762, 18.9% of the free core
   * - 20 clean build, all levels
     - b791c4c
     - slice, ingress, xbar, ingress_narrow, xbar_narrow
     - ``make signoff`` from a clean clone: PASS, PASS, OPEN (setup, output setup, hold at FF, die area listed), PASS, OPEN (setup, output setup, die area listed)
     - top -16.5 / +469.1 (sign-off -43.7); narrowed top -16.7 / +567.3 (sign-off -45.6)
     - top -25.8; narrowed top -35.6
     - top +10.4 ps FF (sign-off -0.8); narrowed top +10.4 ps FF (sign-off +0.5)
     - allowed, none left
     - 0 router, 0 DRC markers at every level
     - top 3,736, 11.5%; narrowed top 3,735, 18.7% of the free core
   * - 21 slice, hold once after routing
     - 41ed0af
     - slice
     - GDS, whole sign-off PASS (27 passed)
     - +25.2 / +759.0 (sign-off +24.8)
     - 0
     - sign-off +6.6 ps FF
     - allowed, none left
     - 0 router; sign-off DRC passes
     - 5,927.5, 33.08%; 2,447 hold cells
   * - 21 top, trials 1 to 7
     - not committed
     - xbar
     - GDS and partial sign-off each; see runs/21
     - sign-off -35.6 to -319
     - 
     - sign-off -7.5 ps to met
     - up to 28,008 after the repair's incremental route (trial 3)
     - 0 router
     - 
   * - 21 top, setup and hold ECOs
     - 41ed0af
     - xbar
     - GDS, whole sign-off OPEN (28 passed; open: goals, die area listed)
     - +18.5 / +511.5 (sign-off +3.3)
     - 0
     - sign-off +9.1 ps FF
     - allowed, none left
     - 0 router; sign-off DRC passes
     - 3,705.7, 11.4% of the free core; 1,177 hold cells
   * - 21 narrowed top
     - 41ed0af
     - xbar_narrow
     - GDS, whole sign-off OPEN (28 passed; open: slack, goals, both listed)
     - (sign-off -2.8, 1 endpoint, listed)
     - 
     - sign-off +9.1 ps FF
     - allowed, none left
     - 0 router
     - 3,734.3, 18.7% of the free core
   * - 22 clean build, base levels
     - e20b983
     - slice, ingress, xbar
     - ``make signoff`` from a clean clone: PASS (26 passed), PASS (25), OPEN (27 passed; open: goals, die area listed)
     - as run 21: slice sign-off +24.8, ingress +13.8, top +3.3
     - 0
     - as run 21: sign-off +6.6, +6.1, +9.1 ps FF
     - as run 21
     - 0 router, 0 DRC markers
     - as run 21
   * - 22 narrowed ingress, 80 ps scan minimum
     - e20b983
     - ingress_narrow
     - GDS, views, ``make signoff`` PASS (27 passed)
     - +0.3 / +686.5 (sign-off +3.7 / +695.2)
     - 0
     - +8.0 ps FF (sign-off +6.2)
     - not run
     - 0 router
     - 3,196.7, 51.5%; 2,725 hold cells
   * - 22 narrowed top
     - e20b983
     - xbar_narrow
     - GDS, ``make signoff`` OPEN (28 passed; open: goals, die area listed)
     - +23.8 / +665.3 (sign-off +12.4 / +642.5)
     - 0
     - +8.0 ps FF (sign-off +9.1)
     - allowed, none left
     - 0 router
     - 3,743.7, 18.8% of the free core; 1,629 hold cells
   * - 23 narrow M7 straps, four attempts
     - 44dd3fb (flow/xbar/pdn_chip_tracks.tcl)
     - xbar
     - detailed route, not closed
     - not judged
     - not judged
     - not judged
     - up to 72 gcell edges over
     - 98 to over 1,000 router
     - not recorded
   * - 23 base top, credit gate, stage removal
     - e56d0cd
     - xbar
     - GDS, sign-off FAIL (26 passed; clocks, electrical; open: goals)
     - sign-off setup passed (ECO check +2.77)
     - 0
     - passed
     - 3 gcell edges over
     - 0 router
     - not recorded
   * - 24 base top, moved register on a near leaf
     - 0d1072d
     - xbar
     - GDS, sign-off FAIL (26 passed; failed: clocks on its stale pending row, electrical one pin at 324.1 ps; open: goals)
     - sign-off +9.9 / +442.4 (ECO check +13.22)
     - 0
     - sign-off +6.2 ps FF
     - not recorded
     - 0 router
     - 3,839.9 (sign-off)
   * - 24 narrowed top
     - 0d1072d
     - xbar_narrow
     - GDS, sign-off: FAIL (26 passed; power, ir and levels could not run: the narrowed ingress partition was not signed off in this working build; open: goals)
     - sign-off +13.0 (ECO check +13.22)
     - 0
     - sign-off +6.4 ps FF
     - not recorded
     - 0 router
     - 3,857.2 (sign-off)
   * - 25 clean build, slew ECO rounds
     - 13e6cf8
     - slice, ingress, ingress_narrow
     - ``make signoff`` from a clean clone: PASS (26 passed), PASS (25), PASS (27); GDS as runs 22 and 23
     - sign-off +24.8, +13.8, +3.7
     - 0
     - sign-off +6.6, +6.1, +6.2 ps FF
     - as run 22
     - 0 router, 0 DRC markers
     - as run 22
   * - 25 base top, five slew ECO rounds
     - 13e6cf8
     - xbar
     - GDS, ``make signoff`` OPEN (27 passed; open: goals, die area listed)
     - sign-off +14.9 / +442.8 (ECO check +12.68)
     - 0
     - sign-off +6.2 ps FF
     - not recorded
     - 0 router, 0 DRC markers
     - 3,799.9 (sign-off); 23,778 cells of its own; 1,065 hold cells (flow), 794 of them from the hold ECO
   * - 25 narrowed top
     - 13e6cf8
     - xbar_narrow
     - GDS, ``make signoff`` OPEN (28 passed; open: goals, die area listed)
     - sign-off +14.9 / +593.0 (ECO check +12.39)
     - 0
     - sign-off +6.3 ps FF
     - not recorded
     - 0 router, 0 DRC markers
     - 3,823.8 (sign-off); 24,059 cells of its own; 1,333 hold cells (flow), 59 of them from the hold ECO

Overflow is the global router's count over M2 to M6 with a 25% capacity reserve, from a probe run after placement, unless the row says otherwise.
