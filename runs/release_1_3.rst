release_1_3: Halfbeak-MTP release 1.3, fill
===========================================

Release 1.3 fills both levels inside their outlines, as a stage on the final layouts of
release 1.2 (Implementation, Fill). The fill is drawn in the GDS alone, so the databases,
netlists, abstracts and constraints of release 1.2 ship unchanged, and ``make`` still
builds releases 1.0 to 1.2 bit for bit before the fill stage runs. Each level has its own
sign-off configuration, ``signoff/mtp_sector_fill.toml`` and ``signoff/halfbeak_mtp_fill.toml``,
with the locked limits and release 1.2's settings, constraint files and goals. The top is
signed off on the sector's views of release 1.3, whose timing models come from the
sector's extraction with its fill.

The stage
---------

The fill generator (``flow/fill/fill.py``) reads the level's GDS for the drawn shapes and
its DEF to tell clock nets, guarded nets and supply nets apart, and draws boxes pass by
pass, largest first, on the kit's fill datatype. Three trials a level on the working build
set its spacings, each judged by the kit's density deck and by the timing with the fill grounded
(``check-fill-timing-*``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - Density
     - Timing with fill
   * - Sector: 1.0 um from every wire, one grid a size
     - Metal1 to Metal4 global 27.6 / 27.8 / 29.4 / 34.1%, three Metal2 windows under 25%
     - not judged, the density already short
   * - Sector: 0.6 um, grids shifted for each piece of free space, bars along the layers
     - every window met, global Metal2 to Metal5 36.6 to 48.4%
     - setup at slow +0.791 ns, **under +0.80**, net capacitance +11.6%
   * - Sector: as the last, with 411 guarded nets kept 2.0 um away (release 1.3)
     - every window met, global Metal2 35.74%, the lowest
     - setup +0.899 ns, data transition 0.680 ns, net capacitance +10.3%
   * - Top: 0.6 um, no guard, 3.0 um Activ boxes
     - global Activ **34.73%**; the same 14 windows under 25% as the release
     - worst data transition **0.849 ns** at slow (``reg_rdata[20]``, 155 to 214 fF)
   * - Top: 0.5 um, 661 nets over 0.55 ns guarded
     - global Activ 35.15%; Metal3 at (800, 400) 24.73% and Metal5 at (800, 800) 24.69%, **under 25%**
     - met, data transition 0.709 / 0.398 ns at slow / fast
   * - Top: 0.5 um, 245 nets over 0.60 ns guarded (release 1.3)
     - those two windows 25.23% and 25.43%; the rest as below
     - met, data transition 0.718 / 0.399 ns at slow / fast

Timing could not hold the sector's first dense fill, and the densest windows at the top
would not take a wider guard, so the guard list (``flow/fill/protect.tcl``) carries the
nets that matter: those of the paths within 1.2 ns of setup at slow, and those whose
transition at slow is over the level's bound. The same inputs give the same GDS: the
sector's fill came out with the same sum (``3194fe9f...``) from the trial and from
``make``, and stripping Metal2 and Metal3 and drawing them again gave the same boxes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``sector_fill_signoff_1``
     - ``signoff run signoff/mtp_sector_fill.toml --record`` with ``[frozen]`` against release
       1.2's final DEF and goals of no change
     - SIGNOFF FAIL on ``frozen`` ("frozen.start is the final layout itself") and on the
       goals that read its figures; every other check passed, DRC and LVS on the filled GDS
       among them
   * - ``sector_fill_signoff_2``
     - the same with ``[frozen]`` against release 1.1, as release 1.2's
     - SIGNOFF PASS, 30 passed, 11.3 min
   * - ``sector_fill_release_1``
     - ``--release`` on the same layout
     - SIGNOFF PASS, 31 passed, 7.8 min
   * - ``top_fill_signoff_1``
     - ``--record`` on the top with its first guard (661 nets)
     - SIGNOFF PASS, 31 passed; the layout was then filled again with the narrower guard
   * - ``top_fill_signoff_2``
     - ``--record`` on the top's final fill, after the sector's run
     - SIGNOFF PASS, 31 passed, ``levels`` passed on the sector's 1.3 views, 29 min
   * - ``top_fill_release_1``
     - ``--release`` on the same top layout
     - SIGNOFF PASS, 32 passed (``record`` among them), 16.6 min
   * - ``sector_density_fill_1``, ``top_density_fill_1``
     - ``make density``: the density configurations with ``-D stage=fill``, ``--only drc``
     - the kit's main rules clean; density as below; SIGNOFF PARTIAL (``--only``) with ``drc``
       open on the listed rules alone, 5.0 and 23.9 min
   * - ``clean_release_1_3_1``
     - ``make signoff`` and ``make handoff`` at 4 threads from a clean checkout of db702f8,
       ``build/`` a link to an empty folder
     - sector and top **SIGNOFF PASS** (30 and 31 checks, ``record`` among them; ``lock``
       not applicable there, as the clean folder has no copy of the locked files beside it);
       ``make checks`` passed with its four listed items open (the clock slew against
       release 1.0 at both levels and the top's spare spread), the checks with fill and the
       strict antenna deck (0 markers, 285 s and 1,137 s) among the passed; 113 and 2
       minutes; the layouts of 1.0 to 1.2 as released and those of 1.3 as signed off (below)

.. list-table:: MD5 sums of the layouts that ``clean_release_1_3_1`` built
   :header-rows: 1

   * - Release
     - ``mtp_sector`` DEF / GDS
     - ``halfbeak_mtp`` DEF / GDS
   * - 1.0
     - ``150273cc...`` / ``09ff7761...``
     - ``e83f8395...`` / not built by ``make signoff``
   * - 1.1
     - ``7d54c76c...`` / ``73fd5a15...``
     - ``e7747374...`` / ``f4f24c69...``
   * - 1.2
     - ``40862137...`` / ``98ee5f90...``
     - ``dee0dab7...`` / ``069c5815...``
   * - 1.3
     - as 1.2 / ``3194fe9f...``
     - as 1.2 / ``93e2d585...``

The files of releases 1.0 to 1.2 have the sums of their releases' clean builds, and those of
release 1.3 are the ones that the runs above signed off.

Sign-off's ``frozen`` check compares the final layout with its start and refuses a start
that is byte for byte the same file, which release 1.3's database is. The configurations
therefore compare with release 1.1's final DEF, as release 1.2's did, with release 1.2's
goals, and ``check-fill-database-sector`` and ``-top`` show the DEF and netlist of release
1.3 equal to release 1.2's and its GDS different by the fill alone. The refusal stands with
'tool:' in ``signoff/pending`` (``frozen-release-1-2``), as does sign-off's extraction,
which reads the database and so leaves the fill out (``fill-extraction``).

.. code-block:: text

   SIGNOFF FAIL mtp_sector_fill (not signed off): 28 passed; failed: frozen, goals; ...
           error run: frozen.start is the final layout itself
   SIGNOFF PASS mtp_sector_fill: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mtp_sector_fill: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS halfbeak_mtp_fill: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS halfbeak_mtp_fill: 32 passed; not applicable: rebuilt, faults
   PASS  drc          3 of 3 items passed, 1720 s      (top_fill_signoff_2, main and extra rules)
   PASS  lvs          10 of 10 items passed, 872 s
   PASS  levels       1 of 1 items passed
   PASS  goals        12 of 12 items passed
   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 80 changes

More lines are in ``excerpts/release_1_3_signoff.txt``.


Release 1.2 against 1.3
-----------------------

Sign-off's own figures of release 1.3 equal release 1.2's, since it extracts the database
alone (``fill-extraction`` in ``signoff/pending``). The figures with fill come from the own
checks ``check-fill-timing-sector``, ``-top``, ``-flat`` and ``check-fill-power-sector``,
``-top``, which extract the database with the fill of the GDS tied to ``VSS``. Their
unfilled figures are the same sessions on sign-off's extraction, and differ from
sign-off's own timing by the way the constraints load (the top's setup at slow reads
+1.522 ns there against sign-off's +1.551 ns). Hold is the worse of the unfilled and the
grounded figure at each endpoint, which bounds the floating fill, since its capacitance
lies between the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sector 1.2
     - Sector 1.3, with fill
     - Top 1.2
     - Top 1.3, with fill
   * - Setup, func at slow (target >= +0.80 ns)
     - +0.927 ns
     - +0.899 ns
     - +1.522 ns
     - +1.413 ns
   * - Hold, func at fast (target no worse than +0.0895 / +0.1015 ns)
     - +0.0990 ns
     - +0.0990 ns
     - +0.1015 ns
     - +0.1015 ns
   * - Flat, func setup at slow / hold at fast (targets +0.80 / +0.0186 ns)
     -
     -
     - +0.927 / +0.020 ns
     - +0.899 / +0.020 ns
   * - Worst data transition, slow / typical / fast (<= 0.80 / 0.54 / 0.40 ns)
     - 0.654 / 0.465 / 0.364 ns
     - 0.680 / 0.471 / 0.368 ns
     - 0.709 / 0.500 / 0.389 ns
     - 0.718 / 0.513 / 0.399 ns
   * - Worst clock-path slew, slow / typical / fast (<= 225 / 150 / 105 ps)
     - 167.8 / 115.2 / 95.3 ps
     - 165.9 / 117.1 / 96.4 ps
     - 178.7 / 123.8 / 99.0 ps
     - 179.2 / 125.3 / 100.1 ps
   * - Net capacitance, typical extraction
     - 121.5 pF
     - 134.0 pF (+10.3%)
     - 594.6 pF
     - 628.5 pF (+5.7%)
   * - Power at peak (typical)
     - 46.08 mW
     - 46.47 mW (+0.85%)
     - 228.41 mW
     - 230.64 mW (+0.98%)
   * - Static drop at peak, VDD (limits 0.6% / 1.0%; 1.0: 0.113% / 0.788%)
     - 0.109%
     - 0.110%
     - 0.777%
     - 0.784%
   * - Supply EM, worst use of the derated limit (targets 100% / 80%)
     - 38.3%
     - 38.6%
     - 65.6%
     - 66.2%
   * - ``frozen`` against release 1.1: cells added / moved / resized / removed, nets rerouted
     - 330 / 0 / 0 / 0, 88
     - 330 / 0 / 0 / 0, 88
     - 610 / 0 / 0 / 0, 170
     - 610 / 0 / 0 / 0, 170
   * - Against release 1.2 (``check-fill-database``)
     -
     - same DEF and netlist, GDS different by fill alone
     -
     - same DEF and netlist, GDS different by fill alone

By corner and mode, from the checks' own tables (``build/checks/fill/*/timing.txt``; the
columns give each figure without the fill and with it grounded, and the hold bound):

.. code-block:: text

   mtp_sector: worst slack and slew in ns, without fill and with the fill grounded
   mode   corner             setup              hold hold bound         data slew        clock slew
   func   slow    0.9270   0.8990   0.3992   0.3908     0.3908   0.6543   0.6795   0.1678   0.1659
   func   typ     3.0191   2.9916   0.2297   0.2331     0.2297   0.4651   0.4707   0.1152   0.1171
   func   fast    3.4488   3.4333   0.0990   0.0995     0.0990   0.3639   0.3679   0.0953   0.0964
   shift  slow   16.4683  16.4037   0.3992   0.3909     0.3909   0.6543   0.6795   0.1678   0.1659
   shift  typ    17.7023  17.6640   0.2296   0.2331     0.2296   0.4651   0.4707   0.1152   0.1171
   shift  fast   18.3372  18.3118   0.0990   0.0995     0.0990   0.3639   0.3679   0.0953   0.0964

   halfbeak_mtp: worst slack and slew in ns, without fill and with the fill grounded
   mode   corner             setup              hold hold bound         data slew        clock slew
   func   slow    1.5221   1.4133   0.3502   0.3703     0.3502   0.7088   0.7176   0.1787   0.1792
   func   typ     2.4912   2.4061   0.1997   0.2053     0.1997   0.5004   0.5131   0.1238   0.1253
   func   fast    2.9934   2.9421   0.1015   0.1086     0.1015   0.3889   0.3986   0.0990   0.1001
   shift  slow    3.2741   3.1227   0.3504   0.3706     0.3504   0.7088   0.7176   0.1787   0.1792
   shift  typ     5.1550   5.0830   0.1996   0.2053     0.1996   0.5004   0.5131   0.1238   0.1253
   shift  fast    6.2465   6.2021   0.1015   0.1086     0.1015   0.3889   0.3986   0.0990   0.1001

   flat: worst slack in ns, without fill and with the fill grounded
   func   slow  setup   0.927   0.899   hold   0.248   0.277, bound 0.248
   func   fast  setup   2.900   2.861   hold   0.020   0.036, bound 0.020
   shift  slow  setup   3.396   3.244   hold   0.248   0.277, bound 0.248
   shift  fast  setup   6.215   6.160   hold   0.020   0.036, bound 0.020

The fill costs the sector 28 ps of setup and the top 109 ps, within the targets. The
worst data transition at fast at the top is the thinnest margin: 0.399 ns against 0.40 ns
at the input ``B`` of ``_21029_``, whose net is under the guard's bound at slow (0.60 ns)
and so takes fill. Hold does not move at either level, since grounded fill only slows
the data paths there. The static drop and EM scale with the power, which the fill raises
by under 1%. The top had about 1.4% of power in hand against release 1.0's drop of
0.788%, and the fill took 0.98% of it, so the top's drop of 0.784% stays under that figure.


Density
-------

The kit's density deck ran on the filled GDS of both levels (``sector_density_fill_1`` and
``top_density_fill_1``, ``make density``) and on release 1.2's unfilled GDS
(``sector_density_1``, ``top_density_1``). The window figures of the met rules were
measured on the GDS that the runs judged, with the deck's grid of 800 um windows stepped
by 400 um, and match the deck's own figures for the windows that it marked.

