==============================
Top clock tree and SRAM clocks
==============================

The placed top was taken through ``make top-cts`` on eight threads: the eight root
clock gates swapped from ``ICGx2_ASAP7_75t_R`` to ``ICGx2_ASAP7_75t_L``, the SRAM clock
pins detached, one tree built from ``clk`` with LVT buffers and an M5 wire estimate,
the SRAM clock pins connected to the register tree, the constraints read again with the
tree built, and setup at SS and hold at SS and FF repaired. The tile's views give its
clock pin an insertion delay of 174 to 230 ps at SS, and the tree builder reaches each
root gate that much earlier than the top's own registers.

First run
=========

Each SRAM clock pin was connected to the ungated leaf net whose buffer stood nearest.
Arrivals at SS, without derates, were the following::

  slow top   n= 9483 min 405.5 mean 417.5 max 488.0 (u_feeder.beat_select[1][3]$_DFF_P_/CLK)
  slow sram  n=    8 min 447.7 mean 479.9 max 517.2 (u_event_store.g_bank[0].g_sram[0].u_sram.u_macro/clk)
  slow tile  n=    8 min 247.3 mean 248.8 max 249.5 (g_tile[6].u_tile/clk)

The SRAMs came 30 to 100 ps after the registers. Two event store SRAMs of the same row
had landed on one ``BUFx4`` leaf, which then drove 58 fF (two SRAM pins of 25 fF each and
their wires) with a slew of 196 ps, and the feeder registers on that leaf arrived late
too::

     7   58.29  195.93  105.01  473.07 ^ clkbuf_leaf_113_clk/Y (BUFx4_ASAP7_75t_L)
                199.42   14.91  487.97 ^ u_feeder.beat_select[1][3]$_DFF_P_/CLK

Fix
===

Each SRAM now gets a leaf buffer of its own (``BUFx8_ASAP7_75t_L``), placed beside its
clock pin and fed from the net that feeds the nearest ungated leaf buffer, so the SRAM
is clocked one buffer below the same branch as the registers around it.

=========================== ================= =================
SS arrival (ps)             first run         SRAM leaf buffers
=========================== ================= =================
top registers               405.5 to 488.0    405.6 to 432.9
SRAM clock pins             447.7 to 517.2    428.5 to 444.5
tile clock pins             247.3 to 249.5    247.3 to 249.5
=========================== ================= =================

On the routed top, ``make check-clock-insertion LEVEL=coulee_vtx`` reads both levels
flat with their parasitics and finds 77,867 sinks::

  clock-insertion: PASS coulee_vtx SS insertion 417.2 ps skew 43.2 ps, FF insertion 261.3 ps skew 36.3 ps (limits 600 ps and 100 ps)

The SRAM inputs keep their 50 ps hold with 24.6 ps to spare at FF and 118.1 ps at SS on
the extracted top.
