====================
COULEE-VTX interface
====================

This specification covers everything that you can see at the ports and
registers of the engine (``coulee_vtx``) and of its fit tile (``vtx_tile``). A
testbench can be written from it alone. The structure behind the ports, the
arithmetic and the derivation of the sizes are in the design plan
(``doc/plan.rst``).

Every output of both levels comes straight from a flip-flop, and every stream
input is registered at once. All data words are IEEE binary32.

Engine ports
============

============================ ===== ======= =======================================
port                         dir   width   function
============================ ===== ======= =======================================
``clk``                      in    1       core clock, 900 MHz
``rst_n``                    in    1       core reset, active low
``csr_clk``                  in    1       AXI4-Lite clock, 450 MHz, asynchronous
                                           to ``clk``
``csr_rst_n``                in    1       AXI4-Lite reset, active low
``trk_tdata``                in    128     track stream data
``trk_tvalid``               in    1       track stream valid
``trk_tlast``                in    1       track stream last, ends an event
``trk_tready``               out   1       track stream ready
``vtx_tdata``                out   128     vertex stream data
``vtx_tvalid``               out   1       vertex stream valid
``vtx_tlast``                out   1       vertex stream last, ends a record
                                           other than a vertex
``vtx_tready``               in    1       vertex stream ready
``csr_awaddr``               in    8       write address
``csr_awvalid``              in    1       write address valid
``csr_awready``              out   1       write address ready
``csr_wdata``                in    32      write data
``csr_wstrb``                in    4       write strobes
``csr_wvalid``               in    1       write data valid
``csr_wready``               out   1       write data ready
``csr_bresp``                out   2       write response
``csr_bvalid``               out   1       write response valid
``csr_bready``               in    1       write response ready
``csr_araddr``               in    8       read address
``csr_arvalid``              in    1       read address valid
``csr_arready``              out   1       read address ready
``csr_rdata``                out   32      read data
``csr_rresp``                out   2       read response
``csr_rvalid``               out   1       read data valid
``csr_rready``               in    1       read data ready
``scan_en``                  in    1       scan shift enable
``test_mode``                in    1       forces every clock gate on
``scan_in``                  in    10      scan chain inputs
``scan_out``                 out   10      scan chain outputs
============================ ===== ======= =======================================

In RTL the scan outputs are driven 0, and the chains are stitched by
the flow.

Clocks and resets
=================

``clk`` runs the whole engine except the AXI4-Lite slave, which runs on
``csr_clk``. In scan shift both clocks run at 100 MHz on their own ports. Both
resets are active low and may be asserted asynchronously at the pins. Each is
synchronized inside the engine.

============= =========================== =================================
reset         minimum length              what it resets
============= =========================== =================================
``rst_n``     64 ``clk`` cycles           the whole core: registers,
                                          counters, event store state,
                                          tiles, collector, outputs
``csr_rst_n`` 4 ``csr_clk`` cycles        the AXI4-Lite slave and its side
                                          of the handshake only
============= =========================== =================================

Both lengths must be met while the clock of that domain runs. The plan derives
them.

The nth ``clk`` cycle after a pin changes ends at the nth rising edge of
``clk`` after the change.

Core reset alone
----------------

* The AXI4-Lite ready outputs (``csr_awready``, ``csr_wready``,
  ``csr_arready``) fall within 4 ``csr_clk`` cycles after ``rst_n`` falls, and
  stay low until the core is out of reset. The AXI4-Lite side then reopens by
  itself. It raises the ready of a transfer that is waiting at most 48 ``clk``
  cycles plus 3 ``csr_clk`` cycles after ``rst_n`` rises (54 ``clk`` cycles at
  900 MHz, 56 at the 1.1 GHz grade), and takes the transfer at the next
  ``csr_clk`` edge.
* A transfer that was accepted before the readies fell completes with its
  ordinary response (OKAY, or SLVERR by the rules below), and its response is
  delivered. The core reset then takes effect, so every register holds its reset
  value afterwards, whatever that transfer wrote.
