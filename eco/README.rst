Clamp ECO
=========

The ECO changes the probe rule of the screening engine from the frozen wrap at the window margin to a clamp to 0 to
23, as the plan specifies under Probe coordinates and ECO provision. The change lies in ``kfd_probe_addr``, stage 3
of each lane's loop, and adds no stage. The frozen RTL, testbench and cases stay as they are, so that ``make`` still
rebuilds the frozen database. ``make`` copies the sources to ``build/eco/src``, applies the patches of this folder
there and generates the ECO's cases beside them.

=========================== ==========================================================================================
file                        content
=========================== ==========================================================================================
``kfd_probe_addr.patch``    the clamp, a unified diff of ``rtl/kfd_probe_addr.sv`` only. Each axis keeps the sign
                            test and the test against 24, and selects the window origin or the origin plus 23 in
                            place of the wrap's sums with +24 and -24.
``kfd_tb.patch``            the testbench: cases are read from ``build/eco/src/tests/cases`` (``+cases=DIR`` names
                            another folder), the faces run goes on with the margin case after its three jobs, and
                            ``+test=margins`` runs the margin case alone
``near_miss.sh``            the margin case on the frozen RTL, on the patched copy and on twelve near misses of the
                            clamp
=========================== ==========================================================================================

The sign-off command allows twelve runs, which the frozen bench already has, so the margin case runs inside the
faces run, with no reset between the two cases. ``designs/kfd_top_eco.json`` is the frozen top's design file with
every source and case path moved into ``build/eco/src``, and ``signoff/kfd_top_eco.toml`` runs its function checks
with the top's locked limits.

Targets
-------

================== ===================================================================================================
target             what it does
================== ===================================================================================================
``eco-rtl``        copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies every patch of this folder
``eco-cases``      ``python3 model/gen_cases.py --screen-rule clamp --eco --out build/eco/src/tests/cases``: every
                   frozen case with the clamp rule, and the margin case. Only the expected records and the figures
                   in ``job.hex`` differ from the frozen cases. The first line of each file names the generator and
                   its options.
``eco-bench``      every testbench run on the patched copy, through the sign-off command's design and bench checks
``eco-near-miss``  ``near_miss.sh``, after ``eco-rtl``, ``eco-cases`` and the same cases with the wrap rule in
                   ``build/eco/wrap``
================== ===================================================================================================

The cases are generated, never committed. The plain ``python3 model/gen_cases.py`` still writes ``tests/cases/``
byte for byte as before.

Margin case
-----------

Eight tiles at level 14, each with two marked windows at coarse origins, (0, 0) and (28, 28) in tile 0, then
(40, 40) and (8, 4), (40, 0) and (4, 32), (0, 40) and (32, 8), (20, 0) and (16, 36), (0, 16) and (36, 24),
(40, 20) and (12, 4), and (24, 40) and (4, 0). A window is marked by 255 at its pixel (11, 11) and 0 at (12, 11),
which the root of tree 0 tests with a threshold of 240. Every window runs the eight trees of stage 0, which keeps a
lane busy for longer than the other seven tiles take to be dealt, so each of the eight lanes takes one tile. The
unmarked windows drop at the end of stage 0.

The mean shape puts landmarks 0 to 3 at the window corners (0, 0), (23, 23), (0, 23) and (23, 0) in whole pixels,
with fractions, and landmark 4 at (12, 12). Every leaf of stage 0 moves the four corner landmarks by 15 or -16
quarter pixels toward the opposite corner, where they saturate after the eight trees, so stage 1 (four trees)
probes the margins from the other side. Each node on a marked window's path compares two probes past the margins.
Clamped, one reads 230 on column 0 or row 0 and the other 20 on column 23 or row 23, against a threshold of 150 or
-150, so a read of either from any other pixel (90 to 110 around the marks, or the other level) turns the node.
Every tree's leaves have scores of their own, and the leaves of stage 1 also move landmark 4, so a turned node
changes the window's record. kfd_refine has no stages, MERGE_DIST 2 and MIN_COUNT 1, so each marked window gives
one record, 16 in all.

The paths probe these coordinates, each tree all four margins, and the first and last tree of both stages among
them:

============= =============================================================
margin        probe coordinates (x, y)
============= =============================================================
x below 0     (-1, 5), (-16, 9), (-6, 17)
x from 24     (24, 4), (38, 14), (29, 19)
y below 0     (6, -1), (15, -16), (19, -5)
y from 24     (3, 24), (10, 38), (17, 29)
both axes     (-1, -1), (24, 24), (-16, 38), (38, -16), (-1, 24), (24, -1)
============= =============================================================

The generator checks that exactly the marked windows survive, under either rule, and that every marked window's
record under the clamp differs from its record under the wrap and under each near miss below. A read outside the
window is taken from the tile pixel at the 6-bit sum, as the RTL forms it.

================================ =====================================================================================
near miss                        change to the patched ``kfd_probe_addr``, on x or on y alone
================================ =====================================================================================
``x_high22``, ``y_high22``       high bound 22
``x_high24``, ``y_high24``       high bound 24, one pixel outside the window
``x_low1``, ``y_low1``           low bound 1
``x_low_test``, ``y_low_test``   low test c < -1, so c = -1 reaches the test against 24 as 63 and reads 23
``x_high_test``, ``y_high_test`` test against 25, so c = 24 reads pixel 24, outside the window
``x_wrap``, ``y_wrap``           that axis left wrapping
================================ =====================================================================================

``near_miss.sh`` builds the testbench with Verilator once for the frozen RTL, once for the patched copy and once for
each near miss, a scratch copy of the patched ``kfd_probe_addr`` under ``build/eco/near_miss`` with one ``sed`` edit
whose changed lines it counts. It runs only ``+test=margins``. The frozen RTL must fail with the clamp's records and
pass with the wrap's, the patched copy must pass, and each near miss must fail with a record that never came or one
that was not expected. A crash or a time-out is never taken as a caught near miss.
