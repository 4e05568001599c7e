# Kirkenes-FD

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It fetches 64x64 tiles of the image pyramid over a 128-bit AXI4 read port, screens every 24x24 window on a coarse grid and then on a fine grid around hits in four screening engines, refines the survivors in one refinement engine, merges overlapping windows and streams 128-bit detection records to the ISP statistics block. It is built in ASAP7 at 1.06 GHz (943 ps) as a top level, `kfd_top`, with two hardened partitions: `kfd_screen`, placed four times, and `kfd_refine`. It holds 50 SRAM macros.

![kfd_top after routing](runs/kfd_top_route.png)

The design is not signed off as a whole: kfd_screen and the clamp ECO's kfd_screen say SIGNOFF PASS (runs/r21_hold_round), kfd_refine says SIGNOFF PASS (runs/r23_leaf_balance, database of fc0e341), and the top says SIGNOFF FAIL on the r23 database (2f8fef0): port skew 47.4 ps at SS against 47.15 ps on 2 of 298 port registers, and 4 router markers at partition edges (listed). Its setup, hold, electrical, IR, DRC and LVS checks pass. Flat timing misses hold at FF by up to 13.9 ps on 35 endpoints. The RTL, its testbench (100% of lines, 99.8% of branches, mutants passed at every level), the constraints and the Tcl flow from synthesis to GDS are in place. The results, and what is still open, are listed below; figures in the table that name r20 to r22 are older than r23.

## Targets and results

Each figure names the run that made it (a record in `runs/`) and the commit it was made on.

