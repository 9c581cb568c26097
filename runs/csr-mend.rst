AXI4-Lite slave mend in the three tops
======================================

Two faults of ``rtl/top/vtx_csr_slave.sv`` reached every delivered top: the 900 MHz engine,
the 1.1 GHz grade and the compact derivative with its metal-only change. A core reset alone
left the readies and responses of a random power-up state high, because the synchronized
``rst_n`` only stopped new acceptances in ``S_IDLE``. An AXI4-Lite reset that fell in the
cycle in which the readies were high still carried out the transfer, because the accept
states took that edge as a handshake without looking at the valids.

``eco/csr/rtl.patch`` mends the slave, and ``eco/csr/tb.patch`` adds three runs to the top
bench. ``make eco-csr-sources`` applies both to release 1.1's patched copy in
``build/eco-csr/src``, from which the engine's ECO and the grade's top are built and on
which release 1.4's compact copy now starts.

Bench runs before and after
---------------------------

``core_reset_alone`` holds ``rst_n`` low for 64 ``clk`` cycles from a random two-state
start of the design, with ``csr_rst_n`` high, and presents a read of ``config`` from the
fifth ``csr_clk`` edge. ``make sim-csr-top`` runs it from seeds 1 to 16.
``csr_reset_write`` drops ``csr_rst_n`` and both valids just after the edge at which the
readies rise, once for a cut write and once for a write of 1 to ``control``.
``csr_reset_read`` does the same with a read.

=====================  ====================================  ==============================
run                    before the mend                       with the mend
=====================  ====================================  ==============================
``core_reset_alone``   fails seeds 5, 8, 13, 14 and 15 of    passes seeds 1 to 100
                       1 to 16, and 8 of seeds 1 to 40
``csr_reset_write``    fails with 4 breaches                 passes
``csr_reset_read``     passes                                passes
release 1.1's 11 runs  pass                                  pass
=====================  ====================================  ==============================

The first errors before the mend were these::

    core_reset_alone: response without a handshake (bvalid 1, rvalid 1 at csr_clk edge 2, rst_n 0)
    core_reset_alone: AXI4-Lite ready high during the core reset (awready 1, wready 1, arready 1 at csr_clk edge 5)
    csr_reset_write: cut write without a handshake took effect (vtx_chi2_cut reads 8b38ad07, expected 7f800000)
    csr_reset_write: track input opened by a control write without a handshake (trk_tready high for 178 clk cycles)

A first mend cleared the readies while the synchronized ``rst_n`` was low, held the
responses low outside ``S_RESPOND`` and sent the accept states back to ``S_IDLE`` without
their valids. ``core_reset_alone`` still failed 8 of 100 seeds with ``read of config not
answered``. A ``request`` that power-up left high outside ``S_WAIT_ACK`` stayed high, so the
core side never saw a new request, and ``S_RESPOND`` with neither response up never left.
The mend now also holds ``request`` low outside ``S_LAUNCH`` and ``S_WAIT_ACK`` and leaves
``S_RESPOND`` when no response is up, and no seed of 1 to 100 fails.

``csr_reset_read`` cannot fail at the ports. In a probe the unmended design carried out the
abandoned read in the register block, but a read's only side effect, the high-word latch
of a counter, loads 0 in any run of this length. The run stays in and is listed as a miss.
The sign-off's bench builds the design from zeros, so there ``core_reset_alone`` checks the
sequence only, and its random starts come from the sign-off's gate-level runs (three random
starts and all ones) and from the 16 seeds of ``make sim-csr-top``.

Engine top
----------

The ECO on release 1.0's routed top now carries release 1.1's stall counter and the mend
in one patch (``flow/eco.mk``). The patch adds 525 cells (105 flops, 11 clock gates and
409 gates), rewires 42 pins and removes seven released gates of the slave's next-state
logic, which lose every load. ``[frozen]`` first failed on those removals (``placement: 9
changes ... (removed)`` with the first mend), and ``signoff/coulee_vtx_eco.toml`` now lists
the seven with their reason and a goal of at most seven removed cells.

