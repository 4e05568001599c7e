Runs
====

Each row is one level in one round of the flow, run from its RTL by ``make``. The RTL changed between rounds, so a
row compares with the one before it only where its record says so. Timing is at the slow corner (0.63 V, 100 C)
with ideal clocks, 5% OCV on cells and nets and 10% on the memories. Hold is the worst at the fast corner, also with
ideal clocks, before any hold repair. Overflow is from a global route of the placed database on the level's layers.
Area is OpenROAD's design area, cells and macros, and at the top it includes the partitions. A routed row gives
the flow's own figures on its extracted parasitics with propagated clocks, and DRC is the router's marker count. A
global-route row gives the flow's figures after that stage's repair, on global-route parasitics with propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - a
     - kfd_screen
     - placed
     - -349
     - -426
     - 
     - 
     - 
     - 16,983
     - r03_screen_placement
   * - b
     - kfd_screen
     - placed
     - -180
     - -197
     - 
     - 
     - 
     - 16,960
     - r03_screen_placement
   * - b
     - kfd_refine
     - placed
     - -343
     - -695
     - 
     - 
     - 
     - 16,209
     - r04_refine_placement
   * - c
     - kfd_screen
     - placed
     - -212
     - -187
     - 
     - 
     - 
     - 16,989
     - r03_screen_placement
   * - c
     - kfd_top
     - global placement, unconstrained endpoints
     - -219
     - -8.3
     - 
     - 
     - 
     - 166,423
     - r05_top_placement
   * - d
     - kfd_screen
     - placed
     - -161
     - -17.6
     - -6.5
     - 0
     - 
     - 17,170
     - r03_screen_placement
   * - d
     - kfd_refine
     - placed
     - -140
     - -85.3
     - -6.5
     - 0
     - 
     - 15,970
     - r04_refine_placement
   * - d
     - kfd_top
     - global placement, unconstrained endpoints
     - -180
     - -3.8
     - 
     - 
     - 
     - 166,783
     - r05_top_placement
   * - e
     - kfd_screen
     - placed
     - -1,259
     - -4,646
     - 
     - 
     - 
     - 17,365
     - r03_screen_placement
   * - e
     - kfd_refine
     - placed
     - -2,221
     - -11,378
     - 
     - 
     - 
     - 16,187
     - r04_refine_placement
   * - f
     - kfd_screen
     - placed
     - -115
     - -5.8
     - 
     - 
     - 
     - 17,307
     - r03_screen_placement
   * - f
     - kfd_refine
     - placed
     - -83
     - -4.0
     - 
     - 
     - 
     - 16,131
     - r04_refine_placement
   * - g
     - kfd_screen
     - placed
     - -160
     - -4.7
     - -6.5
     - 
     - 
     - 17,290
     - r03_screen_placement
   * - g
     - kfd_refine
     - placed
     - -107
     - -40.3
     - -6.7
     - 
     - 
     - 16,136
     - r04_refine_placement
   * - g
     - kfd_top
     - placed
     - -81
     - -2.0
     - -6.5
     - 
     - 
     - 167,816
     - r05_top_placement
   * - h
     - kfd_screen
     - placed
     - -78
     - -0.19
     - -6.5
     - 
     - 
     - 17,479
     - r03_screen_placement
   * - i
     - kfd_screen
     - placed
     - -190
     - -0.53
     - 
     - 
     - 
     - 
     - r03_screen_placement
   * - i
     - kfd_refine
     - placed
     - -71
     - -0.26
     - 
     - 
     - 
     - 
     - r04_refine_placement
   * - i
     - kfd_top
     - detailed placement failed (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - r05_top_placement
   * - j
     - kfd_screen
     - placed
     - -139
     - -0.28
     - 
     - 
     - 
     - 17,479
     - r03_screen_placement
   * - j
     - kfd_refine
     - placed
     - -94
     - -1.5
     - 
     - 
     - 
     - 16,214
     - r04_refine_placement
   * - j
     - kfd_top
     - placement check failed (DPL-0008)
     - 
     - 
     - 
     - 
     - 
     - 
     - r05_top_placement
   * - k
     - kfd_top
     - placed
     - -148
     - -2.4
     - -6.6
     - 
     - 
     - 169,817
     - r05_top_placement
   * - l
     - kfd_screen
     - placed
     - -139
     - -0.28
     - -6.5
     - 
     - 
     - 17,479
     - r03_screen_placement
   * - l
     - kfd_refine
     - placed
     - -124
     - -0.17
     - -6.6
     - 
     - 
     - 16,263
     - r04_refine_placement
   * - l
     - kfd_top
     - placed
     - -521
     - -20.4
     - -6.5
     - not converged
     - 
     - 170,016
     - r05_top_placement
   * - m
     - kfd_screen
     - placed
     - -144
     - -0.45
     - -6.6
     - 
     - 
     - 
     - r07_integration_round
   * - m
     - kfd_refine
     - placed
     - -124
     - -0.17
     - -6.6
     - 
     - 
     - 
     - r07_integration_round
   * - m
     - kfd_top
     - placed
     - -661
     - -19.9
     - -6.5
     - 
     - 
     - 
     - r07_integration_round
   * - n
     - kfd_screen
     - placed
     - -9.2
     - -0.08
     - -2.4
     - 
     - 
     - 17,521
     - r08_placement_closure
   * - n
     - kfd_refine
     - placed
     - -11.1
     - -0.02
     - -5.8
     - 
     - 
     - 16,268
     - r08_placement_closure
   * - n
     - kfd_top
     - placed
     - -311
     - -0.56
     - 0.5
     - 
     - 
     - 169,967
     - r08_placement_closure
   * - o
     - kfd_top
     - placed
     - -9.2
     - -0.01
     - -2.0
     - 
     - 
     - 169,976
     - r08_placement_closure
   * - p
     - kfd_top
     - routed
     - -122.0
     - -1.70
     - 
     - 0
     - 5
     - 170,330
     - r11_top_route
   * - q
     - kfd_screen
     - routed
     - -9.1
     - -0.01
     - 
     - 0
     - 0
     - 18,480
     - r12_port_timing
   * - r
     - kfd_screen
     - routed
     - +28.7
     - 0
     - -22.1
     - 0
     - 0
     - 18,231
     - r15_designed_trees
   * - s
     - kfd_refine
     - global route
     - -265.2
     - -3.55
     - -21.4
     - 0
     - 
     - 
     - r15_designed_trees
   * - t
     - kfd_refine
     - global route
     - -53.7
     - -1.17
     - -14.6
     - 0
     - 
     - 
     - r15_designed_trees
   * - u
     - kfd_refine
     - routed
     - -65.5
     - -1.80
     - -7.3
     - 0
     - 0
     - 
     - r17_eco_stage
   * - v
     - kfd_screen
     - ECO stage, routed
     - -19.6
     - -0.12
     - -13.2
     - 0
     - 0
     - 18,274
     - r17_eco_stage
   * - w
     - kfd_screen
     - ECO stage, routed
     - -16.9
     - -0.09
     - -33.2
     - 0
     - 0
     - 18,280
     - r17_eco_stage
   * - x
     - kfd_screen
     - ECO stage, routed
     - +7.6
     - 0
     - -3.9
     - 0
     - 0
     - 18,293
     - r20_budget_split
   * - y
     - kfd_refine
     - routed (ECO repair off)
     - -36.9
     - -0.42
     - -5.8
     - 0
     - 0
     - 17,427
     - r20_budget_split
   * - z
     - kfd_top
     - routed (ECO repair off)
     - -235.1
     - -9.38
     - -13.0
     - 0
     - 2
     - 170,478
     - r20_budget_split
   * - aa
     - kfd_refine
     - hold round, routed (sized rounds)
     - -23.7
     - -0.02
     - +0.2
     - 0
     - 0
     - 17,431
     - r22_sizing_rounds
   * - ab
     - kfd_top
     - hold round, routed (kfd_refine's r21 views)
     - -4.0
     - -0.01
     - -8.4
     - 0
     - 3
     - 170,483
     - r22_sizing_rounds
   * - ac
     - kfd_top
     - routed, ECO stage (edge blockages, not kept)
     - -10.4
     - -0.02
     - -62.0
     - 0
     - 7
     - 
     - r22_sizing_rounds
   * - ad
     - kfd_refine
     - hold round, routed (output register sized in the round)
     - +7.0
     - 0
     - +0.18
     - 0
     - 0
     - 
     - r23_leaf_balance
   * - ae
     - kfd_top
     - hold round, routed (late clock leaves moved)
     - +11.0
     - 0
     - +0.12
     - 0
     - 4
     - 
     - r23_leaf_balance
   * - af
     - kfd_refine
     - synthesized, 32 merge entries (not kept)
     - 
     - 
     - 
     - 
     - 
     - 17,100
     - r24_merge_capacity
   * - ag
     - kfd_screen
     - hold round, routed (fresh build; sign-off figures)
     - +9.3
     - 
     - +6.0
     - 0
     - 0
     - 
     - r25_fresh_build
   * - ah
     - kfd_refine
     - hold round, routed (fresh build; sign-off figures)
     - -14.5
     - 
     - -0.6
     - 0
     - 0
     - 
     - r25_fresh_build
   * - ai
     - kfd_top
     - hold round, routed (fresh build; sign-off figures)
     - +16.7
     - 
     - -5.4
     - 0
     - 1
     - 
     - r25_fresh_build
   * - aj
     - kfd_screen
     - hold round, routed (built again from the RTL with the merge change; sign-off figures)
     - +9.3
     - 
     - +6.0
     - 0
     - 0
     - 
     - r26_merge_sharing
   * - ak
     - kfd_screen_eco
     - clamp ECO on aj, routed (sign-off figures)
     - +9.9
     - 
     - +6.4
     - 0
     - 0
     - 
     - r26_merge_sharing
   * - al
     - kfd_refine
     - detailed route on the merge change (flow figures on the routed extraction); its ECO stage's route then stopped at 570 violations
     - -26.8
     - 
     - -9.6
     - 2 gcells, 1 each
     - 0
     - 
     - r26_merge_sharing
   * - am
     - kfd_screen
     - hold round, routed (a clean rebuild on a new machine; sign-off figures)
     - +9.3
     - 
     - +6.0
     - 0
     - 0
     - 
     - r27_clean_rebuild
   * - an
     - kfd_refine
     - hold round, routed again in full from the guides after DRT-1231 (sign-off figures)
     - +4.2
     - 
     - +0.7
     - 2 gcells, 1 each
     - 0
     - 
     - r27_clean_rebuild
   * - ao
     - kfd_screen_eco
     - clamp ECO on am, routed (sign-off figures)
     - +9.5
     - 
     - +6.4
     - 0
     - 0
     - 
     - r27_clean_rebuild
   * - ap
     - kfd_top
     - detailed route on am and an (flow figures); the ECO stage copied it, and its hold round's route stopped at 1,897 violations
     - +7.3
     - 
     - -18.6
     - 0
     - 3
     - 
     - r27_clean_rebuild
   * - aq
     - kfd_screen
     - hold round, routed (a clean rebuild on another new machine, the same layout as am; sign-off figures)
     - +9.3
     - 
     - +6.0
     - 0
     - 0
     - 
     - r28_hold_round_routes
   * - ar
     - kfd_refine
     - hold round, routed again from new guides after DRT-1231 and a stalled route, then 256 threshold swaps
       (sign-off figures)
     - +7.7
     - 
     - -0.6
     - 
     - 0
     - 
     - r28_hold_round_routes
   * - as
     - kfd_screen_eco
     - clamp ECO on aq, routed (sign-off figures)
     - +9.9
     - 
     - +6.4
     - 0
     - 0
     - 
     - r28_hold_round_routes
   * - at
     - kfd_top
     - hold round on ar's views, routed again in full from new guides, then 49 threshold swaps (flow figures); 40
       nets came out on M8
     - +13.1
     - 
     - -0.6
     - 
     - 0
     - 168,009
     - r28_hold_round_routes

The routed rows before u were timed on an extraction that the timer never took (r17_eco_stage), so their WNS and
hold carry no wire delay; sign-off's figures for those databases are in their records. Rows u to w read the SPEF
back, as sign-off does.

Global routing of the top of round l on M2 to M7, with the platform's 0.25 layer adjustment, still had overflow after
19 of its 50 extra iterations (25 minutes) and was stopped. The partitions of run d routed without overflow. The
top's channels, 11.5 um wide, carry the four tile links, the four survivor links and the configuration bus, and
this is the first place to look when the top is routed.

The early sign-off run on the placed databases of round l gave SIGNOFF PARTIAL for kfd_screen and kfd_refine (lock,
placement, exceptions, constrained and sdc passed). For kfd_top the sdc check failed, because its sign-off
configuration gives no budget for ports that the constraints delay::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21 more: no [[timing.port]] gives input_ns
   fail output_delay/func: irq: no [[timing.port]] gives output_ns (the SDC has [0, 0.85] ns as written at SS)
   fail input_delay/shift: det_ready: no [[timing.port]] gives input_ns (the SDC has [0, 0.36] ns as written at SS)

The scan ports take a fifth of the period and irq takes 850 ps on lite_clk, and in the shift mode every port keeps
its functional delay. Those entries were then added to the configuration, and the early run of kfd_top passed its sdc check (21 of 21 items).

Run records:

- r01_first_synthesis: cell counts against the estimates, and the outlines they give at 53%.
- r02_hold_room: why the room beside the memory pins is a soft blockage.
- r03_screen_placement, r04_refine_placement, r05_top_placement: each level's worst paths and their causes.
- r06_floorplan_check: the floorplan and scan check failing on a damaged database.
- r07_integration_round: all levels rebuilt from a clean checkout, with the figures that the README quotes.
- r08_placement_closure: the placed setup target met in both partitions, and the top's global-route overflow traced
  to nets with Steiner points over u_refine.
- r09_clock_trees, r10_first_full_pass: the clock trees and the first routing and sign-off of the partitions.
- r11_top_route: the top's global-route overflow traced to three causes and removed, its first route, flat
  timing in all four contexts, and its first sign-off run.
- r12_port_timing: the partitions' link ports, the reference register of the port delays, output registers clocked
  early, the hold margin shared between a link's ends, and delay cells before input registers.
- r13_top_items: the top's scan ports, constant outputs, link wire slew, pins clear of the grid and far clock sinks,
  judged up to global routing.
- r14_clamp_case: the clamp ECO's RTL and margin case on the testbench, the frozen RTL and near misses of the clamp.
- r15_designed_trees: the partitions' clock trees without the root delay chain (clock gates copied per register
  group, a tree on the clock's own net only), global-route layer settings, and kfd_refine's detection pins.
- r16_bench_time: where the bench's time goes, and the bench check built in half the time.
- r17_eco_stage: the ECO stage after detailed routing, the wire-free timing of the flow's routed reports and of the
  partitions' views, the static drop at row ends, and kfd_refine's route.
- r18_rebuild: both partitions built again from the committed files, with the clock buffers at row ends moved at
  the tree stage; run times, and timing from global routing through the ECO stage.
- r19_rail_end_hold: clock buffers held under their straps (kfd_screen's static drop 0.43%), registers sized in
  the ECO stage, kfd_screen's sign-off, and the link inputs' hold traced to a long tree wire.
- r20_budget_split: the link inputs' share of the period and the survivor link's hold share moved on flat timing's
  evidence, the scan enable tree built after the port registers move, the top's grid and feed points, and the flat
  timing reference of the top's ports.
- r21_hold_round: the hold round after the ECO stage, kfd_screen and the clamp ECO signed off, kfd_refine's repairs
  stopped by its packed port registers, and the top rebuilt with its reset copy placed and its port registers
  balanced (not signed off).
- r22_sizing_rounds: kfd_refine's ECO stage and hold round sizing cells (one output left), the top's tree edits
  before repair with its port registers at the mean of all registers, and routing blockages at the partitions'
  edges tried and dropped.
- r23_leaf_balance: the top's late clock leaves moved near the mean, kfd_refine signed off, and the top's sign-off
  failing on two port registers' skew and four router markers at partition edges.
- r24_merge_capacity: the merge table size that tiles in flight would need, and its cost in cells.
- r25_fresh_build: every level built again from the RTL, kfd_screen and its clamp ECO signed off again, kfd_refine's
  det_data outputs behind a late clock gate, and strips at the partitions' edges tried at the top and dropped.
- r26_merge_sharing: the testbench case of jobs whose tiles shared the merge table, the ways of sharing weighed,
  and eight held tiles with eight entries each, their sums in the window buffer.
- r27_clean_rebuild: every level built again from a clean checkout, kfd_refine's incremental route taken from its
  guides after a pin lost its access point, two testbench gaps that mutants showed, and each level's sign-off.

Run times of round l on 8 threads, two levels side by side: synthesis 26 to 32 s a partition and 14 s for the top,
floorplan 17 s, power grid 68 s (most of it the grid check), placement 6 min a partition, views 14 to 18 s a corner,
and placement of the top 5 min. The whole of ``make place`` from synthesis takes about 15 minutes.
