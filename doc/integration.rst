=================
Integration notes
=================

The zpe block is placed once in the expander, flat, between the CXL.mem
transaction layer to its west and the DRAM controllers to its east. Its
outline was fixed at RTL freeze and does not follow later netlists, because
the chip floorplan is set.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Figure
     - Value
     - Source
   * - Die
     - 334.746 x 209.520 um
     - Record r13
   * - Core
     - 330.426 x 205.200 um (67,803 um2), 2.16 um margin on every side
     - Record r13
   * - Aspect ratio
     - 1.61:1, long side east-west
     - Record r13
   * - Utilization
     - 46% at freeze, 58% after the clock tree of pass B
     - Records r13 and r32

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Pin
     - Requirement
     - Notes
   * - clk
     - 1.0625 GHz (941 ps)
     - One tree from the north pin. Setup closes at SS (0.63 V, 100 C), hold
       at FF (0.77 V, 0 C) and SS, with 28 ps setup and 10 ps hold
       uncertainty.
   * - hclk
     - 250 MHz (4.0 ns)
     - Asynchronous to clk. Small tree near the north pins.
   * - rst_n
     - Asynchronous, active low
     - At least 16 ns (4 hclk periods, 17 clk cycles) with both clocks
       running, alone or together with hresetn. Resets the whole memory path
       (see Chip-level rules).
   * - hresetn
     - Asynchronous, active low
     - At least 16 ns with both clocks running. ahb_hreadyout is low from the
       first hclk edge after hresetn falls and rises within four hclk edges
       after hresetn rises.

Each reset pin enters a reset synchronizer on the ungated clock of its
domain, and each also reaches the other domain through a two-flop
synchronizer. The SDC bounds the path from each reset pin by one period of
its clock (941 ps for rst_n and 4 ns for hresetn in func, 10 ns in shift)
and has no hold check on it, so the chip needs no timing relation between a
reset and either clock beyond the minimum length.

In scan shift both clock pins carry the tester's 100 MHz clock in phase,
with scan_en and test_mode at 1. With test_mode at 1 the reset pins drive
the block's resets directly.

Port delays count from the mean clock arrival at the block's registers, not
from the clock pin, and the SDC view names a register near that mean as the
reference pin of each port delay. For the budgets below to hold, the chip
clock at the clk pin must lead the neighbours' clocks by the block's
insertion delay. The timing model's arcs include that delay. On pass D's
routed database after the last repair, with extracted parasitics, the
project's clock report gives register insertion delays (rise) of 455.4 to
701.3 ps at SS, 341.6 to 540.6 ps at TT and 278.0 to 450.7 ps at FF
(record r41). Sign-off also holds the clock of each port register within
47.05 ps of the port registers' mean (0.554 ns at SS on that database).
That check is open: the registers on the ungated tree, among them the
m2s ready flags, the host input's valid flags and the reset synchronizer,
sit behind a chain of 17 delay buffers that the tree builder added to match
the gated branches, and their clocks arrive about 70 ps after the mean
(record r42). The tree stage of 6caf871 moves such registers to the mean
(pass F, record r43: all of them within 17 ps by the tree stage's estimate,
which predicted sign-off's routed offsets on pass D with a spread of
5.1 ps). On pass F's routed database sign-off's clocks group passes:
port-register skew 32.44 ps at SS, mean register arrival 572.6 ps at SS,
and the project's clock report gives register insertion delays of 465.6 to
699.0 ps at SS (record r44).

Chip-level rules
================

The block relies on the integration rules of the ZPE interface
specification (section Integration rules). At chip level they mean:

* The reset controller drives rst_n to the block, the CXL.mem transaction
  layer, the DRAM controllers' port logic and the allocator's link logic
  together. None of them may stay out of reset while another is in it,
  because transfers in flight on these ports are dropped by a reset.
* A core reset loses the contents of elided pages, and every write that the
  block has answered with its NDR but whose command has not been accepted on
  dram_req, or whose beat has not been accepted on dram_wr. Such a line holds
  its old or its new data afterwards. Software treats rst_n alone as a loss
  of that data.
* On rst_n the page allocator restores backing for every page that the block
  freed, and only then returns its first alloc and free credits. The block
  counts both kinds of credit from 0 after the reset and keeps its host
  ports closed until its SRAM initialization (256 cycles) has ended and one
  credit of each kind has arrived. The allocator returns no credit before
  the fourth clk edge after rst_n rises. The block drops a credit on the
  first two edges, and the third covers a rise close to the first.
