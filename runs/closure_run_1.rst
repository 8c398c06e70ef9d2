Closure run 1
=============

A clean-checkout ``make signoff`` of 7e5e08a (fresh clone, empty home, 12
threads) with the changes of the record "Repair before detailed routing":
scan-enable and test-mode trees built after global placement, a leaf
fanout of 8 for the tree, repair at global route, and a mop-up repair
after routing that frees the cells of changed pins from other nets' wires.
Two earlier starts of the same changes stopped early: 88b1ba9 was stopped in
synthesis to take the faster repair at global route, and 75a274a stopped
after global placement on a setting of the scan-enable script that the
flow's hook procedure could not see (``can't read "::tree_leaf_loads"``).

The run was stopped in detailed routing, at its 17th iteration, before
sign-off, when the session ended. Its sign-off figures are therefore not measured.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 7:11
     - 100,990 cells, 17,226.8 um2 (the constant-one registers kept)
   * - Floorplan
     - 5:19
     - as frozen
   * - Global placement
     - 24:31
     - scan-enable tree of 22,287 pins: 1,024, 128, 16 and 2 buffers,
       replacing 564 of placement's
   * - Resize and detailed placement
     - 13:09
     - 3 slew violations repaired (a chain per band before)
   * - Tree and repair
     - 13:37
     - 5,357 tree buffers, leaf fanout 8 (171 branches); 8,290 hold buffers
       for 5,019 endpoints; 20,805 um2, 57%
   * - Global route and repair
     - 16
     - overflow 248 (105 in 4e8b6e2); before repair setup -5.8 ps, hold
       -23.2 ps; 199 slew buffers, 700 hold buffers; after it setup +0.7
       ps, hold +3.9 ps, no slew or capacitance violation
   * - Detailed route
     - over 2:52 (stopped)
     - 23 violations after iterations 15 and 16, of at most 30; 1,526,415 um
       of wire

Detailed routing started from 83,029 violations after the first iteration,
against 71,421 in 4e8b6e2, with the extra hold and tree buffers and an
overflow of 248 at global route:

.. code-block:: text

   violations after each iteration, 0 to 16:
   83029 25609 24392 2874 1052 646 476 387 221 171 111 72 56 39 35 23 23

   Viol/Layer          M2     V2     M3     V3     M4
   CutSpcTbl            0      0      0      1      0
   EOL                  0      0      2      0      0
   Metal Spacing        0      0      3      0      1
   Short                4      1      1      0      1
   eolKeepOut           3      0      6      0      0

.. image:: layout_closure_run_1.png
   :width: 600

The picture is the placement after the repair at global route
(``make picture PICTURE_STAGE=5_1_grt``), registers coloured by unit as in
the README. ``migration_ctrl`` (orange) spreads over most of the core, and
with it the registers of each slot's frames, which is why a gated branch of
88 registers spans up to 150 um.

What it showed
--------------

- The scan-enable tree closed the slew of the bands at placement, and the
  repair at global route left no slew or capacitance violation and met
  setup and hold against the global routes.
- The leaf fanout of 8 left 493 register clock pins over 60 ps at TT from
  the global routes (3,010 for the tree of 4e8b6e2). The split of spread
  gated leaves, now in 36e593b, takes that to none (record "Repair before
  detailed routing").
- More buffers cost routing time. Detailed routing ran for 2:52 on 12
  threads without converging, against 1:47 on 10 threads and 9 iterations
  in 4e8b6e2. The tree added 2,500 buffers, the hold repair 700 more than
  there, and the global route overflowed by 248 instead of 105; the last
  violations sit on M2 and M3. Routing time is the next thing to bring
  down, at its cause: the hold buffers of the shift paths (8,290 after the
  tree) and the extra tree buffers in the crowded centre.

Not run: the mop-up repair after routing, finish, the hand-off views,
sign-off and the project's own checks on this build.
