Kirkenes-FD plan
================

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It reads 64x64 tiles of 8-bit luma from the ISP's image pyramid over a 128-bit AXI4 read port, screens every 24x24 window of each tile on a coarse grid and then on a finer grid around hits, refines the windows that survive (about 1%), merges overlapping detections and streams one 128-bit detection record per face to the ISP statistics block. It runs at 1.06 GHz (943 ps) in ASAP7.

The design is a top level with two hardened partitions, one of which is placed four times.

=========== ====================== ================ ===================================================
level       instances              cells (estimate) macros
=========== ====================== ================ ===================================================
kfd_top     1                      11,000 own       2 fakeram_256x128 (staging buffer)
kfd_screen  u_screen0 to u_screen3 22,000 each      per lane 2 fakeram_256x128, 1 fakeram7_64x256,
                                                    2 fakeram_256x64
kfd_refine  u_refine               19,000           2 fakeram_256x128, 2 fakeram7_64x256, 4 fakeram_256x64
=========== ====================== ================ ===================================================

The number of tree lanes in each screening engine is LANES in ``kfd_pkg``. It is 2, which gives 118,000 cells and 50 macros. The cell estimates are replaced by the counts of the first synthesis.

The ports, link protocol, record formats, registers and resets are specified in the interface document.


Detection method
----------------

Each window is classified by a cascade of boosted depth-3 trees whose probes are placed relative to five facial landmarks, and the landmarks move as the window passes each stage. A small early model screens every window and a larger late model refines the few that pass. Splitting the model this way follows "A 23mW Face Recognition Accelerator in 40nm CMOS with Mostly-Read 5T Memory", section Proposed Accelerator Architecture, where almost every rejected window is discarded by the first few stages, so only the early model needs to be fast and close to every window. The coarse search with a finer search around hits follows the hybrid search scheme of the same section.

Tiles and windows
~~~~~~~~~~~~~~~~~

A pixel is 8-bit luma. A tile is 64 rows of 64 pixels (4 KB), stored as 256 words of 128 bits, and tiles of a job lie 4 KB apart in memory. The pyramid scaler writes tiles that overlap their neighbours by 20 pixels, so tiles start every 44 pixels. A window is 24x24 at origin (x, y) with x and y from 0 to 40 in its tile.

Landmarks
~~~~~~~~~

A window has five landmarks, each a point in window coordinates with x and y in unsigned 5.2 fixed point (quarter pixels, 0 to 95). A new window starts at the mean shape, which is a set of five points held in the partitions' configuration registers. Each survivor carries its landmarks and score to the refinement engine, and each detection reports the mean landmarks of its members.

Trees and leaves
~~~~~~~~~~~~~~~~

A tree has seven nodes on three levels. Each node compares two probes. A probe names a landmark (index 5 to 7 means the point (0, 0)) and a signed offset dx, dy of -16 to +15 pixels. The node branches right when p0 - p1 is at least the node's signed 9-bit threshold, with p0 and p1 the two probed pixels. One tree fills one 256-bit node memory word, and the node at each level is selected from that word by the path taken so far.

The outcome of the third level selects one of the tree's eight leaves. A leaf holds a signed 14-bit score and a signed offset in quarter pixels for each of the ten landmark coordinates. Leaf k of tree t is entry 8t + k of the leaf memories.

Probe coordinates
~~~~~~~~~~~~~~~~~

For each axis the probe coordinate is c = floor(landmark) + offset, which lies in -16 to 38. Both engines clamp c to 0 to 23, so that a probe past a window margin reads the pixel on that margin. In the screening engine the probed pixel is then the tile pixel at origin + c in each axis, and in the refinement engine it is pixel c of the buffered 24x24 window, which is all that engine holds.

The screening engine as frozen does not clamp. It wraps c at the window margin instead (c + 24 below 0 and c - 24 from 24 up), and its routed database and the frozen RTL keep that rule. The clamp ECO in ``eco/`` brings it to the clamp (see ECO provision).

Both units compute c in signed arithmetic over the full -16 to 38, and the landmarks saturate at 0 and 95 quarter pixels, so that the change from wrap to clamp needs no change outside the address stage.

Stages
~~~~~~

A stage is a run of consecutive trees with a signed 22-bit score threshold. Each partition has a stage table of up to 16 stages (FIRST_TREE, TREE_COUNT, THRESHOLD) and a STAGE_COUNT, written over the configuration bus. The stages run in order.

