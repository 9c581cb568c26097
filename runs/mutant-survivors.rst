============================
Surviving mutants of the top
============================

The top's mutant run (``signoff run signoff/coulee_vtx.toml --only mutants``) left seven
survivors of the 50 drawn mutants. Each was answered with a new check, or with a proof
that the mutant changes no output of its module. No mutated RTL is committed. The mutants
with a proof or a property check (22, 24, 28, 93, 94, 98 and 103) are kept as patches in
``formal/mutants/``, which their make targets apply to a copy in the build folder, and the
others were applied by hand to a copy of their module.

================  =========================================  ==============================================
mutant            change                                     status
================  =========================================  ==============================================
24 (all)          bit 5 of the +1 of counter 0, segment 1,   caught by the counters check of
                  stuck at 0                                 ``make prove-counters``, open in the
                                                             sign-off
28 (all)          ``first_beat`` read from beat select copy  proved equal to the original ``vtx_feeder``
                  1 instead of copy 0
93 (control)      ``stage_low_greater_equal`` loads 1 in     proved equal to the original
                  cycles without a pop                       ``vtx_track_input``
98 (control)      ``kill_decode`` stuck at 0 in              proved equal to the original ``vtx_sequencer``
                  ``issue_end`` of tile 0                    at ``FIT_CONTEXTS`` = 3
103 (control)     ``feed_active`` left out of ``res_busy``   caught by the ``res_busy`` check of
                  of tile 4                                  ``make prove-busy``, open in the sign-off
105 (control)     root gate of tile 0 held open              caught by the root gate checks of
                                                             ``make sim-top``, open in the sign-off
107 (control)     stretch of tile 3's root gate stuck at 10  caught by the root gate checks of
                                                             ``make sim-top``, open in the sign-off
================  =========================================  ==============================================

Root clock gates
================

Mutants 105 and 107 keep a tile's clock running after the tile has emptied. An idle
tile then turns its context rotor and loads its feed pin registers, but no port of the
engine changes, because a pair that lands in an empty tile is claimed in the next cycle
whatever the rotor's position. Only the idle power differs.

The top bench now waits in ``wait_tiles_empty`` for its idle intervals (the idle
interval of ``workload`` and the nine gaps of ``idle_gap``). After 16 cycles for the
gates to close, it raises ``tiles_stopped``, and the checks of
``tb/coulee_vtx_checker.sv`` fail on any edge of a tile clock while that flag is high.
Those checks are bound to the clock gate cell, which keeps its name in the flat netlist
of the mutant runs. Against a scratch build of the mutant bench with the checker file
added, both mutants failed in both runs:

=======  ============  ===============================================================
mutant   run           result
=======  ============  ===============================================================
none     ``workload``  passed, every tile clock stood still for 5,984 cycles
none     ``idle_gap``  passed, 9 intervals of 1,984 cycles
105      ``workload``  failed, tile 0's gate passed an edge while every tile was empty
105      ``idle_gap``  failed, as above
107      ``workload``  failed, tile 3's gate passed an edge while every tile was empty
107      ``idle_gap``  failed, as above
=======  ============  ===============================================================

The sign-off's bench must not reach inside the design, and its design check counts every
``bind`` as such a place. The checker file is therefore compiled only by ``make
sim-top`` (``TOP_BENCH`` in ``tb/tb.mk``), and the sign-off's mutant runs do not see it.
Both mutants stay survivors there. In the sign-off's runs the bench notes that the tile
clock check did not run.

The same file holds three checks that act in RTL runs only, because the flat netlists
lose the module names:

* each root gate's enable equals the OR of the stretched reset, the wake stretched over
  the 10 cycles after it and ``res_busy``, all of the cycle before,
* every copy of the feeder's beat select steps through the six beats after a take,
* the track input's compare flags match the staged ``ipchi2`` word and the IP cut in
  every cycle in which the cut stage reads them.

