# zpe: zero-page and pattern-page elider

`zpe` sits once in a CXL Type-3 memory expander, between the CXL.mem transaction layer (west) and the DRAM controllers (east). Every 64-byte line that the host reads or writes passes through it, one line per clock. While writes go on to DRAM, the block watches for 4 KB pages whose 64 lines are all zero or one repeated 16-byte pattern. Such a page is recorded in a two-level metadata bitmap and its backing is returned to the page allocator. Later reads of it are answered from the metadata without a DRAM access, and a later write materializes it again.

The block is built flat in ASAP7 at 1.0625 GHz (941 ps) with 21 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review findings are in [doc/design_review.rst](doc/design_review.rst) and the chip rules in [doc/integration.rst](doc/integration.rst).

![routed layout](runs/zpe_route.png)

The picture is pass D's GDS after its converged detailed route, before the last repair (RTL 1f282fa, route stage of b28d3ba, record r40, drawn by scripts/gds_picture.py as `make pictures` does), M2 to M7 only: M2 blue, M3 red, M4 green, M5 yellow, M6 magenta and M7 cyan. The eight leaf-data macros sit in the north band, the summary, pattern and tag macros and the register files in the south band. The global route's demand on M4 and M6 of an earlier pass is drawn in [runs/zpe_route_demand_m4.png](runs/zpe_route_demand_m4.png) and [runs/zpe_route_demand_m6.png](runs/zpe_route_demand_m6.png), and the router's markers after the first iteration of pass C in [runs/zpe_route_markers.png](runs/zpe_route_markers.png).

## Status

Not signed off, and release 1.0 is not declared. Pass D of the current design (RTL 1f282fa, floorplan of 1c9d8dd, route stage of b28d3ba) has two repaired routed databases, both built by hand in clean clones:

- the second repair (last-repair stage of 99ba5f2, record r41): a clean route; sign-off's routing, lvs, drc, macros, placement, grid, parasitics and corners groups pass; setup -188.01 ps, hold -25.01 ps, 701 slew pins, port-register skew 80.86 ps against 47.05 ps;
- the third repair (stage of 5865cea, its detailed route resumed by `flow/fix_resume.tcl` and stopped at a 190-minute limit with 37 router violations, record r43): setup -173.61 ps (TNS -58.33 ns against -75.95 ns), hold -22.79 ps, 558 slew pins; placement, macros, grid, ir (2.30% and 2.40%), drc, parasitics, corners, sdc, constrained and exceptions pass, clocks is open (port skew 81.10 ps), routing and lvs fail on the router's violations in two spots of the south band. Its repair had read -87.79 ps by its own estimate.

Both have hand-off views built by `make views` (record r43). No whole `signoff run` has judged the current design; the last whole run, on the first full pass of 96396ab, gave SIGNOFF FAIL (runs/r19_first_full_pass.rst). Every open item is in `signoff/pending` with its best figure.

make from a clean checkout no longer reproduces pass D: since ff6a7e4 the global-route stage hands on its route without repair, as pass D's route was taken by hand, and the tree stage (6e65cfc, ae51a85, 6caf871) now builds pass F's tree, which moves the port registers that sign-off found late. Pass F's tree and global route ran (record r43): -69.66 ps setup on the global routes, no overflow, and all 13 of record r42's late port registers within 17 ps of the mean by the tree stage's estimate, which predicted sign-off's routed clock offsets on pass D with a spread of 5.1 ps. Pass F's detailed route, repair and sign-off have not run.

What is closed: the specification and review table (doc/design_review.rst), the Murphi models, the reference model and the 12-run bench (68.01 GB/s, 7-cycle elided read), coverage, the frozen outline, the floorplan and scan checks on the placement, the early sign-off run on the placement, the register comparison with the RTL, the crossings check, the late change's specification and bench (runs/r30_late_change_and_eco_stage.rst) and its placed ECO trial; on pass D's second repair (record r41) the detailed route itself (0 violations, no swap) and sign-off's routing, lvs, drc, macros, placement, grid, parasitics and corners groups; sign-off's ir on pass C (record r36) and on the third repair (record r43); on both repairs the project's clock report with extracted parasitics, the scan shift through all 12 chains on the routed netlist, the SLVT share and idle power with extracted parasitics (5.7%); and the four-state reset run (RTL). The gate-level bench, equivalence with the synthesized netlist and power were last run on the first full pass's final netlist.

What is open, each with its figures in `signoff/pending`:

