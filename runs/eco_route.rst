Routing the repaired nets
=========================

The first repair after routing (record "First repair after routing") stalled
in its incremental global route. We ran the repair again on the same routed
database of Trial C, with two changes in ``flow/eco_repair.tcl``:

- The session reads ``route.guide`` of the global-route step before
  ``global_route -start_incremental``, so that the router knows the usage of
  every untouched net and routes only the changed ones.
- Cells that kept their place and size are locked while the new and resized
  ones are legalized, and released after.

The repair itself did the same as before (setup -42.4 to +0.4 ps and hold
-32.8 to +4.1 ps in its own estimate, 269 slew buffers, 45 resized cells and
734 hold buffers, 4 threads):

.. code-block:: text

   eco: 15:30:47 repaired
   max displacement           17.3 u
   eco: 15:30:55 legalized, 116618 cells held
   eco: 1054 cells new or moved, 1079 nets unrouted
   eco: 15:31:20 changed nets routed globally

.. list-table::
   :header-rows: 1

   * - Step
     - First repair
     - This run
   * - Cells new or moved
     - 4,549
     - 1,054
   * - Nets unrouted
     - 7,154
     - 1,079
   * - Incremental global route
     - not finished after 38 min
     - 25 s

Detailed routing then stopped on a pin of a net that the repair had not
touched:

.. code-block:: text

   [INFO DRT-0084]   Complete 69193 groups.
   #stdCellPinNoAp        = 0
   [INFO DRT-0267] cpu time = 01:51:54, elapsed time = 00:28:04, ...
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_ctrl.cancel_event$_SDFF_PN0_/SE does not have access point

Pin access found a point for every pin, so the point was lost to the wires
around it during routing. Neither the flop nor its neighbours had moved. We
took the wires off the nets of the named pins and routed again, twice, in a
session of its own each time. Each attempt stopped on other pins of flops,
and once nets were unrouted, violations appeared in their regions:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets unrouted besides the changed ones
     - Stopped at
     - Pins without access
   * - 1
     - none
     - 20% of the 0th iteration, 0 violations
     - 1
   * - 2
     - 1 (``net28482``, a scan-enable branch)
     - 40%, 3,986 violations
     - 3
   * - 3
     - 4
     - 70%, 6,558 violations
     - 1

Each attempt spent 28 minutes in pin access on 4 threads before routing.

``make eco`` now runs the repair (``eco_repair``) and then ``eco_route``,
whose first attempt routes only the changed nets. If that attempt stops on
DRT-1231, the second takes the wires off every signal net and routes the
block again from its global routes, which keep the repaired netlist. The
repaired, routed and filled database is copied to ``5_route.odb``, and
``make route`` now ends with this stage.

Not yet measured: the second attempt on this database was started on 4
threads beside a sign-off run, passed the point where the first attempts
had stopped (80% of the 0th iteration with 47,168 violations, as a full
route has there) and had not finished when these results were written
down, so no routed database, slack after the repair or router
violation count exists yet. The full route of the block took 67 minutes on
14 threads (record "Global routing after the band and pin changes"), which
the second attempt is expected to repeat.