.. list-table:: Global density and the lowest and highest window, release 1.2 against 1.3
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Layer
     - Sector 1.2
     - Sector 1.3
     - Top 1.2
     - Top 1.3
   * - Activ
     - 32.71%, 33.1 to 33.8
     - **33.82%**, 33.9 to 34.3
     - 24.75%, 14.5 to 34.4
     - 35.15%, **17.1** to 39.2
   * - GatPoly
     - 24.36%
     - 24.37%
     - 18.48%
     - 18.49%
   * - Metal1
     - 26.37%, 25.3 to 29.8
     - 42.84%, 41.5 to 43.4
     - 19.43%, 11.4 to 30.3
     - 46.02%, **24.1** to 50.9
   * - Metal2
     - 14.69%, 11.5 to 20.4
     - 35.74%, 32.0 to 35.3
     - 9.64%, 2.4 to 20.3
     - 40.24%, **17.5** to 48.3
   * - Metal3
     - 17.89%, 14.6 to 24.9
     - 36.60%, 32.7 to 36.3
     - 12.74%, 6.2 to 25.0
     - 39.73%, **15.3** to 46.7
   * - Metal4
     - 17.09%, 12.6 to 24.9
     - 41.73%, 37.7 to 41.2
     - 11.71%, 3.8 to 24.8
     - 43.34%, **17.5** to 49.6
   * - Metal5
     - 12.05%, 9.8 to 17.8
     - 47.53%, 42.9 to 48.1
     - 10.27%, 3.6 to 20.0
     - 47.04%, 25.4 to 54.7
   * - TopMetal1
     - 5.83%
     - 42.87%
     - 22.94%
     - 51.45%, 42.3 to 63.9 (no window rule)
   * - TopMetal2
     - 0%
     - **0%**, the top's layer
     - 41.64%
     - 46.20%

