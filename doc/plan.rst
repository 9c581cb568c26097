======================
COULEE-VTX design plan
======================

COULEE-VTX fits a common vertex to every pair of displaced tracks in an event.
Tracks arrive on a 128-bit AXI4-Stream from the track-fit block on the west
edge, wait in a double-buffered event store, and are paired. Eight identical
fit tiles run the fits, and the vertices that pass the cuts leave on a 128-bit
AXI4-Stream on the east edge. Cuts, control and counters sit behind an
AXI4-Lite slave on the north edge. The engine is built in ASAP7 for a 900 MHz
core clock (1.111 ns) and closes at the SS corner (0.63 V, 100 C) with 5% OCV.

This document is the specification of the engine's structure, arithmetic,
throughput, clocking, power and floorplan. Everything that you can see at the
ports and registers is specified in the interface specification
(``doc/interface.rst``), and the cases found by the design review and the tests
that cover them are listed in ``doc/design_review.rst``. A figure that comes
from a run names the run: a bench test (``+test=`` name), a ``make`` target, or
a run record in ``runs/``. Figures marked as estimates are not measured, or
rest on the SRAMs' typical-only views.

Design overview
===============

The design has two levels. ``vtx_tile`` is the hardened fit tile, placed eight
times. ``coulee_vtx`` is the top, which contains the event store, the pair
builder, the event table, the feeder, the collector, the register block and the
eight tile macros. Each level has its own sign-off configuration,
``signoff/vtx_tile.toml`` and ``signoff/coulee_vtx.toml``, each of which
includes the locked limits file of its name.

The common constants are in ``rtl/vtx_pkg.sv``: ``FIT_CONTEXTS`` (3),
``TILES`` (8), ``EVENT_SLOTS`` (64), ``REGISTERS`` (32), ``QUEUE_DEPTH`` (256),
the microcode word ``ucode_t`` and the operand map.

Data flow
---------

The data moves through the following stages.

1. **Track input.** A track is three 128-bit beats holding twelve binary32
   words. The input takes each beat into a two-entry skid buffer at the pins,
   checks the framing, applies the impact-parameter (IP) cut to each track in a
   two-stage compare and writes the track into the filling bank of the event
   store.
2. **Event store.** It has two banks of three ``fakeram_256x128`` SRAMs. Beat *b* of
   track *t* is written to SRAM *b* of the filling bank at address *t*, so one
   read of a bank's three SRAMs returns a whole track. One bank fills while the
   pair builder reads the other. Each bank also keeps a 256-bit pass mask.
3. **Pair builder and event table.** The builder walks the pass mask and forms
   every pair *i* < *j* of passing tracks, *i* in the outer loop. It holds
   track *i* in a register while *j* runs, so each pair costs one SRAM read.
   Before the walk it opens the event's entry in the 64-entry event table with
   the expected pair count n(n-1)/2 for *n* passing tracks, and it waits while
   the table is full. The entry index is the low six bits of the event number.
   The bank is released when the walk ends, at once for an event without a
   pair.
4. **Feeder.** It sends each pair as six beats on the shared 128-bit feed bus to
   one tile that holds a credit, chosen round robin. Each time ``control.enable``
   is written from 0 to 1 it first broadcasts one configuration beat that
   carries the vertex cuts to every tile, so no static cut wires cross the
   spines.
5. **Tiles.** Each tile fits its pairs and returns one result for every pair,
   passing or not, on a 32-bit result port.
6. **Collector.** It takes results from the tiles round robin, counts every
   retired pair against its event, and queues passing vertices in a 256-entry
   queue built from one ``fakeram_256x128`` and one ``fakeram7_256x32``, with a
   two-entry prefetch at the read side. Each event ends with an end-of-event
   record that leaves in event order after the event's last vertex (see
   `Record order`_).
7. **Register block.** All registers are in the core clock domain. AXI4-Lite
   transfers cross from ``csr_clk`` one at a time through a four-phase request
   and acknowledge handshake with two-flop synchronizers.

Back-pressure runs the other way. When ``vtx_tready`` stays low the queue
fills, the tiles hold their results, credits stop, the pair builder stops and
``trk_tready`` falls. Only vertices need queue space, so the chain always
drains once ``vtx_tready`` returns.

Record order
------------

The output port sends the second beat of a started vertex first, then a
pending reset record, then an end-of-event record that is ready, then the next
vertex. An end-of-event record is ready when its event is the oldest in the
table, every expected pair of it has retired and the vertices queued up to that
moment have left the queue. At that moment the table notes how many vertices
have been written into the queue, and the record waits until the output has
taken that many. Every vertex of the event is among them, so the record
follows the event's last vertex. It may also wait for vertices of later events
that were queued before it.

The tile
========

A tile contains a pair buffer, a register file, one FMA pipe with a reciprocal
seed table, a sequencer that runs one fixed microcode program for every
context, and a result queue. A context is the state of one fit in progress: its
registers, its pair slot, its program counter and its pass flag.

Pair buffer
-----------

The pair buffer holds one pair slot for each context and one landing slot that
fills from the feed bus. A slot holds 24 words (track *i*, then track *j*) and
the 32-bit tag. Slots are handed from the landing position to a context by a
pointer and are never copied. The pair words are read-only operands in the
register address space, so loading a pair never uses the register file's
write port. The tile returns one credit each time its landing slot moves into a
context.

Register file
-------------

Each context has 32 registers of 32 bits (``REGISTERS``), built from
flip-flops, with three read ports and one write port shared by all contexts.
The scheduled program needs 29 registers at one context and 28 at two and
three, so the 64 words first planned would leave half the flops without a
reader. Operand addresses 32 to 63 read the same 32 registers. At three
contexts the register file holds 3,072 flops and the pair buffer 3,200 (four
slots of 25 words). The read multiplexers, the microcode ROM and the FMA are
the tile's critical logic (``runs/tile_place_first.rst``).

FMA pipe and dependent issue
----------------------------

An instruction issued in cycle *t* reads its three operands in *t* into the
operand registers. The FMA logic runs in cycles *t*\+1 to *t*\+5, the result
register is valid in *t*\+6 and is written into the register file at the end of
*t*\+6. An instruction issued in *t*\+7 reads the new value directly from the
register file, so no bypass is needed. A dependent instruction can therefore
issue 7 cycles after its producer, register read and write-back included, which
meets the requirement of 7 cycles.

The FMA module (``vtx_fma``) has no reset and no valid. Its ``rcp`` input selects
the reciprocal seed of operand *a* in place of the FMA result, with the same
latency.

Sequencer and slot rotation
---------------------------

A free-running rotor gives issue slot *k* to context *k* mod ``FIT_CONTEXTS``.
Each context issues at most one instruction in its own slot, in order, from
the shared microcode ROM (``vtx_ucode_rom``, at most 1,024 words). Because a
context issues only every ``FIT_CONTEXTS`` cycles, the scheduler keeps every
consumer at least ``OWN_LATENCY`` = ceil(7 / ``FIT_CONTEXTS``) of the context's
own slots after its producer, which is 3 slots (9 cycles) at three contexts.
With fixed latency and in-order issue, no write-after-read or write-after-write
hazard can occur.

The operations are the following. The bit layout of the microcode word and the
operand map are given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Operation
     - Effect in the issuing context
   * - NOP
     - Nothing.
   * - FMA
     - ``reg[dst] = fma(a, b, c)``, with the product negated when ``neg_prod``
       is set and the addend negated when ``neg_addend`` is set.
   * - RCP
     - ``reg[dst] = rcp_seed(a)``. Operands *b* and *c* are ignored.
   * - CMPLE
     - The pass flag is cleared unless *a* <= *b* as an ordered compare, which
       is false when either operand is a NaN and treats -0 as equal to +0.
       Subnormal operands are compared as they are, without a flush. The
       pass flag is set to 1 when the context starts its program.
   * - OUT
     - With ``dst`` = 0 the result words x, y and z take *a*, *b* and *c*. With
       ``dst`` = 1 the result word chi2 takes *a*.
   * - END
     - Hands the result (x, y, z, chi2, tag, pass flag) to the result queue,
       then takes the pair in the landing slot and restarts at address 0, or
       waits for a pair.

FMA and RCP results are written at the end of cycle issue+6, and CMPLE and OUT
complete by then too. The scheduler places END at least ``OWN_LATENCY`` own
slots after the last OUT and CMPLE. At END the result moves into the tile's
result queue, which holds ``FIT_CONTEXTS`` results ahead of the result port. A
context stalls at END (its program counter holds) while that queue is full.
Stalls only ever delay a context, so they never change a result.

Fit program
-----------

The program has 376 operations. It is scheduled by ``model/schedule.py``,
which also emits the ROM (``rtl/tile/vtx_ucode_rom.sv``) with a schedule for
each ``FIT_CONTEXTS`` value of 1, 2 and 3. The program seeds the vertex from
the two tracks' closest approach in z and runs four Gauss-Newton iterations. Each iteration propagates both tracks to the vertex z,
weights them by the reciprocals of the propagated variances, accumulates the
3x3 normal matrix and gradient, solves by cofactors with one reciprocal of the
determinant, and updates the vertex. The program then computes chi2 and
r\ :sup:`2` = x\ :sup:`2` + y\ :sup:`2`. A pair passes when chi2 is at most the
vertex chi2 cut and r\ :sup:`2` is at least the minimum r\ :sup:`2` cut (two
CMPLE operations).

A reciprocal is an RCP seed followed by two Newton steps on the FMA
(e = 1 - x*y, then y = y + y*e).

Arithmetic
==========

The RTL and the reference model compute every operation bit-exactly as defined
here. The FMA bench (``make sim-fma``) replays 4,302 vectors of the model on
``vtx_fma``, and the tile bench compares every result word with the model.

FMA
---

``fma(a, b, c)`` with the optional negations is computed in five steps.

1. Subnormal inputs are flushed to zero, keeping their sign.
2. A NaN input gives the canonical NaN 0x7FC00000. Infinity times zero gives
   the NaN, and so does the sum of opposite infinities after the negations.
   Otherwise an infinite product or addend gives that infinity.
3. The exact value is v = (+/-) a*b + (+/-) c. The negations are exact sign
   changes of the product and of *c*. If v is exactly zero the result is +0,
   except that it is -0 when the product and the addend are both zeros of
   negative sign.
4. v is rounded to a 24-bit significand with an unbounded exponent, round to
   nearest even. This is the only rounding.
5. If the rounded magnitude is at least 2\ :sup:`128` the result is an infinity
   of the sign of v. If it is below 2\ :sup:`-126` the result is a zero of the
   sign of v. Otherwise it is the normal binary32 value.

Note that the flush in step 5 looks at the value after rounding with an
unbounded exponent, not at an IEEE subnormal result. Two directed cases pin the
definition down:

================ ================ ================ ============ ==============================
a                b                c                result       what it shows
================ ================ ================ ============ ==============================
0x3F800001       0x3F7FFFFE       0x4B800001       0x4B800001   a single rounding (a double
                                                                 FMA gives 0x4B800002)
0x3F7FFFFF       0x00800000       0x00000000       0x00000000   the flush after rounding
================ ================ ================ ============ ==============================

Reciprocal seed
---------------

