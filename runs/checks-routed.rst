=============================
Project checks, routed levels
=============================

``make checks`` ran every check of ``scripts/checks`` on the routed tile and the routed
top, within ``make signoff THREADS=8 SIGNOFF_RECORD=1`` (the layouts of the whole
sign-off runs in ``runs/signoff.csv``, after threshold voltage recovery). Every check
passed. The lines below are the figures each check wrote to ``build/checks``, shortened::

  clock-insertion coulee_vtx PASS SS_insertion_ps=418.7 SS_skew_ps=43.9 FF_insertion_ps=269.5 FF_skew_ps=37.4 sinks=77868
  clock-insertion vtx_tile PASS SS_insertion_ps=200.7 SS_skew_ps=17.1 FF_insertion_ps=119.1 FF_skew_ps=12.5 sinks=8547
  clock-slew coulee_vtx PASS limit=none
  clock-slew vtx_tile PASS limit=none
  flat-timing coulee_vtx PASS func_SS_setup_ps=25.1 func_FF_hold_ps=16.0 shift_SS_setup_ps=749.9 shift_FF_hold_ps=16.0
  four-state coulee_vtx PASS control outputs known from reset cycle 6 of 64 and for 256 cycles after
  four-state vtx_tile PASS control outputs known from reset cycle 2 of 64 and for 256 cycles after
  idle-ratio coulee_vtx PASS idle_ratio_pct=7.24 busy_mw=78.6899 idle_mw=5.6971
  leakage coulee_vtx PASS leakage_uw=1043.218 cells_uw=12.018 macros_uw=1031.200 macros=estimate
  leakage coulee_vtx PASS leakage_uw=1070.630 cells_uw=39.430 macros_uw=1031.200 source=build/coulee_vtx/route.odb
  leakage vtx_tile PASS leakage_uw=9.766 cells_uw=9.766
  leakage vtx_tile PASS leakage_uw=14.244 cells_uw=14.244 source=build/vtx_tile/route.odb
  scan-shift coulee_vtx PASS 10 chains, lengths 8651 (x8) 8652 97, 95243 bits compared
  scan-shift vtx_tile PASS 4 chains, lengths 2137 2137 2137 2136, 8613 bits compared
  utilization vtx_tile PASS utilization_pct=58.26
  vt-share coulee_vtx PASS slvt_pct=0.11 lvt_pct=3.63 rvt_pct=96.26 cells=41846
  vt-share vtx_tile PASS slvt_pct=0.23 lvt_pct=3.90 rvt_pct=95.87 cells=30190

The leakage lines that name ``route.odb`` are the closed figures, read before recovery.
The idle ratio comes from the top bench's workload run on the routed netlists with their
parasitics, the SRAMs left out. The earlier figure of 3.5% came from the synthesized
netlists without wires, and the layouts before recovery gave 7.72%. The SRAM leakage
rests on their typical-only views and is an estimate. In this run no constraint limited
the slew of clock paths, so the clock-slew check measured nothing. ``make checks-selftest``,
last run on the placed databases, saw every check fail its bad input.

Before recovery the same checks gave flat timing of +69.8 ps setup and +13.2 ps hold,
and clock insertion of 427.6 ps with 43.7 ps of skew at SS.

Clock-pin slew
--------------

The clock-slew check was reworked after this run. It now measures the slew at every pin
of the clock network (clock buffers, clock gates, register and SRAM clock pins, and at the
top each tile's clock pin) in both modes at SS, TT and FF, on the final netlists and
parasitics. Each pin is compared with the clock-path limit that the timer holds from the
constraints, or with the plan's 80 ps (``CLOCK_SLEW_LIMIT_PS``) where the constraints set
none, as in those of the 900 MHz layouts. A tile's clock pin is measured at the first
buffer inside the tile, because a flat design has no slew at a module pin. The tile's own
tree is measured at its own level.

``make check-clock-slew`` at each level was run on the final layouts of the tile, of the
top changed by the ECO of 1.1 and of release 1.0's top. No pin was over 80 ps, and both
modes gave the same figures. The worst pins were the following.

======================== ======= ========================= ======== ==============
layout                   pins    worst pin at SS           SS       TT / FF
======================== ======= ========================= ======== ==============
``vtx_tile``             10,691  ``clockgate$_467/CLK``    64.2 ps  50.2 / 44.7 ps
``coulee_vtx``, 1.1 ECO  12,860  ``clockgate$_16/CLK``     77.7 ps  68.0 / 66.9 ps
``coulee_vtx``, 1.0      12,733  ``clkbuf_4_0_0_clk/A``    72.2 ps  68.0 / 66.9 ps
======================== ======= ========================= ======== ==============

The worst pin of both tops at TT and FF is the input of ``clkbuf_4_0_0_clk``, whose slew
comes mostly from its wire and so changes little between corners. The tiles' clock pins
took at most 19.1 ps at SS. The same runs with a scratch copy of each level's constraints
that adds ``set_max_transition -clock_path 80 [all_clocks]`` gave the same figures against
the limit of the constraints. The two clock-slew bad inputs of ``make checks-selftest`` were
run on their own: the routed tile under a clock-path limit of 40 ps failed with 970 pins
over it, and the placed tile, whose clock net has no buffer, failed with all 10,385 clock
pins over 80 ps.
