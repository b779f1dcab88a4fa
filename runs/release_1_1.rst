release_1_1: Halfbeak-MTP release 1.1, the margin ECO
=====================================================

Release 1.1 is an ECO on the routed databases of release 1.0: a data transition limit in new
constraint files of each level and mode, and buffering and sizing for it and for setup margin
(Implementation, Data transitions and Margin ECO). The RTL, the constraints and the
layout scripts of release 1.0 are unchanged, so ``make`` builds the release 1.0 databases first
and the ECO then works on them. Each level has its own sign-off configuration,
``signoff/mtp_sector_eco.toml`` and ``signoff/halfbeak_mtp_eco.toml``, with the same locked limits,
a ``[frozen]`` table against the release 1.0 DEF, the data transition limit and the ECO's goals.

Before the ECO
--------------

Release 1.0's layouts were judged against the new limit by sign-off's electrical check, with
the ECO constraints read after the release's and ``max_slew_ns = 0.80`` (runs ``eco_before_sector``
and ``eco_before_top``, ``--only electrical,sdc``, configuration of the working tree at commit
684781d). The nets over the limit were counted in the ECO's own per-corner sessions
(``flow/eco/violators.tcl``) on the same layouts and on OpenROAD's extraction.

.. list-table::
   :header-rows: 1

   * - Corner
     - Limit (ns)
     - Sector: pins over, nets over, worst (ns)
     - Top: pins over, nets over, worst (ns)
   * - Slow
     - 0.80
     - 661, 152, 1.848 at ``_20342_/B``
     - 3,495, 1,360, 2.104 at ``remap34506/B``
   * - Typical
     - 0.54
     - 512, 124, 1.056 at ``u_interp.high_rise[1][0]/D``
     - 2,132, 862, 1.145 at ``remap34506/B``
   * - Fast
     - 0.40
     - 337, 89, 0.640 at ``_20342_/B``
     - 961, 431, 0.772 at ``g_lane[1].u_lane.read_window[19]/D``

