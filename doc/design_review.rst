=====================
Design review results
=====================

Before design work the plan was worked through concrete cases in three areas
(ordinary operation, limits and errors and mode changes, and the budgets), and
the fixed plan was checked again in the same way. Each finding below was shown
with a failing case. The fix is now part of the ZPE block plan and the ZPE
interface specification.

The last column names the check that covers each row and claims no result,
since results are kept with the runs. Bench runs are named by their plusargs
(+test=NAME), and the Murphi models (page_state, pipeline) run under make
model. "Planned" marks a check that does not exist yet.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Page P commits at R in cycle t and its free waits behind earlier DRAM
       commands. A partial write to P reaches R at t+1 and asks for alloc(P).
       The alloc either waits behind a free that waits for this write
       (deadlock), or reaches the allocator before free(P), which then frees
       the new backing.
     - high
     - A write that finds its page's free still queued cancels the free and
       goes to DRAM as a backed write. Once a free has been sent, an alloc for
       the page follows it on the link. A free waits only for commands queued
       before its commit.
     - ordinary (a partial write in each cycle after the 64th line, with
       dram_req back-pressure). page_state model.
   * - O2
     - Three elided reads back to back while s2m_drs_ready is low for two
       cycles. The second has no place at O and the third overwrites it. NDRs
       are lost the same way.
     - high
     - A request is admitted only with a place reserved for its response.
     - ordinary (response back-pressure), random (random s2m_drs_ready and
       s2m_ndr_ready). Each tag answered once.
   * - O3
     - Pages 0x01000 and 0x01100 share pattern set 0 and commit in
       consecutive cycles. The second sees the set as it was before the first
       took a way, and the update buffer is searched by page, so both take
       way 0.
     - medium
     - The 512 way-valid bits are flops, changed at R.
     - ordinary (two pages of one set in consecutive cycles, a third that
       stays backed). pipeline model.
   * - O4
     - Consecutive zero pages share a leaf row and each write reads the same
       leaf-data macro and the commit's row write finds no free cycle. One lost
       cycle misses 68.0 GB/s. A fresh 2 MB region also costs a clear and
       fills.
     - medium
     - The update buffer holds whole rows and serves lookups that hit them,
       freeing the macro for the write. A region clear replaces fills for
       fresh regions (row P1).
     - workload
   * - O5
     - One backed read followed by a long stream of elided reads. The
       synthesized responses take DRS in each cycle and the DRAM data waits
       for the whole stream.
     - medium
     - Once the oldest DRAM data has waited 8 cycles, m2s_req_ready stays low
       until it leaves. DRAM data leaves within 16 cycles of its arrival
       (row T2).
     - ordinary (one backed read ahead of a long elided-read stream).
   * - L1
     - rst_n alone while a write command has been accepted and its data beat
       is still owed. After reset the first write's data pairs with the old
       command, and all later writes land one command off. Stale read
       returns and credits fail the same way.
     - high
     - Integration rule: rst_n resets the whole memory path (transaction
       layer, DRAM controller port logic, allocator link logic). A reset of
       one domain alone means rst_n alone or hresetn alone.
     - core_reset (rst_n in each cycle of a write, a read and an alloc,
       partner models reset with it).
   * - L2
     - No free page. A materializing write holds R. The commit behind it,
       whose free would supply a page, cannot reach R. Shared credits stall
       the frees already decided, and a refusal has no path at all.
     - high
     - Materialization waits in the wait queue and the pipeline goes on. Alloc
       and free have separate credits. A refused write completes, its page
       becomes lost, reads of it are poisoned, and REFUSED counts it.
     - allocator (slow grant, no alloc credit, refusal). page_state model.
   * - L3
     - Strict DRS priority starves DRAM read data, as in O5.
     - high
     - As O5.
     - As O5.
   * - L4
     - Software configures while rst_n is held. The first AHB write's request
       is not acknowledged, so hreadyout stays low until the core leaves
       reset. A reset during the acknowledge repeats the write.
     - high
     - Each reset is synchronized into the other domain, and both halves of
       each handshake go idle while either is active. Configuration lives in
       hclk and AHB writes complete while the core is in reset. Status reads
       a stated value then. The configuration is copied into clk whole.
     - config (each reset in each cycle of a configuration and a status
       copy), resets (each alone and both together at 16 ns in traffic),
       random (resets from random states).
   * - L5
     - Clock gates closed during reset. The allocator link's gate opens only
       with work and its credit counter keeps its power-up value. Tracker
       entries keep random pages and can commit a page that was never written.
     - medium
     - Each gate enable includes its domain's reset and the initialization.
       Reset synchronizers run on the ungated clock.
     - random (resets from random states). The four-state reset simulation
       (make check-reset-sim, no result yet).
   * - B1
     - Twelve leaf macros as mirrored pairs need 209.5 um of north band
       against about 179 um between the port zones.
     - high
     - Only the eight leaf-data macros stand in the north band (157.8 um).
       Leaf tags and pattern tags are stacked two high in the south band
       (131.2 um), and the corridor runs the whole field.
     - make check-floorplan in CI (macro places and orientation, keep-outs,
       pin sides).
   * - B2
     - The macros alone put 87 mW over 0.045 mm2, 1.93 W/mm2. With one
       source point per bump the static drop scales to about 3.3% before any
       cell power, over the 3% limit.
     - high
     - Each bump is a 16 um pad that feeds the M9 straps under it at several
       points. M8 and M9 straps are about 1.6 um wide, several under each
       pad, with extra straps over the bands. The register files have a
       grid of their own and core M8 repeats every 6 um (row C5). The early
       look models sign-off's power: each macro's Liberty power on a
       free-running clock plus its IR figure, and the standard cells at 2%
       input activity with an allowance for the clock tree before it is
       built.
     - make ir on the placed design, then signoff ir on each full run.
   * - B3
     - Round-robin entry with both channels busy delays a read's entry by
       several cycles. A materialization or fill held at R delays all reads
       behind it by the allocator round trip and 64 writes.
     - high
     - A request waits at most one cycle between its handshake and S.
       Requests that wait for a fill, a materialization or a credit leave the
       pipeline for the wait queue. Later requests queue behind them only for
       the same page, or behind a fill when they miss in its leaf set or hit
       only through a fill's install made after their D stage.
     - latency (elided reads with busy channels, DRAM reads and
       materializations), workload. Goal bench_max_elided_read_cycles at most
       7 over all runs.
   * - B4
     - Commits on single-port macros cost one cycle in 65, so 68.0 x 64 / 65
       = 66.95 GB/s once the update buffer fills.
     - high
     - As O4.
     - workload
   * - B5
     - The finding read the locked cell count as the planned size and found
       the ceiling too low.
     - rejected
     - No change. The locked count of 100,000 is twice the estimate, and the
       size check allows 1.5 times that. The first synthesis is still held
       against 50,000, and the estimate is corrected, never padded. The
       first synthesis came to 154,795 cells, over the 150,000 of the size
       check. The estimate is now about 120,000, because every whole-line
       queue is sized by admission, and commit 2a59a37 synthesizes to
       113,077 (ZPE block plan, section Cell budget).
     - First synthesis (run record), then the sign-off size check on each
       full run.
   * - S1
     - The allocator is out of pages and holds alloc(A). free(B) sits behind
       the DRAM commands of A's materialization, which cannot be queued until
       A is granted. Neither moves.
     - high
     - A free waits only for the commands that were in the host DRAM command
       FIFO at its commit. Materialization lines are queued only after the
       grant.
     - allocator (the allocator holds an alloc until the block frees a
       page). page_state model.
   * - S2
     - After rst_n alone, pages whose backing the block had freed read as
       backed, and host writes to them land in backing that the allocator no
       longer holds for them.
     - high
     - Integration rule: the allocator, reset with rst_n, restores backing
       for every page the block freed and returns its first credits only
       then. The host ports open only after the first credits.
     - core_reset (the allocator model restores backing before its first
       credits, host traffic checked afterwards). page_state model.
   * - S3
     - An accepted elided read waits far longer than 7 cycles: a full queue
       holds R, or an arbitration wait adds to the starvation gap.
     - high
     - All waits happen before the handshake. Admission reserves each resource
       the request may need, and the starvation gap drops m2s_req_ready
       instead of holding a request.
     - latency. Goal bench_max_elided_read_cycles.
   * - S4
     - The leaf table is written at a base address that software may not
       have set yet, over host data.
     - high
     - CTRL.BASE_VALID. The base is latched in clk once per core reset, and
       elision and leaf-table writes start only after that.
     - config (no elision and no leaf-table traffic before BASE_VALID, base
       latched once per core reset, hresetn alone keeps it).
   * - S5
     - An asynchronously asserted reset drives synchronous logic in the other
       domain while that domain's clock is running, so half a handshake can
       take the reset in one cycle and half in the next.
     - high
     - Each reset reaches the other domain through a plain two-flop
       synchronizer, which makes both its edges synchronous there. The minimum
       reset length includes that delay.
     - config (hresetn in each cycle of a configuration copy, rst_n in each
       cycle of a status copy), resets.
   * - S6
     - A write after a refused alloc would allocate and materialize the
       page, and the lost page would then read as good data.
     - high
     - A lost page stays lost through later writes, with no new alloc, until
       the next core reset.
     - allocator (a second write after the refusal, once the allocator has
       pages again).