The score is signed 22 bits. It starts at 0 for a new window and adds every leaf reached, through the early and the late stages, and it cannot overflow, since 192 leaf scores of at most 8,192 in magnitude sum to less than 2^21. The leaf offsets reached during a stage are summed for each coordinate, and at the end of the stage each landmark coordinate becomes clamp(old + sum, 0, 95). All trees of a stage therefore see the same landmarks. At the end of the stage a window whose cumulative score is below the stage threshold drops.

A window that passes the last early stage is a survivor and goes to the refinement engine. A survivor that passes the last late stage is a late survivor and goes to the merge. With STAGE_COUNT 0 every window passes at once.

Search
~~~~~~

The coarse grid has step 4 in both axes, 11 x 11 = 121 origins a tile, issued in raster order (y outer, x inner). Because 44 is a multiple of 4, the coarse grid runs on unbroken across tiles.

A coarse survivor is a hit. Once every coarse window of a lane's tile has retired, the fine origins of that tile are issued once each in raster order. A fine origin has x and y even, from 0 to 40, not both multiples of 4, and lies within 2 pixels in both axes of some hit of the tile. A hit away from the tile's edge therefore adds the eight even origins around it, and neighbouring hits share theirs. For example hits at (16, 16) and (20, 16) give 13 fine origins, not 16.

Fine origins at image positions 44k - 2 lie in no tile and are never tested, and a face on a tile seam can be detected once in each tile. The statistics block merges detections across seams.

Merge
~~~~~

The refinement engine merges late survivors of the same tile and level into clusters. It holds up to eight tiles, each from the header of its first accepted window to its close and each with eight cluster entries of its own, and the header of a ninth tile waits at the survivor input until a held tile closes. A cluster is anchored at the origin of its first member and takes members within MERGE_DIST pixels of the anchor in both axes. When a tile has closed, its clusters with at least MIN_COUNT members go out as detection records, each with its member count, highest score, mean origin and mean landmarks. When a tile opens a ninth cluster, its own oldest entry is sent early (with the evicted bit) if it has MIN_COUNT members and is dropped otherwise. Eight entries cover a tile of two faces, whose coarse windows open up to eight clusters that wait thousands of cycles for their fine members (design review, D1). Tiles never share entries, so a tile's records do not depend on the tiles in flight beside it. The rules and the record are specified exactly in the interface document.


Top level
---------

============== ==============================================================================================
unit           function
============== ==============================================================================================
kfd_fetch      AXI4 read master. Reads each tile as 16 bursts of 16 beats with up to 8 bursts outstanding
               into the free half of the staging buffer, and drains outstanding bursts before it takes a
               core reset.
kfd_staging    two fakeram_256x128 as a ping-pong pair. One half fills while the other is dealt.
kfd_dealer     state of the eight lane slots (four engines, two lanes each). Deals a staged tile to an idle
               lane, then its coarse windows and end-of-coarse, records hits in a 121-bit map per lane, and
               after coarse-done issues the fine origins and end-of-windows.
kfd_regs       AXI4-Lite slave and register file on lite_clk, with the model window
kfd_cfg_bus    configuration write bus to the five partitions, on clk
kfd_det_port   output registers of the result stream, in the strip beside the det\_ pins
kfd_reset_sync reset synchronizers for rst_n, lite_rst_n and noc_rst_n
============== ==============================================================================================

The staging buffer has one port per half, so one tile is dealt at a time. Each tile beat goes to one lane, while window commands to all eight lanes go on in parallel over the four tile links. New tiles are dealt only while CTRL.HOLD is clear.


Screening engine
----------------

