============================
COULEE-VTX integration notes
============================

COULEE-VTX is one of the vertex-fit engines of the trigger co-processor. You
place it as one hard macro, ``coulee_vtx``, which contains eight instances of
the hard fit tile ``vtx_tile``, eight SRAMs and the top's own logic. These notes
give what you need to place, supply, clock, close and test it. The ports and
registers are specified in ``doc/interface.rst``, and the structure, floorplan
and budgets in ``doc/plan.rst``.

These notes describe the 900 MHz engine of release 1.1, commit ``bc642aa``, which adds
counter 8 to the engine by an ECO on release 1.0's routed top (`Changes in release
1.1`_), its 1.1 GHz grade of release 1.2 (`The 1.1 GHz grade`_), and the compact
derivative of release 1.3, commit ``ab5f6f3`` (`The compact derivative`_). Release 1.4,
which mends the AXI4-Lite slave of every top and changes the compact top in metal only,
is not yet released and is described under `Changes in release 1.4`_. At 900 MHz the tile is release 1.0's. A fresh clone of
release 1.3 passed ``make signoff SIGNOFF_RELEASE=1`` at every level of the three builds
with every project check, and rebuilt the 900 MHz engine and the grade with views equal
to their releases' (``runs/release-1.3.rst``, ``doc/releases.rst``). Each figure below
names the run or check that gave it, and the top's figures are those of the changed top.
Figures that rest on the SRAMs' typical-only views are marked as estimates.

Changes in release 1.1
======================

The outline, the pins and their order, the supply straps and every placed cell
of release 1.0 are unchanged, and nothing that you connect to changes. Inside,
``trk_tvalid`` drives one more flop, the copy from which the stall count is
formed, and the engine holds 595 more cells (105 flops, 11 clock gates, 375
gates of logic and 104 buffers) in the free rows around the register block.

At the registers, counter 8 counts the core cycles in which a beat is offered
on the track stream and not taken. Read it at 0x60 (the low word, which latches
the high word) and 0x64. ``control.clear_counters`` clears it with counters 0
to 7, and release 1.0 answers SLVERR at both addresses. ``doc/interface.rst``
gives the counter's rules around reads, clears and resets.

The views of the engine below are those of the changed top. The chain that
holds the new flops is 105 flops longer (`Scan`_), and the clock tree's
insertion and skew changed by a few picoseconds (`Clocks and resets`_).

The 1.1 GHz grade
=================

The grade is the same engine with ``clk`` at 909 ps, laid out again inside the same
outlines. Every port, pin position, pin layer and pin order, the outline, the supply
straps and bump points of `Supply`_, the register map and the scan ports are those of
the 900 MHz engine, so the grade takes its place in your floorplan unchanged. What
differs is its clock, its timing views and what lies inside.

* Clock ``clk`` at 909 ps in ``func``, with the uncertainties of `Clocks and resets`_.
  ``csr_clk`` stays at 450 MHz, scan shift at 100 MHz, and the port delays of
  `Timing at the ports`_ keep their values.
* Views from ``make GRADE=1100 views`` in ``build/grade-1100/views/``, with their own
  manifest. Use them, not the 900 MHz views, for the grade.
* The grade's constraints limit the clock-path transition to 80 ps. The worst
  clock-tree pin reads 66.1 ps at SS (``make GRADE=1100 check-clock-slew``).
* The bound of ``rst_n`` into the ``csr_clk`` synchronizer stays at 1,111 ps, as at
  900 MHz.
* The chains keep their ports and clocks, but their order and lengths differ
  (8,662 flops on chains 0 to 7, 8,669 on chain 8 and 97 on chain 9, 95,478 bits in
  all, from ``make GRADE=1100 check-scan-shift``).

The grade's figures, from its whole sign-off runs and ``make GRADE=1100 checks``, are
the following. Figures that rest on the SRAMs' typical-only views are estimates.

=============================== ============================ =======================
figure                          grade                        900 MHz
=============================== ============================ =======================
clock insertion, skew at SS     403.3 ps, 48.6 ps            424.4 ps, 49.5 ps
clock insertion, skew at FF     257.4 ps, 42.6 ps            269.6 ps, 37.6 ps
setup at SS, sign-off, flat     +27.9 ps, +25.0 ps           +35.3 ps, +25.1 ps
hold at FF, sign-off, flat      +14.4 ps, +14.0 ps           +11.2 ps, +11.7 ps
power at TT, ``workload`` run   159.4 mW (estimate)          131.6 mW (estimate)
static drop, top and tile       1.94% and 0.34%              1.76% and 0.35%
drop limits, top and tile       2.4% and 0.6%                2% and 1%
idle over sustained power       7.09%                        7.33%
=============================== ============================ =======================

The grade's power and current rise with its clock, and each SRAM is taken at 3.7 mW
in its drop analysis. Both grades leave part of the 3% drop unused, so the same bumps
serve either.

The compact derivative
======================

The compact derivative of release 1.3 is the 900 MHz engine with release 1.1's function,
laid out again on smaller outlines, with spare cells at both levels for later changes in
metal only. Its levels are ``vtx_tile_compact`` and ``coulee_vtx_compact``, which
``make GRADE=compact`` builds into ``build/compact/``. The clocks and uncertainties of
`Clocks and resets`_, the port delays of `Timing at the ports`_, the register map, the
scan ports, the metal stack and the supply layers are those of the 900 MHz engine, and
the rest of these notes applies to the derivative where this section does not replace
it. Place the compact engine in R0, as the 900 MHz engine.

Outline and area
----------------

================== ====================== ====================== ==============
level              900 MHz engine         compact derivative     area limit
================== ====================== ====================== ==============
``coulee_vtx``     430.704 x 331.02 um,   405.648 x 306.18 um,   125,000 um2
                   142,572 um2            124,201 um2
``vtx_tile``       145.26 x 72.63 um,     132.84 x 66.42 um,     9,000 um2
                   10,550.2 um2           8,823.2 um2
================== ====================== ====================== ==============

The core lies 1.08 um inside each edge at both levels (final DEF files). The compact
abstract obstructs every layer from M1 to M9 over its whole outline, as the released one
does.

Pins of the compact top
-----------------------

The 386 signal pins keep their edges and layers, and each edge keeps release 1.1's order
except that ``clk`` and ``rst_n`` move on the west edge. The tables give the pin centers
in um from the compact engine's lower-left corner, read from its final DEF
(``build/compact/coulee_vtx/final/coulee_vtx.def``). Bits run in ascending order with the
coordinate, and the layers alternate as in `Pins`_.

West edge (x = 0), pitch about 2.0 um. The stream pins keep their released positions.
``clk`` and ``rst_n`` stand at the height of the middle channel, as in the released top.
In the shorter top that height falls among lower bits of ``trk_tdata``. ``clk`` is on the
M4 track next to ``trk_tdata[74]``, with centers 0.048 um apart, and ``rst_n`` is 0.064 um
from ``trk_tdata[75]`` on M6.

======================== ========================== ========= =========
pins                     layer                      y from    y to
======================== ========================== ========= =========
``trk_tdata[73:0]``      M4 even bits, M6 odd bits  6.40      150.10
``clk``                  M4                         152.08
``trk_tdata[75:74]``     M6, M4                     152.12    154.00
``rst_n``                M6                         154.06
``trk_tdata[127:76]``    M4 even bits, M6 odd bits  156.01    256.40
``trk_tvalid``           M4                         258.35
``trk_tlast``            M6                         260.30
``trk_tready``           M4                         262.28
======================== ========================== ========= =========

In release 1.1 ``clk`` follows ``trk_tdata[80]`` and ``rst_n`` follows ``trk_tdata[81]``.
The ``[frozen]`` table in ``signoff/coulee_vtx_compact.toml`` therefore holds the compact
top's ports to release 1.1's, but not its pin order.

East edge (x = 405.648), pitch about 1.6 um:

======================== ========================== ========= =========
pins                     layer                      y from    y to
======================== ========================== ========= =========
``vtx_tdata[127:0]``     M4 even bits, M6 odd bits  51.52     251.66
``vtx_tvalid``           M4                         253.21
``vtx_tlast``            M6                         254.80
``vtx_tready``           M4                         256.38
======================== ========================== ========= =========

North edge (y = 306.18). Every pin stands at its released x, from ``csr_clk`` at 3.47 um
to ``csr_rvalid`` at 76.94 um, as the table of `Pins`_ gives.

South edge (y = 0). The test and register chain pins keep their released x, and the tile
chain pairs close up with the narrower tile columns.

=================================================================== ======== ========
pins, west to east                                                  x from   x to
=================================================================== ======== ========
``scan_in[9]``, ``scan_out[9]``                                     10.00    23.76
``scan_en``, ``test_mode``                                          36.49    48.14
``scan_in[8]``, ``scan_out[8]``                                     59.82    71.50
``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7, pairs 38.4 um apart 86.94    375.31
=================================================================== ======== ========

Pins of the compact tile
------------------------

The tile's 213 signal pins lie on its south edge on M5, in release 1.0's order, which the
tile's ``[frozen]`` table holds. The groups close up toward the west end of the edge
(``build/compact/vtx_tile/final/vtx_tile.def``):

========================================================== ========== ======== ========
pins, west to east                                         pitch (um) x from   x to
========================================================== ========== ======== ========
``feed_data[127:0]``                                       0.42       2.22     55.40
``feed_tag[31:0]``                                         0.42       55.84    68.84
``feed_valid``, ``feed_cfg``, ``feed_last``,               0.43       69.23    70.52
``feed_credit``
``rst_n``, ``clk``, ``test_mode``, ``scan_en``             2.16       71.77    78.25
``res_ready``, ``res_valid``, ``res_last``, ``res_pass``,  1.14       79.88    84.44
``res_busy``
``res_data[31:0]``                                         1.15       85.60    121.12
``scan_in[3:0]``, ``scan_out[3:0]``                        1.15       122.27   130.28
========================================================== ========== ======== ========

Supply of the compact engine
----------------------------

The supply pins are again vertical M9 straps 1.6 um wide, 12.5 um apart with the two
rails interleaved, and they run from y = 1.07 um to 305.11 um.

====== ======== ==================================================
rail   straps   strap centers (um)
====== ======== ==================================================
VDD    32       x = 9.33 + 12.5 k, k = 0 to 31
VSS    33       x = 3.08 + 12.5 k, k = 0 to 32
====== ======== ==================================================

The bumps keep the pitch, pad and feed points of `Supply`_, a 16 um bump every 50 um
along every fourth strap of each rail. Fewer bumps fit on the smaller die, and the VDD
array starts on its third strap, so that both arrays stand centered across the die.
The VSS array therefore lies 6.25 um west of the VDD array and 25 um north of it.

====== ======== ================================== ==================================
rail   bumps    columns (x, um)                    rows (y, um)
====== ======== ================================== ==================================
VDD    48       34.33 to 384.33, every 50          15 to 265, every 50
VSS    48       28.08 to 378.08, every 50          40 to 290, every 50
====== ======== ================================== ==================================

The points are listed under the generated ``[power]`` block of
``signoff/coulee_vtx_compact.toml``, which ``make power-sources`` writes from
``flow/settings/coulee_vtx_compact_bumps.tcl`` and the compact top's grid. Counted from
the west edge as on the released die, the VDD columns would end 46 um short of the east
edge, and the sign-off's drop check read 2.39% on VDD with them at the collector's
SRAMs. Inside, each tile has 12 M6 supply pins of each rail across its whole width,
5.4 um apart (VDD centers at y = 1.98 + 5.4 k and VSS at y = 1.59 + 5.4 k, k = 0
to 11), fed where the top's M7 straps, 10.8 um apart, cross them.

The whole sign-off runs give the following static drops at 0.7 V with these bumps. The
top's worst points on both rails lie at the collector's tag queue SRAM near the east edge.
The top's figures rest on the SRAM loads and are estimates.

======================= ============ ==================== ====================
level                   limit        VDD                  VSS
======================= ============ ==================== ====================
``coulee_vtx_compact``  2%           1.50% (10.5 mV)      1.64% (11.5 mV)
``vtx_tile_compact``    1%           0.28% (1.94 mV)      0.30% (2.10 mV)
both levels             3%           1.78% (12.4 mV)      1.94% (13.6 mV)
left of 3%                           1.22% (8.6 mV)       1.06% (7.4 mV)
======================= ============ ==================== ====================

Views of the compact engine
---------------------------

``make GRADE=compact views`` writes the derivative's views into
``build/compact/views/<level>/``, with the files and the manifest of `Views`_. Use them,
not the 900 MHz views, for the derivative. Its LEF gives the compact outline and pins,
and its netlist holds the spare cells and the scan chains with the spare flops. Each
view, timed alone by ``make GRADE=compact check-views``, gives the slacks of the sign-off
within 0.0 ps.

Clocks, timing and test
-----------------------

``make GRADE=compact check-clock-insertion`` measures the core clock of both routed levels
flat, from the ``clk`` pin to 78,427 register and SRAM clock pins, 454 of them those of
the spare flops. The figures are estimates for the reason given in `Clocks and resets`_.

======= ============== ========== =====================================
corner  insertion      skew       mean arrival at the port registers
======= ============== ========== =====================================
SS      381.7 ps       42.9 ps    347.2 ps
FF      236.3 ps       29.4 ps    214.2 ps
======= ============== ========== =====================================

The mean arrivals come from the whole sign-off run of the compact top, over its 416 port
registers on ``clk``. Every port delay counts from that mean, so balance your ``clk``
branch to the engine against it. At the 84 AXI4-Lite port registers the sign-off reads a
mean ``csr_clk`` arrival of 108.1 ps at SS and 62.0 ps at FF, with 5.7 ps of skew among
them at SS. The derivative's constraints limit the clock-path transition to 80 ps, and
the worst clock-tree pin of both levels reads 71.2 ps at SS (``make GRADE=compact
check-clock-slew``).

The port budgets are those of `Timing at the ports`_. The worst slacks are the following.
The sign-off times the top with the tile's views, and ``make GRADE=compact
check-flat-timing`` reads both routed levels flat. Paths through the SRAMs are estimates.

====== ===================== ===================== =====================
mode   figure                sign-off              flat check
====== ===================== ===================== =====================
func   setup at SS           +48.5 ps              +25.7 ps
func   hold at FF            +12.7 ps              +13.6 ps
shift  setup at SS           +717.5 ps             +718.4 ps
shift  hold at SS            +47.7 ps              +44.2 ps
shift  hold at FF            +12.7 ps              +13.6 ps
====== ===================== ===================== =====================

The ten chains keep their ports, clocks and split between ``clk`` and ``csr_clk``. The
48 spare flops of each tile and the 70 of the top lengthen the ``clk`` chains, and each
tile's four chains are 2,149, 2,149, 2,149 and 2,148 flops long. ``make GRADE=compact
check-scan-shift`` shifts a pattern through every chain of the final netlist at 100 MHz
and compares 95,944 bits. A full load takes 8,715
shift cycles, 87.2 us.

============== ==================== ===============
chains         length (flops)       clock
============== ==================== ===============
0 to 7         8,713 each           ``clk``
8              8,715                ``clk``
9              97                   ``csr_clk``
============== ==================== ===============

Power of the compact engine
---------------------------

The shares of threshold voltages and the TT leakage follow the definitions of
`Power and threshold voltages`_, from the recovery stage's reports and
``make GRADE=compact check-vt``, ``check-leakage-closed`` and ``check-leakage``. The
compact top was closed and recovered in its own layout run, so both of its columns are
the derivative's.

=========================== ============ ============ ============ ============
level                       ``vtx_tile``              ``coulee_vtx``
--------------------------- ------------------------- -------------------------
figure                      closed       recovered    closed       recovered
=========================== ============ ============ ============ ============
RVT                         94.4%        96.1%        90.2%        97.2%
LVT                         4.7%         3.7%         6.1%         2.7%
SLVT                        0.9%         0.2%         3.7%         0.0%
TT leakage, standard cells  15.6 uW      9.1 uW       29.8 uW      9.5 uW
=========================== ============ ============ ============ ============

The standard cells of the whole compact engine, eight tiles and the top, leak 82.5 uW
after recovery and 154.2 uW before it, and the SRAMs add the estimate of
`Power and threshold voltages`_.

The current follows the method of `Current`_. The standard-cell figures of the sustained
run and the idle interval come from ``make GRADE=compact check-idle-ratio``, and the last
row is the sign-off's power figure of the whole run, with each tile at the 10.01 mW of its
own sign-off run and 6.0 mW for the top's cells. All totals are estimates.

======================= ============== ========= ============== ==============
interval                standard cells SRAMs     total          current
======================= ============== ========= ============== ==============
sustained run           77.6 mW        44.4 mW   122.0 mW       174 mA
idle interval           5.7 mW         44.4 mW   50.1 mW        72 mA
whole ``workload`` run  86.1 mW        44.4 mW   130.5 mW       186 mA
======================= ============== ========= ============== ==============

The idle interval is 7.39% of the sustained run for the standard cells, against the
limit of 15%.

Spare cells
-----------

Both levels carry groups of spare cells for a later change in metal only. A group holds
13 RVT cells side by side in one row, 6.264 um wide, each named ``spare_gNN_<kind>``,
where NN is the group's number from 00.

=================== ==================================== =================
cell                kinds                                use
=================== ==================================== =================
``INVx1``           ``inv0``, ``inv1``                   gate
``NAND2x1``         ``nand0``, ``nand1``                 gate
``NOR2x1``          ``nor0``, ``nor1``                   gate
``AOI21x1``         ``aoi``                              gate
``OAI21x1``         ``oai``                              gate
``XOR2x1``          ``xor``                              gate
``BUFx2``           ``buf``                              gate
``SDFHx1``          ``flop0``, ``flop1``                 scan flop
``TIELOx1``         ``tie``                              tie, net
                                                         ``spare_gNN_low``
=================== ==================================== =================

Each group stands on the free stretch of row nearest to a point of a grid over the core.
Groups are numbered from the south-west corner, west to east and then row by row to the
north. At the top a grid point on a macro or its halo moves to the nearest free stretch.

====================== ======== ============ ======================= ===============
level                  groups   spare cells  grid, step (um)         farthest site
====================== ======== ============ ======================= ===============
``vtx_tile_compact``   24       312          6 x 4, 21.78 x 16.07    11.1 um
``coulee_vtx_compact`` 35       455          7 x 5, 57.64 x 60.80    41.6 um
====================== ======== ============ ======================= ===============

The farthest site is the distance from the farthest placement site to the nearest group's
outline, as ``make GRADE=compact check-spares`` measures it in the final layouts. Each
level's manifest, ``build/compact/<level>/reports/spares.rpt``, gives every spare cell's
group, name, master, lower-left corner in um and orientation, and the check holds the
final layout and netlist to it.

Every gate input and each flop's D are tied to the group's TIELO output, the net
``spare_gNN_low``, and the gate outputs are left open. A spare flop's CLK is on its
level's ``clk`` tree, its SE on ``scan_en``, and its SI and QN are stitched into a scan
chain, so it loads the tree and shifts with the chains in test. Every spare cell is
placed FIXED. The gates and ties carry dont_touch from the spare stage on, and the flops
from after the clock tree, so that no later step of the layout resizes, moves or removes
them.

To make a change in metal only:

1. Take the groups nearest to the logic that you change from the manifest. Within one
   group's reach a change can use up to 10 gates and 2 flops.
2. Disconnect ``spare_gNN_low`` from the inputs that the change needs, and connect those
   inputs and the cell's output to the logic in metal and vias. Inputs that you do not
   need stay on the tie. A spare flop keeps its CLK, SE and SI, and its output is QN,
   which also drives the scan path to the next flop of its chain.
3. Keep every cell in its place, fill included, so that the base layers are unchanged.
   The sign-off of such a change holds this with ``[frozen]`` and
   ``keep = ["base_layers"]``, starting from the released final layout.

Changes in release 1.4
======================

Release 1.4 mends the AXI4-Lite slave of every top and changes the compact derivative's
top in metal only, on its spare cells, as the level ``coulee_vtx_compact_eco``
(``doc/releases.rst``, ``runs/csr-mend.rst``). It is not yet signed off as a release.

In every top a core reset alone now closes the AXI4-Lite side whatever state power-up
left, and a transfer whose valids drop when ``csr_rst_n`` falls, in the cycle in which the
readies are high, has no effect (``doc/interface.rst``, "Core reset alone" and "AXI4-Lite
reset alone"). Nothing that you connect to changes. The 900 MHz engine's ECO on release
1.0's routed top carries the mend beside the stall counter, so its cells and their places
outside the ECO stay release 1.0's, and the 1.1 GHz grade's top is laid out again at the
same outline and pins. Take both tops' Liberty views, SPEF, netlists and GDS anew.

In the compact top, two rules of ``status`` also change (``doc/interface.rst``):

* Bit 3, ``dropped``, reads 1 while counter 2 is not 0. It is set with counter 2's count
  of a dropped track and cleared with counter 2, by a core reset or a write of 1 to
  ``control.clear_counters``, and a clear in the same cycle as a count wins.
* ``idle`` also waits for the output stage to be empty, with no beat in its two-beat
  buffer and ``vtx_tvalid`` at 0. The reset record counts as a beat.

After a core reset you must let the reset record leave on the output stream before you
write the cuts. Until ``vtx_tready`` takes it, a ``status`` read returns 0x00000004 and a
cut write answers SLVERR, and once it has been taken ``status`` reads 0x00000005. While
``vtx_tready`` is held low, ``idle`` stays 0. Release 1.3 answers OKAY to such a write.

The change wires 34 spare cells into the logic, 24 of them for the slave's mend, and
reroutes 76 nets, with four neighbours moved by the router. Against release 1.3's compact
engine:

====================================================== ===================================
item                                                   release 1.4
====================================================== ===================================
cells with their masters, places and orientations,     equal, no cell added, removed,
fill included                                          moved or resized
base layers                                            equal
M1 to M7 and V1 to V6 (GDS layers 19/0 to 70/0)        changed
V7, M8, V8 and M9, with the supply straps              equal
outline, ports, pins, pin order                        equal
clock tree, clocks, modes and port budgets             equal
scan chains                                            equal lengths (8,713 on chains 0 to
                                                       7, 8,715 on chain 8, 97 on chain 9)
top's GDS and netlist                                  changed
top's LEF                                              equal
top's Liberty views, SPEF and resolved SDC             taken from the changed database
tile ``vtx_tile_compact`` and all its views            equal
====================================================== ===================================

To take release 1.4:

1. Replace the compact top's GDS and netlist with those of the changed top
   (``build/compact/coulee_vtx_metal_eco/final/``). Only the masks of M1 to M7 and V1 to
   V6 must be made again, and the base-layer masks are release 1.3's.
2. Keep the compact top's LEF and your floorplan, supply and clock of release 1.3.
3. Time the top with views of the changed database, not with release 1.3's. They are
   written from the level's sign-off run, whose parasitics they take, into
   ``build/compact/views-metal-eco/`` by
   ``make GRADE=compact TOP_RESULT_DIR=build/compact/coulee_vtx_metal_eco views``. The
   tile's views beside it equal release 1.3's.
4. Make your test patterns from the changed netlist. The spare flop that holds
   ``dropped`` stays on its chain, and the chains keep their lengths.
5. Change your driver so that it writes the cuts after a core reset only once the reset
   record has been taken.

The project's checks on the changed top give the same flat timing as release 1.3, +25.7 ps
of setup and +13.6 ps of hold, 382.2 ps of clock insertion with 42.9 ps of skew at SS
(381.7 and 42.9 ps in release 1.3), and 71.2 ps at the worst clock-tree pin, as before.
Its sign-off gives +48.5 ps of setup at SS and +12.7 ps of hold at FF, a static drop of
1.50% on VDD and 1.64% on VSS, and 130.5 mW on the workload at TT with the tiles (an
estimate), each equal to release 1.3's within 0.1 ps, 0.01 points or 0.1 mW. The views of
the changed top time within 0.0 ps of that run.

Views
=====

``make views`` writes the hand-off views of each level into
``build/views/<level>/``. You need those of ``coulee_vtx``. The tile's views
serve only a flat analysis of the engine.

================================= =======================================================
file                              content
================================= =======================================================
``<level>.lef``                   abstract with the outline, pins and blockages
``<level>_<corner>.lib``          timing model on the extracted wires at SS, TT or FF
``<level>.<mode>.<corner>.sdc``   constraints of ``func`` or ``shift`` at one corner,
                                  every value resolved
``<level>.gds``                   layout, merged with the kit's cells and the tile's layout
``<level>.v``                     routed netlist with the scan chains
``<level>_<corner>.spef``         parasitics of the routed level, as the sign-off
                                  extracted them
================================= =======================================================

Each SDC file gives every port delay as a number on ``-clock``, counted from the
clock's arrival at that corner's reference register. Read the file of your analysis
corner with propagated clocks. It names no internal pin and needs no procedure of the
sign-off. The kit's clock gate cells make their falling clock arc conditional on
``(ENA) + (!ENA * SE)``. With that condition OpenSTA leaves most endpoints of the shift
mode unconstrained, so the sign-off and ``make check-views`` time the gates on run-time
copies of the register libraries without it, and your timer needs the same.

``build/views/MANIFEST`` gives the commit, each level's sign-off verdict and the
size and SHA-256 checksum of every view. SS (0.63 V, 100 C) is the setup corner
and FF the hold corner, and TT serves power and leakage.

The kit has one set of extraction rules, with no corner of its own for the wires.
The SS, TT and FF parasitic files of a level are therefore the same file, and
their checksums in the manifest are equal. The corners differ only in the cell
libraries and in the SRAM derates of the constraints.

Outline and placement
=====================

The engine is 430.704 um wide and 331.02 um high, with its core 1.08 um inside
each edge (final DEF of the whole sign-off run). The outline is fixed. Place the
engine in R0 with its west edge toward the track-fit block. The abstract
declares no symmetry, so no other orientation is allowed, and the bump pattern
below assumes R0.

The abstract obstructs every routing layer from M1 to M9 over the whole outline,
because the engine routes its signals on M2 to M7 and its supply mesh on M8 and
M9. You reach only its pins, and none of your wires may cross the engine below
the bump layer.

Pins
====

The 386 signal pins lie on the four edges, each pin at the die edge. The tables
give the pin centers in um from the engine's lower-left corner, read from the
final DEF. Bits run in ascending order with the coordinate, bit 0 nearest the
origin.

West edge (x = 0), pitch about 2.0 um:

======================== ========================== ========= =========
pins                     layer                      y from    y to
======================== ========================== ========= =========
``trk_tdata[80:0]``      M4 even bits, M6 odd bits  6.40      163.88
``clk``                  M4                         164.51
``trk_tdata[81]``        M6                         165.84
``rst_n``                M6                         166.48
``trk_tdata[127:82]``    M4 even bits, M6 odd bits  167.82    256.40
``trk_tvalid``           M4                         258.35
``trk_tlast``            M6                         260.30
``trk_tready``           M4                         262.28
======================== ========================== ========= =========

East edge (x = 430.704), pitch about 1.6 um:

======================== ========================== ========= =========
pins                     layer                      y from    y to
======================== ========================== ========= =========
``vtx_tdata[127:0]``     M4 even bits, M6 odd bits  62.32     264.02
``vtx_tvalid``           M4                         265.60
``vtx_tlast``            M6                         267.22
``vtx_tready``           M4                         268.81
======================== ========================== ========= =========

North edge (y = 331.02), pitch about 0.75 um. The layers alternate from pin to
pin, M5 first at ``csr_clk``.

=============== ============================================================ ======== ========
group           pins, west to east                                           x from   x to
=============== ============================================================ ======== ========
clock, reset    ``csr_clk``, ``csr_rst_n``                                   3.47     4.18
write address   ``csr_awaddr[7:0]``, ``csr_awready``, ``csr_awvalid``        4.96     11.60
write data      ``csr_wdata[31:0]``, ``csr_wready``, ``csr_wstrb[3:0]``,     12.35    39.82
                ``csr_wvalid``
write response  ``csr_bready``, ``csr_bresp[1:0]``, ``csr_bvalid``           40.57    42.83
read address    ``csr_araddr[7:0]``, ``csr_arready``, ``csr_arvalid``        43.55    50.26
read data       ``csr_rdata[31:0]``, ``csr_rready``, ``csr_rresp[1:0]``,     50.99    76.94
                ``csr_rvalid``
=============== ============================================================ ======== ========

South edge (y = 0). Every ``scan_in`` pin and ``scan_en`` are on M5, and every
``scan_out`` pin and ``test_mode`` on M7.

=================================================================== ======== ========
pins, west to east                                                  x from   x to
=================================================================== ======== ========
``scan_in[9]``, ``scan_out[9]``                                     10.00    23.76
``scan_en``, ``test_mode``                                          36.49    48.14
``scan_in[8]``, ``scan_out[8]``                                     59.82    71.50
``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7, pairs 41.6 um apart 87.71    399.57
=================================================================== ======== ========

Supply
======

The supply pins are ``VDD`` and ``VSS``, each a set of vertical M9 straps 1.6 um
wide that run from y = 1.07 um to 329.95 um. The straps of each rail stand
12.5 um apart, and the two rails interleave.

====== ======== ==================================================
rail   straps   strap centers (um)
====== ======== ==================================================
VDD    34       x = 9.33 + 12.5 k, k = 0 to 33
VSS    35       x = 3.08 + 12.5 k, k = 0 to 34
====== ======== ==================================================

The sign-off feeds each rail from a bump array on its M9 straps, and the static
drop below holds for that pattern. Place your bumps at these points, or closer
together on the same straps. Each rail has a 16 um bump every 50 um along every
fourth strap of its own. The VSS array is offset by 18.75 um across and 25 um
along, as the table gives. A bump is taken to feed its strap at three points,
at its center and 8 um to either side.

====== ======== ================================== ==================================
rail   bumps    columns (x, um)                    rows (y, um)
====== ======== ================================== ==================================
VDD    63       9.33 to 409.33, every 50           15 to 315, every 50
VSS    54       28.08 to 428.08, every 50          40 to 290, every 50
====== ======== ================================== ==================================

The points are listed under ``[power]`` in ``signoff/coulee_vtx.toml``, and the
grid settings that set them under "Power grid" in
``flow/settings/coulee_vtx.tcl``.

Current
-------

The current of each rail is the power at TT divided by 0.7 V, and ``VSS``
returns what ``VDD`` supplies. The standard-cell figures come from
``make check-idle-ratio``, which reads both routed levels flat with their
parasitics in the top bench's ``workload`` run, the middle 4,444 ns of the
sustained run against the idle interval. The SRAMs are taken at their figure in
the whole sign-off run in both intervals, because their clocks are not gated.
That figure is 44.4 mW, 20.4 mW from their typical-only views and 3 mW each from
``power.macro_mw``, so it is an estimate.

======================= ============== ========= ============== ==============
interval                standard cells SRAMs     total          current
======================= ============== ========= ============== ==============
sustained run           78.7 mW        44.4 mW   123.1 mW       176 mA
idle interval           5.7 mW         44.4 mW   50.1 mW        72 mA
whole ``workload`` run  87.2 mW        44.4 mW   131.6 mW       188 mA
======================= ============== ========= ============== ==============

The last row is the sign-off's power figure of the whole run, with each tile
counted at the 10.16 mW of its own sign-off run and 6.0 mW for the top's cells.
All three totals are estimates. The idle interval is 7.24% of the sustained
run for the standard cells, against the limit of 15%.

Static drop
-----------

The drop limit of 3% per rail is split into 2% at the top and 1% inside each
tile, and the two add. The whole sign-off runs give the following static drops
at 0.7 V. The top is fed at the bump points, and each tile at the points where
the top's M7 straps cross its M6 supply pins. The top's figures rest on the
SRAM loads and are estimates.

======================= ============ ==================== ====================
level                   limit        VDD                  VSS
======================= ============ ==================== ====================
``coulee_vtx``          2%           1.59% (11.1 mV)      1.76% (12.3 mV)
``vtx_tile``            1%           0.35% (2.45 mV)      0.34% (2.35 mV)
both levels             3%           1.94% (13.6 mV)      2.10% (14.7 mV)
left of 3%                           1.06% (7.4 mV)       0.90% (6.3 mV)
======================= ============ ==================== ====================

The worst points of the two levels lie in different places, so their sum is
pessimistic. The 3% assumes ideal supplies at the bump points, so the drop in
your bumps and grid above M9 comes on top of these figures. The last row is the
part of the 3% that the engine leaves unused.

Clocks and resets
=================

============== ========================== ===============================
port           ``func``                   ``shift``
============== ========================== ===============================
``clk``        900 MHz (1.111 ns)         100 MHz
``csr_clk``    450 MHz (2.222 ns),        100 MHz
               asynchronous to ``clk``
============== ========================== ===============================

The clock uncertainty is 33 ps on ``clk`` and 67 ps on ``csr_clk`` for setup, and
8 ps on both for hold.

``make check-clock-insertion`` reads both routed levels flat with their
parasitics and measures the core clock, without derates, from the ``clk`` pin to
all 77,973 register and SRAM clock pins. The limits are 600 ps of insertion and 100 ps of
skew. At both corners the latest sink is an SRAM clock pin, whose load comes
from the SRAMs' typical-only views, so the figures are estimates.

======= ============== ========== =====================================
corner  insertion      skew       mean arrival at the port registers
======= ============== ========== =====================================
SS      424.4 ps       49.5 ps    392.3 ps
FF      269.6 ps       37.6 ps    252.4 ps
======= ============== ========== =====================================

The mean arrivals come from the whole sign-off run of the changed top, over its
port registers on ``clk``. Every port delay of the engine counts from that mean, so balance your
``clk`` branch to the engine against it. ``csr_clk`` has a short tree of its
own, and the sign-off reads a mean arrival of 87.3 ps at SS and 50.0 ps at FF
at its 84 AXI4-Lite port registers, with 3.8 ps of skew among them at SS.

Both resets are active low and may be asserted asynchronously. Hold ``rst_n``
low for at least 64 ``clk`` cycles and ``csr_rst_n`` for at least 4 ``csr_clk``
cycles, with the clocks running. The two resets are independent, and either
may be asserted alone or with the other in any order. After ``rst_n`` rises,
the AXI4-Lite port raises the ready of a waiting transfer at most 48 ``clk``
cycles plus 3 ``csr_clk`` cycles later (54 ``clk`` cycles at 900 MHz, 56 at the
1.1 GHz grade). The port raises a ready only in answer to a valid, so present
the transfer and wait for its ready rather than counting cycles.

Timing at the ports
===================

The engine is closed against the external delays below, each counted from the
mean clock arrival at its port registers, with a ``BUFx4_ASAP7_75t_R`` driving
every input and 10 fF on every output. Every output comes straight from a
flop, and every input is registered at once.

============================ ============ ==========================
ports                        mode         delay outside, each way
============================ ============ ==========================
``trk_*``                    ``func``     445 ps
``vtx_*``                    ``func``     500 ps
``csr_*``                    ``func``     1,100 ps
``scan_*``, ``test_mode``    ``func``     445 ps
every port                   ``shift``    3,000 ps
============================ ============ ==========================

The worst slacks are the following. The sign-off times the top with the tile's
views, and ``make check-flat-timing`` reads both routed levels flat. Paths
through the SRAMs use their typical views derated by 10% and are estimates.

====== ===================== ===================== =====================
mode   figure                sign-off              flat check
====== ===================== ===================== =====================
func   setup at SS           +35.3 ps              +25.1 ps
func   hold at FF            +11.2 ps              +11.7 ps
shift  setup at SS           +747.9 ps             +749.8 ps
shift  hold at SS            +41.2 ps              +43.3 ps
shift  hold at FF            +11.2 ps              +11.7 ps
====== ===================== ===================== =====================

Scan
====

The engine has 10 scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``. Chains
0 to 7 each run through one tile's four chains and a share of the core flops,
chain 8 holds the other core flops, and chain 9 the ``csr_clk`` flops. No chain
mixes the two clock domains, so no lockup latch is needed.

To shift, run both clocks at 100 MHz and hold ``test_mode`` and ``scan_en``
high. ``test_mode`` forces every clock gate open and does nothing else.
``scan_en`` selects the scan input of every flop. Only shift is constrained as a
test mode, so a capture cycle (``scan_en`` low, ``test_mode`` high) is not timed
as a mode of its own.

``make check-scan-shift`` shifts a pattern through every chain of the final
netlist at 100 MHz and compares 97,238 bits. It passes with the lengths below.
A full load takes 8,757 shift cycles, 87.6 us.

============== ==================== ===============
chains         length (flops)       clock
============== ==================== ===============
0 to 7         8,651 each           ``clk``
8              8,757                ``clk``
9              97                   ``csr_clk``
============== ==================== ===============

Power and threshold voltages
============================

Each level must keep SLVT at most 32% and RVT at least 30% of its standard
cells, tap, fill and decap cells excluded. A recovery stage moves cells with
setup slack to higher threshold voltages before fill. "Closed" is the routed
database before that stage and "recovered" the final layout. The shares come
from the layout flow's reports, and ``make check-vt`` reads the same recovered
shares from the final DEF files. The TT leakage comes from
``make check-leakage-closed`` and ``make check-leakage``, the top's figures
without the tiles. The top's closed figures are release 1.0's, because the ECO
starts from the recovered layout, and its recovered ones those of the changed
top.

=========================== ============ ============ ============ ============
level                       ``vtx_tile``              ``coulee_vtx``
--------------------------- ------------------------- -------------------------
figure                      closed       recovered    closed       recovered
=========================== ============ ============ ============ ============
RVT                         93.1%        95.9%        86.2%        96.3%
LVT                         6.0%         3.9%         8.4%         3.6%
SLVT                        0.9%         0.2%         5.4%         0.1%
TT leakage, standard cells  14.2 uW      9.8 uW       39.4 uW      12.2 uW
=========================== ============ ============ ============ ============

The standard cells of the whole engine, eight tiles and the top, leak 90.3 uW
after recovery and 153.4 uW before it. The SRAMs add 1,031.2 uW in both states,
an estimate from their typical-only views. The power at TT in the sustained run
and in the idle interval is given under `Current`_.

Known limits
============

* The kit gives the SRAMs typical timing and power views only. Their delays
  are derated by 10% each way in both modes, and every figure that rests on
  them (timing through the SRAMs, the clock insertion, the top's power and
  static drop, the SRAM leakage) is an estimate.
* The kit has no layout of the SRAMs. Their cells in the GDS are empty, and the
  sign-off's DRC and LVS take them as black boxes at their LEF pins.
* The DRC deck, as the sign-off runs it, checks a sample of windows, 36 of the
  tile's 120 and 300 of the top's 1,496. The other windows were not checked.
  Markers in rules that the kit's stock blocks also break are not judged.
* The kit has no LVS deck. The sign-off traces the GDS's metal and vias to the
  cells' pins, and extracts no device.
* Eight drawn mutants of the changed top's sign-off survive, as
  ``doc/plan.rst`` lists them under "Verification and sign-off". The
  equivalence checker proved three of them to change no output of their module,
  and the project's own bench catches two more, which hold a root clock gate
  open, with checks that the sign-off's bench cannot carry. Two need more events
  or pairs than the benches can run (a counter carry and a counter clear), and
  one changes only a tile's ``res_busy`` pin. The tile's own run leaves one of
  its 30 drawn mutants alive, a ROM bit that a property check proves is never
  read.
* Counter 8's high word can only be 0 in simulation, so its high-word latch is
  tested with that value alone.
* The tile's internal invariants are checked by a bound checker in the
  project's own RTL and gate-level runs (``make sim-tile``, ``make sim-top``,
  ``make sim-gates``), not in the sign-off's runs.
* The tile's ``feed_last`` port is not read inside the tile, because its feed
  port counts the six beats of a pair itself. The port is listed as an unread
  input in ``signoff/vtx_tile.toml``.
* The power analysis takes its activity from a simulation without cell delays,
  so glitch power is left out. Current density in the supply mesh was not
  judged.
* ``signoff/pending`` is empty, so no failing check is set aside at either
  level.
