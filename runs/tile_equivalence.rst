Tile equivalence
================

The placed tile netlist is proved equal to the RTL with ``scan_en`` and ``test_mode``
held at 0 (``make tile-equiv``).

One job, flat synthesis
-----------------------

A single job of the placed netlist against the RTL reference ended without an answer
after 13 minutes, and the synthesized netlist alone ended the same way in one minute::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The differing points were the register write enables of context 1
(``u_sequencer.write_enable[32]`` upward). The sequencer synthesized alone proved equal in
3 s, so the cause lay across module borders. Synthesis had simplified the sequencer for
microcode words at program counters that are never reached, which a proof without
reachability cannot accept.

Fix
---

``vtx_ucode_rom`` is kept as a module in synthesis (246 cells and 24 um2 more), and the
proof is split into two jobs:

==============================  ============================  ====================  =====
Job                             Compared                      Verdict               Time
==============================  ============================  ====================  =====
``equiv.vtx_tile.yaml``         RTL and synthesized netlist   EQUIVALENT (exit 0)   12 s
``equiv.vtx_tile.layout.yaml``  synthesized and placed        EQUIVALENT (exit 0)   2 s
==============================  ============================  ====================  =====

The first job needs an x of the RTL to match any value, and failed without an answer
after 8.5 minutes when an x had to hold every value. The second job compares register by
register, with the port timing left to the timer. Scan shift is not covered by either
job and needs the scan simulation.
