Release 1.1
===========

Release 1.1 of ``pme`` is commit 52985ab, tagged ``v1.1``. ``make
signoff`` and ``make release`` both gave SIGNOFF PASS on the build of
closure run 7 (record "Closure run 7").

The build
---------

Closure run 7 began as a clean checkout of c5737a4 with an empty home and
ran ``make signoff`` on 12 threads in one start, 15:24:58 to 18:46:08
(3:21:10), every stage from synthesis to the finish built in that start.
Its ``--record`` run wrote ``runs/signoff.csv``, committed in e746430. The
checkout in the build's folder then moved to 52985ab; the commits between
change only ``runs/``, ``doc/integration.rst`` and the README, none of
them an input of a stage or of a check.

The release run
---------------

``make release`` of 52985ab on that build, alone on the machine, 18:56:52
to 19:55:48 (58:56):

.. code-block:: text

   signoff run signoff/pme.toml -j 12 --release --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 518 s
   PASS  bench        12 of 12 items passed, 1204 s
   PASS  slack        42 of 42 items passed, 1327 s
   PASS  gatesim      16 of 16 items passed, 2225 s
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  mutants      2 of 2 items passed, 2315 s
   PASS  ir           2 of 2 items passed, 2641 s
   PASS  routing      7 of 7 items passed, 2852 s
   PASS  clocks       16 of 16 items passed, 3514 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are a selection; the run passed every check that it ran.
``record`` compared the build's figures with ``runs/signoff.csv`` of the
same build. The lock compared was the specification's limits.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run 4)
     - Release 1.1 (closure run 7)
   * - Build
     - several starts at several commits
     - one start from a clean checkout
   * - ``make signoff`` on 12 threads
     - about 6:20, summed
     - 3:21
   * - Setup at SS
     - +13.8 ps
     - +33.6 ps
   * - Hold at FF
     - +0.12 ps
     - +2.72 ps
   * - Static drop VDD / VSS
     - 2.02% / 1.96%
     - 1.76% / 1.94%
   * - Power (workload, SS)
     - 127.4 mW
     - 128.3 mW
   * - Cell area (final)
     - 19,324.2 um2
     - 19,441.1 um2
   * - Cells after synthesis
     - 101,817
     - 103,173
   * - Router iterations to clean
     - 20
     - 15 (23 left after the tenth)

Still open: hold under the block's +3 ps margin, the route's violations
after the tenth iteration, and two routes of one global-route database not
compared (README, Status).
