Kirkenes-FD interface
=====================

Kirkenes-FD reads 64x64 tiles of 8-bit luma from memory over an AXI4 read port, finds faces in them and streams one 128-bit detection record per face to the ISP statistics block. It is programmed over AXI4-Lite. Inside, the top level ``kfd_top`` deals tiles to four screening engines (``kfd_screen``, instances ``u_screen0`` to ``u_screen3``), which pass the windows that survive to one refinement engine (``kfd_refine``, instance ``u_refine``). This document specifies what is seen at the ports of the three levels and in the registers. The algorithm and the cycle timing inside the engines are in the plan.

Widths and field positions are the constants of ``kfd_pkg``. Bit ranges are written high to low and bit 0 is the least significant. Unused bits of every record are zero when sent and ignored when received.


Ports
-----

Ports of kfd_top
~~~~~~~~~~~~~~~~

=================== ====== ===== ======== ==========================================================================
name                dir    width clock    description
=================== ====== ===== ======== ==========================================================================
clk                 in     1              core clock, 943 ps
lite_clk            in     1              AXI4-Lite clock, clk divided by 2, rising edges aligned with clk
rst_n               in     1     async    core reset, active low
lite_rst_n          in     1     async    AXI4-Lite reset, active low
noc_rst_n           in     1     async    reset of the AXI4 read interface, active low
test_mode           in     1     static   1 in shift mode, where every reset pin bypasses its synchronizer
scan_en             in     1     static   scan shift enable, also the test enable of every clock gate
scan_in             in     24    scan     scan chain inputs (see Scan chains)
scan_out            out    24    scan     scan chain outputs (see Scan chains)
m_axi_arid          out    4     clk      always 0
m_axi_araddr        out    40    clk      burst address
m_axi_arlen         out    8     clk      always 15 (16 beats)
m_axi_arsize        out    3     clk      always 4 (16 bytes a beat)
m_axi_arburst       out    2     clk      always 1 (INCR)
m_axi_arvalid       out    1     clk      address valid
m_axi_arready       in     1     clk      address ready
m_axi_rid           in     4     clk      read ID, expected 0
m_axi_rdata         in     128   clk      read data
m_axi_rresp         in     2     clk      read response, expected OKAY
m_axi_rlast         in     1     clk      last beat of a burst
m_axi_rvalid        in     1     clk      read data valid
m_axi_rready        out    1     clk      read data ready
s_axil_awaddr       in     16    lite_clk write address (byte address)
s_axil_awvalid      in     1     lite_clk write address valid
s_axil_awready      out    1     lite_clk write address ready
s_axil_wdata        in     32    lite_clk write data
s_axil_wstrb        in     4     lite_clk write strobes, must be all ones
s_axil_wvalid       in     1     lite_clk write data valid
s_axil_wready       out    1     lite_clk write data ready
s_axil_bresp        out    2     lite_clk write response, OKAY or SLVERR
s_axil_bvalid       out    1     lite_clk write response valid
s_axil_bready       in     1     lite_clk write response ready
s_axil_araddr       in     16    lite_clk read address (byte address)
s_axil_arvalid      in     1     lite_clk read address valid
s_axil_arready      out    1     lite_clk read address ready
s_axil_rdata        out    32    lite_clk read data
s_axil_rresp        out    2     lite_clk read response, OKAY or SLVERR
s_axil_rvalid       out    1     lite_clk read data valid
s_axil_rready       in     1     lite_clk read data ready
irq                 out    1     lite_clk level interrupt, high while any enabled STATUS event bit is set
det_valid           out    1     clk      detection record valid
det_ready           in     1     clk      detection record ready
det_data            out    128   clk      detection record (see Detection record)
=================== ====== ===== ======== ==========================================================================

Every output of ``kfd_top`` comes straight from a flop, and every input other than the clocks, resets and test controls goes first into a flop. The ``m_axi_`` and ``det_`` ports therefore use the plain AXI handshake with no combinational path through the block.

Ports of kfd_screen
~~~~~~~~~~~~~~~~~~~

