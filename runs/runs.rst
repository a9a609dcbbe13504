Runs
====

Each run that decided something has its own record beside this table.
Slack is setup at the slow corner on core_clk; hold is the worst hold slack
of the run; overflow is global placement's density overflow unless marked as
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - place_eb16
     - placement
     - +119.7
     - 0
     - -10.1 (before the tree)
     - 0.194, routing 0 in a trial
     - not routed
     - 8,552 in a 152.98 x 102.71 um die
   * - cts_trial_eb16
     - clock tree (stock builder)
     - -25.8
     - -25.8
     - +13.8
     - not routed
     - not routed
     - not measured
   * - place_eb24
     - placement
     - +110.8
     - 0
     - -11.3 (before the tree)
     - 0.193
     - not routed
     - 9,156 in a 158.80 x 106.59 um die
   * - pass1_stock_tree
     - GDS and sign-off of layout and timing (stock tree, RTL of b462d25)
     - +6.0 (sign-off, slow corner)
     - 0
     - -13.2 (sign-off, fast corner)
     - routing 0
     - 97 (M6.W.2 and V7.M7.EN.1, in the grid)
     - 6,700 cells in a 158.55 x 106.43 um die
   * - eco_trial_pass1
     - ECO on pass1 (hold, slew)
     - -40.8 (sign-off, slow corner)
     - not measured
     - +9.0 (sign-off, fast corner)
     - routing 0
     - 96 (the grid's, unchanged)
     - 248 cells added
   * - signoff_trunk
     - GDS and the whole sign-off, planned trunk, RTL freeze 3ec1327
     - +13.8 (sign-off, slow corner)
     - 0
     - +6.5 (sign-off, fast corner)
     - routing 0
     - 12 (M4.W.3 on the trunk wires)
     - 6,654 cells in a 158.42 x 106.34 um die
   * - signoff_rebuild
     - make signoff from a clean checkout, both layout fixes (43bd9f8): SIGNOFF PASS
     - +20.8 (sign-off, slow corner)
     - 0
     - +6.0 (sign-off, fast corner)
     - routing 0
     - 0
     - 6,662 cells in a 158.42 x 106.34 um die
   * - scan_hold
     - clock tree and global route from the 43bd9f8 placement, chains in clock order with RVT launch flops
     - +5.2 (global route)
     - 0
     - not measured
     - routing 0
     - not routed
     - 9,619 (59% of the core)
   * - lane_reset_recovery
     - bench only (RTL with the Recovery restart, 9f21fd5)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco_hold15
     - ECO on the 43bd9f8 database: hold to 15 ps at the fast corner
     - not measured (route stopped)
     - not measured
     - not measured (route stopped)
     - 275 router violations at 90% of iteration 1 when stopped
     - not run
     - 718 cells added
   * - eco_hold15, second job
     - ECO on the c0e8ec1 build, neighbours' nets cleared: stopped after DRT-1231
     - not measured (route stopped)
     - not measured
     - not measured (route stopped)
     - 2,769 router violations in the retry's first iteration when stopped
     - not run
     - 596 cells added
   * - eco_hold15, third job
     - routed ECO on the release database: route did not converge
     - not measured (not extracted)
     - not measured
     - not measured (not extracted)
     - 89 router violations after 64 iterations
     - not run
     - 535 cells added
   * - eco_hold15, metal-free pass
     - two port buffers to RVT on the release database: ECO PASS, signed
     - +23.1 (stage's own timing, slow corner)
     - 0
     - +1.9 (stage's own timing, fast corner)
     - no wire routed
     - not run
     - 2 cells swapped, none added
   * - signoff_closure
     - GDS from a clean checkout of c0e8ec1, whole sign-off at 21b7067: SIGNOFF OPEN (die area)
     - +19.0 (sign-off, slow corner)
     - 0
     - +6.3 (sign-off, fast corner)
     - routing 0
     - 0 in the sign-off's draw; 4,681 with the platform's deck over the whole die
     - 6,344 um2 of cells in a 158.50 x 106.39 um die
   * - drc_full
     - the platform's DRC deck over the whole GDS of c0e8ec1 in 48 windows
     - not run
     - not run
     - not run
     - not run
     - 4,681 (739 front end, 3,868 on M1 to M5, 74 on vias)
     - not measured
   * - release_1_0
     - release 1.0 (60088b1): GDS from a clean checkout of 71c480c with the outline pinned, metal-free ECO, SIGNOFF PASS, views and both view checks passed
     - +23.1 (sign-off, slow corner)
     - 0
     - +1.9 (sign-off, fast corner)
     - routing 0
     - 0 in the sign-off's draw (two M5.W.3 edges before the trunk rule was narrowed)
     - 6,345 um2 of cells in a 158.42 x 106.34 um die
   * - release_1_0 (rebuilt)
     - release 1.0's sources rebuilt from a checkout of 5faeb19 on a new machine, empty build folder: SIGNOFF PASS and every own check
     - +23.1 (sign-off, slow corner)
     - 0
     - +1.9 (sign-off, fast corner)
     - routing 0
     - 0 in the sign-off's draw
     - 6,345 um2 of cells in a 158.42 x 106.34 um die
   * - drc_full (fixed stage)
     - the platform's DRC deck over release 1.0's GDS in 48 flat windows
     - not run
     - not run
     - not run
     - not run
     - 122,205, all in rules that the sign-off names as broken by stock blocks
     - not measured
   * - eco_framing (first routed result)
     - release 1.1 ECO on release 1.0's signed database, held-wire route; sign-off FAIL (frozen exceptions since listed, routing, drc, lvs with 39 open nets, parasitics, record)
     - +23.1 (sign-off, slow corner, 39 nets unextracted)
     - 0
     - +12.1 (sign-off, fast corner, 39 nets unextracted)
     - routing 155 (corner and end-of-line beside new wire)
     - 43 beyond the stock rules in the sign-off's draw; 142 with the deck over the whole die
     - 6,408 um2 of cells, 715 added and 78 removed
   * - eco_framing (release 1.1)
     - release 1.1 ECO by ``make eco-framing`` (cones on, six route rounds mended in place) on release 1.0's signed database: SIGNOFF PASS galliwasp-framing, 29 passed, and every own check
     - +22.3 (sign-off, slow corner)
     - 0
     - +13.6 (sign-off, fast corner)
     - routing 0 (the router's check: 0 beside routed nets after round 6)
     - 0 judged in the sign-off's draw; 122,300 with the deck over the whole die, all in rules that stock blocks break
     - 6,408 um2 of cells, 715 added and 78 removed, 1,722 nets rerouted
   * - release_1_2 (EB_DEPTH 24 trial)
     - floorplan of the repaired RTL at EB_DEPTH 24: floorplan check FAIL (57.5% against 56 within one point)
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - 57.5% of the frozen core in synthesized cells
   * - release_1_2 (first build)
     - GDS of 5e32126 (EB_DEPTH 20); ECO stage FAIL at its 1 ps hold target
     - not recorded
     - not recorded
     - +0.92 (stage's own timing, fast corner)
     - routing 0
     - not run
     - 1 cell swapped, none added
   * - release_1_2 (7ed73c7)
     - make signoff in a fresh clone: SIGNOFF PASS (lock not applicable outside the project's folder) and every own check; make views then remade the signed variant at 1 ps
     - +16.9 (sign-off, slow corner)
     - 0
     - +0.9 (sign-off, fast corner)
     - routing 0
     - 0 in the sign-off's draw
     - 6,305.5 um2 of cells in a 158.42 x 106.34 um die
   * - release_1_2 (release 1.2)
     - make signoff in a fresh clone of 3a2efd9: SIGNOFF PASS (28 passed, lock compared), signoff run --release SIGNOFF PASS (29 passed, record compared), every own check, views and both view checks passed
     - +16.9 (sign-off, slow corner)
     - 0
     - +0.9 (sign-off, fast corner)
     - routing 0
     - 0 judged in the sign-off's draw; 121,719 with the deck over the whole die, all in rules that stock blocks break
     - 6,305.5 um2 of cells in a 158.42 x 106.34 um die
   * - release_1_3 (aca3bdc)
     - layout from synthesis of the first gear change repair, stopped in detailed routing because its review found two regressions (design review, rows 32 and 33)
     - +2.2 (global route)
     - 0
     - +15.0 (global route)
     - routing 0 at global route
     - not finished
     - not measured
   * - release_1_3 (release 1.3)
     - layout from synthesis at 3930e03, make signoff at the release commit: SIGNOFF FAIL (27 passed, gatesim failed on one bench step's precondition from seed3), every own check, views and both view checks passed; release run not made
     - +21.4 (sign-off, slow corner)
     - 0
     - +3.7 (sign-off, fast corner)
     - routing 0
     - 0 judged in the sign-off's draw; 121,752 with the deck over the whole die, all in rules that stock blocks break
     - 6,310.9 um2 of cells in a 158.42 x 106.34 um die
   * - release_1_4 (f92424d)
     - layout from synthesis of the first form of the row 31 repair, stopped in its finishing step because its review found three ways in which that form split the gears for good (design review, rows 36 to 38)
     - +22.2 (global route)
     - 0
     - not measured
     - routing 0 at global route
     - not finished
     - not measured
   * - release_1_4 (release 1.4)
     - layout from synthesis at 80e5d70, make signoff at the release commit: SIGNOFF PASS (28 passed), every own check, views and both view checks passed; signoff run --release SIGNOFF PASS (29 passed, record compared)
     - +19.5 (sign-off, slow corner)
     - 0
     - +9.2 (sign-off, fast corner)
     - routing 0
     - 0 judged in the sign-off's draw; 121,958 with the deck over the whole die, all in rules that stock blocks break
     - 6,330.6 um2 of cells in a 158.42 x 106.34 um die
