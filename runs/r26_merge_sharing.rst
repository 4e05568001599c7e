Merge entries of each tile
==========================

The 16-entry merge table of ``kfd_refine`` was shared by the tiles of all eight lanes, so a job whose tiles opened
more than 16 clusters at once lost or split faces (design review, D1). This record gives the testbench case that
shows the loss, the ways of sharing the merge that were weighed, and the change made: eight held tiles with eight
entries each, their sums in the window buffer.

The testbench case
------------------

The evict run takes a second case, ``merge_share``, after its own (``tests/cases/README.rst``). Each of its first
two jobs holds 24 tiles at level 3 in one START, and its expected records are the reference model's records of each
tile merged alone. Job 0 has two faces a tile, each four clusters of three windows with MERGE_DIST 2, so a tile
opens eight clusters. Job 1 has four faces a tile at (8, 8), (32, 8), (8, 32) and (32, 32), each one cluster of
four windows with MERGE_DIST 4. Every tile run alone on the earlier RTL gave the model's records.

Sign-off's mutants checks on d3ffcb7 passed at the top and at kfd_refine, with survivors that led to two more
jobs:

- ``allocate`` stuck at 1 where it selects the new anchor's x or y, which moves a cluster's anchor to each new
  member. No case depended on the anchor, since every case keeps each cluster's members within MERGE_DIST of each
  other. Job 2 is one tile whose fine windows (24, 10) and (22, 12) join the cluster of coarse (24, 12) only while
  the cluster of coarse (20, 8) keeps its first anchor. A copy of the RTL with the y mutation built by hand failed
  the first version of job 2, which lacked (24, 10) (counts 3 and 1 where 2 and 2 were expected). (24, 10) was
  added for the x mutation, which that version missed; the x mutation was not built by hand.
- The header's tile test stuck at 1. No case had a ninth tile's header waiting. In job 3 every window first runs
  fifteen one-tree stages, so a lane keeps its tile for thousands of cycles, and both marked windows of each of
  16 tiles run 96 late trees, so a lane's tile is still held when its next tile's first header arrives. A copy
  of ``kfd_surv_rx`` that prints each waiting cycle counted 2,965, and a copy without the tile test fails job 3
  on an assertion of ``kfd_merge``.

Two survivors of kfd_refine's draw were left without a new case: bit 7 of a cluster's member count stuck at 0,
which only a cluster of 128 or more windows shows, and the reset term of a configuration staging register's
clock gate enable (``kfd_cfg_reg``), a module that this change did not touch.

Sign-off's bench check on b8b679f, the commit that added the case to the earlier RTL (``signoff run
signoff/kfd_top.toml --only lock,design,bench``)::

    FAIL  bench        15 of 16 items passed, 89 s
            fail run/test=evict: BENCH FAIL evict at cycle 180117: DONE with 0 of 192 records sent, after: job 0 of
            tests/cases/evict: 1 tiles, 20 records of 20, 4 evicted, 0 mismatched, 0 errors, done at cycle 7315

The run stopped at its twentieth error while it compared job 0. Job 1's figures come from a copy of the case that
held job 1 alone, on the same RTL.

.. list-table::
   :header-rows: 1

   * - job
     - records expected
     - earlier RTL (b8b679f)
     - faces with no record
     - EVICTIONS, MERGE_DROPS
     - this RTL
   * - 0 (MERGE_DIST 2, eight clusters a tile)
     - 192
     - 0
     - 48 of 48
     - +0, +388
     - 192, no eviction or drop
   * - 1 (MERGE_DIST 4, four clusters a tile)
     - 96
     - 59, 29 of them evicted, each with a count of 3 where its face has 4
     - 37 of 96
     - +29, +147
     - 96, no eviction or drop

