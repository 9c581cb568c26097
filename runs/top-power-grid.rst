=====================
Top static drop, mesh
=====================

The top's supply mesh runs on M8 and M9 over M5 to M7 straps, with the tiles fed at
their M6 supply pins and the SRAMs at their M4 pins. The sign-off reads the drop from a
bump array given as ``power.sources`` in ``signoff/coulee_vtx.toml``: each rail has a
16 um bump every 50 um along every fourth M9 strap of its own, the two rails staggered,
and each bump feeds its strap at three points 8 um apart. The top's share of the 3%
limit is 2%. Power comes from the testbench workload on the routed netlist, with 3 mW
for each SRAM and the tile's own figures, so the drop is an estimate.

First whole run
===============

With M8 and M9 straps 1.6 um wide every 25 um, the first whole sign-off failed on VSS::

  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.6733 % (at most 2), 18.7 mV at u_event_store.g_bank[0].g_sram[2].u_sram.u_macro (12.248, 48.384)

VDD read 1.68%. Of the 50.4 mW, 44.4 mW are the macros, and the six event store SRAMs
draw 18 mW within 50 um of the west edge. Binned by 50 um, the VSS drop at the cell and
SRAM pins was 14 to 19 mV over the event store, 10 to 17 mV over the collector and its
two SRAMs at the east edge, and 1 to 5 mV over the tiles. The drop therefore sits in the
mesh between the bumps and the SRAM columns, not in the straps that reach the pins.

Fix
===

M8 and M9 stay at 1.6 um, under the 2.0 um that the technology allows, and now stand
12.5 um apart. The bumps keep their 50 um pitch on the moved straps. Signals end on M7,
so the denser mesh costs no routing.

=============== ================= =================
Rail            25 um mesh        12.5 um mesh
=============== ================= =================
VDD             1.68% (11.7 mV)   1.57% (11.0 mV)
VSS             2.67% (18.7 mV)   1.49% (10.4 mV)
=============== ================= =================

Current density was not judged. The tile's own drop (limit 1%) comes on top of these
figures.
