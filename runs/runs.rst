Runs
====

Each row is one run of the flow. The figures are the flow's own reports at the stage reached, at the SS
corner with 5% derates, the 3% setup uncertainty and the SRAMs' 10% derate. A dash means the stage that
measures the figure was not reached. Area is the standard-cell and macro area that report_design_area gives.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - working tree of 14:32, not committed
     - detailed placement
     - -218.4
     - -180,488.9
     - -
     - -
     - -
     - 19,562 (57%)
     - run001_first_synthesis.rst
   * - 002
     - commit 97e0174
     - detailed placement
     - +9.0
     - 0.0
     - -
     - -
     - -
     - 18,458 (54%)
     - run002_placement_met.rst
   * - 003
     - commit 97e0174, outline resized
     - detailed placement
     - +6.2
     - 0.0
     - -
     - -
     - -
     - 18,363 (56%)
     - run003_outline_resized.rst
   * - 004
     - snapshot of 16:43, before commit 1ae42b2
     - global route (detailed route not converged)
     - -1.1
     - -2.2
     - +16.7 / +11.2 / +5.0 (SS / TT / FF)
     - 0
     - -
     - 67,486 cells, 57%
     - run004_first_clock_tree.rst
   * - 005
     - commit 97e0174, bottom row dropped
     - detailed placement
     - +3.6
     - 0.0
     - -
     - -
     - -
     - 18,473 (56%)
     - run005_bottom_row.rst
   * - 006
     - commit 97e0174
     - global route, first attempt; its detailed route stopped in the second pass at 20,448 violations
     - -1.3
     - -1.3
     - -12.2 at FF (one endpoint)
     - 0
     - 20,448 (router, first pass)
     - 19,324 (59%)
     - run006_first_full_pass.rst
   * - 006
     - commit 97e0174, layer adjustments raised
     - global route, second attempt
     - +1.3
     - 0.0
     - +24.7 / +13.5 / +3.2 (SS / TT / FF)
     - 0
     - -
     - 19,343 (59%)
     - run006_first_full_pass.rst
   * - 006
     - commit 97e0174, layer adjustments raised
     - detailed route (10 markers left, floorplan faults)
     - -
     - -
     - -
     - 0
     - 10 (router)
     - -
     - run006_first_full_pass.rst
   * - 007
     - commit 97e0174, five clock-tree trials on the placement of run 006
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - run007_clock_tree_trials.rst
   * - 008
     - commit 97e0174; flow of commit 80de7d2, from a clean clone
     - detailed route, ECO, fill, GDS, views and the whole sign-off (``make signoff``)
     - +1.1 (routed, extracted, before the ECO)
     - 0.0
     - +23.2 / +14.0 / +3.6 (SS / TT / FF, routed, before the ECO)
     - 0
     - 0 (router)
     - 19,539 (60%) at global route
     - run008_clean_signoff.rst
   * - 009
     - commit 97e0174; flow of commit 07d6c07 from a clean clone, ECO onward at d82bd63
     - detailed route, ECO, fill, GDS, views and the whole sign-off (SIGNOFF PASS)
     - +11.6 (sign-off, after the ECO)
     - 0.0
     - func +23.0 / +13.3 / +4.1, shift +23.0 / +13.3 / +0.7 (SS / TT / FF, sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 19,606 (60%) at global route
     - run009_shift_hold_and_slew.rst
   * - 009 trials
     - run 009's repair and tree databases, flow being written
     - global route: rebalance trials A to C, the axi_clk chain search, the shift session
     - -
     - -
     - shift FF -8.0 to +11.7 after the shift session (368 cells)
     - 0
     - -
     - -
     - run010_clock_rebalance.rst
   * - scan order trial
     - run 009's tree database, chains ordered by leaf (prototype)
     - repair, then global route with the flow of run 009
     - -0.3 (global route)
     - -
     - +34.3 / +19.3 / +2.6 (global route)
     - 0
     - -
     - hold cells 298.4 um2 (3.18%)
     - scan_reorder_trial.rst
   * - ECO cost
     - run 009's routed database, 40 buffers added
     - detailed route of the ECO, whole block (stopped) and confined to 80 nets
     - -
     - -
     - -
     - -
     - 4 shorts left by the confined route
     - -
     - eco_route_cost.rst
   * - 010
     - commit 97e0174; flow of commit 62fd61d from a clean clone (``make signoff``, resumed once at global route)
     - detailed route, ECO, fill, GDS, views, the whole sign-off (SIGNOFF PASS) and every project check
     - +15.4 (sign-off, after the ECO)
     - 0.0
     - func and shift +30.3 / +17.6 / +7.4 (SS / TT / FF, sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 19,854 (61%) at global route
     - run010_clock_rebalance.rst
   * - 011
     - commit 97e0174; flow of commit 1ee4dd7 from a clean clone
     - global route, stopped (core_clk skew 94.7 ps at SS after the rebalance)
     - +3.4 (repair stage)
     - -
     - +26.3 / +16.1 / +7.4 (repair stage)
     - 0
     - -
     - 19,203 (59%) at the repair stage
     - run011_scan_order_groute.rst
   * - 011 diagnosis
     - run 011's and run 010's databases, and run 011's tree without the order stage
     - repair and first global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - run011_scan_order_groute.rst (Cause)
   * - 012
     - commit 97e0174; flow of commit 2ad72a5 (release 1.0) from a clean clone (``make signoff``, no stop)
     - detailed route, ECO, fill, GDS, views rebuilt equal, the whole sign-off (SIGNOFF PASS) and every project check
     - +15.4 (sign-off, after the ECO)
     - 0.0
     - func and shift +30.3 / +17.6 / +7.4 (SS / TT / FF, sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 19,854 (61%) at global route
     - run012_release.rst
   * - SRAM tap trial
     - run 012's and run 011's placements, tree stage tapping SRAM gates near their drivers
     - global route through the rebalance
     - +2.3 (repair stage, run 012's placement)
     - -
     - -
     - 0
     - -
     - -
     - sram_tap_trial.rst
   * - 013
     - commit 97e0174; release 1.0's flow with chains ordered by clock leaf, shift repair with scan_en free and the rebalance's removal mended, built by stages from the tree stage's database
     - detailed route, ECO (one hold buffer, whole-block route), fill, GDS, views; sign-off 28 passed, record (cell area) and rebuilt failed; every project check passes
     - +2.8 (sign-off, after the ECO)
     - 0.0
     - func +30.9 / +17.0 / +7.5, shift +30.9 / +17.0 / +8.1 (SS / TT / FF, sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 19,594 (60%) at global route
     - run013_scan_order_routed.rst
   * - trial 013b
     - run 012's tree; shift repair with scan_en free and the rebalance's removal mended, release 1.0's scan order
     - global route, not routed (root net 188.1 um, setup -8.0 ps at SS)
     - -8.0 (global-route stage)
     - -37.1
     - +24.0 / +19.1 / +11.2 (global-route stage)
     - 0
     - -
     - 19,913 (61%) at global route
     - run013_scan_order_routed.rst
   * - trial 014
     - commit 97e0174; release 1.1's flow in progress (setup margins, chains ordered, scan_clk trunk, shift limits, gates below the root nets), built by stages from run 012's scan stage
     - global route; SRAM leads -17.6 / -9.8 / -12.9 ps at FF (record banks 4, 6, 7), hold repair stopped (ODB-1200)
     - +25.2 (global-route stage, after setup repair)
     - 0.0
     - +32.4 / +18.4 / +4.6 (global-route stage, hold repair stopped)
     - 0
     - -
     - 19,308 (59%) at global route
     - run015_release11_groute.rst
   * - trial 015
     - commit 97e0174; trial 014 with tap buffers from the trunk, spare cells, clock nets routed first, the chain search held to the shift limit, the adders' nets held in hold repair
     - detailed route (0 violations) and ECO (nothing to mend); every SRAM lead 7.9 ps or more at the first global route; later the ECO of 513149d on a copy of its routed database (+26.9 ps, hold +7.7 at FF, 0 violations)
     - +7.0 (ECO stage's extraction; +25.1 at global route)
     - 0.0
     - func +38.5 / +22.6 / +13.5, shift +30.4 / +22.6 / +12.0 (global-route stage)
     - 0
     - -
     - 19,675 (60%) at global route
     - run015_release11_groute.rst
   * - trial 015b
     - as trial 015, with the scan stage's chains (``SCAN_ORDER=0``)
     - global route; every SRAM lead 6.6 ps or more at the first global route
     - +12.8 (global-route stage; +25.5 before its hold repair)
     - 0.0
     - func +36.6 / +23.3 / +12.1, shift +34.3 / +23.3 / +12.1 (global-route stage)
     - 0
     - -
     - 19,950 (61%) at global route
     - run015_release11_groute.rst
   * - trial 017
     - commit 97e0174; trial 015's tree, with the global-route func session's hold repair leaving the SI pins to the shift session
     - global route; hold cells 4,359 (317.8 um2), 42.0 um2 of them on scan shift paths (count by loads)
     - +25.3 (global-route stage)
     - 0.0
     - func +45.1 / +26.9 / +15.7 without SI pins, SI pins +12.0 at FF, shift +31.2 / +18.2 / +12.0 (global-route stage)
     - 0
     - -
     - -
     - run015_release11_groute.rst
   * - 018
     - commit 97e0174; flow of commit 513149d from a clean clone (``make signoff``), resumed from the ECO stage at ca85123
     - sign-off (FAIL: grid and ir on the spares' supply pins, rebuilt by construction); the ECO's router stopped on DRT-1231 and its second attempt left 24 router violations, which sign-off's routing and DRC checks did not find; every SRAM lead 7.9 ps or more at the first global route, 5.6 ps routed
     - +27.1 (sign-off; +6.9 before the ECO, +25.1 at global route)
     - 0.0
     - +2.8 (sign-off, shift at FF on a crossing); func +31.2 / +17.1 / +7.2 after the ECO
     - 0
     - 24 (ECO router); sign-off routing and DRC passed
     - 19,422 (59%) at global route
     - run018_release11_candidate.rst
   * - 019
     - commit 212e040 (RTL freeze of the observation-reset mend); its flow from a clean clone (``make views``), sign-off at 9100b16 with its views
     - sign-off (FAIL: slack, shift hold at FF on scan_in[7]); every SRAM lead 5.4 ps or more at the first global route, 3.4 ps routed; IR 0.83% VDD, 0.71% VSS
     - +41.6 (sign-off; +24.0 at global route; the ECO changed nothing)
     - 0.0
     - -3.9 (sign-off, shift at FF, scan_in[7] to u_coef/write_pointer[0] SI); func +33.4 / +18.0 / +8.0
     - 0
     - 0
     - 19,409 (59%) at global route
     - run019_obs_reset_freeze.rst
   * - 020
     - commit 212e040; run 019's routed database carried on with the ECO of ee26b3f (shift hold one corner per session), sign-off at f830f94 with its views
     - sign-off (PASS, release 1.1); one hold buffer on scan_in[7]'s path, 0 router violations after the ECO route
     - +41.6 (sign-off)
     - 0.0
     - +7.7 (sign-off, shift at FF); func +33.4 / +18.0 / +8.0, shift +28.7 / +15.9 / +7.7
     - 0
     - 0
     - 19,409 (59%) at global route
     - run020_release.rst
   * - 021
     - commit 212e040; clean ``make signoff`` of f475045, stopped in detailed route at the end of the session
     - detailed route (stopped); databases equal to run 019's through the scan-order stage, the same figures as run 019 at repair and global route
     - +24.0 (global route)
     - 0.0
     - func +44.6 / +26.8 / +13.1 (global route)
     - 0
     - -
     - -
     - run020_release.rst
   * - 022
     - commit 212e040; clean ``SIGNOFF_ARGS=--record make signoff THREADS=4`` of e8e92f5 from an empty build folder, without a stop
     - sign-off (PASS, release 1.1); routed database equal to run 019's, ECO and final databases equal to run 020's; one hold buffer on scan_in[7]'s path, 0 router violations
     - +41.6 (sign-off; +24.0 at global route)
     - 0.0
     - +7.7 (sign-off, shift at FF); func +33.4 / +18.0 / +8.0, shift +28.7 / +15.9 / +7.7
     - 0
     - 0
     - 19,409 (59%) at global route
     - run022_clean_signoff.rst