Each engine has two lanes (``kfd_lane``) and the shared units ``kfd_link_rx`` (tile link into the lanes' tile copies and window queues), ``kfd_surv_tx`` (lanes onto the survivor link, whole records at a time), ``kfd_hit_tx`` (hits and lane events onto the hit link) and ``kfd_cfg_rx`` (model memories, stage table and mean shape).

A lane holds one tile in each of its two tile copies, one copy for each probe of a node, so both pixels of a node test are read in the same cycle. It interleaves eight windows and completes one node test per cycle.

Tree-level loop
~~~~~~~~~~~~~~~

The loop from one node fetch to the next node's address has exactly seven stages, and a window issues every eighth cycle. For a node fetched in cycle f:

====== ========= ========= ============================================================================
cycle  stage     name      work
====== ========= ========= ============================================================================
f      1         fetch     node memory read of the window's current tree word
f+1    2         select    node of the current level and path, landmark of each probe
f+2    3         address   landmark plus offset, clamped into the window (wrapped as frozen), plus the
                           window origin, giving tile word and byte lane (``kfd_probe_addr``)
f+3    4         pixel     read of both tile copies, one for each probe
f+4    5         align     byte select of each probe
f+5    6         compare   p0 - p1 against the threshold, giving the next node, or the leaf at level 3
f+6    7         issue     next node address of the window, registered at the node memory
f+7    7         issue     the address waits for the window's slot
f+8    1         fetch     next node of the same window
====== ========= ========= ============================================================================

A tree level may take at most seven cycles from node fetch to the next node's address, so no stage can be added.

Leaves and stage end
~~~~~~~~~~~~~~~~~~~~

Leaf reads, score and landmark sums and the stage-end test run beside the loop. For a last-level node fetched in cycle f, the leaf address is registered at the end of f+5, the leaf memory is read and the sums are registered in f+6, and the stage-end test and landmark update finish in f+7. The window's next tree issues at f+8 and reads its new landmarks in stage 2 at f+9.

A window that drops at a stage end frees its slot, and slot f+8 goes to the next queued window. The lane thus keeps one node test per cycle for as long as windows are queued.

Survivor readout
~~~~~~~~~~~~~~~~

A window that passes the last early stage is read out as a header (tile, level, origin, fine bit, score, landmarks) and 576 pixels in 36 beats, taken from the tile copies in the window's own issue slots. The readout takes about 36 x 8 = 288 cycles of that slot and never disturbs the other windows. A coarse survivor also returns a hit.

Once end-of-coarse has arrived and every coarse window has retired, the lane sends coarse-done on the hit link, after its last hit. When end-of-windows has arrived and every slot is idle, the lane sends the tile's one tile-end record on the survivor link and then lane-done on the hit link.


Refinement engine
-----------------

=============== ===========================================================================================
unit            function
=============== ===========================================================================================
kfd_surv_rx     four survivor inputs with skid buffers, served round-robin by whole records
kfd_window_buf  two fakeram_256x128, each holding five windows of 36 words (words 0 to 179), one copy per
                probe, and a word of each of the 64 merge clusters' sums (words 180 + 8t + e, for entry e of
                held tile t)
kfd_late_lane   the same seven-stage loop over 128 late trees, with the clamp, and up to five windows
                resident. Cycles without a buffer read write arriving windows into the window buffer.
kfd_merge       eight held tiles of eight clusters each, with anchors, member counts and the per-tile count of
                accepted and unretired windows in registers and the cluster sums in the window buffer; close
                and eviction
kfd_det_tx      the detection record link to the top
=============== ===========================================================================================

A survivor keeps the score and landmarks from its header and continues with the late stage table. The screening lane sends a window's beats one every eighth cycle, and each is written into both buffer copies in a cycle without a buffer read, so a window takes 288 cycles to load. Five windows resident keep up with that intake: the workload case gives the same tile_cycles with five as with seven (runs/r26_merge_sharing). The issue slots that hold no window leave the buffer free in at least three cycles of eight, and the merge reads and writes a cluster's sums (best score, origin sums and landmark sums, 200 bits over the two copies) in cycles that the beats leave free.

``kfd_refine`` counts the windows of each tile that it has accepted and not yet retired. A tile closes when its tile-end record has arrived and that count is zero, because the tile-end record can arrive while the tile's last survivors are still in the late stages.


Throughput
----------

The workload run of the testbench reports ``tile_cycles``, the mean number of core cycles per tile over the sustained part of a many-tile job, measured as the mean number of cycles between the first bursts of consecutive tiles, from the eleventh tile of the job to the last. With s early survivors a tile on average, the design must reach at most the larger of 400 and 300s core cycles per tile. The workload case of the testbench has 128 early survivors on 40 tiles (s = 3.2, about 2.4% of its windows, because it holds many faces), so its bound is 960 cycles.

The bound comes from three rates:

