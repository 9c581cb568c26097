=======================
Release run schedule
=======================

``make signoff`` runs the release builds as one job graph (``scripts/signoff_schedule.py``)
instead of one build after the other. Each job is one make call of one build, such as the
tile's layout, a sign-off, the project's checks or the views. A job starts once the jobs
that it needs have passed and the machine's limits allow it, and the four top sign-offs
run in series while the other jobs run beside them. This record gives the wall times of
release 1.3's run, the memory and cores measured for each kind of job, the schedule that
follows from them and the wall time that it predicts for the four builds of release 1.4.

Release 1.3 run, step by step
-----------------------------

Release 1.3's run (``runs/release-1.3.rst``) ran the three builds in series, from 11:45:09
to 17:28 UTC. Its log holds no times, so each step's start and end were read from the
modification times of the files that it wrote in the run's build folder: the first and
last file of each stage, the sign-off folders from their first file to ``report.json``,
and the check, simulation and view folders from their first file to their last. A step
starts where the one before it ended, to the second.

========================================  ==========  ==========  =========
Step (``make`` target)                    start       end         wall time
========================================  ==========  ==========  =========
**900 MHz engine**
tile layout (``tile-final tile-views``)   11:45:09    11:46:36    1:27
tile sign-off                             11:46:36    11:59:49    13:13
patched sources and top layout to GDS     11:59:49    12:01:58    2:09
ECO of counter 8 to GDS                   12:01:58    12:03:32    1:34
top sign-off                              12:03:35    13:10:19    66:44
floorplan checks                          13:10:19    13:10:35    0:16
``checks``                                13:10:35    13:20:53    10:18
``sim-gates``                             13:20:53    13:26:44    5:51
``views``                                 13:26:44    13:39:40    12:56
``check-views`` and release digests       13:39:40    13:43:16    3:36
**1.1 GHz grade**
tile layout                               13:43:16    13:44:58    1:42
tile sign-off                             13:44:59    13:55:50    10:51
top layout to GDS                         13:55:50    13:58:08    2:18
top sign-off                              13:58:10    15:06:14    68:04
floorplan checks                          15:06:14    15:06:31    0:17
``checks``                                15:06:31    15:20:15    13:44
``sim-gates``                             15:20:15    15:25:24    5:09
``views``                                 15:25:24    15:38:02    12:38
``check-views`` and release digests       15:38:02    15:41:49    3:47
**Compact derivative**
tile layout with spares                   15:41:49    15:42:59    1:10
tile sign-off                             15:43:00    15:53:29    10:29
top layout with spares to GDS             15:53:29    15:55:38    2:09
top sign-off                              15:55:40    16:54:16    58:36
floorplan checks                          16:54:16    16:54:32    0:16
``checks``                                16:54:33    17:07:07    12:34
``sim-gates``                             17:07:07    17:11:51    4:44
``views``                                 17:11:51    17:24:22    12:31
``check-views``                           17:24:22    17:27:59    3:37
========================================  ==========  ==========  =========

The feed point check (``check-power-sources``) took about a second in each build. The
three top sign-offs took 193 of the run's 343 minutes. Of each ``views`` step, all but
10 s went to the twelve resolved-constraint sessions, which ran one after the other at
about a minute each.

Inside a top sign-off
---------------------

The sign-off folders show when each tool ran (the ``.log.cmd`` file is written at its
start and the log at its end), and two logs give their tool's own memory peak. The
mutant proofs of the top (``mutants/proofs/proof.log`` and ``spread.log``) each took
15.7 to 15.8 GB and ran together:

==============  ==================  ===============  ==============
Top sign-off    proofs start        proofs end       whole run
==============  ==================  ===============  ==============
900 MHz ECO     3.9 min             9.5 min          66.7 min
1.1 GHz         6.6 min             16.1 min         68.1 min
compact         4.1 min             9.8 min          58.6 min
==============  ==================  ===============  ==============

