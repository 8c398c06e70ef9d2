Interface of the page-migration engine
======================================

The engine sits between the four memory-channel request streams of the
expander and their channel schedulers. It redirects each request header while
a page is moved between tiers, asks the copy engine to copy pages and lines,
broadcasts invalidations to the remap caches, management cores and device
IOMMU, and answers migration and configuration commands. This note gives what
is seen at the ports and registers. It is written so that the block can be
verified from it alone. Cycle numbers count rising edges of the named clock.

Ports
-----

All ports except ``pt_*`` and ``clk_fab``/``rst_fab_n`` belong to
``clk_core``. Every input is sampled at the rising edge and every output is
driven from a register, except the two ready outputs noted below.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``
     - in
     - 1
     - Engine clock, 800 MHz
   * - ``clk_fab``
     - in
     - 1
     - Pass-through clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Engine reset, active low, asynchronous assertion
   * - ``rst_fab_n``
     - in
     - 1
     - Pass-through reset, active low, asynchronous assertion
   * - ``laneN_req_valid``, ``laneN_req_hdr``
     - in
     - 1, 80
     - Request of lane N (N = 0 to 3), one per cycle, never stalled
   * - ``laneN_rsp_valid``, ``laneN_rsp_hdr``
     - out
     - 1, 80
     - Redirected request of lane N
   * - ``cmd_req_valid``, ``cmd_req_data``, ``cmd_req_ready``
     - in, in, out
     - 1, 96, 1
     - Migration and configuration commands
   * - ``cmd_cpl_valid``, ``cmd_cpl_data``, ``cmd_cpl_ready``
     - out, out, in
     - 1, 64, 1
     - Completions
   * - ``copy_req_valid``, ``copy_req_data``, ``copy_req_ready``
     - out, out, in
     - 1, 64, 1
     - Page copy and line recopy requests to the copy engine
   * - ``copy_done_valid``, ``copy_done_data``, ``copy_done_ready``
     - in, in, out
     - 1, 2, 1
     - Copy-done reports, one per request, in request order
   * - ``inv_valid``, ``inv_data``, ``inv_mask``
     - out
     - 1, 64, 32
     - Invalidation broadcast and its target agents
   * - ``inv_credit``
     - in
     - 32
     - One credit returned by agent A in each cycle that bit A is high
   * - ``ack_valid``, ``ack_seq``
     - in
     - 32, 256
     - Acknowledgment of agent A, sequence in bits 8A+7 to 8A
   * - ``pt_h2m_in``, ``pt_h2m_out``
     - in, out
     - 576
     - Host-to-media data, west to east
   * - ``pt_m2h_in``, ``pt_m2h_out``
     - in, out
     - 576
     - Media-to-host data, east to west
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains 0 to 13 on ``clk_core``, 14 and 15 on ``clk_fab``

Valid/ready interfaces transfer a word at each rising edge at which both valid
and ready are high. A source keeps valid high and its data unchanged until the
transfer, except for a command offered during a core reset (Resets).
``cmd_req_ready`` and ``copy_done_ready`` also fall as soon as
``rst_core_n`` falls, because they are gated by the reset synchronizer's
output.

Lookup lanes
------------

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:41
     - Other fields, passed unchanged
   * - 40
     - Write (1) or read (0)
   * - 39:12
     - Page frame number (4 KB pages, 28 bits)
   * - 11:6
     - Line within the page (64-byte lines)
   * - 5:0
     - Byte offset

The set index of a frame is its low 6 bits and its tag the upper 22.

Redirection
~~~~~~~~~~~

A request sampled at edge k with ``laneN_req_valid`` high appears at
``laneN_rsp_*`` after edge k+4 and is sampled by the scheduler at edge k+5.
The latency is exactly five cycles, and responses keep request order. In a
cycle without a response ``laneN_rsp_valid`` is low and ``laneN_rsp_hdr``
holds the last response (unknown before the first one after a core reset).
The response header equals the request header except for bits 39:12:

1. If the frame is the old frame of a page in the commit window, the frame is
   replaced by the page's new frame.
2. Otherwise, if the frame belongs to a page that is being copied, the header
   passes unchanged, and a write records its line as dirty for that page.
3. Otherwise the header passes unchanged.

The table is read with its contents from before edge k+1, and the window is
searched with its contents from after edge k+2. A page therefore becomes visible to rule 2 for
requests sampled at or after its allocation edge A, and rule 1 takes over for
requests sampled at or after C-2, where C is the commit edge. A write that
rule 2 records in the cycles up to C makes the engine defer the commit, so no
write recorded for the old frame is lost at the commit.

