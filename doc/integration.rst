Kirkenes-FD integration notes
=============================

Kirkenes-FD is delivered as one hard block, ``kfd_top``, with two hardened partitions inside it (``kfd_screen`` placed four times as ``u_screen0`` to ``u_screen3``, and ``kfd_refine`` once as ``u_refine``). The chip sees only the ports of ``kfd_top``, which are specified with their clocks and behaviour in the interface document. The outline is 508.086 x 406.620 um (1.25:1). It was frozen with the RTL at 512.406 x 406.620 um and first built in run r07_integration_round (commit 457faab), and it shrank with kfd_refine's outline when the merge change reduced that partition's cells (run r27_clean_rebuild). Signals are routed on M1 to M7, and M8 and M9 carry the supply mesh.

The design is not signed off as a whole. The README gives the verdict of each level's last sign-off run with its run and commit, and every miss is listed there and in ``signoff/pending``. The figures below come from the sign-off runs of run r25_fresh_build, the layout that the hand-off is built from.


Pins
----

The pins are placed in regions of the edges, on M5 and M7 along the north and south edges and on M4 and M6 along the east edge. The positions below follow from the outline of r07_integration_round.

============================================= ======================================================================
pins                                          edge
============================================= ======================================================================
m_axi\_, s_axil\_, irq, clk, lite_clk         north, over the top region (x from about 200.7 to 310.7 um)
det_valid, det_ready, det_data                east, at the foot of the edge below ``u_screen3`` (y from 0 to 42 um)
rst_n, lite_rst_n, noc_rst_n                  south, under ``u_screen2`` (x from 42 to 189.2 um)
test_mode, scan_en, scan_in, scan_out         south, under ``u_screen2`` (x from 42 to 189.2 um)
============================================= ======================================================================

The AXI4 and AXI4-Lite pins face the NoC and the result stream faces the ISP statistics block. Every stretch of an edge where a supply strap on M4 to M7 ends is kept free of signal pins, widened by that layer's spacing to the strap and by one pin width.

Keep-out
~~~~~~~~

The block leaves a 40 x 40 um keep-out at its south-west corner (x and y from 0 to 40 um) for the camera PLL, which the chip places beside the MIPI receiver. No cell is placed and no metal is drawn there on any routing or cut layer, power included, and the floorplan check found it empty in r07_integration_round. The chip must keep its own routing over the block out of that square as well.


Clocks
------

========= ============= ============================================================================
clock     period        at the pins
========= ============= ============================================================================
clk       943 ps        from the SoC clock controller
lite_clk  1,886 ps      clk divided by 2 outside the block, each rising edge aligned with a rising
                        edge of clk
========= ============= ============================================================================

The two clocks are related, and every path between them is timed as a synchronous path. The constraints add 40 ps to the uncertainty of those paths in either direction for the skew that the chip may put between the pins, so the chip must hold every rising edge of ``lite_clk`` within 40 ps of the rising edge of ``clk`` that it is aligned with. In shift mode both clocks run at 100 MHz from the tester, with their rising edges aligned.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree must reach the ``clk`` and ``lite_clk`` pins early by the block's insertion delay. The block treats its own partitions the same way. The top's tree reaches each partition's clock pin early by the insertion delay that the partition's timing view gives, and delay cells at the earlier of the two clock ports bring the mean arrivals of clk and lite_clk at their registers together on the flow's own estimate. At sign-off they are 68.2 ps apart at SS (lite_clk later), 19.9 ps at TT and 6.2 ps at FF, inside the 40 ps of inter-clock uncertainty only at TT and FF; that gap is open.

The table gives the mean clock arrival at the registers on port paths, routed and extracted, from the clock pin of the level, as sign-off measures it (the partitions in run r28_hold_round_routes, the top in r25_fresh_build).

