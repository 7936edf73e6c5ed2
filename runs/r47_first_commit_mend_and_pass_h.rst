The first-commit install mend and pass H
========================================

A read right behind the completing write of its own page, where that commit
is the first in its region and installs the page's block, was treated like a
request whose block a fill installs after its D stage. We mended that in the
RTL (eaa1f87), added a bench check that fails before the mend, and laid the
mended RTL out from synthesis as pass H.

The defect
----------

The hit-at-D term of f86f306 (p_hit_seen, r_hit_seen) counted every install
made after a request's D stage as unseen. An install by a region's first
commit is not a fill: head_again is 0 on its edge, and the only elided page
of its row is the committed page, whose state and pattern reach P and R
from the commit. For a read in D or P on the install edge:

- r_expected was 0, so the response went through the synthesized-response
  queue instead of the bypass, one cycle more;
- r_miss was 1, so the wait queue joined the read behind any entry that
  waits for a fill of its leaf set.

The mend counts a hit created by a commit install (tag_write without
head_again, same leaf set and tag) as seen, in r_hit_seen and in r_expected,
for a request in D (d_commit_install, loaded into p_hit_seen) or in P
(p_commit_install) on the install edge. A request whose block a fill
installs after its D stage still waits behind the fill.

The check
---------

read_behind_first_commit (latency run, 57fb8f2) commits, in 16 rounds, a
zero or pattern page as the first commit of its region and reads it six
times from the first, second or third edge after the completing write. A
monitor of its own times each read against the limit of 7 cycles and checks
its data and poison. Rounds 6 to 9 put a data read beside the completing
write, so that the read of the page waits one cycle at the entry arbiter and
meets the commit one stage behind it. Rounds 10 to 15 first set the summary
bit of another region of the same leaf set and hold a fill of one of its
blocks outstanding (DRAM reads of 150 to 300 cycles) from twelve edges before
the completing write to the last answer.

.. list-table::
   :header-rows: 1

   * - run (``signoff run --only lock,design,bench``, seed 1)
     - RTL of 293b7ae
     - RTL of eaa1f87
   * - rounds 0 to 5, read alone from e+1, e+2, e+3
     - pass (7, 7 and 6 cycles)
     - pass (6 cycles)
   * - rounds 7 to 9, read from e+1 after an arbiter wait
     - fail, 8 cycles (page 1368807 line 45 and two more)
     - pass (7 cycles)
   * - rounds 12 to 15, read from e+1 or e+2 beside the fill
     - fail, 179 to 278 cycles
     - pass (6 cycles)
   * - rounds 10 and 11, read from e+3 beside the fill
     - pass
     - pass
   * - bench at TRACKER_ENTRIES 8 and 20
     - 15 of 16 at each size (latency run, 31 errors)
     - 16 of 16 at each size, 68.01 GB/s, 7 cycles worst

The size of 20 was run in scratch work trees with the RTL's default and the
reference model's TRACKER_ENTRIES set to 20, since sign-off takes no
parameter override for the bench. With the read alone on e+1 the old RTL
answered in 7 cycles, within the limit, so the case fails only after the
arbiter wait or beside a fill. The arbiter rounds rest on the entry
arbiter's alternation, which the ports do not show; a round that never
reaches the case fails the phase (waited_rounds). The first-read-edge,
answer-count and data checks of the phase did not fire in any run and were
not tried on a bad input.

With eco/late_change.patch and eco/bench.patch applied (``make eco-rtl``)
the bench passes 16 of 16 at TRACKER_ENTRIES 8, 68.01 GB/s, 7 cycles.

Sign-off at 57fb8f2 (``signoff run -j 4 --only
lock,design,bench,coverage,mutants``): bench 16 of 16 items, 68.01 GB/s,
elided read 7 cycles worst; coverage 100% of lines (1,563) and 99.59% of
branches (723 of 726); mutants 25 of 30 with the same five survivors (10,
11, 16, 18, 19), 20 of 20 in control logic.

Documents
---------

The interface specification (Fills and write-backs, the row on a fill with
later requests to the same leaf set), the plan (Wait queue) and the design
review's B3 fix now say that only a fill's install seen after D makes a
request wait behind the fill. Latency and throughput now counts a read whose
leaf block is resident when it is decided at R, and already in stage D
unless the commit of its own page installed it, since an install decided
after D can take that block's way (bc73975).

Pass H
------

Pass H lays out the RTL of eaa1f87 from synthesis, at eaa1f87 with the flow
of 19d182e (``make final FIX_REPAIR=0``: 4 threads to the floorplan, 8 for
placement, tree and global route, 12 for the route). The machine had been
replaced, so every stage ran again from committed files. The route was
finished as it is, without the last-repair stage, since that stage's timing
run, repair and full reroute would not have ended within the session.

