The third repair at sign-off, port registers at the tree, pass F's global route and the ECO's clock pins
=========================================================================================================

Five things ran on this machine, each in a clean clone:

- the third repair's detailed route of record r42, resumed from its
  checkpoint by ``flow/fix_resume.tcl`` (c4ceb1f) with a time limit on the
  router's table, then the finishing stage, sign-off's groups in parts, the
  project's checks and the hand-off views;
- the hand-off views of the second repair's final database (record r41);
- the tree stage's clock estimate against sign-off's routed clock
  arrivals (runs/r43_tree_estimate_drift.tcl, runs/r43_drift_compare.py);
- pass F: pass E's synthesis, floorplan, grid, scan and placement (flow of
  6e65cfc, whose inputs to those stages are unchanged) with the tree stage
  of 6caf871 and the global-route stage of ff6a7e4;
- two ECO trials on the second repair's final database, stopped before
  their detailed route.

The third repair: resumed route
-------------------------------

``FIX_ROUTE_MINUTES=190 openroad -threads 12 flow/fix_resume.tcl`` read
the checkpoint that record r42's run had written after its global route
(``zpe_repaired.odb``: pass D, RTL 1f282fa, route stage of b28d3ba,
last-repair stage of 5865cea) and ran the incremental detailed route. Its
steps left the same counts as in record r42 (19,103, 8,286, 212, 177, 122,
120, ... 86, 67, 67, 37), with the same single-threaded steps of 24 to 26
minutes at 86 and 67 violations. The table was stopped at its time limit
with 37 violations, before step ``7 -6 8 16 32 32 0.950 0 0``; the stage
took 3 h 24 min 30 s with a GNU time peak of 37,069,368 kB (35.4 GiB), no
swap. The database was written with its fillers and
``route_unfinished.txt`` names the count.

The 37 markers (``build/zpe/fix/drc.rpt``): 20 shorts on M6, 9 end-of-line
keep-outs (3 on M5, 6 on M6), 4 metal spacing, 2 end-of-line spacing and 2
cut-spacing-table markers on V5. 29 of them lie within 10 um of (191, 25)
um and 4 at (239, 30) um, next to VDD straps on M6: both in the south band,
where M6 is the only horizontal signal layer over the macro columns. These
are the regions that held the single-threaded steps.

Sign-off in parts on this database (``--only`` with an ``--out`` each):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - open: func SS setup -173.61 ps (1,962 of 75,408 endpoints, -58.33
       ns; second repair -188.01 ps, 1,796, -75.95 ns), TT -29.24 ps,
       output setup -71.30 ps at ``s2m_drs_data[6]`` (73 of 1,239), hold
       -22.79 ps at FF in func and shift (6 endpoints, -33.58 ps in all),
       -15.89 ps at SS
   * - electrical
     - open: 558 pins over the 320 ps slew limit at SS (404 at TT, 374 at
       FF; second repair 701), worst 782.1 ps at ``_122533_/A``; 1 pin
       over its capacitance limit (``_126389_/Y``, 26.77 fF against 23.04)
   * - parasitics, corners
     - pass
   * - placement, macros, grid, ir
     - pass; static drop 2.30% on VDD and 2.40% on VSS at the bump points
       (antenna N/A: the kit has no antenna rules)
   * - drc
     - passes (3 of 3 items; the deck on 143 of the die's 714 windows as
       sign-off draws them; 155,793 markers in 16 rules that stock blocks
       break too are not judged)
   * - lvs
     - fails: 13 shorts, the router's (``VSS`` to ``_081331_``,
       ``net15648`` to ``net34123`` and others)
   * - routing
     - fails: 4 of 13 items pass; the router's markers at (191, 25) and
       (239, 30) um, among them 24 shorts on M6 by sign-off's count
       (20 by its short check)
   * - clocks
     - open (13 of 16 items; 1 h 49 min): port-register skew 81.10 ps at SS
       against 47.05 ps (13 of 2,464 port registers, worst
       ``u_pipeline.u_summary.retire_row[64]`` at 636.8 ps against a mean
       of 555.7 ps), 63.26 ps at TT (4) and 52.87 ps at FF (1), as on the
       second repair, whose tree it keeps
   * - sdc, constrained, exceptions
     - pass

