Closure run 2
=============

A clean-checkout ``make signoff`` (fresh clone, empty home, 12 threads)
with the clock gates split by location (record "Clock gate split"), started
at 6130d2a. Its checkout was moved to ee2bf95 during global placement,
before the tree step: the two commits differ in the scan restitch's port
buffers (read by the tree step) and in documents, so every stage ran on the
files of ee2bf95. An earlier clean-checkout start of 533ae8f (without the
split) was stopped in its tree step to take the split.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 7:31
     - 100,990 cells, 17,226.8 um2
   * - Floorplan
     - 4:56
     - as frozen
   * - Global placement
     - 22:19
     - 168 clock gates split, 1,376 copies; scan-enable tree 1,024, 128,
       16 and 2 buffers; test-mode tree of 1,544 pins, 72 and 8 buffers
   * - Resize and detailed placement
     - 14:47
     - 156 slew violations repaired with 455 buffers (the gates' enable
       nets now reach their copies across the die), 20,098 um2, 55%
   * - Tree and repair
     - 11:21
     - no far leaf left to split; 3,925 hold endpoints, 6,890 hold buffers
       (8,290 in closure run 1)
   * - Global route and repair
     - about 15
     - overflow 139 (248 in closure run 1); before repair setup -1.6 ps,
       hold -10.5 ps; 114 slew buffers, 27 hold buffers; after it setup
       +4.1 ps, hold +7.8 ps
   * - Detailed route
     - 1:54:59
     - no violation after 14 iterations (pin access about 12 minutes,
       routing 1:41:17), 1,419,597 um of wire, 1,587,379 vias, peak 21.1 GB

Detailed routing
----------------

.. code-block:: text

   violations after each iteration:
   closure run 2:  77254 22350 19831 1976 697 316 181 135 129 73 24 21 21 0
   closure run 1:  83029 25609 24392 2874 1052 646 476 387 221 171 111 72 56 39 35 23 23 (stopped)
   4e8b6e2:        71421 18071 16707 1054 113 10 6 6 0

   iteration 0: 23:45 (30:07 in closure run 1), iteration 1: 24:05 (32:07),
   iteration 2: 22:40 (23:31), iteration 3: 11:21 (13:43), iteration 4: 4:26 (4:52);
   iterations 5 to 13: 2:06 1:13 1:24 1:44 2:15 1:31 0:25 0:18 3:39

The violations left after iteration 5 sat where those of closure run 1 did
(127 of 316 in the 10 um bin at x = 150, y = 100 um), but the router cleared
them there in eight more iterations instead of stalling.

.. image:: layout_closure_run_2.png
   :width: 600

The picture is the placement after the repair at global route
(``make picture PICTURE_STAGE=5_1_grt``), registers coloured by unit as in
the README: ``migration_ctrl`` (orange) fills the band below the north
macro row and most of the west half, where the slot frames lie by bit.

Mop-up repair and route
-----------------------

The mop-up repair (``make eco``: extraction, then repair at SS and FF with
the routes of the other nets kept) read the routed block as follows, and
repaired it in 8 minutes:

.. code-block:: text

   before:  setup -22.07 ps (TNS -97.7 ps), hold -2.90 ps
   repair_design: 55 slew violations, 84 buffers in 55 nets, 10 resized
   repair_timing -setup: 3 endpoints from -9.9 ps (after the slew repair) to +5.0 ps, 1 gate resized
                         (worst endpoint g_lane[0].u_lane.l3_hdr[15], then a split gate's enable)
   repair_timing -hold (margin 3 ps): 16 endpoints from -2.9 ps to +3.2 ps, 16 buffers
   111 cells new or moved, 116 nets unrouted; 122,268 cells held in place

Its incremental detailed route did not work. ``free_pin_access`` cleared
the wires of 4,369 more nets from the 768 cells with pins on unrouted
nets, pin access passed without DRT-1231 (11 minutes), and the first
iteration then counted 2,289,839 violations at 40% and 3,702,338 at 60%,
with 25 GB in use; it was stopped there. The router had read 1,432,758
guides and assigned tracks to 1,055,588 wires, as for the whole block:
the database keeps the global-route guide of every net, routed or not. A
retry that cleared the guides of the 118,601 nets that still had wires
(138,102 guides read, 102,994 wires assigned) counted 2,292,746 violations
at 30% of its first iteration and was stopped too. So the guides are not
the whole cause; what the router counts there (the violation table comes
only at an iteration's end) is not known. A third attempt ran the repair
and the detailed route in one session on 3 threads, as the incremental
flow of OpenROAD expects; its router also assigned tracks to all 1.05
million wires, and it was stopped after 50 minutes at 10% of its first
iteration, before any count, to free the machine for the route below.

Route of every net
------------------

The mop-up route now lays every net again from the global routes that the
repair session updated (commit 8a24403), in one attempt. The clean checkout
was moved to that commit over its kept build: the stage keys reused
synthesis to detailed routing, and ``make signoff NUM_CORES=12`` redid the
repair (the same 116 nets as before, 8 minutes with the extraction) and the
route:

.. code-block:: text

   eco_route: every net unrouted (122970)
   [INFO DRT-0157] Number of guides:     1432758
   violations after iterations 0 to 11: 77,213  22,573  20,291  1,862  756  339  227  157  100  45  3  0
   [INFO DRT-0267] cpu time = 17:20:48, elapsed time = 01:52:16, memory = 17935.23 (MB), peak = 20120.09 (MB)

The finish (fill, extraction, final report and GDS merge) took 20 minutes
and the hand-off views 11.

Sign-off
--------

``signoff run signoff/pme.toml -j 12 --record`` on the routed block took
1:55 (routing's tiled check was the last to end). Verdict SIGNOFF FAIL: the rows of ``signoff/pending`` under which
nothing failed any more (equiv, gatesim, power, clocks) count as failures
until removed, and four checks miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Run of 4e8b6e2
     - This run
   * - setup, both modes, SS to FF
     - -15.3 ps (5 endpoints)
     - met
   * - hold, both modes
     - -25.8 ps at FF (75 endpoints, all SI)
     - -41.6 ps at FF, -34.5 at TT, -25.0 at SS, one endpoint
   * - slew, SS / TT / FF
     - 1,448 / 677 / 715 pins, worst 634 ps
     - 132 / 87 / 90 pins, worst 507 ps
   * - port buffers
     - 16 scan ports
     - met
   * - clock-pin slew at TT, port-register skew
     - 270 ps (2,857 pins over 60 ps); skew met
     - met
   * - equiv, gatesim
     - one pass-through bit cut; every final-netlist run fails
     - pass
   * - power
     - not measured
     - 125.9 mW (workload activity)
   * - static IR drop, VDD / VSS
     - not measured
     - 11.94% / 12.45% (at most 2.5%)
   * - rtl
     - 3 registers without partner
     - 959 registers, 304 macro inputs
   * - DRC (80 of 400 windows), LVS, routing, structure, crossings
     - pass
     - pass

.. code-block:: text

   fail hold/func/FF: -0.041588 ns (at least 0), g_lane[1].u_lane.l0_hdr[17]$_DFF_P_/QN to
        g_lane[1].u_lane.g_way[1].u_table.u_macro/raddr_in[5]; 1 of 47359 endpoints miss
   fail slew/func/SS: 132 pins over; worst u_window.g_entry[2].old_frame[4]$_DFF_P_/SI 0.5069 ns (at most 0.32)
   fail drop/VDD: 11.943 % (at most 2.5), 75.2 mV at g_lane[2].u_lane.g_way[0].u_table.u_macro (141.241, 16.08)
   fail registers: 959 of 21970 registers' next states differ from the RTL

The hold miss is one path: the launching lane register hangs behind a
split lane clock gate on the macro tree and is clocked at 207 ps at FF,
the SRAM at 273 ps, and the SRAM asks for 50 ps of hold. The mop-up
repair had put +3.2 ps there against the routes of the first detailed
route, and the slew misses had been repaired on those routes too: routing
every net again moved the wires that the repair had been sized for. The
repair after routing and a route of every net are therefore no closure
step, and the next build has to reach detailed routing with margins that
the routed block keeps (setup, hold and slew), or route only the changed
nets. The IR drop is the grid's (record "Power grid for static IR drop").

The RTL comparison fails because synthesis of this RTL merged the 128
constant-address writes of ``slot_state`` into 32 memory words of 12 bits
(``mem.json``: 32 x 12, against 128 x 3 in the synthesis of 4e8b6e2), so
the registers are named by word and bit and have no partner in the RTL.
The synthesised netlist fails the same way (957 registers, checked with
``signoff run --only rtl`` on ``1_synth.odb``). With ``slot_state`` as a
packed array the comparison of the synthesised netlist passed every item
and the bench's design check passed, but synthesis gave 102,296 cells
(17,368.6 um2, 141 um2 more), and the floorplan check at global placement
read 55.0% utilization against its bound of 55% (target 52% plus 3
points). The change was therefore not made in this session.

Own checks
----------

The project's checks on the final database, after sign-off:

.. code-block:: text

   pass: SLVT share 10.7% (at most 32%)
   pass: core aspect ratio 1.5982 (1.6 within 1%)
   pass: utilization 52.05% (52% within 0.5 points)
   pass: no shape on M8, M9, V7, V8
   chain  0  clk_core  length  1427  polarity inverted (1427 inverting stages)  checked 202 bits  pass
   ... every one of the 16 chains passes (1,427 or 1,428 flops on clk_core, 1,152 on clk_fab)
   gate: pass, 300 clk_core cycles, no control output unknown after reset
   clk_core  registers   19985     362.5     412.8     452.8      90.3      60.3         2         0   (SS, func)
   pass: no layer above M7, all 3641 port bits have a pin, VDD and VSS on M7
   pass: at SS the view is within 6.9 ps of the block without derates on 3 arcs
   pass: at TT the view is within 4.6 ps of the block without derates on 3 arcs

The faults of the SLVT, outline, layer, scan-shift and four-state checks
failed for their planted reasons. The restitch's planted fault did not:
``make check_faults`` runs the restitch again on the tree database, and
that database had been restitched already, so the restitch stopped on a
Tcl error (``invalid command name "NULL"``, its port nets existed) before
its own check could report FLW-0854, and the make target failed there.
Since cb36b52 the tree step writes the database from before the restitch
for that test; not yet rebuilt. The floorplan, stage-key and abstract
faults, which come after it in the target, were run by hand on the same
build and failed for their planted reasons. The clock report lists every
sink at each corner and mode; it is not a pass or fail check, since the
specification's clock-slew limit (60 ps at TT at the sinks) is sign-off's,
which passed.

Placement padding trial (not taken)
-----------------------------------

The crowded band between the north macro row and the centre (y = 90 to
110 um, 75 to 93% of the cell area in 10 um bins at global route, 57% for
the core) was not changed by the split. A trial from this run's
input-placed database with a global-placement padding of one site each
side and a density of 0.70 (to reserve room for the 21% of cell area that
the repairs, the tree and the hold buffers add after placement), through
the tree and global route on 3 threads, moved the peak rather than lowering
it (bins of 84 to 94% at y = 100 and 120 um), with overflow 138 against
139, setup before the repair at global route -10.4 ps against -1.6, 69 um2
more of tree buffers and 137 more gate copies. It is not taken.
