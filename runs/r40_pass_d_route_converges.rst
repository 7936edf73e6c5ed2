Pass D: the detailed route converges without swap, and the last repair on it
===========================================================================

Pass D's global route before repair (record r39, RTL 1f282fa) was routed
again from the start with the route stage of b28d3ba, by hand, in a clean
clone, on 12 threads. The router's samples and the stage's GNU time were
taken as below. The routed database then went through the last-repair and
finishing stages and sign-off's groups. Pass E, the flow of 6e65cfc from
synthesis, ran beside it at low priority up to its global route.

Detailed route
--------------

The route stage (b28d3ba) runs two full-reroute iterations on 14-gcell
workers, not the router's three, and then the router's own table from its
fourth iteration on, stopping at the first iteration without violations.
On pass C the third full reroute had taken 64 min for 8,410 to 5,348
violations, and the first iteration that rips up only around markers 31 min
for 5,348 to 133 (record r37).

.. list-table::
   :header-rows: 1

   * - iteration
     - kind
     - violations after it
     - elapsed
     - router's peak
   * - 0
     - full reroute, 14-gcell workers
     - 37,494 (as in record r39)
     - 68 min 21 s
     - 32.5 GB
   * - 1
     - full reroute, 14-gcell workers, offset -2
     - 7,787
     - 81 min 11 s
     - 35.3 GB
   * - 2
     - around markers, 7-gcell workers
     - 205
     - 52 min 27 s
     - 37.9 GB
   * - 3
     - around markers, offset -1
     - 0
     - 4 min 12 s
     - 37.9 GB

Pass E's tree, global route and its repair ran beside iterations 0 and 1 at
low priority on up to 8 threads, so those two iterations took longer than
record r39's (61 min for iteration 0). Pin access took 5 min 17 s. The
stage, fillers and writing included, took 12,826 s (3 h 34 min) with a GNU
time peak of 38,812,260 kB (37.0 GiB). The samples each minute never showed
swap in use, and the highest resident sample was 36.8 GB. The detailed
wires total 1,850,665 um (M2 242,846, M3 480,408, M4 442,335, M5 216,747,
M6 350,734, M7 117,591) with 1,792,897 vias. The route stage's memory guard
now asks for 44 GiB of memory and swap together instead of 68 (86e3880).

No marker was left at the abutted macro stacks, where pass C's route ended
with three M4 spacing violations: the floorplan of 1c9d8dd, which leaves a
row between stacked macros, is the first to route clean.

The routed layout (GDS of the finishing stage, M2 to M7, drawn by
scripts/gds_picture.py) is runs/zpe_route.png.

Resuming a route
----------------

On the flow's gcd example the router was stopped after one iteration, its
database written and read again. In single-step mode, the steps that rip
up only around markers found none and did nothing, since the markers are
not saved; a full-reroute step rerouted every net. A step in the
incremental ripup mode (3) kept the wires, found the 57 violations, and the
next marker step removed them all. With the wires of 62 nets destroyed, the
incremental step routed them and left 7 violations, which the next step
removed. The last-repair and ECO stages' incremental route (3e0c85e) now
runs that way: one incremental step on 14-gcell workers, then the router's
table, where the router's normal mode would first check the whole die in
three iterations on 7-gcell workers (10% of one of them took 7 min 47 s on
pass C, record r37). ``make test-incremental-route`` drives it with
stand-ins, and fails when the router's steps are not ended.

Sign-off on the routed database
-------------------------------

