=================
Release 1.1 run
=================

Commit ``bc642aa`` was cloned into a folder beside the working checkout, so that the
sign-off compared the locked limits and the frozen RTL, and run there with an empty
``build/``, a new empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``TMPDIR`` set::

  make signoff SIGNOFF_RELEASE=1 THREADS=8

It built the tile and release 1.0's top from the frozen RTL to GDS, compared the
rebuilt top with release 1.0's digests, applied the ECO of counter 8 and ran the whole
sign-off of the tile and of the changed top with ``--release``. Then it ran every own
check and the gate-level engine runs on the changed top with its patched bench, the
power feed point check, ``make views`` and ``make check-views``. It started at
22:30 and ended at 23:48 UTC, 1:17:11 of wall time, and exited 0.

Start
-----

::

  build/vtx_tile/final/vtx_tile.gds: OK
  build/vtx_tile/final/vtx_tile.v: OK
  build/coulee_vtx/final/coulee_vtx.gds: OK
  build/coulee_vtx/final/coulee_vtx.v: OK

The rebuilt release 1.0 matches the digests of its hand-off views
(``runs/release-1.0.sha256``), so the ECO started from the released database.

Verdicts
--------

::

  SIGNOFF PASS vtx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  flow: patched coulee_vtx proved equal in 1 s
  SIGNOFF PASS coulee_vtx_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: every check passed
  sim-gates: all 6 runs passed
  power-sources: PASS
  signoff: the tile, the changed top and the project's checks passed
  check-views: all 16 comparisons within 5 ps of sign-off

The ``lock`` check compared both locked limits files and the frozen RTL and found them
equal. The ``record`` check found every figure of ``runs/signoff.csv`` again, which the
whole runs of the working tree at the same content had renewed with ``--record``.

Figures
-------

=========================================== ====================== ===========================
figure                                      ``vtx_tile``           ``coulee_vtx``, changed
=========================================== ====================== ===========================
setup slack, ``func``, SS                   +30.7 ps               +35.3 ps
hold slack, ``func``, FF and SS             +14.6, +48.9 ps        +11.2, +41.2 ps
hold slack, ``shift``, FF and SS            +14.6, +48.9 ps        +11.2, +41.2 ps
static IR drop, VDD and VSS                 0.35%, 0.33%           1.59%, 1.76% (estimate)
power at TT, ``workload``                   10.16 mW               131.8 mW (estimate)
cycles a pair                               399.9                  50.0 on every mix
ECO cells added, moved, removed                                    595, 0, 0
``[frozen]`` ports, pins, order, outline,                          no change
placement
router violations, judged DRC markers       0, 0                   0, 0
=========================================== ====================== ===========================

The changed top's GDS and netlist in the release run are byte-identical to those of the
working tree, whose whole run renewed ``runs/signoff.csv``, and the tile's views equal
release 1.0's.

The own checks gave these lines on the changed top::

  vt-share: PASS coulee_vtx SLVT 0.12% (at most 32%), RVT 96.27% (at least 30%), LVT 3.61%, 42441 cells
  leakage: PASS coulee_vtx TT leakage 1043.371 uW, standard cells 12.171 uW, macros 1031.200 uW ...
  four-state: PASS coulee_vtx control outputs known from reset cycle 6 of 64 and for 256 cycles after
  scan-shift: PASS coulee_vtx 10 chains, lengths 8651 8651 8651 8651 8651 8651 8651 8651 8757 97, 97238 bits compared
  clock-insertion: PASS coulee_vtx SS insertion 424.4 ps skew 49.5 ps, FF insertion 269.6 ps skew 37.6 ps
  flat-timing: PASS coulee_vtx worst setup slack 25.1 ps, worst hold slack 11.7 ps over 4 mode and corner runs
  idle-ratio: PASS coulee_vtx idle 7.33% of the sustained run (at most 15%), activity from routed netlists with parasitics

The gate-level engine runs passed ``workload``, ``core_reset`` and ``stall_counter`` from
two random starts each, on the changed top's netlist with the tiles as RTL and the tile
checker. The closed leakage of the changed top is release 1.0's (39.43 uW), because the
ECO starts after threshold voltage recovery.

Hand-off views
--------------

``build/views/MANIFEST`` names commit ``bc642aa`` (clean), the tile's run and the changed
top's run ``coulee_vtx_eco``. Its digests of the GDS and netlists:

::

  302a576ecc032e7a2d7182d3802dbb9f562b29cc6f7daa79450041418145648e  vtx_tile/vtx_tile.gds
  fc953f55efbe158f3ce56da59b819d46a9dacc5964df863fd18a05fb3a68c669  vtx_tile/vtx_tile.v
  8ddc01ee414382d7f6cf6a79c01b30f5e6ad65ae8fcb40c38d38a1b05a70b202  coulee_vtx/coulee_vtx.gds
  1102b241d32e4016d338bd80807555496ac195d7fc52252f25308be08e05f047  coulee_vtx/coulee_vtx.v

``make check-views`` timed both levels from the views folder alone: all 16 setup and
hold figures equal the sign-off's (changed top: +35.3 ps setup at SS, +11.2 ps hold at
FF). Later commits change only documents, the run record and the picture of the ECO's
cells with its make rule, which no flow stage reads.
