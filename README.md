# zpe: zero-page and pattern-page elider

`zpe` sits once in a CXL Type-3 memory expander, between the CXL.mem transaction layer (west) and the DRAM controllers (east). Every 64-byte line that the host reads or writes passes through it, one line per clock. While writes go on to DRAM, the block watches for 4 KB pages whose 64 lines are all zero or one repeated 16-byte pattern. Such a page is recorded in a two-level metadata bitmap and its backing is returned to the page allocator. Later reads of it are answered from the metadata without a DRAM access, and a later write materializes it again.

The block is built flat in ASAP7 at 1.0625 GHz (941 ps) with 21 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review findings are in [doc/design_review.rst](doc/design_review.rst) and the chip rules in [doc/integration.rst](doc/integration.rst).

![routed layout](runs/zpe_route.png)

The picture is pass H's GDS: its converged detailed route, finished without the last repair (record r47, drawn by scripts/gds_picture.py as `make pictures` does), M2 to M7 only: M2 blue, M3 red, M4 green, M5 yellow, M6 magenta and M7 cyan. The eight leaf-data macros sit in the north band, the summary, pattern and tag macros and the register files in the south band. The global route's demand on M4 and M6 of an earlier pass is drawn in [runs/zpe_route_demand_m4.png](runs/zpe_route_demand_m4.png) and [runs/zpe_route_demand_m6.png](runs/zpe_route_demand_m6.png), and the router's markers after the first iteration of pass C in [runs/zpe_route_markers.png](runs/zpe_route_markers.png).

## Status

Not signed off, and release 1.0 is not declared.