- Fetch and deal. A tile is 256 beats, the R channel carries at most one beat a cycle, and the dealer loads one tile at a time at one beat a cycle. So tile_cycles is at least 256. Eight outstanding bursts (128 beats) keep the R channel busy while the time from a request to its first beat stays under 128 - 16 = 112 cycles (about 105 ns).
- Screening. With about 131 windows a tile (121 coarse and about 10 fine) and t node tests per window on average, a lane spends about 256 + 131t cycles on a tile. Eight lanes keep up with one tile every 256 cycles while t stays below about 13 (four trees).
- Refinement intake. Each survivor takes 288 cycles to arrive, so s survivors a tile need 288s cycles a tile. At 1% (s about 1.3) this is about 375 cycles.

Refinement intake therefore sets the rate once s is above about 1, and 300 cycles a survivor leaves about 4% for the header, the start of each window's late stages, the link and the merge. The screening lanes send a survivor's 36 pixel beats in that survivor's own issue slots, one every 8 cycles, and kfd_refine takes whole records one at a time, so a faster window buffer alone would not raise the rate.


Memories
--------

Every SRAM is single-port and sits behind a wrapper (``kfd_sram_256x128``, ``kfd_sram_64x256``, ``kfd_sram_256x64``) that keeps the kit's pin names. The kit ships no simulation model for fakeram7_64x256, so the project keeps its own in ``sim/``. Figures that rest on the SRAMs' single typical timing view are estimates.

========== ================= ================== ========= ============= =========
level      use               macro              per level instances     total
========== ================= ================== ========= ============= =========
kfd_top    staging buffer    fakeram_256x128    2         1             2
kfd_screen tile copies       fakeram_256x128    4         4             16
kfd_screen tree nodes        fakeram7_64x256    2         4             8
kfd_screen leaves            fakeram_256x64     4         4             16
kfd_refine window buffer     fakeram_256x128    2         1             2
kfd_refine tree nodes        fakeram7_64x256    2         1             2
kfd_refine leaves            fakeram_256x64     4         1             4
total                                                                   50
========== ================= ================== ========= ============= =========

Model memories and stage tables are written only while the block is idle (STATUS.IDLE), so a lane never reads a memory that is being written.


Clocks, resets and test
-----------------------

========= ======== ================================================ ===================================
clock     period   source                                           used by
========= ======== ================================================ ===================================
clk       943 ps   input port, from the SoC clock controller        partitions and the top's core logic
lite_clk  1,886 ps input port, clk divided by 2 outside the block,  kfd_regs
                   rising edges aligned with clk
========= ======== ================================================ ===================================

Both clocks are created on their ports. They are related, so paths between them are timed as ordinary synchronous paths, with 40 ps of added uncertainty between the two for the skew the chip may put between the ports. The top's clock tree balances lite_clk against clk at the registers.

