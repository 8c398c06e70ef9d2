First routed pass
=================

The first pass took the clock-tree database of commit 9a9f4fc through global
routing (record "Global-route congestion with the pass-through between the
macro rows") and detailed routing, so that the full sign-off run could show
every class of violation once. Detailed routing ran on 14 threads with
``-droute_end_iter 1`` and took 90 minutes, pin access included. The 0th
iteration took 48 minutes and the 1st 41 minutes, at a peak of 24 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 405807.      (after the 0th iteration)
   [INFO DRT-0199]   Number of violations = 278462.      (after the 1st)

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      31   4872      0  11063      0   6100      0   3595      0   2914      0    629
   CutSpcTbl            0      0      0      0   4822      0   4709      0   5570      0   2789      0
   EOL                  0   7683      0   5845      0   4192      0   2723      0   1096      0    483
   Metal Spacing        0   5727      0   6736      0   4512      0   2552      0   2560      0    523
   Recheck             14    898      0    577      0     61      0      2      0      0      0      0
   Short                0  23943   1756  11401    351  16146    422   3444    397  21884    205    501
   eolKeepOut           0  31082      0  19367      0  24253      0  12708      0  15626      0   1698

Total wire length is 2,230,736 um (M2 285,562, M3 486,525, M4 519,636, M5
358,424, M6 453,715, M7 126,871) with 2,076,741 vias. The shorts gather on M2,
M4 and M6, the horizontal layers that global routing had overflowed, and
on M3 beside the SRAM pin channels.

This is not a route to repair by more iterations. With 54,056 of global
overflow left in, the router's violations fell by a third in its 1st
iteration, and each iteration takes about 40 minutes. The next pass needs a
floorplan that routes globally without overflow, as the congestion record
says.

The picture ``layout_6_final.png`` shows this route.