The two proofs make the peak of about 42 GB seen at 4 jobs, with the sign-off's own
process (6.7 to 9 GB in the runs below), the flat timing sessions and the gate-level
builds that run beside them. From about 17 minutes on the top run needs far less. The
``drc`` check is what makes it last an hour: its 300 windows start 7.3 minutes in and run
4 at a time to the end, and for the last 20 minutes nothing else runs.

Measured memory and cores
-------------------------

Each kind of job was run once under ``scripts/measure_peak.py``, which samples the summed
resident memory of the job's whole process tree every 2 s and reports the peak, the wall
time and the average number of busy cores. The runs used a copy of the working tree whose
``build/`` was a folder of its own, with the layouts of the 900 MHz build made from
scratch, on the shared machine. The rebuilt tile and top equal
``runs/release-1.0.sha256`` (4 of 4 files) and the rebuilt ECO's GDS equals release
1.3's.

==========================================  =========  ==========  =======  ======================================
Job                                         wall time  peak        cores    largest processes at the peak
==========================================  =========  ==========  =======  ======================================
tile layout, ``THREADS=8``                  1:07       1.2 GB      n/a      layout tool 1.2 GB
top layout to GDS, ``THREADS=8``            1:41       1.7 GB      2.2      layout tool 1.7 GB
ECO of counter 8 to GDS, ``THREADS=8``      1:35       2.4 GB      1.9      layout tool 2.4 GB
tile sign-off, ``-j 4``                     16:15      11.9 GB     4.3      sign-off 6.7 GB, ``routing`` 3.8 GB
floorplan checks                            0:01       n/a         n/a
``checks``                                  8:53       4.4 GB      2.3      two simulations, 2.5 and 2.0 GB
``sim-gates`` (3 tests, 2 starts each)      5:11       4.1 GB      2.6      six simulations, 0.7 GB each
top sign-off, later checks, ``-j 4``        18:01      16.0 GB     3.9      sign-off 6.8 GB, ``routing`` 6.4 GB,
                                                                            ``ir`` 3.2 GB
``views``                                   11:30      1.6 GB      1.0      one constraint session 1.6 GB
``check-views check-release-views``         3:28       0.7 GB      1.0      one timer session 0.7 GB
==========================================  =========  ==========  =======  ======================================

The tile sign-off passed (27 checks, ``lock`` not applicable in the copy), every check of
``checks`` passed and all six gate-level runs passed. ``views`` read the parasitics of that
tile run and of release 1.3's 900 MHz top sign-off, and the views equal
``runs/release-1.1.sha256`` (30 of 30 files) and passed ``check-views``. The tile layout's cores were not
recorded, because the sampler counted CPU time only from the second run on. The
floorplan checks ended before the first sample. The top sign-off's later checks are
``drc``, ``gatesim``, ``routing``, ``macros``, ``power``, ``ir`` and ``lvs`` of the 900 MHz
ECO top, run alone with ``--only`` and stopped after 18 minutes, by which time
``routing``, ``macros`` and ``ir`` had passed.

One whole top sign-off was measured: that of the metal-only change of the compact top
(``make GRADE=compact TOP_RESULT_DIR=build/compact/coulee_vtx_metal_eco
spare-eco-signoff SIGNOFF_RECORD=1``, 4 jobs, SIGNOFF PASS). It ran alone but for a CI
rehearsal in its last 20 minutes, and took 57:00 with 3.9 cores on average. Its peak was
43.5 GB at 7.3 minutes: the two mutant proofs at 14.6 and 12.7 GB and the sign-off's own
process at 11.5 GB.