.. list-table::
   :header-rows: 1

   * - stage
     - pass H
     - pass G (record r45)
   * - synthesis
     - 100,427 logic cells, 17,863.4 um2 (365 s)
     - 100,801, 17,874.2 um2
   * - placement
     - -25.16 ps, TNS -3.98 ns, 53% (1,714 s)
     - -52.23 ps, -3.88 ns, 53%
   * - tree
     - -79.27 ps, TNS -50.49 ns, hold -28.70 ps with 4,437 hold buffers,
       40,230 um2 (59%) (2,730 s)
     - -161.31 ps, -113.77 ns, hold -40.65 ps with 6,541 buffers
   * - global route
     - 0 overflow after 15 extra iterations, -76.54 ps, TNS -44.96 ns, hold
       -22.36 ps (3,871 s, 5.8 GB peak)
     - 0 overflow after 14, -126.91 ps, -72.68 ns, -52.85 ps
   * - detailed route
     - 32,407, 6,026, 207 and 0 violations (5,149 s, 22.0 GiB peak, no
       swap); 1,838,825 um of wire, 1,768,777 vias
     - 31,690, 6,250, 131 and 0 (4,425 s, 21.9 GiB)
   * - finishing
     - 40,230 um2 design area, 59% (535 s)
     - 39,115 um2, 58%

The tree stage ended 82 ps better than pass G's on an RTL that differs only
in the hit-at-D term. We did not trace the cause; pass G's tree was already
53 ps worse than a run of the same stage on the RTL of 4734624 (record
r45), so the stage's result moves by that much between close netlists.

The finishing stage's own report reads -4,165 ps, on a path that only the
flow's constraints keep: with scan_en left free in the flow, the input
scan_en reaches the scan-enable pins of hclk status registers through a
chain of about 40 slew buffers, under the clk-to-hclk bound of 941 ps.
Sign-off holds scan_en constant in each mode, so the path is not timed
there; sign-off's figures follow.

Sign-off in parts on pass H's final database (``--only`` with an ``--out``
each, three runs side by side at ``-j 2``):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - open: setup -126.07 ps at SS (2,115 of 75,415 endpoints, -61.78 ns),
       worst u_pipeline.u_pattern.buffer_index_q[6] into
       u_pipeline.r_view[111]; TT setup passes; output setup -71.1 ps (97 of
       1,239 at s2m_drs_data); hold -33.9 ps at FF (45 endpoints), -21.2 ps
       at TT (18), -14.1 ps at SS (3), in func and shift alike, worst on
       scan-in pins (u_pipeline.u_pattern.held_data[64]/SI,
       u_wait_queue.is_read[6]/SI)
   * - electrical
     - open: 1,268 slew pins at SS (667 TT, 508 FF), worst 836 ps at
       _147606_/A; no capacitance pin over
   * - parasitics, corners
     - pass (2,899 s for extraction and timing)
   * - lvs
     - passes (7 of 7 items, 609 s)
   * - placement, grid, macros, ir
     - pass (macros 23 of 23 items, ir 2 of 2; the voltage files give 2.75% on VDD and
       2.41% on VSS of 0.70 V)
   * - drc, routing
     - not judged: still running when this record landed (drc had finished
       91 of its 143 windows after 55 min beside the other runs), stopped
   * - clocks, sdc, constrained, exceptions and the rest
     - not run on pass H

Against pass G's final database, also without repair (record r45), setup
improved from -158.5 to -126.07 ps and its failing endpoints from 3,662 to
2,115, the slew pins from 1,346 to 1,268, while output setup went from -25.3
to -71.1 ps and FF hold from -30.7 to -33.9 ps. Both databases carry no
repair after the global route, so these misses are what the last-repair
stage exists for.

The project's checks on pass H's final database: the clock report (14
sections) passes, the scan shift through the 12 chains passes at 100 MHz,
and the SLVT share is 1.1% (1,497 of 139,241 cells); the four-state reset
run passes on the RTL of eaa1f87. Idle power with extracted parasitics is
5.5% of the workload's (3.794 of 68.648 mW at TT). ``make views`` wrote the hand-off
views (abstract, netlist, GDS, both modes' SDC, and Liberty and SPEF for the
three corners, each corner in a session of its own). The layout pictures
runs/zpe_place.png and runs/zpe_route.png are drawn from pass H's placement
and GDS.

Two make runs started side by side after the finishing stage (pictures and
the gate-level checks) both wrote the same candidate file of the synthesis
stamp, one compared a half-written list, and make began synthesis again.
Both were stopped within two minutes, the stamp was written again from the
unchanged inputs with its old date, and the stamp script now writes its
candidate to a temporary file of its own (9e317df). The synthesis log of
pass H was overwritten by the stopped run; its cell counts and run time
above were read before that.

Not run on pass H: the last-repair stage, the late change's ECO stage, and a
whole ``signoff run``. The late change therefore has no layout of this RTL,
and the last ECO run (record r46, on pass G) stopped in its detailed route.
