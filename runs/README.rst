Runs
====

Each row is a run that decided something. Timing is at SS with ideal clocks after
placement unless noted. Figures of the top rest on the typical-only SRAM models and on
the tile's placed timing view, so they are estimates.

================================  ==========  ===========  =========  =========  ========  =========  =========  ==========
Run                               Level       Stage        WNS func   TNS func   Hold      Overflow   DRC        Cell area
================================  ==========  ===========  =========  =========  ========  =========  =========  ==========
``tile_place_first`` (first)      vtx_tile    placement    +49.4 ps   0          -6.7 ps   0.100      not run    5,758 um2
``tile_place_first`` (current)    vtx_tile    placement    +76.7 ps   0          -6.5 ps   0.099      not run    5,670 um2
``tile_floorplan_check``          vtx_tile    placement    n/a        n/a        n/a       n/a        not run    n/a
``tile_equivalence``              vtx_tile    placement    n/a        n/a        n/a       n/a        not run    n/a
``early_constraints``             both        early        n/a        n/a        n/a       n/a        not run    n/a
================================  ==========  ===========  =========  =========  ========  =========  =========  ==========
