ECO of release 1.1: counter 8 on the released top
=================================================

Release 1.1 adds counter 8, the track stream stall counter, to the engine top by an
ECO on the released top database. The RTL change is ``eco/rtl.patch`` (the counter
in ``vtx_register_block``, two pin copies in ``vtx_track_input``), and the tile does
not change. These runs took the change from the patch to a signed-off layout.

Start
-----

The ECO starts from the released top's final database, which make rebuilds from the
frozen RTL and scripts. ``runs/release-1.0.sha256`` holds the digests of release 1.0's
GDS and netlists, as its manifest gave them, and the flow compares the rebuilt start
with them before any patch is made (``make eco-start``, ``build/coulee_vtx_eco/start.ok``):

::

    build/vtx_tile/final/vtx_tile.gds: OK
    build/vtx_tile/final/vtx_tile.v: OK
    build/coulee_vtx/final/coulee_vtx.gds: OK
    build/coulee_vtx/final/coulee_vtx.v: OK

A rebuild of every layout stage of the released top at eight threads in the working
tree gave a netlist with the same digest.

Patch
-----

Synthesis of the patched RTL, with the released script and settings, gives 24,179
cells against 23,725: 105 new flops, 11 new clock gates and about 340 gates. Register
names match the release, but synthesis renumbered 1,031 of the 1,134 inferred clock
gates, so ``flow/eco/extract_patch.py`` pairs gates by the registers behind them.

The extractor simulates both netlists on 12,288 random patterns, with flops, ports and
macro pins as sources matched by name. It copies the cones of the new registers and
gates and reuses every released net whose signature equals a new one. Its first
version also copied the cones of the 33 registers whose next state changed
(``access_read_data`` and ``access_error``), because synthesis had restructured the
read multiplexer and no inner net matched.

==========================================  ==================  ===================
patch                                       cone copy           with rectification
==========================================  ==================  ===================
gates added                                 666                 375
flops and clock gates added                 105 and 11          105 and 11
released cells removed                      446                 0
gates for the 33 changed registers          358                 67
==========================================  ==================  ===================

That first patch also loaded released nets on critical paths. The QN net of
``u_event_table.count[0]`` gained 3.4 fF, and the path to
``u_event_store.bank_free[0]`` fell from +44.9 ps to +2.5 ps in the flow's own timing.
Rectification now tries ``new = select ? data : old`` against each changed register's
released next-state net before copying its cone. All 33 share one select, and each
data bit is a two-input choice of counter 8's low word and its high-word latch, so the
released read multiplexer stays in place.

A self-check on fresh patterns compares 24,194 pins of the patched released netlist
with the new one, and the equivalence checker proves the two equal register by
register (``make eco-proof``, exit 0). A patch with one rectifying gate's inputs swapped
fails the proof.

Layout
------

``flow/eco/patch.tcl`` locks every released cell, places each new cell at the mean of
its connected pins and legalizes it with a displacement of at most 40 by 20 um. It
then attaches new flops and clock gates to the nearest register leaf of ``clk``,
splices the 105 flops into the core chain between ``u_register_block.counter[3][48]``
and ``[49]``, repairs the new nets, routes incrementally and repairs the new paths on
the extracted routes with released cells and nets held. Released nets that gain more
than four loads give them to a buffer of their own, and so does a released net that
feeds a new flop's data input straight (the copy of ``trk_tvalid``).

The first whole sign-off of the changed top failed three checks:

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 268 of 43920 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_148_clk, ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 116 pins over; worst load_slew14691/A 0.4244 ns (at most 0.32)
    ERROR power        the parasitics do not fit the layout (net u_register_block.counter\[8\]\[22\]$_DFFE_PP_ not found)

The new registers had been created with plain brackets, which the extraction reads as
bus indices, so every net reaching a new flop lost its parasitics. The stage now escapes
them as the database does. With the parasitics right, the slew misses were the scan
enable: all 105 new flops hung on the anchor's ``SE`` net (0.59 ns at SS). They now take
it through a buffer that repair splits, with the test ports' case analysis lifted as in
the released flow. The anchor also feeds the first new flop's ``SI`` through a buffer,
because hold repair may not touch the anchor's released net. A hold miss of -13.1 ps at
FF on that scan path went away with it.

