Design repairs and pass G
=========================

Six defects of the RTL of 1d197ee were mended in d61530d, 4734624 and
f86f306, each with a bench check that fails before its mend and passes after
it, and the ECO sign-off configuration got the allow for the unread input
ahb_htrans[0] that the frozen one has. Since the RTL changed, the block is
laid out again from synthesis (pass G), and the last-repair and ECO stages
now route every net again from its guides after their edits.

The defects and their checks
----------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - check (test, phase)
     - before the mend
     - after
   * - empty cycles in the sustained case beside a commit
     - a read one stage behind the completing write of its own page was
       guessed backed at P (r_expected), went through the
       synthesized-response queue and cut the admission slack
     - the guess takes the summary bit, hit and state that carry the
       decision made at R on that edge, and the commit's pattern reaches the
       response from the event register (d61530d)
     - workload, read_beside_commit
     - 36 of 3,000 cycles empty, 12 reads on the commit's edge; seeds 1 to
       40 all fail (18 to 54 empty cycles)
     - no empty cycle, seeds 1 to 40
   * - empty cycles from a leaf row that finds no free macro cycle
     - every lookup read the victim's leaf-data macro beside its hit, also
       when the victim was an invalid way with no row to write back, so a
       buffered row of way 1 waited 16 cycles
     - the victim's macro is read only when the set is full (d61530d)
     - workload, shared_set_row
     - 7 of 3,000 cycles empty
     - none
   * - elided reads that hit held behind the fill of another block
     - the wait queue joined every request whose leaf set matched a fill
       entry
     - a request joins behind a fill of its set only when it misses (r_miss,
       d61530d, MemInv excluded in 4734624)
     - latency, hits_beside_fill
     - 160, 260 and 360 cycles for fills of 100, 200 and 300
     - worst 6 cycles
   * - row_state_exact fires on legal input
     - the assertion compared r_state for every request, while it is exact
       only where the decision reads it
     - checked only for a page that hits in a region whose summary bit is
       set (d61530d)
     - ordinary, victim_behind_commit
     - fires at 35,414 ns
     - passes
   * - a read right behind the install of its block gets zeros
     - with the join of d61530d, a request whose block was installed after
       its D stage counted as a hit and was decided at once, with a pattern
       that was never read
     - such a request joins behind the fill entry and is decided at its
       replay (r_hit_seen, f86f306)
     - latency, read_behind_install
     - 12 of 12 seeds fail, one read answered with zeros (round k = 25), TRACKER_ENTRIES 8 and 20
     - 12 of 12 pass, both sizes
   * - no_stray_read fires on legal input
     - row_lookup came from the patched hits while the enables come from the
       compare, so a compare hit on a way the event's install had taken read
       a macro with no lookup
     - row_lookup is also set for a compare hit (f86f306)
     - ordinary, installs_beside_reads
     - 12 of 12 seeds fail on no_stray_read at 50.97 to 51.59 us, both sizes
     - 12 of 12 pass, both sizes

All 12 bench runs pass on the RTL of f86f306 with the checks of 131da8a:
``signoff run --only lock,design,bench`` (16 of 16 items, 68.01 GB/s,
elided read 7 cycles worst, 6 best). The same runs on the late change's RTL and bench (``make
eco-rtl``, sign-off's bench on the patched sources) pass with the same
figures. ``signoff run --only lock,design,bench,coverage,mutants`` at
2aa99c3: coverage 100% of lines and 99.3% of branches, mutants 25 of 30 with
the same five survivors as before (10, 11, 16, 18, 19) and 20 of 20 in
control logic.

The interface specification (Fills and write-backs, Latency and throughput,
and the table of requests that meet), the plan (Read path, Wait queue) and
the review's B3 fix state the join rule and the leaf-row lookup as the RTL
now decides them. ``make model`` passes both Murphi models (page_state
5,347,296 states, pipeline 159,306 states; rumur 2025.02.02) and each of the
ten variants with a rule switched off fails as expected. The pipeline model
keeps one page per leaf block, so a fill makes only its own page hit, and
every request to that page already joins behind the same-page entry: the new
hit-at-D term never decides a case there, and the model does not check it (a
copy with the term removed passes with the same states). The leaf-data
enables are not modelled.

Weaknesses found and left open:

- read_behind_install catches the old RTL only in round k = 25, so it rests
  on exact fill and replay timing; installs_beside_reads rests on the
  assertion no_stray_read alone, which gate-level and mutant runs do not
  carry.
