Placement with the test inputs free
===================================

The flow SDC now leaves scan_en and test_mode free (``SCAN_PORTS_FREE``), and the whole flow ran again from
synthesis. The RTL changed between the synthesis and floorplan targets, so make synthesized again: the run
is of ``COMMIT_DEPTH`` 20 (commit b546e3e, then still in the working tree).

.. code-block:: text

   98412 1.69E+04 cells
   scan_replace: 21908 flops replaced by SDFH, 169 other sequential cells kept
   outline: cells 15190.8 um2, macros 3357.4 um2, core 238.896 x 149.310 um (35669.6 um2)
   slack clk_core setup: worst 51.7 ps, total 0.0 ps, 0 failing endpoints
   slack clk_fab setup: worst 54.3 ps, total 0.0 ps, 0 failing endpoints
   cells: 104218 (LVT 35.7%, RVT 55.4%, SLVT 8.9%)
   utilization: 54.3% of 35670 um2 (cells, taps and macros)

The global router no longer warns about scan_en (23,544 terminals before), since repair now builds its tree.
The worst clk_fab path is the full-width run from the west band to the east band
(``u_pass.h2m_out[549]``, 892 ps of 947), as planned. The worst clk_core paths end in the slot state
registers of migration_ctrl.

With scan_en free, repair also buffered long links of the chains. ``scripts/check_floorplan.tcl`` then
failed once:

.. code-block:: text

   FAIL: 16 chains, each on its own clock (1 wrong: {2:u_ctrl.slot_state\[1\]\[171\]$_SDFFCE_PP0P_ (not stitched to its predecessor)})

The check now traces a scan input back through buffers to the flop that drives it, and all 26 checks pass.
The chains are 14 of 1,400 or 1,401 flops on clk_core and 2 of 1,152 on clk_fab.

Early sign-off on this database
-------------------------------

``signoff run signoff/pme.toml --early build/flow/results/asap7/pme/base/3_place.odb`` first failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 184 s
           fail paths: 2 of 14 exceptions match no path in any mode: set_clock_groups at constraints/pme_func.sdc:7, set_clock_groups at constraints/pme_shift.sdc:7

No signal crosses between clk_core and clk_fab, so in sign-off's modes, where scan_en and test_mode are
constant, the clock groups cut nothing. They stay only in the flow's reading of the functional SDC, where the
free test inputs carry a delay on each clock. The shift SDC has none. Run again, lock, placement,
exceptions, constrained and sdc all passed (SIGNOFF PARTIAL, as an early run gives at best).

Global routing for congestion was started from ``make place_report`` with ``ROUTE_ESTIMATE=1`` and stopped
after 35 minutes without a result, on one thread, before the clock trees exist. Congestion on M4, M6 and M7
is not measured.