* From at most 5 ``clk`` cycles after ``rst_n`` falls (two synchronizer stages
  and the port register, at the worst phase) until the core is out of reset,
  ``trk_tready`` and ``vtx_tvalid`` are low. Beats that were offered but
  not taken are simply not transferred. A vertex whose first beat had already
  left is cut, and the receiver rule below discards it.
* Everything in flight is lost: the event being received, both banks, the event
  table, the pairs in the tiles and the output queue. Counters return to 0,
  event numbers restart at 0 and ``control.resync`` is set.
* The first record after the reset is a reset record.

AXI4-Lite reset alone
---------------------

* The core keeps running. Both streams are unaffected and the counters keep
  counting.
* From at most 3 ``csr_clk`` cycles after ``csr_rst_n`` falls until it has
  risen again and passed its synchronizer, the ready outputs, ``csr_bvalid``
  and ``csr_rvalid`` are low.
* A transfer in flight is abandoned without a response. A write in flight may
  or may not have taken effect. A read in flight has no effect, except that a
  read of a counter's low word may have latched that counter's high word.
* The handshake returns to idle by itself. After the reset the AXI4-Lite side
  waits until the core's acknowledge has fallen before it accepts a transfer.
  The address, data and direction registers of the crossing have no reset and
  load only when the request and the acknowledge are both low, so the core is
  never shown a cleared or partly changed address or data.

Both resets
-----------

If the two resets overlap, in either order of assertion and of release,
every register holds its reset value afterwards and no response is outstanding.
A request that was high across the core reset is never carried out after it,
because the core side takes a request only after it has seen it low. The
AXI4-Lite side accepts its first transfer when ``csr_rst_n`` has ended and the
core is out of reset, whichever is later.

Track stream
============

The track stream is an AXI4-Stream slave. A beat moves in a cycle in which
``trk_tvalid`` and ``trk_tready`` are both high.

Track record
------------

A track is three beats, twelve words. Word *k* sits in bits
[32(*k* mod 4) + 31 : 32(*k* mod 4)] of beat *k*/4 (integer division).

====== ========== ========== ========== ==========
beat   [31:0]     [63:32]    [95:64]    [127:96]
====== ========== ========== ========== ==========
0      x          y          tx         ty
1      z          cxx        cxtx       ctxtx
2      cyy        cyty       ctyty      ipchi2
====== ========== ========== ========== ==========

The covariance terms belong to the (x, tx) and (y, ty) projections, and
``ipchi2`` is the track's impact-parameter chi2.

Framing
-------

* ``trk_tlast`` on beat 2 of a track ends the event after that track.
* ``trk_tlast`` on beat 0 or 1 ends the event and drops the partial track. It is
  counted as malformed, and the event's malformed flag is set. A single beat
  with ``trk_tlast`` is an event of no tracks with one malformed track.
* Up to 256 tracks of an event are stored. Complete tracks beyond 256 are
  dropped and counted, and the event's overflow flag is set. A partial track
  beyond 256 counts only as malformed.
* Events are numbered from 0 after each core reset, one number for each event,
  with 16 bits that wrap. A stream discarded during resync is not an event.

IP cut
------

A track passes when ``ip_chi2_cut`` <= ``ipchi2`` as an ordered compare. The
compare is false when either value is a NaN, and -0 equals +0. Subnormal values
are compared as they are. Every stored
track is kept in the event store, and only passing tracks are paired.

Ready
-----

``trk_tready`` is low while the core is in reset, while the engine is disabled
(the effective enable, ``status.accepting``, is 0), and while both banks are full
and the two-beat input buffer behind them has filled. Up to two beats are
therefore taken after the second bank fills, and they wait in that buffer. A bank is full from the end of its event until the pair builder has walked
it. Overflow never stops the stream, because dropped tracks are still taken.

Resync
------