The worst setup path starts at the leaf-tag macro ``u_leaf_tag_1`` (its
clock at 594.9 ps) and reaches ``u_pipeline.d_view[260]`` through 21
cells, 11 of them buffers (six from placement's repair, four rebuffers and
a clone from setup repair), with 1.04 ns of data delay after the macro's
clock; the capture register's clock arrives at 548.6 ps
(1,489.6 ps less the period). The worst hold path runs from the input
port ``m2s_rwd_opcode[3]`` through three cells into
``u_host_in.a_rwd[111]``, an ungated port register: its input delay counts
from the mean register arrival, and its own clock is late, as the 9
ungated port registers of record r42 were.

The repair's estimate of -87.79 ps (record r41) thus became -173.61 ps on
the routed layout, with the setup total 17.62 ns better than the second
repair's.

Project checks on this database: clock report passes (register insertion
456.0 to 698.7 ps at SS), scan shift through all 12 chains passes, the
four-state reset run passes, SLVT share 1.7% (2,348 of 138,397 cells),
idle power 5.7% (3.896 of 68.781 mW at TT, extracted parasitics). The
hand-off views (``make views``) were built from it in 8 min 29 s (3.96 GB
peak). Quick timing (runs/r41_quick_timing.tcl) read -173.61 ps, as
sign-off did.

Hand-off views of the second repair's database
----------------------------------------------

``make views`` at c4ceb1f on the final database of record r41 (last-repair
stage of 99ba5f2) wrote GDS, LEF abstract, netlist, SDC for func and
shift, SPEF and a Liberty model for slow, typical and fast, each model in
a session of its own: 8 min 10 s, 3.98 GB peak (GNU time). The models
differ by corner as they should: clock to ``s2m_drs_valid`` at the
smallest load 882.6, 666.7 and 543.6 ps; setup and hold of
``m2s_req_valid`` -158.5 and 361.5 ps (slow), -138.7 and 275.8 ps
(typical), -126.3 and 230.9 ps (fast). These views are of a database that
is not signed off.

Tree estimate against sign-off
------------------------------

