# Kirkenes-FD

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It fetches 64x64 tiles of the image pyramid over a 128-bit AXI4 read port, screens every 24x24 window on a coarse grid and then on a fine grid around hits in four screening engines, refines the survivors in one refinement engine, merges overlapping windows and streams 128-bit detection records to the ISP statistics block. It is built in ASAP7 at 1.06 GHz (943 ps) as a top level, `kfd_top`, with two hardened partitions: `kfd_screen`, placed four times, and `kfd_refine`. It holds 50 SRAM macros.

![kfd_top after routing](runs/kfd_top_route.png)

The design is not signed off as a whole. Since run r25_fresh_build the merge gives each tile that kfd_refine holds eight entries of its own (doc/design_review.rst, D1; runs/r26_merge_sharing), so a job reports for each tile the records it gives alone, and the det_data registers of kfd_refine load by enable instead of behind a late clock gate. On that RTL kfd_screen was built again and says SIGNOFF PASS, as does its clamp ECO. kfd_refine's new layout did not finish (its incremental routes after detailed routing stop on pins without access point), so the last finished layouts of kfd_refine and of the top are r25's, on the RTL of commit f44fb73, and the figures below for those two levels, flat timing and the hand-off are of r25 (kfd_refine SIGNOFF FAIL and the top SIGNOFF FAIL there: port skew, hold at FF by 5.4 ps, slew on 3 pins, 1 router marker). The RTL, its testbench, the constraints and the Tcl flow from synthesis to GDS are in place. The results, and what is still open, are listed below.

## Targets and results

Each figure names the run that made it (a record in `runs/`) and the commit it was made on.

