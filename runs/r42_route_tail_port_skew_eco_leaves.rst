The third repair's route, the port-register skew and the ECO's clock leaves
==========================================================================

Three things ran beside each other on pass D's databases (RTL 1f282fa,
route stage of b28d3ba), each in a clean clone:

- the third repair of record r41 again, since its first run ended with the
  machine's session while it was still routing; the stage of 5865cea is
  that of ae9d59d with a checkpoint database written between its global
  and its detailed route;
- a trial of the port-register skew's cause on the second repair's final
  database (record r41, last-repair stage of 99ba5f2), by the script
  runs/r42_port_skew_trial.tcl;
- the ECO stage on that same final database with new clock leaves for the
  new flops (0c938e7, then 8ac575c), each stopped after its placement
  report and before its detailed route.

The third repair again (5865cea)
--------------------------------

12 threads, by hand, on the routed database of record r40 with the
finishing stage's SPEF standing in for sign-off's parasitics, as in record
r41. The repair came out as in record r41 to the digit: 234 ties, 399
buffers in 724 nets for slew and capacitance, setup -87.79 ps by its own
estimate (TNS -10.13 ns), 830 cells resized (651 by threshold voltage), 27
cloned, 41 buffers, and the hold repair at its 2% cap with 2,891 buffers
(-11.52 ps by its estimate, ``u_host_in.a_rwd[111]``). 553 cells resized
within their footprint kept their wires, and 7,345 nets were routed again.

The incremental route, step by step. A step is written as the router's
single-step arguments: worker size in gcells, offset, maze end iteration,
DRC cost, marker cost, fixed-shape cost, marker decay, ripup mode and
follow-guide. The first three rows are the stage's own steps; the rest are
the router's table (flow/route_table.tcl).