The faces of job 0 are not the ones of D1. There every even origin within 3 pixels of a face's centre is marked,
so some fine window lies within MERGE_DIST of two coarse anchors and joins whichever entry has the lower index.
The records of such a tile then depend on the order in which its late survivors arrive, which the interface leaves
free (Merge and eviction). Seven such tiles run one job each on the earlier RTL: five gave records other than the
model's, each equal to the model's for another order of the tile's coarse survivors. In job 0 each window lies
within 2 pixels of its own coarse origin alone, so a tile's records do not depend on the order. With the faces of
D1 the same job gave 71 records (53 evicted) on the earlier RTL where the model expects 96 merged alone, and
MERGE_DROPS rose by 232.

Ways of sharing that were weighed
---------------------------------

Eight clusters for each of eight tiles take 64 entries, and 32 entries of the earlier table synthesized to 48,968
cells against kfd_refine's limit of 38,000 (runs/r24_merge_capacity). The survivor links' ready lets
``kfd_refine`` hold a header back, so fewer tiles could hold entries, but both lanes of an engine share one link
and ``kfd_surv_tx`` sends whole records, taking the lanes in turn. With entries for only two tiles, tiles A (lane 0
of ``u_screen0``) and C (lane 0 of ``u_screen1``) can hold them while lane 1 of each engine starts tiles B and D,
whose first headers reach ``kfd_refine`` ahead of the records still due from A and C. B and D wait for entries
that A and C free only at their close, which needs their tile-end records, queued behind B and D. Holding whole
engines instead is free of that deadlock but feeds the merge from two lanes.

The workload case was run on copies of the RTL in which the dealer's choice of a free lane slot was masked to some
lanes, or the late lane's choice of a free window place to some places (two lines each, not kept), at 943 ps:

.. list-table::
   :header-rows: 1

   * - copy
     - tile_cycles
   * - as built: 8 lanes, 7 window places
     - 882
   * - 4 lanes (both lanes of ``u_screen0`` and ``u_screen1``)
     - 886
   * - 2 lanes (both lanes of ``u_screen0``)
     - 1,331
   * - 6 window places
     - 882
   * - 5 window places
     - 882

Two lanes miss the bound of 960, so the merge must hold the tiles of all eight lanes. The late lane's window
places do not set the rate: a screening lane sends a window's beats one every eighth cycle, so a window takes 288
cycles to arrive whatever the number of places, and the allpass run took the same 132,595 cycles with six places
as with seven. Five places leave 76 words of each window buffer memory free, room for the sums of 64 clusters.

The change
----------

``kfd_merge`` holds up to eight tiles, each from the header of its first accepted window to its close, with
eight entries of its own. An entry's anchor, member count and valid bit are registers. Its sums (best score,
origin sums and ten landmark sums, 200 bits) lie in the window buffer, one word in each copy at 180 + 8t + e,
read and written in cycles without a window read or beat write. The selected tile's anchors, counts and oldest
entry are copied into registers a cycle after the tile is picked. Without that copy, the first placement of the
change missed setup by 290 ps before repair on the paths from the tile multiplexer through the anchor distance
(``u_merge.match_q``) or the count test (``merge_drop``), and repair left 0.4 ps, so that run was stopped at its
clock tree and started again.

The second placement missed setup on two kinds of path after repair::

    -183.0 ps  merge_drop$_DFF_P_ to the output merge_drop, through four wire buffers
     -17.4 ps  u_surv_rx.current[0] to u_surv_rx.g_link[0].u_buffer.count[2], through the tile test of the header

The merge_drop register had become the last flop of a scan chain, and the port register move put it at the pin of
scan_out, at the foot of the west edge, 233 um below its own pin. kfd_refine's move now leaves the scan ports out, as the top's
does, since a scan output has half of the 10 ns shift period. The header's tile test is now registered in
``kfd_surv_rx`` and counts from the second cycle of a link choice, so a header waits a cycle longer. That run was
stopped at its clock tree as well. A late survivor joins the lowest-index matching
entry of its tile, or takes the tile's lowest free entry, or evicts the tile's oldest. A header of a ninth tile
waits in ``kfd_surv_rx``. A lane sends its tile-end record before its next tile's records, so of the eight held
tiles at most seven can still wait for a tile-end record, and one closes once its windows retire, with no link
needed. The late lane holds five windows. The reference model keeps a table of eight entries for each tile.

