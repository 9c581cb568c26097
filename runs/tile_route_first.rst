Tile clock tree and routing, first runs
=======================================

The placed tile was taken through the clock tree, repair at SS and FF, global and
detailed routing, fill and the GDS merge (``make tile-gds tile-views``, eight threads).
Every stage of the tile then ran in under a minute.

Outline from the measured growth
--------------------------------

The first routed run used the growth of 1.16 that the outline had been sized with. Its
routed tile came out well under the utilization target::

  floorplan: die 151.740 x 75.870 um, core 11025.5 um2, 49.8% after the scan swap
  cts: 29312 cells, 5778.8 um2, RVT 93.5%, LVT 5.2%, SLVT 1.4%, 1233 taps
  route: 29540 cells, 5802.9 um2, RVT 93.2%, LVT 5.4%, SLVT 1.4%, 1233 taps, utilization 53.0%

Cell area grew from 5,492.9 um2 (scan netlist) to 5,802.9 um2 on the routed tile, and the
taps add 18 um2, so the measured growth is (5,802.9 + 18) / 5,492.9 = 1.06. Timing was met
with room at every stage, so repair added little. The growth in the settings was set to
1.06 and the flow was run again::

  floorplan: die 145.260 x 72.630 um, core 10084.3 um2, 54.5% after the scan swap
  route: 30068 cells, 5837.8 um2, RVT 92.6%, LVT 5.3%, SLVT 2.0%, 1179 taps, utilization 58.2%

==============================  =================  =================
Figure                          growth 1.16        growth 1.06
==============================  =================  =================
Die                             151.74 x 75.87 um  145.26 x 72.63 um
Core area                       11,025.5 um2       10,084.3 um2
Routed cells (no taps or fill)  29,540             30,068
Routed cell area                5,802.9 um2        5,837.8 um2
Utilization, taps in            53.0%              58.2%
==============================  =================  =================

The second run also carries the input buffers of ``tile_signoff_first``.

Hold on extracted wires
-----------------------

After detailed routing, the repair on extracted wires (``tools/hooks/routed_repair.tcl``)
found hold at FF below the 12 ps margin of the settings, though not failing::

  RCX-0910 Routed: setup slack 85.030, total 0.000, hold slack 7.358, pins at or over limits 0.
  RSZ-0032 Inserted 465 hold buffers.
  RCX-0911 Round 1 kept: setup slack 85.037, total 0.000, hold slack 15.962, pins at or over limits 0.

The ends were the feed bus inputs and the first scan flop of each chain, whose pin
register is clocked up to 15 ps after the tree's mean arrival, which the port budgets
count from. Repair after the tree had met the margin on estimated wires, and the
extracted clock reached those registers later. One round of repair on extracted wires
restores the margin, and sign-off then read 14.9 ps at FF (``tile_signoff_first``).

The final stage first reported hold misses of 16 to 18 ps there. That stage had
extracted the wires without handing them to the timer, which still used the global-route
estimates. It now reads its own SPEF back before it reports.

Not run
-------

No other seed, density or clock tree setting was tried, since the first routed run met
timing with room. The floorplan check and the equivalence of the routed netlist were not
run on these databases.
