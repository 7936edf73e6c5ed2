# zpe: zero-page and pattern-page elider

`zpe` sits once in a CXL Type-3 memory expander, between the CXL.mem transaction layer (west) and the DRAM controllers (east). Every 64-byte line that the host reads or writes passes through it, one line per clock. While writes go on to DRAM, the block watches for 4 KB pages whose 64 lines are all zero or one repeated 16-byte pattern. Such a page is recorded in a two-level metadata bitmap and its backing is returned to the page allocator. Later reads of it are answered from the metadata without a DRAM access, and a later write materializes it again.

The block is built flat in ASAP7 at 1.0625 GHz (941 ps) with 21 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review findings are in [doc/design_review.rst](doc/design_review.rst) and the chip rules in [doc/integration.rst](doc/integration.rst).

![routed layout](runs/zpe_route.png)

The picture is pass D's GDS after its converged detailed route, before the last repair (RTL 1f282fa, route stage of b28d3ba, record r40, drawn by scripts/gds_picture.py as `make pictures` does), M2 to M7 only: M2 blue, M3 red, M4 green, M5 yellow, M6 magenta and M7 cyan. The eight leaf-data macros sit in the north band, the summary, pattern and tag macros and the register files in the south band. The global route's demand on M4 and M6 of an earlier pass is drawn in [runs/zpe_route_demand_m4.png](runs/zpe_route_demand_m4.png) and [runs/zpe_route_demand_m6.png](runs/zpe_route_demand_m6.png), and the router's markers after the first iteration of pass C in [runs/zpe_route_markers.png](runs/zpe_route_markers.png).

## Status

Not signed off, and release 1.0 is not declared. Pass D of the current design (RTL 1f282fa, floorplan of 1c9d8dd) has a converged detailed route (record r40), and the last-repair stage now runs on it to the end: its incremental route reached 0 router violations at a peak of 40.7 GiB without swap, after its marker steps were moved to 14-gcell workers (99ba5f2), where the first attempt had run out of memory (record r41). On that repaired database sign-off's routing, lvs, drc, macros, placement, grid, parasitics and corners groups pass; slack (-188.01 ps setup, -25.01 ps hold), electrical (701 slew pins, 2 capacitance pins) and clocks (port-register skew 80.86 ps against 47.05 ps) are open. The repair made setup worse (-116.83 ps before it): it timed the nets it changed with wire-load models, read -46.34 ps by its own estimate, and routed every net on a resized cell again, one of them 1.7 times longer. The stage of ae9d59d answers those causes (placement estimate for changed nets, wires kept on threshold-voltage swaps, no pin swaps or buffer removal) and reads -87.79 ps by its own estimate; run again at 5865cea (record r42), its incremental route was stopped at 6 router violations after 36 of its 64 table steps (5 h 41 min into the stage), because 11 of the router's 36 table steps so far held one single-threaded worker for 10.6 to 26.0 minutes, so it has no sign-off figure yet. No whole `signoff run` has judged the current design. The last whole run, on the first full pass of 96396ab, gave SIGNOFF FAIL (runs/r19_first_full_pass.rst). Every open item is in `signoff/pending` with its best figure.

What is closed: the specification and review table (doc/design_review.rst), the Murphi models, the reference model and the 12-run bench (68.01 GB/s, 7-cycle elided read), coverage, the frozen outline, the floorplan and scan checks on the placement, the early sign-off run on the placement, the register comparison with the RTL, the crossings check, the late change's specification and bench (runs/r30_late_change_and_eco_stage.rst) and its placed ECO trial; sign-off's IR drop and macro checks on pass C's routed database (record r36); on pass D's database after the last repair (record r41) the detailed route itself (0 violations, no swap) and sign-off's routing, lvs, drc, macros, placement, grid, parasitics and corners groups, and the project's clock report with extracted parasitics, the scan shift through all 12 chains on the routed netlist, the SLVT share (1.9%) and idle power with extracted parasitics (5.7%); and the four-state reset run (RTL). The gate-level bench, equivalence with the synthesized netlist and power were last run on the first full pass's final netlist.

What is open, each with its figures in `signoff/pending`:

- Setup. Sign-off after the last repair reads -188.01 ps (1,796 endpoints, -75.95 ns): a leaf-tag macro's read data into the leaf unit's row index, through an OR4x2 whose one-load net the repair had rerouted from 25.7 to 44.0 fF; output setup is -95.90 ps at `s2m_drs_data[280]`. Before the repair, on the converged route, it read -116.83 ps (the tracker's page compare into a leaf-data macro's address, with the macro clocked 100 ps early). The repair at global route loses its gain in its incremental global route, not in legalization (pass E traced step by step, record r41: -66.42 ps before, -36.68 ps after setup repair, -128.66 ps after the reroute); the route of record r40 therefore started from the global route before repair.
- Hold. -25.01 ps at FF in func and shift after the last repair (3 endpoints: a register pair under two copies of the pipeline's unit gate, 58 ps apart, and a scan shift in the pattern buffer), from -39.51 ps on 60 endpoints before it.
- Electrical. 701 pins over the slew limit at SS after the last repair (worst 775.5 ps) and 2 over their capacitance limit; the shared ties that led before it (12.77 ns) are gone.
- Clocks: after the last repair sign-off's clocks group reads port-register skew 80.86 ps at SS against 47.05 ps (13 of 2,464 port registers, led by `u_pipeline.u_summary.retire_row[64]`); clock-pin slew (42.2 ps at TT) passes, and so does the project's clock report (register insertion 455.4 to 701.3 ps at SS). Cause (record r42): 9 of the 13 are ungated registers, about 70 ps after the mean behind a chain of 17 delay buffers that the tree builder put ahead of the ungated tree to match the gated branches; the other 4 sit on deep gated branches. A trial that hangs the 9 on a leaf of their own from the ungated tree's root (runs/r42_port_skew_trial.tcl) brings them to 584.9 ps against 592.0 ps at the reference register, by quick timing, and leaves two setup misses on their inputs to repair; it is not in the flow yet.
- Mutants: 25 of 30 against 26 (control 20 of 20). The five survivors change only the payload of a DRAM command that is not valid, or no output, or need more events than the bench's time budget (runs/r34_mutant_tests.rst). The RTL's idle-gate assertions catch two of them in RTL runs, but the mutant runs simulate a flattened module without internal names or assertions, so no check inside the block counts there (runs/r38_mutant_idle_gates.rst).
- The late change: on the repaired routed database the ECO stage keeps 99.28% of the frozen cells in place, but the late change's compare into `u_pipeline.r_equal_view` misses by 128.61 ps by the stage's own estimate (its placed trial read +1.23 ps on the new paths, runs/r33_eco_new_registers.rst); the run was stopped before its incremental route, so the ECO has no routed database, GDS, views or sign-off timing (record r41). The new flops had hung on frozen clock leaves (one leaf buffer took 104 loads); with a leaf buffer of their own (0c938e7) the compare reads -51.05 ps by the stage's estimate and no clock pin is over the slew limit, and the rest is the fold registers' place, far from the compare (record r42). The view targets for both databases (`make views`, `make eco-views`) were tried on stand-ins only (doc/integration.rst).
- A full pass takes over ten hours: synthesis to the global route about 2 h 30 min, the detailed route 3 h 34 min, the last repair 2 h 26 min and sign-off's groups over 2 h.

## Targets and results

Figures in the table come from runs in scratch clones at the commits named; each run has its record under runs/. Sign-off's figures on the current design come from pass D's database after the last repair (record r41: RTL 1f282fa, route stage of b28d3ba, last-repair stage of 99ba5f2), judged group by group; record r42 adds the port-skew cause and trial and the ECO's clock leaves on that database; the whole `signoff run` figures come from the first full pass of 96396ab (record r19).

| target | limit | measured | run and commit |
|---|---|---|---|
| clock (clk) | 941 ps at SS, 0.63 V, 100 C | pass D: -188.01 ps at sign-off after the last repair (1,796 endpoints, -75.95 ns), output setup -95.90 ps; -116.83 ps on the converged route before it (2,418 endpoints), output -79.56 ps; -47.83 ps placed, -128.8 ps after the tree, -67.61 ps on the global route before repair; pass E: -66.42 ps on the global route before repair, -36.68 ps after setup repair, -128.66 ps after its incremental global route; pass C: -242.71 ps at sign-off on its converged route; first full pass -738 ps | pass D (runs/r41_last_repair_on_the_route.rst, last repair of 99ba5f2; runs/r40_pass_d_route_converges.rst, 1f282fa, route stage of b28d3ba; runs/r39_pass_d.rst); pass E (r40 and r41, flow of 6e65cfc); pass C (runs/r37_pass_c_route_converges.rst); r19 at 96396ab |
| hold | 10 ps uncertainty at FF | pass D: -25.01 ps at sign-off after the last repair in func and shift (3 endpoints); -39.51 ps on the converged route before it (60 endpoints); -37.86 ps at the end of the tree's hold repair; pass C -52.3 ps at sign-off; first full pass -137 and -192 ps | r41 (99ba5f2), r40 and r39 (1f282fa); r37; r19 at 96396ab |
| routing | M1 to M7 for signals | pass D: global route without overflow (30 extra iterations), detailed route converged to 0 violations in 4 iterations (3 h 34 min on 12 threads, 37.0 GiB peak, no swap); the last repair's incremental route to 0 violations in 8 steps (2 h 26 min for the stage, 40.7 GiB peak, no swap); sign-off's routing group passes after the last repair; pass E: global route without overflow after 15 extra iterations; pass C converged to 3 violations at 46.7 GiB with about 17 GB of swap | r41 (99ba5f2); r40 (1f282fa, route stage of b28d3ba); r39; r37 |
| sustained throughput | 68.0 GB/s | 68.01 GB/s | bench `+test=workload`, `make ci` at 53bc878 |
| elided read latency | 7 cycles | 7 cycles worst, 6 best | every bench run with elided reads |
| cells | about 50,000 planned, 150,000 size bar | 100,099 logic cells (17,841 um2) at TRACKER_ENTRIES 8 | synthesis of passes B and D at 1f282fa |
| outline | 1.6:1 at 46% | die 334.746 x 209.520 um, core 330.426 x 205.200 um at 46%, frozen; 58% after the tree | runs/r13_rtl_freeze.rst; pass B |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `make ci` at 53bc878 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | runs/r38_mutant_idle_gates.rst (f255ba6) |
| idle power | 15% of the workload's | 5.7% (3.901 of 68.750 mW) on pass D's netlist after the last repair with extracted parasitics; 5.7% before it; 5.6% on pass D's tree | `make check-idle-power` on pass D's repaired database (r41, scripts of 99ba5f2), routed database (r40) and tree (r39) |
| late change | 95% of frozen cells unmoved | 99.28% on pass D's repaired routed database; the new compare misses by 51.05 ps by the stage's estimate with the new flops on clock leaves of their own (128.61 ps before); stopped before its route; 99.15% on the placed trial (-6.48 ps, new paths +1.23 ps; not routed) | r42 (ECO stage of 0c938e7); r41 (99ba5f2); runs/r33_eco_new_registers.rst (bf0e1b9) |
| SLVT share | at most 25% of cells | 1.9% (2,689 of 140,430) on pass D's netlist after the last repair; 1.3% before it; 0.0% after synthesis | r41 (99ba5f2); r40 (1f282fa); pass B |
| IR drop | 3% of 0.70 V | 2.38% on VDD and 2.40% on VSS at sign-off (ir passes; register-file grid of r29); early look 1.80% and 2.17%; 4.22% and 4.92% on the first full pass (old grid) | `signoff run --only routing,grid,macros,placement,ir` on pass C (runs/r36_pass_c_detailed_route.rst); r29; r19 |
| DRC, LVS | clean | pass D after the last repair: sign-off's drc passes (3 of 3 items, the deck on 143 of the die's 714 windows as sign-off draws them; 155,950 markers in 16 rules that stock blocks break too are not judged) and lvs passes (7 of 7; metal and vias traced to the cells' pins, ASAP7 has no LVS deck); the same before the repair (drc on 143 of the die's 714 windows, 153,539 markers in 16 such rules); first full pass: 3 of 22 drc items, 2,618 shorts | r41 (99ba5f2); r40 (1f282fa); r19 at 96396ab |

