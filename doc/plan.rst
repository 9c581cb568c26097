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
that cover them are listed in ``doc/design_review.rst``.

Design overview
===============

The design has two levels. ``vtx_tile`` is the hardened fit tile, placed eight
times. ``coulee_vtx`` is the top, which contains the event store, the pair
builder, the event table, the feeder, the collector, the register block and the
eight tile macros. Both levels are signed off separately, with
``signoff/vtx_tile.toml`` and ``signoff/coulee_vtx.toml``, each of which
includes the locked limits file of its name.

The common constants are in ``rtl/vtx_pkg.sv``: ``FIT_CONTEXTS`` (2),
``TILES`` (8), ``EVENT_SLOTS`` (32), ``QUEUE_DEPTH`` (256), the microcode word
``ucode_t`` and the operand map.

Data flow
---------

The data moves through the following stages.

1. **Track input.** A track is three 128-bit beats holding twelve binary32
   words. The input checks the framing, applies the impact-parameter (IP) cut
   to each track as it arrives and writes the track into the filling bank of
   the event store.
2. **Event store.** It has two banks of three ``fakeram_256x128`` SRAMs. Beat *b* of
   track *t* is written to SRAM *b* of the filling bank at address *t*, so one
   read of a bank's three SRAMs returns a whole track. One bank fills while the
   pair builder reads the other. Each bank also keeps a 256-bit pass mask.
3. **Pair builder and event table.** The builder walks the pass mask and forms
   every pair *i* < *j* of passing tracks, *i* in the outer loop. It holds
   track *i* in a register while *j* runs, so each pair costs one SRAM read.
   Before the walk it opens the event's entry in the 32-entry event table with
   the expected pair count n(n-1)/2 for *n* passing tracks, and it waits while
   the table is full. The bank is released when the walk ends, at once for an
   event without a pair.
4. **Feeder.** It sends each pair as six beats on the shared 128-bit feed bus to
   one tile that holds a credit, chosen round robin. When the engine is
   enabled it first broadcasts one configuration beat that carries the vertex
   cuts to every tile, so no static cut wires cross the spines.
5. **Tiles.** Each tile fits its pairs and returns one result for every pair,
   passing or not, on a 32-bit result port.
6. **Collector.** It takes results from the tiles round robin, counts every
   retired pair against its event, and queues passing vertices in a 256-entry
   queue built from one ``fakeram_256x128`` and one ``fakeram7_256x32``. Each
   event ends with an end-of-event record that leaves in event order after the
   event's last vertex.
7. **Register block.** All registers are in the core clock domain. AXI4-Lite
   transfers cross from ``csr_clk`` one at a time through a four-phase request
   and acknowledge handshake with two-flop synchronizers.

Back-pressure runs the other way. When ``vtx_tready`` stays low the queue
fills, the tiles hold their results, credits stop, the pair builder stops and
``trk_tready`` falls. Only vertices need queue space, so the chain always
drains once ``vtx_tready`` returns.

The tile
========

A tile contains a pair buffer, a register file, one FMA pipe with a reciprocal
seed table, and a sequencer that runs one fixed microcode program for every
context. A context is the state of one fit in progress: its registers, its pair
slot, its program counter and its pass flag.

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

Each context has 32 registers of 32 bits, built from flip-flops, with three
read ports and one write port shared by all contexts. The scheduled program
needs 29 registers at one context and 28 at two, so the 64 words first planned
would leave half the flops without a reader. At two contexts the register file
holds 2,048 flops and the pair buffer 2,400 (three slots of 25 words). The read multiplexers and the FMA are
the tile's critical logic.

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
own slots after its producer. With fixed latency and in-order issue, no
write-after-read or write-after-write hazard can occur.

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
       The pass flag is set to 1 when the context starts its program.
   * - OUT
     - With ``dst`` = 0 the result words x, y and z take *a*, *b* and *c*. With
       ``dst`` = 1 the result word chi2 takes *a*.
   * - END
     - Hands the result (x, y, z, chi2, tag, pass flag) to the result port,
       then takes the pair in the landing slot and restarts at address 0, or
       waits for a pair.

