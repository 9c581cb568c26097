============================
COULEE-VTX integration notes
============================

COULEE-VTX is one of the four vertex-fit engines of the trigger co-processor.
You place it as a hard macro, ``coulee_vtx``, which contains eight instances of
the hard fit tile ``vtx_tile``. These notes give what you need to place, supply,
clock and test it. The ports and registers are specified in
``doc/interface.rst`` and the floorplan and clocking in ``doc/plan.rst``.

Status
======

Both levels are signed off. The tile and the engine each pass a whole run of the
``signoff`` command on the current RTL and GDS, with the configurations in
``signoff/``, and the project's own checks (insertion delay and skew across both
levels, flat timing, Vt shares, leakage, the idle power ratio, scan shift and the
four-state reset run) pass. The four-state run reads the synthesized netlists
and the other checks the final layouts, after threshold voltage recovery. All
of them ran in the whole sign-off run (``make signoff``) recorded in
``runs/signoff.csv``, which gave the figures below. The tools that run each
step are listed in ``tools/README.rst``. Figures that involve the
SRAMs rest on their typical-only views and are estimates.

Views
=====

Each view is built by the ``make`` target given with it, and ``make views`` collects
them all in ``build/views``. Files other than the SDC are
in ``build/coulee_vtx/`` and ``build/vtx_tile/``.

=========== ======================================== ========================================
view        ``coulee_vtx``                           ``vtx_tile``
=========== ======================================== ========================================
GDS         ``final/coulee_vtx.gds``                 ``final/vtx_tile.gds``
            (``make top-final``)                     (``make tile-gds``)
LEF         ``views/coulee_vtx.lef``                 ``views/vtx_tile.lef``
            (``make top-views``)                     (``make tile-views``)
Liberty     ``views/coulee_vtx_SS.lib``,             ``views/vtx_tile_SS.lib``,
            ``_TT.lib`` and ``_FF.lib``              ``vtx_tile_TT.lib`` and
            (``make top-views``)                     ``vtx_tile_FF.lib``
                                                     (``make tile-views``)
netlist     ``final/coulee_vtx.v``, routed and       ``final/vtx_tile.v``, routed and
            scan-inserted (``make top-final``)       scan-inserted (``make tile-gds``)
DEF         ``final/coulee_vtx.def``, routed         ``final/vtx_tile.def``, routed
            (``make top-final``)                     (``make tile-gds``)
SPEF        ``final/coulee_vtx.spef``                ``final/vtx_tile.spef``
                                                     (``make tile-gds``)
SDC         ``constraints/coulee_vtx.func.sdc``      ``constraints/vtx_tile.func.sdc``
            and ``.shift.sdc``                       and ``.shift.sdc``
=========== ======================================== ========================================

The tile's Liberty views are timed on its extracted wires. SS is 0.63 V at 100 C
and is the setup corner. FF is the hold corner, and TT is used for leakage. You
need the tile's views only for a flat analysis of the engine.

Clocks and resets
=================

============== ===================== ====================================
port           ``func``              ``shift``
============== ===================== ====================================
``clk``        900 MHz               100 MHz
``csr_clk``    450 MHz, asynchronous 100 MHz
               to ``clk``
============== ===================== ====================================

Both resets are active low and may be asserted asynchronously. Hold ``rst_n``
low for at least 64 ``clk`` cycles and ``csr_rst_n`` for at least 4
``csr_clk`` cycles, with the clocks running. The two resets are independent.
The AXI4-Lite port answers again only when the core is out of reset, so wait
for ``csr_awready`` or ``csr_arready`` rather than counting cycles.

The external delays that the engine is closed against are 445 ps on the track
stream, 500 ps on the vertex stream and 1.1 ns each way on AXI4-Lite, with
uncertainties of 33 ps on ``clk`` and 67 ps on ``csr_clk`` for setup and 8 ps
for hold.

Clock insertion
===============

The core insertion delay from the ``clk`` pin to every register and SRAM clock
pin is at most 600 ps, with a skew of at most 100 ps, and the budget aims at
about 540 ps. ``make check-clock-insertion`` reads the whole engine flat, both
routed levels with their parasitics, and gives the following figures from the
``clk`` pin to the latest and earliest of its 77,868 clock sinks.

====== ============== ==========
corner insertion      skew
====== ============== ==========
SS     418.7 ps       43.9 ps
FF     269.5 ps       37.4 ps
====== ============== ==========

At both corners the latest sink is an SRAM clock pin, whose load comes from the
SRAMs' typical-only views, so these figures are estimates. The whole sign-off
run reads a mean clock arrival of 391.9 ps at SS and 252.2 ps at FF at the
engine's port registers on ``clk``. Balance your ``clk`` branches to the
engines against these figures.

Pins and placement
==================

============================= ========= ==========
pins                          edge      layers
============================= ========= ==========
``trk_*``, ``clk``, ``rst_n`` west      M4, M6
``vtx_*``                     east      M4, M6
``csr_*``                     north     M5, M7
``scan_*``, ``test_mode``     south     M5, M7
============================= ========= ==========

The engine is 430.70 um by 331.02 um, and each tile 145.26 um by 72.63 um.
Both outlines are fixed at RTL freeze. Place
the engine with its west edge toward the track-fit block. The engine routes
signals up to M7, and M8 and M9 carry its power mesh, so its LEF obstructs
every routing layer over its area.

Power
=====

The supply pins are ``VDD`` and ``VSS`` on the M9 mesh, which you connect to a
bump array over the engine. The engine's static IR-drop limit of 3% per rail
is taken entirely inside the engine, 2% at its top level and 1% inside each
tile, measured from its M9 pins. Any drop in your grid above M9 is not in
that budget. Each SRAM is analysed as a 3 mW load. The whole sign-off run gives
the following static drops. The top's figures rest on the SRAM loads and are
estimates.

============== ======= ========================= =========================
level          limit   VDD                       VSS
============== ======= ========================= =========================
``coulee_vtx`` 2%      1.59% (11.1 mV), estimate 1.76% (12.3 mV), estimate
``vtx_tile``   1%      0.35% (2.45 mV)           0.34% (2.35 mV)
============== ======= ========================= =========================

In the same run the engine draws 131.6 mW at TT in the top bench's
``workload`` run, each tile counted with the 10.16 mW of its own run. This
figure is an estimate, because the SRAMs' share rests on their typical-only
views. When the engine is idle its root clock gates stop the tiles' clocks, and
its standard-cell power falls to at most 15% of its figure under sustained
load. ``make check-idle-ratio`` reads 7.24% on the routed netlists with their
parasitics, the SRAMs left out.

Scan
====

The engine has 10 scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``,
shifted at 100 MHz with ``scan_en`` high. Set ``test_mode`` to 1 for scan. It
forces every clock gate on and does nothing else. No chain mixes the two clock
domains, so no lockup latch is needed at the ports. Chains 0 to 8 are in the
``clk`` domain and chain 9 in the ``csr_clk`` domain. In the final layout the
chains are 8,651 flops long on chains 0 to 7, 8,652 on chain 8 and 97 on
chain 9, and a scan shift through all of them passes
(``make check-scan-shift``, run by ``make signoff``).
