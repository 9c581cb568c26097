Counter property checks
=======================

Counters 0 to 7 are 64 bits wide, and their upper segments change only after 65,536 or
more events, which no bench run reaches. They are therefore proved by a property check on
the register block of release 1.1 (``vtx_register_block`` after ``eco/rtl.patch``). You
run it with ``make prove-counters``, which copies the patched block into
``build/formal/counters``, proves counters 0 to 7, reaches the covers, runs top mutants 24
and 94, each of which must fail, and then checks which stall cycle counter 8 counts first
after a core reset. The target is not part of ``make ci``. The checks are
``formal/counter/counters_check.sv`` with ``formal/counter/counters.sby`` and
``formal/counter/stall_reset_check.sv`` with ``formal/counter/stall_reset.sby``, run by
SBY 0.68 on Yosys 0.69 (``read_slang``) with the smtbmc engine and z3 4.13.3, as for the
latch proof. A scratch run of the counters check with Yices instead gave the same three
results (proof, and both mutants failing at the same steps).

Counters 0 to 7
===============

The solver picks one of the eight counters at the start and keeps it, so a proof holds for
each of them. The check keeps the count of that counter from the block's count pulse
(``count_pulse[k]``) and compares every read with it. The rules follow "Counters" and
"Where requests meet" in ``doc/interface.rst``:

=============================  ==============================================================
assertion                      rule
=============================  ==============================================================
``low_read_value``             A read of counter k's low word returns the low word of the
                               count. The value is rebuilt from that word as a 64-bit sum,
                               so a wrong carry at bit 16 shows here and one at bit 32 or 48
                               shows in the high word.
``high_read_returns_latch``    A read of the high word returns the high word of the value
                               whose low word the last low-word read of the same counter
                               returned, or 0 if a core reset came after that read.
``low_read_done``,             Both reads answer OKAY in the cycle after the access.
``low_read_okay``,
``high_read_done``,
``high_read_okay``
``counter_write_refused``      A write to either word answers SLVERR.
=============================  ==============================================================

The count follows these rules:

* Every pulse adds exactly one, and the count wraps at 2^64.
* A read returns the value before an increment in its own cycle, so the pulse of the read's
  cycle is left out. The pulse of the cycle before the read may or may not be in it, and
  every earlier pulse must be.
* A clear (``control.clear_counters`` written with all strobes) and a core reset set the
  count to 0. Each wins over a pulse in its own cycle, and every later pulse is counted.
* Only a core reset clears the latch and only a low-word read of the same counter loads it,
  so a clear or a read of another counter leaves it as it was.

The start and the handshake assumptions are those of the counter 8 latch proof
(``runs/counter-latch-proof.rst``). The solver picks any 64-bit value of the chosen counter
and any latched word, with the carry flags in agreement with the counter and no clear,
reset, increment or access under way. Every carry is therefore reachable a few cycles after
the start.

=================  ==========  ===============================================  ======
task               mode        result                                           time
=================  ==========  ===============================================  ======
``prove``          prove, 4    PASS, successful proof by k-induction            15 s
``cover``          cover, 16   PASS, all seven covers reached by step 5          2 s
``mutant_24``      bmc, 12     FAIL, ``low_read_value`` at step 3               3 s
``mutant_94``      bmc, 12     FAIL, ``low_read_value`` at step 4               3 s
=================  ==========  ===============================================  ======

The induction needs the invariants that tie the block to the count (the clear and reset
copies, the increment register, the three carry flags, the exact counter and the latch).
It closes from 3 steps, and the file asks for 4. At 2 it fails on ``latch_exact``, and at 1
also on ``count_exact``. The covers reach a low-word read after a carry at bit 16 (also on
counter 7), after the wrap at 2^64, after a clear and after a core reset, and a high-word
read after a carry at bit 32 and at bit 48.

The mutants run as bounded checks of 12 steps with the properties alone, without the
invariants. Each is a patch in ``formal/mutants/`` that the target applies to a copy of
the patched block. The target passes only if each ends FAIL on one of the assertions
above.

* Mutant 24 (bit 5 of the +1 of counter 0, segment 1, stuck at 0). The solver starts
  counter 0 at 0x425F_FFFF and sends one event. The next read returns 0x4240_0000, where
  the check expects 0x4260_0000::

    failed assertion counters_check.low_read_value at counters_check.sv:187.7-187.49 step 3

* Mutant 94 (the clear of ``segment_full[5][0]`` loads the flag's carry value, low segment
  equal to 0xFFFE, instead of 0). The block clears its counters and flags through one
  register for the clear and the core reset, so the mutant acts on both. The solver starts
  counter 5 at 0x0008_0000_2000_FFFE, resets the core and sends two pulses. The read returns
  0x0001_0001, where the check allows 1 or 2::

    failed assertion counters_check.low_read_value at counters_check.sv:187.7-187.49 step 4

Counter 8 after a core reset
============================

The second check joins the patched track input and the register block, holds the core
reset for four cycles from a free start and leaves every input of the track input free.
It counts the stall cycles at the pins (``trk_tvalid`` high, ``trk_tready`` low) from a
chosen cycle and asserts from the third cycle after the reset until cycle 20 that counter 8
equals that count. The pins reach the block through one register, so every later cycle
repeats a case of the first few, and a bounded check of 22 steps is enough.

=============  ===================================================  ==============================
task           first stall cycle counted                            result
=============  ===================================================  ==============================
``exact``      the last cycle of the core reset                     PASS, bounded 22 steps, 1 s
``reach``      as above                                             cover reached at step 7, 1 s
``earlier``    one cycle before the last cycle of the core reset    FAIL at step 7, 1 s
``later``      the first cycle after the core reset                 FAIL at step 7, 1 s
=============  ===================================================  ==============================

The cover reaches counter 8 at 1 from a single stall in the last cycle of the reset. The
first stall cycle counted is therefore the last cycle of the core reset, as
``doc/interface.rst`` now states.

The whole target took 27 s from an empty build folder, including the patched copy of the
sources. It was also seen to fail as a whole: with a missing SBY command every run ended
without a status.

Limits
======

* The checks start at the block's count inputs. The sources of the count pulses of counters
  0 to 7 are covered by the benches only.
* A read is taken to reach the block in the cycle of ``access_valid``, as in the latch proof.
* The counter 8 check covers one reset length of four cycles. The engine holds the core
  reset far longer, and the state that the check compares does not depend on the length.