``rst_n``, ``lite_rst_n`` and ``noc_rst_n`` are asynchronous and active low. Each goes through a two-stage synchronizer with asynchronous assertion and synchronous release, followed by two plain flops, and only their output is used. Assertion and release then both reach the logic synchronously and are timed. The second plain flop of the core reset is built fifteen times, once for each region that the reset reaches (the job control, the configuration bus, the fetch, the staging buffer, the dealer, each engine's link registers, each partition and the result port), so that each copy is placed beside its loads and the wire across the die takes the cycle before it. Every copy releases in the same cycle. The core reset reaches each partition as the synchronous input ``rst_n``, registered at the partition edge. Every other flop has a synchronous reset or none, because the kit's scan flop has no asynchronous reset. A clock gate's enable is forced on while its domain's reset is asserted, so synchronous resets take effect behind it.

What each reset does alone is specified in the interface document.

============ ========= ========= ===========================================
mode         scan_en   test_mode clocks
============ ========= ========= ===========================================
func         0         0         clk 943 ps, lite_clk 1,886 ps
shift        1         1         both at 100 MHz
============ ========= ========= ===========================================

Every flop except those of the reset synchronizers is a scan flop (SDFHx1). Each partition has four chains and the top has four of its own, three on clk and one on lite_clk, 24 in all. In shift mode each reset pin bypasses its synchronizer. Clock gates are ICGx1 behind ``kfd_clock_gate``, with the test enable on ``scan_en``.

The order of the chains on ``scan_in`` and ``scan_out`` is given in the interface document.


Floorplan
---------

Outlines
~~~~~~~~

Utilization counts standard cells and macros over the core area, as OpenROAD's initialize_floorplan does, with the cells counted after scan replacement and before repair. Each partition's core fills its outline, which is rounded to the 0.054 um site and 0.27 um row grid. The macro sizes from the kit's LEF are:

================== ================ =========
macro              size (um)        area (um2)
================== ================ =========
fakeram_256x128    16.72 x 84.0     1,404.5
fakeram7_64x256    33.25 x 46.8     1,556.1
fakeram_256x64     16.72 x 42.0     702.2
================== ================ =========

The cell areas of the plan's first estimate (about 2,600 um2 for kfd_screen and 2,300 um2 for kfd_refine) gave outlines of about 170 x 158 um and 90 x 232 um. The first synthesis gave 34,307 cells for kfd_screen and 35,871 for kfd_refine, and at 53% the outlines were 189.162 x 176.040 um and 110.052 x 280.260 um, frozen with the RTL. The merge of eight held tiles (design review, D1) took kfd_refine to 32,689 cells, and its outline, which the flow derives from its cells at 53%, is now 105.732 x 269.190 um. The macros are about four fifths of a partition's cell and macro area, so at 53% the logic fills a fifth or less of the area between the macros. The macro pin fields and their hold buffers need that room.

kfd_screen
~~~~~~~~~~

A lane's five macros are 298.8 um tall stacked, so the engine has five macro columns. Four of them each hold a tile copy over a leaf memory (84 + 42 = 126 um, y from 25.15 to 151.25 um) and line the two lane channels with their pins facing in. The two node memories stack in a fifth column (2 x 46.8 = 93.6 um) beside lane 0's inner column, facing the shared channel, about 40 to 70 um from their lanes' logic. The columns take 4 x 16.72 + 33.25 = 100.1 um of the 189.16 um width and leave 28.9 to 29.0 um for each of the three channels. Every link and clock pin is on the east edge.

kfd_refine
~~~~~~~~~~

Two macro columns stand around one channel 37.1 um wide. The west column holds the two window buffer memories and one node memory, the east column the second node memory and the four leaf memories, each 215.3 um tall from the foot of the 269.19 um outline. The survivor links enter the strip above the columns from both sides. The detection records leave at the foot of the east edge, beside the result port in the south-east strip, and the scan chains at the foot of the west edge, beside the test pins in the south-west strip, so that neither runs along the channels beside the partition.

Die
~~~

The die is 508.086 x 406.620 um (1.25:1). The centre column is as wide as kfd_refine, and the channels between partitions are drawn 11.5 um wide and hold only buffers, so the width is 189.162 + 11.5 + 105.732 + 11.5 + 189.162 um and 1 um to spare, rounded up to the site grid. Two engines and an 11.5 um channel stand on a 42 um south row, so the height is 42 + 176.04 + 11.5 + 176.04 um and 1 um to spare, rounded up to the row grid. The spare micron lets the partitions move onto the routing tracks, and the channels come out 11.47 to 11.54 um wide. The positions below are those of the built floorplan.

=========================== ================== ================== ===========
region                      x (um)             y (um)             orientation
=========================== ================== ================== ===========
u_screen0                   0 to 189.16        229.63 to 405.67   R0
u_screen2                   0 to 189.16        42.05 to 218.09    R0
u_screen1                   317.89 to 507.06   229.63 to 405.67   MY
u_screen3                   317.89 to 507.06   42.05 to 218.09    MY
u_refine                    200.69 to 306.42   0 to 269.19        R0
top region                  200.69 to 306.42   280.69 to 406.62
south-west strip            0 to 189.16        0 to 42.05
south-east strip            317.89 to 508.09   0 to 42.05
=========================== ================== ================== ===========

With the east pair mirrored, every engine's link and clock pins face the centre column. The top region holds the staging buffer, fetch, dealer and registers under the AXI pins, which stay within its 90 um of the north edge. ``kfd_det_port`` sits in the south-east strip beside the ``det_`` pins on the east edge. The DETECTIONS and EVICTIONS counters stand in the top region beside the registers, and the result port sends them one pulse a record, registered at both ends, so that only two wires cross the die. The reset and test logic sits in the south-west strip, beside its pins on the south edge under the south-west engine.

No horizontal track crosses u_refine below its top edge, because M7 runs north and south and M8 and M9 carry power. The flow therefore gives every net that runs from the top region into both side channels a buffer at each upper corner of u_refine, so that it branches above the partition. A net that starts on one side of u_refine below its top edge and ends on the other, such as a test pin's net to an east engine or an east engine's scan output to its pin, gets a buffer at both upper corners, so that it climbs one side channel, crosses above u_refine and comes down the other. Timing repair may not remove these buffers. Each pass of corner buffers is followed by design repair, because the wires that the new buffers drive run the length of a channel.

The partitions' timing views set no slew limit on their pins, so the top's constraints set the kit's 320 ps for the whole design, and the link wires into the engines are held to it like any other. Design repair at the top aims 15% below the limit, because routed wires came out slower than their global-route estimate.

The channels beside u_refine and between the engine rows are closed to the global placer, so that the top's logic stays in the top region and the strips, and opened again for repair buffers. Cells that the flow moves after the first placement (the south engines' link registers at the corners of u_refine, ``kfd_det_port`` in the south-east strip, and the port registers at their pins) are then held while the rest of the top is placed again around them. Without the closed channels, 4,000 cells stood in each channel beside u_refine and global routing overflowed where the survivor links cross them.

