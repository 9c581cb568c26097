# COULEE-VTX

COULEE-VTX fits a common vertex to every pair of displaced tracks in an event, for a
collider experiment's software trigger farm. Tracks arrive on a 128-bit AXI4-Stream,
fill a double-buffered event store of six SRAMs, and are paired by a pair builder. A
feeder sends each pair to one of eight fit tiles, which run four Gauss-Newton iterations
on an FP32 fused multiply-add pipe under a fixed microcode schedule, three fit contexts
to a tile. Passing vertices leave on a 128-bit AXI4-Stream through a collector queue,
and cuts and counters sit behind AXI4-Lite. The block is built for ASAP7 at 900 MHz in
two levels: the hardened fit tile `vtx_tile`, placed eight times, and the top
`coulee_vtx`. A 1.1 GHz grade of the same engine, with the same outlines and pins, is
built beside it (`make GRADE=1100`), and so is a compact derivative at 900 MHz on smaller
outlines, with spare cells for later changes in metal only (`make GRADE=compact`).

![Routed top: event store west, eight tiles facing two spines, collector east](runs/coulee_vtx_route.png)

**Status: release 1.3, a compact derivative beside releases 1.1 and 1.2.** The sign-off
of a fresh clone of the release commit `ab5f6f3` gave SIGNOFF PASS at all six levels
under the release bars, with every project check, the spare check among them, the
gate-level runs and the views' timing, and the 900 MHz engine and the 1.1 GHz grade
rebuilt with views equal to their releases' digests (`runs/release-1.3.rst`).
`doc/releases.rst` describes releases 1.0 to 1.4 with their runs and figures.

**Release 1.4, under way: the AXI4-Lite slave mended in every top, and a metal-only change
of the compact top.** A core reset alone now closes the AXI4-Lite side whatever state
power-up left, and a transfer whose valids drop when `csr_rst_n` falls has no effect. The
900 MHz engine carries the mend in its ECO on release 1.0's routed top, beside release
1.1's stall counter, and the 1.1 GHz grade's top is laid out again from the mended RTL.
The compact top carries it on 24 more spare cells of its metal-only change, which also
makes `status` bit 3 (`dropped`) sticky and lets `status.idle` wait for the output stage,
on 34 of its 455 spares with every cell, the base layers, M8 and M9 as released. In
working-tree runs at commit `822ade8`, the whole sign-off of each of the three changed
tops gave SIGNOFF PASS with 30 checks passed, and the project's checks, the gate-level
runs and the views' timing passed on each (`runs/csr-mend.rst`). Release 1.4 has no
release run of all four builds from a clean clone yet.

## Targets and results

