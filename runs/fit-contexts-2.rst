Throughput at two fit contexts
==============================

The requirement sets its throughput limits at ``FIT_CONTEXTS`` = 2, while the engine is
built with 3. The tile and top benches were therefore run on a copy of the design with
``FIT_CONTEXTS`` = 2 and the scheduler's two-context ROM. You run them with::

  make sim-contexts2

The target writes the package copy and the ROM into ``$(BUILD)/contexts2/rtl`` and leaves
``rtl/`` unchanged. The ROM comes from ``model/schedule.py --emit --contexts 2 --package
COPY``, which also checks the two-context schedule against the limits and against the
dataflow list on 50 random pairs. Every tile test and every top test is then run with the
simulator command of ``tb/tb.mk``, and the target fails on any run without ``BENCH PASS``.
The three-context figures come from ``make sim-tile sim-top`` on the design as built.

Results
-------

Both runs used seed 1, with the simulator held to two threads from the command line.
All 7 tile tests and all 10 top tests passed at each value.

========  ============  ================  =========  ================  ================
Level     Test          Mix (case)        Limit      FIT_CONTEXTS 3    FIT_CONTEXTS 2
========  ============  ================  =========  ================  ================
tile      workload      ``workload``      600        399.9             430.9
engine    workload      ``mixed``         75         50.00             54.00
engine    throughput    ``pairs3``        75         50.00             53.88
engine    throughput    ``pairs1``        75         50.00             53.88
engine    throughput    ``alternate``     75         50.00             53.88
========  ============  ================  =========  ================  ================

The figures are cycles a pair from the ``FIGURE`` lines of the benches. Both limits hold at
two contexts, the tile's with 169 cycles to spare and the engine's with 21.

At two contexts the fetch stage is two cycles ahead of issue, so it holds the same context
when an END issues. The END kills that fetch (``kill_fetch``), and the context loses one own
slot at every restart. A fit therefore takes 2 x 431 = 862 cycles, and the tile retires a
pair every 431 cycles, one more than the scheduler's 430. Eight tiles give 431 / 8 = 53.9
cycles a pair. At three contexts no fetch is killed and the tile retires a pair every 400
cycles. The fit latency of 862 cycles stays inside both table bounds of the plan (1,100
cycles for 32 entries and 2,300 for 64).

Expected results
----------------

The benches did not need a change. The tile bench depends on the single landing slot and
not on the number of contexts, and the top bench takes ``FIT_CONTEXTS`` from the package
for its check of the ``CONFIG`` register.

The case files hold the results of the three-context program. The two-context program
issues the same operations on the same operands in another order, so its results must be
the same bits. To check this, ``model/gen_cases.py`` was run into a scratch folder with its
fit taken from the two-context program, and then from the one-context program. Each run
compared its 2,294 fits with the dataflow list, and every case file it wrote was
byte-identical to the one in ``tests/cases/``.

Decode kill
-----------

``kill_decode`` in ``vtx_sequencer`` is constant 0 at two contexts, as it is at three. The
decode stage holds the context after the one in issue, because the slot rotor advances
every cycle, so the two never match when ``FIT_CONTEXTS`` is above 1. Only ``kill_fetch``
acts at two contexts, and ``kill_decode`` acts only at one.

=================================  ===============  ===============
Observation (tile tests)           FIT_CONTEXTS 3   FIT_CONTEXTS 2
=================================  ===============  ===============
rises of ``issue_end`` (ENDs)      40 and 88        40 and 87
rises of ``kill_fetch``            0                40 and 87
rises of ``kill_decode``           0                0
``kill_decode`` = 0 by induction   proved           proved
=================================  ===============  ===============

The counts come from a signal dump of the tile ``workload`` and ``reset`` tests, in that
order. The proof ran Yosys ``sat -tempinduct -prove kill_decode 0`` on the sequencer and
its ROM alone, with one reset cycle and free inputs. The same proof at one context found a
counterexample, as it must.

Not run
-------

The FMA bench, gate-level simulation, other seeds, and the sign-off's bench, coverage and
mutant checks were not run at two contexts. The design was not synthesized or laid out at
two contexts for this record.

The whole target took 21 s on two threads, the scheduler step included.