``rcp_seed(a)`` first flushes a subnormal *a* to a zero of its sign. A NaN
gives 0x7FC00000, a zero gives the infinity of its sign and an infinity gives
the zero of its sign. For any other *a*, with biased exponent *e* and
fraction f[22:0], the table index is f[22:16] and the result is
{sign, E[7:0], T, 15'b0} with T = TABLE[index] and E = 253 - *e*. If E <= 0 the
result is a zero of the sign of *a*. The table has 128 entries of 8 bits::

   TABLE[i] = min(255, floor(256 * (2 / (1 + (i + 0.5) / 128) - 1) + 0.5))

Each entry is 2/m - 1 at the middle of its interval of mantissas m, so the
seed is accurate to about 7 bits, and two Newton steps bring it to the full
24-bit significand before rounding effects. The table is emitted as
``rtl/tile/vtx_rcp_table.sv`` by ``model/gen_rcp_table.py``.

Throughput
==========

The requirement states that the tile must retire a pair every 600 cycles or
fewer and the engine a pair every 75 cycles or fewer, both at
``FIT_CONTEXTS`` = 2. The engine is built at ``FIT_CONTEXTS`` = 3 (see
`Sizing parameter FIT_CONTEXTS`_). The scheduler prints the program's critical
path and length for each value (``make schedule-report``), and the benches
measure the built design (``FIGURE cycles_per_pair``).

Tile
----

The fit program has 376 operations, and its longest dependent chain has 102
operations, which is 101 dependent steps. At three contexts a context owns
every third cycle, and a dependent step costs ``OWN_LATENCY`` = 3 own slots,
which is 9 cycles.

* The chain alone needs 101 x 3 = 303 own slots.
* The issue of 376 operations needs 376 own slots.

At three contexts a fit is therefore bound by issue, not by latency. The
schedule leaves 24 slots empty, so the program is L = 400 own slots long. Each
context takes 3L = 1,200 cycles for a fit, the three contexts run side by side,
and the tile retires one pair every L = 400 cycles against the limit of 600.
The tile bench measures 399.9 cycles a pair (tile ``+test=workload``).

At two contexts the chain needs 101 x 4 = 404 own slots, so the fit is bound
by latency. The program is 430 slots long. The fetch stage then runs two cycles
ahead of issue in the same context, so each END kills one fetch and a restart
costs one own slot. A fit takes 2 x 431 = 862 cycles and the tile retires a
pair every 431 cycles. The tile bench measures 430.9 cycles a pair on a copy of
the design with ``FIT_CONTEXTS`` = 2 and the scheduler's ROM for two
(``make sim-contexts2``, ``runs/fit-contexts-2.rst``). At one context the
program is 714 slots long and the tile misses 600 cycles a pair.

The scheduler fails when L exceeds 600 at two contexts or at the built value,
or when the fit latency at the built value exceeds the bound that the event
table allows (see `Event table`_).

Engine
------

Eight tiles retire a pair every L/8 = 50 cycles against the limit of 75. The
top bench measures 50.0 cycles a pair on every covered mix (top
``+test=workload`` and ``+test=throughput``). At two contexts eight tiles
retire a pair every 431 / 8 = 53.9 cycles, and the top bench measures 53.88 to
54.00 on the copy at two contexts. The other stages have more headroom:

* The feed bus carries one pair in 7 cycles, six beats and one free cycle.
* The event store needs one read for each pair.
* The input takes 3 cycles for each track. A stream whose events bring more
  than 25 received tracks for each pair formed is therefore limited by the
  input, not by the tiles, and misses 75 cycles a pair. Above about 17 tracks
  for each pair the input is already slower than the tiles' 50 cycles. Each
  event takes at least 4 cycles, so a stream of events with one track or none
  holds ``trk_tready`` low part of the time.

Event table
-----------

An event holds its table entry from the start of its walk until its
end-of-event record leaves. Records leave in event order, so an event without a
pair also holds its entry until the event before it has finished its fits. By
Little's law the number of entries must be at least the event rate times the
time an entry is held. The worst stated mix alternates events of one and two
passing tracks. Only the second kind forms a pair, so the table holds two
events for every pair in flight.

* At 75 cycles a pair, a table of ``EVENT_SLOTS`` entries allows
  ``EVENT_SLOTS``/2 pairs in flight, which covers an entry time of
  ``EVENT_SLOTS``/2 x 75 cycles.
* The entry time is the fit latency plus the feed path (SRAM read, feeder,
  fork and spine registers, six beats into the landing slot) and the output
  path (result beats, spine register, collector, queue). These two paths take a
  few tens of cycles, and 100 cycles are budgeted for them.
* The fit latency must therefore stay at or below ``EVENT_SLOTS``/2 x 75 - 100
  cycles.

A table of 32 entries allows 16 x 75 - 100 = 1,100 cycles, which two contexts
meet (862) and three do not (1,200). At three contexts a 32-entry table would
hold the alternating mix to about (1,200 + 100) / 16 = 81 cycles a pair. The
table therefore has 64 entries, a power of two because the entry index is the
low bits of the event number. The bound is 32 x 75 - 100 = 2,300 cycles
(``model/schedule.py``), and the fit latency of 1,200 cycles is well inside it.
With 64 entries and an entry time of about 1,300 cycles the table alone would
allow about 41 cycles a pair on the alternating mix, so the tiles set the rate
there. Streams of one-pair events need about 18 entries at 75 cycles a pair, and
streams of three-pair events about 6.

Covered event mixes
-------------------

The 75-cycle figure holds for sustained streams of the following kinds, and
the top bench measures each one:

=============================================== =============== ===================== ===============
stream                                          case            cycles a pair         at two contexts
=============================================== =============== ===================== ===============
events of 3 passing tracks (3 pairs each)       ``pairs3``      50.0 (``throughput``) 53.88
events of 2 passing tracks (1 pair each)        ``pairs1``      50.0 (``throughput``) 53.88
events of 1 and 2 passing tracks, alternating   ``alternate``   50.0 (``throughput``) 53.88
events of 2 to 20 passing tracks                ``mixed``       50.0 (``workload``)   54.00
=============================================== =============== ===================== ===============

A stream with more than two events for each pair (for example long runs of
events with fewer than two passing tracks) is limited by the event table, and
a stream with more than 25 received tracks for each pair is limited by the
input, as derived above.

Sizing parameter FIT_CONTEXTS
-----------------------------

``FIT_CONTEXTS`` is 3, and 1 to 3 are accepted, because the ROM holds a
schedule for each. Each context adds a 32-word register file and a pair slot
(1,824 flops), so the parameter moves the tile's area more than anything else.
The first syntheses of the tile with the 32-word register file gave the cell
counts below, and 3 is nearest the plan's estimate of about 26,000 cells.

============= ============ ============= ============= =========================
FIT_CONTEXTS  tile cells   cycles a      fit latency   limits
                           pair          (cycles)
============= ============ ============= ============= =========================
1             14,633       714           714           misses 600 a pair
2             19,916       431           862           met, with 32 entries
3             26,539       400           1,200         met, with 64 entries
============= ============ ============= ============= =========================

The cell counts come from synthesis of the tile at SS (``make tile-synth``),
one run for each value, and the cycles from the scheduler, except at two
contexts, where they come from the tile bench on the copy at two contexts. The plan's estimate
at the start was about 26,000 cells, 4,500 um\ :sup:`2` and 7,000 flops. The
current tile synthesizes to 26,785 cells, 4,870 um\ :sup:`2` and 8,547 flops,
with the microcode ROM kept as a module of its own
(``runs/tile_place_first.rst``).

Clocks, resets and modes
========================

Clocks
------

``clk`` (900 MHz) drives everything except the AXI4-Lite front end.
``csr_clk`` (450 MHz, asynchronous to ``clk``) drives only the AXI4-Lite slave
and its side of the handshake. The only crossings are the handshake, the reset
synchronizers (``rst_n`` is synchronized into both clocks) and the core's
out-of-reset status, which the AXI4-Lite side reads.

Reset chain
-----------

Every flip-flop has a synchronous reset or none, because ASAP7 has no scan flop
with an asynchronous reset. Data-path registers (register file, pair words, FMA
stages, SRAM data) have no reset. Each reset passes a two-flop synchronizer of
plain flops (``vtx_sync2``) in its own domain. The core reset then follows this
chain:

1. ``rst_n`` through ``vtx_sync2`` in ``clk``,
2. a delay of 32 ``clk`` cycles (a shift register of plain flops),
3. the core reset register, which resets the register block and the top's
   logic, then two pipeline stages toward the tiles,
4. the tile's ``rst_n`` pin, which the tile registers once more.

The root clock gates of the tiles are forced on while any stage of this
pipeline is asserted and for 8 ``clk`` cycles after the last stage releases,
because a synchronous reset needs a running clock. The 8 cycles cover the
tile's own reset register and the gate's enable latch with margin. The core
reports that it is out of reset only after all of this has ended. Both stream
ports are held (``trk_tready`` and ``vtx_tvalid`` low) from the synchronized
``rst_n`` until then.

On the AXI4-Lite side, ``rst_n`` synchronized into ``csr_clk``, or
``csr_rst_n`` synchronized, clears the ready outputs at once. The side reopens
only when the core's out-of-reset status, synchronized into ``csr_clk`` and
reset to "in reset", says so.

Core reset delay
----------------

The delay of 32 cycles lets an AXI4-Lite transfer that was accepted just before
the ready outputs fell finish its four-phase round trip before the register
block resets. The worst phase of both clocks gives the following sequence,
counted in ``clk`` cycles from the fall of ``rst_n``. A synchronizer takes at
most three cycles of its destination clock, so ``rst_n`` reaches the ready
registers within 3 ``csr_clk`` cycles and they fall in the fourth.

=============================================================== ===========
step                                                            clk cycles
=============================================================== ===========
readies fall (4 ``csr_clk`` cycles), last transfer accepted     8
request register set (1 ``csr_clk`` cycle)                       2
request through the ``clk`` synchronizer                         3
register written, acknowledge set                                1
acknowledge through the ``csr_clk`` synchronizer                 6
request cleared, response registered                             2
request low through the ``clk`` synchronizer                     3
acknowledge cleared, core side idle                              1
total                                                            26
=============================================================== ===========

The core reset reaches the registers no earlier than 1 + 32 = 33 cycles after
the fall (the best phase of the ``clk`` synchronizer plus the delay), which
leaves 7 cycles of margin. The acknowledge-low crossing that follows happens on
the ``csr_clk`` side only and does not depend on the core. In addition, the
core side of the handshake ignores a request that was high across its reset
until it has seen the request low, so a request can never be taken twice. If
the core's status fell to "in reset" before an accepted transfer was
acknowledged, the AXI4-Lite side would answer it with SLVERR and data 0. The
delay keeps that from happening at any phase.

Minimum reset lengths
---------------------

``rst_n`` must stay low until the AXI4-Lite side has seen the core's status
turn to "in reset". Released earlier, the AXI4-Lite side could reopen on the
status from before the reset and accept a transfer that the delayed core reset
would then cut. At the worst phase:

=================================================== ===========
step                                                clk cycles
=================================================== ===========
``clk`` synchronizer                                3
core reset delay                                    32
status register falls to "in reset"                 1
status through the ``csr_clk`` synchronizer         6
total                                               42
=================================================== ===========

The minimum length of ``rst_n`` is set at 64 ``clk`` cycles, which leaves 22
cycles of margin. After ``rst_n`` rises, the core is out of reset and the
AXI4-Lite side reopens after at most 3 (synchronizer) + 32 (delay) + 3 (core
reset register and two stages) + 1 (tile) + 8 (forced clock) + 1 (status) + 6
(crossing) = 54 ``clk`` cycles.

``csr_rst_n`` must be low for at least 4 ``csr_clk`` cycles: 3 for its
synchronizer at the worst phase and 1 for the registers it resets to take it.
The handshake needs no extra length, because after its reset the AXI4-Lite side
waits for the acknowledge to fall before its first request.

Modes
-----

The engine has two modes, ``func`` and ``shift``. In scan shift both clocks run
at 100 MHz on their own ports. Every flop is replaced by an ASAP7 scan flop
(SDFH, whose output is inverted), and the chains never mix the two clock
domains, so no lockup latch is needed. The tile has 4 chains and the top 10.
At the top, chains 0 to 7 each run through the four chains of one tile and a share of the
core flops, chain 8 holds the other core flops and chain 9 the ``csr_clk``
flops (``runs/top-scan-order.rst``). Clock gates are ICG cells behind
``vtx_clock_gate``, with their test enable tied to ``test_mode``.
``test_mode`` forces every clock gate on and does nothing else. SRAMs, clock
gates and synchronizers are instantiated only through their wrappers in
``rtl/lib/``.

Clock tree
==========

The core insertion delay must be at most 600 ps and the skew at most 100 ps,
measured from the ``clk`` port to every register and SRAM clock pin across both
levels. Each tile's clock passes one root clock gate at the top, placed beside
the tile's clock pin, in series with the tile's own tree.

With RVT clock buffers a tile's tree alone takes about 300 ps at SS, and the
top's trunk (about 350 um from the west edge) with the root gate another 260 to
345 ps, which exceeds 600 ps. Clock buffers and root gates are therefore LVT
cells, and the tree's wire estimate is taken from M5. The budget is:

========================================== ============== =====================
part                                       budget at SS   measured at SS
========================================== ============== =====================
tile, from its clock pin to its flops      about 240 ps   200.7 ps, 17.1 ps
                                                          skew
top trunk and root gate                    at most 300 ps 196.6 to 210.8 ps at
                                                          the tile clock pins
total                                      at most 540 ps 418.7 ps, 43.9 ps
                                                          skew (estimate)
margin to the 600 ps limit                 60 ps          181.3 ps (estimate)
========================================== ============== =====================

The measured column comes from ``make check-clock-insertion`` at each level,
both run by ``make signoff`` in the whole sign-off run recorded in
``runs/signoff.csv``. The tile's row reads the routed tile alone. The total
reads both routed levels flat with their parasitics, 77,868 sinks in all, and
the trunk row is the flat arrival at each tile's flops less the tile's own
figure for the same flops. The latest sink of the flat figure is an SRAM clock
pin, whose load comes from the SRAMs' typical-only views, so the total is an
estimate. The latest register is at 411.6 ps. At FF the total is 269.5 ps with
37.4 ps of skew. The top's own flops and the SRAM clock pins are balanced to
the tiles' flops, so the skew budget of 100 ps is spent only on variation
between the branches. Each SRAM clock pin has a leaf buffer of its own, fed
from the branch of the registers around it (``runs/top-clock-tree.rst``).

Power
=====

IR drop
-------

The static IR-drop limit of 3% per rail is shared because the drops of the two
levels add. The tile is allowed 1%, measured from its M6 supply pins with
ideal supplies at the points where the top's M7 straps cross those pins. The
top is allowed 2%, fed from a bump array on M9 (``power.sources`` in
``signoff/coulee_vtx.toml``). Each of the eight SRAMs is modelled as a 3 mW
load, 24 mW in all, and the tiles draw the power of their own sign-off run.
The M8 and M9 straps of the top stand 12.5 um apart, because a 25 um mesh
dropped 2.67% on VSS beside the event store (``runs/top-power-grid.rst``).

The whole sign-off run recorded in ``runs/signoff.csv`` gives the following
static drops. The top's figures rest on the SRAM loads and are estimates.

============== ======= =================== ===================
level          limit   VDD                 VSS
============== ======= =================== ===================
``vtx_tile``   1%      0.35% (2.45 mV)     0.34% (2.35 mV)
``coulee_vtx`` 2%      1.59% (11.1 mV),    1.76% (12.3 mV),
                       estimate            estimate
============== ======= =================== ===================

Idle power and root clock gates
-------------------------------

Standard-cell power in the bench's idle interval must be at most 15% of its
figure in the sustained run, measured on the whole engine. The eight tiles hold
241,520 routed cells (30,190 each) against 41,846 in the top, taps excluded
(the whole sign-off run recorded in ``runs/signoff.csv``), so the root clock
gates must stop the tiles' clocks whenever a tile is empty. The enable of tile
*k*'s gate is registered and is the OR of:

* the stretched core reset (any reset pipeline stage, plus 8 cycles),
* a wake pulse from the feeder, given with the take of a pair for tile *k* or
  the start of a configuration beat, one cycle ahead of the first beat at the
  fork, and stretched over 10 cycles, which covers the six beats and the
  tile's own delay in raising ``res_busy``,
* ``res_busy`` of tile *k*, which stays high until every output register of the
  tile is idle.

The enable of each cycle is the OR of these terms in the cycle before, and a
wake counts for its own cycle and the 10 cycles after it, so with no reset in
progress a gate passes no clock edge later than 12 cycles after its tile's last
wake or 1 cycle after ``res_busy`` falls.

``test_mode`` opens the gate through its test enable. In the idle interval only
the top's own logic, the clock trunk and the leakage of every cell remain.
``make check-idle-ratio``, run by ``make signoff`` on the routed netlists of
both levels with their parasitics, reads 7.24% (5.70 mW in the idle interval
against 78.69 mW in the middle 4,444 ns of the sustained run). The SRAMs are
left out of both figures.

Vt mix
------

SLVT may be at most 32% and RVT must be at least 30% of the standard cells at
each level, tap, fill and decap cells excluded. Synthesis maps at SS with all
three Vt flavours and keeps the flops and clock gates on RVT. Clock buffers
and root gates are LVT. Repair after the clock tree and on the routed wires
sizes all cells together and swaps cells to LVT and SLVT where setup needs it,
so many of those cells end on paths with slack to spare.

A threshold voltage recovery stage (``flow/recover.tcl``) therefore runs on the
routed database of each level before fill. It moves logic cells to RVT, or from
SLVT to LVT, and SLVT clock cells to LVT, the cells with the most setup slack
first. A swap is kept only where the cell's pins and the whole design keep the
floors of the level, which ``recover_setup_margin`` and ``recover_hold_margin``
set in ``flow/settings/<level>.tcl``. A floor is lowered to the routed design's
own slack where that is smaller. The swapped cells keep their footprint and
pins, so the routes stand as they are.

============== ============= ============
level          setup floor   hold floor
============== ============= ============
``vtx_tile``   25 ps         12 ps
``coulee_vtx`` 40 ps         12 ps
============== ============= ============

The whole sign-off run recorded in ``runs/signoff.csv`` gave the figures below.
"Closed" is the routed database before recovery and "recovered" the final
layout. The shares and the slacks are those that the recovery stage reports
(``recover.closed.cells.rpt``, ``recover.cells.rpt``,
``recover.closed.slack.rpt`` and ``recover.slack.rpt`` in
``build/<level>/reports/``). The layout tool times them on the extracted
wires, with the tile's timing view at the top. ``make check-vt`` reads the same
recovered shares from the final DEF files. The leakage comes from
``make check-leakage-closed`` and ``make check-leakage``, both run by
``make signoff``. The top's figures exclude the tile instances.

=========================== ============ ============ ============ ============
level                       ``vtx_tile``              ``coulee_vtx``
--------------------------- ------------------------- -------------------------
figure                      closed       recovered    closed       recovered
=========================== ============ ============ ============ ============
RVT                         93.1%        95.9%        86.2%        96.3%
LVT                         6.0%         3.9%         8.4%         3.6%
SLVT                        0.9%         0.2%         5.4%         0.1%
setup slack, SS             +69.8 ps     +25.1 ps     +135.1 ps    +40.3 ps
hold slack, FF              +14.3 ps     +14.4 ps     +16.1 ps     +15.1 ps
TT leakage, standard cells  14.2 uW      9.8 uW       39.4 uW      12.0 uW
=========================== ============ ============ ============ ============

Recovery moved 848 logic cells and 72 clock cells of the tile, and 4,223 logic
cells and 22 clock cells of the top (``build/<level>/logs/recover.log``). The
sign-off of the same run reads the recovered tile's setup at +30.7 ps and the
top's at +40.6 ps at SS. Recovery lowers the TT leakage of the standard cells
by 31% in the tile and by 70% in the top. The standard cells of the whole
engine (eight tiles and the top) leak 90.1 uW after recovery against 153.4 uW
before. The SRAMs add 1,031.2 uW in both states, an estimate from their
typical-only views.

Floorplan
=========

Tile outline
------------

The tile is a 2:1 rectangle at 58% utilization, with signal routing on M2 to
M6. Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core area, measured on the routed tile within one point.
Cell area grows after synthesis, so the floorplan stage sizes the outline from
the scan netlist's area times a growth factor for repair and the clock tree.

============================================ ============= =====================
step                                         estimate      measured
============================================ ============= =====================
synthesized cell area (um\ :sup:`2`)         4,500         4,870
after the scan swap, DFFHQN to SDFH          5,040         5,493
growth to the routed tile                    1.16          1.06
routed cell area (um\ :sup:`2`)              5,850         5,838
core area at 58% (um\ :sup:`2`)              10,100        10,084
outline (um)                                 142 x 71      145.26 x 72.63
============================================ ============= =====================

The measured column comes from synthesis of the tile (``make tile-synth``) and
the tile runs (``runs/tile_place_first.rst`` and
``runs/tile_route_first.rst``). The first placed run used the estimated growth
of 1.16 and gave an outline of 151.74 x 75.87 um, which routed at 53.0%. With
the measured growth of 1.06 the outline is 145.26 x 72.63 um and the routed
tile is at 58.2%. The final tile of the whole sign-off run recorded in
``runs/signoff.csv`` is at 58.26% (``make check-utilization``). Threshold
voltage recovery does not change it, because every swapped cell keeps its
footprint. The outline follows
the netlist until RTL freeze, and it is then fixed for 58% routed utilization.

All 213 signal pins of the tile (172 inputs, 41 outputs) lie on its south
edge, on M5. From west to east they are the feed bus and ``feed_credit``, then
``rst_n``, ``clk``, ``test_mode`` and ``scan_en``, then the result port,
``res_busy`` and the scan chains. Every port of the feed bus and the result
port is registered next to its pin, except ``res_ready``, which only enables
registers. The tile's supply pins are its M6 stripes.

Top outline
-----------

The tiles stand in four rows of two, long edges horizontal, with rows
numbered from the north:

* Rows 1 and 2 face each other across the north spine, and rows 3 and 4 across
  the south spine, so every tile's pin edge faces a spine. Rows 2 and 4 are
  mirrored about the x axis.
* Every channel between tiles, the spines included, is at most 12 um wide.
* The event store, the pair builder and the feeder stand west of the tiles,
  and the collector with its queue SRAMs east of them.

The placed trial of the top (``runs/top-placed-trial.rst``) used the abstract
of the first placed tile, 151.20 x 75.60 um, and gave the figures below. The
outline follows the tile's, so with the routed tile of 145.26 x 72.63 um the
die shrank to 430.70 x 331.02 um (1.30:1) with the same spines and channels,
as the final DEF files of the whole sign-off run give for both levels. Both
outlines are fixed at RTL freeze.

=============================== ==========================
item                            placed trial
=============================== ==========================
die                             441.94 x 342.90 um (1.29:1)
north and south spines          11.88 um
channel between tile columns    11.66 um
channel between rows 2 and 3    5.94 um
event store channel             9.94 um
=============================== ==========================

::

                      north edge: AXI4-Lite
      +----------+--------------------------------+-----------+
      | register |  tile (row 1)  |  tile (row 1) |           |
      | block    |=== north spine = register =====| collector |
      |          |  tile (row 2)  |  tile (row 2) | and queue |
      | event    |----------------+---------------| SRAMs     |
      | store,   |  tile (row 3)  |  tile (row 3) |           |
      | builder, |=== south spine = register =====|           |
      | feeder   |  tile (row 4)  |  tile (row 4) |           |
      +----------+--------------------------------+-----------+
        west edge: trk_*, clk, rst_n     east edge: vtx_*
                      south edge: scan ports

The feeder's output register is the fork stage of the feed bus. It drives the
west column of each spine directly and feeds a second register stage in the
channel between the tile columns, which drives the east column, returns the
east column's credits and takes the west column's results. The east column's
results pass a register stage beside each tile. The second stage of the tile
reset is also in each spine.

Spine tracks
------------

Only the horizontal layers M2, M4 and M6 run east to west in a spine. In the
11.88 um spines of the placed trial this kit offers:

======= ============================== ========
layer   track pattern                  tracks
======= ============================== ========
M2      7 tracks in each 0.27 um row   307
M4      48 nm pitch                    247
M6      64 nm pitch                    185
total                                  739
======= ============================== ========

A spine serves four tiles and carries at most:

====================================================== ========
signals                                                wires
====================================================== ========
feed bus: data, tag, config and last flags             162
feed selects, one for each tile                        4
result ports: data, valid, last, pass, ready (4 x 36)  144
credit, busy and reset (4 x 3)                         12
scan chains, ``scan_en``, ``test_mode``                34
total                                                  356
====================================================== ========

The 310 functional wires and the 356 in total are each under half of the 739
tracks. Wider result ports (162 bits) and static cut wires would have needed
about 890 wires, which is why the result port is 32 bits wide and the cuts
travel as a configuration beat. One global route of the placed trial had no
overflow on any layer, and at most 58 nets on M2, 70 on M4 and 44 on M6 cross
the middle of a spine segment (``runs/top-placed-trial.rst``). Detailed routing
of the top ends with no violation, and the sign-off finds no open or short on
its 43,334 signal nets and no signal above M7 (the whole sign-off run recorded
in ``runs/signoff.csv``).

SRAMs and hold buffers
----------------------

The event store's six ``fakeram_256x128`` stand in two columns of three at the
west edge, next to the track stream pins. Their pins are on the macro's west
edge, so the west column is mirrored about the y axis and both columns face a
shared channel. The collector's ``fakeram_256x128`` and ``fakeram7_256x32``
stand east of the tiles beside the vertex stream pins, pins facing west.

Every SRAM input needs about 50 ps of hold time, a few buffers on each input.
The SRAMs have about 1,000 inputs (6 x 138 in the event store, 138 + 42 in the
collector), so about 5,000 hold buffers are expected (an estimate), and most of
them go into the event store's shared channel, which the floorplan stage sizes
for five buffers an input. In the whole sign-off run recorded in
``runs/signoff.csv``, the hold repair of the top's clock tree and routing
stages inserted 3,171 buffers across all of the top's endpoints
(``build/coulee_vtx/logs/cts.log`` and ``route.log``), and the signed-off top
meets hold with +15.6 ps at FF. Hold at the SRAM inputs rests on their
typical-only views, so these figures are estimates.

Planned size
------------

The requirements estimated the tile at about 26,000 cells and the top's own
logic at about 12,000, which made about 220,000 placed cells for the engine
(8 x 26,000 + 12,000). The top came out at about twice its estimate. The layout
adds a further 18,209 cells to release 1.0's top and the ECO of 1.1 places 595
more, so the engine is about 284,000 placed cells. The measured sizes below
therefore replace the estimates in this plan. They are the ``synth_cells`` and
``placed_cells`` figures in the reports of the whole sign-off runs ``vtx_tile``,
``coulee_vtx`` and ``coulee_vtx_eco`` recorded in ``runs/signoff.csv``, without
SRAMs, tiles, taps and fill.

===================== ========== ========== ============= ==========
level                 estimate   planned    synthesized   placed
===================== ========== ========== ============= ==========
``vtx_tile``          26,000     52,000     26,785        30,190
``coulee_vtx``, 1.0   12,000     24,000     23,709        41,846
``coulee_vtx``, 1.1   12,000     24,000     24,163        42,441
engine, 1.1           220,000               238,443       283,961
===================== ========== ========== ============= ==========

The engine's figures are eight tiles and the changed top (8 x 30,190 + 42,441
placed). The planned size of a level is the ``cells`` setting of its locked limits
(``signoff/vtx_tile.limits.toml``, ``signoff/coulee_vtx.limits.toml``), twice its
estimate. The sign-off's ``size`` check fails only above 1.5 times that setting,
78,000 cells for the tile and 36,000 for the top, counted without buffers and ties.
Release 1.0's top stood at 98.8% of its setting and left about 290 cells of growth.
The patched RTL of 1.1 adds 454 cells in synthesis, and the changed top is 163 cells
(0.7%) above its planned 24,000. The difference comes from the function that counter
8 adds, and no logic was removed or added to bring the count back to the setting.
The ``size`` check counted 24,152 cells in the changed top and 26,779 in the tile, and
both passed. The limits of the 1.1 GHz grade carry the same ``cells`` settings.

