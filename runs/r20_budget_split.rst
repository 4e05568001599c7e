Link budget split, scan enable tree after the port registers, top grid and feed points
========================================================================================

Both partitions were built again from placement, and the top from its floorplan, on the committed files. Figures
are the flow's own (setup at SS, hold at FF, from ``build/LEVEL/*.log`` and the stage reports) unless they are
called sign-off's.

Changes
-------

- Link budgets (06497e5). Flat timing of r19 left every link with setup to spare, the least 42.8 ps (u_screen3's
  hit link), while the link inputs of both partitions missed hold with no setup left for a delay cell. The
  partitions' link inputs now keep 30% of the period (input delay 70%), the outputs 25% as before. kfd_screen's
  survivor outputs had 39 ps of hold to spare at FF and kfd_refine's survivor inputs missed by 13.6 ps, so the
  survivor link's hold share moves to its output end: 40 ps, where the other links keep 20 ps. The sign-off port
  budgets follow (5bec7b1); the first kfd_refine sign-off on the new constraints failed ``sdc`` against the old
  75% budget before that.
- Scan enable tree (59cfeb4, fbbb9ed). The tree was built from the first placement, before the port registers
  move to their pins, so the moved registers kept leaves up to 80 um away and placement's repair strung buffered
  nets to them: kfd_screen's hit_data and surv_data registers read 344 ps of SE slew behind a BUFx24 70 um off. The
  tree is now taken down, with every buffer below the port, and built again after the move. A leaf takes at most 32
  loads and a trunk 16 leaves, since a BUFx6f over the 78 flops of one 10 um bin of kfd_refine's merge table read
  323 ps at placement.
- ECO stage (0fe0fdc). Hold is repaired again after the last setup repair.
- Flat timing (27e1f41). The top's port budgets now count from the mean of the top's own registers, as in its
  sign-off; flat, the partitions' registers had pulled the mean about 300 ps later, and the top's AXI4 and result
  inputs read -270 and -100 ps where sign-off read -12 ps. Loop stage 3 is reported per lane and context, and a
  missed row fails the script.
- Top power (cfbee9f). See the static drop below.

