==========================
Top scan order and timing
==========================

The top has ten chains. Chains 0 to 7 each pass through the four chains of one tile,
joined inside the chain, and through a share of the top's core flops. Chain 8 holds the
rest of the core flops and chain 9 the ``csr_clk`` flops. The chains are stitched after a
first global placement, and the placement is then redone with timing.

Cause
=====

In functional mode ``scan_en`` is held at 0, but the scan flops' ``SI`` setup checks,
the tile view's setup check on ``scan_in`` and its arc to ``scan_out`` stay timed. Every
hop of a chain is therefore a timed path at 1,111 ps, and so are the paths between the
scan pins on the south edge and the first and last element of each chain. The tiles of
rows 1 and 2 stand about 250 um from those pins.

Runs
====

The same netlist and floorplan were placed four times with only the chain order changed.
Figures are placed timing at SS in functional mode, with ideal clocks.

===================================================== ========= ================================================
chain order                                           WNS (ps)  worst path
===================================================== ========= ================================================
row bands south to north, tile last                   -40.9     ``g_tile[2].u_tile/scan_out[3]`` to ``scan_out[2]``
row bands north to south, tile first                  -131.6    ``scan_in[2]`` to ``g_tile[2].u_tile/scan_in[0]``
row bands north to south, tile in the middle          -28.6     17-stage compare, see ``top-placed-trial.rst``
nearest neighbour from the scan output, tile middle   +43.5     ``u_reset_control.stream_hold`` to ``u_output``
===================================================== ========= ================================================

The row-band order also left a hop of about 350 um across a tile row in chain 8:

::

  Startpoint: u_register_block.counter[6][55]$_DFFE_PP_
  Endpoint: u_output.fifo_data[0][124]$_DFFE_PP_ (SI)
  data arrival time 1050.40, slack -7.64

Fix
===

A tile never faces a scan pin: it stands in the middle of its share, so a flop drives
``scan_out`` and a flop takes ``scan_in``. Each chain is ordered by nearest neighbour,
backwards from its ``scan_out`` pin, with the flops kept in 10 um buckets, so every hop
stays short and the chain ends beside its output pin. The chain lengths are unchanged
(8,706 flops on chains 0 to 7, 8,708 on chain 8, 97 on chain 9).

The scan shift itself was not simulated in these runs.
