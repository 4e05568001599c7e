# Kirkenes-FD

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It fetches 64x64 tiles of the image pyramid over a 128-bit AXI4 read port, screens every 24x24 window on a coarse grid and then on a fine grid around hits in four screening engines, refines the survivors in one refinement engine, merges overlapping windows and streams 128-bit detection records to the ISP statistics block. It is built in ASAP7 at 1.06 GHz (943 ps) as a top level, `kfd_top`, with two hardened partitions: `kfd_screen`, placed four times, and `kfd_refine`. It holds 50 SRAM macros.

![kfd_top after routing](runs/kfd_top_route.png)

The design is not signed off. The RTL, its testbench (100% of lines, 99.8% of branches, mutants passed at every level), the constraints and the Tcl flow from synthesis to GDS are in place, and every level has been routed, streamed to GDS and run through the sign-off command once. The results of this first full pass, and what is still open, are listed below.

## Targets and results

Each figure names the run that made it (a record in `runs/`) and the commit it was made on.

| target | specification | result | run, commit |
|---|---|---|---|
| clock | 943 ps (clk), 1,886 ps (lite_clk), 10 ns in shift | constraints at these periods, 40 ps port skew between clk and lite_clk added as uncertainty | early constraint check of every level, `.ci/run` on 2b12d00 |
| macros | 50 | 50 (4 x 10 in kfd_screen, 8 in kfd_refine, 2 at the top) | r07_integration_round, 457faab |
| cells | about 118,000 (22,000, 19,000, 11,000) | 188,644 at synthesis (kfd_screen 34,307 each, kfd_refine 35,871, kfd_top 15,545 of its own); after routing kfd_screen 41,971, kfd_refine 47,994 and the top 19,658 of its own; the estimates are corrected, nothing padded or cut | r07_integration_round, 457faab; r10_first_full_pass, 3ab526e; r11_top_route, 90bcf7b |
| utilization of the partitions | 53% | 52.96% in both | r07_integration_round, 457faab |
| outline | rectangle of about 1.2:1 | 512.4 x 406.6 um (1.26:1); kfd_screen 189.2 x 176.0 um, kfd_refine 110.1 x 280.3 um | r07_integration_round, 457faab |
| channels between partitions | at most 12 um | 11.47 to 11.54 um | r07_integration_round, 457faab |
| keep-out | 40 x 40 um at the south-west corner, no cells or metal | empty, power included | r07_integration_round, 457faab |
| placed setup at SS, ideal clocks | within 47 ps of the period | kfd_screen -9.2 ps, kfd_refine -11.1 ps; kfd_top -9.2 ps in round o, and -370 ps in the rebuilt top, all on the east engines' scan inputs, which now cross above u_refine | r08_placement_closure, 137d3fd (partitions) and 0cd493e (top); r11_top_route, 300026e |
| setup at SS after routing, extracted | no negative slack | sign-off runs: kfd_screen -27.7 ps on 25 lane endpoints and -19.8 ps on 22 survivor outputs (was -68 ps); kfd_refine -76 ps (det_data outputs), kfd_top -413 ps (the east engines' scan inputs in the functional mode); flat, all four contexts: -530 ps on those scan inputs, -36 ps inside the engines | kfd_screen: r12_port_timing, 5a93d73; kfd_refine: r10, 3ab526e; kfd_top and flat: r11_top_route, 90bcf7b |
| hold at SS, TT and FF | no negative slack | missed: kfd_screen -30.2 ps at every corner on 156 to 168 link inputs (was -48 ps; routed before the input delay cells moved to global routing); kfd_refine -37 ps at every corner on its link inputs; kfd_top -25 ps at FF on 62 AXI4 read-data inputs; flat, all four contexts, -130 ps at FF | kfd_screen: r12_port_timing, 5a93d73; others: sign-off runs of r10 and r11, signoff/pending |
| clock insertion delay | partitions reached early by their own insertion delay; aimed at 350 ps or less in a partition | clock tree stage, placement parasitics: kfd_screen gated registers mean 337.8 ps, free-running 341.2 ps at SS (was 498 and 494); kfd_refine 381.9 ps and 371.3 ps (was 502 overall); the top not rebuilt yet (668 ps mean in its first pass, lite_clk within 13 ps of clk, port registers spread 98 ps, at most 47) | r15_designed_trees, 0058c0a; top: signoff run of kfd_top, 90bcf7b |
| routing | no overflow, no DRC | no global-route overflow at any level; router markers left: kfd_screen 0 (was 2), kfd_refine 0, kfd_top 4 (where top wires meet the east edge of the west engines) | r12_port_timing, 5a93d73; r10_first_full_pass; r11_top_route and the signoff run of kfd_top, 90bcf7b |
| SLVT share | at most 32% of cells per block | 0% in synthesis and repair (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | kfd_screen 0.887% at 84.7 mW (r12_port_timing, 5a93d73); kfd_refine 0.89% at 65 mW; the top not measured (its locked limits give a power to memories that only the partitions hold, and the check refuses them) | sign-off runs of kfd_screen and kfd_refine, 3ab526e; runs/signoff.csv |
| DRC, LVS | clean | kfd_screen and kfd_refine pass both (no class beyond the stock block's); kfd_top: LVS passes, DRC finds 4 M6 spacing markers between result pins and the grid's pins at the east edge (in 427 of 2,132 windows) | sign-off runs of kfd_screen and kfd_refine, 3ab526e |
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

- Every level has a GDS and a complete sign-off run. kfd_screen was rebuilt with the port changes below and signed off again (commit 5a93d73): SIGNOFF FAIL with 23 checks passed, the failed check being a pending row under which nothing failed any more (removed since); slack, clocks and electrical stay open. kfd_refine (SIGNOFF FAIL, 23 passed) and kfd_top (SIGNOFF FAIL, 19 passed, commit 90bcf7b) keep their first-pass runs. Every miss stands in `signoff/pending`, and `runs/signoff.csv` holds the recorded figures of all three.
- Partition ports (runs/r12_port_timing). The flow now estimates wires before the SDC picks its mean-arrival register (the pick was 40 ps early before), clocks the registers behind link outputs about 60 ps before the mean, gives each memory a leaf of its own, moves each clock gate to the middle of its registers, shares the hold margin of a link between its two ends (20 ps each), and after detailed routing repairs on extracted wires and puts delay cells before input registers, which OpenROAD's hold repair leaves. kfd_screen, rebuilt with them, misses setup by 27.7 ps, output setup by 19.8 ps and link input hold by 30.2 ps (was 68, 68 and 48), and its port registers now spread 57 ps at SS (at most 47), so the output registers' advance must come down to about 40 ps. kfd_refine has been rebuilt only up to global routing, where the input delay cells took hold to -18.5 ps but setup fell to -170.6 ps (runs/r12_port_timing).
- The partitions' mean insertion delay is about 500 ps at SS, most of it a chain of delay buffers with which the tree builder balances the registers against the clock gates' subtrees. Without it the mean was 412 ps in a trial tree. The top's tree reaches the partitions' pins early by that delay, which puts the top's registers about 1,040 ps after its clock pin and costs the AXI4 read-data inputs 103 ps of hold at FF (runs/r13_top_items).
- Top (runs/r13_top_items). The scan ports' setup is no longer timed in the functional mode, backed by a capture check in the scan shift simulation; constant outputs have tie cells of their own; the partitions' pins are held to the slew limit; pins keep clear of the grid; far clock sinks get leaf buffers. Judged up to global routing on intermediate partition views (setup -47.8 ps, hold -103.5 ps, no signal slew violation); the top has not been routed or signed off with these changes.
- The top's static IR drop is not measured: its locked limits give a power to the partitions' memories, which the check refuses at a level that does not place them.
- The bench takes 41 to 45 s under the sign-off command, over the 40 s aimed at. Shortening `allpass` would weaken the R2 case, so it is left.
- The target scripts (`make targets`) ran on all three routed levels of the first pass. At the top they fail the lite_clk tree check (0 buffers found) and the link-arrival target (partition and top registers up to 125 ps apart, at most 30).

## Running

| command | what it does |
|---|---|
| `make test` | the tests that continuous integration runs (`.ci/run` calls it): model checks, document build, the four-state simulation, sign-off lock, design, bench and mutant checks, the flow of `kfd_screen` through placement, the floorplan and scan check, and the early constraint check of every level |
| `make place`, `make cts`, `make grt`, `make route`, `make gds` | the flow of every level up to that stage, a database saved after each stage under `build/`; the top is built on the partitions' routed views |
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
