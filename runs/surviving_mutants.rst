Surviving mutants
=================

The clean-checkout run of 4e8b6e2 caught 28 of 30 drawn mutants and 19 of
20 in control logic (bars 26 and 14). Three survived. We wrote tests from
the specification for each, and checked them on private copies of the RTL
with the mutation made by hand and on the sign-off command's own mutant
netlist (``+signoff_mutant=N``). Both agree, and every run passes with no
mutant on.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Test
     - Result
   * - 101, ``ready_vector[78]`` stuck at 0 in the round-ready choice
     - A ready page in slot 78 (set 39, way 0) commits only while slot 79
       is ready too. Alone, it never commits. The slot sweep always had
       slot 79 ready behind it.
     - Directed case ``lone_pages``: one page in each of the 64 sets, each
       started after the previous one committed, each committed within 400
       cycles
     - Caught: ``test=directed`` fails with ``MISS ... lone page of set
       39, the only page in flight, not committed 400 cycles after it was
       queued``
   * - 7, clock inverted at slot 10's frame clock gate
     - None in the functional mode. The frame registers load the same
       values half a cycle early, and nothing reads them in that cycle:
       the next command's frame check comes two edges after an allocation
       at the earliest, and a page being allocated cannot commit. The
       change shows only with ``test_mode`` at 1.
     - Directed case ``check_behind_allocation``: a conflicting command
       right behind an allocation into set 5 (slot 10) must return
       CONFLICT
     - Survives. Every core-clock output matched the correct RTL in every
       cycle of all 8 runs and 60 more random seeds (slot 10 allocated up
       to 26 times a run)
   * - 12, clock inverted at lane 0's dirty-line SRAM write clock
     - None. A write shows early only to a round read of the same slot at
       the same edge, and the tracker folds a set at that edge into the
       round's word, so the round's result is the same either way.
     - The existing round-edge sweep (45 same-edge cases in
       ``test=directed``, 510 over 60 seeds)
     - Survives. The SRAM's raw read differs in 28,931 of 200,000 random
       cycles of the tracker alone, and the round result never does

Mutant 7 falls under the sign-off command's rule for changes seen only
when a clock gate's test pin rises, which its analysis did not finish on
this design. No rule sets aside mutant 12. Both stay as survivors, within
the bars. The ``directed`` run grew by 2,932 cycles (11.5%), and all eight
runs together still take under 5 s.