* After each core reset the block's requests for one page alternate, free
  first. An alloc for a page is sent only after its free, and only to
  materialize it. Grants answer allocs in order, and the block has at most
  one alloc open.
* The allocator answers every alloc, by grant or refusal, in bounded time,
  also when no free from this block arrives. The block cannot go on if an
  alloc is held while no free is queued and the wait queue fills with
  requests to that page.
* The allocator has at most 255 credits of one kind outstanding, because the
  block counts each kind in 8 bits.
* The DRAM controllers keep same-address order between commands and pair
  write beats with write commands in order. A beat may arrive before or
  after its command. Reads return by id (0 to 63) in any order.
* Software keeps the 8 MB leaf-table region at LEAF_BASE out of host use and
  backed, writes LEAF_BASE, and then sets CTRL.BASE_VALID and CTRL.ELIDE_EN.
  The core latches the base once after each core reset.
* The AHB interconnect passes ahb_hreadyout to the master as HREADY. Because
  ahb_hreadyout is low while hresetn is active and until its synchronizer
  releases, no transfer starts while the slave is in reset.
* The chip's test controller ties scan_en and test_mode to 0 in functional
  use.

Port budgets
============

Inputs land in a register beside their pin and outputs come from one. The
block is timed with the external delays below, a BUFx2_ASAP7_75t_R driving
each input and a 10 fF load on each output. The neighbour owns the external
delay and the block owns the rest of the cycle, within which its own paths
take the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Ports
     - Clock
     - External delay
     - Block's share
   * - m2s_*, s2m_*
     - clk
     - 376 ps
     - 941 - 376 - 28 = 537 ps
   * - dram_*
     - clk
     - 518 ps
     - 941 - 518 - 28 = 395 ps
   * - alloc_*
     - clk
     - 423 ps
     - 941 - 423 - 28 = 490 ps
   * - ahb_*
     - hclk
     - 2.0 ns
     - 4,000 - 2,000 - 28 = 1,972 ps
   * - scan_in, scan_out, scan_en, test_mode in func
     - clk
     - 471 ps (half the period)
     - 941 - 471 - 28 = 442 ps
   * - rst_n, hresetn in func
     - none
     - none (asynchronous)
     - 941 ps and 4.0 ns to the synchronizer
   * - All ports in shift
     - clk, or hclk for ahb_* and hresetn
     - 3.0 ns
     - 10,000 - 3,000 - 28 = 6,972 ps

For hold the external delay is 0 ps on all ports. The block has no
combinational path from an input port to an output port.

Pin sides
=========

Pins are placed on the frozen outline by the pin script. Each bus is in bit
order, and pins alternate between the two layers of their edge, each on the
nearest track. The counts are those of the top-level ports, and the spacing
divides the edge among them.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 12 26

   * - Edge
     - Ports
     - Pins
     - Layers
     - Order and spacing
   * - West
     - s2m_ndr_*, s2m_drs_*, m2s_rwd_*, m2s_req_*
     - 1,237
     - M4, M6
     - South to north in this order, spread over the 205.2 um core height,
       0.166 um apart on average
   * - East
     - dram_req_*, dram_wr_*, dram_rd_*
     - 1,139
     - M4, M6
     - South to north in this order, spread over the core height, 0.180 um
       apart on average
   * - North
     - alloc_*, rst_n, clk, hclk, hresetn, ahb_*
     - 117
     - M5, M7
     - West to east in this order, 0.96 um apart, with clk and hclk at the
       middle of the edge
   * - South
     - scan_en, test_mode, then scan_in and scan_out of each chain
     - 26
     - M5, M7
     - Spread over the core width, each chain's input beside its output

On the west edge each layer carries one pin per 0.33 um, about every seventh
M4 track and every fifth M6 track. The neighbours should place their port
registers facing these pins.

Power and IR
============

* One supply pair, VDD and VSS, with no power domains inside the block. Idle
  power is held down by clock gating alone.
* The grid uses M1 and M2 rails and straps on M5 to M9. Signals use M1 to
  M7, and M8 and M9 carry only power. The M8 and M9 straps are 1.6 um wide
  and repeat every 6 um for each rail, VDD and VSS 3 um apart. The three
  register files have a grid of their own over their column, with M5, M6
  and M7 straps at 1.08, 2.7 and 2.176 um pitch (record r29).
* The LEF abstract gives VDD and VSS as pins on their M9 straps and
  obstructs every layer from M1 to M9 over the whole outline, so the chip
  routes no signal over the block and connects power on M9 alone.