After a core reset the input does not know where the source is in its stream.
``control.resync`` is therefore 1 after reset. While it is 1 and the engine is
enabled, the input takes and discards every beat up to and including the next
beat with ``trk_tlast``, counts each of them in counter 4, and then clears the
bit itself. If you know that the source starts at an event boundary, write 0 to
the bit before you enable the engine. Writing 1 to the bit has no effect, so a
read-modify-write of ``control`` can never set it. Only a core reset sets it.

Vertex stream
=============

The vertex stream is an AXI4-Stream master of 128-bit beats. Once
``vtx_tvalid`` is high, it and ``vtx_tdata`` and ``vtx_tlast`` hold until the
beat is taken, except across a core reset. Bits 127:124 of a record's last beat
give its type.

Reset record
------------

One beat with ``vtx_tlast`` = 1, sent once after every core reset before any
other record, whether or not the engine is enabled.

========== ====================
bits       content
========== ====================
123:0      0
127:124    4'h3
========== ====================

Vertex record
-------------

Two beats, both with ``vtx_tlast`` = 0, for every pair that passes the vertex
cuts.

====== ========== ===========================================
beat   bits       content
====== ========== ===========================================
0      31:0       x
0      63:32      y
0      95:64      z
0      127:96     chi2
1      31:0       tag: event number in 31:16, track *i* in
                  15:8, track *j* in 7:0
1      123:32     0
1      127:124    4'h1
====== ========== ===========================================

Tracks *i* < *j* are the positions of the two tracks in their event, counted
from 0 over all stored tracks.

End-of-event record
-------------------

One beat with ``vtx_tlast`` = 1 for every event, passing vertices or not.

========== =====================================================
bits       content
========== =====================================================
15:0       event number
31:16      pair count, n(n-1)/2 for *n* passing tracks
47:32      vertex count
63:48      tracks stored, 0 to 256
79:64      complete tracks dropped for overflow, saturating at
           0xFFFF
80         overflow flag
81         malformed flag
123:82     0
127:124    4'h2
========== =====================================================

Ordering
--------

* The reset record comes first after a core reset.
* End-of-event records leave in event order.
* An end-of-event record leaves only after every vertex of its event.
* The vertex records of one event leave in any order.
* Vertex records of different events may interleave, and a vertex of a later
  event may come before or after the end-of-event record of an earlier event.
  That order is free.
* The two beats of a vertex are never separated by another record.

A receiver treats every beat with ``vtx_tlast`` = 1 as a whole record, and
pairs the beats with ``vtx_tlast`` = 0 in order. When it sees ``vtx_tlast`` = 1
while it holds the first beat of a vertex, it discards that incomplete vertex.
This realigns it after a core reset, which always sends a reset record.

Registers
=========

AXI4-Lite transfers
-------------------

The slave carries out one transfer at a time, all in the ``clk`` domain,
through a four-phase handshake. It takes a write only when it sees
``csr_awvalid`` and ``csr_wvalid`` both high, and then raises ``csr_awready``
and ``csr_wready`` together, so the address and data of a write are always
taken in the same cycle. It takes the next transfer only after the response of
the last one has been taken. Address bits 1:0 are ignored.

Responses are OKAY (2'b00) or SLVERR (2'b10). A write answers SLVERR and changes
nothing when ``csr_wstrb`` is not 4'hF, when the address is read-only or not
mapped, or when it writes a cut register while ``status.idle`` is 0. A read of
an unmapped address answers SLVERR with data 0.

Register map
------------

======== ================= ============= ============ ================================
address  name              access        reset        content
======== ================= ============= ============ ================================
0x00     ``control``       RW            0x00000002   see below
0x04     ``status``        RO            0x00000005   see below
0x08     ``ip_chi2_cut``   RW when idle  0x00000000   IP cut, binary32
0x0C     ``vtx_chi2_cut``  RW when idle  0x7F800000   vertex chi2 cut, binary32
0x10     ``min_r2_cut``    RW when idle  0x00000000   minimum r\ :sup:`2`, binary32
0x14     ``config``        RO            0x56540308   7:0 tiles (8), 15:8
                                                      ``FIT_CONTEXTS`` (3), 31:16
                                                      0x5654
