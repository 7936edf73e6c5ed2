Pass F: detailed route, sign-off on the routed database, a last repair that did not route, and two ECO clock trials
==================================================================================================================

What ran on this machine, each in a clean clone:

- pass F's detailed route (``make route``, route stage as at 619e049,
  unchanged since 689334a) on the global route of record r43 (pass E's
  synthesis to placement, tree stage of 6caf871, global-route stage of
  ff6a7e4 without repair);
- sign-off's slack group on the routed database (``-D stage=route``, as the
  last-repair stage runs it), and its clocks and routing groups on it;
- the last-repair stage of d8f7fbb, whose detailed route stopped twice on
  DRT-1231 and was stopped by hand;
- the finishing stage with the routed database kept as it is
  (``FIX_REPAIR=0``), then sign-off's groups in parts, the project's
  checks, the hand-off views and the layout pictures on that final
  database;
- two ECO trials on pass D's second repair and one on pass F's final
  database, each stopped before its detailed route.

Pass F's detailed route
-----------------------

``make route`` (12 threads): 32,963 violations after the first full
reroute, 6,837 after the second, then 171, 6, 2, 2 and 0, in 1,964.77 s
(33 min) with a GNU time peak of 23,036,600 kB (22.0 GiB) and no swap in
use. Wire length 1,834,331 um (M2 243,032, M3 471,875, M4 445,726, M5
218,631, M6 345,703, M7 109,191 um after the second reroute). Pass D's route
(record r40) had started from 56,536 violations and taken 3 h 34 min with a
37.0 GiB peak. Pass F differs from pass D in the tree stage (the
port-register move of ae51a85 and 6caf871) and in the global-route stage,
which hands on its route without repair (ff6a7e4); what made the route so
much easier was not isolated by a run of its own.

Sign-off on the routed database
-------------------------------

.. list-table::
   :header-rows: 1

   * - group (``-D stage=route``)
     - result
   * - slack (1,438 s)
     - open: func SS setup -99.10 ps (2,156 of 75,408 endpoints, -52.79
       ns), output setup -108.77 ps at ``s2m_drs_data[99]`` (54 of 1,239);
       TT setup +2.02 ps and FF +69.93 ps; hold -19.17 ps at SS (5
       endpoints), -27.38 ps at TT (7) and -41.24 ps at FF (22, -0.262 ns
       in all), alike in func and shift
   * - clocks (6,600 s)
     - 16 of 16 items pass: port-register skew 32.44 ps at SS against
       47.05 ps, clock-pin slew 41.8 ps at TT against 60 ps, mean register
       arrival 572.6 ps at SS. The 17th item asks that the pending row
       ``zpe:clocks`` be removed, since nothing fails under it
   * - routing (1,224 s)
     - 6 of 6 items pass; the 7th asks that the row ``zpe:routing`` be
       removed

The worst setup path runs from ``u_pipeline.u_leaf.u_tag_buffer.pending_valid``
(clocked at 691.5 ps) through 22 cells, 11 of them buffers, into the
address pin ``addr_in[0]`` of the pattern macro
``u_pattern.g_way[0].g_way_0.u_pattern_data_0.u_macro``, whose clock arrives
at 597.8 ps: the launch register is 94 ps later than the macro. The worst
output path starts at the response register ``s2m_drs_data[99]`` (clocked
at 623.6 ps) and reaches its port through two long-wire buffers of 82 and
177 ps: the register sits far from its pin.

The worst hold path at FF is a scan shift inside the pattern buffer
(``held_data[558]`` into ``held_data[553]/SI``); the late ungated port
register of record r43 (``u_host_in.a_rwd[111]``) no longer misses.

Hold slack at FF on this database, from sign-off's endpoint table
(``timing/func/FF/sta.tsv``): 22 endpoints below 0, 98 from 0 to 5 ps, 334
from 5 to 10 ps and 5,208 from 10 to 15 ps. A hold margin of 15 ps thus
asks for buffers on about 5,600 endpoints that mostly meet hold already; in
the third repair of pass D 2,869 of its 2,891 buffers went to such
endpoints (record r42). d8f7fbb sets the last repair's margin to 5 ps.

The last repair (d8f7fbb): repaired, not routed
-----------------------------------------------

``make fix`` read sign-off's parasitics of the routed database: setup
-103.25 ps by its own timing before the repair and -89.56 ps after it
(end-point TNS -106.63 ns before, -46.27 ns by the repair's table after; 276
of 2,766 endpoints worked, 44 buffers, 1,185 cells resized, 958 of them by
threshold voltage only, 50 cloned); the hold repair with the 5 ps margin
reached +5.00 ps with 77 buffers (the third repair of pass D had placed
2,891 and stopped at its cap). 946 cells were added, resized or moved and
1,515 nets routed again.

