========
Releases
========

1.4 (under way)
===============

Release 1.4 mends the AXI4-Lite slave of every top and changes the compact derivative's
top in metal only. The 900 MHz engine carries the mend in its ECO on release 1.0's routed
top, beside release 1.1's stall counter, and the 1.1 GHz grade's top is laid out again from
the mended RTL. The compact top carries the mend and two changes to the ``status`` register
in metal only, on the base layers of release 1.3, as the level ``coulee_vtx_compact_eco``.
``doc/interface.rst`` gives every rule in full. The release is not yet signed off.

What changes
------------

In every top:

* A core reset alone closes the AXI4-Lite side whatever state power-up left. The readies
  are low from the fifth ``csr_clk`` edge after ``rst_n`` falls until the core is out of
  reset, no response comes without a transfer, and the side reopens by itself after
  ``rst_n`` rises.
* A transfer whose valids drop when ``csr_rst_n`` falls, in the cycle in which the readies
  are high, has no effect. The slave goes on from an accept state only with the valids
  still high at that edge.

In the compact top only:

* ``status`` bit 3, ``dropped``, is sticky. It is set by the same registered count pulse
  as counter 2 and cleared by the same registered clear, which is a core reset or a
  write of 1 to ``control.clear_counters``. When both come in one cycle the clear wins,
  so the bit reads 1 exactly when counter 2 is not 0, short of a 64-bit wrap.
* ``status.idle`` also needs the output stage to be empty, with no beat in its two-beat
  buffer and ``vtx_tvalid`` at 0. The reset record counts as a beat. After a core reset
  ``status`` reads 0x00000005 once the reset record is taken, and until then a cut write
  needs ``vtx_tready`` and answers SLVERR while the beat waits. While ``vtx_tready`` is
  held low, idle stays 0. Release 1.3 answers OKAY to such a write, so a driver that
  writes the cuts right after a core reset must first let the reset record be taken.

What is equal
-------------

The engine's top keeps every cell of release 1.0's routed top in its place, as release
1.1 did, and the ECO now also removes seven released gates of the slave's next-state
logic. Its outline, ports, pins and their order are release 1.1's, and so are the grade's,
whose top is laid out again in full. The tiles of all three builds are their releases'
and their views must equal those releases' digests.

Every cell of release 1.3's compact top keeps its master, place and orientation, and no
cell is added or removed. The base layers, the outline, the ports and pins with their
order, the clock tree, the clocks and modes, and the timing budget of every port are
release 1.3's, and so is the tile ``vtx_tile_compact``. The level is judged against the
compact top's limits. Release 1.3's compact top itself is not changed, and its build must
stay byte for byte equal to its release.

How the change is built
-----------------------

The mend stands as ``eco/csr/rtl.patch`` with three bench runs in ``eco/csr/tb.patch``,
which ``make eco-csr-sources`` applies on top of release 1.1's patched copy into
``build/eco-csr/src/``. The engine's ECO (``make eco-final``) and the grade's top
(``make GRADE=1100 top-final``) are built from that copy.

The compact top's RTL and bench changes stand as ``eco/compact/rtl.patch`` and
``eco/compact/tb.patch``, which make applies on top of the mended copy into
``build/eco-compact/src/`` (``make eco-compact-sources``). ``make GRADE=compact
spare-eco-final`` checks that release 1.3's compact top equals its digests, resynthesizes
the patched RTL, finds the registers that the patch changes, maps
``eco/compact/patch.txt`` onto the nearest free spares, proves the patched netlist equal
to the resynthesized one, routes the touched nets and compares every cell and GDS layer
with release 1.3. Its results stand in ``build/compact/coulee_vtx_metal_eco/``, and
``signoff/coulee_vtx_compact_eco.toml`` judges them, with ``[frozen]`` starting from
release 1.3's final DEF and goals that allow no cell to be added, removed, moved or
resized. ``make signoff SIGNOFF_GRADES=compact-eco`` runs the change, its sign-off, the
project's checks, the gate-level runs and the views.

