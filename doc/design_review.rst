Design review
=============

Each row is a case that failed on the plan, worked step by step against the requirements, with its severity, the change now in the plan or the reason for none, and the run or check that covers it. Rows R1 to R16 were found on the first plan and R17 while it was being fixed. Rows S1 to S5 were found on the plan after those fixes. Row D1 was found on the design after the RTL freeze, and its fix changed the RTL. Run names are those of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last coarse window of a lane has been sent, and a face at (36,36) returns its hit about 1,850 cycles later, since dropped windows report nothing. Ending the tile early loses its fine windows, and waiting for lane-done deadlocks because lane-done needs end-of-windows.
     - serious
     - End-of-coarse command, and coarse-done on the hit link after the lane's last hit. End-of-windows follows coarse-done and the fine windows.
     - faces (faces at (40,40) and (36,36), every expected fine window and detection)
   * - R2
     - A hit store of fewer than 121 entries fills on a tile of many hits. hit_ready falls, survivors hold their slots, fine windows fill the window queue, tile_ready falls for both lanes and the dealer can never drain the store.
     - serious
     - 121-bit hit map per lane in the dealer, and hit_ready always high
     - allpass (every coarse window a hit)
   * - R3
     - Adjacent hits at (16,16) and (20,16) both issue (18,14), (18,16) and (18,18). Each copy survives again, takes a window buffer slot and pushes the merge count past MIN_COUNT.
     - serious
     - Each fine origin issued once, from the hit map
     - faces, whose detection counts would grow if an origin were issued twice
   * - R4
     - The merge waited for four tile-end records, but a tile goes to one lane and has one, so nothing was sent. With one record, tile-end overtakes the tile's last survivor by about 3,000 cycles, the entries flush early and a late survivor opens an entry that never closes.
     - serious
     - One tile-end record per tile, a count per tile of accepted windows not yet retired, and the flush when tile-end has arrived and the count is zero
     - late_end
   * - R5
     - A group photo fills the 16 merge entries before any of their tiles ends. Survivors cannot retire, the window buffer fills, the survivor links stop and the tile-end records queued behind them never arrive.
     - serious
     - Eviction of the oldest entry when the table is full, sent if it has MIN_COUNT windows and dropped otherwise, with the MERGE_DROPS and EVICTIONS counters
     - evict (more than 16 clusters in flight, evicted records and counters)
   * - R6
     - An issue slot was skipped at every stage end, so a window that drops after a two-tree stage uses seven slots for six node tests and the lane falls to 0.86 tests a cycle.
     - serious
     - Stage-end test and landmark update in f+6 and f+7, and the next tree or a queued window issues at f+8
     - workload (node tests per lane per cycle), and an assertion in kfd_lane that no issue slot is idle while a window is queued
   * - R7
     - Core reset alone with 8 bursts outstanding. RREADY is low in reset, and after release the fetch issues a new request with the same ID and takes the 128 stale beats as the new tile, shifting every later tile by half a tile.
     - serious
     - The fetch stops requesting and drains the outstanding beats, counted by RLAST, before it takes the reset. The count is cleared only by the interface reset (S2).
     - core_reset (R channel stalled with bursts outstanding, then a fetch in the first cycle after release, checking the next tiles' data)
   * - R8
     - A landmark at x = 0.25 moved by a leaf offset of -16 quarter pixels, held unsigned, becomes 28.25. Both the screening wrap and the refinement clamp then read the wrong column, and the later clamp could not be mended inside the address stage.
     - serious
     - Landmarks saturate at 0 and 23.75, and stage 3 adds in signed arithmetic over -16 to 38
     - faces (landmarks driven to both margins with offsets of -16 and +15, against the reference model)
   * - R9
     - A model load takes eight writes per node word. A staged tile dealt part way through runs on a mix of old and new trees, and later writes keep failing while tiles arrive.
     - serious
     - CTRL.HOLD stops dealing. STATUS.IDLE needs HOLD, every partition idle bit and an empty configuration bus, and model and stage-table writes get SLVERR otherwise.
     - model_load (write while busy gets SLVERR and changes nothing, then HOLD, IDLE, reload, release and detections with the new model)
   * - R10
     - kfd_screen at 162 um tall cannot hold two stacked tile copies (168 um), and no split of a lane's five macros around one channel fits.
     - serious
     - Five macro columns, four of tile copy over leaf memory (126 um) and one of the two node memories (93.6 um). Engine about 170 x 158 um, die about 454 x 370 um.
     - floorplan check in CI (utilization, orientation, channels) on kfd_screen, and on every level in runs r07_integration_round and r10_first_full_pass
   * - R11
     - A link from u_screen1 to u_refine with 70% port delays on both partitions needs 253 + 377 + 253 ps plus 30 ps uncertainty, 30 ps skew and 30 to 43 ps of clock OCV, which is 30 to 43 ps over 943 ps.
     - serious
     - Partition output delays of 75% of the period and input delays of 70% (75% until flat timing in run r19 showed the links' wires with setup to spare), which leaves the top's wire about 384 ps against about 215 ps needed
     - flat timing over both levels in all four contexts (``scripts/flat_timing.sh``), reported for each link, in run r10_first_full_pass
   * - R12
     - With the AXI4 port registers on the balanced tree, 430 ps of insertion plus clock-to-output exceeds the 443 ps left by the 470 ps budget.
     - none
     - No change. The budgets count from the mean clock arrival at the port registers, so insertion delay does not enter them, and the port registers are balanced among themselves instead.
     - sign-off timing of kfd_top (port budgets and port register skew), in run r10_first_full_pass
   * - R13
     - The 52 reset and test pins on the west edge have only 2 um of that edge above the keep-out.
     - minor
     - Those pins on the south edge under the south-west engine
     - floorplan check in CI (pin sides), and on every level in run r10_first_full_pass
   * - R14
     - kfd_refine at 95 x 215 um is at 54%, and a 95 um engine in a 96 um centre column leaves channels wider than 12 um.
     - minor
     - kfd_refine about 90 x 232 um (52.8%) and a 90 um centre column
     - floorplan check in CI (utilization, channel widths), and on every level in run r10_first_full_pass
   * - R15
     - Five hold buffers on every SRAM input are 6,880 cells an engine, 31% of its estimate, and would add 160 to 200 ps at SS on the address inputs in stages 3 and 7.
     - minor
     - Two to five buffers per input, counted in the cell budget at the first placement, and 100 ps kept for them in stages 3 and 7
     - hold-buffer count per engine after the clock tree, in run r09_clock_trees
   * - R16
     - Fine origins at 44k-2 lie in no tile, and a face on a tile seam gives a detection in each tile.
     - minor
     - Stated in the specification and at the det\_ port. The statistics block merges across seams.
     - reference model and faces (a face on a tile seam), which expect the gap and the double detection
   * - R17
     - A synchronous reset behind a closed clock gate does not take effect.
     - serious
     - Clock gate enables forced on while their domain's reset is asserted
     - gate_reset (reset while the engines are idle with gates closed, then the first transfer after release)
   * - S1
     - STATUS.IDLE built from the partition idle bits alone could rise while a dealt tile was still waiting for its fine windows, so a model load could change the trees under that tile.
     - serious
     - IDLE also needs every dealer lane slot free (lane-done returned for every dealt tile) and no tile being dealt. An engine's idle bit stays low from its first tile beat until the tile-end record has left.
     - model_load (IDLE stays 0 while the dealer still has fine windows to issue)
   * - S2
     - Core and AXI4-Lite resets together at run time cleared the outstanding count while bursts were still on their way, so the stale beats were taken as a new tile.
     - serious
     - New input noc_rst_n, the reset of the AXI4 interface, which alone clears the outstanding count. The core reset, alone or with lite_rst_n, drains.
     - both_reset (both resets without noc_rst_n while bursts are outstanding, then a full power-up)
   * - S3
     - The synchronizer's asynchronous assertion reached the synchronous reset inputs untimed, so flops across the block could enter reset in different cycles.
     - serious
     - Two plain flops after each two-stage synchronizer, and only their output used, so assertion and release are both synchronous
     - sign-off timing (the reset is timed as an ordinary synchronous path) and core_reset
   * - S4
     - One tile_ready bit per engine let a lane whose window queue was full hold up a tile load to the other lane, and with it every other engine, because the dealer loads one tile at a time.
     - serious
     - One tile_ready bit per lane, each meaning that lane can take LINK_SLACK more beats
     - workload (node tests per lane per cycle) and faces
   * - S5
     - Paths between clk and lite_clk were timed as if the two ports had no skew, but the chip may skew them.
     - serious
     - 40 ps of inter-clock uncertainty in both directions between clk and lite_clk in the constraints, and 40 ps stated as the limit in the integration notes
     - sign-off timing of kfd_top
   * - D1
     - A job of 24 tiles at level 3, two faces a tile, MERGE_DIST 2 and MIN_COUNT 3. Each lane works on its own tile, and a face's coarse windows open clusters thousands of cycles before its fine windows arrive, so eight tiles hold up to eight clusters each at once in the 16-entry merge table. Every new cluster then evicts the oldest entry, usually one of another tile still waiting for its fine members, and drops it below MIN_COUNT. The job reports 60 to 75 records where the same tiles run one at a time report 96 to 103, and 4 to 10 of its 47 or 48 faces get no record.
     - serious
     - Each tile that kfd_refine holds has eight merge entries of its own, and it holds up to eight tiles. The header of a ninth tile waits at the survivor input until a held tile closes, which always happens, because at most seven held tiles can still be waiting for their tile-end records (interface, Merge and eviction). Keeping 64 clusters in registers would take too many cells (32 entries synthesized to 48,968, runs/r24_merge_capacity), so the late lane holds five windows instead of seven and the cluster sums take the window buffer words freed. kfd_refine synthesizes to 32,689 cells, and the workload case gives 885 tile_cycles, against 882 before (runs/r26_merge_sharing).
     - evict, its merge_share case (jobs of 24 tiles with 192 and 96 records, each tile's records as when it runs alone, eight tiles, held at once, whose records need each cluster to keep its first anchor, and 16 tiles whose headers wait for a ninth held tile)
