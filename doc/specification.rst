Page-migration engine: specification
====================================

The engine redirects the four memory-channel request streams of a CXL Type 3
memory expander while hot pages move between the DDR5 tier and the far tier.
It tracks 128 pages in flight, records which lines are written while a page is
copied, commits a page in one cycle, broadcasts its invalidation to 32 agents
and retires the committed mapping once every agent in the page's target mask
has acknowledged it. The 1,152-bit host-to-media pass-through bus crosses the
block on its own clock. What is seen at the ports and registers is in the
interface note (Interface of the page-migration engine); this note gives the
design behind it.

The block is one flat level, ``pme``, on ASAP7 with M8 and M9 removed, at
800 MHz on ``clk_core`` and 1.0 GHz on ``clk_fab``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lookup_lane`` (x4)
     - Five-stage lookup pipeline, its two table SRAMs (one per way), the
       table entry check and tag compare, the window search and the merge
   * - ``commit_window``
     - Flop CAM of ``COMMIT_DEPTH`` committed pages, four lane search ports,
       one command-check port, one insert and in-order retirement
   * - ``dirty_tracker``
     - The four dirty-line SRAMs (one per lane), 512 empty flags, one set
       port per lane and the round read for ``migration_ctrl``
   * - ``migration_ctrl``
     - Command decode, frame check, allocation, the table-write broadcast,
       the info SRAM, copy and recopy requests, rounds, commit or cancel and
       completions
   * - ``inval_unit``
     - Broadcast with per-agent credits, per-agent acknowledgment state and
       the pipelined reduction that gates retirement
   * - ``cfg_regs``
     - Configuration registers
   * - ``pass_through``
     - Two register stages each way on ``clk_fab``
   * - wrappers
     - ``sram_*`` around each SRAM macro, ``clock_gate`` around the ICG
       cell, ``reset_sync`` for each reset

Addresses and memories
----------------------

A request carries a 40-bit device address, so a 4 KB page frame number has 28
bits and a page 64 lines. The table is 2-way set associative with 64 sets,
indexed by the old frame's low 6 bits. A slot is numbered ``2 * set + way``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - Table, lane N way W
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - tag 21:0, state 23:22, new frame 51:24, zero 55:52, check 63:56
   * - Dirty lines, lane N
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 4
     - one bit per line of the slot
   * - Info
     - ``fakeram7_128x64`` (single port)
     - 1
     - old frame 27:0, new frame 55:28, command sequence (tag) 63:56

Table states are FREE (00), COPYING (01) and COMMITTED (10). Only COPYING is a
hit for the lanes. The check bits are an extended Hamming code over the 56
data bits: seven Hamming bits and an overall parity bit. One flag per slot
marks entries written since reset, so a reset leaves the table empty without
a sweep of the SRAMs. Reads return the word from before a write to the same
address at the same edge, which is what the kit's register-file view assumes
for separate read and write clocks tied together.

The slot's frames, target mask and state are also held in flops in
``migration_ctrl``. The frames serve the frame check, which must see all 128
slots, and the mask goes into the window at the commit.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work (request sampled at edge k)
   * - L0
     - Input register at edge k. The set index drives both table SRAMs'
       read address.
   * - L1
     - The SRAMs sample the address at edge k+1. The header moves to the L1
       register and the slot flags of the set are sampled.
   * - L2
     - SRAM data, check-bit decode and correction, tag compare on both ways.
       The result (hit, slot, COPYING, write) and the blind ways are
       registered at edge k+2 and reported to ``migration_ctrl``.
   * - L3
     - Window search on the registered frame and merge, registered at edge
       k+3. A COPYING write hit sends valid, slot and line (14 bits) to
       ``dirty_tracker``.
   * - L4
     - Output register at edge k+4.

The path from the SRAM's clock to the L2 register is the lane's critical one:
218 ps of read access with the 10% derate of a typical-only view, then the
syndrome, the correction and a 22-bit compare, within 1,250 - 35 ps less the
register's setup. Moving the window search into L3 keeps the CAM off that
path, and it also means that the commit decision reads the lanes' write hits
from registers.

