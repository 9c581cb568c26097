========
Releases
========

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
