Metal-only change of release 1.4 on the compact top
===================================================

Release 1.4 makes ``status.dropped`` sticky and lets ``status.idle`` wait for the output
stage, wired in metal on the spare cells of release 1.3's compact top (``doc/plan.rst``,
"The metal-only change"). ``make GRADE=compact spare-eco-final`` (``flow/spare_eco.mk``)
takes the change from ``eco/compact/rtl.patch`` to a GDS in about three minutes, with its
results in ``build/compact/coulee_vtx_metal_eco/``. Two runs of the stage are recorded
here. The first passed every check of its own, but its choice of spares made the idle
flag's path the worst path of the top. The second changed that choice and is the one kept.

Stage
-----

The stage first compares the start files with release 1.3's digests (``start.ok``)::

    build/compact/vtx_tile/final/vtx_tile.gds: OK
    build/compact/coulee_vtx/final/coulee_vtx.gds: OK
    build/compact/coulee_vtx/final/coulee_vtx.v: OK

Synthesis of the patched RTL with the released script gives 24,166 cells. Cut at their
registers and compared point by point, the released and the resynthesized netlists differ
at exactly the three registers of the plan (``reports/changed.rpt``)::

    12245 points compared, 3 not equal
    changed u_register_block.access_read_data[3]
    new u_register_block.dropped
    changed u_register_block.idle

The map step (``flow/eco/spares_map.py``) found the eight released signals that
``eco/compact/patch.txt`` taps by their function, checked the 12 stated functions over
every value of their inputs, and chose ten of the 420 free spares. The equivalence checker
proved the patched netlist equal to the resynthesized one in 2 s. The router then routed
the 26 nets that the patch touches, which ended with 0 routing and 0 antenna violations,
and the flow's report of limits lists no pin over its slew, capacitance or fanout limit.
Every cell stayed where release 1.3 put it (``reports/cells.rpt``)::

    instances: 1078676 at the start, 1078676 at the end, 0 differ in name, master, location or orientation
    supply nets: equal to the start, 6270660 bytes

Choice of spares
----------------

In the first run each cell took the free spare of its type nearest to the plain mean of
its pins. The NAND2 that joins the released next value of ``idle`` with "output stage
empty" went to group 23 and the inverter that drives the idle register to group 22, both
in the row at y = 223.56 um and 60 to 70 um from that register. The released net
``net10671`` then ran 111.0 um to the NAND2, and ``eco_idle_next`` 70.6 um back to the
register. The released part of that path is already long, and the path fell to +31.9 ps
of setup at SS on the extracted wires. It became the worst path of the whole top, which
had +40.4 ps in release 1.3 by the flow's own timing.

A released pin now weighs four patch cells in the choice (``METAL_ECO_RELEASED_WEIGHT`` in
``flow/spare_eco.mk``), so that a gate which joins released logic stays beside it and the
patch's own nets take the distance. In the second run the NAND2 moved to group 16 and the
inverter to group 15, 25 um of wire from the idle register, and the three repeaters moved
from groups 26 to 24 to groups 19 to 17 to meet them. The figures are the flow's own timing on its
extraction (``reports/summary.rpt`` of both runs, the first kept outside the repository):

==========================================  =====================  =====================
figure                                      first run              second run
==========================================  =====================  =====================
NAND2 and inverter of the idle flag         ``spare_g23_nand0``,   ``spare_g16_nand0``,
                                            ``spare_g22_inv1``     ``spare_g15_inv1``
NOR2 and repeaters of "output stage empty"  group 27, 26, 25, 24   group 27, 19, 18, 17
routed ``net10671``, ``eco_idle_next``      111.0 um, 70.6 um      44.9 um, 25.0 um
routed ``eco_output_empty`` (first leg)     66.1 um                117.4 um
setup at SS, released next ``idle``         +31.9 ps               +106.8 ps
setup at SS, output stage to ``idle``       +193.8 ps              +187.1 ps
worst setup at SS through a patch net       +31.9 ps               +93.5 ps (``_01267_``)
worst hold at FF through a patch net        +38.3 ps               +37.9 ps (``_01268_``)
setup at SS, whole top (release 1.3 +40.4)  +31.9 ps               +40.3 ps
hold at FF, whole top (release 1.3 +13.6)   +13.6 ps               +13.6 ps
==========================================  =====================  =====================