Over the partitions the top routes north and south on M7 only. The global router gives its highest layer no capacity over a hardened block, so at the top it is given M8 as well with all of M8's capacity removed, which opens M7 over the partitions and leaves M8 to power. Detailed routing stops at M7.

The pins keep clear of the grid. Every stretch of an edge where a supply strap on a pin layer (M4 to M7) ends is closed to the pin placer, widened by that layer's spacing to the strap (0.072 um on M6 for the 0.288 um straps) and by one pin width. Each constant output (the fixed AXI4 request fields, bit 0 of each AXI4-Lite response and bits 126 to 124 of the detection record) is driven by a tie cell of its own beside its pin and has no port buffer, since it never switches.

The south-west corner holds a keep-out of 40 x 40 um for the camera PLL, in which nothing is placed or routed, power included. The engines of the south row stand 42 um above the south edge, 2 um clear of the keep-out.

Macros keep R0, MY, MX or R180, so their pins stay on vertical edges and leave on M4. Each SRAM input needs about 20 to 50 ps of hold at the fast corner, which is two to five hold buffers. An engine's ten SRAMs have about 1,375 inputs, so room for 2,750 to 6,900 buffers is left beside the pin edges and counted in the cell budget at the first placement.


Power
-----

The partitions use M1 and M2 rails and M5 and M6 straps, with their supply pins on M6 and signals up to M6. The top adds rails and straps in its own regions and an M8 and M9 mesh over the whole die except the keep-out, joined to the partitions' M6 pins through M7. Top signals route up to M7.

The static IR drop limit of 3% per rail is split between the levels, because their drops add. Each partition is held to 1.0% and the top to 2.0%. The top's M8 and M9 carry only the supplies, in straps of 2.0 um (the layers' widest) every 12.5 um for each rail, with the rails interleaved 6.25 um apart. Each rail is fed by bumps on a 50 um grid, the VSS bumps half a pitch off the VDD bumps in both directions, so that each bump's 16 um pad lands over one M9 strap of its own rail and feeds it along 16 um. With 1.6 um straps every 25 um and one point for each bump, the top read 8.86% (run r19).

A partition's abstract gives each of its M6 supply straps as abutting pieces of 10.8 to 21.6 um, one to two of the top's M7 pitches. The drop analysis joins a block's supply pin at the centre of each of its rectangles, so with one rectangle a strap it drew a whole partition's current (124 mA for kfd_screen) out of the top's grid through the few M7 straps over the middle of the partition. A trial analysis of the top's grid with the partitions' and memories' power alone read 43 mV at u_screen0 that way and 8.6 mV with the pieces.

=================== ======== ========= ===========
macro               power    instances total
=================== ======== ========= ===========
fakeram_256x128     5 mW     20        100 mW
fakeram7_64x256     5 mW     10        50 mW
fakeram_256x64      3 mW     20        60 mW
total                        50        210 mW
=================== ======== ========= ===========

A screening engine carries 42 mW of macros, the refinement engine 32 mW and the top's staging buffer 10 mW. The logic's power comes from the workload run's activity.


Timing
------

