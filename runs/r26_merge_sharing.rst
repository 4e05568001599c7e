Merge sharing between the tiles in flight
=========================================

The 16-entry merge table of ``kfd_refine`` is shared by the tiles of all eight lanes (design review, D1). This
record gives the testbench case that now shows the loss, and the ways of sharing the table that were weighed
against the specification's limits. None of them fits, so the RTL is unchanged.

The testbench case
------------------

The evict run takes a second case, ``merge_share``, after its own (``tests/cases/README.rst``). Each of its two
jobs holds 24 tiles at level 3 in one START, and its expected records are the reference model's records of each
tile merged alone. Job 0 has two faces a tile, each four clusters of three windows with MERGE_DIST 2, so a tile
opens eight clusters. Job 1 has four faces a tile at (8, 8), (32, 8), (8, 32) and (32, 32), each one cluster of
four windows with MERGE_DIST 4. Every tile run alone on the RTL gives the model's records.

Sign-off's bench check on commit b8b679f, which added the case (``signoff run signoff/kfd_top.toml --only
lock,design,bench``)::

    FAIL  bench        15 of 16 items passed, 89 s
            fail run/test=evict: BENCH FAIL evict at cycle 180117: DONE with 0 of 192 records sent, after: job 0 of
            tests/cases/evict: 1 tiles, 20 records of 20, 4 evicted, 0 mismatched, 0 errors, done at cycle 7315

The run stops at its twentieth error while it compares job 0, so job 1 does not run there. Its figures below come
from a copy of the case that holds job 1 alone, on the same RTL.

.. list-table::
   :header-rows: 1

   * - job
     - records expected
     - records received
     - faces with no record
     - EVICTIONS
     - MERGE_DROPS
   * - 0 (MERGE_DIST 2, eight clusters a tile)
     - 192
     - 0
     - 48 of 48
     - +0
     - +388
   * - 1 (MERGE_DIST 4, four clusters a tile)
     - 96
     - 59, 29 of them evicted, each with a count of 3 where its face has 4
     - 37 of 96
     - +29
     - +147

The faces of job 0 are not the ones of D1. There every even origin within 3 pixels of a face's centre is marked,
so some fine window lies within MERGE_DIST of two coarse anchors and joins whichever entry has the lower index.
The records of such a tile then depend on the order in which its late survivors arrive, which the interface leaves
free (Merge and eviction). Seven such tiles run one job each on the RTL: five gave records other than the model's,
each equal to the model's for another order of the tile's coarse survivors. In job 0 each window lies within 2
pixels of its own coarse origin alone, so a tile's records do not depend on the order. With the faces of D1 the
same job gave 71 records (53 evicted) where the model expects 96 merged alone, and MERGE_DROPS rose by 232.

Holding survivors back
----------------------

The survivor links' ready lets ``kfd_refine`` hold a record at its inputs, so tiles could be made to wait for
entries. Both lanes of an engine share one link, and ``kfd_surv_tx`` sends whole records, taking the lanes in turn.

A hold per tile can deadlock. Tiles A (lane 0 of ``u_screen0``) and C (lane 0 of ``u_screen1``) hold the entries.
Lane 1 of each engine starts a tile, B and D, whose first survivor headers reach ``kfd_refine`` ahead of the
survivors and tile-end records still due from A and C. B and D wait for entries that A and C free only at their
close, which needs those tile-end records, queued behind B and D on the same links.

A hold per engine is free of that deadlock only while the engine that holds entries keeps them as long as either of
its lanes has a tile open. A lane's next tile can start before the other lane's tile ends, so the entries then pass
to another engine only when both of its lanes happen to be between tiles. The merge is then fed by the two lanes of
one engine, and 16 entries hold exactly those two tiles at eight clusters each.

What the lanes give
-------------------

The workload case was run on a copy of the RTL in which the dealer's choice of a free lane slot was masked to some
lanes (two lines of ``kfd_dealer``, not kept), at 943 ps:

.. list-table::
   :header-rows: 1

   * - lanes dealt tiles
     - tile_cycles
   * - 8 (as built)
     - 882
   * - 4 (both lanes of ``u_screen0`` and ``u_screen1``)
     - 886
   * - 2 (both lanes of ``u_screen0``)
     - 1,331

The specification's bound for the workload case is 960. The workload is bound by the late lane, so four lanes
give what eight give, but two do not. A hold that keeps the bound must let four tiles hold eight clusters each, 32
entries, and 32 entries synthesize to 48,968 cells against kfd_refine's limit of 38,000 (runs/r24_merge_capacity).
The window buffer memories have 4 of their 256 words free each, and the late lane's seven windows take the rest.
Giving one window place to clusters was not run. It would free 72 words, about 36 entries, but take a seventh of
the late lane's windows in flight on a workload that the late lane already bounds.

Outcome
-------

No mend fits the limits. The 16-entry table keeps eight clusters for two tiles at most, and only a hold per engine
keeps two tiles without deadlock. The workload dealt to one engine's two lanes takes 1,331 cycles a tile against
960. Four tiles meet the bound but need
32 entries, 48,968 cells against 38,000. The RTL and the interface are unchanged. The ``merge_share`` case stays in
the evict run as a listed miss (signoff/pending), so the bench, gate simulation and mutant checks fail at every
level until the merge is mended.
