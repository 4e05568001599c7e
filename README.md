# Kirkenes-FD

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It fetches 64x64 tiles of the image pyramid over a 128-bit AXI4 read port, screens every 24x24 window on a coarse grid and then on a fine grid around hits in four screening engines, refines the survivors in one refinement engine, merges overlapping windows and streams 128-bit detection records to the ISP statistics block. It is built in ASAP7 at 1.06 GHz (943 ps) as a top level, `kfd_top`, with two hardened partitions: `kfd_screen`, placed four times, and `kfd_refine`. It holds 50 SRAM macros.

![kfd_top after routing](runs/kfd_top_route.png)

The design is not signed off. The RTL, its testbench (100% of lines, 99.8% of branches, mutants passed at every level), the constraints and the Tcl flow from synthesis to GDS are in place, and every level has been routed, streamed to GDS and run through the sign-off command. The results, and what is still open, are listed below.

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
| setup at SS after routing, extracted | no negative slack | sign-off runs: kfd_screen met at every corner, +9.2 ps (r20); kfd_refine -36.9 ps on 26 internal endpoints and -13.2 ps on 17 det_data outputs, its ECO stage off (r20; the link inputs' -39.8 ps of r19 is gone with their 30% share of the period); kfd_top -235.1 ps on 63 endpoints of a core reset path to the result port strip, its ECO stage off (r20; -12.0 ps in r19); flat, all four contexts (r20): the four engines met (+16.2 to +20.0 ps), u_refine -36.3 ps, the top's own paths -235.1 ps, every link at least 68.3 ps | r20_budget_split: kfd_screen 596ee69, kfd_refine 7d311e3, kfd_top and flat 1146f37 |
| hold at SS, TT and FF | no negative slack | missed: kfd_screen -3.9 ps at FF on 1 internal endpoint into a survivor output register (r20; -8.4 ps on 55 link inputs in r19); kfd_refine -5.8 ps at FF on 15 merge-table endpoints (r20; -13.6 ps on 119 survivor inputs in r19); kfd_top -13.0 ps at SS on 2 and -7.8 ps at FF on 5 (r20; -13.2 ps in r19); flat at FF (r20): -14.1 ps at u_screen0's tile link, -7.8 ps at the top, -5.8 ps in u_refine (-110.2 and -25.8 ps in r19) | r20_budget_split: kfd_screen 596ee69, kfd_refine 7d311e3, kfd_top and flat 1146f37 |
| clock insertion delay | partitions reached early by their own insertion delay; aimed at 350 ps or less in a partition | sign-off mean arrival: kfd_screen 284.9 ps at SS, 219.2 at TT, 185.2 at FF, port registers within 27.0 / 24.9 / 24.9 ps (limit 47), clock-pin slew 51.5 ps at TT; kfd_refine 317.4 / 244.1 / 205.5 ps, port registers within 39.6 / 32.5 / 28.2 ps, clock-pin slew 45.6 ps (limit 60); kfd_top's port registers spread 135.1 / 119.7 / 110.0 ps around a mean of 397.5 ps at SS, the result port's registers late (r20; 91.4 ps in r19) | r20_budget_split: kfd_screen 596ee69, kfd_refine 7d311e3, kfd_top 1146f37 |
| routing | no overflow, no DRC | no global-route overflow at any level; router markers left: kfd_screen 0 after its ECO route, kfd_refine 0, kfd_top 2 where top wires meet a partition's east edge (r20; 3 in r19); detailed route took 20.5 minutes for kfd_screen on 8 threads, 44 for kfd_refine on 6 and 35.5 for the top on 8; kfd_refine's ECO route diverged again (8,795, 1,191, 9,985 violations after passes 0 to 2), so its ECO stage repairs nothing | r20_budget_split, 596ee69, 7d311e3 and 1146f37 |
| SLVT share | at most 32% of cells per block | 0% in synthesis and repair (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | kfd_screen 0.57% (VDD) and 0.44% (VSS) at 86.9 mW; kfd_refine 0.41% and 0.40% at 71.9 mW; kfd_top 0.88% (VDD) and 1.18% (VSS) with each partition copy at its own run's power, fed by bumps on 16 um pads over its M9 straps (8.86% / 7.59% in r19, before the M8/M9 straps were widened and the partitions' supply pins given in pieces) | r20_budget_split: kfd_screen 596ee69, kfd_refine 7d311e3, kfd_top 1146f37 |
| DRC, LVS | clean | kfd_screen and kfd_refine pass both (no class beyond the stock block's); kfd_top passes both (DRC in 427 of 2,132 windows) | r20_budget_split: kfd_screen 596ee69, kfd_refine 7d311e3, kfd_top 1146f37 |
| testbench | twelve self-checking runs | all pass; run time summed 38.7 to 47.2 s under the sign-off command at a load of 15 to 17, over the 40 s aimed at (the bench check itself 98 to 116 s, was 187 to 195 s) | r16_bench_time, c96af83 |
| coverage | 90% of lines and branches | kfd_top 100% and 99.8%, kfd_screen 100% and 99.4%, kfd_refine 100% and 100% | signoff run s8, 1f6ec31 |
| mutants | 26 of 30 and 14 of 20 caught | kfd_top 30 and 20, kfd_screen 26 and 20, kfd_refine 28 and 16 | signoff run s8, 1f6ec31 |
| tile_cycles | at most the larger of 400 and 300 per early survivor (960 for the workload case) | 882 over the 40 tiles of the workload case; 848 on the clamp ECO's RTL with its cases | bench run on the RTL freeze commit; r14_clamp_case, e39098a |

## RTL freeze

The RTL is frozen from commit f9ccf0c on. Later RTL changes need a reason from a report, a review or a failing test, and coverage runs in continuous integration. For the locked limits:

| figure | value |
|---|---|
| die outline | 512.406 x 406.620 um, 208,354.5 um2 (1.26:1) |
| tile_cycles | at most the larger of 400 and 300 s core cycles per tile, s being the mean number of early survivors a tile; 960 for the 40 tiles of the workload case (s = 3.2), where the workload run measures 882, and 848 on the RTL of the clamp ECO with its cases (s = 3.35, runs/r14_clamp_case) |

## Open work

- Every level goes from detailed routing through an ECO stage to finish (runs/r17_eco_stage): design, setup and hold repair on the extracted routed database, only new and resized cells legalized, only the changed nets routed again, and delay cells beside link input registers kept only while setup keeps 10 ps (runs/r19_rail_end_hold).
- kfd_screen (runs/r20_budget_split): one hold miss of 3.9 ps at FF is left, on an internal path into a survivor output register (out_data[29] to surv_data[29]) whose capture clock arrives 73 ps after its launch; the ECO stage's placement estimate read +10.0 ps there. Everything else passes: setup +9.2 ps, no slew miss since the scan enable tree is built after the port registers move, port registers within 27 ps, static drop 0.57%. The next step is a hold repair on the extracted routed database that changes only that path; a 20 ps margin for the whole ECO stage touched 7,299 nets and its route stopped at 283 violations.
- kfd_refine (r20): its link inputs now pass, with 30% of the period and the survivor link's hold share at its output end. Its ECO stage is still off: with repair on, 338 hold buffers went into the central channel and the route diverged again. Until that stage runs, setup (-36.9 ps inside, -13.2 ps at det_data outputs), hold (-5.8 ps on 15 merge-table endpoints) and 57 slew misses at SS stay.
- Link ports. The partitions' link inputs keep 30% of the period and the outputs 25% (70% and 75% outside); the survivor link's hold share is 40 ps at its output end, the other links' 20 ps at each end (doc/plan.rst, Links between partitions). Flat timing of r20 shows every link with at least 68 ps of setup, and hold at FF missing at u_screen0's tile link (-14.1 ps) and at a few configuration and tile inputs by up to 8.8 ps.
- Top (r20): built on the new views with its ECO stage off; its static drop now passes (0.88% / 1.18% against 2.0%). Its setup misses by 235 ps on a core reset path from u_core_reset to the result port strip, hold by 13 ps, two router markers remain at partition east edges, and its port registers spread 135 ps at SS. Its own clock tree, which reaches its free-running registers from 105 to 606 ps, is the main open item after the static drop.
- Loop stage 3 keeps 24.4 ps in lane 0 of every context (address_y[7] to a tile copy's address), under the 30 ps the clamp ECO's provision asks; lane 1 keeps 57 to 62 ps.
- The clamp ECO (eco/README.rst) has its function side (runs/r14_clamp_case) and its layout scripts, with `signoff/kfd_screen_eco.toml` and its [frozen] table. It waits for the signed-off kfd_screen.
- The bench check builds in half the time (runs/r16_bench_time), but its runs still sum to 39 to 47 s under load, over the 40 s aimed at; what remains would need a case to check less.

## Running

| command | what it does |
|---|---|
| `make test` | the tests that continuous integration runs (`.ci/run` calls it): model checks, document build, the four-state simulation, sign-off lock, design, bench and mutant checks, the flow of `kfd_screen` through placement, the floorplan and scan check, and the early constraint check of every level |
| `make place`, `make cts`, `make grt`, `make route`, `make gds` | the flow of every level up to that stage, a database saved after each stage under `build/`; the top is built on the partitions' routed views |
| `make eco`, `make eco-LEVEL` | the ECO stage on each routed database (`6_3_eco.odb`), between detailed routing and finish, which `make route` and `make gds` include |
| `make eco-clamp` | the clamp ECO on the signed-off `kfd_screen`, to GDS in `build/kfd_screen_eco/`, with the list of changed instances in `eco/kfd_screen_clamp_instances.txt` |
| `make handoff` | the hand-off views of every level, the assembled GDS and the ECO files in `build/handoff/` with a manifest, as the integration notes describe; it fails, naming each missing file, while any is missing |
| `make signoff` | every level from the RTL to GDS, the sign-off command on each level (recording its figures in `runs/signoff.csv`), then the project's own checks (scan shift simulation, four-state simulation on RTL and netlists, flat timing, targets); it takes hours and runs outside continuous integration |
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