All ports are on ``clk``. Every link port is registered at the partition edge.

=================== ====== ===== ==========================================================================
name                dir    width description
=================== ====== ===== ==========================================================================
clk                 in     1     core clock
rst_n               in     1     core reset, synchronous, active low, registered at the partition edge
scan_en             in     1     scan shift enable
scan_in             in     4     scan chain inputs
scan_out            out    4     scan chain outputs
tile_valid          in     1     tile link beat valid
tile_ready          out    2     one bit per lane, high while that lane can take LINK_SLACK more beats
tile_data           in     128   tile beat or command (see Tile link)
tile_kind           in     2     beat kind (see Tile link)
tile_lane           in     2     lane of the beat, 0 to LANES-1
hit_valid           out    1     hit link beat valid
hit_ready           in     1     hit link ready
hit_data            out    16    hit, coarse-done or lane-done (see Hit link)
surv_valid          out    1     survivor link beat valid
surv_ready          in     1     survivor link ready
surv_data           out    128   survivor header, pixel beat or tile-end record (see Survivor link)
surv_kind           out    2     beat kind (see Survivor link)
cfg_valid           in     1     configuration write
cfg_addr            in     16    configuration word address
cfg_data            in     32    configuration data
idle                out    1     engine idle (see Idle bits)
=================== ====== ===== ==========================================================================

Ports of kfd_refine
~~~~~~~~~~~~~~~~~~~

All ports are on ``clk``. Every link port is registered at the partition edge. The four survivor inputs ``surv0_`` to ``surv3_`` are connected to ``u_screen0`` to ``u_screen3`` in that order.

=================== ====== ===== ==========================================================================
name                dir    width description
=================== ====== ===== ==========================================================================
clk                 in     1     core clock
rst_n               in     1     core reset, synchronous, active low, registered at the partition edge
scan_en             in     1     scan shift enable
scan_in             in     4     scan chain inputs
scan_out            out    4     scan chain outputs
survN_valid         in     1     survivor link beat valid (N = 0 to 3, one for each engine)
survN_ready         out    1     survivor link ready
survN_data          in     128   survivor link data
survN_kind          in     2     survivor link beat kind
cfg_valid           in     1     configuration write
cfg_addr            in     16    configuration word address
cfg_data            in     32    configuration data
det_valid           out    1     detection record valid
det_ready           in     1     detection link ready
det_data            out    128   detection record (see Detection record)
merge_drop          out    1     one-cycle pulse for each evicted merge entry that is dropped
idle                out    1     engine idle (see Idle bits)
=================== ====== ===== ==========================================================================

Scan chains
~~~~~~~~~~~

Each partition has four chains and the top has four of its own. In shift mode both clocks run at 100 MHz.

============== ============== ==========================
scan_in bits   chains of      clock
============== ============== ==========================
[2:0]          kfd_top        clk
[3]            kfd_top        lite_clk
[7:4]          u_screen0      clk
[11:8]         u_screen1      clk
[15:12]        u_screen2      clk
[19:16]        u_screen3      clk
[23:20]        u_refine       clk
============== ============== ==========================

``scan_out`` uses the same bit for the end of each chain. The RTL ties ``scan_out`` to zero and the flow stitches the chains.


Link protocol
-------------

The ``tile_``, ``hit_`` and ``surv_`` links and the ``det_`` link from ``kfd_refine`` to the top are registered at both ends, so a beat spends one cycle in the sender's output register and is taken into the receiver's input register at the next edge. There is no handshake on a single beat. A beat moves in every cycle in which valid is high, and the receiver takes every beat that arrives.

The receiver drives ready from a flop. It holds ready high only while it has room for at least LINK_SLACK (4) more beats beyond those it already holds or has in its input register. The sender registers ready once, and it may launch a beat (set its valid register for the next cycle) only in a cycle in which that registered ready is high. After the cycle in which the receiver decides to lower ready, at most three more beats can arrive: the one in the sender's output register and the two launched before the sender's registered ready falls. LINK_SLACK therefore leaves one beat spare. Every receiver carries an assertion that its buffer never overflows.

