Hold round routes on a new machine
==================================

Every level was built again from a clean checkout on another new machine. kfd_screen and its clamp ECO gave the
r27 layouts again. kfd_refine's hold round now buffers every gate-driven net over the slew limit, and its route,
which stopped on a pin without access point once more, is a whole new route, globally and in detail. Setup that this
route left short is mended by threshold swaps, which need no routing. The top's hold round keeps M7 over the
partitions in its global route, leaves the port registers on the tree and routes the whole top again.

kfd_screen and the clamp ECO
----------------------------

kfd_screen's build repeated r27's: 0 markers after the detailed route, setup +7.6 ps and hold -3.9 ps on its
extraction, one delay cell in the hold round (1,144 s of routing), and SIGNOFF PASS with 28 checks passed, setup
+9.3 ps and hold +6.0 ps, on 9936203. The clamp ECO on it says SIGNOFF PASS (29 passed, setup +9.9 ps, hold +6.4 ps,
tile_cycles 852). Both sign-offs ran before the three new mutant tests (38bfd5f) and took the testbench as it was.

kfd_refine
----------

This build differs from r27's from synthesis on, with other cell names, although no input of kfd_refine's
synthesis changed; the late-lane AO221x2 that drove 165 um unbuffered in r27 drives a placement buffer here
(``u_late_lane/_11007_`` to ``place4482``). Its slew misses after global routing were all on one net: a hold delay
cell (``hold10955``, HB4xp67) driving a scan input and a NAND2 48 um apart at 351 ps on the first route's
extraction (limit 320 ps). The hold round sized registers alone, so it now puts a buffer on every gate-driven net
over the limit, beside the driver on a short net and halfway to the far loads on a long one
(``flow/kfd_refine/hold_round.tcl``)::

    hold round: 2 drivers of nets over the slew limit, 1 registers one size up
    hold round: hold10955 drives net10951 over 26.6 um, 2 loads behind a buffer at (70.2, 53.1) um
    hold round: 5 delay cells added, 5 endpoints at their target or more, 0 left
    eco estimated: setup at ss, worst 10.1 ps, total 0.0 ps
    eco estimated: hold at ff, worst 0.5 ps, total 0.0 ps

Two further edits were tried on the global route database and left out. Moving port registers nearer their mean, as
the top's round did, would have moved 98 of 707 on the flow's estimate, most of the det_data registers onto one
tree net. Sizing clock gates over 75 ps of clock slew at SS found none there.

The round's route stopped on a pin without access point, as in r26 and r27::

    [ERROR DRT-1231] Pin u_late_lane/late_landmarks\[5\]$_DFFE_PP_/SE does not have access point

and the detailed route of every net from the guides, which had reached no violation in r27, went 14,031, 2,420,
1,823, 482 and 456 and then stayed at 454 from its 5th pass to its 64th (3,115 s), in clusters at x = 80 to 100 um,
y = 40 to 60 um and along y = 220 to 240 um (shorts and end-of-line keep-outs on M2 and M3). The round now routes
the whole block again from new guides, with the global route stage's layer adjustments (``eco_route_all`` in
``flow/kfd_refine/eco.tcl``). That route reached no violation (2,930 s), but the new wires left setup at -37.7 ps
at SS (u_late_lane/ring[24] to select_node[0], with 58.6 ps and 50.6 ps on two wires) and hold at -0.6 ps at FF,
since the round had sized for the first route's wires.

Setup is now mended after the route by threshold swaps alone (``flow/common/eco_vt.tcl``): every regular-threshold
cell on a path under 10 ps of setup takes its low-threshold flavour, which has the same footprint and pins, so no
wire changes. The resizer's own threshold move was tried first and also took a delay cell to a buffer of another
size, and ending the incremental global route that the swaps need destroyed the wires of 642 nets; the script
therefore swaps the masters itself and never ends that route::

    eco vt: setup at ss -37.7 ps, hold at ff -0.6 ps
    eco vt: pass 0, 254 cells swapped, setup at ss 10.2 ps
    eco vt: 254 cells swapped to a faster flavour, setup at ss 10.2 ps, hold at ff -0.6 ps

The first sign-off of this database (stopped once its timing checks had run) found setup met, hold at FF -0.62 ps
on 4 endpoints and slew over the limit on 6 pins at SS, up to 345 ps (``_26850_/A`` and the scan input of
``u_surv_rx.g_link[3].u_buffer.g_entry[1].value[47]``), all of them new with the new route. The same script now also
gives the driver of each net over the slew limit its low-threshold flavour; on the flow's extraction two registers
(``surv_data_q[433]`` and ``u_surv_rx.g_link[1].u_buffer.g_entry[3].value[21]``) took it and no pin stayed over::

    eco vt: 2 drivers of nets over the slew limit, 2 swapped to a faster flavour, hold at ff -0.6 ps

The hold misses of -0.1 to -0.6 ps are into the window buffer's data inputs from u_merge.write_sums, on paths that
are regular-threshold already, so no swap can slow them and only a delay cell, with another route, would mend them.
The views of this database changed with the two registers, so the top was started again on them.

Top
---

