=================
Release 1.3 run
=================

Commit ``ab5f6f3`` was cloned into a folder beside the working checkout, so that the
sign-off compared the locked limits, the frozen RTL and the locked testbench, and run
there with an empty ``build/``, a new empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set::

  make signoff SIGNOFF_RELEASE=1 THREADS=8

It ran the three builds one after the other. At 900 MHz it built the tile and release
1.0's top from the frozen RTL to GDS, compared them with release 1.0's digests, applied
the ECO of counter 8, signed off the tile and the changed top with ``--release``, ran
every project check, the gate-level runs, the feed point check, ``make views``,
``make check-views`` and the comparison with release 1.1's view digests. It then built
the 1.1 GHz grade in ``build/grade-1100/`` and the compact derivative in
``build/compact/`` from the patched sources, signed off both levels of each with
``--release``, and ran the same checks and views on them, with the comparison of the
grade's views against release 1.2's digests. It started at 11:45 and ended at 17:28 UTC,
5:42:51 of wall time, and exited 0.

Verdicts
--------

::

  SIGNOFF PASS vtx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: every check passed
  sim-gates: all 6 runs passed
  check-views: all 16 comparisons within 5 ps of sign-off
  digests: 4 of 4 files equal runs/release-1.0.sha256
  digests: 30 of 30 files equal runs/release-1.1.sha256
  SIGNOFF PASS vtx_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx_1100: 31 passed; not applicable: antenna, rebuilt, faults
  checks: every check passed
  sim-gates: all 6 runs passed
  check-views: all 16 comparisons within 5 ps of sign-off
  digests: 30 of 30 files equal runs/release-1.2.sha256
  SIGNOFF PASS vtx_tile_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx_compact: 31 passed; not applicable: antenna, rebuilt, faults
  checks: every check passed
  sim-gates: all 6 runs passed
  check-views: all 16 comparisons within 5 ps of sign-off
  signoff: grades 900 1100 compact passed

The ``lock`` check compared the locked limits files of all three builds, the frozen
RTL, the testbench, the cases and the two patches, and found them equal. The ``record``
check found every figure of ``runs/signoff.csv`` again at all six levels.

Released builds
---------------

At 900 MHz the rebuilt tile and release 1.0's top matched ``runs/release-1.0.sha256``
before the ECO started, and every view of the tile and the changed top matched
``runs/release-1.1.sha256`` (GDS, netlists, LEF, Liberty, the resolved SDC and the
SPEF, whose date line is left out of the comparison). The grade's 30 views matched
``runs/release-1.2.sha256``, which holds the digests of release 1.2's run. The
figures of these two builds are therefore those of releases 1.1 and 1.2
(``runs/release-1.1.rst``, ``runs/release-1.2.rst``).

Compact derivative
------------------

Both levels of the derivative were built from the patched sources with their own
settings, with the spare stage, and signed off under the release bars. Their GDS and
netlists are byte-identical to those of the working tree's whole runs at ``b8058ea``,
from which ``runs/signoff.csv`` and the figures of ``doc/releases.rst`` come, and every
figure below equals them.

The own checks gave these lines::

  vt-share: PASS vtx_tile SLVT 0.19% (at most 32%), RVT 96.07% (at least 30%), LVT 3.74%, 30370 cells
  leakage: PASS vtx_tile TT leakage 9.117 uW, standard cells 9.117 uW, macros 0.000 uW
  utilization: PASS vtx_tile 70.18% of the core (target 70% within 1 point)
  scan-shift: PASS vtx_tile 4 chains, lengths 2149 2149 2149 2148, 8661 bits compared
  clock-insertion: PASS vtx_tile SS insertion 192.4 ps skew 20.8 ps, FF insertion 113.4 ps skew 16.1 ps (limits 600 ps and 100 ps)
  clock-slew: PASS vtx_tile worst clock-pin slew 68.9 ps (func SS) over 6 mode and corner runs, no pin over the limit from the constraints
  vt-share: PASS coulee_vtx SLVT 0.01% (at most 32%), RVT 97.24% (at least 30%), LVT 2.75%, 41283 cells
  leakage: PASS coulee_vtx TT leakage 1040.723 uW, standard cells 9.523 uW, macros 1031.200 uW, macros an estimate from typical-only SRAM views, vtx_tile instances not included
  scan-shift: PASS coulee_vtx 10 chains, lengths 8713 8713 8713 8713 8713 8713 8713 8713 8715 97, 95944 bits compared
  clock-insertion: PASS coulee_vtx SS insertion 381.7 ps skew 42.9 ps, FF insertion 236.3 ps skew 29.4 ps (limits 600 ps and 100 ps)
  clock-slew: PASS coulee_vtx worst clock-pin slew 71.2 ps (func SS) over 6 mode and corner runs, no pin over the limit from the constraints
  flat-timing: PASS coulee_vtx worst setup slack 25.7 ps, worst hold slack 13.6 ps over 4 mode and corner runs
  idle-ratio: PASS coulee_vtx idle 7.39% of the sustained run (at most 15%), activity from routed netlists with parasitics, busy window middle 4444 ns
  spares: PASS vtx_tile 24 groups, 312 spare cells, farthest site 11.113 um from a group (bound 16 um)
  spares: PASS coulee_vtx 35 groups, 455 spare cells, farthest site 41.570 um from a group (bound 45 um)

The top's leakage lines count its own standard cells and the SRAMs, whose figure rests
on their typical-only views and is an estimate, without the tile instances. The
gate-level engine runs passed ``workload``, ``core_reset`` and ``stall_counter`` from
two random starts each on the derivative's netlist, and ``make check-views`` timed both
levels from ``build/compact/views/`` within 0.0 ps of the sign-off. The floorplan
checks passed on both placed levels, the tile at 70% and the top with its channels,
pin edges and layers.

Time and memory
---------------

============================  ==========  ==========  ==========
build                         start       end         wall time
============================  ==========  ==========  ==========
900 MHz engine                11:45       13:43       1:58
1.1 GHz grade                 13:43       15:42       1:58
compact derivative            15:42       17:28       1:46
============================  ==========  ==========  ==========

Each build's top sign-off ran at 4 jobs (``TOP_SIGNOFF_JOBS``), and its last check,
``drc``, ended 67, 68 and 59 minutes after the start of the 900 MHz, grade and
derivative top runs. The run had the machine to itself, and no step of it was
stopped for memory.
