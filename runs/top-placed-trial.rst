======================
Top placed trial
======================

This is the first trial of the engine top through global placement and one global
route, with the eight tiles and the eight SRAMs placed as macros from their abstracts.
Timing is at SS (0.63 V, 100 C) with 5% derates, the SRAMs derated 10%, the clock
uncertainties of the specification, scan flops and clock gates in place, and ideal
clocks. The tile views are the placed tile's, so paths into and out of the tiles are
estimates, and figures that involve the SRAMs rest on their typical-only views.

Netlist and outline
===================

Synthesis keeps the tile as a box and gives 26,256 cells, of which 10,069 are flops and
11 are buffers or ties (4,742 um\ :sup:`2` of standard cells). The sign-off's size check
counts 26,240 cells and passes against its ceiling of 36,000. The event table alone holds
4,876 flops.

=============================== ==========================
item                            value
=============================== ==========================
tile abstract                   151.20 x 75.60 um
die                             441.94 x 342.90 um (1.29)
north and south spines          11.88 um
channel between tile columns    11.66 um
channel between rows 2 and 3    5.94 um
event store channel             9.94 um
placed cells outside macros     6,544 um\ :sup:`2`, 14.4%
=============================== ==========================

The floorplan check of the placed top passes (outline, layers, pin sides, M9 supply
pins, macro orientation, keep-outs, channels, ten chains on one clock each).

Placed timing
=============

======= ============ ============ ============
mode    WNS (ps)     TNS (ps)     hold (ps)
======= ============ ============ ============
func    -36.4        -36.4        +5.1
shift   +6,429.7     0.0          +5.5
======= ============ ============ ============

One endpoint misses. The worst paths in functional mode are the following.

=============================== ================================ ========= =========================
start                           end                              slack     stages
=============================== ================================ ========= =========================
``u_reset_control.stream_hold`` ``u_output.fifo_count[1]``       -36.4     23, of which 17 buffers
``u_feeder.config_load``        ``u_feeder.feed_data[35]``       +13.7     19, of which 13 buffers
``u_reset_control.stream_hold`` inferred clock gate enables      +20.5     22, of which 18 buffers
=============================== ================================ ========= =========================

``stream_hold`` leaves ``u_reset_control`` in the west region (x = 62 um) and is read by
``u_track_input`` in the west and by ``u_output`` at the east edge (x = 412 um), so
about 350 um of wire and buffers cost 770 ps. A second copy of the register for the east side
would remove the wire from the cycle. ``config_load`` selects all 128 bits of
``feed_data`` and reaches them through a buffer tree of 13 stages.

Earlier placements of the same RTL, which differ only in the chain order or by 5 um of
region width, also showed these paths:

* ``u_register_block.ip_chi2_cut[0]`` to ``u_track_input.cut_pass``, -28.6 ps: the
  ordered compare of the IP cut is a ripple of 16 ``OA332`` cells after an inverter,
  970 ps of logic in 17 stages with no long wire.
* ``u_track_input.cut_pass`` to ``u_event_store.bank_pairs[28]``, -7.7 ps: 300 ps of
  wire into a ripple of eight full adders (the pair count of the event).

Placement moves these by up to 80 ps from run to run, so each of them needs RTL margin.

Spine routing
=============

One global route of the placed top on M2 to M7 ended with no overflow on any layer
(usage 5.8% on M2, 8.1% on M3, 9.8% on M4, 5.9% on M5, 7.6% on M6 and 3.2% on M7). The tightest gcell, at
the crossing of the column channel and the south spine, reads 114% of what detailed
routing can fill, and 0.1% of the die is above 100%. The nets that cross the middle of
each spine segment, counted on the routing guides against the tracks in the spine, are
the following:

========================= ============== ============== ==============
spine segment             M2 (307)       M4 (247)       M6 (185)
========================= ============== ============== ==============
north, west column        58             63             42
north, east column        41             65             39
south, west column        57             70             44
south, east column        55             70             40
========================= ============== ============== ==============

Not run
=======

Clock tree, hold repair, detailed routing, extraction and the full sign-off were not
run. The scan chains were checked for structure, not simulated.
