top_signoff_6: the top with slit ring rails, main and extra DRC rules
=====================================================================

This follows ``top_signoff_5`` (``top_signoff_5.rst``), whose layout passed every check of the
sign-off. Run once on that layout, the kit's extra DRC rules found 4 markers of Slt.c.TM1. The kit
wants TopMetal1 wider than 30 um slit, and the four TopMetal1 ring rails are 90 um wide.

Change (commit cd3ddbb)
-----------------------

After the grid is built and the supply taps are found, each ring rail is redrawn. The via rows to
TopMetal2 (10 um under each strap, 30 um at the corners) keep the rail's full width. Between them
the rail is three lines of 28 um with slits of 3 um, so every via stands on whole metal. The
top was rebuilt from the power grid on in 2.6 minutes. Placement, routing and the layout's own
timing came out as before: setup +1.831 ns, hold +0.106 ns, 0 router and antenna violations.
The floorplan check passes its 54 items. It now takes a tap's TopMetal1 column as the net's
pieces over the tap, which together reach over the core.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (output folder)
     - Checks
     - Result
   * - full run with ``--record`` (``top_signoff_6``), 08:33, configuration without the extra rules
     - all 30
     - **SIGNOFF PASS**; drc 934 s, lvs 867 s
   * - ``--only drc`` with the extra rules (``top_drc_extra2``), beside the run above, with an
       uncommitted copy of the configuration that sets them
     - drc
     - pass, 1,974 s: the main and the extra rules find no marker
   * - ``make signoff`` from a clean checkout of commit 0ed88f1, whose configuration runs the extra
       rules on the top
     - both levels and the own checks
     - SIGNOFF PASS on both levels, own checks passed; see below

Figures of ``top_signoff_6``
----------------------------

Timing, power, coverage and mutants are those of ``top_signoff_5``. The setup slack is +1.483 ns
at slow, hold +0.082 ns at fast, shift setup +3.108 ns, and power 227.8 mW. The slits change the
supply figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_5``
     - ``top_signoff_6``
   * - Static drop, VDD / VSS (limit 1.0%)
     - 0.727% / 0.702%
     - 0.804% / 0.765%
   * - EM, worst of the derated limit (own check)
     - 80%, Metal1 in a cell pin
     - 79%, Metal1 in a cell pin; TopMetal1 30%, TopMetal2 12%

``make checks`` on ``top_signoff_6`` and the sector's run passed in 2.3 minutes. Scan shift and
the four-state reset came out as before. Flat timing gave func setup +0.893 ns and hold +0.016 ns,
and shift +3.104 ns and +0.016 ns.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit 0ed88f1, with ``build/`` linked to an empty folder, ran ``make signoff`` in
58 minutes on 15 cores. It synthesized and laid out both levels, ran the sign-off command in full
on the sector and then on the top, and ran the own checks. Both runs gave SIGNOFF PASS, 29 and 30
checks (``lock`` had no locked copy to compare with there). The top's DRC ran the kit's main and
extra rules, took 2,010 s, and found no marker. Every own check passed. Both GDS files came out bit
for bit equal to those judged above. Setup +1.483 ns, hold +0.082 ns and 227.8 mW are as in
``top_signoff_6``.