The top's synthesized cells and flops by unit are the following, for release 1.0
and for the synthesis of the patched RTL of 1.1. The event table, at the 64 entries
that A-1 of the design review set, holds a third of the top's cells and nearly half
of its flops.

============================ ========== ========== ========== ==========
unit                         1.0 cells  1.0 flops  1.1 cells  1.1 flops
============================ ========== ========== ========== ==========
``u_track_input``            964        389        968        391
``u_event_store``            1,473      619        1,476      619
``u_pair_builder``           2,064      923        2,059      923
``u_event_table``            8,195      4,364      8,202      4,364
``u_feeder``                 996        222        987        222
``g_spine[*]``               2,629      902        2,631      902
``u_collector``              1,500      539        1,498      539
``u_output``                 902        394        903        394
``u_register_block``         4,094      962        4,534      1,065
``u_csr_slave``              313        97         320        97
``u_csr_bridge_core``        258        80         262        80
``u_reset_control``          102        50         102        50
``g_tile[*].u_clock_gate``   178        40         177        40
shared by several units      41         0          44         0
total                        23,709     9,581      24,163     9,686
============================ ========== ========== ========== ==========

Counter 8 adds 440 cells and 103 flops to ``u_register_block`` (the counter, its
high-word latch, its address decode and its read selection) and 4 cells and 2 flops
to ``u_track_input`` (the copies of ``trk_tvalid`` and ``trk_tready``). The RTL of
the other units is unchanged. Their counts differ by at most 9 cells each, 10 in
all, with the same flops, because synthesis maps the patched design afresh.