0x20+8k  counter k, low    RO            0            bits 31:0 of counter k,
                                                      reading latches bits 63:32
0x24+8k  counter k, high   RO            0            the latched bits 63:32
======== ================= ============= ============ ================================

Counters run for k = 0 to 8, so the last mapped address is 0x64. The
addresses 0x18, 0x1C and 0x68 to 0xFC are not mapped. Counter 8 exists from
release 1.1, and release 1.0 answers SLVERR at 0x60 and 0x64. Bits that the
tables below do not name read as 0 and ignore writes. The ``status`` reset
value is the value after a core reset with nothing in flight. In the 1.4
derivative the reset record must also have been taken, as `Enable and idle`_
describes.

``control``:

===== =============== =====================================================
bit   name            function
===== =============== =====================================================
0     enable          1 enables the engine. Writing 0 takes effect at the
                      next event boundary. Reads the value written.
                      ``status.accepting`` gives the effective enable.
1     resync          reads the resync state. Writing 0 clears it, writing 1
                      has no effect.
2     clear_counters  writing 1 clears all nine counters. Reads 0.
===== =============== =====================================================

``status``:

====== =============== =====================================================
bits   name            function
====== =============== =====================================================
0      idle            see `Enable and idle`_
1      accepting       the effective enable at the input
2      resync          the same as ``control.resync``
3      dropped         1 while counter 2 is not 0, see `Dropped flag`_.
                       Reset value 0. In the 1.4 derivative only, and 0 in
                       every other build.
14:8   events          events in the event table, 0 to 64
====== =============== =====================================================

Bit 3 and the idle rule depend on the build. Release 1.4 of the compact
derivative, the level ``coulee_vtx_compact_eco`` and called the 1.4 derivative
here, has ``status.dropped`` and an idle that also waits for the output stage.
The 900 MHz engine of releases 1.0 and 1.1, the 1.1 GHz grade of release 1.2
and the compact derivative of release 1.3 read bit 3 as 0 and keep the older
idle rule.

Enable and idle
---------------

When ``control.enable`` is written from 0 to 1, the feeder sends the cuts to
every tile before any further pair, and the input starts taking beats (or
discarding them, while resync is set). Writing 0 to ``control.enable`` while an
event is partly received lets that event complete, and the effective enable
falls after its last beat. If no event is partly received, it falls at once.
A stream that resync is discarding ends at its TLAST like an event, so a
disable during resync takes effect after that TLAST, which also clears resync. Writing 1 while the effective
enable is still 1 cancels a pending disable. The configuration beat that this
write sends carries the values that the tiles already hold.

``status.idle`` is 1 when the effective enable is 0, no event is partly
received, and the banks, the event table, the tiles and the output queue are
all empty. In the 1.4 derivative the output stage must be empty as well, which
means that its two-beat buffer holds no beat and ``vtx_tvalid`` is 0. Because
the cuts can be written only while ``status.idle`` is 1, a cut never changes
inside an event, and the tiles always hold the values of the cut registers.

In the other builds ``status.idle`` does not wait for the output stage. The
last beats of the stream (at most three) can still wait there for
``vtx_tready`` while ``status.idle`` is 1.

In the 1.4 derivative any beat in the output stage holds ``status.idle`` at 0,
and the reset record counts as a beat. The bit is registered, so it reads 1
from the second core cycle after the last beat has been taken (``vtx_tvalid``
and ``vtx_tready`` both 1 at a ``clk`` edge), provided that the other terms
hold. A register transfer takes longer than that to reach the core, so a
transfer that the AXI4-Lite side accepts after the last beat has been taken
sees the new value. The following rules result.

* After a core reset and before any register write, a ``status`` read that is
  answered before the reset record has been taken returns 0x00000004 (resync
  alone), and one accepted after it has been taken returns 0x00000005.