runs/r43_tree_estimate_drift.tcl times pass D's tree-stage database by the
placement estimate with the tree stage's clock wire RC (M5), and
runs/r43_drift_compare.py compares each clock pin's offset from the mean
with sign-off's on the second repair's routed database (sign-off's
``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - clock wire RC of the estimate
     - mean estimated (sign-off 554.0 ps)
     - spread of the offset difference (36,310 pins)
     - ungated port registers, estimated against sign-off
   * - M5 (the tree stage's)
     - 617.7 ps
     - 5.1 ps
     - +63.3 against +70.1 ps
   * - M6
     - 603.5 ps
     - 4.8 ps
     - +77.2 against +70.1 ps
   * - M7
     - 581.9 ps
     - 5.7 ps
     - +84.1 against +70.1 ps
   * - platform default (51 ohm/um)
     - 664.2 ps
     - 14.3 ps
     - +15.5 against +70.1 ps

With M5 the other late port registers read within 6 ps of sign-off too
(``retire_row[64]`` +80.7 against +80.9, ``held_pending_data[92]`` +67.3
against +67.5, ``consume_select[32]`` +63.9 against +64.4,
``u_buffer.row[22]`` +45.1 against +48.1, ``released_q[0]`` +67.4 against
+73.2 ps). So the tree stage saw the late port registers; its port-register
step did not act on them, for two reasons read from the code: it moved
only gated branches, and its trace from the ports stopped after eight
cells and left out the scan ports (2,412 registers against sign-off's
2,464). Pass E's tree reads the same offsets as pass D's.

Pass F: tree and global route
-----------------------------

The tree stage of ae51a85 hangs port registers still over 30 ps off the
mean on a buffer of their own from a net of their own branch; 6caf871
traces port registers through any depth from every host, DRAM, allocator
and scan port, which gives 2,464. Run at nice 19 beside the route:

.. list-table::
   :header-rows: 1

   * - tree stage
     - port registers off the mean (estimate, SS)
     - setup, hold after the tree
     - time, peak
   * - ae51a85 (old count, 2,412)
     - 8 over 20 ps after the branch move (worst 63.8 ps), then 0 over 20
       ps by that count; by runs/r43_tree_estimate_drift.tcl the ungated
       ones at -2.1 to -2.5 ps but ``retire_row[64]`` +80.7,
       ``released_q[0]`` +73.0, ``held_pending_data[92]`` +67.3,
       ``consume_select[32]`` +63.9 ps, which it did not count
     - -94.91 ps, -37.86 ps (6,515 hold buffers, 5% cap)
     - 1,597 s, 3.42 GB
   * - 6caf871 (2,464)
     - 541 over 20 ps before, 10 over 20 ps after the branch move of 21
       gate groups (worst 67.9 ps), 1 over 20 ps and none over 30 ps after
       the register move (worst 22.6 ps); by the drift script all 13 of
       record r42's late port registers within 17 ps (``consume_select[32]``
       -16.7, ``u_buffer.row[22]`` +16.2, ``held_pending_data[92]`` +12.3,
       the rest within 1.1 ps)
     - -92.33 ps (TNS -35.63 ns), -42.23 ps (6,516 hold buffers, 5% cap)
     - 1,670 s, 3.44 GB

By the agreement above (5.1 ps), sign-off should find pass F's port
registers within about 25 ps of the mean; that holds only once its route
is done and judged.

The global-route stage of ff6a7e4 (no repair by default, GRT_REPAIR=0)
then routed pass F's tree with no overflow after 12 extra iterations
(2,166,185 um; M2 49.9%, M3 44.0%, M4 44.7%, M5 21.6%, M6 47.5%, M7
15.3%), -69.66 ps setup (TNS -50.25 ns) and -24.92 ps hold by the global
routes' estimate, in 1,445 s with a 5.80 GB peak. Pass F's detailed route
has not run: the router needs about 37 GiB and the machine held the
resumed route and its sign-off.

ECO: the new flops' clock pins
------------------------------

Both trials: the ECO stage on the second repair's final database (as in
record r42), 8 threads, stopped before the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - new compare into ``u_pipeline.r_equal_view`` (stage's estimate)
     - remark
   * - 0c938e7 (record r42)
     - one new leaf for the new flops of each frozen leaf
     - -51.05 ps
     - 45 flops on one new leaf, 74.6 ps
   * - f405964
     - clock pins open through global placement; flops with 100 ps more
       input than output slack moved to their loads
     - -33.70 ps
     - the move took none (both sides unrepaired when judged); 61 flops on
       one new leaf (87 fF, 116.1 ps, 127 ps of slew at SS), launch clock
       at 749.2 ps against capture at 582.6 ps
   * - aa38290 (reverted by 21821c2)
     - as f405964, and the far half of a new leaf over 50 ps of slew moved
       to a copy of its buffer
     - -52.34 ps
     - 4 leaves still over 50 ps after three passes

ca03e5e keeps the open clock pins and drops the move that took none. In
all three the whole block reads -134.36 ps and hold -77.55 ps on frozen
paths by the stage's estimate, and 139,424 of 140,430 frozen cells
(99.28%) keep their place. What is left on the compare is the clock: the
fold registers are launched about 167 ps after the compare's register is
clocked, and their new leaf, at 127 ps of slew, would break sign-off's
60 ps clock-pin limit at TT if it stayed so.

Flow changes of this record
---------------------------

- c4ceb1f, ea2f883: ``flow/fix_resume.tcl`` and the time limit of the
  incremental route; ``make test-incremental-route`` checks that the table
  takes no step past the limit and hands back the count, and fails when
  the limit is not checked (tried by hand).
- ff6a7e4: ``GRT_REPAIR=0`` by default, so that make routes the global
  route before repair, as pass D's converged route did.
- ae51a85, 6caf871: the tree stage's port-register move and trace.
- f405964, ca03e5e, 21821c2: the ECO stage's clock pins.