- Two commit-installs on consecutive edges in one set take the same way, so
  the second writes back the first block although the set has free ways.
  The reference model assumes no eviction there and flags a read of that
  block (56 cycles against 7) in a scratch variant of the phase; the
  committed phase reads backed pages instead. Not decided.
- The random test has no mode with 10 to 14 blocks of one leaf set and
  elision toggled mid-traffic. Seeds 100 to 399 of the random test pass at
  TRACKER_ENTRIES 8 and 20 on f86f306.

- The reference model's latency figure (tb/pkg/zpe_ref_pkg.sv,
  elided_read_hits) still leaves out reads while a fill of their leaf set is
  outstanding, so hits_beside_fill times them with a monitor of its own.
- The bench builds TRACKER_ENTRIES 8 only; the other size was not run in
  these checks.
- The interface specification's row "No free credit" is looser than the
  free-queue row.

Route from guides
-----------------

The last-repair stage of pass F stopped three times in its incremental
detailed route on DRT-1231 at scan-enable pins. The last-repair and ECO
stages now destroy every signal wire after their edits and route again from
the guides, as the route stage does (667412a). The incremental route
script and its test are kept in runs/ (r44_incremental_route.tcl and
r44_test_incremental_route.tcl, as they ran at 1d197ee), outside the build
and CI.

Pass G
------

Pass G lays out the RTL of f86f306 from synthesis with the flow of 667412a
(``make final`` at 2aa99c3, 8 threads to the global route, 12 for the
route). The chain was stopped after the detailed route, before the
last-repair stage's timing run, and the route was finished as it is
(``make fix final FIX_REPAIR=0``) so that sign-off could judge the new layout
before this record landed.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 100,801 logic cells, 17,874.2 um2 (485 s)
   * - placement
     - -52.23 ps, TNS -3.88 ns, 53% (1,708 s)
   * - tree
     - -161.31 ps, TNS -113.77 ns after its setup repair, hold -40.65 ps
       with 6,541 hold buffers (3,711 s); the worst paths end at clock-gate
       enables (u_dram_clock_gate, u_pipe_clock_gate copies), and the path
       from u_host_in.a_req_valid carries a 120 ps hold buffer
   * - global route
     - 0 overflow after 14 extra iterations, -126.91 ps, TNS -72.68 ns,
       hold -52.85 ps (4,169 s)
   * - detailed route
     - 31,690, 6,250, 131 and 0 violations (4,425 s, 21.9 GiB peak, no
       swap); 1,806,616 um of wire, 1,698,362 vias
   * - finishing
     - 39,115 um2 design area, 58% (634 s)

Pass G's tree stage ended 53 ps worse than a run of the same stage on the
RTL of 4734624 earlier on this machine (-108.15 ps) and 69 ps worse than
pass F's (-92.33 ps). Its cause was not traced.

Sign-off in parts on pass G's final database (``--only`` with an ``--out``
each):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - open: setup -158.5 ps at SS (3,662 of 75,393 endpoints, -147.6 ns),
       worst u_pipeline.p_pattern_set[1] into u_pipeline.r_read_pattern[108];
       TT setup passes; output setup -25.3 ps (7 of 1,239); hold -30.7 ps at
       FF (37 endpoints), -25.5 ps at TT (9), -25.2 ps at SS (1), in func
       and shift alike, worst the input m2s_rwd_opcode[1] into
       u_host_in.a_rwd[111]
   * - electrical
     - open: 1,346 slew pins at SS (722 TT, 602 FF), worst 1,143 ps at
       u_pipeline.u_pattern.held_data[1293]/D; no capacitance pin over
   * - parasitics, corners
     - pass
   * - drc
     - passes (3 of 3 items, 1,497 s)
   * - lvs
     - passes (7 of 7 items, 1,021 s)
   * - placement, grid, macros, ir
     - pass (ir 2 of 2 items; the voltage files give 2.52% on VDD and
       2.41% on VSS of 0.70 V); antenna N/A
   * - routing, clocks
     - not judged: still running when this record landed, stopped by hand
   * - sdc, constrained, exceptions, and the rest
     - not run on pass G

The project's checks on pass G's final database: the clock report, scan
shift through the 12 chains, the four-state reset run and idle power
(5.8%, 3.934 of 68.035 mW) pass, and the SLVT share is 1.5% (1,901 of
128,224 cells). The layout pictures runs/zpe_place.png and
runs/zpe_route.png are drawn from pass G's placement and GDS.

Not run on pass G: the last-repair stage (with its full reroute from the
guides), the late change's ECO stage on its final database, the views and a
whole ``signoff run``. So the sign-off of both databases after the
repairs, frozen and late change, stays open.
