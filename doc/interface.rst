============================
ZPE interface specification
============================

The zpe block takes CXL.mem requests from the transaction layer on its west
side, sends host and metadata traffic to the DRAM controllers on its east
side, and exchanges alloc and free requests with the page allocator. Software
configures it over AHB-Lite. All ports except the AHB slave are in clk. Each
M2S request gets one response, a DRS line for a read and an NDR for a write or
MemInv, with the request's tag.

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - Core clock, 1.0625 GHz.
   * - hclk
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to clk.
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low. Resets the whole memory path (see Integration
       rules).
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low.
   * - scan_en
     - in
     - 1
     - shift
     - Scan shift enable. Also opens the clock gates. 0 in functional use.
   * - test_mode
     - in
     - 1
     - shift
     - Test mode. The reset synchronizers pass the reset pins. 0 in functional
       use.
   * - scan_in
     - in
     - 12
     - shift
     - Scan chain inputs.
   * - scan_out
     - out
     - 12
     - shift
     - Scan chain outputs. Driven by the last flop of each chain (tied low
       in the RTL), and not meaningful in functional use.

CXL.mem host side (west)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 56

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - m2s_req_valid
     - in
     - 1
     - clk
     - M2S Req request valid.
   * - m2s_req_ready
     - out
     - 1
     - clk
     - M2S Req accepted on an edge where valid and ready are high. Registered.
   * - m2s_req_opcode
     - in
     - 4
     - clk
     - MemInv, MemRd, MemRdData (see Opcodes).
   * - m2s_req_address
     - in
     - 31
     - clk
     - Line address (byte address bits 36:6).
   * - m2s_req_tag
     - in
     - 16
     - clk
     - Request tag, returned with the response.
   * - m2s_rwd_valid
     - in
     - 1
     - clk
     - M2S RwD request valid.
   * - m2s_rwd_ready
     - out
     - 1
     - clk
     - M2S RwD accepted on an edge where valid and ready are high. Registered.
   * - m2s_rwd_opcode
     - in
     - 4
     - clk
     - MemWr or MemWrPtl.
   * - m2s_rwd_address
     - in
     - 31
     - clk
     - Line address.
   * - m2s_rwd_tag
     - in
     - 16
     - clk
     - Request tag.
   * - m2s_rwd_data
     - in
     - 512
     - clk
     - Write data, byte i in bits 8i+7:8i.
   * - m2s_rwd_byte_enable
     - in
     - 64
     - clk
     - Bit i enables byte i (MemWrPtl only).
   * - s2m_drs_valid
     - out
     - 1
     - clk
     - DRS response valid.
   * - s2m_drs_ready
     - in
     - 1
     - clk
     - Host takes the DRS response.
   * - s2m_drs_opcode
     - out
     - 3
     - clk
     - Always MemData (3'b000).
   * - s2m_drs_tag
     - out
     - 16
     - clk
     - Tag of the read.
   * - s2m_drs_data
     - out
     - 512
     - clk
     - Read data.
   * - s2m_drs_poison
     - out
     - 1
     - clk
     - Data is poisoned (lost page or DRAM read error).
   * - s2m_ndr_valid
     - out
     - 1
     - clk
     - NDR response valid.
   * - s2m_ndr_ready
     - in
     - 1
     - clk
     - Host takes the NDR.
   * - s2m_ndr_opcode
     - out
     - 3
     - clk
     - Always Cmp (3'b000).
   * - s2m_ndr_tag
     - out
     - 16
     - clk
     - Tag of the write or MemInv.

DRAM side (east)
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 56

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - dram_req_valid
     - out
     - 1
     - clk
     - Command valid.
   * - dram_req_ready
     - in
     - 1
     - clk
     - Controller takes the command.
   * - dram_req_write
     - out
     - 1
     - clk
     - 1 for a write, 0 for a read.
   * - dram_req_address
     - out
     - 31
     - clk
     - Line address.
   * - dram_req_id
     - out
     - 6
     - clk
     - Read id (0 to 63). 0 on writes.
   * - dram_wr_valid
     - out
     - 1
     - clk
     - Write data beat valid. One beat per write command, in command order.
   * - dram_wr_ready
     - in
     - 1
     - clk
     - Controller takes the beat.
   * - dram_wr_data
     - out
     - 512
     - clk
     - Write data.
   * - dram_wr_mask
     - out
     - 64
     - clk
     - Bit i set: byte i is written.
   * - dram_rd_valid
     - in
     - 1
     - clk
     - Read return valid.
   * - dram_rd_ready
     - out
     - 1
     - clk
     - Block takes the return. Registered.
   * - dram_rd_data
     - in
     - 512
     - clk
     - Read data.
   * - dram_rd_id
     - in
     - 6
     - clk
     - Id of the read being answered.
   * - dram_rd_error
     - in
     - 1
     - clk
     - The read data is bad.

Page allocator link (north)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 56

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - alloc_req_valid
     - out
     - 1
     - clk
     - One request in each cycle it is high. No ready. Sent only with a credit.
   * - alloc_req_free
     - out
     - 1
     - clk
     - 1 for free(page), 0 for alloc(page).
   * - alloc_req_page
     - out
     - 25
     - clk
     - Page number.
   * - alloc_alloc_credit
     - in
     - 1
     - clk
     - One alloc credit returned in each cycle it is high.
   * - alloc_free_credit
     - in
     - 1
     - clk
     - One free credit returned in each cycle it is high.
   * - alloc_grant_valid
     - in
     - 1
     - clk
     - One answer to the oldest open alloc in each cycle it is high.
   * - alloc_grant_ok
     - in
     - 1
     - clk
     - 1 granted, 0 refused. Read with alloc_grant_valid.

AHB-Lite slave (north)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 56

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ahb_hsel
     - in
     - 1
     - hclk
     - Slave select.
   * - ahb_haddr
     - in
     - 8
     - hclk
     - Byte address.
   * - ahb_htrans
     - in
     - 2
     - hclk
     - Transfer type. Bit 1 set marks an active transfer. Bit 0 is not read
       (see Registers).
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - 1 for a write.
   * - ahb_hsize
     - in
     - 3
     - hclk
     - Transfer size. Only 3'b010 (word) is accepted.
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - Write data, in the data phase.
   * - ahb_hready
     - in
     - 1
     - hclk
     - Previous transfer on the bus has completed.
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - Read data, in the data phase.
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - Slave ready. Low during reset and in the first cycle of an error
       response, high otherwise.
   * - ahb_hresp
     - out
     - 1
     - hclk
     - 1 for an ERROR response.

Inputs land in a register first and outputs come from registers.
No combinational path runs from an input port to an output port.

Handshakes
==========

* M2S Req, M2S RwD, S2M DRS, S2M NDR, dram_req, dram_wr and dram_rd are
  valid/ready channels. A transfer happens on a clk edge where both are high.
* The sender holds valid and the payload stable until the transfer. The block
  does this on its outputs and expects it on its inputs.
* Ready may change in any cycle, with or without valid. The block's ready
  outputs are registered and do not depend on the valid of the same cycle.
* dram_wr has a separate handshake. The n-th beat on dram_wr belongs to the n-th
  write command on dram_req. A beat may be transferred before or after its
  command, and the controllers pair them by order.
* The allocator link has no ready. Credits and grants count one per cycle high.

Outputs while idle
------------------

A clk cycle is idle when all of these hold:

* both M2S ready outputs are high,
* no valid, credit or grant is high at any port,
* every accepted request has had its response, and every write that goes to
  DRAM has had its command and its beat taken,
* every DRAM read has had its return,
* every free queued by a commit has been sent or cancelled, and every alloc
  has had its grant.

From the second cycle of an unbroken run of idle cycles until the run ends, no
clk output of the block changes. This includes the payloads of S2M DRS, S2M
NDR, dram_req, dram_wr and alloc_req while their valids are low, and
dram_rd_ready. The first idle cycle may still show the registered results of
the last transfer, for example a dram_req payload that moved on after its
command was taken. The AHB outputs follow hclk traffic and are not covered.

Host requests
=============

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Channel
     - Opcode
     - Meaning
   * - M2S Req
     - 4'b0000
     - MemInv. NDR (Cmp), no data access and no state change.
   * - M2S Req
     - 4'b0001
     - MemRd. One DRS line.
   * - M2S Req
     - 4'b0010
     - MemRdData. One DRS line.
   * - M2S Req
     - other
     - Treated as MemRd.
   * - M2S RwD
     - 4'b0001
     - MemWr. Full-line write, byte enables ignored.
   * - M2S RwD
     - other
     - MemWrPtl. Writes the bytes whose enable is 1. With all 64 enables set
       it counts as a full-line write.

A full-line write is a MemWr, or a MemWrPtl with all 64 byte enables set. Other
writes are partial.

Addressing
----------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Field
     - Bits
     - Use
   * - Line address
     - address[30:0]
     - 128 GB in 64-byte lines
   * - Page
     - address[30:6]
     - 4 KB page, 25 bits
   * - Line in page
     - address[5:0]
     -
   * - Region
     - page[24:9]
     - 2 MB region (512 pages), one summary bit
   * - Leaf block
     - page[24:5]
     - 32 pages, one leaf-cache row
   * - Leaf set, leaf tag
     - page[12:5], page[24:13]
     - Leaf cache, 8 ways of 256 sets
   * - Pattern set, pattern tag
     - page[7:0], page[24:8]
     - Pattern table, 2 ways of 256 sets

The leaf table in DRAM holds 2 bits per page, 8 MB in all (131,072 lines). The
state of page p is in the line at address {LEAF_BASE[13:0], p[24:8]}. Within
that line, leaf block p[7:5] takes bytes 8 x p[7:5] to 8 x p[7:5] + 7, and page
p[4:0] = k takes bits 2k+1:2k of that 64-bit block (byte j of the block holds
bits 8j+7:8j). A region's two leaf lines are {LEAF_BASE, region, 0} and
{LEAF_BASE, region, 1}. State code 00 is backed, and a line of zeros is a
line of backed pages.

Page states
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 46

   * - Code
     - State
     - Read
     - Write
   * - 00
     - backed
     - DRAM read. Data as returned, poison = dram_rd_error.
     - To DRAM with mask = byte enables (all ones for a full-line write). NDR
       once the command is queued for the DRAM port. Tracker as below.
   * - 01
     - zero
     - 512 zero bits, poison 0. No DRAM access.
     - If the page's free is still queued: the free is cancelled, the page
       returns to backed and the write goes to DRAM as for backed. Otherwise
       the page is materialized.
   * - 10
     - pattern
     - The page's 16-byte pattern in all four lanes, poison 0. No DRAM
       access.
     - As for zero. Cancellation and materialization both release the
       page's pattern way.
   * - 11
     - lost
     - Zero data, poison 1. No DRAM access.
     - NDR. Nothing is written and the page stays lost, with no new alloc,
       until the next core reset.

After a core reset all pages are backed. Note that a full-line write to a zero
or pattern page, even with matching data, also cancels the free or
materializes the page.

Elision
=======

Elision is on while CTRL.ELIDE_EN (as last copied into clk) is 1 and
STATUS.BASE_LATCHED is 1. While it is off no tracker entry is allocated and no
page commits. Entries taken before it went off go on counting lines, and an
entry that completes is freed without a commit. Pages already elided stay
elided and are served as above.

Line classes
------------

Only full-line writes are classified.

* zero: all 512 bits are 0.
* pattern: data[127:0] repeats in all four 16-byte lanes and is not zero. The
  pattern is data[127:0]. A 4- or 8-byte repeat is a special case.
* none: anything else.

Tracker
-------

The tracker follows up to TRACKER_ENTRIES pages (8 to 20, default 8), all in
state backed.

* A full-line write of class zero or pattern to an untracked backed page takes
  an entry, a free one if there is one, else the least recently touched. The
  entry records the class, the pattern and the line.
* A full-line write to a tracked page with the same class (and for pattern the
  same 128-bit pattern) sets its line in the entry. Writing a line again does
  not count twice.
* Any other write to a tracked page (partial, class none, another class or
  another pattern) drops the entry.
* An entry is touched when it is taken and by each write that keeps it.
* A write that cancels a queued free is not tracked, and neither is the
  replayed write of a materialization. The next full-line write to the page
  starts tracking it.
* Reads and MemInv do not touch the tracker.
* The write itself goes to DRAM as for a backed page, whatever the tracker
  does.

Commit
------

A page commits in the cycle its entry has all 64 lines set. Its completing
write goes to DRAM as well. The commit:

* sets a zero page to state zero,
* gives a pattern page way 0 of its pattern set if free, else way 1, and state
  pattern,
* sets the region's summary bit if it was clear, and then queues a region clear
  (the region's two leaf lines written as zeros with full mask) on the DRAM
  port ahead of any later fill or write-back,
* queues free(page), and counts one in ZERO_PAGES or PATTERN_PAGES,
* frees the tracker entry.

A pattern page that finds both ways taken does not commit. Only the last step
happens: the entry is freed, the page stays backed, and PATTERN_FULL counts one.

A queued free is sent on the allocator link only after all DRAM commands that
were in the host DRAM command FIFO at the commit, the completing write
included, have been accepted on dram_req. It never waits for the allocator or
for a materialization.

A pattern way stays taken until its page is materialized, its free is
cancelled, or a core reset. Two pattern pages with one pattern in one set take
two ways.

Materialization
---------------

A write to a zero or pattern page whose free has been sent waits in the wait
queue, and the materializer then:

1. sends alloc(page) when it has an alloc credit, and waits for the grant,
2. if granted, writes the 64 lines of the page with the pattern (or zeros) at
   full mask, then replays the write, which sets the page backed, releases
   the pattern way, goes to DRAM with its byte enables and gets its NDR,
3. if refused, completes the write with its NDR and no DRAM write, sets the
   page lost and releases its pattern way.

MATERIALIZED or REFUSED counts one when the grant arrives, before the replay.

The 64 lines are accepted on dram_req before the replayed write's command.
The replayed write's NDR can come before the last lines are accepted on
dram_req. The order of the lines among themselves is free. Lines of the
materialization are queued for DRAM only after the grant.

Late change: writes equal to the page
-------------------------------------

This rule holds for the database after the late change, which is built with
the patches in eco/. The frozen database follows the rest of this section
unchanged.

A write to a zero or pattern page whose written bytes all equal the page is
absorbed. The written bytes are those whose byte enable is 1, or all 64 for a
full-line write. Byte b of the line (data[8b+7:8b]) is compared with byte
b mod 16 of the page's pattern (pattern[8(b mod 16)+7:8(b mod 16)]), or with
zero for a zero page. A write with no byte enabled is therefore absorbed by
every zero or pattern page. An absorbed write:

* gets its NDR, in request order with the other writes and MemInv of its line,
* sends nothing on dram_req, dram_wr or the allocator link,
* leaves the page in its state with its pattern way, and leaves a queued free
  queued, to be sent as after any commit,
* changes no counter (FREES_CANCELLED, MATERIALIZED and REFUSED included).

Reads of the page are then answered as before the write, with the pattern (or
zeros) and poison 0, without DRAM access and within the elided-read limit.
Elision being off does not stop the rule, since pages already elided stay
served. A write to a backed or lost page is not affected.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Partial or full-line write equal to a zero page (written bytes zero)
       or to a pattern page (written bytes equal the pattern)
     - Absorbed.
   * - Partial or full-line write to a zero or pattern page with one written
       byte different
     - Not absorbed. A queued free is cancelled (FREES_CANCELLED counts one),
       else the page is materialized (MATERIALIZED or REFUSED counts one), as
       in Page states and Materialization. Reads then return the line with
       the write merged, from DRAM, or poison 1 after a refusal.
   * - Partial write with no byte enabled
     - Zero or pattern page: absorbed. Backed page: goes to DRAM with mask 0
       and drops a tracker entry. Lost page: NDR, nothing written.
   * - Partial write to a tracked page whose written bytes equal its
       candidate (zero or the pattern)
     - The page is backed, so the Tracker rules hold: the entry is dropped,
       the write goes to DRAM, and the lines written before it do not make
       the page commit.
   * - Write in a cycle after its page's commit, or while the page's free
       waits for DRAM commands
     - Compared with the pattern of the commit (data[127:0] of the
       completing write). If absorbed, the free is not cancelled and is
       sent once the commands before the commit are accepted.
   * - Write to a page whose free has been sent
     - Absorbed with no alloc, or materialized if not equal.
   * - Write to a page with an earlier write in the wait queue
       (materialization in progress)
     - Waits behind it and is decided at its replay. After a grant the page
       is backed and the write goes to DRAM with its byte enables. After a
       refusal the page is lost and the write gets its NDR with nothing
       written.
   * - Read of the page after an absorbed write
     - The page's pattern (or zeros), poison 0, no DRAM access.
   * - Read and absorbed write of one line accepted on the same edge, one on
       each channel
     - Their order is free, and the read returns the page's pattern either
       way.
   * - First write after rst_n alone (or with hresetn), to a page that was
       elided before the reset
     - The page is backed after the reset, so the write goes to DRAM as a
       normal write and later reads return DRAM data.
   * - First write after hresetn alone, to an elided page
     - The core keeps its page states, so the rule applies: an equal write is
       absorbed, also before or after the copy that brings ELIDE_EN = 0.

Fills and write-backs
---------------------

A request whose region bit is set and whose leaf block is not resident waits
in the wait queue while the block is filled. The victim way, if valid, is
first written back (its 8 bytes of the leaf line, masked). Leaf rows carry no
dirty bit, so a write-back of an unchanged row rewrites what the line already
holds. The fill then reads the block's leaf line. A fill that returns
dram_rd_error installs the block with all 32 pages lost, and FILL_ERRORS counts
one. The block is written back like any other when it is evicted, so its pages
stay lost until the next core reset. A commit in a region whose bit was clear
needs no fill.

A request joins the wait queue behind an entry that holds its page. It also
joins behind an entry that waits for a fill of its leaf set when it misses the
leaf cache, or when its block hits only through a fill's install that it did
not see in stage D. Stage D is two cycles after stage S, and the pattern table
is read there only for a request whose block hits. A request that hits only
through a later fill therefore waits behind the fill entry, which stays in the
queue until its own replay, and is decided at its own replay with its page's
pattern read again. A request whose block hit in stage D and still hits at R is decided
at once, as is a request whose region bit is clear, so an elided read of a
resident block keeps its latency while a fill of another block of its set is
outstanding. MemInv reads no leaf and joins only behind an entry for its page.

The install made by the first commit in a region is not a fill. A request
whose block hits only through such an install is decided at once, also while a
fill of another block of its set is outstanding. The only elided page in that
new row is the committed page, and the request takes that page's state and
pattern from the commit.

A request that misses while a fill is outstanding joins the queue and starts no
fill of its own. Only the head of the queue replays, and an entry keeps its
place until its replay is decided, so later requests to its page are decided
after it. A head that misses again at its replay, because a later fill took
its way, starts a new fill. One request can therefore cause more than one
fill of its block on dram_req.

S2M responses
=============

* DRS carries synthesized responses and DRAM read data. Synthesized responses
  go first, and DRAM read data waits in a skid of 4 lines. dram_rd_ready is low
  while the skid cannot take another return.
* m2s_req_ready is low at every edge from the ninth after the dram_rd
  handshake of the oldest data in the skid up to the edge after the one on
  which that data leaves the skid for DRS, so a DRS slot opens. The responses
  of the reads already accepted when ready drops still go first.
  With s2m_drs_ready high, DRAM read data leaves on DRS within 16 cycles of
  its dram_rd handshake.
* NDRs leave in the order their requests pass stage R, which is request order
  for one line.
* Host back-pressure on DRS or NDR never loses or repeats a response
  that is already decided. A read is accepted only while the DRS side has a
  place for it and for all reads in flight, and a write or MemInv only while
  the NDR queue has one. Requests in the wait queue count as in flight. M2S
  ready drops instead.

Response order is free between different addresses, between DRS and NDR, and
between two DRS responses of one line. The effects and the NDRs keep request
order for one line. A read returns the data and poison of the last write to its
line accepted before it. Requests accepted on the same edge on the two channels
are in free order. Two reads of one line can be answered in either order
because DRAM returns reads in any order and a synthesized response goes first,
so an older read served from DRAM may be answered after a younger read
synthesized once the page has committed.

DRAM port
=========

* One in-order command channel carries host reads and writes, and the
  background commands below. The block relies on the controllers to keep
  same-address order between commands.
* Reads carry an id from 0 to 63 that is not in use by another open read. At
  most 64 reads are open. Returns may come in any order, one per read.
* Writes carry id 0. Each write has one beat on dram_wr, in command order.
* Background commands take the channel when no host command can go, when more
  than 4 of them are waiting, or when a fill or materialization is waited on.
  Otherwise host commands go first. The order between host and background
  commands to different addresses is free.
* A fill read or a materialization line is sent only when no region clear or
  write-back is waiting. The replayed write of a materialization is sent after
  all 64 lines.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Command
     - Address
     - Mask
     - Data
   * - Host read
     - Request address
     -
     -
   * - Host write
     - Request address
     - Byte enables (all ones for a full line)
     - Request data
   * - Materialization line
     - The page's 64 lines
     - All ones
     - Pattern in four lanes, or zeros
   * - Region clear
     - The region's two leaf lines
     - All ones
     - Zeros
   * - Leaf write-back
     - Leaf line of the block
     - The block's 8 bytes
     - The block's 64-bit row
   * - Leaf fill
     - Leaf line of the block
     -
     -

Ownership:

* No command goes to a page's lines between free(page) on the allocator link
  and the grant of the next alloc(page).
* No command goes to the leaf-table region before STATUS.BASE_LATCHED is 1.

Allocator link
==============

* Alloc and free credits are counted apart, from 0 after each core reset. Each
  request uses one credit of its kind. At most one request is sent per cycle.
* The allocator returns no credit before the fourth clk edge after rst_n
  rises. A credit on the first two edges is dropped, and the third covers a
  rise close to the first edge.
* When an alloc and a free are both waiting with credits, they alternate. A
  waiting alloc never blocks a free.
* Grants answer allocs in order. The block has at most one alloc open.
* Each kind of credit is counted in 8 bits, so at most 255 credits of one kind
  may be outstanding.
* For each page the block's requests alternate, free first after each core
  reset. An alloc for a page is sent only after its free, and only for a
  materialization.
* The host ports open only after at least one alloc credit and one free
  credit have arrived since the core reset.

Registers
=========

The AHB-Lite slave has 32-bit registers at word offsets of an 8-bit address.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5A500001
     - Block identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] ELIDE_EN, [1] BASE_VALID
   * - 0x08
     - LEAF_BASE
     - RW
     - 0
     - [13:0] leaf table base, line address bits 30:17
   * - 0x0C
     - STATUS
     - RO
     - 0x4
     - [0] CORE_READY, [1] BASE_LATCHED, [2] CORE_IN_RESET
   * - 0x10
     - ZERO_PAGES
     - RO
     - 0
     - Pages elided as zero
   * - 0x14
     - PATTERN_PAGES
     - RO
     - 0
     - Pages elided as pattern
   * - 0x18
     - MATERIALIZED
     - RO
     - 0
     - Granted materializations
   * - 0x1C
     - REFUSED
     - RO
     - 0
     - Refused materializations (pages now lost)
   * - 0x20
     - PATTERN_FULL
     - RO
     - 0
     - Pattern pages that found no free way
   * - 0x24
     - FREES_CANCELLED
     - RO
     - 0
     - Queued frees cancelled by a write
   * - 0x28
     - FILL_ERRORS
     - RO
     - 0
     - Fills that returned dram_rd_error

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - CTRL.ELIDE_EN
     - Enables elision. Follows each configuration copy into clk.
   * - CTRL.BASE_VALID
     - Software has set LEAF_BASE. The core latches LEAF_BASE at the first
       copy after its initialization in which BASE_VALID is 1.
   * - STATUS.CORE_READY
     - Initialization is done and the host ports are open.
   * - STATUS.BASE_LATCHED
     - The core has latched the leaf base. Later writes of LEAF_BASE and
       CTRL, and hresetn, do not change the latched copy until the next core
       reset. See STATUS below for when it reads 1.
   * - STATUS.CORE_IN_RESET
     - The core is in reset or initializing, or no status snapshot has
       arrived since either reset.

* A transfer is active when ahb_hsel, ahb_hready and ahb_htrans[1] are high.
  ahb_htrans[0] is not read, because a slave without wait states treats SEQ
  like NONSEQ and BUSY like IDLE. It is the only input bit of the block that
  the logic does not read.
* An active transfer with ahb_haddr[1:0] not 0 or ahb_hsize not 3'b010 gets a
  two-cycle ERROR response (hreadyout low then high, hresp high in both) and
  has no effect. Every other transfer completes with no wait state.
* Other offsets read 0 and ignore writes. Writes to RO registers are ignored.
  The unused bits of CTRL (31:2) and LEAF_BASE (31:14) are stored and read
  back as written, with no function.
* ahb_hreadyout comes from a register. It is low from the first hclk edge
  after hresetn falls until the synchronizer releases, and rises on the first
  hclk edge after that. This departs
  from the usual advice to hold HREADYOUT high in reset, and follows the rule
  that no port accepts a transfer while the logic behind it is in reset.
* A read returns the value written by the transfer before it.
* The counters are 32 bits, saturating, kept in clk and cleared by core reset.
  They and STATUS reach hclk by a continuous snapshot. While CORE_IN_RESET is
  1, the counters and STATUS[1:0] read 0.
* CTRL and LEAF_BASE live in hclk and reach clk by a continuous copy. A copy
  is whole: the clk side sees the old or the new configuration, never a mix.

Software sets LEAF_BASE first, then CTRL with BASE_VALID and ELIDE_EN.

STATUS
------

STATUS is a snapshot of the core. The clk side samples CORE_READY, the
latched state of the base and the end of initialization together, and the
snapshot reaches STATUS in one transfer. A read therefore returns one of these
values:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS
     - Core state in the snapshot
   * - 0x4
     - Either reset, until the first snapshot after both have ended, and the
       SRAM initialization after a core reset
   * - 0x0
     - Initialized, first alloc and free credits not yet arrived, base not
       latched
   * - 0x2
     - Initialized, first credits not yet arrived, base latched
   * - 0x1
     - Host ports open, base not latched
   * - 0x3
     - Host ports open, base latched

A read whose address phase is sampled on the fifth hclk edge after rst_n
falls, or on a later one, returns STATUS 0x4 and counters of 0. The fall
reaches a read on the fourth edge through the synchronizer and the snapshot,
and the fifth covers a fall close to the first edge.

The core sets its BASE_LATCHED when it latches LEAF_BASE, at the first
configuration copy after its initialization in which BASE_VALID is 1, and
only a core reset clears it. Clearing BASE_VALID does not. STATUS.BASE_LATCHED
reads 0 while CORE_IN_RESET reads 1 for either reset. After hresetn alone it
reads 1 again from the snapshot that clears CORE_IN_RESET, because the core
kept its base.

When CTRL is written with BASE_VALID 1 while the core is initialized and the
base is not latched, the time until BASE_LATCHED reads 1 is bounded at both
ends. Counting the hclk edge that samples the address phase of that CTRL
write as edge 0, a STATUS read whose address phase is sampled on edge 8 or
earlier returns BASE_LATCHED 0, and one sampled on edge 16 or later returns 1.
The bounds come from the two continuous copies, each of which takes 6 hclk
edges:

* the configuration copy samples CTRL once every 6 edges, from edge 2 on, so
  on one of edges 2 to 7, and the core latches the base on the third clk
  edge after that sample,
* the status snapshot is taken 3 to 5 edges and up to 3 clk cycles after a
  configuration sample, the offset being fixed by which reset ended last,
  and reaches STATUS on the third hclk edge after it is taken,
* a read returns the value from before the edge that samples its address.

The earliest read that returns 1 is therefore sampled on edge 2 + 3 + 3 + 1 =
9, and the latest on edge 7 + 5 + 3 + 1 = 16.

Latency and throughput
======================

Elided read latency is measured for a read of a zero, pattern or lost page that
hits the metadata cache (summary bit set, leaf block resident when the read is
decided at R, and already in stage D unless the commit of its own page
installed it, no wait-queue entry for its page), with no earlier synthesized response still waiting for
S2M DRS and s2m_drs_ready high from its handshake on:

  elided_read_cycles = (edge on which s2m_drs_valid is first sampled high with
  the read's tag) - (edge on which the request handshake is sampled) - 1

The limit is 7. The design gives 6, or 7 when the request waited one cycle for
arbitration. The bench reports the worst value over a run as FIGURE
elided_read_cycles. A read counts only if the completing write of its page
was accepted on an earlier edge than the read. A read accepted on the same
edge as that write, on the other channel, is not counted, because the order of
the two is free.

Sustained throughput is 64 bytes times the accepted requests (both channels
together) per ns over a steady window. The sustained case is metadata resident,
DRAM, allocator and host always ready, and a mix of full-line writes of zero
and pattern pages over interleaved page streams (commits included) and reads
of elided pages. The figure must be at least 68.0 GB/s, which is one request
in every cycle. The bench reports it as FIGURE sustained_gbps.

Admission
---------

An accepted request waits at most one cycle between its handshake and stage S,
and does not wait after it except in the wait queue. All other waiting happens
before the handshake, by m2s_req_ready or m2s_rwd_ready low:

* through a core reset, the 256-cycle SRAM initialization after it, and until
  the first alloc and free credits have arrived,
* while a response place, a host DRAM command place, a wait-queue place or a
  free-queue place is not free for the request and all requests in flight,
  those in the wait queue included,
* m2s_req_ready while DRAM read data has waited 8 cycles in the DRS skid, on
  the edges given in S2M responses,
* while a request from the wait queue waits to re-enter the pipeline (two
  cycles at most),
* while a metadata write has waited 16 cycles in the update buffer for a free
  macro cycle.

When both channels have a request and only one place is left, they are taken
in turn.

Depths
------

These depths decide when a ready drops or a request waits at the ports.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Resource
     - Places
     - Seen at the ports
   * - Synthesized DRS queue
     - 8
     - Reads in flight and in the wait queue hold a place. M2S Req ready
       drops when none is left.
   * - NDR queue
     - 16
     - Writes and MemInv in flight and in the wait queue hold a place. Both
       M2S readies drop when none is left.
   * - Host DRAM command FIFO
     - 12
     - Every request in flight holds a place. Commands wait here while
       dram_req_ready is low. The dram_req output register and its skid hold
       two more, so with dram_req_ready held low from idle, 14 requests that
       go to DRAM are accepted.
   * - Wait queue
     - 8
     - Requests waiting for a fill, a materialization or a credit, in order.
   * - Free queue
     - 16
     - Every request in flight holds a place. Frees wait here for earlier
       DRAM commands or a free credit. Both M2S readies drop when none is
       left.
   * - Background DRAM FIFO
     - 8
     - Background commands take dram_req first when more than 4 wait.
   * - DRS skid for DRAM read data
     - 4
     - dram_rd_ready drops when the skid cannot take another return.
   * - Open DRAM reads
     - 64
     - Read ids 0 to 63. A read waits for a free id.
   * - Open allocs
     - 1
     - The next alloc waits for the grant or refusal of the last.
   * - Credit counters
     - 255
     - 8 bits per kind. A 256th outstanding credit of one kind would wrap
       the count to 0.

The S2M DRS and NDR output registers hold one response each beyond their
queues. With s2m_ndr_ready held low, at most 17 writes are accepted (16 queue
places and the output register), and with s2m_drs_ready held low at most 9
elided reads.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Read after write to one line of a backed page
     - Both go to DRAM in request order. The read returns the written data.
   * - Write after read to one line
     - The read returns the data before the write.
   * - Two writes to one line
     - DRAM keeps the later. NDRs in request order.
   * - Write to a tracked page
     - Goes to DRAM. The entry keeps or drops as in Tracker.
   * - Read of a tracked page
     - DRAM read. The tracker is not touched.
   * - Read or write in the cycle after a commit of its page
     - Sees the new state. A read is synthesized.
   * - Write to a page whose commit is done but whose free is still queued
     - The free is cancelled and not sent. The page is backed again, its
       pattern way released, and the write goes to DRAM. FREES_CANCELLED
       counts one. ZERO_PAGES and PATTERN_PAGES are not decremented.
   * - Write to a page whose free has been sent
     - Materialization. The alloc follows the free on the link.
   * - Two commits in one pattern set, in consecutive cycles
     - The first takes way 0, the second way 1 (if both were free). A third
       with both taken stays backed.
   * - DRAM read data and a synthesized response for DRS in one cycle
     - The synthesized response goes first. See S2M responses for the bound
       on the DRAM data.
   * - Host back-pressure on DRS or NDR
     - Responses wait in the block. M2S ready drops once no place is left.
       No response is lost or repeated.
   * - Materialization with later requests to the same page
     - They wait behind it in the wait queue, in order, and see the page
       backed with its merged data.
   * - Materialization with requests to other pages
     - They go on. Their order against the materialization is free.
   * - Fill with later requests to the same leaf set
     - Requests to its page, requests that miss the leaf cache and requests
       whose block hits only through a fill's install they did not see in
       stage D wait behind it in order. Requests that hit in stage D and
       still hit at R, requests whose block hits through the install of its
       region's first commit, requests whose region bit is clear and MemInv
       to other pages go on.
   * - Request to a page whose earlier request is in the wait queue or
       replaying from it
     - Decided after it, also when the earlier request misses again at its
       replay and starts another fill.
   * - Allocator holds an alloc while no free is queued, and requests to that
       page fill the wait queue
     - Both M2S readies stay low until the allocator answers. The allocator
       must answer (Integration rules).
   * - Request in flight while its region gets its first summary bit
     - It may see a leaf miss and wait for a fill. The result is the same.
   * - No alloc credit, or an allocator that delays its grant
     - The materialization waits at the head of the wait queue. Frees go on
       with their credits. Requests to other pages go on until the wait
       queue is full.
   * - Allocator out of pages holds alloc(A), free(B) queued
     - free(B) waits only for DRAM commands in the host FIFO at B's commit,
       so it is sent and the allocator can grant A.
   * - No free credit
     - Frees wait in the free queue. M2S ready drops once it is full.
   * - Refused alloc
     - The write gets its NDR, nothing is written, the page is lost.
   * - Write to a lost page after the allocator has pages again
     - NDR, nothing written, no alloc. Reads stay poisoned until core reset.
   * - Region clear with a fill or write-back of that region
     - The clear goes first on dram_req and a fill reads cleared lines.
   * - Write-back and fill of two blocks in one leaf line
     - Both are background commands, in order on dram_req.
   * - MemInv with other requests to its line
     - NDR in request order with the line's writes, no effect. Whether a
       MemInv that misses in the leaf cache fills the block is free.
   * - A read and a write of one line accepted on the same edge, one on each
       channel
     - Their order is free. The read returns the data before or after the
       write.
   * - A transfer on the edge where rst_n takes effect
     - Lost on both sides. The partners share rst_n.

Resets
======

rst_n and hresetn are asynchronous and active low. Each is synchronized into
its clock, and each also reaches the other domain through a two-flop
synchronizer. Both halves of each clk/hclk handshake return to idle while
either reset is active.

The minimum length of each reset, alone or together, is 4 hclk periods (16 ns)
with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - rst_n alone
     - hresetn alone
     - Both
   * - Core (clk)
     - All core state, queues, credits, counters and metadata are lost. All
       pages read as backed afterwards and the contents of elided pages are
       lost.
     - Keeps running with its latched base. Elision stops when the next
       copy brings ELIDE_EN = 0. Elided pages stay served.
     - As rst_n alone.
   * - AHB (hclk)
     - Keeps working. Configuration is kept and copied again after the core
       initializes. STATUS reads 0x4 and the counters 0 until then, from the
       edge given in STATUS.
     - Registers return to their reset values. ahb_hreadyout is low until the
       reset has passed the hclk synchronizer.
     - As hresetn alone. Software must set LEAF_BASE and CTRL again.
   * - Host ports
     - Ready low, valid outputs low through reset, initialization and until
       the first credits.
     - Not affected.
     - As rst_n alone.
   * - DRAM and allocator ports
     - Valid outputs low. dram_rd_ready low from rst_n falling until the SRAM
       initialization has ended. Credits count again from 0.
     - Not affected.
     - As rst_n alone.
   * - First access
     - A host request is accepted in the first cycle in which its M2S ready
       is high.
     - ahb_hreadyout rises within four hclk edges after hresetn rises. The
       first address phase sampled with it high is accepted.
     - Both rules apply.

A write whose NDR has been sent is lost if rst_n is asserted while its command
is still waiting for dram_req. Its line then holds the old or the new data. The
same holds for a write whose command was accepted but whose beat on dram_wr
was not.

After rst_n the core latches LEAF_BASE again at the first copy after its
initialization in which BASE_VALID is 1. A configuration that survived in hclk
therefore takes effect without a new write.

Integration rules
=================

The block's behaviour above holds only with these rules at the chip level:

* rst_n resets the whole memory path: the CXL.mem transaction layer, the DRAM
  controllers' port logic and the allocator's link logic, together with the
  block.
* The allocator, reset with rst_n, restores backing for every page the block
  freed, and returns its first credits only then.
* The DRAM controllers keep same-address order between commands, and pair
  write beats with write commands in order.
* The 8 MB leaf-table region at LEAF_BASE is kept out of host use and stays
  backed.
* The allocator has at most 255 credits of one kind outstanding.
* A core reset loses the contents of elided pages and every write whose NDR has
  been sent but whose command has not been accepted on dram_req. Software
  treats rst_n alone as a loss of that data.
* The allocator answers each alloc, by grant or refusal, in bounded time, also
  when no free from this block arrives. The block cannot go on if an alloc is
  held while no free is queued and the wait queue fills with requests to that
  page.
* The AHB interconnect passes ahb_hreadyout to the master as HREADY, so that
  no transfer starts while the slave is in reset.
