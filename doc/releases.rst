========
Releases
========

1.3
===

Release 1.3 adds a compact derivative of release 1.1's 900 MHz engine. The co-processor
carries four engines, and a smaller engine frees die area for the rest of it. The
derivative's engine is 18,371 um2 smaller than release 1.1's, which frees about
73,500 um2 over the four. It is release 1.1's function, the frozen RTL with
``eco/rtl.patch``, laid out again at both levels on smaller outlines, with spare cells for
later changes in metal only. Its levels are ``vtx_tile_compact`` and
``coulee_vtx_compact``, which ``make GRADE=compact`` builds into ``build/compact/``. The
900 MHz engine of release 1.1 and the 1.1 GHz grade of release 1.2 stay as they were
(``doc/plan.rst``, "The compact derivative", and ``runs/compact-first.rst``).

What is equal at the ports
--------------------------

The derivative keeps release 1.1's port names and the timing budget of every port, the
edge and layer of every pin, and the order of the pins on each edge, except for two pins
of the top's west edge (below). Its function, clocks and modes are release 1.1's, with
``clk`` at 900 MHz in ``func``, ``csr_clk`` at 450 MHz and scan shift at 100 MHz. The
register map, the ten scan chains' ports, the metal stack and the supply layers (M9
straps at the top, M6 supply pins in the tile) are equal too. The derivative's sign-off
configurations hold the ports of both levels to release 1.1's by their ``[frozen]``
tables, and the tile's pin order as well.

What differs
------------

* The outlines. The tile is 132.84 x 66.42 um against 145.26 x 72.63 um, and the top
  405.648 x 306.18 um against 430.704 x 331.02 um.
* The pin positions along each edge, which ``doc/integration.rst`` gives under "The
  compact derivative". On the top's west edge ``clk`` and ``rst_n`` stay at the height
  of the middle channel, which in the smaller top falls between ``trk_tdata[73]`` and
  ``trk_tdata[76]`` instead of between ``trk_tdata[80]`` and ``trk_tdata[82]``. The top's
  ``[frozen]`` table therefore holds its ports but not its pin order.
* The supply straps and bump points. The top has 32 VDD and 33 VSS straps on M9 at the
  released pitch, and 48 bumps of each rail at the released bump pitch, with the VDD
  array two straps further east than on the released die so that both arrays stand
  centered on the narrower one.
* The abstracts (LEF) and the timing views, that is the Liberty views, the SPEF and the
  resolved SDC of each mode and corner. Use those that ``make GRADE=compact views``
  writes into ``build/compact/views/``.
* The spare cells. Each tile holds 24 groups and the top 35, each of 13 RVT cells named
  ``spare_gNN_<kind>``: two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2,
  a BUFx2, two scan flops and a TIELO, whose net ``spare_gNN_low`` ties every gate input
  and each flop's D. Within one group's reach a change in metal only can use up to 10
  gates and 2 flops. The spare flops are clocked by ``clk`` and sit on the scan chains.
* Inside both levels the cells, their placement, the clock trees and the routes differ,
  and so do the scan chains' order and lengths, which include the spare flops. Use the
  derivative's netlist and chain lengths for test.

Figures
-------

The figures come from the whole sign-off runs of both levels, recorded in
``runs/signoff.csv`` as ``vtx_tile_compact`` and ``coulee_vtx_compact``, and from the
project's checks (``make GRADE=compact checks``), on the layouts of commit ``b8058ea``,
and the release run found them again.
Those that involve the SRAMs rest on their typical-only views and are estimates. Release
1.1's figures are given in parentheses.

=================================== ====================== ==========================
figure                              ``vtx_tile_compact``   ``coulee_vtx_compact``
=================================== ====================== ==========================
sign-off verdict                    PASS                   PASS, with ``[frozen]``
die area                            8,823.2 um2            124,201 um2
saving against release 1.1          16.4% of 10,550.2 um2  12.9% of 142,572 um2
utilization                         70.2% (58.3%)          16.9% (15.4%)
setup slack, ``func``, SS           +31.5 ps (+30.7 ps)    +48.5 ps (+35.3 ps)
hold slack, ``func``, FF and SS     +14.0, +43.2 ps        +12.7, +47.7 ps
static IR drop, VDD and VSS         0.28%, 0.30%           1.50%, 1.64%
SLVT and RVT shares, closed         0.9%, 94.4%            3.7%, 90.2%
SLVT and RVT shares, recovered      0.19%, 96.07%          0.01%, 97.24%
TT leakage, closed                  15.56 uW               29.79 uW
TT leakage, recovered               9.12 uW (9.77 uW)      9.52 uW (12.17 uW)
power at TT, workload               10.01 mW (10.16 mW)    130.5 mW (131.8 mW),
                                                           estimate
