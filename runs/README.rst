Runs
====

Each row is a run that decided something. Timing is at SS with ideal clocks after
placement unless noted. Routed rows give setup at SS and hold at FF on extracted wires,
from the sign-off where one ran and from the layout tool's own extraction otherwise.
Figures of the top rest on the typical-only SRAM models and on the tile's placed timing
view, so they are estimates.

================================  ======================  ===========  =========  =========  ========  =========  =========  ==========  =============  =============
Run                               Level                   Stage        WNS func   TNS func   Hold      Overflow   DRC        Cell area   Shift hold SS  Shift hold FF
================================  ======================  ===========  =========  =========  ========  =========  =========  ==========  =============  =============
``tile_place_first`` (first)      vtx_tile                placement    +49.4 ps   0          -6.7 ps   0.100      not run    5,758 um2
``tile_place_first`` (current)    vtx_tile                placement    +76.7 ps   0          -6.5 ps   0.099      not run    5,670 um2
``tile_floorplan_check``          vtx_tile                placement    n/a        n/a        n/a       n/a        not run    n/a
``tile_equivalence``              vtx_tile                placement    n/a        n/a        n/a       n/a        not run    n/a
``early_constraints``             both                    early        n/a        n/a        n/a       n/a        not run    n/a
``tile_route_first`` (1.16)       vtx_tile                routed       +85.0 ps   0          +16.0 ps  0          0          5,803 um2
``tile_signoff_first`` (first)    vtx_tile                sign-off     +100.0 ps  0          +14.0 ps  0          0          5,838 um2
``tile_signoff_first`` (second)   vtx_tile                sign-off     +75.7 ps   0          +14.6 ps  0          0          5,841 um2
``tile_signoff_first`` (record)   vtx_tile                sign-off     +75.7 ps   0          +14.6 ps  0          0          5,841 um2
``vt-recovery`` (tile)            vtx_tile                sign-off     +30.7 ps   0          +14.6 ps  0          0          5,841 um2   +48.9 ps       +14.6 ps
``release-1.0`` (tile)            vtx_tile                sign-off     +30.7 ps   0          +14.6 ps  0          0          5,841 um2   +48.9 ps       +14.6 ps
``grade-1100-first`` (tile)       vtx_tile                placement    +10.9 ps   0          -6.7 ps   not run    not run    5,701 um2
``grade-1100-first`` (tile)       vtx_tile                sign-off     +25.5 ps   0          +14.0 ps  0          0          5,865 um2   +43.3 ps       +14.0 ps
``release-1.2`` (tile, 1.1 GHz)   vtx_tile                sign-off     +25.5 ps   0          +14.0 ps  0          0          5,865 um2   +43.3 ps       +14.0 ps
``compact-first`` (247 rows)      vtx_tile                routed       +25.1 ps   0          +15.2 ps  0          0          5,852 um2
``compact-first`` (246 rows)      vtx_tile                sign-off     +31.5 ps   0          +14.0 ps  0          0          5,862 um2   +43.2 ps       +14.0 ps
``release-1.3`` (tile, compact)   vtx_tile                sign-off     +31.5 ps   0          +14.0 ps  0          0          5,862 um2   +43.2 ps       +14.0 ps
``metal-eco-1.4`` (first)         coulee_vtx_compact_eco  routed       +31.9 ps   0          +13.6 ps  0          0          6,691 um2
``metal-eco-1.4`` (second)        coulee_vtx_compact_eco  routed       +40.3 ps   0          +13.6 ps  0          0          6,691 um2
``metal-eco-1.4`` (sign-off)      coulee_vtx_compact_eco  sign-off     +48.5 ps   0          +12.7 ps  0          0          6,691 um2   +47.7 ps       +12.7 ps
``csr-mend`` (x2 clock gates)     coulee_vtx_eco          sign-off     +33.2 ps   0          +11.8 ps  0          0          6,733 um2   +41.2 ps       +11.8 ps
``csr-mend`` (x3 clock gates)     coulee_vtx_eco          sign-off     +33.0 ps   0          +11.8 ps  0          0          6,734 um2   +41.2 ps       +11.8 ps
``csr-mend`` (grade)              coulee_vtx_1100         sign-off     +27.1 ps   0          +14.6 ps  0          0          6,774 um2   +39.9 ps       +14.6 ps
``csr-mend`` (compact)            coulee_vtx_compact_eco  sign-off     +48.5 ps   0          +12.7 ps  0          0          6,691 um2   +47.7 ps       +12.7 ps
================================  ======================  ===========  =========  =========  ========  =========  =========  ==========  =============  =============

The shift-mode hold columns are filled where a run kept both corners' figures
(``shift-hold.rst``). The top's runs stand in ``top-runs.csv``, with the netlist's
cells, the die size, the shift mode's setup slack and its hold at SS and FF as further
columns and the record of each run in the last. The runs of release 1.4's metal-only
change of the compact top (``metal-eco-1.4.rst``) stand in both: its two stage runs with
the flow's own timing on its extraction, and its whole sign-off. So do the sign-offs of the
three tops that carry the AXI4-Lite slave's mend (``csr-mend.rst``).
