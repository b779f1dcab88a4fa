release_1_5: Halfbeak-MTP release 1.5, the sectors' fill clear of the top's metal
==================================================================================

Release 1.5 draws the sector's fill again, clear of the top's own metal over and near each
of the four sector copies (Implementation, Fill). The top's own fill, drawn again around
the sectors, comes out the same boxes. The databases, netlists, abstracts and constraints
are release 1.2's, as in release 1.3; the GDS of both levels changes, and with it the
sector's extraction with fill and the timing models written from it. A new own check,
``check-drc-flat-top``, reads the whole filled top GDS flat with the kit's main and extra
decks and looks for fill that touches drawn metal. The figures below come from the runs
that the table under Runs names, in the working build.

Fault in release 1.3
--------------------

The sector's abstract leaves TopMetal1 open, and the top runs TopMetal1 wires of 73 nets
over ``u_sector0`` (55) and ``u_sector1`` (18), most of them register and scan ports from the
south edge to the spine, and ends spine straps a few um from the sectors' edges. Release
1.3 drew the sector's fill from the sector's own shapes alone, over its whole area. Sign-off
judged the top with each sector as a black box and measured only the sector's drawn metal,
so both levels passed while the merged top GDS held these faults.
``check-drc-flat-top`` on release 1.3's filled top GDS (MD5 ``93e2d585...``, built again
from commit 5248796) fails:

.. list-table:: ``check-drc-flat-top`` on release 1.3 and release 1.5
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - Release 1.3
     - Release 1.5
   * - Main deck, 591 rules
     - **3,616 markers**: TM1Fil.c 3,600, metal1_pin_Offgrid 16, 3,295 s
     - **16 markers**: metal1_pin_Offgrid 16, 2,785 s
   * - Extra deck, 272 rules
     - 0 markers, 5,467 s
     - 0 markers, 5,006 s
   * - Fill touching or under a drawn shape of its layer
     - **3,986 of 45,281 TopMetal1 boxes**; 0 on Activ, GatPoly, Metal1 to Metal5 and TopMetal2
     - 0 of 21,721 TopMetal1 boxes; 0 on every other layer
   * - Verdict
     - FAIL
     - FAIL, listed: the 16 markers lie inside the kit's SRAM layout

At the two points where the fault was found, the TM1Fil.c markers pair a TopMetal1 shape of
the top with a sector's TopMetal1 fill: fill 0.465 um beside ``reg_addr[8]`` at (1188.372,
117.320), and a spine strap 2.88 um from a fill box that ends at y 921.08 (435.030,
922.520). The kit's
rule measures between facing edges, so the 3,986 boxes that a wire covers or touches (in
``u_sector0`` and ``u_sector1``) show only in the overlap part. TopMetal1 fill is etched with
TopMetal1, so such a box joins every wire that it touches, and a box that reaches two
wires shorts their nets; the check counts every touching box and does not sort them by net. The 16 metal1_pin_Offgrid markers lie in the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV``, whose Metal1 pin shapes stand at x 0.001 and 0.601 um, off the
0.005 um grid, at four points of the cell. They are in both releases; the project neither
draws nor changes that cell, and sign-off takes the SRAM as a black box.

.. image:: halfbeak_mtp_fill_topmetal1_1_3.png
   :alt: TopMetal1 of the top's filled GDS of release 1.3 at x 1140 to 1290 um, y 80 to 200 um: sector fill under and between the top's wires

.. image:: halfbeak_mtp_fill_topmetal1.png
   :alt: the same window in release 1.5: the sector's fill only in lanes clear of the top's wires

*TopMetal1 of the filled top GDS at x 1140 to 1290 um, y 80 to 200 um, over the south edge
of* ``u_sector0`` *(its edge at y 90.72), drawn metal blue and fill orange, wires over the
fill: release 1.3 (above, the GDS of* ``clean_release_1_3_1`` *as built again at 5248796)
and release 1.5 (below, from the GDS that* ``top_fill_signoff_3`` *signed off), by*
``flow/lib/picture_fill.py`` *with that window.*

The mend
--------

The sector's fill step reads the top's final GDS before fill and the top's database and
guard list, takes the top's own shapes on every metal layer within 10 um of each copy,
maps them into the sector's coordinates, and keeps each layer's spacing from their union
(TopMetal1 3.0 um, Metal1 to Metal5 0.6 um) and the clock nets' spacing from the top's
clock and guarded nets. The top's fill already kept 0.6 um outside each sector instance
and the drawn shapes' spacing from every shape that it could see, the sector's metal near
the edge included; the flat check finds no fault of it.

.. list-table:: The sector's fill, release 1.3 and 1.5
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Top shapes over or near the copies, by layer
     - not read
     - Metal1 672, Metal2 2,165, Metal3 351, Metal4 1,592, Metal5 145, TopMetal1 747 (1 guarded), TopMetal2 63
   * - Activ, GatPoly, Metal1 to Metal5 fill
     - as release 1.5
     - the same boxes as release 1.3, compared layer by layer
   * - TopMetal1 fill
     - 8,541 boxes, 37.04% of the outline
     - 2,651 boxes, 19.92%
   * - Global TopMetal1 (TM1.c, at least 25%)
     - 42.87%
     - 25.75%
   * - MD5 of the sector's / the top's filled GDS
     - ``3194fe9f...`` / ``93e2d585...``
     - ``023643a8...`` / ``41821751...``

