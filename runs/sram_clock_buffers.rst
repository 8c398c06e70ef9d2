SRAM clock buffers
==================

After the tree, ``cts_post.tcl`` hangs each SRAM's clock pins on a buffer of
their own, fed from the leaf net of the nearest register that shared the
SRAM's clock. The project's clock report of Trial C's tree (record "Global
routing after the band and pin changes"), with placement parasitics at SS,
showed the SRAMs late and slow:

.. code-block:: text

   clk_core  registers   19933     194.8     237.7     259.6      64.8
   clk_core  SRAMs          25     188.6     280.5     333.2     144.7
   max slew on the clock trees: 149.9 ps at sram_clock_buffer_7/Y (31644 pins)

A BUFx4f drove the two clock pins of a table SRAM with 150 ps of slew, and
its own delay put the SRAMs 43 ps after the registers' mean on average. Two
of the SRAMs hung on a delay chain that the tree builder had put above some
leaf buffers to balance the branches.

Three trials rebuilt the tree from Trial C's placement on three threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM arrival min / mean / max (ps)
     - Largest tree slew (ps)
     - Hold buffers
   * - BUFx4f on the leaf (Trial C)
     - 188.6 / 280.5 / 333.2
     - 149.9
     - 7,700
   * - BUFx12f on the net above the leaf buffer
     - 119.7 / 210.6 / 260.4
     - 58.0
     - 7,660
   * - BUFx12f on the leaf, registers on a delay chain passed over (kept)
     - 146.2 / 247.6 / 290.8
     - 58.0
     - 7,518

The registers' mean was 237.8 to 239.4 ps in every trial. Climbing one level
of the tree clocked the SRAMs of lanes 1 and 2 from the shallow part of the
tree, which feeds the clock gates, 120 ps early. The kept version stays on
the leaf, so the SRAMs are clocked 10 ps after the registers' mean on
average, and the slew falls under the 60 ps that sign-off allows at TT. Its
earliest SRAM (146.2 ps) still hangs on the shallow part of the tree. These
trials stopped after the tree; their effect on routing and sign-off is not
measured.
