Rebuild from a clean checkout
=============================

Every level was built again from the committed files on a new machine, and ``kfd_refine`` was taken past the
incremental route that had stopped it in r26. This record gives that route, two testbench gaps that mutants showed,
and the sign-off of each level.

Incremental route of kfd_refine
-------------------------------

The hold round of ``kfd_refine`` sized 132 cells and added 4 delay cells, which gave setup +10.0 ps and hold
+1.7 ps on its estimate, and 321 nets were routed again. As in r26 the route stopped on the first pin::

    [ERROR DRT-1231] Pin surv_data_q\[227\]$_DFF_P_/SE does not have access point

In r26 only that pin's net was destroyed on each stop, and after three stops the route kept 570 and 671
violations in a region that it did not clear. ``flow/common/eco_route.tcl`` now destroys every signal wire on the
first stop and routes the block again from its global route guides, which the database keeps::

    eco route: surv_data_q\[227\]$_DFF_P_/SE has no access point, wires of all 41020 routed nets destroyed

The second attempt routed all 41,020 nets with no violation (13,966 after the first pass, 2,268 after the second,
0 after the last), 2,905 s for both attempts on 6 threads::

    eco route: 0 violations left, 0 of them on nets and instances that the detailed route's own report lists
    eco route: 2905 s in 2 attempts
    worst slack max 6.83
    worst slack min 0.72

Setup and hold held to within 4 ps of the hold round's estimate (+10.0 ps and +1.7 ps), as the route from the
guides followed them. kfd_screen's routes met no such stop, so their result does not change.

The first attempt of this route ended after 2,529 s with signal 9: the machine ran out of its 48 GB while the
clamp ECO's route (19 GB) and kfd_screen's sign-off ran beside it. The hold round was run again on its own.

Testbench gaps
--------------

A mutant of ``kfd_counter`` that updates a segment's all-ones flag on the cycles without a carry, instead of on
those with one, passed every run. The flag then reads 'segment is 0xFE', so the fetch's tile address adds or skips
2^20 where it carries from bit 19 into bit 20. Two gaps let it through. The AXI memory model narrowed the burst
offset to an int before checking its range: in the backpressure run the mutant fetched the fourth tile at
0xFF_F000_0000 instead of address 0, and the offset near 2^40 became a negative index, which passed. No other run
crossed a 1 MiB boundary. The offset is now checked before it is narrowed, and tile 0 of every job lies at
0xA5_3FEF_F000. On copies with the mutant::

    BENCH FAIL axi memory at cycle 7779: ARADDR fff0000000 lies outside the job's 4 tiles at ffffffd000
    BENCH FAIL axi memory at cycle 6165: ARADDR a54ff00000 lies outside the job's 8 tiles at a53feff000

The first line is the backpressure run with the memory model's fix alone, the second the faces run with both.

The top's mutant check drew one survivor, the anchor_y update of one merge entry (tile slot 2, entry 0) taken on
every member instead of the first. Job 2 of ``merge_share`` had one tile, which the merge held in slot 0. It now has
eight tiles on the slow screening model, held at once, so the anchor pattern opens entry 0 of every slot. A copy
of the RTL with that entry's update made unconditional passed the earlier case and fails the new one with the
mutant in slot 0, 2, 5 or 7 (4 mismatched records each).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - kfd_counter line 44 mutant
     - passes all twelve runs
     - fails backpressure, faces, workload and every run that fetches two tiles from tile 0
   * - anchor_y mutant of slot 2, entry 0
     - passes
     - fails the evict run (merge_share job 2)
   * - evict run
     - 320,378 cycles
     - 332,903 cycles

Sign-off of the partitions
--------------------------

kfd_screen's RTL and scripts did not change, and its build gave the r25 layout again. kfd_refine's layout is the
first finished one on the merge change (RTL of d3ffcb7).

.. list-table::
   :header-rows: 1

   * - figure
     - kfd_screen
     - kfd_refine
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 25 passed (electrical, and the pending rows of slack and clocks)
   * - setup at SS, hold at FF
     - +9.3 ps, +6.0 ps
     - +4.2 ps, +0.7 ps
   * - port skew at SS (limit 47.15 ps)
     - 27.0 ps
     - 47.25 ps, 2 of 715 port registers over
   * - clock-pin slew at TT (limit 60 ps)
     - 51.5 ps
     - 65.6 ps on 5 of 10,121 pins (u_merge.current)
   * - slew at SS (limit 320 ps)
     - met
     - 418.6 ps on 4 pins
   * - static drop, VDD and VSS
     - 0.57%, 0.44% at 86.9 mW
     - 0.41%, 0.38% at 70.0 mW
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.6%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 30 of 30, 17 of 20