Commands and completions
------------------------

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - MIGRATE (opcode 01)
     - CFG_WRITE (opcode 10)
     - CFG_READ (opcode 11)
   * - 95:94
     - opcode
     - opcode
     - opcode
   * - 93:88
     - tag
     - tag
     - tag
   * - 87:56
     - target mask of agents
     - 87:80 register address, 79:56 ignored
     - 87:80 register address, 79:56 ignored
   * - 55:28
     - new frame
     - ignored
     - ignored
   * - 27:0
     - old frame
     - 31:0 write data
     - ignored

Opcode 00 is reserved and completes with BAD_OPCODE.

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - opcode of the command
   * - 61:56
     - tag of the command
   * - 55:52
     - status
   * - 51:44
     - invalidation sequence (MIGRATE with OK), else 0
   * - 43:40
     - recopy rounds used (MIGRATE with OK, CANCELLED or COPY_ERROR), else 0
   * - 39:34
     - 0
   * - 33:32
     - copy-done status that cancelled the page (COPY_ERROR), else 0
   * - 31:0
     - CFG_READ with OK: register value. MIGRATE: old frame in 27:0. Else 0

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - Done. For MIGRATE, the page is committed and its invalidation retired
   * - 1
     - CONFLICT
     - Old and new frame are equal, or either one equals the old or new frame
       of a page in flight or in the commit window
   * - 2
     - BUSY
     - Both ways of the old frame's set hold pages in flight
   * - 3
     - CANCELLED
     - The page was still dirty after the configured number of rounds. Its
       mapping never changed
   * - 4
     - COPY_ERROR
     - A copy-done report of the page carried an error. Its mapping never
       changed
   * - 5
     - BAD_OPCODE
     - Opcode 00
   * - 6
     - BAD_ADDRESS
     - Configuration access to an unmapped register, or a write to a
       read-only one
   * - 7
     - DISABLED
     - MIGRATE while ``CONTROL.enable`` is 0

Command handling
~~~~~~~~~~~~~~~~

Commands are taken one at a time. After a transfer ``cmd_req_ready`` stays
low until the command has been checked and, for a MIGRATE that is accepted,
its page allocated, or until its completion has been written. With
``cmd_cpl_ready`` held high, ``cmd_req_ready`` is high again within 32 cycles
of the previous transfer, whatever the lanes do.

Configuration commands, rejected commands and BAD_OPCODE complete at once, in
command order. An accepted MIGRATE completes when its page retires from the
commit window (OK), or when it is cancelled. Completions of different
commands can therefore leave in any order, and the tag tells them apart.
The completion register loads a word whenever it is empty, whether or not
``cmd_cpl_ready`` is high, so a configuration command's completion is
presented while ``cmd_cpl_ready`` is still low, when the register is empty
and no retirement or cancellation competes.
Completions wait for ``cmd_cpl_ready``, and everything behind them waits too:
retirement stops, the window fills and commits stop.

The frame check of a MIGRATE is made against the pages in flight and the
window as they are at the edge at which the command is decided. A page that is
cancelled or retires while the command is checked can fall either way, so the
order is free there. A page that commits meanwhile gives CONFLICT, unless it
also retires before the command is decided. A page is in flight from its
allocation until its commit or its cancellation, and in the window from its
commit until its retirement.

Migration
~~~~~~~~~

An accepted MIGRATE (old frame O, new frame P, mask M) runs as follows.

1. The page is allocated at edge A into the lowest free way of set O[5:0].
   Lookups of O sampled from edge A on follow rule 2. ``cmd_req_ready``
   rises in the cycle after A.
2. The page copy request (old O, new P) is offered no earlier than the cycle
   after edge A+4, so that every lookup that missed the new page has left the
   lanes before the copy engine is asked to read.
3. When every copy request of the page has its copy-done, a round reads the
   page's dirty lines. Round 1 follows the page copy. The time from the last
   copy-done to the round read is free.
4. If the round found no dirty line, and no write to the page was recorded
   after the lines that the round read, the page commits at the next edge at
   which no lane records a write to it and the window has room. A write
   recorded in the meantime starts another round.
5. Otherwise, if this was round ``CONTROL.max_rounds`` or a later one, the
   page is cancelled. Else one line recopy is offered for each dirty line, in
   increasing line order, and the next round follows their copy-dones.
6. A page any of whose copy-done reports carried an error is cancelled with
   COPY_ERROR when its outstanding requests are done.

At the commit edge the page's table entries are marked committed and the page
enters the commit window with the next invalidation sequence (0 after reset,
then increasing by one for each commit, modulo 256). Nothing is recopied for
a page after its commit, so a post-commit access never meets an outstanding
recopy. A cancelled page's completion is written once its last copy-done has
been taken. Its slot is free from the edge that writes its table entries FREE,
which can come before its completion.

Configuration registers
-----------------------