``g_spine[*]`` holds both feed spines with their result stages, and
``g_tile[*].u_clock_gate`` the eight root clock gates with their enables. Flops
and other named cells are counted by the prefix of their instance name. Synthesis
leaves combinational cells and its inferred clock gates unnamed, so each of them
is counted with the unit whose registers, clock gates or SRAM pins its outputs
reach. Where they reach several units, the cell is counted with the unit whose
registers feed it, and the cells that neither rule places (41 in 1.0, 44 in
1.1) are listed as shared. The final DEF of release 1.0's top gives what the
layout adds to its synthesized netlist, with each added buffer sorted by the pins
that it drives, through any further added buffers:

=================================== =========
kind                                cells
=================================== =========
synthesized cells kept              23,637
hold buffers, SRAM inputs           656
hold buffers, spines                55
hold buffers, elsewhere             2,460
repair buffers, SRAM inputs         1,483
repair buffers, spines              4,657
repair buffers, elsewhere           8,325
clock tree buffers                  426
input buffers                       56
scan output buffers                 9
tie cells                           8
logic rebuilt by repair             74
total                               41,846
=================================== =========

Repair removed or rebuilt 72 of the synthesized cells. The repair buffers
(slew, load, wire length and setup, from placement on) are the largest part,
and 4,657 of them drive the spine registers and tile pins. The 3,171 hold
buffers were inserted after the clock tree (1,382) and after global routing
(1,789), as ``build/coulee_vtx/logs/cts.log`` and ``route.log`` give them. Only
656 of them feed SRAM inputs. Most of the others feed the track input's port
registers (1,065) and the event table's flops (789), nearly all of these at
their scan inputs. The clock trees take 413 buffers on ``clk``, 8 SRAM leaf
buffers and 5 buffers on ``csr_clk``. Scan adds nothing but its 9 output
buffers, because the scan flops replace the 9,581 flops in place. The tile
grows from 26,785 to 30,190 cells in its layout. The 1.0 columns and the layout
table were made by this command, whose last lines break the "elsewhere" rows down
by unit::

   python3 scripts/count_top_cells.py --netlist build/coulee_vtx/synth/synth.v \
     --def build/coulee_vtx/final/coulee_vtx.def \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
     $FLOW_HOME/platforms/asap7/lef/fakeram{_256x128,7_256x32}.lef \
     build/vtx_tile/views/vtx_tile.lef

The 1.1 columns come from the same command with
``--netlist build/coulee_vtx_eco/synth/synth.v`` and without ``--def``. The
changed top's layout is release 1.0's database with the patch placed on it, not a
layout of that netlist, so the ECO's own run record gives its added cells
(``runs/eco-1.1.rst``).

Pin sides and layers
--------------------

=============================== ============ ===================
pins                            edge         layers
=============================== ============ ===================
``trk_*``, ``clk``, ``rst_n``   west         M4, M6
``vtx_*``                       east         M4, M6
``csr_*``                       north        M5, M7
``scan_*``, ``test_mode``       south        M5, M7
=============================== ============ ===================

The AXI4-Lite pins lie on the north edge, west of the tiles. Top signals route
up to M7, so M7 is the only signal layer over the tiles. The top's power mesh
uses M8 and M9 and reaches the tiles' M6 supply pins through M7. The outlines
of both levels are fixed at RTL freeze.

Port budgets
============

Every port budget counts from the mean clock arrival at the registers, so the
clock insertion delay is not charged to a port. The top's ports are registered
at once, inputs through skid buffers where a ready is registered, and outputs
come straight from flops. The top's external delays are locked, which leaves
the following time inside the engine at SS, after the clock uncertainty.

================= =============== ============== =========================
ports             outside delay   uncertainty    inside the engine
================= =============== ============== =========================
``trk_*``         445 ps          33 ps          633 ps
``vtx_*``         500 ps          33 ps          578 ps
``csr_*``         1,100 ps        67 ps          1,055 ps
test, ``func``    445 ps          33 ps          633 ps
all, ``shift``    3,000 ps        33 or 67 ps    about 6,900 ps
================= =============== ============== =========================

Every tile port is registered, so a tile port path runs from a spine register
at the top to the tile's pin register, or back. The usable period is
1,111 - 33 = 1,078 ps. The top's part crosses at most a tile width of wire
from the spine register, and the tile's part is short (the pin, a few microns
of wire, a buffer and the register's setup or clock-to-output). The tile's
constraints (``constraints/vtx_tile.func.sdc``) and its sign-off configuration
(``signoff/vtx_tile.toml``) therefore set an input delay and an output delay of
600 ps on every signal port in ``func``, which leaves the tile 1,078 - 600 =
478 ps from pin to register and from register to pin. In ``shift`` the delay is
3,000 ps each way. Both registers are balanced to the same mean clock arrival,
so the same split holds in the flat timing of the top.
``make check-flat-timing`` reads both routed levels flat with their parasitics
and, in the whole sign-off run recorded in ``runs/signoff.csv``, gives the
slacks below. The worst func setup path lies inside a tile's FMA, at the
tile's recovery floor.

====== ================ ================
mode   setup at SS      hold at FF
====== ================ ================
func   +25.1 ps         +16.0 ps
shift  +749.9 ps        +16.0 ps
====== ================ ================

Verification and sign-off
=========================

A Python reference model in ``model/`` fits pairs bit-exactly, operation by
operation in the order of the schedule, and writes the expected results for the
benches into ``tests/cases/`` (``make cases``). Its FMA is computed exactly in
integers with one rounding, and its unit tests run with ``make model-test``.
The kit's SRAM models OR each write into the old word, so the simulations use
the project's own models of the macros in ``tb/models/``.

The tile bench (``tb/vtx_tile_tb.sv``, ``make sim-tile``) and the top bench
(``tb/coulee_vtx_tb.sv``, ``make sim-top``) are self-checking against the model
and are written from this specification and the interface specification. The
tile bench has the runs ``workload``, ``normal``, ``special``,
``backpressure``, ``feedgaps``, ``reset``, ``config`` and ``rounding``. The top bench has the
runs ``workload``, ``throughput``, ``sizes``, ``errors``, ``backpressure``,
``idle_gap``, ``core_reset``, ``csr_reset``, ``reset_sweep`` and
``registers``. Every run of both benches and the FMA bench passes on the
current RTL. Both benches print ``FIGURE cycles_per_pair`` in their
``workload`` run, and the top bench's idle interval and sustained run give the
activity for the idle ratio.

A checker of the tile's seven internal invariants (``tb/vtx_tile_checker.sv``
with the ``tb/vtx_tile_*_check.sv`` files) is bound to ``vtx_sequencer``,
``vtx_result_port`` and ``vtx_tile_feed_port``. It checks a single register
write a cycle, issue only when a context is loaded, no compare of a context
at its claim, no overflow of the result queue, the end of a pair on its last
beat, configuration only between pairs and no beat into a full landing slot.
Its assertions are held off until the tile's own reset has been asserted for at
least 48 cycles in a row and released, because the 37 flops between ``rst_n``
and the tile's reset start random in the engine's gate-level runs, whereas a
minimum ``rst_n`` of 64 cycles reaches the tile as at least 63. The checker
runs in ``make sim-tile``, ``make sim-top`` and ``make sim-gates``. The last
runs the top bench's ``workload`` and ``core_reset`` on the engine's final
netlist with the tiles as RTL, from two random two-state starts, and ``make
signoff`` calls it. The sign-off's bench rules forbid a bench that reaches
inside the design, so the design descriptions list the benches without the
checker, and the sign-off's own bench, gate-level, coverage and mutant runs do
not carry it (``runs/tile-checker.rst``).

Some behavior cannot be seen at the ports within the benches' run time, so no
test covers it:

* The high word of an event or pair counter stays 0 until the counter passes
  2^32 counts, so a high-word latch that a counter clear also cleared would read
  the same as the specified one. The ``registers`` run checks the latch across a
  clear only for the value 0.
* A carry into bit 21 of the events counter needs 2,097,152 events and so at
  least 2,097,152 cycles. Those take 18 s or more in the RTL runs, against 5 s
  for all ten runs now, and 500 to 1,000 s in each gate-level run. One drawn
  mutant there (24) survives.
* Three drawn mutants change registers but no output of their module after a
  reset. The four copies of the feeder's beat select are equal in every cycle
  (28), the track input's compare flag is read only in the cycle after its load
  (93), and the sequencer's decode kill is constant at three fit contexts (98).
  Each mutated module was proved equal to the original by the equivalence
  checker (``runs/mutant-survivors.rst``).
