========================
COULEE-VTX design review
========================

The plan was checked by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the area, timing, clock and power budgets.
Each row below gives a case that failed, its severity, the fix now in the plan
and the interface specification, the test or run that covers it, and its
status. Rows DR-1 to DR-14 come from the review of the plan, R2-1 to R2-6 from
a second pass over the fixed plan, A-1 from the later change to three fit
contexts, C-1 to C-8 from the closure of both levels through the sign-off, and
E-1 to E-4 from the review of counter 8, which release 1.1 adds by an ECO.

The top bench is ``tb/coulee_vtx_tb.sv`` (``make sim-top``) and the tile bench
``tb/vtx_tile_tb.sv`` (``make sim-tile``). A test is named by its bench and its
``+test=`` run, for example top ``core_reset``. The model's unit tests run with
``make model-test``, the FMA bench with ``make sim-fma`` and the project's own
checks with the ``make check-*`` targets. Every bench run named in the first
table passes on the current RTL, and so does ``make model-test``. A row is
marked "passes" when its tests exist and pass, "run" when a run record covers
it, and "open" with what is still missing.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - With the root gate enabled only by a held pair, result or credit, a
       reset left the gate shut and the tile unreset, and the first beat after
       an idle gap reached a tile whose gate was still closed.
     - serious
     - The enable is the OR of the stretched core reset, an early wake from
       the feeder, ``res_busy`` and ``test_mode``.
     - Top ``idle_gap`` (nine events, each after 2,000 idle cycles), top
       ``core_reset``, tile ``feedgaps`` (``res_busy`` rise and fall), and
       the four-state reset run of the synthesized netlists at both levels
       (``make check-four-state``).
     - passes
   * - DR-2
     - An event with fewer than two passing tracks formed no pair, so its bank
       was never released and the input stopped after two such events.
     - serious
     - The builder opens the table entry with n(n-1)/2 pairs and releases the
       bank when its walk ends.
     - Top ``sizes``: events of 40, 3, 0, 1 and 3 passing tracks and a
       single-beat event give records with 780, 3, 0, 0, 3 and 0 pairs, then a
       normal event. Every record is compared in full.
     - passes
   * - DR-3
     - A four-entry event table held a one-pair stream to about 232 cycles a
       pair.
     - serious
     - The table is sized by Little's law (64 entries, see A-1), and the
       covered event mixes are stated.
     - Top ``throughput``: 50.0 cycles a pair on the one-pair and the
       three-pair streams.
     - passes
   * - DR-4
     - An end-of-event record could leave before the event's last vertex had
       passed the queue SRAM and the prefetch register.
     - serious
     - When the oldest event is complete, the table notes the number of
       vertices written into the queue, and the record waits until the output
       has taken that many.
     - Top ``backpressure``: a three-vertex event with ``vtx_tready`` high,
       then low for 3,000 cycles around retirement. Every top run fails on a
       record that comes before a vertex of its event.
     - passes
   * - DR-5
     - For up to three ``csr_clk`` cycles the AXI4-Lite side completed
       handshakes after the register block was in reset.
     - serious
     - ``rst_n`` is synchronized into ``csr_clk`` to clear the readies, the
       core reset is delayed, and the side reopens only on the core's
       synchronized out-of-reset status.
     - Top ``reset_sweep``: ``rst_n`` at every ``clk`` edge of a write to
       ``control``, a write to a cut and a read, and both resets in four
       orders of assertion and release. The monitor fails on any handshake
       after the readies must have fallen.
     - passes
   * - DR-6
     - A core reset in mid-event restarted the beat count, so tracks were built
       from parts of two records and false vertices left.
     - serious
     - After a core reset the input discards beats through the next
       ``trk_tlast`` while ``control.resync`` is set.
     - Top ``core_reset``: ``rst_n`` after each beat of a track with the
       source running, no vertex from the cut event and exact records and
       counters afterwards.
     - passes
   * - DR-7
     - Four 162-bit result ports, the feed bus and 64 static cut wires needed
       about 890 east-west tracks in a 12 um spine.
     - serious
     - 32-bit result ports and cuts sent as a configuration beat, 356 wires
       against 739 tracks in an 11.88 um spine.
     - One global route of the placed top with the tile abstracts, no
       overflow on any layer, and the floorplan check of the placed top
       (``runs/top-placed-trial.rst``). The routed top of the whole sign-off
       run recorded in ``runs/signoff.csv`` has no router violation, no open
       or short on its 43,334 signal nets and no judged DRC marker in the
       300 of 1,496 windows that the DRC deck ran on.
     - passes
   * - DR-8
     - An outline sized from the synthesized area at 58% would sit at 70 to
       80% after the scan swap, repair and the clock tree.
     - serious
     - The outline is sized from the scan netlist area times the measured
       growth of 1.06, 145.26 um by 72.63 um.
     - Floorplan check of the placed tile (``runs/tile_floorplan_check.rst``)
       and the routed tile at 58.2% (``runs/tile_route_first.rst``). The
       final tile of the whole sign-off run recorded in ``runs/signoff.csv``
       reads 58.26% (``make check-utilization``).
     - passes, outline fixed at RTL freeze
   * - DR-9
     - RVT clock buffers gave 565 to 650 ps of insertion delay against
       600 ps.
     - serious
     - LVT clock buffers and root gates, wire estimate from M5, 240 ps in the
       tile and at most 300 ps at the top.
     - In the whole sign-off run recorded in ``runs/signoff.csv``, the
       final tile reads a mean clock arrival of 183 ps at SS at its port
       registers, and ``make check-clock-insertion`` on both final levels
       reads 418.7 ps of insertion and 43.9 ps of skew at SS. The latest
       sink is an SRAM clock pin, so the insertion is an estimate.
     - passes
   * - DR-10
     - A fit is bound by its dependent chain, so a tile takes about 456 to 525
       cycles a pair, not 440.
     - minor
     - Throughput derived from the scheduled program. The scheduler reports
       the critical path and length and fails above 600 cycles a pair or
       above the latency bound of the event table.
     - ``make schedule-report`` (400 cycles a pair at three contexts, 430 at
       two) and tile ``workload`` (399.9 cycles a pair).
     - passes
   * - DR-11
     - A model FMA in double precision rounds twice and gives 0x4B800002 for
       a = 0x3F800001, b = 0x3F7FFFFE, c = 0x4B800001.
     - minor
     - The model's FMA is exact in integers with one rounding. The
       simulations use the project's own SRAM models.
     - ``make model-test`` with this triple, expecting 0x4B800001, and
       ``make sim-fma`` on the model's vectors.
     - passes
   * - DR-12
     - The hold buffers of about 1,000 SRAM inputs (about 5,000 cells) were
       missing from the top's cell budget.
     - minor
     - Counted in the top's budget and in the width of the event store's
       channel.
     - The top synthesizes to about 23,700 cells (``make top-synth``). The
       routed top meets the SRAMs' input hold with +24.6 ps to spare at FF,
       (``runs/top-clock-tree.rst``), and global routing shows no overflow
       beside the event store channel (``runs/top-route-first.rst``).
     - passes
   * - DR-13
     - Holding ``trk_tready`` low during the AXI4-Lite reset needed that reset
       in the core domain.
     - minor
     - ``trk_tready`` depends on the core reset only.
     - Top ``csr_reset``: AXI4-Lite reset alone in mid-traffic, which fails
       unless track beats are taken during the reset.
     - passes
   * - DR-14
     - A cut write taken between two tracks of an event changed the IP cut
       inside it.
     - minor
     - ``status.idle`` requires that no event is partly received, and a
       disable takes effect at the next event boundary.
     - Top ``registers``: a cut write at every track boundary while
       disabling, SLVERR until the event's end-of-event record has left.
     - passes
   * - R2-1
     - A register write caught by a core reset was carried out after the
       reset.
     - serious
     - A core reset delay of 32 cycles lets an accepted transfer complete
       first, and the core side ignores a request that was high across its
       reset until it has seen it low.
     - Top ``reset_sweep`` (the register holds its reset value and the engine
       stays disabled) and top ``core_reset``.
     - passes
   * - R2-2
     - Alternating events of one and two passing tracks filled a 16-entry
       table and missed 75 cycles a pair.
     - serious
     - 32 entries at two contexts, 64 at three (A-1). The scheduler fails
       above the latency bound of the table.
     - Top ``throughput`` on the alternating stream: 50.0 cycles a pair.
     - passes
   * - R2-3
     - A core reset between the two beats of a vertex left the output
       misaligned.
     - serious
     - A reset record with TLAST follows every core reset, and the receiver
       discards an incomplete vertex at TLAST.
     - Top ``core_reset`` with a reset between the two beats of a vertex
       record.
     - passes
   * - R2-4
     - An AXI4-Lite reset alone could present a cleared address and data to
       the core.
     - serious
     - The crossing's address, data and direction registers have no reset and
       load only when the request and the acknowledge have both fallen.
     - Top ``csr_reset`` (the reset at each ``csr_clk`` cycle of a write and
       of a read) and top ``reset_sweep`` (a core reset, then an AXI4-Lite
       reset, with a write in flight).
     - passes
   * - R2-5
     - The flush at the smallest normal number was ambiguous between the model
       and the RTL.
     - minor
     - Round with an unbounded exponent, then flush below
       2\ :sup:`-126`.
     - ``make model-test`` with a = 0x3F7FFFFF, b = 0x00800000, c = 0
       giving 0, ``make sim-fma``, and tile ``special``.
     - passes
   * - R2-6
     - Writing ``control.resync`` back as 1 in a read-modify-write could
       discard the end of an event.
     - serious
     - Writing 1 has no effect. Only a core reset sets the bit.
     - Top ``registers``: a disable written with resync = 1 in mid-event, and
       the event completes.
     - passes
   * - A-1
     - At three fit contexts a fit takes 1,200 cycles, and with a 32-entry
       table the alternating stream would give about 81 cycles a pair.
     - serious
     - 64 entries, a power of two because the entry index is the low bits of
       the event number. The scheduler's latency bound is 32 x 75 - 100 =
       2,300 cycles.
     - Top ``throughput`` on the alternating stream: 50.0 cycles a pair.
     - passes
   * - C-1
     - The tile's assertions fired in every gate-level run of the top at the
       first clock edge. The top's reset pipeline is made of plain flops, so
       the tiles see a random reset for about 36 cycles after power-up, and
       the assertions were not held off until the tile's own reset
       (``runs/top-signoff-first.rst``).
     - serious
     - The assertions were taken out of the tile's RTL. A checker in ``tb/``
       (``tb/vtx_tile_checker.sv``) is bound to the tile's RTL units in the
       tile and top benches, and each of its checks is armed only after the
       tile's own reset.
     - Every run of ``make sim-tile`` and ``make sim-top``, and ``make
       sim-gates`` on the engine's final netlist from two random starts
       (``runs/tile-checker.rst``). The sign-off's own benches cannot carry a
       bound checker, because its bench rules forbid reaching inside the
       design.
     - passes
   * - C-2
     - Seven drawn mutants of the top survive its whole sign-off run, 2 of 30
       in all the logic and 5 of 20 in the control logic, and the sign-off's
       search for differences that no output uses was stopped before it tried
       them. The plan lists each of them under "Verification and sign-off".
     - minor
     - Better tests and proofs for the survivors. The equivalence checker
       proved the mutated feeder (28), track input (93) and sequencer (98)
       equal to the originals. Checks bound to the root gates catch 105 and
       107 in ``make sim-top``, which the sign-off's bench cannot carry.
     - ``runs/mutant-survivors.rst``.
     - open: 24 needs 2,097,152 events, and 103 changes only a tile's
       ``res_busy`` pin
   * - C-3
     - The FF library version of the RVT cells has no unconditional arc from
       A to Y on its XOR and XNOR cells, and the layout tool passes those arcs
       by with a warning in its multi-corner sessions, so these cells seemed
       untimed at FF.
     - minor
     - None needed, because the library's conditional arcs time A to Y at FF.
     - ``runs/xor-arcs.rst``.
     - passes: no placed cell has an untimed arc at FF
   * - C-4
     - The requirement states its throughput limits at two fit contexts, while
       the engine is built and tested at three.
     - minor
     - The tile and top benches also run on a copy of the design at
       ``FIT_CONTEXTS`` = 2 with the two-context ROM (``make sim-contexts2``).
     - ``runs/fit-contexts-2.rst``: every tile and top test passes at two
       contexts, with 430.9 cycles a pair for the tile and 54.00 for the
       engine on the ``mixed`` stream.
     - run
   * - C-5
     - The plan sized the engine at about 220,000 placed cells (26,000 for
       each tile and 12,000 for the top), and the layouts hold about 283,000
       (8 x 30,190 + 41,846).
     - minor
     - The plan's sizes are the measured ones, with the top broken down by
       unit and by what the layout adds. The top's synthesized 23,709 cells
       stand at 98.8% of its ``cells`` setting of 24,000.
     - ``synth_cells`` and ``placed_cells`` of the whole sign-off runs recorded
       in ``runs/signoff.csv``, and ``scripts/count_top_cells.py`` on the
       top's synthesized netlist and final DEF (``doc/plan.rst``, "Planned
       size").
     - run
   * - C-6
     - The supply feed points of the static drop analysis (``power.sources``
       in both sign-off configurations) were typed in, so a change of the grid
       settings could leave them off the straps. The tile's points lay 4.4 um
       east of the top's VSS straps and 1.0 um west of its VDD straps.
     - minor
     - The points are generated from the grid settings, the bump settings in
       ``flow/settings/coulee_vtx_bumps.tcl`` and the outlines by
       ``scripts/gen_power_sources.py`` (``make power-sources``). The tile's
       drop moved from 0.350% to 0.346% (VDD) and from 0.335% to 0.329% (VSS).
     - ``make check-power-sources``, which fails when the points in the
       configuration differ from the grid settings.
     - passes (``make check-power-sources``)
   * - C-7
     - The layout repaired hold with the ``func`` constraints only, so hold in
       ``shift``, with ``scan_en`` and ``test_mode`` high, was left to the
       sign-off.
     - minor
     - No repair was needed. The whole sign-off runs read shift hold at
       +41.2 ps at SS and +15.6 ps at FF at the top, and +48.9 ps and
       +14.6 ps in the tile. Shift hold at SS and FF is recorded for each run
       in the runs table.
     - Slack items ``hold/shift/SS`` and ``hold/shift/FF`` of the whole
       sign-off runs recorded in ``runs/signoff.csv``, and the runs table
       (``runs/README.rst`` and ``runs/top-runs.csv``).
     - passes: the lowest shift hold is +14.6 ps (tile, FF)
   * - C-8
     - The hand-off SDC files sourced the sign-off command's own SDC
       procedures from a path on the build machine, so they could not be read
       anywhere else.
     - serious
     - ``make views`` writes resolved SDC files (``<level>.<mode>.<corner>.sdc``, every
       value resolved), and a check compares timing with them against the
       sign-off's slacks.
     - ``runs/views-timing.rst``.
     - passes: all 16 slacks equal the sign-off's
   * - E-1
     - The rule that every count is exact while ``status.idle`` is 1 fails for
       counter 8. A disabled engine is idle, and a source that keeps a beat
       offered stalls it every cycle.
     - minor
     - The rule covers counters 0 to 7. Counter 8 is exact when no beat has
       been offered for four core cycles before the read or clear reaches the
       register block.
     - Top ``stall_counter`` (disabled engine with a beat offered, then a
       clear in mid-count), and counter 8 in every counter check of the top
       bench.
     - passes
   * - E-2
     - A clear that reaches the register block while stall cycles are still
       in the registered copies or the increment register can lose them or
       count them after the clear, and a user cannot see which.
     - minor
     - Both outcomes are stated in ``doc/interface.rst`` ("Where requests
       meet"), with the way to get an exact count: hold ``trk_tvalid`` low
       around the clear.
     - Top ``stall_counter``, which checks the count against the range the
       specification allows.
     - passes
   * - E-3
     - The core reset ends before the streams reopen, so a source that keeps
       ``trk_tvalid`` high across a reset finds counter 8 above 0 before the
       AXI4-Lite side answers again.
     - minor
     - The specification states that stall cycles from the 59th core cycle
       after ``rst_n`` rises are always counted and earlier ones after the
       reset may be.
     - Top ``stall_counter`` and ``core_reset`` (reset with the beat kept
       offered across the release).
     - passes
   * - E-4
     - Counting a stall needs ``trk_tvalid`` in a flop, and no flop of the
       released top holds it, because the skid buffer loads only on
       ``trk_tvalid & trk_tready``. A counter fed from the pins would put new
       logic on a port path.
     - minor
     - The pin gets one new load, the D input of a copy flop, and the count is
       formed from that copy and a copy of ``trk_tready``, so no gate stands
       between a port and a register.
     - The changed top's sign-off (port budgets and port register skew) and
       its equivalence with the resynthesized RTL.
     - run

Compact derivative
==================

Rows DR-15 to DR-17 come from the review of the compact derivative's plan ("The compact
derivative" in ``doc/plan.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-15
     - The tile's cap of 9,000 um2 and the top's of 125,000 um2 hold together only
       for part of the tile's window. With the released builder and collector regions
       of 30 um, the 2:1 tile of 247 rows (8,895 um2) gives a top of 124,905 um2, and
       the largest 2:1 tile under its cap (248 rows, 8,967 um2) a top of 125,610 um2.
     - moderate
     - The plan derives both outlines together. The tile has 246 rows (8,823 um2,
       70.4% with the released cells), and the top around it is 124,201 um2 with the
       30 um regions. A tile of 247 or 248 rows would need the builder and collector
       regions to give 2 um each, which brings the 248-row tile's top to 124,545 um2.
     - The floorplan figures of both derivative levels, and the top's die area in its
       whole sign-off run.
     - closed: tile 8,823 um2, top 124,201 um2 in the whole runs
       (``runs/compact-first.rst``)
   * - DR-16
     - Spare flops with every input tied fail the scan checks as scan flops on no
       chain, and the clock checks as unclocked registers.
     - serious
     - Spare flops are scan flops on their level's ``clk`` and scan chains, with only D
       tied. The spare check wants a tie on every spare input except a flop's CLK, SE
       and SI.
     - The spare check (``make check-spares``) and the scan-shift simulation
       (``make check-scan-shift``) on the derivative's final netlists of both
       levels.
     - closed: ``make check-spares`` and ``make check-scan-shift`` pass on both
       levels, the spare flops on the chains
   * - DR-17
     - The constant outputs of the spare gates fail the sign-off's structure check,
       and a ``tool:`` row in the pending list would leave the derivative open.
     - serious
     - The spare gates' outputs are open, so the structure check finds no constant
       output to allow, and an allow entry that names them matches no finding and
       fails. The configurations list none and say why. A ``tool:`` row is used only
       for a fault of the sign-off command, and the derivative is then not signed off.
     - A run of the sign-off's ``structure``, ``rtl`` and ``equiv`` checks
       (``--only``) on each level's netlist with spares, the tile before the top.
     - closed: ``structure``, ``rtl`` and ``equiv`` passed on both routed netlists with
       spares once the unmatched allow entry was removed (``runs/compact-first.rst``)

Metal-only change of the compact derivative
===========================================

Rows DR-18 to DR-21 come from the review of release 1.4, which makes ``status.dropped``
sticky and lets ``status.idle`` wait for the output stage, in metal only on the compact
top (level ``coulee_vtx_compact_eco``). The four top bench runs named below come with the
release's bench patch (``eco/compact/tb.patch``) and run on its patched copy of the
sources (``make sim-eco-compact-top``). Each was also run on release 1.3's RTL and on
hand-made mutants of the change, where the run named in the row failed.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-18
     - An idle term on ``vtx_tvalid`` alone misses the output stage's two-beat
       buffer. With ``vtx_tready`` low at the end of the last event, the
       end-of-event beat is pushed into the empty buffer in the cycle in which the
       event table frees its entry. Idle then reads 1 for one cycle while the beat
       moves to the port register, and a cut write is accepted.
     - serious
     - The term is "output stage empty" (``output_empty``), which is 1 when the
       buffer's count is 0 and ``vtx_tvalid`` is 0. It is formed at the east edge
       and sent to the idle register as one net.
     - Top ``output_idle``: ``vtx_tready`` held low across the end of the last
       event, with idle checked in every cycle.
     - closed: ``output_idle`` passes on the 1.4 RTL and on the changed top's netlist
       (``make sim-gates``), and fails on 1.3's RTL and on idle without either output term
   * - DR-19
     - A core reset pushes the reset record whatever ``control.enable`` holds. With
       ``vtx_tready`` low the record waits in the output stage, so the stronger
       idle stays 0, ``status`` reads 0x00000004 at the first access, and a cut
       write answers SLVERR where release 1.3 answers OKAY.
     - serious
     - The reset record stays under idle. The specification states that
       ``status`` reads its reset value once the reset record is taken, and that
       cut writes after a core reset need ``vtx_tready``.
     - Top ``reset_first_access``, with ``vtx_tready`` low and with it high.
     - closed: ``reset_first_access`` passes on the 1.4 RTL and netlist, and fails on 1.3's
       RTL
   * - DR-20
     - A sticky bit set from the unregistered count pulse runs one cycle ahead of
       counter 2. With a clear write in the cycle of the pulse, the bit stays 0
       while counter 2 reads 1.
     - serious
     - The bit takes the same registered increment and the same registered clear
       as counter 2, and the clear wins.
     - Top ``status_dropped`` and top ``dropped_clear_race``.
     - closed: both pass on the 1.4 RTL, ``status_dropped`` also on the netlist, and
       ``dropped_clear_race`` fails on a bit set from the raw pulse
   * - DR-21
     - The spare check wants every spare input tied, so it fails on the changed
       top, whose used spares are connected.
     - minor
     - The ECO stage writes the list of used spares
       (``build/compact/coulee_vtx_metal_eco/reports/spares_used.rpt``). The
       check holds unused spares to the manifest with their ties, and used ones
       to their master, place and orientation.
     - The spare check on the changed top, and its failing case on a used spare
       that moved (``make check-spares-bad``).
     - closed: the check passes on the changed top with 10 spares in use, and ``make
       check-spares-bad`` fails on ``spare_g15_aoi`` moved one site
