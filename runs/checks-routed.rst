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
rests on their typical-only views and is an estimate. No constraint limits the slew of
clock paths, so the clock-slew check measured nothing. ``make checks-selftest``, last
run on the placed databases, saw every check fail its bad input.

Before recovery the same checks gave flat timing of +69.8 ps setup and +13.2 ps hold,
and clock insertion of 427.6 ps with 43.7 ps of skew at SS.
