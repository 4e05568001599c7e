Merge table capacity for the tiles in flight
============================================

A job of 24 tiles at level 3 with two faces a tile, MERGE_DIST 2 and MIN_COUNT 3 reports fewer records than the
same tiles run one at a time, and some faces get no record (design review, D1). This record gives the size that a
table would need to keep each tile's clusters apart from those of the other tiles, and what that size costs.

Clusters a tile needs
---------------------

A face of that job marks every even origin within 3 pixels of its centre, 9 to 16 windows. Coarse origins are 4
pixels apart and MERGE_DIST is 2, so no two coarse survivors share a cluster, and a face holds up to four coarse
origins (two in each axis). Each opens a cluster during the tile's coarse pass, and its fine members arrive after
the lane's coarse-done, thousands of cycles later. A tile of two such faces therefore holds up to eight clusters
from its coarse pass to its close.

A short script on the reference model's coarse and fine origin rules, not kept in the repository, drew 2,000 such
tiles and counted the clusters that each opens when run alone:

.. list-table::
   :header-rows: 1

   * - clusters a tile
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
   * - tiles of 2,000
     - 13
     - 84
     - 238
     - 117
     - 834
     - 714

Each of the eight lanes works on a tile of its own, so a table that kept eight clusters for each tile in flight
would need 64 entries. The case of four faces a tile with four windows each and MERGE_DIST 4 needs four a tile, 32
entries.

What entries cost
-----------------

``flow/kfd_refine/synth.tcl`` was run on a copy of commit 34ced3c with MERGE_ENTRIES set to 32 in ``kfd_merge``, and
on the commit itself as the build's own synthesis:

.. list-table::
   :header-rows: 1

   * - MERGE_ENTRIES
     - kfd_refine cells after synthesis
     - cell area (um2)
   * - 16
     - 35,871
     - 14,700 (with macros)
   * - 32
     - 48,968
     - 17,100 (with macros)

Each entry holds about 240 bits (tile, level, anchor, count, best score, origin sums and ten landmark sums) and
reads out through a one-hot multiplexer, about 820 cells in all. The specification's limit for kfd_refine is 38,000
cells, and its outline is frozen with the RTL at 53% starting utilization, so 32 entries already exceed both and 64
are out of reach. The landmark sums alone, 150 bits an entry, would take 9,600 flops at 64 entries.

Outcome
-------

No change to the RTL. The sharing of the 16 entries between the tiles in flight is stated under Merge and eviction
in the interface document, and the design review lists it as D1 with no fix. No testbench case runs such a job,
so the testbench does not show the loss.