FMA and RCP results are written at the end of cycle issue+6, and CMPLE and OUT
complete by then too. The scheduler places END at least ``OWN_LATENCY`` own
slots after the last OUT and CMPLE. A context stalls at END (its program
counter holds) while the result port cannot take its result. Stalls only ever
delay a context, so they never change a result.

Fit program
-----------

The program is generated by the scheduler in ``model/``, which also emits the
ROM (``rtl/tile/vtx_ucode_rom.sv``) for ``FIT_CONTEXTS`` 1, 2 and 3. It seeds
the vertex from the two tracks' closest approach in z and runs four
Gauss-Newton iterations. Each iteration propagates both tracks to the vertex z,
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
here. Results match the model bit for bit.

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

The tile must retire a pair every 600 cycles or fewer and the engine a pair
every 75 cycles or fewer, both at ``FIT_CONTEXTS`` = 2. The figures below are
estimates from the size of the fit program. The benches measure the real ones
(``FIGURE cycles_per_pair``), and the scheduler prints the program's critical
path and length.

Tile
----

A fit is about 440 FMA-pipe operations, and its longest dependent chain is about
114 operations. At two contexts a context owns every second cycle, and a
dependent step costs ``OWN_LATENCY`` = 4 own slots, which is 8 cycles.

* The chain alone needs 114 x 4 = 456 own slots, which is 912 cycles.
* The issue of 440 operations needs 440 own slots, which is 880 cycles.

A fit is therefore bound by latency, not by issue. Counting the gaps the
schedule cannot fill, the program is about 456 to 525 own slots long (L). Each
context takes 2L cycles for a fit, about 912 to 1,050 cycles, and the two
contexts run side by side, so the tile retires one pair every L cycles, 456 to
525 cycles against the limit of 600. The scheduler fails when L exceeds 600 at
two contexts, or when the fit latency 2L exceeds 1,100 cycles (see the event
table below), which makes 550 cycles the working bound for the tile.

Engine
------

Eight tiles retire a pair every L/8 cycles, 57 to 66 cycles against the limit
of 75. The other stages have more headroom:

* The feed bus carries one pair in 6 cycles.
* The event store needs one read for each pair.
* The input takes 3 cycles for each track. A stream whose events bring more
  than 25 received tracks for each pair formed is therefore limited by the
  input, not by the tiles.

Event table
-----------

An event holds its table entry from the start of its walk until its
end-of-event record leaves. Records leave in event order, so an event without a
pair also holds its entry until the event before it has finished its fits. By
Little's law the number of entries must be at least the event rate times the
time an entry is held. The worst stated mix alternates events of one and two
passing tracks. Only the second kind forms a pair, so the table holds two
events for every pair in flight.

* At 75 cycles a pair, 32 entries allow 16 pairs in flight, which covers an
  entry time of 16 x 75 = 1,200 cycles.
* The entry time is the fit latency plus the feed path (SRAM read, feeder,
  fork and spine registers, six beats into the landing slot) and the output
  path (result beats, spine register, collector, queue). These two paths take a
  few tens of cycles, and 100 cycles are budgeted for them.
* The fit latency must therefore stay at or below 1,100 cycles, and the
  scheduler fails above it.

With sixteen pairs in flight on sixteen contexts, round robin gives each tile
two pairs, so no pair waits in a landing slot. Streams of one-pair events need
only 16 entries, and streams of three-pair events about 6.

Covered event mixes
-------------------

The 75-cycle figure holds for sustained streams of the following kinds, and
the top bench measures each one:

* events of 3 passing tracks (3 pairs each),
* events of 2 passing tracks (1 pair each),
* events of 1 and 2 passing tracks, alternating,
* a mixed stream of events of 2 to 20 passing tracks.

A stream with more than two events for each pair (for example long runs of
events with fewer than two passing tracks) is limited by the event table, and
a stream with more than 25 received tracks for each pair is limited by the
input, as derived above.

Sizing parameter FIT_CONTEXTS
-----------------------------

