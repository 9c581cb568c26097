==================================
make signoff from a clean checkout
==================================

``make signoff THREADS=8`` was run in fresh clones of the repository, each with an
empty ``build/`` and a home folder of its own, with only ``FLOW_HOME`` and
``PDK_ROOT`` set. It builds the tile from its RTL to GDS and its views, runs the tile's
whole sign-off, builds the top to GDS, runs the top's whole sign-off and then every own
check, and fails if any of these fails.

================  ==================  ============  ============  ===========  ==========
Commit            Layouts             vtx_tile      coulee_vtx    own checks   wall time
================  ==================  ============  ============  ===========  ==========
``eb8b8fe``       before recovery     PASS (27)     PASS (29)     all pass     58:40
``9b8d38e``       after recovery      PASS (27)     PASS (29)     all pass     67:09
``ecc19a4``       release 1.0         PASS (28)     PASS (30)     all pass     1:21:32
================  ==================  ============  ============  ===========  ==========

The third run is release 1.0, with ``SIGNOFF_RELEASE=1``, in a clone beside the working
checkout so that the locked limits were compared. It also ran the gate-level engine
runs and wrote and timed the hand-off views (``runs/release-1.0.rst``).

The last lines of the second run::

  SIGNOFF PASS vtx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS coulee_vtx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  flat-timing: PASS coulee_vtx worst setup slack 25.1 ps, worst hold slack 16.0 ps over 4 mode and corner runs
  idle-ratio: PASS coulee_vtx idle 7.24% of the sustained run (at most 15%), activity from routed netlists with parasitics, busy window middle 4444 ns
  checks: every check passed
  signoff: both levels and the project's checks passed

In both clones the ``lock`` check had nothing to judge, because the locked copy of the
limits lies beside the project's own folder and not beside the clones. It passed in the
recorded whole runs of the working tree.

The second run's GDS files of both levels equal those of the recorded run in the working
tree byte for byte (``cmp``), and its ``record`` check found the figures of
``runs/signoff.csv`` again. The largest process
took 17.7 GB.

``make views THREADS=8`` then ran in the second clone. It wrote the GDS, LEF, Liberty
(SS, TT, FF), netlist, SPEF and both modes' SDC of each level to ``build/views`` in
13 s, and both GDS files there equal those of the recorded run.
