===============================
Hand-off views and their timing
===============================

``make views`` collects each level's views in ``build/views/<level>/`` and writes
``build/views/MANIFEST``. The constraints there are no copies of ``constraints/``. Each
level, mode and corner has its own file, written by ``flow/views_sdc.tcl`` in an OpenROAD
session of its own. The session reads the DEF that sign-off judges with the libraries of
that corner alone, sources the mode's SDC with the clock tree marked as built, propagates
the clocks and writes what the timer holds with ``write_sdc``. The reason comments above
each case analysis, exception and SRAM derate of the source file are put back above the
written command, and the file starts with a header that names its source, the command,
the corner and the reference register of each clock. ``constraints/`` stays the only
source.

================================  ====================================================================
View                              Source
================================  ====================================================================
``<level>.gds``                   ``build/<level>/final/``, the file that sign-off judged
``<level>.v``                     ``build/<level>/final/``, without fill and tap cells
``<level>.lef``                   ``build/<level>/views/`` (``flow/views.tcl``)
``<level>_<corner>.lib``          ``build/<level>/views/`` (``flow/views.tcl``), SS, TT and FF
``<level>_<corner>.spef``         ``build/signoff/<level>/parasitics/<corner>.spef``, SS, TT and FF
``<level>.<mode>.<corner>.sdc``   ``flow/views_sdc.tcl`` from ``constraints/<level>.<mode>.sdc``,
                                  func and shift at SS, TT and FF
================================  ====================================================================

Times are in ps and loads in fF. The driving cell is written without its library, so
each corner takes ``BUFx4_ASAP7_75t_R`` from its own library.

Port delays as numbers
======================