* A cut write answers SLVERR while a beat waits. A cut write during which
  ``vtx_tvalid`` stays 1 from its acceptance until its response is refused. A
  cut write accepted after the last beat has been taken answers OKAY when the
  other terms hold.
* After a core reset you must therefore let the reset record leave before you
  write the cuts. With ``vtx_tready`` held low from the reset on, the reset
  record waits and ``status.idle`` stays 0 for as long as ``vtx_tready`` is low.

Counters
--------

The counters are 64 bits wide and wrap. Reading counter k's low word returns
bits 31:0 and latches bits 63:32 of the same value into counter k's high word,
which you read next. Each counter has its own latch, which only a core reset
clears and only a low-word read loads. Counters 0 to 7 are exact whenever
``status.idle`` is 1, and counter 8 is exact under the rule given below.

=== =================== =====================================================
k   counter             counts one for each
=== =================== =====================================================
0   events              event ended at the input (its last beat taken while
                        resync is 0)
1   tracks stored       complete track written into the event store
2   dropped tracks      complete track dropped beyond 256
3   malformed tracks    partial track dropped at ``trk_tlast``
4   resync beats        beat discarded while resync is set
5   pairs issued        pair sent to a tile
6   pairs retired       result taken from a tile by the collector
7   vertices            passing result taken from a tile by the collector
8   track stream stall  core cycle in which a beat is offered on the track
    cycles              stream and not taken (``trk_tvalid`` = 1 and
                        ``trk_tready`` = 0 at the pins in that ``clk`` cycle)
=== =================== =====================================================

Track stream stall counter
--------------------------

Counter 8 shows how long the engine holds back the track-fit block, which is
what the throughput requirement is about. A stall cycle, in which a beat waits
at the pins, is counted whatever the reason for it: the engine is disabled,
the input is full, or ``trk_tready`` is still low after a core reset.

The count is taken from registered copies of the two pins, so a stall cycle is
in the count from the fourth core cycle after it. The count is therefore exact
whenever no beat has been offered in the four core cycles before the read or
the clear reaches the register block. Because you can't see when a transfer
reaches the register block, hold ``trk_tvalid`` low from four core cycles
before you start the read or the clear until its response has arrived, and
the count is exact. Otherwise the outcome follows the table in `Where requests
meet`_.

Counter 8 is 0 after every core reset. The first stall cycle counted is the
last core cycle of the core reset, because the copy of the pins reaches the
register block one cycle later, when the block is out of reset. That is the
33rd to 35th core cycle after ``rst_n`` rises, depending on the phase of its
synchronizer, and no earlier stall cycle is counted. The core reset ends before
the AXI4-Lite side reopens, so every stall cycle from the 59th core cycle after
``rst_n`` rises is counted.

Dropped flag
------------

In the 1.4 derivative ``status.dropped`` shows without a counter read that
complete tracks have been dropped beyond 256 since the counters were last
cleared. It is set by the same registered count pulse that increments counter 2,
and cleared by the same registered clear as counter 2, which a core reset or a
write of 1 to ``control.clear_counters`` gives. When both come in one cycle the
clear wins, as it does for the counter. Flag and counter therefore change at
the same ``clk`` edge, and the flag reads 1 exactly when counter 2 is not 0. The
only exception is a wrap of the 64-bit counter to 0, after which the flag stays
1.

The input counts a dropped track in the core cycle in which it takes the
track's last beat from its two-beat buffer, at the earliest in the cycle after
that beat is taken at the pins. The pulse is registered once, so counter 2 and
the flag take the drop at the end of the next cycle, and a read carried out from
the second core cycle after the count sees it. A clear write is registered in
the same way, and both are 0 from the second core cycle after the write is
carried out. A dropped track that meets a clear follows the table in `Where
requests meet`_. Because you can't see when a transfer reaches the register
block, a clear that you write while a single dropped track comes in leaves
counter 2 at 0 or 1, and ``status.dropped`` equal to counter 2 != 0 in both
cases.