Each was seen to fail once in ``workload`` on a scratch copy of its RTL with a fault that
a plusarg switches on: the gate closing one cycle early, copy 3 of the beat select
restarting after beat 5, and ``stage_low_greater_equal`` forced to 1. All ten runs of
``make sim-top`` pass on the current RTL with the checks in.

Equivalence proofs
==================

Mutants 28, 93 and 98 change a module's registers but none of its outputs after a
reset. The four copies of the beat select are equal in every cycle after a reset, the
compare flag is read only in the cycle after its load, and at three contexts the
fetched and the issuing context always differ, so ``kill_decode`` is never 1.

Each mutant is a patch of its RTL file (``formal/mutants/coulee_vtx_eco_28.patch``,
``coulee_vtx_eco_93.patch`` and ``coulee_vtx_eco_98.patch``). Its make target applies the
patch with ``patch -p1 --fuzz=0`` to a copy in ``$(BUILD)/formal/``, synthesizes the
copy with ``tools/synth.tcl`` (the project's settings, with the clock of
``formal/mutants/clock.sdc`` at 1,111 ps), and the equivalence checker compares the
netlist with the reference of the original RTL (``tools/equiv.mutant.sh`` and the job
``tools/equiv.mutant.yaml``). The copy of 93 and its reference are those of release 1.1
(``make eco-sources``), because the ECO changed ``vtx_track_input``. The job follows
``tools/equiv.vtx_tile.yaml`` with these changes: both designs start from the module's
reset, registers may be merged or moved, a register that no reset sets may hold any
value after the reset, and an x of the RTL must match every value. For the sequencer the
microcode ROM is a box in both designs, so the proof holds for any program.

Each target then runs the same proof on a change that does reach an output, kept in the
patch of the same name ending in ``_bad``: ``first_beat`` read from bit 1 of copy 1,
``stage_low_greater_equal`` also loading 1 on a pop, and ``issue_end`` killed in context
1. A target passes only when the mutant is proved equal (exit 0) and the bad change is
found unequal (exit 1). Any other exit, such as 2 for no answer within the budget of
900 s, fails it, as do a patch that does not apply and a failed synthesis.

The ECO added two flops without a reset to ``vtx_track_input`` (``offered`` and
``refused``). With the reset held for one cycle, the job of 93 on the patched module
ended INCONCLUSIVE (exit 2) after 570 s, with no relation between the registers found.
The same job on release 1.0's module, which lacks those flops, proved the mutant in
34 s. Held for two cycles, the reset loads ``refused`` from the reset value of
``trk_tready`` and ``offered`` from an input, and the job proves the mutant in seconds.
The engine holds ``core_rst`` for far longer than two cycles, so the target of 93 holds
it for two.

``make prove-mutants`` passed from an empty build folder in 218 s, and each target
(``make prove-coulee_vtx_eco_28`` and the like) was then run once more on its own for
the times below. The checker uses more cores than its job allows, so every run was held
to two cores, except the two runs of 93 with a one-cycle reset above.

=======  ======  ===========================  =====  ======  =========================  =====
mutant   copy    module                       reset  cells   verdict                    time
=======  ======  ===========================  =====  ======  =========================  =====
28       mutant  ``vtx_feeder``               1      989     EQUIVALENT (exit 0)        3 s
28       bad     ``vtx_feeder``               1      \-      NOT-EQUIVALENT (exit 1)    2 s
93       mutant  ``vtx_track_input`` of 1.1   2      1,585   EQUIVALENT (exit 0)        4 s
93       bad     ``vtx_track_input`` of 1.1   2      \-      NOT-EQUIVALENT (exit 1)    4 s
98       mutant  ``vtx_sequencer``            1      1,589   EQUIVALENT (exit 0)        85 s
98       bad     ``vtx_sequencer``            1      \-      NOT-EQUIVALENT (exit 1)    4 s
=======  ======  ===========================  =====  ======  =========================  =====

