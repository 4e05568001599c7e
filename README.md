# Kirkenes-FD

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP. It fetches 64x64 tiles of the image pyramid over a 128-bit AXI4 read port, screens every 24x24 window on a coarse grid and then on a fine grid around hits in four screening engines, refines the survivors in one refinement engine, merges overlapping windows and streams 128-bit detection records to the ISP statistics block. It is built in ASAP7 at 1.06 GHz (943 ps) as a top level, `kfd_top`, with two hardened partitions: `kfd_screen`, placed four times, and `kfd_refine`. It holds 50 SRAM macros.

![kfd_top after placement](runs/kfd_top_place.png)

The design is not signed off. The RTL, its testbench, the constraints and the flow through placement of all three levels are in place; clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Each figure names the run that made it (a record in `runs/`) and the commit it was made on.

| target | specification | result | run, commit |
|---|---|---|---|
| clock | 943 ps (clk), 1,886 ps (lite_clk), 10 ns in shift | constraints at these periods, 40 ps port skew between clk and lite_clk added as uncertainty | early constraint check of every level, `.ci/run` on 2b12d00 |
| macros | 50 | 50 (4 x 10 in kfd_screen, 8 in kfd_refine, 2 at the top) | r07_integration_round, 457faab |
| cells | about 118,000 (22,000, 19,000, 11,000) | 188,644 at synthesis (kfd_screen 34,307 each, kfd_refine 35,871, kfd_top 15,545 of its own); the estimates are corrected, nothing padded or cut | r07_integration_round, 457faab |
| utilization of the partitions | 53% | 52.96% in both | r07_integration_round, 457faab |
| outline | rectangle of about 1.2:1 | 512.4 x 406.6 um (1.26:1); kfd_screen 189.2 x 176.0 um, kfd_refine 110.1 x 280.3 um | r07_integration_round, 457faab |
| channels between partitions | at most 12 um | 11.47 to 11.54 um | r07_integration_round, 457faab |
| keep-out | 40 x 40 um at the south-west corner, no cells or metal | empty, power included | r07_integration_round, 457faab |
| placed setup at SS, ideal clocks | within 47 ps of the period at placement | missed: kfd_screen -144 ps, kfd_refine -124 ps (output port registers left far from their pins), kfd_top -661 ps (core reset and record counters across the die) | r07_integration_round, 457faab |
| setup and hold at SS and FF after the clock tree, 30 and 8 ps uncertainty, 5% OCV | no negative slack | not run yet | |
| SLVT share | at most 32% of cells per block | 0% (RVT and LVT only) | r07_integration_round, 457faab |
| static IR drop | 3% per rail (1.0% in partitions, 2.0% at the top) | not run yet | |
| DRC, LVS | clean | not run yet | |
| testbench | twelve self-checking runs | all pass; 53 to 65 s of run time on a loaded machine, over the 40 s aimed at | `.ci/run` on 457faab and 2b12d00 |
| mutants | 26 of 30 and 14 of 20 caught | passed; one control survivor (`kfd_cfg_bus` request_q stuck at 0) | `.ci/run` on 457faab and 2b12d00 |
| tile_cycles | at most the larger of 400 and 300 per early survivor (960 for the workload case) | 872 | `.ci/run` on 457faab and 2b12d00 |

## Open work

- Placed setup misses at every level. In the partitions only output-port paths fail, because the registers behind `surv_valid`, `hit_data` and `idle` are left far from their pins; at the top the core reset and the record counters cross the die in one cycle. The causes and fixes are in `runs/r07_integration_round.rst`.
- A trial global route of the placed top still had overflow after 25 minutes and was stopped; the 11.5 um channels carry the four tile links, the four survivor links and the configuration bus (runs/README.rst, round l). The partitions routed globally without overflow (round d).
- Clock trees, hold repair, routing, GDS, the full sign-off run, flat timing over both levels, the scan shift simulation and the four-state simulation are not done yet. No `signoff/pending` list exists yet, because no full sign-off run has been made.
- The twelve bench runs take 53 to 65 s together on a loaded machine, over the 40 s that the sign-off command aims at, which slows its gate-level and mutant checks.
- One control mutant survives (`kfd_cfg_bus`, `request_q` stuck at 0) and needs a better test.
- The synthesized cell counts are 56% (kfd_screen), 89% (kfd_refine) and 41% (kfd_top) above the plan's estimates; the merge table and the survivor skid buffers hold most of kfd_refine's flops.

## Running

| command | what it does |
|---|---|
| `make test` | the tests that continuous integration runs (`.ci/run` calls it): model checks, document build, the four-state simulation, sign-off lock, design, bench and mutant checks, the flow of `kfd_screen` through placement, the floorplan and scan check, and the early constraint check of every level |
| `make place`, `make cts`, `make grt`, `make route`, `make gds` | the flow of every level up to that stage, a database saved after each stage under `build/`; the top is built on the partitions' routed views |
| `make signoff` | every level from the RTL to GDS, the sign-off command on each level, then the project's own checks (scan shift simulation, four-state simulation on RTL and netlists, flat timing, targets); it takes hours and runs outside continuous integration |
| `make scan-sim`, `make four-state`, `make flat-timing`, `make targets` | the project's own checks one at a time, each with a self-test where it has one |
| `make check-floorplan` | the floorplan and scan targets held against the placed databases |
| `make images` | a picture of each placed level |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 scripts/signoff_csv.py` | writes `runs/signoff.csv` from the sign-off reports of the three levels |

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
| `scripts/` | the project's own checks (floorplan and scan, scan shift simulation, four-state simulation, flat timing, clock and SLVT targets), GDS streaming, layout pictures and the stage stamps |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface, the integration notes and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