.. list-table::
   :header-rows: 1

   * - step
     - violations after it
     - elapsed
     - CPU time
   * - first step (incremental ripup, 14-gcell workers)
     - 19,103
     - 34 min 29 s
     - 6 h 12 min 38 s
   * - ``14 0 8 8 32 16 0.950 0 0``
     - 8,286
     - 53 min 53 s
     - 10 h 4 min 15 s
   * - ``14 -7 8 8 32 16 0.950 0 0``
     - 212
     - 22 min 16 s
     - 4 h 2 min 35 s
   * - ``7 0 8 8 32 16 0.950 0 0``
     - 177
     - 1 min 21 s
     - 7 min 0 s
   * - ``7 -1 8 8 32 16 0.950 0 0``
     - 122
     - 1 min 42 s
     - 3 min 58 s
   * - ``7 -2 8 8 32 16 0.950 0 0``
     - 120
     - 1 min 32 s
     - 3 min 13 s
   * - ``7 -3 8 8 32 16 0.950 0 0``
     - 120
     - 1 min 23 s
     - 3 min 14 s
   * - ``7 -4 8 8 32 16 0.950 0 0``
     - 118
     - 0 min 58 s
     - 2 min 36 s
   * - ``7 -5 8 8 32 16 0.950 0 0``
     - 111
     - 0 min 53 s
     - 2 min 25 s
   * - ``7 -6 8 8 32 16 0.950 0 0``
     - 109
     - 1 min 37 s
     - 3 min 15 s
   * - ``7 0 8 16 32 24 0.950 0 0``
     - 102
     - 1 min 3 s
     - 2 min 16 s
   * - ``7 -1 8 16 32 24 0.950 0 0``
     - 86
     - 1 min 24 s
     - 2 min 33 s
   * - ``7 -2 8 16 32 24 0.950 0 0``
     - 67
     - 25 min 58 s
     - 27 min 19 s
   * - ``7 -3 8 16 32 24 0.950 0 0``
     - 67
     - 24 min 7 s
     - 24 min 30 s
   * - ``7 -4 8 16 32 24 0.950 0 0``
     - 37
     - 3 min 10 s
     - 30 min 47 s
   * - ``7 -5 8 16 32 32 0.950 0 0``
     - 37
     - 21 min 18 s
     - 21 min 40 s
   * - ``7 -6 8 16 32 32 0.950 0 0``
     - 24
     - 1 min 50 s
     - 16 min 43 s
   * - ``7 -3 8 8 32 32 0.950 1 0``
     - 24
     - 1 min 12 s
     - 1 min 35 s
   * - ``7 0 8 32 32 32 0.950 0 0``
     - 23
     - 13 min 27 s
     - 13 min 30 s
   * - ``7 -1 8 32 32 32 0.950 0 0``
     - 23
     - 13 min 36 s
     - 13 min 37 s
   * - ``7 -2 8 32 32 80 0.950 0 0``
     - 23
     - 13 min 28 s
     - 13 min 29 s
   * - ``7 -3 8 32 32 80 0.950 0 0``
     - 21
     - 0 min 53 s
     - 6 min 42 s
   * - ``7 -4 8 32 32 80 0.950 0 0``
     - 14
     - 12 min 38 s
     - 12 min 39 s
   * - ``7 -5 8 8 32 80 0.950 2 0``
     - 14
     - 12 min 18 s
     - 12 min 19 s
   * - ``7 -6 8 32 32 80 0.950 0 0``
     - 14
     - 10 min 37 s
     - 10 min 38 s
   * - ``5 -2 8 8 32 80 0.950 1 0``
     - 14
     - 0 min 43 s
     - 0 min 58 s
   * - ``7 0 8 64 64 80 0.950 0 0``
     - 13
     - 10 min 55 s
     - 10 min 56 s
   * - ``7 -1 8 64 64 80 0.950 0 0``
     - 13
     - 12 min 57 s
     - 12 min 58 s
   * - ``7 -2 8 64 64 80 0.950 0 0``
     - 8
     - 0 min 59 s
     - 6 min 36 s
   * - ``7 -3 8 64 64 80 0.950 0 0``
     - 7
     - 2 min 20 s
     - 2 min 21 s
   * - ``7 -4 8 8 32 400 0.950 2 0``
     - 7
     - 2 min 36 s
     - 2 min 37 s
   * - ``7 -5 8 64 64 400 0.950 0 0``
     - 7
     - 2 min 42 s
     - 2 min 43 s
   * - ``7 -6 8 64 64 400 0.950 0 0``
     - 6
     - 1 min 24 s
     - 12 min 48 s
   * - ``3 -1 8 8 32 400 0.950 1 0``
     - 6
     - 0 min 14 s
     - 0 min 25 s
   * - ``7 0 8 128 128 400 0.950 0 0``
     - 6
     - 2 min 43 s
     - 2 min 44 s
   * - ``7 -1 8 128 128 400 0.950 0 0``
     - 6
     - 1 min 41 s
     - 16 min 53 s
   * - ``7 -3 8 8 32 400 0.950 2 0``
     - 6
     - 3 min 9 s
     - 3 min 10 s
   * - ``7 -4 8 128 128 400 0.950 0 0``
     - 6
     - 2 min 49 s
     - 2 min 50 s
   * - ``7 -5 8 128 128 400 0.950 0 0``
     - 6
     - 1 min 35 s
     - 15 min 45 s

The router's own report peaked at 41.9 GB, in the first marker step; the
machine did not swap. The route was stopped by hand at 05:00 with 6
violations, 5 h 41 min after the stage started, so that the record could
land; the stage writes its database only at its end, so nothing of this
route is kept but its log. The checkpoint of 5865cea (zpe_repaired.odb,
after the global route) was written and would let the detailed route start
again without the repair.

25 of the 36 table steps took under 4 minutes. The other 11 took 10.6 to
26.0 minutes each, with CPU time equal to elapsed time: one worker of those
steps ran alone while the other threads waited. Which worker it is the
router's log does not say at this verbosity.

The hold repair spent its whole cap: from its 20th iteration (22 buffers)
to its end (2,891 buffers) its worst hold slack stayed at -11.52 ps and its
total negative hold slack at -14.09 ps, so the other buffers went to
endpoints with positive slack inside its 15 ps margin.

Port-register skew: cause
-------------------------

Sign-off's clocks group on the second repair's database (record r41) holds
the clock arrival of each register on a port path within 47.05 ps (5% of
the period) of their mean, 0.554 ns at SS, and found 13 of 2,464 outside.
Sign-off's timing files of that run give each clock pin's arrival and each
path's end points. Taking the registers with a path from an input port or
to an output port gives 2,466, two more than sign-off counts; the two
extra are the reset synchronizer's flops, whose only port path is the
asynchronous reset, and both are 71.9 ps after the mean. The 13 others
outside the window at SS are:

.. list-table::
   :header-rows: 1

   * - registers
     - after the mean
     - clock
   * - ``m2s_req_ready``, ``m2s_rwd_ready``, ``u_host_in.a_req_valid``,
       ``a_rwd_valid``, ``a_rwd_empty``, ``last_rwd``,
       ``u_admission.entered_q[0]``, ``entered_q[1]``, ``released_q[0]``
     - 69.9 to 73.2 ps
     - the tree of the ungated registers
   * - ``u_pipeline.u_summary.retire_row[64]`` (first flop of scan chain 5,
       so a port register in functional mode through its scan input)
     - 80.9 ps
     - a gated branch of the pipeline
   * - ``u_pipeline.u_pattern.held_pending_data[92]``,
       ``u_pipeline.u_summary.consume_select[32]``,
       ``u_pipeline.u_pattern.u_buffer.row[22]``
     - 67.5, 64.4 and 48.1 ps
     - gated branches of the pipeline

The ungated registers' tree starts behind a chain of 17 delay buffers
(``delaybuf_292_clk`` to ``delaybuf_308_clk``, about 25.6 ps each) that the
tree builder put in to match the gated branches, whose gates add one or two
levels. Its root buffer ``clkbuf_regs_0_clk`` then feeds three more levels,
so those registers are clocked about 105 ps after the root buffer's output,
where the port registers behind the gates sit near the mean. The
reference register that sign-off names for the mean is
``dram_wr_data[420]``, on a gated leaf of the DRAM unit.

Port-register skew: trial
-------------------------