The figures come from whole sign-off runs and the project's checks, recorded in
`runs/signoff.csv`: the tile's from release 1.0, the grade's tile from commit `304d97a`,
the derivative's from commit `b8058ea`, and the three changed tops of release 1.4 from
working-tree runs at commit `822ade8` (`runs/csr-mend.rst`). The release run of 1.3 found
every figure of its levels again.
Figures that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Tile | Top, 1.4 (ECO) | 1.1 GHz grade, tile; top of 1.4 | Compact derivative, tile; top of 1.3 | Compact top, 1.4 (metal-only change) | Run |
|---|---|---|---|---|---|---|---|
| Core clock in `func` | 1.111 ns, grade 0.909 ns | 900 MHz | 900 MHz | 1.1 GHz | 900 MHz | 900 MHz | constraints |
| Throughput (bench) at three fit contexts | tile 600, engine 75 cycles a pair | 399.9 | 50.0 on every mix | 399.9; 50.27, 50.01 to 50.5 by mix | 399.9; 50.0 on every mix | 50.0 (`workload`) | benches, `+test=workload`, `+test=throughput` |
| Pairs a second, engine, `workload` run | reported | | 18.0 million | 21.9 million | 18.0 million | 18.0 million | cycles a pair and clock |
| Throughput at two fit contexts, as the limit is stated | tile 600, engine 75 cycles a pair | 430.9 | 53.88 to 54.00 (RTL of 1.0) | not run at 909 ps | not run (same RTL as 1.1) | not run | `make sim-contexts2` |
| Outline | tile 10,549 to 10,552 um2, top 142,560 to 142,585 um2; derivative at most 9,000 and 125,000 um2 | 145.26 x 72.63 um | 430.70 x 331.02 um | the same, with the same pins (`[frozen]`) | 132.84 x 66.42 um (8,823 um2, at most 9,000); 405.65 x 306.18 um (124,201 um2, at most 125,000) | 1.3's, held by `[frozen]` | whole runs |
| Synthesized cells, `size` check | tile 78,000, top 36,000 (1.5 times the planned 52,000 and 24,000) | 26,785 | 24,154, 0.6% above the planned 24,000 | 26,860; 24,042, 0.2% above the planned 24,000 | 26,785; 24,163 | 24,153 (resynthesized RTL; the layout keeps 1.3's cells) | whole runs |
| ECO: cells moved, cells added | 0, at most 920 (twice the estimate) |  | 0, 638 (7 removed) |  |  | 0, 0 (limits 0; removed 0, resized 0) | whole run, `[frozen]` |
| Setup at SS, 5% OCV | slack at least 0 | +30.7 ps | +33.0 ps | +25.5 ps; +27.1 ps | +31.5 ps; +48.5 ps | +48.5 ps | whole runs |
| Hold at FF and SS, `func` | slack at least 0 | +14.6, +48.9 ps | +11.8 ps, +41.2 ps | +14.0, +43.3 ps; +14.6, +39.9 ps | +14.0, +43.2 ps; +12.7, +47.7 ps | +12.7, +47.7 ps | whole runs |
| Hold at FF and SS, `shift` | slack at least 0 | +14.6, +48.9 ps | +11.8 ps, +41.2 ps | +14.0, +43.3 ps; +14.6, +39.9 ps | +14.0, +43.2 ps; +12.7, +47.7 ps | +12.7, +47.7 ps | whole runs |
| Insertion and skew, `clk` to every register and SRAM, both levels | 600 ps, 100 ps | 200.7 ps, 17.1 ps (tile alone) | 422.6 ps, 47.7 ps at SS | 196.3, 24.0 ps (tile alone); 402.6, 43.6 ps at SS | 192.4, 20.8 ps (tile alone); 381.7, 42.9 ps at SS | 382.2 ps, 42.9 ps at SS | `make check-clock-insertion` |
| Clock-path slew at every clock-tree pin, each corner and mode | 80 ps (the grade's and the derivative's constraints; the plan's value at 900 MHz) | 64.2 ps at SS | 77.9 ps at SS | 59.8 ps; 58.9 ps at SS | 68.9 ps; 71.2 ps at SS | 71.2 ps at SS | `make check-clock-slew` |
| Static IR drop | tile 1%, top 2%; grade 0.6% and 2.4% | VDD 0.35%, VSS 0.33% | VDD 1.59%, VSS 1.76% | 0.34%; VDD 1.94%, VSS 2.05% | VDD 0.28%, VSS 0.30%; VDD 1.50%, VSS 1.64% | VDD 1.50%, VSS 1.64% | whole runs |
| Routed utilization of the tile | 58% within one point; derivative 70%, spares counted | 58.3% | | 58.5% | 70.2% (target 70%) | | `make check-utilization` |
| SLVT, RVT shares of cells, closed | at most 32%, at least 30% | 0.9%, 93.1% | 5.4%, 86.2% (1.0, before the ECO) | 2.2%, 88.8%; 6.9%, 83.9% | 0.9%, 94.4%; 3.7%, 90.2% | 1.3's cells | recovery stage's report of the routed database |
| SLVT, RVT shares of cells, recovered | at most 32%, at least 30% | 0.23%, 95.87% | 0.12%, 96.26% | 0.43%, 94.55%; 0.35%, 96.69% | 0.19%, 96.07%; 0.01%, 97.24% | 0.01%, 97.24% | `make check-vt` |
| TT leakage, standard cells, closed | reported | 14.24 uW | 39.43 uW (1.0, before the ECO; tiles and SRAMs apart) | 22.75 uW; 50.95 uW (tiles and SRAMs apart) | 15.56 uW; 29.79 uW (tiles and SRAMs apart) | 29.79 uW (1.3's routed database) | `make check-leakage-closed` |
| TT leakage, standard cells, recovered | reported | 9.77 uW | 12.17 uW (tiles and SRAMs apart) | 10.19 uW; 12.09 uW (tiles and SRAMs apart) | 9.12 uW; 9.52 uW (tiles and SRAMs apart) | 9.52 uW | `make check-leakage` |
| Idle over sustained standard-cell power | at most 15% |  | 7.33% (routed netlists with parasitics) | 7.07% | 7.39% | 7.39% | `make check-idle-ratio` |
| DRC, LVS | no error beyond a stock block's | clean | clean | clean; clean | clean; clean | clean | whole runs |
| Power at TT on the bench workload | reported | 10.16 mW | 131.8 mW with the tiles (estimate) | 12.24 mW; 159.4 mW with the tiles (estimate) | 10.01 mW; 130.5 mW with the tiles (estimate) | 130.5 mW with the tiles (estimate) | whole runs |
| Flat timing of both routed levels | slack at least 0 |  | +22.5 ps setup at SS, +12.3 ps hold at FF | +25.0 ps setup at SS, +14.0 ps hold at FF | +25.7 ps setup at SS, +13.6 ps hold at FF | +25.7 ps setup at SS, +13.6 ps hold at FF | `make check-flat-timing` |
| Timing of the hand-off views | within 5 ps of the sign-off | 0.0 ps apart | 0.0 ps apart | 0.0 ps apart; 0.0 ps apart | 0.0 ps apart; 0.0 ps apart | 0.0 ps apart | `make check-views` |

Closed figures are those of the routed databases, and recovered ones those of the final
layouts after the recovery stage (`flow/recover.tcl`). The `size` check counts the
synthesized cells without buffers and ties (`doc/plan.rst`, "Planned size").

## Closed and open

Every limit is met at both grades and in the compact derivative, and `signoff/pending` is
empty. These items are open, each with its reason in `doc/plan.rst`:

- Three drawn mutants of the changed tops (25, 94 and 103, numbered 24, 94 and 103 before
  the slave's mend) survive the sign-off, whose mutant runs use the benches alone. Property checks catch all three, and `make prove-busy`
  now proves `res_busy` high until the last result beat is taken. Two more, which hold a
  root clock gate open, are caught only by the project's own bench checks.
- The tile checker runs in the project's own runs only, because the sign-off's bench
  rules forbid reaching inside the design.
- Counter 8's high-word latch is proved by property check, not simulated.
- At the 1.1 GHz grade the bound of `rst_n` into the `csr_clk` synchronizer stays at the
  released 1,111 ps.
- In the compact derivative no allow entry covers the spare gates' open outputs, and the
  top's `[frozen]` table holds its ports but not the west edge's pin order.
- The SRAMs have typical-only views, and the DRC deck checks a sample of windows.
- `csr_reset_read` cannot fail at the ports, because an abandoned read has no effect that
  they show, and the sign-off's bench starts `core_reset_alone` from zeros, so its random
  power-up states come from the project's runs and the sign-off's gate-level runs.
- The mended engine top's sign-off peaked at 46.6 GB of the machine's 47 GB.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's unit
tests, the sign-off of sources, benches, coverage and mutants at both levels, the changed
top's lock, design and bench checks on the mended copy (`make ci-eco`), the same checks
and all 33 top runs on release 1.4's copy (`make ci-eco-compact sim-eco-compact-top`),
the benches at two fit contexts, the tile's flow through placement with its equivalence
proof and floorplan check, and the early sign-off of both levels' constraints at both
grades and in the compact derivative (on the placed tile, with the compact tile's
floorplan check, and the synthesized top). `THREADS` defaults to 8, the count at which
the released digests were made, because layout runs repeat byte for byte only at a fixed
thread count.

| Command | Does |
|---|---|
| `make signoff` | runs every build as one job graph (`runs/release-schedule.rst`): builds both released levels to GDS, compares them with release 1.0's digests, applies the ECO of 1.1, runs the sign-off of the tile and of the changed top, the floorplan checks of both placed levels, the project's own checks and the gate-level engine runs on the changed top, writes and times the hand-off views and compares them with release 1.1's; does the same for the 1.1 GHz grade in `build/grade-1100`, whose views must equal release 1.2's, and for the compact derivative in `build/compact`, with the spare check; and then for release 1.4's change of the compact top |
| `make signoff SIGNOFF_GRADES=900` (or `1100`, `compact`, `compact-eco`) | the same for some builds, with the jobs that they need |
| `make signoff SIGNOFF_RECORD=1` | the same, and renews `runs/signoff.csv` from the whole runs |
| `make signoff SIGNOFF_RELEASE=1` | the same under the sign-off's release bars, with nothing open |
| `make signoff-plan` | prints the job graph's order and expected times without running it |
| `make views` | writes the GDS, LEF, netlist, and by corner Liberty, SPEF and resolved SDC of each mode of the tile and the changed top to `build/views`, with a manifest (`TOP_RESULT_DIR=build/coulee_vtx` takes release 1.0's top) |
| `make check-views` | times each level from the views folder alone against its sign-off run |
| `make sim` | runs the tile, FMA and top benches in the simulator |
| `make sim-contexts2` | runs the tile and top benches on a copy of the design at two fit contexts |
| `make sim-gates` | runs the top bench on the engine's final netlist with the tiles as RTL and the tile checker |
| `make cases` | regenerates the microcode ROM, the seed table and the bench cases from `model/` |
| `make power-sources` | regenerates the sign-off's supply feed points from the grid settings |
| `make tile-final`, `make top-final` | builds a released level to GDS (stages `-synth` to `-route` stop earlier); with `GRADE=1100` or `GRADE=compact`, a level of the 1.1 GHz grade or of the derivative, and likewise for the checks, `sim-gates` and views |
| `make eco-final` | applies the ECO to the released top, with release 1.1's stall counter and the AXI4-Lite slave's mend, and builds the changed top's GDS (`eco-synth`, `eco-patch`, `eco-proof`, `eco-route` stop earlier) |
| `make sim-eco-top` | runs the top bench, with the stall counter's run, on the patched copy |
| `make sim-csr-top` | runs the top bench, with the runs of the AXI4-Lite slave's mend, on the mended copy (`core_reset_alone` from 16 random power-up states) |
| `make GRADE=compact spare-eco-final` | makes release 1.4's change, with the slave's mend, on the compact top's spare cells, from its resynthesis to the GDS in `build/compact/coulee_vtx_metal_eco` (`spare-eco-bad` shows its checks failing, `spare-eco-signoff` signs it off) |
| `make sim-eco-compact-top` | runs the top bench, with the mend's runs and release 1.4's four runs, on its patched copy |
| `make checks` | runs the project's own checks of `scripts/checks/`, with `make check-spares` in the compact derivative |
| `make prove-mutants`, `make prove-counter`, `make prove-counters`, `make prove-busy` | proofs of the surviving mutants, of counter 8's high-word latch, of counters 0 to 7 and of the tile's `res_busy`, outside CI |
| `make check-release-views` | compares the 900 MHz databases and views with release 1.0's and 1.1's digests, with `GRADE=1100` the grade's views with release 1.2's, and with `GRADE=compact` the derivative's with release 1.3's (`runs/release-1.*.sha256`) |

The project needs the sign-off command `signoff`, which judges each level from its
configuration in `signoff/`, and the tools listed in `tools/README.rst`, which also says
which tool runs each step. `build/` holds every generated result and starts empty. Open
items stand in `signoff/pending`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, frozen: `vtx_pkg.sv`, `tile/`, `top/`, and the wrappers in `lib/` |
| `eco/` | the RTL and bench patches of release 1.1, the patched copy's design description and its make rules, in `eco/csr/` the AXI4-Lite slave's mend, and in `eco/compact/` the compact top's change of release 1.4 |
| `model/`, `tests/cases/` | the Python reference model, the fit program and its scheduler, the case generator, and the bench inputs and expected results that `model/gen_cases.py` writes |
| `tb/` | the tile, FMA and top benches, and the project's SRAM and clock gate models |
| `constraints/`, `flow/` | SDC by level and mode (`func`, `shift`), and layout scripts by stage with settings by level in `flow/settings/` |
| `scripts/`, `formal/` | the floorplan check, the project's own checks and the design description generator, and the mutation patches and property checks that rerun the proofs of `make prove-mutants` and `make prove-counter` |
| `signoff/` | sign-off configurations, the specification's limits and `pending` |
| `doc/`, `runs/` | specification (`plan.rst`), interface, design review, integration notes and release notes, and the runs table with a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