The incremental detailed route left 13,324 violations after its first step
and 6,991 after its second, then stopped on::

    [ERROR DRT-1231] Pin u_pipeline.ev\[117\]$_SDFF_PN0_/SE does not have access point

and the stage ended with ``no instance for pin u_pipeline.ev[117]$_SDFF_PN0_/SE``
(2,831.58 s after it started): flow/incremental_route.tcl had looked the pin up
without the escapes that the database keeps. db2e086 looks it up by the
router's own name first; c65d410 adds that case to ``make
test-incremental-route``, which the code before db2e086 fails with the same
message (run by hand) and db2e086 passes.

Resumed from its checkpoint with ``flow/fix_resume.tcl``
(``FIX_ROUTE_MINUTES=100``), the route stopped again on the same pin,
destroyed the wires of its net (``net5256``) and started over: 17,672 and
12,941 violations, then DRT-1231 on
``u_dram_port.u_host_data_fifo.storage\[5\]\[164\]$_DFF_P_/SE``, and 18,783
after the first step of the third attempt. Each attempt started with more
violations than the last, so the run was stopped by hand after 1 h 25 min;
both pins are scan-enable pins of scan flops. Why their access points went
missing in the middle of a step was not traced. This repair has no routed
database and no sign-off figure.

Final database: the route kept as it is
---------------------------------------

``make fix final FIX_REPAIR=0`` kept the routed database and finished it
(5 min 28 s; 39,870 um2 of cells, 59%). The finishing stage's own timing
reads -3,599 ps: it times ``scan_en`` as data into the hclk status
registers through a long chain of slew buffers, while sign-off holds
``scan_en`` constant in both modes.

Sign-off in parts on this database (``--only`` with an ``--out`` each):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - open, as on the routed database: setup -99.10 ps (2,156 endpoints,
       -52.79 ns), output setup -108.77 ps (54), TT setup +2.02 ps, hold
       -41.24 ps at FF (22 endpoints) and -19.17 ps at SS (5)
   * - electrical
     - open: 1,486 pins over the 320 ps slew limit at SS (821 at TT, 626 at
       FF), worst 1,009.0 ps at ``place12416/A``; 7 pins over their
       capacitance limit, worst ``u_pipeline.u_pattern.held_pending_data[69]``
       (53.31 fF against 46.08 fF). No repair ran on this route; the third
       repair of pass D had brought its route's 1,701 slew pins to 558
       (record r43)
   * - parasitics, corners
     - pass
   * - drc
     - passes (3 of 3 items, 1,227 s; the deck on 143 of the die's 714
       windows as sign-off draws them; 152,430 markers in 16 rules that
       stock blocks break too are not judged)
   * - lvs
     - 7 of 7 items pass (263 s; metal and vias traced to the cells' pins,
       ASAP7 has no LVS deck); the 8th asks that the pending row
       ``zpe:lvs`` be removed
   * - placement, grid, macros, ir
     - pass; static drop 2.39% on VDD and 2.40% on VSS (antenna N/A: the
       kit has no antenna rules)
   * - routing
     - 6 of 6 items pass (0 router violations, 1,834,330 um of wire,
       1,748,619 vias); the 7th asks that the row ``zpe:routing`` be
       removed
   * - clocks (6,642 s)
     - 16 of 16 items pass: port-register skew 32.44 ps at SS, 24.30 ps at
       TT and 24.98 ps at FF against 47.05 ps (0 of 2,464 port registers
       over), clock-pin slew 41.8 ps at TT against 60 ps; as on the routed
       database. The 17th item asks that the row ``zpe:clocks`` be removed,
       which this record does
   * - sdc, constrained, exceptions
     - not judged: the run was stopped by hand after 1 h 30 min so that
       this record could land (the group took about 1 h 49 min on pass D)

The project's checks on this database: the clock report passes (register
insertion 465.6 to 699.0 ps at SS), scan shift through all 12 chains
passes, the four-state reset run passes, the SLVT share is 1.3% (1,822 of
135,320 cells) and idle power 5.6% (3.870 of 68.685 mW at TT with
extracted parasitics). Quick timing (runs/r41_quick_timing.tcl, the
finishing stage's SPEF) reads -103.25 ps, TNS -106.63 ns and hold -41.24
ps, against sign-off's -99.10 ps. ``make views`` built GDS, LEF, netlist,
SDC for both modes and SPEF and Liberty for the three corners in 9 min 23 s
(3.92 GB peak). runs/zpe_route.png and runs/zpe_place.png are drawn from
this database and its placement by ``make pictures``' scripts.

Worst paths on the final database
---------------------------------

From sign-off's ``timing/func/SS/setup.rpt`` (ns; clock tree lines left
out)::

    Startpoint: u_pipeline.u_leaf.u_tag_buffer.pending_valid$_SDFF_PN0_
    Endpoint: u_pipeline.u_pattern.g_way[0].g_way_0.u_pattern_data_0.u_macro
      0.6915 ^ u_pipeline.u_leaf.u_tag_buffer.pending_valid$_SDFF_PN0_/CLK
      0.7597 v .../QN
      0.9538 v _119859_/Y (OR2x2_ASAP7_75t_L)      after 5 buffers
      1.0847 v _119883_/Y (OR3x1_ASAP7_75t_L)
      1.4046 v _138812_/Y (OR5x1_ASAP7_75t_SL)
      1.5787 ^ .../u_pattern_data_0.u_macro/addr_in[0]   data arrival
      1.5388 ^ .../u_pattern_data_0.u_macro/clk          capture clock
      1.4796   data required time
     -0.0991   slack (VIOLATED)

