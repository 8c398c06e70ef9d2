Route repeat of release 1.1
===========================

``make route_repeat`` on the build of closure run 7 (checkout at 52985ab,
release 1.1, empty home), 20:59:23 to 21:56:59 (57:36), alone on the
machine. It copies that build's global-route database, its SDC and its
route guides into ``build/route_repeat`` and runs the flow's detailed
route step on them again at the build's 12 threads.

.. code-block:: text

   route: violations after each iteration: 82115 24964 22703 2297 497 178 83 38 24 23 20 20 1 1 0
   route: clean after iteration 14
   route: violations after each iteration: 82115 24964 22703 2297 497 178 83 38 24 23 20 20 1 1 0
   route: clean after iteration 14

The first two lines read closure run 7's route, the last two the repeat.
Both give 1,322,791 um of wire and 1,642,558 vias, and the two routed
databases (``5_2_route.odb``) have the same SHA-1,
126baebb343a6532549abcec30ebdd99a59cf7d4. The route of closure run 7
took 54:06 and the repeat 57:33 by the flow's log.

Result
------

Two routes of one global-route database of release 1.1 at 12 threads are
the same database. Closure run 7's late violations (23 after the tenth
iteration, 20 after the eleventh) therefore come from the global-route
database and the grid, not from the route's order of work, and a rerun of
the route on that database will not clear them. This compares one pair of
routes of one database, both from the same build. It does not show that
a clean checkout rebuilds the same global-route database: on release
1.0's design a clean checkout whose global route gave the same figures
was routed differently (record "Clean checkout of release 1.0"), and the
two global-route databases were not compared byte for byte there.
