Pass G's last repair, the late change on pass G and two stronger bench checks
==============================================================================

Two weak checks of the bench were made stronger, and pass G (record r45) went
through the last-repair stage with its full reroute from the guides. The
late change's ECO stage ran on pass G's final database as it was before
that repair.

Bench checks
------------

The read behind the install of its own block (mended in f86f306) is caught
only by a read accepted on the edge on which the replay that installs the
block enters S. That replay enters S only on an edge after one with no
handshake, and the ready falls as soon as a replay waits. A read of the
pattern page in every cycle therefore never meets it, since the replay waits
behind those reads.

- read_behind_install (latency run, 9a6d395) waits for the fill's leaf data
  on dram_rd and then offers reads of the pattern page on every second edge,
  from the second or the third edge after the data. Each round fills twice,
  once with each parity, and round k has DRAM reads of 20 + 2k cycles.
- The random test's eviction phase (84dd5a2) commits one to three zero or
  pattern pages in each of 10 to 14 blocks of one leaf set, each block in a
  region of its own, and reads elided and backed pages of them in visits
  with random gaps. After three fills in four it offers a read of another
  page of the filled block on the second or third edge after the fill data.

.. list-table::
   :header-rows: 1

   * - run on the RTL of 837cd01 (before the mend)
     - old bench
     - new bench
   * - latency, rounds with a pattern read answered with zeros (seeds 1 to 3)
     - 1 of 32 (k = 25)
     - 32 of 32 on each seed (32 of 64 fills, all of one parity),
       TRACKER_ENTRIES 8 and 20
   * - random, seeds 100 to 199 failing
     - 0 of 100
     - 79 of 100 at TRACKER_ENTRIES 8 and the same 79 at 20

Every failure on the old RTL is a read of a pattern page answered with
zeros; no assertion fired. On the RTL of f86f306 the 12 runs pass at both
sizes and random seeds 100 to 199 pass at both sizes. The rounds were
counted with a temporary print in a scratch copy of the bench, which is not
kept. With the reads moved one edge later the other parity catches all 32
rounds, so the check no longer rests on one exact replay time.

Sign-off at 84dd5a2 (``signoff run --only lock,design,bench,coverage,mutants``,
build/signoff/ci18): bench 16 of 16 items, 68.01 GB/s, elided read 7 cycles
worst (6 best); coverage 100% of lines and 99.59% of branches (99.3% at
2aa99c3); mutants 25 of 30 with the same five survivors (10, 11, 16, 18, 19),
20 of 20 in control logic. The random runs now time fewer elided reads for
the latency figure (seed 1: 30 against 53), since the pages of the crowded
set are not timed by the model; the worst stays at 6 cycles in those runs.
eco/bench.patch applies to the new bench unchanged, and with the late change
applied the 12 runs pass at TRACKER_ENTRIES 8 (not run at 20).

Not done: the eviction phase does not toggle elision in the middle of its
traffic.

Last repair on pass G
---------------------

``make fix`` (FIX_REPAIR=1) at 70ab97c, 12 threads. The stage reads the SS
and FF parasitics of sign-off's timing run on the routed database. That run
was stopped after it had started, and the files were taken from sign-off's
slack run on pass G's final database (record r45, build/signoff/g_timing),
whose DEF is byte for byte the routed database's DEF, since the final
database was the route kept without repair. The stage's first timing read
-158.50 ps, as sign-off did on that database. Sign-off extracts one set of
parasitics for all corners here (its SS and FF files are the same).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew and capacitance (repair_design)
     - 555 slew violations, 375 buffers, 20 cells resized
   * - setup (10% of 3,462 endpoints)
     - -158.50 ps to -121.92 ps, end-point TNS -116.08 ns to -19.13 ns,
       1,526 endpoints left; 1,234 cells resized (973 by Vt), 105 buffers,
       28 clones
   * - hold (margin 5 ps)
     - 210 endpoints, -48.97 ps to +3.26 ps, 139 hold buffers (RSZ-0064:
       not all within the margin)
   * - placement
     - 781 cells resized within their footprint keep their wires; 1,068
       cells added, resized or moved and 1,851 nets changed; max
       displacement 19.5 um
   * - incremental global route
     - about 2 min, no overflow reported
   * - detailed route from the guides
     - see below

The setup repair reached -99.0 ps by its 80th iteration and then worked on
other endpoints while the worst moved to the DRAM unit's clock-gate enable
(u_dram_clock_gate.u_icg/ENA), which ended at -121.92 ps. That gate sits near
the clock root, so its enable, gathered from registers deep in the tree, has
less of the cycle than a register path. The hold repair read -48.97 ps with
both corners loaded, against -30.7 ps at FF in sign-off's one-corner run, so
part of what it mended may be the mixed-corner latency that sign-off does
not see.

Late change on pass G
---------------------