Back-pressure
=============

``vtx_tready`` may stay low for any time. The 256-entry output queue fills, the
collector stops taking results, the tiles hold their results and their contexts
wait at the end of their programs, credits stop, the pair builder stops, both
banks fill and ``trk_tready`` falls. Register access continues throughout. No
record is lost, and the chain drains once ``vtx_tready`` returns.

While ``vtx_tready`` is low the collector takes at most 259 vertices, which
fill the queue, its two-entry prefetch and the output register. Events whose
end-of-event record has not left are held in the event table (64 entries), in
the two banks and in the output register, one in each, and the first two beats
of the next event wait in the input's two-beat buffer. In the top bench's
``backpressure`` run, with events of two passing tracks, the input stopped with
67 complete events held and two beats of the next one. The collector stopped
with 259 vertices.

Special values
==============

Track words may hold any binary32 value. The FMA and the reciprocal seed read
subnormals as zeros of their sign, while the IP cut and the vertex cut
compares take them as they are. NaNs and infinities follow the FMA and reciprocal rules of the plan, so a
NaN input gives the canonical NaN 0x7FC00000 and propagates. A track with a NaN
``ipchi2`` fails the IP cut.

A pair passes only when both cut compares are true, and a compare with a NaN is
false. A vertex record can therefore carry infinities but never a NaN chi2, x
or y (a NaN x or y makes r\ :sup:`2` a NaN). A zero determinant in the solve
gives a non-finite vertex: the reciprocal seed of zero is an infinity, the
first Newton step computes 1 - 0 x infinity, which is the NaN, and the update
and chi2 become NaNs. Such a pair returns a failing result and no vertex
record, and it still counts in the event's pair count.

With the reset cut values every track with ``ipchi2`` >= 0 passes the IP cut,
and every vertex passes the vertex cuts unless its chi2 or r\ :sup:`2` is a
NaN.

Tile ports
==========

The tile is used only inside the engine. Its ports are registered next to its
pins, and ``res_ready`` is used only as a register enable, never
combinationally toward an output.

=================== ===== ======= ===============================================
port                dir   width   function
=================== ===== ======= ===============================================
``clk``             in    1       core clock, from the root clock gate
``rst_n``           in    1       tile reset, active low, synchronous to ``clk``
``feed_valid``      in    1       the tile's own bit of the one-hot select
``feed_cfg``        in    1       configuration beat
``feed_last``       in    1       last beat of a pair or configuration
``feed_data``       in    128     beat data
``feed_tag``        in    32      pair tag, valid on beat 0
``feed_credit``     out   1       one-cycle pulse for each freed landing slot
``res_data``        out   32      result word
``res_valid``       out   1       result beat valid
``res_last``        out   1       last beat of a result
``res_pass``        out   1       pass flag, significant with ``res_last``
``res_ready``       in    1       result beat ready
``res_busy``        out   1       the tile holds work, keeps its clock gate open
``scan_en``         in    1       scan shift enable
``test_mode``       in    1       forces every clock gate on
``scan_in``         in    4       scan chain inputs
``scan_out``        out   4       scan chain outputs
=================== ===== ======= ===============================================

Tile reset
----------

The tile registers ``rst_n`` once, so its own reset follows the pin by one
cycle. Its clock must run while ``rst_n`` is low and for at least 8 cycles
after it rises. The reset clears the contexts, the pair buffer, the result port,
the credit and ``res_busy``. The tile's copies of the cuts are data registers
without reset, so they keep their values until the next configuration beat,
which the engine sends on every enable. The tile accepts feed beats from the second
``clk`` cycle after ``rst_n`` rises. The engine's feeder sends none before the
engine is enabled.

Feed bus and credits
--------------------

A beat reaches the tile in a cycle in which ``feed_valid`` is 1. There is no
ready.