* In one drawn mutant (103), ``feed_active`` is left out of a tile's
  ``res_busy``. The root gate's wake stretch covers the difference, so only that
  pin of the tile changes, and no proof was found.
* Two drawn mutants (105, 107) hold a root clock gate open, which changes only
  the idle power. The checks of ``tb/coulee_vtx_checker.sv`` catch both in a
  build of the sign-off's mutant bench with that file added. Those checks are
  bound into the design, so ``make sim-top`` runs them and the sign-off's bench
  does not.

The tile's own mutant run left four survivors (4, 7, 22 and 26). The bench run
``rounding`` now catches the three in the FMA's normalization and addend
framing with track pairs whose FMAs round exact ties. A property check proves
that the fourth, a ROM bit read only at pc 512 and above, changes nothing,
because after a reset of at least four cycles the sequencer's pc never passes
400 (``runs/mutant-survivors.rst``). The sign-off still lists 22, because its
own search starts from zeros without the reset length.

The project needs the ``signoff`` command, configured in ``signoff/`` for each
level, for its sign-off. The project's own checks in ``scripts/checks/``
(``make checks``) measure what that command does not: Vt shares, TT leakage,
utilization, a four-state reset run, a scan shift through every chain, clock
insertion and skew across both levels, flat timing, the idle ratio and clock
slew. The tools that run each step of the flow are listed in
``tools/README.rst``.

``make signoff`` signs off the 900 MHz engine of release 1.1 as described here, and
then the 1.1 GHz grade (see "The 1.1 GHz grade") with its own checks, gate-level runs
and views in ``build/grade-1100/``. ``SIGNOFF_GRADES=900`` or ``SIGNOFF_GRADES=1100``
runs one of them. At 900 MHz the rebuilt views must also equal those of release 1.1's
release run (``runs/release-1.1.sha256``, ``make check-release-views``).

From release 1.1, ``make signoff`` builds both released levels to GDS, applies
the ECO of the changed top (see "ECO of release 1.1"), runs the ``signoff``
command on the tile and on the changed top, then ``make checks``, the feed point
check and ``make sim-gates`` on the changed top with its patched bench, and
writes the hand-off views of the tile and the changed top and times them. The
released top itself is built but not signed off again. The release run of 1.1
(``runs/release-1.1.rst``) passed the tile with 28 checks and the changed top
with 31 under the release bars, with every project check. In the release run of 1.0
(``runs/release-1.0.rst``), whose figures equal those recorded in
``runs/signoff.csv``, the tile passed 28 checks and the top 30 under the
release bars, and every project check passed. The four-state run reads the synthesized netlists and the
other checks the final layouts. At 900 MHz the constraints set no limit on the
clock-path slew, so the clock-slew check holds every clock-tree pin to the 1.1 GHz
grade's 80 ps (see "The 1.1 GHz grade"). The sign-off figures of that run
are the following, with each tile counted in the top's power at the 10.16 mW
of its own run. Paths through the SRAMs, the top's power and its IR drop rest
on the SRAMs' typical-only views and are estimates. The DRC deck ran on 36 of
the tile's 120 windows and on 300 of the top's 1,496.

================================ ================== ====================
figure                           ``vtx_tile``       ``coulee_vtx``
================================ ================== ====================
setup slack, func, SS            +30.7 ps           +40.6 ps
hold slack, func, FF             +14.6 ps           +15.6 ps
power at TT, ``workload`` run    10.16 mW           131.6 mW (estimate)
standard-cell area               5,841.2 um2        6,647.3 um2
die                              145.26 x 72.63 um  430.70 x 331.02 um
router violations                0                  0
judged DRC markers               0                  0
================================ ================== ====================

ECO of release 1.1
==================

Release 1.1 adds counter 8, the track stream stall counter (``doc/interface.rst``),
to the engine top without a respin of the released layout. The RTL of release 1.0
stays frozen in ``rtl/``, with the scripts that build its databases, and the change
stands as ``eco/rtl.patch``, which ``make eco-sources`` applies without fuzz to a
copy in ``build/eco/src/``. The bench change is ``eco/tb.patch`` on the same copy.

The counter counts from two new flops, a copy of ``trk_tvalid`` and a copy of
``trk_tready``, so no gate stands between a port and a register. It is decoded on its
own (``stall_word``), which leaves the decode and the high-word latches of counters 0
to 7 as they were, and its read branch sits between the counter branch and the other
registers. In a layout this means 105 new flops, 11 new clock gates and a new branch
in front of the 33 read-data and error registers.

The ECO runs in these steps, each a make target on the released top's final
database:

==================  ==========================================================
target              step
==================  ==========================================================
``eco-start``       compare the rebuilt release with release 1.0's digests
                    (``runs/release-1.0.sha256``)
``eco-synth``       synthesize the patched RTL with the released script
``eco-patch``       extract the logic that the change adds or replaces
                    (``flow/eco/extract_patch.py``)
``eco-proof``       prove the released netlist with the patch equal to the
                    resynthesized one
``eco-route``       place, clock, stitch, repair and route the patch
                    (``flow/eco/patch.tcl``)
``eco-final``       fill, extract, write the database, DEF, netlist and GDS
                    (``flow/eco/final.tcl``)
``eco-views``       abstract and timing views of the changed top
``eco-signoff``     the sign-off of ``signoff/coulee_vtx_eco.toml``
==================  ==========================================================

The extractor matches nets of the two netlists by their values on random patterns,
copies the cones of new registers and clock gates, and rectifies each register whose
next state changed as ``select ? data : old`` against its released next-state net.
No released cell is removed. The layout stage locks every released cell, legalizes
the new ones around them, hangs new flops and gates on the nearest register leaf of
``clk``, and splices the new flops into the core chain that passes nearest to them.
Repair may touch only the patch's cells and nets, so a released net that would gain
many loads, or that feeds a new flop's data input straight, gives them to a buffer of
its own.

``signoff/coulee_vtx_eco.toml`` includes the locked limits of the top unchanged and
describes the patched copy (``eco/design.json``). Its ``[frozen]`` table starts at the
released top's final DEF and keeps ports, pins, pin order, outline and placement. Its
goals are no cell moved and at most 920 cells added, twice the estimate of about 460
cells from the resynthesis. Equivalence runs against the resynthesized patched RTL,
and the benches and mutants against the patched copy. The run that took the change
to sign-off is recorded in ``runs/eco-1.1.rst``: 595 cells added, none moved or
removed, setup +35.3 ps at SS and hold +11.2 ps at FF.

The 1.1 GHz grade
=================

The 1.1 GHz grade is release 1.1's function with ``clk`` at 909 ps in ``func``. It
is built from the frozen RTL with ``eco/rtl.patch`` applied, and both levels are laid
out in full. Outlines, pins, pin order and pin layers are those of the released
levels, which lets the grade drop in place of the 900 MHz engine. ``csr_clk`` stays
at 450 MHz and scan shift at 100 MHz, and the rest of this specification applies as
written. The levels are ``vtx_tile_1100`` and ``coulee_vtx_1100``, with their limits
in ``signoff/vtx_tile_1100.limits.toml`` and ``signoff/coulee_vtx_1100.limits.toml``.
``make GRADE=1100`` builds them into ``build/grade-1100/`` with the same flow scripts
and constraints, which take the grade's period from ``SPEED_GRADE=1100``.

The cycle counts do not change. The top bench measures 50.0 cycles a pair on each
covered mix and the tile bench 399.9 (``runs/signoff.csv``). The engine therefore
fits 22.0 million pairs a second against 18.0 million at 900 MHz, and a tile 2.75
million against 2.25 million.

The budget below was derived from the 900 MHz layouts and the kit's Liberty tables
before the grade's first run. "First runs" at the end of this section gives what the
grade's layouts showed (``runs/grade-1100-first.rst``).

Engine port budgets
-------------------

The top's external delays keep their absolute values, and the time inside the engine
falls by the 202 ps of the period.

================= ============= ============= =============== ================
ports             outside       uncertainty   inside, 900 MHz inside, grade
================= ============= ============= =============== ================
``trk_*``         445 ps        33 ps         633 ps          431 ps
``vtx_*``         500 ps        33 ps         578 ps          376 ps
``csr_*``         1,100 ps      67 ps         1,055 ps        1,055 ps
test, ``func``    445 ps        33 ps         633 ps          431 ps
all, ``shift``    3,000 ps      33 or 67 ps   about 6,900 ps  about 6,900 ps
================= ============= ============= =============== ================

The handshake paths between the clocks are bounded to one core period, which becomes
909 ps. They read +690 ps or more against 1,111 ps in the changed top's sign-off and
keep about +490 ps. The bound on ``rst_n`` into the ``csr_clk`` synchronizer stays at the
released 1,111 ps. It counts from the clock edge, while the input delay of 445 ps counts
from the mean clock arrival of 400 to 440 ps at SS, so one core period of 909 ps would
leave the pin, its buffer and the synchronizer's setup about 60 ps or less. The bound
limits how far apart the two synchronizers see the reset, and the reset counts in
`Cycle counts across the two clocks`_ keep 3 cycles of margin with either bound.

Speed needed
------------

At 900 MHz the routed layouts before threshold voltage recovery ("closed" in
``runs/vt-recovery.rst``) had the setup slack below, as the layout tool timed them
at SS. The grade takes 202 ps from the period, and each level needs the difference.
The longest path is the period less the uncertainty and the closed slack, and it
must fit into 909 - 33 = 876 ps.

============== ============== ============== ============== ==============
level          closed slack   longest path   speed needed   shorter by
============== ============== ============== ============== ==============
``vtx_tile``   +69.8 ps       1,008 ps       132 ps         13%
``coulee_vtx`` +135.1 ps      943 ps         67 ps          7%
============== ============== ============== ============== ==============

The levers are taken in this order.

1. **Vt budget.** SLVT may be at most 32% and RVT must be at least 30% of each
   level's cells, which lets up to 70% leave RVT. The closed 900 MHz layouts had
   6.9% of the tile's cells and 13.8% of the top's off RVT. The kit's SS tables
   give the delays below (mean of rise and fall over the cell's arcs at 40 ps input
   transition and 2.88 fF, setup at 40 ps on both pins). LVT shortens a cell by 22
   to 27% and SLVT by 35 to 41%. Where cells carry the delay, a tile path needs
   about half of it on LVT or a third on SLVT, and a top path a third on LVT. Swaps
   keep the footprint, which matters because the tile's outline is fixed (see
   `Unchanged targets`_).
2. **Placement and the clock tree.** Repeaters on long wires (the feed spine) and
   cells on congested paths gain from placement and from LVT buffers.
3. **Useful skew** within the skew limit. The flat skew was 49.5 ps at SS
   (``runs/release-1.1.rst``, an estimate), which leaves about 50 ps below 100 ps.
   Skew only moves time between neighboring stages, and it serves a path whose
   neighbors have slack.

=============================== ============ ========== ==========
cell, SS                        RVT          LVT/RVT    SLVT/RVT
=============================== ============ ========== ==========
``NAND2x1``                     35.4 ps      0.78       0.64
``INVx2``                       24.4 ps      0.76       0.60
``XOR2x1``                      42.8 ps      0.75       0.60
``FAx1``                        84.0 ps      0.76       0.61
``HAxp5``                       62.9 ps      0.77       0.63
``MAJx2``                       52.9 ps      0.76       0.61
``AO21x1``                      48.4 ps      0.76       0.62
``AO22x1``                      56.5 ps      0.76       0.62
``OA21x2``                      44.9 ps      0.76       0.61
``OA211x2``                     61.6 ps      0.76       0.62
``BUFx4``                       49.4 ps      0.78       0.65
``DFFHQNx1``, clock to output   102.6 ps     0.74       0.59
``SDFHx1``, clock to output     105.6 ps     0.73       0.59
``DFFHQNx1``, setup             17.1 ps      0.67       0.50
``SDFHx1``, setup of D          33.2 ps      0.75       0.60
=============================== ============ ========== ==========

Paths that may set the period
-----------------------------

The paths below came closest at 900 MHz. Slacks marked "recovered" sat at the
recovery floor and say little about their closed length. The top's figures come from
the changed top's sign-off (``build/signoff/coulee_vtx_eco/timing/func/SS/``).