The job table of the scheduler takes these figures with some margin: 1.3 GB for a tile
layout, 2.5 GB for a top layout or ECO, 12 GB for a tile sign-off, 4.5 GB for ``checks``,
4.2 GB for ``sim-gates``, 2 GB for ``views`` and 1 GB for their checks. A top sign-off
counts 43.5 GB during its peak and 18 GB at other times. The dry run places the peak from
3 to 17 minutes after the start. A running top sign-off counts at its peak from its start
until its sampled memory has passed 30 GB and fallen back below 18 GB, because on a slower
machine the proofs start later (see `Release runs of 1.4`_).

The schedule
------------

The graph has 38 jobs for the four builds (900 MHz, 1.1 GHz, compact and the metal-only
change of the compact top). The rules:

- A job starts only after every job that it needs has passed. A job whose need failed is
  not run, and every other job still runs.
- At most two layout jobs run at a time, each at ``THREADS=8`` as the released builds were
  made, and at most one top sign-off, at 4 jobs (``TOP_SIGNOFF_JOBS``).
- The estimates of the running jobs and the new one must stay within 44 GB at every
  moment of the new job's expected run, with each top sign-off's peak window placed where
  it falls, and their cores within 15.
- The next top sign-off to come counts at its peak from its expected start, so that no job
  started before it holds it back. A top sign-off starts only when its peak fits beside
  whatever still runs.
- Every expected time is scaled by the speed of the machine, the ratio of the wall times of
  the jobs that have ended (those of a minute or more) to the table's, within 0.5 to 3. A
  job that the next top sign-off does not need must fit beside that sign-off's peak if it
  could still run at its expected start with twice its own expected time, since the
  gate-level runs slow down far more than the rest on a slower machine.
- Shared inputs are made once, by the first job: the patched copies of the sources
  (``eco-sources``, ``eco-compact-sources``), then each build's tile and top layouts. Every
  later make takes the files of the jobs that it needs as built (``make -o``), so no two
  makes run the same content stamps or write the same file at once.
- The tile sign-offs run 4 jobs (``THREADS=4``), as measured, so that one fits beside a top
  sign-off within the cores.
- A top sign-off needs its build's tile sign-off, because its ``levels`` check reads that
  run, and the 1.1 GHz and compact sign-offs need the 900 MHz layouts that their
  ``[frozen]`` starts name. The views of a build come after both its sign-offs, its checks
  and its gate-level runs, as in ``signoff-grade``.

The top sign-offs run in the order 900 MHz, 1.1 GHz, compact, metal-only change. The first
can start once the 900 MHz tile has been laid out and signed off. Everything else fits in
the hours of the four top sign-offs after their peak windows.

Predicted wall time
-------------------

This is a prediction, from release 1.3's step times and the memory measured above. No
release run has passed yet (`Release runs of 1.4`_). ``make signoff-plan`` prints it. An
excerpt, without the commands, where GB and cores are the estimates in use once the job has
started::

     start      end  job                             GB cores
   0:00:00  0:01:30  900 tile layout                1.4     4
   0:01:30  0:05:12  900 top layout                15.8    11
   0:01:30  0:17:48  900 tile sign-off             15.8    11
   0:17:48  1:24:30  900 top sign-off              18.0     5
   1:24:30  2:32:36  1100 top sign-off             18.0     5
   2:32:36  3:31:12  compact top sign-off          18.0     5
   3:31:12  4:28:12  compact-eco top sign-off      18.0     5
   4:28:12  4:40:42  compact-eco views              2.0     1
   4:40:42  4:44:18  compact-eco view checks        1.0     1
  schedule: predicted wall time 4:44:18 for 38 jobs