The NOR2x1 of group 27 now drives a first leg of 117.4 um, as the plan foresaw, and no
pin exceeds its slew limit in the flow's timing. The sign-off's electrical check, which
judges that slew with its own extraction, has not finished yet.

Spares used
-----------

The change uses 10 of the top's 455 spares in seven groups, the ones that the plan names:
1 AOI21, 3 BUF, 1 INV, 2 NAND2, 1 NOR2, 1 OAI21 and 1 SDFH, and no XOR2 or tie. Every used
spare keeps its master, place and orientation (``reports/spares_used.rpt``).

=====  =====================  ============  ===================  ===========================
group  spare                  master        x, y (um)            function
=====  =====================  ============  ===================  ===========================
15     ``spare_g15_flop0``    SDFHx1        87.966, 152.820      holds ``dropped``
15     ``spare_g15_aoi``      AOI21x1       86.184, 152.820      next value of ``dropped``
15     ``spare_g15_inv1``     INVx1         84.726, 152.820      next value of ``idle``
16     ``spare_g16_nand0``    NAND2x1       142.560, 152.820     its inverse
17     ``spare_g17_buf``      BUFx2         202.986, 152.820     repeater
18     ``spare_g18_buf``      BUFx2         260.604, 152.820     repeater
19     ``spare_g19_buf``      BUFx2         318.276, 152.820     repeater
22     ``spare_g22_oai``      OAI21x1       86.616, 223.560      next ``access_read_data[3]``
27     ``spare_g27_nand1``    NAND2x1       373.410, 213.840     count not 0
27     ``spare_g27_nor1``     NOR2x1        374.058, 213.840     output stage empty
=====  =====================  ============  ===================  ===========================

Nets
----

The router rerouted the 26 nets that the patch touches, and it moved one untouched
neighbour, ``net5277``, so that 27 nets differ from release 1.3 in pins or wires. The
sign-off counts the same 27 as ``nets_rerouted``. Lengths are routed lengths, and slacks are
the worst of any path through the net, in ps on the flow's extraction.

=======================  ================================  ====  ===========  ========  =======  =======
net                      carries                           pins  length (um)  setup SS  hold SS  hold FF
=======================  ================================  ====  ===========  ========  =======  =======
``_01279_``              inverse of ``increment[2]``       3     25.5         +568.3    +124.6   +51.2
``_17556_``              ``counter_clear[2]``              3     52.5         +496.7    +209.4   +80.9
``spare_g15_flop0__QN``  inverse of the flag, scan path    4     74.4         +751.2    +124.5   +53.3
``eco_dropped_next``     next value of the flag            2     1.7          +754.4    +124.6   +51.2
``net16543``             inverted ``status`` read decode   6     93.5         +325.6    +395.9   +176.3
``_18221_``              inverse of released next bit 3    3     42.8         +257.5    +261.0   +115.9
``_18222_``              released next bit 3, no load now  1     0.0          none      none     none
``eco_read_next``        next value of bit 3               2     42.4         +257.5    +197.1   +88.8
``_01267_``              inverse of ``fifo_count[0]``      3     14.0         +93.5     +123.0   +50.1
``_01268_``              inverse of ``fifo_count[1]``      3     11.5         +112.8    +93.1    +37.9
``net15771``             ``vtx_tvalid``                    3     68.0         +187.1    +195.7   +88.8
``eco_count_any``        count not 0                       2     0.4          +283.5    +562.9   +258.2
``eco_output_empty``     output stage empty                2     117.4        +187.1    +562.9   +258.2
``eco_output_empty_1``   the same, repeated                2     58.2         +187.1    +562.9   +258.2
``eco_output_empty_2``   the same, repeated                2     58.2         +187.1    +562.9   +258.2
``eco_output_empty_3``   the same, repeated                2     61.8         +187.1    +562.9   +258.2
``net10671``             released next value of ``idle``   2     44.9         +106.8    +348.2   +144.7
``eco_idle_next_n``      inverse of the next ``idle``      2     61.3         +106.8    +348.2   +144.7
``eco_idle_next``        next value of ``idle``            2     25.0         +106.8    +348.2   +144.7
=======================  ================================  ====  ===========  ========  =======  =======