The sign-off's bench check takes at most 12 runs. The engine's and the grade's sign-offs
run release 1.1's runs and the three runs of the mend, without ``throughput`` and
``sizes``. The compact top's runs ``workload``, ``errors``, ``idle_gap``, ``core_reset``,
``csr_reset``, ``registers``, ``core_reset_alone``, ``csr_reset_write`` and its four own
runs. Every run passes in ``make sim-csr-top`` and ``make sim-eco-compact-top``, which CI
runs with the sign-off's lock, design and bench checks of both changed copies
(``make ci-eco``, ``make ci-eco-compact``). ``core_reset_alone`` starts the design from a
random power-up state there, once for each of seeds 1 to 16.

Runs so far
-----------

The three changed tops were signed off in working-tree runs at commit ``822ade8``, run by
the scheduler as one job graph with the project's checks, the gate-level runs and the
views (``runs/csr-mend.rst``). Figures that involve the SRAMs are estimates.

============================== ================== ================== ==================
figure                         engine top         grade's top        compact top
============================== ================== ================== ==================
sign-off                       SIGNOFF PASS, 30   SIGNOFF PASS, 30   SIGNOFF PASS, 30
setup at SS                    +33.0 ps           +27.1 ps           +48.5 ps
hold at FF, SS                 +11.8, +41.2 ps    +14.6, +39.9 ps    +12.7, +47.7 ps
static drop, VDD and VSS       1.59%, 1.76%       1.94%, 2.05%       1.50%, 1.64%
power at TT with the tiles     131.8 mW           159.4 mW           130.5 mW
cells added, removed, moved    638, 7, 0          laid out again     0, 0, 0
flat timing, setup and hold    +22.5, +12.3 ps    +25.0, +14.0 ps    +25.7, +13.6 ps
views against the sign-off     0.0 ps apart       0.0 ps apart       0.0 ps apart
============================== ================== ================== ==================

The engine's first sign-off passed, but the project's clock-slew check found eight flops of
counter 8 at 80.9 ps on one x2 clock gate of the ECO. The ECO's clock gates are now x3, and
the worst clock pin is a released gate at 77.9 ps. The tiles' views beside the engine and
the grade equal releases 1.1's and 1.2's digests, and the rebuilt release 1.0 top that the
ECO starts from equals its digests.

The compact top's change uses 34 spares, 24 of them for the mend, and reroutes 76 nets,
with four neighbours moved by the router, on M1 to M7 and V1 to V6. V7, M8, V8 and M9 and
every cell are equal to release 1.3. Seven of the mend's cells sit 60 to 115 um from the
slave, because the two groups beside it hold too few spares of the types it needs.

No release run of all four builds from a clean clone has been made for release 1.4. The
scheduler's ``make signoff-plan`` predicts 4:44 on the machine that measured its job times
(``runs/release-schedule.rst``).

Open items
----------

* No release run of all four builds from a clean clone has been made.
* The top sign-offs peak at 44.6 to 46.6 GB of the machine's 47 GB at 4 jobs, so a top
  sign-off has little memory to spare, and nothing else may run beside its peak.
* ``csr_reset_read`` cannot fail at the ports, because an abandoned read has no effect that
  they show. ``spare-eco-bad`` has no case for the mend, and the metal-only stage does not
  fail on a slew over the limit in its own report.
* The control mutants of each changed top's sign-off are caught at exactly the 70% bar,
  with release 1.1's survivors.
* ``output_idle`` catches idle without the buffer-count term in one step of its 40-step
  sweep only, because the buffer holds a beat with ``vtx_tvalid`` at 0 for about one
  cycle. A change in the output stage's timing could lose that catch.
* In the first core cycle after a core reset, the idle register of the compact top can
  read 1 for one cycle before the reset record enters the buffer. No access can see it,
  because the AXI4-Lite side is still closed then, and the specification leaves it out.
* The released inverter that drove the old next value of ``access_read_data[3]`` in the
  compact top stays in place and now drives nothing, since no cell may be removed.
* Groups 28 and 29 of the compact top, beside the slave, have no free INV, NAND2, NOR2,
  OAI21 or XOR2 left for a later change.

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

How the derivative is built
---------------------------

