================================
Compact derivative: first runs
================================

The derivative's first runs used the released flow scripts with the settings of
``flow/settings/*_compact.tcl`` (``make GRADE=compact``, ``THREADS=8``): the patched
sources synthesized at 1,111 ps, the tile's outline fixed by the plan, a placement density
of 0.76, the spare stage between the scan swap and placement, and the trees aimed at
65 ps of sink slew for the 80 ps clock-path limit. Floors and margins were the 900 MHz
values. Each level was judged at placement and global route before its detailed route.

Tile outline
============

The plan's height of 66.55 um falls between 246 and 247 rows. The first run took 247
rows (133.38 x 66.69 um). It placed at 67.6% and routed clean, but the routed tile read
69.5%, half a point under the target, because the smaller core holds 1,080 taps in place
of the released 1,179, and the cells other than the spares came to 5,810.9 um2 against
the released 5,841.2 um2.
The second run took 246 rows (132.84 x 66.42 um, 8,823.2 um2).

==============================  =================  =================
figure (``*.cells.rpt``,        247 rows           246 rows
``*.slack.rpt``)
==============================  =================  =================
placed utilization              67.6%              68.2%
after the clock tree            68.8%              69.5%
routed and filled               69.5%              70.2%
cells, routed                   30,249             30,370
first global route overflow     1,294 tracks       1,120 tracks
last global route overflow      1 track            1 track
router violations, last pass    0                  0
setup, SS, flow's own timing    +25.1 ps           +25.7 ps
hold, FF, flow's own timing     +15.2 ps           +14.7 ps
==============================  =================  =================

The global route's congestion report showed no layer over its capacity in either run,
and the detailed route ended with no violation after three passes. Setup ends near the
recovery floor of 25 ps because recovery spends the rest: after the tree the tile had
+62.3 ps at SS. The first whole sign-off of the 246-row tile passed every check but the
record (no row yet), with setup +31.5 ps, hold +14.0 ps and 10.0 mW at TT.

Top outline and spares
======================

The top took its size from the compact tile's abstract: 405.648 x 306.18 um
(124,201 um2, 1.32:1), with the builder and collector regions at the released 30 um.
Placement overflow ended at 0.099, and one global route of the placed top
(``make top-congestion``) filled at most 32% of the M4 tracks in a spine.

The first spare grid of 8 by 6 points gave 44 groups, 572 cells or 1.4% of the placed
cells, four points being left out for crowding. A grid of 7 by 5 gave 35 groups and
455 cells (1.1%), closer to the plan's 1%, and is the one kept. The spare check later
measured its farthest placement site at 41.6 um from a group, against the plan's 45 um.

The routed top met the flow's own timing with setup +40.4 ps and hold +13.6 ps at FF.
Its last global route left 6 tracks short on 6 edges in the event store channel, as the
released top's left 4, with no layer over capacity in the final report, and the
detailed route ended clean.

Whole runs of the top
=====================

The top's first whole run failed ``frozen`` on ``pin_order``::

    FAIL  frozen       1 of 2 items passed, 226 s
            fail pin_order: 6 changes: clk (was left edge after trk_tdata[80], is left edge after trk_tdata[73]), ...

``clk`` and ``rst_n`` stand at the height of the middle channel, which on the smaller
die falls between other track stream pins. Every pin group keeps its edge, which is what
the derivative promises, so the configuration now holds the ports alone. That run was
stopped there. The second, at 8 jobs, reached the machine's 47 GB, and its sign-off
process was stopped for memory after the placement check, so top runs now take 4 jobs
(``TOP_SIGNOFF_JOBS``).

Static drop at the top
======================

The third whole run of the top failed its ``ir`` check on VDD::

    FAIL  ir           1 of 2 items passed, 1658 s
            fail drop/VDD: 2.386 % (at most 2), 16.7 mV at u_collector.u_queue_tag.u_macro (389.092, 111.888)

The feed points are the package's bumps, 50 um apart, which the released top counts from
its west edge. On the narrower die the eight VDD columns ran from 9.3 to 359.3 um, so the
collector's two SRAMs at the east edge, 385 to 402 um, stood 34 um from the nearest VDD
bump, and the drop map rose to 2.0 to 2.4% only there. The VSS columns (28.1 to 378.1 um)
were already centered. The ``ir`` check alone (``--only ir``) was run on copies of the
configuration with the VDD columns moved east:

===============================  ==============  ==============
VDD bump columns                 VDD drop        VSS drop
===============================  ==============  ==============
9.3 to 359.3 um (released)       2.39%           1.64%
21.8 to 371.8 um (one strap)     1.93%           1.57%
34.3 to 384.3 um (two straps)    1.48%           1.57%
===============================  ==============  ==============

Two straps east centers the VDD columns as the VSS ones are, and keeps the west event
store within 22 um of a VDD column. That is the pattern now generated for the derivative
(``flow/settings/coulee_vtx_compact_bumps.tcl``). The figures rest on the SRAMs'
typical-only views and are estimates.

Logic checks with spares
========================

Before the whole runs, the sign-off's ``structure``, ``rtl`` and ``equiv`` checks ran
with ``--only`` on each level's routed netlist with its spares, the tile first and the
top alone on the machine:

===============  =============================================  ===============
level            result                                         time
===============  =============================================  ===============
tile             equiv and rtl PASS, structure FAIL              17, 27, 138 s
top              structure, equiv and rtl PASS                   32, 41, 122 s
===============  =============================================  ===============

The tile's structure check failed only on its configuration::

    FAIL  structure    6 of 7 items passed, 17 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_g*

The spare gates' outputs are left open, so no net carries their constant and the check
has nothing to report. An allow entry for them matches nothing and fails, so both
configurations list none and say why in a comment. The spare flops are registers that
the RTL lacks, and ``rtl`` and ``equiv`` passed with them, compared in functional mode
with ``scan_en`` and ``test_mode`` at 0.

Whole runs and checks
=====================

With the centered bumps, both levels gave SIGNOFF PASS in whole runs of the working tree
at ``b8058ea`` with ``--record`` (``runs/signoff.csv``), the tile at 8 jobs and the top at
4, and every project check passed (``make GRADE=compact checks``, with ``check-spares``),
as did the gate-level runs (``make GRADE=compact sim-gates``, 6 runs) and the feed-point
check. The top's run lost three yosys proof steps to the memory limit while a CI dry run
shared the machine, and the sign-off retried each of them to a pass.

==================================  ======================  ======================
figure                              ``vtx_tile_compact``    ``coulee_vtx_compact``
==================================  ======================  ======================
die                                 132.84 x 66.42 um       405.648 x 306.18 um
die area, and against release 1.1   8,823 um2, -16.4%       124,201 um2, -12.9%
routed utilization                  70.18%                  16.9% outside macros
setup, ``func``, SS                 +31.5 ps                +48.5 ps
hold, ``func``, FF and SS           +14.0, +43.2 ps         +12.7, +47.7 ps
static drop, VDD and VSS            0.28%, 0.30%            1.50%, 1.64% (estimate)
power at TT, workload               10.01 mW                130.5 mW (estimate)
SLVT, RVT closed                    0.9%, 94.4%             3.7%, 90.2%
SLVT, RVT recovered                 0.19%, 96.07%           0.01%, 97.24%
TT leakage, closed and recovered    15.56, 9.12 uW          29.79, 9.52 uW
clock insertion and skew at SS      192.4, 20.8 ps          381.7, 42.9 ps (flat)
worst clock-tree pin slew           68.9 ps                 71.2 ps
spare groups, cells, farthest site  24, 312, 11.1 um        35, 455, 41.6 um
==================================  ======================  ======================

The top's leakage counts its own standard cells, without the tiles and SRAMs. Flat timing
of both levels gave +25.7 ps of setup at SS and +13.6 ps of hold at FF, and the idle
interval drew 7.39% of the sustained run's standard-cell power. The engine retires a pair
every 50.0 cycles, as release 1.1 does.

Clean-clone run of the derivative
=================================

A fresh clone of ``8ac394f`` beside the checkout, with an empty ``build/`` and an empty
home folder, ran ``make signoff SIGNOFF_GRADES=compact SIGNOFF_RELEASE=1 THREADS=8``. Its
first attempt, at ``fb90f0c``, stopped after 72 s at the released top's floorplan, which
reads the tile's LEF: only the 900 MHz grade's own tile sign-off had built the tile's
views. ``8ac394f`` builds them in the pre-step. The second attempt exited 0 in 1:48:11:

* It rebuilt the released levels, whose GDS and netlists equal release 1.0's digests,
  and the changed top of 1.1, whose GDS and netlist equal release 1.1's.
* ``SIGNOFF PASS vtx_tile_compact: 29 passed`` and ``SIGNOFF PASS coulee_vtx_compact:
  31 passed``, under the release bars, with the lock, ``[frozen]`` and the record.
* Both floorplan checks, every project check with the spare check, the six gate-level
  runs and the feed-point check passed, and the views timed within 0.0 ps of the
  sign-off in all 16 comparisons.
* The derivative's GDS, netlists and top DEF equal the working tree's byte for byte.

This is the derivative's part of release 1.3's run. The whole run, with the 900 MHz
engine and the 1.1 GHz grade before it, passed later at ``ab5f6f3``
(``runs/release-1.3.rst``).