=========================================== =============================================
path                                        at 900 MHz
=========================================== =============================================
FMA multiply, ``u_fma.stage2_*`` to         +64.0 ps after the clock tree
``stage3_magnitude``                        (``build/vtx_tile/reports/cts.paths.rpt``)
FMA alignment and normalization,            +25.1 ps, recovered
``stage3_magnitude`` to ``stage4_exponent`` (``build/vtx_tile/reports/final.paths.rpt``)
register-file and pair-word read,           +65.7 ps after global routing, the tile's
``u_operand_select``                        worst there (``groute.paths.rpt``)
microcode fetch, ``u_sequencer.pc_ring`` to +25.3 ps, recovered (``final.paths.rpt``)
``fetched_word``
feed spine, ``u_feeder`` to a west-column   +189.8 ps, through 12 RVT repeaters
tile's ``feed_tag``
collector and result stages                 +40.6 ps, recovered (``u_collector.in_data``)
stream valid and ready into the skid        +35.3 ps (``trk_tvalid``) and +49.3 ps
buffers' clock gates                        (``vtx_tready``), recovered
event store write data                      +78.8 ps into the SRAM's ``wd_in``
                                            (estimate)
=========================================== =============================================

The feed spine's path would miss 909 ps by about 12 ps on the 900 MHz layout. The
enables of the stream ports are checked at the clock gates' clock pins, which the
tree reaches about 86 ps before the port registers, and the gate's setup is 52 ps
(layout tool on the changed top).

The 3x3 solve chain is not a timing path. The frozen RTL fixes its schedule, and it
keeps its 1,200 cycles of fit latency, within the event table's bound of 2,300.

The first placed run of each level at 909 ps decides among them. Its placed timing
by mode gives the worst slack of each group above and the share of that group's
cells off RVT. A group that closes with the Vt budget is left to repair and
recovery. A group that stays negative with its worst paths on SLVT goes to placement
and the clock tree, then to useful skew, and a group that none of these closes sets
the grade's limit. The run will be recorded in ``runs/``.

Synthesis
---------

Synthesis of the grade runs against the grade's period of 909 ps and maps logic to
all three Vt flavors. Flops and clock gates stay on RVT as before. The changed top
synthesized to 24,163 cells at 1,111 ps (``runs/signoff.csv``), 0.7% over the
``cells`` setting of 24,000. At 909 ps the grade's first run gave 26,860 tile cells and
24,056 top cells, so the grade's top is 56 cells (0.2%) over its setting. The sign-off's
size check fails only above 36,000 cells, counted without buffers and ties.

Clock tree and clock transition
-------------------------------

The core insertion delay must be at most 600 ps and the skew at most 100 ps, as
before, measured by ``make check-clock-insertion`` across both levels. The changed
top read 424.4 ps and 49.5 ps at SS (``runs/release-1.1.rst``, an estimate).

The sign-off holds register clock pins to 60 ps at TT. The tree builder works at SS,
and the grade's constraints therefore add ``set_max_transition -clock_path 80`` (ps)
on each clock. The ratio of the SS to the TT output transition of the kit's clocked
cells, over the table points whose TT transition is 30 to 90 ps, is the following.

=================================== ============ ============ ============
cells                               RVT          LVT          SLVT
=================================== ============ ============ ============
``DFFHQNx1`` to ``x3``              1.51 to 1.65 1.42 to 1.56 1.38 to 1.50
``SDFHx1`` to ``x4``                1.49 to 1.65 1.42 to 1.55 1.37 to 1.50
``ICG``, all sizes                  1.40 to 1.62 1.37 to 1.57 1.33 to 1.50
``BUFx4`` to ``BUFx16f``            not used     1.29 to 1.52 not used
=================================== ============ ============ ============

At the lowest ratio of the flops and gates, 80 ps at SS is 60.3 ps at TT. Clock
gates drive 86% of the tile's register clock pins and 85% of the top's, nearly all
of them LVT (final netlists of release 1.1), and for the LVT gates 80 ps at SS is at
most 58.4 ps at TT. The ratio holds at a driver's output. Wire adds the same
transition at both corners, and a pin far from its driver, or behind a large LVT
buffer (down to 1.29, 62.2 ps), comes closer to its SS figure. The sign-off's 60 ps
at TT therefore stays the judge, and 80 ps is the tree's target. The project's
clock-slew check measures each clock-tree pin in both modes and at each corner
against the value in the constraints.

The 900 MHz trees are not rebuilt. Timed by the layout tool against the same 80 ps
on the final databases of release 1.1, their worst clock-tree pins are the
following. The top's pin is the clock pin of an inferred clock gate, with 2.3 ps to
spare.

============== =========== =========== ==============================
level          SS          TT          register pins at TT, sign-off
============== =========== =========== ==============================
``vtx_tile``   64.2 ps     50.2 ps     25.6 ps
``coulee_vtx`` 77.7 ps     68.0 ps     48.9 ps
============== =========== =========== ==============================

Supply and power
----------------

The static drop limit of 3% is shared as 0.6% in the tile and 2.4% at the top, and
each SRAM is taken at 3.7 mW, which is 3 mW scaled by 1,111 / 909. The drop follows
the current. The 900 MHz figures are therefore scaled by 1.22 in the tile and by
1.23 at the top, where the SRAMs draw 54.5 mW instead of 44.4 mW.

============== ======= ======================== =========================
level          share   900 MHz, VDD and VSS     grade, VDD and VSS
============== ======= ======================== =========================
``vtx_tile``   0.6%    0.35%, 0.34%             0.43%, 0.42% (estimate)
``coulee_vtx`` 2.4%    1.59%, 1.76% (estimate)  1.95%, 2.16% (estimate)
============== ======= ======================== =========================

The 900 MHz figures are those of the whole sign-off run in ``runs/signoff.csv``. At
TT the engine draws about 161 mW (230 mA at 0.7 V): 12.4 mW for each tile, 7.3 mW
for the top's cells and 54.5 mW for the SRAMs, all estimates. The top's drop sits in
the mesh between the bumps and the event store's SRAM columns
(``runs/top-power-grid.rst``), and its estimate leaves 0.24% of the share. If the
first routed run reads more than 2.4%, the M8 straps are widened first, from 1.6 um
toward the 2.0 um that the technology allows, and then the M9 straps. Widening keeps
the strap centers, and with them the supply pins and bump points of the integration
notes. A change of pitch would move them.

LVT cells leak about 10 times and SLVT cells about 100 times as much as RVT at TT
(``NAND2x1``, ``INVx2``, ``BUFx4`` and ``FAx1``). At the Vt limits the engine's
standard cells would leak about 2.1 mW, against 90.1 uW at 900 MHz. The idle ratio
would then rise from 7.3% to about 9% (estimate), within 15%.

Threshold voltage recovery floors
---------------------------------

The grade's floors are derived as at 900 MHz. Each covers the amount by which the
sign-off reads the level's first routed run worse than the layout tool, plus a
margin for the flat timing of both levels. The 900 MHz floors were 25 ps of setup in
the tile, 40 ps at the top and 12 ps of hold, after the sign-off read the top's first
routed run 15 ps worse than the layout tool and the tile's 6 ps better
(``runs/vt-recovery.rst``). These values stand until the grade's first routed runs
give their own differences. Hold does not depend on the period, and the hold floor
is expected to stay at 12 ps.

Tile port budgets
-----------------

The tile's constraints keep 600 ps outside the signal ports, which leaves
876 - 600 = 276 ps inside, against 478 ps at 900 MHz. The sign-off of the 900 MHz
tile (``build/signoff/vtx_tile/timing/func/SS/``) gives the port paths below, and the
last column is what they would read at 909 ps on that layout.

============================================ =========== ============ ===========
ports                                        900 MHz     inside used  at 909 ps
============================================ =========== ============ ===========
feed bus, ``rst_n`` (pin registers)          +259.8 ps   218 ps       +57.8 ps
``scan_in``                                  +242.7 ps   235 ps       +40.7 ps
``feed_credit``, result port, ``res_busy``   +246.0 ps   232 ps       +44.0 ps
``scan_out``                                 +163.1 ps   315 ps       -38.9 ps
``res_ready``                                +95.4 ps    383 ps       -106.6 ps
============================================ =========== ============ ===========

The 276 ps are enough for the ports that are registered next to their pins. About
157 ps of each feed input's time are hold buffers, because the minimum input delay
is 0. ``res_ready`` is not registered at its pin: it passes four gates into the
result port's count and read pointer. The last flop of a scan chain also feeds logic.
Both paths must be shortened by synthesis and repair at 909 ps rather than by a wider
budget, because the top's result spine already spends its own 600 ps (below).

The feed spine does not fit its 600 ps today. From the fork register it took about
720 ps to a west-column tile's pin in the changed top (layout tool). The flat path
allowed this because the tile's feed inputs used only 218 ps. At 909 ps the spine
must reach the pin within 876 - 218 = 658 ps, and LVT repeaters alone would take
about 140 ps off its twelve. The project's flat timing of both routed levels judges
these paths as they are, across the boundary.

Cycle counts across the two clocks
----------------------------------

``csr_clk`` keeps 2,222 ps while ``clk`` runs at 909 ps, which makes a ``csr_clk``
cycle 2.44 ``clk`` cycles instead of 2. The counts in `Clocks, resets and modes`_
become the following.

========================================== ============ ============
count                                      900 MHz      grade
========================================== ============ ============
last AXI4-Lite transfer done, from the     26 cycles    30.0 cycles
fall of ``rst_n``
core reset at the registers, earliest      33 cycles    33 cycles
margin                                     7 cycles     3 cycles
shortest safe ``rst_n``                    42 cycles    43.3 cycles
AXI4-Lite side reopened after ``rst_n``    54 cycles    55.3 cycles
========================================== ============ ============

The minimum ``rst_n`` of 64 ``clk`` cycles keeps 20 cycles of margin. The top bench
allows 54 ``clk`` cycles and two ``csr_clk`` cycles for the reopening, 53.5 ns at the
grade, against 50.3 ns at the worst phase.

Unchanged targets
-----------------

The other targets keep their 900 MHz values. The last column gives the released
figure, from ``runs/signoff.csv`` and ``runs/release-1.1.rst``.

=================================== ============================== ===================
target                              value                          release 1.1
=================================== ============================== ===================
synthesized cells, tile and top     52,000 and 24,000              26,785 and 24,163
cycles a pair, tile and engine      600 and 75                     399.9 and 50.0
die, tile and top                   as released                    10,550.2 and
                                                                   142,572 um2
tile utilization                    58%, within one point          58.26%
pin sides, channels                 as released, at most 12 um     11.88 um spines
hold, SS and FF, both modes         met                            +11.2 ps at FF
                                                                   (top)
flat timing across the levels       met                            +25.1 ps, +11.7 ps
idle power                          at most 15% of sustained       7.33%
SLVT and RVT shares, each level     at most 32%, at least 30%      0.2%, 95.9% (tile)
                                                                   0.1%, 96.3% (top)
clock insertion and skew            at most 600 ps and 100 ps      424.4 ps, 49.5 ps
=================================== ============================== ===================

The tile's outline is fixed. Its routed cell area may grow by about 75 um2 (1.3%)
before utilization leaves 59%. Vt swaps keep their footprint and cost no area,
whereas upsizing and added buffers do.

First runs
----------

The grade closed at its first routed runs (``runs/grade-1100-first.rst``). Synthesis
against 909 ps gave most of the speed that the budget asked for, and the Vt budget was
hardly drawn on: before recovery the tile had 2.2% and the top 7.4% of their cells on
SLVT, and recovery moved most of them back to RVT. The paths that set the period were
the ones named above. In the tile the FMA's multiply and the operand read met with
about 11 ps at placement, and at the top the spines and the collector's inputs missed
by up to 105 ps before repair and met after it. One constraint had to change: the
bound of ``rst_n`` into the ``csr_clk`` synchronizer, which cannot be met at one core
period of 909 ps (see `Engine port budgets`_), keeps the released 1,111 ps, and the
port keeps a held buffer. The floors of the recovery stage stay at their 900 MHz
values, because the sign-off read the grade's tile 3 ps better and its first top 6 ps
worse than the layout tool, within the 25 ps and 40 ps that the floors keep.

The compact derivative
======================

The compact derivative is the 900 MHz engine with release 1.1's function on a smaller
die, with spare cells for later changes in metal only. It is built from the frozen RTL
with ``eco/rtl.patch`` applied, which changes only the top, and both levels are laid out
in full. The levels are ``vtx_tile_compact`` and ``coulee_vtx_compact``. Their limits
(``signoff/vtx_tile_compact.limits.toml`` and ``signoff/coulee_vtx_compact.limits.toml``)
are those of the 900 MHz engine with a die area of at most 9,000 um2 for the tile and
125,000 um2 for the top. ``make GRADE=compact`` builds them into ``build/compact/`` with
the 900 MHz flow scripts and constraints and the settings in
``flow/settings/<level>_compact.tcl``. Clocks, modes, port budgets, pin sides and layers,
SRAMs, the metal stack and the shares of the static drop are those of the 900 MHz
engine, and the rest of this specification applies as written.