The predicted wall time is **4:44** for the four builds, against 5:43 for release 1.3's
three. The chain that bounds it is the 900 MHz tile layout (1.5 min) and tile sign-off
(16.3 min), then the four top sign-offs in series (66.7, 68.1 and 58.6 min from release
1.3's run, and the 57 min measured for the metal-only change), then the changed top's
views and their checks (16 min), which need its sign-off. Every other job ends within that
chain. The aim of five hours holds if the top sign-offs take no more than about 6% longer
beside the other jobs than they took alone, which has not been measured.

If the ``levels`` check reads the tile's run only at the end of the top's run, the first
top sign-off could start beside the tile sign-off, 16 minutes earlier. That has not been
tried.

Release runs of 1.4
-------------------

Three runs of ``make signoff SIGNOFF_RELEASE=1 THREADS=8`` were started from clean clones
of the release commit, each with an empty ``build/`` and home folder, and none has passed.
Release 1.4 is therefore signed off in its working-tree run only.

The first run, at ``c006499``, failed within a minute. The feed point checks of the
900 MHz and 1.1 GHz builds needed no job, started at once and found no DEF of the released
outlines. They now wait for the 900 MHz tile and top layouts, and the derivative's also for
its own (``39d4661``).

The second run, at ``39d4661`` on the machine that the job table was measured on, passed
every job that ended. The machine was shut down about two hours in, during the 1.1 GHz top
sign-off, and the build folder and log were lost with it. Its figures below were read from
the scheduler's output while it ran. The 900 MHz top gave this verdict after 1:14:28, against
the 1:06:42 expected, with a peak of 42.1 GB at 12 minutes::

  SIGNOFF PASS coulee_vtx_eco: 31 passed; not applicable: antenna, rebuilt, faults

With the top sign-offs 8 to 12% slower beside the other jobs than alone, the run was
heading for 4:53 to 5:05.

The third run, at ``39d4661`` on the replacement machine (15 cores at 2.45 GHz, 47 GB),
passed every job that ended, but each took 1.2 to 3.8 times as long as in the second run.
The layouts kept their thread counts. The metal-only change again found release 1.3's
compact top equal to its digests and chose the same 10 spares, with 26 nets touched and all
1,078,676 cells as at the start.

=========================  ========  ==========  ==========  =====
Job                        table     second run  third run   ratio
=========================  ========  ==========  ==========  =====
900 tile layout            1:30      1:07        1:54        1.70
1100 tile layout           1:42      1:35        2:33        1.61
compact tile layout        1:12      1:15        2:06        1.68
900 top layout and ECO     3:42      3:50        5:46        1.50
1100 top layout            2:18      2:28        3:48        1.54
compact top layout         2:12      2:04        2:34        1.24
metal-only change          5:00      3:28        5:49        1.68
900 tile sign-off          16:18     17:26       25:25       1.46
1100 tile sign-off         13:30     19:20       26:12       1.36
900 ``checks``             10:18     10:07       18:24       1.82
1100 ``checks``            13:42     13:52       21:06       1.52
900 gate runs              5:54      6:44        25:19       3.76
1100 gate runs             5:12      5:04        16:40       3.29
compact gate runs          4:42      6:16        15:54       2.54
900 top sign-off           1:06:42   1:14:28     1:33:04     1.25
=========================  ========  ==========  ==========  =====

Two faults of the schedule showed on the slower machine:

* The 900 MHz gate runs started 8 minutes before the tile sign-off was due to end, as
  planned, but took 25 minutes, and the top sign-off, which can't start beside them, waited
  7 minutes for them.
* The 900 MHz top's two mutant proofs ran from 16 to 27 minutes into the run, with a peak
  of 40.5 GB at 23 minutes, not from 4 to 16. At 17 minutes the fixed window would have
  let the scheduler start the 1.1 GHz tile sign-off (13 GB) and the checks beside the
  proofs, past the machine's 47 GB. The scheduler was paused by hand from 16 to 30 minutes
  into the top run, so the run was no longer a release run, and it was then used to
  measure. It was stopped when the 900 MHz top had passed all 31 checks, with the setup
  of +35.3 ps and hold of +11.2 ps of ``runs/signoff.csv``.

The scheduler now counts a running top sign-off at its peak until its sampled memory has
passed 30 GB and fallen back below 18 GB, takes the whole 44 GB for that peak, scales every
expected time by the speed seen so far, and holds back a job that the next top sign-off
does not need if it could still run at that sign-off's start with twice its expected time
(`The schedule`_).

A run of the changed scheduler on the third run's build folder, with ``--only`` on the
1.1 GHz top sign-off and six smaller jobs, checked the peak rule. The top peaked at
45.2 GB at 15.7 minutes with nothing else running: the sign-off's own process at 15.5 GB
and the two proofs at 14.0 GB each. The scheduler held the other jobs until the top's
memory fell to 15.1 GB at 19:55, and then started the compact tile sign-off, the compact
checks and the 900 MHz views beside it. All seven jobs passed, the top after 1:40:52 with
the setup of +27.9 ps and hold of +14.4 ps of ``runs/signoff.csv``::

  SIGNOFF PASS coulee_vtx_1100: 31 passed; not applicable: antenna, rebuilt, faults

The compact tile sign-off took 27:26, the compact and changed top's ``checks`` 23:14 and
24:38, the changed top's gate runs 22:43 and the 900 MHz views and their checks 22:38 and
6:30, all beside the top.

What bounds the run
~~~~~~~~~~~~~~~~~~~

The four top sign-offs run one after the other, and they make the run's length. Each runs
4 jobs, because at its peak the sign-off's own process and the two proofs take 40.5 to
45.2 GB of the 47 GB, and at 8 jobs a top run was stopped for memory. For most of its
second half each runs only its ``drc`` windows, 4 at a time.

On the replacement machine the chain is the 900 MHz tile's layout and sign-off (27
minutes), the four top sign-offs (1:33 and 1:41 measured for the 900 MHz and 1.1 GHz tops,
and about 1:24 and 1:22 for the compact and changed tops at the same ratio to the table),
and the changed top's views and their checks (about 29 minutes), about 6:56 in all. On the
machine of the second run the same chain is the predicted 4:44 with the 8 to 12% by which
the top sign-offs slowed beside the other jobs, about 5:05. The release run therefore needs
a machine of the second run's speed, or a top sign-off that takes less memory at its peak
and can then run more jobs.

