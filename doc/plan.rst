==============
ZPE block plan
==============

Design
======

The zpe block (zero-page and pattern-page elider) appears once in the CXL
Type-3 memory expander. It sits between the CXL.mem transaction layer on the
west and the DRAM controllers on the east, and it carries all host reads and
writes of the 128 GB behind the x16 link. Host tiering software demotes cold
pages to the expander, and many of them hold only zeros or one 16-byte pattern
repeated over the page. The block finds these 4 KB pages as they are written,
returns their backing to the page allocator, and from then on answers reads of
them without a DRAM access.

The design rests on three choices:

* Every write goes to DRAM as it arrives. A page is followed by the open-page
  tracker while its lines are written, and when the 64th line matches, only the
  page state changes. A page that stops matching needs no write-out, and the
  tracker holds no line data.
* The state of each page (2 bits for backed, zero, pattern or lost) lives in a
  leaf table in DRAM and is cached on chip, with a summary bit per 2 MB region
  that tells whether the region holds any elided page at all.
* All requests pass one fixed pipeline of seven edges. Anything that has to
  wait for DRAM or the allocator leaves the pipeline for a side queue, so reads
  of elided pages keep their latency.

The ports, registers and the behaviour seen at them are specified in the ZPE
interface specification.

Units
=====

One module per file. SRAMs, the register file, clock gates and synchronizers
sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Host ports
     - Skid registers for M2S Req and RwD, entry arbiter and admission, S2M DRS
       and NDR output stages.
   * - Line classifier
     - Checks a full 64-byte write line for all zeros and for a repeat of its
       low 16 bytes (with 4- and 8-byte repeat flags). Gives the class and the
       16-byte pattern.
   * - Open-page tracker
     - TRACKER_ENTRIES entries (8 to 20, default 8) of page number, line-seen
       mask and zero flag in flops. The candidate pattern of each entry is kept
       in three 32x46 register files used as one 32 x 138 array.
   * - Metadata cache
     - Summary bits, leaf tags and leaf data, the update buffer, and the fill
       and write-back engine.
   * - Pattern table
     - 256 sets of 2 ways, set = page[7:0], tag = page[24:8]. Way-valid bits
       in flops.
   * - Read synthesizer
     - Zero or replicated-pattern responses into the DRS output, merged with
       DRAM read data.
   * - Materializer
     - Backing request, write-out of the 64 pattern lines, replay of the
       waiting write.
   * - Wait queue and free queue
     - Requests held for a fill, a materialization or a credit, and frees held
       behind earlier DRAM commands.
   * - DRAM port
     - One in-order command channel shared by host commands and background
       commands (fills, write-backs, region clears, materialization lines).
       Read data returns by id.
   * - Allocator link
     - Alloc and free credits, requests and grants.
   * - AHB slave
     - Register file in hclk, configuration copy into clk, status snapshot
       into hclk.

Normal operation
================

Write path
----------

A write enters from M2S RwD. The classifier works on the line in the west zone
while the request passes the first stages. At R the request is placed in the
host DRAM command FIFO with its data and byte mask, and its NDR is queued.

The tracker follows pages in state backed. A full-line write of class zero or
pattern to an untracked page takes an entry (a free one, else the least
recently touched) and writes its pattern to the candidate register file. Later
full-line writes of the same class and pattern set their line's bit in the
mask. Any other write to a tracked page drops the entry. Reads do not touch the
tracker.

When the mask becomes full, the page commits at R in the cycle of its
completing write:

* A zero page takes leaf state zero.
* A pattern page takes way 0 of its pattern-table set if free, else way 1,
  and state pattern. With both ways taken, the page stays backed.
* If the region's summary bit was clear, it is set and a region clear (the two
  leaf-table lines of the region, written as all backed) is queued on the DRAM
  port.
* free(page) is queued. It leaves on the allocator link once all DRAM commands
  that were in the host command FIFO at the commit have been accepted.

Because the way-valid bits change at R, a second commit in the same set in the
next cycle sees the first one's way as taken.

Read path
---------

Each request reads the summary macro. If the region's bit is clear, the page is
backed and no other macro is read. The leaf tags are read when the bit is set,
and also for a write to a tracked page, which may commit. MemInv reads no leaf
tag or leaf row.

The leaf-data macros are enabled straight from the tag compare, before hit or
miss is decided. The ways read are:

* every way that the compare hits,
* the victim's way, chosen by the counter, when the set has no invalid way,
  because an install on a miss writes that row back,
* only the event's install way instead, when the event register installs the
  request's block in that set on that edge.

In a set with an invalid way the victim is that way, which has no row to write
back, so a hit reads only its own way and a miss reads no leaf-data macro. The
leaf cache's row lookup (row_lookup), which marks the row as read and loads the
cache's read registers, is set exactly when some leaf-data macro is enabled.
That includes a compare hit on a way that the event's install has just taken
for another block. That macro is enabled from the compare, although the request
no longer hits there.

A pattern page also reads the pattern table. Its lookup is made while the
request is in D, and only when the page's block hits there. At R the request is
decided: synthesize a response, send to DRAM, commit, materialize, or wait for
a fill.

Metadata writes go through update buffers. The leaf rows, leaf tag rows and
pattern-table ways are buffered as whole rows. A lookup whose row is buffered
takes it from the buffer and does not read the macro, which leaves the macro
free for a buffered write in that cycle. The summary buffer holds bits to set,
and a summary lookup always reads the macro and ORs the buffered bits in. If a
buffered write finds no free macro cycle for 16 cycles, admission pauses until
it has one.

The leaf-tag macros take their address before the summary bit is known. A
request in S whose tag row is not buffered therefore keeps the lookup set on
the macro's address for that cycle, and no buffered tag write goes in even if
the summary bit turns out clear and the macro is not read.

Each change decided at R (leaf row, leaf tag and valid, summary bit, pattern
way, tracker entry, free) is applied to its table or buffer at the end of the R
cycle and also held for one cycle in an event register. Each request in S to R
patches what it has gathered with that event as it moves on, and a lookup made
after the same edge already sees the change. A request at R therefore sees all
changes decided before it, including those decided while it was in flight and
the installs and evictions of leaf ways.

Pipeline
--------

Edges count from the request handshake (edge 0). One request enters per cycle,
read or write.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - 0
     - A
     - Request in its channel's skid register, arbitration.
   * - 1
     - S
     - Summary macro read (edge 2 after one arbitration wait).
   * - 2
     - T
     - Summary bit selected, leaf-tag read when it is set, classifier result,
       tracker page match.
   * - 3
     - D
     - 8-way tag compare, leaf-data read of the hit way (and of the victim
       in a full set), candidate pattern read.
   * - 4
     - P
     - Page state decoded, pattern-table read for a pattern page.
   * - 5
     - R
     - Pattern tag compare and way select, decision, update-buffer bypass, all
       state updates.
   * - 6
     - O
     - Response into the DRS or NDR output stage.

An elided read that hits is valid at the DRS port after edge 6, or after edge 7
when it waited one cycle for arbitration. The specification's limit is 7 cycles
(measured as defined in the interface specification, section Latency and
throughput), and the design gives 6 or 7.

All waiting happens before the handshake. For each queue and buffer that a
request may need (DRS or NDR places, host DRAM command FIFO, staging queue,
wait queue, free queue), admission counts the free places less those held by
requests in the wait queue, by the requests in A to R and by the handshakes on
this edge. A ready rises for the next cycle only when one place is left
everywhere, and both readies only when two are left. With one place left the
channels take turns. A channel is also ready only if its skid register empties
on the next edge. An accepted request therefore waits at most one cycle between
its handshake and S, and never waits at R.

Queues
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Queue
     - Depth
     - Entry
   * - Host DRAM command FIFO
     - 12
     - Command, line data and byte mask
   * - Staging queue
     - 16
     - Region clear or leaf write-back
   * - Background DRAM FIFO
     - 8
     - Region clear, write-back, fill or materialization line
   * - Wait queue
     - 8
     - Whole request, in order
   * - Free queue
     - 16
     - Page number and a count of host DRAM commands to wait for
   * - Leaf row buffer
     - 12
     - Leaf set, way and 64-bit row
   * - Leaf tag buffer
     - 8
     - Leaf set and tag row
   * - Pattern way buffer
     - 10
     - Set, way, tag and pattern
   * - Summary buffer
     - 8
     - Summary bit to set
   * - DRS synthesized-response queue
     - 8
     - Tag, kind, 16-byte pattern
   * - DRS skid for DRAM read data
     - 4
     - Tag, line data, poison
   * - NDR queue
     - 16
     - Tag

