First synthesis and placement of the RTL
========================================

The RTL of commit 4b174b7, with the working-tree edits to ``migration_ctrl.sv`` of that hour, went through
``make place`` (ORFS, 8 threads, SS libraries, ``constraints/pme_func.sdc``).

Synthesis and outline
---------------------

.. code-block:: text

   113346 1.89E+04 cells
   Chip area for module '\pme': 18890.368280
   scan_replace: 23543 flops replaced by SDFH, 184 other sequential cells kept
   outline: cells 17327.3 um2, macros 3357.4 um2, core 252.288 x 157.680 um (39780.8 um2)
   floorplan: core 252.29 x 157.68 um, utilization 51.98%, aspect 1.600

The 184 other sequential cells are the 180 clock gates and the four flops of the two reset synchronizers.
At 113,346 cells the netlist is more than twice the planned 50,000, so the outline is 252 x 158 um and not
the plan's 160 x 100 um. All three floors hold at this size: the south row with channels and bands needs
127 um of 252, and each west and east edge has about 1,100 M6 slots for 780 pins and 980 M4 slots between the macro rows
for 372.

Placement
---------

.. code-block:: text

   slack clk_core setup: worst 36.703087 ps, total 0.0 ps, 0 failing endpoints
   slack clk_fab setup: worst 98.326180 ps, total 0.0 ps, 0 failing endpoints
   u_ctrl.slot_state[11][11]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1191.33 1154.63   36.70 (MET)
   cells: 118064 (LVT 34.0%, RVT 57.3%, SLVT 8.7%)
   utilization: 54.0% of 39781 um2 (cells, taps and macros)
   scan_stitch: chain 0 on clk_core, 1517 flops
   scan_stitch: chain 14 on clk_fab, 1152 flops

Slack is from placement parasitics with ideal clocks, the 5% derates and 10% on the SRAMs, whose views are
typical only, so the SRAM paths are estimates. Hold before the tree (clk_core +1.5 ps, clk_fab +41.0 ps)
says little. ``scripts/check_floorplan.tcl`` passed all 26 checks on this database, and
``signoff run signoff/pme.toml --early`` on its floorplan gave PASS for lock, placement, exceptions,
constrained and sdc.

Failures on the way
-------------------

- ``[ERROR FLW-0821] bands: u_pass.m2h_first\[574\]$_SDFF_PN0_ reaches no pass-through pin``. The pass-through
  registers have a synchronous reset, and the band move followed only one input of the reset gate. It now
  searches every input, as the floorplan's grouping does.
- ``[WARNING DPL-0008] Region placement check failed (125)``, then DPL-0033. The detailed placement optimizer
  moved 125 band registers out of their region. ``ENABLE_DPO = 0``; only 3_5 was run again.
- Global routing reported ``Net scan_en has a large fanout of 23544 terminals``. The flow SDC held scan_en at 0
  by case analysis, so repair never buffered it. The flow now sets ``SCAN_PORTS_FREE`` and leaves scan_en and
  test_mode free, as sign-off's modes still hold them. That change is not in this run: the next one must
  start from synthesis, which writes the SDC that later stages read.