An uncorrectable entry is a miss, but its tag cannot be compared, so it may
hold the page of a write that then goes unrecorded. A write that hits neither
way therefore reports each uncorrectable way as blind, beside the write
report and with its timing. ``migration_ctrl`` keeps a blind flag per slot
from allocation to FREE. A blind report at the commit edge withholds the
commit as a write report does, and a blind page goes to CANCEL at its last
copy-done, at its round decision, or at once when it waits to commit, so that
nothing is outstanding when its slot is freed. Every page of the set that
meets the bad entry is cancelled, including a page whose frame the write
never touched (interface note, Table check bits).

Dirty tracking
--------------

A lane's set always owns its dirty SRAM's write port. Each lane keeps one
empty flag per slot (512 in all). ``migration_ctrl`` sets a slot's four flags
four cycles after allocation (A+4) and at each round read. The flags are set
at A+4 and not at A because sets from a page cancelled in the same slot just
before can still land up to four edges after the cancellation. Lookups of the
new page sampled from A on write at A+5 or later, so none of them is lost. A set to a slot whose flag is set writes
the whole word through an all-ones mask, which clears the other lines, and
clears the flag. Any other set writes one bit through the mask. No separate
clear write exists, so one lane writing every cycle cannot starve a clear.

The lane's set leaves the L3 register at edge k+3, is registered beside the
SRAM at k+4, and writes at k+5. The L2 report of the same write is visible in
the cycle after t = k+2, so the write lands at t+3.

A round read at edge R reads the slot's four words, samples the four empty
flags and sets them. A flag that was set makes its word read as zero. A set
that writes at R is folded into what the round read. A round therefore covers
every write hit reported at t <= R-3, and ``migration_ctrl`` keeps the lanes'
reports of the last three cycles so that a round whose read is clean also
checks the reports with t >= R-2. The words of the four lanes are ORed into
the page's dirty-line mask.

Commit
------

A page commits only when nothing is left to recopy. The commit happens at the
first clock edge C at which the page's last round read found no dirty line, no
lane has reported a write hit to it since (t >= R-2), none reports one in the
cycle before C, and the window has room. A report while the page waits for its
commit starts another round.

The commit writes the COMMITTED entry into way W of all four lanes' tables
and inserts the page into the window at one edge. The write data and the
window entry are loaded a cycle or more ahead into registers that sit beside
each lane pair and beside the window, so only the commit enable is decided in
the last cycle, from the lanes' L2 registers through a 7-bit slot compare. A
lookup whose SRAM read is at or before C sees COPYING, and its window search,
at edge k+2 or later, decides:

- k+2 <= C-1: no window entry. The page is COPYING, a write is recorded, and
  its report at t = k+2 <= C-1 blocks the commit at C.
- k+2 >= C: the window entry gives the new frame.

So every lookup sees the whole commit or none of it, and no write goes to the
old frame without being recorded before a commit that could lose it.

The slot is freed at the commit. The window entry carries the completion
fields (tag, old frame and rounds), and no recopy or copy-done report for the
slot is outstanding then, so the slot can be reused at once.

Rounds and cancellation
-----------------------

Each slot moves through these states: WAIT (5 cycles after allocation, so that
every lookup that missed the new entry has left the lanes), COPY (page copy
to be offered), BUSY (copy-done reports outstanding), READ (round read to
make), RECOPY (line recopies to offer), READY (clean, waiting to commit) and
back to FREE at commit or cancellation.

Copy-done reports come back in request order. ``migration_ctrl`` keeps a
32-entry queue of the slot of each outstanding request and a flag for the last
request of a round, so a report finishes a round when its flag is set. An
error report marks the slot, which is then cancelled with COPY_ERROR when its
round finishes. A page that is still dirty after its last allowed round is
cancelled with CANCELLED. A cancellation writes FREE into the slot's four
table entries, which frees the slot, and its completion can come later
(interface note, Migration).

Only one slot issues recopies at a time. Its dirty-line mask is held in a
64-bit register and one recopy per dirty line leaves per accepted cycle, in
line order. The info SRAM supplies the frames of every copy request and of the
commit and cancellation. Its single port is shared in this order: allocation
write, commit read, cancellation read, copy-request read.


The protocol and pipeline models settled these points, which the RTL follows:

- A copy-done report can arrive while the slot still offers recopies, and
  only the report flagged as the last of its round ends the round.
- A clean round read that meets a write report at R-2 or R-1 is followed by
  another round read without recopies, and that read counts as a round.
- A write report to a page that waits for its commit after its last allowed
  round cancels it with CANCELLED.
- A report for a free slot is ignored, and a lookup whose window search hits
  sends no dirty set, although its table read saw COPYING.
- CONFLICT is reported ahead of BUSY when both apply.

Frame check
-----------

A MIGRATE command conflicts if its old and new frames are equal, or either
equals the old or new frame of a slot in flight or of a window entry. The
slots' frames are compared in flops, 16 slots a cycle, so the check takes 8
cycles. Each cycle's matches are kept in a 128-bit vector and masked with the
in-flight flags at the deciding edge, together with the window's fifth compare
port, so the result is the state at that edge. Comparing every slot, and not
only those of the command's set, catches a new frame that is in flight as
another page's old frame or new frame in a different set. BUSY is decided at
the same edge from the two ways' flags of the old frame's set.

One command is taken at a time. With 8 cycles of check, a cycle of allocation
and up to a few cycles of waiting for the table write ports, a migration
command can be taken about every 12 cycles, which is inside the 16 cycles of
the commit rate.

Invalidation and retirement
---------------------------

The window is a circular buffer of ``COMMIT_DEPTH`` entries. Each holds the
old and new frame, the invalidation sequence, the target mask, a flag that its
broadcast has left, and the completion fields. Broadcasts leave in window
order under the credit rule of the interface note (Invalidation and
acknowledgment).

``inval_unit`` keeps, per agent, the last sequence sent and the last sequence
acknowledged. When a broadcast goes to an agent with nothing outstanding, its
last acknowledged sequence is set to one below the new sequence, so an idle
agent never looks as if it had acknowledged a page it has not seen.

The retirement check reduces the agents in the head's mask to whether the
oldest of their acknowledged sequences is the head's or later, in a pipeline
of three stages:

1. for each agent, a flag that it is outside the mask or that its last
   acknowledged sequence minus the head's sequence, modulo 256, is below 128;
2. the AND of each group of eight flags;
3. the AND of the four groups.

The oldest acknowledged sequence in the mask is the head's or later exactly
when every flag is set. Each sample carries the window index of the head that
it was taken for, and a sample is taken only while that head's broadcast has
left. A result retires the head only if it was taken for the current head. A
result sampled with an older head's mask is dropped, because agents outside
that mask may still hold the old frame. An agent in the head's mask has, once
the head's broadcast has left, a last acknowledged sequence between one below
the head's and 31 above it, so the modulo-256 difference never wraps. Note
that a plain distance from the head, without the sign test, reads the same for
an agent one behind as for an agent outside the mask. The protocol model
found that reading, and it would retire the head at once.

An entry lives in the window for the 256 cycles that the agents may take plus
about seven cycles of the engine's own registers (broadcast, acknowledgment
register, three reduction stages, retirement and completion). One commit per
16 cycles therefore needs 263 / 16 = 16.4, so at least 17 entries. We set
``COMMIT_DEPTH`` to 20 (see Size below).

Completions
-----------

One completion register feeds ``cmd_cpl_*``. Retirement has priority over
cancellation, which has priority over a command's own completion. The
interface note gives when ``cmd_req_ready`` rises again after a command
(Command handling, Migration).

Clocks, resets and test
-----------------------

``clk_fab`` clocks only ``pass_through``, and no signal crosses between the
two clocks. The only synchronizers are the two reset synchronizers, each two
flops that assert asynchronously and release on their own clock. Every other
flop has a synchronous reset or none, which lets the ASAP7 scan flop, which has
no reset pin, replace every register. The ready outputs are gated by the
synchronizer's output, so they fall as soon as a reset starts.

The release edge that the interface note promises for a pin rising 100 ps
before E1 holds when the path from the pin to the first stage, plus its
recovery time, is within 100 ps plus the clock latency at that flop. The SDC
bound ignores latency, as sign-off requires of an asynchronous input, so it
is 100 ps plus the least latency that the synchronizer is given at FF: 150 ps
on ``clk_core`` and 100 ps on ``clk_fab`` (the tree gives the registers
at least 195.7 ps and 144.4 ps at FF in closure run 7), which makes 250 ps and 200 ps in
both modes. ``make clock_report`` times the lead on the routed block with the
latency counted.