On the tile link ``tile_ready`` has one bit per lane, and a beat for lane *l* is launched only while the sender's registered copy of ``tile_ready[l]`` is high. A lane that is busy with windows therefore never holds up a tile load to the other lane. The top keeps ``hit_ready`` high outside reset, because it records hits in a 121-bit map per lane and never runs out of room.

The configuration bus ``cfg_`` has no ready. Each cycle with ``cfg_valid`` high carries one write, registered at both ends, and every partition takes every write. The top sends the same writes to all four ``kfd_screen`` instances in the same cycle.

The ``det_`` pins of ``kfd_top`` use the ordinary valid and ready handshake instead. A record transfers in a cycle in which ``det_valid`` and ``det_ready`` are both high, and ``det_valid`` and ``det_data`` hold until then.

No link accepts or sends a beat while the logic behind it is in reset. Valid and ready are both low during reset.


Tile link
---------

For each tile it is given, a lane receives, in this order: the 256 words of the tile (kind 0, in word order), the 121 coarse windows (kind 1, raster order with y outer and x inner), end-of-coarse (kind 2), the fine windows (kind 1, raster order), and end-of-windows (kind 3). The dealer sends the fine windows only after the lane has returned coarse-done, and it gives a lane a new tile only after the lane has returned lane-done. Beats for the two lanes of one engine share the link and interleave in any order.

============ ================== ==========================================================
tile_kind    name               tile_data
============ ================== ==========================================================
0            tile beat          one word of the tile
1            window             command
2            end-of-coarse      command
3            end-of-windows     command
============ ================== ==========================================================

A tile beat carries one word of the tile. Word 4r+k holds pixels 16k to 16k+15 of row r, and pixel 16k+i is in bits [8i+7:8i]. The tile beats of a lane are words 0 to 255 in order, counted from the first beat after reset or after the lane's last end-of-windows.

Command fields:

========= ============ ======================================================================
bits      field        meaning
========= ============ ======================================================================
[5:0]     x            window origin column, 0 to 40 (zero in end-of-coarse and end-of-windows)
[11:6]    y            window origin row, 0 to 40 (zero in end-of-coarse and end-of-windows)
[12]      fine         1 for a fine window (zero in end-of-coarse and end-of-windows)
[31:16]   tile         index of the tile in its job, 0 to TILE_COUNT-1
[35:32]   level        pyramid level, from TILE_LEVEL
========= ============ ======================================================================


Hit link
--------

Each engine returns the events of both its lanes on its hit link.

========= ============ ======================================================================
bits      field        meaning
========= ============ ======================================================================
[5:0]     x            origin column of the window that hit (zero for other kinds)
[11:6]    y            origin row of the window that hit (zero for other kinds)
[13:12]   kind         1 hit, 2 coarse-done, 3 lane-done
[15:14]   lane         lane in the engine
========= ============ ======================================================================

A hit is sent for every coarse window that survives the early stages. Fine survivors send no hit. A lane sends coarse-done once end-of-coarse has arrived and every coarse window has retired, after its last hit. It sends lane-done once end-of-windows has arrived, every window slot is idle and the tile's tile-end record has been queued for the survivor link. The hits of one tile arrive in no fixed order, since windows retire in the order their trees end.


Survivor link
-------------

A survivor record is a header (kind 0) followed by exactly 36 pixel beats (kind 1). The beats of one record are never separated by beats of another record, but idle cycles can fall between them. A tile-end record (kind 2) is a single beat. Each lane sends one tile-end record for each tile, after every survivor record of that tile. Kind 3 is not used.

Survivor header:

================ ============ ======================================================================
bits             field        meaning
================ ============ ======================================================================
[14j+6:14j]      landmark x   landmark j (j = 0 to 4) x, unsigned 5.2 fixed point, 0 to 95
[14j+13:14j+7]   landmark y   landmark j y, unsigned 5.2 fixed point, 0 to 95
[91:70]          score        cumulative score, signed 22 bits
[97:92]          x            window origin column
[103:98]         y            window origin row
[104]            fine         1 for a fine window
[108:105]        level        pyramid level
[124:109]        tile         tile index in its job
================ ============ ======================================================================

