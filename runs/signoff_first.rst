Sign-off run of the first routed pass
=====================================

``signoff run signoff/pme.toml -j 12 --record`` ran on the GDS, database and
netlist of the first routed pass (record "First routed pass"), built in the
working tree from commits 9a9f4fc to 4bbc522: placement from the third
placement run, the clock tree and global route after it, detailed routing
stopped after two iterations. It was not a clean-checkout build, and the
flow's final report step was stopped once the final database, netlist and
SPEF had been written, to leave time for the run. The RTL of the freeze
commit differs from the synthesised one by two casts, which the ``rtl``
check compares. The run took 90 minutes on 12 cores, and its verdict was SIGNOFF FAIL (15
checks passed, 13 failed). Its figures are in ``runs/signoff.csv``, which
``--record`` writes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, placement, grid, parasitics, corners, macros,
       bench, mutants, coverage
     - pass (mutants 28 of 30 and 19 of 20 control, coverage 99.7% of lines
       and 99.4% of branches)
   * - structure
     - fail: 8 constant outputs not listed (bits 39:34 of ``cmd_cpl_data``
       among them), which the completion format fixes at 0
   * - crossings
     - fail: the two reset synchronizers had no entry
   * - equiv
     - fail: ``pt_m2h_out[572]`` and its register differ from synthesis
   * - rtl
     - fail: the same bit, and three registers that synthesis merged
   * - gatesim
     - fail on the final netlist in every run, pass on the synthesised one
   * - power, ir
     - error: the workload fails on the final netlist
   * - lvs
     - fail: 1,921 shorts
   * - drc
     - fail: 17 rule classes beyond a stock block's, in 80 of 400 windows
   * - routing
     - fail: 42 of 47 items (router markers by rule and layer)
   * - slack
     - fail: setup -425.5 ps at SS (850 endpoints), outputs -267.7 ps (635),
       hold -105.9 ps at FF (1,306)
   * - clocks
     - fail: clock-pin slew 451 ps at TT (4,726 pins over 60 ps), port
       registers up to 106 ps from the mean on clk_core (7 over) and 60 ps on
       clk_fab (132 over)
   * - sdc, constrained, exceptions, goals
     - pass
   * - electrical
     - fail: 11,473 pins over slew at SS, 115 over capacitance
   * - antenna
     - not applicable: the kit has no antenna rules

The equivalence miss had one cause. After the clock tree, ``scan_reorder.tcl``
moved "the load on the last flop's QN that leads to scan_out". Placement
repair had put one buffer ahead of both the scan-out buffer and the
functional output of ``u_pass.m2h_out[572]``, so moving it cut that bit off
its flop and hung it on another chain's tail. Every bench run on the final
netlist then failed on the pass-through data, and power and IR had no
activity to read. The script now moves only the driver of ``scan_out`` and
stops (FLW-854) if any other load of a chain's QN nets moved. Run on the
placed database it keeps ``wire26805`` on ``m2h_out[572]``. The two
configuration misses (constant outputs, reset crossings) are answered in
``signoff/pme.toml``, and ``--only structure,crossings`` on the same layout
then passed both (7 of 7 and 4 of 4 items). The restitch fix has not been
through a new layout yet.

Worst paths:

.. code-block:: text

   setup/func/SS    -0.42546 ns  u_ctrl.commit_slot[0]$_DFFE_PP_/QN to u_window.stage_mask[19]$_DFFE_PP_/D
   output_setup/SS  -0.2677 ns   u_pass.m2h_out[91]$_SDFF_PN0_/QN to pt_m2h_out[91]
   hold/func/FF     -0.10594 ns  u_inval.inv_mask[29]$_DFF_P_/QN to u_ctrl.g_slot_frames[112].mask[25]$_DFF_P_/SI
   slew/func/SS     11473 pins over; worst u_ctrl.g_slot_frames[57].u_gate.u_icg/ENA 1.19 ns (at most 0.32)

The setup miss is the commit fan-out from ``commit_slot`` to the window, the
known risk of the specification, here lengthened by detours around the
overflow. No timing repair ran after global routing in this pass.

The project's own checks passed: SLVT 7.9% (``check_vt`` at global route),
utilization 52.05% and aspect 1.598 (``check_outline``), no shape on M8, M9,
V7 or V8 in the GDS (``check_layers``), a shift through all 16 chains
(``scan_shift`` on the global-route netlist), no unknown control output
(``four_state``) and each check's failing input (``check_faults``).