The project's checks on that layout then passed, but the clock insertion and skew
across both levels had risen from 418.7 and 43.9 ps to 445.0 and 70.2 ps at SS. The
latest sinks were the new counter's flops, behind new clock gates on
``clknet_leaf_150_clk``, the nearest leaf, whose output the clock reaches at 422 ps
against 383 ps for the leaf of counter 3's gates. The stage now times the released tree
on its extracted wires and, within 40 um, takes the leaf nearest the median arrival of
the leaves that clock the same kind of sink, clock gates (374.7 ps) or flops
(410.8 ps). Insertion and skew came back to 424.4 and 49.5 ps.

``coulee_vtx_eco_cells.png`` (``make eco-image-cells``) shows the ECO's cells
highlighted on a 60 um square around their median, in the channel between the event
store's SRAMs and the first tile column, where the register block lies.

.. image:: coulee_vtx_eco_cells.png
   :width: 400

Sign-off
--------

The whole run before that change passed every check but the record. After it, a run
with ``--record`` gave SIGNOFF PASS with the ``[frozen]`` table and the goals:

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS coulee_vtx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

===============================  ===============  ===================
figure                           release 1.0      1.1, changed top
===============================  ===============  ===================
setup slack, ``func``, SS        +40.6 ps         +35.3 ps
hold slack, ``func``, FF         +15.6 ps         +11.2 ps
hold slack, ``shift``, SS        +41.2 ps         +41.2 ps
static IR drop, VDD and VSS      1.59%, 1.76%     1.59%, 1.76%
synthesized cells                23,709           24,163
cell area, standard cells        6,647 um2        6,730 um2
power at TT, workload            131.6 mW         131.8 mW (estimate)
mutants caught, all and control  28/30, 15/20     28/30, 14/20
cells added, moved, removed                       595, 0, 0
nets rerouted                                     750
===============================  ===============  ===================

The 595 cells added are the patch's 491, 8 isolation and splice buffers, and 96 from
repair, against a goal of at most 920 (twice the estimate of about 460 from synthesis).
The run before the change of the clock leaves had added 603 and read +35.9 ps of setup
and +11.7 ps of hold.

The mutant run draws anew on the patched copy. Its survivors are those of release 1.0
and one more, 94, the clear value of ``segment_full[5][0]``. It differs only when a
clear meets counter 5's low segment at 0xFFFE, which needs 65,534 pairs issued before
a clear, about 3.3 million cycles. It stays listed with that reason.

The project's checks on the final layout, with the changed top and its patched bench,
all passed (``make checks TOP_RESULT_DIR=build/coulee_vtx_eco
TOP_BENCH_FILE=build/eco/src/tb/coulee_vtx_tb.sv``):

::

  vt-share: PASS coulee_vtx SLVT 0.12% (at most 32%), RVT 96.27% (at least 30%), LVT 3.61%, 42441 cells
  four-state: PASS coulee_vtx control outputs known from reset cycle 6 of 64 and for 256 cycles after
  scan-shift: PASS coulee_vtx 10 chains, lengths 8651 8651 8651 8651 8651 8651 8651 8651 8757 97, 97238 bits compared
  clock-insertion: PASS coulee_vtx SS insertion 424.4 ps skew 49.5 ps, FF insertion 269.6 ps skew 37.6 ps (limits 600 ps and 100 ps)
  flat-timing: PASS coulee_vtx worst setup slack 25.1 ps, worst hold slack 11.7 ps over 4 mode and corner runs
  idle-ratio: PASS coulee_vtx idle 7.33% of the sustained run (at most 15%), activity from routed netlists with parasitics, busy window middle 4444 ns
  checks: every check passed

The gate-level engine runs (``make sim-gates``) passed ``workload``, ``core_reset`` and
``stall_counter`` from two random starts each on the changed top's netlist. The release
run from a clean clone is recorded in ``release-1.1.rst``.
