Counter 8 latch proof
=====================

Counter 8's high word stays 0 in every bench run, because it needs 2^32 stall cycles to
change. Its high-word latch is therefore proved by a property check on the register block
of release 1.1 (``vtx_register_block`` after ``eco/rtl.patch``). You run it with ``make
prove-counter``, which copies the patched block into ``build/formal/counter``, proves it,
reaches its covers and then runs four broken copies, each of which must fail. The target
is not part of ``make ci``. The check
is ``formal/counter/counter_latch_check.sv`` with ``formal/counter/counter_latch.sby``,
run by SBY 0.68 on Yosys 0.69 (``read_slang``) with the smtbmc engine and z3 4.13.3.

Properties
==========

The properties follow the counter rules of ``doc/interface.rst`` ("Counters", "Track
stream stall counter" and "Where requests meet"). The check keeps a lower and an upper
bound of counter 8 from the block's stall pulse (``count_pulse[8]``), and the value that a
low-word read returns must lie between them.

=============================  ==============================================================
assertion                      rule
=============================  ==============================================================
``low_read_value``             A read of 0x60 returns the low word of a value between the
                               bounds. The value is rebuilt from that word as a 64-bit sum.
``high_read_returns_latch``    A read of 0x64 returns the high word of the value whose low
                               word the last read of 0x60 returned, or 0 if a core reset
                               came after that read.
``low_read_done``,             Both reads answer OKAY in the cycle after the access.
``low_read_okay``,
``high_read_done``,
``high_read_okay``
``counter_write_refused``      A write to 0x60 or 0x64 answers SLVERR.
=============================  ==============================================================

The bounds follow these rules:

* A stall pulse must be in the count from the third cycle after it. The copy of the pins
  ahead of the block takes the first of the four cycles that the interface allows, and a
  read reaches the block in the cycle of ``access_valid``.
* A read leaves out every pulse after its own cycle. Such a pulse stands for a stall in the
  cycle of the read or later, and a read returns the value before an increment in its
  cycle.
* A clear (``control.clear_counters`` written with all strobes) sets the count to 0. The
  pulses of the two cycles before it, of its own cycle and of the cycle after it may be
  lost or counted.
* A core reset sets the count and the latch to 0. Pulses during the reset are never
  counted, and those of the four cycles after it may or may not be.
* Only a low-word read of counter 8 loads the latch, so a clear, a write or a read of any
  other address leaves it as it was.

Start and assumptions
=====================

The solver picks the start: any 64-bit counter value and any latched word, with the
block's carry flags in agreement with the counter and no clear, reset, increment or
access under way. A core reset overwrites all of counter 8's state, so every state after a
reset is reached from such a start. From there every input is free, except that
the accesses follow the register handshake. There is one access at a time, none in the
cycle right after another, none during a core reset or in the cycle after it, and the
address is held from the cycle before the access. The handshake itself leaves at least
five cycles between accesses, so these assumptions are weaker than what the block sees.

Proof
=====

The ``prove`` task runs k-induction on smtbmc with z3. Induction is the unbounded mode of
smtbmc, and z3 takes the 64-bit sums of the bounds as bit-vector words. The induction step
needs invariants that tie the block's own state to the bounds: the copies of the
clear and of the reset, the increment register, the three carry flags, the exact counter
value, the latch, and the size of the uncertain count. They hold in every state after a
reset and are proved with the rest. The file asks for 4 steps. The induction closes from
3, and at 2 it fails on the latch invariant, because the low word is checked in the cycle
after the read.

=================  ==========  =============================================  ======
task               mode        result                                         time
=================  ==========  =============================================  ======
``prove``          prove, 4    PASS, successful proof by k-induction          3 s
``cover``          cover, 16   PASS, all six covers reached                   3 s
=================  ==========  =============================================  ======

Times are those of one run of the make target, with two processes. The whole target
took 11 to 15 s in three runs, including the patched copy of the sources.

The covers show that the proof is not vacuous:

=========================  ====  ================================================================
cover                      step  case
=========================  ====  ================================================================
``high_word_nonzero``      4     a read of 0x64 returns a nonzero word loaded by a read of 0x60
``high_word_at_carry``     4     as above, after a read of 0x60 that returned 0xFFFFFFFF with a
                                 stall pulse already taken that carries into the high word
``high_word_after_clear``  6     a nonzero latched word is read after a clear
``high_word_after_reset``  3     a read of 0x64 after a core reset
``low_word_after_clear``   4     a read of 0x60 after a clear
``low_word_after_reset``   3     a read of 0x60 after a core reset
=========================  ====  ================================================================

Broken copies
=============

Each broken copy is a patch in ``formal/counter/`` on the patched block, applied to a copy
in the build folder. It runs as a bounded check of 12 steps with the properties alone,
without the induction invariants. The target passes only if each run ends FAIL on an
assertion of the check.

===============  ===================================================  ==========  ====
copy             change                                               result      time
===============  ===================================================  ==========  ====
``wrong_read``   the latch loads on a high-word read                  FAIL        2 s
``wrong_half``   the latch loads the low half of the counter          FAIL        2 s
``late_moment``  the latch loads the high half of the value after     FAIL        2 s
                 the pending increment
``clear_latch``  a counter clear also clears the latch                FAIL        2 s
===============  ===================================================  ==========  ====

Every copy failed ``high_read_returns_latch`` at step 4.

In the trace of ``late_moment`` the solver starts counter 8 at 0x7FFF_FFFF_FFFF_FFFF with
a stall pulse in the cycle before the read of 0x60. That read returns 0xFFFFFFFF, and the
read of 0x64 returns 0x80000000 where the check expects 0x7FFFFFFF::

  failed assertion counter_latch_check.high_read_returns_latch at counter_latch_check.sv:222.7-222.75 step 4

The target was also seen to fail as a whole. With a missing SBY command every run ended
without a status, and with the induction cut to 2 steps the ``prove`` run ended UNKNOWN.

Limits
======

* The check stops at the block's count input. The copy of ``trk_tvalid`` and
  ``trk_tready`` in ``vtx_track_input`` is taken as one cycle, as the plan describes it,
  and is covered only by the benches. Counters 0 to 7 are checked by ``make
  prove-counters`` (``runs/counter-properties.rst``).
* The block counts a stall pulse that arrives in the first cycle after its core reset
  falls, which stands for a stall at the pins in the last cycle of that reset. The check
  places that pulse among the four cycles after the reset that may or may not be counted.
  A scratch variant of the check that must leave it out fails at ``low_read_value`` on the
  patched block. ``doc/interface.rst`` now names that cycle as the first one counted, and
  a bounded check of the track input and register block together holds it
  (``runs/counter-properties.rst``).
* A read is taken to reach the block in the cycle of ``access_valid``. Taking the cycle of
  its address decode, one earlier, would widen the bounds by one pulse.
* A scratch copy with a carry fault between the 16-bit segments of counter 8 passed the
  bounded check of 12 steps and failed the ``prove`` task on the carry flag invariant. Only
  the ``prove`` task catches such a fault, because the check starts with flags that agree
  with the counter.