Running it
----------

You run the release with ``make signoff SIGNOFF_RELEASE=1 THREADS=8`` from the project's
root, with ``build/`` as the build folder, since the sign-off configurations name files
under it. ``SIGNOFF_GRADES`` picks some of ``900 1100 compact compact-eco``, and the jobs
that they need are added. The scheduler prints each job's start and end, and writes
``build/schedule/jobs.csv`` with each job's start, end, wall time, peak memory, average
cores and result. Each job also leaves its output (``build/schedule/JOB.log``), the
sampler's summary (``JOB.json``) and its memory over time (``JOB.memory.csv``). The run
exits 1 and names every job that failed or was not run.

To run some jobs again after a failure, name them::

  python3 scripts/signoff_schedule.py --only "compact checks" "compact views"

The jobs that they need are then taken as built. ``--dry-run`` prints the order and the
expected times of the same selection without running anything.

On the working build folder, after the changed top's whole sign-off, ``--only`` on its
layout, gate runs and view checks passed all three in 4:45: the layout was up to date, the
view checks took 3:20 at 0.7 GB, and the twelve gate-level runs 4:32 at 8.0 GB, which the
job table now counts.

A second such run, on the view checks and floorplan checks of the 900 MHz, 1.1 GHz and
compact builds, passed all six in 3:25, and the views equal the digests of releases 1.0
and 1.1, 1.2 and 1.3.

A run with ``--only`` on four jobs of a build folder that held only the 900 MHz layouts
showed the failure path: both 900 MHz jobs passed, the compact floorplan check failed on
its missing placed tile, the compact views were not run, and the scheduler exited 1
naming both.

To measure a command of your own::

  python3 scripts/measure_peak.py --csv memory.csv --summary peak.json -- make checks

It prints one line with the exit status, wall time, peak and the three largest processes
at the peak (name and working folder), and exits with the command's own status.