Pixel beat b (0 to 35) holds window pixels 16b to 16b+15, where the pixel index is 24 x row + column, with the lowest pixel in bits [7:0].

Tile-end record:

========= ============ ======================================================================
bits      field        meaning
========= ============ ======================================================================
[15:0]    tile         tile index in its job
[19:16]   level        pyramid level
========= ============ ======================================================================


Detection record
----------------

The same 128-bit record is sent on the ``det_`` link of ``kfd_refine`` and on the ``det_`` pins of ``kfd_top``. One record stands for one merged cluster of late survivors of one tile and level.

=============== ============ ======================================================================
bits            field        meaning
=============== ============ ======================================================================
[15:0]          tile         tile index in its job
[19:16]         level        pyramid level
[25:20]         count        windows merged, saturating at 63
[47:26]         score        highest score of the members, signed 22 bits
[55:48]         x            mean origin column, unsigned 6.2 fixed point
[63:56]         y            mean origin row, unsigned 6.2 fixed point
[69+12j:64+12j] landmark x   mean landmark j x, unsigned 5.1 fixed point (j = 0 to 4)
[75+12j:70+12j] landmark y   mean landmark j y, unsigned 5.1 fixed point
[126:124]       reserved     zero
[127]           evicted      1 when the record was sent from its tile's full table before the tile ended
=============== ============ ======================================================================

A merge entry counts its members exactly. Only the count field saturates, and the means divide by the exact count *n*. The mean origin is floor(4 x sum / *n*) over the members' integer origins. The mean landmark coordinate is floor(*s* / (2 x *n*)), where *s* is the sum of that coordinate over the members in quarter pixels. Origins are in the coordinates of the record's own tile and landmarks in those of the window, with no offset for the tile's place in the image.


Configuration space
-------------------

Each partition decodes ``cfg_addr`` as a 32-bit word address. The same map serves both partitions, with the sizes of each.

=============================== ====================== =================================================================
cfg_addr                        register               content
=============================== ====================== =================================================================
0x000 + 8t + k (k = 0 to 7)     node word of tree t    bits [32k+31:32k] of the 256-bit tree word
0x400 + 2i + k (k = 0 to 1)     leaf i                 bits [32k+31:32k] of the 64-bit leaf
0xC00 + 4s                      FIRST_TREE of stage s  [6:0] first tree of the stage
0xC00 + 4s + 1                  TREE_COUNT of stage s  [7:0] trees in the stage, at least 1
0xC00 + 4s + 2                  THRESHOLD of stage s   [21:0] signed score threshold
0xC40                           STAGE_COUNT            [4:0] stages in use, 0 to 16
0xC48 + j (j = 0 to 4)          mean shape j           [6:0] x and [14:8] y of landmark j, quarter pixels, 0 to 95
0xC50                           MERGE_DIST             [3:0] merge distance in pixels (kfd_refine only)
0xC51                           MIN_COUNT              [5:0] fewest windows in a detection (kfd_refine only)
=============================== ====================== =================================================================

Stage s is 0 to 15. Other addresses, and bits outside the listed fields, are ignored.

=============== ====================================== ======================================
item            kfd_screen                             kfd_refine
=============== ====================================== ======================================
trees           t < 64, written to every lane          t < 128, memory t[6], word t[5:0]
leaves          i < 512, memory i[8], word i[7:0],     i < 1024, memory i[9:8], word i[7:0]
                written to every lane
=============== ====================================== ======================================

Node words k = 0 to 6 are held in a staging register, and the memory word is written when k = 7 arrives, with the staging register's words below it. A tree must therefore be written as k = 0 to 7 of the same tree, with k = 7 last. In the same way a leaf is written when k = 1 arrives, after its k = 0. The node and leaf staging registers are separate, so leaf writes may fall between the words of a tree. The stage table must keep FIRST_TREE + TREE_COUNT within the trees of the partition (64 or 128), and no two stages of a partition may share a tree.

