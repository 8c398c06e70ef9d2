One-line faults
===============

A fault of one line in ``migration_ctrl`` passed every test of the test
command on 91238ce. This record gives its effect at the ports of ``pme``,
the bench case that now shows it and the runs that show it.

The fault
---------

``rtl/migration_ctrl.sv``, line 157, in the function that matches the
blind reports of the current cycle against one slot:

.. code-block:: text

   old: reported = report_slot[lane];
   new: ;

The function then compares the slot with a variable that nothing assigns.
In the Verilator build of the bench that variable never names the page's
set, so a blind report of the same cycle is missed for the page. The
function is read in two places:

- the round's decision: a page whose round is decided in the cycle in
  which a blind report for it arrives goes to ready instead of being
  cancelled. The report is kept for the slot, but a ready slot is
  cancelled only by a new report, so the page then commits;
- the commit: a commit that would fire in the cycle of the report fires.

Either way the page commits, and the write that missed its uncorrectable
entry is in the old frame only: the new frame lacks it. At the ports the
page's completion is OK where it must be CANCELLED, and a lookup of the
old frame sampled after the write is redirected to the new frame.

Why the tests passed
--------------------

The report must reach the engine in one cycle of each page: the cycle of
its round's decision or the cycle in which its commit would fire. The case
``blind_write`` writes early in the page copy, with the copy-done held, so
its report always comes long before either. The random runs inject
uncorrectable entries on pages under random traffic, and no seed placed a
blind write in either cycle.

The test
--------

The ``directed`` run has a new case, ``blind_edge``. With the copy-done
report fixed at 20 cycles after the page copy, it moves one write to the
page's old frame from 16 to 32 edges after the page copy, one edge at a
time, each on a fresh migration of the same page with an uncorrectable
entry (ECC_INJECT 0x03). It does so for a page in set 25 and one in set 38,
so that a report matched against any one wrong set is missed by at least
one of them. The reference model judges each migration. The case also
fails when a sweep does not both begin with cancellations and end with
commits, or when a write cancels the page at an offset after one that was
redirected.

On the unchanged RTL each sweep cancels the page for writes at offsets 16
to 26 and commits it, redirecting the write, from offset 27 on. The write
at offset 26 is the last that the commit cannot see, and the one at
offset 21 reports in the round's decision cycle.

``make line_faults`` (``tests/line_faults.py``, part of ``make ci``)
copies the RTL under ``build/line_faults``, plants each fault, builds the
bench with Verilator (``--binary --timing``) with the SRAM models of the
sign-off configuration and the clock-gate model of the scan shift check,
and runs ``+test=directed +case=blind_edge``. The unchanged RTL must pass;
each fault must fail with a miss that names the case. Its second fault
gives the variable the constant 50 (set 25, way 0) in place of 0, as a
tool that fills the unassigned variable otherwise would, and only the page
of set 38 can show that one.

Runs
----

``make line_faults`` on this record's commit, 47.9 s on the machine beside
a flow run:

.. code-block:: text

   PASS  none: unchanged RTL passes +test=directed +case=blind_edge
   PASS  blind_slot_lost: rtl/migration_ctrl.sv:157 'reported = report_slot[lane];' -> ';' caught, 40 MISS lines, first: MISS edge 402: blind edge set 25 offset 21 committed by 402, after the write sampled at 392 had missed its uncorrectable entry
   PASS  blind_slot_50: rtl/migration_ctrl.sv:157 'reported = report_slot[lane];' -> 'reported = 7'd50;' caught, 20 MISS lines, first: MISS edge 1676: blind edge set 38 offset 21 committed by 1676, after the write sampled at 1666 had missed its uncorrectable entry
   line faults: PASS

With the fault the page of set 25 commits at offsets 21 (round decision)
and 26 (commit), and at offset 25 it commits and is then cancelled too.

The check itself fails on bad input. Run with ``+case=blind_write`` in
place of ``blind_edge``, and with a row that names line 156 for the fault's
text, it printed:

.. code-block:: text

   PASS  none: unchanged RTL passes +test=directed +case=blind_write
   FAIL  blind_slot_lost: rtl/migration_ctrl.sv:157 'reported = report_slot[lane];' -> ';' not caught by +test=directed +case=blind_write (log .../blind_slot_lost/run.log)
   FAIL  blind_slot_50: rtl/migration_ctrl.sv:157 'reported = report_slot[lane];' -> 'reported = 7'd50;' not caught by +test=directed +case=blind_write (log .../blind_slot_50/run.log)
   FAIL  wrong_line: rtl/migration_ctrl.sv line 156 does not hold 'reported = report_slot[lane];'
   line faults: FAIL

All eight bench runs pass on the unchanged RTL with the new case, on a
Verilator build of the bench at ``-O0``. The ``directed`` run grew from
40,182 to 42,776 cycles (6.5%).

What this does not cover
------------------------

The case holds the copy-done delay at 20 cycles and the lanes otherwise
idle, so it reaches the two cycles by one timing of the page only. A
blind report that meets a commit delayed by a full window or by the table
write port's arbitration is reached only by the random runs.
