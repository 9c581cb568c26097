============================
Surviving mutants of the top
============================

The top's mutant run (``signoff run signoff/coulee_vtx.toml --only mutants``) left seven
survivors of the 50 drawn mutants. Each was answered with a new check, with a proof
that the mutant changes no output of its module, or with the reason why no run within
the benches' time can see it. The mutated RTL was never committed: each mutant was
applied to a copy of its module in a scratch folder.

================  =========================================  ==============================================
mutant            change                                     status
================  =========================================  ==============================================
24 (all)          bit 5 of the +1 of counter 0, segment 1,   open, needs 2,097,152 events
                  stuck at 0
28 (all)          ``first_beat`` read from beat select copy  proved equal to the original ``vtx_feeder``
                  1 instead of copy 0
93 (control)      ``stage_low_greater_equal`` loads 1 in     proved equal to the original
                  cycles without a pop                       ``vtx_track_input``
98 (control)      ``kill_decode`` stuck at 0 in              proved equal to the original ``vtx_sequencer``
                  ``issue_end`` of tile 0                    at ``FIT_CONTEXTS`` = 3
103 (control)     ``feed_active`` left out of ``res_busy``   open, only the tile's ``res_busy`` pin differs
                  of tile 4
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

For each mutant, a copy of the module with the mutation was synthesized with
``tools/synth.tcl`` (the project's settings, with a clock of 1.111 ns), and the
equivalence checker compared it with the reference of the original RTL. The job follows
``tools/equiv.vtx_tile.yaml`` with these changes: both designs start from the module's
reset held for one cycle, registers may be merged or moved, a register that no reset
sets may hold any value after the reset, and an x of the RTL must match every value.
For the sequencer the microcode ROM was a box in both designs, so the proof holds for
any program. The commands, from the repository's root, were:

::

  DESIGN=vtx_feeder RTL_FILES="rtl/vtx_pkg.sv MUTANT/vtx_feeder.sv" SYNTH_OUT=OUT/synth \
    SYNTH_LIBS="$(SS_LIBS)" SYNTH_SDC=clk.sdc $(SYNTH_RUN)
  $(EQUIV_REF) --top vtx_feeder --ignore-assertions -o OUT/proof/in/ref.v rtl/vtx_pkg.sv rtl/top/vtx_feeder.sv
  cd OUT/proof && $(EQUIV_RUN) job.yaml

with ``vtx_track_input`` and ``vtx_sequencer`` in the same way, the latter with
``SYNTH_BLACKBOXES=vtx_ucode_rom`` and ``--blackbox vtx_ucode_rom``.

=======  ===================  ======  =====================  ========
mutant   module               cells   verdict                time
=======  ===================  ======  =====================  ========
28       ``vtx_feeder``       1,038   EQUIVALENT (exit 0)    4 s
93       ``vtx_track_input``  1,763   EQUIVALENT (exit 0)    122 s
98       ``vtx_sequencer``    1,607   EQUIVALENT (exit 0)    70 s
=======  ===================  ======  =====================  ========

Each job ran on two threads, and the time is the checker's own. The sequencer's first
job, with the ROM synthesized into both designs, ended without an answer after 788 s.
To show that the jobs can fail, each was run once more on a copy
with a change that does reach an output, and each ended NOT-EQUIVALENT (exit 1):
``first_beat`` read from bit 1 of copy 1, ``stage_low_greater_equal`` loading 1 on a pop,
and ``issue_end`` also killed in context 1.

Open
====

Mutant 24 sits in bit 21 of the events counter, which a run reaches only after
2,097,152 events. An event takes at least one beat of the track stream, so the run needs
at least 2,097,152 cycles (2.33 ms). The top's RTL runs at about 130 us a second while
the tiles are idle (``idle_gap`` in the sign-off's bench), so the run would take 18 s at
one cycle an event and more at the engine's real event rate, against 5 s for all ten
runs together now and a limit of 40 s. The gate-level runs read 2.4 to 4.6 us a second,
so each of their eight repeats would take 500 to 1,000 s.

Mutant 103 changes only the ``res_busy`` pin of tile 4. Without ``feed_active``, the pin
falls while the tile holds its last feed beat or a full landing slot before a context
claims it. At the top, the wake stretch still holds the root gate open while an empty
tile claims its landing slot and its sequencer raises ``res_busy``, so the gate's enable
and every port of the engine stay as they are. A check of ``res_busy`` at the tile's pin
sees the mutant, but the mutant runs flatten the tile, and the bench may not reach
inside the design.

A proof of this at the top would need the whole engine. A smaller job was tried on one
west tile with its root gate, fed by ``vtx_feeder`` with free inputs and with the
microcode ROM as a box. It ended NOT-EQUIVALENT (exit 1) after 1,016 s, with an
incomplete witness of 381 frames in which even the feeder's ``pair_take`` differs
between the two designs. The witness therefore does not replay, and a ROM box lets any
instruction appear at any time, so the job decides nothing about the engine. Mutant 103
stays listed as a survivor with the reason above.

Sign-off run
============

After these changes the sign-off's mutant run drew the same 50 mutants. Every run passed
without a mutant, 28 of the 30 mutants drawn over all modules and 15 of the 20 in
control logic were caught (85% and 70% are needed), and the seven survivors above
remain, because the sign-off's bench does not compile the checker file. The ten bench
runs took 5.0 s together in the sign-off's bench check.
