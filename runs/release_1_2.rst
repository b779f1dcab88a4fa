release_1_2: Halfbeak-MTP release 1.2, spare cells
==================================================

Release 1.2 adds spare-cell clusters to both levels, as a stage on the routed databases of
release 1.1 (Implementation, Spare cells). The RTL, the constraints and the scripts of
releases 1.0 and 1.1 are unchanged, so ``make`` builds both earlier releases first, bit for
bit as released, and the spare stage then works on release 1.1's final databases. Each
level has its own sign-off configuration, ``signoff/mtp_sector_spares.toml`` and
``signoff/halfbeak_mtp_spares.toml``, with the same locked limits, release 1.1's data
transition limit and constraint files, a ``[frozen]`` table against release 1.1's final DEF
that keeps ports, pins, pin order, outline, logic, clock tree and placement, and goals for
the targets that sign-off reports. The top is signed off on the sector's views of release
1.2.

The stage
---------

Three things found on the way changed the stage, each on a trial build of it:

- The spares' pins must be reachable under the routed wires. Placed only clear of other
  cells, 73 of the sector's spare pins had no access point for the router (DRT-0073). The
  placement now asks for a Via1 place clear of the Metal2 above each input pin, and where
  the router still finds a pin shut in (three to four cells at the top), the stage places
  that cell again clear of its place. The top routed at the fourth try, with seven cells
  moved; the sector at the first.
- In the top's spine, gaps that take a 16.8 um flip-flop and keep its supply stubs off
  the stubs across the rails are scarce. With the flip-flops placed last, cluster 39 found
  none within 240 um. The widest cells now go first, the search window widens in steps,
  and three flip-flops at the top take a place on a stub crossing. The top's static drop
  and EM came out as in release 1.1 (below).
- One cluster's centre fell among the 207 repeaters in the row under the monitor
  keep-out, where no cell fits. Centres now stand only where 100 um2 are free within
  40 um, and that row counts at 0.7 of the rest when the centres are chosen. Its middle
  stays beyond the distance bound (Left open).

The routing of the tie nets holds every other net as special wiring in a session of its
own, so that the router cannot touch them, and its result is spliced into the placed DEF.
Sign-off's ``frozen`` check confirms it:

.. list-table:: Against release 1.1's final DEF
   :header-rows: 1

   * - Figure
     - ``mtp_sector``
     - ``halfbeak_mtp``
   * - ``cells_added``
     - 330 (242 spares, 88 ties)
     - 610 (440 spares, 170 ties)
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0, 0, 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - 88, the tie nets (goal at most 88)
     - 170, the tie nets (goal at most 170)
   * - ports, pins, pin order, outline, logic, clock tree, placement
     - unchanged, ``spare_*`` excepted
     - unchanged, ``spare_*`` excepted

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``sector_spares_signoff_1``
     - ``signoff run signoff/mtp_sector_spares.toml --record``, on the layout that the stage
       of commit 8cd5096 built
     - SIGNOFF PASS, 30 passed, 10.1 min
   * - ``top_spares_signoff_1``
     - the same for ``signoff/halfbeak_mtp_spares.toml``, after the sector's run
     - SIGNOFF PASS, 31 passed, ``levels`` passed on the sector's 1.2 views, 23.7 min
   * - ``sector_spares_release_1``
     - ``--release`` on the same sector layout
     - SIGNOFF PASS, 31 passed (``record`` among them), 6.1 min
   * - ``top_spares_release_1``
     - ``--release`` on the same top layout
     - SIGNOFF PASS, 32 passed (``record`` among them), 12.7 min
   * - ``clean_release_1_2_1``
     - ``make signoff`` and ``make handoff`` at 4 threads from a clean checkout of cba319b,
       ``build/`` a link to an empty folder
     - sector and top **SIGNOFF PASS** (30 and 31 checks, ``record`` among them; ``lock``
       not applicable there, as the clean folder has no copy of the locked files beside it);
       ``make checks`` passed with its four listed items open; 55.1 and 2.2 minutes; the
       layouts of 1.0 and 1.1 as released and those of 1.2 as signed off (below)

.. list-table:: MD5 sums of the layouts that ``clean_release_1_2_1`` built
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

Release 1.1's four files have the sums of ``clean_release_1_1_3``, the clean build that
released it, and they are made from release 1.0's databases alone, so those came out as
released as well. Release 1.2's four files are those that the runs above signed off.

.. code-block:: text

   SIGNOFF PASS mtp_sector_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS halfbeak_mtp_spares: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 80 changes
           note: clock_tree: frozen.except allows 80 changes
   PASS  levels       1 of 1 items passed
   PASS  goals        11 of 11 items passed

