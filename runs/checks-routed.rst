=============================
Project checks, routed levels
=============================

``make checks`` ran every check of ``scripts/checks`` on the routed tile and the routed
top (the databases of the whole sign-off runs in ``runs/signoff.csv``). Every check
passed. The lines below are the figures each check wrote to ``build/checks``::

  clock-insertion coulee_vtx PASS SS_insertion_ps=427.6 SS_skew_ps=43.7 FF_insertion_ps=268.4 FF_skew_ps=31.0 sinks=77868
  clock-insertion vtx_tile PASS SS_insertion_ps=198.1 SS_skew_ps=16.3 FF_insertion_ps=118.1 FF_skew_ps=11.5 sinks=8547
  flat-timing coulee_vtx PASS func_SS_setup_ps=69.8 func_FF_hold_ps=13.2 shift_SS_setup_ps=720.1 shift_FF_hold_ps=13.2
  four-state coulee_vtx PASS control outputs known from reset cycle 6 of 64 and for 256 cycles after
  four-state vtx_tile PASS control outputs known from reset cycle 2 of 64 and for 256 cycles after
  idle-ratio coulee_vtx PASS idle_ratio_pct=7.72 busy_mw=79.4438 idle_mw=6.1362
  leakage coulee_vtx PASS leakage_uw=1070.794 cells_uw=39.594 macros_uw=1031.200 macros=estimate
  leakage vtx_tile PASS leakage_uw=14.244
  scan-shift coulee_vtx PASS 10 chains, lengths 8651 (x8) 8652 97, 95243 bits compared
  scan-shift vtx_tile PASS 4 chains, lengths 2137 2137 2137 2136, 8613 bits compared
  utilization vtx_tile PASS utilization_pct=58.26
  vt-share coulee_vtx PASS slvt_pct=4.75 lvt_pct=7.60 rvt_pct=87.65 cells=41420
  vt-share vtx_tile PASS slvt_pct=0.90 lvt_pct=6.00 rvt_pct=93.10 cells=30190

The idle ratio comes from the top bench's workload run on the routed netlists with their
parasitics, the SRAMs left out. The earlier figure of 3.5% came from the synthesized
netlists without wires. The SRAM leakage rests on their typical-only views and is an
estimate. No constraint limits the slew of clock paths, so the clock-slew check measured
nothing. ``make checks-selftest``, last run on the placed databases, saw every check
fail its bad input.

A clean clone built both levels to their hand-off views with ``make views`` in 3 minutes
on four threads, and its GDS files were byte for byte those of the signed-off runs.
