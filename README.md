# zpe: zero-page and pattern-page elider

`zpe` sits once in a CXL Type-3 memory expander, between the CXL.mem transaction layer (west) and the DRAM controllers (east). Every 64-byte line that the host reads or writes passes through it, one line per clock. While writes go on to DRAM, the block watches for 4 KB pages whose 64 lines are all zero or one repeated 16-byte pattern. Such a page is recorded in a two-level metadata bitmap and its backing is returned to the page allocator. Later reads of it are answered from the metadata without a DRAM access, and a later write materializes it again.

The block is built flat in ASAP7 at 1.0625 GHz (941 ps) with 21 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review findings are in [doc/design_review.rst](doc/design_review.rst) and the chip rules in [doc/integration.rst](doc/integration.rst).

![routed layout](runs/zpe_route.png)

The picture is pass G's GDS: its converged detailed route, finished without the last repair (record r45, drawn by scripts/gds_picture.py as `make pictures` does), M2 to M7 only: M2 blue, M3 red, M4 green, M5 yellow, M6 magenta and M7 cyan. The eight leaf-data macros sit in the north band, the summary, pattern and tag macros and the register files in the south band. The global route's demand on M4 and M6 of an earlier pass is drawn in [runs/zpe_route_demand_m4.png](runs/zpe_route_demand_m4.png) and [runs/zpe_route_demand_m6.png](runs/zpe_route_demand_m6.png), and the router's markers after the first iteration of pass C in [runs/zpe_route_markers.png](runs/zpe_route_markers.png).

## Status