Limits: global Activ 35 to 55%, GatPoly at least 15%, Metal1 to Metal5 35 to 60%, TopMetal1
and TopMetal2 25 to 70%; windows of Activ 25 to 65% and of Metal1 to Metal5 25 to 75%. No
maximum rule is broken at either level, and the highest window of any layer is 54.7%
(top, Metal5). In the sector every window and every global minimum is met, except global
Activ at 33.82%. Activ fill goes only where no cell stands, and the sector's rows are
closed with fill cells, so it has 44,438 um2 (4.0% of its outline) outside cells, and
27,962 um2 of it is 1.1 um clear of them. Reaching 35% would take 25,124 um2 of Activ fill,
more than the room at any packing (below). TopMetal2 is the top's layer, which the sector does not use. At the top every
global minimum is met, and 14 windows round the monitor keep-out stay under 25%.

.. list-table:: The top's windows under 25%, against the room the plan's spacings leave in them
   :header-rows: 1
   :widths: 18 14 16 18 18 16

   * - Layer, window corner
     - Density
     - Area lacking
     - Room for fill / filled
     - Highest reachable
     - Verdict
   * - Activ, (800, 800)
     - 17.11%
     - 50,496 um2
     - 36,904 / 13,048 um2
     - 18.51%
     - cannot reach
   * - Activ, (800, 1200)
     - 24.21%
     - 5,056 um2
     - 31,929 / 13,476 um2
     - 25.08%
     - **missed**
   * - Activ, (1200, 800)
     - 22.52%
     - 15,872 um2
     - 21,517 / 7,413 um2
     - 23.37%
     - cannot reach
   * - Metal1, (800, 800)
     - 24.14%
     - 5,516 um2
     - 87,965 / 55,605 um2
     - 24.25%
     - cannot reach
   * - Metal2, (400, 800)
     - 19.49%
     - 35,248 um2
     - 92,322 / 38,181 um2
     - 22.76%
     - cannot reach
   * - Metal2, (400, 1200)
     - 23.59%
     - 8,992 um2
     - 52,038 / 21,430 um2
     - 25.45%
     - **missed**
   * - Metal2, (800, 800)
     - 17.53%
     - 47,839 um2
     - 95,661 / 51,502 um2
     - 19.04%
     - cannot reach
   * - Metal2, (800, 1200)
     - 24.15%
     - 5,425 um2
     - 70,771 / 39,745 um2
     - 25.02%
     - **missed**
   * - Metal3, (400, 800)
     - 20.11%
     - 31,291 um2
     - 30,139 / 9,357 um2
     - 21.66%
     - cannot reach
   * - Metal3, (400, 1200)
     - 23.54%
     - 9,365 um2
     - 17,491 / 5,478 um2
     - 24.43%
     - cannot reach
   * - Metal3, (800, 800)
     - 15.33%
     - 61,919 um2
     - 38,951 / 18,424 um2
     - 16.34%
     - cannot reach
   * - Metal3, (800, 1200)
     - 22.70%
     - 14,733 um2
     - 39,372 / 21,510 um2
     - 23.27%
     - cannot reach
   * - Metal4, (400, 800)
     - 23.35%
     - 10,530 um2
     - 55,437 / 26,361 um2
     - 24.78%
     - cannot reach
   * - Metal4, (800, 800)
     - 17.51%
     - 47,958 um2
     - 55,939 / 29,032 um2
     - 18.56%
     - cannot reach

