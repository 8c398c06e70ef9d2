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

Seed-1 draw
-----------

The sign-off command's draw with ``--seed 1`` caught 26 of 30 mutants and 19
of 20 control mutants with the bench of ff16baa. Five survived. We added a
directed case for each from the specification and the interface note, and
ran the ``directed`` test on the command's mutant netlist of that draw
rebuilt with the new bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Test
     - Result
   * - 5, ``> 3`` read as ``> 2`` in the syndrome weight test of lane 3,
       way 1
     - An odd ECC_INJECT pattern with three Hamming bits gives the syndrome
       of one data bit, which must be reported as corrected. Lane 3 reports
       it as uncorrectable for an entry in way 1.
     - ``ecc_weights``: patterns 0x83 and 0x07 in both ways, read on each
       lane alone, expect ECC_STATUS.corrected and the page's slot
     - Caught: ``MISS ... ECC_INJECT 07 way 1: ECC_STATUS 00002702 after a
       read of slot 39 on lane 3, expected a corrected error``
   * - 11, clock inverted at the read clock of lane 2's dirty-line SRAM
     - None in the functional mode. Address and enable of a round read are
       steady from the edge before the read edge R, and round reads are at
       least four edges apart, so the SRAM reads the same word at the
       falling edge before R. The round mask takes it only at R+1.
     - ``round_pairs``: eight pages whose copy-dones arrive on consecutive
       cycles, each written on every lane, must recopy exactly their own
       lines
     - Survives. In the ``directed`` run the SRAM's read data changed 1,181
       times, each 0.625 ns early with the same value, and the run's
       results matched those without the mutant
   * - 13, bit 6 of the sequence stuck at 0 where agent 22 is set to one
       below a new broadcast
     - An idle agent 22 that receives a broadcast with bit 6 of its
       sequence set looks 65 behind, so a head that it has acknowledged
       does not retire until it acknowledges the entry behind
     - ``idle_agents``: a head acknowledged last by one agent while all
       others owe the entry behind it, in each quarter of the sequence space
     - Caught: ``MISS ... head to every agent at 68 not retired 8 cycles
       after its last acknowledgment``
   * - 18, slot 24's new-frame flop, bit 21 inverted
     - A MIGRATE into the new frame of a page in slot 24 (set 12, way 0)
       is not seen as a conflict
     - ``frame_slots``: every slot in flight, a MIGRATE into each new frame
       and out of each old frame must return CONFLICT
     - Caught: ``MISS ... into the new frame of frame slot 24 ... accepted,
       expected CONFLICT``
   * - 108 (control), cancellation loaded while a commit is possible
     - When a commit and a cancellation meet at the table write port, the
       cancellation is counted but its slot is not freed, so it is
       cancelled again with a second completion
     - ``commit_cancel``: a retirement and a copy-done error released at 13
       offsets, then every cancelled frame migrated again
     - Caught: ``MISS ... completion 6d400001027a3872 matches no
       outstanding command``

Mutant 11 is a read-clock twin of mutant 12 and stays a survivor. With no
mutant on, every bench run passes. The sign-off command's own run of the
seed-1 draw with the new bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1569 s
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 11 (all): rtl/sram_dirty.sv:13: g_lane[0].u_lane.g_way[0].u_table.clk inverted at pin rclk of u_dirty.g_lane[2].u_dirty.u_macro

That is 96.7% of the drawn mutants (29 of 30) and 100% of the control
mutants (20 of 20).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Wall time before (s)
     - Wall time after (s)
   * - ``directed``
     - 28,356
     - 40,197
     - 1.65
     - 2.82
   * - all eight runs
     - 54,934
     - 66,775
     - 4.15
     - 5.16

The default draw with the new bench (``--only mutants,coverage,bench``)
still catches 28 of 30 and 20 of 20, with mutants 7 and 12 as its
survivors. Branch coverage rose from 99.4% to 99.7%, and the bench
figures in ``runs/signoff.csv`` (workload cycles, commits, lookups per
cycle) did not change:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 1211 s
   PASS  coverage     3 of 3 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 2578 s
           note: survivor 7 (all): rtl/clock_gate.sv:9: g_lane[0].u_lane.g_way[0].u_table.clk inverted at pin CLK of u_ctrl.g_slot_frames[10].u_gate.u_icg
           note: survivor 12 (all): rtl/sram_dirty.sv:13: g_lane[0].u_lane.g_way[0].u_table.clk inverted at pin wclk of u_dirty.g_lane[0].u_dirty.u_macro

The ECC case rests on one reading of the interface note. It calls odd
patterns with two or three Hamming bits miscorrected, and we take that to
mean a corrected error in ECC_STATUS, as for any single-bit syndrome. The
note also says that these patterns are not used for injection, so a host
never meets the case.
