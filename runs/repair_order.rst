Repair before detailed routing
==============================

The clean-checkout run of 4e8b6e2 (record "Clean-checkout sign-off run")
repaired timing only after the tree, with placement parasitics, and left the
rest to a repair on the routed block. We moved the repairs ahead of detailed
routing, built the scan-enable tree by script and changed the tree's leaves.
These were judged on the databases of that run (4 threads) before the next
full build.

Clock-pin slew is not visible after the tree
--------------------------------------------

Sign-off measured 270.1 ps of clock-pin slew at TT on 2,857 register clock
pins. The same tree, read at TT from the tree step's placement estimate
(M5 resistance for clock wires), showed none of it. From the global routes
it showed slightly more than sign-off:

.. list-table::
   :header-rows: 1

   * - Parasitics at TT, tree of 4e8b6e2
     - Worst clock-pin slew (ps)
     - Pins over 60 ps
   * - Placement estimate, after the tree
     - 29.8
     - 0
   * - Global routes
     - 317.6
     - 3,010
   * - Sign-off, extracted
     - 270.1
     - 2,857

The worst leaf net (``clknet_3_0_0_u_ctrl.g_slot_frames[44].frames_clk``)
drives 10 sinks from one BUFx12f over 92 x 43 um. In the routed block it
carries 35.7 fF and 5.9 kOhm of wire, 86 of its 125 segments on M2 and M3
near the pins. The tree builder ends a branch at 15 sinks by default, and
sink clustering (size and diameter) applies only to the three large nets,
not to the 168 gated slot-frame branches of 88 registers each
(``CTS-0032 Stop criterion found. Max number of sinks is 15``, 171 times).
A cluster size of 10 and diameter of 20 um therefore changed nothing there.
A fanout limit set for the tree step binds the builder's stop criterion:

.. code-block:: text

   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.
   [INFO CTS-0098] Clock net "u_ctrl.g_slot_frames\[44\].frames_clk"
   [INFO CTS-0102]  Path depth 4 - 4

The tree then has 5,500 buffers instead of 2,844, each gated branch one
level deeper. ``flow/cts_pre.tcl`` sets the limit to 8 and
``flow/cts_post.tcl`` lifts it before repair. Tree slew is judged from the
global routes from now on.

Repair at global route
----------------------

``flow/global_route.tcl`` now routes, repairs slew, capacitance, setup and
hold from the global routes at SS and FF, legalizes only new and resized
cells with the others locked, and routes the moved nets again. Three
findings on the tree database of 4e8b6e2:

- With ``global_route -start_incremental`` open during the repair,
  ``repair_design`` took 40 s for every 1,000 nets (80 minutes for the
  block). Opened only around legalization, the whole repair took 3 minutes
  for ``repair_design`` (180 buffers on 94 nets), under a minute for setup
  and 4 minutes for hold, and legalization with the incremental route 9 s.
- A hold margin of 25 ps found 20,228 endpoints to mend, nearly every shift
  path. The global routes read the worst hold at FF as -26.2 ps, and
  sign-off read -25.8 ps on the routed block, so the estimate needs little
  margin. At 8 ps the repair mended 376 endpoints with 141 buffers.
- The scan-enable pins of the pass-through registers kept 618 ps of slew
  after ``repair_design`` there (``report_check_types -max_slew``). The
  repair does not rebuild a chain of buffers that it placed itself, so the
  tree is now built by ``flow/scan_enable_tree.tcl`` after global
  placement: recursive bisection of the 22,235 scan-enable pins into groups
  of at most 24, one BUFx4f a group and BUFx12f above in groups of 12, four
  levels (1,024, 128, 16 and 2 buffers).

The repair after detailed routing stays as a mop-up with a margin of 3 ps,
and skips routing when it changed no net.

.. list-table::
   :header-rows: 1

   * - Tree database of 4e8b6e2, global routes
     - Before repair
     - After repair (margin 8 ps)
   * - Setup WNS (ps)
     - -125.8
     - -37.8
   * - Hold WNS (ps)
     - -26.2
     - +8.0
   * - Overflow
     - 105
     - 105
   * - Stage time
     - 6 min (route only)
     - 16 min

The setup figure after repair is the scan-enable path to the pass-through
registers, which only the flow times (it leaves ``scan_en`` free), through
the old chain of placement buffers with fanouts of 83, 90 and 104 and 290 ps
of slew at SE. Every functional path met.

Not checked here: detailed routing of this database, and the sign-off of the
new tree. Both come from the next full build.

In the full build
-----------------

The clean-checkout ``make signoff`` of 7e5e08a (record "Closure run 1")
built the new trees and repaired at global route:

.. code-block:: text

   scan_enable_tree: scan_en, 22287 pins, 564 buffers of placement removed, new buffers by level from the loads up: 1024 128 16 2
   [INFO RSZ-0034] Found 3 slew violations.            (repair after placement, was a chain per band)
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.   (171 times)
   [INFO RSZ-0032] Inserted 8290 hold buffers.         (after the tree, 7,589 in 4e8b6e2)
   grt: 23:40:31 routed                                (overflow 248, WNS -5.8 ps, hold -23.2 ps)
   [INFO RSZ-0046] Found 736 endpoints with hold violations.
   grt: 23:53:32 legalized with 120374 cells held, moved nets routed
   worst slack max 0.70
   worst slack min 3.93

Read from the global routes at TT, the new tree has 493 register clock
pins over 60 ps and a worst of 172.7 ps, against 3,010 and 317.6 ps for
the tree of 4e8b6e2.

Spread leaves behind the clock gates
------------------------------------

The 493 pins left over 60 ps sat on 139 nets, nearly all leaf nets of the
gated slot-frame branches. Their sinks were few (6) but far apart and far
from their buffer:

.. code-block:: text

   worst ps  pins over  sinks  span (um)      driver      net
    172.7        6        6     35.1 x 10.5   BUFx8       clknet_4_12__leaf_u_ctrl.g_slot_frames\[0\].frames_clk
    166.3        2        6    133.4 x 24.6   BUFx8       clknet_4_5__leaf_u_ctrl.g_slot_frames\[104\].frames_clk
    162.5        1        6    147.3 x 24.0   BUFx8       clknet_4_9__leaf_u_ctrl.g_slot_frames\[8\].frames_clk

The tree builder clusters sinks only on nets of more than 200 sinks, so a
gated branch of 88 registers is a plain H-tree, and where its registers
bunch in a few places the leaves take the nearest free sinks wherever they
are. ``flow/clock_leaves.tcl`` now runs first in ``flow/cts_post.tcl``: a
leaf net behind a clock gate that reaches a register more than 45 um from
its buffer is split by bisection into groups no wider than 20 um, each
driven by a buffer of the leaf's master at its centre. On the tree database
of the full build (before repair) it split 416 nets with 1,189 buffers, and
the global routes then left one net with pins over 60 ps at TT, against
139. The split registers are clocked one buffer later, and the repair after
the tree and at global route takes the skew.

We then ran the tree and global-route steps of 36e593b, with the split in
place, on the placement of 4e8b6e2 (3 threads). The split took 444 nets and
1,321 buffers, the repair after the tree inserted 9,100 hold buffers
(8,290 in the full build of 7e5e08a), and the first global route
overflowed by 301. After the repair at global route (700 hold buffers),
no register clock pin read over 60 ps at TT from the global routes. That
placement still had the old scan-enable chain, whose flow-only path read
-215.7 ps, so its setup figures say nothing. The split is not yet in a full
build.
