Window depth from the first synthesis and the sustained run
===========================================================

The first synthesis (ORFS, SS libraries, LVT, RVT and SLVT) was run at the
two ends of the accepted depth range:

.. code-block:: text

   COMMIT_DEPTH 32:  112804 1.88E+04 cells   Chip area for module '\pme': 18832.135760
   COMMIT_DEPTH 17:   97791 1.69E+04 cells   Chip area for module '\pme': 16905.651200

Both lie far above the 50,000 cells of the first estimate, so the depth that
comes nearest is the smallest one that still sustains one commit per 16
cycles. The testbench's ``test=workload`` run, built once for each depth in a
scratch copy of the tree, gave:

.. list-table::
   :header-rows: 1

   * - COMMIT_DEPTH
     - window-full cycles
     - cycles per commit
     - bench
   * - 17
     - 1,600
     - 15.97
     - FAIL (window full)
   * - 18
     - 268
     - 16.11
     - FAIL (window full)
   * - 19
     - 0
     - 16.11
     - PASS
   * - 20
     - 0
     - 16.11
     - PASS
   * - 24
     - 0
     - 16.11
     - PASS

.. code-block:: text

   FIGURE window_full_cycles 268
   MISS edge 4766: window full in 268 cycles

The full-cycle count is a lower bound that the bench infers from broadcasts
and retirements, so we keep one entry above the smallest clean depth and set
``COMMIT_DEPTH`` to 20. The synthesized count at 20 is in the next placement
record. Not run here: mutants and coverage at depths other than 20.
