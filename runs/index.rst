Runs
====

Each row is one run of the project's flow; the records beside this file
explain the runs that decided something. Timing is at SS with 5% OCV and 10%
on the typical-only SRAM views, so every figure that includes an SRAM path is
an estimate. Hold is at FF. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - peak memory
     - record
   * - first synthesis
     - TRACKER_ENTRIES 16, first complete RTL
     - synthesis
     -
     -
     -
     -
     -
     - 23,722
     - not measured
     - r01_first_synthesis.rst
   * - first placement
     - 10:00 RTL, TRACKER_ENTRIES 8
     - detailed placement
     - -1,277
     - -6,807
     - not run
     - not run
     - not run
     - 36,834 (53%)
     - not measured
     - r02_first_placement.rst
   * - second placement
     - 10:40 RTL, Kogge-Stone adders
     - detailed placement
     - -806
     - -3,428
     - not run
     - not run
     - not run
     - about 36,000 (53%)
     - not measured
     - r02_first_placement.rst
   * - first-pass placement
     - 2a59a37
     - detailed placement
     - -649
     - -2,644
     - not run
     - not run
     - not run
     - 35,715 (52%)
     - not measured
     - r03_first_pass_placement.rst
   * - first clock tree
     - 2a59a37
     - clock tree, setup repair on the worst endpoint, hold capped at 5%
     - -908
     - -4,053
     - -198
     - not run
     - not run
     - 38,338 (56%)
     - not measured
     - r05_first_clock_tree.rst
   * - late-change ECO trial
     - 11:58 RTL with eco/late_change.patch
     - ECO placement (no routing)
     - -2,276
     - -8,487
     - not run
     - not run
     - not run
     - 84.93% of frozen cells unmoved
     - not measured
     - r06_eco_trial.rst
   * - first global route
     - 2a59a37
     - global route, no overflow
     - -1,676
     - not reported
     - -561
     - 0
     - not run
     - 2.02 m of wire
     - not measured
     - r07_first_global_route.rst
   * - third RTL round placement
     - 264a86f
     - detailed placement (CI flow)
     - -572
     - -828
     - not run
     - not run
     - not run
     - 35,329 (53%)
     - not measured
     - r08_third_rtl_round.rst
   * - clock tree rework
     - 264a86f
     - clock tree, setup repair on the worst endpoint, hold capped at 5%
     - -579
     - -1,425
     - -144
     - not run
     - not run
     - not reported
     - not measured
     - r10_clock_tree_rework.rst
   * - setup repair at placement
     - 264a86f
     - detailed placement and setup repair
     - -337
     - -516
     - not run
     - not run
     - not run
     - 35,354 (53%)
     - not measured
     - r11_placement_repair.rst
   * - fourth RTL round placement
     - 96396ab, flow of 66bed96
     - detailed placement and setup repair
     - -191
     - -181
     - not run
     - not run
     - not run
     - 35,822 (53%)
     - not measured
     - r12_fourth_round_placement.rst
   * - fourth RTL round tree
     - 96396ab, flow of 66bed96
     - clock tree, setup repair on the worst endpoint, hold capped at 5%
     - -564
     - -520
     - -173
     - global route not finished
     - not run
     - 38,338 (57%)
     - not measured
     - r14_fourth_round_tree.rst
   * - clock gate copies
     - 264a86f
     - clock tree, setup repair on the worst endpoint, hold capped at 5%
     - -589
     - -1,438
     - -101
     - not run
     - not run
     - not reported
     - not measured
     - r15_clock_gate_copies.rst
   * - late change on the frozen RTL
     - 96396ab with eco/late_change.patch
     - ECO placement (no routing)
     - -1,551
     - -698
     - not run
     - not run
     - not run
     - 98.263% of frozen cells unmoved
     - not measured
     - r17_eco_on_frozen_rtl.rst
   * - global route capacity trials
     - 96396ab (tree of r14)
     - global route, no extra iterations unless stated
     - not run
     - not run
     - not run
     - 52,350 (adjustment left out) to 0 (0.10 on M4, M6, M7)
     - not run
     - 38,338 (57%)
     - not measured
     - r18_global_route_capacity.rst
   * - first full pass
     - 96396ab
     - GDS and a whole signoff run; detailed route after the router's first iteration
     - -738 (signoff, func SS)
     - -1,046
     - -137 (func FF), -192 (shift FF)
     - 0 at global route
     - 57,103 (router)
     - 38,099 (56%)
     - route 47.8 GB (first iteration, with swap)
     - r19_first_full_pass.rst
   * - scan chains by clock branch
     - 96396ab
     - clock tree, setup repair on the worst endpoint, hold capped at 5%
     - -482
     - -402
     - -118 (TNS -35 ns)
     - not run
     - not run
     - 38,080 (56%)
     - not measured
     - r20_stitch_by_branch.rst
   * - late change with repair of its new logic
     - 96396ab with eco/late_change.patch
     - ECO placement and repair (placed start)
     - -268
     - -163
     - not run
     - not run
     - not run
     - 98.252% of frozen cells unmoved
     - not measured
     - r21_eco_repair.rst
   * - LVT placement
     - 96396ab, flow of 8bdc1cf
     - detailed placement with setup repair
     - -36
     - -0.9
     - not run
     - not run
     - not run
     - 35,473 (52%)
     - not measured
     - r22_lvt_placement.rst
   * - LVT tree and global route
     - 96396ab, flow of 8bdc1cf
     - global route (no hold repair), no detailed route
     - -483
     - -293
     - -140 (func FF, global route)
     - 0
     - not run
     - not reported
     - not measured
     - r24_lvt_tree_and_global_route.rst
   * - clock-gate enables, tree
     - 681721b with the synthesis of 7ab4894
     - clock tree, setup repair on 10% of failing endpoints, hold capped at 5%
     - -106
     - -120
     - -53
     - not run
     - not run
     - 35,881 (53%) placed
     - tree 3.2 GB
     - r25_clock_gate_enables.rst
   * - clock-gate enables, global route with repair
     - 681721b, flow of 8297234
     - global route with setup repair (no hold repair), no detailed route
     - -195
     - -96
     - -132
     - 0
     - not run
     - not reported
     - global route 5.7 GB
     - r25_clock_gate_enables.rst
   * - HB hold cells (tree of r25's placement)
     - 681721b, flow of 009cc91
     - clock tree; global route stopped by GRT-0228
     - -106
     - -99
     - -21
     - not reached
     - not run
     - 40,088 (59%) after the tree
     - tree 3.3 GB, global route 5.9 GB
     - r27_hold_cells_and_lvt_tree.rst
   * - HB hold cells, LVT tree
     - 681721b, flow of 009cc91 with the LVT tree
     - global route with setup and 2% hold repair, no detailed route
     - -126 after setup repair, -269 after hold repair
     - -71 after setup repair, -84 at the end
     - -70
     - 0
     - not run
     - 39,117 (58%) after the tree
     - tree 3.2 GB, global route 5.7 GB
     - r27_hold_cells_and_lvt_tree.rst
   * - HB hold cells, RVT tree, SRAM offsets
     - 681721b
     - clock tree
     - -98
     - -85
     - -21
     - not run
     - not run
     - 40,119 (59%)
     - 3.3 GB
     - r27_hold_cells_and_lvt_tree.rst
   * - HB hold cells, LVT tree, SRAM offsets
     - 681721b, flow of 8a917fc
     - global route, setup repair; stopped in the hold repair
     - -139 after setup repair
     - -40
     - -96 before repair
     - 0
     - not run
     - 39,489 (58%) after the tree
     - tree 3.2 GB
     - r27_hold_cells_and_lvt_tree.rst
   * - global route at 0.15 on M4 to M7 (probe)
     - tree of the LVT-tree trial
     - global route without repair
     - -330
     - -153
     - -155
     - 0
     - not run
     - not reported
     - 5.4 GB
     - r28_routing_capacity.rst
   * - pass A
     - 681721b, flow of bdce008 (new grid)
     - global route; setup repair stopped by GRT-0229
     - -281 in setup repair (-104 after the tree, -54 placed)
     - -144 (-91 after the tree)
     - -232 before repair (-22 after the tree)
     - 0
     - not run
     - 38,774 (57%) after the tree
     - synthesis 1.4 GB, placement 2.3 GB, tree 3.2 GB, global route 5.7 GB
     - r32_integrated_passes.rst
   * - pass B
     - 1f282fa
     - global route; setup repair stopped for time
     - -298 in setup repair, -439 before (-105 after the tree, -40 placed)
     - -275 (-82 after the tree)
     - -240 before repair (-54 after the tree)
     - 0
     - not run
     - 39,515 (58%) after the tree
     - synthesis 1.4 GB, placement 2.3 GB, tree 3.3 GB, global route 6.0 GB when stopped
     - r32_integrated_passes.rst
   * - global route with -critical_nets_percentage 10
     - pass B's tree (1f282fa)
     - global route before repair; stopped
     - -439 (unchanged)
     - not reported
     - -240
     - 0
     - not run
     - 39,515 (58%) after the tree
     - not measured
     - r35_resistance_aware_route.rst
   * - global route with -resistance_aware
     - pass B's tree (1f282fa), flow of 6bff3a2
     - global route with repair
     - -152 after repair and incremental route (-99 before repair, -70 at the end of the setup repair)
     - -16.0
     - -42 (TNS -0.26 ns)
     - 0
     - not run
     - not reported
     - 6.0 GB
     - r35_resistance_aware_route.rst
   * - pass C, detailed route without an iteration cap
     - 1f282fa, flow of 6bff3a2 (global route of r35)
     - detailed route, first iteration; stopped in the second
     - -152 on the global routes
     - -16.0 on the global routes
     - -42 on the global routes
     - 0
     - 56,536 router violations after the first iteration
     - not reported
     - 47.4 GB (router), about 7 GB of swap in use
     - r36_pass_c_detailed_route.rst
   * - pass C, ROUTE_END_ITERATION=0
     - as above
     - detailed route, first iteration alone
     - see r36
     - see r36
     - see r36
     - 0
     - 56,536 router violations
     - not reported
     - 46.6 GiB (GNU time)
     - r36_pass_c_detailed_route.rst
   * - pass C, detailed route resumed on r36's routed database
     - as above
     - stopped in the first iteration with DRT-1231
     - not reported
     - not reported
     - not reported
     - 0
     - not reached
     - not reported
     - about 30 GB at 10% of the first iteration
     - r37_pass_c_route_converges.rst
   * - pass C, full detailed route on 12 threads
     - 1f282fa, flow of 15cf43f
     - detailed route, 49 iterations
     - -152 on the global routes
     - -16.0 on the global routes
     - -42 on the global routes
     - 0
     - 3 router violations (M4 spacing at the stacked macros)
     - not reported
     - 46.7 GiB (GNU time), about 17 GB of swap in use
     - r37_pass_c_route_converges.rst
   * - pass D, synthesis to the tree
     - 1f282fa, flow of f255ba6 (floorplan of 1c9d8dd)
     - clock tree
     - -47.83 placed, -128.8 at the end of the tree's repair
     - -6.81 placed
     - -37.86 at the end of the tree's hold repair
     - not run
     - not run
     - 17,841 synthesized, 53% placed
     - synthesis 1.4 GB, placement 2.3 GB, tree 3.4 GB
     - r39_pass_d.rst
   * - pass D, global route
     - as above, global-route stage of 98858a9 by hand
     - global route; the repair stopped with GRT-0183, twice
     - -67.61 before repair
     - not reported
     - -22.59 before repair (TNS -0.20 ns)
     - 0 (30 extra iterations)
     - not run
     - not reported
     - 6.0 GB
     - r39_pass_d.rst
   * - pass D, detailed route on 14-gcell workers
     - as above, global route before repair, route stage of 98858a9 by hand
     - first iteration; still running at landing
     - -67.61 on the global route before repair
     - not reported
     - -22.59 on the global route before repair
     - 0
     - 37,494 router violations after the first iteration
     - not reported
     - 32.4 GB (router's report) in the first iteration, no swap
     - r39_pass_d.rst
   * - pass D, detailed route converged
     - as above, global route before repair, route stage of b28d3ba by hand
     - detailed route, 4 iterations, then sign-off's groups
     - -116.83 at sign-off (func SS), output -79.56
     - -73.15
     - -39.51 at sign-off (FF, func and shift)
     - 0
     - 0 router violations; sign-off routing, drc (143 of 714 windows) and lvs pass
     - 39,822 (design area, 59%)
     - 37.0 GiB (GNU time), no swap
     - r40_pass_d_route_converges.rst
   * - pass D, last repair on the routed database
     - as above, last-repair stage of 6e65cfc by hand, finishing stage's SPEF
     - repair; the incremental route ran out of memory in its second step
     - -46.34 by the repair's own estimate
     - -8.23 by the repair's own estimate
     - +6.70 by the repair's own estimate
     - not reported
     - 23,459 router violations after the first step
     - not reported
     - 46,648,324 kB (GNU time), killed for want of memory
     - r40_pass_d_route_converges.rst, r41_last_repair_on_the_route.rst
   * - pass E, to global route
     - 1f282fa, flow of 6e65cfc (tree without non-default rules), make grt at nice 19
     - global route and its repair
     - -66.42 before repair, -128.66 after
     - -21.97 after repair
     - -20.42 before repair, -34.43 after
     - 0 (15 extra iterations)
     - not run
     - 36,120 after placement (53%)
     - 6.0 GB (global route)
     - r40_pass_d_route_converges.rst
   * - pass D, last repair with 14-gcell marker steps
     - as above, last-repair stage of 99ba5f2 by hand, finishing stage's SPEF
     - repair, incremental route (0 violations after 8 steps), finishing,
       sign-off's groups
     - -188.01 at sign-off (func SS), output -95.90; -46.34 by the repair's
       own estimate
     - -75.95
     - -25.01 at sign-off (FF, func and shift)
     - not reported
     - 0 router violations; sign-off routing, drc and lvs pass
     - 40,387 (design area, 60%)
     - 42,655,408 kB (GNU time, 40.7 GiB), no swap
     - r41_last_repair_on_the_route.rst
   * - pass D, last repair with placement estimate and kept wires
     - as above, last-repair stage of ae9d59d by hand, finishing stage's SPEF
     - repair and incremental route; 86 router violations after 9 table
       steps, still routing at this record
     - -87.79 by the repair's own estimate
     - -10.13 by the repair's own estimate
     - -11.52 by the repair's own estimate (2,891 hold buffers, cap reached)
     - not reported
     - 86 router violations, still routing
     - not reported
     - router's report 42.0 GB
     - r41_last_repair_on_the_route.rst
   * - pass E, global-route repair traced
     - as pass E, runs/r41_trace_grt_repair.tcl on its saved route
     - global route and its repair, step by step
     - -66.42 before repair, -36.68 after setup repair, -128.66 after the
       incremental global route
     - -21.97 after repair
     - not reported
     - 0
     - not run
     - not reported
     - 5,967,136 kB (GNU time; held stopped for 1 h 55 min of its 2 h 51 min while the router needed the memory)
     - r41_last_repair_on_the_route.rst
   * - pass D, last repair with placement estimate and kept wires, again
     - as above, last-repair stage of 5865cea (that of ae9d59d with a
       checkpoint) by hand, finishing stage's SPEF
     - repair and incremental route, stopped at 6 router violations after 36 of its 64 table steps (5 h 41 min into the stage)
     - -87.79 by the repair's own estimate (as in r41)
     - -10.13 by the repair's own estimate
     - -11.52 by the repair's own estimate (2,891 hold buffers, cap reached)
     - not reported
     - 6 router violations when stopped
     - not reported
     - router's report 41.9 GB
     - r42_route_tail_port_skew_eco_leaves.rst
   * - port-register skew trial
     - second repair's final database (99ba5f2), runs/r42_port_skew_trial.tcl
     - 11 ungated port registers on a leaf of their own, timed, not written
     - -188.01 before and after (quick timing)
     - not reported
     - -25.01 before, -28.70 after
     - not run
     - not run
     - not reported
     - 5,306,728 kB (GNU time)
     - r42_route_tail_port_skew_eco_leaves.rst
   * - late-change ECO on the repaired route, own clock leaves
     - second repair's final database, ECO stage of 0c938e7 (5 leaves) and
       8ac575c (15 leaves, reverted), 8 threads
     - ECO placement and repair, stopped before the detailed route
     - -134.36 by the stage's estimate (frozen paths); new compare -51.05
       (0c938e7) and -105.32 (8ac575c)
     - not reported
     - -77.55 by the stage's estimate (frozen path)
     - not reported
     - not run
     - 41,460 (61%) and 41,476 (61%)
     - not measured
     - r42_route_tail_port_skew_eco_leaves.rst
   * - pass D, third repair resumed from its checkpoint
     - as above, flow/fix_resume.tcl of c4ceb1f with a 190-minute limit on
       the router's table, finishing stage, sign-off in parts
     - routed with 37 router violations left at the time limit (3 h 24 min
       30 s); finished, sign-off's groups, project checks, views
     - -173.61 at sign-off (1,962 endpoints), TT -29.24, output -71.30
     - -58.33
     - -22.79 at sign-off (FF, func and shift, 6 endpoints)
     - not reported
     - 37 router violations; sign-off drc passes, lvs fails (13 shorts)
     - 40,248 (design area, 59%)
     - 37,069,368 kB (GNU time, 35.4 GiB), no swap
     - r43_third_repair_signoff_tree_ports_eco_clock_pins.rst
   * - pass F, tree with the port-register move
     - pass E's placement (flow of 6e65cfc), tree stage of 6caf871, nice 19
     - tree
     - -92.33
     - -35.63
     - -42.23 (6,516 hold buffers, 5% cap)
     - not routed
     - not run
     - not reported
     - 3,439,772 kB (GNU time)
     - r43_third_repair_signoff_tree_ports_eco_clock_pins.rst
   * - pass F, global route without repair
     - as above, global-route stage of ff6a7e4 (GRT_REPAIR=0)
     - global route
     - -69.66
     - -50.25
     - -24.92
     - 0 (12 extra iterations)
     - not run
     - not reported
     - 5,797,644 kB (GNU time)
     - r43_third_repair_signoff_tree_ports_eco_clock_pins.rst
   * - late-change ECO, clock pins open through placement
     - second repair's final database, ECO stage of f405964 and aa38290
       (reverted), 8 threads
     - ECO placement and repair, stopped before the detailed route
     - -134.36 by the stage's estimate (frozen paths); new compare -33.70
       (f405964) and -52.34 (aa38290)
     - -64.59 and -64.65 by the stage's estimate
     - -77.55 by the stage's estimate (frozen path)
     - not reported
     - not run
     - 41,469 (61%)
     - not measured
     - r43_third_repair_signoff_tree_ports_eco_clock_pins.rst
   * - pass F, detailed route
     - pass F's global route (record r43), route stage as at 619e049
     - detailed route; sign-off's slack, clocks and routing groups on it
     - -99.10 at sign-off (TT +2.02), output -108.77
     - -52.79
     - -41.24 (22 endpoints)
     - none (global route)
     - 0 router violations after 7 steps (33 min); sign-off's routing
       passes
     - 25,860 (cells, 59% with macros)
     - 23,036,600 kB (GNU time, 22.0 GiB), no swap
     - r44_pass_f_route_and_signoff.rst
   * - pass F, last repair
     - last-repair stage of d8f7fbb (hold margin 5 ps), resumed with
       flow/fix_resume.tcl after db2e086
     - repair done; incremental detailed route stopped three times on
       DRT-1231, stopped by hand
     - -89.56 by the stage's own timing
     - -46.27 by the repair's table (end points)
     - +5.00 by the stage's own timing (77 hold buffers)
     - not reported
     - 13,324, 17,672 and 18,783 after the first step of each attempt
     - not reported
     - 30,516,060 kB (GNU time, first run)
     - r44_pass_f_route_and_signoff.rst
   * - pass F, final without repair
     - the routed database, ``make fix final FIX_REPAIR=0``
     - final; sign-off in parts, project checks, views
     - -99.10 at sign-off, output -108.77
     - -52.79
     - -41.24
     - none
     - 0; drc passes, lvs passes, routing passes
     - 25,860 (cells), 39,870 (design area, 59%)
     - 5,495,952 kB (finishing stage)
     - r44_pass_f_route_and_signoff.rst
   * - late-change ECO, clock trees for the new flops
     - second repair's final database of pass D; eco.tcl with repeaters
       (K, not committed) and 38a2c7b (L, reverted by d962dfa), 3 threads
     - ECO placement and repair, stopped before the detailed route
     - new compare -66.35 (K) and -50.21 (L) by the stage's estimate
     - not reported
     - not reported
     - not reported
     - not run
     - not reported
     - 5,669,516 kB (GNU time, first L run)
     - r44_pass_f_route_and_signoff.rst
   * - late-change ECO on pass F
     - pass F's final database, ECO stage of d962dfa, 8 threads
     - ECO placement and repair, stopped before the detailed route
     - -144.24 by the stage's estimate (frozen paths); new compare -45.88
     - -82.10 by the stage's estimate
     - -78.24 by the stage's estimate
     - not reported
     - not run
     - not reported
     - not measured
     - r44_pass_f_route_and_signoff.rst
   * - pass G, synthesis to placement
     - f86f306 (built at 2aa99c3), flow of 667412a
     - detailed placement
     - -52.23
     - -3.88
     - not run
     - not routed
     - not run
     - 36,165 (53%); 100,801 logic cells after synthesis (17,874 um2)
     - 2,292,892 kB (GNU time, placement)
     - r45_design_repairs_and_pass_g.rst
   * - pass G, tree
     - as above
     - tree
     - -161.31
     - -113.77
     - -40.65 (6,541 hold buffers)
     - not routed
     - not run
     - not reported
     - 3,405,680 kB (GNU time)
     - r45_design_repairs_and_pass_g.rst
   * - pass G, global route without repair
     - as above (GRT_REPAIR=0)
     - global route
     - -126.91
     - -72.68
     - -52.85
     - 0 (14 extra iterations)
     - not run
     - not reported
     - 5,678,692 kB (GNU time)
     - r45_design_repairs_and_pass_g.rst
   * - pass G, detailed route and final without repair
     - as above, ``make fix final FIX_REPAIR=0``
     - final; sign-off in parts, project checks
     - -158.5 at sign-off (TT passes), output -25.3
     - -147.6
     - -30.7 at sign-off (FF, func and shift, 37 endpoints)
     - none
     - 0 router violations after 4 steps (74 min); sign-off drc and lvs pass
     - 39,115 (design area, 58%)
     - 22,977,972 kB (GNU time, route, 21.9 GiB), no swap
     - r45_design_repairs_and_pass_g.rst
   * - pass G, last repair (ties made again)
     - f86f306
     - detailed route stopped after 33 steps, not converged
     - -121.92 (repair's own timing on sign-off's parasitics)
     - -19.13 (end points)
     - +3.26 (repair's own timing)
     - none reported
     - 421 to 855 violations from step 10, 2,318 after step 33
     - not measured
     - about 25 GiB (router's own figure)
     - r46_pass_g_repair_and_eco.rst
   * - pass G, last repair (ties kept)
     - f86f306
     - second full reroute, stopped
     - as above
     - as above
     - as above
     - none reported
     - 34,363 after the first full reroute
     - not measured
     - not measured (machine swapping)
     - r46_pass_g_repair_and_eco.rst
   * - late change on pass G's final database
     - f86f306 with the late change
     - first full reroute at 70%, stopped
     - -172.58 (stage's placement estimate)
     - not measured
     - -94.21 (estimate)
     - none reported
     - 32,139 at 70% of the first full reroute
     - 40,193 (design area, 59%)
     - not measured
     - r46_pass_g_repair_and_eco.rst
   * - pass H, synthesis to placement
     - eaa1f87 (built at eaa1f87), flow of 19d182e
     - detailed placement
     - -25.16
     - -3.98
     - not run
     - not routed
     - not run
     - 36,128 (53%); 100,427 logic cells after synthesis (17,863 um2)
     - 2,291,896 kB (GNU time, placement)
     - r47_first_commit_mend_and_pass_h.rst
   * - pass H, tree
     - as above
     - tree
     - -79.27
     - -50.49
     - -28.70 (4,437 hold buffers)
     - not routed
     - not run
     - 40,230 (59%)
     - 3,460,592 kB (GNU time)
     - r47_first_commit_mend_and_pass_h.rst
   * - pass H, global route without repair
     - as above (GRT_REPAIR=0)
     - global route
     - -76.54
     - -44.96
     - -22.36
     - 0 (15 extra iterations)
     - not run
     - not reported
     - 5,814,876 kB (GNU time)
     - r47_first_commit_mend_and_pass_h.rst
   * - pass H, detailed route and final without repair
     - as above, ``make final FIX_REPAIR=0``
     - final; sign-off in parts, project checks
     - -126.07 at sign-off (TT passes), output -71.1
     - -61.78
     - -33.9 at sign-off (FF, func and shift, 45 endpoints)
     - none
     - 0 router violations after 4 steps (86 min); sign-off lvs passes, drc stopped unfinished
     - 40,230 (design area, 59%)
     - 23,111,704 kB (GNU time, route, 22.0 GiB), no swap
     - r47_first_commit_mend_and_pass_h.rst

The RTL freeze and the frozen outline are recorded in r13_rtl_freeze.rst,
the early IR look on the frozen placement in r16_early_ir_look.rst, and the
cause of the register comparison's failure on the first full pass in
r23_rtl_check_renamed_registers.rst.

Bench and mutant runs have records of their own: r04_bench_and_mutants.rst
(first bench, coverage and mutants), r09_buffers_run.rst (the buffers run and
the two stops traced to the bench), r26_idle_gates_and_status.rst (the unit
gates at idle, STATUS.BASE_LATCHED and the mutant survivors),
r34_mutant_tests.rst (the outputs while idle and the survivors' tests) and
r38_mutant_idle_gates.rst (the unit gates at idle in the mutant runs).
Pass D's project checks on its tree and the CI run of f255ba6 are in
r39_pass_d.rst; the resumed route on the flow's gcd example and pass E's
clock report are in r40_pass_d_route_converges.rst; the last repair on pass
D's route, its project checks and the trace of pass E's global-route repair
are in r41_last_repair_on_the_route.rst; the third repair's route run again,
the port-register skew's cause and trial and the ECO's clock leaves are in
r42_route_tail_port_skew_eco_leaves.rst; the third repair at sign-off, the tree's
port-register move, pass F's global route and the ECO's clock pins in
r43_third_repair_signoff_tree_ports_eco_clock_pins.rst; pass F's detailed
route, its last repair that did not route, its final database at sign-off
and the ECO's clock trees in r44_pass_f_route_and_signoff.rst; the design
repairs, their bench checks and pass G in r45_design_repairs_and_pass_g.rst;
pass G's last repair, the late change on pass G and the two stronger bench
checks in r46_pass_g_repair_and_eco.rst; the first-commit install mend, its
bench check and pass H in r47_first_commit_mend_and_pass_h.rst.