The room is the area of the window where a fill box may stand under this plan's spacings
(outside the keep-out, 0.5 um from drawn metal and 2 um from clock and guarded nets, or
for Activ 1.1 um from every cell), and the highest reachable density counts all of it
covered as densely as the plan's boxes can be, 64% for metal (4 um boxes 1 um apart) and
59.7% for Activ (3.4 um boxes 1 um apart). Eleven windows cannot reach 25% however the room
is filled, because the keep-out holds 13 to 49% of them and the corridors round it are full
of wires. Three could reach 25.02 to 25.45% at that bound, which no packing of the slivers
between wires comes near, but which does not rule them out. They stay listed as missed,
with the figures above, in ``signoff/pending``. The sector's global Activ cannot reach 35%
by the same measure: 27,962 um2 of room, of which the fill covers 12,157 um2, reach 34.23%
at 59.7%.


Antennas
--------

The kit's antenna deck, edited when it runs so that a driver or diode protects a net only
where it joins the net at or below the layer judged, ran on both final GDS files as
``check-antenna-strict-sector`` and ``check-antenna-strict-top`` in ``make checks``. It
found no marker at either level (324 s and 1,223 s), as on release 1.2's GDS (309 s and
1,366 s), since the fill is on its own datatype and joins no net. Its bad input, a drawn
pair of gates on a long Metal2 wire, one with no diode and one whose driver joins on
Metal3 alone, gave 12 markers, where the kit's deck as installed marks only the first.