The ties of the seven groups (``spare_g15_low`` to ``spare_g19_low``, ``spare_g22_low`` and
``spare_g27_low``) lost the inputs that the change takes. They keep 17 to 21 pins on 5.2 to
5.7 um of wire and carry no timed path.

Masks
-----

``reports/masks.rpt`` compares the 46 layer and datatype pairs of release 1.3's GDS with
the new one. Thirteen differ, all in the top cell, and they are the signal metals and vias
from M1 to M7:

=========  =====  ==============================
layer      name   area of difference (um2)
=========  =====  ==============================
19/0       M1     0.0218
20/0       M2     3.5333
21/0       V1     0.0178
25/0       V2     0.0373
30/0       M3     1.7065
35/0       V3     0.0320
40/0       M4     4.6169
45/0       V4     0.0259
50/0       M5     2.3603
55/0       V5     0.0207
60/0       M6     5.6793
65/0       V6     0.0236
70/0       M7     5.4790
=========  =====  ==============================

V7, M8, V8 and M9 are equal, and so is every cell other than the top. The 339 top-level
instances that only one file holds are via cells from VIA12 to VIA67, 68 of them only in
release 1.3's file and 271 only in the new one, and their shapes are counted in the areas
above.

Note that the ``layers`` key of the sign-off's ``[frozen]`` table names the layers that
must stay unchanged, so ``signoff/coulee_vtx_compact_eco.toml`` lists V7, M8, V8 and M9. A
sign-off run of the ``frozen`` check that listed M1 to M7 failed on the change's own vias::

    FAIL  frozen       6 of 19 items passed, 120 s
            fail layer/M1: 26 changes: _01267_ (VIA12 new at 373.437 214.065), ...
            fail layer/V1: 26 changes: _01267_ (VIA12 new at 373.437 214.065), ...

With V7, M8, V8 and M9 listed, the same check passed, with 0 changes in each of ports,
pins, pin order, outline, clock tree, base layers and the four layers.

Checks of the changed top
-------------------------

The project's checks (``make GRADE=compact TOP_RESULT_DIR=build/compact/coulee_vtx_metal_eco
checks``) ran on the second run's layout in a build folder of their own, and every check
passed. Release 1.3's figures are given for comparison.

==========================================  ==========================  ==========================
check                                       changed top                 release 1.3
==========================================  ==========================  ==========================
flat timing, setup at SS, hold at FF        +25.7 ps, +13.6 ps          +25.7 ps, +13.6 ps
clock insertion and skew at SS              382.2 ps, 42.9 ps           381.7 ps, 42.9 ps
worst clock-tree pin slew at SS             71.2 ps                     71.2 ps
scan chains 0 to 7, 8, 9 (flops)            8,713 each, 8,715, 97       8,713 each, 8,715, 97
idle over sustained power                   7.39% (bench of 1.4)        7.39%
spares: groups, cells, in use               35, 455, 10                 35, 455, none
farthest site from a group                  41.6 um                     41.6 um
SLVT and RVT shares, recovered              0.01%, 97.24%               0.01%, 97.24%
TT leakage of the top's own cells           9.52 uW                     9.52 uW
==========================================  ==========================  ==========================

The spare check reads the list of used spares::

    spares coulee_vtx PASS groups=35 cells=455 reach_um=41.570 bound_um=45 used=10 problems=0

