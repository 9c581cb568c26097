Tile checker
============

The tile's seven internal invariants run as a checker beside the RTL, not inside it.
``tb/vtx_tile_checker.sv`` binds one checker to each of ``vtx_sequencer``,
``vtx_result_port`` and ``vtx_tile_feed_port``. Every checker holds its assertions off
until it has seen the tile's own reset asserted for at least 48 cycles in a row and then
released. Its enable starts at 0 from an initializer. In the engine, the 37 flops
between ``rst_n`` and the tile's reset start random, so a shorter pulse can come from the
start state, whereas the minimum ``rst_n`` of 64 cycles reaches the tile as at least 63.

The binds name the units and never ``vtx_tile``, so the checker reaches every
simulation in which the tile is RTL, whether the engine around it is RTL or a netlist.

Where it runs
-------------

======================================  ===========  ================================================
Run                                     Checker      Design under test
======================================  ===========  ================================================
``make sim-tile``                       yes          tile RTL
``make sim-top``                        yes          engine RTL, with ``tb/coulee_vtx_checker.sv``
``make sim-gates``                      yes          engine netlist with the tile as RTL
sign-off ``bench``, ``gatesim``,        no           as the design descriptions list
``coverage``, ``mutants``
======================================  ===========  ================================================

``tb/tile.mk`` (``TILE_CHECK``) and ``tb/tb.mk`` (``TOP_BENCH``) list the checker. The
design descriptions (``design.json``, ``designs/vtx_tile.json``) list the bench alone,
because the sign-off's bench rules forbid a bench that reaches inside the design, and a
``bind`` does. With the checker in both descriptions, the ``design`` check failed at both
levels with::

  fail bench/inside: 3 places where the bench reaches inside the design:
  tb/vtx_tile_checker.sv:5 bind vtx_sequencer, tb/vtx_tile_checker.sv:6 bind
  vtx_result_port, tb/vtx_tile_checker.sv:7 bind vtx_tile_feed_port

The sign-off's own gate-level runs therefore carry no checker, and ``make sim-gates``
runs it on the engine's netlist instead.

Gate-level runs
---------------

``make sim-gates`` (``tb/gates.mk``) simulates the engine bench on the final netlist
``build/coulee_vtx/final/coulee_vtx.v``. The eight tiles are the RTL of ``rtl/tile/``
with the checker bound into them. The SRAMs and ``ICGx2_ASAP7_75t_R`` take the models
of ``tb/models/``, and every other cell takes the kit's model from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has models of the RVT cells
only, so the target writes ``build/sim/gates/cells.v`` with copies renamed for LVT and
SLVT. ``tb/coulee_vtx_checker.sv`` is left out, because its binds name engine units that
the netlist no longer holds.

Each run starts in two states with random values drawn from its seed, in every register,
latch and memory of the design and every uninitialised variable of the bench.
The command is ``SIM_GATES_CMD`` of ``tools/tools.mk``. You can choose other runs with
``GATES_TESTS`` and ``GATES_SEEDS`` and another netlist with ``GATES_NETLIST``. The
default is ``workload`` and ``core_reset`` from seeds 1 and 2. All runs start at once
with one simulator thread each. A run passes when the simulator exits with 0 and its log
holds ``BENCH PASS`` and no ``BENCH FAIL``.

A probe bound beside the bench, in a scratch folder, printed twelve netlist flops and two
sequencer registers of tiles 0 and 3 at 10 ps. They held 0 and 1 and differed between
seeds 1 and 2, so the random start reaches both the netlist and the tile RTL.

Broken copies
-------------

Each assertion was shown to fail once on a copy of ``rtl/`` in a scratch folder outside
the repository, with one line changed. Each run is the tile bench in the simulator with
``--seed 1``. The simulator names the line of the failed assertion.

=========================== ========================================================== ================ ===================================================
Assertion                   Break                                                      Run              Line named
=========================== ========================================================== ================ ===================================================
``issue_only_when_loaded``  ``fetch_go = 1'b1`` in ``vtx_sequencer``                   ``normal``       ``vtx_tile_sequencer_check.sv:28``
``single_register_write``   write enable on ``writeback_context[5] != c``              ``normal``       ``vtx_tile_sequencer_check.sv:31``
``compare_not_at_claim``    ``compare_context <= fetched_context``                     ``normal``       ``vtx_tile_sequencer_check.sv:34``
``queue_never_overflows``   ``proceed = issue_end``, without ``result_room``           ``backpressure`` ``vtx_tile_result_check.sv:18``
``pair_ends_on_last``       ``final_beat`` on beat count 4                             ``normal``       ``vtx_tile_feed_check.sv:28``
``config_between_pairs``    ``config_beat = valid_q``, without ``cfg_q``               ``normal``       ``vtx_tile_feed_check.sv:31``
``no_beat_into_full_slot``  ``feed_credit`` on the last beat of a pair, not on a claim ``normal``       ``vtx_tile_feed_check.sv:34``
=========================== ========================================================== ================ ===================================================

Every broken run also ended in ``BENCH FAIL``. The ``pair_ends_on_last`` break also
fired ``no_beat_into_full_slot``.

The ``single_register_write`` copy was also run in the engine's netlist from the last
sign-off, with the tile as RTL, in Verilator from two random starts (``workload``). Both
runs failed at 329 ns, after the core reset, with::

  %Error: vtx_tile_sequencer_check.sv:31: Assertion failed in
  coulee_vtx_tb.dut.u_g_tile[0].u_tile.u_sequencer.u_sequencer_check.single_register_write

The same copy then failed ``make sim-gates`` with ``TILE_RTL`` set to the copy. All four
runs failed in 11 s together. Each failed first on ``single_register_write``
(``vtx_tile_sequencer_check.sv:31``) in tile 0 at 329.412 ns, as in Verilator,
and then on the bench, at 1669 ns in ``workload`` and 1986 ns in ``core_reset``, with
``BENCH FAIL ...: end-of-event record``. The target ended with ``sim-gates: failed:
workload.seed1 workload.seed2 core_reset.seed1 core_reset.seed2``.

Enable length
-------------

The same copy was run with the tile bench's first reset shortened. With ``rst_n`` low
for 47 cycles no assertion fired, and with 48 cycles the checker fired 1,114 times.

Clean runs
----------

On the unchanged RTL, with the checker only in the make files, the following passed:

===============================================================  ====================================
Run                                                              Result
===============================================================  ====================================
``make sim-tile``                                                7 of 7 tests pass
``make sim-top``                                                 10 of 10 tests pass
``make sim-gates``, final netlist                                4 of 4 runs pass, 316 s
``make sim-gates``, synthesized netlist, ``workload`` only       2 of 2 runs pass, 51 s
``signoff run`` ``--only design,bench``, tile                    design 14 of 14, bench 10 of 10
``signoff run`` ``--only design,bench``, engine                  design 14 of 14, bench 14 of 14
===============================================================  ====================================

``make sim-gates`` on the final netlist took 83 s for each ``workload`` run and up to
316 s for ``core_reset``, and averaged 2.5 cores.

Before the checker left the design descriptions, ``signoff run --only
design,bench,gatesim`` passed bench 10 of 10 and gatesim 14 of 14 on the tile, and
bench 14 of 14 and gatesim 20 of 20 on the engine, with the checker in the engine's
gate-level runs. Coverage and mutants were not run with the checker.