Fill's share
------------

.. list-table:: Fill on each layer, as a share of the level's outline and of the layer's metal with the fill
   :header-rows: 1

   * - Layer
     - Sector: boxes
     - Sector: of outline / of layer
     - Top's own fill: boxes
     - Top, its own fill and the sectors': of outline / of layer
   * - Activ
     - 2,826
     - 1.1% / 3.3%
     - 76,950
     - 10.4% / 29.6%
   * - GatPoly
     - 11
     - 0.0% / 0.0%
     - 101
     - 0.0% / 0.1%
   * - Metal1
     - 46,488
     - 16.5% / 38.4%
     - 148,763
     - 26.6% / 57.8%
   * - Metal2
     - 44,649
     - 21.1% / 58.9%
     - 146,296
     - 30.6% / 76.0%
   * - Metal3
     - 36,848
     - 18.7% / 51.1%
     - 133,072
     - 27.0% / 67.9%
   * - Metal4
     - 45,020
     - 24.6% / 59.0%
     - 135,692
     - 31.6% / 73.0%
   * - Metal5
     - 64,773
     - 35.5% / 74.6%
     - 131,694
     - 36.8% / 78.2%
   * - TopMetal1
     - 8,541
     - 37.0% / 86.4%
     - 11,117
     - 29.0% / 56.4%
   * - TopMetal2
     - none
     -
     - 13,917
     - 4.6% / 9.9%