* The block is fed from the chip's bumps, 16 um pads on a 50 um grid for
  each rail with VDD and VSS offset by half a pitch. The flow takes the grid
  as aligned to the die origin, with VDD pad centres at 25 um plus multiples
  of 50 um and VSS centres at 50 um plus multiples of 50 um, and counts a
  pad only where all of it lies on the die. On the frozen 334.746 x 209.520 um
  die that gives 7 x 4 = 28 VDD pads and 6 x 4 = 24 VSS pads. Each pad feeds
  every M9 strap of its net under it at three points 6 um apart, 228 VDD and
  192 VSS feed points in all, which the grid stage writes on the frozen
  outline as committed for sign-off (record r29). The chip
  floorplan must keep the block on that alignment, or the IR analysis is
  repeated with the real pad positions.
* The block's share of the static IR limit is 3% per rail at TT (21 mV of
  0.70 V), measured from the bump pads. Drop above the pads (package and
  bump) is the chip's share.
* For IR analysis each macro draws its Liberty power in the workload and, on
  top of it, 7 mW per 256x128, 4 mW per 256x64, 256x34 and 256x32, and 1 mW
  per 32x46 (87 mW in all). On the first full pass that gave 154 mW in the
  macros and 52 mW in the standard cells (record r29), 3.0 W/mm2 over the
  core.
* Sign-off read 4.22% on VDD and 4.92% on VSS on the first full pass
  (records r19 and r29), at the register files. With the register-file grid
  and M8 at 6 um, the same database solved with sign-off's power reads 1.90%
  and 2.30%, and the early look reads 1.80% and 2.17% on the placement of
  pass A (records r29 and r32). On pass C's routed database, with that
  grid, sign-off's IR check passes at 2.38% on VDD and 2.40% on VSS
  (record r36).
* Idle standard-cell power (link up, no traffic, TT) is 5.7% of the
  sustained-workload figure (3.901 of 68.750 mW) against the 15% limit, on
  pass D's routed netlist after the last repair with extracted parasitics
  (record r41).

Scan
====

* 12 chains, scan_in[11:0] to scan_out[11:0], balanced within 5%, shifted at
  100 MHz with scan_en and test_mode at 1. The placement of pass A stitches
  them at 3,004 to 3,006 flops (record r32), so one load takes 3,006 shift
  cycles, about 30.1 us. A chain passes from hclk to clk flops only through
  a lockup latch (6 in the placement of record r25).
* The chains are stitched at placement, and the order of each database is
  listed in its chain file (build/zpe/place/zpe.chains for the frozen
  database, build/eco/final/zpe.chains after the late change). The test
  pattern tools take the listing of the database that they test.
* The kit's scan flop has an inverted output, and each chain inverts data at
  each stage. The test pattern tools must account for this.
* The four reset synchronizer flops are not on any chain.
* Each scan_out is driven by a buffer from the last flop of its chain (tied
  low in the RTL). In functional use it follows that flop and carries no
  meaning.

Late change
===========

After closure the rule for writes to elided pages changes. A write to a
zero or pattern page whose written bytes all equal the page's pattern (zero
for a zero page) completes without materializing the page (ZPE block plan
and ZPE interface specification, section Late change: writes equal to the
page). The change is made as an ECO on the frozen final database and handed
off as a second database. For the chip it means:

* Such a write gets its NDR and sends nothing on dram_req, dram_wr or the
  allocator link. The page keeps its state and pattern way, and a queued
  free stays queued. No counter counts the write (FREES_CANCELLED,
  MATERIALIZED and REFUSED included).
* Reads after it are answered as before. The patched bench gives 68.01 GB/s
  and a worst elided read of 7 cycles (record r33).
* The ports are unchanged. The patch changes no port, and the ECO's sign-off
  keeps pins, pin order, outline and macro placement of the frozen database
  (its frozen check passed 5 of 5 on the placed trial, record r33). The LEF
  abstract and the SDC views therefore carry the same pins as the frozen
  ones, and the chip floorplan does not change.
* The change adds 148 flops: the 145 fold registers at stage P and the three
  compare results at R (record r30). The ECO stage creates them as LVT scan
  flops (SDFHx1_ASAP7_75t_L) on the clock net of a frozen register that
  shares their clock, so they take existing clock gates, and places them
  with every frozen cell locked (record r33). On a routed start the new
  flops of each frozen clock leaf get a leaf buffer of their own, a copy
  of that leaf's driver on the same input net, so the tree keeps its
  levels and the frozen leaves their loads (record r42). The floorplan holds the strip
  above the pattern-data macros at half density for this logic.