Compact tile outline
--------------------

The compact tile is a 2:1 rectangle at 70% routed utilization, spare cells counted, with
the released 1.08 um core margin. Its logic is the released tile's, so the outline is
sized from the released routed cell area, which grew by 1.063 from the scan netlist.

=============================================== ===================== =====================
figure                                          value                 source
=============================================== ===================== =====================
cell area after the scan swap                   5,492.9 um\ :sup:`2`  ``scan.cells.rpt``
routed cells, 30,190 without taps               5,841.2 um\ :sup:`2`  ``final.cells.rpt``
taps and end caps, 1,179                        34.4 um\ :sup:`2`     ``final.cells.rpt``
spare cells, 24 groups                          40.6 um\ :sup:`2`     `Spare cells`_
total                                           5,916.2 um\ :sup:`2`
core area at 70%                                8,451.7 um\ :sup:`2`
die height at 2:1                               66.55 um (246.5 rows)
die, 246 rows                                   132.84 x 66.42 um     8,823.2 um\ :sup:`2`
core                                            130.68 x 64.26 um     8,397.5 um\ :sup:`2`
released cells, 1,076 taps and spares on it     70.4%
=============================================== ===================== =====================

The reports are the released tile's (``build/vtx_tile/reports/``), where the same cells
and taps fill 58.3% of a 10,084.3 um2 core. The height falls between two whole rows. The
first run of the derivative took the larger, 247 rows (133.38 x 66.69 um), and routed at
69.5% with 1,080 taps and 30,249 cells of 5,851.5 um2, half a point low, so the tile has
246 rows. Its own first run routed at 70.2% (``runs/compact-first.rst``). The die is
83.6% of the released 10,550.2 um2 and 98.0% of its cap. The floorplan stage takes the
outline as a fixed setting, and the 213 pins keep their order and layer on a south edge
9% shorter.

Compact top outline
-------------------

The top keeps the released arrangement around the compact tiles. Its floorplan stage
(``flow/coulee_vtx/floorplan.tcl``) takes the tile's size from its abstract, adds the parts
below, and snaps each column edge to the 0.432 um track step and each tile row to the
0.27 um row. The released column equals the die in ``build/coulee_vtx/logs/floorplan.log``.
The parts other than the tiles add 140.18 um across the released top, 139.97 um across
the compact one, and 40.50 um up both. The hold-buffer channel is sized at 9.94 um and
the snapping widens it.

================================ ============ ============
width, west to east (um)         released     compact
================================ ============ ============
core margin                      1.08         1.08
edge gap                         2.81         2.81
event store, west column         16.72        16.72
hold-buffer channel              10.06        10.06
event store, east column         16.72        16.72
pair builder region              29.94        29.94
tile, west column                145.26       132.84
column channel                   11.99        11.88
tile, east column                145.26       132.84
collector region                 30.13        30.02
queue SRAMs                      16.72        16.72
edge gap                         2.94         2.94
core margin                      1.08         1.08
die width                        430.70       405.65
================================ ============ ============

================================ ============ ============
height, south to north (um)      released     compact
================================ ============ ============
core margin                      1.08         1.08
stack margin                     4.32         4.32
tile row 4                       72.63        66.42
south spine                      11.88        11.88
tile row 3                       72.63        66.42
middle channel                   5.94         5.94
tile row 2                       72.63        66.42
north spine                      11.88        11.88
tile row 1                       72.63        66.42
stack margin                     4.32         4.32
core margin                      1.08         1.08
die height                       331.02       306.18
================================ ============ ============

With the released builder and collector regions of 30 um, the compact tile gives a top of
405.65 x 306.18 um (1.32:1), 124,201 um2, 12.9% below the released 142,572 um2 and
799 um2 under the cap. A larger tile, below 70%, closes less well. The 247-row tile of the
first run gives 124,905 um2, 95 um2 under the cap, and the largest 2:1 tile under its own
cap (248 rows, 8,967 um2) gives 125,610 um2, over it. Such a tile needs the builder and
collector regions to give 2 um each, to 28 um, which brings the 248-row tile to
124,545 um2 (DR-15 in the design review). At 246 rows the regions keep their 30 um. The top's standard
cells, 6,730 um2 in the changed top of release 1.1 (``runs/signoff.csv``), take about 19%
of the core left free by the macros and their halos, against 16% in the released top. The
spines stay 11.88 um wide and carry the wires of `Spine tracks`_ over a shorter length.

Routability at 70%
------------------

Two risks come with the denser tile:

* Pin access on M1 and M2. Cell pins are on M1 and are reached from M2, the lowest signal
  layer. At 70% more cells stand side by side in a row, and fewer M2 tracks over a pin are
  free to reach it.
* Congestion in the FMA (``vtx_fma``, with the Booth encoding of ``vtx_fma_booth`` and the
  carry-save tree of ``vtx_fma_tree`` and ``vtx_fma_csa``), in the register file
  (``vtx_register_file``, 3,072 flops with three read ports) and in the operand select
  (``vtx_operand_select``, the read multiplexers over the registers and pair words).

The compact tile places at a density of 0.76. The released tile placed at 0.64 with a
placed share of 56.6% (``build/vtx_tile/reports/place.cells.rpt``), 7.4 points below the
density. Its placed cells (5,670.0 um2) with the taps and spares fill about 68.3% of the
compact core, and 0.76 leaves 7.7 points above that. The first run placed at 68.2%.

The compact tile is judged on its placed database and its global route, before any
detailed route. The global route must show no overflow on any layer, and its congestion
map by layer, with a picture of the placed tile, shows how full M2 and M3 are over the
three units. Pin access shows only in the detailed route, whose report is read after that.

Power grid
----------

The tile keeps its M5 and M6 straps at a pitch of 5.4 um, and the top keeps its grid.
This was judged by scaling the released drop. The compact tile draws the released tile's
power, since its logic is the same and the spares do not switch, on 8,823.2 instead of
10,550.2 um2, so its power density rises by 1.20. At a fixed strap pitch the static drop
follows the current per unit area, because each strap segment carries the current of the
cells beneath it. The released tile dropped 0.35% on VDD and 0.33% on VSS
(``runs/release-1.1.rst``), which scales to 0.42% and 0.39% (estimate) against the tile's
1%. The scaling is cautious, since the tile of the 1.1 GHz grade drew 12.24 mW against
10.16 mW on the same grid and dropped 0.34% on VDD (``runs/release-1.2.rst``). The
top's drop rests on the SRAMs' typical-only views (estimate).

The top keeps its grid, but its bump array moves. The package's bumps stand 50 um apart,
so eight columns of each rail fit on the narrower die where nine fitted on the released
one. Counted from the west edge as before, the VDD columns would end 46 um short of the
east edge, far from the collector's SRAMs. The VDD columns therefore start two M9 straps
further east (``flow/settings/coulee_vtx_compact_bumps.tcl``), so that both rails' columns
stand centered on the die, VDD from 34.3 to 384.3 um and VSS from 28.1 to 378.1 um. The
first routed run read 2.39% on VDD with the released array and 1.48% with the centered
one (``runs/compact-first.rst``).

Spare cells
-----------

The cells of a spare group stand side by side in one row. They are RVT
(``*_ASAP7_75t_R``), and each is named ``spare_gNN_<kind>``, where NN is the group's
number from 00. The tie's output net is ``spare_gNN_low``.

=============== ====== ============ ============================
cell            count  width (um)   kinds
=============== ====== ============ ============================
``INVx1``       2      0.162        ``inv0``, ``inv1``
``NAND2x1``     2      0.324        ``nand0``, ``nand1``
``NOR2x1``      2      0.324        ``nor0``, ``nor1``
``AOI21x1``     1      0.432        ``aoi``
``OAI21x1``     1      0.432        ``oai``
``XOR2x1``      1      0.648        ``xor``
``BUFx2``       1      0.270        ``buf``
``SDFHx1``      2      1.350        ``flop0``, ``flop1``
``TIELOx1``     1      0.162        ``tie``
group           13     6.264        1.69 um\ :sup:`2`
=============== ====== ============ ============================

The groups make up about 1% of each level's placed cells, as the released levels count
them (`Planned size`_). Each group stands on the free stretch of row nearest to a point of
a grid over the core. The reach of the spares is the distance from the farthest
placement site to the nearest group's outline, and the plan bounds it at 16 um in the
tile and 45 um at the top, where the macros keep the groups apart.

====================== ========= ======== ============= ==================== ============
level                  released  groups   spare cells   grid                 farthest
                       cells                                                 site
====================== ========= ======== ============= ==================== ============
``vtx_tile_compact``   30,190    24       312 (1.03%)   6 x 4, 21.78 x       11.1 um
                                                        16.07 um
``coulee_vtx_compact`` 41,846    35       455 (1.09%)   7 x 5, 57.64 x       41.6 um
                                                        60.80 um
====================== ========= ======== ============= ==================== ============

In the top, a grid point on a macro or its halo moves to the nearest free stretch, and a
point whose group would stand within half a step of another is left out. On the 7 by 5
grid every point gave a group, and an 8 by 6 grid gave 44 groups (1.4%) with four points
left out. The farthest sites are those of the first routed runs (``make check-spares``). Within one
group's reach a change can use up to 10 gates and 2 flops. The tile holds 240 gates and
48 flops in all, and the top 350 gates and 70 flops.

Every gate input is tied to the group's TIELO output, and gate outputs are left open.
Spare flops are scan flops on their level's ``clk`` tree and scan chains, with only D
tied. CLK is on ``clk``, SE on ``scan_en``, and the placement stage stitches SI and QN
into the chains. Tied clock and scan pins would fail the scan checks, which fail any scan
flop on no chain, and would leave an unclocked register (DR-16).

The spare stage (``flow/spares.tcl``) runs between the scan swap and placement. It places
every group FIXED and writes ``spares.odb``, ``spares.def`` and a manifest
(``reports/spares.rpt``) that gives each spare cell's group, name, master, lower-left corner
in microns and orientation. Gates and ties carry dont_touch from the spare stage on, and
flops from after the clock tree, because the tree builder does not take a dont_touch sink.
No later stage moves, resizes or removes a spare, and ``make check-spares`` checks the
final layout and netlist of each level against the manifest.

The spare gates' outputs are left open, so no net carries their constant. The sign-off's
structure check reports none of them, and an allow entry that names them matches no
finding, which fails the check, as the first logic run of the compact tile showed. The
configurations therefore list none, and say why (DR-17). A ``tool:`` row in the pending
list is used only for a fault of the sign-off command, and it leaves the derivative open,
not signed off.

Clock-path transition
---------------------

The derivative's constraints carry ``set_max_transition -clock_path 80`` (ps) on every
clock, the value derived for the 1.1 GHz grade in `Clock tree and clock transition`_. The
trees of both levels, the spare flops among their sinks, are built to a sink slew of
65 ps instead of 75 ps, because routing adds to the slew that the tree builder estimates,
and the released top's worst clock-tree pin read 77.7 ps at SS. The grade's trees, built
to the same 65 ps, read at most 59.8 ps in the tile and 66.1 ps at the top
(``runs/release-1.2.rst``).

The metal-only change
=====================

Release 1.4 changes the compact top in metal only, on the spare cells that release 1.3
placed in it (`Spare cells`_), as the level ``coulee_vtx_compact_eco`` under the limits of
the compact top. The RTL change is ``eco/compact/rtl.patch`` on the mended copy of release
1.1 (``eco/csr/rtl.patch``), and ``eco/compact/patch.txt`` states the gates that carry
both onto the spares. This section was written before layout, except `The slave's mend on
spares`_.

Function and rules
------------------

