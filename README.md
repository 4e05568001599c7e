# Kirkenes-FD

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It fetches 64x64 tiles of the image pyramid over a 128-bit AXI4 read port, screens every 24x24 window on a coarse grid and then on a fine grid around hits in four screening engines, refines the survivors in one refinement engine, merges overlapping windows and streams 128-bit detection records to the ISP statistics block. It is built in ASAP7 at 1.06 GHz (943 ps) as a top level, `kfd_top`, with two hardened partitions: `kfd_screen`, placed four times, and `kfd_refine`. It holds 50 SRAM macros.

![kfd_top after routing](runs/kfd_top_route.png)

The design is not signed off as a whole. Every level was built again from a clean checkout on the merge change, which gives each tile that kfd_refine holds eight merge entries of its own (doc/design_review.rst, D1), in run r28_hold_round_routes. kfd_screen and its clamp ECO say SIGNOFF PASS. kfd_refine says SIGNOFF FAIL: setup (+7.7 ps) and slew are met, hold at FF misses by 0.62 ps on 4 paths into the window buffer, and its port skew (49.4 ps against 47.15 ps) and clock-pin slew (67.2 ps against 60 ps) stay pending. The top was built to GDS on the merge change with no router marker, but the whole new route of its hold round put 40 nets on M8, which the top keeps for its power grid, so that layout fails the floorplan check. Routed again with the router set up on the top's own layers, it ended with 3 violations at u_screen2's east edge against the detailed route's 2, which stops the stage. The top's sign-off, flat timing and the hand-off were not run on this build: their figures below are still those of r25 (RTL of commit f44fb73, the top SIGNOFF FAIL there on port skew, hold at FF by 5.4 ps, slew on 3 pins and 1 router marker). The RTL, its testbench, the constraints and the Tcl flow from synthesis to GDS are in place. The results, and what is still open, are listed below.

## Targets and results

Each figure names the run that made it (a record in `runs/`) and the commit it was made on.

