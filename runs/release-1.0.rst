=================
Release 1.0 run
=================

Commit ``ecc19a4`` was cloned into a folder beside the working checkout, so that the
sign-off compared the locked limits, and run there with an empty ``build/``, a new
empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set::

  make signoff SIGNOFF_RELEASE=1 THREADS=8

It built both levels from the RTL to GDS, ran each level's whole sign-off with
``--release``, every own check, the power feed point check and the gate-level engine
runs with the tile checker, and then ``make views`` and ``make check-views``. It
started at 14:54 and ended at 16:15 UTC, 1:21:32 of wall time, and exited 0. The
largest process took 15.7 GB.

Verdicts
--------

::

  SIGNOFF PASS vtx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: every check passed
  power-sources: PASS
  sim-gates: all 4 runs passed
  signoff: both levels and the project's checks passed
  views: written to build/views
  check-views: all 16 comparisons within 5 ps of sign-off

The ``lock`` check compared both locked limits files and found them equal. The
``record`` check found every figure of ``runs/signoff.csv`` again, which the whole runs
of the working tree at the same content had renewed with ``--record`` before. The
release run's figures equal theirs, apart from the simulators' run times.

Figures
-------

=========================================== ====================== ===========================
figure                                      ``vtx_tile``           ``coulee_vtx``
=========================================== ====================== ===========================
setup slack, ``func``, SS                   +30.7 ps               +40.6 ps
hold slack, ``func``, FF and SS             +14.6, +48.9 ps        +15.6, +41.2 ps
hold slack, ``shift``, FF and SS            +14.6, +48.9 ps        +15.6, +41.2 ps
static IR drop, VDD and VSS                 0.35%, 0.33%           1.59%, 1.76% (estimate)
power at TT, ``workload``                   10.16 mW               131.6 mW (estimate)
synthesized and placed cells                26,785 and 30,190      23,709 and 41,846
die area                                    10,550.2 um2           142,571.6 um2
cycles a pair                               399.9                  50.0 on every mix
mutants caught, all and control             86.7%, 100%            93.3%, 75%
router violations, judged DRC markers       0, 0                   0, 0
=========================================== ====================== ===========================

The own checks gave these lines::

  vt-share: PASS vtx_tile SLVT 0.23% (at most 32%), RVT 95.87% (at least 30%), LVT 3.90%, 30190 cells
  leakage: PASS vtx_tile TT leakage 9.766 uW ... closed before threshold voltage recovery 14.244 uW
  utilization: PASS vtx_tile 58.26% of the core (target 58% within 1 point)
  scan-shift: PASS vtx_tile 4 chains, lengths 2137 2137 2137 2136, 8613 bits compared
  vt-share: PASS coulee_vtx SLVT 0.11% (at most 32%), RVT 96.26% (at least 30%), LVT 3.63%, 41846 cells
  leakage: PASS coulee_vtx ... standard cells 12.018 uW, closed before recovery 39.430 uW
  scan-shift: PASS coulee_vtx 10 chains, lengths 8651 (8 chains) 8652 97, 95243 bits compared
  clock-insertion: PASS coulee_vtx SS insertion 418.7 ps skew 43.9 ps, FF insertion 269.5 ps skew 37.4 ps
  flat-timing: PASS coulee_vtx worst setup slack 25.1 ps, worst hold slack 16.0 ps over 4 mode and corner runs
  idle-ratio: PASS coulee_vtx idle 7.24% of the sustained run (at most 15%)

Views
-----

``build/views/MANIFEST`` names the commit as clean and both levels' PASS verdicts, and
lists 30 files, 15 for each level. The GDS of both levels equals the working tree's byte for byte, as do
every netlist, LEF, Liberty and SDC file of the views. The SPEF files differ only in
their ``*DATE`` line.

What was not run
----------------

The run has no ``[[fault]]`` entries to plant, and the sign-off found no antenna rules
in the kit and no frozen design to compare. The DRC deck checked its sample of windows
(36 of the tile's 120 and 300 of the top's 1,496). ``make signoff`` does not run
``make sim-top``, whose bound checks of the tile and of the root gates are outside the
sign-off's runs, nor ``make sim-contexts2``, which CI runs. The tile checker ran in the
gate-level engine runs of ``make sim-gates``.
