Runs
====

Each row is one run of the flow on the full design at 120 MHz. Timing is at the slow
corner with 5% derate and 250 ps setup uncertainty, with ideal clocks and placement
parasitics, after detailed placement. Hold with ideal clocks is only indicative before the
clock tree. Overflow and DRC count wait for routing. From the clock tree on, clocks are
propagated, and hold is the worse of the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func (ns)
     - TNS func (ns)
     - WNS shift (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2, cells and macros)
     - Record
   * - 1
     - detailed placement
     - -0.44
     - -73.8
     - 22.74
     - 0.10
     - not routed
     - not routed
     - not kept
     - :doc:`placement_first_pass`
   * - 2
     - detailed placement
     - -0.29
     - -9.8
     - 22.74
     - 0.10
     - not routed
     - not routed
     - 3,079,157
     - :doc:`placement_first_pass`
   * - 3
     - detailed placement
     - -0.77
     - -61.6
     - 23.04
     - -0.06
     - not routed
     - not routed
     - 3,079,690
     - :doc:`placement_register_pull`
   * - 4
     - detailed placement
     - -0.57
     - -28.0
     - 23.04
     - -0.08
     - not routed
     - not routed
     - 3,089,132
     - :doc:`placement_scan_enable`
   * - 5
     - detailed placement
     - -0.08
     - -0.10
     - 23.04
     - -0.08
     - not routed
     - not routed
     - 3,088,230
     - :doc:`placement_scan_enable`
   * - 6
     - detailed placement
     - -0.08
     - -0.10
     - 23.04
     - -0.08
     - not routed
     - not routed
     - 3,035,765
     - :doc:`placement_ties`
   * - 7
     - detailed placement
     - -0.16
     - -0.51
     - 23.14
     - 0.07
     - not routed
     - not routed
     - 3,045,218
     - :doc:`placement_continuous_integration`
   * - 8
     - global route
     - -1.83 (global route)
     - -457.2 (global route)
     - not run
     - -0.87 (global route)
     - 1,202
     - not reached
     - 3,263,199
     - :doc:`clock_tree_first_pass`, :doc:`route_first_pass`
   * - 9
     - detailed placement
     - +0.02
     - 0.00
     - 23.13
     - -0.02
     - not routed
     - not routed
     - 2,983,592
     - :doc:`placement_writeback_depth`
   * - 10
     - sign-off
     - -1.065 (slow, extracted)
     - -203 (slow, extracted)
     - 20.45 (slow, extracted)
     - +0.030 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,207,616 (cells and macros, final)
     - :doc:`route_second_pass`
   * - 11
     - sign-off
     - +0.109 (slow, extracted)
     - 0.00 (slow, extracted)
     - 22.64 (slow, extracted)
     - -0.017 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,301,629 (cells and macros, final)
     - :doc:`route_closure`
   * - 12
     - sign-off
     - +0.115 (slow, extracted)
     - 0.00 (slow, extracted)
     - 22.64 (slow, extracted)
     - +0.023 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,304,478 (cells and macros, final)
     - :doc:`route_fix`
   * - 13
     - sign-off (first change after freeze, on run 12)
     - -7.747 (slow, extracted)
     - -2,816 (slow, extracted)
     - 22.59 (slow, extracted)
     - -0.201 (slow, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,064 (cells and macros, final)
     - :doc:`release_1_0`
   * - 14
     - sign-off (second change after freeze, on run 13)
     - -7.804 (slow, extracted)
     - -2,844 (slow, extracted)
     - 21.94 (slow, extracted)
     - -0.202 (slow, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,338,491 (cells and macros, final)
     - :doc:`release_1_0`
   * - 15
     - sign-off (first change after freeze, on run 12, commit 778ac2f)
     - -7.884 (slow, extracted)
     - -2,545 (slow, extracted)
     - 22.46 (slow, extracted)
     - -0.006 (slow, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,334,238 (cells and macros, final)
     - :doc:`eco_new_flops`
   * - 16
     - sign-off (second change after freeze, on run 15, commit 778ac2f)
     - -7.897 (slow, extracted)
     - -2,557 (slow, extracted)
     - 21.34 (slow, extracted)
     - -0.006 (slow, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,340,412 (cells and macros, final)
     - :doc:`eco_new_flops`
   * - 17
     - sign-off (first change after freeze, on run 12, commit 69eae5d, working build)
     - -7.569 (slow, extracted)
     - -2,516 (slow, extracted)
     - 22.48 (slow, extracted)
     - +0.051 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,334,134 (cells and macros, final)
     - :doc:`eco_new_flops`
   * - 18
     - sign-off (first change after freeze, on run 12, commit 9547f59, working build)
     - -2.851 (slow, extracted)
     - -1,042 (slow, extracted)
     - 22.63 (slow, extracted)
     - +0.039 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,328,967 (cells and macros, final)
     - :doc:`eco_global_place`
   * - 19
     - sign-off (second change after freeze, on run 18, commit 9547f59, working build)
     - -2.896 (slow, extracted)
     - -1,060 (slow, extracted)
     - 22.50 (slow, extracted)
     - +0.041 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,333,020 (cells and macros, final)
     - :doc:`eco_global_place`
   * - 20
     - sign-off without DRC and LVS (second change after freeze, on run 18, commit 647a2b8, working build)
     - -2.885 (slow, extracted)
     - -1,060 (slow, extracted)
     - 22.47 (slow, extracted)
     - +0.043 (fast, extracted)
     - 0
     - 0 (router); DRC deck not run
     - not measured
     - :doc:`eco_state_loop_cuts`
   * - 21
     - sign-off (first change after freeze, on run 12, commit d77be36, working build); first without DRC and LVS, then in full
     - -2.531 (slow, extracted)
     - -888.2 (slow, extracted)
     - 22.47 (slow, extracted)
     - +0.048 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,328,775 (cells and macros, final)
     - :doc:`eco_state_loop_cuts`, :doc:`eco_second_change_run21`
   * - 22
     - clean-checkout ``make signoff`` of commit 34b5a6a: base signed off again, first change to the slack check, ended during the second change
     - -2.851 (first change, slow, extracted)
     - -1,042 (first change, slow, extracted)
     - 22.64 (first change, slow, extracted)
     - +0.039 (first change, fast, extracted)
     - 0
     - 0 (router); DRC deck not run on the first change
     - not measured
     - :doc:`eco_state_loop_cuts`
   * - 23
     - sign-off (second change after freeze, on run 21, commit 1cdd9b1, working build)
     - -5.338 (slow, extracted)
     - -921.3 (slow, extracted)
     - 17.39 (slow, extracted)
     - +0.049 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,256 (cells and macros, final)
     - :doc:`eco_second_change_run21`
   * - 24
     - second change on run 21 with twice the spacing given before global routing; routed clean, then ended in its antenna stage, since run 26 has the same spacing
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
     - :doc:`eco_second_change_run21`
   * - 25
     - second change on run 21 with the spread undone and the spacing: first try stopped with GRT-0183 and nets left unrouted; second try, with the spacing for detailed routing only, ended in its detailed route, since run 26 has the same fixes and more
     - -2.306 (slow, placement estimate)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - :doc:`eco_second_change_run21`
   * - 26
     - sign-off (second change after freeze, on run 21, with the spread guard, flop places and spacing of commit 8deb373, working build)
     - -2.534 (slow, extracted)
     - -901.5 (slow, extracted)
     - 22.64 (slow, extracted)
     - +0.049 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,690 (cells and macros, final)
     - :doc:`eco_second_change_run21`
   * - 27
     - sign-off (second change after freeze, on run 21, as run 26 without the spacing, working build)
     - -2.565 (slow, extracted)
     - -911.8 (slow, extracted)
     - 22.25 (slow, extracted)
     - +0.050 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,619 (cells and macros, final)
     - :doc:`eco_second_change_run21`
   * - 28
     - second change after freeze on run 21, twice the spacing only for nets beside clock wires (commit c02c22c, working build); sign-off ended by the out-of-memory killer during DRC after 26 checks passed, DRC run alone
     - -2.545 (slow, extracted)
     - -906.9 (slow, extracted)
     - 22.51 (slow, extracted)
     - +0.050 (fast, extracted)
     - 0
     - 0 (router and DRC deck, DRC run alone)
     - 3,332,646 (cells and macros, final)
     - :doc:`eco_second_change_run21`
   * - 29
     - release run: ``make signoff`` from a clean checkout of commit ee8c90d; base SIGNOFF PASS (run 12's figures), first change SIGNOFF OPEN (run 21's figures), second change SIGNOFF FAIL on clocks (163.96 ps at ``ahb_hrdata[17]`` CLK), slack open; figures of the second change
     - -2.554 (slow, extracted)
     - -910.0 (slow, extracted)
     - 22.27 (slow, extracted)
     - +0.050 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,619 (cells and macros, final, second change)
     - :doc:`clean_checkout_run29`
   * - 30
     - release run: ``make signoff`` from a clean checkout of commit 10af505; base SIGNOFF PASS (run 12's figures), first change SIGNOFF OPEN (run 21's figures), second change SIGNOFF OPEN on slack alone, clocks passing (run 28's figures); figures of the second change
     - -2.545 (slow, extracted)
     - -906.9 (slow, extracted)
     - 22.51 (slow, extracted)
     - +0.050 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,646 (cells and macros, final, second change)
     - :doc:`clean_checkout_run30`
   * - 31
     - sign-off (first change after freeze on run 30's database, owner compares of commit c2586d2 without the removal of repair-buffer strings, working build); SIGNOFF OPEN on slack and goals
     - -2.089 (slow, extracted)
     - -670.2 (slow, extracted)
     - 22.45 (slow, extracted)
     - +0.025 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,168 (cells and macros, final)
     - :doc:`eco_owner_compare`
   * - 32
     - sign-off (first change after freeze on run 30's database, commits c2586d2 and d28daae: owner compares, strings of repair buffers removed, diodes by hand in the routed fix; working build); SIGNOFF OPEN on slack and goals; figures of the first change. The second change on it: SIGNOFF OPEN on slack alone, -1.895 ns at the slow corner (TNS -580.0 ns), 212 cells and 13 diodes added
     - -1.672 (slow, extracted)
     - -460.0 (slow, extracted)
     - 22.49 (slow, extracted)
     - +0.049 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,332,412 (cells and macros, final)
     - :doc:`eco_owner_compare`
   * - 33
     - release run: ``make signoff`` from a clean checkout of commit 000f3ea; base SIGNOFF PASS (run 12's figures), first change SIGNOFF OPEN on slack and goals, second change SIGNOFF OPEN on slack alone (run 32's figures); figures of the second change
     - -1.895 (slow, extracted)
     - -580.0 (slow, extracted)
     - 22.51 (slow, extracted)
     - +0.047 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,336,081 (cells and macros, final, second change)
     - :doc:`clean_checkout_run33`
   * - 34
     - trial, routed and timed on its views without a sign-off run (first change after freeze on run 30's database, working build): commit c8d5c00's flow with the compares of the stored owners registered in P2, a patch that is not committed; ``make check-loop-eco1`` -0.639 ns
     - -1.740 (slow, extracted views)
     - -472.3 (slow, extracted views)
     - not timed
     - not timed
     - 0
     - 0 (router)
     - 3,333,614 (cells and macros, final)
     - :doc:`eco_routed_sizing`
   * - 35
     - sign-off (first change after freeze on run 32's database, commit c8d5c00: the change's cells sized on the extracted parasitics in the routed fix, working build); SIGNOFF OPEN on slack and goals (after three runs ended by the out-of-memory killer); figures of the first change. The second change on it: SIGNOFF OPEN on slack alone, -1.683 ns at the slow corner (TNS -426.1 ns), 215 cells and 8 diodes added
     - -1.640 (slow, extracted)
     - -393.7 (slow, extracted)
     - 22.49 (slow, extracted)
     - +0.049 (fast, extracted)
     - 0
     - 0 (router and DRC deck)
     - 3,333,153 (cells and macros, final)
     - :doc:`eco_routed_sizing`
   * - 36
     - release run: ``make signoff`` from a clean checkout of commit 4eab76b; base SIGNOFF PASS (run 12's figures), first change SIGNOFF OPEN on slack and goals (run 35's figures), second change in its sign-off's DRC when this was written (its other figures equal run 35's); no release declared on it; figures of the first change
     - -1.640 (slow, extracted)
     - -393.7 (slow, extracted)
     - 22.49 (slow, extracted)
     - +0.049 (fast, extracted)
     - not reported (incremental route)
     - 0 (router and DRC deck)
     - 3,333,153 (cells and macros, final, first change)
     - :doc:`clean_checkout_run36`
   * - 37
     - trial, stopped after the legaliser (first change after freeze on run 32's database, the edit list of run 35): commit 4eab76b's flow; state loop -0.29 ns
     - -1.452 (slow, placement parasitics)
     - not recorded
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`eco_timing_driven_spread`
   * - 38
     - trial as run 37, with the change synthesized by ABC's ``map -r`` (3,993 logic cells); state loop -1.16 ns
     - -2.304 (slow, placement parasitics)
     - not recorded
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`eco_timing_driven_spread`
   * - 39
     - trial as run 37, with timing-driven spreads and ``-skip_io``: no timing-driven step ran; state loop -0.29 ns
     - -1.452 (slow, placement parasitics)
     - not recorded
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`eco_timing_driven_spread`
   * - 40
     - trial as run 37, with timing-driven spreads without ``-skip_io``; state loop -0.09 ns
     - -1.171 (slow, placement parasitics)
     - not recorded
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`eco_timing_driven_spread`
   * - 41
     - run 40's flow in run 35's working build: the spread in the session that makes the change left none of the touched nets with a wire; ended in detailed routing
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_timing_driven_spread`
   * - 42
     - trial as run 40, with a count of routed nets around each spread: the count stopped the stage after the first spread (3,494 of 78,734 routed nets lost their wires)
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`eco_timing_driven_spread`
   * - 43
     - working build (first change after freeze on run 32's database, commit cc4bdd4: both spreads timing-driven, each in a session of its own on a copy of the database); sign-off run in DRC when this was written, slack open; ``make check-loop-eco1`` -0.096 ns; the second change was ended at its first spread
     - -0.964 (slow, extracted)
     - -121.6 (slow, extracted)
     - 22.45 (slow, extracted)
     - +0.039 (fast, extracted)
     - not reported (incremental route)
     - 0 (router); DRC deck not finished
     - 3,332,010 (cells and macros, final)
     - :doc:`eco_timing_driven_spread`
   * - 44
     - sign-off (the mended RTL from synthesis, commit 3947be3, working build; the routed fix sizes 13 cells on failing setup paths); SIGNOFF PASS, 29 passed; ``make check-reset`` fails (``ahb_hreadyout`` unknown before the first hclk edge), mended in commit da7fcbd without a layout. Before the fix sized cells, sign-off read -0.060 ns on 2 endpoints
     - +0.112 (slow, extracted)
     - 0
     - 23.22 (slow, extracted)
     - +0.027 (fast, extracted)
     - 0
     - 0 (862 rules)
     - 3,305,507 (cells and macros, final)
     - :doc:`mended_rtl_run44`
   * - 45
     - sign-off of the first change after freeze on run 44 (commit 3947be3, working build), ended in DRC and IR with no verdict; slack open (-1.228 ns at the slow corner, under its row), every other check that ran passed; 2,718 cells and 20 fix buffers added
     - -1.228 (slow, extracted)
     - -136.5 (slow, extracted)
     - 23.21 (slow, extracted)
     - +0.046 (fast, extracted)
     - not reported (incremental route)
     - 0 (router); DRC deck not finished
     - not measured
     - :doc:`mended_rtl_run44`
   * - 46
     - sign-off (commit e7b2adf, the AHB-Lite slave's data-phase flag cleared at the hresetn pin, from synthesis in the working build, ``make signoff-record``); SIGNOFF PASS, 29 passed; every project check passes, four-state reset included
     - +0.097 (slow, extracted)
     - 0
     - 22.69 (slow, extracted)
     - +0.017 (fast, extracted)
     - 0
     - 0 (862 rules)
     - 3,310,356 (cells and macros, final)
     - :doc:`reset_mend_run46`
   * - 47
     - sign-off of the first change after freeze on run 46 (commit e7b2adf, working build); SIGNOFF OPEN, 27 passed, slack and goals open under their rows; 2,734 cells and 40 diodes added; ``make check-loop-eco1`` +0.068 ns against the 1.0 ns reserve
     - -1.171 (slow, extracted)
     - -102.9 (slow, extracted)
     - 22.66 (slow, extracted)
     - +0.034 (fast, extracted)
     - not reported (incremental route)
     - 0 (862 rules)
     - 3,336,206 (cells and macros, final)
     - :doc:`reset_mend_run46`
   * - 48
     - sign-off of the second change after freeze on run 47 (commit e7b2adf, working build); SIGNOFF OPEN, 28 passed, slack open under its row on the first change's paths; 245 cells and 7 diodes added, within 300; ``make check-loop-eco2`` -0.041 ns against the 1.0 ns reserve
     - -1.232 (slow, extracted)
     - -117.4 (slow, extracted)
     - 22.51 (slow, extracted)
     - +0.052 (fast, extracted)
     - not reported (incremental route)
     - 0 (862 rules)
     - 3,340,599 (cells and macros, final)
     - :doc:`reset_mend_run46`
   * - 49
     - first change after freeze on run 46's base with the writeback address off the allocation enable (commit 417a25e) and a buffer at the change's xnor2_1 in the routed fix (commit 7b7890a), working build; SIGNOFF OPEN, 27 passed, slack and goals open under their rows; 2,733 cells and 63 diodes added; ``make check-loop-eco1`` +0.135 ns against the 1.0 ns reserve. Run 46's base signed off again at commit 417a25e: SIGNOFF PASS, 29 passed, its figures unchanged
     - -0.739 (slow, extracted)
     - -64.9 (slow, extracted)
     - 22.63 (slow, extracted)
     - +0.035 (fast, extracted)
     - not reported (incremental route)
     - 0 (862 rules)
     - 3,337,342 (cells and macros, final)
     - :doc:`writeback_address_run49`
   * - 50
     - sign-off of the second change after freeze on run 49 (commit 7b7890a, working build); SIGNOFF OPEN, 28 passed, slack open under its row on the first change's paths; 241 cells and 8 diodes added, within 300; ``make check-loop-eco2`` +0.181 ns against the 1.0 ns reserve
     - -0.683 (slow, extracted)
     - -62.0 (slow, extracted)
     - 22.27 (slow, extracted)
     - +0.051 (fast, extracted)
     - not reported (incremental route)
     - 0 (862 rules)
     - 3,341,733 (cells and macros, final)
     - :doc:`writeback_address_run49`
