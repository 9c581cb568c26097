# COULEE-VTX

COULEE-VTX fits a common vertex to every pair of displaced tracks in an event, for a
collider experiment's software trigger farm. Tracks arrive on a 128-bit AXI4-Stream,
fill a double-buffered event store of six SRAMs, and are paired by a pair builder. A
feeder sends each pair to one of eight fit tiles, which run four Gauss-Newton iterations
on an FP32 fused multiply-add pipe under a fixed microcode schedule. Passing vertices
leave on a 128-bit AXI4-Stream through a collector queue, and cuts and counters sit
behind AXI4-Lite. The block is built for ASAP7 at 900 MHz in two levels: the hardened
fit tile `vtx_tile` and the top `coulee_vtx`.

![Placed top: event store west, eight tiles facing two spines, collector east](runs/coulee_vtx_place.png)

**Status: not signed off.** The tile has passed every group of a whole sign-off run but
`record`; the top is placed and being routed. Open items are listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile throughput (bench) | at most 600 cycles a pair | 399.9 | tile bench `+test=workload` |
| Engine throughput (bench) | at most 75 cycles a pair | 50.0 (every mix) | top bench `+test=workload`, `+test=throughput` |
| Tile cells (synthesized) | estimate 26,000, bar 52,000 | 26,785 | `make tile-synth` |
| Top cells of its own (synthesized) | estimate 12,000, bar 24,000 | 23,704 | `make top-synth` |
| Tile setup at SS, 5% OCV | slack at least 0 | +75.7 ps | `runs/tile_signoff_first.rst` |
| Tile hold at FF and SS | slack at least 0 | +14.6 ps, +48.8 ps | `runs/tile_signoff_first.rst` |
| Top setup at SS (placed, ideal clocks) | slack at least 0 | -36.4 ps | `runs/top-placed-trial.rst` |
| Tile utilization (routed) | 58% within one point | 58.3% | `runs/tile_signoff_first.rst` |
| Tile static IR drop | at most 1% | 0.35% | `runs/tile_signoff_first.rst` |
| Tile clock skew, mean arrival at SS | 100 ps, insertion 600 ps across levels | 15 ps, 183 ps (tile only) | `runs/tile_signoff_first.rst` |
| SLVT share, RVT share | at most 32%, at least 30% | tile 0.5%, 97.2%; top 1.3%, 96.9% (placed) | `make check-vt` |
| Idle ratio of standard-cell power | at most 15% | 3.5% (estimate, netlist without wires) | `make check-idle-ratio` |
| Tile TT leakage | reported | 14.4 uW | `runs/tile_signoff_first.rst` |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, the sign-off of sources, benches and mutants at both
levels, the tile's flow through placement with its equivalence proof and floorplan
check, and the early sign-off of both levels' constraints.

| Command | Does |
|---|---|
| `make cases` | regenerates the microcode ROM, the seed table and the bench cases from `model/` |
| `make sim` | runs the tile, FMA and top benches in the simulator |
| `make tile-place`, `make top-place` | builds a level through placement (`tile-route`, `tile-final` go further) |
| `make checks LEVEL=...` | runs the project's own checks of `scripts/checks/` |
| `make design-json` | rewrites `design.json` and `designs/vtx_tile.json` from the RTL tree |

The project needs the sign-off command `signoff`, which judges both levels from
`signoff/vtx_tile.toml` and `signoff/coulee_vtx.toml`, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. `build/` holds every
generated result and starts empty.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `vtx_pkg.sv`, `tile/`, `top/`, and the wrappers in `lib/` |
| `model/` | the Python reference model, the fit program and its scheduler, the case generator |
| `tb/` | the tile, FMA and top benches, and the project's SRAM and clock gate models |
| `tests/cases/` | bench inputs and expected results written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts by stage, with settings by level in `flow/settings/` |
| `scripts/` | the floorplan check, the project's own checks and the design description generator |
| `signoff/` | sign-off configurations, the specification's limits and `pending` |
| `doc/` | specification (`plan.rst`), interface, design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
