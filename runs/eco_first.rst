First repair after routing
==========================

``flow/eco.tcl`` (since split into ``eco_repair.tcl`` and ``eco_route.tcl``) repairs the routed block from extracted
parasitics: it extracts with the platform's rules, reads the SPEF at each
corner, removes the filler, runs ``repair_design``, setup repair and hold
repair with the tree's 10 ps margin, legalizes, takes the wires off every
net whose pins changed or whose cells moved or were resized, and routes
those nets again, globally and then in detail.

Its first run, on 12 threads, started from Trial C's routed database (record
"Global routing after the band and pin changes"):

.. code-block:: text

   worst slack max -42.41
   worst slack min -32.84
   tns max -1488.76
   [INFO RSZ-0034] Found 171 slew violations.
   [INFO RSZ-0038] Inserted 269 buffers in 171 nets.
   [INFO RSZ-0094] Found 66 endpoints with setup violations.
       final |       0 |       7 |        0 |      0 |    14 |    +0.0% |    0.409 | ...
   [INFO RSZ-0046] Found 766 endpoints with hold violations.
       final |       0 |     734 |            0 |    +0.4% |   4.068 |   0.000 | u_pass.h2m_out[529]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 4549 cells new or moved, 7154 nets unrouted

In the repair's own estimate, setup went from -42.4 to +0.4 ps (7 cells
resized, 14 pin swaps) and hold from -32.8 to +4.1 ps (734 buffers), short
of the 10 ps margin but met. Legalization moved cells by 3,371 um in all,
10.9 um at most.

The incremental global route that follows (``global_route
-end_incremental``) was still maze-routing the changed nets, on one thread,
38 minutes later, when these results were written down.
In a session of its own the router has no global routes of the untouched
nets, which may be why. So the stage has not yet produced a routed
database, its slack after routing is not measured, and it is not part of
``make route``. Routing the changed nets from global routes kept in the
same session, or a full global route followed by detailed routing of the
changed nets, are the next things to try.
