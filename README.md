# zpe: zero-page and pattern-page elider

`zpe` sits once in a CXL Type-3 memory expander, between the CXL.mem transaction layer (west) and the DRAM controllers (east). Every 64-byte line that the host reads or writes passes through it, one line per clock. While writes go on to DRAM, the block watches for 4 KB pages whose 64 lines are all zero or one repeated 16-byte pattern. Such a page is recorded in a two-level metadata bitmap and its backing is returned to the page allocator. Later reads of it are answered from the metadata without a DRAM access, and a later write materializes it again.

The block is built flat in ASAP7 at 1.0625 GHz (941 ps) with 21 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review findings are in [doc/design_review.rst](doc/design_review.rst) and the chip rules in [doc/integration.rst](doc/integration.rst).

![routed layout](runs/zpe_route.png)

The picture is pass C's GDS after its converged detailed route, before the last repair (RTL 1f282fa, flow of 15cf43f, record r37, drawn by scripts/gds_picture.py as `make pictures` does), M2 to M7 only: M2 blue, M3 red, M4 green, M5 yellow, M6 magenta and M7 cyan. The eight leaf-data macros sit in the north band, the summary, pattern and tag macros and the register files in the south band; the resistance-aware global route puts the long nets on M6 and M7 over the middle of the die. The route ends with 3 router violations. The global route's demand on M4 and M6 of an earlier pass is drawn in [runs/zpe_route_demand_m4.png](runs/zpe_route_demand_m4.png) and [runs/zpe_route_demand_m6.png](runs/zpe_route_demand_m6.png), and the router's markers after its first iteration in [runs/zpe_route_markers.png](runs/zpe_route_markers.png).

## Status

Not signed off, and release 1.0 is not declared. The current design (RTL 1f282fa) has a converged detailed route from pass C (record r37) with 3 router violations left, whose cause is fixed in the floorplan of 1c9d8dd. Pass D rebuilt the design with that floorplan on a new machine (record r39): its global route has no overflow, and its detailed route on the router's new worker size was still running at landing. No whole `signoff run` has judged a route of the current design. The last whole run, on the first full pass of 96396ab, gave SIGNOFF FAIL (runs/r19_first_full_pass.rst). Every open item is in `signoff/pending` with its best figure.

