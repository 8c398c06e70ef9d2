Release 1.0
===========

Release 1.0 of ``pme`` is commit fe835ed, tagged ``v1.0``. ``make
signoff`` and ``make release`` of that commit both gave SIGNOFF PASS, on
the build of closure run 4 (records "Closure run 4" and "Sign-off and
first release run").

The build
---------

The checkout in that build's folder moved from 47f6e63 to fe835ed, and
``scripts/stage_stamps.py restore`` reused every stage, synthesis to the
finish, since no input of a stage changed. The commits between change
only the README, ``doc/``, ``runs/`` and ``patience = 6`` in
``signoff/pme.toml``. The build began as a clean checkout of 74f2c69 with
an empty home, on 12 threads; its repair after routing and finish ran
again at 47f6e63.

The two runs
------------

Both started at 07:52 and ran side by side on the 15 cores, each with
``-j 12`` for the sign-off command. With the time-outs at six times the
command's default, no check ran out of time. The timing audits, each
single-threaded, took about 95 minutes under that load.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Wall time
     - Verdict
   * - ``make signoff NUM_CORES=12`` (views, sign-off with ``--record``,
       own checks)
     - 07:52:24
     - 09:29:11
     - 1:36:47
     - SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``make release NUM_CORES=12`` (sign-off with ``--release``, into
       ``build/signoff/release``)
     - 07:52:29
     - 09:27:34
     - 1:35:05
     - SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

``make signoff`` wrote ``runs/signoff.csv`` unchanged, so the record that
the release compared with (``record``, 22 of 22 items) holds the figures
of this very build, committed in dded6d8 and recorded again at 47f6e63
and at fe835ed.

The release run's lines:

.. code-block:: text

   signoff run signoff/pme.toml -j 12 --release --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  crossings    4 of 4 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 1530 s
   PASS  bench        12 of 12 items passed, 1616 s
   PASS  parasitics   3 of 3 items passed, 1641 s
   PASS  electrical   13 of 13 items passed, 1642 s
   PASS  slack        42 of 42 items passed, 1660 s
   PASS  corners      11 of 11 items passed, 1661 s
   PASS  macros       15 of 15 items passed, 3035 s
   PASS  gatesim      16 of 16 items passed, 3101 s
   PASS  drc          3 of 3 items passed, 3192 s
   PASS  mutants      2 of 2 items passed, 3359 s
   PASS  power        4 of 4 items passed, 3476 s
   PASS  ir           2 of 2 items passed, 3877 s
   PASS  rtl          7 of 7 items passed, 3880 s
   PASS  routing      7 of 7 items passed, 4098 s
   PASS  exceptions   3 of 3 items passed, 5665 s
   PASS  clocks       16 of 16 items passed, 5669 s
   PASS  constrained  19 of 19 items passed, 5669 s
   PASS  sdc          21 of 21 items passed, 5677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage times
-----------

Wall time on 12 threads, summed from the starts of closure run 4 and its
reruns (records "Closure run 4" and "Sign-off and first release run"):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 6:14
   * - Floorplan
     - 5:16
   * - Placement
     - 33:32
   * - Clock tree
     - 18:06
   * - Global route and repair
     - 56:12
   * - Detailed route
     - 2:13:02
   * - Repair after routing
     - 10:21
   * - Finish
     - 18:55
   * - Views, sign-off and own checks (``make signoff``)
     - 1:36:47 (this run, beside ``make release``)
   * - ``make release``
     - 1:35:05 (this run, beside ``make signoff``)

From a clean checkout, ``make signoff`` thus takes about 6:20 on 12
threads, and ``make release`` adds about 1:35 when it runs after it, or
little when it runs beside it as here.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command, after
``make handoff``. Every one passed, and every planted fault of ``make
check_faults`` failed for its reason (SLVT share 75.0%, core aspect ratio
1.4003, 5 shapes on M8 to V8, the restitch's FLW-0854, a row in a macro
halo, an M8 shape and a missing pin in the abstract, and the rest as in
the record "Sign-off and first release run"). The lines of the verdicts:

.. code-block:: text

   handoff_sdc: mean clock arrivals (ps) SS {clk_core 382.2 clk_fab 226.5} TT {clk_core 282.1 clk_fab 172.1} FF {clk_core 225.7 clk_fab 142.0}
   handoff_sdc: pme_func.sdc reads with pme.v in a session of its own, without warnings
   handoff_sdc: pme_shift.sdc reads with pme.v in a session of its own, without warnings
   pass: SLVT share 7.6% (at most 32%)
   pass: core aspect ratio 1.5982 (1.6 within 1%)
   pass: utilization 52.29% (52% within 0.5 points)
   check_outline: all checks passed
   pass: no shape on M8, M9, V7, V8
   chain  0  clk_core  length  1427  polarity inverted (1427 inverting stages)  checked 202 bits  pass
   chain  2  clk_core  length  1428  polarity true (1428 inverting stages)  checked 201 bits  pass
   scan shift: pass in 270 s
   four state: pass in 65 s
   pass: no layer above M7, all 3641 port bits have a pin, VDD and VSS on M7
   pass: at SS the view is within 8.4 ps of the block without derates on 3 arcs
   pass: at TT the view is within 5.5 ps of the block without derates on 3 arcs
   pass: at FF the view is within 3.9 ps of the block without derates on 3 arcs

All 16 chains passed (two lines shown).

The views
---------

``make handoff`` wrote them to ``build/handoff`` (never committed). The
timing views are written one corner a session, without the SDC's driving
cells.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Bytes
   * - ``pme.gds``
     - layout of the routed block, nothing on M8, M9, V7 or V8
     - 210,416,292
   * - ``pme.lef``
     - abstract, M7 top layer
     - 574,704
   * - ``pme_slow.lib``
     - timing, functional mode, SS
     - 2,982,481
   * - ``pme_typical.lib``
     - timing, functional mode, TT
     - 2,977,349
   * - ``pme_fast.lib``
     - timing, functional mode, FF
     - 2,975,511
   * - ``pme.v``
     - netlist with scan
     - 23,193,793
   * - ``pme.spef``
     - parasitics of the routed block
     - 300,546,089
   * - ``pme_func.sdc``
     - constraints, functional mode
     - 6,823
   * - ``pme_shift.sdc``
     - constraints, scan shift
     - 4,982
   * - ``platform.py``
     - set-up of the kit without M8, M9, V7 and V8
     - 2,837

The sizes equal those of the views built at 47f6e63.

Open at release
---------------

The release bars hold, and the README lists what rests on a partial
check or a thin margin: hold met by 0.12 ps at FF, VDD drop of 2.02%
against the block's 2.0% share, M6 straps cut after routing rather than
drawn narrow, DRC on 80 of 400 windows, SRAMs without layout or corner
views, 23 compare points on random cycles, surviving mutants 7 and 12,
and the run time of about 6:20 against the aim of about 5 hours.
