top_signoff_5: the top's full sign-off, SIGNOFF PASS
=====================================================

Commit 778cd9c: the layout of commit 5ed65e1 (the top from global routing on; the sector
unchanged since ``sector_signoff_5``) and the configuration of commit 778cd9c, with the empty
pending list. One full run of ``signoff run signoff/halfbeak_mtp.toml --record`` into
``build/signoff/halfbeak_mtp``, started at 06:34 with nothing else running: **SIGNOFF PASS,
30 checks**, in 14.5 minutes. The verdict lines are in ``excerpts/halfbeak_mtp_signoff_5.txt``.

What changed since ``top_signoff_4``
------------------------------------

1. **The top's GDS.** The layout tool's writer, given the kit's cell and SRAM layouts and the
   sector's GDS, added each cell of the sector's file to the kit's cell of the same name. In the
   top's GDS 196 of the 212 cells under the sector were therefore drawn twice, every shape and
   instance doubled (counted with the layout library against the sector's GDS). The sector in
   the top was then not the GDS that the sector's own run had signed off. The sign-off command
   takes a hardened block as a black box only where it is drawn as in the block's passing run.
   Here it was not, and the earlier runs of drc spent more than 4 h 40 min and 35 GB in the
   command's own handling of the GDS without reaching the kit's deck.

   The top's stream now goes to ``stream.gds``, and ``flow/lib/merge_blocks.py`` puts the
   sector's GDS in whole over it. Each of the sector's cells replaces the streamed one. The
   script then checks that every cell under the sector equals the sector's own, and it fails on
   the bare stream (``make checks-bad-inputs``). The DEF, database, netlist and parasitics were
   unchanged, bit for bit.

2. **First DRC verdict: 27 markers of TM2.bR.** Run ``top_drc6`` (drc alone on the merged GDS)
   took the sector as a black box, passed in its own run, and reached the kit's deck in five
   minutes. It finished in 631 s. It found 27 markers of one rule, TM2.bR. The rule keeps
   TopMetal2 lines 5 um apart where one is wider than 2.5 um and they run side by side for over
   50 um. Signal wires on TopMetal2 ran 2 to 4 um beside the 10 um straps and the 30 um ring rails.
   The technology LEF gives the router only the 2 um minimum spacing. LVS passed on the same
   GDS in 593 s (``top_lvs6``).

3. **The fix, from global routing on** (commit 5ed65e1). Before global routing the top lays a
   TopMetal2 obstruction 2 to 3 um off each side of every supply line wider than 2.5 um. With
   the router's 2 um spacing to it, a signal wire then keeps 5 um from the line. After this, the
   antenna repair found no jumper for eight input wires that climb to TopMetal1 from a south
   port to a buffer in the spine, and placed no diode on them. The ECO stage therefore puts a
   diode beside each gate that the antenna check still names. The stage fails if any violation
   remains. Top layout from global route to GDS: 2 minutes. Global routing ends with 6 tracks
   of overflow on 6 gcell edges, and the detailed route has 0 router violations and 0 antenna
   violations. The layout's own
   timing gives setup +1.831 ns and hold +0.106 ns. TopMetal2 signal wiring fell from 7.3 mm to
   1.4 mm.

4. ``drc`` alone on the new GDS (``top_drc7``): no marker, 732 s. The only failure was the
   stale pending row. ``lvs``, ``routing`` and ``antenna`` alone (``top_lvs7``) passed. The
   row was then removed and the full run made.

Figures of the full run
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +1.483 ns (``u_link_capture.captured_middle[40]`` to ``g_lane[1].u_lane.read_window[10]``)
   * - Hold slack, func and shift, fast
     - +0.082 ns (``link_inner_data[85]`` to its capture register)
   * - Setup slack, shift, slow
     - +3.108 ns
   * - Port skew, ``clk``, slow
     - 0.084 ns over 534 port registers (at most 0.5)
   * - Clock slew, typical
     - 65 ps worst at a clock pin (at most 150)
   * - Power, typical corner, sustained window
     - 227.8 mW, each sector counted at the 46.32 mW of its own run
   * - Static drop
     - VDD 0.727%, VSS 0.702% (limit 1.0%)
   * - DRC
     - 0 markers of 590 rules of the kit's main deck; the sector a black box, passed in its own run
       with the extra rules as well
   * - LVS
     - 102,132 instances, 34,283 nets and 643 ports compared, no fault
   * - Routing
     - 0 opens of 34,281 signal nets, 0 shorts, 0 router rule violations
   * - Coverage, lines and branches
     - 98.7% (599 of 607), 96.5% (165 of 171)
   * - Mutants, all and control
     - 29 of 30 caught (6 proved equivalent, 1 set aside), 20 of 20 caught
   * - Own logic cells
     - 22,187, buffers and ties aside (ceiling 24,000)

Notes of the run, in full in the excerpt: the kit's extra rules are not run on the top
(``decks.extra_rules = false``, over 10,000 cells), density is not checked (no metal fill), and the
sector is timed by its Liberty views rather than flat. The project's own flat timing check
covers it.

Own checks
----------

``make checks`` passed in 2.4 minutes on this run and the sector's: scan shift through the
4 sector chains and the 16 + 1 top chains with no bit wrong, the four-state reset of both
levels with no control output unknown, and flat timing in both modes. Flat timing gave func setup
+0.893 ns at slow and hold +0.016 ns at fast, and shift +3.104 ns and +0.016 ns. EM of both
levels passed, the top's worst at 80% of the derated limit in a Metal1 cell pin.
``make checks-bad-inputs`` saw every check fail on its bad input, the new GDS merge check
included.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit 778cd9c, with ``build/`` linked to an empty folder, ran ``make signoff`` in
43 minutes on 15 cores. It synthesized and laid out both levels and wrote both GDS files. It ran the
sign-off command in full on the sector and then on the top, and then the own checks. Both runs
gave SIGNOFF PASS (29 and 30 checks; ``lock`` had no locked copy to compare with there),
and every own check passed. The sector's GDS and the top's GDS and DEF came out bit for bit equal
to those judged above.

The kit's extra rules, once (``top_drc_extra``)
------------------------------------------------

The top's configuration leaves out the kit's extra rules, as a release of over 10,000 cells does.
To see what they would find, ``--only drc`` was run once on the final GDS with an uncommitted copy
of ``signoff/halfbeak_mtp.toml`` that sets ``decks.extra_rules = true``. The run took 1,880 s
and its KLayout processes held about 2 GB each when sampled. It gave FAIL on one rule: **4 markers of
Slt.c.TM1** (TopMetal1 wider than 30 um needs slits). The markers are the four TopMetal1 ring
rails, each 90 um wide: x 10.24 to 100.24 and 110.24 to 200.24 on the west side, and 2902.48 to
2992.48 and 3002.48 to 3092.48 on the east side. No other extra rule found anything, the
latch-up rules included. The sector inside was a black box; its own run passes the extra rules.

A first try at drawing each rail as three lines of 28 um, each line a ring of one net, left the
middle lines floating in the grid generator, which removed them. The rails were then slit after
the grid was built (commit cd3ddbb), and the extra rules pass on that layout: see
``top_signoff_6.rst``.