On a core reset the stage table, STAGE_COUNT, the mean shape, MERGE_DIST, MIN_COUNT and the staging registers clear to 0. The node and leaf memories keep their content. With STAGE_COUNT 0 every window passes at once, so every window is a survivor in ``kfd_screen`` and every survivor is a late survivor in ``kfd_refine``.

Tree word, one depth-3 tree in bits [244:0] of a node memory word, node n (0 to 6) in bits [35n+34:35n], in heap order (the children of node n are 2n+1 on the left and 2n+2 on the right):

========= ============ ======================================================================
bits      field        meaning
========= ============ ======================================================================
[2:0]     p0 landmark  landmark of probe 0, 0 to 4 (5 to 7 select the point (0, 0))
[7:3]     p0 dx        signed column offset of probe 0, pixels
[12:8]    p0 dy        signed row offset of probe 0, pixels
[15:13]   p1 landmark  landmark of probe 1
[20:16]   p1 dx        signed column offset of probe 1
[25:21]   p1 dy        signed row offset of probe 1
[34:26]   threshold    signed 9 bits, the node branches right when p0 - p1 >= threshold
========= ============ ======================================================================

Leaf, 64 bits. Leaf k (0 to 7) of tree t is leaf index 8t + k. It is reached from level-3 node n as k = 2(n - 3), plus 1 when the node branches right.

=================== ============ ======================================================================
bits                field        meaning
=================== ============ ======================================================================
[13:0]              score        signed leaf score
[18+10j:14+10j]     dx j         signed x offset of landmark j, quarter pixels (j = 0 to 4)
[23+10j:19+10j]     dy j         signed y offset of landmark j, quarter pixels
=================== ============ ======================================================================


AXI4 read port
--------------