Registers are 32 bits wide and addressed by word. Reset values apply after
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x504D4531
     - Block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000041
     - 0 enable; 7:4 max_rounds (0 acts as 1); other bits read 0
   * - 0x02
     - STATUS
     - RO
     - 0
     - 7:0 pages in flight; 13:8 window entries; 23:16 next invalidation
       sequence; other bits 0
   * - 0x03
     - ECC_STATUS
     - RW1C
     - 0
     - 0 corrected error seen; 1 uncorrectable error seen; 14:8 slot of the
       last error (read only); other bits 0
   * - 0x04
     - ECC_INJECT
     - RW
     - 0
     - 7:0 check bits to invert in the next allocation's table entries,
       cleared when used; other bits read 0
   * - 0x05
     - COUNTS
     - RO
     - 0
     - 15:0 commits; 31:16 cancellations (both wrap)

A configuration write takes effect at the edge at which its completion is
written, and a read returns the value held before that edge's updates.
Writing 1 to an ECC_STATUS flag clears it, unless an error is seen in the same
cycle, which wins. An error of a lookup sampled at edge k is seen at edge k+3.

Table check bits
~~~~~~~~~~~~~~~~

Each table entry carries eight SECDED check bits. A lookup that reads an entry
with one bit in error uses the corrected entry and sets
``ECC_STATUS.corrected``. An entry with two bits in error is treated as a miss
and sets ``ECC_STATUS.uncorrectable``. A write that hits neither way of its set
reports each way with an uncorrectable entry as blind, because its tag cannot
be compared. A page reported blind while in flight never commits. A blind
report at its commit edge stops the commit as a write report does, and the
page is cancelled once its outstanding copies are done: its table entries are
written FREE, its mapping never changes and its completion is MIGRATE with
status CANCELLED (COPY_ERROR where a copy-done reported an error). A write to
another frame of the same set that misses also cancels the page. A write that
hits the other way is recorded against that way's page only. ECC_INJECT inverts check bits in all four lanes' copies of the next
allocated page, until the page's commit or cancellation rewrites it. Bits 6:0
of ECC_INJECT are the seven Hamming check bits and bit 7 the overall parity
bit. Let h be the number of inverted Hamming bits and p the inverted parity
bit. The entry is correctable, with its data intact, when h + p is odd and h
is at most 1, and uncorrectable when h + p is even and h is not 0, or when
h + p is odd and h is 4 or more. Odd patterns with h of 2 or 3 match a data
column and are miscorrected, so they are not used for injection.

Copy engine
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``copy_req_data``
     - Field
   * - 63
     - Kind: 0 page copy, 1 line recopy
   * - 62:57
     - Line (0 for a page copy)
   * - 56
     - 0
   * - 55:28
     - New frame, the destination
   * - 27:0
     - Old frame, the source

``copy_done_data`` is the status of the oldest request without a report:
0 means done, 1 a source error, 2 a destination error and 3 another error. At
most 32 requests are outstanding, and the engine holds ``copy_req_valid`` low
beyond that. ``copy_done_ready`` is high whenever the engine is out of reset.

The copy engine and the channel schedulers must order a copy request's reads
of the old frame after every write whose lane response left the engine before
the request was transferred. A recopy is requested only after the round that
found its line dirty, so the same rule covers it.

Invalidation and acknowledgment
-------------------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``inv_data``
     - Field
   * - 63:56
     - Invalidation sequence
   * - 55:28
     - New frame
   * - 27:0
     - Old frame

Each committed page is broadcast once, in commit order. A broadcast leaves at
an edge, after which ``inv_valid`` is high for one cycle and ``inv_mask``
names its target agents. A broadcast leaves only when every agent in its mask
holds a credit, and it takes one credit from each. A credit sampled at edge k
can be spent from edge k+2, so a broadcast that waits only for credits leaves
at the second edge after the edge that samples the last credit it needs.
Credit counters are 0 after reset, and each agent returns its initial credits
on ``inv_credit`` after the reset, one per cycle. An agent holds at most 15
credits.

Agent A acknowledges each broadcast that it received by raising
``ack_valid[A]`` for one cycle with that broadcast's sequence on its byte of
``ack_seq``, in the order of the broadcasts. An agent may acknowledge, or
return a credit, at the edge that ends the cycle in which the broadcast is on
``inv_valid``. An agent acknowledges a sequence only when every request that it
translated with the old mapping has been sampled by its lane, at the latest at
the second edge after the one that samples the acknowledgment.

The head of the window retires once its broadcast has left and every agent in
its mask has acknowledged its sequence, and its MIGRATE completion is written
at that edge. An entry whose mask is empty retires once its broadcast has
left. An entry retires at the fifth edge after the latest of the edge that
samples the last acknowledgment it needs, the edge at which its broadcast
leaves, and the previous entry's retirement, when the completion register is
free. Sequences compare modulo 256, which is safe because at most 32 pages are
in the window.

