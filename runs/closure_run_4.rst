Closure run 4
=============

A clean checkout (fresh clone, empty home, 12 threads) of 74f2c69: the
first build with the M2-to-M5 supply stacks at four cut columns (763e013)
and the calibrated estimate at global route (layer capacitances scaled by
1.15, slew margin 35%, 74f2c69; record "Closure run 3", estimate
calibration). ``make cts NUM_CORES=12`` started at 20:47; the checkout was
moved during placement to 234149f, whose only flow change is the naming of
the clock-leaf group buffers (tree stage), and later to the record commits
that followed (``scripts/stage_stamps.py keys`` equal before and after
each move). The stages were started as make targets one after another
(tree, then global route, then detailed route), so that the session's
runs ended between stages; a slip in the second target's path cost ten
minutes between the tree and global route.

.. image:: layout_closure_run_4.png
   :width: 600

The picture shows the detailed-routed block before the repair after
routing, registers coloured by unit (``make picture
PICTURE_STAGE=5_3_fillcell`` on the run's build).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 6:14
     - 101,830 cells, 17,314.3 um2 (as closure run 3)
   * - Floorplan
     - 5:16
     - as frozen; M2-to-M5 stacks at four cut columns
   * - Global placement
     - 19:04
     -
   * - Resize and detailed placement
     - 13:19
     - 158 slew violations repaired with 488 buffers; 20,202 um2, 55%
   * - Tree and repair
     - 18:06
     - 2 leaf nets split (8 buffers, named ``clkbuf_*``); 8,044 hold
       endpoints, 11,539 hold buffers; worst hold +15.2 ps against 16;
       21,487 um2, 59%
   * - Global route and repair
     - 56:12
     - overflow 191 (closure run 3: 355); on the scaled estimate before
       repair setup -58.2 ps, hold +4.2 ps, 1,696 slew violations at the
       35% margin; 3,848 slew buffers in 1,625 nets (45 minutes of the
       step), 8 setup buffers and 5 threshold-voltage swaps, 132 hold
       buffers; after legalization setup +19.4 ps, hold +11.4 ps, no slew
       or capacitance violator
   * - Detailed route
     - 2:13:02
     - no violation after 20 iterations (closure run 3: 1 left after 30);
       pin access 11:53, routing 1:56:44; 1,466,046 um of wire, 1,704,549
       vias, peak 21.3 GB

Global route
------------

The first global route overflowed on 191 edges (closure run 3: 355), M3
has 1,308,491 tracks' worth of resource against 1,287,190 with the full
stacks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              868566        456680           52.58%             3 /  0 / 104
   M3             1308491        615383           47.03%             0 /  2 /  2
   M4             1042371        550358           52.80%             2 /  0 / 37
   M5              992327        300575           30.29%             0 /  1 /  1
   M6              818858        501052           61.19%             2 /  0 / 47
   M7              868707         59656            6.87%             0 /  0 /  0
   Total          5899320       2483704           42.10%             7 /  3 / 191

On the scaled estimate it read setup -58.2 ps and hold +4.2 ps before
repair (TNS -824 ps).

Detailed route
--------------

Violations after each iteration: 91,959, 31,624, 29,097, 3,807, 1,289, 551, 293, 169,
140, 110, 65, 28, 28, 3, 3, 3, 1, 1, 1, 0. The first five iterations took
about as long as closure run 3's (24:54, 27:03, 21:44, 12:33, 4:54); the
tail ended at the twentieth, where closure run 3 kept one M3 short against
a supply stack's pad from the seventeenth to the thirtieth.

Repair after routing
--------------------

``make gds NUM_CORES=12`` over the kept build at 01:13 reused every stage
to detailed routing and ran the repair after routing. From the first
extraction (OpenRCX, SS for setup, FF for hold, the flow's constraints):

.. code-block:: text

   worst slack max 13.77
   worst slack min 0.12
   tns max 0.00
   [INFO RSZ-0098] No setup violations found
   vt_hold: 1 swaps in 2 passes, 2 endpoints left under 3 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 1 cells swapped for another flavour
   eco: 2 cells new or moved, 0 nets unrouted
   eco_route: 6 nets without wires
   eco_route: every net unrouted (132670)

The slew repair found nothing, and setup needed no swap: the calibrated
estimate held through routing (closure run 3 at this point: setup -32.6
ps and 17 slew nets). Hold was met everywhere (+0.12 ps worst, at
``u_ctrl.g_slot_frames[12].mask[14]`` D), but two endpoints lay under the
mop-up's hold margin of 3 ps; one threshold-voltage swap did not lift them
within the 10 ps of setup that each swap keeps, so two hold buffers went
in. Their nets lost their wires inside the repair (the count of nets that
it unrouted itself reads 0), and the route after repair found six nets
without wires and started the route of every net, about two hours. It was
stopped at 01:25, since it could not end before the session's runs had to
stop; the stage keeps no result, so the next start of ``make`` repeats the
repair.

Whether the route of every net is worth 3 ps of hold margin on two
endpoints is the open decision: the margin stands for the difference
between this extraction and sign-off's, which has not been measured on one
database, and without the two buffers the block goes to sign-off at +0.12
ps.

Two more attempts at the repair after routing
---------------------------------------------

With hold buffers only for negative slack (33ac66b), the
repair at 01:29 read the same slacks, made the same single hold swap and
no buffer (``eco: 0 cells new or moved, 0 nets unrouted``), yet the route
after repair found two nets without wires and started the route of every
net, which was stopped. The two nets are the input and output nets of the
swapped buffer ``place24635`` (``u_ctrl.g_pair[0].pair_word[39]`` and
``net24634``, to the table SRAMs' ``wdata_in[39]``); the routed database
before the repair had no net without wires. A cell swapped while the
incremental global route is open loses its nets' wires to the global
router, so a swap does not keep every wire here, as the flow assumed;
closure run 3's 18 swaps account for the 66 nets beyond its 25 changed
ones in the same count.

Moving the swaps before the incremental global route (a third attempt, on
the saved extraction, ``ECO_REUSE_SPEF=1``) stopped the slew repair that
followed with RSZ-0074 (no tree from the global routes for pin
``_163811_/Y``, net ``_030593_``: one of two pins found), so that order was
reverted. The repair after routing stays as committed: one swap, no
buffer, and the route of every net for the swapped cell's two nets,
unless their wires can be kept.

A fourth attempt (e051616) keeps the swaps ahead of the incremental global
route and runs the slew and capacitance repair inside it only when the
extraction shows a violation (here none). On the saved extraction it made
the same single hold swap, found no hold violation at a margin of 0,
changed no net and left no net without wires; the route after repair put
the fill back and the stage was recorded at 01:53, 4 minutes after its
start:

.. code-block:: text

   vt_hold: 1 swaps in 2 passes, 2 endpoints left under 3 ps
   eco: 0 slew and 0 capacitance violations
   [INFO RSZ-0033] No hold violations found.
   eco: 1 cells swapped for another flavour
   eco: 0 cells new or moved, 0 nets unrouted
   eco_route: 0 nets without wires
   stage_stamps: eco recorded

Sign-off
--------

``make signoff NUM_CORES=12`` over the kept build at 61fdb06 started at
02:13. It reused every stage to the repair after routing, ran the finish
(17 minutes, to 02:30), then sign-off (``-j 12 --record``) beside the
views and the own checks, and ended at 04:06 with the sign-off command's
verdict:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2928 s
         fail rule/M6.W.2: 18 of 'Max. vertical width of M6 : 640nm' at (120.61, 105.66) in pme, (121.00, 106.62) in pme, (120.61, 125.66) in pme and 15 more; stock blocks have none
   PASS  slack        42 of 42 items passed, 1806 s
   PASS  ir           2 of 2 items passed, 3514 s
   PASS  routing      7 of 7 items passed, 3918 s
   SIGNOFF FAIL pme (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them equivalence, the RTL comparison,
gate-level simulation, slew and capacitance, the clock checks, power, IR,
LVS and routing. The own checks all passed, ``make check_faults`` whole
for the first time since closure run 2 (every planted fault failed for
its reason). The figures went to ``runs/signoff.csv`` (dded6d8).

.. list-table::
   :header-rows: 1

   * - Check
     - Closure run 2
     - Closure run 4
   * - Setup, SS
     - +6.7 ps
     - +13.8 ps (``u_ctrl.check_phase[1]`` to ``check_match[121]``)
   * - Hold, FF
     - -41.6 ps
     - +0.12 ps (``u_ctrl.command[70]`` to
       ``g_slot_frames[12].mask[14]``)
   * - Slew, SS / TT / FF
     - 132 / 87 / 90 pins over
     - 0 / 0 / 0, worst 296 ps against 320
   * - Clock-pin slew, TT
     - met
     - 43.7 ps against 60
   * - Port-register skew, SS
     - met
     - 48.5 ps (``clk_core``, against 62.5), 14.1 ps (``clk_fab``,
       against 50)
   * - Static IR drop, VDD / VSS
     - 11.94% / 12.45%
     - 2.00% / 1.93%
   * - Power, workload at SS
     - 125.9 mW
     - 127.4 mW
   * - RTL comparison
     - 959 registers unpaired
     - equal
   * - DRC (80 of 400 windows)
     - clean
     - 18 markers of M6.W.2
   * - Wire
     - 1,420,103 um
     - 1,466,439 um

M6 strap width
--------------

The 18 markers are the 20 M6 supply straps of the grid of c373f40, which
are 0.864 um tall across the whole width (7.056 to 234.168 um), against
the deck's maximum M6 width of 0.64 um. The IR trial of that grid ran no
DRC, and closure run 2 had the earlier 0.288 um straps. The deck's window
sample crossed 18 of them.

A wider strap is not legal on M6 at all, so each strap must become two.
Drawing them so in ``flow/pdn.tcl`` changes the floorplan's key and with
it every stage (about six hours), so the repair after routing cuts them
instead (``flow/grid_split.tcl``, a4e7419): each strap becomes two 0.4 um
straps 64 nm apart within its own outline, and its V5 and V6 arrays
become copies without the one row of cuts in the gap (13 to 12 rows of
V5, 11 to 10 of V6). No signal wire moves, since the new shapes lie
inside the old ones. 0.4 um is no multiple of 64 nm (M6.W.3), and the
script stops with FLW-0891 on a strap that has no such split (``make
check_grid_fault``). The floorplan's grid script still draws the wide
straps, and drawing the split straps there belongs to the next change of
the floorplan stage.

On a copy of the final database the script cut 20 straps and replaced
1,213 vias (973 of V5, 240 of V6). The eco stage ran again over the kept
build (the key of ``flow/eco_route.tcl`` changed): the same single hold
swap, no net without wires, then the cut. The flow's own IR analysis at
the finish read 2.48% and 2.67% against 2.47% and 2.65% before the cut.

Wire order and the GDS
----------------------

``make signoff`` on the cut block (bbf0c7d, 04:25) failed sign-off's LVS
25 minutes in, and was stopped:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1504 s
         fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 27.117 um, on M2 at 204.636 46.017 um, on M2 at 224.574 48.177 um, on M2 at 204.636 55.197 um, on M2 at 104.874 61.605 um and 11 more

The first point is a 3 nm M2 jog of net ``_003695_`` at the end of a
path. The detailed router writes it as a segment of its own (``NEW M2 (
128817 27117 0 ) ( 128820 * )``), and so did every database before the
repair after routing. The repair of a4e7419 extracted in its own session,
and OpenRCX orders each net's wire in place, so the database that it wrote
held the jog as the end of a longer path (``( 128889 * ) ( 128820 * ) (
128817 * 0 )``, written by ``write_def`` of ``5_4_eco_grt.odb`` against
``5_3_fillcell.odb``). KLayout's DEF reader drew 16 such paths short of
the database's shapes. Closure run 4's first sign-off had read its SPEF
from an earlier session (``ECO_REUSE_SPEF=1``), and closure run 2 routed
every net again after its repair, so neither met it.

The extraction now runs in a session of its own that writes only the SPEF
(``flow/eco_extract.tcl``, 47f6e63), and the repair reads it. The eco
stage and the finish ran again over the kept build, and ``make signoff``
of that database passed (record "Sign-off and first release run").