spare groups and cells              24, 312                35, 455
farthest site from a group          11.1 um                41.6 um
cycles a pair, three contexts       399.9                  50.0
=================================== ====================== ==========================

The top's utilization is that of its standard cells in the core less the macros, and
its leakage counts its own standard cells, without the tiles and SRAMs. Across both
levels the clock insertion delay is 381.7 ps with 42.9 ps of skew at SS (424.4 and
49.5 ps), and the worst clock-tree pin reaches 71.2 ps at SS against the 80 ps limit.
Flat timing gives +25.7 ps of setup and +13.6 ps of hold (+25.1 and +11.7 ps), and the
idle interval draws 7.39% of the sustained run's standard-cell power (7.33%). The
gate-level runs of the compact top (``workload``, ``core_reset`` and ``stall_counter``)
passed, and the views of both levels timed within 0.0 ps of the sign-off
(``make GRADE=compact check-views``).

Release run
-----------

Release 1.3 is commit ``ab5f6f3``. A fresh clone of it, placed beside the working
checkout, ran ``make signoff SIGNOFF_RELEASE=1 THREADS=8`` with an empty ``build/`` and
an empty home folder in 5:42:51 (``runs/release-1.3.rst``). At 900 MHz it rebuilt both
levels of 1.0, found them equal to release 1.0's digests, applied the ECO, signed off
the tile and the changed top under the release bars with every project check, and
wrote views equal to release 1.1's. It then built the 1.1 GHz grade, signed off both of
its levels under the release bars with every project check, and wrote views equal to
release 1.2's (``runs/release-1.2.sha256``). Last it built the compact derivative and
signed off both of its levels under the release bars, with every project check, the
spare check among them, the gate-level runs on the derivative's netlists, and views
timed within 0.0 ps of the sign-off. The derivative's GDS and netlists equal those of
the working tree's recorded runs at ``b8058ea``.

Open items
----------

``signoff/pending`` is empty for both levels of the derivative. Release 1.2's open
items stand, and the derivative's mutant runs leave the survivors of release 1.1's (the
ROM bit in the tile, and at the top the same eight, each with its reason in
``runs/mutant-survivors.rst``). Property checks now catch three of them, 24, 94 and 103
(``make prove-counters``, ``make prove-busy``). Two items are the derivative's own:

* No change has yet been made on the spare cells, so the sign-off of a metal-only change,
  with ``[frozen]`` holding the base layers, has not been run on the derivative.
* The sign-off does not hold the top's pin order to release 1.1's, because ``clk`` and
  ``rst_n`` moved on the west edge. The edge of every pin is held by the floorplan check
  of each placed level (``make GRADE=compact tile-check top-check``), which passed on
  both and which ``make signoff`` runs for every build.

1.2
===

Release 1.2 adds a 1.1 GHz grade of release 1.1's engine, for more pairs a second
from the same footprint. The grade is release 1.1's function, the frozen RTL with
``eco/rtl.patch``, laid out again with ``clk`` at 909 ps inside the released outlines
and with the released pins, so that it drops into the co-processor floorplan in place
of the 900 MHz engine. The 900 MHz engine of release 1.1 stays as it was. ``make
signoff`` rebuilds its databases byte for byte, signs it off, and then builds and signs
off the grade (``doc/plan.rst``, "The 1.1 GHz grade", and
``runs/grade-1100-first.rst``).

What is equal at the ports
--------------------------

Everything that you connect to is equal at both grades: every port with its
position, layer and order on the edge, the outlines of the tile and the engine, the
supply straps and bump points, the register map and the function, and the ten scan
chains' ports. The grade's sign-off configurations hold ports, pins, pin order and
outline to the released levels by their ``[frozen]`` tables. ``csr_clk`` stays at
450 MHz and scan shift at 100 MHz, and the port budgets keep their absolute delays.

What differs
------------

* ``clk`` runs at 909 ps (1.1 GHz) in ``func``. The engine retires a pair every 50.27
  cycles in the ``workload`` run, 21.9 million pairs a second against 18.0 million.
* The timing views differ: the Liberty views, the SPEF and the resolved SDC of each
  mode and corner. The grade's constraints add a clock-path transition limit of 80 ps,
  and keep the released bound of 1,111 ps on ``rst_n`` into the ``csr_clk``
  synchronizer.
* Inside both levels the cells, their placement, the clock trees and the routes
  differ, and so do the scan chains' order and lengths. Use the grade's netlist and
  chain lengths for test.
* The grade draws more current, and its static drop is shared as 0.6% in the tile and
  2.4% at the top.

Figures
-------