Protocol model findings
=======================

The Murphi models (ZPE block plan, section Verification) found the cases
below, either with a rule of the plan switched off or while the rule had still
to be decided. Each counterexample is now a phase of a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Page B commits as zero and its free waits behind the completing write
       in the host FIFO. A second write to B finds B zero and the
       materializer sends alloc(B) while B still has its backing (as O1).
     - high
     - The write cancels the queued free and goes to DRAM as a backed write.
     - page_state. ordinary (free race and held free: the 64th line with
       dram_req_ready low, then a write 1 to 8 cycles later).
   * - M2
     - A zero commit sends free(B) at once, and the completing write is
       accepted on dram_req after the backing has gone.
     - high
     - A free leaves only after every host command queued before its commit
       has been accepted on dram_req.
     - page_state. ordinary (held free: the free appears only after the 64th
       line's dram_req handshake).
   * - M3
     - With one credit pool, page A's alloc takes the returned credit and the
       allocator, out of pages, holds it. free(B), the free it waits for,
       never gets a credit (37 steps, as L2).
     - high
     - Separate alloc and free credits.
     - page_state. allocator (alloc held until the next free, alloc credits
       withheld).
   * - M4
     - After power-up or rst_n the leaf table holds old data. Page A's commit
       sets the region's summary bit and installs its block without a fill.
       A miss on another block of the region fills from a line never
       written since reset.
     - high
     - The commit that sets a summary bit queues a clear of the region's two
       leaf lines ahead of any fill.
     - page_state. ordinary and core_reset (region clear with the leaf lines
       filled with random data first).
   * - M5
     - A partial write to a pattern page is granted backing, its pattern line
       is still queued, the replay goes first on dram_req, and the pattern
       line then overwrites it.
     - high
     - The write replays only after the last materialization line has left
       the background FIFO for the DRAM port's command registers, which no
       host command can pass.
     - page_state. allocator (materializations with dram_req_ready at 50% and
       dram_wr_ready at 60%).
   * - M6
     - Page B's free is sent, then rst_n. After reset B reads as backed and
       the host read reaches DRAM before the allocator has restored B.
     - high
     - The host ports open only after the first alloc and free credits, and
       the allocator restores backing first (integration rule).
     - page_state. core_reset (late credits, 400 cycles after reset).
   * - M7
     - A request queued behind the head starts a fill that evicts the block
       the head needs, so the head misses again at its replay.
     - medium
     - A miss while a fill is outstanding joins the queue and starts no fill.
       A head that misses again starts a new fill. The model shows the queue
       always drains, and does not exclude repeated misses of one head.
     - page_state. ordinary (leaf-set pressure: ten blocks of one set, fills
       of 80 to 120 cycles).
   * - M8
     - A write's NDR is sent when its command is queued. rst_n falls while
       the command still waits for dram_req, and the answered write is lost.
     - medium
     - None in the block. The interface specification and the integration
       notes state the loss.
     - page_state. core_reset (answered write lost: NDR received with
       dram_req_ready, then dram_wr_ready, low, rst_n, line read back).
   * - M9
     - After a reset both pages commit and their frees leave. The allocator
       holds an alloc while no free is queued, and requests to that page fill
       the wait queue, so admission closes and nothing can commit.
     - high
     - None in the block, since only the allocator can resolve it.
       Integration rule: the allocator answers every alloc in bounded time.
     - page_state (rumur's own deadlock search). allocator (wait queue
       filled with requests to the page, drains after the grant).
   * - M10
     - Way-valid bits sampled at P: two pattern pages of one set reach R in
       consecutive cycles and both take way 0 (as O3).
     - medium
     - The way-valid bits are read at P and patched at R with the decision
       of the cycle before.
     - pipeline. ordinary (pattern set, both orders, in sets 0 and 5).
   * - M11
     - A read of page A reads the leaf tag row at T while way 0 is invalid.
       A fill installs another block in way 0 and the row drains to the
       macro before A reaches R, so A decides on a stale row.
     - high
     - Every change decided at R, and every fill install, is also applied to
       the rows that requests between T and R have already read.
     - pipeline. ordinary (fill bypass: reads of a second block 1 to 6
       cycles after the fill data, exactly one leaf read per block).
   * - M12
     - With s2m_ndr_ready low, a replayed write takes the last NDR place
       while only requests in the pipeline are counted, a new write is
       admitted, and two requests reach R with one place.
     - high
     - Requests in the wait queue hold their response places like those in
       the pipeline.
     - pipeline. ordinary (held responses: DRS and NDR held low while
       requests wait for fills).
   * - M13
     - The head leaves the wait queue as it enters S, misses again and
       starts its own fill. A read of the same page admitted meanwhile is
       decided before the write.
     - high
     - An entry keeps its place until its replay is decided at R.
     - pipeline. ordinary (replay order: a read of A during A's own fill
       after a write to A).

Testbench and flow findings
===========================

These were faults of the RTL found by the testbench and the flow. Each was
fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Every run: dram_rd_ready rises 4 cycles after rst_n, while the SRAM
       initialization is still running.
     - low
     - dram_rd_ready is held low until the initialization has ended, and
       the interface specification now says so.
     - Every bench run checks it low during reset and on the first two
       edges after. The check through the initialization is planned.
   * - T2
     - ordinary, starvation phase: one backed read, then a run of elided
       reads with s2m_drs_ready high. The DRAM data waits 18 cycles for DRS,
       because the skid's age started two edges after the dram_rd handshake.
     - medium
     - The age threshold is 6 in the skid, which is 8 cycles after the
       dram_rd handshake. The worst wait in the run is 16 cycles, and the
       specification states 16.
     - ordinary (starvation phase, limit 16 cycles).
   * - T3
     - workload: two cycles with no accepted request in the steady window,
       67.99 GB/s. A second request in a skid register raised the count in
       flight and cost a bubble once the pipeline was full.
     - high
     - Both readies need one place more than before. The bench's window
       also opened too early and was moved.
     - workload (68.01 GB/s, no empty cycle in 3,000).
   * - T4
     - The placement stage stops on 1,126 unconstrained endpoints. The 12-
       and 10-entry update buffers were written as unpacked arrays, which
       synthesis made into 16-word memories whose last words are never
       written and whose clock gates are tied off.
     - high
     - The buffers are packed arrays of exactly their stated entries
       (commit 2a59a37). Unpacked arrays of a size that is not a power of
       two, read at a dynamic index, are avoided.
     - make place in CI (stops on an unconstrained endpoint).
   * - T5
     - Every run but idle fails on the RTL as Yosys reads it (sign-off
       mutants check), with reads of elided pages sent to DRAM. A part-select
       written at a variable offset reads back as a select that starts below
       bit 0.
     - medium
     - The three such writes are written as a mask and a shift.
     - The sign-off mutants check, which runs the bench on the RTL as Yosys
       reads it.

Closure changes
===============

The changes made for timing and power closure were worked through in the
same way: the clock tree (LVT buffers and gates, SRAM clock offsets, the
kit's hold buffers, hold repair moved off the global routes), the
register-file grid with core M8 at 6 um and the early IR look, the global-route
adjustment of 0.15 on M4 to M7, four RTL changes for timing, and the late
change's fold at D and compare at P.

We ran the bench on the merged RTL, and again with the late change's patches
applied to it. Both gave design 14 of 14 and bench 16 of 16, at 68.01 GB/s
with a worst elided read of 7 cycles, and the late change's equal_exact
assertion held in every run. Neither the RTL changes nor the late change gave
a failing case at the ports. The late change's timing against the frozen
tree is in C2.

* The leaf-tag macros now keep a buffered tag write out in every cycle with a
  lookup candidate, also in regions whose summary bit is clear. A bench run
  with an added phase (not kept) committed 20 zero pages in fresh regions,
  each followed by 300 full-rate writes to backed pages in other leaf sets.
  The tag writes were kept out for 39 cycles, never two in a row, and the run
  lost 40 cycles both with and without the change, because the commit's own
  admission gap lets the write in.
* The host data FIFO's head register, the registered pattern bits of
  buffered leaf rows and the retirement choice from dirty_held each carry an
  assertion, and those held in every run. A scratch copy whose head register
  ignored a write behind the head failed head_matches in the ordinary run
  at 1,790 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Hold is no longer repaired on the global routes and waits for the
       last-repair stage. That stage runs the same 2% repair with the hold
       buffers after its setup repair, accepts the cap (RSZ-0060) and repairs
       no setup afterwards. On the LVT tree's global route this repair worked
       63 minutes on u_pipeline.u_pattern.held_data[741]/SI (-70 ps), which
       it could not mend, reached its cap, and took setup from -125.7 to
       -269.0 ps. The same case now lands on the routed database that the
       ECO starts from.
     - high
     - Open. Mend the scan-in hold where the chains are stitched (chain order,
       or a delay on the hop between gated branches) before any repair. In
       the last-repair stage, give the hold repair a setup margin or follow
       it with a setup repair, so that a capped hold repair cannot leave
       setup worse than it found it.
     - None yet. Sign-off slack on the next full pass.
   * - C2
     - The SRAM clock offsets were adopted on the tree stage's figures. On the
       same placement and LVT tree, the global route with offsets reached
       -139.2 ps after setup repair against -125.7 ps without (TNS -40.3
       against -71.3 ns). The tree's hold repair placed 13,349 hold cells
       against 9,759, and only 437 of the 3,590 more lie within 10 um of a
       macro, so the late macros' input hold does not explain them. The
       offsets come from ideal clocks and are never recomputed. The tree
       script's reason for the summary macros' offset (their read data forms
       the leaf-tag address) no longer holds on the merged RTL, where the
       summary bit reaches only the leaf-tag macros' chip enable. The late
       change's path from a pattern tag macro into r_equal_view has +93.3 ps
       on the fresh placement of the patched netlist with ideal clocks, so
       about 43 ps with the macro clocked 50 ps late. Its 622 ps budget
       takes no offset.
     - medium
     - Open. Build the tree and global route of the merged RTL on the
       committed grid with and without offsets, with hold repaired the same
       way, and keep the offsets only if they win there. Recompute them from
       propagated clocks after a first tree. Include the late change's read
       paths when the pattern macros' offsets are set, because the ECO keeps
       the frozen tree.
     - None yet.
   * - C3
     - The statement that the LVT tree routes without overflow at 0.15 rests
       on the tree of record r27 over the placement of record r25, which has
       neither the register-file grid nor the SRAM offsets. On the same
       netlist the grid raised the overflow of the first routability pass
       from 443.07 to 462.76 and placement setup from -33.79 to -53.75 ps.
       At 0.15, setup before repair also went from -248.7 to -329.9 ps, and
       no repaired figure exists. The committed tree, grid, adjustment and
       RTL have never been through a global route together.
     - medium
     - Open. Take the committed flow through global and detailed routing
       before the adjustment is treated as settled.
     - None yet. make grt, then sign-off's routing and drc on the next full
       pass.
   * - C4
     - The routing-capacity record reads the router's derated resources
       (GRT-0053) as already holding the straps and the macros'
       obstructions. Beyond the adjustment M2 to M4 lose only 1.6 to 2.4%,
       yet the macros obstruct M1 to M4 over their whole outline and cover
       19.6% of the die (13,745 of 70,136 um2), so that report leaves them
       out. The demand map shows M4 at 1.05 nets per raw track in nine bins
       where the router, holding back 15% of M4, reports no overflow, so
       counting guide boxes as tracks overstates the demand.
     - low
     - Open. Give the adjustment as the reserve for detailed routing that it
       is, and draw the map from the router's own usage per gcell (its
       congestion report) instead of its guides.
     - None yet.
   * - C5
     - The early IR look agrees with sign-off on the first full pass (4.27%
       and 4.91% against 4.22% and 4.92%) because its 2% activity and its
       tree allowance of 0.82 uW a register were fitted to that pass, whose
       tree was RVT. The committed tree is LVT with about 13,000 hold cells,
       and the look has not been compared with sign-off on any other
       database. On the new placement it leaves the register files 8.4 mV
       (VDD) and 5.8 mV (VSS) under the 21 mV limit. DRC of the new straps
       has not run. On the grid stage's database the register-file straps
       lie within x 93.70 to 99.68 um (the column is 93.76 to 99.84 um), core
       M6 is cut from 90.92 to 105.0 um beside it, and the core M7 pair east
       of the column starts above it (y 54.6 um), so no new strap runs beside
       a core strap. Spacing and via rules were not checked.
     - low
     - Open. Judge the new grid with sign-off's ir and drc on the next routed
       database, and set the activity and the allowance again from that run.
     - Sign-off ir and drc on the next full pass. make ir on each placement.
   * - C6
     - The stacked 42 um macros now stand 0.144 um apart (record r37).
       The floorplan check accepted a macro only flush with the core edge or
       exactly on top of another, so it failed on the three upper macros and
       every CI run would have failed. We worked the other cases through on
       the floorplan and grid stages of the change: the pin-to-obstruction
       gap is 0.192 um against the 72 nm wide-metal rule, check_power_grid
       finds every VDD and VSS shape connected with the same 228 and 192
       feed points, the gap holds no row, tap or strap, rd_out[0] stays on
       an M4 track, and the register files (96 nm) stay clear abutted.
     - medium
     - The check accepts a macro stacked at most one row above another. A
       copy with a 0.3 um gap fails it. IR and a new route have not run on
       the change.
     - make check-floorplan. Sign-off routing, drc and ir on the next full
       pass.

Plan changes
============

P1 to P4 were made to the plan while it was fixed for the cases above, before
any RTL was written. P5 and P6 are sizes that the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Case that motivated it
     - Severity
     - Change
     - Covered by
   * - P1
     - The full 8 MB leaf-table clear after each core reset is 131,072 DRAM
       writes in slots that host traffic leaves free. Under sustained traffic
       elision stays off for all that time, and the clear writes at a base
       that may not be set (S4).
     - medium
     - A region clear of the region's two leaf lines is queued when its
       summary bit is first set. Leaf lines are read only in regions whose bit
       is set, and only those need clean lines.
     - workload, core_reset and config (commits in fresh regions after a
       reset). page_state model.
   * - P2
     - A partial write to an elided page needed a 512-bit byte merge of the
       pattern and the write data inside the materializer.
     - low
     - The materializer writes all 64 pattern lines and then replays the
       write with its byte mask. DRAM ends with the same contents because
       the channel is in order.
     - allocator, latency. page_state model.
   * - P3
     - S6.
     - high
     - A lost page stays lost through later writes until the next core reset.
     - As S6.
   * - P4
     - S2.
     - high
     - The allocator restores backing on rst_n before it returns credits, and
       the host ports wait for the first credits.
     - As S2.
   * - P5
     - Admission reserves a host DRAM command place for each request in
       flight. With 8 places, the eight requests in A to R and on the next
       edges, plus about two lines waiting in the data FIFO, leave none free,
       and ready drops every few cycles.
     - high
     - The host DRAM command FIFO has 12 places (10 at least, and 2 for a
       cycle of dram_req_ready low).
     - workload
   * - P6
     - Admission also reserves a free-queue place for each request in flight.
       With 8 places, the first commit of a burst drops ready in the steady
       state while its free waits behind the host FIFO.
     - high
     - The free queue has 16 places.
     - workload