The function checks took the spares as they are. ``equiv`` (against the synthesized
netlist) and ``rtl`` proved both final netlists, ``structure`` and ``crossings`` passed, and
the netlist simulations (``gatesim``) passed at both levels, with the spare flip-flops held
in reset and their outputs open. No check needed an entry for them.

The 80 changes that ``frozen.except`` allows at the top, and 44 in the sector, are the
spare flip-flops, which the ``logic`` and ``clock_tree`` checks count as new registers and
clock sinks. The runs with ``--release`` leave out the kit's extra DRC rules, as sign-off
does for a release of over 10,000 cells, so those rules were judged in the runs with
``--record``. More lines are in ``excerpts/release_1_2_signoff.txt``.

Release 1.1 against 1.2
-----------------------

Figures of release 1.1 are those of its record (README of commit c2099a6 and
``release_1_1``), those of 1.2 of the runs above and of ``make checks`` on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sector 1.1
     - Sector 1.2
     - Top 1.1
     - Top 1.2
   * - Setup, func at slow (goal >= +0.80 ns)
     - +0.929 ns
     - +0.928 ns
     - +1.556 ns
     - +1.551 ns
   * - Hold, func at fast (goal: no worse than 1.0, +0.090 / +0.102 ns)
     - +0.132 ns
     - +0.133 ns
     - +0.103 ns
     - +0.103 ns
   * - Flat timing, func setup / hold (own check; goal >= +0.80 / +0.019 ns)
     -
     -
     - +0.928 / +0.020 ns
     - +0.927 / +0.020 ns
   * - Worst data transition, slow / typical / fast (<= 0.80 / 0.54 / 0.40 ns)
     - 0.653 / 0.465 / 0.364 ns
     - 0.654 / 0.465 / 0.364 ns
     - 0.709 / 0.500 / 0.389 ns
     - 0.709 / 0.500 / 0.389 ns
   * - Worst clock-path slew, slow / typical / fast (own check)
     - 167.8 / 115.2 / 95.3 ps
     - 167.8 / 115.2 / 95.3 ps
     - 178.7 / 123.8 / 99.0 ps
     - 178.7 / 123.8 / 99.0 ps
   * - Static drop at peak, VDD (goal: no worse than 1.0, 0.113% / 0.788%)
     - 0.109%
     - 0.109%
     - 0.777%
     - 0.777%
   * - Supply EM, worst use of the derated limit (own check; top goal <= 80%)
     - 38%
     - 38%
     - 66%
     - 66%
   * - Power at peak
     - 46.1 mW
     - 46.1 mW
     - 228.4 mW
     - 228.4 mW
   * - Placed cells, fill aside, of which spares and ties
     - 15,764
     - 16,094, of which 242 and 88
     - 33,958
     - 34,568, of which 440 and 170
   * - Wire length
     - 842,242 um
     - 844,766 um
     - 3,595,570 um
     - 3,600,906 um
   * - Die area, pins, pin order (``frozen``), keep-out (the DEF's blockages), trunks (the trunk report, every net's wide and narrow length)
     -
     - as 1.1
     -
     - as 1.1

The spares' own current is leakage only (the whole top leaks 0.008 mW at the typical
corner), so the power at peak stays at 228.4 and 46.1 mW and the drop figures do not move. The clock slew is the same to 0.1 ps because no clock net was
routed again. Against release 1.0's figures it stays the open item of release 1.1.

Spare cells
-----------

From the own check ``check-spares-sector``, ``-top`` and ``-design`` on the final DEF of each
run; a cluster's centre is the median of its spares' centres.

.. list-table::
   :header-rows: 1

   * - Kind (cell)
     - A cluster
     - Sector
     - Top
     - Whole design (4 sectors and the top)
   * - inverter (``sg13g2_inv_1``)
     - 2
     - 44
     - 80
     - 256
   * - NAND, NOR, multiplexer, XOR, AND-OR-invert, OR-AND-invert, buffer (one each)
     - 7
     - 22 each
     - 40 each
     - 128 each
   * - flip-flop (``sg13g2_sdfrbpq_1``)
     - 2
     - 44
     - 80
     - 256
   * - spares
     - 11
     - 242 (22 clusters)
     - 440 (40 clusters)
     - 1,408
   * - tie cells (``sg13g2_tielo``)
     - 4 to 6
     - 88
     - 170
     - 522
   * - logic cells from synthesis (the sizing figure)
     -
     - 12,157
     - 22,197
     - 70,825

