Runs
====

Figures at SS with the 5% derates and 10% on the SRAMs, placement parasitics and ideal clocks. Area is the
standard-cell, tap and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core / clk_fab (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`first_placement`
     - detailed placement
     - +36.7 / +98.3
     - 0
     - +1.5 (ideal clocks)
     - not measured
     - not run
     - 54.0% of 39,781 um2

   * - :doc:`second_placement`
     - detailed placement
     - +51.7 / +54.3
     - 0
     - +1.3 (ideal clocks)
     - 93,970 (M6 10,562), see :doc:`congestion_first`
     - not run
     - 54.3% of 35,670 um2

   * - :doc:`clean_checkout`
     - detailed placement
     - +42.8 / +109.8
     - 0
     - +3.1 (ideal clocks)
     - not measured
     - not run
     - 54.3% of 36,407 um2

   * - :doc:`congestion_second` (third placement, 9a9f4fc)
     - detailed placement
     - +35.6 / +110.3
     - 0
     - +2.6 (ideal clocks)
     - not measured (GRT-0229)
     - not run
     - 54.2% of 36,407 um2

   * - :doc:`clock_tree_first`
     - clock tree and repair
     - met at both clocks (placement parasitics)
     - 0
     - +8.2 at FF
     - 163,577 at stock reserves
     - not run
     - 57.6% of 36,407 um2

   * - :doc:`congestion_second` (flow global route)
     - global route
     - -257.8 (global-route parasitics)
     - -8,105
     - -111.8
     - 54,056 (M2 16,149, M4 28,645, M6 8,858)
     - not run
     - 57.6% of 36,407 um2

   * - :doc:`first_route`
     - detailed route (2 iterations), GDS
     - see sign-off run
     - see sign-off run
     - see sign-off run
     - 54,056 at global route
     - 278,462 (router's check)
     - 57.6% of 36,407 um2

   * - :doc:`signoff_first`
     - full sign-off run on the GDS
     - -425.5 at SS (extracted)
     - see record
     - -105.9 at FF
     - 54,056 at global route
     - 278,462 markers, 17 deck rules, 1,921 shorts
     - 57.6% of 36,407 um2

   * - :doc:`congestion_third` (Trial B, commit 4164473)
     - global route
     - -25.0 (global-route parasitics)
     - -218
     - -23.0
     - 2,721 (M2 1,406, M4 909, M6 404)
     - not run
     - 20,294 um2, 56% (flow's figure after the tree)

   * - :doc:`congestion_third` (Trial C)
     - global route
     - -27.4 (global-route parasitics)
     - -381
     - -25.2
     - 123 (M2 87, M4 17, M6 19)
     - not run
     - 20,312 um2, 56% (flow's figure after the tree)

   * - :doc:`signoff_clean_attempts` (clean checkout, 4164473)
     - detailed route, stopped in the 1st iteration
     - -19.1 (global-route parasitics)
     - -594
     - -16.0
     - 2,040 (M2 1,064, M4 643, M6 329)
     - 128,927 after the 0th iteration (router's check)
     - not measured

   * - :doc:`congestion_third` (Trial C, detailed route)
     - detailed route, converged in 12 iterations
     - -42.4 at SS (platform extraction, before repair)
     - -1,489
     - -32.8 at FF
     - 123 at global route
     - 0 (router's check); deck not run
     - not measured

   * - :doc:`signoff_clean` (clean checkout, 4e8b6e2)
     - full sign-off run on the GDS, no repair after routing
     - -15.3 at SS (extracted, sign-off)
     - -43.6 (5 endpoints)
     - -25.8 at FF (75 endpoints)
     - 105 (M2 74, M4 19, M6 12)
     - 0 (router's check); deck, LVS and routing clean
     - 17,337 um2 of cells, 57.3% of 36,407 um2 with macros

   * - :doc:`repair_order` (tree database of 4e8b6e2, repair at global route)
     - global route
     - -37.8 (flow-only scan-enable path; functional paths met)
     - see record
     - +8.0
     - 105
     - not run
     - +0.4% (321 buffers)

   * - :doc:`closure_run_1` (clean checkout, 7e5e08a, stopped)
     - detailed route, stopped at its 17th iteration
     - +0.7 (global-route parasitics, after repair)
     - 0
     - +3.9
     - 248 (first global route)
     - 23 (router's check, not converged)
     - 20,805 um2 of cells after the tree, 57%

   * - :doc:`closure_run_2` (clean checkout, ee2bf95, then 8a24403)
     - sign-off, SIGNOFF FAIL (hold at one endpoint, slew, IR drop, RTL
       comparison)
     - setup met at sign-off (+4.1 from the global routes after repair)
     - 0
     - -41.6 at FF, one endpoint (+7.8 from the global routes)
     - 139 (first global route)
     - 0 after 14 iterations, then 0 after 12 for the route of every net;
       sign-off's DRC, LVS and routing pass
     - 20,098 um2 of cells after placement, 55%

   * - :doc:`closure_run_3` (clean checkout, 1285037, then 70d5e14;
       stopped)
     - repair after routing; the route of every net that followed it was
       stopped, sign-off not run
     - -32.6 at the first extraction, +4.5 after 18 threshold-voltage
       swaps (+21.6 from the global routes after repair)
     - 0 after the swaps
     - +6.7 at the first extraction at FF (+7.6 from the global routes)
     - 355 (first global route)
     - 1 (router's check after 30 iterations, an M3 short against a
       supply via stack)
     - 20,205 um2 of cells after placement, 55%

   * - :doc:`closure_run_4` (clean checkout, 74f2c69, then 234149f and
       61fdb06)
     - full sign-off run on the GDS, after the repair after routing
     - +13.8 at SS (extracted, sign-off; clk_core)
     - 0
     - +0.12 at FF
     - 191 (first global route)
     - 0 (router's check after 20 iterations); deck: 18 markers of
       M6.W.2 (the supply straps), LVS and routing clean
     - 19,324 um2 of cells, 62.3% of the core

   * - :doc:`signoff_release` (closure run 4's build, straps cut, 47f6e63)
     - ``make signoff``: SIGNOFF PASS; ``make release`` beside it: timing
       audits past their time-out
     - +13.8 at SS (extracted, sign-off; clk_core)
     - 0
     - +0.12 at FF
     - 191 (first global route)
     - 0 (router's check after 20 iterations); deck clean on 80
       windows, LVS and routing clean
     - 19,324 um2 of cells, 62.3% of the core

   * - :doc:`release_1_0` (closure run 4's build, fe835ed, release 1.0)
     - ``make signoff``: SIGNOFF PASS; ``make release``: SIGNOFF PASS
       (29 checks, record compared)
     - +13.8 at SS (extracted, sign-off; clk_core)
     - 0
     - +0.12 at FF
     - 191 (first global route)
     - 0 (router's check after 20 iterations); deck clean on 80
       windows, LVS and routing clean
     - 19,324 um2 of cells, 62.3% of the core

   * - :doc:`clean_checkout_1_0` (clean checkout of 4b1f9a9, release 1.0's
       flow inputs)
     - full sign-off run on the GDS: SIGNOFF FAIL (routing, LVS)
     - +13.0 at SS (extracted, sign-off)
     - 0
     - +3.47 at FF
     - 191 (first global route)
     - 4 (router's check after 30 iterations, two of them shorts to the
       supply); deck clean on 80 windows
     - as closure run 4

   * - :doc:`closure_run_5` (014c59c, tree and later f4ee9e9)
     - detailed route, then the extraction of the repair after routing;
       the route of every net that its 12 hold buffers started was stopped
     - +6.0 at SS (first extraction); +17.4 from the global routes after
       repair
     - 0
     - -5.78 at FF on 12 scan inputs (first extraction); +8.0 from the
       global routes after repair
     - 111 (first global route)
     - 0 (router's check after 21 iterations; 4 M3 shorts in supply via
       stacks from the 16th to the 20th)
     - 18,719 um2 of cells after the tree

   * - :doc:`closure_run_6` (clean checkout of c9fa482, one start)
     - sign-off of the routed block; the repair after routing changed
       nothing
     - +11.5 (sign-off, worst mode and corner)
     - 0
     - +2.5 at FF (sign-off)
     - 86 (first global route)
     - 0 (router's check after 14 iterations, none past the 13th)
     - 19,409.5 um2 of cells (sign-off)

   * - :doc:`closure_run_7` (clean checkout of c5737a4, one start,
       release 1.1)
     - ``make signoff``: SIGNOFF PASS (28 checks); the repair after routing
       changed nothing
     - +33.6 at SS (sign-off)
     - 0
     - +2.72 at FF (sign-off)
     - 81 (first global route)
     - 0 (router's check after 15 iterations, 23 after the tenth); deck
       clean on 80 windows, LVS and routing clean
     - 19,441.1 um2 of cells (sign-off)

   * - :doc:`release_1_1` (closure run 7's build, 52985ab, release 1.1)
     - ``make signoff``: SIGNOFF PASS; ``make release``: SIGNOFF PASS
       (29 checks, record compared)
     - +33.6 at SS (sign-off)
     - 0
     - +2.72 at FF (sign-off)
     - 81 (first global route)
     - 0 (router's check after 15 iterations, 23 after the tenth); deck
       clean on 80 windows, LVS and routing clean
     - 19,441.1 um2 of cells (sign-off)

Records that decided something without a full run: :doc:`band_regions`, :doc:`power_grid`, :doc:`check_floorplan`, :doc:`clock_gate_split`, :doc:`commit_depth`, :doc:`congestion_first`,
:doc:`clock_tree_first`, :doc:`sram_clock_buffers`, :doc:`eco_first`, :doc:`eco_route`,
:doc:`surviving_mutants`, :doc:`drc_draws`, :doc:`route_repeat`, :doc:`line_faults`.