Corners and margins
~~~~~~~~~~~~~~~~~~~

Setup and hold are closed at SS (0.63 V, 100 C), and hold also at FF, each in every mode. The derates are 5% on cells and nets and 10% on the SRAMs, whose timing exists only as a typical view. The setup uncertainty is 30 ps and the hold uncertainty 8 ps.

An SRAM read is 218 ps from clock to output in the typical view, 240 ps with the derate, and its inputs need 50 ps of setup. A loop stage that reads an SRAM therefore has about 943 - 30 - 240 = 673 ps for its wire and logic, less the capturing flop's setup, and a stage that drives an SRAM address has 943 - 30 - 50 = 863 ps less the launching flop's clock-to-output. Hold buffers on the address inputs add delay in stages 3 and 7, so both keep 100 ps for them at the first placement. Stage 3 also keeps 30 ps for the later clamp (see ECO provision).

Ports
~~~~~

The pin budgets are given in the integration notes. They count from the mean clock arrival at the block's registers, so the clock tree's insertion delay does not enter them. The registers on each port's paths are instead balanced among themselves within 5% of the period (47 ps). The inside of the block then has 943 - 470 - 30 = 443 ps on the AXI4 port, 943 - 360 - 30 = 553 ps on the result stream and 1,886 - 850 - 30 = 1,006 ps on AXI4-Lite, less the 40 ps between the clocks where a path crosses them.

The scan ports carry chain data only while ``scan_en`` is high, in the shift mode's 10 ns cycle, whose constraints time them. In the functional mode their setup is not timed, because the wires to the east engines' chains climb the west channel and cross above u_refine and would not fit a 943 ps cycle. Their hold is timed in both modes. The scan shift simulation shows on each level that no flop takes its scan input while ``scan_en`` is low: it loads the chains, runs four capture cycles once with the scan inputs scrambled and once at zero, and requires the unloaded chains to agree.

Links between partitions
~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock root sits in the centre column between the top region and u_refine. Its tree reaches each partition's clock pin early by that partition's own insertion delay, so the registers at both ends of a link see the same arrival within 30 ps.

Each partition's constraints set output delays of 75% of the period and input delays of 70% on its link ports against the mean clock arrival. That leaves an output 943 x 0.25 - 30 = 206 ps for its register-to-port path and an input 943 x 0.30 - 30 = 253 ps for its port-to-register path, the extra 47 ps being room for the input's hold delay cells. A link from one partition to another then has

    943 - 206 - 253 - 30 (uncertainty) - 30 (skew) - 40 (clock OCV) = 384 ps

for the top's wire, where the clock OCV is 5% on each end of about 400 ps of clock path that the ends do not share. The longest link, from u_screen1 to u_refine, is about 250 um and needs about 215 ps when buffered, so it keeps about 169 ps. The inputs' share was 25% until flat timing of the routed levels (run r19) showed every link with setup to spare, the least 42.8 ps, while the link inputs of both partitions missed hold with no setup left for a delay cell.

Hold is shared the same way. With a minimum delay of zero outside at both ends, each end had to cover the derate of
the whole link, about 0.1 x 480 ps at SS, and a link input needed 50 to 80 ps of delay at SS that its setup could not
give. Each end therefore keeps 20 ps of the link's hold margin: a link output holds its data at least 20 ps after the
mean clock arrival (a minimum output delay of -20 ps), and a link input counts on that (a minimum input delay of
20 ps). The survivor link splits its margin 40 ps to the output end, because kfd_screen's survivor outputs had 39 ps
of hold to spare at FF in run r19 while kfd_refine's survivor inputs, behind its packed port registers, missed by
13.6 ps. The scan ports keep zero, since their chains join the top's at pins of their own.

Clock trees
~~~~~~~~~~~

Each level builds its own tree with OpenROAD's tree builder, from LVT buffers (BUFx8 to BUFx16f) in leaves of up to
24 registers within 40 um, with the clock wires estimated on M5 (19 ohm/um) rather than at the platform's 51 ohm/um.
Each clock gate is copied once for every group of its registers (up to 24 within 40 um), and each copy stands in the
middle of its group and drives it directly, so that a gated register is one gate below the tree as a free-running
register is one leaf buffer below it. A gate left as one cell for each enable got a subtree of its own, and the
builder balanced the free-running registers against the deepest of them with about 66 delay buffers at the root. The SRAM clock pins are taken off the net before the
tree is built, because the builder otherwise puts them on a tree of their own that reached them about 150 ps before
the registers. Each then gets a leaf buffer of its own, fed from the net that feeds the nearest register leaf on the
same ungated net, so that it is clocked with those registers and its long clock wire stays off their leaf.