.. list-table:: Distance from a logic cell to the nearest cluster centre (bound 230 um)
   :header-rows: 1

   * - Level
     - Median
     - 90th percentile
     - Maximum
   * - ``mtp_sector``
     - 81.7 um
     - 130.4 um
     - 206.4 um
   * - ``halfbeak_mtp``
     - 93.1 um
     - 138.2 um
     - 334.1 um, in the repeater row under the keep-out; 215.8 um elsewhere

Density
-------

The kit's density rules ran on the unfilled GDS of release 1.2 in configurations of their
own, ``signoff/mtp_sector_density.toml`` and ``signoff/halfbeak_mtp_density.toml``
(``[decks] density = true``, extra rules out), with ``--only drc`` and an output folder of
their own (runs ``sector_density_1``, 6.0 min, and ``top_density_1``, 39.4 min, of which
the density deck took about 35 on one thread). Both judged the GDS files that the release
runs judged, and both end in SIGNOFF FAIL, as an unfilled layout must. The main rules found
nothing in either; every marker is a density rule's.

.. list-table::
   :header-rows: 1

   * - Rule (limit)
     - ``mtp_sector``
     - ``halfbeak_mtp``
   * - Maximum rules: AFil.g1 (55%), AFil.g3 (window 65%), M1.k to M5.k (60%), M1Fil.k to M5Fil.k (window 75%), TM1.d and TM2.d (70%), LBE.i, Slt.i
     - none broken; highest Activ 32.7% global and 33.8% in a window, metal windows at most 29.8%
     - none broken; highest Activ window 34.4%, metal windows at most 30.3%, TopMetal2 41.6%
   * - AFil.g, global Activ (min 35%)
     - 32.71%, below
     - 24.75%, below
   * - AFil.g2, Activ window (min 25%)
     - met
     - 14 of 42 windows below, lowest 14.45% over the keep-out
   * - GFil.g, global GatPoly (min 15%)
     - 24.36%
     - 18.48%
   * - M1.j to M5.j, global metal (min 35%)
     - 26.37 / 14.69 / 17.89 / 17.09 / 12.05%, all below
     - 19.43 / 9.64 / 12.74 / 11.71 / 10.27%, all below
   * - M1Fil.h, Metal1 window (min 25%)
     - met
     - 32 of 42 below, lowest 11.39%
   * - M2Fil.h to M5Fil.h, metal windows (min 25%)
     - 6 of 6 below on each layer
     - 42 / 41 / 42 / 42 of 42 below, lowest 2.35%
   * - TM1.c and TM2.c, global TopMetal1 and TopMetal2 (min 25%)
     - 5.83% and 0%, both below
     - 22.94% below, 41.64%

No maximum rule is broken, so the block holds nothing that the chip's fill cannot mend. The
minimums that fail are what the fill must make up, which the integration notes give with
the windows over the monitor keep-out and the SRAMs (Density and fill). The same
configurations with ``-D stage=eco`` gave release 1.1 the same verdict on every rule, with
figures within 0.2%. In that top run (``top_density_eco_1``) the sector was checked flat,
because no passing sign-off run of the 1.1 sector stood in ``build/signoff`` after the
machine was rebuilt, and the main deck marked 8,192 off-grid ``metal1_pin`` shapes, all
inside the kit's SRAMs, which a sector run takes as black boxes. ``excerpts/release_1_2_density.txt``
has the verdict and density lines of the four runs.

Own checks
----------

``make checks`` on the runs above: scan shift through every chain (4 of 4 in the sector,
17 of 17 at the top), the four-state reset, flat timing in both modes, EM, clock slew
against the limits, against release 1.1 (new) and against release 1.0, the spare check,
and the BIST runs of the top bench on both final netlists from all ones and three random
starts, which pass with the spares in the netlists. The flat timing check counted the
1,408 open spare outputs as drivers without parasitics at first, and now counts outputs on
no net apart. Open as listed in ``signoff/pending``: the clock slew against release 1.0 at
both levels, and the spare distance at the top (``check-spares-top`` and, since it reads
the top too, ``check-spares-design``).

Left open
---------

- 64 of the 207 repeaters in the row under the monitor keep-out lie 230 to 334 um from the
  nearest cluster centre. That row is full, and neither the corridor above it nor the
  keep-out may hold a cell. Three placements of the centres were tried (Implementation,
  Spare cells). Moving repeaters out of the row to make room would change release 1.1's
  placement, which this release keeps.
- The flip-flops of 9 top clusters stand 50 to 250 um from their cluster's centre, and
  three of them on a supply stub crossing. The top's drop and EM did not move.
- The spare flip-flops are on no scan chain, so a change that uses one must stitch it or
  leave it off the chains.
