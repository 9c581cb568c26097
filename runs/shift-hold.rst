=======================
Hold in scan shift mode
=======================

The layout stages repair and recover hold with the functional constraints, in which
``scan_en`` and ``test_mode`` are held at 0. In shift mode
(``constraints/<level>.shift.sdc``) both are held at 1, the clocks run at 10 ns, and the
scan chains carry data from flop to flop through the ``SI`` pins. This record gives the
shift mode's hold at SS and FF on the recovered layouts and compares it with the
functional hold floor.

Floors
======

=====================================  ===========  =========================================
Floor                                  Value        Where it is set
=====================================  ===========  =========================================
Hold floor of recovery                 12 ps        ``recover_hold_margin`` in
                                                    ``flow/settings/vtx_tile.tcl`` and
                                                    ``flow/settings/coulee_vtx.tcl``
Hold margin of repair after the tree   12 ps        ``repair_hold_margin``, same files
Sign-off hold limit                    0 ps         the sign-off, at every mode and corner
=====================================  ===========  =========================================

Figures
=======

The sign-off figures are ``hold_slack_shift_SS_ns`` and ``hold_slack_shift_FF_ns`` in
``build/signoff/<level>/report.json``, from the whole runs on the recovered layouts. The
session figures come from OpenSTA 3.1.0 (``sta``, one thread), which read the final
netlist, the sign-off's libraries and parasitics for one corner, and the shift
constraints. These source ``/opt/signoff/sdc.tcl``, and ``::clock_tree_built`` was set
before them. The SI column is the worst hold path that ends at a scan input pin.

==========  ======  ================  ================  ================  ==================
Level       Corner  Shift, sign-off   Shift, session    Shift, SI pins    Functional,
                                                                          sign-off
==========  ======  ================  ================  ================  ==================
vtx_tile    SS      +48.9 ps          +48.92 ps         +48.92 ps         +48.9 ps
vtx_tile    FF      +14.6 ps          +14.61 ps         +15.15 ps         +14.6 ps
coulee_vtx  SS      +41.2 ps          +41.24 ps         +47.55 ps         +41.2 ps
coulee_vtx  FF      +15.6 ps          +15.56 ps         +15.56 ps         +15.6 ps
==========  ======  ================  ================  ================  ==================

In every case the shift figure equals the functional one, and the same sessions run
with the functional constraints give the same SI figures. Note that scan inputs keep
their hold check in functional mode. The library gives each ``SI`` check an
unconditional group beside the two that name ``SE``, and ``scan_en`` at 0 switches off
only those two (``report_disabled_edges`` lists them as disabled by ``SE=0``). Functional
hold repair therefore already saw every ``SI`` endpoint. In shift mode the ``D`` checks
keep their unconditional group in the same way.

The worst shift-mode path at an ``SI`` pin is a direct hop from one flop's ``QN`` to the
next flop's ``SI``, with no buffer between them, at both levels. In the tile at FF it is
the following (ps):

::

  Startpoint: u_sequencer.result_chi2[1][22]$_DFFE_PP_
  Endpoint: u_result_port.queue_z[0][22]$_DFFE_PP_
            98.48 ^ u_sequencer.result_chi2[1][22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     37.41 135.89 v u_sequencer.result_chi2[1][22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.15 136.04 v u_result_port.queue_z[0][22]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
           117.12 ^ u_result_port.queue_z[0][22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      8.00 125.12   clock uncertainty
     -9.51 115.61   clock reconvergence pessimism
      5.28 120.90   library hold time
           15.15    slack (MET)

The next two tile paths at FF end at ``u_sequencer.writeback_dst[22]`` (+15.35 ps)
and ``u_pair_buffer.words[0][11][9]`` (+15.48 ps). At the top at FF the worst is:

::

  Startpoint: u_event_table.track_word[46][4]$_DFFE_PP_
  Endpoint: u_event_table.pairs[11][14]$_DFFE_PP_
           232.13 ^ u_event_table.track_word[46][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     36.51 268.64 v u_event_table.track_word[46][4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.09 268.73 v u_event_table.pairs[11][14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
           268.48 ^ u_event_table.pairs[11][14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      8.00 276.48   clock uncertainty
    -28.65 247.83   clock reconvergence pessimism
      5.34 253.17   library hold time
           15.56    slack (MET)

It is followed by ``g_spine[0].u_spine.east_tag[15]`` (+15.99 ps) and
``u_event_table.track_full[30]`` (+16.04 ps). At SS the worst paths at ``SI`` pins end
at ``u_sequencer.result_chi2[1][16]`` in the tile (+48.92 ps) and
``u_output.fifo_data[1][94]`` at the top (+47.55 ps).

Conclusion
==========

Every shift-mode hold slack is at or above the 12 ps floor. The lowest is +14.6 ps, in
the tile at FF, on a path from the port ``feed_data[70]`` that is also the functional
worst. No hold repair is needed for shift mode.

Not checked
===========

The TT corner was not rerun in a session. Its sign-off figures (+27.6 ps in the tile
and +24.5 ps at the top) equal the functional ones. The top's figures treat each tile as
its timing view, so paths inside the tiles are covered by the tile's own figures. These
sessions were run outside the repository and are not part of ``make checks``.
