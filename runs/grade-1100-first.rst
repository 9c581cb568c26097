=================================
1.1 GHz grade: first layout runs
=================================

The grade's first runs used the released flow scripts with the grade's settings
(``make GRADE=1100``, ``THREADS=8``): synthesis of the patched sources against 909 ps,
the released tile outline and pins, and the tree aimed at 65 ps of sink slew for the
80 ps clock-path limit. Everything else, floors and margins included, was the 900 MHz
value. Both levels were placed, routed and signed off within the session. The plan
expected about 132 ps to find in the tile and 67 ps at the top. Most of it came from
synthesis against the grade's period, and recovery still moved most cells back to RVT.

Paths that set the period
=========================

Placed timing with ideal clocks and estimated wires (``make GRADE=1100 tile-timing
top-timing``), worst slack of each group of paths by the units they start and end in:

=======================================================  ==========  =========
group                                                    worst       ends
=======================================================  ==========  =========
tile: FMA multiply into alignment (``u_fma``)            +10.9 ps    305
tile: operand read (``u_operand_select``)                +11.4 ps    97
tile: ``res_ready`` into the result port                 +44.3 ps    10
tile: operand select into the sequencer                  +50.4 ps    25
tile: operands into the FMA                              +74.7 ps    210
top: result spine stages into the collector              -104.5 ps   15
top: spine stage to spine stage (feed and result)        -95.5 ps    246
top: reset pipeline into the spines                      -63.4 ps    9
top: feeder                                              -16.4 ps    86
top: event table                                         +37.5 ps    142
top: stream ports into their skid buffers                +50.8 ps    12
=======================================================  ==========  =========

In the tile, the FMA's multiply and the operand read set the period, as the plan
expected, and both met at placement. At the top, the long wires of the spines and the
collector's inputs missed before any repair, and the reset pipeline's fan-out to the
spines too. Repair buffered them after placement and the tree, and none of them is
among the worst routed paths. The 3x3 solve chain is a latency matter of the fixed
schedule and shows in no group.

Routed runs and sign-off
========================

The tile closed at its first run. Its whole sign-off passed every check but
``record``, which wants the grade's first recorded run.

The top's first whole sign-off failed ``electrical``: ``rst_n`` met a flop with no
buffer. Setup repair had moved the ``csr_clk`` synchronizer's first flop onto the port
net to meet the path's bound of one core period. The bound counts from the clock edge,
while the 445 ps input delay counts from the mean clock arrival, 402 ps at SS in that
run and 440 ps in the next. With a held buffer at the port the path read -39 ps, and
at 909 ps no layout can meet it. The grade therefore keeps the released bound of
1,111 ps on that one path, and the port keeps a held buffer
(``place_buffered_inputs``). The core's reset delay of 8 ``clk`` cycles keeps the
AXI4-Lite side closed first with either bound. The bound also held the rest of the
top back: repair had spent its effort on that path, and the third run closed 33 ps
better.

=============================  ==========  ==========  ===========  ===========
figure                         tile        top, run 1  top, run 2   top, run 3
=============================  ==========  ==========  ===========  ===========
setup at SS, closed (tool)     +32.0 ps    +23.0 ps    stopped at   +56.6 ps
                                                       the floor
setup at SS, final (tool)      +22.6 ps    +17.2 ps                 +39.5 ps
hold at FF, final (tool)       +14.0 ps    +13.9 ps                 +13.5 ps
setup at SS, sign-off          +25.5 ps    +11.1 ps                 +27.9 ps
hold at FF, sign-off           +14.0 ps    +12.8 ps                 +14.4 ps
RVT, SLVT closed               88.8, 2.2%  82.5, 7.4%               85.2, 5.3%
RVT, SLVT recovered            94.5, 0.4%  96.7, 0.3%               96.6, 0.3%
utilization (tile)             58.5%
IR drop, sign-off, VDD         0.34%       1.95%                    1.94%
sign-off, first run            FAIL        FAIL                     PASS
=============================  ==========  ==========  ===========  ===========

The tile's first sign-off failed only ``record``, and the top's run 1 failed
``electrical``, ``levels`` and ``record``. The tile's layout and the top's run 3 are the
grade's recorded runs: ``make signoff
SIGNOFF_GRADES=1100 SIGNOFF_RECORD=1 THREADS=8`` at commit ``304d97a`` gave SIGNOFF
PASS for ``vtx_tile_1100`` (28 checks) and ``coulee_vtx_1100`` (30 checks), with
``[frozen]`` and goals passing at both levels::

  SIGNOFF PASS vtx_tile_1100: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS coulee_vtx_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Run 2 added the held buffer with the one-period bound and stopped at the route stage's
floor (``route: setup slack -39.1 ps on global routes is below the floor of -25.0 ps``).
The top's sign-off of run 1 read the SRAMs' typical-only views, so its setup slack and
its IR drop are estimates.

What failed or stays unchecked
==============================

The tile's levels check at the top needs the tile's run to pass ``record``, so run 1
also failed ``levels``. Both cleared in the recorded runs. Paths through the SRAMs, the
top's power and its IR drop rest on the SRAMs' typical-only views and are estimates.
The benches at two fit contexts were not run at 909 ps.
