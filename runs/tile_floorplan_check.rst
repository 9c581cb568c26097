Tile floorplan and scan check
=============================

``scripts/check_floorplan.tcl`` holds the placed tile and its settings to the outline,
utilization, layer, pin, supply, macro and scan targets (``make tile-check``).

First run on the placed tile
----------------------------

The first run failed four checks::

  check: supply_pins    FAIL  supply pins on {M5 M6}
  check: supplies       FAIL  8 supply pins without a net
  check: chains         FAIL  4 chains of 4 {chain 0 does not reach scan_out} ...
  check: scan_flops     FAIL  2957 of 8547 scan flops on chains

Causes and fixes:

* The M5 straps reached the die edge and became supply pins. They now stop inside the
  core, and only the M6 straps are pins.
* The four scan output buffers were created after the supplies were connected. The
  placement stage now connects supplies again before it writes the database.
* Placement repair had buffered some QN to SI links, and the check did not follow
  buffers. It now walks through buffers and inverters on the chain.

After the fixes every check passes::

  check: chains         pass  4 chains of 4
  check: scan_flops     pass  8547 of 8547 scan flops on chains
  check: vtx_tile passes

Bad input
---------

``make tile-check-bad`` runs the check on the scan database, before stitching, and passes
only if the check fails there. It failed as it must::

  check: chains         FAIL  4 chains of 4 {chain 0 does not reach scan_out} ...
  check: scan_flops     FAIL  0 of 8547 scan flops on chains
  check: scan_en_tree   FAIL  scan_en drives 8547 pins at the port
  check: failed on the unstitched database, as it must

The top-level targets in the check (pin edges, macro orientations, channels of at most
12 um) were not run by these records.
