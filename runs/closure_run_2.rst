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
only at an iteration's end) is not known yet, and the mop-up route stays
the open item of this run. The routed block before the mop-up
(5_3_fillcell.odb, no violation) and the repaired database (5_4_eco_grt.odb)
are kept in the run's folder.

Not run: the finish, the hand-off views, sign-off and the project's own
checks on this build.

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
