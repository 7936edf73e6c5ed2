The last repair on pass D's converged route
===========================================

Pass D's converged route (record r40, RTL 1f282fa, route stage of b28d3ba)
went through the last-repair stage three times, each in a clean clone, on
12 threads, with the finishing stage's SPEF of the routed database standing
in for sign-off's parasitics (both come from OpenROAD's extraction with the
kit's one rules file, and they read the same -116.83 ps in record r40).
The finishing stage and sign-off's groups then ran on the repaired
database of the second. Beside these, a trace of pass E's global-route
repair ran at 3 threads, and the ECO stage was started on the repaired
database.

First repair: the router runs out of memory (6e65cfc)
-----------------------------------------------------

Record r40 lists this stage's repair: 234 ties, 392 buffers for slew and
capacitance, setup -46.34 ps and hold +6.70 ps by its own estimate, 6,697
cells added, resized or moved and 13,371 nets rerouted. Its detailed
router's incremental step (14-gcell workers) took 41 min 53 s, peaked at
33.0 GB in the router's report and left 23,459 violations. The router's
own table then works on 7-gcell workers; its first step had reached
44.0 GB at 20% when the kernel killed the router for want of memory
(GNU time 5,121 s, peak 46,648,324 kB). Sign-off's timing run on the routed
database before the repair, in its exceptions audit of the shift mode, ran
beside it.

The cause is the one of record r37: the router keeps a rule checker for
each worker of a batch until the batch ends, and on 7-gcell workers the
batches with markers everywhere hold most of the die several times over.
With 7,787 violations the table's first step had peaked at 35.9 GB on pass
D's route (record r40); with three times as many it did not fit.

Second repair: steps on 14-gcell workers (99ba5f2)
---------------------------------------------------

The incremental route (flow/incremental_route.tcl) now runs its marker
steps on 14-gcell workers, as the full reroutes of the route stage, while
more than 8,000 violations are left, and only then the router's table.
``make test-incremental-route`` checks the order of the steps with a
stand-in router that reports 20,000, 9,000, 5,000 and 0 violations, and was
seen to fail with the limit raised to 80,000.

The repair itself was the same as the first, to the digit (-46.344 ps,
hold +6.695 ps, 6,697 cells and 13,371 nets). The route:

.. list-table::
   :header-rows: 1

   * - step
     - violations after it
     - elapsed
   * - incremental ripup, 14-gcell workers
     - 23,459
     - 35 min 9 s (router's peak 41.0 GB)
   * - around markers, 14-gcell workers, offset 0
     - 9,243
     - 55 min 54 s (router's peak 41.7 GB)
   * - around markers, 14-gcell workers, offset -7
     - 119
     - 23 min 17 s
   * - router's table, 7-gcell workers, offsets 0 to -4
     - 39, 22, 22, 1, 0
     - 2 min 24 s, 4 min 50 s, 3 min 29 s, 4 min 29 s, 34 s

The stage took 8,753 s (2 h 26 min) with a GNU time peak of 42,655,408 kB
(40.7 GiB); the samples each minute never showed swap in use while it ran.
The routed wires total 1,843,121 um with 1,824,850 vias. The finishing
stage took 5 min; its design area is 40,387 um2 at 60% utilization.

Sign-off on the repaired database
---------------------------------

Run as in record r40, in three parts beside each other:
``--only slack,clocks,electrical,parasitics,corners -j 4``,
``--only routing,antenna,placement,macros,grid -j 2`` and
``--only drc,lvs -j 4``.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - routing
     - pass, 6 of 6 (1,647 s); wire length 1,843,100 um, cell area
       26,377 um2
   * - drc
     - pass, 3 of 3 (1,164 s); the deck ran on 143 of the die's 714
       windows, as sign-off draws them, and 155,950 markers lie in 16 rules
       that stock blocks break too, which are not judged
   * - lvs
     - pass, 7 of 7 (251 s)
   * - macros, placement, grid
     - pass, 23 of 23, 4 of 4 and 7 of 7
   * - antenna
     - N/A: the kit has no antenna rules
   * - parasitics, corners
     - pass, 3 of 3 and 11 of 11
   * - slack
     - open, 33 of 42 items (1,427 s). Setup func SS -188.01 ps, 1,796 of
       75,408 endpoints, -75.95 ns in all (before the repair -116.83 ps,
       2,418, -73.15 ns); TT -18.78 ps (19 endpoints); output setup
       -95.90 ps at ``s2m_drs_data[280]`` (96 of 1,239, -2.08 ns); hold
       -25.01 ps at FF, -23.58 ps at TT and -21.30 ps at SS, in func and
       shift alike, on 3, 2 and 1 endpoints (before the repair -39.51 ps on
       60 at FF), all at ``u_pipeline.p_consumed[346]`` from
       ``d_consumed[346]``
   * - electrical
     - open, 1 of 13 items: 701 pins over the 320 ps slew limit at SS (464
       at TT, 415 at FF), worst 775.5 ps at ``_122533_/A``; 2 pins over
       their capacitance limit, worst ``_126389_/Y`` 27.45 fF against
       23.04 fF (before the repair 1,701 and 11 pins, led by the shared
       ties' 12.77 ns, which are gone)
   * - clocks
     - open, 13 of 16 items (6,482 s, most of it in the exceptions audit,
       about 50 min a mode on one thread): port-register skew 80.86 ps at
       SS against 47.05 ps (13 of 2,464 port registers; worst
       ``u_pipeline.u_summary.retire_row[64]`` at 634.9 ps against a mean
       of 554.0 ps), 62.79 ps at TT (12) and 52.26 ps at FF (1); clock-pin
       slew at TT 42.2 ps passes (limit 60 ps)

Sign-off's worst setup path after the repair (func, SS; the clock paths
are left out) runs from a leaf-tag macro's read data into the leaf unit's
row index::

    u_leaf_tag_3.u_macro/clk                       0.5990 (launch)
      .../rd_out[12] (fakeram7_256x34)             +0.2398   0.8388
      _119261_/Y (NAND2x2)                         +0.0791   0.9179
      place11589/Y (BUFx12f)                       +0.0232   0.9411
      _119276_/Y (OR4x2, 44.95 fF, slew 207 ps)    +0.1472   1.0883
      _119277_/Y (AOI21x1, slew 138 ps)            +0.1637   1.2520
      ... 15 more cells and buffers ...
      _135665_/Y (OAI21x1)                         +0.0130   1.6427
    u_pipeline.u_leaf.row_index_q[1]/D                       1.6427 (arrival)
    u_pipeline.u_leaf.row_index_q[1]/CLK                     1.4910 (capture)
    data required time (setup 26 ps, uncertainty 28 ps, CRPR +17.7 ps)  1.4547
    slack                                                   -0.1880

The net from the OR4x2 to the AOI21x1 (``_077326_``, one load) held
25.7 fF in the extraction before the repair and 44.0 fF after it. The
setup repair had swapped the AOI21x1's inputs (the net moved from A1 to
A2), so the stage destroyed the net's wires and the incremental route laid
it again, longer. The repair could not see that: its log shows
``EST-0027 no estimated parasitics. Using wire load models.`` Every net it
changed lost its extracted parasitics and was timed with wire-load models,
which is why it read -46.34 ps where sign-off reads -188.01 ps. Of its
1,057 resized cells, 917 only changed their threshold voltage, and the
wires of every net on them were destroyed and routed again too.

The worst hold path after the repair (func and shift, FF) is a register to
register path inside the pipeline, between the branches of two copies of
the pipeline's unit gate (``u_icg_copy_10`` and ``u_icg_copy_4``), whose
registers are clocked 58 ps apart: launch 327.4 ps, capture 385.5 ps, data
41.8 ps after its clock.

Project checks on the repaired database
---------------------------------------

Run in the clone on the finishing stage's database, with the chains file
of pass D's placement:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_slvt``
     - 2,689 of 140,430 cells SLVT (1.9%, limit 25%)
   * - ``make check-clocks``
     - PASS, on the extracted parasitics; register insertion (rise) 455.4
       to 701.3 ps at SS, 341.6 to 540.6 ps at TT and 278.0 to 450.7 ps at
       FF (245.9, 198.9 and 172.8 ps apart); utilization without macros
       48.8%
   * - ``make check-scan-shift``
     - PASS, 12 chains shifted at 100 MHz on the routed netlist
   * - ``make check-reset-sim``
     - PASS (an RTL check)
   * - ``make check-idle-power``
     - PASS, 5.7%: 3.901 mW idle against 68.750 mW for the workload, at TT
       with the extracted parasitics

Third repair: placement estimate, kept wires, no pin swaps
----------------------------------------------------------

The last-repair stage now (ae9d59d):

- estimates every net from the placement, with the layer RC of
  flow/rc.tcl, after the tie repair, and reads the extraction again over
  it, so that the nets the repair changes are timed from their new
  placement and every other net keeps its extraction. The first try put
  the estimate before the tie repair, and repair_design stopped with
  EST-0104 (inconsistent parasitics state), since the tie repair edited
  the database after the estimate;
- keeps the place and the wires of cells resized within their footprint.
  The kit's threshold-voltage variants of a cell have the same outline,
  pin shapes and routing obstructions; the implant is an obstruction on a
  layer of its own, which the compare leaves out. On the kit's LEFs 424 of
  424 threshold-voltage pairs compare equal, and INVx1 against INVx2 does
  not;
- swaps no pins and removes no buffers in setup repair. With the
  placement estimate the second try removed a buffer, and the global
  router stopped with GRT-0703 (no segment at the pin position), since
  that joins two routed nets; the ECO stage skips buffer removal for the
  same reason.

The third repair ran on the same routed database, in a clean clone of
ae9d59d:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ties
     - 144 TIEHI and 90 TIELO, as before; the report after the estimate and
       the second read of the extraction gives -116.83 ps, as the first
       read, so the extraction replaced the estimate
   * - repair_design
     - 723 slew and 15 capacitance violations, 399 buffers in 724 nets,
       38 cells resized
   * - setup repair
     - -87.79 ps by its own estimate (TNS -10.13 ns; the second repair's
       estimate was -46.34 ps), 41 buffers, 830 cells resized (651 by
       threshold voltage), 27 cloned
   * - hold repair
     - reached its 2% cap with 2,891 buffers (the second repair: 102), worst
       -11.52 ps by its estimate (``u_host_in.a_rwd[111]``)
   * - legalization
     - 553 cells resized within their footprint keep their place and wires;
       3,824 cells added, resized or moved, largest move 21.2 um; 7,345
       nets rerouted (the second repair: 13,371)
   * - incremental route
     - first step 34 min 59 s (router's peak 40.9 GB), 19,103 violations;
       14-gcell marker steps to 8,286 (55 min 53 s, peak 42.0 GB) and 212;
       then the router's table, from 177 down to 86 violations after its
       ninth step, at 22:46, when this record was written

That the hold repair, which now sees the new buffers' nets by their
placement, spends its whole cap where it used 102 buffers under wire-load
timing shows how far the second repair's estimate of its changed nets was
from their routes; sign-off read -25.01 ps of hold after that repair.

Trace of the global-route repair's loss (pass E)
------------------------------------------------

Pass E's global-route stage (flow of 6e65cfc) read -66.42 ps before its
repair and -128.66 ps after it (record r40). The stage's steps were run
again from its saved route before repair, by the script
runs/r41_trace_grt_repair.tcl (3 threads), with the worst setup slack read
after each step:

.. list-table::
   :header-rows: 1

   * - after
     - global-route parasitics
     - placement estimate
   * - global route, before repair
     - -66.42 ps (as the stage)
     - -142.39 ps
   * - repair_design
     - -66.42 ps
     -
   * - setup repair (scan_en and test_mode at 0, as in the stage)
     - -36.68 ps (as the stage)
     - -140.87 ps
   * - legalization (1,482 cells moved, 1,450.3 um in all, largest
       18.74 um)
     -
     - -140.87 ps
   * - incremental global route
     - -128.66 ps (as the stage)
     -

Legalization costs nothing (the placement estimate reads -140.87 ps before
and after it), and the cells on the 20 worst paths moved by 0.27 um at
most. The loss comes with the incremental global route at the end of the
repair: the routes that the repaired nets get there are slower than the
repair's view of them. Case analysis on scan_en and test_mode changes
nothing at either end. The worst path after it is the tracker's page
compare into ``d_view[260]``, with a chain of four rebuffers and a clone of
17 to 19 ps each on loads of 1.6 to 2.8 fF.

The ECO stage on the repaired database
--------------------------------------

The ECO stage (flow/eco.tcl of 99ba5f2, 8 threads, by hand in a clean
clone) started from the second repair's finished database, pass D's chains
file and pass D's synthesis as the frozen netlist; its patched RTL was
synthesized first (``make eco-synth``). It was stopped by hand after its
placement report and before its incremental route, so that the third
repair's router had the memory; it has no routed result.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - patch
     - 267 end points take new logic, 148 new registers (in the chains,
       which then hold 3,054 to 3,155 flops), 7,969 cells added and 1,006
       frozen cells removed; the start read -177.41 ps by the stage's own
       estimate
   * - repair_design
     - 1,210 buffers in 498 nets
   * - setup repair, two rounds
     - -160.97 ps, then -134.62 ps
   * - hold repair
     - 1,340 buffers, worst -77.55 ps by its estimate
       (``u_pipeline.u_pattern.held_pending_data[78]/SI``)
   * - placement
     - 139,424 of 140,430 frozen cells keep their place (99.28%, goal 95%);
       design area 41,533 um2 at 61%; -134.36 ps, hold -77.55 ps
   * - new paths
     - ``u_pipeline.r_equal_view`` -128.61 ps, ``p_lanes_agree``
       -34.24 ps and ``r_equal_older`` -20.73 ps (the placed trial of
       record r33 read +1.23 ps on the new paths)

On this start the late change's compare into ``r_equal_view`` misses the
clock by 129 ps, so the ECO has no result yet: a late change that misses
the clock is not one.

Not run
-------

The third repair's route had not finished when this record was written,
so its database has no sign-off figure. runs/r41_quick_timing.tcl (the
finishing stage's SPEF, functional mode) read -188.01 ps and hold -25.01 ps
on the second repair's database, the same worst slacks as sign-off; it had
not run on the third.