From ``timing/func/FF/hold.rpt``::

    Startpoint: u_pipeline.u_pattern.held_data[558]$_DFF_P_
    Endpoint: u_pipeline.u_pattern.held_data[553]$_DFF_P_
      0.2580 ^ _168646__copy_1/GCLK (ICGx2_ASAP7_75t_L)
      0.3006 ^ u_pipeline.u_pattern.held_data[558]$_DFF_P_/CLK
      0.3817 v hold20272/Y (HB4xp67_ASAP7_75t_R)
      0.3818 v u_pipeline.u_pattern.held_data[553]$_DFF_P_/SI   data arrival
      0.3041 ^ _168646_/GCLK (ICGx2_ASAP7_75t_L)
      0.4251 ^ clock_split_89/Y (BUFx24_ASAP7_75t_L)
      0.4258 ^ u_pipeline.u_pattern.held_data[553]$_DFF_P_/CLK
      0.4230   data required time
     -0.0412   slack (VIOLATED)

The hold miss is a scan shift between two copies of one register clock
gate, the capturing flop 125 ps later than the launching one behind the
tree stage's leaf split ``clock_split_89`` (77.7 ps): the scan chains are
stitched by branch, but this neighbour pair sits on copies of the gate.

ECO: clock trees for the new flops
----------------------------------

Both trials: the ECO stage on pass D's second repair, 3 threads at nice,
stopped before the detailed route. The starting point is ca03e5e (record
r43): one new leaf buffer for the new flops of each frozen leaf, at their
centre, with the new compare into ``u_pipeline.r_equal_view`` at -33.70 ps
by the stage's estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - new flops' clock
     - new compare (stage's estimate)
     - remark
   * - K (working copy of eco.tcl, not committed)
     - leaves of at most 16 flops found by halving each group, a trunk at
       the group's centre, repeaters every 50 um from the frozen driver to
       the trunk
     - -66.35 ps
     - each BUFx24 copy adds about 38 ps even on a short wire; the fold
       registers were clocked at 805 ps (749 ps in record r43)
   * - L (38a2c7b, reverted by d962dfa)
     - as K without repeaters; after the first repair round each group is
       delayed by up to three copies by half the difference of its launch
       and capture slack
     - -50.21 ps
     - the 61-flop group read launch -50.6 ps and capture +211.7 ps, so it
       wanted an earlier clock, which delays cannot give; the 84-flop
       group's trunk and leaf added 69 and 83 ps, and its fold register
       ``p_folded[19]`` was clocked at 746 ps with 124 ps from clock to
       output; three single-flop groups took 2, 1 and 1 copies

In both trials 139,424 of 140,430 frozen cells (99.28%) keep their place.

Trial M: the ECO stage of d962dfa (one new leaf for each frozen leaf, as
ca03e5e) on pass F's final database, 8 threads at nice, with pass F's own
synthesis netlist (equal to pass D's but for its source-path attributes)
and chain listing, stopped at its checkpoint before the detailed route: 148
new registers in the chains (3,054 to 3,137 flops each), 5 new clock leaf
buffers; 134,315 of 135,320 frozen cells (99.26%) keep their place, 1,005
removed, 10,027 added. By the stage's placement estimate the new compare
into ``r_equal_view`` reads -45.88 ps (``r_equal_older`` +5.64,
``p_lanes_agree`` +9.87 ps), the whole block -144.24 ps and hold -78.24 ps
on frozen paths (the start read -144.26 ps by the same estimate before the
patch, against sign-off's -99.10 ps).
What limits the compare is where its inputs are: the fold registers sit
between their input logic and the compare, up to 190 ps of wire buffers
from the compare's first gate, and the frozen gated branch that clocks them
is itself later than the compare's register. A clock tree built by the ECO
stage does not remove that; the ECO is also still run on pass D's second
repair, while closure now goes on with pass F.

Flow changes of this record
---------------------------

- d8f7fbb: hold margin 5 ps in the last-repair stage.
- the pending rows ``zpe:clocks``, ``zpe:routing`` and ``zpe:lvs`` are
  removed, since those groups pass on pass F's final database.
- db2e086, c65d410: the pin lookup after DRT-1231 and its test case.
- 38a2c7b, d962dfa: the ECO trial L and its revert.
