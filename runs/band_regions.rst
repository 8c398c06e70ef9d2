Pass-through bands as placement regions
=======================================

The pass-through registers were first held in their west and east bands by inclusive placement regions
made in the floorplan. Global placement of a development netlist with the same ports and macros (53,653 cells, used before the RTL landed and not kept) then stopped:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1174.500 um^2
   [INFO GPL-0017] Fixed instances area:         1914.587 um^2
   [INFO GPL-0019] Utilization:                   -51.085 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counted more fixed area inside the 10 um band than the band holds, so its density target for
the region went negative.

Fix: the floorplan records the 2 x 1,152 registers as groups only. After global placement, each register
is moved into its band at the height of the pin it serves, and only then does the group get its inclusive
region, which detailed placement and every later step honour. Port, clock and hold buffers may still join
the band.

Without the late region, detailed placement pushed registers out of the bands. With it, a detailed
placement of the same database kept every register inside:

============================  ===================  =================
registers outside the band    moved, no region     moved, region
============================  ===================  =================
pass_through_west             119                  0
pass_through_east             159                  0
============================  ===================  =================