``make eco ECO_START=build/zpe/final_g/zpe.odb`` at 7fb95c1, 8 threads, on a
copy of pass G's final database as record r45 judged it (no last repair), so
that the last-repair stage could rewrite build/zpe/final beside it. The
late change's RTL and synthesis are those of record r45 (f86f306 with
eco/late_change.patch).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - compare (Yosys, one thread)
     - about 50 min; 280 end points take new logic
   * - new registers
     - 148 new flops in the chains (3,054 to 3,134 flops a chain), 3 new
       clock leaf buffers
   * - repair_design
     - 487 slew and 1 capacitance violation, 1,153 buffers
   * - setup, two rounds (stage's placement estimate)
     - -471.06 ps at the start, -195.39 ps after the first round, -172.58
       ps after the second (820 endpoints), worst u_pipeline.r_equal_view
   * - hold (margin 15 ps, estimate)
     - 15,769 endpoints, 516 hold buffers, -94.21 ps left
   * - frozen cells
     - 127,175 of 128,224 keep their place (99.18%, goal 95%), 1,049
       removed, 9,958 added, 1,048 take another Vt of their width and 131
       went back to their own size; 40,193 um2, 59%
   * - incremental global route
     - see below

Both timings are the stage's estimate, with every net, frozen nets too,
estimated from the placement. Its hold figure is the estimate's, not
sign-off's. The worst path is the new compare, as on pass F (-45.88 ps
there): the fold register u_pipeline.p_folded[8] is clocked at 779 ps at SS
through eco_clock_leaf_0, a new leaf of 79 flops (98.6 fF, 114 ps) behind
the frozen gated branch of _169637__copy_2, while u_pipeline.r_equal_view is
clocked at 546 ps. The new compare loses 233 ps to that skew (167 ps in
record r43).

The detailed route of the repaired database, every net again from the
guides on 12 threads, did not converge:

.. list-table::
   :header-rows: 1

   * - steps
     - violations left
   * - two full reroutes
     - 34,796, 6,712 (pass G's route stage: 31,690, 6,250)
   * - steps 3 to 9 (7-gcell workers, costs 8/32/16)
     - 811, 640, 616, 559, 544, 529, 520 (the route stage: 131, then 0)
   * - steps 10 to 32
     - between 421 and 855, after each step that rips up whole workers
       higher again
   * - step 33 (3-gcell workers, ripup of all nets)
     - 2,318

The run was stopped by hand after step 33, 3 h 42 min after the stage
started, since it could not converge and then be signed off in the time
left. The router writes no database and no marker report before its table
ends, so the markers were not seen. What the repair changed was read
instead, from its checkpoint before the detailed route
(build/zpe/fix/zpe_repaired.odb) against the routed database: 881 cells are
new and 51 moved. 234 of the new cells are tie cells (144 TIEHI, 90 TIELO)
and 206 are BUFx16f. The densest 20 um bins of new cells lie at x = 60 to
120 um and y = 0 to 80 um, against the left edge of the tracker's
candidate register files (u_pipeline.u_tracker.u_candidate, x = 93.8 um),
where the macros' pins are: 138 TIEHI cells there drive the write-mask pins
(wmask_in), and 79 BUFx6f, 36 BUFx16f and 27 HB4xp67 lie beside them.

The stage's tie repair caused the tie cells. repair_tie_fanout replaces
every tie cell, also one that drives a single pin, and puts the new one
next to its load, so the ties that the tree stage had already placed and
the route stage had routed were made again and stacked against the macro
edge. The last-repair stage now keeps the ties when each one drives a single
pin (flow/fix.tcl). The tree stage, where synthesis leaves shared ties,
still repairs them.

The stage was run again with that change (``make fix`` at 19d182e's
flow/fix.tcl, 06:19). Its repair repeated the first run's figures up to the
ties, printed ``fix: every tie cell drives one pin, so the ties are kept``,
and its first full reroute left 34,363 violations (34,796 before). It was
stopped during the second full reroute, 1 h 29 min in, together with every
other run, for this record to land: with this detailed route, the ECO's
detailed route and two sign-off runs side by side, 44 of 47 GiB and 15 GiB
of swap were in use, and neither router finished a step in the last 70
minutes. Whether the kept ties let the route converge is therefore not
known. One detailed route of this size at a time is what the machine holds.

The ECO's route
---------------

The ECO stage's incremental global route (``global_route
-end_incremental``, no resistance-aware option) ran 2 h 20 min on one
thread in its maze routing, from 03:56 to 06:16, and wrote no congestion
report, so it ended without overflow. Its checkpoint is
build/eco/final/zpe_placed.odb. The detailed route, every net again from
the guides, had reached 70% of its first full reroute with 32,139
violations when it was stopped with the rest. So the ECO still has no
routed database, GDS, views or sign-off timing. The fix stage's
incremental route of 1,851 changed nets took about 2 minutes, and the
ECO's touches the nets of 9,958 added and 1,049 removed cells.

Sign-off in parts on pass G's final database
--------------------------------------------

``--only routing,clocks`` (from 05:10) and ``--only
sdc,constrained,exceptions`` (from 06:05), each with ``-D stage=final_g``,
were stopped unfinished with the rest. No group result came from them.

What this record leaves open
----------------------------

- The last repair on pass G with the ties kept, its route, final database
  and sign-off.
- The ECO's detailed route, views and sign-off (its start would then be the
  repaired final database, not this copy).
- Sign-off's routing, clocks, sdc, constrained and exceptions groups on any
  pass G database, and a whole ``signoff run``.
- Setup (-121.92 ps by the repair's own timing, not routed), hold and slew
  on a routed database stay as record r45 gives them.