The RTL is that of eaa1f87. It carries every mend of the defects found so far, each with a bench check that fails before its mend and passes after it: the empty cycles of the sustained case beside a commit and beside a leaf row with no free macro cycle, elided reads held behind a fill of another block, the row_state_exact assertion, a read right behind the fill install of its block, the no_stray_read assertion (records r45 and r46), and a read right behind the commit that installs its own page's block as the first commit of its region (record r47). Sign-off's bench, coverage and mutants at 57fb8f2: the 12 bench runs pass at 68.01 GB/s with a 7-cycle worst elided read (also at TRACKER_ENTRIES 20, and with the late change's patches applied), coverage 100% of lines and 99.59% of branches, mutants 25 of 30 (control logic 20 of 20).

Pass H lays out that RTL from synthesis, at eaa1f87 with the flow of 19d182e (record r47). Its detailed route converged to 0 violations in four steps (22.0 GiB peak), and the route was finished without the last repair (`make final FIX_REPAIR=0`). Pass H's final database is therefore the last finished layout; it carries every mend above. Judged by sign-off in parts on it (each group with its own `--out`, record r47):

- pass: lvs (7 of 7 items), placement, grid, macros (23 of 23), ir (2 of 2; 2.75% on VDD and 2.41% on VSS read from its voltage files), parasitics and corners
- open: setup -126.07 ps at SS (2,115 of 75,415 endpoints, -61.78 ns; TT passes), output setup -71.1 ps (97 endpoints), hold -33.9 ps at FF (45 endpoints), and 1,268 slew pins at SS, since no repair ran on this route
- not judged: drc and routing were still running when this landing was made and were stopped (drc had finished 91 of its 143 windows; on pass G it passed in 25 minutes alone); clocks, sdc, constrained, exceptions, structure, rtl, equiv, gatesim, power and the rest were not run on pass H

The project's checks on pass H: the clock report, scan shift through the 12 chains and the SLVT share (1.1%, 1,497 of 139,241 cells) and idle power with extracted parasitics (5.5%, 3.794 of 68.648 mW) pass. The hand-off views of pass H's final database were written (`make views`). The layout pictures runs/zpe_place.png and runs/zpe_route.png are drawn from pass H's placement and GDS.

The late change has no layout of this RTL. Its ECO stage last ran on pass G's final database (RTL f86f306, without the mend of eaa1f87) and its detailed route was stopped (record r46), so the late change has no routed database, GDS, views or sign-off. No whole `signoff run` has judged the current design. Every open item is in `signoff/pending` with its best figure.

What is closed: the specification and review table (doc/design_review.rst), the Murphi models (run on f86f306, record r45), the reference model and the 12-run bench, coverage, the frozen outline, the late change's specification and its bench on the patched sources; on pass H's placement the early sign-off run (placement, sdc, constrained, exceptions) and the floorplan and scan check (12 of 12); the four-state reset run on the RTL of eaa1f87. On pass H's final database: the detailed route, sign-off's lvs, placement, grid, macros, ir, parasitics and corners groups, and the project's clock report, scan shift, SLVT share and idle power. The gate-level bench, equivalence with the synthesized netlist and power were last run on the first full pass's final netlist (runs/r19_first_full_pass.rst).

What is open, each with its figures in `signoff/pending`:

- Setup: -126.07 ps at SS on pass H's final database (worst `u_pipeline.u_pattern.buffer_index_q[6]` into `u_pipeline.r_view[111]`), output setup -71.1 ps; no repair has run on this route.
- Hold: -33.9 ps at FF in func and shift (45 endpoints), also at TT (-21.2 ps) and SS (-14.1 ps).
- Electrical: 1,268 slew pins at SS (667 at TT, 508 at FF) on the unrepaired route.
- Sign-off's drc and routing groups on pass H (stopped unfinished), and its clocks, sdc, constrained and exceptions groups (not run).
- The last-repair stage (`FIX_REPAIR=1`, the default of `make` from a clean checkout) has not run on pass H. On pass G its detailed route did not converge, and its run with the ties kept (19d182e) was stopped before it ended (record r46).
- The late change on pass H: not run (see above).
- Mutants: 25 of 30 against 26 (control 20 of 20), the same five survivors (10, 11, 16, 18, 19). They change only the payload of a DRAM command that is not valid, or no output, or need more events than the bench's time budget (runs/r34_mutant_tests.rst, runs/r38_mutant_idle_gates.rst).
- Weaknesses of the checks: installs_beside_reads rests on the assertion no_stray_read alone, which gate-level and mutant runs do not carry; the random test's eviction phase does not toggle elision in the middle of its traffic; read_behind_first_commit reaches a read one stage behind the commit only through the entry arbiter's alternation, and its data and edge checks were not tried on a bad input (record r47); the reference model's latency figure leaves out reads while a fill of their leaf set is outstanding, and it assumes no eviction in a set of 8 blocks or fewer, although two commit-installs on consecutive edges in one set take one way (the interface specification's latency definition leaves such a read out); the pipeline model keeps one page per leaf block, so it does not exercise the join of a request that hits only through a fill's install after its D stage, and it has no leaf-data enables (record r45).
- The record row and a whole `signoff run`, and release 1.0.

## Targets and results

Each figure names its run; the records are under [runs/](runs/index.rst). Pass H is the layout of the RTL of eaa1f87, made from synthesis at eaa1f87 with the flow of 19d182e (record r47). Earlier passes laid out earlier RTL and are listed in runs/index.rst.

