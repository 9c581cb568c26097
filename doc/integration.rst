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

Nothing is signed off yet. The RTL, the benches and the flow are being written,
and the layout of both levels is in progress. No view has been delivered and
no figure below is measured. Sign-off uses the ``signoff`` command with the
configurations in ``signoff/``, and the tools that run each step are listed in
``tools/README.rst``.

Views
=====

``make views`` builds the hand-off views of each level from a clean checkout.

================== ============================== ==============================
view               ``coulee_vtx``                 ``vtx_tile``
================== ============================== ==============================
GDS                merged layout, tiles included  layout
LEF                abstract, pins and obstruction abstract used by the top
                   up to M9
Liberty            timing model at SS, FF and TT  timing model at SS, FF and TT
netlist            scan-inserted Verilog          scan-inserted Verilog
SPEF               extracted parasitics           extracted parasitics
SDC                ``func`` and ``shift``         ``func`` and ``shift``
================== ============================== ==============================

SS is 0.63 V at 100 C and is the setup corner. FF is the hold corner, and TT is
used for leakage. You need the tile's views only for a flat analysis of the
engine.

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
about 540 ps. Balance your ``clk`` branches to the engines against the
measured figure, which will be given with the views.

Pins and placement
==================

============================= =========
pins                          edge
============================= =========
``trk_*``, ``clk``, ``rst_n`` west
``vtx_*``                     east
``csr_*``                     north
``scan_*``, ``test_mode``     south
============================= =========

The outline is about 420 um by 330 um and is fixed at RTL freeze. Place the
engine with its west edge toward the track-fit block. The engine routes signals
up to M7, and M8 and M9 carry its power mesh, so its LEF obstructs every
routing layer over its area.

Power
=====

The supply pins are ``VDD`` and ``VSS`` on the M9 mesh, which you connect to a
bump array over the engine. The engine's static IR-drop limit of 3% per rail
is taken entirely inside the engine, 2% at its top level and 1% inside each
tile, measured from its M9 pins. Any drop in your grid above M9 is not in
that budget. Each SRAM is analysed as a 3 mW load.

When the engine is idle its root clock gates stop the tiles' clocks, and its
standard-cell power falls to at most 15% of its figure under sustained load.

Scan
====

The engine has 10 scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``,
shifted at 100 MHz with ``scan_en`` high. Set ``test_mode`` to 1 for scan. It
forces every clock gate on and does nothing else. No chain mixes the two clock
domains, so no lockup latch is needed at the ports. The assignment of chains to
domains and the chain lengths come with the scan netlist.