* Each new flop joins the chain of the nearest flop on its own clock net,
  just ahead of it, so no lockup latch is added. In the placed trial the
  chains hold 3,005 to 3,113 flops, within 5%, and one chain took 108 of
  the new flops (record r33). One load then takes 3,113 shift cycles, about
  31.1 us.
* In the placed trial 114,134 of 115,112 frozen cells keep their place
  (99.15% against the 95% target), 978 frozen cells are removed and 9,267
  cells added, and 721 frozen cells take another Vt of their own width.
  Setup reads -6.48 ps, and +1.23 ps on the new paths, with placement
  parasitics and ideal clocks (record r33). The trial started from the
  placed frozen database of record r25.

The routed ECO has not run. Its routed start, re-route, GDS, extraction,
sign-off timing and hand-off views wait for a routed frozen database, so
the unmoved-cell figure of the handed-off ECO database is not yet known.

Hand-off
========

The block is handed off twice, as the frozen database and as the database
after the late change. Each set of views is built by make from its final
folder and is never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Database
     - Final folder
     - Views folder
     - Target
   * - Frozen
     - build/zpe/final/
     - build/zpe/views/
     - ``make views`` (builds ``final`` first)
   * - Late change
     - build/eco/final/
     - build/eco/views/
     - ``make eco-views`` (builds ``eco`` and ``eco-parasitics`` first)

``make signoff`` builds both sets. Each views folder holds the files below,
beside the logs of the sessions that wrote them.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - Files
     - Contents
   * - GDS
     - zpe.gds
     - Full layout. The kit has no layout for the SRAMs, so their cells are
       empty and referenced by name.
   * - LEF abstract
     - zpe.lef
     - Outline, signal pins on their layers, VDD and VSS pins on the M9
       straps, obstructions on M1 to M9.
   * - Netlist
     - zpe.v
     - Verilog netlist after scan stitching and routing, without tap and
       filler cells.
   * - Liberty
     - zpe_slow.lib, zpe_typical.lib, zpe_fast.lib
     - Timing model of cell zpe (libraries zpe_slow, zpe_typical and
       zpe_fast) at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), functional mode. Arcs through the SRAMs rest on their
       typical-only views and are estimates.
   * - SPEF
     - zpe_slow.spef, zpe_typical.spef, zpe_fast.spef
     - Extracted parasitics of the routed block. ASAP7 has one set of
       extraction rules, so the three files hold the same extraction.
   * - SDC
     - zpe_func.sdc, zpe_shift.sdc
     - Constraints of each mode as read on the database, with the clock
       definitions and port delays above and each delay's reference pin
       written out, so that they need no other script.

Each timing model is written in an OpenROAD session with only its own
corner loaded, because with several corners loaded the fast model takes the
slow clock-to-output. The model is written from the functional SDC without
its set_driving_cell line, because the model would otherwise count the
clock port's driver into every arc and hide hold misses at the top. The
chip applies its own drivers. The ECO database is extracted by the same
script as the frozen one.

Views of routed databases of the current design were built by ``make
views`` on pass F's final database (record r44: its clean route kept
without the last repair, so its hold and slew misses are in the views) and
on pass D's second and third repairs (record r43). None of them is signed
off, so they serve integration trials only. On the second repair
the models differ by corner as they should: clock to ``s2m_drs_valid`` at
the smallest load 882.6 ps slow, 666.7 ps typical and 543.6 ps fast; setup
and hold of ``m2s_req_valid`` -158.5 and 361.5 ps slow, -126.3 and 230.9 ps
fast. The third repair's route is unfinished (37 router violations), so its
GDS and netlist views carry shorts. Before those, the targets had been
tried on two databases that will not be handed off:

* A stand-in made from the tree database of pass B (record r32), with SPEF
  from placement estimates, served once as the frozen final folder and once
  as the ECO's. ``make views`` and ``make eco-views`` wrote every file, and
  the two folders came out identical. Every file read back (the LEF and the
  three models in a fresh OpenROAD session, each SDC on the netlist view
  with its SPEF and no warning, the GDS in KLayout). With one SPEF missing a
  view target stopped, and the ECO's extraction refused the stand-in
  because it is not routed.
* On the routed database of the first full pass (record r19, whose router
  stopped after its first iteration), as sign-off exported it, the
  extraction script ran on its own and wrote the three SPEF files, and
  ``make views`` built every view from them. Its functional SDC view, read
  on its netlist view with the slow SPEF, gives setup -737.69 ps and
  -1,045.6 ns, the figures that sign-off reported for that pass.