.. list-table::
   :header-rows: 1

   * - level
     - port registers
     - SS
     - TT
     - FF
   * - kfd_screen
     - 343
     - 285.3 ps
     - 219.6 ps
     - 185.6 ps
   * - kfd_screen after the clamp ECO
     - 343
     - 284.8 ps
     - 219.2 ps
     - 185.2 ps
   * - kfd_refine
     - 715
     - 298.6 ps
     - 232.7 ps
     - 198.2 ps
   * - kfd_top, clk
     - 298
     - 377.1 ps
     - 296.2 ps
     - 251.6 ps
   * - kfd_top, lite_clk
     - all of lite_clk's
     - 445.3 ps
     - 316.1 ps
     - 245.4 ps


Resets
------

============ =============== ========================================================================
pin          synchronized to resets
============ =============== ========================================================================
rst_n        clk             the core logic: job control, configuration bus, fetch (after its drain),
                             staging buffer, dealer, both partitions, result port and counters
lite_rst_n   lite_clk        the AXI4-Lite register file and port, and irq
noc_rst_n    clk             the AXI4 read interface and the fetch's count of outstanding bursts
============ =============== ========================================================================

The three resets are asynchronous and active low. Each goes through a synchronizer to its clock inside the block, so the chip can assert and release it at any time relative to the clocks. What each does alone, and how many clock edges it takes to act, is specified in the interface document (section Resets).

At power-up all three must be asserted together, with both clocks running, for at least eight rising edges of ``lite_clk``. They can be released in any order, but ``noc_rst_n`` must be released before software starts the first job.

At run time:

- ``rst_n`` can be asserted alone at any time. The block drains the AXI4 bursts it has outstanding before the core logic takes the reset, so the NoC sees every burst completed.
- ``lite_rst_n`` should be asserted together with the reset of the AXI4-Lite master, because a transaction in progress is abandoned without a response.
- ``noc_rst_n`` belongs to the reset of the NoC's read path. Bursts outstanding when it is asserted are lost, so the chip must assert ``rst_n`` with it whenever a job may be running.

The constraints bound the path from each reset pin to its synchronizer at one period and check no hold on it. In shift mode each reset pin bypasses its synchronizer, and the tester must hold the resets steady while the chains shift.


Port budgets
------------

Each budget is the delay outside the block, from the clock edge to the pin for an input and from the pin to the capturing edge for an output. It counts from the mean clock arrival at the block's registers on the port's paths, and those registers are balanced among themselves within 5% of the period (47 ps). Inputs are taken as driven by a BUFx4_ASAP7_75t_R and outputs as loaded with 4 fF. The minimum delay is zero at every port of ``kfd_top``.

======================== ==================== ================== ==============================================
ports                    clock                budget outside     note
======================== ==================== ================== ==============================================
m_axi\_                  clk                  470 ps
det\_                    clk                  360 ps
s_axil\_ and irq         lite_clk             850 ps
scan_in, scan_out        clk (chain 3         188.6 ps           setup timed in shift mode only
                         on lite_clk)
scan_en, test_mode       clk                  0                  static in each mode
======================== ==================== ================== ==============================================

The shift mode keeps the functional budgets of the AXI4, AXI4-Lite and result ports as absolute delays. The scan ports take a fifth of the clk period outside, including chain 3 on lite_clk, because the partitions' own scan ports take half of theirs. Their setup is not timed in functional mode, since no flop takes its scan input while ``scan_en`` is low, and their hold is timed in both modes. The time left inside the block for each port is derived in the plan (section Timing).

Each partition's link outputs take 75% of the period outside (707.25 ps) and its link inputs 70% (660.1 ps), against the partition's own mean register arrival, with a hold share of 20 ps at each end of a link. An output holds its data at least 20 ps after the mean clock arrival (a minimum output delay of -20 ps) and an input counts on that (a minimum input delay of 20 ps). On the survivor link the share is 40 ps. The partitions' scan ports take half the period outside with a minimum of zero.