The last-repair stage ran with ``FIX_REPAIR=0`` and the finishing stage
(7 min, 5.3 GiB) wrote the GDS, netlists and SPEF. Its design area is
39,822 um2 at 59% utilization. Sign-off then ran in three parts beside each
other: ``--only slack,clocks,electrical,parasitics,corners -j 4``,
``--only routing,antenna,placement,macros,grid -j 2`` and
``--only drc,lvs -j 4``, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lvs
     - every item passes (7 of 8; the eighth is the pending row zpe:lvs,
       under which nothing fails any more, so the row is removed); 285 s.
       Sign-off notes that ASAP7 has no LVS deck, so the GDS's metal and
       vias were traced to the cells' pins, and that the macros are black
       boxes taken as their LEF pins.
   * - drc
     - every item passes (3 of 4; the fourth is the pending row zpe:drc,
       removed likewise); 1,420 s. The deck ran on 143 of the die's 714
       windows, as sign-off draws them; 153,539 markers lie in 16 rules
       that stock blocks break too and are not judged.
   * - routing
     - every item passes (6 of 7; the seventh is the pending row
       zpe:routing, removed likewise); 2,024 s. Sign-off notes that nets
       with a non-default rule were held to the LEF's spacing, not to that
       rule's. Its figures: die 70,136 um2, core 67,803 um2, cell area
       25,812 um2, wire length 1,850,700 um.
   * - macros
     - pass, 23 of 23 (2,024 s)
   * - placement
     - pass, 4 of 4 (168 s)
   * - grid
     - pass, 7 of 7 (333 s)
   * - antenna
     - N/A: the kit has no antenna rules
   * - parasitics
     - pass, 3 of 3
   * - corners
     - pass, 11 of 11 (one set of RC rules serves the slow and the fast
       corner)
   * - slack
     - open, 34 of 42 items pass (1,752 s). Setup func SS -116.83 ps, 2,418
       of 75,408 endpoints, -73.15 ns in all; output setup -79.56 ps at
       ``s2m_drs_data[397]``, 80 of 1,239 endpoints; hold -39.51 ps at FF
       in func and shift (60 endpoints, -0.39 ns), -24.80 ps at TT (12)
       and -19.29 ps at SS (6, ``u_host_in.a_rwd[111]`` from
       ``m2s_rwd_opcode[1]``)
   * - electrical
     - open, 1 of 13 items pass: 1,701 pins over the 320 ps slew limit at
       SS (969 at TT, 800 at FF), worst 12.77 ns at ``_168679_/A``, the
       loads of the two shared ties; 11 pins over their capacitance limit,
       worst ``u_pipeline.ev[140]/QN`` 55.16 fF against 46.08 fF

The worst setup path (func, SS; clock buffers left out) runs from the
tracker's page register through the page compare into a leaf-data macro's
address, and the macro is clocked 100 ps ahead of the register::

    u_pipeline.t_page[24]$_DFF_P_/CLK              0.6206 (launch)
      .../QN (SDFHx1, 23.8 fF, slew 308 ps)        +0.1787   0.7993
      place13412/Y (BUFx5)                         +0.0729   0.8722
      _119286_/Y (XNOR2x2)                         +0.0490   0.9212
      _119289_/Y (OR3x1)                           +0.0329   0.9542
      _119295_/Y (OR5x2, 23.4 fF)                  +0.0908   1.0450
      _119296_/Y (AO21x1)                          +0.0694   1.1143
      ... 14 more cells and buffers ...
      place7583/Y (BUFx6f, 27.0 fF)                +0.0226   1.4925
    u_leaf_data_7.u_macro/addr_in[3]               +0.0261   1.5186 (arrival)
    u_leaf_data_7.u_macro/clk                                1.4621 (capture, 0.5211 after the edge)
    data required time (setup 50 ps, uncertainty 28 ps, CRPR +17.7 ps)  1.4018
    slack                                                   -0.1168

The worst hold path (func and shift, FF) is a scan shift between two copies
of one register clock gate (``_168646__copy_1`` and ``_168646_``), whose
registers are clocked 123 ps apart::

    u_pipeline.u_pattern.held_data[558]$_DFF_P_/CLK   0.2865 (launch)
      .../QN (SDFHx1)                              +0.0337   0.3202
      hold20030/Y (HB4xp67)                        +0.0474   0.3677
    u_pipeline.u_pattern.held_data[553]$_DFF_P_/SI           0.3678 (arrival)
    u_pipeline.u_pattern.held_data[553]$_DFF_P_/CLK          0.4094 (capture)
    data required time (hold 5.4 ps, uncertainty 10 ps, CRPR -17.5 ps)  0.4073
    slack                                                   -0.0395

The finishing stage's own report read -3,579 ps, from ``scan_en``: unlike
sign-off's modes and the repair stages, it neither holds scan_en by case
analysis nor cuts its setup, so its slack is not a sign-off figure.

Project checks on the routed database
-------------------------------------

Run in the clone on the finishing stage's database (HEAD 86e3880 for the
scripts), with the chains file of pass D's placement:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_slvt``
     - 1,747 of 134,718 cells SLVT (1.3%, limit 25%)
   * - ``make check-clocks``
     - PASS, on the extracted parasitics. clk: 4,893 buffers and
       inverters, 579 clock gates, 36,334 sinks; register insertion (rise)
       452.5 to 685.6 ps at SS, 338.7 to 520.0 ps at TT and 275.0 to
       430.8 ps at FF, 233.1, 181.4 and 155.9 ps apart
   * - ``make check-scan-shift``
     - PASS, 12 chains shifted at 100 MHz on the routed netlist
   * - ``make check-reset-sim``
     - PASS, 10 control outputs known in each of 600 cycles after release
       (an RTL check; it does not read the layout)
   * - ``make check-idle-power``
     - PASS, 5.7%: idle standard-cell power 3.882 mW against the
       workload's 68.636 mW (limit 15%), at TT on the routed netlist with
       the extracted parasitics (``zpe_typical.spef``) and the propagated
       tree

