Placement from a clean checkout at COMMIT_DEPTH 20
==================================================

The test command ran on a fresh clone of commit b32df0b, with an empty home
folder and ``build/`` inside the clone, as CI runs it. The first attempt (at
a8eb9d9) stopped in the floorplan step:

.. code-block:: text

   make[2]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

``make ci`` runs the function checks and the flow side by side with ``-j 2``,
and the jobserver reached the ORFS makefile, whose floorplan step writes its
database and its SDC in one recipe. The ORFS steps now run with ``-j 1``, and
the second attempt passed (``rc=0``) in about 45 minutes from an empty build
folder, most of it synthesis and global placement.

.. code-block:: text

   101254 1.72E+04 cells
   Chip area for module '\pme': 17230.872680
   scan_replace: 22235 flops replaced by SDFH, 172 other sequential cells kept
   outline: cells 15572.5 um2, macros 3357.4 um2, core 241.218 x 150.930 um (36407.0 um2)
   floorplan: core 241.22 x 150.93 um, utilization 51.98%, aspect 1.598
   slack clk_core setup: worst 42.8 ps, total 0.0 ps, 0 failing endpoints
   slack clk_fab setup: worst 109.8 ps, total 0.0 ps, 0 failing endpoints
   slack clk_core hold: worst 3.1 ps, total 0.0 ps, 0 failing endpoints
   cells: 106933 (LVT 35.4%, RVT 56.4%, SLVT 8.1%)
   utilization: 54.3% of 36407 um2 (cells, taps and macros)
   scan_stitch: chain 0 on clk_core, 1423 flops
   scan_stitch: chain 14 on clk_fab, 1152 flops
   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 170 s
   PASS  constrained  19 of 19 items passed, 170 s
   PASS  sdc          21 of 21 items passed, 176 s
   check_floorplan: all checks passed

Slack is from placement parasitics with ideal clocks, so hold says little.
The function checks of that run used the bench before its survivor cases, so
they showed mutants OPEN at 19 of 30. The bench that followed catches 28 of
30 and 19 of 20 control mutants.

The layout picture in the README is of this database.
