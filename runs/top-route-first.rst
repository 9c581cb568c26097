==========================
Top routing, first layouts
==========================

The top was taken from placement to GDS with ``make top-final`` on eight threads:
clock tree and repair, global routing on M2 to M7, repair on the global routes,
detailed routing with repair on the extracted wires, fill, extraction and the GDS merge
with the kit's cells and the tile's GDS. The whole flow from synthesis took a little over
two minutes. Global routing ended with no overflow on any layer (8.6% of the tracks in
use, the tightest gcell at 101% of what detailed routing can fill, beside the event
store channel), and detailed routing ended with no violation.

First layout
============

The layout tool's own extraction read setup +139.1 ps at SS, hold +42.9 ps at SS and
+14.0 ps at FF. The sign-off's timing groups (``--only timing``) then failed two items::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 52 ports meet logic with no buffer or pad between: csr_araddr[2], ...
  FAIL  slack        34 of 36 items passed
          fail hold/shift/TT: -0.14865 ns (at least 0), u_csr_slave.request_data[5]$_DFFE_PP_/QN
            to u_csr_bridge_core.access_data[5]$_DFFE_PP_/D; 41 of 22645 endpoints miss
          fail hold/shift/FF: -0.13972 ns (at least 0), ...

Cause
-----

The shift constraints kept no exception on the register handshake, so its paths from
``csr_clk`` into ``clk`` had a hold check. The ``csr_clk`` tree is about 75 ps long and
the core tree about 410 ps, because the core registers are balanced to the flops inside
the tiles, so every such path missed hold by up to 149 ps. In functional mode these paths
carry a bound of one core period and no hold check, since the clocks are asynchronous.

The AXI4-Lite inputs and some stream inputs drove gates (``AO32`` address decoders) with
no cell of their own at the pin.

Fix
---

The shift constraints now carry the functional exceptions of the handshake in both
directions, with the same written reasons. The ``rst_n`` exception into ``csr_clk`` was
left out there, because the shift input delay of 3,000 ps would exceed its 1,111 ps bound
and the path meets hold without it. Placement now buffers every input that drives more
than the D and SI pins of flops (56 inputs), as the tile does.

=============================== =================== ===================
Figure                          first layout        second layout
=============================== =================== ===================
cells (no taps or fill)         43,881              41,732
cell area                       6,840.7 um2         6,658.9 um2
setup at SS, own extraction     +139.1 ps           +119.9 ps
hold at SS / FF                 +42.9 / +14.0 ps    +48.4 / +16.9 ps
flat shift hold, tree built     -146.9 ps           +12.4 ps
sign-off port_buffers           52 ports            see the whole run
=============================== =================== ===================

The flat figures come from both routed netlists and both SPEF files read in one session
with the tree built (``set ::clock_tree_built 1`` before the constraints), func and shift
at SS and FF. With the second layout they were the following::

  func  SS setup 69.8 hold 46.7     func  FF setup 338.2 hold 12.4
  shift SS setup 681.5 hold 46.7    shift FF setup 906.5 hold 12.4

The worst flat setup path lies inside the tiles. Figures that touch the SRAMs rest on
their typical-only views and are estimates.