The det_data output registers of ``kfd_refine`` now load by enable on the ungated clock. In r25 they stood behind
one clock gate (ICGx5 driving 15 SDFHx4), which clocked them 25 ps after the output delays' reference, so 14
outputs missed setup by up to 14.5 ps and 18 clock pins exceeded the slew limit (runs/r25_fresh_build).

.. list-table::
   :header-rows: 1

   * - figure
     - earlier RTL
     - this RTL
   * - kfd_refine cells after synthesis
     - 35,871
     - 32,689
   * - workload tile_cycles
     - 882
     - 885
   * - evict case (one tile, 20 single-window clusters)
     - 4 evicted
     - 12 evicted (20 less the tile's eight)

Layouts
-------

kfd_screen's RTL did not change, and its build from d3ffcb7 gave the layout of r25 again: SIGNOFF PASS, setup
+9.3 ps, hold +6.0 ps, and its clamp ECO SIGNOFF PASS on 009c485 (setup +9.9 ps, hold +6.4 ps, tile_cycles 852 on
the ECO's cases).

kfd_refine was built from d3ffcb7 (the third start of this change, after the two placements above) and reached the
end of its detailed route with no violation in 34 minutes. Its timing on the routed extraction, before the ECO
stage::

    -26.8 ps  det_data[75]$_DFFE_PP_ to the output det_data[75] (clocked 405.9 ps, reference 364.0 ps at grt)
    -23.9 ps  the window buffer's write data select, fanned out to 256 multiplexers through five buffers
     -9.6 ps  hold at FF

The ECO stage resized 86 cells, which took setup to -8.6 ps on six det_data outputs on its estimate, and routed 213
nets again. That route stopped three times on a pin without access point (DRT-1231): the scan enable of ``surv_data_q[227]`` and of ``u_merge.free_q[5]``, then the scan input of a flop of
``u_merge.u_outcomes``. Each time the wire of that pin's net was destroyed, two of them scan enable leaf nets, and
the fourth route stayed at 570 violations for 64 passes (250 shorts, 169 end-of-line keep-outs, 76 spacing), 228
of them at x = 80 to 100 um, y = 40 to 60 um. The stage stopped there with ``6_3_eco_failed.odb``.

With the ECO stage copying the routed database (eb16a3d), the hold round sized 93 cells, moved seven output
registers to the strongest scan flop and added 22 delay cells, which gave setup +9.6 ps and hold +0.1 ps on its
estimate, and routed 272 nets again. Its route stopped on the same three pins in the same order, so the loss of
access points does not come from the ECO stage's sizing alone. The fourth route ended after 64 passes with
671 violations (315 shorts, 202 end-of-line keep-outs, 78 spacing), 241 of them again at x = 80 to 100 um, y = 40 to 60 um, and the stage stopped with
``6_4_hold_failed.odb``. An incremental route of this layout loses those pins' access whatever the edits, and
destroying the wires of their nets, two of them scan enable leaf nets, leaves a region that the router does not
clear. Destroying every signal wire and keeping the guides, or keeping those nets' wires and moving the cells
instead, are the next things to try.

The det_data registers, now on the ungated tree, are still clocked about 42 ps after the output delays' reference,
so their outputs keep less than the 236 ps that the budget leaves. The write data select of the window buffer comes
from the beat write's valid, which depends on the late lane's ring. Driving that select from a register of the
merge's write state, and holding beats for that cycle, would take it off the path.

kfd_refine therefore has no finished layout on this RTL, and the top, flat timing and the hand-off were not built
again. Their last finished layouts are r25's, on the RTL of f44fb73.