What is closed: the specification and review table (doc/design_review.rst, with the review of this round's closure changes), the Murphi models, the reference model and the 12-run bench (68.01 GB/s, 7-cycle elided read), coverage, the frozen outline, the floorplan and scan checks on the placement, the early sign-off run on the placement, sign-off's IR drop, grid, macro and placement checks on pass C's routed database, the register comparison with the RTL, the crossings check, the late change's specification and bench (runs/r30_late_change_and_eco_stage.rst) and its placed ECO trial, and, on pass D's tree (record r39), the clock report, the scan shift through all 12 chains, the four-state reset run and idle power (5.6%). The gate-level bench, equivalence with the synthesized netlist and power were last run on the first full pass's final netlist.

What is open, each with its figures in `signoff/pending`:

- Detailed routing. The router keeps the rule checker of each worker in a batch of up to 1,024 until the batch ends, and each checker covers a 2 um border around its 3.78 um worker, so one batch held most of the die four times over: 46.7 GiB resident and about 17 GB of swap on pass C. The route stage now runs the router's three full-reroute iterations on workers twice as wide (d3d022f). On pass D the first iteration then took 61 minutes, with other jobs beside it, instead of 52 minutes and left 37,494 violations, and the router's resident memory stayed at or below 34.3 GB with no swap in use, sampled each minute (record r39, still in its second iteration at landing). Pass C's route converged in 49 iterations to 3 M4 spacing markers at the abutted macro stacks; the floorplan now leaves a row between stacked macros (1c9d8dd, design review row C6), which pass D's route is the first to test. `make route` still asks for 68 GB of memory and swap, the figure of pass C. Sign-off's routing, drc and lvs groups have not judged a converged route.
- Global-route repair. On pass D the global route ended without overflow (30 extra iterations, 66 minutes, -67.61 ps before repair), and the repair's first reroute of a changed net then stopped with GRT-0183, a heap underflow in the router's 3D maze route, with and without the resistance-aware cost. The stage now keeps the route before repair beside its database (94f7fb6); the fault itself is not yet worked round.
- Setup. At sign-off, pass C's converged route before the last repair reads -242.71 ps (2,567 endpoints, -102.22 ns; worst the host data FIFO's read select into the head register, then the pattern buffer's retire_after into the pattern-tag write data), output setup -174.2 ps and hold -52.3 ps on 29 endpoints (record r37). The last-repair stage's repair on these parasitics reached -114.77 ps by its own estimate, and its hold repair spent its 2% cap without moving the worst hold endpoint (-38.13 ps). On pass D the placement reads -47.83 ps (leaf-tag macro read data into the pipeline's d_view), the tree -128.8 ps (leaf-tag macro chip enable) and the global route -67.61 ps before repair.
- Electrical: 584 pins over the slew limit at SS and 2 over their capacitance limit on pass C's converged route before the last repair. The worst of them are the loads of the block's one TIELO and one TIEHI cell: the tree stage named only RVT ties, while placement had moved both to LVT, so the ties stayed shared (90 and 144 loads, 7 ns of slew on pass D's tree). The stage now repairs both thresholds and stops on a shared tie (70f9c22); no pass has run through it yet. Clock slew and port-register skew, DRC, LVS and the record row wait for sign-off on a repaired route.
- Mutants: 25 of 30 against 26 (control 20 of 20). The five survivors change only the payload of a DRAM command that is not valid, or no output, or need more events than the bench's time budget (runs/r34_mutant_tests.rst). The RTL's idle-gate assertions catch two of them in RTL runs, but the mutant runs simulate a flattened module without internal names or assertions, so no check inside the block counts there (runs/r38_mutant_idle_gates.rst).
- The late change: its ECO stage on the placed frozen database keeps 99.15% of the frozen cells in place, adds the 148 new flops into the chains, reads -6.48 ps (+1.23 ps on the new paths) and passes sign-off's bench, rtl, equiv, frozen, placement and goals (runs/r33_eco_new_registers.rst); its routed start, GDS, hand-off views and sign-off timing wait for the repaired frozen route. The view targets for both databases (`make views`, `make eco-views`) were tried on stand-ins only (doc/integration.rst).

## Targets and results

Figures in the table come from runs in scratch clones at the commits named; each run has its record under runs/. The whole `signoff run` figures come from the first full pass of 96396ab (record r19); pass C's converged route (record r37) has been judged by sign-off's timing group only.

| target | limit | measured | run and commit |
|---|---|---|---|
| clock (clk) | 941 ps at SS, 0.63 V, 100 C | pass D: -47.83 ps placed, -128.8 ps at the end of the tree's repair, -67.61 ps on the global route before repair; pass B: -40.33 ps placed; -104.52 ps after the tree; on the resistance-aware global routes -99.01 ps before repair and -152.24 ps after repair and its incremental route; -242.71 ps at sign-off on pass C's converged route, without the last repair (-248.98 ps after the router's first iteration; -738 ps on the first full pass) | pass D (runs/r39_pass_d.rst, 1f282fa, flow of f255ba6 and 98858a9); pass B at 1f282fa (runs/r32_integrated_passes.rst); r35; pass C (runs/r37_pass_c_route_converges.rst, 1f282fa, flow of 15cf43f); r19 at 96396ab |
| hold | 10 ps uncertainty at FF | pass D: -37.86 ps at the end of the tree's hold repair, -22.59 ps on the global route before repair; pass B: -54.18 ps after the tree (TNS -0.20 ns) with the kit's hold cells; -41.85 ps on the resistance-aware global routes (hold repair there is off); -52.3 ps at sign-off on pass C's converged route in func and shift, 29 endpoints (-137 and -192 ps on the first full pass) | r39; pass B at 1f282fa; r35; r37; r19 at 96396ab |
| routing | M1 to M7 for signals | pass D: global route without overflow (30 extra iterations), first detailed iteration on 14-gcell workers 37,494 violations at 32.4 GB without swap, not converged at landing; global route without overflow at 0.15 on M4 to M7, resistance-aware (r35); detailed route converged in 49 iterations to 3 violations (M4 spacing at the abutted macro stacks), 46.7 GiB and about 17 GB of swap (pass C); 57,103 after the first iteration of the first full pass | r39 (1f282fa, route stage of 98858a9); runs/r37_pass_c_route_converges.rst (1f282fa, flow of 15cf43f); r19 at 96396ab |
| sustained throughput | 68.0 GB/s | 68.01 GB/s | bench `+test=workload`, `make ci` at 53bc878 |
| elided read latency | 7 cycles | 7 cycles worst, 6 best | every bench run with elided reads |
| cells | about 50,000 planned, 150,000 size bar | 100,099 logic cells (17,841 um2) at TRACKER_ENTRIES 8 | synthesis of passes B and D at 1f282fa |
| outline | 1.6:1 at 46% | die 334.746 x 209.520 um, core 330.426 x 205.200 um at 46%, frozen; 58% after the tree | runs/r13_rtl_freeze.rst; pass B |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `make ci` at 53bc878 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | runs/r38_mutant_idle_gates.rst (f255ba6) |
| idle power | 15% of the workload's | 5.6% (3.503 of 62.092 mW; tree database, placement parasitics) | `make check-idle-power` on pass D's tree (r39, flow of f255ba6) |
| late change | 95% of frozen cells unmoved | 99.15% (placed trial of the current patch, -6.48 ps, new paths +1.23 ps; not routed) | runs/r33_eco_new_registers.rst (bf0e1b9) |
| SLVT share | at most 25% of cells | 0.0% after synthesis; 2.9% on the first full pass's final netlist | pass B; r19 |
| IR drop | 3% of 0.70 V | 2.38% on VDD and 2.40% on VSS at sign-off (ir passes; register-file grid of r29); early look 1.80% and 2.17%; 4.22% and 4.92% on the first full pass (old grid) | `signoff run --only routing,grid,macros,placement,ir` on pass C (runs/r36_pass_c_detailed_route.rst); r29; r19 |
| DRC, LVS | clean | DRC: 3 of 22 items pass on 143 of 714 windows; LVS: 2,618 shorts (first full pass) | r19 at 96396ab |

Open items with their figures are in `signoff/pending`; every run and its record is in [runs/](runs/index.rst).

## Building and testing

The test command, which CI runs on every change:

    make ci

It runs `signoff run signoff/zpe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placement, and the floorplan and scan check. It passed on a clean checkout of c58d02b with an empty HOME (5 passed, 0 failed; mutants open at 25 of 30 as in signoff/pending; the placement read -47.83 ps, as pass D of record r39), in 56 minutes at low priority beside a detailed route; on a clean checkout of f255ba6 with the machine nearly to itself it took 40 minutes. The later commits change only the README, the run records and the reasons in signoff/pending.

Other targets: `make synth floorplan pdn scan place cts grt route fix final views` (each stage saves its database under `build/zpe/<stage>/` and is redone only when the content of its inputs changes), `make model` (the Murphi models, outside CI), `make pictures`, `make route-pictures` (the global route's demand maps), `make drc-picture` (the detailed router's markers), `make views` and `make eco-views` (the hand-off views of the frozen and the ECO database), and `make signoff` (the whole flow to GDS, the late change, every sign-off check and the project's own checks; hours).

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU time, and rumur for `make model`. `.ci/run` installs what a fresh machine lacks.
