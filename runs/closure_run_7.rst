Closure run 7
=============

.. image:: layout_closure_run_7.png
   :width: 450

The picture (``make picture`` with ``PICTURE_STAGE=6_final``, on this build) shows the registers by unit.

Closure run 7 is the build of release 1.1: ``make signoff`` of a clean
checkout of c5737a4 with an empty home, on 12 threads, in one start from
15:24:58 to 18:46:08 (3:21:10). Every stage, synthesis to the finish, was
built in that start (``stage_stamps: ... to be rebuilt: no stamp`` for all
eight). Its design is that of closure run 6 with the blind decode of
``migration_ctrl`` rewritten without a change of logic, so that Icarus
elaborates it. The commits after c5737a4 up to the release change only
``runs/`` and the README.

Synthesis and placement
-----------------------

Synthesis gave 103,173 cells and 17,493.5 um2 (closure run 6: 103,486 and
17,495.1): the rewritten decode maps to slightly different logic. The
floorplan read 52.74%, and the placed design 52.81% of the frozen outline
(``make check_outline``). Synthesis to the legal placement took 26 minutes.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 6
     - Closure run 7
   * - First global route overflow
     - 86
     - 81
   * - Slew buffers at global route
     - 1,574 in 775 nets
     - 1,702 in 818 nets
   * - Global-route step
     - 47 min
     - 40 min
   * - Setup / hold after its repair
     - +20.79 / +10.65 ps
     - +23.88 / +6.62 ps
   * - Detailed route
     - 1:17:39
     - 54:06
   * - Setup / hold at the first extraction
     - +11.49 / +2.50 ps
     - +39.70 / +2.21 ps

Violations after each iteration of the detailed route:

.. code-block:: text

   82115 24964 22703 2297 497 178 83 38 24 23 20 20 1 1 0

The route was clean at the fifteenth iteration, with 23 violations after
the tenth, so the bar of none past the tenth is not met again. The
router's report of its iteration 10, the eleventh (20 violations, read with
``scripts/route_spots.py``), has 18 on M3 and 2 on M2, at most three in one
10 um square. Eighteen are M3 shorts or spacing against VDD or VSS, at x
83.0 to 83.4, 94.1, 115.3 to 115.8, 126.2, 136.9 to 137.4, 158.5 to 158.9,
169.4 to 169.8 and 180.2 to 180.6 um: the 10.8 um pitch of the core's M5
strap pairs, whose stacks of VIA23 and VIA34 down to each M2 rail leave M3
and M4 pads under them (``flow/pdn.tcl``). They lie in the logic between the
SRAM rows, at y 29 to 55 and 101 to 119 um, none beside a macro. The two
on M2 are between signals at the same spot as one of them. So the last
violations of the route sit at the supply via stacks across the core, as
in closure runs 3 and 5, and not at one spot. The repair after routing found no
setup or hold violation at its extraction (``vt_hold: 0 swaps in 1 passes,
1 endpoints left under 3 ps``), changed no cell and routed nothing again.

Sign-off
--------

``signoff run signoff/pme.toml -j 12 --record`` inside ``make signoff``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1190 s
   PASS  routing      7 of 7 items passed, 2719 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  mutants      2 of 2 items passed, 2098 s
   PASS  gatesim      16 of 16 items passed, 2039 s
   figures: ... synth_cells=1.0317e+05 cell_area_um2=19441 wire_length_um=1.3228e+06
     power_mw=128.28 setup_slack_ns=0.033573 hold_slack_ns=0.002722 timed_endpoints=99290
   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report:

- Setup: +33.6 ps at SS (``copy_done_data[0]`` to a slot state), +204 ps at
  TT, +294 ps at FF; scan shift +4.28 ns at SS.
- Hold: +2.72 ps at FF and +9.07 ps at TT (``scan_in[0]`` to
  ``u_inval.ack_seq_in[44]``, SI), +12.8 ps at SS; tightest output hold
  +32.3 ps at FF.
- Clock-pin slew 39.6 ps at TT; port-register skew 43.1 ps (``clk_core``)
  and 14.5 ps (``clk_fab``) at SS.
- Static drop: VDD 1.761% (11.1 mV at ``sram_clock_buffer_9``), VSS
  1.939% (12.2 mV at ``u_pass.h2m_out[293]``), both within the block's
  2.0% share and the 2.5% limit.

Every own check of ``make signoff`` passed (the make exited 0), and each
planted fault failed for its reason. The reset release at a lead of 100 ps
had its least slack, +237.3 ps, at ``rst_fab_n`` (FF) (``make clock_report``);
``make four_state`` passed on the gate netlist.

What is not met
---------------

- Hold is +2.72 ps at FF against the +3 ps asked of the block.
- The route was not clean by the tenth iteration (23 violations left).
- ``make route_repeat`` was not run on this build.
