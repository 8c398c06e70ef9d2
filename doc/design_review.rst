Design review
=============

The plan was reviewed twice by reading it against the requirements, with
concrete failing cases. Each finding below keeps its failing case, its
severity, what was done about it and the test or run that covers it. Bench
runs are named by their plusargs (``test=directed`` and so on). Findings R1 to
R10 come from the first review and S1 to S5 from the second. C1 to C4 are
changes of the clock structure, the power grid and the flow made during
closure, with their failing cases and runs, C5 and C6 findings of
sign-off's DRC and LVS on closure run 4, C7 the finding of a clean
checkout of release 1.0, C8 a finding of closure run 5's tree, and C9 and
C10 findings of reading the design against requirement 7 and the reset
rules of the interface note.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A write reaches L2 two cycles before the commit and goes to the old
       frame. A read and a later write on another lane hit the window and go
       to the new frame. The final recopy then overwrites the later write.
     - high
     - A page commits only after a clean round and with no write recorded
       since, the commit cycle's own reports included. Nothing is recopied
       after a commit. A page still dirty after ``max_rounds`` is cancelled.
     - ``test=directed`` case R1, the pipeline model
   * - R2
     - With idle agents, a new window entry retires before its only target
       has seen it, because nothing looks outstanding.
     - high
     - Each entry holds its mask and a broadcast-left flag. An idle agent's
       last acknowledged sequence is set one below the new one when it is
       sent. Retirement needs a sample taken after the broadcast left.
     - ``test=directed`` case R2 (idle engine, and credits at zero at the
       commit), bench assertion on every retirement
   * - R3
     - A depth of 16 carries one commit per 16.4 cycles at 256-cycle
       acknowledgments, so the backlog grows.
     - medium
     - ``COMMIT_DEPTH`` is 20, above the 17 that the rate needs (the
       sustained run found the window full at 17 and 18 and never at 19),
       and retirement uses the head's own mask.
     - ``test=workload``: commits offered every 16 cycles, acknowledgments
       at 256 cycles, window-full cycles counted
   * - R4
     - Page A moved to B and B is still in the window. Moving B to C is
       accepted, and a late write through A is lost.
     - high
     - The window has a fifth compare port for commands. Old or new frame
       equal to either frame of a window entry or an in-flight page gives
       CONFLICT.
     - ``test=directed`` case R4
   * - R5
     - A lane request in the first cycle after release is dropped, and a
       command is taken by a ready output that stays high into a reset.
     - medium
     - Ready outputs are gated by the synchronizer's output. The interface
       note names E3 as the first accepting edge, for a reset pin that
       rises at least 100 ps before E1 (C10).
     - ``test=reset``: requests at E2, E3 and E4, and readies at a reset
       asserted mid-cycle
   * - R6
     - One lane writing every cycle starves the dirty clears, so commands
       and configuration stop.
     - medium
     - No clear writes exist. Empty flags per lane and slot make the next
       set rewrite the whole word.
     - ``test=directed`` case R6: 1,000 cycles of writes while a
       configuration read and a command are taken within 32 cycles
   * - R7
     - A slot freed at the final drain is reused while its recopy is still
       held by ``copy_req_ready``, so the recopy and the completion carry the
       new page's frames.
     - high
     - With R1 nothing is outstanding at a commit. The window entry holds the
       completion fields. A cancelled slot is freed only after its last
       copy-done.
     - ``test=directed`` case R7, reference model checks every copy request
       and completion
   * - R8
     - The outline overstated the cell area, and at 52% the south macro row
       and the west and east pins did not fit.
     - high
     - Dirty SRAMs moved north. West and east pins split between M4 and M6.
       The floorplan script checks the row, bands and pin slots.
     - floorplan check in CI
   * - R9
     - A 6 um band cannot hold 1,152 scan flops with their buffers.
     - medium
     - Bands of about 10 um, half full, with a buffer after each first
       stage.
     - floorplan check in CI, band utilization after placement
   * - R10
     - Setting ``COMMIT_DEPTH`` by cell count always picks 32 and looks like
       logic added for size.
     - low
     - The depth is set by the commit rate instead. It is 20, the smallest
       depth with no full window in the sustained run plus one entry for
       credit waits and jitter (specification, Size).
     - first synthesis, cell count recorded in the run records
   * - S1
     - A reduction result sampled with the previous head's mask retires the
       next entry, whose own agent has not acknowledged.
     - high
     - Each reduction sample carries the head index, sequence and
       broadcast-left flag that it was taken with, and retires only that
       head.
     - ``test=directed`` case S1, bench assertion on every retirement
   * - S2
     - The frame check read only the command's set, so a new frame that is
       another set's old or new frame in flight was accepted.
     - high
     - The check compares both frames with both frames of all 128 slots,
       16 a cycle from flops, and with the window.
     - ``test=directed`` case S2
   * - S3
     - A copy reads a line before an earlier write to it has reached memory,
       and the page commits with stale data.
     - high
     - The interface binds the copy engine and schedulers to order copy reads
       after every write whose response preceded the request. The page copy
       waits five cycles after allocation so that lookups that missed the
       page have left the lanes.
     - ``test=directed`` case S3, the pipeline model
   * - S4
     - A copy-done from before a core reset completes a new page's copy.
     - medium
     - The copy engine and agents are reset with the engine and drop their
       work. The interface note states it.
     - ``test=reset``, the protocol model
   * - S5
     - The pass-through's M4 budget counted tracks over the macros, which
       block M4.
     - medium
     - Every west and east pin between the macro rows, on M4 and M6 filled
       to the same share of their slots. The floorplan script checks both
       layers' slots.
     - floorplan check in CI (every west and east pin between the rows,
       692 on M4 and 460 on M6, each edge). Global route of the clock-tree
       database overflowed by 54,056 until the band registers were placed
       before global placement and the south and north pins kept clear of
       the macros; then 2,721, beside the bands (record "Global routing
       after the band and pin changes"). The clean-checkout build had 105
       and routed with no violation (record "Clean-checkout sign-off
       run")
   * - C1
     - Each slot-frame clock gate drives 88 registers that the placer lays
       out by bit across 210 um of the core. The tree under one gate then
       spans the die: clock-pin slew of 270 ps at TT against 60 ps (2,857
       pins), and registers behind a gate clocked up to 43 ps after the port
       registers' mean, which fails hold from the input ports.
     - high
     - After global placement each gate whose registers span more than
       40 um is copied, one copy for each group of at most 40 um, placed at
       the group's centre, with the same clock, enable and test enable.
     - Trial on the placement of 7e5e08a: worst clock-pin slew 42.4 ps at
       TT from the global routes, hold buffers 6,955 against 8,290, overflow
       132 against 248; sign-off's equiv passed on the trial database
       (record "Clock gate split"). Sign-off's clock checks: the next
       clean-checkout build.
   * - C2
     - The grid of the plan (M5 0.12 um at 10.8 um, M6 0.288 um at 20 um,
       SRAM straps 0.12 um at 2.16 um) with the workload's 125.9 mW: the
       table SRAMs of lanes 1 and 2 lie 9 to 11 um from an M7 strap and
       drop 75 mV (11.9% of 0.63 V), the pass-through bands 20 to 23 mV,
       the bottom rows beside the south SRAMs 41 mV.
     - high
     - M5 straps 0.312 um wide, M6 pairs 0.864 um wide from 4 um above the
       core edge, one more M6 pair along each SRAM row's centre line, SRAM
       straps 0.312 um at 1.08 um, feed points on the M6 crossings. The M6
       pitch stays 20 um for the pass-through.
     - Sign-off's IR check on closure run 2's repaired database: 11.94% and
       12.45%; the same analysis with the new grid 2.06% and 2.30%, global
       route overflow 161 against 146 (record "Power grid for static IR
       drop"). Closure run 3 built it (stopped before sign-off): first
       global route overflow 355 against 139 (M6 92, M2 184, M4 73), and
       one M3 short against the pad of an M2-to-M5 supply via stack left
       after the router's 30 iterations (record "Closure run 3"). The stacks
       now take four cut columns: 2.10% and 2.34% in the same analysis;
       closure run 4's first global route overflowed on 191 edges, M3
       resource 1,308,491 against 1,287,190 (record "Closure run 4").
       Sign-off's IR check on that build: 2.00% (VDD) and 1.93% (VSS);
       after the cut of C5, 2.02% and 1.96% (record "Sign-off and first
       release run").
   * - C3
     - The estimate from global routes has no coupling. On closure run 3's
       routed block, extracted capacitance was 1.16 times the estimate
       (median) on nets of 10 to 30 fF and 1.3 to 1.8 times on long scan
       hops, so setup lost 56 ps and 17 nets broke the slew limit at the
       first extraction; their buffers forced the route of every net again
       (over two hours).
     - high
     - Global route estimates with the platform's layer capacitances
       scaled by 1.15 and repairs slew with a 35% margin; ``make
       calibrate_estimate`` measures the ratios on a routed build.
     - ``make calibrate_estimate`` on closure run 3 and a trial of the
       global-route step on its tree database (record "Closure run 3",
       estimate calibration); ``make check_rc_fault`` plants an RC file
       without M5 (FLW-0890). Closure run 4's first extraction after its
       detailed route: no slew or capacitance violation, setup +13.8 ps,
       hold +0.12 ps at FF (record "Closure run 4").
   * - C4
     - Each clock-leaf group buffer was named as its net; SPEF's node
       name:N of the net then reads as a pin of the buffer, and the 19
       group nets of closure run 3 had no wire parasitics, which fails
       sign-off's parasitics check.
     - high
     - The buffers are named ``clkbuf_*``, as the tree names its own.
     - The script on closure run 3's tree database with its groups undone:
       19 groups rebuilt, no instance named as a net (record "Closure run
       3", group buffers named as their nets). Sign-off's parasitics check
       on closure run 4 passed (record "Closure run 4", sign-off).
   * - C5
     - The M6 supply straps of C2 are 0.864 um tall across the whole
       width, and the deck allows at most 0.64 um of M6 (M6.W.2). Closure
       run 4's sign-off DRC marked 18 of the 20 straps, its only miss.
     - high
     - Release 1.0 cut each strap into two after routing. The grid script
       now draws each M6 position as two VSS and VDD pairs of 0.544 um
       straps, a width of the layer's width table, and the cut after
       routing is gone.
     - ``make check_floorplan`` holds every M5 to M7 supply strap to its
       layer's width table, and fails on a planted 1.5 um M6 strap (``make
       check_floorplan_fault``, also in CI). Sign-off's DRC (80 windows),
       LVS and IR on closure run 5's finished block: passed, 1.74% on VDD
       and 1.93% on VSS (record "Closure run 5").
   * - C6
     - An extraction in the session of the repair after routing orders
       every net's wire in place. When the repair changes no net, those
       wires reach the GDS, and KLayout's DEF reader drew 16 ordered
       paths short of the database: sign-off's LVS failed on closure run
       4's cut block (16 M2 jogs missing from the GDS).
     - high
     - The extraction runs in a session of its own that writes only the
       SPEF (``flow/eco_extract.tcl``); the repair reads it.
     - Sign-off's LVS on the rebuilt eco stage of closure run 4: passed, GDS and database equal
       (record "Sign-off and first release run").
   * - C7
     - A core M5 strap pair stood 0.34 um outside the halo of lane 0's
       dirty SRAM. The rows between its via stacks and the macro had no M3
       around the stacks and no M4 beside the macro, and a clean checkout
       of release 1.0 kept four router violations there after 30
       iterations, two of them shorts that failed sign-off's LVS (record
       "Clean checkout of release 1.0").
     - high
     - The floorplan moves each macro group by the least multiple of a
       site that leaves every core strap pair wholly inside a halo or 2.5
       um outside it, and keeps every channel of the north row at least 10
       um wide, so that the pair that pdngen adds on a channel's centre
       line keeps that distance too. The route stage fails when the router
       ends with any violation.
     - ``make check_floorplan`` fails on a strap within 2.5 um outside a
       halo or across its edge, and on a planted one (``make
       check_floorplan_fault``); ``make check_route_fault`` fails the route
       check on a router log that ends with violations. Closure run 5's
       detailed route: no violation at a macro edge after the fifth
       iteration, clean at the 21st, but four M3 shorts inside supply via
       stacks stayed from the 16th, so the bar of none past the tenth is
       not met yet (record "Closure run 5").
   * - C8
     - The repair after the tree held every endpoint to 16 ps of hold
       slack. On closure run 5's tree database 4,837 scan hops already met
       hold and took buffers only for that margin, and the repair inserted
       11,574 hold buffers, 5,641 of them towards scan inputs.
     - medium
     - Scan inputs are repaired to 8 ps after the tree and at global
       route, in a pass of their own after the functional one, which runs
       with their checks disabled; 7,270 hold buffers after the tree.
     - ``make hold_classes`` before and after (record "Closure run 5",
       hold repair by class); scan inputs below 8 ps at the global route:
       66, four below 0, repaired there. At the first extraction twelve
       scan inputs missed hold by up to 5.78 ps, eleven of them long hops
       between clock leaves; the global route now repairs scan inputs to
       12 ps, and the chains follow the leaves' locations (record "Closure
       run 5", hold at the extraction). Not yet built.
   * - C9
     - An uncorrectable table entry was taken out of the lane's hit. A
       write to line 33 of a page under copy, after its page copy had read
       the line, set no dirty bit and sent no write report, so the page
       committed with status OK and its new frame lacked the write.
     - high
     - A write that hits neither way reports each uncorrectable way of its
       set as blind. A blind report stops the commit in the same cycle as a
       write report, and a page reported blind while in flight is cancelled
       once its outstanding copies are done (interface note, Table check
       bits).
     - ``test=directed`` cases ``blind_write`` and ``blind_edge`` (a
       blind write swept across the round's decision and the commit, one
       edge at a time); the random runs inject uncorrectable entries and
       the reference model cancels their pages. ``make line_faults``
       fails unless ``blind_edge`` catches the same-cycle blind check
       with its slot lost (record "One-line faults")
   * - C10
     - The reset pins were bounded to one period with the clock latency
       ignored. A 400 ps path met that bound, yet a pin that rose 100 ps
       before E1 reached the first stage after E1 arrived there, so the
       release came at E3 or E4, and a lane request or an agent's first
       credit at E3 was lost.
     - medium
     - Each reset pin's path to its synchronizer is bounded to 100 ps plus
       the least clock latency that the synchronizer is given (250 ps on
       ``rst_core_n``, 200 ps on ``rst_fab_n``), in both modes.
     - ``make clock_report`` times the 100 ps lead with the latency counted,
       at SS, TT and FF in both modes, on the routed block, and fails on a
       planted lead of -400 ps (``make check_faults``); on closure run 7
       the least slack was +237.3 ps (``rst_fab_n``, FF)