The constraints give every port delay through the sign-off procedure ``at_mean_arrival``.
After the clock tree it returns ``-clock CLOCK -reference_pin PIN``, where the pin is the
clock pin of the register whose arrival, midway between early and late, lies nearest the
mean of all registers at each corner read. Sign-off reads one corner a session, so each
corner has its own pin. The timer then moves the delay by the arrival at that pin, and
it takes the arrival of the same kind as the delay: the late arrival for ``-max`` and the
early one for ``-min``, for input and output delays alike. No clock reconvergence
pessimism is credited on such a path (0.0000 in sign-off's reports).

The written files carry plain numbers on ``-clock``. In a session of one corner, the
procedure picks its pin, and each port delay becomes its budget plus the pin's arrival for
an input and its budget minus the arrival for an output, with the arrival of the same
kind. With propagated clocks, the timer counts a ``-clock`` delay from the ideal edge and
adds no latency, so no ``set_clock_latency`` is written. The numbers do not hold with
ideal clocks. The header states this in two sentences, and gives the mean arrival and the
pin's early and late arrival of each clock, for example::

  # clk: mean arrival 108.2 ps at the registers, and 98.5 ps early and 117.9 ps late at
  #   u_pair_buffer.words[0][10][25]$_DFFE_PP_/CLK, the register nearest that mean.

The mean alone would not do. With the derates of 0.95 and 1.05 on the clock tree, the
early and late arrivals lie 4 to 32 ps on either side of it, so a delay counted from the
mean moves input and output slacks by that much against sign-off.

``flow/views_sdc.tcl`` stops, and writes no file, where a port delay has no reference
pin or counts from a falling clock edge. ``scripts/check_views.tcl`` fails a session
whose constraints still hold a ``-reference_pin`` in a port delay.

The former files by mode (``<level>.<mode>.sdc``) are no longer written or handed off.
Their reference pin was chosen over SS, TT and FF at once, which matches no sign-off
session, and the files by corner replace them.

Which tool writes them
======================

The sessions first ran in the layout tool. There the sign-off procedure takes another branch,
because the tool lacks OpenSTA's inner commands, and it chose a different register than
sign-off for ``clk`` at every corner of both levels (at the tile's FF corner
``u_feed_port.vtx_chi2_cut[24]`` against ``u_pair_buffer.words[0][10][25]``), as seen
in func mode. The arrivals at the same pin also differed by about 0.1 ps. The tile's FF
hold slack came out 0.3 ps above sign-off. In OpenROAD, with the judged DEF and the corner's libraries,
the procedure chose the same register as sign-off in all 12 sessions (level, mode and
corner), as compared with the reference pins in each
``build/signoff/<level>/timing/<mode>/<corner>/effective.sdc``. ``VIEW_SDC_TIMER`` in
``flow/views.mk`` names the program.

Which parasitics
================

The flow's ``build/<level>/final/<level>.spef`` comes from the layout tool's extraction
with the kit's one rule set, and the flow reads it for its slow and fast corner alike.
Sign-off extracts again with a resistance on the cut layers V1 to V9 (17.2 ohm on V1 to
V3), which the flow's extraction leaves out. ASAP7 has one RC set, so sign-off's
``SS.spef``, ``TT.spef`` and ``FF.spef`` of a level are the same file byte for byte. On
the flow's file the tile's setup slack at SS came out 5.6 ps below sign-off (25.1
against 30.7 ps, path ``u_fma.stage3_magnitude[8]`` to ``u_fma.stage4_exponent[9]``),
while the top stayed within 0.1 ps. The views therefore carry sign-off's extraction, one
file a corner, and each session reads the file of its corner.

Clock gate condition
====================

The kit's clock gates (``ICG*`` in the SEQ libraries) make their falling clock arc
conditional on ``(ENA) + (!ENA * SE)``. With that condition, OpenSTA left 15,520 ends of
the top's shift mode unconstrained, and in the shift sessions of ``flow/views_sdc.tcl``
the procedure chose other registers than sign-off at every corner. Sign-off times the
gates without the condition. The SDC sessions and the check therefore read run-time
copies of the SEQ libraries without that one line in each gate, in
``build/views-lib/``. A timer that reads the views needs the same change.

Comparison with sign-off
========================

After ``make views``, you run ``make -j2 check-views``. It times each level in each mode
at SS and FF in a fresh OpenSTA session (``sta``, one thread) that reads only the views
folder, the kit's Liberty of that corner, the SRAM Liberty and, at the top, the tile's
view Liberty. Each session reads the SDC file of its own corner. A session fails on any
message from reading the SDC, on a port delay with a reference pin and on any
unconstrained end in ``check_setup``. The worst setup and hold slack over register and
macro ends are then compared with ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` of ``build/signoff/<level>/report.json``. A difference
over 5 ps (``VIEW_TOLERANCE_PS``), or a session without a result, fails the target.

===========  =====  ======  =====  ===========  =========  ==========
Level        Mode   Corner  Check  Sign-off ps  Views ps   Difference
===========  =====  ======  =====  ===========  =========  ==========
vtx_tile     func   SS      setup  30.7         30.7       +0.0
vtx_tile     func   SS      hold   48.9         48.9       +0.0
vtx_tile     func   FF      setup  291.6        291.6      +0.0
vtx_tile     func   FF      hold   14.6         14.6       +0.0
vtx_tile     shift  SS      setup  6584.4       6584.4     +0.0
vtx_tile     shift  SS      hold   48.9         48.9       +0.0
vtx_tile     shift  FF      setup  6780.6       6780.6     +0.0
vtx_tile     shift  FF      hold   14.6         14.6       +0.0
coulee_vtx   func   SS      setup  40.6         40.6       +0.0
coulee_vtx   func   SS      hold   41.2         41.2       +0.0
coulee_vtx   func   FF      setup  308.3        308.3      +0.0
coulee_vtx   func   FF      hold   15.6         15.6       +0.0
coulee_vtx   shift  SS      setup  747.9        747.9      +0.0
coulee_vtx   shift  SS      hold   41.2         41.2       +0.0
coulee_vtx   shift  FF      setup  941.4        941.4      +0.0
coulee_vtx   shift  FF      hold   15.6         15.6       +0.0
===========  =====  ======  =====  ===========  =========  ==========

Every slack equals the figure of ``report.json`` to the 1 fs that both print. Before
this change, the check compared setup at SS and hold at FF only, and the top's FF hold
came out 1.0 ps low. Its worst end was then the input path from ``csr_wdata[9]``, whose
delay counted from ``u_csr_slave.u_core_rst_sync.q``, the pin chosen over all corners,
while sign-off's FF session counts it from ``u_csr_slave.request_data[31]``. With the
FF file, the worst end is the register path that sign-off reports, at 15.6 ps.

At FF in func mode, the worst setup and hold slack from each input and to each output
were also compared, with sign-off's own port delays from ``effective.sdc`` against the
numbers of the FF file, in two OpenSTA sessions a level. The 418 figures of the tile and
756 of the top agreed within 0.0002 ps.

Seen failing
============

``make check-views-bad`` links the views into ``build/views-check/bad/``, raises the
setup uncertainty of ``clk`` in both ``func.SS`` files from 33 to 53 ps and runs the
check for func mode at SS. It passes only when the check fails on the setup slack of
both levels and on nothing else::

  check-views: vtx_tile    func  SS      setup  30.7         10.7      -20.0          fail
  check-views: coulee_vtx  func  SS      setup  40.6         20.6      -20.0          fail
  check-views: 2 of 4 comparisons failed (tolerance 5 ps)
  check-views-bad: failed on the setup slack of both levels, as it must

With ``VIEW_TOLERANCE_PS=-1`` every comparison failed, and ``check-views-bad`` itself
failed with ``the check failed for more than the two setup slacks``.

A session of the check failed, and left no result, on a copy of the tile's
``func.SS`` file with one more line naming a port that does not exist (``Warning 366
... port 'no_such_port' not found``), and on a copy whose first input delay had its
reference pin put back (``1 port delays in ... count from a reference pin``).

``flow/views_sdc.tcl`` stopped with an error, and wrote no file, on a copy of the tile's
func SDC whose port delays named ``-clock clk`` in place of the procedure's arrival. Its
message was ``a port delay has no reference pin, so no clock arrival was measured``.

The manifest step stopped, and wrote no manifest, on a scratch views folder without the
tile's ``func.TT`` file and with a former ``coulee_vtx.func.sdc`` beside the top's views.

Manifest
========

``build/views/MANIFEST`` gives the commit (``git rev-parse HEAD``, and whether the work
tree was clean), and for each level the verdict of its sign-off run with the time its
``report.json`` was written, then the size and sha256 of every view, six SDC files among
them. It fails when a view is missing or empty, when an unknown file lies in the views
folder, when a level's report is missing or its verdict is not PASS (or the run left
checks out), when a GDS, LEF or Liberty file differs from the one that sign-off judged,
or when ``constraints/`` changed after the run. Other inputs of the run that changed
since, such as a testbench, are listed.

What was not done
=================

The comparison covers setup and hold at SS and FF in both modes. TT, the output port
items, pulse width and the electrical checks of sign-off were not compared, and the
per-port comparison ran at FF in func mode only. The TT files were written but no
timer session read them. The layout flow did not run again: in this work tree the flow's
targets were held with make's ``-o`` option. ``make -j2 views THREADS=2`` with its 12
SDC sessions, one thread each, took 6 min 21 s, ``make -j2 check-views`` took
1 min 55 s and ``make check-views-bad`` took 53 s.
