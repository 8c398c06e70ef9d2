Global-route congestion with the pass-through between the macro rows
=====================================================================

The third placement (commit 9a9f4fc) puts every west and east pin between the
macro rows, 692 on M4 and 460 on M6, so that M6 over the rows is left to the
lanes and the dirty SRAMs. Timing after placement (ideal clocks) was
+35.6 ps on clk_core and +110.3 ps on clk_fab, with 106,642 cells and 8.2%
SLVT.

A global route of the placement itself stopped in FastRoute's second extra
iteration:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (205, 245) usage=65535 limit=3400

It was not pursued, since the clock nets (5,099 and 2,307 pins) were still
unbuffered. The same two-iteration route of the clock-tree database, with
the tree's double-spacing rules removed, gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              824853        717101           86.94%            11 /  0 / 79524
   M3             1226344        806950           65.80%             1 / 11 / 1040
   M4              932820        850070           91.13%            10 /  1 / 59899
   M5              944431        573467           60.72%             2 /  5 / 1173
   M6              679870        604021           88.84%             7 /  1 / 21141
   M7              662116        212168           32.04%             1 /  5 / 800
   Total          5270434       3763777           71.41%            32 / 23 / 163577

The tree and its 5,710 hold buffers added about 60,000 um of wire and made
the overflow worse than the 93,970 of the second placement. Binned by 10 um,
the horizontal overflow still sits over the south table SRAMs (up to 670 a
bin, against under 60 in each pair's channel) and west of the east band (up
to 630 a bin between y = 50 and 130 um). The pins between the rows did not
clear the rows: the lanes' own logic beside each pair reaches the pins across
the macros, on M6.

The flow's global route then ran with lower reserves on the upper layers
(0.2 on M2, 0.15 on M3, 0.1 on M4 and M5, 0.05 on M6 and M7, where pin access
is sparse) and three extra iterations of 2.5 minutes each:

.. code-block:: text

   M2              871174        574107           65.90%             8 /  0 / 16139
   M3             1335027        826479           61.91%             1 /  6 / 122
   M4             1043437        849422           81.41%            11 /  1 / 28704
   M5             1061286        599068           56.45%             3 /  3 / 131
   M6              892541        742556           83.20%             9 /  1 / 8904
   M7              868707        211115           24.30%             2 /  9 / 144
   Total          6072172       3802747           62.63%            34 / 20 / 54144

The stock 30 extra iterations were stopped after four (ten minutes), with no
sign of convergence. The flow's later incremental routes do not pass
``-allow_congestion`` and stopped the step (GRT-0116) after the main route had
finished, so ``grt_pre.tcl`` adds the flag to them.

Detailed routing starts from this overflow for the first pass only, to see
every class of violation once. The next floorplan must lower the horizontal
demand over the macro rows and beside the bands.

A trial floorplan, not kept, put partial blockages at 30% density over both
macro rows (x 21.5 to 224.1 um south, 79.7 to 165.8 um north) and at 40% over
an 8 um strip beside each band. Global placement finished, but detailed
placement could not legalize 778 cells, most of them lane 2 registers near
their south pins:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 778 instances:
   [ERROR DPL-0036] Detailed placement failed.

Its routing effect was therefore not measured.
