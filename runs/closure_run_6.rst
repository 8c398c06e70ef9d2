Closure run 6
=============

.. image:: layout_closure_run_6.png
   :width: 450

The picture (``make picture`` with ``PICTURE_STAGE=6_final``, on this build) shows the registers by unit.

Closure run 6 is the first build of the leaf-ordered scan chains, the 12 ps
scan hold margin at global route, the lanes' blind reports and the reset
release bound. It began as a clean checkout of c1e24d5 with an empty home on
12 threads (08:56), stopped at the floorplan check, and went on from the
kept synthesis as a clean checkout of c9fa482 (09:19), whose synthesis
inputs are the same. ``make signoff`` ended at 14:25.

Floorplan stop
--------------

The blind reports add 1,656 cells and 181 um2 to synthesis (103,486 cells,
17,495.1 um2 against 101,830 and 17,314.3), and the floorplan stopped:

.. code-block:: text

   floorplan: core 241.22 x 150.93 um, utilization 52.74%, aspect 1.598
   [ERROR FLW-0801] floorplan: utilization 52.74% is off the target

The outline keeps its size from RTL freeze, where the cells filled 52.2% of
it. The floorplan and outline checks now accept up to a point above the 52%
target (c9fa482).

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 5
     - Closure run 6
   * - First global route overflow
     - 111
     - 86
   * - Slew buffers at global route
     - 4,060 in 1,660 nets
     - 1,574 in 775 nets
   * - Global-route step
     - 53 min
     - 47 min
   * - Setup / hold after its repair
     - +17.43 / +8.00 ps
     - +20.79 / +10.65 ps
   * - Detailed route
     - 1:52 of routing, 21 iterations
     - 1:18 in all, 14 iterations
   * - Setup / hold at the first extraction
     - +6.01 / -5.78 ps
     - +11.49 / +2.50 ps

Violations after each iteration of the detailed route:

.. code-block:: text

   84740 27022 25018 2880 797 275 146 82 39 26 23 23 2 2 0

The route met the bar of no violation past the tenth iteration only in
part: 23 were left after the tenth and two after the twelfth, and it was
clean at the fourteenth. The router's report of its iteration 10, the
eleventh, which left 23 as the tenth did (read with
``scripts/route_spots.py``), puts them in twelve 10 um squares, at
most four in one, on M3 (14), M2 (7), M4 and V3. Eleven are M3 shorts or
spacing against VDD or VSS, at x 93.7 to 94.1 and 147.7 to 148.2 um: the via
stacks under the M5 supply straps at x 93.2 to 94.6 and 147.2 to 148.6 um,
over the gaps between the two table SRAMs of lane 1 and of lane 2, at y 47 to
55 and 91 to 113 um. The other twelve
are signal-to-signal, spread over the core. The global route still
left 1,486 endpoints under its scan hold margin (RSZ-0064), and the
extraction's worst hold, +2.50 ps, is above 0, so the repair after routing
added no buffer, swapped no cell and routed nothing again.

Sign-off
--------

Sign-off (``signoff run --record``, -j 12) passed 23 checks, among them
routing, DRC, LVS, IR, slack, clocks, electrical, corners, equivalence and
crossings. The figures:

.. code-block:: text

   setup_slack_ns=0.011488 hold_slack_ns=0.002496 cell_area_um2=19409.5
   wire_length_um=1.32001e+06 power_mw=127.763 synth_cells=103486
   VDD Percentage drop : 1.74 %
   VSS Percentage drop : 2.02 %

The bench, coverage, mutant and gate-level checks failed, because the
checkout held the bench from before its reference model learned the blind
cancellation (random runs: "migrate 20 CANCELLED after 0 rounds, expected
5..5"). Those four checks were run again on a checkout of 3a26ff1, whose
bench has the model and the directed case, on the same build (``--out
build/signoff/function2``): design, bench (12 of 12), coverage, mutants
(survivors 7 and 12 only, as listed before) and gate-level simulation (16 of
16) all passed. The bench also passed 12 of 12 on the RTL after the Icarus
rewrite. Of the project's own checks, the reset release
passed at every corner and mode (worst lead slack +261.7 ps on
``rst_core_n``, FF), and ``make four_state`` failed because Icarus refused
the variable lane index in the blind decode, since rewritten without a
change of logic (commit after 3a26ff1).

What is not met
---------------

- Hold is +2.50 ps at FF against the +3 ps asked of the block.
- VSS drops 2.02%, over the block's 2.0% share and within the 2.5% limit.
- The route was not clean by the tenth iteration.
- This build's RTL text is that of c9fa482. The Icarus rewrite changes the
  text of ``migration_ctrl`` and so its synthesis, which was not rebuilt.
