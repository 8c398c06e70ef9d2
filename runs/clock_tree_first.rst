Clock tree of the first routed pass
===================================

The tree was built on the placement with the pass-through pins between the
macro rows (commit 9a9f4fc), with the clock wires modelled on M5, the 25 SRAM
clock pins taken off before the tree and buffered from the register tree
after it, and BUFx8 and BUFx12f as the tree's buffers. Timing repair ran after
the SDC was read again on the built tree, at both corners.

Three attempts decided the shape of ``cts_post.tcl``:

- With the chains as stitched after placement, half the shift paths crossed
  from one leaf net to another, and repair found about 4,100 hold misses at the
  fast corner (worst -117 ps on SI). It had inserted 12,150 hold buffers
  when it was stopped. Restitching each chain by leaf cut the leaf changes
  along the chains from 18,352 to 4,394, and ordering the leaves from the
  latest arrival to the earliest gives each crossing the skew as margin.
  Repair then needed 5,710 hold buffers (worst hold +8.2 ps, setup met).
- The flow's SDC gave ``scan_en`` its functional budget of 625 ps, and setup
  repair chased 18,878 SE pins at -93 ps. Those inputs change only in shift
  mode, so the flow now gives them none. Sign-off's reading is unchanged.
- SRAM pins hung directly on the nearest register's leaf took that leaf's slew
  to 167 ps at SS. Each SRAM now has a BUFx4f of its own.

``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement parasitics, M5 wire
model not loaded in that session, late rising arrival):

.. code-block:: text

   corner SS            min   average     max    skew
   clk_core registers  191.8    246.4    270.5    78.8
   clk_core SRAMs      192.1    305.6    357.3   165.2
   clk_fab  registers   94.8    126.3    127.3    32.5
   max slew on the clock trees: 149.9 ps at sram_clock_buffer_10/Y

   corner FF
   clk_core registers  110.0    143.3    159.0    49.0
   clk_core SRAMs      103.2    170.3    200.6    97.4
   clk_fab  registers   55.7     74.0     74.5    18.8
   max slew on the clock trees: 70.4 ps at sram_clock_buffer_10/Y

The tree has 2,670 buffers, 168 clock gates and 1,477 dummy loads on
clk_core, and 238 buffers on clk_fab.

Open: the SRAMs arrive up to 111 ps after the registers' mean at SS, and the
north row's buffers drive over 20 um of wire, because their nearest registers
are that far away and legalization moved the buffers off the channel. The
register skew of 79 ps at SS is above the 62.5 ps that sign-off allows for
port registers around the mean. Not measured here: extracted parasitics.