``FIT_CONTEXTS`` is planned at 2, and 1 to 3 are accepted. Each context adds a
64-word register file and a pair slot (2,848 flops), so the parameter moves the
tile's area more than anything else. At 1 a dependent step costs 7 cycles and a
fit about 114 x 7 = 798 cycles, so the tile misses 600 cycles a pair. At 3 the
tile is bound by issue at about 440 cycles a pair, but a fit takes at least
3 x 440 = 1,320 cycles, beyond the 1,100 cycles the event table is sized for.
The throughput figures are therefore stated for 2 only, and 1 and 3 are area
points.

The cell counts will be entered from the first synthesis.

============= ============== ============= ============== ===================
FIT_CONTEXTS  tile cells     tile area     tile flops     source
============= ============== ============= ============== ===================
2             about 26,000   about 4,500   about 7,000    plan estimate
                             um\ :sup:`2`
2             not yet        not yet       not yet        first synthesis
              measured       measured      measured
============= ============== ============= ============== ===================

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
reports that it is out of reset only after all of this has ended.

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
until it has seen the request low, so a request can never be taken twice.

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
Clock gates are ICG cells behind ``vtx_clock_gate``, with their test enable tied
to ``test_mode``. ``test_mode`` forces every clock gate on and does nothing
else. SRAMs, clock gates and synchronizers are instantiated only through their
wrappers in ``rtl/lib/``.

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

========================================== ==============
part                                       budget at SS
========================================== ==============
tile, from its clock pin to its flops      about 240 ps
top trunk and root gate                    at most 300 ps
total                                      at most 540 ps
margin to the 600 ps limit                 60 ps
========================================== ==============

The top's own flops and the SRAM clock pins are balanced to the tiles' flops,
so the skew budget of 100 ps is spent only on variation between the branches.

Power
=====

IR drop
-------

The static IR-drop limit of 3% per rail is shared because the drops of the two
levels add. The tile is allowed 1%, measured from its M6 supply pins. The top
is allowed 2%, fed from a bump array on M9. Each of the eight SRAMs is modelled
as a 3 mW load, 24 mW in all.

Idle power and root clock gates
-------------------------------

Standard-cell power in the bench's idle interval must be at most 15% of its
figure in the sustained run, measured on the whole engine. The tiles hold about
208,000 of the engine's 225,000 cells, so the root clock gates must stop their
clocks whenever a tile is empty. The enable of tile *k*'s gate is the OR of:

* the stretched core reset (any reset pipeline stage, plus 8 cycles),
* the feed select for tile *k*, taken early enough that the gate is open at the
  edge at which the tile's pin register takes the first beat, and held until
  the tile's ``res_busy`` is high,
* ``res_busy`` of tile *k*, which stays high until every output register of the
  tile is idle,
* ``test_mode``.

In the idle interval only the top's own logic, the clock trunk and the leakage
of every cell remain, so the ratio depends on leakage as well, which the Vt
recovery below also serves.

Vt mix
------

SLVT may be at most 32% and RVT must be at least 30% of the standard cells at
each level, tap, fill and decap cells excluded. Synthesis puts the flops on RVT,
which is about 27% of the tile (7,000 of 26,000 cells), so a Vt recovery step
after routing must move at least another 3% of the cells back to RVT by slack.
Clock buffers and root gates are LVT. The SLVT demand gathers in the FMA and
in the register file's read multiplexers.

Floorplan
=========

Tile outline
------------

The tile is a 2:1 rectangle at 58% utilization, routed on M1 to M6.
Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core area, measured on the routed tile within one point.
Cell area grows after synthesis, so the outline is sized from the scan
netlist:

============================================ =========================
step                                         area (um\ :sup:`2`)
============================================ =========================
synthesized cell area (estimate)             4,500
scan swap, DFFHQN to SDFH, about +12%        5,040
repair and clock tree, +8 to +24%            5,440 to 6,250
at the middle of that range, +16%            5,850
core area at 58%                             10,100
============================================ =========================

A 2:1 outline of 10,100 um\ :sup:`2` is about 142 um by 71 um, which is 263
rows of 0.27 um. The figure is recomputed from the growth measured on the first
routed run, and the outline is then fixed at RTL freeze.

All 213 signal pins of the tile (172 inputs, 41 outputs) lie on its north
edge, on M5. Every tile port is registered next to its pin. The tile's supply
pins are its M6 stripes.

Top outline
-----------

