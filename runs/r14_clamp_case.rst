Clamp ECO on the testbench
==========================

The frozen screening engine wraps probe coordinates at the window margin, where validation needs a clamp to 0 to
23. This record covers the function side of the clamp ECO: the patched ``kfd_probe_addr``, the ECO's cases and the
margin case that tells the clamp from the frozen wrap and from near misses. Every run was made on this machine on
four threads, from commit 694ae61 with the ECO's files added and not yet committed. No database was built or
changed.

The patch and the cases
-----------------------

``eco/kfd_probe_addr.patch`` keeps both tests of each axis (the sign bit, and the low six bits against 24) and
selects the window origin below the window and the origin plus 23 above it, in place of the wrap's sums
origin + c + 24 and origin + c - 24. ``make eco-rtl`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies it
there with ``eco/kfd_tb.patch``, and the copy differs from the frozen RTL in that file alone. ``make eco-cases``
generated every frozen case again with the clamp rule, and the margin case, in 52 s.

The early model of the cases was trained with the wrap, so the clamp moves its scores, and the expected records
change in every case but ``evict``:

============== ==================== ==================== ============ ============
case and job   early survivors      late survivors       records      records
               (wrap, clamp)        (wrap, clamp)        (wrap)       (clamp)
============== ==================== ==================== ============ ============
workload       128, 134             56, 57               8            8
faces 0        69, 81               35, 35               6            6
faces 1        5, 9                 5, 3                 3            2
allpass        441, 441             4, 3                 1            1
margins        16, 16               16, 16               16           16
============== ==================== ==================== ============ ============

In ``faces`` job 1 the clamp gives the records of the windows at (20, 20), (24, 20) and (0, 40) of tile 7, as that
case was built to.

A scratch copy of the testbench that printed the dealer's choice of lane slot showed the margin case's eight tiles
going to slots 0 to 7, one each, between cycles 2,405 and 4,418 of an 8,414-cycle run, so both lanes of every engine
screen one tile. The testbench itself does not check this.

The frozen RTL on the margin case
---------------------------------

The margin case passes on the frozen RTL with the records that the model gives for the wrap, and fails with those
for the clamp. Every one of its 16 records differs. The first that never came is that of window (0, 0) of tile 0::

   frozen       clamp_cases  FAIL  as expected   16 of 16 records missing 0697bc002f000bef00000012bc1e0000 (tile 0, count 1, x 0, y 0)
   frozen       wrap_cases   PASS  as expected    0 of 16 records missing
   clamp        clamp_cases  PASS  as expected    0 of 16 records missing

Decoded by ``model/kfd_model.py record``, the clamp's record has score 1,199 and landmark 4 at (11.5, 13.0), and
the frozen RTL sent score -331 with landmark 4 at (13.0, 11.5), which is the model's record under the wrap. Under the
wrap the window reaches another leaf in every one of the twelve trees.

Near misses
-----------

``make eco-near-miss`` built twelve scratch copies of the patched ``kfd_probe_addr``, each with one edit on one
axis, and ran the margin case on each. All twelve failed with all 16 records changed, as the generator's check had
predicted, and the self-test refused the frozen RTL taken for the clamp and the clamp taken for a near miss::

   x_high22     clamp_cases  FAIL  as expected   16 of 16 records missing 0697bc002f000bef00000012bc1e0000 (tile 0, count 1, x 0, y 0)
   y_high22     clamp_cases  FAIL  as expected   16 of 16 records missing 0697bc002f000bef00000012bc1e0000 (tile 0, count 1, x 0, y 0)
   ...
   x_wrap       clamp_cases  FAIL  as expected   16 of 16 records missing 0697bc002f000bef00000012bc1e0000 (tile 0, count 1, x 0, y 0)
   y_wrap       clamp_cases  FAIL  as expected   16 of 16 records missing 0697bc002f000bef00000012bc1e0000 (tile 0, count 1, x 0, y 0)
   self-test, both lines must be refused:
   frozen       clamp_cases  FAIL  expected PASS  16 of 16 records missing 0697bc002f000bef00000012bc1e0000 (tile 0, count 1, x 0, y 0)
   clamp        clamp_cases  PASS  expected FAIL   0 of 16 records missing
   NEAR-MISS PASS

The twelve are the high bound at 22 and at 24, the low bound at 1, the low test at -1 (so that -1 reaches the test
against 24 as 63 and reads 23), the test against 25 (so that 24 reads a pixel outside the window) and the wrap, each
on x and on y. The script took 34 minutes, almost all of it in 14 Verilator builds at -O0.

The ECO's testbench
-------------------

``make eco-bench`` ran the sign-off command's design and bench checks on ``signoff/kfd_top_eco.toml``. The faces run
there goes on with the margin case after its three jobs (done at cycle 81,095 against 72,715 for the faces jobs)::

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 212 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_tile_cycles=848

=================================== ================ ================= =================== ===========
run                                 RTL              cases             result              tile_cycles
=================================== ================ ================= =================== ===========
frozen bench (signoff/kfd_top.toml) frozen           tests/cases       16 of 16 passed     882
ECO bench (kfd_top_eco.toml)        patched copy     clamp and margin  16 of 16 passed     848
margin case                         frozen           wrap              pass
margin case                         frozen           clamp             fail, 16 of 16
margin case                         patched copy     clamp             pass
margin case                         12 near misses   clamp             each fail, 16 of 16
=================================== ================ ================= =================== ===========

The workload's tile_cycles on the patched RTL is 848, within its bound of 960, against 882 on the frozen RTL in the
same session, although the clamp's workload has 134 early survivors instead of 128. The bench draws its memory
latency at random and the two runs take different cases, so the difference was not traced and is not read as a gain
of the ECO. The ECO's runs take 48 s under the sign-off command, against 44 s for the frozen bench, both over the
40 s aimed at.

``make test-model`` passed (53 tests), with the margin case and the rules for each axis among the tests, and
``python3 model/gen_cases.py`` wrote ``tests/cases/`` byte for byte as committed.

Not run
-------

- The ECO's coverage, mutants and gate-level checks (its lock check passes), and everything after the RTL: the ECO
  script on the routed kfd_screen database, its timing at stage 3 and in the four contexts, and the sign-off
  configuration of the changed kfd_screen with its [frozen] table.
- The margin case on a netlist.
- Continuous integration does not run the ECO's targets.