The global router gives its top layer no capacity over a hardened block, so the top's global route stage opens M7
there with M8 as a cover layer. That setting stood in ``flow/kfd_top/grt.tcl`` alone, so the ECO stages' incremental
global routes ran without it; it is now in ``flow/kfd_top/setup.tcl``. The hold round also leaves the port registers
on the tree, since r25 showed that its moves, judged on the flow's own arrivals, took the port skew at sign-off from
2 to 112 registers over, and it routes the whole top again as kfd_refine's round does. The top now runs on 12
threads, since nothing else routes beside it.

The top was built on the views of this kfd_screen and of kfd_refine after its threshold swaps. Global routing and
its repair gave setup -33.1 ps and hold -11.0 ps on their estimate, and the detailed route went 7,795, 1,102, 901,
73, 8 and 5 violations and ended at 2 (1,410 s). The ECO stage copied it, with setup -19.5 ps and hold -5.1 ps on
its extraction. The hold round::

    hold round: 10 endpoints miss hold
    hold round: 57 endpoints of paths at a partition under their own target
    hold round: 76 delay cells added, 62 endpoints at their target or more, 0 left
    eco: 94 cells added, 10 resized, 0 moved, 10 rewired, 0 removed
    eco estimated: setup at ss, worst 11.9 ps, total 0.0 ps
    eco estimated: hold at ff, worst -1.0 ps, total -1.0 ps
    eco route: wires of all 21304 routed nets destroyed
    eco route: 0 violations left, against 2 after the detailed route
    eco route: 1292 s in 1 attempts
    eco vt: setup at ss -2.2 ps, hold at ff -0.6 ps
    eco vt: 49 cells swapped to a faster flavour, setup at ss 13.1 ps, hold at ff -0.6 ps
    eco vt: 2 drivers of nets over the slew limit, 0 swapped to a faster flavour, hold at ff -0.6 ps

The new route left 15 survivor link inputs of u_refine (surv3_data and surv2_data) at 367 to 384 ps of slew at SS
on the flow's extraction, and 405 ps on a wire buffer, because the round's design repair had buffered the nets over
the limit on the first route's wires. Their drivers are u_screen2's and u_screen3's output pins, which no threshold
swap reaches. The targets script then failed its floorplan check on this layout::

    check-floorplan: FAIL net surv_data\[138\] is routed on M8
    check-floorplan: kfd_top FAILED, 40 faults

Forty nets had wires on M8, which the top keeps for its power grid. The route stage runs its detailed route in a
session of its own, where the router takes the layers of ``set_routing_layers`` (M2 to M7). The whole new route runs
pin access and the global route with the cover layer in the same session, so the router most likely kept M8 as its
top layer. Giving ``detailed_route`` the layers itself stops it at once, since that option is deprecated::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

so ``flow/common/eco_route.tcl`` now runs pin access before the cover layer is added for the global route, and the
hold round's route was started again from the same edits (07918f0). The first sign-off of the faulty layout, stopped after its timing checks,
read hold -3.7 ps at SS on one path from clk to lite_clk (u_job.u_tiles_done into u_regs.s_axil_rdata[17]) and
-0.6 ps at FF, and slew over the limit on 16 pins at SS, up to 405.5 ps.

That route (1,580 s) ended with 3 violations, all on M6 where top wires meet u_screen2's east edge, as in every top
route before r28 (a short on ``g_engine[2].u_tile_tx.tile_ready[0]`` and a spacing and an end-of-line violation on
``net456``), against 2 after the detailed route, so the whole new route's own rule stopped the stage::

    eco route: 3 violations left, against 2 after the detailed route

The top therefore has no finished layout without M8 wires, and its sign-off, flat timing, the top on the clamp ECO's
views and the hand-off were not run on a layout of this record.

Testbench
---------

Three mutant survivors got tests (38bfd5f): the gate_reset run clears kfd_refine's node staging word behind its clock
gate, merge_share job 2 fills all eight merge entries of one tile with anchor pairs, and faces job 1 reads the
wrapped margin probes in an engine's second lane. kfd_refine's draw then caught 30 of 30 and 19 of 20 at sign-off
(on 32cd914), and the mutant check alone on kfd_screen caught 27 of 30. The survivors left are the member count's
bit 7 of one merge entry (no case reached 128 windows in that entry) and three of kfd_screen's that the README argues
cannot be seen at kfd_top's ports. merge_share job 2's check of entry 0 depends on two fine windows issued next to
each other arriving in issue order, so a swap of the two would hide an anchor mutant of that entry. A copy of
continuous integration on 32cd914 (``.ci/run`` with an empty HOME) passed in 21 minutes, with kfd_top's mutants at 30
of 30 and 20 of 20 and its bench runs at 40 s in all.

Not run in this record
----------------------

- The sign-off of the top, flat timing, the top on the clamp ECO's views and the hand-off, on a finished top. A
  first sign-off of the top with M8 wires, without its DRC check, was stopped after its timing checks; flat timing on
  it was stopped before its summary.
- The scan shift simulation passed on the three levels, the top's netlist being that of the layout with M8 wires
  (its edits are the same in the route that was started again); the targets script failed on the top's floorplan
  check (the M8 wires) and on the links' clock arrivals (up to 183.8 ps apart at SS against 30 ps, at u_refine's links).
- kfd_screen's and the clamp ECO's sign-offs ran on the testbench before 38bfd5f.