The minimum reset length of 4 cycles of the domain's clock covers the two
synchronizer stages and one edge of every synchronously reset register. No
pipeline or handshake in either domain needs longer, since every valid flag
and every state register clears at the first edge with the synchronized reset
low.

Clock gates are the ASAP7 ICG cell behind the ``clock_gate`` wrapper, with
``test_mode`` on the test enable. They gate the lanes' header registers, the
window entries and the slot flop arrays, whose enables are the stage valid,
the insert and the allocation. In the layout, a gate whose registers
spread over more than 40 um is copied once for each group of them, with the
same enable and test enable, so that every gated clock net stays local.
``scan_en`` and ``test_mode`` are 0 in
``func`` and 1 in ``shift``, where both clocks run at 10 ns on their own ports.
Full scan uses 16 chains: 0 to 13 on ``clk_core`` and 14 and 15 on
``clk_fab``, never mixed, stitched by placement after global placement and
restitched after the clock tree so that the flops of one clock leaf follow
each other, the leaves of a chain in the order of their locations. No
chain ends on a synchronizer's first stage.

Floorplan
---------

The data flow sets the floorplan. Lane requests and the copy interface enter
from the south, commands, invalidation and acknowledgments from the north,
and the pass-through crosses from west to east and back.

- South: the eight table SRAMs in a row on the core's south edge, two per lane
  under that lane's logic and port slice, lane 0 westmost, each with a channel
  of about 5 um on its pin side for pin access and hold buffers. The row takes
  8 x 8.36 + 8 x 5 = 107 um. The copy ports sit between lanes 1 and 2.
- Centre: ``commit_window``, equidistant from the four lanes' L3 stages.
- North: ``dirty_tracker`` with its four SRAMs and the info SRAM in a row
  along the north edge near its centre, with ``migration_ctrl`` below them and
  ``inval_unit`` with the acknowledgment registers along the north edge. The
  info SRAM and lane 2's dirty SRAM stand back to back, 1 um apart, and every
  other gap in the row is a pin channel of at least 10 um.
- Macro and strap: every core M5 strap pair lies either wholly inside a
  macro's 1 um halo, where the SRAM grid replaces it, or at least 2.5 um
  outside it. The floorplan script moves each lane's pair of table SRAMs,
  and each unit of the north row eastward, by the least multiple of a site
  that gives this. A pair just outside a halo leaves the rows between it and
  the macro without M3 around its via stacks or M4 beside the macro, and
  that is where release 1.0's routes kept their last violations (record
  "Clean checkout of release 1.0").
- West and east: bands of about 10 um for the pass-through registers, 1,152 to
  a band. The first stage of each direction sits at its input edge and the
  second at its output edge, so the full-width run lies between the stages,
  with a buffer after each first stage. Each register is placed in its band
  at its pin's height before global placement and held there, so that the
  placer buffers the crossing nets from their real ends. Soft blockages keep
  other logic out of the bands.

Pins
~~~~

The west and east edges each carry 1,152 pass-through pins. The macros block
M1 to M4, so over a macro row M6 is the only horizontal layer, and the lanes
and the dirty SRAMs need all of it there. Every west and east pin is
therefore placed in the height between the south table row (28.0 um plus its
channel) and the north dirty SRAMs (33.6 um plus channel), on M4 and M6. At
two tracks a pin (0.096 um on M4, 0.128 um on M6, clear of the M6 straps) the
89 um between the rows give 910 M4 and 573 M6 slots. Both layers are filled
to the same share, 707 pins on M4 and 445 on M6, and the floorplan script
checks that both fit. North and south pins are on M5 and M7, and never
behind a macro, whose row leaves such a pin only the 2.16 um margin to reach
its logic along.