The reset is given in cycles and the time is the checker's own. With synthesis, the
whole targets took 6 s, 10 s and 91 s. An earlier job of the sequencer, with the ROM
synthesized into both designs, ended without an answer after 788 s.

Property checks
===============

Mutants 24 and 94 change a counter only past a carry that no bench run reaches, and mutant
103 changes only the ``res_busy`` pin of one tile. Each is caught by a property check that
starts where the mutant shows, and each check's make target passes only if the check
passes on the original RTL and fails on the mutant. The patches
(``formal/mutants/coulee_vtx_eco_24.patch``, ``_94.patch`` and ``_103.patch``) were written
from the mutated netlist of the sign-off's run of the changed top. The targets take
minutes at most and stay out of ``make ci``.

Counters
--------

Mutant 24 sits in bit 21 of the events counter, which a run reaches only after 2,097,152
events (at least 2.33 ms of the engine, or 18 s of the top's RTL at one event a cycle,
against 40 s for all runs). ``make prove-counters`` proves counters 0 to 7 of the patched
register block from any start value, so every carry lies a few cycles from the start. The
check, its rules and its runs are in ``runs/counter-properties.rst``.

Tile ``res_busy``
-----------------

Without ``feed_active``, ``res_busy`` falls while the tile holds its last feed beat or a
full landing slot before a context claims it. At the top, the wake stretch still holds the
root gate open until the sequencer raises ``res_busy``, so no port of the engine changes,
and the mutant runs flatten the tile, where the bench may not look.

``make prove-busy`` checks the rule of "Tile ports" in ``doc/interface.rst`` on the tile
alone (``formal/busy/busy_check.sv`` with ``formal/busy/busy.sby``). The solver drives the
feed port as the interface allows: ``rst_n`` low in the first cycle, beats from the second
cycle after it rises, pairs of six consecutive beats with ``feed_last`` on beat 5,
configuration beats only between pairs, and a pair only while the sender holds its credit,
which starts at 1 and returns with each ``feed_credit`` pulse. ``res_ready`` and the beat
data are free. A pair is in flight from the cycle after its beat 0 up to the cycle of the
credit pulse that shows the tile has taken it, and three assertions must hold:

=====================  ===============================================================
assertion              rule
=====================  ===============================================================
``busy_in_flight``     ``res_busy`` is 1 while a pair is in flight.
``credit_for_pair``    ``feed_credit`` pulses only while a pair is in flight.
``idle_quiet``         While ``res_busy`` is 0, ``res_valid`` and ``feed_credit`` are 0.
=====================  ===============================================================

The operand words of the tile are left free (a cut point on ``u_tile.operand``), which only
adds behaviours, so that the FMA and the register file drop out and the proof keeps the
feed port, the sequencer, the microcode ROM and the result port. The proof uses the PDR
engine of ABC, because an induction would need invariants over the sequencer. Mutant 103
is a patch of ``rtl/tile/vtx_tile.sv``, which release 1.1 left as it was.

In the trace of mutant 103 (task ``mutant_103``), the six beats of a pair arrive in steps
2 to 7 on an empty tile, and ``res_busy`` falls in step 9 while the pair waits for its
claim::

  failed assertion busy_check.busy_in_flight at busy_check.sv:133.7-133.55 step 9

With a missing SBY command every run ended without a status and the target failed. The
PDR run of the mutant also ends FAIL, but SBY could not convert its witness, so the target
runs the mutant as a bounded check. The ``prove`` task passes with the reset held for one
cycle and for four. These three tasks took 73 s together in an earlier run, with the cover
at 68 s. Their times in the current target are given below.

Until the last result beat is taken
-----------------------------------

The stronger rule of "Tile ports" holds ``res_busy`` at 1 until the last beat of every
pair's result has been taken. The check counts the pairs whose result is still owed, from
the cycle after a pair's beat 0 up to the cycle after the beat with ``res_last`` is taken
with ``res_ready``, and asserts three more rules with ``UNTIL_TAKEN`` set:

=====================  ===============================================================
assertion              rule
=====================  ===============================================================
``busy_until_taken``   ``res_busy`` is 1 while a pair's result is owed.
``result_for_pair``    A last result beat is taken only while a result is owed.
``pairs_bounded``      The tile owes at most eight results.
=====================  ===============================================================

Under PDR this check ran out of its 900 s budget. The runs of the stronger rule therefore
cut the whole datapath out: the FMA result, the register file and pair buffer reads, the
tag, the reciprocal seed and both cut registers become free values, beside the operands.
Each cut point is named in a ``select -assert-count`` first, so that a renamed wire stops
the run. With ``INDUCTION_INVARIANTS`` defined, 17 further assertions tie the count of
owed results to the tile's own registers (the feed port's beat and landing slot, the
loaded contexts, the result queue and the last beat on the port), bound the sequencer's
context numbers and keep the sender's model equal to the tile's feed port. With them the
rule is proved by k-induction at depth 2 with the SMT engine and Z3, once with the real
microcode and once with every fetch returning any microcode word (``any_program``).

Two broken copies of the tile must fail the rule (``formal/busy/*.patch``).
``last_beat_early`` lets the result port drop its part of ``res_busy`` while the last beat
waits for ``res_ready``, and ``sequencer_left_out`` leaves the sequencer's term out of
``res_busy``. The earlier rule passes the second copy, as a run of ``prove`` on it in a
scratch folder showed in 3 s, so only the stronger rule catches it. The broken copies and
the cover of the stronger rule run as bounded checks without the invariants, which read
the tile's registers. The cover and ``taken_last_beat`` let every fetch return any microcode
word, so that a result reaches the port within a few cycles instead of about 1,200.

``make prove-busy`` runs every task of ``formal/busy/busy.sby`` one after the other and
passes only if each ends with the status that it expects, and a failing task must fail the
assertion named in ``formal/busy.mk``. Held to one process, the whole target took 109 s:

=======================  ===================  =========================================================  =====
task                     engine               result                                                     time
=======================  ===================  =========================================================  =====
``prove``                ``abc pdr``          PASS, property proved                                      4 s
``cover``                smtbmc z3, 56 steps  PASS, first and third credit at steps 10 and 20, a         89 s
                                              pair held 8 cycles in the full landing slot at step 45
``mutant_103``           smtbmc z3, 30 steps  FAIL, ``busy_in_flight`` at step 9                         2 s
``taken``                smtbmc z3,           PASS, proved by k-induction                                2 s
                         induction, depth 2
``taken_any_program``    smtbmc z3,           PASS, proved by k-induction                                3 s
                         induction, depth 2
``taken_cover``          smtbmc z3, 24 steps  PASS, a rejected result taken at step 17 and a vertex at    3 s
                                              step 18
``taken_last_beat``      smtbmc z3, 30 steps  FAIL, ``busy_until_taken`` and ``idle_quiet`` at step 18   3 s
``taken_sequencer``      smtbmc z3, 30 steps  FAIL, ``busy_until_taken`` at step 12                      3 s
=======================  ===================  =========================================================  =====

Sign-off run
============

After these changes the sign-off's mutant run drew the same 50 mutants. Every run passed
without a mutant, 28 of the 30 mutants drawn over all modules and 15 of the 20 in
control logic were caught (85% and 70% are needed), and the seven survivors above
remain, because the sign-off's bench does not compile the checker file. The ten bench
runs took 5.0 s together in the sign-off's bench check.

Changed top of release 1.1
==========================

The sign-off of the changed top (``signoff/coulee_vtx_eco.toml``) draws its mutants
from the patched copy, so the draw differs from release 1.0's. Its run caught 28 of 30
over all modules and 14 of 20 in control logic (85% and 70% needed), with eleven bench
runs, ``stall_counter`` among them. Seven survivors are those of the table above under
their old numbers, the same lines of the same modules. The proofs of 28, 93 and 98
above take their numbers in this draw, and the proof of 93 runs on the patched
``vtx_track_input``. One survivor is new:

================  =========================================  ==============================================
mutant            change                                     status
================  =========================================  ==============================================
94 (control)      the clear of ``segment_full[5][0]`` loads  caught by the counters check of
                  the segment's carry value instead of 0     ``make prove-counters``, open in the
                                                             sign-off
================  =========================================  ==============================================

The mutant differs only when a clear or a core reset meets counter 5 (pairs issued) with
its low segment at 0xFFFE, which takes 65,534 pairs, about 3.3 million cycles of the
engine, against the benches' 40 s. It is of the same kind as mutant 24 and is caught by
the same property check (`Counters`_). In release 1.0's draw the same line was mutated on
another counter and caught by ``core_reset``.

Tile survivors
==============

The tile's mutant run (``signoff run signoff/vtx_tile.toml --only mutants``) left four
survivors of the 50 drawn mutants. Three lie in the FMA and are now caught by a new
bench run, ``rounding``. The fourth lies in the microcode ROM, at addresses that the
sequencer never reaches, and was proved to change no output.

========  ==============================================  ===========================================
mutant    change                                          status
========  ==============================================  ===========================================
4 (all)   bit 5 of the normalization count stuck at 0     caught by ``test=rounding``
          in the comparator of ``low_mask[25]``
7 (all)   ``~addend_frame`` stuck at 0 in                 caught by ``test=rounding``
          ``lost_mask[8]``
22 (all)  bit 17 of the ROM word set for every pc of      proved unreachable, still listed by the
          512 and above                                   sign-off
26 (all)  ``addend_frame`` inverted in ``lost_mask[16]``  caught by ``test=rounding``
========  ==============================================  ===========================================

FMA rounding
------------

Each FMA mutant changes one instance of a generate loop, as the mutated netlist of the
run shows. Mutant 4 adds magnitude bit 25 to the sticky bit when the normalization
count lies between 32 and 55. Mutant 7 drops lost addend bit 8, and mutant 26 drops
lost addend bit 16 in the product frame. Each therefore shows only where the FMA's sum
is an exact tie apart from that one bit, so that the bit alone decides between rounding
up and rounding to even.

The existing pairs never reach such a case at an output. Mutant 4 changes an FMA result
in 17 of the 40 ``workload`` pairs, mostly the Newton error term of a reciprocal or a
late z step, but the next Newton step or iteration absorbs the change. No FMA of the existing pairs adds
an addend that lies 59 or more window places below the product, which mutants 7 and 26
need.

The pairs were found with a bit-level model of the FMA datapath, written in Python for
the search and not kept in the repository. It matched the reference model on the 4,302
FMA vectors and on 200,000 random operand sets, and the three mutants were applied to it
bit by bit. The search ran the whole fit with the mutated and the plain FMA and kept
pairs whose x, y, z or chi2 differ:

* mutant 4: pairs from a vertex close to x = 0, whose ``numx`` of the last iteration
  cancels enough leading bits to end in a tie,
* mutants 7 and 26: tracks that meet at a vertex, with track B at z = 0 and x = 0 and a
  tiny x on track A, so that ``seed_dx0`` is ``a_x - b_tx * a_z``. Its product leads the
  addend by 59 (mutant 7) or 67 (mutant 26) window places, and the lost addend bits hold
  a single 1 in bit 8 or bit 16.

Two pairs for each mutant, with six regular pairs, form ``tests/cases/tile_pairs_rounding.hex``
(``model/gen_cases.py``, set ``rounding``). The six searched pairs pass the file cuts,
and five of the regular pairs fail them. The run streams the set under the file cuts and then under open
cuts, so that every result is checked in full.

Each mutant was applied by hand to a copy of its RTL file in a scratch folder and run
in the simulator (``SIM_TILE_CMD``):

=======  ============  ===================================================================
mutant   run           result
=======  ============  ===================================================================
none     all eight     passed (``make sim-tile``)
4        ``rounding``  failed, pair 0 x: 3b6ee42b, expected 3b6ee42a
4        ``workload``  passed
7        ``rounding``  failed, pair 2 x: c0750663, expected c0750668
7        ``workload``  passed
26       ``rounding``  failed, pair 4 x: bfdbabed, expected bfdbabeb
26       ``workload``  passed
=======  ============  ===================================================================

Microcode ROM above pc 511
--------------------------

At three fit contexts the ROM holds words for pc 0 to 399 and 0 elsewhere. Mutant 22
sets bit 17 of the word for every pc of 512 and above, which is bit 3 of ``src_a`` of a
NOP. A context's pc counts up to the END at 399, reaches 400 at most when it fetches the
next word, and is written with 0 or 399 when the END issues, so the mutant is never read.
The sign-off's own proof starts from zeros and ended undecided.

The equivalence checker was run as for mutant 98 above, with the ROM synthesized into
both designs and the mutated copy in the candidate. With the reset held for one cycle,
it ended NOT-EQUIVALENT (exit 1) after 35 s. In its witness an idle claim in the second
cycle after the reset writes ``issue_pc``, which has no reset and still holds its
power-up value, into the pc ring. The tile's reset lasts at least 63 cycles, and three
cycles clear ``fetched_pc`` and ``issue_pc``, so the job was run again with
``reset_cycles: 4``. It ended INCONCLUSIVE (exit 2) after 891 s, with no relation between
the registers found.

The mutant was then proved with SymbiYosys and the PDR engine of ABC
(``make prove-vtx_tile_22``). The target applies ``formal/mutants/vtx_tile_22.patch``
to a copy of the ROM in ``$(BUILD)/formal/``, renames the copy's module
``vtx_ucode_rom_mutated`` and runs the tasks of ``formal/mutants/vtx_tile_22.sby``. The
check of ``formal/mutants/vtx_tile_22_check.sv`` is bound into the unchanged
``vtx_sequencer`` and reads the mutated ROM at ``pc_ring[0]``, the address of the
sequencer's own ROM. It assumes the reset for the first four cycles, leaves every other
input and every register without a reset free, and asserts in each later cycle that the
two ROM words are equal. Where they are equal in every reachable state, the mutated
sequencer takes the same steps as the original, so no output differs.

Two tasks must fail. ``bad_rom`` reads a ROM that also has bit 17 inverted in the word
of pc 7 (``vtx_tile_22_bad.patch``), and ``bad_reset`` holds the reset for one cycle.
Each task names its expected verdict, and the target fails on any other verdict, on a
time-out (900 s a task) and on an unknown result. Held to two cores, the target took
112 s:

=============  ==============================================  ======================  ======
task           check                                           verdict                 time
=============  ==============================================  ======================  ======
``prove``      mutated ROM, reset held 4 cycles                PASS, property proved   87 s
``bad_rom``    bit 17 also inverted in the word of pc 7        FAIL at step 29         22 s
``bad_reset``  mutated ROM, reset held 1 cycle                 FAIL at step 2          3 s
=============  ==============================================  ======================  ======

The two failing checks show that the assertion can fail, and that the proof needs the
reset to act for more than one cycle. Mutant 22 stays a survivor in the sign-off's list,
because the sign-off's proof does not hold the reset.

Sign-off run
------------

With the ``rounding`` run added, ``signoff run signoff/vtx_tile.toml --only mutants``
drew the same 50 mutants. Every run passed without a mutant, 29 of the 30 mutants drawn
over all modules and all 20 in control logic were caught (85% and 70% are needed), and
mutant 22 is the only survivor. The eight bench runs took 13.6 s together in the
sign-off's bench check (``--only design,bench``).