| target | specification | result | run, commit |
|---|---|---|---|
| clock | 943 ps (clk), 1,886 ps (lite_clk), 10 ns in shift | constraints at these periods, 40 ps port skew between clk and lite_clk added as uncertainty | early constraint check of every level, `.ci/run` on 2b12d00 |
| macros | 50 | 50 (4 x 10 in kfd_screen, 8 in kfd_refine, 2 at the top) | r07_integration_round, 457faab |
| cells | about 118,000 (22,000, 19,000, 11,000) | 188,644 at synthesis (kfd_screen 34,307 each, kfd_refine 35,871, kfd_top 15,545 of its own), kfd_refine 32,681 after the merge change (sign-off count, r27_clean_rebuild, cbfacfb); after routing kfd_screen 40,330 placed (sign-off figure, after the ECO stage), kfd_refine 47,994 and the top 19,658 of its own (first pass); the estimates are corrected, nothing padded or cut | r07_integration_round, 457faab; r17_eco_stage, 2d191c5; r10_first_full_pass, 3ab526e; r11_top_route, 90bcf7b |
| utilization of the partitions | 53% | 52.96% in both | r07_integration_round, 457faab |
| outline | rectangle of about 1.2:1 | 508.1 x 406.6 um (1.25:1); kfd_screen 189.2 x 176.0 um, kfd_refine 105.7 x 269.2 um, its outline following its cells at 53% after the merge change (110.1 x 280.3 um and a die of 512.4 x 406.6 um before) | r07_integration_round, 457faab; r27_clean_rebuild, cbfacfb |
| channels between partitions | at most 12 um | 11.47 to 11.54 um | r07_integration_round, 457faab |
| keep-out | 40 x 40 um at the south-west corner, no cells or metal | empty, power included | r07_integration_round, 457faab |
| placed setup at SS, ideal clocks | within 47 ps of the period | kfd_screen -9.2 ps, kfd_refine -11.1 ps; kfd_top -9.2 ps in round o, and -370 ps in the rebuilt top, all on the east engines' scan inputs, which now cross above u_refine | r08_placement_closure, 137d3fd (partitions) and 0cd493e (top); r11_top_route, 300026e |
| setup at SS after routing, extracted | no negative slack | sign-off runs: kfd_screen +9.3 ps and the clamp ECO's kfd_screen +9.9 ps (both SIGNOFF PASS, on 9936203), kfd_refine +7.7 ps (on 32cd914), all r28_hold_round_routes; kfd_top +16.7 ps (SIGNOFF FAIL on other checks) and flat, all four contexts: +10.9 ps (+11.6 ps with the clamp ECO's kfd_screen), both on r25's databases | r28_hold_round_routes; r25_fresh_build, bc7ef37 |
| hold at SS, TT and FF | no negative slack | kfd_screen +6.0 ps at FF (+27.8 at SS), clamp ECO +6.4 ps; kfd_refine -0.62 ps at FF on 4 of 22,067 endpoints (u_merge.write_sums into the window buffer, r28_hold_round_routes); kfd_top -5.4 ps at FF on 4 endpoints (u_core_reset's copy into u_fetch.m_axi_rready) and -4.5 ps in shift; flat timing, every context: met at SS (+1.7 ps), -9.6 ps at FF on 40 endpoints (u_screen2's configuration inputs, tile links; -13.9 ps on 35 in r23) (r25_fresh_build) | r28_hold_round_routes; r25_fresh_build |
| clock insertion delay | partitions reached early by their own insertion delay; aimed at 350 ps or less in a partition | sign-off mean arrival at the port registers: kfd_screen 285.3 ps at SS, 219.6 at TT, 185.6 at FF, port skew 27.0 ps (limit 47.15), clock-pin slew 51.5 ps at TT; kfd_refine 298.6 / 232.7 / 198.2 ps, port skew 49.4 / 48.0 / 47.4 ps at SS / TT / FF (limit 47.15, 8 of 715 over at SS, det_data), clock-pin slew 67.2 ps at TT (limit 60, 5 pins of u_merge.current over) (r28_hold_round_routes); kfd_top's port registers 72.9 / 54.7 / 52.3 ps from their mean (377.1 ps at SS), 112 of 298 over at SS after its hold round moved 62 of them (r23: 47.4 ps, 2 over; r25_fresh_build) (all in doc/integration.rst, Insertion delay) | r28_hold_round_routes; r25_fresh_build |
| routing | no overflow, no DRC | no global-route overflow at kfd_screen and the top, and 2 gcells of overflow 1 at kfd_refine's (r27_clean_rebuild); router markers left: kfd_screen 0 (also after the clamp ECO), kfd_refine 0 after its hold round's new route (r28_hold_round_routes); kfd_top 3 after its detailed route and 1 after its hold round (M6 at u_screen2's east edge, r25_fresh_build); kfd_top 0 markers after its hold round's whole new route, with 40 nets on M8 (r28_hold_round_routes); M3 and M5 strips beside the partitions' edges made 45 and were taken out | r28_hold_round_routes; r25_fresh_build |
| SLVT share | at most 32% of cells per block | 0% in synthesis and repair (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | kfd_screen 0.57% (VDD) and 0.44% (VSS) at 86.9 mW, the clamp ECO 0.57% / 0.45%; kfd_refine 0.42% / 0.38% at 70.0 mW (r28_hold_round_routes); kfd_top 1.07% / 1.09% with each partition copy at its own run's power (r25_fresh_build) | r28_hold_round_routes; r25_fresh_build |
| DRC, LVS | clean | kfd_screen, the clamp ECO's kfd_screen and kfd_refine pass both (r28_hold_round_routes); kfd_top passes both (DRC in 427 of 2,132 windows, r25_fresh_build) | r28_hold_round_routes; r25_fresh_build |
| testbench | twelve self-checking runs | all pass, the evict run with its merge_share case (72 tiles in four jobs, each tile's records as when it runs alone; it failed on the earlier merge, 0 of 192 records in job 0 on b8b679f); every job from tile 0 crosses a 1 MiB boundary and the memory model rejects any burst outside the job's tiles (a tile address mutant of kfd_counter fails since 0e8663a); the runs took 40 s in all in kfd_top's check of a continuous integration copy on 32cd914 (36 s on an idle machine before 38bfd5f added 1.4% of cycles) and up to 73 s under the sign-off command beside other runs, over the 40 s aimed at | r26_merge_sharing; r27_clean_rebuild; r28_hold_round_routes, 32cd914 |
| coverage | 90% of lines and branches | kfd_top 100% and 99.7% (continuous integration copy on 32cd914), kfd_screen 100% and 99.4% (sign-off on 9936203), kfd_refine 100% and 99.6% (sign-off on 32cd914) | r28_hold_round_routes |
| mutants | 26 of 30 and 14 of 20 caught | kfd_top 30 and 20 (continuous integration copy on 32cd914), kfd_refine 30 and 19 (sign-off on 32cd914; one survivor left, below), kfd_screen 26 and 20 in its sign-off on 9936203, and 27 and 20 in the mutant check alone on the testbench of 38bfd5f (three survivors left, below) | r28_hold_round_routes |
| tile_cycles | at most the larger of 400 and 300 per early survivor (960 for the workload case) | 885 over the 40 tiles of the workload case (882 before the merge change); 852 on the clamp ECO's RTL with its cases, in the clamp ECO's sign-off | r26_merge_sharing: sign-off of kfd_screen on d3ffcb7 and of the clamp ECO on 009c485 |

## RTL freeze

The RTL is frozen from commit f9ccf0c on. Later RTL changes need a reason from a report, a review or a failing test, and coverage runs in continuous integration. For the locked limits:

| figure | value |
|---|---|
| die outline | 512.406 x 406.620 um, 208,354.5 um2 (1.26:1) |
| tile_cycles | at most the larger of 400 and 300 s core cycles per tile, s being the mean number of early survivors a tile; 960 for the 40 tiles of the workload case (s = 3.2), where the workload run measures 885, and 852 on the RTL of the clamp ECO with its cases (s = 3.35, runs/r14_clamp_case, runs/r26_merge_sharing) |

## Open work

- Every level goes from detailed routing through an ECO stage and a hold round to finish (runs/r17_eco_stage, runs/r21_hold_round): the ECO stage repairs design, setup and hold on the extracted routed database, and the hold round then puts delay cells only at the endpoints that still miss hold on that route's own extraction, after a level's own edits of the round (`flow/LEVEL/hold_round.tcl`). After the round's route, setup that it left short and nets over the slew limit are mended by threshold swaps alone (regular to low, the same footprint and pins), so no wire changes (`flow/common/eco_vt.tcl`, runs/r28_hold_round_routes). A level may have its round route the whole block again, globally and in detail (`eco_route_all`): kfd_refine and the top do, because their incremental routes stopped on pins without access point (DRT-1231) and routes from the incremental guides then kept hundreds of violations (r27, r28). Otherwise such a stop destroys the named net's wire and routes again.
- kfd_screen says SIGNOFF PASS on its r28 build from a clean checkout, which repeats r27's (setup +9.3 ps, hold +6.0 ps, port skew 27.0 ps, IR 0.57% / 0.44%), and the clamp ECO on it says SIGNOFF PASS with pins, pin order, outline and placement unchanged (setup +9.9 ps, hold +6.4 ps; eco/kfd_screen_clamp_instances.txt), both on 9936203 with the testbench before 38bfd5f. Loop stage 3 keeps 24.4 ps in lane 0 of the frozen design (under the 30 ps of the ECO provision) and 45.8 ps or more after the clamp, in every context (flat timing of r25).
- kfd_refine (r28_hold_round_routes): its hold round now buffers the gate-driven nets over the slew limit, and routes the block again from new guides after the incremental route stopped on DRT-1231 and a route from the old guides kept 454 violations. The new route reached no violation but left setup at -37.7 ps, which 254 threshold swaps took to +10.2 ps, and 2 more swaps cleared the flow's slew misses. Hold at FF stays at -0.6 ps on 4 paths from u_merge.write_sums into the window buffer, which are regular-threshold already, so only a delay cell and another route would mend it.
- Top (r28_hold_round_routes): built on the views of this kfd_screen and kfd_refine. Its detailed route left 2 markers (1,410 s on 12 threads), and its hold round, with the cover layer over the partitions now set for the ECO stages too and the port registers left on the tree, put 76 delay cells on paths that miss hold or sit at partition pins under 20 ps and routed the whole top again from new guides with no marker (1,292 s). 49 threshold swaps then took setup from -2.2 ps to +13.1 ps on the flow's extraction. The new route left 15 survivor link inputs of u_refine at up to 384 ps of slew, since the round's design repair had worked on the first route's wires. The targets script then found 40 nets with wires on M8: the round runs pin access and the global route with the M8 cover layer in the same session as its detailed route, which kept M8 as its top layer. Pin access now runs before the cover layer is added (07918f0). The round's route then ended with 3 violations on M6 at u_screen2's east edge, against the detailed route's 2, which stops the stage, so the top has no finished layout without M8 wires yet. The targets script also finds every link's registers 130 to 184 ps apart at SS (limit 30 ps): the partitions' registers are clocked at 348 to 366 ps against the top's mean of 237 ps.
- Top (r25, the last layout before the merge change): its sign-off said SIGNOFF FAIL on port skew (72.9 ps at SS, 112 of 298 port registers over after its hold round moved 62 of them on the flow's arrivals, whose mean was 63 ps later than sign-off's), hold (-5.4 ps at FF on 4 endpoints), slew (332.6 ps on 3 pins of u_det_port) and 1 router marker (runs/r25_fresh_build). Flat timing of r25: met at SS, -9.6 ps at FF on 40 endpoints.
- Merge (doc/design_review.rst, D1; runs/r24_merge_capacity, runs/r26_merge_sharing): kfd_refine holds up to eight tiles with eight merge entries each, the sums in the window buffer, and the header of a ninth tile waits at its input. The evict run's merge_share case checks that each tile of a 24-tile job gives its records alone (192 and 96 records), that entry 0 of every held tile and entry 7 of the first keep their first anchors, and that headers wait for a ninth tile. Of the mutant survivors of kfd_refine's draw, the gate_reset run now catches the reset term of the clock gate enable of node staging word 0 (a kfd_refine tree whose node word 0 comes from the cleared staging register), and merge_share job 2 the anchor of merge entry 7 moving with each member. The third, bit 7 of the member count of entry 6 in the third tile place, shows only when a cluster of 128 windows or more is held in entry 6. Such a cluster needs a MERGE_DIST of 12 or more, and while it is held, entries 0 to 5 of its tile hold six other anchors, more than MERGE_DIST apart, that no member may lie within MERGE_DIST of. With the same six anchors held throughout and the windows merged in issue order, an exhaustive search finds no choice of a tile's window origins that leaves 128 for entry 6, and a random search that also replaces anchors by eviction found at most 96, so no case is made for it. Of kfd_screen's four survivors, faces job 1 now catches the probe address bit (bit 5 of the wrapped column of the first probe in each engine's second lane). The other three cannot be seen at kfd_top's ports: the `& lane_idle` term of the idle output is covered by the dealer's lane slots, which stay busy from the deal until lane-done arrives, so IDLE and the job end never rise on it alone; bit 2 of a lane's command FIFO count is 1 only while the FIFO holds four commands, and the increment is taken only for a push without a pop, which would then be a fifth command in a buffer of four, as the link protocol excludes; and the reset value of the hit arbiter decides only which lane goes first when both lanes' first hit-link events after a reset meet in one cycle, an order the specification leaves free.
- Link ports. The partitions' link inputs keep 30% of the period and the outputs 25% (70% and 75% outside); the survivor link's hold share is 40 ps at its output end, the other links' 20 ps at each end (doc/plan.rst, Links between partitions). Flat timing of r25 shows every link with at least 66 ps of setup, hold at SS met, and hold at FF missing at u_screen2's configuration inputs (-9.6 ps) and the tile links of u_screen0 to u_screen2 (-3.1 to -5.8 ps).
- The bench check builds in half the time (runs/r16_bench_time), but its runs sum to 52 to 73 s under the sign-off command beside other runs (36 s on an idle machine, r27_clean_rebuild), over the 40 s aimed at; what remains would need a case to check less.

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