| target | specification | result | run, commit |
|---|---|---|---|
| clock | 943 ps (clk), 1,886 ps (lite_clk), 10 ns in shift | constraints at these periods, 40 ps port skew between clk and lite_clk added as uncertainty | early constraint check of every level, `.ci/run` on 2b12d00 |
| macros | 50 | 50 (4 x 10 in kfd_screen, 8 in kfd_refine, 2 at the top) | r07_integration_round, 457faab |
| cells | about 118,000 (22,000, 19,000, 11,000) | 188,644 at synthesis (kfd_screen 34,307 each, kfd_refine 35,871, kfd_top 15,545 of its own); after routing kfd_screen 40,330 placed (sign-off figure, after the ECO stage), kfd_refine 47,994 and the top 19,658 of its own (first pass); the estimates are corrected, nothing padded or cut | r07_integration_round, 457faab; r17_eco_stage, 2d191c5; r10_first_full_pass, 3ab526e; r11_top_route, 90bcf7b |
| utilization of the partitions | 53% | 52.96% in both | r07_integration_round, 457faab |
| outline | rectangle of about 1.2:1 | 512.4 x 406.6 um (1.26:1); kfd_screen 189.2 x 176.0 um, kfd_refine 110.1 x 280.3 um | r07_integration_round, 457faab |
| channels between partitions | at most 12 um | 11.47 to 11.54 um | r07_integration_round, 457faab |
| keep-out | 40 x 40 um at the south-west corner, no cells or metal | empty, power included | r07_integration_round, 457faab |
| placed setup at SS, ideal clocks | within 47 ps of the period | kfd_screen -9.2 ps, kfd_refine -11.1 ps; kfd_top -9.2 ps in round o, and -370 ps in the rebuilt top, all on the east engines' scan inputs, which now cross above u_refine | r08_placement_closure, 137d3fd (partitions) and 0cd493e (top); r11_top_route, 300026e |
| setup at SS after routing, extracted | no negative slack | sign-off runs: kfd_screen met at every corner, +9.3 ps (r21, SIGNOFF PASS), and the clamp ECO's kfd_screen +8.4 ps (r21, SIGNOFF PASS); kfd_refine +10.4 ps inside and -24 ps on one det_data output, det_data[58] (r22, sized rounds; -37.1 ps in r21); kfd_top -235.1 ps in its r20 sign-off; its r22 build on kfd_refine's r21 views, not signed off, reads -4.0 ps in the flow after its hold round (r21: -38.3 ps); flat, all four contexts (r20 top and kfd_refine with the r21 kfd_screen): engines met (+15.7 to +19.6 ps), u_refine -36.3 ps, top -235.1 ps | r21_hold_round: kfd_screen a86cf34, clamp ECO 68742b8; r22_sizing_rounds: kfd_refine bec0c5d, top 3494b39 (flow only); r20_budget_split, 1146f37 |
| hold at SS, TT and FF | no negative slack | kfd_screen met, +6.0 ps at FF (r21; -3.9 ps in r20), clamp ECO +6.4 ps; kfd_refine met, +0.18 ps at FF (r22; -0.14 ps in r21); kfd_top -13.0 ps at SS in its r20 sign-off, -8.4 ps at FF in the r22 flow after its hold round (u_det_port's det_data registers into its entries' scan inputs); flat at FF (r20 top and kfd_refine, r21 kfd_screen): -14.1 ps at u_screen0's tile link, -6.7 ps at u_screen1, -7.8 ps at the top, -5.8 ps in u_refine | r21_hold_round: a86cf34, 68742b8; r22_sizing_rounds: bec0c5d, 3494b39 (flow only) |
| clock insertion delay | partitions reached early by their own insertion delay; aimed at 350 ps or less in a partition | sign-off mean arrival: kfd_screen 285.3 ps at SS, 219.6 at TT, 185.6 at FF, port registers within 27.0 / 24.9 / 24.9 ps (limit 47), clock-pin slew 51.5 ps at TT (r21); kfd_refine 318.0 ps at SS, port registers within 40.6 / 33.4 / 29.0 ps, clock-pin slew 45.6 ps (r22); kfd_top's port registers spread 135.1 / 119.7 / 110.0 ps in its r20 sign-off; since r22 its tree stage balances them at the mean of all of clk's registers, 468.3 to 498.9 ps at SS against 481.8 ps on its own placement estimate, not yet measured by sign-off | r21_hold_round: a86cf34; r22_sizing_rounds: bec0c5d, 3df42b7; r20_budget_split, 1146f37 |
| routing | no overflow, no DRC | no global-route overflow at any level; router markers left: kfd_screen 0 (also after the clamp ECO), kfd_refine 0 (r22, its sized rounds routed in 1,478 s and 1,642 s), kfd_top 2 in its r20 sign-off and 3 in its r22 build, all where top wires meet a partition's east edge; routing blockages along those edges, tried in r22, made 11 and are not kept | r21_hold_round; r22_sizing_rounds, bec0c5d, 3494b39; r20_budget_split |
| SLVT share | at most 32% of cells per block | 0% in synthesis and repair (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | kfd_screen 0.57% (VDD) and 0.44% (VSS) at 86.9 mW (r21; the clamp ECO 0.57% / 0.45%); kfd_refine 0.41% and 0.40% at 71.9 mW (r22); kfd_top 0.88% (VDD) and 1.18% (VSS) with each partition copy at its own run's power, fed by bumps on 16 um pads over its M9 straps (r20) | r21_hold_round: a86cf34, 68742b8; r22_sizing_rounds, bec0c5d; r20_budget_split, 1146f37 |
| DRC, LVS | clean | kfd_screen and the clamp ECO's kfd_screen pass both (r21), kfd_refine (r22); kfd_top passes both (DRC in 427 of 2,132 windows, r20) | r21_hold_round: a86cf34, 68742b8; r22_sizing_rounds, bec0c5d; r20_budget_split, 1146f37 |
| testbench | twelve self-checking runs | all pass; run time summed 38.7 to 47.2 s under the sign-off command at a load of 15 to 17, over the 40 s aimed at (the bench check itself 98 to 116 s, was 187 to 195 s) | r16_bench_time, c96af83 |
| coverage | 90% of lines and branches | kfd_top 100% and 99.8%, kfd_screen 100% and 99.4%, kfd_refine 100% and 100% | signoff run s8, 1f6ec31 |
| mutants | 26 of 30 and 14 of 20 caught | kfd_top 30 and 20, kfd_screen 26 and 20, kfd_refine 28 and 16 | signoff run s8, 1f6ec31 |
| tile_cycles | at most the larger of 400 and 300 per early survivor (960 for the workload case) | 882 over the 40 tiles of the workload case; 848 on the clamp ECO's RTL with its cases, also in the clamp ECO's sign-off (r21) | bench run on the RTL freeze commit; r14_clamp_case, e39098a; r21_hold_round, 68742b8 |

## RTL freeze

The RTL is frozen from commit f9ccf0c on. Later RTL changes need a reason from a report, a review or a failing test, and coverage runs in continuous integration. For the locked limits:

| figure | value |
|---|---|
| die outline | 512.406 x 406.620 um, 208,354.5 um2 (1.26:1) |
| tile_cycles | at most the larger of 400 and 300 s core cycles per tile, s being the mean number of early survivors a tile; 960 for the 40 tiles of the workload case (s = 3.2), where the workload run measures 882, and 848 on the RTL of the clamp ECO with its cases (s = 3.35, runs/r14_clamp_case) |

## Open work

- Every level goes from detailed routing through an ECO stage and a hold round to finish (runs/r17_eco_stage, runs/r21_hold_round): the ECO stage repairs design, setup and hold on the extracted routed database, and the hold round then puts delay cells only at the endpoints that still miss hold on that route's own extraction, after a level's own edits of the round (`flow/LEVEL/hold_round.tcl`).
- kfd_screen says SIGNOFF PASS (runs/r21_hold_round, database of 1eef80a, record a86cf34). The clamp ECO on it says SIGNOFF PASS with pins, pin order, outline and placement unchanged (database of 3943127, record 68742b8): 304 cells added, 225 removed, 631 nets routed again. Loop stage 3 keeps 24.4 ps in lane 0 of the frozen design (under the 30 ps of the ECO provision) and 50.9 ps or more after the clamp, in every context.
- kfd_refine (r23): SIGNOFF PASS, 28 passed (recorded in 401cc11 on fc0e341). Output setup +6.5 ps at SS, setup inside +10.4 ps, hold +0.18 ps at FF, port registers within 40.6 / 33.4 / 29.0 ps, IR 0.41% / 0.40%, 0 router markers. The hold round gives an output register that sizing leaves under the setup margin the strongest scan flop (det_data[58], -24 ps in r22).
- Top (r23, database of 2f8fef0): SIGNOFF FAIL, 27 passed. Setup +11.0 ps at SS, hold +0.12 ps at FF, electrical passes, IR 0.99% (VDD) and 1.02% (VSS), DRC, LVS and levels pass. Open: port skew (u_det_port's taken and taken_evicted 47.4 / 51.6 / 52.7 ps from the mean at SS / TT / FF, limit 47.15 ps; 71 ps before the hold round moved them), 4 router markers where M6 wire ends meet the blockage of u_screen2 and u_refine (a probe with M3 and M5 blockages beside the edges is the next attempt), and flat hold at FF (-13.9 ps, 35 endpoints). The top on the clamp ECO's views (`make eco-top`, `signoff/kfd_top_eco.toml`) says SIGNOFF FAIL on the same two checks; `make handoff` builds. The tree stage moves the late tail of clk's leaves onto the parent of a neighbour near the mean (runs/r23_leaf_balance).
- Link ports. The partitions' link inputs keep 30% of the period and the outputs 25% (70% and 75% outside); the survivor link's hold share is 40 ps at its output end, the other links' 20 ps at each end (doc/plan.rst, Links between partitions). Flat timing of r20 shows every link with at least 68 ps of setup, and hold at FF missing at u_screen0's tile link (-14.1 ps) and at a few configuration and tile inputs by up to 8.8 ps.
- The bench check builds in half the time (runs/r16_bench_time), but its runs still sum to 39 to 47 s under load, over the 40 s aimed at; what remains would need a case to check less.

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