A first placement with 780 M6 pins spread over the full height overflowed
global routing over both macro rows, where those wires took a third of M6
(record "Global-route congestion after the second placement").

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals and the grid share M1 to M7. A build-time script removes M8, M9, V7
and V8 from a copy of the kit's platform, and every step uses that copy. The
grid has M1 and M2 rails, M5 vertical straps, M6 straps only every
20 um, and M7 vertical straps on the 20 um pitch of the chip's feed points,
where the supply pins are. Each M6 position holds two VSS and VDD pairs of
0.544 um straps, the widest in the layer's width table, since the deck
allows no M6 wider than 0.64 um. The macros block M1 to M4, so they are fed from
their M4 pins by close M5 straps above them, and one more M6 pair runs along
the centre line of each SRAM row to carry their current to the M7 straps. The pass-through wires run on M4 and M6
between the macro rows, across the full width.

Size
----

``COMMIT_DEPTH`` moves the size most, by about 1,000 cells an entry. The
frame flops of the 128 slots (7,168 bits), their masks (4,096 bits) and the
pass-through (2,304 bits) are most of the 23,500 registers. The first
synthesis gave 112,804 cells at a depth of 32 and 97,791 at 17, so every
accepted depth lies far above the 50,000 of the first estimate, and the
estimate is corrected to about 100,000 rather than met by a smaller design.

We take the smallest depth that sustains the commit rate with margin. The
testbench's sustained run (commits offered every 16 cycles, acknowledgments
at the 256-cycle bound) found the window full in 1,600 cycles at 17 and 268
at 18, and in none at 19, 20 and 24. Its count of full cycles is a lower
bound inferred from broadcasts and retirements, so we keep one entry above
the smallest clean depth and set ``COMMIT_DEPTH`` to 20. The entry above 17
also absorbs credit waits and jitter in the commit times.

RTL freeze
----------

The RTL is frozen at commit 9999063. Later RTL changes need a reason from a
report, a review or a failing test. At that commit synthesis gives 101,254
cells, and the floorplan, after every flop has become its scan twin, holds
15,592 um2 of standard cells (taps left out) and 3,357 um2 of macros. At 52%
utilization and 1.6 to 1 that gives the outline below, which is fixed from
now on.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 241.218
     - 150.930
     - 36,407.0
   * - Die (2.16 um margin)
     - 245.538
     - 155.250
     - 38,119.8

The core's aspect ratio is 1.598 and its utilization 52.05%. The die's
aspect ratio is 1.582, because the margin is the same on all four sides.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``commit_word`` and ``cancel_completion`` in ``migration_ctrl`` are
       reset
     - Sign-off's RTL comparison of the first pass found no netlist register
       for ``commit_word[23]`` and ``cancel_completion[62]``. Both load a
       constant one and had no reset, so synthesis folded them to the
       constant. The comparison then failed on the bits that they feed
       (``pair_word[23]``, ``cmd_cpl_data[62]`` and ``wdata_in[23]`` of the
       four table SRAMs of lanes 2 and 3). With the reset both stay
       registers, and synthesis gives 100,990 cells (17,226.8 um2) against
       101,254 (17,230.9 um2) at the freeze. The outline is unchanged.
   * - Each slot state of ``migration_ctrl`` is a register of its own slot
       (``g_slot_state[s].state``), selected through one-hot decodes of the
       slot numbers
     - Sign-off's RTL comparison of closure run 2 could not pair 959
       registers, because synthesis had merged the 128 constant-address
       writes of the ``slot_state`` array into 32 memory words of 12 bits.
       Slot registers of their own keep the RTL's registers in the netlist.
       Synthesis gives 101,830 cells (17,314.3 um2), against 100,990
       (17,226.8 um2) before and 17,368.6 um2 with a packed array and no
       shared decodes. The outline is unchanged.
   * - Each lane reports the uncorrectable ways of a write that hits
       neither way as blind (``report_blind`` of ``lookup_lane``, wired
       through ``pme``), and ``migration_ctrl`` cancels such a page instead
       of committing it (Lookup pipeline)
     - A write to a page with an uncorrectable table entry was not recorded,
       since the entry was taken out of the hit, and the page committed
       without the write. Synthesis gives 103,173 cells (17,493.5 um2),
       against 101,830 (17,314.3 um2) before (closure run 7). The floorplan
       reads 52.74% of the frozen outline, and the floorplan and outline
       checks accept up to a point above the 52% target. The outline is
       unchanged.
