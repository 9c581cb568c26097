========================
COULEE-VTX design review
========================

The plan was checked by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the area, timing, clock and power budgets.
Each row below gives a case that failed, its severity, the fix now in the plan
and the interface specification, and the test or run that covers it. Rows
DR-1 to DR-14 come from the review of the plan, and R2-1 to R2-6 from a second
pass over the fixed plan. A row stays open until its test exists and passes.

The top bench is ``tb/coulee_vtx_tb.sv`` and the tile bench
``tb/vtx_tile_tb.sv``. A test is named by its bench and its ``+test=`` run, for
example top ``core_reset``. The model's unit tests run with
``make model-test``. Every test listed is planned.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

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
     - The enable is the OR of the stretched core reset, the early feed
       select, ``res_busy`` and ``test_mode``.
     - Four-state reset simulation (planned). Top ``idle_gap``, top
       ``core_reset``, tile ``feedgaps`` (planned).
     - open
   * - DR-2
     - An event with fewer than two passing tracks formed no pair, so its bank
       was never released and the input stopped after two such events.
     - serious
     - The builder opens the table entry with n(n-1)/2 pairs and releases the
       bank when its walk ends.
     - Top ``sizes``: events of 40, 3, 0, 1 and 3 passing tracks and a
       single-beat event give records with 780, 3, 0, 0, 3 and 0 pairs, then a
       normal event (planned).
     - open
   * - DR-3
     - A four-entry event table held a one-pair stream to about 232 cycles a
       pair.
     - serious
     - The table is sized by Little's law (now 32 entries, see R2-2), and the
       covered event mixes are stated.
     - Top ``throughput`` on one-pair and three-pair streams, at most 75
       cycles a pair (planned).
     - open
   * - DR-4
     - An end-of-event record could leave before the event's last vertex had
       passed the queue SRAM and the prefetch register.
     - serious
     - Each table entry counts its vertices still queued, and the record waits
       until the count is zero.
     - Top ``backpressure``: a three-vertex event with ``vtx_tready`` high,
       then low for 3,000 cycles around retirement (planned).
     - open
   * - DR-5
     - For up to three ``csr_clk`` cycles the AXI4-Lite side completed
       handshakes after the register block was in reset.
     - serious
     - ``rst_n`` is synchronized into ``csr_clk`` to clear the readies, the
       core reset is delayed, and the side reopens only on the core's
       synchronized out-of-reset status.
     - Top ``reset_sweep``: ``rst_n`` at every ``clk`` phase of each
       ``csr_clk`` cycle of a write and a read, both release orders
       (planned).
     - open
   * - DR-6
     - A core reset in mid-event restarted the beat count, so tracks were built
       from parts of two records and false vertices left.
     - serious
     - After a core reset the input discards beats through the next
       ``trk_tlast`` while ``control.resync`` is set.
     - Top ``core_reset``: ``rst_n`` at each beat position of a track with
       the source running, no vertex from the cut event and an exact next
       event (planned).
     - open
   * - DR-7
     - Four 162-bit result ports, the feed bus and 64 static cut wires needed
       about 890 east-west tracks in a 12 um spine.
     - serious
     - 32-bit result ports and cuts sent as a configuration beat, 356 wires
       against 748 tracks.
     - Global route of the top with tile abstracts, overflow per layer in the
       spines, and the floorplan check (planned).
     - open
   * - DR-8
     - An outline sized from the synthesized area at 58% would sit at 70 to
       80% after the scan swap, repair and the clock tree.
     - serious
     - The outline is sized from the scan netlist area times the measured
       growth, about 142 um by 71 um at the estimate.
     - Floorplan check at global placement and the routed tile's utilization
       (planned).
     - open
   * - DR-9
     - RVT clock buffers gave 565 to 650 ps of insertion delay against
       600 ps.
     - serious
     - LVT clock buffers and root gates, wire estimate from M5, 240 ps in the
       tile and at most 300 ps at the top.
     - Clock insertion and skew script across both levels, not built yet
       (planned).
     - open
   * - DR-10
     - A fit is bound by its dependent chain, so a tile takes about 456 to 525
       cycles a pair, not 440.
     - minor
     - Throughput derivation corrected. The scheduler reports the critical
       path and length and fails above 600 cycles a pair.
     - Scheduler report in ``make model-test``. Tile ``workload`` prints
       ``cycles_per_pair`` (planned).
     - open
   * - DR-11
     - A model FMA in double precision rounds twice and gives 0x4B800002 for
       a = 0x3F800001, b = 0x3F7FFFFE, c = 0x4B800001.
     - minor
     - The model's FMA is exact in integers with one rounding. The
       simulations use the project's own SRAM models.
     - ``make model-test`` with this triple, expecting 0x4B800001 (planned).
     - open
   * - DR-12
     - The hold buffers of about 1,000 SRAM inputs (about 5,000 cells) were
       missing from the top's cell budget.
     - minor
     - Counted in the top's budget and in the width of the event store's
       channel.
     - The top's hold repair count and placed cell count (planned).
     - open
   * - DR-13
     - Holding ``trk_tready`` low during the AXI4-Lite reset needed that reset
       in the core domain.
     - minor
     - ``trk_tready`` depends on the core reset only.
     - Top ``csr_reset``: AXI4-Lite reset alone in mid-traffic, both streams
       uninterrupted (planned).
     - open
   * - DR-14
     - A cut write taken between two tracks of an event changed the IP cut
       inside it.
     - minor
     - ``status.idle`` requires that no event is partly received, and a
       disable takes effect at the next event boundary.
     - Top ``registers``: a cut write at every track boundary while
       disabling, SLVERR until the event has left (planned).
     - open
   * - R2-1
     - A register write caught by a core reset was carried out after the
       reset.
     - serious
     - A core reset delay of 32 cycles lets an accepted transfer complete
       first, and the core side ignores a request that was high across its
       reset until it has seen it low.
     - Top ``reset_sweep`` and ``core_reset`` (planned).
     - open
   * - R2-2
     - Alternating events of one and two passing tracks filled a 16-entry
       table and missed 75 cycles a pair.
     - serious
     - 32 entries. The scheduler fails above a fit latency of 1,100 cycles.
     - Top ``throughput`` on the alternating stream (planned).
     - open
   * - R2-3
     - A core reset between the two beats of a vertex left the output
       misaligned.
     - serious
     - A reset record with TLAST follows every core reset, and the receiver
       discards an incomplete vertex at TLAST.
     - Top ``core_reset`` with a reset during a vertex record (planned).
     - open
   * - R2-4
     - An AXI4-Lite reset alone could present a cleared address and data to
       the core.
     - serious
     - The crossing's address, data and direction registers have no reset and
       load only when the request and the acknowledge have both fallen.
     - Top ``csr_reset`` and ``reset_sweep`` (planned).
     - open
   * - R2-5
     - The flush at the smallest normal number was ambiguous between the model
       and the RTL.
     - minor
     - Round with an unbounded exponent, then flush below
       2\ :sup:`-126`.
     - ``make model-test`` with a = 0x3F7FFFFF, b = 0x00800000, c = 0
       giving 0. Tile ``special`` (planned).
     - open
   * - R2-6
     - Writing ``control.resync`` back as 1 in a read-modify-write could
       discard the end of an event.
     - serious
     - Writing 1 has no effect. Only a core reset sets the bit.
     - Top ``registers``: a disable written with resync = 1 in mid-event
       (planned).
     - open