Power grid
----------

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top adds rails and straps in its own regions, M7 straps over the whole die, and an M8 and M9 mesh (straps 2.0 um wide every 12.5 um for each rail, the rails 6.25 um apart) over the whole die except the keep-out. The chip connects to the M9 straps. The partitions' abstracts give each M6 supply strap as abutting pieces of 10.8 to 21.6 um.

The block's analysis feeds each rail from bumps on a 50 um grid (VDD bumps from (25, 25) um, VSS bumps from (50, 50) um), each on a 16 um pad over the nearest M9 strap of its rail, which stands for the chip's bump grid. The chip's bumps must therefore reach the M9 straps at least that densely. The feed points are generated by ``scripts/power_sources.tcl`` into the top's sign-off configuration. The static IR drop limit of 3% per rail is split into 1.0% in each partition and 2.0% at the top level, since the drops of the levels add. It is measured from those feed points, and the drop in the chip's own grid above M9 is not part of it.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop, VDD and VSS
     - power
   * - kfd_screen
     - 1.0%
     - 0.57%, 0.44%
     - 86.9 mW
   * - kfd_screen after the clamp ECO
     - 1.0%
     - 0.57%, 0.45%
     - 86.9 mW
   * - kfd_refine
     - 1.0%
     - 0.42%, 0.40%
     - 71.9 mW
   * - kfd_top
     - 2.0%
     - 1.07%, 1.09%
     - 442.1 mW (the top's own logic and the 50 SRAMs' 435.5 mW as its sign-off counts them)

These figures are estimates. The memories' power is what their Liberty and the specification's 3 or 5 mW per macro give (210 mW for the 50 SRAMs), and the activity comes from the testbench's workload run without cell delays. The top's figure is its own logic and staging buffer, with each partition copy counted at its own run's power in the drop.


Test
----

Every flop except those of the reset synchronizers is a scan flop, in 24 chains, four for the top's own logic and four for each partition. ``test_mode`` and ``scan_en`` are both 1 in shift mode and both 0 in functional mode, and ``scan_en`` is also the test enable of every clock gate. In shift mode each reset pin bypasses its synchronizer and both clocks run at 100 MHz. The order of the chains on ``scan_in`` and ``scan_out`` is given in the interface document (section Scan chains). The chains are stitched by location at placement, and each chain inverts at every flop, because the scan flop has only an inverted output. ``scan_out`` is valid only while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - chains
     - length (flops)
     - clock
   * - kfd_top 0 to 2
     - 1,281, 1,282, 1,282
     - clk
   * - kfd_top 3
     - 206
     - lite_clk
   * - kfd_screen 0 to 3
     - 2,230, 2,231, 2,231, 2,231
     - clk
   * - kfd_refine 0 to 3
     - 3,320, 3,320, 3,320, 3,321
     - clk

The scan shift simulation (``make scan-sim``) flushes a pattern through every chain of each level's database. It also loads the chains, clocks four cycles with ``scan_en`` low, once with ``scan_in`` scrambled and once at zero, and requires the two unloads to agree.


Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff``, one folder a level. It hands off the release, so ``kfd_screen`` is the clamp ECO's (its views, netlist, SPEF and layout from ``build/kfd_screen_eco``) and the assembled GDS is the top's layout streamed again with that block (``build/kfd_top_eco``); the top's own netlist and SPEF do not change with the ECO:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kfd_top/kfd_top.gds``
     - assembled layout of kfd_top, with the layout of each partition merged at every placement. The memories have no layout in the kit and stay empty cells.
   * - ``kfd_top/kfd_top.v``, ``kfd_top.spef``
     - netlist of the top after scan insertion and routing, with the partitions as cells, and the extracted parasitics of its own nets
   * - ``kfd_top/kfd_top.func.sdc``, ``kfd_top.shift.sdc``
     - constraints by mode
   * - ``kfd_top/kfd_top.budgets.csv``
     - budget of every port in both modes, generated from the constraints
   * - ``kfd_screen/kfd_screen.lef``, and the same in ``kfd_refine/``
     - abstract of the partition (outline, pins and obstructions)
   * - ``kfd_screen.ss.lib``, ``kfd_screen.tt.lib``, ``kfd_screen.ff.lib``
     - timing model of the partition at each corner, on extracted parasitics
   * - ``kfd_screen.v``, ``kfd_screen.spef``
     - netlist and extracted parasitics of the partition
   * - ``kfd_screen.func.sdc``, ``kfd_screen.shift.sdc``, ``kfd_screen.budgets.csv``
     - port budgets of the partition: its constraints by mode and the table generated from them
   * - ``eco/``
     - the ECO's patch, script and list of changed instances
   * - ``manifest.txt``
     - name, size in bytes and sha256 of every other file

