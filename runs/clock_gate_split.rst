Clock gate split
================

Why detailed routing of "Closure run 1" (7e5e08a) did not converge, why its
tree needed 8,290 hold buffers, and the change that followed: each clock
gate whose registers spread over the die gets a copy for each group of them
(flow/clock_gate_split.tcl, commit 6130d2a). Judged on the databases of
closure run 1, with one tree-and-route trial; not yet through sign-off.

Where detailed routing stalled
------------------------------

The router's reports after iterations 5, 10 and 15 of closure run 1 place
the remaining violations in one spot. Violations by 10 um bin (lower-left
corner of the bin, um):

.. code-block:: text

   after iteration 5:  309 at (150,100), 108 at (150,90), 38 at (160,100), 35 at (80,110)
   after iteration 10:  72 at (150,100),  21 at (150,90), 10 at (160,90),   6 at (160,100)
   after iteration 15: all 23 within x 157.8 to 159.3, y 99.4 to 108.6

   e.g. Metal Spacing, M3: clknet_4_13__leaf_u_ctrl.g_slot_frames[35].frames_clk and VSS
        Metal Spacing, M4: VDD and clknet_4_13_0_u_ctrl.g_slot_frames[119].frames_clk

Cell area over 10 um bins of the global-route database (5_1_grt.odb) gives
57% for the core but 75 to 87% in the band y = 80 to 110 um between the
north and south macro rows, with the peak at x = 60 to 180 um. In the 30 x
35 um window at x = 140 to 170, y = 80 to 115 (slot frames 4, 20, 36, ...,
116 and ``migration_ctrl``'s read multiplexers):

.. list-table::
   :header-rows: 1

   * - Cells in the window (um2, share of 1,050 um2)
     - after placement
     - after the tree
     - after global route
   * - registers
     - 396.2 (37.7%)
     - 396.2 (37.7%)
     - 396.2 (37.7%)
   * - clock-tree buffers
     - 0
     - 151.4 (14.4%)
     - 151.4 (14.4%)
   * - hold buffers
     - 0
     - 20.5 (2.0%)
     - 25.2 (2.4%)
   * - other logic and taps
     - 249.9 (23.8%)
     - 262.4 (25.0%)
     - 262.7 (25.0%)

Why the gated branches cost so much
-----------------------------------

The placer lays the slot frames out by bit, beside each bit's 128-way read
multiplexer, which is the right order for the data. The 88 registers behind
each slot-frame clock gate then span 208 to 213 um of the 241 um core
(the lanes' gates about 51 um). The tree builder gives each such branch
an H-tree of its own across the die: in closure run 1, the gated net of
slot frame 119 had tree buffers up to level 4 (``clkbuf_4_5_0_...``) under
its one gate, four buffers from the gate to a register.

Hold before repair, from the tree database of closure run 1 (FF, placement
parasitics, both clocks propagated, hold margin 10 ps as the flow repairs):

.. code-block:: text

   SI pins, previous register on the same leaf net:      15,756, all at +10 ps or more
   SI pins, previous register on another leaf net:        6,531: 18 below -20, 91 at -20 to -10,
                                                           644 at -10 to 0, 848 at 0 to 5, 904 at 5 to 10
   D pins below +10 ps:                                   2,235 (1,828 below 0)
     u_pass.m2h_first and h2m_first (576 each), lane l0_hdr (320, worst -43.7 ps),
     u_inval.ack_seq_in (256), lane rsp_hdr (151), slot-frame mask (107), ...

The worst D-pin path is an input port (``lane2_req_hdr[40]``) into a lane
header register behind the lane's ``l0`` gate: the input delay counts from
the port registers' mean clock arrival (191.6 ps), and that register is
clocked at 234.4 ps, 43 ps later, through the gate and three more tree
levels.

The split
---------

After global placement, the registers on each gate's output are split by
recursive bisection at the median of the wider side into groups whose
bounding box is at most 40 um on its larger side; every group past the
first gets a copy of the gate (same clock, enable and test enable) at its
centre, and the gate itself moves to the first group's centre. The copies
are made before the scan-enable and test-mode trees, so the test-mode tree
takes their test-enable pins. With the gated nets local, the tree builder's
fanout limit of 8 for the leaves is dropped again.

Trial: the global-placement database of closure run 1 with the split run on
it, then resize, detailed placement, tree and the flow's global route and
repair, on 3 threads. The trial left the copies' test-enable pins on the
existing test-mode leaves (the flow builds that tree after the split), so
its resize added 491 buffers where the build of 7e5e08a added 6; the clock
figures are not affected by that.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure run 1 (7e5e08a)
     - split trial
   * - clock gates
     - 168
     - 1,544 (1,376 copies)
   * - clock-tree buffers after the tree
     - 5,388, 1,118.2 um2
     - 6,115, 1,077.8 um2
   * - gate area
     - 44.1 um2
     - 405.2 um2
   * - hold endpoints / hold buffers at the tree
     - 5,019 / 8,290 (604.3 um2)
     - 3,972 / 6,955 (507.0 um2)
   * - global route before its repair, setup / hold
     - -5.8 / -23.2 ps
     - -5.9 / -11.2 ps
   * - hold buffers at global route
     - 700
     - 12
   * - global-route overflow (M2, M4, M5, M6, M7)
     - 248 (120, 50, 2, 74, 2)
     - 132 (89, 31, 0, 12, 0)
   * - global-route demand
     - 2,604,082
     - 2,434,022
   * - after the repair at global route, setup / hold
     - +0.7 / +3.9 ps
     - +0.2 / +8.0 ps
   * - clock-pin slew at TT from the global routes
     - 493 pins over 60 ps, worst 172.7 ps
     - none over 60 ps, worst 42.4 ps
       (``g_lane[2].u_lane.rsp_hdr[7]``)

Cell area in the crowded window stayed about the same (clock buffers 105.0
um2 in place of 151.4, the copies of the gates and their enable buffers in
their place), so the split lowers the overflow and the hold repair rather
than the local density. The split of far leaves of 36e593b
(flow/clock_leaves.tcl) found no leaf to split in the trial and stays as a
guard.

Sign-off on the trial database
------------------------------

``signoff run signoff/pme.toml --only equiv,structure,crossings`` on the
trial's global-route database (as the final database, -j 2):

.. code-block:: text

   PASS  crossings
   FAIL  structure    5 of 7 items passed, 81 s
         fail undriven: 16 undriven nets and pins ...: hold30842.A, hold35565.A, ...
         fail drivers: 16 nets with drivers that can fight ...: scan_in[0], scan_in[10], ...
   FAIL  equiv        6 of 7 items passed, 147 s
         fail pending/*: nothing fails under the pending row pme:equiv: remove the row

The gate copies are proved equal to the synthesised netlist: every equiv
item passed, and only the stale pending row failed. The structure failure
is not the split's: the restitch's scan input buffers (c52bfbe) left each
scan input port on a new net while the net that it had fed kept the port's
name, so the written netlist drove a net named ``scan_in[0]`` from the
buffer and left the port unconnected. Fixed in ee2bf95 (the port's net keeps
its name); that fix was checked on the tree database of 7e5e08a with its
port buffers undone, not yet by sign-off.

What is not known yet
---------------------

- Sign-off and the clock report of a build with the split. Record
  "Closure run 2" (clean checkout of ee2bf95) routed such a build to no
  violation in 14 iterations; its mop-up route was stopped before sign-off.
- The lane gates (about 51 um) were split too, into two groups each; the
  window entries' gates into groups of 2 to 14 registers.