The clamp ECO on this kfd_screen says SIGNOFF PASS (29 passed, setup +9.5 ps, hold +6.4 ps, tile_cycles 852 on the
ECO's cases), with pins, pin order, outline and placement unchanged.

The slew miss of kfd_refine is one net of the late lane: ``u_late_lane/_10983_`` (AO221x2, at x = 65 um, y = 10 um)
drives ``u_late_lane/_10991_`` 165 um away (x = 46 um, y = 173 um) with no buffer. It read 358 ps at global routing,
where design repair left it, and 422.5 ps on the first route's extraction. The hold round sizes only registers, so
nothing mended it; the other three pins over the limit read 329 to 333 ps and came with the route from the guides.
Another round with a buffer on that net would cost another full route of kfd_refine and a new top, which did not
fit this run; the miss is listed in signoff/pending.

The merge change took kfd_refine from 35,871 to 32,689 cells, and its outline follows from the cells at 53%
starting utilization, so it is now 105.7 x 269.2 um (110.1 x 280.3 before) and the top's die 508.1 x 406.6 um
(512.4 x 406.6 before). The channels stay at 11.5 um, and both die areas stay under their limits.

Three survivors of kfd_refine's draw remain: bit 7 of a cluster's member count, the reset term of a configuration
staging register's clock gate enable, and the anchor_x update of merge entry 7 of one tile taken on every member.
Job 2 tests the anchors of entry 0 of each held tile; only job 0 opens eight clusters in a
tile, and its members all lie within MERGE_DIST of their first window, so no case yet depends on the anchor of
entries 2 to 7. kfd_screen's four survivors are those of earlier runs.

Top
---

The top was built from its floorplan on the views of this kfd_screen and kfd_refine. Its detailed route took
3,078 s and left 3 markers, as in r25, and the ECO stage copied the routed database (setup +7.3 ps, hold -18.6 ps
on its extraction). The hold round moved 25 of 302 port registers nearer their mean and added 136 delay cells
(setup +11.0 ps, hold +1.0 ps on its estimate), and its route stopped on a pin without access point::

    [ERROR DRT-1231] Pin u_job.u_merge_drops.g_segment\[2\].count\[7\]$_SDFF_PN0_/SE does not have access point

With every signal wire destroyed (the rule of cbfacfb), the route of all 21,388 nets from the guides went 9,855,
3,108, 2,773, 1,987 and then stayed between 1,909 and 1,932 violations to its 30th pass, 1,278 of them on M3 and
417 on M2, nearly all in the channels beside u_refine (x = 180 to 200 um and 300 to 320 um), where the top's own
detailed route had come down to 3. It was stopped. The full reroute is since a level's own setting, which only
kfd_refine takes (72f91c2), and the top's hold round destroys only the named net's wire, as before
(``scan_en_leaf_net_21``).

The hold round with that rule stopped once on the same pin, destroyed that net's wire and routed again: 4,463
violations after the first pass, then 1,926, 1,898 and 1,897 from the 5th to the 64th pass, again in the channels
beside u_refine (M3 and M2 at x = 300 to 320 um, y = 120 to 220 um, and at x = 180 to 200 um). The stage stopped::

    eco route: 1897 violations left, 5 of them on nets and instances that the detailed route's own report lists
    eco route: 1892 new violations left, see build/kfd_top/6_4_hold_drc.rpt and build/kfd_top/6_4_hold_failed.odb

Both routes failed in the same places, so the cause is the hold round's cells and moves in those channels, not the
way the route restarts. In r25 the same round put 283 delay cells on paths at partition pins and routed with one
marker; here u_refine is 4.3 um narrower, so the east channel and the partition pins beside it lie elsewhere on the
routing tracks. Which of the round's edits (25 port registers moved, 136 delay cells) fills those channels was not
found in this run. The top therefore has no finished layout on this build, and flat timing, the top on the clamp
ECO's views and the hand-off were not built again; their last figures are r25's.

Not run in this record: the top's sign-off, flat timing, the scan shift simulation, the targets script and the
hand-off, all of which need the top's final database. The four-state simulation ran on the RTL and on the three
synthesized netlists and passed, each with its self-test failing as it must. A copy of continuous integration
(``.ci/run`` with an empty HOME) passed on 72f91c2 in under 20 minutes, with kfd_top's mutants at 30 of 30 and
20 of 20.