Not signed off, and release 1.0 is not declared. The RTL is that of f86f306: six defects found in the sustained case, the elided-read latency, two assertions and a read right behind the install of its block are mended, each with a bench check that fails before its mend and passes after it (record r45; the checks of the two mended last came in 131da8a). The 12 bench runs pass on it at 68.01 GB/s with a 7-cycle worst elided read, coverage is 100% of lines and 99.59% of branches (sign-off's bench, coverage and mutants at 84dd5a2), and the late change's RTL and bench pass the same runs. Two bench checks were made stronger in 9a6d395 and 84dd5a2: on the RTL before the last mend, the latency run now fails in 32 of 32 rounds and the random test on 79 of seeds 100 to 199 (record r46).

Pass G lays out that RTL from synthesis (flow of 667412a, built at 2aa99c3). Its detailed route converged to 0 violations in 74 minutes (22.0 GiB peak). The last-repair stage, which now routes every net again from its guides after its edits, has not run on it; the route was finished as it is (`make fix final FIX_REPAIR=0`) so that sign-off could judge the new layout before this landing. The last-repair stage then ran on pass G (record r46). Its repair read -158.50 ps on sign-off's parasitics and reached -121.92 ps by its own timing (end-point TNS -116.08 to -19.13 ns, hold +3.26 ps, 375 slew buffers), but its full reroute stalled between 421 and 855 violations and was stopped after 33 steps. Its tie repair had made all 234 tie cells again and piled 138 of them against the write-mask pins of the tracker's register files; the stage now keeps ties that each drive one pin (19d182e). Run again so, it was stopped in its second full reroute, with the machine swapping, for this landing. So pass G's final database is still the route without repair. Judged by sign-off in parts on it (record r45):

- pass: drc (3 of 3 items), lvs (7 of 7), placement, grid, macros, ir (2 of 2; 2.52% on VDD and 2.41% on VSS read from its voltage files), parasitics and corners; antenna is N/A
- open: setup -158.5 ps at SS (3,662 of 75,393 endpoints, -147.6 ns; TT passes), output setup -25.3 ps (7 endpoints), hold -30.7 ps at FF (37 endpoints, worst the input m2s_rwd_opcode[1] into `u_host_in.a_rwd[111]`), and 1,346 slew pins at SS (worst 1,143 ps in the pattern buffer), since no repair ran on this route
- not judged: routing and clocks, and sdc, constrained and exceptions, were run on it again in this landing's session and stopped unfinished (record r46); structure, rtl, equiv and gatesim were not run on pass G

The late change's ECO stage ran on a copy of pass G's final database (record r46): 99.18% of the frozen cells keep their place (goal 95%), the new compare reads -172.58 ps by the stage's estimate, and its incremental global route ended without overflow after 2 h 20 min, but its detailed route was stopped at 70% of its first full reroute. So the late change still has no routed database, views or sign-off. Pass F (record r44) is the layout of the RTL before the mends, kept as the earlier reference; its figures below are marked as such. No whole `signoff run` has judged the current design; the last whole run, on the first full pass of 96396ab, gave SIGNOFF FAIL (runs/r19_first_full_pass.rst). Every open item is in `signoff/pending` with its best figure.

What is closed: the specification and review table (doc/design_review.rst), the Murphi models, the reference model and the 12-run bench (68.01 GB/s, 7-cycle elided read) on the RTL of f86f306, coverage, the frozen outline, the late change's specification and bench (runs/r30_late_change_and_eco_stage.rst, bench run again on f86f306); run on earlier RTL and not repeated on f86f306: the floorplan and scan checks on the placement, the early sign-off run, the register comparison with the RTL and the crossings check; on pass G's final database (record r45) the detailed route and sign-off's drc, lvs, placement, grid, macros, ir, parasitics and corners groups, and the project's clock report, scan shift through the 12 chains, four-state reset run, SLVT share (1.5%, 1,901 of 128,224 cells) and idle power with extracted parasitics (5.8%, 3.934 of 68.035 mW). The gate-level bench, equivalence with the synthesized netlist and power were last run on the first full pass's final netlist.

What is open, each with its figures in `signoff/pending`:

- Setup: -158.5 ps at SS on pass G's final database (worst `u_pipeline.p_pattern_set[1]` into `u_pipeline.r_read_pattern[108]`), output setup -25.3 ps; no repair has run on this route. Pass F, before the mends, read -99.10 ps unrepaired.
- Hold: -30.7 ps at FF in func and shift (37 endpoints).
- Electrical: 1,346 slew pins at SS (722 at TT, 602 at FF), none over its capacitance limit, on the unrepaired route.
- The last-repair stage on pass G: its first run did not converge in its detailed route, and the run with the ties kept (19d182e) was stopped in its second full reroute (record r46), so make from a clean checkout has not yet been seen to finish with it.
- Sign-off's routing and clocks groups on pass G, and sdc, constrained and exceptions (each stopped unfinished, records r45 and r46).
- Mutants: 25 of 30 against 26 (control 20 of 20), the same five survivors on the RTL of f86f306. They change only the payload of a DRAM command that is not valid, or no output, or need more events than the bench's time budget (runs/r34_mutant_tests.rst, runs/r38_mutant_idle_gates.rst).
- The late change on pass G: the ECO stage on pass G's unrepaired final database kept 99.18% of the frozen cells in place, and the new compare into `u_pipeline.r_equal_view` reads -172.58 ps by its estimate (-45.88 ps on pass F, record r44), since a fold register is clocked 233 ps after the compare on a new leaf of 79 flops. Its detailed route was stopped at 70% of the first full reroute (record r46), so the ECO has no routed database, GDS, views or sign-off timing.
- The ordinary run's installs_beside_reads rests on the assertion no_stray_read alone, which gate-level and mutant runs do not carry. The random test's eviction phase (10 to 14 blocks of one leaf set, 84dd5a2) does not toggle elision in the middle of its traffic (record r46). Two commit-installs on consecutive edges in one set take the same way and write back the first block although the set has free ways; the reference model does not expect that eviction, and whether the rule or the model should change is not decided (record r45).
- Known weaknesses of the checks: the reference model's latency figure leaves out reads while a fill of their leaf set is outstanding (the latency test's hits_beside_fill phase times them with its own monitor); the pipeline model keeps one page per leaf block, so it does not exercise the join of a request that hits only through an install after its D stage, and it has no leaf-data enables (record r45).
- The record row and a whole `signoff run`, and release 1.0.

## Targets and results

Figures in the table come from runs at the commits named; pass G ran in this tree at 2aa99c3 with its RTL at f86f306, its last repair at 70ab97c and again with the flow/fix.tcl of 19d182e, and the ECO on it at 7fb95c1 (record r46); each run has its record under runs/. Sign-off's figures on the current design come from pass F's final database (record r44: RTL 1f282fa, tree stage of 6caf871, global route of ff6a7e4, detailed route as at 619e049, kept without repair), judged group by group, and from pass D's repaired databases (records r41 and r43); the whole `signoff run` figures come from the first full pass of 96396ab (record r19).

