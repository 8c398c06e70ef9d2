Sign-off and first release run
==============================

This sign-off ran on the build of closure run 4 (record "Closure
run 4"), after its repair after routing had cut the M6 supply straps
(a4e7419) and moved its extraction into a session of its own (47f6e63).
The checkout in that build's folder was at 47f6e63, and
``scripts/stage_stamps.py`` reused every stage to detailed routing.

- ``make signoff NUM_CORES=12`` started at 05:23 and ended at
  07:13 (1:49:24): the views, sign-off (``-j 12 --record``) and the
  own checks. Its verdict:

  .. code-block:: text

     SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make release`` started at 05:33, ten minutes after ``make
  signoff`` and beside it, and ended at 07:09 (1:35:51), with the
  lock of the specification's limits compared. One after the other they
  would not have ended within the working session. Its record check
  therefore compared with ``runs/signoff.csv`` of closure run 4's first
  sign-off (dded6d8, before the cut) rather than with the figures that
  ``make signoff`` recorded beside it, which are the same:

  .. code-block:: text

     ERROR sdc          0 of 1 items passed, 5730 s
             error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/release/timing/func/SS/audit.log
     FAIL  record       17 of 18 items passed, 0 s
             fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
     SIGNOFF FAIL pme (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures equal those of the first sign-off: ``make signoff``
recorded ``runs/signoff.csv`` unchanged against dded6d8. The release run's
timing audits (one a mode at SS, each single-threaded) ran four at a time
with those of ``make signoff`` and ran past the 60-minute time-out, while
the audits of ``make signoff`` ended within it (about 58 minutes); alone,
in the first sign-off, they took about an hour. ``signoff/pme.toml`` now
sets ``patience = 6``. With it, ``make signoff`` and ``make release`` of
fe835ed both passed on this build (record "Release 1.0").

Two starts came before. At 04:22 ``make signoff`` gave the sign-off
command ``--release`` and ``--record`` together, which it refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so ``make release`` became a target of its own
(bbf0c7d). At 04:25 ``make signoff`` on the cut block failed LVS on 16 M2
jogs missing from the GDS and was stopped (record "Closure run 4", wire
order and the GDS); the eco stage and the finish then ran again at
47f6e63.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Start
   * - Synthesis to detailed route
     - 4:12:22
     - clean checkout of 74f2c69 (record "Closure run 4")
   * - Repair after routing, with the strap cut
     - 10:21
     - 04:54, 47f6e63
   * - Finish
     - 18:55
     - 05:04
   * - Views, sign-off and own checks (``make signoff``)
     - 1:49:24
     - 05:23, 47f6e63
   * - ``make release``
     - 1:35:51
     - 05:33

The strap cut
-------------

The first sign-off of closure run 4 failed on DRC alone, 18 markers of the
deck's maximum M6 width on the supply straps (record "Closure run 4", M6
strap width). The eco stage ran again with ``flow/grid_split.tcl`` and
``flow/eco_extract.tcl``:

.. code-block:: text

   eco: 04:59:01 guides read
   eco: 05:02:05 parasitics read
   vt_hold: 1 swaps in 2 passes, 2 endpoints left under 3 ps
   eco: 0 slew and 0 capacitance violations
   [INFO RSZ-0033] No hold violations found.
   eco: 1 cells swapped for another flavour
   eco: 0 cells new or moved, 0 nets unrouted
   eco_route: 0 nets without wires
   grid_split: 20 M6 straps cut in two, 1213 vias replaced

.. list-table::
   :header-rows: 1

   * - Check
     - Before the cut (61fdb06)
     - After the cut (47f6e63)
   * - DRC, M6.W.2
     - 18 markers
     - 0 (DRC passes)
   * - Static IR drop, VDD / VSS
     - 2.00% / 1.93%
     - 2.02% / 1.96%
   * - Flow's own IR analysis at the finish, VDD / VSS
     - 2.47% / 2.65%
     - 2.48% / 2.67%
   * - Setup at SS / hold at FF
     - +13.77 / +0.12 ps
     - +13.77 / +0.12 ps
   * - Power
     - 127.4 mW
     - 127.4 mW

Own checks
----------

``make signoff`` ran the own checks beside sign-off, after the views. Each
passed; the lines of their verdicts:

.. code-block:: text

   pass: SLVT share 7.6% (at most 32%)
   pass: core aspect ratio 1.5982 (1.6 within 1%)
   pass: utilization 52.29% (52% within 0.5 points)
   check_outline: all checks passed
   pass: no shape on M8, M9, V7, V8
   chain  0  clk_core  length  1427  polarity inverted (1427 inverting stages)  checked 202 bits  pass
   chain 13  clk_core  length  1428  polarity true (1428 inverting stages)  checked 201 bits  pass
   chain 15  clk_fab   length  1152  polarity true (1152 inverting stages)  checked 477 bits  pass
   scan shift: pass in 371 s
   four state: pass in 83 s
   handoff_sdc: mean clock arrivals (ps) SS {clk_core 382.2 clk_fab 226.5} TT {clk_core 282.1 clk_fab 172.1} FF {clk_core 225.7 clk_fab 142.0}
   pass: no layer above M7, all 3641 port bits have a pin, VDD and VSS on M7
   pass: at SS the view is within 8.4 ps of the block without derates on 3 arcs
   pass: at TT the view is within 5.5 ps of the block without derates on 3 arcs
   pass: at FF the view is within 3.9 ps of the block without derates on 3 arcs

All 16 chains passed (three lines shown). The clock report ran at SS, TT
and FF in both modes (worst sink slew 52.2 ps at SS, 43.7 ps at TT). In
``make check_faults`` every planted fault failed for its reason: SLVT share
75.0%, core aspect ratio 1.4003, 5 shapes on M8 to V8, chain 14 with one
flop's scan enable tied low, an undriven control output, the restitch's FLW-0854, the
estimate's FLW-0890, the strap cut's FLW-0891, a row in a macro halo, a
flow file in no stage, an M8 shape and a missing pin in the abstract.

The views of the release (``build/handoff``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``pme.gds``
     - 210,416,292
   * - ``pme.lef``
     - 574,704
   * - ``pme_slow.lib``, ``pme_typical.lib``, ``pme_fast.lib``
     - 2,982,481, 2,977,349, 2,975,511
   * - ``pme.v``
     - 23,193,793
   * - ``pme.spef``
     - 300,546,089
   * - ``pme_func.sdc``, ``pme_shift.sdc``
     - 6,823, 4,982
   * - ``platform.py``
     - 2,837

Not run or not judged
---------------------

- The deck ran on 80 of the die's 400 windows. The SRAMs have no layout,
  so DRC and LVS take them as their LEF pins, and the kit has no LVS deck
  of devices (the GDS's metal and vias are traced to the cells' pins).
- The kit has no antenna rules, and the block has no frozen table and no
  listed planted fault for the command (``faults`` not applicable).
- The RTL comparison and equivalence compare with ``scan_en`` and
  ``test_mode`` at 0, and 23 of the RTL comparison's 70,694 points rest on
  20,000 random cycles.
- Power leaves out glitches (activity from a run without cell delays) and
  takes the SRAMs' powers from the specification, so power and IR drop
  are estimates.