ASAP7 has one set of RC rules, so one SPEF serves every corner. The flow writes no abstract or timing model of ``kfd_top`` itself, so the chip takes the block's timing from the netlists and SPEF of the three levels with the constraints, and its pins from the labelled pin shapes of the GDS.

Each row of a budget table (generated by ``scripts/port_budgets.tcl``) covers one port, or a run of bits of a bus with the same budget, in one mode:

================== ============================================================================================
column             meaning
================== ============================================================================================
mode               func or shift
port               port name, with the bits that the row covers
direction          input or output
clock              clock of the delay
period_ps          period of that clock in the mode
min_ps, max_ps     minimum and maximum delay outside the block
min_pct, max_pct   the same as percentages of the period
reference          what the delays count from: the mean register arrival, or the ideal clock edge
hold_share_ps      how long after the reference the driving end holds the data. The block guarantees it at
                   an output and counts on it at an input.
note               clock source, constant value, unchecked setup or hold, or a maximum delay
================== ============================================================================================

``make handoff`` fails, naming every missing file, while any view or ECO file is missing, and it writes ``build/handoff`` only when all are there. It also checks that the assembled GDS holds, at every placement of a partition in the top's netlist, a cell with the same shapes and instances as the partition's own GDS. The files can be checked against the manifest with

.. code-block:: sh

   cd build/handoff && awk '!/^#/ {print $3 "  " $1}' manifest.txt | sha256sum -c

The GDS and SPEF files carry the time at which they were written, so a rebuild gives new checksums for them even when their content is the same.


Rebuilding
----------

Every view is built by ``make`` from a clean checkout, with the tools listed in the README. ``make gds`` builds the partitions from the RTL to GDS, writes their abstracts and timing models, and then builds the top on those views and streams it with the partitions' layouts merged. ``make handoff`` builds whatever is missing in the same way and then gathers the views, and ``make signoff`` runs the sign-off command on every level. A build from the RTL takes hours.

The ECO files are ``eco/kfd_probe_addr.patch`` (with the testbench's ``eco/kfd_tb.patch`` beside it), ``eco/kfd_screen_clamp.tcl`` and ``eco/kfd_screen_clamp_instances.txt`` unless ``ECO_PATCH``, ``ECO_SCRIPT`` and ``ECO_INSTANCES`` name others, on the make command line or in the environment.


ECO
---

After sign-off the screening engine's probe coordinates change from a wrap at the window margin to a clamp. The change is an ECO on the routed ``kfd_screen`` database, with outline, pins and macro placement unchanged, and it is timed at the top with all four placed copies. For the chip nothing changes at the boundary. The GDS, netlist, SPEF and timing views are delivered again with the ECO's patch, script and list of changed instances. In the clamp ECO of run r25_fresh_build the list counts 304 cells added (14 of the clamp's gates on spares, which keep their places), 225 removed, none resized or moved and 402 nets routed again, with pins, pin order and outline unchanged; ``eco/kfd_screen_clamp_instances.txt`` lists each instance. ``make eco-views`` writes the ECO'd block's abstract and timing models beside its layout in ``build/kfd_screen_eco``, and ``make eco-top`` streams the top's layout again with that block merged in ``build/kfd_top_eco``.