* A pair is six beats in consecutive cycles with ``feed_cfg`` = 0: beats 0 to 2
  are the three beats of track *i* as received, beats 3 to 5 those of track
  *j*. ``feed_tag`` is taken on beat 0 and ``feed_last`` is 1 on beat 5 only.
  Gaps between pairs are allowed.
* A configuration beat is one beat with ``feed_cfg`` = 1 and ``feed_last`` = 1.
  ``feed_data[31:0]`` is the vertex chi2 cut, ``feed_data[63:32]`` the minimum
  r\ :sup:`2` cut, and the other bits are 0. It needs no credit, the tile takes
  it in any cycle between pairs, and it is never sent inside a pair.
* The sender may send a pair only while it holds a credit for the tile. Its
  credit count starts at 1 after reset, falls by one for each pair sent and
  rises by one for each ``feed_credit`` pulse. The tile pulses ``feed_credit``
  for one cycle each time its landing slot moves into a context. A tile can
  therefore hold ``FIT_CONTEXTS`` + 1 pairs, four in the built engine.

Result port
-----------

A beat moves in a cycle in which ``res_valid`` and ``res_ready`` are both 1.
While ``res_valid`` is 1 and ``res_ready`` is 0, ``res_data``, ``res_last`` and
``res_pass`` hold.

============== ======= ============================== ============ ============
result         beats   words in order                 ``res_last`` ``res_pass``
============== ======= ============================== ============ ============
passing pair   5       x, y, z, chi2, tag             last beat    1 on the
                                                                   last beat
failing pair   1       tag                            1            0
============== ======= ============================== ============ ============

Every pair sent to a tile gives exactly one result, and the beats of one result
are consecutive in the order shown, apart from cycles with ``res_ready`` low.
Results leave in the order in which their contexts reach the end of the
program. The tile queues up to ``FIT_CONTEXTS`` results ahead of the port.

``res_busy`` is 1 from the cycle after a feed beat enters the tile's input
registers until the tile holds nothing: no pair in the landing slot or a
context, no result, no credit to return and no valid input or output register.
While ``res_busy`` is 0, ``res_valid`` and ``feed_credit`` are 0, and the tile's
state does not change when its clock stops.

Microcode
=========

The microcode word is ``vtx_pkg::ucode_t``, 32 bits:

======= ============== ==================================================
bits    field          function
======= ============== ==================================================
31:29   ``op``         0 NOP, 1 FMA, 2 RCP, 3 CMPLE, 4 OUT, 5 END,
                       6 and 7 not used by the program
28      ``neg_prod``   negate the product
27      ``neg_addend`` negate the addend
26:21   ``dst``        destination register (0 to 31), or the OUT
                       selector
20:14   ``src_a``      operand *a*
13:7    ``src_b``      operand *b*
6:0     ``src_c``      operand *c*
======= ============== ==================================================

The 7-bit operand addresses read the following values in the issuing context.

========== ================================================
address    operand
========== ================================================
0 to 31    the context's registers
32 to 63   the same registers again (address bit 5 is not decoded)
64 to 75   track *i*, words 0 to 11, of the context's pair
76 to 87   track *j*, words 0 to 11
88         +0.0
89         +1.0
90         +2.0
91         +0.5
92         vertex chi2 cut
93         minimum r\ :sup:`2` cut
94 to 127  +0.0
========== ================================================

A destination of 32 to 63 writes no register. The semantics and timing of
each operation are given in the plan.

Where requests meet
===================