kfd_screen
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup / hold (ps)
   * - placement, tree
     - 293 s, 123 s
     - -28.9 / -17.8 after the tree
   * - global route
     - 497 s
     - -51.0 / +3.4
   * - detailed route (8 threads), 12,847, 1,425, 970, 24, 0 violations
     - 1,370 s (DRT 20.5 min), 20.3 GB
     - -15.8 / -2.9 extracted
   * - ECO stage (226 cells added, 502 resized; route to 0 violations)
     - about 18 min (02:24 to 02:42 by the files' times)
     - +7.6 / -3.9 extracted

Sign-off (commit 596ee69, database of the ECO stage at 10 ps of hold margin): SIGNOFF FAIL, 26 passed, failed only
on its stale pending row for electrical (removed after the run), open: slack.

::

    slack hold/func/FF fail -0.003859 ns (at least 0), g_lane[1].u_lane/out_data[29]$_DFFE_PP_/QN to
      surv_data[29]$_DFF_P_/D; 1 of 19971 endpoints miss, by 0.003859 ns in all
    slack output_setup/func/SS pass 0.009235 ns (at least 0), surv_data[112]$_DFF_P_/QN to surv_data[112]
    clocks port_skew/func/SS/clk pass 0.026983 ns (at most 0.04715), surv_data[91]$_DFF_P_/CLK at 0.3119, mean 0.2849
    clocks slew/func/TT pass 51.541 ps (at most 60)
    ir drop/VDD pass 0.567 % (at most 1), 3.97 mV at clkbuf_leaf_178_clk (74.412, 25.11)
    ir drop/VSS pass 0.44471 % (at most 1), 3.11 mV at clkbuf_3_0_0_clk_regs (94.662, 22.68)

The 55 link-input hold misses of r19 are gone, and with them the need for input delay cells (the ECO stage kept
none). The SE slew misses are gone. What is left is one internal path into a survivor output register, whose
capture clock arrives 73 ps after the launch at FF; the ECO stage's estimate read +10.0 ps there. An ECO stage with
a 20 ps hold margin (flow/kfd_screen/eco.tcl, reverted in 596ee69) touched 7,299 nets, and its route stopped at 283
violations after 6,313, 413, 6,598 and 2,089, so the stage stopped as it should. The first result stands; a hold
repair on the extracted routed database, with only that path's cells changed, is the next step.

kfd_refine
----------

Placement 273 s, tree 210 s (-22.5 / -4.0), global route 825 s (-26.4 / -2.5), detailed route 2,902 s (DRT 44 min
on 6 threads, 22.3 GB; 19,964, 3,242, 2,810, 150, 10, 9, 9, 1, 1, 15, 0 violations), extracted -36.9 / -5.8. The
link inputs no longer miss: setup's worst is cfg_data_q[14] to a node memory's write data, hold's an internal merge
table path.

Its ECO stage ran with repair on: no input delay cell was needed, but 338 hold buffers for merge-table paths within
10 ps of the margin and 59 other cells went into the central channel (x = 40 to 80 um), and the route diverged
(8,795, 1,191, 9,985 violations after passes 0 to 2, 7,645 at 40% of pass 3) and was stopped. The repair is off
again (7d311e3), and the routed database goes to finish as it is.

Sign-off (commit 7d311e3 with the budgets of 5bec7b1): SIGNOFF OPEN, 26 passed; open: slack and electrical.

::

    slack setup/func/SS fail -0.036928 ns, cfg_data_q[14]$_DFF_P_/QN to u_late_lane/g_nodes[1].u_nodes.u_macro/wd_in[238];
      26 of 29310 endpoints miss
    slack output_setup/func/SS fail -0.013202 ns, det_data[42]$_DFF_P_/QN to det_data[42]; 17 of 136 endpoints miss
    slack hold/func/FF fail -0.005778 ns, u_merge.held_entry[26]$_DFF_P_/QN to u_merge.g_entry[12].value[89]$_DFF_P_/SI;
      15 of 29310 endpoints miss
    electrical slew/func/SS fail 57 pins over; worst u_surv_rx.g_link[1].u_buffer.g_entry[3].value[46]$_DFF_P_/SI 0.3866 ns
    clocks port_skew/func/SS/clk pass 0.039624 ns (at most 0.04715), mean 0.3174; slew/func/TT pass 45.633 ps
    ir drop/VDD pass 0.41257 %, drop/VSS pass 0.40214 % (at 71.85 mW)

Against r19: the 72 link-input setup misses (-39.8 ps) and the 119 survivor-input hold misses at FF (-13.6 ps) are
gone, the clock-pin slew miss is gone, and the 41 scan-enable slew misses of the merge clock gates are gone; the
misses left are inside the block and at the det_data outputs, which the ECO stage would repair if its route
converged.

kfd_top
-------

Built on the new partition views with its ECO stage's repair off (as in r19), so that its sign-off came within the
round: floorplan 11 s, power grid 86 s, placement 563 s, tree 111 s, global route 446 s, detailed route 2,225 s
(DRT 35.5 min on 8 threads, 16.5 GB), 2 router markers left, both where top wires meet a partition's east edge::

    violation type: Short, srcs: inst:u_screen2 net:net5732, (189.1090, 63.4880) - (189.1620, 63.5200) on M6
    violation type: Metal Spacing, srcs: net:surv_valid\[0\] inst:u_screen0, (189.1620, 242.4510) - (189.1750, 242.4690) on M2

The flow's routed figures: setup -235.1 ps, hold -13.0 ps. The worst setup path runs from
``u_core_reset.reset_copy[14]`` (clocked at 460 ps through a far-sink leaf) through a chain of split and repair
buffers about 400 um long to ``u_det_port/taken_evicted`` in the south-east strip; r19's placement did not have it.
Not traced further.

Static drop
~~~~~~~~~~~

r19 read 8.86% (VDD) and 7.59% (VSS) against the top's 2.0%. The drop analysis joins an instance's supply pin at
one node and ties it to the centre of each of the pin's rectangles. A partition's M6 straps span the block, so its
whole current (124 mA for kfd_screen) left the top's grid at the middle of each strap: in r19's current report the
V6 vias into u_screen0 carried most of its current within x = 80 to 120 um. Trial analyses of the top's grid at the
power stage, with only the partitions' (86.7 and 70.9 mW) and the staging memories' power and sign-off's layer
resistances, read at u_screen0:

.. list-table::
   :header-rows: 1

   * - grid and feed
     - drop at u_screen0
   * - r19 grid, one point a bump (sign-off read 62 mV there)
     - 65.5 mV
   * - r19 grid, bumps on 16 um pads
     - 43 mV
   * - r19 grid, pads, supply pins in pieces of 10.8 um
     - 8.6 mV
   * - M8/M9 2.0 um every 12.5 um a rail, checkerboard bumps on pads, pins in pieces
     - 5.5 mV

The trial read drops of 60 to 185 mV at the staging memories in every variant, where sign-off had read 16.5 mV on r19's
database, so its memory figures are not taken as evidence. Changes (cfbee9f): the abstracts give each supply strap
as abutting pieces of one to two M7 pitches; M8 and M9 straps of 2.0 um (the layers' widest) every 12.5 um a rail,
interleaved 6.25 um apart; bumps on a 50 um grid for each rail, VSS half a pitch off VDD, each fed along 16 um of
one M9 strap (632 and 560 points).

Sign-off of the top's drop (commit 1146f37, its feed points generated from this round's grid)::

    FAIL  ir           2 of 3 items passed, 760 s
            fail pending/*: nothing fails under the pending row kfd_top:ir: remove the row
            note: static, with ideal supplies: VDD at the 632 points of power.sources; VSS at the 560 points of power.sources

Read from its ``ir/NET.voltage.csv``: VDD 6.18 mV (0.883%) at ``clkbuf_leaf_8_clk_regs`` (240.84, 403.11) um, VSS
8.27 mV (1.181%) at the same buffer, against 2.0%, with each partition copy at its own run's power; the partition
copies' pins read 3.7 to 4.6 mV (VDD) and the staging memories 5.1 to 6.1 mV. The row is removed.

Flat timing
-----------

On the r19 databases with the top's new reference (27e1f41): the top's own setup -11.9 ps (sign-off -12.0), the
det link +148.5 ps; loop stage 3 from 39.9 to 69.9 ps. On this round's databases (runs/r20_flat_timing.txt):

.. list-table::
   :header-rows: 1

   * - check
     - top
     - u_screen0 to 3
     - u_refine
   * - func setup at SS
     - -235.1 (63 endpoints)
     - +20.0, +16.2, +16.2, +20.0
     - -36.3 (19)
   * - func hold at FF
     - -7.8 (4)
     - -14.1, -8.8, -8.7, -4.9
     - -5.8 (29)

Hold at FF was -110.2 ps at the top and -25.8 ps at u_screen0 in r19 (then read with the old reference). The
worst engine hold is u_screen0's tile link (-14.1 ps), then u_screen1's configuration bus (-6.7 ps). Every link
keeps at least 68.3 ps of setup. Loop stage 3 keeps 56.8 to 61.8 ps in lane 1 and 24.4 ps in lane 0 in all four
contexts (``address_y[7]`` to ``g_tile[1].u_tile.u_macro``), under the 30 ps that the clamp ECO's provision asks.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level, commit
     - verdict
     - open or failed
   * - kfd_screen, 596ee69
     - SIGNOFF FAIL, 26 passed
     - failed: electrical, only on its stale pending row (removed; a re-run of electrical and slack alone then left
       slack open only); open: slack (hold -3.9 ps at FF on 1 endpoint)
   * - kfd_refine, 7d311e3
     - SIGNOFF OPEN, 26 passed
     - slack (setup -36.9 ps, output setup -13.2 ps, hold -5.8 ps), electrical (57 pins at SS)
   * - kfd_top, 1146f37
     - SIGNOFF FAIL, 23 passed
     - failed: ir, only on its stale pending row (removed); open: slack (setup -235.1 ps, hold -13.0 ps), clocks
       (port registers 135.1 / 119.7 / 110.0 ps), electrical (7 / 5 / 10 pins), routing (2 markers), levels

The top's DRC passed in 427 of 2,132 windows (2,421 s), and its LVS, equivalence, gate simulation, bench,
coverage and mutants passed. No level says SIGNOFF PASS.

Not done in this round: the top's ECO stage (off, so that sign-off came within the round), the top's clock tree
and port registers, a hold repair on kfd_screen's extracted routed database, kfd_refine's ECO route, and
``make signoff`` from a clean checkout.
