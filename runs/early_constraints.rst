Constraints under the early sign-off
====================================

Both levels' constraints were run through the early sign-off, the tile on its placed DEF
and the top on its synthesized netlist.

Tile
----

::

  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          12 of 20 items passed
        fail input_delay/func: feed_cfg, feed_data[0] ... no [[timing.port]] gives input_ns
        fail driver/func: clk, feed_cfg ... no [[timing.port]] gives its driver

The tile's port budgets (600 ps each way in func, 3 ns in shift, BUFx4_ASAP7_75t_R
drivers and 10 fF loads) are the project's own, and the sign-off configuration of the
tile does not list them yet. Listing them there as ``[[timing.port]]`` entries clears the
eight failures. Taps passed on all 28,860 cells.

Top
---

::

  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL coulee_vtx

The four clock-to-clock bounds of 1,111 ps between ``clk`` and ``csr_clk`` cover 158
endpoints. Placement and taps of the top were not judged, because the run read the
netlist.