| target | limit | measured | run and commit |
|---|---|---|---|
| clock (clk) | 941 ps at SS, 0.63 V, 100 C | pass G (RTL f86f306, no repair yet): -158.5 ps at sign-off (3,662 endpoints, -147.6 ns; TT passes), output setup -25.3 ps; pass F: -99.10 ps at sign-off on its final database (2,156 endpoints, -52.79 ns; TT +2.02 ps), output setup -108.77 ps; its last repair -89.56 ps by its own timing, not routed; pass D: -173.61 ps at sign-off on the third repair (TT -29.24 ps), output -71.30 ps; -188.01 ps on the second repair; pass C: -242.71 ps; first full pass -738 ps | pass G (runs/r45_design_repairs_and_pass_g.rst; last repair's own timing -121.92 ps, not routed, runs/r46_pass_g_repair_and_eco.rst); pass F (runs/r44_pass_f_route_and_signoff.rst; tree 6caf871, global route ff6a7e4, repair d8f7fbb); pass D (runs/r43_third_repair_signoff_tree_ports_eco_clock_pins.rst, 5865cea and c4ceb1f; runs/r41_last_repair_on_the_route.rst, 99ba5f2); pass C (runs/r37_pass_c_route_converges.rst); r19 at 96396ab |
| hold | 10 ps uncertainty at FF | pass G: -30.7 ps at FF in func and shift (37 endpoints, no repair); pass F: -41.24 ps at sign-off in func and shift (22 endpoints; no repair on this route), +5.00 ps by its last repair's own timing (not routed); pass D: -22.79 ps on the third repair (6 endpoints), -25.01 ps on the second (3); pass C -52.3 ps; first full pass -137 and -192 ps | r45 (pass G); r44 (pass F, d8f7fbb); r43 (5865cea, c4ceb1f), r41 (99ba5f2); r37; r19 at 96396ab |
| port-register skew, clock-pin slew | 47.05 ps at each corner; 60 ps at TT | pass G: not judged (clocks group stopped unfinished); the project's clock report passes; pass F: 32.44 ps at SS (24.30 TT, 24.98 FF) and 41.8 ps at TT on its final database, sign-off's clocks group passes; pass D's repairs 81.10 and 80.86 ps at SS; first full pass 60 ps and 223 ps | r45; r44 (tree stage of 6caf871); r43; r41; r19 at 96396ab |
| routing | M1 to M7 for signals | pass G: detailed route converged to 0 violations in 74 min on 12 threads (21.9 GiB peak, no swap); sign-off's routing group not judged; pass F: detailed route converged to 0 violations in 33 min on 12 threads (22.0 GiB peak, no swap), sign-off's routing group passes; its last repair's incremental route stopped on DRT-1231 three times (not finished); pass D: 0 violations in 3 h 34 min (37.0 GiB), second repair's route clean, third stopped with 37 violations; pass C converged to 3 violations at 46.7 GiB with about 17 GB of swap | r45 (pass G, route stage of 667412a); r44 (pass F, route stage as at 619e049); r43 (c4ceb1f); r41 (99ba5f2); r40 (1f282fa, route stage of b28d3ba); r37 |
| sustained throughput | 68.0 GB/s | 68.01 GB/s | bench `+test=workload`, `signoff run --only lock,design,bench` on f86f306 and `--only lock,design,bench,coverage,mutants` at 2aa99c3 |
| elided read latency | 7 cycles | 7 cycles worst, 6 best | every bench run with elided reads, same runs |
| cells | about 50,000 planned, 150,000 size bar | 100,801 logic cells (17,874 um2) at TRACKER_ENTRIES 8 | synthesis of pass G at f86f306 |
| outline | 1.6:1 at 46% | die 334.746 x 209.520 um, core 330.426 x 205.200 um at 46%, frozen; 58% after the tree | runs/r13_rtl_freeze.rst; pass B |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `signoff run --only ...,coverage` at 2aa99c3 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | `signoff run --only ...,mutants` at 2aa99c3; survivors in runs/r38_mutant_idle_gates.rst |
| idle power | 15% of the workload's | 5.8% (3.934 of 68.035 mW) on pass G's final database; 5.6% (3.870 of 68.685 mW) on pass F's final database with extracted parasitics; 5.7% on pass D's third and second repairs | `make check-idle-power` on pass G (r45); `make check-idle-power` on pass F (r44), pass D's third repair (r43), second repair (r41) |
| late change | 95% of frozen cells unmoved | 99.18% on pass G's unrepaired final database (new compare -172.58 ps by the stage's estimate, detailed route stopped, r46); 99.26% on pass F's final database (new compare -45.88 ps by the stage's estimate, r44); 99.28% on pass D's second repair; the new compare misses by 33.70 ps by the stage's estimate with the new flops' clock pins open through global placement (51.05 ps with leaves of their own, 128.61 ps before); stopped before its route; 99.15% on the placed trial (-6.48 ps, new paths +1.23 ps; not routed) | r44 (trees for the new flops: -66.35 and -50.21 ps, 38a2c7b reverted); r43 (ECO stage of f405964, kept in ca03e5e); r42 (0c938e7); r41 (99ba5f2); runs/r33_eco_new_registers.rst (bf0e1b9) |
| SLVT share | at most 25% of cells | 1.5% (1,901 of 128,224) on pass G's final database; 1.3% (1,822 of 135,320) on pass F's final database; 1.7% (2,348 of 138,397) on pass D's third repair; 0.0% after synthesis | r45 (pass G); r44 (pass F); r43 (5865cea); pass B |
| IR drop | 3% of 0.70 V | sign-off's ir passes on pass G's final database (2.52% on VDD and 2.41% on VSS read from its voltage files); 2.39% on VDD and 2.40% on VSS at sign-off on pass F's final database; 2.30% and 2.40% on pass D's third repair; early look 1.80% and 2.17%; 4.22% and 4.92% on the first full pass (old grid) | r45 (pass G); `signoff run --only ...,ir` on pass F (r44) and the third repair (r43); r29; r19 |
| DRC, LVS | clean | pass G's final database: sign-off's drc (3 of 3) and lvs (7 of 7) pass; pass F's final database: sign-off's drc passes (3 of 3 items, the deck on 143 of the die's 714 windows as sign-off draws them; 152,430 markers in 16 rules that stock blocks break too are not judged) and lvs passes (7 of 7; metal and vias traced to the cells' pins, ASAP7 has no LVS deck); pass D's second repair: both pass; third repair: lvs fails on 13 shorts of its unfinished route; first full pass: 3 of 22 drc items, 2,618 shorts | r45 (pass G); r44 (pass F); r43 (c4ceb1f); r41 (99ba5f2); r19 at 96396ab |