The host command FIFO and the free queue are sized by the reservation rule.
In the steady state six requests are in A to R, one more is accepted on the
next edge and one is being decided, and each holds a host command place. The
data FIFO also holds about two lines, since data leaves one edge after its
command. That makes 10 places the least that keeps one request per cycle, and
12 leave room for one cycle of dram_req_ready low. The free queue holds a place
for each request in flight as well, while a queued free waits behind the host
FIFO for several cycles, so it has 16 places. The staging queue counts two
places per request, because one commit can queue a write-back and a region
clear.

The host data FIFO keeps its head in a register of its own, which is loaded
from the entry behind it on a pop. The dram_wr register is then loaded from
that register and not through the 12-way read select.

Throughput
----------

With the metadata resident and DRAM, allocator and host ready, the pipeline
takes one request per cycle with no bubble, commits included. At 1.0625 GHz
one 64-byte line per cycle is 64 x 1.0625 = 68.0 GB/s, which is the
specification's figure. At the 941 ps period of the bench it is
64 / 0.941 = 68.01 GB/s, so the goal allows one lost cycle in about 5,300. A
steady window of a few thousand cycles must therefore have no bubble at all. The
starvation gap on M2S Req (interface specification, section S2M responses)
costs no cycle in the workload run, which has no DRAM reads. The workload run
measures 68.01 GB/s over a window of 3,000 cycles with no empty cycle (see
Verification).

Special cases
=============

Wait queue
----------

A request that cannot complete at R (leaf miss, materialization, missing
credit) leaves the pipeline for the wait queue, 8 whole requests in order. A
later request joins behind an entry for its page. It also joins behind an
entry that waits for a fill of its leaf set in two cases:

* it misses the leaf cache at R,
* its block hits at R only through a fill's install made after its D stage.

Because the pattern-table lookup in D is made only for a hit (Read path), a
request of the second kind has no pattern behind its hit. It waits behind the
fill entry, which stays in the queue until its own replay, and is decided at
its own replay with its page's pattern read again. A request whose block hit at
D and still hits at R is decided at once, as is one whose region bit is clear,
so an elided read of a resident block stays within 7 cycles while a fill of
another block of its set is outstanding. MemInv reads no leaf and joins only
behind an entry for its page, so NDRs for a line keep request order. The
registered guess that a read will be answered at R (r_expected) takes the same
hit-at-D term.

An install by the first commit in a region is not a fill. A request whose block
hits only through such an install counts its hit as seen at D when the install
is made while the request is in D or P, so it is decided at once, also while a
fill of another block of its set is outstanding, and a read of it is expected
at R. This is safe because the committed page is the only elided page of the
new row, and its state and pattern reach P and R in the event register.

Only the head replays. Its fill or materialization starts from the decision at
R, either when it enters an empty queue or when it reaches the head. A replay
waits for both skid registers to be empty and enters S in a cycle that no host
request uses. Admission drops ready while a replay waits, so the pause is at
most two cycles. An entry stays in the queue until its replay is decided at R,
so that later requests to its page still join behind it.

A request that misses while a fill is outstanding joins the queue and starts no
fill of its own. A head that misses again at its replay, because a later fill
took its way, stays at the head and starts a new fill. The page-state model
shows that the queue can always drain, but it does not exclude a head that
misses again and again while other fills keep taking its way.

Leaf fill and write-back
------------------------

A request whose region bit is set but whose leaf block is not resident leaves
the pipeline for the wait queue. The fill engine picks a victim way (an invalid
one first, else one chosen by a free-running 3-bit counter), writes it back if
it is valid (8 bytes of its leaf line, with a byte mask), and reads the
block's leaf line.
The replay installs tag and row at R and then passes the pipeline once more,
so that a pattern page finds its pattern in the pattern table. A commit in a
region whose bit was clear installs its block without a fill, with all pages
backed except the committing one.

Leaf rows carry no dirty bit, so every valid victim is written back. A clean
row only rewrites what the leaf table already holds. Dropping the dirty bits
and keeping the valid bits in the tag macros saved 4,096 flops and their
decoders.

The cost is one background write slot for a valid victim, one DRAM read and
two passes through the pipeline (7 cycles each).

Region clears and write-backs wait in the staging queue. Fill reads and
materialization lines are sent only when it is empty, so a fill never
overtakes a write-back or a region clear of its leaf line.

A request in flight while its region gets its summary bit from another page's
commit, and whose block is not the one installed, sees a miss and waits for a
fill. The result is correct but slow, and only happens in the few cycles after
the first commit in a region.

Region clear
------------

The leaf lines of a region are read only after its summary bit is set, so only
those lines need to be clean. The commit that sets the bit queues the region's
two leaf lines, written as all backed, in the staging queue ahead of any later
fill or write-back. This costs two background write slots per region, once per
core reset.

Materialization
---------------

A write to a zero or pattern page whose free has already left goes to the wait
queue. The materializer sends alloc(page), waits for the grant, writes the 64
lines of the page with the pattern (or zeros) at full mask through the
background FIFO. The write replays once the last line has left the background
FIFO for the DRAM port's command registers, which no host command can pass. Its
command therefore follows the 64 lines on dram_req, while its NDR can come
before the last of them is accepted. Replaying while lines are still in the
background FIFO is not enough, because the host FIFO can win the channel and
the write would then be overwritten by the pattern line of its own address. At
R the replay sets the page backed, releases its pattern way and goes to DRAM as
a normal write with its byte mask. Later requests to the page wait behind it in
the wait queue.

The cost is the alloc round trip, 64 background write slots and the replay
(7 cycles). Writing the 64 lines and then the write gives the same DRAM
contents as a merged line would, and needs no 512-bit merge datapath.

A write that finds its page's free still queued cancels the free instead, since
the backing still holds all 64 lines. The page returns to backed and the write
goes to DRAM normally. The cancelling write is not tracked, and the next
full-line write to the page starts tracking it again. A write at P or R holds
the head of the free queue while its page matches it, so a free cannot leave
while a write to its page is being decided.

Refusal, fill errors and a full pattern table
---------------------------------------------

* A refused alloc completes the write without DRAM access and puts the page in
  state lost. Reads of a lost page return poisoned data. The page stays lost
  through later writes, with no new alloc, until the next core reset.
* A fill that returns a DRAM read error installs its block with all 32 pages
  lost. Like any valid victim the block is written back when it is evicted,
  so its pages stay lost in the leaf table until the next core reset.
* A pattern page that finds both ways of its set taken stays backed.

Each of these is counted in an AHB register.

Late change: writes equal to the page
-------------------------------------

After closure the rule for writes to elided pages changes: a write whose
written bytes all equal the page's pattern (zero for a zero page) completes
without materializing the page. The outcomes at the ports are in the ZPE
interface specification, section Late change: writes equal to the page. The
frozen RTL stays as it is, and the change is carried as patches in eco/ that
make applies to a copy of the RTL and the bench.

At R the decision gets one more term, ``absorbed``: a write to a zero page
whose written bytes are zero, or to a pattern page that hits its pattern way
and whose written bytes equal that pattern. An absorbed write neither waits
for a materialization nor takes the page back, and leaves R on the NDR path
alone, with no host DRAM command and no metadata change. The replay of a
finished materialization is never absorbed, because its backing has been
allocated and written.

A first version compared the 512 data bits with ``r_view.pattern`` at R. That
put twelve levels in series with the decision, and its placed trial missed
setup by 268 ps on the path into the pattern tag macro's ``ce_in``. The
compare now runs ahead of R, in two steps.

* At D the four 16-byte lanes of the write are folded into one. Each byte
  position takes the OR of its written bytes, and the lanes agree when every
  written byte equals that OR. The fold (128 bits), the positions written
  (16) and the agreement (1) are registered into P. A written byte of a zero
  page must be zero, so the zero test is the OR of the fold.
* At P the fold is compared, 16 bytes at a time, with every pattern the page
  can show at R: the pattern carried in the view (or the event's pattern when
  the last decision committed the same page), each pattern way as it is read,
  and the pattern of the write now at R, which becomes the page's pattern if
  that write commits the page on this edge. The results are registered as
  ``r_equal_zero``, ``r_equal_view`` and ``r_equal_older``.

