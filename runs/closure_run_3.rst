Closure run 3
=============

A clean-checkout ``make signoff`` (fresh clone, empty home, 12 threads)
of 1285037, the first build with the power grid of c373f40 (record "Power
grid for static IR drop"), the slot states as registers of their own slot
(specification, RTL freeze), and margins at the tree and at global route
taken from closure run 2's loss to its first extraction. The checkout was
moved to ee2625e and 47c5661 during placement: those commits add the
threshold-voltage swaps of the repair after routing, the floorplan check's
new bound and documents, and leave the keys of synthesis to detailed
routing unchanged (``scripts/stage_stamps.py keys`` of both commits). The
run was stopped in the route of every net after the mop-up repair, since it
could not end within the working session; sign-off did not run.

On the next day the kept build was taken up again at 7250878 (pending rows
only; keys unchanged): ``make signoff NUM_CORES=12`` at 20:10 reused every
stage to detailed routing, ran the repair after routing again (the same 23
buffers in 17 nets) and started the route of every net. Its first
iteration counted 88,609 violations in 20:32 (89,056 in the first detailed
route). It was stopped at 21:00, since the extraction had shown 19
clock-leaf nets without wire parasitics (section "Group buffers named as
their nets" below), which sign-off's parasitics check fails, and the
machine went to the next build, which carries the fix. This build reached
no sign-off.

The first start stopped after the tree, at 15:53, in ``clock_leaves.tcl``:

.. code-block:: text

   source /var/cache/pme/clean5/flow/cts_post.tcl
   Error: cts.tcl, 90 invalid command name "NULL"

The tree builder names the leaves of a split clock gate's copy (gated net
``G_split_N``) ``clknet_*_G_split_N``, and the leaf split named its groups
of leaf ``clknet_*_G`` with the same suffix, so one group's
``dbNet_create`` found its name taken and gave NULL. Closure run 2 had
split other leaves and met no such pair. 70d5e14 names the groups
``_group_N`` and stops with a message of its own if a name is taken; the
cause was read from the names, and the restart passed the step (5 leaf
nets split with 19 buffers). The
checkout was moved to it and ``make signoff NUM_CORES=12`` started again
at 16:16; the stage keys reused synthesis, floorplan and placement.

.. image:: layout_closure_run_3.png
   :width: 600

The picture shows the detailed-routed block before the repair, registers
coloured by unit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 6:09
     - 101,830 cells, 17,314.3 um2
   * - Floorplan
     - 5:47
     - as frozen, the grid of c373f40
   * - Global placement
     - 20:07
     - as in closure run 2
   * - Resize and detailed placement
     - 11:52
     - 161 slew violations repaired with 496 buffers; 20,205 um2, 55%
   * - Tree and repair
     - 15:27
     - 5 leaf nets split (19 buffers); setup 31 endpoints repaired to
       TNS 0; 7,739 hold endpoints, 11,595 hold buffers (6,890 in closure
       run 2, at a margin of 10 ps); worst hold +14.4 ps against 16
   * - Global route and repair
     - 24
     - overflow 355 (139 in closure run 2); before repair setup -27.1 ps,
       hold -7.5 ps, 374 slew violations; 852 slew buffers, 2 setup
       buffers, 28 hold buffers; after legalization setup +21.6 ps, hold
       +7.6 ps
   * - Detailed route
     - 2:24:15
     - 1 violation left after the 30 iterations (closure run 2: none after
       14); pin access 10:51; 1,475,358 um of wire, 1,671,272 vias, peak
       26.4 GB
   * - Repair after routing
     - 8
     - see below; 25 nets changed
   * - Route of every net
     - stopped
     - started at 19:29, stopped at once (about 2:10 expected)

Global route
------------

The first global route overflowed on 355 edges, against 139 in closure
run 2, on M2 (184 against 99), M4 (73 against 21) and M6 (92 against 19):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              868340        454856           52.38%             3 /  0 / 184
   M3             1287190        612062           47.55%             1 /  1 /  4
   M4             1042695        548887           52.64%             2 /  0 / 73
   M5              992327        311622           31.40%             0 /  0 /  0
   M6              818858        506235           61.82%             2 /  0 / 92
   Total          5878117       2507872           42.66%             8 /  2 / 355

The wider straps took 8% of M6 (892,541 to 818,858), 7% of M5 and 4% of
M3, and the tree step's hold margin of 16 ps added 4,705 hold buffers. The
repair from the global routes (setup margin 20 ps, hold 15 ps, slew and
capacitance 20%) ended at +21.6 ps setup and +7.6 ps hold after
legalization: the hold repair itself reached +15.0 ps, and the legalization
of its 28 buffers and of 852 slew buffers took 7 ps off some path.

Detailed route
--------------

.. code-block:: text

   violations after each iteration:
   closure run 2:  77254 22350 19831 1976 697 316 181 135 129 73 24 21 21 0
   closure run 3:  89056 30394 27804 3377 1178 587 380 208 147 108 69 49 49 18 18 18 3 3 3 2 2 1 (to the 30th)

   violation type: Short
        srcs: net:_016789_ net:VDD
        bbox = (83.0880, 105.0130) - (83.1060, 105.0470) on Layer M3

Every short left after the 13th iteration was a signal wire on M3 against
the M3 pad of a supply via stack (VIA23 and VIA34 of 0.30 um) where an M5
strap crosses an M2 rail, at x = 72.1, 82.7 to 83.3, 147.7, 158.3 to 158.7,
169.3 and 180.4 um. With the M5 straps of c373f40 (0.312 um, pairs 0.696 um
wide every 10.8 um) each pair's stacks cover about 19 M3 tracks at every
rail. The stacks need fewer cuts (``add_pdn_connect -max_columns``) or
straps that are narrower where they meet M2, and the IR analysis must be
repeated with them.

Repair after routing
--------------------

.. code-block:: text

   worst slack max -32.57
   worst slack min 6.69
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 17 nets.
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
       final |       0 |      18 |        0 |      0 |     0 |    +0.0% |    4.546 | ...
   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   vt_hold: 0 swaps in 1 passes, 0 endpoints left under 3 ps
   eco: 18 cells swapped for another flavour
   eco: 25 cells new or moved, 25 nets unrouted

Hold came through routing with +6.7 ps at FF, so the margins at the tree and
at global route held. Setup lost 54 ps from the global routes (+21.6 ps) to
the extraction (-32.6 ps), twice closure run 2's 26 ps, all on one kind of
path: ``u_ctrl.check_phase[0]`` fans out through a buffer tree of 5 levels
(fanouts 10, 31, 43, 56 and 40, 94 to 158 ps a stage at SS) to the 128
``check_match`` registers, and the launching register is clocked 51 ps
after the capturing ones. Eighteen swaps to faster flavours took setup to
+4.5 ps without moving a wire. Slew broke the limit on 17 nets (worst 409
ps against 320 at u_window.g_entry[1].rounds[2] SI), mostly scan hops
where a flop's QN drives its functional loads and the next flop's SI,
which the 20% margin at global route did not cover. Their 23 buffers
changed 25 nets, so the route of every net began; it would have taken
about as long as the first detailed route and was stopped.

The global routes of this run, read again after it, gave those pins 194 to
242 ps, against 320 to 409 ps from the extraction: the extraction read 1.4
to 1.7 times the global route's slew there, so a margin of 20% (repair
above 256 ps) could not reach them, and only about 45% (176 ps) would have.