| target | specification | result | run, commit |
|---|---|---|---|
| clock | 943 ps (clk), 1,886 ps (lite_clk), 10 ns in shift | constraints at these periods, 40 ps port skew between clk and lite_clk added as uncertainty | early constraint check of every level, `.ci/run` on 2b12d00 |
| macros | 50 | 50 (4 x 10 in kfd_screen, 8 in kfd_refine, 2 at the top) | r07_integration_round, 457faab |
| cells | about 118,000 (22,000, 19,000, 11,000) | 188,644 at synthesis (kfd_screen 34,307 each, kfd_refine 35,871, kfd_top 15,545 of its own), kfd_refine 32,689 after the merge change (r26_merge_sharing, d3ffcb7); after routing kfd_screen 40,330 placed (sign-off figure, after the ECO stage), kfd_refine 47,994 and the top 19,658 of its own (first pass); the estimates are corrected, nothing padded or cut | r07_integration_round, 457faab; r17_eco_stage, 2d191c5; r10_first_full_pass, 3ab526e; r11_top_route, 90bcf7b |
| utilization of the partitions | 53% | 52.96% in both | r07_integration_round, 457faab |
| outline | rectangle of about 1.2:1 | 512.4 x 406.6 um (1.26:1); kfd_screen 189.2 x 176.0 um, kfd_refine 110.1 x 280.3 um | r07_integration_round, 457faab |
| channels between partitions | at most 12 um | 11.47 to 11.54 um | r07_integration_round, 457faab |
| keep-out | 40 x 40 um at the south-west corner, no cells or metal | empty, power included | r07_integration_round, 457faab |
| placed setup at SS, ideal clocks | within 47 ps of the period | kfd_screen -9.2 ps, kfd_refine -11.1 ps; kfd_top -9.2 ps in round o, and -370 ps in the rebuilt top, all on the east engines' scan inputs, which now cross above u_refine | r08_placement_closure, 137d3fd (partitions) and 0cd493e (top); r11_top_route, 300026e |
| setup at SS after routing, extracted | no negative slack | sign-off runs: kfd_screen +9.3 ps and the clamp ECO's kfd_screen +9.5 ps (both SIGNOFF PASS); kfd_refine -14.5 ps on 14 of its 136 det_data outputs (+11.7 ps inside); kfd_top +16.7 ps (SIGNOFF FAIL on other checks); flat, all four contexts: +10.9 ps (+11.6 ps with the clamp ECO's kfd_screen) | r25_fresh_build: kfd_screen and clamp ECO 893e627, kfd_refine d74c2db, kfd_top and flat timing bc7ef37 |
| hold at SS, TT and FF | no negative slack | kfd_screen +6.0 ps at FF (+27.8 at SS), clamp ECO +6.4 ps; kfd_refine -0.58 ps at FF on 3 scan inputs of the merge table (+10.0 ps at SS); kfd_top -5.4 ps at FF on 4 endpoints (u_core_reset's copy into u_fetch.m_axi_rready) and -4.5 ps in shift; flat timing, every context: met at SS (+1.7 ps), -9.6 ps at FF on 40 endpoints (u_screen2's configuration inputs, tile links; -13.9 ps on 35 in r23) | r25_fresh_build |
| clock insertion delay | partitions reached early by their own insertion delay; aimed at 350 ps or less in a partition | sign-off mean arrival at the port registers: kfd_screen 285.3 ps at SS, 219.6 at TT, 185.6 at FF, port skew 27.0 ps (limit 47.15), clock-pin slew 51.5 ps at TT; kfd_refine 324.4 / 250.2 / 211.0 ps, port skew 46.9 ps, clock-pin slew 70.7 ps at TT on the det_data registers (limit 60, 18 pins over); kfd_top's port registers 72.9 / 54.7 / 52.3 ps from their mean (377.1 ps at SS), 112 of 298 over at SS after its hold round moved 62 of them (r23: 47.4 ps, 2 over) (all in doc/integration.rst, Insertion delay) | r25_fresh_build |
| routing | no overflow, no DRC | no global-route overflow at any level; router markers left: kfd_screen 0 (also after the clamp ECO), kfd_refine 0; kfd_top 3 after its detailed route and 1 after its hold round (M6 at u_screen2's east edge); M3 and M5 strips beside the partitions' edges made 45 and were taken out | r25_fresh_build |
| SLVT share | at most 32% of cells per block | 0% in synthesis and repair (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | kfd_screen 0.57% (VDD) and 0.44% (VSS) at 86.9 mW, the clamp ECO 0.57% / 0.45%; kfd_refine 0.42% / 0.40% at 71.9 mW; kfd_top 1.07% / 1.09% with each partition copy at its own run's power | r25_fresh_build |
| DRC, LVS | clean | kfd_screen, the clamp ECO's kfd_screen and kfd_refine pass both; kfd_top passes both (DRC in 427 of 2,132 windows) | r25_fresh_build |
| testbench | twelve self-checking runs | all pass, the evict run with its merge_share case (65 tiles in four jobs, each tile's records as when it runs alone; it failed on the earlier merge, 0 of 192 records in job 0 on b8b679f); runs summed 51 to 60 s under the sign-off command at a load of 10 to 12, over the 40 s aimed at | r26_merge_sharing; sign-off of kfd_screen and the top's bench, coverage and mutant checks on d3ffcb7 |
| coverage | 90% of lines and branches | kfd_top 100% and 99.7%, kfd_screen 100% and 99.4%, kfd_refine 100% and 99.6% | r26_merge_sharing, d3ffcb7 |
| mutants | 26 of 30 and 14 of 20 caught | kfd_top 30 and 19, kfd_screen 26 and 20, kfd_refine 30 and 16; the survivors' cases were added after (merge_share jobs 2 and 3), two are left | r26_merge_sharing, d3ffcb7 |
| tile_cycles | at most the larger of 400 and 300 per early survivor (960 for the workload case) | 885 over the 40 tiles of the workload case (882 before the merge change); 852 on the clamp ECO's RTL with its cases, in the clamp ECO's sign-off | r26_merge_sharing: sign-off of kfd_screen on d3ffcb7 and of the clamp ECO on 009c485 |

## RTL freeze

The RTL is frozen from commit f9ccf0c on. Later RTL changes need a reason from a report, a review or a failing test, and coverage runs in continuous integration. For the locked limits:

| figure | value |
|---|---|
| die outline | 512.406 x 406.620 um, 208,354.5 um2 (1.26:1) |
| tile_cycles | at most the larger of 400 and 300 s core cycles per tile, s being the mean number of early survivors a tile; 960 for the 40 tiles of the workload case (s = 3.2), where the workload run measures 885, and 852 on the RTL of the clamp ECO with its cases (s = 3.35, runs/r14_clamp_case, runs/r26_merge_sharing) |

## Open work

- Every level goes from detailed routing through an ECO stage and a hold round to finish (runs/r17_eco_stage, runs/r21_hold_round): the ECO stage repairs design, setup and hold on the extracted routed database, and the hold round then puts delay cells only at the endpoints that still miss hold on that route's own extraction, after a level's own edits of the round (`flow/LEVEL/hold_round.tcl`).
- kfd_screen says SIGNOFF PASS on its r26 build from the RTL of d3ffcb7, with the figures of r25 (setup +9.3 ps, hold +6.0 ps, port skew 27.0 ps, IR 0.57% / 0.44%), and the clamp ECO on it says SIGNOFF PASS on 009c485 with pins, pin order, outline and placement unchanged: 304 cells added, 225 removed, 402 nets routed again (eco/kfd_screen_clamp_instances.txt). Loop stage 3 keeps 24.4 ps in lane 0 of the frozen design (under the 30 ps of the ECO provision) and 45.8 ps or more after the clamp, in every context (flat timing of r25).
- kfd_refine: the last finished layout is r25's (SIGNOFF FAIL, 26 passed: the det_data registers behind a late clock gate missed output setup by 14.5 ps and the clock slew limit, and hold missed by 0.58 ps). On the RTL of d3ffcb7 (the merge change, det_data registers by enable) the detailed route had no violation, with setup -26.8 ps on det_data outputs and -23.9 ps on the window buffer's write data select, and hold -9.6 ps, on the routed extraction. Its ECO stage's route then stopped three times on pins without access point and kept 570 violations, and with sizing moved to the hold round (eb16a3d) the hold round's route stopped on the same pins and kept 671 (runs/r26_merge_sharing), so kfd_refine has no finished layout on this RTL.
- Top (r25, its last finished layout; not built again since the merge change, since kfd_refine has no finished layout on it): built on kfd_refine's r25 views; the detailed route left 3 markers at u_screen2's east edge (M6). The hold round now moves port registers far from the port registers' mean to the tree net nearest it, a new buffer on a net above their leaf included, and holds paths at partition pins to 20 ps (the flat hold misses of r23). Its sign-off says SIGNOFF FAIL: port skew 72.9 ps at SS with 112 of 298 port registers over (the round's moves, judged on the flow's arrivals, whose mean is 63 ps later than sign-off's, made it worse), hold -5.4 ps at FF on 4 endpoints, slew 332.6 ps on 3 pins of u_det_port, 1 router marker (runs/r25_fresh_build). The top on the clamp ECO's views (`make eco-top`, `signoff/kfd_top_eco.toml`) says SIGNOFF FAIL on the same checks, and `make handoff` builds its 27 files from r25. Flat timing now checks hold at SS too: met at SS, -9.6 ps at FF on 40 endpoints.
- Merge (doc/design_review.rst, D1; runs/r24_merge_capacity, runs/r26_merge_sharing): kfd_refine holds up to eight tiles with eight merge entries each, the sums in the window buffer, and the header of a ninth tile waits at its input. The evict run's merge_share case checks that each tile of a 24-tile job gives its records alone (192 and 96 records), that a cluster keeps its first anchor, and that headers wait for a ninth tile. Two mutant survivors of kfd_refine's draw have no case yet: bit 7 of a cluster's member count (a cluster of 128 windows or more) and the reset term of a configuration staging register's clock gate enable.
- Link ports. The partitions' link inputs keep 30% of the period and the outputs 25% (70% and 75% outside); the survivor link's hold share is 40 ps at its output end, the other links' 20 ps at each end (doc/plan.rst, Links between partitions). Flat timing of r25 shows every link with at least 66 ps of setup, hold at SS met, and hold at FF missing at u_screen2's configuration inputs (-9.6 ps) and the tile links of u_screen0 to u_screen2 (-3.1 to -5.8 ps).
- The bench check builds in half the time (runs/r16_bench_time), but its runs sum to 50 to 54 s under load with the merge_share case in the evict run (39 to 47 s before it, r26_merge_sharing), over the 40 s aimed at; what remains would need a case to check less.

## Running

| command | what it does |
|---|---|
| `make test` | the tests that continuous integration runs (`.ci/run` calls it): model checks, document build, the four-state simulation, sign-off lock, design, bench and mutant checks, the flow of `kfd_screen` through placement, the floorplan and scan check, and the early constraint check of every level |
| `make place`, `make cts`, `make grt`, `make route`, `make gds` | the flow of every level up to that stage, a database saved after each stage under `build/`; the top is built on the partitions' routed views |
| `make eco`, `make eco-LEVEL` | the ECO stage on each routed database (`6_3_eco.odb`) and its hold round on the ECO stage's own routed extraction (`6_4_hold.odb`), between detailed routing and finish, which `make route` and `make gds` include |
| `make eco-clamp` | the clamp ECO on the signed-off `kfd_screen`, to GDS in `build/kfd_screen_eco/`, with the list of changed instances in `eco/kfd_screen_clamp_instances.txt` |
| `make eco-views`, `make eco-top` | the ECO'd `kfd_screen`'s abstract and timing models in `build/kfd_screen_eco/`, and the top's layout streamed again with that block merged in `build/kfd_top_eco/`, which `signoff/kfd_top_eco.toml` signs off |
| `make handoff` | the hand-off of the release (the clamp ECO's `kfd_screen`, `kfd_refine`, the top's netlist and SPEF, the top's layout with the ECO'd block merged) and the ECO files in `build/handoff/` with a manifest, as the integration notes describe; it fails, naming each missing file, while any is missing |
| `make signoff` | every level from the RTL to GDS and the clamp ECO with the top on it, the sign-off command on each level and on both ECO configurations (recording its figures in `runs/signoff.csv`), then the project's own checks (scan shift simulation, four-state simulation on RTL and netlists, flat timing, targets); it takes hours and runs outside continuous integration |
| `make scan-sim`, `make four-state`, `make flat-timing`, `make targets` | the project's own checks one at a time, each with a self-test where it has one |
| `make check-floorplan` | the floorplan and scan targets held against the placed databases |
| `make images` | a picture of each placed level |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make eco-bench`, `make eco-near-miss` | the clamp ECO's sources patched into `build/eco/src` with its cases generated there (`make eco-rtl eco-cases`), then every testbench run on them through the sign-off command, or the margin case on the frozen RTL, the patched copy and near misses of the clamp (`eco/README.rst`) |

The testbench is run by the sign-off command, as `tb/README.rst` describes.

## Tools

The project needs `signoff` (the installed sign-off command, configured in `signoff/`), OpenROAD, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with numpy, pytest and docutils, and the ASAP7 platform of OpenROAD-flow-scripts, read in place from `$FLOW_HOME/platforms/asap7`. `.ci/run` installs the Debian packages it uses.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kfd_pkg.sv` holds every constant and field position |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench of `kfd_top`, and the benches of the scan shift and four-state simulations |
| `model/` | the Python reference model, the generator of the test cases and its checks |
| `tests/cases/` | test inputs and expected records, generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: common procedures and one folder per level |
| `scripts/` | the project's own checks (floorplan and scan, scan shift simulation, four-state simulation, flat timing, clock and SLVT targets), GDS streaming, the hand-off (port budget tables, the check of the assembled GDS, the manifest), layout pictures and the stage stamps |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface, the integration notes and the design review table |
| `eco/` | the clamp ECO: the RTL and testbench patches, the near-miss check of its margin case, and notes |
| `runs/` | the table of runs and a record of each run that decided something |