GatPoly takes almost no fill, because the Activ fill takes the open ground first and
GatPoly fill must keep 1.1 um from it. GatPoly has no window rule and its global figures
(24.4% and 18.5%) are over the minimum of 15% without fill.


Left open
---------

- Sign-off's extraction reads the database, so its timing, slew, power, drop and EM
  figures leave the fill out (``fill-extraction``, 'tool:'). The own checks with the fill
  stand in. They extract the routing layers alone, so Activ and GatPoly fill are left out,
  and the top's extraction sees the sector through its abstract, so the sector's fill
  under the top's wires over the sector is left out there.
- ``frozen`` compares with release 1.1, and ``check-fill-database`` with release 1.2
  (``frozen-release-1-2``, 'tool:').
- 14 of the top's windows round the monitor keep-out stay under 25%, three of them
  (Activ at (800, 1200), Metal2 at (400, 1200) and (800, 1200)) not shown to be out of
  reach. The sector's global Activ stays at 33.82% and its TopMetal2 at 0%. All are listed
  for the density configurations.
- The worst data transition at fast at the top is 0.399 ns against 0.40 ns with the fill,
  on a net (``_21029_``) that the guard, which judges transitions at slow, leaves to the
  fill. A later refill should guard by the transition at fast as well.
- Hold with the fill is bounded by the unfilled figure at both levels, and at the top that
  is +0.1015 ns, release 1.0's figure exactly.
- GatPoly takes almost no fill, since the Activ fill comes first. It needs none.

