Hold round, clamp ECO signed off, top clock balance
====================================================

kfd_screen and kfd_refine were continued from their routed databases of r20, the clamp ECO was made on the signed-off
kfd_screen, and the top was built again from its floorplan on the new partition views. Figures are the flow's own
(setup at SS, hold at FF, extracted, from ``build/LEVEL/*.log`` and the stage reports) unless they are called
sign-off's.

Changes
-------

- Hold round (1eef80a, 77941d2). After the ECO stage's route, the stage runs once more on its own routed database
  with that route's extraction read back (``6_4_hold.odb``, ``flow/common/eco_hold_endpoints.tcl``): every endpoint
  that still misses hold, in either loaded corner with the scan enable free, gets BUFx2 delay cells at its own pin,
  one at a time beside its register, until its estimated slack reaches 5 ps, and a cell that would leave its setup
  slack at SS under 10 ps is taken out again. A level may add its own edits of that round
  (``flow/LEVEL/hold_round.tcl``): the top repairs slew with no margin there. ``finish`` reads the round's database.
- Clamp ECO (3943127). The new gates of each ``kfd_probe_addr`` copy are placed at the middle of the cells that
  their nets join (40 rounds, cells outside the copy held) before a spare of the same type within 15 um is taken.
- Clamp ECO views and the top on them (ca5cc3a, 1345e3c): ``make eco-views`` writes the ECO'd block's abstract and
  timing models, ``make eco-top`` streams the top's DEF again with the ECO'd block merged, and
  ``signoff/kfd_top_eco.toml`` is a full sign-off of that top (the top's settings shared through
  ``signoff/kfd_top.common.toml``). ``make handoff`` gathers the release with the ECO'd block.
- Top (0faf470): see kfd_top below.

kfd_screen
----------

The hold round found one endpoint short of hold (surv_data[29], -3.9 ps at FF), put one BUFx2 at its pin and routed
2 nets again; the route took 787 s (the router's pin access and first pass over the whole block, 18 GB). The flow
then read +7.5 ps setup and +6.0 ps hold.

Sign-off (database of 1eef80a, recorded in a86cf34): SIGNOFF PASS, 28 passed.

::

    slack output_setup/func/SS pass 0.009261 ns, surv_data[112]$_DFF_P_/QN to surv_data[112]
    slack setup/func/SS pass 0.017984 ns, g_lane[0].u_lane/ring[233]$_SDFF_PN0_/QN to g_lane[0].u_lane/out_data[6]$_DFFE_PP_/D
    slack hold/func/FF pass 0.005968 ns, g_lane[1].u_lane/out_data[39]$_DFFE_PP_/QN to surv_data[39]$_DFF_P_/D
    clocks port_skew/func/SS/clk pass 0.026972 ns (at most 0.04715), mean 0.2853; TT 0.024857, mean 0.2196;
      FF 0.024917, mean 0.1856; slew/func/TT pass 51.545 ps (at most 60)
    ir drop/VDD pass 0.567 %, drop/VSS pass 0.44471 % (at most 1), at 86.92 mW
    size cells pass 31673 cells, buffers and ties aside (8,923 registers); routing 0 violations, 390,686 um of wire

Clamp ECO
---------

The first ECO run of this round left the new gates at the old logic's centre. After routing, lane 0's address stage
missed setup by 55.8 ps at SS: its input inverter ``_21812_`` stands at y = 144.7 um and the gate it feeds at
y = 143.6 um, while the clamp stood at y = 104 to 111 um, so both wires ran 35 um and back. The edit session's own
estimate had read +143.1 ps there, with every new gate at one point. With the gates placed at the middle of their
nets' cells (3943127): 304 gates added (14 of them on spares), 225 cells removed, 402 nets routed again, edits and
global route 65 s, detailed route 915 s to 0 violations; the flow read +7.7 ps setup and +6.4 ps hold.

Sign-off (database of 3943127, recorded in 68742b8): SIGNOFF PASS, 29 passed.

::

    frozen pins, pin_order, outline and placement pass, 0 changes; cells_added 304, cells_removed 225,
      cells_resized 0, cells_moved 0, nets_rerouted 631
    slack output_setup/func/SS pass 0.008397 ns; setup/func/SS pass 0.018789 ns; hold/func/FF pass 0.006385 ns
    clocks port_skew/func/SS/clk pass 0.026918 ns, mean 0.2848
    ir drop/VDD pass 0.56914 %, drop/VSS pass 0.44671 %, at 86.90 mW
    bench_tile_cycles 848 (at most 960); size cells pass 31753 cells, buffers and ties aside

Loop stage 3 (``kfd_probe_addr``), setup slack at SS, flat timing of each engine's four contexts with the top and
kfd_refine of r20 (``scripts/flat_timing.sh``, frozen: build/kfd_screen; ECO: ``--netlist`` and ``--spef`` of
build/kfd_screen_eco):

.. list-table::
   :header-rows: 1

   * - context
     - lane 0 frozen
     - lane 0 ECO
     - lane 1 frozen
     - lane 1 ECO
   * - u_screen0
     - 24.4
     - 54.7
     - 62.2
     - 107.6
   * - u_screen1
     - 24.4
     - 50.9
     - 57.2
     - 102.6
   * - u_screen2
     - 24.4
     - 50.9
     - 57.4
     - 102.8
   * - u_screen3
     - 24.4
     - 54.7
     - 62.0
     - 107.3

The frozen design keeps 24.4 ps in lane 0, under the 30 ps of the plan's ECO provision; the clamp itself is faster
than the wrap it replaces, so the ECO'd stage has 50.9 ps or more.

kfd_refine
----------

- ECO stage with repair on and hold repaired to no margin: 72 cells added, 384 resized, 1,175 nets routed again
  (estimate +5.9 / +0.1 ps). The route stopped twice on a pin without access (DRT-1231: surv_data_q[56]'s register D,
  then a scan enable leaf's SE pin), and its third attempt stayed at 1,044 violations for 20 passes (shorts and
  end-of-line keep-outs at x = 90 to 110 um, y = 220 to 260 um, among the survivor link's port registers); 4,351 s
  in all. Repair is off again.
- Hold round with kfd_refine's own slew and setup repair (10 ps margin): 30 cells added, 119 resized, 378 nets;
  estimate +10.2 / +0.1 ps. The route stopped once on DRT-1231 and then stayed at 230 violations in the same two
  places, where the round had put six long-wire buffers among the north-east survivor port registers (x = 95 to
  105 um, y = 227 to 239 um) and resized 23 det_data inverters (y = 78 to 89 um). Taken out.
- Hold round with hold cells only: 15 BUFx2 at 15 endpoints, 30 nets, route 1,259 s to 0 violations; the flow read
  -37.1 ps setup and -0.1 ps hold (a new endpoint).

Sign-off (recorded in 9e51447): SIGNOFF OPEN, 26 passed; open: slack and electrical.

::

    slack setup/func/SS fail -0.037137 ns, cfg_data_q[14]$_DFF_P_/QN to u_late_lane/g_nodes[1].u_nodes.u_macro/wd_in[238];
      29 of 29310 endpoints miss
    slack output_setup/func/SS fail -0.011922 ns, det_data[42]$_DFF_P_/QN to det_data[42]; 16 of 136 endpoints miss
    slack hold/func/FF fail -0.000142 ns, u_late_lane/beat_data[4]$_DFF_P_/QN to u_late_lane/loaded$_SDFFE_PN0P_/SI;
      1 of 29310 endpoints miss
    electrical slew/func/SS fail 57 pins over; worst u_surv_rx.g_link[1].u_buffer.g_entry[3].value[46]$_DFF_P_/SI 0.3866 ns
    clocks port_skew/func/SS/clk pass 0.039446 ns, mean 0.3175; slew/func/TT pass 45.633 ps
    ir drop/VDD pass 0.41257 %, drop/VSS pass 0.40214 %, at 71.85 mW

The setup path runs from cfg_data_q[14] (SDFHx1, 205 ps of output slew) through an HB4xp67 hold buffer (250 ps at
SS) that the register's four loads share, so the node memory's write data, which needs the hold, and the other
loads, which need the time, are not separated. Not changed this round.

kfd_top
-------

Changes (0faf470): the core reset's copy for the result port (copy 14) is placed at the middle of u_det_port's
registers; a clock tree net whose leaf buffers stand more than 60 um from its driver gets a buffer of its own at the
middle of those leaves (branches toward a partition's clock pin left alone; 7 nets split); and the registers on
clk's port paths are balanced at the tree stage: the result port's eight output gates get a branch of their own from
a net higher in the tree, and early groups get tree buffers in front of their leaf or gate (39 added).

Built again from its floorplan on the partitions' new views (placement 392 s, +3.7 ps; tree 239 s; global route
326 s, -25.5 / -6.2 ps; detailed route about 37 min on 8 threads, 4 markers left, all where top wires meet the east
edge of u_screen0 or u_screen2 at x = 189.16 um). The reset path of r20 (-235.1 ps) is gone.

Port registers of clk on the tree stage's placement estimate (``port_groups`` probe, not sign-off):

.. list-table::
   :header-rows: 1

   * - database
     - mean
     - from
     - to
   * - r20 tree stage
     - 547.6
     - 412.6
     - 630.3
   * - r21 tree stage (after balance, in the session)
     - 564.1
     - 543.6
     - 578.6
   * - r21 global route
     - 565.5
     - 545.2
     - 608.0 (the result port's two input registers)

The ECO stage's repair stays off. The hold round found 51 endpoints short of hold (-21.8 ps after the route) and
added 64 delay cells and 12 slew buffers (139 nets). Its first route kept the detailed route's markers on the same
three nets and stopped on the ECO route check of that time (any violation); the check now passes violations on the
detailed route's own nets and instances (b302262). The second route left 4 violations, one of them new by that rule
(M2 spacing between surv_valid[0] and u_screen0's east edge, the same class as the others), so the stage stopped
again as it should. ``finish`` and the GDS stream were then run by hand on ``6_4_hold_failed.odb``
(``FINISH_START=build/kfd_top/6_4_hold_failed.odb``), so that the flow's figures of this top exist; ``make`` does not
reproduce that database. The flow's figures on it: setup -38.3 ps at SS (m_axi_rdata[86] into u_fetch.rdata_q[86],
behind hold buffers; u_det_port's read pointer into det_data -28.0 ps), hold -11.2 ps at FF (u_det_port's det_data
registers into its entries, whose clocks the balance moved apart), 5 lines of slew report.

The top was not signed off this round: the session's time ran out after these runs. Its pending rows keep r20's
sign-off figures.

A trial of the balance against the mean of all of clk's registers (with branches up to eight levels and branch
buffers moved off the partitions to their edges) was run in a separate working copy to global route only: port
registers 469.0 to 527.6 ps (mean 491.9) on the placement estimate, setup -16.8 ps and hold -11.3 ps at global
route. It is not in the repository.

Flat timing with the r21 top was not run.