The grade's figures come from the whole sign-off runs and the project's checks at
commit ``304d97a``, recorded in ``runs/signoff.csv``. Those that involve the SRAMs
rest on their typical-only views and are estimates.

================================== ================== ======================
figure                             ``vtx_tile_1100``  ``coulee_vtx_1100``
================================== ================== ======================
sign-off verdict                   PASS, with         PASS, with
                                   ``[frozen]``       ``[frozen]``
setup slack, ``func``, SS          +25.5 ps           +27.9 ps
hold slack, ``func``, FF and SS    +14.0, +43.3 ps    +14.4, +36.4 ps
static IR drop                     0.34%              VDD 1.94%, VSS 1.90%
SLVT and RVT shares, closed        2.2%, 88.8%        5.3%, 85.2%
SLVT and RVT shares, recovered     0.43%, 94.55%      0.25%, 96.57%
TT leakage, closed                 22.75 uW           41.36 uW
TT leakage, recovered              10.19 uW           11.51 uW
power at TT, workload              12.24 mW           159.4 mW (estimate)
cycles a pair, three contexts      399.9              50.27
================================== ================== ======================

The top's leakage counts its own standard cells, without the tiles and SRAMs. Across
both levels the clock insertion delay is 403.3 ps with 48.6 ps of skew at SS, flat
timing gives +25.0 ps of setup and +14.0 ps of hold, the worst clock-tree pin reaches
66.1 ps at SS against the 80 ps limit, and the idle interval draws 7.09% of the
sustained run's standard-cell power.

Release run
-----------

Release 1.2 is commit ``90e1ebf``. A fresh clone of it, placed beside the working
checkout, ran ``make signoff SIGNOFF_RELEASE=1 THREADS=8`` with an empty ``build/`` and
an empty home folder in 2:35:55 (``runs/release-1.2.rst``). At 900 MHz it rebuilt both
levels of 1.0, found them equal to release 1.0's digests, applied the ECO, signed off
the tile and the changed top under the release bars with every project check, and
wrote views equal to release 1.1's (``runs/release-1.1.sha256``). It then built the
1.1 GHz grade and signed off both of its levels under the release bars, with every
project check, the gate-level runs on the grade's netlists, and views timed within
0.0 ps of the sign-off. The grade's GDS and netlists equal those of the working tree's
recorded runs at ``304d97a``.

Open items
----------

``signoff/pending`` is empty at both grades. Release 1.1's open items stand, with two
changes: counter 8's high-word latch is proved by a property check
(``make prove-counter``), and the survivor proofs rerun from a checkout
(``make prove-mutants``).

1.1
===

Release 1.1 adds counter 8, the track stream stall counter, to the engine at
0x60 and 0x64 (``doc/interface.rst``). The change was made as an ECO on release
1.0's routed top, so the outline, the pins, their order and every placed cell of
1.0 are unchanged, and the tile is release 1.0's. The frozen RTL of 1.0 stays in
``rtl/``, and the change stands as ``eco/rtl.patch`` and ``eco/tb.patch``
(``doc/plan.rst``, "ECO of release 1.1", and ``runs/eco-1.1.rst``).

What changed at the ports and registers
---------------------------------------

* No port changed. ``trk_tvalid`` drives one more flop inside the engine, a copy
  from which the stall count is formed.
* Counter 8 counts the core cycles in which a beat is offered on the track
  stream and not taken. It reads at 0x60 (low word, latching the high word) and
  0x64 (the latched high word), and ``control.clear_counters`` clears it with the
  other eight. Release 1.0 answers SLVERR at these two addresses.
* The last mapped address is 0x64, and 0x68 to 0xFC stay unmapped.

Release run
-----------

Release 1.1 is commit ``bc642aa``. A fresh clone of it, placed beside the
working checkout, ran ``make signoff SIGNOFF_RELEASE=1 THREADS=8`` with an empty
``build/`` and an empty home folder in 1:17:11. It rebuilt both levels of 1.0,
found them equal to release 1.0's digests, applied the ECO, signed off the tile
and the changed top under the release bars, ran every project check and the
gate-level runs on the changed top, and wrote and timed the hand-off views
(``runs/release-1.1.rst``). ``make views`` at this release ships the tile and
the changed top.

Figures
-------

The figures below come from the whole sign-off runs of the working tree at the
release commit, which the release run found again. Those that involve the SRAMs
rest on their typical-only views and are estimates.