Open items with their figures are in `signoff/pending`; every run and its record is in [runs/](runs/index.rst).

## Building and testing

The test command, which CI runs on every change:

    make ci

It runs `signoff run signoff/zpe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placement, and the floorplan and scan check. The repository's CI passed on 7fb95c1 in 3,066 s, with the RTL of f86f306. The tree, global-route, route, last-repair and ECO stages are not part of CI.

Other targets: `make synth floorplan pdn scan place cts grt route fix final views` (each stage saves its database under `build/zpe/<stage>/` and is redone only when the content of its inputs changes), `make model` (the Murphi models, outside CI), `make pictures`, `make route-pictures` (the global route's demand maps), `make drc-picture` (the detailed router's markers), `make views` and `make eco-views` (the hand-off views of the frozen and the ECO database), and `make signoff` (the whole flow to GDS, the late change, every sign-off check and the project's own checks; hours). `GRT_REPAIR=1` repairs at the global route as before ff6a7e4. The last-repair and ECO stages route every net again from its guides after their edits, as the route stage does. A last-repair stage that was stopped in its detailed route resumes from its checkpoint by hand with `openroad -no_init -exit -threads 12 flow/fix_resume.tcl`; `FIX_ROUTE_MINUTES` then bounds the router's table, and a database written at that bound says so in `build/zpe/fix/route_unfinished.txt`. The incremental detailed route that these stages used before, and its test, are kept in runs/ (r44_incremental_route.tcl, r44_test_incremental_route.tcl) as they ran at 1d197ee, outside the build and CI.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU time, and rumur for `make model`. `.ci/run` installs what a fresh machine lacks.
