Global routing after the band and pin changes
=============================================

The first routed pass left 54,056 overflows at global route (record "Global-route
congestion with the pass-through between the macro rows"). Reading the placed
database of that pass showed two causes that the congestion map alone had not.

- Timing-driven global placement buffers long nets for where their ends are at
  the time. The pass-through registers were moved into their bands only after
  it, so 1,616 placer buffers stayed on the pass-through nets, 1,103 of them
  between x = 30 and 210 um. A register beside its west pin drove a buffer
  110 um away, which drove the output inverter back beside the pin:

  .. code-block:: text

     u_pass.m2h_out[91]$_SDFF_PN0_  SDFHx1   ( 7182 45360 )
     place21514                     BUFx3    ( 122040 44820 )
     _098698_                       INVx1    ( 13554 30780 )
     output4166                     BUFx2    ( 19008 40770 )

  This is the worst of the 635 failing pass-through outputs of the first
  sign-off run (-267.7 ps, 55.7 fF on the register's QN). Legalization also
  pushed the cells that the placer had put into the bands into a strip beside
  each, 60% denser than the core's average (2,349 cells in x = 220 to 225 um
  against about 1,400 a 5 um column elsewhere).
- South and north pins behind a macro reached their logic along the 2.16 um
  margin under or over the macro row. The 10 um bins at the die edge behind
  the south table SRAMs and the north SRAMs held most of the overflow
  (1,271 and 1,967 a bin).

The fix (commit 4164473) places each pass-through register legally in its
band before global placement, at the free site nearest to its pin's height,
FIRM until global placement ends, and keeps south and north pins clear of the
macros on M5 and M7 alike. Each run below started from the synthesized netlist
of the first pass and went through the clock tree with the committed settings,
then the project's own global route (three extra iterations, four threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M2 / M4 / M6)
     - Wire length (um)
     - WNS / TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - First pass (record "First routed pass")
     - 54,056 (16,149 / 28,645 / 8,858)
     - 2,490,276
     - -257.8 / -8,105
     - -111.8
     - 5,710
   * - Trial A: pins clear of macros, soft blockages over the bands, placer
       buffers on the pass-through nets removed after the move
     - 562 (130 / 291 / 139)
     - 1,775,635
     - -44.1 / -1,066
     - -16.6
     - 7,475
   * - Trial B: pins clear of macros, registers placed before global placement
       (kept, commit 4164473)
     - 2,721 (1,406 / 909 / 404)
     - 1,827,368
     - -25.0 / -218
     - -23.0
     - 6,739
   * - Trial C: Trial B with soft blockages over the bands (kept)
     - 123 (87 / 17 / 19)
     - 1,628,261
     - -27.4 / -381
     - -25.2
     - 7,700

Timing is at SS with global-route parasitics, hold at FF.

Trial A is not kept. Its ``remove_buffers`` call was given the 1,877 placer
buffers that it had found on the pass-through nets and removed 22,964
buffers, the port buffers among them, so its netlist differs from a real
run's (it had 2,407 buffers again after repair). The same call on a saved
database in a session of its own removed exactly the 1,569 buffers named.
Trial B avoids the call, since the placer buffers the crossing nets from
their real ends.

Trial B's overflow sits in the 10 um columns beside the bands (x = 10 to
20 um and 220 to 230 um, up to 380 a bin), where the crossing nets enter
the bands and the placer filled the bands and their edges to its density.
The south and north rows are clear. Trial A, whose bands held only their
registers and port buffers, had at most 27 a bin there. Trial C adds soft
blockages over the bands to Trial B, so that the placer keeps other logic
out of them. Its overflow fell to 123, at most 29 in a 10 um bin, and the wire to
1,628,261 um, 35% under the first pass. Trial C's settings are kept.

Hold after the tree stays the weak point: 4,712 to 5,610 endpoints missed
hold at FF before repair in these trials, which took 6,739 to 7,700 buffers,
and hold at global route is still 16 to 25 ps short. Repair after routing
is the next step.

Detailed routing of Trial C
---------------------------

Trial C's global route went on through detailed routing with the committed
settings (30 iterations at most) on 14 threads. It converged to no violation
in the 12th iteration, in 67 minutes with pin access, at a peak of 20 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69738.     (0th iteration, 18.5 min)
   [INFO DRT-0199]   Number of violations = 18849.     (1st, 17.8 min)
   [INFO DRT-0199]   Number of violations = 17088.     (2nd, 17.4 min)
   [INFO DRT-0199]   Number of violations = 1075.      (3rd, 7.9 min)
   [INFO DRT-0199]   Number of violations = 142.       (4th, 1.9 min)
   [INFO DRT-0199]   Number of violations = 45.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1416379 um.
   Total number of vias = 1515141.

The first pass had 278,462 violations after two iterations of 41 minutes
each. The picture ``layout_5_3_fillcell.png`` shows this routed block.
Extracted with the platform's rules, it misses setup by 42.4 ps at SS
(66 endpoints, -1,488.8 ps in all) and hold by 32.8 ps at FF, with 171
slew misses, before any repair after routing.