The table lists every place where two requests can meet on one address or
resource, with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An AXI4-Lite write (address and data both valid) and a read are pending
       when the slave is idle.
     - The write is carried out first. A write with only its address or only
       its data valid is not pending, so a valid read goes first.
   * - A register write and an event at the ports in the same ``clk`` cycle.
     - The write takes effect at the end of the cycle. A beat or result taken
       in that cycle is handled with the register's old value.
   * - A write of 0 to ``control.resync`` and the beat with ``trk_tlast`` that
       ends the resync, in one cycle.
     - The beat is discarded and counted in counter 4, as resync was 1 in that
       cycle. Resync is 0 afterwards either way. The next beat starts an event.
   * - A write of 0 to ``control.enable`` and the first or last beat of an
       event, in one cycle.
     - A first beat taken in that cycle starts an event, which then completes.
       With a last beat, the event ends and the effective enable falls after it.
   * - A cut write and an enable write.
     - They are carried out one after the other in the order accepted. A cut
       write answers SLVERR unless ``status.idle`` is 1 when it is carried out,
       so a cut write after enabling fails.
   * - A counter increment and ``control.clear_counters``, in one cycle.
     - The clear wins and the counter is 0 afterwards.
   * - In the 1.4 derivative, a dropped track and a write of 1 to
       ``control.clear_counters`` that is carried out in the cycle of the
       track's count pulse, or in the next cycle, which is that of the
       registered increment.
     - In the first case the registered clear and the registered increment
       meet and the clear wins, so the drop is never counted. In the second the
       drop is counted and the registered clear removes it one cycle later.
       Either way counter 2 and ``status.dropped`` are 0 afterwards, until the
       next drop.
       A drop whose count pulse comes after the cycle of the write is counted
       after the clear and sets the flag again. The flag equals counter 2 != 0
       in every case.
   * - A counter increment and a read of its low word, in one cycle.
     - The read returns the value before the increment and latches the high
       word of that same value.
   * - A clear and a counter read.
     - They cannot meet, because transfers are carried out one at a time. The
       high-word latches keep their values across a clear.
   * - A stall cycle and a read of counter 8 that reaches the register block
       before the stall cycle is in the count.
     - The read leaves the stall cycle out, and a later read includes it.
   * - A stall cycle and a clear that reaches the register block before the
       stall cycle is in the count.
     - The stall cycle may be lost, because the clear wins over its increment,
       or it may be counted after the clear.
   * - A write and a read on one output queue SRAM, in one cycle.
     - The write wins. The read is repeated in the next cycle, and the two-entry
       prefetch keeps the output at one beat a cycle.
   * - The input and the pair builder on the event store.
     - They never meet, because the input writes the filling bank and the
       builder reads the other.
   * - Results from several tiles at the collector.
     - Round robin over the tiles, one whole result at a time.
   * - Several tiles with a credit at the feeder.
     - Round robin over the tiles that hold a credit.
   * - A ``feed_credit`` pulse and a pair sent to that tile, in one cycle.
     - The credit count rises and falls by one, so it does not change.
   * - Two contexts of a tile reaching the end of the program.
     - They cannot end in the same cycle, because each issue slot belongs to one
       context. Results leave in the order the contexts end. A context waits at
       the end while the tile's result queue is full.
   * - Two contexts waiting for the pair in the landing slot.
     - The context whose issue slot comes first takes it.
   * - A configuration beat and a pair on the feed bus.
     - The configuration beat goes out between pairs, before any pair sent after
       the enable rose. A pair already started completes first. A busy tile may
       receive it, and then it carries the values the tile already holds.
   * - The event table full and a new event at the pair builder.
     - The builder waits until an end-of-event record frees an entry.
   * - An end-of-event record and a vertex record at the output.
     - The end-of-event record waits for every vertex of its own event. Its
       order against vertices of later events is free. The engine also lets
       it wait for the vertices of later events that were queued before it
       became ready to leave.
   * - A core reset and an accepted AXI4-Lite transfer.
     - The transfer completes with its ordinary response before the core resets.
       The register then holds its reset value.
   * - An AXI4-Lite reset and a transfer in flight.
     - The transfer is abandoned without a response. A write may or may not have
       taken effect.
   * - An AXI4-Lite reset, then a core reset.
     - The core resets as alone. The AXI4-Lite side reopens when its reset has
       ended and the core is out of reset.
   * - A core reset, then an AXI4-Lite reset before the core reset has taken
       effect.
     - A transfer in flight is abandoned without a response, and the core reset
       then sets every register to its reset value. The core does not take the
       abandoned request after its reset.
