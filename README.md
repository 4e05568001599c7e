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
| cells | about 118,000 (22,000, 19,000, 11,000) | 188,644 at synthesis (kfd_screen 34,307 each, kfd_refine 35,871, kfd_top 15,545 of its own); after routing kfd_screen 41,971, kfd_refine 47,994 and the top 19,658 of its own; the estimates are corrected, nothing padded or cut | r07_integration_round, 457faab; r10_first_full_pass, 3ab526e; r11_top_route, 90bcf7b |
| utilization of the partitions | 53% | 52.96% in both | r07_integration_round, 457faab |
| outline | rectangle of about 1.2:1 | 512.4 x 406.6 um (1.26:1); kfd_screen 189.2 x 176.0 um, kfd_refine 110.1 x 280.3 um | r07_integration_round, 457faab |
| channels between partitions | at most 12 um | 11.47 to 11.54 um | r07_integration_round, 457faab |
| keep-out | 40 x 40 um at the south-west corner, no cells or metal | empty, power included | r07_integration_round, 457faab |
| placed setup at SS, ideal clocks | within 47 ps of the period | kfd_screen -9.2 ps, kfd_refine -11.1 ps; kfd_top -9.2 ps in round o, and -370 ps in the rebuilt top, all on the east engines' scan inputs, which now cross above u_refine | r08_placement_closure, 137d3fd (partitions) and 0cd493e (top); r11_top_route, 300026e |
| setup at SS after routing, extracted | no negative slack | sign-off runs: kfd_screen -8.6 ps on 15 endpoints and -17.7 ps on 37 survivor outputs (was -27.7 and -19.8); kfd_refine -76 ps (det_data outputs, pins now moved for the next round); kfd_top -413 ps (the east engines' scan inputs in the functional mode, timed no more in the flow since r13); flat, all four contexts: -530 ps on those scan inputs, -36 ps inside the engines | kfd_screen: r15_designed_trees, 0058c0a; kfd_refine: r10, 3ab526e; kfd_top and flat: r11_top_route, 90bcf7b |
| hold at SS, TT and FF | no negative slack | missed: kfd_screen met at SS, -5.1 ps at TT on 28 and -15.6 ps at FF on 133 link inputs (was -30.2 ps at every corner); kfd_refine -37 ps at every corner on its link inputs; kfd_top -25 ps at FF on 62 AXI4 read-data inputs; flat, all four contexts, -130 ps at FF | kfd_screen: r15_designed_trees, 0058c0a; others: sign-off runs of r10 and r11, signoff/pending |
| clock insertion delay | partitions reached early by their own insertion delay; aimed at 350 ps or less in a partition | kfd_screen mean arrival 280.6 ps at SS, 215.6 at TT, 182.0 at FF in sign-off (was about 437 at SS), port registers within 22.9 ps, clock-pin slew 41.6 ps at TT; at its tree stage gated registers 337.8 ps and free-running 341.2 ps on placement parasitics; kfd_refine at its tree stage 381.9 and 371.3 ps (was 502 overall), over the aim, since its clock pin is on the top edge of a 280 um block; the top not rebuilt yet (668 ps mean in its first pass, port registers spread 98 ps, at most 47) | r15_designed_trees, 0058c0a; top: signoff run of kfd_top, 90bcf7b |
| routing | no overflow, no DRC | no global-route overflow at any level (kfd_refine only after its upper layers gave up less, r15); router markers left: kfd_screen 0 after 61 minutes of routing (was 143), kfd_refine 0 (r10), kfd_top 4 (where top wires meet the east edge of the west engines) | r15_designed_trees, 0058c0a; r10_first_full_pass; r11_top_route and the signoff run of kfd_top, 90bcf7b |
| SLVT share | at most 32% of cells per block | 0% in synthesis and repair (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | kfd_screen 1.10% (VDD) and 1.23% (VSS) at 86.7 mW, over its 1.0%, among the new tree's buffers (was 0.887% at 84.7 mW); kfd_refine 0.89% at 65 mW; the top not measured since its limits were corrected | kfd_screen: r15_designed_trees, 0058c0a; kfd_refine: sign-off run of r10, 3ab526e |
| DRC, LVS | clean | kfd_screen and kfd_refine pass both (no class beyond the stock block's); kfd_top: LVS passes, DRC finds 4 M6 spacing markers between result pins and the grid's pins at the east edge (in 427 of 2,132 windows) | kfd_screen: r15_designed_trees, 0058c0a; kfd_refine: r10, 3ab526e; kfd_top: r11, 90bcf7b |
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

- kfd_screen was rebuilt on the designed clock tree and signed off again (runs/r15_designed_trees, database of commit 0058c0a): SIGNOFF FAIL with 24 checks passed. Clocks now pass; open are setup (-17.7 ps on 37 survivor outputs, -8.6 ps on 15 endpoints), hold at TT and FF on link inputs (-5.1 and -15.6 ps), 29 slew pins in lane 0's readout registers, and a static drop of 1.10% and 1.23% (at most 1.0%) among the tree's buffers. kfd_refine (SIGNOFF FAIL, 23 passed, r10) and kfd_top (SIGNOFF FAIL, 19 passed, r11) keep their earlier runs. Every miss stands in `signoff/pending`, and `runs/signoff.csv` holds the recorded figures.
- Clock trees (runs/r15_designed_trees). Each clock gate is copied for groups of at most 16 registers and sized by its group, and the tree is built on the clock's own net only, with a buffer at least every 40 um, so the root delay chain is gone: the mean arrival in kfd_screen is 281 ps at SS in sign-off (was about 437). kfd_refine's tree stage reads 382 ps, over the 350 ps aimed at, because its clock pin sits on the top edge of a block 280 um tall.
- kfd_refine was rebuilt from its floorplan up to global routing with its detection pins beside the strip that the leaf memories leave free (commit 4f61289), after its outputs were 265 ps short at global routing with the pins beside the node memory. The outputs now meet at placement, and at global routing the survivor inputs lead with -53.7 ps (427 input delay cells, whose setup check is optimistic before the new cell has a wire) and hold is -14.6 ps (runs/r15_designed_trees). Its global route uses less of M4 to M6 than kfd_screen's (GRT-0116 otherwise), and it has not been routed in this round.
- Link input hold. Delay cells go before input registers at global routing only where setup can pay for one (60 ps); 160 inputs of kfd_screen could not, and they are the hold misses at TT and FF. The output registers are no longer clocked early (the taps won nothing and single registers came out 69 ps early), and outputs keep an LVT port buffer, which sign-off asks of every switching port.
- A scripted ECO stage on the routed database (repair, incremental global and detailed routing) is being built; the router's first pass on a repaired database of kfd_screen ran over the whole block, for about as long as a full route, and was stopped to leave memory to the partitions' routes. It is needed for the last misses of each level and for the clamp ECO.
- Top (runs/r13_top_items). The scan ports' setup is no longer timed in the functional mode, backed by a capture check in the scan shift simulation; constant outputs have tie cells of their own; the partitions' pins are held to the slew limit; pins keep clear of the grid; far clock sinks get leaf buffers. The top now uses the same tree design as the partitions, and the targets script's tree check walks through the delay cells that balance lite_clk. It has not been rebuilt on the new partitions. Its static IR drop is not measured yet; its locked limits now name only the memories it places.
- The clamp ECO's function side is in place (runs/r14_clamp_case): the specification's probe rule, the reference model, the margin case (failing on the frozen RTL and on 12 near misses, passing on the patched RTL) and the patch in `eco/`. Its ECO stage on the routed kfd_screen, its sign-off configuration and the hand-off wait for the signed-off design.
- The bench check builds in half the time (runs/r16_bench_time), but its runs still sum to 39 to 47 s under load, over the 40 s aimed at; what remains would need a case to check less.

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