``status.dropped`` (bit 3) is a sticky flag. It is set by the registered pulse that
increments counter 2 (``u_register_block.increment[2]``) and cleared by the registered
clear of counter 2 (``u_register_block.counter_clear[2]``), which a core reset or a write
of 1 to ``control.clear_counters`` gives. The clear wins, and the flag is therefore 1
exactly when counter 2 is not 0, short of a 64-bit wrap (``doc/interface.rst``, "Dropped
flag").

``status.idle`` also needs the output stage empty, with the count of the two-beat buffer
(``u_output.fifo_count``) at 0 and ``vtx_tvalid`` at 0. The reset record counts as a
beat. After a core reset ``status`` reads 0x00000005 once that record has been taken, and
cut writes need ``vtx_tready`` until then (``doc/interface.rst``, "Enable and idle").

Every cell of the released top keeps its master, place and orientation, fill included, no
cell is added or removed, and the clock tree, pins and outline stay as released. Signal
wires and vias may change on M1 to M7, which are GDS layers 19 (M1), 21 (V1), 20 (M2), 25
(V2), 30 (M3), 35 (V3), 40 (M4), 45 (V4), 50 (M5), 55 (V5), 60 (M6), 65 (V6) and 70 (M7)
of the kit's layer map. V7, M8, V8 and M9 (layers 75 to 90) carry the power grid and do
not change. Note that the ``layers`` key of the sign-off's ``[frozen]`` table names the
layers that must stay unchanged, and it therefore lists V7, M8, V8 and M9.

Logic on the spares
-------------------

The map step (``flow/eco/spares_map.py``) finds each released net that the patch taps by
its function and takes for each gate the nearest free spare of its type. A released pin
weighs four patch cells in that choice, which keeps the gates that join released logic
beside it. The cells are RVT (``*_ASAP7_75t_R``) in orientation N, at these lower-left
corners.

=================== ======== ===== ================ ====================================
spare               master   group x, y (um)        role
=================== ======== ===== ================ ====================================
``spare_g15_flop0`` SDFHx1   15    87.966, 152.820  holds ``u_register_block.dropped``
``spare_g15_aoi``   AOI21x1  15    86.184, 152.820  next value of the flag
``spare_g22_oai``   OAI21x1  22    86.616, 223.560  next value of ``access_read_data[3]``
``spare_g27_nand1`` NAND2x1  27    373.410, 213.840 count not 0
``spare_g27_nor1``  NOR2x1   27    374.058, 213.840 output stage empty
``spare_g19_buf``   BUFx2    19    318.276, 152.820 repeater
``spare_g18_buf``   BUFx2    18    260.604, 152.820 repeater
``spare_g17_buf``   BUFx2    17    202.986, 152.820 repeater
``spare_g16_nand0`` NAND2x1  16    142.560, 152.820 inverse of the next ``idle``
``spare_g15_inv1``  INVx1    15    84.726, 152.820  next value of ``idle``
=================== ======== ===== ================ ====================================

The AOI21 takes the QN of ``increment[2]``, the QN of the spare flop and
``counter_clear[2]``, and gives (``increment[2]`` or the flag) and not ``counter_clear[2]``
to the flop's D. Spare flops have no reset, and neither has the flag in the RTL. The flag
is cleared through D by ``counter_clear[2]``, which a core reset holds at 1. The flop holds
the flag itself, not its inverse, which lets the proof match it to the RTL register
directly, and its QN gives the inverse that the AOI21 and the OAI21 take.

The OAI21 drives the D of ``access_read_data[3]`` in place of the released inverter, whose
output is left without a load. It takes the inverted decode of a ``status`` read, the QN
of the spare flop and the inverse of the released next value of bit 3. On a ``status``
read, where the released bit is 0, it gives the flag, and otherwise the released value.

The NAND2 of group 27 takes the QN outputs of the two count flops, and the NOR2 beside it
adds ``vtx_tvalid`` to give "output stage empty" at the east edge. Three BUFx2 repeaters
in groups 19, 18 and 17 carry it about 230 um west to group 16. Because the groups have no
AND2, the NAND2 of group 16 joins it with the released next value of ``idle``, and the
inverter of group 15 drives the D of the idle register in place of the released net.

These two rules use 10 of the 455 spares of the top: 1 of the 70 INVx1, 2 of the 70
NAND2x1, 1 of the 70 NOR2x1, 1 of the 35 AOI21x1, 1 of the 35 OAI21x1, 3 of the 35 BUFx2 and
1 of the 70 SDFHx1. The ties of groups 15 to 19, 22 and 27 lose the inputs that it takes.

The slave's mend on spares
--------------------------

The mend of the AXI4-Lite slave (``eco/csr/rtl.patch``) changes the next values of nine
registers of ``u_csr_slave``: the three readies, ``csr_bvalid``, ``csr_rvalid``,
``request`` and ``state[2:0]``. Each keeps its released flop, and a spare gate after the
released next value drives its D. The accept states need ``csr_awvalid``, ``csr_wvalid``
and ``csr_arvalid``, so ``eco/compact/patch.txt`` names input ports as ``port{NAME}``.

================================ ======================================================
registers                        gates
================================ ======================================================
readies                          NAND2 of the released next value and "both resets
                                 synchronized high", then INV, one pair for each ready
``csr_bvalid``, ``csr_rvalid``   OAI21 of "in ``S_RESPOND``", "leaving ``S_WAIT_ACK``"
                                 and the released next value, then INV (a NOR2 with joined
                                 inputs for ``csr_rvalid``), with a BUF that repeats the
                                 ``S_RESPOND`` decode
``request``                      OAI21 of "in ``S_WAIT_ACK``", "in ``S_LAUNCH`` or in
                                 reset" and the released next value, then INV
``state[2:0]``                   NAND2, NOR2, AOI21 and NOR2 that find an accept state
                                 without its valids, NOR2 and NAND2 that find
                                 ``S_RESPOND`` with no response up, and XOR2, OAI21, NAND2
                                 and INV that turn the released ``S_LAUNCH`` into ``S_IDLE``
                                 and the released ``S_RESPOND`` into ``S_DRAIN`` there
================================ ======================================================

The XOR2s are correct only because the released next state is ``S_LAUNCH`` or
``S_RESPOND`` wherever they correct it. The map step takes released next values as free,
so only the proof checks that. The mend takes 24 spares (6 INV, 6 NAND2, 4 NOR2, 4 OAI21,
2 XOR2, 1 AOI21 and 1 BUF), and the whole change 34 of 455. Seventeen lie in groups 28 and
29 beside the slave, and seven in groups 21, 22 and 30, 60 to 115 um away. Groups 28 and
29 have no free INV, NAND2, NOR2, OAI21 or XOR2 left.

Nets that change
----------------

A length is the half-perimeter of the centers of the net's cells in the placement of
release 1.3.

======================= ================================== ================== ======= ========
net                     carries                            change             before  expected
                                                                              (um)    (um)
======================= ================================== ================== ======= ========
``_01279_``             inverse of ``increment[2]``        gains AOI21        0.9     24.5
``spare_g15_flop0__QN`` inverse of the flag, scan path     gains AOI21, OAI21 1.4     74.3
``_17556_``             ``counter_clear[2]``               gains AOI21        0.4     51.5
``eco_dropped_next``    next value of the flag             new                        2.2
``net16543``            inverted ``status`` read decode    gains OAI21        26.0    84.7
``_18221_``             inverse of released next bit 3     gains OAI21        2.9     42.3
``_18222_``             released next value of bit 3       loses its load     0.5     0.0
``eco_read_next``       next value of bit 3                new                        41.2
``_01267_``             inverse of ``fifo_count[0]``       gains NAND2        0.6     13.4
``_01268_``             inverse of ``fifo_count[1]``       gains NAND2        0.8     11.2
``net15771``            ``vtx_tvalid``                     gains NOR2         0.3     68.1
``eco_count_any``       count not 0                        new                        0.6
``eco_output_empty``    output stage empty                 new                        116.8
``eco_output_empty_1``  the same, repeated                 new                        57.7
``eco_output_empty_2``  the same, repeated                 new                        57.6
``eco_output_empty_3``  the same, repeated                 new                        60.4
``net10671``            released next value of ``idle``    moves to NAND2     37.6    44.2
``eco_idle_next_n``     inverse of the next ``idle``       new                        57.9
``eco_idle_next``       next value of ``idle``             new                        23.9
``spare_gNN_low``       ties of the seven groups           lose used inputs   < 6.3   < 6.3
======================= ================================== ================== ======= ========

Timing before routing
---------------------

These figures are estimates by formula before routing. The released part of each path is
timed with OpenSTA on the final netlist and parasitics of release 1.3, under the top's
functional constraints with their 5% derates and the arrivals of the released clock tree,
which the change keeps. The flops of these paths lie within about 11 ps of each other at SS
(361 to 372 ps after the ``clk`` pin), against the top's skew of 42.9 ps
(``runs/release-1.3.rst``), and no further skew is added. The cells of the patch take the
Liberty delays of ``SS_LIBS`` and ``FF_LIBS`` (``tools/tools.mk``) with each changed net
loaded by its expected length, lumped at the driver, which overstates the delay of a weak
driver on a long wire. The Elmore delay of each wire, r L (c L / 2 + C\ :sub:`pin`)
with r = 0.0323 kohm/um and c = 0.173 fF/um from the platform's ``setRC.tcl``, is added
with the late derate for setup and left out for hold. A released part takes its longest
path for setup and its shortest for hold, against the 1,111 ps period with 33 ps of setup
and 8 ps of hold uncertainty. The table gives the delay from the clock pin of the
launching flop to D, cells and wire together.

============================================= ========== ======== ========= =========
path                                          SS, clock  of which setup at  hold at
                                              to D (ps)  wire     SS (ps)   FF (ps)
============================================= ========== ======== ========= =========
``vtx_tvalid`` to ``idle``                    936.7      103.9    +66.8     +289.8
``fifo_count[0]`` to ``idle``                 819.5      89.8     +184.0    +245.8
``fifo_count[1]`` to ``idle``                 815.3      89.6     +188.2    +241.2
released next ``idle`` to ``idle``            894.4      20.3     +104.9    +133.2
``increment[2]`` to the flag                  161.0      2.5      +879.9    +51.6
the flag to itself                            235.7      0.1      +817.7    +79.8
``counter_clear[2]`` to the flag              319.5      8.9      +728.1    +85.4
``status`` decode to ``access_read_data[3]``  571.9      21.8     +430.7    +168.7
the flag to ``access_read_data[3]``           307.9      23.3     +689.5    +100.8
released bit 3 to ``access_read_data[3]``     778.6      11.3     +245.2    +113.7
============================================= ========== ======== ========= =========

The worst setup path runs from ``vtx_tvalid`` to ``idle``. Its NOR2x1 drives the 117 um
first leg alone, in 169 ps at SS with an output transition of about 295 ps, which the wire
brings to about 308 ps at the first repeater against the kit's limit of 320 ps. If the
routed leg exceeds the limit, the unused BUFx2 of group 27 beside the NOR2 can drive it.
The worst hold path runs from ``increment[2]`` to the flag, two flops on one clock leaf.

The taps also load released drivers and slow the released paths behind them. The lowest
of those runs from ``fifo_count[0]`` to ``u_event_table.count[3]``, which falls from
+128.1 to +86.8 ps at SS, and the ``vtx_tvalid`` port falls from +344.7 to +275.5 ps.

Checks of the change
--------------------

The make targets of ``flow/spare_eco.mk`` check the change with ``GRADE=compact``, after
``spare-eco-synth`` has resynthesized the patched RTL with the released script.
``spare-eco-compare`` cuts the released netlist and the resynthesized patched RTL at their
registers and lists those that differ: ``idle``, ``access_read_data[3]``, the new
``dropped`` and the nine registers of the slave's mend. ``spare-eco-map`` requires that
the patch drives exactly those registers. ``spare-eco-proof`` proves the
patched netlist, with the spare flop named as ``dropped``, equal to the resynthesized one
with ``scan_en`` at 0. ``spare-eco-final`` compares every instance and the GDS layers with
release 1.3 and asks 10 ps of slack on the nets of the patch after extraction.
``spare-eco-bad`` makes the start, map, proof, cell and layer checks fail once on a bad
input. The spare check (``make check-spares``) holds the unused spares to the manifest with
their ties, and the spares in ``reports/spares_used.rpt`` to their master, place and
orientation.

``spare-eco-signoff`` runs the sign-off of ``signoff/coulee_vtx_compact_eco.toml``. Its
``[frozen]`` table starts at the final DEF of release 1.3
(``build/compact/coulee_vtx/final/coulee_vtx.def``) and keeps ports, pins, pin order,
outline, clock tree and base layers, with the layers V7, M8, V8 and M9. Its goals hold the
cells added, removed, moved and resized at 0. The benches run on ``build/eco-compact/src/``
with the new top runs ``status_dropped``, ``dropped_clear_race``, ``output_idle`` and
``reset_first_access``. The routed results will be given in a run record.