The top is about 420 um by 330 um (1.3:1). The tiles stand in four rows of two,
long edges horizontal, with rows numbered from the north:

* Rows 1 and 2 face each other across the north spine, and rows 3 and 4 across
  the south spine, so every tile's pin edge faces a spine. Rows 1 and 3 are
  mirrored about the x axis.
* Every channel between tiles, the spines included, is at most 12 um wide.
  The height is 4 x 71 um of tiles plus three channels of 12 um, 320 um, plus
  the edge margins.
* The width is 2 x 142 um of tiles plus the 12 um channel between the columns,
  296 um, plus about 75 um on the west for the event store, the pair builder
  and the feeder, and about 50 um on the east for the collector.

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

The pair builder and the feeder sit west of the tiles, where the feed bus forks
into the two spines through a register stage. Each spine has a second register
stage in the channel between the tile columns, for the feed bus and the result
ports.

Spine tracks
------------

Only the horizontal layers M2, M4 and M6 run east to west in a spine. In a
12 um spine this kit offers:

======= ============================== ========
layer   track pattern                  tracks
======= ============================== ========
M2      7 tracks in each 0.27 um row   311
M4      48 nm pitch                    250
M6      64 nm pitch                    187
total                                  748
======= ============================== ========

A spine serves four tiles and carries:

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

The 310 functional wires and the 356 in total are each under half of the 748
tracks. Wider result ports (162 bits) and static cut wires would have needed
about 890 wires, which is why the result port is 32 bits wide and the cuts
travel as a configuration beat.

SRAMs and hold buffers
----------------------

The event store's six ``fakeram_256x128`` (16.7 um by 84 um each) stand in two
columns of three at the west edge, 252 um tall, next to the track stream pins.
Their pins are on the macro's west edge, so the west column is mirrored about
the y axis and both columns face a shared channel. The collector's
``fakeram_256x128`` and ``fakeram7_256x32`` stand east of the tiles beside the
vertex stream pins, pins facing west.

Every SRAM input needs about 50 ps of hold time, a few buffers on each input.
The SRAMs have about 1,000 inputs (6 x 138 in the event store, 138 + 42 in the
collector), so about 5,000 hold buffers are counted in the top's budget beyond
its 12,000 cells of logic, and most of them go into the event store's shared
channel, which is sized for them.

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

The register block and its synchronizers sit in the north-west corner under
the AXI4-Lite pins. Top signals route up to M7, so M7 is the only signal layer
over the tiles. The top's power mesh uses M8 and M9 and reaches the tiles' M6
supply pins through M7. The outlines of both levels are fixed at RTL freeze.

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
1,111 - 33 = 1,078 ps. The tile's part is short (the pin, a few microns of wire,
a buffer and the register's setup or clock-to-output), while the top's part
crosses up to about 150 um of spine. The top therefore gets 70% of the period.
The tile's constraints set an input delay and an output delay of 778 ps (70%
of 1,111 ps) on every signal port, which leaves the tile 1,078 - 778 = 300 ps
from pin to register and from register to pin. Both
registers are balanced to the same mean clock arrival, so the same split holds
in the flat timing of the top.

Verification and sign-off
=========================

A Python reference model in ``model/`` fits pairs bit-exactly, operation by
operation in the order of the schedule, and writes the expected results for the
benches into ``tests/cases/``. Its FMA is computed exactly in integers with one
rounding. The kit's SRAM models OR each write into the old word, so the
simulations use the project's own models of the macros in ``tb/models/``.

The tile bench (``tb/vtx_tile_tb.sv``) and the top bench
(``tb/coulee_vtx_tb.sv``) are self-checking against the model and are written
from this specification and the interface specification. Both print
``FIGURE cycles_per_pair`` in their workload run, and the top bench's idle
interval and sustained run give the activity for the idle ratio.

The project needs the ``signoff`` command, configured in ``signoff/`` for each
level, for its sign-off. The project's own scripts in ``scripts/`` measure what
that command does not: utilization, Vt shares, TT leakage, the idle ratio,
insertion delay and skew across both levels, flat timing and a scan shift
simulation through every chain. The tools that run each step of the flow are
listed in ``tools/README.rst``.