The mean insertion delay at SS is about 300 ps in both partitions (the measured figures are in the integration
notes, section Insertion delay). With 5% derate on each end, an output register at that mean leaves its link output
about 175 ps at SS for clock-to-output and the path to the pin, about what SDFHx1 (120 ps from clock to output at
SS), an inverter and the port buffer take. The registers behind every output except the scan outputs are therefore clocked about
60 ps before the mean: each of their leaves gets a leaf buffer of its own on the higher tree net, within 80 um, whose
arrival comes closest to that target, and registers behind a clock gate move with the gate, whose clock pin goes
onto such a net. They stay balanced among themselves within the port skew limit. Input registers stay where the tree
builder put them, because taps that far up come with long wires: an input register moved 50 ps earlier at SS was at
the mean at FF, which took setup from it and gave its hold nothing.

At the top, each partition's clock pin is a sink whose insertion delay the partition's timing view gives, and the
builder reaches it earlier than the top's registers by that delay. lite_clk has a tree of its own. The earlier of
the two trees is delayed at its port by delay cells until the mean arrivals at their registers agree within 10 ps.
The builder can hang a register that stands apart, in a channel or at a link corner, directly on a branch buffer up
to 90 um away. After legalization every register more than 30 um from the buffer that drives its clock therefore
gets a leaf buffer of its own beside it, fed from that buffer's net, so that the long wire ends at a buffer input
and not at the register's clock pin.

The port delays of every level refer to the mean clock arrival of all of a clock's registers. At the top the
registers on clk's port paths are therefore balanced at that mean at SS: clusters of clock gates whose registers are
late get a branch of buffers of their own from a net up to seven levels higher in the tree, and early leaf buffers or
gates get tree buffers in front of them, one at a time, until every group is within 15 ps of the mean. A tree net
whose leaf buffers stand more than 60 um from its driver is split, with a buffer at the middle of the far leaves.
These edits are made before any timing repair, so that hold repair sees the finished tree.

The project's target script (``scripts/targets.sh``) reports the insertion delay and skew of every level, and at the
top the arrival at each link's registers on both sides, against the 30 ps of the link budget.

Cell flavours
~~~~~~~~~~~~~

Synthesis maps with RVT and LVT first and uses SLVT only where slack needs it, at most 32% of any block's cells.


ECO provision
-------------

The screening engine's wrap changes to a clamp in ``kfd_probe_addr``, which is stage 3 of the loop. The loop allows no added stage, so the change must fit the stage as it stands. Each lane therefore keeps at least 30 ps of setup slack on stage 3 at sign-off, leaves placement room and a cluster of spare gates beside that stage, and keeps the stage in its own module so its registers and nets are easy to find. The clamp keeps the wrap's two compares on each axis and replaces its add or subtract of 24 with a select of 0 or 23, so it is no deeper. The low bound is the window origin itself and the high bound the origin plus 23.

The change is made as a script on the routed kfd_screen database, with outline, pins and macro placement unchanged. The frozen RTL, testbench and cases stay as they are, so that make still rebuilds the frozen database. The RTL change is ``eco/kfd_probe_addr.patch``, and the testbench change ``eco/kfd_tb.patch``. Both are applied to a copy of the sources, and the ECO's cases are generated beside that copy by the reference model with the clamp rule. The top is then timed with the changed engine in all four placed contexts.

The ECO adds a margin case. Its marked windows probe past all four margins, at coordinates from -16 to 38 and exactly at -1 and 24, in the first and last trees of each of two stages, in both lanes of every engine. Each window's record differs under the wrap, under a clamp with either bound or either test one off, and under a clamp that leaves one axis wrapping.


Verification
------------

The specification and a Python reference model come before the RTL. The model works at the level of transactions, with no cycle timing, and writes the expected detection records for every testbench case. The self-checking top-level testbench follows this specification and the interface document. Its workload run prints ``FIGURE tile_cycles N`` and gives the activity for power. The failing cases found against the plan, and the run or check that covers each, are listed in the design review.
