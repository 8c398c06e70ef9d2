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
