==================================
Exclusive-or arcs at the FF corner
==================================

The FF corner reads a newer SIMPLE RVT library than the other corners. In the kit,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, whose library name and date are those
of the 250407 release. The SS and TT RVT files, and every LVT and SLVT file, are the
211120 release. The layout stages load SS as the linked corner and FF beside it
(``flow/load.tcl``), and their logs (``build/vtx_tile/logs/*.log`` and
``build/coulee_vtx/logs/*.log``) warn that the FF groups of ``XOR2x1``, ``XOR2x2``,
``XNOR2x1`` and ``XNOR2x2`` (RVT) have no counterpart in the linked cell and are passed
by. Because threshold voltage recovery has moved most logic to RVT, you need to know
whether any arc of a placed cell is left untimed at FF.

Arcs by library
===============

The timing groups of every cell in the three RVT SIMPLE files were compared on
``related_pin``, ``timing_sense``, ``timing_type`` and ``when``. The FF file has exactly
one group more on each input of seven cells, and lacks none of the SS or TT groups. The
SS and TT files agree with each other, and the LVT and SLVT SIMPLE files agree across
all three corners.

================================  ================  ==========================================
Cells                             Pins              Group found only in the FF file
================================  ================  ==========================================
``XOR2xp5``, ``XOR2x1``,          A to Y, B to Y    ``non_unate``, ``combinational``, no
``XOR2x2``                                          ``when``, no ``sdf_cond``
``XNOR2xp5``, ``XNOR2x1``,        A to Y, B to Y    the same
``XNOR2x2``
``HAxp5``                         A to SN, B to SN  the same
================================  ================  ==========================================

All three files carry the conditional groups. In ``XOR2``, A to Y is ``positive_unate``
when ``!B`` and ``negative_unate`` when ``B``, and B to Y likewise with A. In ``XNOR2``
the senses are swapped. Their ``sdf_cond`` strings are the same in every file.

Every SIMPLE file, at every corner and threshold voltage, also draws OpenSTA warning
1212 (timing group from output port) ten times: the seven ``CON`` to ``SN`` groups of
``FAx1`` and the three of ``HAxp5``. The warning is informational. The groups are still
built into arcs, as the evidence below shows.

Placed instances
================

The counts come from the final netlists and agree with the final DEFs. The top column
counts the top's own cells. Each of its eight tiles holds the tile's cells.

=========================  ==========  ============
Master                     vtx_tile    coulee_vtx
=========================  ==========  ============
``XOR2x1_ASAP7_75t_R``     34          2
``XOR2x2_ASAP7_75t_R``     257         9
``XNOR2x1_ASAP7_75t_R``    11          0
``XNOR2x2_ASAP7_75t_R``    48          3
``XOR2x1_ASAP7_75t_SL``    1           0
``XNOR2x1_ASAP7_75t_L``    1           0
``FAx1_ASAP7_75t_R``       469         28
``FAx1_ASAP7_75t_L``       29          0
``FAx1_ASAP7_75t_SL``      8           0
=========================  ==========  ============

The engine therefore holds 2,814 instances of the four RVT masters with an extra FF
group (350 in each tile and 14 at the top). No ``xp5`` cell and no ``HAxp5`` is placed,
because the don't-use patterns of synthesis and placement (``*xp*_ASAP7*``) exclude them.
The SLVT and LVT exclusive-or cells come from 211120 files and have no extra group.

Timing sessions
===============

OpenSTA 3.1.0 (``sta``, one thread) read each level's final netlist, the sign-off's
extracted parasitics (``build/signoff/<level>/parasitics/``) and the functional
constraints, with ``::clock_tree_built`` set before the constraints and the clocks
propagated. Two library setups were compared:

* FF only, as the sign-off times one corner at a time. These were the FF files with
  the sequential copies that the sign-off writes into ``build/signoff/<level>/liberty/``,
  and ``FF.spef``. At the top, the SRAM views and ``vtx_tile_FF.lib`` were added.
* Multi-corner, as the layout stages load them. This used ``define_corners slow fast``,
  the SS files read into ``slow`` first and the FF files into ``fast``, with ``SS.spef``
  and ``FF.spef`` read into their own corners. At the top, the SRAM views were read at
  both corners, as ``flow/top.mk`` does.

In each session, every exclusive-or instance was timed through each input to Y. For
each, the worst hold path was found and the delay calculator was asked for its arcs
(``report_dcalc``). ``report_edges`` then listed the arcs of one instance of each
master, and the ``CON`` arcs of the first ``FAx1``.

The FF-only session reproduces the sign-off's worst hold at FF: +14.61 ps in the tile
(sign-off +14.615 ps) and +15.56 ps at the top (sign-off +15.561 ps). The multi-corner
session reads +14.64 ps in the tile and +14.57 ps at the top. The top's path runs from
the port ``csr_wdata[9]`` through no exclusive-or, and its input delay refers to another
register's clock pin when two corners are loaded.

Single FF corner
----------------

The FF cell is the linked cell, so each input has three arcs to Y: the two conditional
ones and the unconditional ``non_unate`` one. OpenSTA times the unconditional arc beside
the conditional ones (``sta::cond_default_arcs_enabled`` returns 1), so every group of
the FF file is timed.

Multi-corner
------------

OpenSTA warns 1111 for the 14 FF groups that the SS cells lack, where the layout stages
give their own warning. The conditional groups of the FF file are matched to those of
the linked SS cell and carry the FF tables at the ``fast`` corner. Note that
``report_dcalc -corner fast`` names the linked SS library, while the delays it prints
are the FF ones. The arcs of ``_26038_`` (``XOR2x1``, tile), B to Y, min:max in ps,
were:

=====================  ===============  =============  ====================
Arc                    FF only          multi, fast    multi, slow
=====================  ===============  =============  ====================
when A, rise to fall   9.68:10.49       9.68:10.49     21.28:23.12
when A, fall to rise   9.53:10.22       9.53:10.22     20.52:21.74
when !A, rise to rise  17.10:18.05      17.10:18.05    37.35:39.70
when !A, fall to fall  21.13:22.30      21.13:22.30    45.82:47.80
no when, fall to fall  9.53:10.24       not present    not present
no when, rise to rise  9.67:10.45       not present    not present
=====================  ===============  =============  ====================

The ``CON`` to ``SN`` arcs of ``FAx1`` instance ``_27248_`` read the same at FF in both
sessions (rise to fall 11.93:13.63 ps, fall to rise 12.65:14.87 ps).

Over all instances:

============================================  ==============  ==============
Figure                                        vtx_tile        coulee_vtx
============================================  ==============  ==============
Input to Y pairs timed in each session        704             28
Pairs with no hold path in either session     0               0
Conditional arc delays equal within 0.01 ps   2,798 of 2,816  112 of 112
Largest other difference in a delay           0.13 ps         none
Worst hold through one of them, FF only       +28.18 ps       +59.47 ps
Worst hold through one of them, multi, fast   +29.22 ps       +59.47 ps
Pairs reading more hold slack in multi        118             9
Largest such gap                              7.42 ps         5.50 ps
Pairs reading less hold slack in multi        0               0
============================================  ==============  ==============

The tables are the same in both sessions, so the 18 differing delays come from a
slightly different input slew at those pins.

Conclusion
==========

No timing arc of a placed cell is untimed at FF, either in the layout stages'
multi-corner sessions or in the sign-off. No cell has to be kept out at synthesis,
repair or recovery.

The only difference is that the layout stages drop the unconditional FF group. Its
output-rise and output-fall tables also serve the transitions of the other direction,
and on many arcs they are faster than the conditional group for that transition (9.53
against 21.13 ps for B falling to Y falling on ``_26038_``). All four RVT masters show
such gaps. The sign-off keeps that group, so
it reads hold through these cells up to 7.4 ps lower than the layout stages do. This
gap is smaller than the 12 ps hold floor of repair and recovery
(``recover_hold_margin``), so a path that the layout stages leave at the floor still
meets the sign-off's hold limit of 0 ps. Setup is judged at SS, whose file has no
such group, so it is not affected.

Not checked
===========

The layout tool's own arc delays were not listed, so its behaviour is inferred from
its warning and from OpenSTA. Its final-stage hold at FF (+14.5 ps in the tile and
+15.5 ps at the top) is within 0.1 ps of the sign-off's. The TT corner was compared by
its groups only, which match SS. The unplaced ``xp5`` and ``HAxp5`` cells were not
timed. These sessions were run outside the repository and are not part of
``make checks``.