- Setup. Best at sign-off -173.61 ps on the third repair (worst: a leaf-tag macro's read data into `u_pipeline.d_view[260]` through 21 cells), output setup -71.30 ps; -188.01 ps on the clean second repair.
- Hold. -22.79 ps at FF in func and shift on the third repair (6 endpoints, from the input `m2s_rwd_opcode[3]` into an ungated port register clocked late); -25.01 ps on the second.
- Electrical. 558 pins over the slew limit at SS on the third repair (worst 782.1 ps) and 1 over its capacitance limit.
- Clocks: port-register skew 81.10 ps at SS against 47.05 ps on the third repair and 80.86 ps on the second; clock-pin slew (42.2 ps at TT on the second) passes. Cause (records r42, r43): 9 ungated port registers behind the tree's delay chain and 4 on deep gated branches, all visible at the tree stage, whose port-register step moved gated branches only and did not count the scan ports. The tree stage now moves them (pass F); not yet routed.
- Routing and LVS on the third repair: 37 router violations left at the time limit.
- Mutants: 25 of 30 against 26 (control 20 of 20). The five survivors change only the payload of a DRAM command that is not valid, or no output, or need more events than the bench's time budget (runs/r34_mutant_tests.rst, runs/r38_mutant_idle_gates.rst).
- The late change: on the second repair the ECO stage keeps 99.28% of the frozen cells in place, and the new compare into `u_pipeline.r_equal_view` reads -33.70 ps by the stage's estimate with the new flops' clock pins open through global placement (-128.61 ps in record r41, -51.05 ps in record r42); the rest is the clock, the fold registers being launched about 167 ps after the compare's register on one new leaf with 127 ps of slew (record r43). No ECO run has reached its detailed route, so the ECO has no routed database, GDS, views or sign-off timing.
- A full pass takes over ten hours: synthesis to the global route about 2 h, the detailed route 3 h 34 min, the last repair 2 h 26 min to over 5 h, and sign-off's groups about 2 h.

## Targets and results

Figures in the table come from runs in scratch clones at the commits named; each run has its record under runs/. Sign-off's figures on the current design come from pass D's two repaired databases (RTL 1f282fa, route stage of b28d3ba), judged group by group: the second repair (record r41, last-repair stage of 99ba5f2) and the third (record r43, stage of 5865cea with its route resumed at c4ceb1f and stopped with 37 router violations); the whole `signoff run` figures come from the first full pass of 96396ab (record r19).

| target | limit | measured | run and commit |
|---|---|---|---|
| clock (clk) | 941 ps at SS, 0.63 V, 100 C | pass D: -173.61 ps at sign-off on the third repair (1,962 endpoints, -58.33 ns; TT -29.24 ps), output setup -71.30 ps; -188.01 ps on the second repair (1,796 endpoints, -75.95 ns), output -95.90 ps; -116.83 ps on the converged route before repair; pass F: -92.33 ps after its tree, -69.66 ps on its global route (no repair there); pass C: -242.71 ps at sign-off; first full pass -738 ps | pass D (runs/r43_third_repair_signoff_tree_ports_eco_clock_pins.rst, last repair of 5865cea resumed at c4ceb1f; runs/r41_last_repair_on_the_route.rst, 99ba5f2; runs/r40_pass_d_route_converges.rst); pass F (r43, tree of 6caf871, global route of ff6a7e4); pass C (runs/r37_pass_c_route_converges.rst); r19 at 96396ab |
| hold | 10 ps uncertainty at FF | pass D: -22.79 ps at sign-off on the third repair in func and shift (6 endpoints); -25.01 ps on the second (3 endpoints); -39.51 ps on the converged route before repair (60 endpoints); pass F: -42.23 ps after its tree, -24.92 ps on its global route; pass C -52.3 ps at sign-off; first full pass -137 and -192 ps | r43 (5865cea, c4ceb1f; pass F at 6caf871 and ff6a7e4), r41 (99ba5f2), r40 (1f282fa); r37; r19 at 96396ab |
| routing | M1 to M7 for signals | pass D: detailed route converged to 0 violations (3 h 34 min on 12 threads, 37.0 GiB peak, no swap); second repair's incremental route to 0 violations (40.7 GiB peak, no swap), sign-off's routing group passes; third repair's route stopped at its 190-minute limit with 37 violations (3 h 24 min, 35.4 GiB peak, no swap), sign-off's routing fails on them; pass F: global route without overflow after 12 extra iterations; pass C converged to 3 violations at 46.7 GiB with about 17 GB of swap | r43 (c4ceb1f; pass F at ff6a7e4); r41 (99ba5f2); r40 (1f282fa, route stage of b28d3ba); r37 |
| sustained throughput | 68.0 GB/s | 68.01 GB/s | bench `+test=workload`, `make ci` at 53bc878 |
| elided read latency | 7 cycles | 7 cycles worst, 6 best | every bench run with elided reads |
| cells | about 50,000 planned, 150,000 size bar | 100,099 logic cells (17,841 um2) at TRACKER_ENTRIES 8 | synthesis of passes B and D at 1f282fa |
| outline | 1.6:1 at 46% | die 334.746 x 209.520 um, core 330.426 x 205.200 um at 46%, frozen; 58% after the tree | runs/r13_rtl_freeze.rst; pass B |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `make ci` at 53bc878 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | runs/r38_mutant_idle_gates.rst (f255ba6) |
| idle power | 15% of the workload's | 5.7% (3.896 of 68.781 mW) on pass D's third repair with extracted parasitics; 5.7% on the second repair, on the routed database before repair and on the tree | `make check-idle-power` on pass D's third repair (r43), second repair (r41, scripts of 99ba5f2), routed database (r40) and tree (r39) |
| late change | 95% of frozen cells unmoved | 99.28% on pass D's second repair; the new compare misses by 33.70 ps by the stage's estimate with the new flops' clock pins open through global placement (51.05 ps with leaves of their own, 128.61 ps before); stopped before its route; 99.15% on the placed trial (-6.48 ps, new paths +1.23 ps; not routed) | r43 (ECO stage of f405964, kept in ca03e5e); r42 (0c938e7); r41 (99ba5f2); runs/r33_eco_new_registers.rst (bf0e1b9) |
| SLVT share | at most 25% of cells | 1.7% (2,348 of 138,397) on pass D's third repair; 1.9% (2,689 of 140,430) on the second; 0.0% after synthesis | r43 (5865cea); r41 (99ba5f2); pass B |
| IR drop | 3% of 0.70 V | 2.30% on VDD and 2.40% on VSS at sign-off on pass D's third repair; 2.38% and 2.40% on pass C (register-file grid of r29); early look 1.80% and 2.17%; 4.22% and 4.92% on the first full pass (old grid) | `signoff run --only ...,ir` on the third repair (r43) and on pass C (runs/r36_pass_c_detailed_route.rst); r29; r19 |
| DRC, LVS | clean | pass D's second repair: sign-off's drc passes (3 of 3 items, the deck on 143 of the die's 714 windows as sign-off draws them; 155,950 markers in 16 rules that stock blocks break too are not judged) and lvs passes (7 of 7; metal and vias traced to the cells' pins, ASAP7 has no LVS deck); third repair: drc passes, lvs fails on 13 shorts of its unfinished route; first full pass: 3 of 22 drc items, 2,618 shorts | r43 (c4ceb1f); r41 (99ba5f2); r19 at 96396ab |

Open items with their figures are in `signoff/pending`; every run and its record is in [runs/](runs/index.rst).

## Building and testing

The test command, which CI runs on every change:

    make ci

It runs `signoff run signoff/zpe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placement, and the floorplan and scan check. It passed on a clean checkout of 86e3880 with an empty HOME (5 passed, 0 failed; mutants open at 25 of 30 as in signoff/pending; the placement read -47.83 ps, as pass D of record r39) in 55 minutes at low priority beside the last-repair stage and sign-off runs, and the repository's CI passed on 20f3d0b in 1,751 s. Since then the tree, global-route and ECO stages changed, which CI does not run, and `make test-incremental-route`, which `make ci` runs, gained its time-limit case. `.ci/run` then passed by hand on a clean checkout of 0d99c6b with an empty HOME (5 passed, 0 failed) in 29 minutes at low priority beside sign-off runs.

Other targets: `make synth floorplan pdn scan place cts grt route fix final views` (each stage saves its database under `build/zpe/<stage>/` and is redone only when the content of its inputs changes), `make model` (the Murphi models, outside CI), `make pictures`, `make route-pictures` (the global route's demand maps), `make drc-picture` (the detailed router's markers), `make views` and `make eco-views` (the hand-off views of the frozen and the ECO database), and `make signoff` (the whole flow to GDS, the late change, every sign-off check and the project's own checks; hours). `GRT_REPAIR=1` repairs at the global route as before ff6a7e4. A last-repair stage that was stopped in its detailed route resumes from its checkpoint by hand with `openroad -no_init -exit -threads 12 flow/fix_resume.tcl`; `FIX_ROUTE_MINUTES` then bounds the router's table, and a database written at that bound says so in `build/zpe/fix/route_unfinished.txt`.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU time, and rumur for `make model`. `.ci/run` installs what a fresh machine lacks.