The top's wires over the copies, taken together, cover 12.3% of the sector's outline on
TopMetal1, and the spacing round them takes more. With release 1.3's boxes (8 x 8 um, then
5 x 5 um) the sector's TopMetal1 fill came to 17.46% of the outline and its global density to
23.29%, under the kit's 25%. The room clear of every TopMetal1 wire of either level that
takes a 5 um box is at most 36.3% of the outline, so the fill now uses the kit's largest box, 10 um, and five smaller shapes
down to 5 x 5 um, 3 um apart: 19.92% of fill, 25.75% with the sector's straps. Metal2 and
TopMetal1 stripped from the new sector GDS and drawn again by ``flow/fill/fill.py --layers``
with the top's files give the same boxes, layer by layer.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Run
     - What
     - Result
   * - ``drc_flat_1_3``
     - the flat check's two decks and its overlap part (``scripts/drc_flat.py``, as committed in eae8a18 but for its make rules) on release 1.3's filled top GDS, built again from commit 5248796
     - FAIL, as above
   * - ``sector_fill_signoff_3``
     - ``make -k -j4 signoff`` at eae8a18: ``signoff run signoff/mtp_sector_fill.toml`` on the new sector GDS
     - SIGNOFF PASS, 31 passed (``record`` among them), DRC with the main and extra rules 604 s, 11 minutes
   * - ``top_fill_signoff_3``
     - the top's run of the same ``make signoff``, after the sector's
     - SIGNOFF PASS, 32 passed, ``levels`` on the sector's views of release 1.5, DRC with the main and extra rules 1,517 s, LVS 796 s, 22 minutes
   * - ``sector_fill_release_2``, ``top_fill_release_2``
     - ``--release`` on the same layouts, each with its own ``--out``
     - SIGNOFF PASS, 31 and 32 passed, 7 and 16 minutes
   * - ``drc_flat_1``
     - ``make check-drc-flat-top`` on the new top GDS, beside the sign-off runs
     - FAIL, listed: main deck 16 markers, all inside the kit's SRAM cell (2,785 s), extra deck 0 (5,006 s), no fill box touching a drawn shape
   * - ``sector_density_fill_2``, ``top_density_fill_2``
     - ``make density``'s two runs, ``--only drc``, on the new GDS files
     - SIGNOFF PARTIAL with ``drc`` open on the listed rules alone: global TopMetal1 met at 25.75% and 42.29%; the sector's global Activ and TopMetal2 and the top's 14 windows round the keep-out as in release 1.3; 5 and 16 minutes
   * - ``sector_fill_signoff_4``, ``top_fill_signoff_4``
     - ``make -k -j4 signoff`` at fc593d9, after the crosstalk and glitch rows of ``signoff/pending`` took release 1.5's figures, which redoes both runs
     - SIGNOFF PASS, 31 and 32 passed (``levels`` on the sector's views of release 1.5), DRC with the main and extra rules 443 s and 1,306 s, 7 and 21 minutes
   * - ``checks_1_5``
     - that run's ``make checks``, and ``make checks-bad-inputs``
     - ``make checks`` passed with eleven checks open as listed: the clock slew against release 1.0 at both levels, the top's spare spread (``check-spares-top``, ``check-spares-design``), the crosstalk bound and windows in the sector and flat, glitch noise at both levels, and ``check-drc-flat-top``, whose verdict from ``drc_flat_1`` stood since its inputs kept their sums; the strict antenna deck 0 markers (176 s and 880 s); every figure as in the stopped first run; ``make checks-bad-inputs`` passed in 6.3 minutes, ``make handoff`` took 2.1 minutes

The ``make signoff`` at eae8a18 signed both levels off and reached ``make checks``, which
was stopped before its last two checks once the crosstalk and glitch figures showed that the
rows of ``signoff/pending`` had to change; ``drc_flat_1`` had run apart from it. Since a
level's run judges ``signoff/pending``, the ``make signoff`` at fc593d9 ran both levels
again. The figures with the fill, crosstalk, glitch noise and signal EM in the README come
from ``checks_1_5``. ``.ci/run`` in a clean clone of fc593d9 with an empty ``HOME`` passed
(``make ci``: 7 passed, 0 failed, 3.8 minutes). The hand-off of ``make handoff`` holds the
two GDS files with the MD5 sums above.

.. code-block:: text

   SIGNOFF PASS mtp_sector_fill: 31 passed; not applicable: rebuilt, levels, faults     (sector_fill_signoff_4)
   SIGNOFF PASS halfbeak_mtp_fill: 32 passed; not applicable: rebuilt, faults           (top_fill_signoff_4)
   PASS  drc          3 of 3 items passed, 1306 s
           note: black boxes, not checked inside: mtp_sector (passed in build/signoff/mtp_sector_fill/report.json)
   PASS  lvs          10 of 10 items passed, 657 s
   PASS  levels       1 of 1 items passed, 0 s
   main deck, flat halfbeak_mtp: 16 markers (metal1_pin_Offgrid 16) in 591 rules, 2785 s
   extra deck, flat halfbeak_mtp: 0 markers in 272 rules, 5006 s
   fill touching drawn shapes, flat halfbeak_mtp: 0 boxes; ..., TopMetal1 0 of 21721, TopMetal2 0 of 13917
   OPEN check-drc-flat-top: listed in signoff/pending

More lines are in ``excerpts/release_1_5_signoff.txt`` and ``excerpts/release_1_5_drc_flat.txt``.