The first whole sign-off passed, but the project's clock-slew check of the same top failed::

    SIGNOFF PASS coulee_vtx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    clock-slew:   u_register_block.counter[8][54]$_DFFE_PP_/CLK (register) rise 80.9 ps, limit 80 ps, 0.9 ps over
    clock-slew: FAIL coulee_vtx worst clock-pin slew 80.9 ps (func SS) over 6 mode and corner runs, 8 pins over the limit from the plan in 2 runs

Eight flops of counter 8 hung on one ECO clock gate of size x2. With every ECO clock gate at
x3 (``ECO_GATE`` in ``flow/eco/extract_patch.py``) the worst clock pin of the top is a
released gate at 77.9 ps, as in release 1.1 (77.7 ps), and the check passes.

==================================  ================  ================
figure                              x2 clock gates    x3 clock gates
==================================  ================  ================
setup at SS, flow's own timing      +32.2 ps          +22.5 ps
hold at FF, flow's own timing       +12.4 ps          +12.3 ps
setup at SS, sign-off               +33.2 ps          +33.0 ps
hold at FF, sign-off                +11.8 ps          +11.8 ps
worst clock-pin slew at SS          80.9 ps           77.9 ps
cells added, removed, moved         631, 7, 0         638, 7, 0
==================================  ================  ================

The second whole sign-off (``make eco-signoff``, run by the scheduler) passed in 58:35 with a
peak of 46.6 GB, the highest yet measured for a top sign-off::

    SIGNOFF PASS coulee_vtx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS | 0.033048 ns (at least 0), trk_tvalid to clockgate$_1108/ENA
    slack hold/func/FF | 0.0118 ns (at least 0), u_register_block.segment_full[1][2]$_DFFE_PP_/QN to u_register_block.counter[5][11]$_DFFE_PP_/SI
    ir drop/VDD | 1.5859 % (at most 2), 11.1 mV at u_collector.u_queue_tag.u_macro (414.148, 122.688)
    ir drop/VSS | 1.7643 % (at most 2), 12.3 mV at clkbuf_6_1__f_clk (28.89, 156.6)
    goals cells_removed | 7 (at most 7)
    goals cells_added | 638 (at most 920)
    frozen placement | 0 changes

The power at TT on the workload is 131.8 mW with the tiles (an estimate), as in release 1.1.
The project's checks, the gate-level runs and the views passed on this top. The views time
within 0.0 ps of the sign-off, the tile's views equal release 1.1's digests, and the
rebuilt release 1.0 top that the ECO starts from equals release 1.0's.

The sign-off's mutant check drew the same eight survivors as release 1.1's
(``mutant-survivors.rst``), two of them renumbered by the slave's new expressions (24 is now
25 and 28 is now 29). All mutants reached 93.3% and control mutants 70.0%, and
``core_reset_alone`` was the first run to catch five mutants.

1.1 GHz grade
-------------

The grade's top is laid out again from the mended copy at release 1.1's outline and pins,
with the tile of release 1.2. The flow's own timing of the final top gave +30.0 ps of setup
at SS and +15.2 ps of hold at FF (release 1.2: +27.9 ps and +14.4 ps in its sign-off).

Its whole sign-off passed in 55:17 with a peak of 44.6 GB::

    SIGNOFF PASS coulee_vtx_1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS | 0.027141 ns (at least 0), u_collector.lock_tile[0]$_DFFE_PP_/QN to u_collector.in_data[19]$_DFFE_PP_/D
    slack hold/func/FF | 0.014632 ns (at least 0), u_track_input.entry_data[1][27]$_DFFE_PP_/QN to u_track_input.entry_data[0][27]$_DFFE_PP_/SI
    ir drop/VDD | 1.942 % (at most 2.4), 13.6 mV at u_collector.u_queue_tag.u_macro (414.148, 122.688)
    ir drop/VSS | 2.0541 % (at most 2.4), 14.4 mV at clkbuf_6_2__f_clk (28.728, 176.58)
    frozen outline | 0 changes

Against release 1.2's top, setup went from +27.9 to +27.1 ps, hold at FF from +14.4 to
+14.6 ps, and the drop on VSS from 1.90% to 2.05%. The power on the workload is 159.4 mW
with the tiles (an estimate), and the project's checks passed: flat timing +25.0 ps of
setup and +14.0 ps of hold, insertion 402.6 ps with 43.6 ps of skew at SS, the worst
clock pin at 58.9 ps. The views time within 0.0 ps of the sign-off, and the tile's views
equal release 1.2's digests. Mutants reached 93.3% and control mutants 70.0%, with the same
survivors as the engine's top.

