Clock buffers held under their straps, registers sized in the ECO stage, link-input hold traced
===============================================================================================

The machine was new again, so both partitions were built from the committed files. Figures are the flow's own
(setup at SS, hold at FF, read from ``build/LEVEL/*.log`` and the stage reports) unless they are called sign-off's.

Changes (commit 496c916)
------------------------

- Static drop. r18 left kfd_screen at 1.09% (VDD) and 1.22% (VSS) under ``clkbuf_3_2_0_clk_regs`` and
  ``clkload164`` at x = 124 um, where the rows end at x = 124.69 um and the last M5 strap that reaches them is at
  x = 120.37 um. Read on the tree database: the tree-stage rule had moved ``clkbuf_3_2_0_clk_regs`` under its
  strap, and the stage's last legalization, after hold repair, pushed it 3.6 um back to the row end; the tree
  builder's dummy load ``clkload164`` is a BUFx16f whose output is left open, which the rule never took as a
  candidate. Dummy loads now count, moved buffers are held FIRM against every later legalization, the rule runs
  again before the stage's last legalization, and the stage stops if any clock buffer is still beyond a quarter
  strap pitch of its last strap. kfd_screen: 8 buffers moved, then 15 more; kfd_refine: 12, then 121 more.
- The ECO stage's repair may size registers up to SDFHx4, as the global route stage's may.
- Delay cells at the link inputs in the ECO stage (``eco_input_hold.tcl``) go beside their register and stay only
  while setup at SS keeps 10 ps (the global route stage's fixed cost of 60 ps is unchanged there).

Run times (this machine, kfd_screen on 8 threads and kfd_refine on 6, side by side)
------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - kfd_screen
     - kfd_refine
   * - synthesis, placement, tree
     - 23 s, 288 s, 127 s
     - 25 s, 287 s, 187 s
   * - global route
     - 697 s
     - 781 s
   * - detailed route; violations after passes 0 to 4
     - 1,550 s (26 min), 20.4 GB; 12,091, 1,498, 916, 12, 0
     - 3,016 s (50 min), 21.9 GB; 17,355, 2,902, 2,125, 92, 6, then 0
   * - ECO stage: extract, edit, route
     - 26 s, 123 s, 1,120 s (0 violations left)
     - 31 s, 209 s, see below

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - point
     - kfd_screen setup / hold (ps)
     - kfd_refine setup / hold (ps)
   * - tree, placement estimates
     - -16.0 / -31.0
     - -2.4 / -11.8
   * - global route
     - -69.5 / -26.7
     - -23.1 / -21.7
   * - routed, extracted (ECO stage's start)
     - -44.7 / -18.7
     - -39.8 / -13.4
   * - ECO edits, estimated
     - +30.0 / -10.2 (TNS -301.5)
     - +8.6 / -4.7 (TNS -7.7)
   * - after the ECO route, extracted
     - +6.6 / -7.5
     - 

kfd_screen's worst path at global routing (-69.5 ps, g_lane[1] ``end_landmarks[49]`` to ``written_landmarks[52]``)
was -28.6 ps after setup repair and lost the rest in the stage's last legalization; the ECO stage repaired it. The
ECO stage on kfd_screen added 610 cells, resized 453 and routed 2,095 nets again; 44 input delay cells were kept and
149 taken out again for setup. On kfd_refine it added 773 cells (403 input delay cells kept, 6 taken out), resized
388 and routed 2,110 nets again.

kfd_screen sign-off (commit 496c916, recorded in ``signoff.csv``)
-----------------------------------------------------------------

``signoff run signoff/kfd_screen.toml --record``: SIGNOFF FAIL, 25 checks passed; failed: ir (only the stale pending
row, nothing failed under it), electrical; open: slack.

- IR: 0.43% (VDD, 3.02 mV) and 0.43% (VSS, 2.98 mV) at 86.7 mW, limit 1.0%; r18 read 1.09% and 1.22%.
- Setup: met at every corner and mode; worst +6.0 ps (r18: output setup -15.3 ps on 11 survivor outputs).
- Hold: -6.7 ps at FF in func and shift, on 45 of 19,936 endpoints, TNS -84.2 ps, all link inputs (worst
  ``tile_data[45]`` to ``tile_data_q[45]``); r18 read -11.7 ps on 94.
- Electrical: 26 pins over the 320 ps slew limit at SS and TT, 29 at FF, all SE pins of survivor output registers
  (worst ``surv_data[100]``, 367 ps at SS): the stage sized those registers up after its design repair had run, and
  the larger scan flops load the scan-enable leaves more.
- Passed: DRC, LVS, equivalence, routing, clocks, gate simulation 24 of 24, bench, coverage, mutants, power, goals.
- Figures: 40,182 timed endpoints, 397,217 um of wire, 6,629 um2 of cell area, 86.7 mW.

The link inputs' hold
---------------------

The worst input after the ECO route, read on its extracted database (``tile_data[45]`` to ``tile_data_q[45]``):
setup +37.4 ps at SS, hold -7.5 ps at FF. The input path holds the port buffer and one HB1xp67 (42 ps at SS, 18 ps
at FF). The register's clock comes through ``clkbuf_3_7_0_clk_regs`` and ``clkbuf_leaf_34_clk_regs``, and the leaf
stage (the leaf buffer with the wire into it) takes 75.1 ps at SS and 79.0 ps at FF as reported, that is about 79 ps
and 75 ps without the derates: it does not get faster at FF, since most of it is wire. The net
``clknet_3_7_0_clk_regs`` runs from (151, 124) um to six leaves at x = 182 to 185 um, y = 155 to 167 um, beside the
tile link pins, with 22.5 fF and segments on M3 to M5. Registers on that net are as late as the mean at SS and
about 35 ps later than it at FF, which is what the link inputs' hold pays. Over the whole block, by the tree
stage's placement estimate, the 186 link input registers arrive 12.7 ps after the mean at SS and 14.2 ps after it at
FF. A repeater for those six leaves, tried on the global route database with placement estimates, moved the
register 8.6 ps later at SS and 0.1 ps at FF; the estimate does not show the routed wire's delay, so the tree
stage cannot judge that repair on its own figures.

Second ECO run on kfd_screen (commit b8051bc)
---------------------------------------------

The input cells were BUFx2, one at a time, held during the last setup repair; design repair ran again after each
setup repair. The stage kept 74 input cells (135 taken out again), added 641 cells in all, resized 453 and routed
2,151 nets again (0 violations left); estimate +27.1 / -6.0 ps, after the route -0.35 ps (``cfg_addr[3]``) /
-8.7 ps in the flow. Sign-off (recorded in ``signoff.csv``): SIGNOFF OPEN, 26 checks passed, every miss
listed in ``signoff/pending``:

- IR 0.43%, setup met (+0.7 ps).
- Hold: -8.4 ps at FF in func and shift on 55 endpoints, TNS -124.8 ps (``hit_ready`` to ``hit_ready_q``), worse
  than the first run's -6.7 ps on 45 despite 30 more cells.
- Electrical: 16 pins over 320 ps at SS and TT, 17 at FF, SE pins of ``hit_data`` registers (344 ps at SS). Design
  repair after the sizing did not see them: the sized registers' nets are routed again, so the scan-enable leaves
  were estimated from placement, under the 20% margin, and routed at more than 1.34 times that estimate.

kfd_refine's ECO route
----------------------

The ECO stage on kfd_refine kept 403 input delay cells and added 316 hold buffers (773 cells in all). About 350
of the new cells stand within 20 x 40 um at the west edge (x = 0 to 20 um, y = 210 to 250 um; 107 in the worst
10 um square), beside the packed survivor port registers. The incremental global route reported no overflow, but
it counts only the rerouted nets' own demand. The detailed route read 14,306, 4,116 and 18,024 violations after
passes 0 to 2 and was stopped (r18's stayed at 2,884 for 60 passes). Until the west edge has room for the input
cells (a placement change: padding or a lower density beside the port registers), kfd_refine's ECO stage repairs
nothing (``eco_repair 0`` in its setup), and its sign-off database is its plain routed one.

kfd_refine sign-off (database of commit 1430f73, its plain routed database, recorded in ``signoff.csv``)
---------------------------------------------------------------------------------------------------------

``signoff run signoff/kfd_refine.toml --record``: SIGNOFF OPEN, 25 checks passed, every miss listed in
``signoff/pending``; the first sign-off since its first pass (r10).

- Setup: -39.8 ps at SS on 72 of 29,131 endpoints (``surv3_valid`` to ``surv_valid_q[3]``, link inputs); output
  setup -8.0 ps on 5 of 136 ``det_data`` outputs (r10: -76 ps on 106).
- Hold: -6.6 ps at TT on 87 endpoints and -13.6 ps at FF on 119 (TNS -818 ps), survivor link inputs
  (``surv0_data[3]`` to ``surv_data_q[3]``); r10 read -37 ps on 550 to 597.
- Clock-pin slew at TT: 62.2 ps on 1 of 13,281 pins (r10: 106 ps on 81).
- Electrical: 41 pins over 320 ps at SS (worst 353 ps), the SE pins of the merge clock gates.
- IR: 0.47% (VDD) and 0.46% (VSS) at 70.9 mW (r10: 0.89% at 65 mW).
- Passed: DRC, LVS, routing (no marker), equivalence, gate simulation 24 of 24, bench, coverage, mutants, power.
- Figures: 58,534 timed endpoints, 499,570 um of wire, 8,375 um2 of cell area.

Third ECO run on kfd_screen (commit d6bb494), and the ECO route's check
-----------------------------------------------------------------------

Design repair at a 35% slew margin (for the scan-enable leaves above) added 192 buffers; the input cells tried
HB1xp67 first and then BUFx2 (76 kept). The stage added 778 cells, resized 559 and routed 2,650 nets again; its
estimate read +19.6 / -7.3 ps. Its route read 5,779, 377, 6,018, 605, 446, 234 and then 225 violations for the
remaining passes (shorts, cut spacing, metal spacing and end-of-line keep-outs; the worst cluster at x = 180 to
185 um, beside the tile link pins, where the input cells and the new buffers stand), and the stage went on to
finish with them, since nothing read the router's report. It now stops instead, with the database written aside
(``route_check.tcl``: on that run's report it counts 225 violations and stops the stage; an empty report gives 0;
a missing report or an unknown line stops it). The third run was not signed off; the repair settings went back to
those of b8051bc (commit 265063f).

kfd_screen at the end of the round
----------------------------------

kfd_screen's ECO stage ran again at commit 265063f with the settings of b8051bc and reproduced that run's database:
the same estimate (+27.1 / -6.0 ps), the same route (3,740, 223, 118, 3, 1, 1, 0 violations) and, in a sign-off run
recorded in ``signoff.csv``, the same verdict and figures (SIGNOFF OPEN, 26 passed; setup +0.7 ps, hold -8.4 ps,
16 to 17 scan-enable slew misses, IR 0.43%).

The top on the SPEF-backed partition views (commit 269b838)
-----------------------------------------------------------

``make gds-kfd_top`` on the partitions' ``6_final`` views of this round (kfd_screen of b8051bc's settings,
kfd_refine's plain routed database), 8 threads: placement 452 s (setup +5.0 ps with placement estimates), tree
128 s (-132.1 / -52.6 ps), global route 350 s (-25.9 / -10.5 ps, no overflow), detailed route 1,984 s (33 min,
17.1 GB; 7,546, 1,204, 1,014, 84, 13 violations after passes 0 to 4, 3 left), ECO stage off for this round
(``flow/kfd_top/eco.tcl``), finish -12.7 / -13.2 ps. Picture: ``kfd_top_route.png``.

Sign-off (``signoff run signoff/kfd_top.toml --record``, recorded in ``signoff.csv``):

- Setup: -12.0 ps at SS on 9 of 9,944 endpoints, AXI4 read-data inputs (``m_axi_rdata[99]``); r11 read -413 ps on
  the east engines' scan inputs, which the functional mode no longer times.
- Hold: -13.2 ps at SS on 10 (``u_job`` scan inputs), -11.3 ps at TT on 9, -12.9 ps at FF on 29 (tile link outputs
  to ``u_screen0``).
- Clocks: port registers spread 91.4 / 72.3 / 60.9 ps at SS / TT / FF (limit 47); clock-pin slew passes.
- Electrical: 34 pins over 320 ps at SS (worst ``u_refine/surv3_data[86]``, 375 ps; r11: 180 pins, 497 ps).
- Routing: 3 markers at u_screen2's east edge (r11: 4).
- IR, first figure: 8.86% (VDD) and 7.59% (VSS) against 2.0%, worst over u_screen0 and u_screen1, with each
  partition copy at its own run's power (86.7 and 70.9 mW). The top's grid was planned before the partitions'
  current was known; this is now the largest open item at the top.
- Crossings: the scan inputs now have no input delay in the functional mode and read as asynchronous inputs; they
  are listed in ``signoff/kfd_top.toml`` as static in that mode, with the scan shift simulation's capture check as
  the reason. That entry was added after this run.
- DRC passed in 427 of 2,132 windows (r11's four M6.S.1 markers at the east die edge are gone), so its pending row
  is removed. Verdict: SIGNOFF FAIL, 20 checks passed; failed: crossings (above), power and drc (only their stale
  pending rows); open: routing, ir, slack, clocks, electrical, levels.
- Power passed, so its pending row is removed. Passed besides: lock, size, structure, design, placement, equivalence,
  parasitics, corners, grid, constrained, exceptions, sdc, bench, rtl, gate simulation, coverage, macros, LVS,
  mutants.

Flat timing (``scripts/flat_timing.sh`` on the three ``6_final`` databases with their SPEF; summary in
``r19_flat_timing.txt``): setup at SS in the functional mode -270.3 ps at the top (145 endpoints; the det link
-100.2 ps), -33.0 ps in u_refine (65), -3.7 ps in u_screen2 (2), met in u_screen0, u_screen1 and u_screen3; the link
columns show 43 to 477 ps of setup slack on the tile, hit, survivor and configuration links, that is, the top's
wires take much less than the quarter of the period that the partitions leave them. Hold at FF -110.2 ps at the top
(det link), -25.8 ps in u_screen0 (tile link), -13.6 ps in u_screen1, -3.9, -0.5 and -3.7 ps in u_screen2,
u_screen3 and u_refine. Shift mode: setup met, hold as in the functional mode. Stage 3's slack per lane was not
reported by this run.