The item that sign-off's electrical check names for release 1.0's sector, an SRAM data input at
0.31 ns, is the pin nearest its own limit (0.595 ns in the SRAM's Liberty), not the worst data
slew, which was 1.848 ns. The sector was therefore over the new limit too and takes the ECO as
the top does.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3495 pins over; worst remap34506/B 2.104 ns (at most 0.8)
   fail slew/func/fast_1p32V_m40C: 961 pins over; worst g_lane[1].u_lane.read_window[19]$_DFF_P_/D 0.7717 ns (at most 0.4)
   fail slew/func/slow_1p08V_125C: 661 pins over; worst _20342_/B 1.848 ns (at most 0.8)

The ECO
-------

Both levels take the same six rounds (Implementation, Margin ECO), each timed on
OpenROAD's extraction of the layout it starts from with sign-off's corner scaling, and the
top takes a seventh for its supply rails. On release 1.0 the first round's session gave
sign-off's figures: top setup +0.150 ns against +0.152 ns in sign-off, sector +0.923 against
+0.923 ns, and 3,495 and 661 pins over the slow limit in both. Four things found on the way
changed the flow, each in a run of its own:

- The layout tool's own extraction, with the same rules file, gave a long sector net 814
  ohms where sign-off's gave 2,358, so the first ECO runs timed transitions low. OpenROAD's
  extraction of the same DEF gave sign-off's figures exactly, and the rounds now use it
  (``tools/README.rst``).
- A round judges the nets that it changes on the router's estimate. One net that the repair
  made at the top ran 2.3 mm round the monitor keep-out between cells 0.5 mm apart, and some
  split buffers in the full corridor south of the keep-out were legalized hundreds of um
  away. The last three rounds take only the nets over the limit at some corner, size a weak
  driver up or split the wire halfway, and read the nets from a session for each corner.
- ``scan_mode`` is held by case analysis, so the layout tool gave its nets no transition,
  while sign-off timed them at 0.85 ns at the top. The per-corner
  sessions time it as a signal. The top's repair rounds first did too, and then timed paths
  through the scan multiplexers that the functional mode holds still (worst setup 0.81 ns
  against sign-off's 1.37 ns); they now keep the case analysis.
- After those three, the top's static drop was 0.836% against the goal of 0.788%, and its
  EM 91% against 80%. Sign-off's static drop solver joins a Metal1 rail only through the
  cells' supply stubs wherever a stub from above and one from below touch, so at such a
  crossing the whole rail current runs through two 0.26 um stubs (Implementation, Supply
  rails). One ``sg13g2_buf_2`` that the ECO had legalized onto a crossing at the west edge
  accounted for the rise: with it one site away, the same solve gave 0.787%. The top's
  rounds now move each cell that they change clear of crossings after every legalization,
  and a seventh round, ``6_7_eco``, moves a cell off each of the 82 crossings that carry
  the most current in OpenROAD's solve of the grid.

.. list-table:: The rounds of the final ECO runs (cells compared with the DEF before each round, fill aside)
   :header-rows: 1

   * - Round
     - Sector
     - Top
   * - ``6_1_eco`` (slow and fast)
     - 661 pins over the slow limit at the start; 457 cells added, 126 resized, 2 moved
     - 3,495 pins over at the start; 1,671 added, 942 resized, 127 moved; of the 2,708
       cells that it changed, 1,121 met a stub across a rail and 1,088 of them were moved
       clear
   * - ``6_2_eco`` (fast)
     - 23 added, 12 resized
     - 40 added, 19 resized, 7 moved; 30 of 38 cells at a crossing moved clear
   * - ``6_3_eco`` (slow and fast)
     - 226 added (mostly hold delay), 15 resized
     - 42 added, 48 resized, 41 moved; 52 of 58 at a crossing moved clear
   * - ``6_4_eco`` to ``6_6_eco`` (nets over the limit)
     - no net over the limit at any corner, so no change
     - 6 nets: 3 drivers sized up to ``sg13g2_buf_8``, 3 nets split; then none, so no
       change
   * - ``6_7_eco`` (supply rails, top only)
     -
     - 18,724 crossings, the largest carrying 82.9 uA; 77 cells moved off the 82 that
       carry 41.5 uA or more (81 of them separated; the 82nd had been parted by an earlier
       move)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - ``sector_eco_signoff_1``
     - the first ECO, timed on the layout tool's own extraction
     - stopped in DRC: the ECO changed under it
   * - ``sector_eco_signoff_2``
     - the ECO on OpenROAD's extraction, before ``scan_mode`` was timed in the rounds
     - SIGNOFF PASS, 30 checks; superseded by the next layout
   * - ``sector_eco_signoff_3``
     - commit 7b6c2f2; the same layout from every later commit
     - **SIGNOFF PASS**, 30 checks, ``--record``, 15.3 minutes
   * - ``sector_eco_release_1``
     - as above, ``--release`` into its own folder
     - **SIGNOFF PASS**, 31 checks (record included), 11.5 minutes
   * - ``top_eco_signoff_1``
     - commit 7b6c2f2, with hold repair padding ends that met the margin
     - SIGNOFF FAIL on the goal ``ir_drop_pct``, 0.859% against 0.788%; every other check passed
   * - ``top_eco_signoff_2``
     - commit 1e49817, hold repair only below the margin
     - stopped in DRC after the drop was read: 0.840%
   * - ``top_eco_signoff_3``
     - commit fab837f, repair rounds with ``scan_mode`` held, small drivers sized up
     - SIGNOFF FAIL on the goal ``ir_drop_pct`` (0.836%), every other check passed, ``--record``,
       about 35 minutes; with the goal listed in ``signoff/pending`` the verdict is OPEN
   * - ``top_eco_release_1``
     - as above, ``--release`` into its own folder
     - SIGNOFF FAIL on the goal ``ir_drop_pct`` alone, which it names as open from
       ``signoff/pending``: a release run passes nothing open; 31 other checks passed (record
       included), about 35 minutes
   * - ``clean_release_1_1``
     - ``make signoff`` and ``make handoff`` from a clean checkout of b1bec40 and then
       5cee601, on the layouts of fab837f
     - sector SIGNOFF PASS, top SIGNOFF OPEN on the listed static drop; superseded by the
       layout below
   * - ``top_eco_signoff_4``
     - commit 06c2cbb, the rail rule in the margin rounds and the supply rail round
     - the static drop goal met at 0.777%; SIGNOFF FAIL only because its row still stood in
       ``signoff/pending`` (the pending list was read at the start of the run, and a listed
       item that passes fails); 30 other checks passed, ``--record``
   * - ``top_eco_release_2``
     - as above, with the pending list empty, ``--release``
     - **SIGNOFF PASS**, 32 checks (record included)
   * - ``clean_release_1_1_2``
     - ``make signoff THREADS=4`` and ``make handoff`` from a clean checkout of 487408a,
       ``build/`` a link to an empty folder
     - sector **SIGNOFF PASS** (31 checks, record included), top **SIGNOFF PASS** (32 checks,
       record included), every own check passed; 51.5 minutes and then 2.3 minutes. The
       top's DEF came out bit for bit that of ``top_eco_signoff_4``
   * - ``top_eco_signoff_5``
     - the top's final layout as ``clean_release_1_1_2`` built it, ``--record``, the pending
       list empty
     - **SIGNOFF PASS**, 31 checks, 26.7 minutes, kit's extra DRC rules included
   * - ``top_eco_release_3``
     - as above, ``--release`` into its own folder
     - **SIGNOFF PASS**, 32 checks (record included), 13.3 minutes; the kit's main DRC rules
       only, as a release run of over 10,000 cells takes them
   * - ``clean_release_1_1_3``
     - ``make signoff THREADS=4`` and ``make handoff`` from a clean checkout of c2099a6, which
       adds the own check of the clock slew against release 1.0 and lists it as open
     - sector and top **SIGNOFF PASS** (31 and 32 checks, record included); ``make checks``
       passed with the two clock slew rows open, as listed; 52.5 and 2.6 minutes; all four
       DEF and GDS files bit for bit those of ``clean_release_1_1_2``

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mtp_sector_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 1596 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halfbeak_mtp_eco: 31 passed; not applicable: rebuilt, faults, record

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS halfbeak_mtp_eco: 32 passed; not applicable: rebuilt, faults

The verdict lines of every run above are in ``excerpts/mtp_sector_eco_signoff_3.txt``,
``excerpts/mtp_sector_eco_release_1.txt``, ``excerpts/halfbeak_mtp_eco_signoff_3.txt``,
``excerpts/halfbeak_mtp_eco_release_1.txt``, ``excerpts/halfbeak_mtp_eco_signoff_4.txt``,
``excerpts/halfbeak_mtp_eco_release_2.txt``, ``excerpts/halfbeak_mtp_eco_signoff_5.txt``,
``excerpts/halfbeak_mtp_eco_release_3.txt``, ``excerpts/clean_release_1_1_2.txt`` and
``excerpts/clean_release_1_1_3.txt`` (both levels and the own checks) and, for the runs before
the ECO, ``excerpts/release_1_1_before.txt``.

Release 1.0 against 1.1
-----------------------

Sign-off figures are from ``sector_signoff_7`` and ``top_signoff_8`` against
``sector_eco_signoff_3`` and ``top_eco_signoff_5``; flat timing, EM and clock slew of release
1.1 from ``make checks`` in ``clean_release_1_1_2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sector 1.0
     - Sector 1.1
     - Top 1.0
     - Top 1.1
   * - Setup, func, slow
     - +0.923 ns
     - +0.929 ns
     - +0.152 ns
     - +1.556 ns
   * - Hold, fast (both modes)
     - +0.090 ns
     - +0.132 ns
     - +0.102 ns
     - +0.103 ns
   * - Scan shift setup, slow
     - +14.556 ns
     - +16.426 ns
     - +3.386 ns
     - +3.256 ns
   * - Flat, func setup / hold
     -
     -
     - +0.151 / +0.019 ns
     - +0.928 / +0.020 ns
   * - Worst data slew, slow / typical / fast
     - 1.848 / 1.056 / 0.640 ns
     - 0.653 / 0.465 / 0.364 ns
     - 2.104 / 1.145 / 0.772 ns
     - 0.709 / 0.500 / 0.389 ns
   * - Clock slew, slow / typical / fast
     - 166.2 / 115.4 / 94.5 ps
     - 167.8 / 115.2 / 95.3 ps
     - 177.8 / 122.1 / 97.7 ps
     - 178.7 / 123.8 / 99.0 ps
   * - Power at peak
     - 45.75 mW
     - 46.07 mW
     - 226.69 mW
     - 228.38 mW
   * - Static drop at peak, worst rail
     - 0.113%
     - 0.109%
     - 0.787%
     - 0.777%
   * - EM, worst use of the derated limit
     - 45%
     - 38%
     - 99%
     - 66%
   * - Placed cells / cell area
     - 15,058 / 260,176 um2
     - 15,764 / 266,428 um2
     - 32,199 / 601,387 um2
     - 33,958 / 617,685 um2
   * - ``frozen``: added, removed, resized, moved, nets rerouted
     -
     - 706, 0, 131, 31, 1,609
     -
     - 1,718, 0, 954, 795, 7,230
   * - Die area, pins, pin order, outline, keep-out, clock tree
     - as released
     - unchanged
     - as released
     - unchanged

The same clock nets keep the double-width rule (132 in the sector, 213 at the top). The
router moved parts of them while it routed the changed nets beside them: on the layouts of
``top_eco_signoff_3`` the stretches below the rule's width where a wire enters a pin had
grown by at most 0.2 um in the sector and 0.8 um at the top, and the wide lengths had
changed by under 1 um a net. These lengths were not measured again on the top's final
layout.

Worst paths before and after:

.. code-block:: text

   top 1.0  u_link_capture.captured_middle[37] -> g_lane[1].u_lane.read_window[19]/D   +0.152 ns
            _34179_ (nand4_1) 103 fF at 1.85 ns, _34181_ (nand2_2) 358 fF at 1.81 ns, setup time 0.696 ns
   top 1.1  u_link_capture.captured_middle[68] -> g_lane[2].u_lane.read_window[6]/D    +1.556 ns
   sector 1.0  u_interp.u_parity_delay.g_stage[4].held[0] -> u_interp.low_rise[1][16]  +0.923 ns
   sector 1.1  u_interp.u_eta_delay.g_stage[5].held[3] -> u_interp.high_product[1][23] +0.929 ns

The top's worst path still ends in the window table's read multiplexer, now with its long
wires buffered. The sector's worst paths are the interpolation's, which the ECO did not aim
at, since they already had +0.92 ns. The rail moves cost the top 0.048 ns of setup against
the layout of ``top_eco_signoff_3`` (+1.604 ns), far above the target.

Targets of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Where it is checked
     - Result
   * - Setup at slow >= +0.80 ns at each level and flat
     - goals; ``check-flat-timing-func``
     - met: +0.929, +1.556, +0.928 ns
   * - Hold at fast no worse than release 1.0
     - goals (0.0895 / 0.1015 ns, release 1.0's figures); ``check-flat-timing-func`` (0.0186 ns)
     - met: +0.132, +0.103, +0.020 ns
   * - No data net over the limit at any corner
     - sign-off's electrical check with ``max_slew_ns = 0.80``
     - met at both levels
   * - Top EM <= 80%
     - ``check-em-top``
     - met: 66%
   * - Static drop no worse than release 1.0
     - goals (0.113% / 0.788%)
     - met: 0.109% and 0.777%
   * - Die area, pins, keep-out, trunks no worse
     - outline goals; ``frozen``; trunks report
     - die area, pins and keep-out unchanged; the trunks keep their rule
   * - Clock slew no worse than release 1.0
     - ``check-clock-slew-*`` (limit); ``check-clock-slew-release-*`` (release 1.0's figures)
     - **missed**: within the limit, but up to 1.6 ps worse in the sector and 1.7 ps at the
       top; listed in ``signoff/pending``, no attempt made

The static drop goal took four attempts. The first ECO padded 254 hold buffers, most on the
link inputs at the west edge, where the worst pin is: 0.859%. Hold repair only below the
margin took 3 a round: 0.840%. Timing the repair rounds as sign-off does and sizing drivers
up rather than splitting: 0.836%. Those three looked for the cause in the cells' power near
the worst pin, where the ECO had sized ten link input buffers and three repair buffers from
``sg13g2_buf_1`` to ``_2`` and added eight ``sg13g2_buf_2``; but the cells on that stretch
of rail drew the same power as in release 1.0. The fourth found the stub crossing described
above, and with the rail rule the drop is 0.777%, below release 1.0's 0.787%. Release 1.0's
own figure includes such crossings too, between cells that the ECO leaves in place, so both
figures are conservative. The EM target was met by the same change: the worst places of
release 1.0 and of the first layouts (99% and 91%) were all stubs at crossings.

Own checks
----------

``make checks`` in ``clean_release_1_1_2`` on the runs of that checkout: scan shift through
4 sector chains and 16 + 1 top chains with no wrong bit; four-state reset with no unknown
control output at either level; flat timing func setup +0.928 ns and hold +0.020 ns, shift
+3.396 and +0.020 ns; clock slew with no pin over at either level; EM 38% in the sector and
66% at the top, the worst a Metal1 cell stub at (566.20, 1254.96); the BIST runs through the
top bench on both final netlists, ``bist_coeff`` and both ``bist_fault`` runs from all ones
and from random starts 1, 2 and 3, all 12 passed (4 to 18 s each).

The check of the clock slew against release 1.0 was added after that run. ``make checks`` in
the working checkout, on the same runs, took 3.7 minutes and passed with
``check-clock-slew-release-sector`` and ``check-clock-slew-release-top`` open, as listed,
and so did ``make signoff`` in ``clean_release_1_1_3``:

.. code-block:: text

   WORSE mtp_sector func slow: worst 0.1678 ns at clkbuf_leaf_6__00159_/A (sg13g2_inv_8), release 0.1662 ns
   ok    mtp_sector func typ: worst 0.1152 ns at clkbuf_3_4__f__00163_/A (sg13g2_inv_8), release 0.1154 ns
   WORSE mtp_sector func fast: worst 0.0953 ns at clkbuf_3_4__f__00163_/A (sg13g2_inv_8), release 0.0945 ns
   WORSE halfbeak_mtp func slow: worst 0.1787 ns at clkbuf_leaf_0__00404_/A (sg13g2_buf_1), release 0.1778 ns
   WORSE halfbeak_mtp func typ: worst 0.1238 ns at clkbuf_2_2__f__00402_/A (sg13g2_buf_8), release 0.1221 ns
   WORSE halfbeak_mtp func fast: worst 0.0990 ns at clkbuf_2_2__f__00402_/A (sg13g2_buf_8), release 0.0977 ns
   OPEN check-clock-slew-release-sector: listed in signoff/pending
   OPEN check-clock-slew-release-top: listed in signoff/pending

Hand-off
--------

``make handoff`` in the clean checkout wrote both levels' folders with the release 1.1 views,
the ECO constraint files beside the source ones (``LEVEL_eco.sdc``, ``LEVEL_shift_eco.sdc``),
and a ``README.txt`` that names the commit (487408a, clean working tree) and the sign-off
verdict of each level's run (PASS for both). In ``clean_release_1_1_3`` it did the same at
commit c2099a6.

Left open
---------

- Clock slew rose by up to 1.7 ps, against the target of no worse than release 1.0. The ECO
  leaves the clock tree's cells as released, but the router moved parts of its nets while it
  routed the changed data nets beside them, and the nets from the root buffers to the worst
  pins carry 1.0% (``reg_clk``) and 1.2% (``clk``) more capacitance at slow. No attempt was
  made. An own check of the target was added after ``clean_release_1_1_2``
  (``check-clock-slew-release-sector`` and ``-top``); it fails at both levels and both rows
  stand in ``signoff/pending``. Holding the clock nets' wires while the ECO routes would
  need the changed nets routed around them as fixed shapes, at both levels, and both
  levels signed off again.
- The rail rule is the top's alone, and only cells that the ECO changes or that sit at the
  largest crossings are moved. 47 changed cells had no free place clear of a crossing and
  stayed, so the solver's drop and EM figures still carry some stub current.
- The sector's repair rounds time ``scan_mode`` as a signal, which the top's no longer do;
  the sector's result met every target, so it was left.
- The top's mutant 28 is proved equivalent in some runs and left undecided in others, so
  the top catches 28 or 29 of 30 (Verification).
