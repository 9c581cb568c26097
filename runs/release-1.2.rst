=================
Release 1.2 run
=================

Commit ``90e1ebf`` was cloned into a folder beside the working checkout, so that the
sign-off compared the locked limits, the frozen RTL and the locked testbench, and run
there with an empty ``build/``, a new empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set::

  make signoff SIGNOFF_RELEASE=1 THREADS=8

It ran both grades one after the other. At 900 MHz it built the tile and release 1.0's
top from the frozen RTL to GDS, compared them with release 1.0's digests, applied the
ECO of counter 8, signed off the tile and the changed top with ``--release``, ran
every project check, the gate-level runs, the feed point check, ``make views``,
``make check-views`` and the comparison with release 1.1's view digests. It then built
the 1.1 GHz grade from the patched sources in ``build/grade-1100/``, signed off both of
its levels with ``--release``, and ran the same checks and views on them. It started
at 02:46 and ended at 05:22 UTC, 2:35:55 of wall time, and exited 0.

Start
-----

::

  build/vtx_tile/final/vtx_tile.gds: OK
  build/vtx_tile/final/vtx_tile.v: OK
  build/coulee_vtx/final/coulee_vtx.gds: OK
  build/coulee_vtx/final/coulee_vtx.v: OK

The constraints and the scan stitching script had changed since release 1.1 (the
speed grade's selection, and the held port buffer that only the grade's settings
ask for). The rebuilt release 1.0 still matches the digests of its hand-off views
(``runs/release-1.0.sha256``), so the ECO started from the released database.

Verdicts
--------

::

  SIGNOFF PASS vtx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: every check passed
  sim-gates: all 6 runs passed
  check-views: all 16 comparisons within 5 ps of sign-off
  digests: 30 of 30 files equal runs/release-1.1.sha256
  SIGNOFF PASS vtx_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx_1100: 31 passed; not applicable: antenna, rebuilt, faults
  checks: every check passed
  sim-gates: all 6 runs passed
  check-views: all 16 comparisons within 5 ps of sign-off
  signoff: grades 900 1100 passed

The ``lock`` check compared the locked limits files of both grades, the frozen RTL,
the testbench, the cases and the two patches, and found them equal. The ``record``
check found every figure of ``runs/signoff.csv`` again at all four levels, and the
``[frozen]`` tables of the grade found its ports, pins, pin order and outlines equal to
the released levels'.

900 MHz engine
--------------

Every view of the tile and the changed top (GDS, netlists, LEF, Liberty and resolved
SDC by corner and mode) is byte-identical to release 1.1's, and the SPEF files equal
them apart from their date line. The figures are release 1.1's (``runs/release-1.1.rst``).

1.1 GHz grade
-------------

=========================================== ====================== ======================
figure                                      ``vtx_tile_1100``      ``coulee_vtx_1100``
=========================================== ====================== ======================
setup slack, ``func``, SS                   +25.5 ps               +27.9 ps
hold slack, ``func``, FF and SS             +14.0, +43.3 ps        +14.4, +36.4 ps
static IR drop, VDD                         0.34%                  1.94% (estimate)
power at TT, ``workload``                   12.24 mW               159.4 mW (estimate)
cycles a pair                               399.9                  50.27
=========================================== ====================== ======================

The grade's GDS and netlists in the release run are byte-identical to those of the
working tree, whose whole runs renewed ``runs/signoff.csv``.

The own checks gave these lines on the grade::

  vt-share: PASS vtx_tile SLVT 0.43% (at most 32%), RVT 94.55% (at least 30%), LVT 5.02%, 30416 cells
  leakage: PASS vtx_tile TT leakage 22.746 uW ... closed before threshold voltage recovery
  leakage: PASS vtx_tile TT leakage 10.191 uW, standard cells 10.191 uW, macros 0.000 uW
  utilization: PASS vtx_tile 58.50% of the core (target 58% within 1 point)
  clock-slew: PASS vtx_tile worst clock-pin slew 59.8 ps (func SS) over 6 mode and corner runs
  vt-share: PASS coulee_vtx SLVT 0.25% (at most 32%), RVT 96.57% (at least 30%), LVT 3.17%, 42826 cells
  leakage: PASS coulee_vtx TT leakage 1072.561 uW, standard cells 41.361 uW ... closed before threshold voltage recovery
  leakage: PASS coulee_vtx TT leakage 1042.711 uW, standard cells 11.511 uW, macros 1031.200 uW ...
  scan-shift: PASS coulee_vtx 10 chains, lengths 8662 8662 8662 8662 8662 8662 8662 8662 8669 97, 95478 bits compared
  clock-insertion: PASS coulee_vtx SS insertion 403.3 ps skew 48.6 ps, FF insertion 257.4 ps skew 42.6 ps
  clock-slew: PASS coulee_vtx worst clock-pin slew 66.1 ps (func SS) over 6 mode and corner runs
  flat-timing: PASS coulee_vtx worst setup slack 25.0 ps, worst hold slack 14.0 ps over 4 mode and corner runs
  idle-ratio: PASS coulee_vtx idle 7.09% of the sustained run (at most 15%)

The top's leakage lines count its own standard cells and the SRAMs, whose figure rests
on their typical-only views and is an estimate, without the tile instances. The
gate-level engine runs passed ``workload``, ``core_reset`` and ``stall_counter`` from
two random starts each on the grade's netlist. ``build/grade-1100/views/MANIFEST``
names commit ``90e1ebf`` (clean), and ``make check-views`` timed both of the grade's
levels from its views folder within 0.0 ps of the sign-off.

Whole top sign-offs reach about 45 GB here. In this run a proof step of the sign-off
was killed for memory twice, once in the changed top's sign-off while a CI dry run ran
beside it, and once in the grade's top sign-off with the machine otherwise idle. Both
times the sign-off ran the step again, and its ``rtl`` and ``equiv`` checks passed. Later commits change only documents and run records.