================================== ================== ======================
figure                             ``vtx_tile``       ``coulee_vtx``, changed
================================== ================== ======================
sign-off verdict                   PASS               PASS, with ``[frozen]``
setup slack, ``func``, SS          +30.7 ps           +35.3 ps
hold slack, ``func``, FF and SS    +14.6, +48.9 ps    +11.2 ps, +41.2 ps
hold slack, ``shift``, FF and SS   +14.6, +48.9 ps    +11.2 ps, +41.2 ps
static IR drop, VDD and VSS        0.35%, 0.33%       1.59%, 1.76%
SLVT and RVT shares, recovered     0.23%, 95.87%      0.12%, 96.27%
TT leakage, standard cells         9.77 uW            12.17 uW
power at TT, workload              10.16 mW           131.8 mW (estimate)
cycles a pair, three contexts      399.9              50.0
cells added, moved, removed                           595, 0, 0
================================== ================== ======================

Across both levels the clock insertion delay is 424.4 ps with 49.5 ps of skew
at SS (418.7 and 43.9 ps in 1.0), flat timing gives +25.1 ps of setup and
+11.7 ps of hold, and the idle interval draws 7.33% of the sustained run's
standard-cell power.

Open items
----------

``signoff/pending`` is empty. Release 1.0's open items stand, except that the
tile's four survivors are answered: the bench run ``rounding`` catches three,
and a property check proves that the fourth changes nothing. The changed top's
mutant run draws anew on the patched copy, and one new survivor stands with its
reason: the clear value of a segment flag of counter 5, which matters only when
a clear meets that segment at 0xFFFE, after 65,534 pairs.

1.0
===

Release 1.0 is commit ``ecc19a4``. It holds the engine ``coulee_vtx`` as a hard
macro with the eight fit tiles ``vtx_tile`` inside, at the outlines fixed at RTL
freeze (tile 145.26 x 72.63 um, engine 430.70 x 331.02 um), with three fit
contexts a tile.

A fresh clone of the release commit, placed beside the working checkout so that
the sign-off compares the locked limits, ran ``make signoff SIGNOFF_RELEASE=1
THREADS=8`` with an empty ``build/`` and an empty home folder. It built both
levels from the RTL to GDS, ran the whole sign-off of each under the release
bars, every check of the project's own and the gate-level engine runs with the
tile checker, and then wrote the hand-off views and timed them against the
sign-off. The run is recorded in ``runs/release-1.0.rst``.

Contents
--------

``make views`` writes the release's views into ``build/views/``, with
``build/views/MANIFEST`` giving the commit, each level's sign-off verdict and
the size and SHA-256 checksum of every file.

==================================== ===================================================
view                                 content
==================================== ===================================================
``coulee_vtx.gds``                   engine layout with the tiles' layouts merged in
``coulee_vtx.lef``                   engine abstract
``coulee_vtx_<corner>.lib``          engine timing model at SS, TT and FF
``coulee_vtx.v``                     routed engine netlist
``coulee_vtx_<corner>.spef``         engine parasitics
``coulee_vtx.<mode>.<corner>.sdc``   engine constraints of ``func`` and ``shift``,
                                     every value resolved
``vtx_tile.*``                       the same views of the tile, for flat analysis
==================================== ===================================================

``doc/integration.rst`` tells you how to place, supply, clock and test the
engine, and lists its known limits.

Figures
-------

The figures below come from the release run. Those that involve the SRAMs rest
on their typical-only views and are estimates.

================================== ================== ======================
figure                             ``vtx_tile``       ``coulee_vtx``
================================== ================== ======================
sign-off verdict, release bars     PASS               PASS
setup slack, ``func``, SS          +30.7 ps           +40.6 ps
hold slack, ``func``, FF           +14.6 ps           +15.6 ps
hold slack, ``shift``, FF          +14.6 ps           +15.6 ps
static IR drop, VDD and VSS        0.35%, 0.33%       1.59%, 1.76%
SLVT and RVT shares, recovered     0.23%, 95.87%      0.11%, 96.26%
TT leakage, standard cells         9.77 uW            12.02 uW
power at TT, workload              10.16 mW           131.6 mW (estimate)
cycles a pair, three contexts      399.9              50.0
cycles a pair, two contexts        430.9              53.88 to 54.00
================================== ================== ======================

Across both levels the clock insertion delay is 418.7 ps with 43.9 ps of skew
at SS, flat timing gives +25.1 ps of setup and +16.0 ps of hold, and the idle
interval draws 7.24% of the sustained run's standard-cell power.

Open items
----------

``signoff/pending`` is empty. The following stand open, each with its reason
in ``doc/plan.rst``:

* Two drawn mutants of the top survive the sign-off's runs (a counter carry
  that needs 2,097,152 events, and one that changes only a tile's
  ``res_busy`` pin). Two more are caught only by the project's own bench
  checks, and the tile's run leaves four.
* The tile checker runs in the project's own RTL and gate-level runs, not in
  the sign-off's, whose bench rules forbid a bound checker.
* The SRAMs have typical-only views, and the DRC deck checks a sample of
  windows.