Compact top
-----------

The metal-only change of the compact top carries the mend on 24 more spares, so that it
uses 34 of the top's 455 (``eco/compact/patch.txt``). The accept states need the valids
at the ports, so the map step now takes input ports as signals (``port{NAME}``). The stage
compared the released and resynthesized netlists at exactly the expected registers (the
five handshake flags, ``request`` and ``state[2:0]``, with release 1.4's three), proved the
patched netlist equal to the resynthesized RTL and rerouted 80 nets on M1 to M7. No cell
was added, removed, moved or resized, and V7, M8, V8 and M9 are equal to release 1.3. A
sign-off run of ``lock``, ``design``, ``equiv``, ``frozen``, ``rtl``, ``slack`` and
``electrical`` passed with +48.5 ps of setup and +12.7 ps of hold, and the worst slew at
279 ps on the OAI21 of group 21 (limit 320 ps). In an earlier stage run the "respond"
decode drove the new gates directly and reached 327.6 ps, and a spare buffer now repeats
it. Seven of the 24 cells did not fit in groups 28 and 29 beside the slave and sit 60 to
115 um away, and those two groups have no free INV, NAND2, NOR2, OAI21 or XOR2 left.

The whole sign-off of the changed compact top passed in 52:00 with a peak of 39.7 GB::

    SIGNOFF PASS coulee_vtx_compact_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS | 0.048491 ns (at least 0), u_collector.lock_tile[0]$_DFFE_PP_/QN to u_collector.in_data[7]$_DFFE_PP_/D
    slack hold/func/FF | 0.012669 ns (at least 0), u_pair_builder.track_j[227]$_DFFE_PP_/QN to u_pair_builder.track_i[227]$_DFFE_PP_/SI
    ir drop/VDD | 1.5011 % (at most 2), 10.5 mV at u_collector.u_queue_tag.u_macro (389.092, 111.888)
    ir drop/VSS | 1.642 % (at most 2), 11.5 mV at u_collector.u_queue_tag.u_macro (389.092, 111.504)
    goals cells_added | 0 (at most 0)
    frozen base_layers | 0 changes
    frozen layer/M9 | 0 changes

Setup, hold, drop and power (130.5 mW with the tiles, an estimate) are release 1.3's, as in
release 1.4's first change. The sign-off counts 80 nets rerouted. The project's checks
passed, the spare check with 34 spares in use and the farthest site 41.6 um from a group
(bound 45 um), and so did the gate-level runs. Its views, written after the sign-off,
time within 0.0 ps of it, and the tile's views beside them equal release 1.3's digests. Mutants reached 93.3% and control mutants
70.0%, with the survivors of the other two tops.

Schedule
--------

The engine's ECO, the three top sign-offs, the compact base that the metal-only change
needs and the checks, gate-level runs and views of the engine and the grade ran as one job
graph of 22 jobs (``scripts/signoff_schedule.py --only``), which passed in 2:49:22 with the
top sign-offs in series. The compact top's views and their check ran after it by hand,
because the job graph orders them after release 1.3's compact views, which need that top's
own sign-off. The tiles' sign-offs of the engine and the grade ran before, and both passed.

Not run or open
---------------

* Release 1.3's compact top, which the change leaves as it is, was rebuilt and checked but
  not signed off again, and its views were not written. No release run of all four builds
  from a clean clone was made.
* ``csr_reset_read`` cannot fail at the ports (above).
* ``spare-eco-bad`` has no case for the mend. Three probes outside the repository made the
  stage's proof fail on exactly the registers that each left wrong.
* The stage of the metal-only change does not fail on a slew over the limit in its own
  report. One stage run left five pins over it, which only the sign-off's electrical
  check caught.
* The bench's own limit for the reopening is 54 ``clk`` cycles plus 2 ``csr_clk`` cycles,
  a little looser than the interface's 48 ``clk`` plus 3 ``csr_clk`` cycles and the next
  edge. The two AXI4-Lite reset runs see one phase of ``csr_clk`` against ``clk`` only.