Last repair on the routed database
----------------------------------

The last-repair stage of 6e65cfc ran on the routed database with the
finishing stage's SPEF standing in for sign-off's parasitics. Both come
from OpenROAD's extraction with the kit's one rules file; sign-off's own
timing run had not finished when the stage started. Its first report read
-116.83 ps and hold -39.51 ps, the figures that sign-off's own timing run
gave later on the same database.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ties
     - 144 TIEHI and 90 TIELO, one per load (the routed database still
       had the two shared ties)
   * - repair_design
     - 723 slew and 15 capacitance violations found, 392 buffers in 724
       nets, 38 cells resized
   * - setup repair (10% of the violating endpoints)
     - -46.34 ps, TNS -8.23 ns by its own estimate (worst
       ``dram_wr_data[61]``), 1,057 cells resized, 29 cloned
   * - hold repair (15 ps margin, 2% cap)
     - 102 hold buffers, worst hold +6.70 ps by its own estimate (from
       -39.51 ps)
   * - legalization
     - 6,697 cells added, resized or moved; largest move 20.2 um
   * - incremental route
     - 13,371 nets rerouted; the global router's incremental route passed
       without GRT-0183; the detailed router's first step (incremental
       ripup, 14-gcell workers) took 41 min 53 s (peak 33.0 GB), routed them and left
       23,459 violations; the first marker iteration after it was at 30%
       with 18,132 when this record was written

Pass E: the tree without routing rules and the global-route repair
------------------------------------------------------------------

Pass E ran ``make grt`` at 6e65cfc in a clean clone, at nice 19 beside the
detailed route, so its times are not comparable with pass D's.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time and peak memory
   * - synthesis
     - 107,693 cells, 31,235.7 um2 (Yosys's count, buffers included)
     - 323 s, 1.4 GB
   * - placement
     - -47.83 ps, TNS -6.81 ns, as pass D
     - 1,451 s, 2.3 GB
   * - tree
     - 234 ties, one per load; no non-default rule on the tree's nets
       (-apply_ndr none); setup repair ended at -94.91 ps (pass D -128.8 ps)
       at ``u_drs_out.queue_count[3]`` from ``s2m_drs_ready``; hold repair
       stopped at -37.86 ps on the same scan input as pass D
     - 2,838 s, 3.4 GB
   * - global route
     - no overflow after 15 extra iterations (pass D 30), global routing
       33 min (pass D 66), -66.42 ps and hold -20.42 ps before repair. The
       repair went through without GRT-0183: repair_design added 783
       buffers for 452 slew violations, setup repair reached -36.68 ps by
       its own estimate, but after detailed placement and the incremental
       route the stage read -128.66 ps (TNS -21.97 ns) and hold -34.43 ps
     - 4,828 s, 6.0 GB

The global route used 49.95% of M2, 44.25% of M3, 44.31% of M4, 21.73% of
M5, 48.01% of M6 and 15.26% of M7, with 2,171,056 um of wire. The clock
report on pass E's tree (``make check-clocks``) passes, with the same
figures as pass D's tree: 4,893 buffers and inverters, 579 gates, 36,334
sinks, register insertion 478.9 to 707.7 ps at SS and 292.1 to 442.8 ps
at FF.

The stage's worst path after the repair starts where sign-off's worst path
on pass D's route starts, at the tracker's page register, and ends in the
pipeline's ``d_view[260]``: the page compare (XNOR2, OR4) reaches an OR4x2
that drives 34.1 fF with 159 ps of slew, and the AOI21x1 after it takes
135 ps; 22 cells follow the register. The tracker's page compare thus leads both the
leaf-data macro address and ``d_view``, as the leaf-tag read data into
``d_view`` led pass D's placement (record r39).

That the fault of record r39 is gone is shown by this one run only. The
stage's own figures say that the repair at global route loses what it gains
once the cells are legalized and the changed nets routed again (pass E
-66.42 ps before, -128.66 ps after; pass B -99.01 and -152.24 ps, record
r35); why is not yet traced. An attempt to time the saved route again with
its guides read back gave +6.71 ps, which cannot be right, since the guides
alone do not restore the router's parasitics; it is not used.

CI
--

``.ci/run`` on a clean clone of 86e3880 with an empty HOME passed (5
passed, 0 failed) in 55 minutes at low priority beside the last-repair stage
and sign-off's runs. Its mutants group stayed open at 25 of 30, as
signoff/pending states, and the placement read -47.83 ps.

Not run
-------

Sign-off's clocks group on the routed database, and the finishing stage
and sign-off on the repaired one, had not finished when this record was
written.
