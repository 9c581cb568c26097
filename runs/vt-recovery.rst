==========================
Threshold voltage recovery
==========================

Both levels met the Vt mix straight after routing, but repair had left SLVT and LVT
cells on paths that no longer needed them, and some clock gates on SLVT. At the top,
1,969 SLVT cells (most of them ``BUFx2`` to ``BUFx4`` repair buffers on the spines)
gave about three quarters of the top's own standard-cell leakage.

The stage ``flow/recover.tcl`` runs between routing and fill on each level. It reads
the routed database, extracts its wires and times setup at SS and hold at FF. Each
logic cell below RVT is then tried at RVT, and an SLVT one also at LVT, in order of
its setup slack, most first. A swap is kept only where every pin of the cell and the
whole design still hold the floors: 25 ps of setup in the tile and 40 ps at the top,
and 12 ps of hold at both levels. SLVT clock buffers and clock gates are tried at LVT
only, under the same whole-design floors. The flavors share footprint and pin shapes,
so the routes stand unchanged.

The floors come from the first routed runs. Sign-off read the tile's setup 6 ps better
than the layout tool (+75.7 against +69.8 ps) and the top's 15 ps worse (+110.8 against
+125.3 ps).

Results
=======

The figures are from ``make signoff THREADS=8 SIGNOFF_RECORD=1``, the run recorded in
``runs/signoff.csv``. Shares count standard cells without taps, fill and decap. TT
leakage is that of ``make check-leakage`` and ``make check-leakage-closed``, standard
cells only, each tile instance left out at the top. The tile's closed sign-off figures
are those of the earlier whole run on the same routes (``runs/tile_signoff_first.rst``).
Sign-off did not time the top's closed routes, which follow the recovered tile's views.
The earlier top, built against the closed tile, read +110.8 ps of setup and +16.2 ps of
hold.

============================  ==============  ==============  ==============  ==============
Figure                        tile closed     tile recovered  top closed      top recovered
============================  ==============  ==============  ==============  ==============
Cells moved                                   848 logic,                      4,223 logic,
                                              72 clock                        22 clock
RVT                           93.1%           95.9%           86.2%           96.3%
LVT                           6.0%            3.9%            8.4%            3.6%
SLVT                          0.9%            0.2%            5.4%            0.1%
TT leakage, standard cells    14.24 uW        9.77 uW         39.43 uW        12.02 uW
Setup at SS, layout tool      +69.8 ps        +25.1 ps        +135.1 ps       +40.3 ps
Hold at FF, layout tool       +14.3 ps        +14.4 ps        +16.1 ps        +15.1 ps
Setup at SS, sign-off         +75.7 ps        +30.7 ps        not run         +40.6 ps
Hold, sign-off                +14.6 ps        +14.6 ps        not run         +15.6 ps
============================  ==============  ==============  ==============  ==============

Over the whole engine (the top's own cells and eight tiles) standard-cell leakage at TT
falls from 153.4 to 90.1 uW, by 41%. The SRAMs' leakage (1,031 uW, from their
typical-only views) is an estimate and does not change.

On the clock nets of the final DEFs, every clock buffer is LVT. Of the clock gates, the
tile has 916 on LVT and 3 on SLVT, and the top 1,072 on LVT, 69 on RVT as synthesis
mapped them, and 1 on SLVT. The four SLVT gates stayed because moving them broke a floor.

Not checked
===========

The swaps are judged in the ``func`` mode only. The ``shift`` mode's timing is judged
by the whole sign-off runs, which passed at both levels.