What this run leaves for the next one:

- the supply via stacks on M3 (one short left, and the overflow);
- the ``check_phase`` fanout tree, whose delay the global routes
  underestimate by about 50 ps;
- the scan hops over the slew limit, which need buffers before detailed
  routing (a larger slew margin at global route, or a buffer on long SI
  hops when the chains are stitched);
- a route of only the changed nets, or none: with the items above no net
  should change after routing.

Not measured in this run: sign-off, power and IR drop of the new grid on a
routed block, and every own check. The restitch's planted fault of ``make
check_faults`` was run by hand on this run's tree database from before the
restitch (the recipe's commands), and stopped as it should:

.. code-block:: text

   [ERROR FLW-0854] scan_reorder: 16 pins changed their nets: {u_ctrl.command\[22\]$_DFFE_PP_/D} ...

Narrower supply via stacks
--------------------------

After the run, the grid was rebuilt with at most 2 or 4 cut columns in the
M2-to-M5 stacks (``add_pdn_connect -layers {M2 M5} -max_columns N``) and
judged two ways: by the static IR analysis of record "Power grid for static
IR drop" on closure run 2's placement, and by a first global route on this
run's tree database with the grid rebuilt there.

.. list-table::
   :header-rows: 1

   * - M2-to-M5 stacks
     - Drop VDD / VSS
     - M3 resource
     - Overflow (M2 / M4 / M6)
   * - 8 cuts (c373f40)
     - 2.06% / 2.30%
     - 1,287,190
     - 175 (92 / 34 / 49)
   * - at most 4 cuts
     - 2.10% / 2.34%
     - not routed
     - not routed
   * - at most 2 cuts
     - 2.19% / 2.43%
     - 1,338,088
     - 338 (194 / 71 / 72)

Two columns give back the 4% of M3 that the wide straps took (closure run
2 had 1,335,027) and keep both rails under 2.5%, with 0.07 points to spare
on VSS. The overflow totals are not comparable one to one: the same grid
and database gave 355 in the flow's own step (12 threads) and 175 in the
trial (4 threads, grid built over placed cells), so the route of this
choice has to be judged in the next build by its detailed route.

Estimate calibration
--------------------

Why did the global route's estimate miss 56 ps of setup and 17 slew nets
that the first extraction found? ``make calibrate_estimate`` (commit
74f2c69, 2 threads, on this run's build: ``WORK_HOME`` and
``PLATFORM_DIR`` of the run, ``CAL_SCALE=1``) routed the global-route
database again, wrote the estimate as SPEF and compared it net by net with
the extraction that the repair after routing made before changing a net
(``5_4_eco_before.spef``, same netlist):

.. code-block:: text

   calibration: estimate, layer capacitances scaled by 1
   worst slack max 23.62
   worst slack min 6.79
   calibration: extracted, .../5_4_eco_before.spef
   worst slack max -32.57
   worst slack min 6.69
   nets: 129819 estimated, 129819 extracted, 129819 in both
   total capacitance: estimated 274308.0 fF, extracted 290455.0 fF, ratio 1.059
   estimated C (fF)   nets   R ratio median p90   C ratio median p90
       0 to 1        85601            0.68 1.02            0.59 0.98
       1 to 3        22595            0.89 1.13            1.01 1.24
       3 to 10       14001            0.92 1.17            1.04 1.25
      10 to 30        7569            0.98 1.26            1.16 1.44
      30 to inf         53            1.04 1.16            1.11 1.23
   _017995_: R 1.724 -> 1.860 kOhm (1.08), C 17.12 -> 29.43 fF (1.72)
   _015461_: R 1.666 -> 1.750 kOhm (1.05), C 16.64 -> 27.31 fF (1.64)
   _006266_: R 1.261 -> 1.731 kOhm (1.37), C 14.44 -> 25.40 fF (1.76)
   _018221_: R 1.720 -> 1.619 kOhm (0.94), C 17.00 -> 25.05 fF (1.47)
   _018676_: R 1.675 -> 1.562 kOhm (0.93), C 16.24 -> 24.71 fF (1.52)
   _017917_: R 1.578 -> 1.568 kOhm (0.99), C 15.91 -> 23.99 fF (1.51)
   _018219_: R 1.521 -> 1.539 kOhm (1.01), C 13.84 -> 24.02 fF (1.74)
   _012952_: R 1.799 -> 1.681 kOhm (0.93), C 17.31 -> 23.28 fF (1.34)
   _005870_: R 1.398 -> 1.226 kOhm (0.88), C 15.94 -> 23.71 fF (1.49)
   _020705_: R 1.692 -> 1.617 kOhm (0.96), C 16.82 -> 23.03 fF (1.37)

The named nets are the ten that carry the slew misses of the first
extraction (scan hops and their neighbours). Resistance matches; the
extraction's capacitance, coupling included, is higher on the long nets,
and 1.3 to 1.8 times on those ten. The estimate has no coupling, and these
nets run beside others for most of their length.

A trial with the same database and the layer capacitances of M2 to M7
scaled by 1.15 (the median of the 10 to 30 fF class; 3 threads, analysis
script outside the flow) read setup -23.75 ps and hold +8.89 ps, and the
ten slew pins at 219 to 275 ps (194 to 242 ps unscaled; 320 to 409 ps
extracted). 74f2c69 makes this the flow's estimate at global route
(``GRT_CAP_SCALE = 1.15``, ``flow/estimate_rc.tcl``) with a slew margin of
35%, which reaches all ten (limit 320 ps, so 208 ps). The factor is a
median: nets above the 90th percentile still read low, which the slew
margin and the mop-up cover. A second trial ran the flow's global-route
step of 74f2c69 on this run's tree database (3 threads, so its overflow
is not the 12-thread figure): the first route read setup -81.5 ps and hold
-10.8 ps (this run's unscaled first route: -27.1 and -7.5 ps). The slew
repair then found 1,719 violations and inserted 3,968 buffers in 1,655
nets (this run: 374 and 852), setup repair 9 buffers and 44 resizes (39 of
them threshold-voltage swaps), hold repair 3 buffers; after legalization
the scaled estimate read setup +15.3 ps and hold +6.6 ps.

``scale_layer_capacitance`` stops with FLW-0890 on an RC file without one
of the six layers; ``make check_rc_fault`` (in ``make ci`` and ``make
check_faults``) plants that file; on its first run the script stopped with
FLW-0890 there, so the target passed.

Group buffers named as their nets
---------------------------------

Reading this run's extraction, OpenSTA gave STA-1652 (pin
``clknet_..._group_0:31`` not found) over a thousand times, and
``report_parasitic_annotation`` counted 19 partially unannotated drivers:
the 19 buffers of the leaf groups, whose nets read 0 fF of wire. Each group
buffer was named as its net, so SPEF's node ``name:N`` of the net was read
as pin N of the buffer. Sign-off's parasitics check counts such nets, so
this build cannot pass it. 234149f names the buffers ``clkbuf_*``, as the
tree names its own; on this run's tree database with the 19 groups undone,
the script rebuilt them with no instance named as a net. The other 1,920
unannotated drivers are the tree's dummy loads and two unread SRAM outputs.

Route of the changed nets alone
-------------------------------

Could the route after the mop-up repair keep the routed nets and lay only
the changed ones, as the router's incremental mode offers? A trial on this
run's repaired block (``5_4_eco_grt.odb``: 91 nets without wires, every
other net routed, guides kept; a plain ``detailed_route`` in a fresh
session, 3 threads, analysis script outside the flow) spent 49:32 in pin
access (2:27:38 of CPU, the same work as the first detailed route's 2:09:19
on 12 threads), then reported its first iteration at 0 violations at 10%
and 20% and 2,840,755 at 30%, with over a hundred "marker bloat" warnings
on M3, and was stopped. Closure run 2's attempts (4,585 open nets, with and
without the routed nets' guides) counted 3.7 and 2.3 million. So the
router, started on a routed block of this design, does not treat the kept
wires as clean; the cause was not found. The flow keeps the route of every
net after a repair that changes a net, and avoids such a repair instead:
the estimate calibration above is meant to leave the mop-up only swaps.
