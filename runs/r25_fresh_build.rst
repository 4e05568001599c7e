Every level built again from the committed files
================================================

The build folder of the earlier runs was gone, so every level was built from its RTL by ``make`` at the commits
named below, each partition on its own thread count (kfd_screen and the top 8, kfd_refine 6), two levels side by
side. The RTL is unchanged since the freeze. The flow changed only at the top (the hold round's port registers and
partition pins, below) and in two places that leave the partitions' databases as they were: a hook before and after
the detailed route, and a pin target in the hold round that only the top sets. Sign-off ran with ``--record`` on
each database.

Partitions
----------

kfd_screen came out as in r21_hold_round, with the same sign-off figures, and the clamp ECO's list of changed
instances was written again with the same content. The clamp ECO's setup reads +9.5 ps against +8.4 ps in r21, and
its ECO route touched 402 nets against 631.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup / hold (ps)
     - port skew at SS (ps)
     - IR, VDD / VSS
   * - kfd_screen
     - PASS, 28 passed
     - +9.3 / +6.0
     - 27.0
     - 0.57% / 0.44%
   * - kfd_screen, clamp ECO
     - PASS, 29 passed
     - +9.5 / +6.4
     - 26.9
     - 0.57% / 0.45%
   * - kfd_refine
     - FAIL, 26 passed (slack, clocks)
     - -14.5 / -0.58
     - 46.9
     - 0.42% / 0.40%

kfd_refine does not reproduce r23. Its r23 database had come through routes of earlier commits, and this build
from the RTL gives other placements and routes: detailed route 3,588 s, ECO route 2,027 s, hold round route
2,110 s, each with no violation left. Its hold round found no output register under its 10 ps setup margin, while
sign-off finds 14 of the 136 det_data outputs short::

    fail output_setup/func/SS: -0.014519 ns (at least 0), det_data[74]$_DFF_P_/QN to det_data[74]; 14 of 136 endpoints miss
    fail hold/func/FF: -0.00058 ns (at least 0), u_merge.u_divider.busy$_SDFFE_PN0P_/QN to u_merge.g_entry[11].value[180]$_DFF_P_/SI; 3 of 29310 endpoints miss
    fail slew/func/TT 70.74 ps (at most 60), det_data[74]$_DFF_P_/CLK; 18 of 13281 pins over

The det_data registers stand behind one clock gate, u_det_gate (ICGx5, 15 loads), and the flow's sizing has made
them SDFHx4. At SS that gate's output has 86 ps of slew and clocks det_data[74] at 375.9 ps, 25 ps after the
register that the output delays refer to, and the path then runs through two placement buffers in series
(place4276, place1974) before the port buffer. The late, slow gate is the cause of both the slew and most of the
setup miss; the fix belongs in the tree stage (the gate onto an earlier net, or split) and needs kfd_refine built
again from its tree stage, and the top after it. The hold misses are 0.58 ps or less on three scan inputs in the
merge table.

Top
---

The top was built from its floorplan on kfd_refine's views of this build. Global route: setup -10.9 ps, hold
-14.1 ps.

A first detailed route had strips 0.1 um wide on M3 and M5 beside the east and west edges of every block (28 strips,
the two staging SRAMs included), against the markers that r20 to r23 left where M6 wire ends meet a partition's
edge. It stayed at 45 violations from its 5th to its 8th pass (24 shorts on M3 to M6, 9 end-of-line keep-outs on M6)
and was stopped; the strips were taken out (57711ca). The route without them went 7,861, 1,255, 947, 87, 26, 22,
then down to 5.

The route left 3 markers on 2 nets at u_screen2's east edge (2,812 s). The ECO stage copies the routed database.

