top_signoff_4: the top's sign-off, one check group at a time
============================================================

The layout is that of ``top_signoff_3`` (commit 67feda9): the same GDS, DEF, netlist and SPEF.
Both levels were rebuilt from synthesis with the tool commands of commit bb01cf4 and came out
bit-identical (GDS, DEF, ODB, netlists, SPEF and the sector's LEF). Each run below was made alone
or beside light runs only, after the full run of ``top_signoff_3`` had been killed for want of
memory beside a second large run.

Changes in the configuration and benches (commits ea29d59 to 00fc8a9):

- ``[[inserted]]`` of the top also holds ``u_sector*/scan_in*`` low in the functional comparison.
  Top-level stitching feeds each sector's scan inputs from the last flop of a top segment, and
  with ``scan_en`` low no sector flop selects them. ``equiv`` and ``rtl`` then pass 6 of 6 items
  each, ``rtl`` with every register decided, so the three tool rows and the own top equivalence
  check that stood in for them were removed.
- The SRAM model ends a run at a clock edge with no access enable, and the top bench run
  ``bist_coeff`` first checks the exact BIST drop count under full traffic. Both catch mutants
  that survived before (``doc/verification.rst``, Bench checks and mutants).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (output folder)
     - Checks
     - Result
   * - ``--only routing`` (``top_routing``), 00:22, 7 min, 2.7 GB
     - routing
     - pass: 0 opens of 34,288 signal nets, 0 shorts, 0 router rule violations, no net above
       TopMetal2; only the stale pending row failed
   * - ``--only equiv`` and ``--only rtl`` with the new hold, 00:25
     - equiv, rtl
     - pass, 6 of 6 items each
   * - ``sector_signoff_5``: full run of the sector with ``--record``, 01:45, 15.5 min
     - all
     - SIGNOFF PASS, 29 checks; drc 930 s, lvs 360 s
   * - ``--record --only`` every check but drc and lvs (``top_quick6``), 02:19, 11 min
     - 28 checks
     - all pass (list below); figures written to ``runs/signoff.csv``
   * - ``--only drc`` (``top_drc``), started 00:30
     - drc
     - not judged: still in the command's own handling of the merged GDS, before the kit's
       deck, when the machine's out-of-memory killer stopped it after 4 h 42 min (35 GB,
       growing by about 1 GB in 20 minutes); see below
   * - ``--only lvs`` of ``top_signoff_3`` on the same GDS
     - lvs
     - pass, 102,107 instances, 34,290 nets and 643 ports compared (8,349 s)

The checks of ``top_quick6``: lock, design, size, structure, placement, equiv, crossings,
antenna, grid, rtl, bench (16 runs), macros, coverage, parasitics, electrical, slack (48 items),
corners, power, routing, gatesim (24 items), ir, clocks, constrained, exceptions, sdc, mutants,
levels and goals; frozen, rebuilt, faults and record have nothing to judge. The verdict lines
are in ``excerpts/halfbeak_mtp_signoff_4.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +1.721 ns (link capture to lane window)
   * - Hold slack, func and shift, fast
     - +0.083 ns (``link_inner_data[3]`` to its capture register)
   * - Setup slack, shift, slow
     - +3.113 ns
   * - Port skew, ``clk``, slow
     - 0.082 ns over 534 port registers (at most 0.5)
   * - Clock slew, typical
     - 66 ps worst at a clock pin (at most 150)
   * - Power, typical corner, sustained window
     - 227.8 mW, each sector counted at the 46.32 mW of its own run
   * - Static drop
     - VDD 0.722%, VSS 0.699% (limit 1.0%)
   * - Coverage, lines and branches
     - 98.7% (599 of 607), 96.5% (165 of 171)
   * - Mutants, all and control
     - 29 of 30 caught (6 proved equivalent, 1 set aside), 20 of 20 caught
   * - Own logic cells
     - 22,187, buffers and ties aside (ceiling 24,000)

The run of drc alone spends hours in the command's own handling of the merged GDS before the
kit's deck starts: the GDS holds the sector four times, and each sector sixteen of the kit's SRAM
layouts of about 23 million cell instances each (counted with the layout library). The routing
check, which reads the database and not the GDS, took 7 minutes alone.

At 04:52 the kit's DRC deck (main rules, the kit's deep mode, two rule tables at a time) was
started by hand on the same GDS, outside the project, to see whether it could stand in. Its
KLayout processes grew to 20 GB and more each, and at 05:22 the machine ran out of memory and
killed the sign-off run of drc first. The hand run was then stopped; it had finished two of
about forty rule tables (``schottkydiode`` in 403 s and ``activ``), both with no marker. Each
table rereads and derives the whole layout, so the hand run would have taken over two hours.

Own checks
----------

``make checks`` passed in 2.1 minutes on the netlist, parasitics and current files of
``top_signoff_3`` (the same layout): scan shift through the 4 sector chains and the 16 + 1 top
chains, the four-state reset of both levels, flat timing in both modes (func +0.893 ns setup at
slow, +0.017 ns hold at fast; shift +3.111 and +0.017 ns), and EM of both levels.
``make checks-bad-inputs`` saw every check fail on its bad input.