A job fetches TILE_COUNT tiles in job order. Tile i is read from TILE_BASE + 4096 x i, where TILE_BASE is {TILE_BASE_HI[7:0], TILE_BASE_LO[31:12], 12'h000} and the sum is taken modulo 2^40. Each tile is read as 16 bursts in address order. Burst b reads the 256 bytes at +256 x b, with ARLEN 15, ARSIZE 4, ARBURST INCR and ARID 0, so no burst crosses a 4 KB boundary. Beat k of burst b is word 16b + k of the tile.

At most 8 bursts are outstanding, counting from the address handshake to the beat with ``m_axi_rlast``. All bursts use one ID, so the interconnect returns them in order. The fetch reads into whichever half of the staging buffer is free and reserves the room for every burst it requests, so ``m_axi_rready`` is high at all times outside reset and the R channel is never stalled by the block. When both halves hold tiles that have not yet been dealt, the fetch issues no address until one is free. A request stays on the AR channel until ``m_axi_arready`` accepts it, as AXI4 requires.

A beat with ``m_axi_rresp`` other than OKAY, or with ``m_axi_rid`` other than 0, sets STATUS.AXI_ERR. The beat is still taken as the next beat of the tile and the job goes on. The fetch counts completed bursts by ``m_axi_rlast`` and does not check the length of a burst. Beats that the drain of a core reset discards set no status bit.


AXI4-Lite registers
-------------------

The slave serves one transaction at a time. A write is taken when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and its response is given before the next transaction is taken. A read is answered with ``s_axil_rvalid`` before the next transaction is taken. Address bits [1:0] are ignored. Writes with ``s_axil_wstrb`` other than 4'b1111 get SLVERR and change nothing. Reads and writes outside the map get SLVERR, and such reads return 0. A write to a read-only register is ignored and gets OKAY.

==================== ================ ======== ============ ==============================================================
address              name             access   reset value  fields
==================== ================ ======== ============ ==============================================================
0x00                 ID               RO       0x4B464401   block identifier
0x04                 CTRL             W, RW    0x00000000   [0] START, [1] HOLD
0x08                 STATUS           RO, W1C  0x00000000   [0] IDLE, [1] BUSY, [2] DONE, [3] AXI_ERR
0x0C                 IRQ_ENABLE       RW       0x00000000   [2] DONE, [3] AXI_ERR
0x10                 TILE_BASE_LO     RW       0x00000000   [31:12] address bits 31:12, [11:0] read 0
0x14                 TILE_BASE_HI     RW       0x00000000   [7:0] address bits 39:32
0x18                 TILE_COUNT       RW       0x00000000   [15:0] tiles in the job
0x1C                 TILE_LEVEL       RW       0x00000000   [3:0] pyramid level of the job's tiles
0x20                 TILES_DONE       RO       0x00000000   tiles whose lane has returned lane-done
0x24                 DETECTIONS       RO       0x00000000   records sent on the det\_ pins
0x28                 EVICTIONS        RO       0x00000000   records sent on the det\_ pins with the evicted bit
0x2C                 MERGE_DROPS      RO       0x00000000   evicted merge entries dropped with fewer than MIN_COUNT windows
0x8000 to 0xBFFC     screen model     WO                    configuration word (address - 0x8000) / 4 of every kfd_screen
0xC000 to 0xFFFC     refine model     WO                    configuration word (address - 0xC000) / 4 of kfd_refine
==================== ================ ======== ============ ==============================================================

Fields not listed read 0 and ignore writes. The four counters are 32 bits wide, wrap, and clear on the core reset.

CTRL and STATUS fields:

=========== ========= =========================================================================================
field       access    meaning
=========== ========= =========================================================================================
START       W         writing 1 starts a job with the current TILE_BASE, TILE_COUNT and TILE_LEVEL, which are
                      copied at the start. It is ignored while BUSY is 1, and it reads 0.
HOLD        RW        while 1, no new tile is dealt to a lane. Windows of tiles already dealt go on.
IDLE        RO        1 when HOLD is 1, every partition idle bit is 1, the configuration bus is empty, every lane
                      slot of the dealer is free (no tile being dealt and lane-done returned for every dealt
                      tile) and no tile is being dealt from the staging buffer
BUSY        RO        1 from the START write until the job ends
DONE        W1C       set when a job ends normally (see Jobs)
AXI_ERR     W1C       set by a read beat with RRESP other than OKAY or RID other than 0
=========== ========= =========================================================================================

``irq`` is the OR of STATUS[3:2] masked by IRQ_ENABLE[3:2], as a level on ``lite_clk`` from a flop.

Jobs
~~~~

A job starts with a write of 1 to CTRL.START while BUSY is 0. It fetches and deals its tiles in job order, and it ends normally when every tile has been fetched and dealt, every lane has returned lane-done for its tiles, every partition idle bit is 1 and the ``det_`` output holds no record. DONE then sets and BUSY clears in the same cycle. A job with TILE_COUNT 0 ends at once, with no fetch. DONE is not cleared by the next START.

If the core logic is in reset when START is written, the start is held and the job begins when the core logic leaves reset. BUSY reads 1 meanwhile.

A core reset clears the partition configuration registers, so the stage tables, STAGE_COUNT, mean shape, MERGE_DIST and MIN_COUNT must be written again (with HOLD set and IDLE 1) before the next START. The node and leaf memories need not be.

A job started while HOLD is 1 fetches until both halves of the staging buffer are full and deals nothing until HOLD is cleared.

Model window
~~~~~~~~~~~~

A write to byte address 0x8000 + 4a passes configuration word a (a < 0x1000) to every ``kfd_screen``, and a write to 0xC000 + 4a passes word a to ``kfd_refine``, both over the configuration bus in the order written. The response is given when the write has entered the configuration bus, which carries it to the partitions within a few cycles. A configuration write does not clear a partition's idle bit.

A model-window write is accepted only while the block is idle, that is while every term of STATUS.IDLE holds except the empty configuration bus. That term is left out so that a run of model writes is never refused because of the write before it. A model-window write while the block is not idle, or with WSTRB not all ones, gets SLVERR and is dropped. Reads of the model window return 0 with SLVERR. Once software reads IDLE as 1 after its last write, every write has reached the partitions.

To load a new model, software sets HOLD, waits for IDLE, writes the model and clears HOLD. IDLE is 0 while the dealer still has windows of a dealt tile to issue, so a model never changes under a tile.


Idle bits
---------

The ``idle`` output of each partition comes from a flop. It is 0 while the partition is in reset.

A ``kfd_screen`` idle bit is 0 from the first tile beat the engine accepts until the tile-end record of that tile has left the engine, for every lane, and while any of its link registers or buffers holds a beat.

The ``kfd_refine`` idle bit is 0 while it holds any window, survivor beat, merge entry, record, tile count, or beat in a link register or buffer.

Since both ends of a link count the beats in their own edge registers, and both idle bits have the same register delay, a record moving from one partition to another is counted by at least one of them in every cycle.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - model-window write while the block is not idle
     - SLVERR, the write is dropped and no partition sees it
   * - AXI4-Lite write and read presented in the same cycle, or both waiting while a transaction is served
     - served one at a time, the write first, so a read of the same register returns the written value
   * - START while BUSY is 1
     - ignored, with an OKAY response, and the running job is unchanged. A HOLD value in the same write takes effect.
   * - W1C of DONE or AXI_ERR in the cycle in which it sets
     - the set wins and the bit stays 1
   * - tile beats and commands for the two lanes of one engine
     - the order between the lanes is free, and each lane gets its own beats in order
   * - two lanes of one engine send hit-link events in one cycle
     - the order between the lanes is free. Each lane keeps its own order (hits, then coarse-done, later lane-done).
   * - survivor records of the two lanes of one engine
     - sent as whole records, round-robin between the lanes, so the order between them is free
   * - survivor records of the four engines at kfd_refine
     - served round-robin by whole records. The order between engines is free, and the order on one link is kept.
   * - a late survivor that matches more than one merge entry
     - it joins the lowest-index matching entry
   * - a tile's eight merge entries are full when a new cluster of the tile starts
     - the tile's oldest entry is evicted first (see Merge and eviction)
   * - a survivor header of a tile that kfd_refine does not hold, while it holds eight tiles
     - the header waits at kfd_refine's input until one of the eight tiles closes (see Merge and eviction)
   * - detection records of different tiles
     - order free
   * - detection records of one tile at its close
     - entry-index order
   * - det_ready held low
     - the record stays on the pins until taken. Later records, the merge, the late lane and the survivor links back up in turn, and nothing is lost.
   * - configuration write to a node word while a lane reads it
     - cannot happen, because model writes are accepted only while the block is idle
   * - tile copy written while a lane reads it
     - cannot happen, because a lane is given a tile only after lane-done of the last
   * - staging half written while it is dealt
     - cannot happen, because the fetch writes only a free half
   * - a counter read in the cycle of an event
     - either the value before the event or the value after it

Merge and eviction
~~~~~~~~~~~~~~~~~~

``kfd_refine`` holds up to eight tiles, each from the survivor header that brings its first window to its close, and each tile it holds has eight merge entries of its own. It merges one late survivor at a time, in the order the late lane retires them. A late survivor joins the lowest-index valid entry of its tile and level whose anchor (the origin of its first member) lies within MERGE_DIST pixels in both x and y. Otherwise it takes the tile's lowest free entry and becomes its anchor. If all eight are valid, the tile's oldest entry (the earliest allocated) is evicted first. It is sent with the evicted bit if its count is at least MIN_COUNT, and otherwise dropped with a ``merge_drop`` pulse. A tile closes when its tile-end record has arrived and every window of the tile that ``kfd_refine`` accepted has retired. Its entries with at least MIN_COUNT members are then sent in entry-index order, and the tile and its entries are freed.

A survivor header of a ninth tile waits at the input of ``kfd_refine``, and its link waits behind it, until a held tile closes. The wait always ends. A lane sends its tile-end record before the records of its next tile, so every held tile whose tile-end record has not arrived belongs to another lane than the waiting header, and at most seven of the eight are still open. At least one has its tile-end record and closes once its windows retire, which needs no link. Tiles in flight never share entries, so a job reports for each tile the records that the tile gives alone. Eviction happens only within a tile that opens more than eight clusters.

Because the anchor is the first member, the clusters can depend on the order in which late survivors arrive. They do not when, within each tile and level, the late survivors fall into groups such that every two members of a group lie within MERGE_DIST of each other in both axes and every two windows of different groups lie more than MERGE_DIST apart in at least one axis. The set of records of each tile is then fixed, apart from evictions, and a testbench can compare records of one tile as a set.


Resets
------

The three resets are asynchronous and active low. Each is synchronized in the top to its own clock (``rst_n`` and ``noc_rst_n`` to ``clk``, ``lite_rst_n`` to ``lite_clk``), so both its assertion and its release reach the logic synchronously. The flops of a domain take their reset values at the third rising edge of its clock after the pin is asserted, and they run again from at most the sixth rising edge after the pin is released. The partitions register the core reset once more at their edge, which adds one edge at each end. Before the reset takes effect a port can still complete a transfer. While the logic behind a port is in reset the port accepts no transfer. A pulse of any length, even one between two edges, resets the domain, and a release that spans fewer than three rising edges is not seen.

In shift mode (``test_mode`` 1) each reset pin drives its logic directly.

Core reset alone (rst_n)
~~~~~~~~~~~~~~~~~~~~~~~~

================================== =====================================================================================
item                               behaviour
================================== =====================================================================================
fetch                              issues no new address. A request already on the AR channel is held until it is
                                   accepted. The fetch then keeps ``m_axi_rready`` high and discards beats until the
                                   outstanding count, decremented by ``m_axi_rlast``, reaches zero, and only then takes
                                   the reset. If the pin is released before the drain ends, the drain finishes first.
dealer and det\_ port              reset. The job ends, BUSY reads 0 and DONE is not set.
configuration bus, partitions      reset
partition configuration registers  cleared (stage tables, STAGE_COUNT, mean shape, MERGE_DIST, MIN_COUNT)
node and leaf memories             keep their content
AXI4-Lite registers                keep their values, including HOLD and the TILE\_ registers
counters                           cleared
m_axi_arvalid                      low after the held request, if any, is accepted
m_axi_rready                       high while draining, low after the drain until the reset ends
det_valid                          low. A record waiting on the pins is lost.
s_axil\_ port                      works normally. IDLE reads 0 and model-window writes get SLVERR.
================================== =====================================================================================

Once the reset ends, the fetch issues no address until the drain is complete. A START in the first cycle after release is kept and starts the job as soon as the core logic is out of reset.

AXI4-Lite reset alone (lite_rst_n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== =====================================================================================
item                               behaviour
================================== =====================================================================================
register file                      returns to its reset values (CTRL.HOLD 0, IRQ_ENABLE 0, TILE\_ registers 0, DONE and
                                   AXI_ERR 0)
running job                        continues to completion with the parameters copied at its START. Its DONE sets in the
                                   fresh STATUS.
counters, core logic               unchanged
s_axil\_ port                      ``awready``, ``wready`` and ``arready`` low, ``bvalid`` and ``rvalid`` low. A transaction
                                   in progress is abandoned without a response.
irq                                low
================================== =====================================================================================

AXI4 interface reset alone (noc_rst_n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``noc_rst_n`` is the reset of the AXI4 interface and belongs to the NoC's reset. It is the only reset that clears the fetch's outstanding count. While it is asserted ``m_axi_arvalid`` and ``m_axi_rready`` are low. Bursts outstanding at that moment are lost with the NoC's state, so a job in progress cannot complete and must be ended by a core reset. Nothing else is reset.

Power-up
~~~~~~~~

All three resets are asserted together. The outstanding count clears, nothing is drained, and every register, counter and configuration register takes its reset value. The node and leaf memories hold no defined content until a model is written.

Core and AXI4-Lite resets together without noc_rst_n behave as the two alone. The fetch drains the outstanding bursts before it takes the reset, and the register file returns to its reset values.