The first hold round, with port registers moved once more than 15 ps from their mean and no reach on the tree nets
above their leaves, moved 143 of 302 port registers, u_det_port's det_valid onto a new buffer on a trunk net 298 um
away, and was stopped before its route. With 25 ps and every candidate within 100 um (97e528a) it moved 62 of 302
(41 onto nets above their leaves, 3 new buffers), and the pin target of 20 ps put 283 delay cells on 241 paths at
partition pins. Its route took 1,991 s and left 1 marker (net529 at u_screen2's east edge, M6 short). The flow then
read +17.9 ps of setup and -2.1 ps of hold on its estimate.

Sign-off of the top (SIGNOFF FAIL)::

    fail slew/func/SS: 3 pins over; worst u_det_port/det_data[93]$_DFF_P_/SI 0.3326 ns (at most 0.32)
    fail hold/func/FF: -0.005435 ns, u_core_reset.reset_copy[2]$_DFF_P_/QN to u_fetch.m_axi_rready$_SDFF_PN0_/D; 4 of 9963 endpoints miss
    fail hold/shift/FF: -0.004492 ns, u_det_port/det_data[38]$_DFF_P_/QN to u_det_port/g_entry[2].entry[22]$_DFF_P_/SI; 3 of 9954 endpoints miss
    fail port_skew/func/SS/clk: 0.072858 ns (at most 0.04715), u_fetch.address[12]$_DFF_P_/CLK at 0.4499, mean 0.3771; 112 of 298 port registers over
    fail port_skew/func/TT/clk: 0.054746 ns, u_det_port/taken_evicted$_SDFF_PN0_/CLK at 0.351, mean 0.2962; 18 of 298 port registers over
    fail port_skew/func/FF/clk: 0.052329 ns, u_det_port/taken_evicted$_SDFF_PN0_/CLK at 0.3039, mean 0.2516; 2 of 298 port registers over

Setup is met (+16.7 ps at SS), IR drop 1.07% (VDD) and 1.09% (VSS), DRC (427 of 2,132 windows, 3,787 s), LVS,
bench, gate simulation and mutants pass; routing is open on the one marker, and levels fails because kfd_refine's
sign-off fails. clk's and lite_clk's mean arrivals are 68.2 ps apart at SS (377.1 and 445.3 ps).

The port registers' spread is worse than r23's (2 of 298 over at SS). The flow's own extraction put their mean at
440.2 ps at SS, sign-off at 377.1 ps, and u_fetch.address[12], which the round did not move, reads 72.9 ps after
sign-off's mean. The moves put registers from up to 40 um away onto port balance nets, which makes those nets'
own registers later, and the flow's estimate of each move counts only the moved register. The round's moves at
their present rule therefore do not serve: the next round should judge the port registers on sign-off's arrivals
or leave them, and the gap of about 60 ps between the flow's and sign-off's arrivals at the top needs its own
diagnosis. taken and taken_evicted sat 22.7 ps after the flow's mean and were moved onto clock_split_net_7 beside
them, and still read 54.7 ps after the mean at TT.

The top on the clamp ECO's views (``make eco-top``, ``signoff/kfd_top_eco.toml``) says SIGNOFF FAIL on the same
checks (24 passed; slack, clocks, electrical and levels failed, routing open on the same marker); its DRC, LVS and IR
drop pass.

Flat timing (``make flat-timing``, ``runs/r25_flat_timing.txt``), now with hold at SS: setup met (+10.9 ps, u_screen2);
hold at SS met in every context (+1.7 ps worst, at the top); hold at FF -9.6 ps worst on 40 endpoints (u_screen2's
configuration inputs -9.6 ps, the tile links of u_screen0 to u_screen2 -3.1 to -5.8 ps, the top -5.4 ps), against
-13.9 ps on 35 in r23, with the pin target's delay cells in place. Loop stage 3 of lane 0 keeps 24.4 ps at SS in all
four contexts (under the plan's 30 ps), as in r23, and 45.8 ps or more with the clamp ECO's kfd_screen (``runs/r25_flat_timing_eco.txt``: hold at FF -9.5 ps on 37).

Not run or not finished
-----------------------

- The merge capacity (r24_merge_capacity) needs no layout here: the RTL is unchanged.
- A trial of flat timing on the placed databases (``scripts/flat_timing.sh --placed``) stopped before timing on 15
  unannotated nets of the placed top (its scan_out wire buffers), so the placed mode is not a working trial path at
  this commit.
