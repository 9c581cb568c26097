Tile placement, first runs on the tile RTL
==========================================

The tile was synthesized at the slow corner and taken through the floorplan, the power
grid, the scan swap, stitching and timing-driven placement (``make tile-timing``, four
threads). Timing is read at SS with ideal clocks, scan flops, clock gates, 5% derates and
the uncertainties of the constraints.

Runs
----

=========================  =========  =========  ========  ==============  ==========
RTL state                  Synthesis  Registers  Outline   Setup WNS func  Hold
=========================  =========  =========  ========  ==============  ==========
first tile RTL             27,176     8,414      152.3 x   +49.4 ps        -6.7 ps
                                                 76.1 um
current, ROM kept apart    26,785     8,547      151.7 x   +76.7 ps        -6.5 ps
                                                 75.9 um
=========================  =========  =========  ========  ==============  ==========

The current run reports::

  floorplan: 26785 cells, 8547 flops, 5492.9 um2 after the scan swap
  floorplan: die 151.740 x 75.870 um, core 11025.5 um2, 49.8% after the scan swap
  scan: 8547 flops swapped to SDFH
  scan: 26785 cells, 5492.9 um2, RVT 97.3%, LVT 1.7%, SLVT 1.1%, 1233 taps
  place: 28631 cells, 5669.7 um2, RVT 97.2%, LVT 2.3%, SLVT 0.5%, 1233 taps
  timing: func mode, setup slack 76.7 ps, tns 0.0 ps, hold slack -6.5 ps
  timing: shift mode, setup slack 6673.9 ps, tns 0.0 ps, hold slack -6.5 ps

Placed utilization is 51.7%, so 12% of growth from repair and the clock tree brings the
routed tile to the 58% target. The outline follows the synthesized area and is not yet
fixed.

Slowest paths
-------------

========  ==================================  ====================================  ======
Slack     Start                               End                                   Stages
========  ==================================  ====================================  ======
76.7 ps   u_operand_select.pair_word[7]       u_operand_select.operand[35]          15
88.2 ps   u_operand_select.pair_word[7]       u_operand_select.operand[34]          15
89.1 ps   u_sequencer.pc_ring[3]              u_sequencer.fetched_word[30]          18
90.7 ps   u_fma.stage2_carry[4]               u_fma.stage3_magnitude[27]            22
96.1 ps   u_sequencer.pc_ring[3]              u_sequencer.fetched_word[16]          16
96.4 ps   u_sequencer.pc_ring[3]              u_sequencer.fetched_word[15]          16
96.9 ps   u_sequencer.pc_ring[3]              u_sequencer.fetched_word[27]          18
102.6 ps  u_operand_select.pair_word[7]       u_operand_select.operand[53]          15
105.4 ps  u_sequencer.pc_ring[3]              u_sequencer.fetched_word[28]          18
106.3 ps  u_fma.stage2_carry[0]               u_fma.stage3_magnitude[56]            27
========  ==================================  ====================================  ======

The hold miss of 6.5 ps is a feed bus input (``feed_data[98]`` to its pin register), which
arrives 1.5 ps after the clock against the 0 ps minimum input delay and the 8 ps hold
uncertainty. Hold repair after the clock tree pads such inputs. Neither the clock tree,
routing nor hold repair was run.
