Clean-checkout sign-off run
===========================

``make signoff NUM_CORES=10`` ran on a fresh clone of commit 4e8b6e2 with an
empty home folder and ``build/`` inside the clone. It is the first build of
the block from committed files alone that reached the sign-off command. The
repair after routing was not yet part of ``make route`` at that commit, so
the routed block is the detailed router's result without timing repair
after the tree.

Stage times on 10 threads: synthesis 5:27, floorplan 4:12, global
placement 20:09, resizing 5:48, legalization 5:44, clock tree and repair
11:37, global route about 6 minutes, detailed routing 1:47:27 (peak 20.2 GB),
final report 13:42, then the hand-off views and the sign-off run on 12
cores.

.. code-block:: text

   M2              871311        453296           52.02%             3 /  0 / 74
   M4             1043437        535256           51.30%             2 /  0 / 19
   M6              892541        516529           57.87%             1 /  0 / 12
   Total          6072309       2428796           40.00%             6 /  0 / 105
   [INFO GRT-0018] Total wirelength: 1630479 um
   Number of violations = 71421, 18071, 16707, 1054, 113, 10, 6, 6, 0
   finish__design__instance__area__stdcell: 17508.8
   finish__design__instance__utilization: 0.573136

The flow's own global-route figures (setup -125.8 ps, TNS -20,370 ps) were
almost all from ``scan_en`` to the SE pins of the pass-through registers at
clk_fab's 1 ns, which the flow times because it leaves the scan enable free.
The scan-enable tree in the west band is a chain of five buffers, each
driving about 100 registers of a 28 um stretch, and its last net has 734 ps
of slew at global route. Sign-off's functional mode holds ``scan_en`` at 0,
so those paths are not timed there, but the slew counts in both modes.

Sign-off
--------

Verdict SIGNOFF FAIL. Checks that fail only because their pending row now
finds nothing (lvs, drc, routing) are marked "clean".

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - This run
   * - lvs
     - 1,921 shorts
     - clean
   * - drc (80 of 400 windows)
     - 17 rules broken
     - clean; 30,627 markers in 16 rules that stock blocks break too
   * - routing
     - 67,588 shorts, 278,462 router markers
     - clean
   * - setup, func, SS
     - -425.5 ps, 850 endpoints
     - -15.3 ps, 5 endpoints (``round_slot`` to ``slot_state``)
   * - port outputs, func
     - -267.7 ps, 635 endpoints
     - met
   * - hold, FF (both modes)
     - -105.9 ps, 1,306 endpoints
     - -25.8 ps, 75 endpoints, all on SI
   * - hold, SS and TT (both modes)
     - -78.0 and -93.2 ps
     - -19.0 ps (11) and -16.6 ps (14)
   * - slew, SS / TT / FF (both modes)
     - 11,473 / 7,705 / 3,195 pins
     - 1,448 / 677 / 715 pins, worst 634 ps at SS on the pass-through
       SE pins
   * - capacitance
     - 115 to 123 drivers
     - met
   * - port buffers
     - 14 ports
     - 16 scan ports
   * - equiv
     - ``m2h_out[572]`` cut
     - ``m2h_out[575]`` cut
   * - rtl
     - that bit and three registers without partner
     - the same three registers, and ``m2h_out[575]``
   * - gatesim, power, ir
     - final netlist fails every run; power and IR not measured
     - the same
   * - clock-pin slew at TT (both modes)
     - 451 ps, 4,726 pins over 60 ps
     - 270 ps, 2,857 pins (slot-frame mask registers behind their gates)
   * - port-register skew
     - 106 ps (clk_core) and 60 ps (clk_fab) from the mean
     - met
   * - structure, crossings
     - fail
     - pass

The equivalence miss has a new cause. The clock-leaf restitch moved the
input of the buffer that drove ``scan_out[15]``, and that buffer also fed
the D input of ``u_pass.m2h_out[575]`` through three more buffers, which the
restitch's check did not look past. Since commit c52bfbe the port leaves its
net for a buffer of its own, every scan input gets a buffer at its port, and
the check compares every pin's net before and after the restitch. The RTL
comparison's three registers without partner are the constant-one loads
that commit e19e397 gives a reset. Both fixes are later than this run and
have not been rebuilt.

The other checks passed: size, design, bench, coverage (99.7% of lines and
99.4% of branches), mutants (28 of 30 and 19 of 20 control), placement,
macros, grid, corners, parasitics, sdc, constrained, exceptions and goals.
Lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (the clone has no lock folder beside it, and the kit has no antenna
rules).

The project's own checks on the final database:

.. code-block:: text

   pass: SLVT share 7.9% (at most 32%)
   pass: core aspect ratio 1.5982 (1.6 within 1%)
   pass: utilization 52.05% (52% within 0.5 points)
   pass: no shape on M8, M9, V7, V8
   chain 14  clk_fab   length  1152  polarity true (1152 inverting stages)  checked 473 bits  pass
   gate: pass, 300 clk_core cycles, no control output unknown after reset
     clk_core  registers   19933     312.9     363.3     421.4     108.5
     clk_core  SRAMs          25     400.4     413.6     422.4      22.0
     max slew on the clock trees: 276.2 ps at u_ctrl.g_slot_frames[44].mask[4]$_DFF_P_/CLK (31660 pins)

All 16 chains shifted intact, and every planted fault of ``check_faults``
failed its check (an SLVT swap, a skewed outline, an M8 box, a held scan
enable on chain 14 and an undriven control output). The clock report (SS, extracted) puts the
SRAM clock pins 50 ps after the registers' mean on average, where the
placement estimate had 10 ps (record "SRAM clock buffers").

Causes of the remaining layout misses
-------------------------------------

- Clock-pin slew at TT. The worst pin, ``u_ctrl.g_slot_frames[44].mask[4]``,
  hangs on ``clknet_3_0_0_u_ctrl.g_slot_frames[44].frames_clk``, a BUFx12f
  leaf with 10 sinks spread over 92 x 43 um (x 20.8 to 112.5 um, y 105.0
  to 148.5 um). A slot's registers sit near the logic that reads them, so
  each of the 168 gated branches covers a large part of the die with few
  leaf buffers. The tree builder's sink clustering needs a diameter and a
  buffer distance that keep such leaves short.
- Slew in both modes at SS. The scan-enable tree of the west band is a
  chain of five buffers placed by repair, each driving about 100 registers
  over a 28 um stretch of the band, and its last net has 634 ps at the SE
  pins. The repair after routing buffers such nets, but a tree built for
  the bands would not need it.
- Hold on SI. All misses are shift paths between slot-frame registers,
  which the tree's 10 ps margin and no repair after routing left short.