``make GRADE=compact`` runs the released flow scripts into ``build/compact/`` with the
derivative's settings (``flow/settings/*_compact.tcl``): the tile's outline at 70% of
the released routed cell area, a placement density of 0.76, and the trees aimed at the
80 ps clock-path limit that the constraints add for it. The top takes its size from the
compact tile. A stage between the scan swap and placement (``flow/spares.tcl``) puts
groups of 13 RVT spare cells FIXED on a grid, gates tied low with their outputs open and
two scan flops on ``clk`` and the scan chains, and holds them by dont_touch. The levels
are judged from ``signoff/vtx_tile_compact.toml`` and ``signoff/coulee_vtx_compact.toml``.

``make check-spares`` checks the final layouts against the stage's manifest. No spare
may have moved, been resized or been removed, every input must be tied except a flop's
clock and scan pins, and no placement site may lie more than 16 um (tile) or 45 um (top)
from a group (``doc/plan.rst``, "The compact derivative", and
``runs/compact-first.rst``). The routed compact top is pictured in
``runs/coulee_vtx_compact_route.png``, beside the released one
(``runs/coulee_vtx_route.png``) and the grade's (``runs/coulee_vtx_1100_route.png``).

Figures
-------

The figures come from the whole sign-off runs of both levels (``make GRADE=compact``,
``THREADS=8``), recorded in ``runs/signoff.csv`` as ``vtx_tile_compact`` and
``coulee_vtx_compact``, and from the project's checks (``make GRADE=compact checks``),
on the layouts of commit ``b8058ea``, and the release run found them again.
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
(``make prove-counters``, ``make prove-busy``).

Mutants 24 and 94 change carries and a clear of the counters that need 2,097,152
events or 65,534 pairs, and 103 changes only a tile's ``res_busy`` pin. ``make
prove-counters`` proves counters 0 to 7 from any value and fails on 24 and 94, and
``make prove-busy`` proves on the tile that ``res_busy`` is high while a pair is in
flight and fails on 103 (``runs/counter-properties.rst``). A stronger rule, busy until
the last result beat is taken, did not finish within its 900 s budget at this release.
It has since been proved with the tile's datapath cut out, by k-induction in 2 s, and
``make prove-busy`` runs it with two broken tile copies that must fail it
(``runs/mutant-survivors.rst``). Of the other five survivors at the top, two hold a root
clock gate open and are caught only by the project's own bench checks, and three were
proved to change no output of their module. The proof of counter 8's latch starts at
the register block's count input, so the copy of the stream pins ahead of it is covered
by the benches and, for the first counted cycle after a core reset, by a bounded check
of the track input and register block together (``runs/counter-latch-proof.rst``).

Three items are the derivative's own:

* No change has yet been made on the spare cells, so the sign-off of a metal-only change,
  with ``[frozen]`` holding the base layers, has not been run on the derivative. Release
  1.4 is the first such change.
* The spare gates' outputs are open, so the sign-off's structure check finds no constant
  output on them, and an allow entry for them would match nothing and fail. The
  configurations therefore list none (``runs/compact-first.rst``).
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

How the grade is built
----------------------

``make GRADE=1100`` runs the released flow scripts into ``build/grade-1100/`` on the
patched copy of the sources. ``SPEED_GRADE`` chooses the constraints' period, and the
grade's settings files (``flow/settings/*_1100.tcl``) change only the tile's outline,
which is held to the released one, the tree's sink slew, and one held port buffer at the
top. The levels are judged from ``signoff/vtx_tile_1100.toml`` and
``signoff/coulee_vtx_1100.toml``. Synthesis against 909 ps gave most of the speed, and
recovery still put about 95% of the cells of each level on RVT
(``runs/grade-1100-first.rst``).

Figures
-------

The grade's figures come from the whole sign-off runs and the project's checks at
commit ``304d97a`` (``make signoff SIGNOFF_GRADES=1100 SIGNOFF_RECORD=1 THREADS=8``),
recorded in ``runs/signoff.csv`` as ``vtx_tile_1100`` and ``coulee_vtx_1100``. Those
that involve the SRAMs rest on their typical-only views and are estimates.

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
changes. Counter 8's high word can't become nonzero in simulation, so its high-word
latch is proved by a property check instead. ``make prove-counter`` proves by
k-induction, from any counter value, that a read of 0x60 latches the high word of the
value it returns and that 0x64 returns that word across clears and resets
(``runs/counter-latch-proof.rst``). The survivor proofs rerun from a checkout with
``make prove-mutants``, outside CI. Mutant 93, proved again on the patched track input
of 1.1, needs the reset held for 2 cycles, because the ECO's new flop has no reset.