| target | limit | measured | run and commit |
|---|---|---|---|
| clock (clk) | 941 ps at SS, 0.63 V, 100 C | pass H, no repair: -126.07 ps at sign-off at SS (2,115 of 75,415 endpoints, -61.78 ns; worst `u_pipeline.u_pattern.buffer_index_q[6]` into `u_pipeline.r_view[111]`), TT passes, output setup -71.1 ps (97 of 1,239 endpoints at s2m_drs_data) | pass H (record r47); the last repair's own timing on pass G reached -121.92 ps but did not route (record r46) |
| hold | 10 ps uncertainty at FF | pass H, no repair: -33.9 ps at FF (45 endpoints), -21.2 ps at TT (18), -14.1 ps at SS (3), func and shift alike, worst on scan-in pins (`u_pipeline.u_pattern.held_data[64]`/SI) | pass H (record r47) |
| port-register skew, clock-pin slew | 47.05 ps at each corner; 60 ps at TT | pass H: sign-off's clocks group not run (1 h 50 min on earlier passes); the project's clock report passes | pass H (record r47); sign-off's clocks group last passed on pass F (record r44) |
| electrical | Liberty's and the SDC's slew and capacitance | pass H, no repair: 1,268 slew pins at SS (667 at TT, 508 at FF), worst 836 ps; no capacitance pin over | pass H (record r47) |
| routing | M1 to M7 for signals | pass H: detailed route converged to 0 violations in 4 steps (86 min on 12 threads, 22.0 GiB peak, no swap); sign-off's routing group stopped unfinished | pass H (record r47, route stage of 667412a) |
| sustained throughput | 68.0 GB/s | 68.01 GB/s | bench `+test=workload`, `signoff run --only lock,design,bench,coverage,mutants` at 57fb8f2 |
| elided read latency | 7 cycles | 7 cycles worst, 6 best | every bench run with elided reads, same run |
| cells | about 50,000 planned, 150,000 size bar | 100,427 logic cells (17,863 um2) at TRACKER_ENTRIES 8 | synthesis of pass H at eaa1f87 |
| outline | 1.6:1 at 46% | die 334.746 x 209.520 um, core 330.426 x 205.200 um at 46%, frozen; 59% after the tree | runs/r13_rtl_freeze.rst; pass H |
| coverage | 90% of lines and branches | 100% of lines, 99.59% of branches | `signoff run --only ...,coverage` at 57fb8f2 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | `signoff run --only ...,mutants` at 57fb8f2; survivors in runs/r38_mutant_idle_gates.rst |
| idle power | 15% of the workload's | 5.5% (3.794 of 68.648 mW) on pass H's final database with extracted parasitics | `make check-idle-power` on pass H (record r47) |
| late change | 95% of frozen cells unmoved | not run on pass H; 99.18% on pass G's unrepaired final database, detailed route stopped | record r46 |
| SLVT share | at most 25% of cells | 1.1% (1,497 of 139,241) on pass H's final netlist | `make check-slvt` on pass H (record r47) |
| IR drop | 3% of 0.70 V | sign-off's ir passes on pass H's final database (2.75% on VDD and 2.41% on VSS read from its voltage files) | pass H (record r47) |
| DRC, LVS | clean | pass H's final database: sign-off's drc stopped unfinished (91 of 143 windows), lvs passes (7 of 7 items; metal and vias traced to the cells' pins, ASAP7 has no LVS deck) | pass H (record r47) |

Open items with their figures are in `signoff/pending`; every run and its record is in [runs/](runs/index.rst).

## Building and testing

The test command, which CI runs on every change:

    make ci

It runs `signoff run signoff/zpe.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placement, and the floorplan and scan check. The repository's CI passed on 7fb95c1 in 3,066 s, with the RTL of f86f306. No CI result of a later commit has been read; the same checks run by hand at 57fb8f2 pass (sign-off's bench and coverage, mutants open at 25 of 30 as before, the early run and the floorplan and scan check on pass H's placement). The tree, global-route, route, last-repair and ECO stages are not part of CI.

Other targets: `make synth floorplan pdn scan place cts grt route fix final views` (each stage saves its database under `build/zpe/<stage>/` and is redone only when the content of its inputs changes), `make model` (the Murphi models, outside CI), `make pictures`, `make route-pictures` (the global route's demand maps), `make drc-picture` (the detailed router's markers), `make views` and `make eco-views` (the hand-off views of the frozen and the ECO database), and `make signoff` (the whole flow to GDS, the late change, every sign-off check and the project's own checks; hours). `GRT_REPAIR=1` repairs at the global route as before ff6a7e4. The last-repair and ECO stages route every net again from its guides after their edits, as the route stage does. A last-repair stage that was stopped in its detailed route resumes from its checkpoint by hand with `openroad -no_init -exit -threads 12 flow/fix_resume.tcl`; `FIX_ROUTE_MINUTES` then bounds the router's table, and a database written at that bound says so in `build/zpe/fix/route_unfinished.txt`. The incremental detailed route that these stages used before, and its test, are kept in runs/ (r44_incremental_route.tcl, r44_test_incremental_route.tcl) as they ran at 1d197ee, outside the build and CI.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU time, and rumur for `make model`. `.ci/run` installs what a fresh machine lacks.