The pattern table makes the way compares itself. A way read from the macro is
compared as its data arrives, and a way held in the update buffer is compared
for every held row before the read mux, whose index then selects one result,
as the buffer already does for the tag compare. The buffered row reaches the
pattern through a 10-entry mux, later than the macro data, and a compare
behind that mux was the worst path of the first placement of this structure.

At R the event register and the near-flags choose between ``r_equal_view``
and ``r_equal_older``, as the view's own patch chooses the pattern, so the
decision sees flops and two gate levels. A bench assertion (``equal_exact``)
checks every write at R against the direct 512-bit compare with
``r_current.pattern``. With that selection broken it fails in the ordinary
run.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 10 10 12

   * - Edge
     - Path ending at the edge
     - Kind
     - Budget (ps)
     - Estimate (ps)
     - Margin (ps)
   * - 4
     - Write data and byte enables, lane fold (AND-OR of four), lane
       agreement (byte compare, 512-bit AND), fold registers
     - flop to flop
     - 750
     - 450
     - 300
   * - 5
     - Pattern-way data, 16 byte compares, 16-way AND, macro or buffer
       select, way select by the tag hit, ``r_equal_view``
     - macro to flop
     - 622
     - 360
     - 262
   * - 5
     - Buffered rows, 16 byte compares, 16-way AND, 10-entry index select,
       way select, ``r_equal_view``
     - flop to flop
     - 750
     - 540
     - 210
   * - 6
     - ``r_equal_*``, state and pattern hit, ``absorbed`` into the wait and
       undo terms of the decision
     - flop to flop
     - as frozen
     - frozen + 1 level
     -

The estimates count 45 ps per level as in the timing budget.

The change adds 148 flops: the fold registers at P and the three results at
R. They load with the write data and the R-stage registers, so they take
existing clock gates. The ECO stage creates them as LVT scan flops on the
clock net of a frozen register that shares their clock, and puts each into
the chain of the nearest flop on its clock net while every chain stays
within the 5% balance. In the placed trial one chain took 108 of them, and
the chains hold 3,005 to 3,113 flops, inside the 150 flops that the balance
allows (run record "The ECO stage adds the late change's registers").
Against the 95% target they count as new cells, like the compare logic.