The grade adds one item. The bound of ``rst_n`` into the ``csr_clk`` synchronizer stays
at the released 1,111 ps, because one core period of 909 ps, counted from the clock
edge with the input delay counted from the mean clock arrival, leaves the path no room
(``runs/grade-1100-first.rst``).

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

How the change is built
-----------------------

The RTL and the scripts that build release 1.0's databases stay as they are, so
``make`` rebuilds the released layouts, and the change stands as patches in ``eco/``.
``make signoff`` rebuilds both released levels, checks the rebuilt top against release
1.0's digests, synthesizes the patched RTL, extracts the logic that the change adds or
replaces (``flow/eco/extract_patch.py``), proves the patched netlist equal to the
resynthesized one, lays the patch out on the released database with every released
cell locked (``flow/eco/patch.tcl``), and signs off the tile and the changed top. No
port, pin or placed cell of 1.0 moved. The changed top gave SIGNOFF PASS with the
``[frozen]`` table and goals of ``signoff/coulee_vtx_eco.toml``, and every check of the
project's own passed on it (``runs/eco-1.1.rst``).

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

The sign-off's ``size`` check counts the synthesized cells without buffers and ties
(26,779 in the tile, 24,152 in the changed top) and fails a level only above 1.5 times
the ``cells`` setting of its locked limits. The changed top is 163 cells (0.7%) above
its planned 24,000 because counter 8 adds function. Its patched RTL synthesizes to 454
more cells than release 1.0's 23,709, and 444 of them are in the register block and the
track input, which hold the counter and its pin copies. No logic was removed or added to
bring the count back to the setting. ``doc/plan.rst`` ("Planned size") gives the counts
by unit.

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

The RTL was frozen at commit ``52e9c88``. The tile's outline of 145.26 x 72.63 um (2:1)
was sized from the growth of its first routed run, and the top's die of
430.70 x 331.02 um (1.30:1) has channels of at most 12 um. Later RTL changes need a
reason from a report, a review or a failing test.

A fresh clone of the release commit, placed beside the working checkout so that
the sign-off compares the locked limits, ran ``make signoff SIGNOFF_RELEASE=1
THREADS=8`` with an empty ``build/`` and an empty home folder. It built both
levels from the RTL to GDS, ran the whole sign-off of each under the release
bars, every check of the project's own and the gate-level engine runs with the
tile checker, and then wrote the hand-off views and timed them against the
sign-off. The run is recorded in ``runs/release-1.0.rst``. The sign-off judges
the two levels from ``signoff/vtx_tile.toml`` and ``signoff/coulee_vtx.toml``.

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

Closed figures are those of the routed databases, and recovered ones those of the
final layouts. A recovery stage on each routed database (``flow/recover.tcl``) moves
logic cells to RVT, or from SLVT to LVT, and SLVT clock cells to LVT, while 25 ps
(tile) or 40 ps (top) of setup and 12 ps of hold stay in hand. It cut the engine's
standard-cell leakage at TT from 153.4 to 90.1 uW (``runs/vt-recovery.rst``).

Open items
----------

``signoff/pending`` is empty. The following stand open, each with its reason
in ``doc/plan.rst``:

* Two drawn mutants of the top survive the sign-off's runs (a counter carry
  that needs 2,097,152 events, and one that changes only a tile's
  ``res_busy`` pin). Two more are caught only by the project's own bench
  checks, and the tile's run leaves four.
* The tile checker runs as a bound checker in the project's own RTL and
  gate-level runs (``make sim-tile``, ``make sim-top`` and ``make sim-gates``), not
  in the sign-off's, whose bench rules forbid reaching inside the design
  (``runs/tile-checker.rst``).
* The SRAMs have typical-only views, so every figure through them is an
  estimate, and the DRC deck checks a sample of windows (``doc/integration.rst``,
  "Known limits").