Resets
------

``rst_core_n`` resets the engine and ``rst_fab_n`` the pass-through. Each is
asserted asynchronously and released through a two-stage synchronizer on its
own clock. A reset of one clock domain leaves the other domain running
unchanged.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_core_n``
     - 4 cycles of a running ``clk_core``
     - Every page, window entry, credit, acknowledgment and pending copy is
       dropped. Sequences restart at 0 and registers take their reset values.
       Every valid output is low from the first ``clk_core`` edge after
       ``rst_core_n`` falls, and both readies are low during reset. Table
       SRAM contents are not cleared but are ignored until rewritten.
   * - ``rst_fab_n``
     - 4 cycles of a running ``clk_fab``
     - Both pass-through stages are cleared to 0 in both directions.

When the reset pin rises at least 100 ps before edge E1 of its clock, both at
the block's pins, the
synchronizer releases at edge E2, and E3 is the first edge at which the
domain takes a transfer: a lane request or a pass-through word sampled at E3
is handled, and ``cmd_req_ready`` and ``copy_done_ready`` are high in the
cycle before E3. A request sampled before E3 is dropped.

While ``rst_core_n`` is low the command source may withdraw or change its
offer. A command still offered is taken at E3 at the earliest.

A core reset also drops every committed page in the window. Writes that the
window had already sent to a new frame are then not redirected any more, and
no completion reports that page. The host must therefore reset the engine
only when every MIGRATE has its completion, or treat the pages of MIGRATE
commands without a completion as lost.

The copy engine and every invalidation agent are reset with ``rst_core_n``.
They drop their outstanding requests, broadcasts and acknowledgments, and the
agents return their initial credits after the reset, so no report from before
a reset reaches the engine after it.

Pass-through
------------

``pt_h2m_out`` is ``pt_h2m_in`` delayed by exactly two ``clk_fab`` edges: a
word sampled at edge k is driven after edge k+1 and sampled by the east
neighbor at edge k+2. ``pt_m2h_out`` is ``pt_m2h_in`` delayed the same way.
No signal crosses between ``clk_fab`` and ``clk_core``.

Further details
---------------

These points follow from the implementation and are part of the interface.

- A MIGRATE is checked for DISABLED at its transfer edge, ahead of CONFLICT
  and BUSY.
- The rounds field counts round reads, saturates at 15 and is 0 when the
  page copy itself failed. ``max_rounds`` is read at each round decision.
  COPY_ERROR reports the page's first error status.
- COUNTS.commits counts at the commit edge and COUNTS.cancellations when the
  cancelled slot is freed. STATUS counts a page in flight from its allocation
  to its commit or its release.
- A page with an empty mask is still broadcast, with ``inv_mask`` 0.
  Broadcasts leave at most every other cycle.
- When a broadcast goes to an agent with nothing outstanding and an
  acknowledgment from that agent arrives in the same cycle, the
  acknowledgment is dropped. An agent with nothing outstanding sends none.
- A copy-done report with no request outstanding is ignored.
- The page copy is offered at A+7 at the earliest.
- An entry error is reported for any valid lookup that reads a written entry
  of its set, in either way, whether or not its tag matches. When several
  lanes or both ways report in one cycle, ECC_STATUS takes the lowest lane's
  slot, and way 0's within a lane.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes look up the same frame in one cycle
     - Both are redirected alike. Two writes to one page record both lines
   * - A lane write hits a page in the cycle before its commit edge
     - The write keeps the old frame, is recorded, and the commit waits for
       another round
   * - A lookup sampled at C-2 or later, for a page committed at edge C
     - The new frame
   * - A write recorded while a round reads the page's dirty lines
     - Taken into that round if it is in the lines read, else into the next
       round. It is never lost
   * - Commit, allocation and cancellation need the table write ports in one
       cycle
     - Commit first, then cancellation, then allocation. The others wait
   * - Copy requests of several pages
     - Offered one per cycle. The order between pages is free
   * - Several pages ready to commit
     - One commit per cycle. The order between pages is free, and the
       invalidation sequences follow the commit order
   * - Completions of retirement, cancellation and a command in one cycle
     - Retirement first, then cancellation, then the command
   * - MIGRATE on a frame whose page is cancelled or retires while it is
       checked
     - CONFLICT or accepted; the order is free. A page that commits meanwhile
       gives CONFLICT, unless it also retires before the command is decided
   * - An acknowledgment arrives for an agent outside the head's mask
     - Recorded for that agent; the head is not affected
   * - Configuration write to CONTROL.enable while pages are in flight
     - Pages in flight continue. Later MIGRATE commands complete with
       DISABLED