We judged the structure by synthesis (``make eco-synth``, the frozen
synthesis script on the patched copy) and by a fresh placement of that
netlist with the frozen floorplan, grid, scan and placement scripts, timed at
SS on placement parasitics with the clocks ideal and scan enable cut for
setup. The fresh placement places every cell anew, so it shows what the new
paths need but not where the ECO stage will put them. Its frozen paths also
come out worse than in the frozen placement (the path into ``r_view`` reads
-83.3 ps there against +13.9 ps). The ECO stage of records r17 and r21
stopped on the new flops ("the unnamed registers on one clock differ in
number between the netlists"). The stage now creates them, and its placed
trial on the frozen placement of the clock-gate enable round keeps 114,134
of 115,112 frozen cells in place (99.15%), with setup at -6.48 ps and
+1.23 ps into the new flops (run record "The ECO stage adds the late
change's registers").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Compare at R
     - Compare at P behind the read mux
     - This structure
   * - Logic cells after synthesis (frozen 98,768)
     -
     - 102,269
     - 102,578
   * - New flops
     - 0
     - 3
     - 148
   * - Synthesis, worst slack into the new flops (ps)
     -
     - +102.1
     - +201.4
   * - Synthesis, worst slack of the R-stage late-change paths (ps)
     - +177.9
     - +378.7
     - +346.8
   * - Fresh placement, worst slack into the new flops (ps)
     -
     - -110.5
     - -27.9
   * - Fresh placement, worst slack from the new flops (ps)
     -
     - +158.2
     - +182.0
   * - Fresh placement, design WNS (ps)
     -
     - -164.6
     - -83.6
   * - Placed ECO trial, late-change paths (ps)
     - -267.7 (record r21)
     - not run
     - +1.23 (design -6.48)

The worst new path of the fresh placement runs from a fold register through a
buffered-row compare, the index select and the way select into
``r_equal_view`` (18 cells, 912 ps). It is within the frozen placement's WNS
of -33.8 ps but not met. In the placed ECO trial the new paths meet, with
placement parasitics and ideal clocks. The routed ECO has not run.
The elided-read latency is unchanged at 7 cycles, since no stage was added to
the read path.

The bench covers each case of the specification's table in the ordinary,
core_reset and config runs: equal partial, full, single-byte and empty-enable
writes to zero and pattern pages after their frees have left, one written
byte different (alone in its byte position and among agreeing lanes, and in a
full line), equal writes zero to three cycles behind the completing write and
while the free waits for dram_req, equal and empty-enable partial writes that
end a tracked page, equal writes behind a granted and a refused
materialization, reads after each, the first write after rst_n to a page that
was elided, and the first write after hresetn alone to an elided page. One
page of each group shares a pattern set with another, so that way 1 is
compared too. The frozen RTL fails the ordinary and config runs (an alloc sent
for an absorbed write).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Use
   * - clk
     - 1.0625 GHz (941 ps)
     - Everything but the AHB slave. Setup at SS (0.63 V, 100 C), hold at FF
       and SS.
   * - hclk
     - 250 MHz (4.0 ns)
     - AHB slave and configuration registers. Asynchronous to clk.
   * - Shift clock
     - 100 MHz (10 ns)
     - Both clock ports in scan shift, in phase.

Uncertainty is 28 ps for setup and 10 ps for hold in both modes.

Two modes are timed. In func, scan_en and test_mode are 0. In shift, both are 1
and both clock ports carry the 10 ns shift clock.

The clk/hclk crossings are few and all of one kind:

* Configuration (CTRL and LEAF_BASE) is copied from hclk to clk by a
  request/acknowledge handshake, with the data held stable while the request
  is up.
* The counters and status bits are copied from clk to hclk by the same kind of
  handshake.
* Each reset reaches the other domain through a plain two-flop synchronizer.

Each request and acknowledge passes a two-flop synchronizer wrapper, and each
held data path is bounded to less than one destination clock period, so the
data has settled before the synchronized request arrives.

rst_n (clk) and hresetn (hclk) are asynchronous and active low. Each enters a
reset synchronizer wrapper on the ungated clock of its domain (asynchronous
assertion, two-flop release), and the rest of the design uses synchronous
resets from those. Under test_mode the synchronizer passes the pin. The minimum
length of each reset is 4 hclk periods (16 ns) with both clocks running. That
gives at least three hclk edges at which the synchronized copy of rst_n is
active, enough to return the hclk half of each handshake to idle and to flush
its two-flop stages. In clk the same 16 ns is 17 cycles.

Power and clock gating
======================

clk has one tree from its north pin. Five unit clock gates sit high in the
tree, each enabled only while its units have work, and also while the core
reset is active so that synchronous resets reach the flops below them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Units
     - Enable (any of)
   * - u_pipe_clock_gate
     - Request pipeline with its macros, tracker and update buffers
     - Core reset, SRAM initialization, a request entering S, stages S to R
       busy (a request in a stage, or an R decision registered for the next
       cycle), update buffers pending in the previous cycle, and any of these
       in the previous cycle
   * - u_queue_clock_gate
     - Wait queue, fill engine, materializer, background queues, free queue,
       counters
     - Core reset, stages busy, wait queue not empty, fill engine busy or
       holding a row, materializer busy or holding a result, background FIFO
       not empty, free queue not empty, a counter increment or carry in
       flight, a read in the DRAM port's return register, a registered grant
   * - u_dram_clock_gate
     - DRAM port and the host command count
     - Core reset, port busy (a command or write beat queued or in an output
       register or skid, a host command accepted in the previous cycle, a read
       id taken, a read in the return register, no free id ready,
       dram_rd_ready low), stages busy, background FIFO, fill engine or
       materializer busy
   * - u_response_clock_gate
     - DRS and NDR output stages
     - Core reset, a response queued or in the DRS skid, s2m_drs_valid or
       s2m_ndr_valid, stages busy, a read in the DRAM port's return register
   * - u_link_clock_gate
     - Allocator link
     - Core reset, alloc_alloc_credit, alloc_free_credit or alloc_grant_valid
       in this or the previous cycle, alloc_req_valid, a free or an alloc
       waiting to be sent, link not yet ready after reset

The DRAM port counts a low dram_rd_ready as busy, because the skid that it
waits for drains on the response gate's clock. It counts a taken read id as
busy instead of dram_rd_valid itself, since a return can only arrive for a
taken id and the port's input delay leaves no time to reach a gate clocked
near the root. For the same reason the pipeline gate takes the update
buffers' pending state from a register. The buffers change only on the
pipeline's own clock, so pending can only rise after a cycle in which the
gate was open, and the gate stays open for the cycle after any cause. The
queue and response gates take the DRAM port's return register rather than
its split into host and fill returns. Bench assertions check that
dram_rd_valid and pending never meet a closed gate. The link's grant_ok register
holds its value while its clock is stopped, which is safe because it is read
only together with grant_valid.

The host skid registers, admission, the SRAM initialization, the clock
crossings and the AHB slave stay on the root clocks. Wide registers have load
enables, and synthesis turns them into register-level gates below the unit
gates: 290 of them in the synthesis of commit 2a59a37, which has 295 clock
gates in all. Every gate takes scan_en as its test enable. Reset
synchronizers run on the ungated clock. SRAM clock pins hang on the register
tree beside the logic that reads them, to hold skew and hold at the macro
boundary. hclk has a small tree near the north pins.

Gating high in the tree lengthens the clock path to each macro and puts more
cells between the root and the leaves. We keep the clock-pin slew at or below
60 ps at TT, the sign-off limit for this kit, by buffering below each unit
gate rather than above it.

Gates at idle
-------------

With the link up and no traffic every unit gate is closed. We call a clk cycle
idle when all of these hold:

* the SRAM initialization has ended and the first alloc and free credits have
  arrived since the core reset (the condition for STATUS.CORE_READY),
* no valid is high on any port (m2s_req, m2s_rwd, s2m_drs, s2m_ndr, dram_req,
  dram_wr, dram_rd, alloc_req), and alloc_alloc_credit, alloc_free_credit and
  alloc_grant_valid are low,
* no request is held at A, in stages S to R or in the wait queue,
* no DRAM read is outstanding, the free queue is empty and the materializer
  is idle.

The last two items name the work that the block still owes or is owed. Work
left over from before the first idle cycle finishes inside the block without
a transfer at a port, and each gate closes once its share of it is done. The
table gives the idle cycle from which each gate is closed, counting the first
idle cycle as 1, for as long as the idle cycles follow each other. In the
first idle cycle the registered results of the cycle before can still hold a
term: the updates of the last R decision (the stages-busy term of the
pipeline, queue, DRAM and response gates) and the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Gate
     - Enable terms at idle
     - Closed from idle cycle
   * - u_link_clock_gate
     - The allocator inputs, alloc_req_valid and any waiting free or alloc
       are low by the definition of idle, and the link is ready. Only the
       registered copies of the allocator inputs can be high in the first
       idle cycle.
     - 2
   * - u_response_clock_gate
     - Both valids are low and the stages are empty. A response or read data
       pushed in the cycle before the first idle cycle leaves in the next
       cycle, which is then not idle.
     - 2
   * - u_dram_clock_gate
     - No valid is high, no read id is taken and the stages are empty. A
       command pushed in the cycle before, the registered acceptance of the
       last host command and a dram_rd_ready that rises a cycle after the DRS
       skid drained can hold the first idle cycle.
     - 2
   * - u_queue_clock_gate
     - Wait queue, free queue, materializer, fill engine and background FIFO
       are idle and the stages are empty. A counter that was incremented at R
       carries through its three upper bytes for up to three more cycles and
       marks the published value as changed for one more.
     - 5
   * - u_pipe_clock_gate
     - No request enters or fills the stages, and the updates of the last R
       decision leave them in the first idle cycle. The gate holds for one
       cycle after that. The update buffers write their buffered rows into
       the macros, which every idle cycle leaves free, and the gate also
       holds for the cycle in which pending falls and the one after.
     - 3, and at least 2 after the first cycle with pending low

The update buffers write one row at a time while no lookup reads their
macros: three cycles per row in the leaf-row, leaf-tag and pattern buffers
(choose, write, write again) and four per summary row (read, capture, write,
choose). With full buffers the leaf-row buffer is the last to drain, after
12 rows and 36 cycles. Its pending state falls two cycles later, so the
pipeline gate is closed by idle cycle 40 in every case.

Assertions in the top-level module check every row of the table in each
bench run: after the stated number of consecutive idle cycles, and for the
pipeline gate with pending low in the two cycles before, the gate's enable
must be low. They read the enable nets in front of the gates, so a fault at
a gate cell's own enable pin is not seen. They run in RTL simulation only.
The netlists do not keep the names they read, and the mutant runs simulate
one flattened module with neither internal names nor assertions, so no check
of the gates counts toward the mutant score. The 40-cycle drain bound is
derived above and is not checked. In copies of the RTL with the link gate's
enable held on, and again with the DRS stage's activity held on, every run
failed at that gate's assertion 281 to 282 ns into the run, in the first
cycles after the core became ready. A copy with the DRAM port's busy term
held on failed the idle run at the DRAM gate's assertion in the same way.

At the ports the closed gates show as the idle rule of the interface
specification (Outputs while idle): no clk output changes from the second
idle cycle on. The scoreboard checks that rule from the ports alone, so
netlist and mutant runs check it too.

Idle power
----------

The specification's idle limit is standard-cell power at TT, link up and no
traffic, at most 15% of its value in the sustained workload. With no traffic
all five unit gates are closed, and only these parts draw power:

* the clk root segment down to the unit gates,
* the host skid and admission registers and the port control registers that
  stay on the root,
* the clk half of the configuration and status handshakes,
* the AHB domain at 250 MHz,
* leakage.

That is a few hundred clocked flops out of the tens of thousands that the
workload clocks in each cycle, with the 512-bit datapaths toggling at random
data, so the idle figure is set mainly by leakage and the clock root. Leakage
is the risk, since SLVT cells leak most, so SLVT is kept off registers and
logic that do not need it. The bench's idle and workload runs give the
activity. On the clock-tree database of pass A, with the LVT clock tree,
idle standard-cell power is 5.8% of the workload's (3.419 of 59.033 mW) at
TT with placement parasitics (make check-idle-power, run record "Integrated
passes to global route"). The RVT tree of the clock-gate enable round had
read 5.0%. The figure has not been computed on a routed netlist with
extracted parasitics.

Scan
====

All flops except those of the reset synchronizers become scan flops, in 12
chains balanced within 5% (longest chain at most 1.05 times the shortest). The
kit's scan flop has only an inverted output. Data therefore inverts at each
stage of a chain, and the shift test accounts for it. Chains are stitched by
location after global placement. A chain passes from hclk to clk flops only
through a lockup latch, and no chain ends on the first stage of a
synchronizer. Clock gates are held open by scan_en. The scan pins
(scan_in[11:0], scan_out[11:0], scan_en, test_mode) are on the south edge. The
RTL ties scan_out low, and the flow connects the chains.

The scan stage keeps the 4 reset synchronizer flops out. The placement of
pass A stitches 12 chains of 3,004 to 3,006 flops (run record "Integrated
passes to global route"). That record gives only the chain lengths, so the
scan flop count follows from them as 36,050 to 36,070. One load takes 3,006
shift cycles, 30.06 us at 100 MHz. The 5% balance then allows 150 flops
between the longest and the shortest chain (5% of 3,004). The placement with
the same chain lengths in run record "Clock-gate enables and repair on the
global routes" has 6 lockup latches.

Memories
========

Areas are from the SIZE lines of the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 16 20 6 26 16 16

   * - Function
     - Macro
     - Count
     - Organisation
     - Read when
     - Area (um2)
   * - Summary
     - fakeram_256x128
     - 2
     - 1 bit per 2 MB region, 65,536 in all
     - All requests
     - 2 x 1,404.5
   * - Leaf tags
     - fakeram7_256x34
     - 4
     - Two ways of 17 bits per macro (12-bit tag, valid bit 12)
     - Summary bit set, or a write to a tracked page
     - 4 x 375.1
   * - Leaf data
     - fakeram_256x64
     - 8
     - One way each, 32 pages of 2 bits per row
     - Hit ways, and the victim way when all eight ways are valid, or the
       event's install way alone (Read path)
     - 8 x 702.2
   * - Pattern tags
     - fakeram7_256x32
     - 2
     - One way each
     - Page state pattern
     - 2 x 351.1
   * - Pattern data
     - fakeram_256x128
     - 2
     - One way each, one 16-byte pattern per row
     - Page state pattern
     - 2 x 1,404.5
   * - Candidate patterns
     - fakeregfile_32x46
     - 3
     - One 138-bit row per tracker entry, both clocks on clk
     - Tracker hit
     - 3 x 102.1

The total is 4 x 1,404.5 + 8 x 702.2 + 4 x 375.1 + 2 x 351.1 + 3 x 102.1 =
13,745 um2 (macro sizes 16.72 x 84.0, 16.72 x 42.0, 8.93 x 42.0, 8.36 x 42.0 and
6.08 x 16.8 um).

The leaf cache covers 256 MB, 8 ways of 256 sets of 32-page blocks. The valid
bit of each way sits in its tag field, so after each core reset an
initialization pass writes all 256 rows of both summary macros and all four
leaf-tag macros to zero (256 cycles, all together) before the host ports open.
The pattern table needs no initialization, since its way-valid bits are flops
cleared by core reset.

The kit's Liberty views of these macros are typical only. Every SRAM timing
figure in this plan is an estimate with a 10% derate on the typical view: read
data about 218 ps after the clock (240 ps derated), input setup and hold 50 ps
(55 ps derated). The kit's simulation models OR a write into the row and give
X while ce_in is low. We use models of our own for all five types instead, in
which a write replaces the row. The RTL never uses a macro output in a cycle
after which that macro was not read.

Cell budget
===========

The architecture estimated 50,000 logic cells, and TRACKER_ENTRIES was to be
set within 8 to 20 to come nearest that figure at the first synthesis. The
locked planned size is 100,000 cells, and the size check allows 1.5 times that,
150,000.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 10 20

   * - RTL
     - TRACKER_ENTRIES
     - Logic cells
     - Cell area (um2)
     - Flops
     - Run
   * - First complete RTL
     - 16
     - 154,795
     - 23,722
     - 42,168
     - First synthesis (run record)
   * - Trimmed RTL, trial
     - 8
     - 128,452
     - 19,913.5
     - 37,161
     - Trial syntheses (same record)
   * - Trimmed RTL, trial
     - 16
     - 131,817
     - 20,442.4
     - 38,106
     - Trial syntheses
   * - Trimmed RTL, trial
     - 20
     - 133,397
     - 20,782.3
     - 38,627
     - Trial syntheses
   * - RTL of 10:40 UTC, Kogge-Stone adders
     - 8
     - 122,187
     - 18,973.9
     - 35,246
     - Second placement (runs table)
   * - Commit 2a59a37
     - 8
     - 113,077
     - 17,626.5
     - 33,128
     - make synth
   * - Commit 264a86f
     - 8
     - 96,894
     - 17,083.2
     - about 33,500
     - Third RTL round (runs table)

Cell areas are from the Liberty views. The first synthesis failed the size
check at 154,795 logic cells. Every allowed tracker size is far above 50,000,
so the nearest one, 8, is the RTL default. One tracker entry costs about 410
logic cells.

We correct the estimate to about 120,000 logic cells. The error was in the
storage, not in the tracker. Every queue that holds a whole line (host DRAM
command FIFO with its data, wait queue, DRS skid, background data) must have a
place for every request in flight, because admission reserves it before the
handshake, so none can be shallower than the pipeline. In the first synthesis
these queues held about 19,400 of the 42,168 flops (host data FIFO 6,920, wait
queue 5,048, background data FIFO 4,166, DRS output stage 3,313). The kit's
flop has only an inverted output and synthesis adds an inverter where the true
output is needed, which makes each flop about two logic cells. Two changes
took out storage that had no use, and no function was cut:

* Background write data is queued as a 128-bit payload and expanded at the
  dram_wr register (about 3,500 flops).
* Leaf rows carry no dirty bit and the leaf valid bits moved into the tag
  macros (4,096 flops and their decoders).

The size check has not been run on the netlists of commits 2a59a37 and
264a86f. By hand, their 113,077 and 96,894 logic cells are below the 150,000
of the check. The one-hot read selects of the third RTL round took most of
the difference between the two. Until RTL freeze the floorplan stage sized
the core from each synthesis, and commit 264a86f got a core of
326.8 x 205.2 um. The outline was fixed at the freeze (commit 96396ab), and
the floorplan figures below are those of the frozen outline.

Floorplan
=========

Core area and outline
---------------------

The outline was fixed at RTL freeze (commit 96396ab) and does not follow
later netlists, because the chip floorplan is set. The floorplan script
(flow/floorplan.tcl) carries the core size as constants, adds a margin of
2.16 um on each side and prints the utilization of the netlist it reads.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Figure
     - Value
     - Source
   * - Die
     - 334.746 x 209.520 um (70,136 um2)
     - Run record "RTL freeze"
   * - Core
     - 330.426 x 205.200 um (67,803 um2)
     - Run record "RTL freeze"
   * - Rows
     - 760 rows of 0.27 um, 6,119 sites of 0.054 um in each
     - flow/floorplan.tcl
   * - Aspect ratio
     - 1.61:1, long side east-west
     - Run record "RTL freeze"
   * - Utilization
     - 46.0% at freeze, 58% after the clock tree of pass B
     - Run records "RTL freeze" and "Integrated passes to global route"

The frozen size was derived by the method that the floorplan stage used
until the freeze. The LEF areas of the standard cells and the macros of the
synthesized netlist are added and divided by the 46% starting utilization.
The height is rounded to a multiple of 2.16 um (eight rows, so that a macro
flush with the top edge keeps its M4 pins on track), and the width is the
area over that height, rounded up to the site. For the netlist of 96396ab,
with the areas that its floorplan log gives (run record "RTL freeze"):

  core area = (17,440 + 13,745) / 0.46 = 67,793 um2

  height = sqrt(67,793 / 1.6) = 205.8 um, rounded to 95 x 2.16 = 205.20 um

  width = 67,793 / 205.20 = 330.38 um, rounded up to 6,119 sites = 330.426 um

Until the freeze the outline followed each synthesis:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 10 12 14

   * - RTL
     - Core (um)
     - Die (um)
     - Aspect
     - Utilization
     - Run
   * - RTL of 10:40 UTC
     - 335.826 x 211.680
     - 340.146 x 216.000
     - 1.587
     - 46.0%
     - Second placement
   * - Commit 2a59a37
     - 328.860 x 207.360
     - 333.180 x 211.680
     - 1.586
     - 46.0%
     - make place, floorplan stage
   * - Commit 96396ab, frozen
     - 330.426 x 205.200
     - 334.746 x 209.520
     - 1.610
     - 46.0%
     - RTL freeze

The first estimate of 268.6 x 167.9 um, from 7,000 um2 of logic, no longer
applies.

Zones, bands and corridor
-------------------------

Over 1,100 pins enter on each of the west and east edges, so a zone 45 um deep
on each side holds no macro. The west zone holds the host port registers, the
classifier, the tracker and the response mux. The east zone holds the DRAM
port registers and FIFOs. Between the zones 330.426 - 2 x 45 = 240.43 um remain
for macros.

The fakeram pins lie on the west edge of each macro, on M4. Macros stand in
pairs back to back (R0, then MY), so each channel between pairs carries the
pins of two macros and the hold buffers their inputs need at the fast corner.
The channels are 12 um wide, and every macro has a 2 um keep-out from the row
cut. Macros sit flush with the core edge, since rows shorter than 14 um get no
taps. Each band is centred between the zones. The floorplan script finds the
21 macros by their wrapper instance names and stops if one is missing or
ambiguous, lies outside the core or overlaps another.

* North band, 42 um tall: the eight leaf-data macros as four pairs with three
  channels, 8 x 16.72 + 3 x 12 = 169.8 um wide, leaving 70.7 um. It runs
  from x = 82.48 to 252.24 um.
* South band, 84 um tall, west to east: the three candidate register files
  stacked (6.08 um wide, 50.4 um tall), the two summary macros as a pair
  (33.4 um), the four leaf-tag macros stacked two high as a pair (17.9 um),
  the two pattern-data macros as a pair (33.4 um) and the two pattern-tag
  macros stacked (8.4 um). With four channels that is
  99.2 + 4 x 12 = 147.2 um, leaving 93.2 um. It runs from x = 93.76 to
  240.94 um.
* Stacks of 42 um macros: the upper macro stands 0.144 um above the lower
  one (the pin grid above the next row boundary), so these stacks are
  84.144 um tall. Abutted, its lowest pin (rd_out[0], 48 nm above its edge
  on M4) would be closer to the lower macro's M4 obstruction than the 72 nm
  wide-metal spacing allows. The register files' lowest pins stand 96 nm
  above their edge, so they stay abutted.
* Corridor: 205.2 - 42 - 84 = 79.2 um high along the whole macro field
  (79.056 um over the two stacks).

The zone depth, the channel width and the band positions are those of
flow/floorplan.tcl, which centres each band and rounds its start down to
the site. That puts the register-file column at x = 93.76 to 99.84 um,
where run record "IR drop at the register files" found it.

The leaf tags sit beside the summary macros because the summary bit gates the
leaf-tag read in the same cycle (stage T). The pattern tags sit beside the
pattern data. A strip 20 um high just above the pattern-data pair (33.4 um
wide, 2 um clear of the macros, so x = 187.14 to 220.58 um and y = 88.16 to
108.16 um) is held at 50% placement density. The write
path meets the pattern there, so the late change can place its logic beside
the pattern-table macros while at least 95% of the frozen cells keep their
place.

Wide buses
----------

The 512-bit write data with its 64-bit mask runs west to east, and the 512-bit
DRAM read data east to west, about 1,160 wires in all with their control. The
79.2 um corridor has 79.2 / 0.048 = 1,650 M4 tracks and 79.2 / 0.064 = 1,237
M6 tracks, 2,887 in all before the power straps take their share, and M2 is
left to local routing. The buses need about 40% of them. The bands add M6
tracks over the macros, which block only M1 to M4. The pipeline registers of
both buses step along the corridor.

Pins
----

Pin counts are from the top-level port list. The pin layers are from the kit's
technology LEF: M4 horizontal at 48 nm pitch, M5 vertical at 48 nm, M6
horizontal at 64 nm, M7 vertical at 64 nm. The pin script places each bus in
bit order and alternates the two layers of its edge, each pin on the nearest
track. The spacings below are those of the pin script (flow/pins.tcl) on the
frozen outline: the edge length it is given, divided by the pin count.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 10 42

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - West
     - s2m_ndr_*, s2m_drs_*, m2s_rwd_*, m2s_req_*
     - 1,237
     - M4, M6
     - Spread over the 205.2 um of the core height, 0.166 um apart on
       average
   * - East
     - dram_req_*, dram_wr_*, dram_rd_*
     - 1,139
     - M4, M6
     - Spread over the 205.2 um of the core height, 0.180 um apart on
       average
   * - North
     - alloc_*, rst_n, clk, hclk, hresetn, ahb_*
     - 117
     - M5, M7
     - 0.96 um apart, 112.3 um in all, with clk and hclk at the middle of
       the edge
   * - South
     - scan_en, test_mode, scan_in, scan_out
     - 26
     - M5, M7
     - Spread over the 330.4 um of the core width, 12.7 um apart, each
       chain's input beside its output

On the west edge each layer carries one pin per 0.33 um, about every seventh
M4 track and every fifth M6 track, so the wide edges are far from full. The
clock trunk runs south from the middle of the north edge on M7 over the
leaf-data band.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Layer
     - Width (um)
     - Pitch (um)
     - Notes
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on the cell rows
   * - M5
     - 0.12
     - 5.4
     - Vertical. 2.7 um pitch over the SRAMs and 1.08 um over the register
       files, crossing their M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - Horizontal. 2.7 um pitch over the register files
   * - M7
     - 0.544
     - 10.8
     - Vertical. Three pairs at 2.176 um pitch over the register-file column
   * - M8
     - 1.6
     - 6.0
     - Horizontal
   * - M9
     - 1.6
     - 6.0
     - Vertical. Top layer, fed from the bumps

Widths and pitches are those of the power grid script (flow/pdn.tcl), and a
pitch is that of one net, with VDD and VSS side by side. Signals use M1 to
M7, and M8 and M9 carry only power. The 1.6 um straps are below the 1.805 um
width at which the kit's LEF asks for two cuts and the 2.0 um maximum width.
The M6 to M7 and M8 to M9 via arrays have a set cut pitch, because the
default arrays break the deck's cut spacing above M6.

The SRAMs have a macro grid of M5 straps only, and the core grid runs on above
them. The three register files stand in one column 6.08 um wide, which the
core's M7 straps at 10.8 um miss, and each draws about 9 mA (see IR drop). They
get a grid of their own with M5, M6 and M7, so that each one's current rises
through 30 M5 to M6 vias and three M7 straps into the M8 straps crossing the
column, instead of six vias and a run along M6 to the nearest core M7 strap.
M8 repeats every 6 um like M9, because the current of the south band runs
east and west on it to the M9 straps under the pads. Both changes, and the
via counts over a register file, are from run record "IR drop at the
register files".

The chip's bumps are 16 um pads on a 50 um grid for each rail, VDD and VSS
offset by half a pitch. The bump script (flow/bumps.tcl) takes that grid as
aligned to the die origin, with VDD pad centres at 25 um plus multiples of
50 um and VSS centres at 50 um plus multiples of 50 um, and counts a pad
only where all of it lies on the die. On the frozen 334.746 x 209.520 um die
that gives 7 x 4 = 28 VDD pads and 6 x 4 = 24 VSS pads. Each pad feeds every
M9 strap of its net under it at three points 6 um apart. On the frozen
outline the power grid stage writes 228 VDD and 192 VSS feed points, the
same as sign-off's bump file (signoff/zpe_bumps.toml), and its grid check
finds every supply pin connected (run record "IR drop at the register
files"). If the chip moves the block off that alignment, the IR analysis is
repeated with the real pad positions.

Timing budget
=============

Register-to-register paths in clk have 941 - 28 = 913 ps at SS. With 5% OCV on
the data path, a DFFHQNx1 clock-to-output of about 100 ps and setup of about
20 ps (RVT, SS, from the kit's Liberty at 40 ps clock slew and 3 fF), that
leaves (913 / 1.05) - 100 - 20 = 750 ps for logic and wire, about 15 gate levels
at 45 ps (NAND2x1, RVT, SS, 3 to 6 fF).

Paths that start or end at a macro (estimates, typical-only views):

* flop to macro input: (913 - 55) / 1.05 - 100 = 717 ps,
* macro output to flop: (913 - 240 - 20) / 1.05 = 622 ps,
* macro output to another macro's input in the same cycle:
  (913 - 240 - 55) / 1.05 = 589 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 12 10 10 8

   * - Edge
     - Stage
     - Path ending at the edge
     - Kind
     - Budget (ps)
     - Estimate (ps)
     - Margin (ps)
   * - 1
     - S
     - Skid register, arbiter, address mux, wire to the south band, summary
       address and ce
     - flop to macro
     - 717
     - 250
     - 467
   * - 2
     - T
     - Summary data, 256:1 bit select, update-buffer bypass, leaf-tag ce
     - macro to macro
     - 589
     - 445
     - 144
   * - 2
     - T
     - Tracker page match (16 x 25-bit compare) into a register
     - flop to flop
     - 750
     - 350
     - 400
   * - 3
     - D
     - Leaf-tag data, 8 x 12-bit compare, hit way, wire to the north band,
       leaf-data ce
     - macro to macro
     - 589
     - 365
     - 224
   * - 4
     - P
     - Leaf-data data, page and way select (one AND-OR with a registered
       one-hot select), bypass, state decode, wire to the south band,
       pattern-table ce
     - macro to macro
     - 589
     - 510
     - 79
   * - 5
     - R
     - Pattern-tag data, 2 x 17-bit compare, late select of the decision,
       fan-out to the state registers
     - macro to flop
     - 622
     - 480
     - 142
   * - 6
     - O
     - Registered kind and pattern, 512-bit response mux, DRS output register
     - flop to flop
     - 750
     - 365
     - 385

The estimates count 45 ps per gate level plus about 50 ps per 100 um of
buffered wire. Stage P is the tightest. Its select signals are registered one
cycle early, and its logic is placed in the corridor between the two bands. For
a row held in the leaf row buffer, the state bit at the page's index is
registered for every entry a cycle earlier, so this path selects only one
registered bit. If it still fails, the pattern table is read for each leaf hit and the state is
applied at R, which removes the macro-to-macro path at some cost in power. At R
everything that does not depend on the tag compare is computed at P, so the
compare only selects between two prepared outcomes.

Hold at the macro inputs is 55 ps derated at FF. The 1,740 macro input pins are
driven from flops close by, and most need hold buffers, which are placed in the
12 um pin channels.

Port paths
----------

Port delays count from the mean clock arrival at the block's registers. A port
register has the period less the external delay and the uncertainty, and the
5% derate applies to what is left. Sign-off also holds the clock of each port
register within 47 ps of the mean (5% of the period), and we budget for all of
it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 14 28

   * - Ports
     - External delay (ps)
     - Budget (ps)
     - After derate (ps)
     - Tightest path
   * - m2s_*, s2m_*
     - 376
     - 941 - 376 - 28 = 537
     - 511
     - s2m_drs_ready to the load enable of the 533-bit DRS output register
   * - dram_*
     - 518
     - 941 - 518 - 28 = 395
     - 376
     - dram_wr_ready to the load enable of the 577-bit write data register
   * - alloc_*
     - 423
     - 941 - 423 - 28 = 490
     - 467
     - Credit and grant inputs into their port registers
   * - ahb_*
     - 2,000
     - 4,000 - 2,000 - 28 = 1,972
     - 1,878
     - Address phase into the AHB registers

Outputs have the same budgets from the clock pin of their register to the port.
Outputs come from registers beside their pins, and inputs land in a register
first. A ready input that enables about 550 flops needs a buffer tree of three
to four levels (about 200 ps), which fits the DRAM budget with about 130 ps to
spare after the 47 ps skew allowance. A clock gate on such an enable would be
clocked earlier than the registers below it and lose that insertion delay, so
synthesis keeps enable muxes on the output registers of S2M DRS, S2M NDR, the
DRAM command and the DRAM write data.


Placed timing
-------------

The budgets above are derived by hand and have not held on the placed design.
The placements in the table ran to detailed placement with ideal clocks and
without repair_timing, at SS with 5% OCV and the 10% SRAM derate, so every
path through a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Run (runs table)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst group
   * - First placement, RTL of 10:00 UTC
     - -1,277
     - -6,807
     - 11,321
     - 32-bit counters as ripple adders
   * - Second placement, RTL of 10:40 UTC
     - -806
     - -3,428
     - 10,218
     - Leaf hit way into the update-buffer wait counters
   * - make place on commit 2a59a37
     - -649
     - -2,644
     - not reported
     - R-stage view into the DRS output data register
   * - Third RTL round, commit 264a86f
     - -572
     - -828
     - not reported
     - R decision into plain flops and the DRS output data register

In the second placement the leaf hit (the way chosen at D and the leaf-data
macro output) reaches the wait counters of the pattern and leaf-tag update
buffers in the same cycle, and the summary macro output reaches the leaf-tag
buffer's counters. dram_req_ready and m2s_rwd_valid still pass 12 cells before
their first register. The RTL of commits b58a161 and 2a59a37 restructures the
admission and R-stage paths. Its placement (design area 35,715 um2, 52%) fails
worst from the R-stage request view (r_view) to the s2m_drs_data register, at
-649 ps.

Later placements repair setup after global placement and are listed in the
runs table. The frozen RTL placed at -191 ps (run record "Fourth RTL round
placed with setup repair"). On the frozen outline with the register-file
grid, pass A reads -53.75 ps after placement and -104.36 ps on its clock
tree, and pass B -40.33 ps and -104.52 ps (run record "Integrated passes to
global route").

IR drop
=======

Sign-off draws from each macro its Liberty power in the workload and, on top
of it, the specification's figure for IR analysis (4 x 7 + 14 x 4 + 3 x 1 =
87 mW). The workload clocks the macros in nearly every cycle, and their
Liberty views give 1.345 pJ an edge at each clock pin. An SRAM then draws
about 2.8 mW of its own, and a register file, with two clock pins, 5.5 mW. On
the first full pass the macros drew 154 mW and the standard cells 52 mW, 206
mW in all, or 295 mA per rail at TT (0.70 V), as run record "IR drop at the
register files" gives them. The limit of 3% per rail is 21 mV.

The register files are the densest load. Each draws 6.5 mW, 9.3 mA, over
6.08 x 16.8 um. With the first grid that current left each macro through six
M5 to M6 vias of two cuts (11.8 ohm a cut), 1.3 to 1.9 mA each, so 7 to 11 mV
fell across those vias alone, and the two M6 straps then carried it 2 to 4 um
to the nearest M7 (1.3 ohm/um at 0.288 um). The register-file grid spreads it
over 30 such vias and three M7 straps above the macro, which cuts the drop
inside the column to a few millivolts. The rest is the drop across the
south band to the pads, 10 to 12 mV on VSS at the band's south edge, which the
denser M8 holds down.

make ir is the early look. It runs on the placed database, or on another one
named by IR_DB, and fails above 3%. It uses sign-off's bump points, M8 and M9
at 0.401 ohm a square, the macros' Liberty power with their clock pins on the
free-running clock plus their IR budget, and the standard cells' Liberty power
at an input activity of 2%. Before the clock tree is built, each register
carries another 0.82 uW for the tree and its gated clock. The activity and that
allowance were set from the first full pass, where the early look read 4.27%
on VDD and 4.91% on VSS against sign-off's 4.22% and 4.92%.

With the register-file grid and M8 at 6 um, the routed database of the first
full pass, solved with sign-off's power, reads 1.90% on VDD and 2.30% on VSS.
On the placement of pass A the early look reads 1.80% and 2.17%, both at a
register file (run records "IR drop at the register files" and "Integrated
passes to global route"). Sign-off's IR check has not judged the new grid,
because it needs a routed database.

Verification
============

The specification (this plan and the ZPE interface specification) and a
SystemVerilog reference model came before the RTL. The self-checking top-level
testbench is written from the specification, independently of the RTL. It
drives the ports through models of the host, the DRAM controllers (random
latency, returns in any order, back-pressure), the page allocator (credits,
slow grants, refusals, an alloc held until the next free) and an AHB master.
The reference model predicts every response, and the scoreboard checks:

* every tag answered exactly once, with the data and poison of the last write
  to its line accepted before the read,
* NDR order per line (MemInv included), and no order between DRS responses,
* every DRAM write explained by a request, a materialization, a region clear or
  a write-back, and no DRAM command to a page whose free has been sent,
* frees and allocs against credits, commits and the DRAM writes before them,
* DRAM read data on DRS within 16 cycles of its dram_rd handshake, and the
  elided-read latency against 7 cycles,
* dram_rd_ready and the host readies against the reset rules, and the AHB
  registers and counters at the end of each phase,
* every clk output held from the second idle cycle of each run of idle
  cycles, as the interface specification defines them (Outputs while idle).

Bench runs
----------

The bench has 11 runs, each named by its plusargs. The resets run and two of
the random runs also set their own hclk period and phase.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Sustained case: interleaved zero and pattern page streams with reads of
       elided pages, commits included. Measures FIGURE sustained_gbps over a
       steady window and gives the activity for power.
   * - idle
     - Link up, no traffic. Gives the idle activity.
   * - ordinary
     - Directed phases: commits in one pattern set, pattern churn, response
       back-pressure, DRAM-data starvation, same-line order, free races and
       held frees, read ids, region clears, leaf-set pressure, fill bypass,
       replay order, held responses.
   * - latency
     - Elided reads mixed with DRAM reads, stream writes and materializations,
       DRAM latency 20 to 60 cycles. Reports the worst elided_read_cycles.
   * - allocator
     - Slow grants, no alloc credit, refusal and a later write, an alloc held
       until the next free, no free credit, materializations with slow
       dram_req and dram_wr.
   * - core_reset
     - rst_n in each cycle of a write, a read and an alloc, a long reset with
       late credits, commits in used regions after reset, an answered write
       lost with rst_n.
   * - config
     - No elision before BASE_VALID, the base latched once per core reset,
       hresetn alone, hresetn in each cycle of a configuration copy and in
       AHB transfers.
   * - resets
     - Each reset alone and both together at the minimum length, in traffic,
       and an access in the first cycle after each reset.
   * - random (seeds 1 to 3)
     - Random traffic with resets from random states, leaf evictions and
       tracker churn.

The last CI bench check (``signoff run --only lock,design,bench``) passes all
11 runs. It reports sustained_gbps 68.01 from the workload run and a worst
elided_read_cycles of 7 (6 at best). Coverage, mutants on the final RTL,
netlist simulation and the four-state reset simulation have no recorded
result yet.

Protocol models
---------------

Before the metadata, tracker and materializer RTL, we checked the page-state
messages and the request pipeline with two Murphi models. make model
translates each with rumur, compiles it with -O2 -mcx16 and runs it on 4
threads under a 300 s limit. A model passes only on exit status 0 with "No
error found".

.. list-table::
   :header-rows: 1
   :widths: 14 42 14 14 16

   * - Model
     - Size
     - States
     - Time
     - Result
   * - page_state
     - Two pages of one line, one pattern value and one pattern way, one leaf
       set of one way, host and background FIFOs of 2, free and wait queues
       of 2, one core reset per run
     - 5,347,296
     - 82 s
     - No error
   * - pipeline
     - Stages S to R cycle by cycle, two pages in two blocks of one leaf set
       (2 ways) and one pattern set (2 ways), wait queue of 2, DRS and NDR
       places 2 each
     - 159,306
     - 31 to 42 s
     - No error

page_state checks ownership (no command to a page without backing, no double
free, no alloc for a backed page, one alloc open), data (a read returns the
last write in request order, poison only for a lost page), order and
deadlock. The allocator may grant, refuse or hold an alloc until the block's
next free, and a core reset may fire once at any point. pipeline checks that a
request at R sees all decided updates, that two commits never take one
pattern way, that a response place is always free at R, that same-page
requests are decided in order, and deadlock. In both, deadlock is checked by
liveness properties rather than rumur's stuck-state check.

make model broken switches off one rule of the design at a time, and each of
the ten variants fails:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Model
     - Rule switched off
     - Failure
   * - page_state
     - Cancel a queued free
     - Alloc for a page that still has its backing
   * - page_state
     - Free waits for the host commands before its commit
     - Host command to a page without backing
   * - page_state
     - Separate alloc and free credits
     - Queues cannot drain
   * - page_state
     - Region clear
     - Fill reads a leaf line never written since reset
   * - page_state
     - Replay after the materialization lines leave the background FIFO
     - DRAM read returns data other than the last write
   * - page_state
     - Host ports wait for the first credits
     - Host command to a page without backing
   * - pipeline
     - Way-valid bits changed at R
     - Two commits in one set take the same way
   * - pipeline
     - Changes at R forwarded to requests in flight
     - A leaf tag row needed at R was not read
   * - pipeline
     - Response places reserved for waiting requests
     - A request waits at R for a DRS or NDR place
   * - pipeline
     - A replaying entry keeps its place until R
     - Same-page requests decided out of order

Each counterexample is a phase of a bench run. The findings are rows M1 to
M13 of the design review results.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Row
     - Counterexample
     - Bench run and phase
   * - M1
     - Queued free against a write to its page
     - ordinary, free race and held free (64th line with dram_req_ready low,
       then a write 1 to 8 cycles later)
   * - M2
     - Free sent before the commands ahead of its commit
     - ordinary, held free (free only after the 64th line's dram_req
       handshake)
   * - M3
     - Shared credits behind a held alloc
     - allocator, alloc held until the next free with alloc credits withheld
   * - M4
     - Fill of a leaf line never cleared
     - ordinary and core_reset, region clear (leaf lines filled with random
       data first)
   * - M5
     - Replay before the materialization lines leave the background FIFO
     - allocator, materializations with dram_req_ready at 50% and
       dram_wr_ready at 60%
   * - M6
     - Host access before the first credits after rst_n
     - core_reset, late credits
   * - M7
     - Replayed request misses again
     - ordinary, leaf-set pressure (ten blocks of one set, fills of 80 to
       120 cycles)
   * - M8
     - Answered write lost with rst_n
     - core_reset, answered write lost
   * - M9
     - Alloc held with no free queued
     - allocator, wait queue filled with requests to the page until the
       grant
   * - M10
     - Two commits in one pattern set
     - ordinary, pattern set (both orders)
   * - M11
     - Update drained before a request in flight reaches R
     - ordinary, fill bypass (reads 1 to 6 cycles after the fill data, one
       leaf read per block)
   * - M12
     - Response places for queued requests
     - ordinary, held responses
   * - M13
     - Replaying entry loses its place
     - ordinary, replay order

Writing the models settled four rules that the plan had left open. Each is
now part of this plan and the interface specification:

* A materialization replays its write only after the last of its 64 lines has
  left the background FIFO for the DRAM port's command registers (M5).
* A change decided at R, or a leaf install by a fill, is also applied to the
  rows that requests between T and R have already read (M11). The bypass at R
  alone misses an update that has drained to its macro after the request read
  it.
* Requests in the wait queue hold their response places like those in the
  pipeline (M12).
* A wait-queue entry keeps its place until its replay is decided at R (M13). A
  request that misses while a fill is outstanding joins the queue and starts
  no fill, and a head that misses again at its replay starts a new one (M7).

Two limits are stated rather than fixed. A write whose NDR has been sent is
lost if rst_n arrives before its command is accepted on dram_req (M8). The
block cannot go on if the allocator holds an alloc while no free of this block
is queued and the wait queue fills with requests to that page, so the
allocator must answer each alloc in bounded time (M9). Both are in the
interface specification and the integration notes.

The models leave out:

* page_state: 64 lines per page (a commit follows one matching write and a
  materialization writes one line), more than one pattern value and way, more
  than one region, DRAM read errors, MemInv, ELIDE_EN (elision is always on),
  and more than one reset per run. A version with two lines per page and two
  pattern values passed 100 million states in five minutes without an error
  and was cut down.
* pipeline: the summary macro, DRAM reads, the tracker, the free queue and
  materializer, leaf eviction and write-back, pattern data rows, update-buffer
  depth (one place per row, so the 16-cycle rule is not checked), more than
  two requests in the wait queue, and more than one page per leaf block. A
  fill in the model makes only its own page hit, and every request to that
  page already joins behind the fill's entry. The join of a request that hits
  only through an install made after its D stage is therefore in the model
  but never decides a case.
* Both: the DRAM read skid, the DRS starvation rule and the elided-read
  latency, which are left to the testbench. Neither model shows that a head
  cannot miss again and again while later fills keep taking its way.

What has been run
=================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - Syntheses (Cell budget)
     - First synthesis over the size check, trial sizes, and commit 2a59a37
       at 113,077 logic cells.
   * - Floorplan and power grid on the frozen outline
     - Die 334.746 x 209.520 um, macro places, 228 and 192 bump feed points,
       grid connected (Floorplan, run records "RTL freeze" and "IR drop at
       the register files").
   * - First and second placement, and make place on commit 2a59a37
     - Setup fails by 1,277, 806 and 649 ps (Placed timing).
   * - Integrated passes A and B to global route
     - Setup -53.75 and -40.33 ps after placement, -104.36 and -104.52 ps on
       the clock tree. On pass A, 12 chains of 3,004 to 3,006 flops, idle
       power 5.8% and an early IR look of 1.80% and 2.17% (Placed timing,
       Scan, Idle power, IR drop, run record "Integrated passes to global
       route").
   * - Placed ECO trial of the late change
     - 99.15% of frozen cells unmoved, setup -6.48 ps, +1.23 ps into the new
       flops, chains of 3,005 to 3,113 flops (Late change, run record "The
       ECO stage adds the late change's registers").
   * - CI bench check
     - 11 runs pass, 68.01 GB/s, 7 cycles (Verification).
   * - make model and make model broken
     - Both models pass, all ten variants fail (Verification).

The timing budgets, the macro IR density and pad currents, the wide-bus
tracks, the band positions, the pin spacings, the scan flop count and the
chain balance are derived by hand from the kit's LEF and Liberty files, the
top-level port list, the flow scripts and the runs above. No detailed route
of the current RTL has finished, so sign-off IR, routed timing and hold,
power and the idle figure on extracted parasitics, coverage and netlist
simulation have no recorded result for it. The clock tree, global route,
early IR look and idle figures rest on placement parasitics. All SRAM timing
figures are estimates from typical-only views.