``make check-spares-bad`` moves a used spare by one site, and the check then fails with
``problems=1``.

``make sim-eco-compact-top`` passed all 15 top runs on the patched copy, the new
``status_dropped``, ``dropped_clear_race``, ``output_idle`` and ``reset_first_access``
among them. The sign-off's lock, design and bench checks of
``signoff/coulee_vtx_compact_eco.toml`` (``make ci-eco-compact``) passed, with 50 cycles a
pair. ``make sim-gates`` on the final netlist passed 12 runs: ``workload``,
``core_reset``, ``stall_counter``, ``status_dropped``, ``output_idle`` and
``reset_first_access``, each from two random start states.

A logic-only sign-off run (``--only structure,crossings,frozen,equiv,rtl,goals``) passed
``structure``, ``equiv``, ``crossings``, ``frozen`` and ``rtl``. Of the goals, cells added,
removed, moved and resized passed at 0. The two goals of the compact top's limits, cycles a
pair and die area, ended in error because that subset measures neither figure, and the
whole run judges them.

``make GRADE=compact spare-eco-bad`` showed each check of the stage failing once on a bad
input: the start check on a changed digest, the map on a patch that leaves
``access_read_data[3]`` undriven, the proof (exit 1) on an idle flag without
``vtx_tvalid``, the cell check on a used spare moved by one site, and the mask check with
M7 taken off the allowed layers. It ran on the first run's layout and has not been run
again on the second.

Sign-off and views
------------------

The whole sign-off at commit ``1716b0a`` (``make GRADE=compact
TOP_RESULT_DIR=build/compact/coulee_vtx_metal_eco spare-eco-signoff SIGNOFF_RECORD=1``,
4 jobs, 57:00, peak 43.5 GB) passed::

  PASS  frozen       10 of 10 items passed, 233 s
  PASS  slack        36 of 36 items passed, 912 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS coulee_vtx_compact_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=======================================  ===================  ===================
Figure                                   1.3 compact top      1.4 changed top
=======================================  ===================  ===================
setup at SS (``func``)                   +48.5 ps             +48.5 ps
hold at FF, SS (``func``)                +12.7, +47.7 ps      +12.7, +47.7 ps
static drop VDD, VSS                     1.50%, 1.64%         1.50%, 1.64%
power at TT, workload (estimate)         130.5 mW             130.5 mW
wire length                              436,553 um           437,335 um
cells added, removed, moved, resized                          0, 0, 0, 0
nets rerouted (sign-off's count)                              27
mutants caught, all and control                               93.3%, 70.0%
=======================================  ===================  ===================

The mutants that survive (24, 28, 93, 94, 98, 103, 105 and 107 of the draw) are those of
release 1.3's compact top, each changing the same line, and ``runs/mutant-survivors.rst``
gives the check that catches each of them.

The sign-off counts 27 rerouted nets against the stage's 26: the router also moved the
wires of one net that the patch did not touch (``net5277``). After the run the project's
checks, all 12 gate-level runs, the power sources' check, the views and their check
passed on the same databases (``make GRADE=compact
TOP_RESULT_DIR=build/compact/coulee_vtx_metal_eco checks sim-gates views check-views
check-spare-eco-tile-views``). The views of the changed top time within 0.0 ps of the
sign-off run at both corners and modes, and the tile's 15 view files beside it equal
``runs/release-1.3.sha256``.

Not run yet
-----------

* The release run of all four builds from a clean clone. ``make signoff-plan`` predicts
  4:44:18 for its 38 jobs, which has not been measured. The working builds of releases
  1.0 to 1.3 were not rebuilt for this record, but their views were compared again with
  the releases' digests through the scheduler's view checks: 4 of 4 files equal
  ``runs/release-1.0.sha256``, and 30 of 30 each equal ``release-1.1``, ``release-1.2``
  and ``release-1.3.sha256``.