Open items with their figures are in `signoff/pending`; every run and its record is in [runs/](runs/index.rst).

## Building and testing

The test command, which CI runs on every change:

    make ci

It runs `signoff run signoff/zpe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placement, and the floorplan and scan check. It passed on a clean checkout of 86e3880 with an empty HOME (5 passed, 0 failed; mutants open at 25 of 30 as in signoff/pending; the placement read -47.83 ps, as pass D of record r39) in 55 minutes at low priority beside the last-repair stage and sign-off runs, and the repository's CI passed on ee504c8 in 1,807 s. Since then 5865cea changed the last-repair stage and 0c938e7 and 16afa4b the ECO stage, neither of which CI runs; `.ci/run` has not been run by hand on these commits.

Other targets: `make synth floorplan pdn scan place cts grt route fix final views` (each stage saves its database under `build/zpe/<stage>/` and is redone only when the content of its inputs changes), `make model` (the Murphi models, outside CI), `make pictures`, `make route-pictures` (the global route's demand maps), `make drc-picture` (the detailed router's markers), `make views` and `make eco-views` (the hand-off views of the frozen and the ECO database), and `make signoff` (the whole flow to GDS, the late change, every sign-off check and the project's own checks; hours).

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU time, and rumur for `make model`. `.ci/run` installs what a fresh machine lacks.
