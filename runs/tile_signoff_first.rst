Tile sign-off, first whole runs
===============================

The routed tile of ``tile_route_first`` (outline 145.26 x 72.63 um) was run through the
whole sign-off (``make tile-signoff``, eight jobs). A whole run takes about 11 minutes on
this tile, most of it in mutants, the audit of the constraints and the DRC deck.

Timing alone
------------

A run of the timing group came first, on the database before the input buffers::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed

``res_ready`` is used as an enable in the result port, so the port drove an OA21 gate
directly. The placement stage now puts a buffer on every input that drives more than
the D and SI pins of flops (``res_ready`` and ``feed_valid``).

First whole run
---------------

::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": feed_last
  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 13 pins over; worst clockgate$_741/SE 0.3313 ns (at most 0.32)
        fail slew/shift/SS: 13 pins over; worst clockgate$_741/SE 0.3313 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
  ERROR ir           0 of 2 items passed
        error drop/VDD: power.sources: ['M6', 145.8, 1.977] lies on no wire of VDD
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for vtx_tile: run once with --record, and commit it

Causes and fixes:

* ``feed_last`` is read only by the feed port's assertions, which hold it against the
  port's own count of the six beats of a pair, so synthesis removes its register. The
  port is listed under ``[[allow]]`` with that reason.
* The buffer put on ``res_ready`` had been taken out again by setup repair. It is now
  held by dont_touch.
* The slew misses were on the ``test_mode`` tree to the clock gates, built in placement
  with an INVx1 that drove 13 gates. Case analysis holds ``test_mode`` and ``scan_en``
  constant, so repair saw no slew past the port nets. Repair of slew and load now lifts
  the case analysis on the two test ports for its own run, in placement, after the tree
  and on global routes, and keeps 10% of each slew limit in hand. The INVx1 became an
  INVx6.
* The feed points of the supply were laid every 10.8 um from x = 5.4 um, and the last
  column fell outside the 145.26 um die. There are now 13 columns, 169 points on each net.

Second whole run
----------------

Every group passed but ``record``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 169 points of power.sources; VSS at the 169 points of power.sources
  PASS  drc          3 of 3 items passed
        note: 16416 markers lie in 11 rules that stock blocks break too, and are not judged
  SIGNOFF FAIL vtx_tile (not signed off): 27 passed; failed: record

==============================  ===============  ===============
Figure                          first run        second run
==============================  ===============  ===============
Setup slack, func, SS           +100.0 ps        +75.7 ps
Hold slack, func, FF            +14.0 ps         +14.6 ps
Hold slack, func, SS            +46.6 ps         +48.8 ps
Slew over the limit at SS       13 pins          0
Inputs without a buffer         1                0
Mean clock arrival at SS        169 ps           183 ps
Clock skew                      15 ps            15 ps
Clock slew at TT                25 ps            26 ps
Power at TT, workload           10.43 mW         10.20 mW
Leakage at TT                   23.5 uW          14.4 uW
Static IR drop                  not run          0.35% (2.5 mV)
Cell area                       5,837.8 um2      5,841.2 um2
Utilization, taps in            58.2%            58.3%
==============================  ===============  ===============

The setup slack moved with the new placement that the input buffers and the slew repair
gave, and stays well above the 15 ps margin of the flow.

Recorded run
------------

A third whole run on the same database, with ``--record``, wrote the tile's figures to
``runs/signoff.csv`` and passed::

  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vtx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The flow was then run again from synthesis with the final scripts and gave the same DEF
byte for byte. The placed netlist is still proved equal to the RTL (``make tile-equiv``),
and the project's own checks on the routed DEF read 58.26% utilization, RVT 93.1%, LVT
6.0% and SLVT 0.9% of 30,190 cells, 14.2 uW of leakage at TT, and a clean scan shift
through all four chains.

The DRC deck ran on 36 of the die's 120 windows, as the sign-off does for a die of this
size. Flat timing with the top and the insertion delay across both levels were not
checked, because they need the top's routed database.