runs/r42_port_skew_trial.tcl (2 threads) reads the finished database with
the finishing stage's SPEF, hangs the ungated port registers on a leaf
buffer of their own (a copy of the root buffer's cell, fed from the root
buffer's output and placed at their centre), estimates the changed nets
from the placement and reads the SPEF again over that estimate. It does not
write the database. Clock arrival at the registers' clock pins at SS, read
from its path reports (they include the clock source latency, so they are
not sign-off's figures):

.. list-table::
   :header-rows: 1

   * - registers
     - before
     - after
   * - the 9 ungated port registers above
     - 663.2 to 667.0 ps, on four leaves of the ungated tree
     - 584.9 ps, on the new leaf (11 registers)
   * - ``u_clk_reset_sync.stage_1``
     - 665.3 ps
     - 584.9 ps, on the new leaf
   * - ``u_clk_reset_sync.stage_2``
     - 0.0 ps as read: its path report from the clock pin carries no clock
       latency, so this is not its arrival; it shares stage_1's leaf
       before and after
     - 0.0 ps as read, on the new leaf
   * - ``retire_row[64]``, ``held_pending_data[92]``,
       ``consume_select[32]``, ``u_buffer.row[22]`` (gated, not moved)
     - 678.7, 663.1, 661.5 and 645.0 ps
     - unchanged
   * - ``dram_wr_data[420]`` (sign-off's reference for the mean)
     - 592.0 ps
     - 592.0 ps

The block's worst setup slack stays at -188.01 ps; hold goes from
-25.01 ps to -28.70 ps, on a path that the trial does not name. Two of the
moved registers' input paths then miss setup: ``u_admission.released_q[0]``
by 61.68 ps and ``m2s_rwd_ready`` by 33.68 ps; the trial does not report
them before the move. Their hold and their output paths keep at least
47.75 ps (hold) and 144.95 ps (``m2s_req_ready`` and ``m2s_rwd_ready`` to
their ports). The run took 309 s and 5.3 GB (GNU time).

The trial moves the 9 ungated port registers and the two reset synchronizer flops to within a few picoseconds
of the reference register. It costs setup on two of their input paths and
some hold, which a repair after the move would take up. The four gated
port registers need a leaf of their own gate's copies that is clocked
earlier; the trial does not move them. Neither change is in the flow yet:
it changes the clock tree, so it belongs in the tree stage or in the last
repair ahead of the timing repair, and either needs another route of the
changed nets.

The ECO's clock leaves
----------------------

In record r41 the late change's compare into ``u_pipeline.r_equal_view``
missed by 128.61 ps on the second repair's database, by the stage's own
estimate. Its path shows why: the new fold register
``u_pipeline.p_folded[55]`` hung on a frozen leaf whose buffer then drove
104 loads (86.8 fF), so its clock pin saw 375 ps of slew and its clock came
124 ps after the leaf buffer's output, 744.7 ps in all against 561.1 ps at
the capturing register.

The ECO stage of 0c938e7 gives the new flops of each leaf a leaf buffer of
their own, a copy of the leaf's driver on the same input net, placed at
their centre. Run on the same start (8 threads, stopped after its
placement report):

.. list-table::
   :header-rows: 1

   * - ECO stage
     - new clock leaves
     - new flops' clock pins over 320 ps
     - hold buffers
     - ``r_equal_view``
     - ``p_lanes_agree``
     - ``r_equal_older``
   * - 99ba5f2 (record r41)
     - none
     - 85 clock pins over the limit, worst 403.5 ps
     - 1,340
     - -128.61 ps
     - -34.24 ps
     - -20.73 ps
   * - 0c938e7
     - 5, one for each frozen leaf that took new flops
     - none
     - 270
     - -51.05 ps
     - +1.11 ps
     - +56.69 ps
   * - 8ac575c
     - 15, at most 12 new flops each, grouped by x
     - none
     - 498
     - -105.32 ps
     - +0.28 ps
     - +13.25 ps

In every run 139,424 of 140,430 frozen cells keep their place (99.28%),
1,006 are removed, the chains hold 3,054 to 3,155 flops, and the worst
slacks of the whole block by the stage's estimate stay at -134.36 ps and
hold -77.55 ps, on frozen paths (``u_pipeline.u_pattern.held_pending_data[78]/SI``
for hold).

The worst new path with 0c938e7, excerpted from the stage's paths.txt
(slow corner, placement estimate; fanout, cap in fF, slew, delay and time in
ps):

.. code-block:: text

     9   38.40   33.09   34.52  596.57 ^ clkbuf_0__097631__copy_2/Y (BUFx24_ASAP7_75t_L)
    45   42.53   42.09   74.55  671.13 ^ eco_clock_leaf_0/Y (BUFx24_ASAP7_75t_L)
                 44.45    5.58  676.70 ^ u_pipeline.p_folded[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    3.50   50.00   84.77  761.47 v u_pipeline.p_folded[107]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   16.14   69.13   48.99  810.47 v eco_167844_/Y (BUFx2_ASAP7_75t_SL)
     1   20.60   26.22   79.00  889.46 v wire40461/Y (BUFx12_ASAP7_75t_L)
     6   12.44   25.20   86.68  976.14 v wire40460/Y (BUFx12_ASAP7_75t_L)
    ...
                 70.49   10.37 1506.84 ^ u_pipeline.r_equal_view$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     3    1.55   11.57   39.57 1498.54 ^ eco_clock_leaf_4/Y (BUFx24_ASAP7_75t_L)
                 11.57    0.04 1498.58 ^ u_pipeline.r_equal_view$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               1455.79   data required time
                                -51.05   slack (VIOLATED)

With 0c938e7 the launching fold register's clock still comes late: its
new leaf took 45 flops (42.5 fF) and 74.6 ps, so ``p_folded[107]`` was
clocked at 676.7 ps against 557.6 ps at ``r_equal_view``, and its output
then crosses about 215 ps of buffered wire to the compare. Splitting the
leaves (8ac575c) made it worse: a leaf of 12 flops at its group's centre
took 122.3 ps, most of it on the wire from its input net, which runs where
the frozen flops are. 16afa4b goes back to 0c938e7. What is left is the
new flops' own place, far from both their clock and their loads: the
stage's global placement sees their clock pins on the first sibling's leaf
net, and the flops move to the nearest sibling's leaf only afterwards.

Not run
-------

- Sign-off and the project's checks on the third repair: its route did
  not end, so there is no finished database to judge.
- The port-skew move in the flow: the trial only times it; no stage makes
  it, and no route of the changed clock nets has run.
- The ECO's detailed route, GDS, extraction and views: both trials were
  stopped after their placement reports, before the detailed route, since
  the third repair's router held most of the memory.
- The hand-off views on any routed database of the current design.
- ``.ci/run`` by hand on the commits of this record.
