Integration notes
=================

``halfbeak_mtp`` is placed on the die as one hard block of 3102.72 x 2506.14 um. It
contains the four sector partitions (``mtp_sector``), its own supply ring and a square
keep-out for the process and temperature monitor, which the chip places inside the
block's outline. The block has two asynchronous clocks (``clk`` at 120.24 MHz and
``reg_clk`` at 20 MHz), two asynchronous resets, one supply pair (``VDD``, ``VSS``) and
641 signal pins. These notes give the chip team what it needs to place, power, clock,
reset, test and sign off the block. The behaviour is in the specification, the ports
and registers in Interface, and the derivation of sizes and budgets in Implementation.

Each table names the run that its figures come from. Release 1.5, the layouts of release
1.3 with the sector's fill drawn clear of the top's metal, is signed off in
``sector_fill_signoff_3`` and ``_4`` and ``top_fill_signoff_3`` and ``_4`` (SIGNOFF PASS at
both levels), with ``--release`` in ``sector_fill_release_2`` and ``top_fill_release_2``. Its fill and density
are described in the sections Release 1.3, Release 1.5 and Density and fill, and the spares
of release 1.2 in Release 1.2. Release 1.1 has two layouts, which
its ECO made from the routed layouts of release 1.0 (runs ``top_signoff_8`` and
``sector_signoff_7``). The top's figures are those of ``clean_release_1_1_2``, the top's
sign-off in ``make signoff`` from a clean checkout of 487408a. The runs
``top_eco_signoff_5`` and ``top_eco_release_3`` have the same top layout. The sector's
figures are those of ``sector_eco_signoff_3``, and the sector's layout has not changed
since. Both levels gave SIGNOFF PASS, the top with 32 checks and the sector with 30. The
project's own checks passed on both layouts, except that the worst clock-path slew is up
to 1.7 ps above release 1.0's at both levels (Clocks), which stands open in
``signoff/pending``. A few figures were measured on the layouts of these runs and are
marked as measured. Coordinates are in um from the lower-left corner of the die, with the
block in R0.

Release 1.1
-----------

Release 1.1 is an ECO on the routed databases of release 1.0 (Implementation, Margin ECO).
It adds buffers, resizes gates and pads hold paths, and changes no RTL, pin, outline,
keep-out or clock tree. At the top it also moves cells clear of places where their Metal1
supply stubs touch those of the row across the rail (Implementation, Supply rails).
Sign-off checks this against release 1.0 on both levels and finds the ports, pins, pin
order, outline, logic and clock tree unchanged. The block therefore has the pins, outline,
clocks and keep-out of release 1.0, and a chip floorplan made for release 1.0 still fits.

What is new for the chip is a limit on data transitions (Implementation, Data
transitions). Every data net of both levels is held to 0.80 ns at slow, 0.54 ns at typical
and 0.40 ns at fast, in both modes. The limit is set on the whole design, so it covers the
nets at the block's pins too. With the ``sg13g2_buf_4`` and 20 fF that the constraints put
on each port, the worst transition at our pins is 0.54 ns at an input (``reg_wdata[12]``)
and 0.64 ns at an output (``reg_rdata[20]``) at slow, and 0.15 and 0.28 ns at fast
(measured on ``clean_release_1_1_2``, with both constraint files of the functional mode).
The chip should hold the nets at our pins to the same limit with its own drivers and
loads. The limit stands in a constraint file of each level and mode that is read after the
release's own, and each hand-off folder holds these two files (``LEVEL_eco.sdc`` and
``LEVEL_shift_eco.sdc``) beside the source constraints. Every other view is written again
from the layouts of release 1.1. Of the figures that follow, the supply figures moved
most: the top's power at peak rose from 226.7 to 228.4 mW, while its static drop on
``VDD`` fell from 0.787% to 0.777% and its worst EM use from 99% to 66% of the derated
limit.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels' routed databases of release 1.1
(Implementation, Spare cells) and changes nothing else. Sign-off checks it against release
1.1 on both levels and finds the ports, pins, pin order, outline, logic, clock tree and
placement unchanged apart from the spares, with no cell moved, resized or removed and no
net routed again but the spares' own tie nets. The constraints are those of release 1.1.
Every view is written again from the layouts of release 1.2. Against release 1.1 the worst
setup slack moved by at most 5 ps and the hold slack, data and clock transitions, static
drop, EM and power not at all to the digits given in these notes (``runs/release_1_2.rst``),
so the figures that follow, measured on release 1.1, stand for release 1.2 too.

The block holds 22 spare clusters in each sector and 40 in the top's spine, 1,408 spares in
all. Each cluster has two ``sg13g2_inv_1``, one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1`` and ``sg13g2_buf_2``, and two ``sg13g2_sdfrbpq_1``, the design's
register with asynchronous reset and scan. Every input is tied low by an ``sg13g2_tielo``
of its own cluster and every output is open, so a spare flip-flop sits in reset, loads no
clock tree and is on no scan chain. The cells are named ``spare_CC_KIND_I``, their ties
``spare_CC_tie_I`` and the tie nets ``spare_CC_low_I``. ``LEVEL_spares.txt`` in each
hand-off folder lists every spare and tie with its cell, placement and cluster, and a
spare inside a sector is reached through the sector's instance name.

A metal-only change that uses a spare cuts the input from its tie net and wires it to the
logic, takes the output to its loads, and for a flip-flop ties ``RESET_B`` to the right
reset and ``CLK`` to a leaf of the tree, and decides whether it joins a scan chain. The
weakest spare, ``sg13g2_o21ai_1``, drives about 230 um of Manhattan distance within the
data transition limit at slow. Every logic cell of a sector is within 207 um of a cluster,
and of the top within 216 um, except 64 of the repeaters in the one row under the monitor
keep-out, which lie up to 334 um away. A change there needs a stronger spare, such as the
buffer, between them. Nine of the top's clusters have their flip-flops 50 to 250 um from
the rest of the cluster, where the spine had room for them.

Release 1.3
-----------

Release 1.3 fills both levels inside their outlines (Implementation, Fill) and changes
nothing else. The fill is in the GDS alone, as loose boxes on the kit's fill datatype (22)
in each level's own top cell, so the databases, netlists, pins, abstracts and constraints
are release 1.2's, byte for byte. The sector's GDS carries the sector's fill and the top's
carries the top's, outside the four sector instances. The chip's fill therefore stays
outside the block's outline (Density and fill).

Fill adds capacitance to the wires beside it, which sign-off's extraction does not see,
since it reads the database. Its timing, slew, power, drop and EM figures for release 1.3
are those of the unfilled layout. We judged the filled layout with an extraction of our
own that reads the fill back from the GDS and ties it to ``VSS``, the worst case for
setup, transitions and power, and bounded hold by the smaller of that and the unfilled
figure. The parasitics in the hand-off (``LEVEL_CORNER.spef``) and the sector's timing
models come from that extraction. The top's own timing models are those of release 1.2,
without its fill. The chip's timing of the block should read the hand-off's SPEF files.

Release 1.4
-----------

Release 1.4 ships release 1.3's layouts, databases and views unchanged, with three
analyses that sign-off does not make: crosstalk delay, glitch noise and the EM of the
signal and clock wires (Implementation, Signal integrity and signal EM). Signal EM is met
with room at both levels. Crosstalk and glitch noise miss their targets on many nets, at
both levels and flat, and a metal-only change did not close them (``runs/release_1_4.rst``).
The misses are listed in ``signoff/pending`` with their figures, and each level's hand-off
holds them in ``LEVEL_si.rpt``.

The cause is the same at both levels. Coupling is 26% of the sector's net capacitance and
35% of the top's, and half or more of it on one net in ten, many of them long nets driven
by ``x1`` and ``x2`` cells. Under the switch-factor bound such a net's load grows by up to
twice its coupling, and held by such a driver it takes a glitch close to its share of
coupled charge. Rerouting the worst victims at twice the spacing in the sector cut their
late load by half where the router found room, but left every target missed, and the
spare cells are too few and too weak to take over the drivers. Closing crosstalk and
noise needs drivers, repeaters and spacing chosen at placement and routing, in a release
that may change cells.

Crosstalk and noise at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes its supply and some signals on TopMetal2, the kit's top layer, so no wire
of the chip runs over the block. The block's analyses therefore assume:

- Each input is held and driven as sign-off's port budgets give it (``sg13g2_buf_4``), and
  the chip's wire to it adds no glitch of its own. The block's receivers allow half their
  immunity, 0.23 V at the least, on ``clk``, ``reg_clk``, ``rst_n`` and ``reg_rst_n``, and
  0.45 V on every other input. The chip's own coupling onto a port must stay within that,
  less what the block's inner wire already adds, since the block's check counts only its
  own wires.
- The top's 180 outputs carry a glitch of up to 0.75 V (``reg_rdata[10]``) at the port
  from the block's own coupling, which the chip's receivers must tolerate or filter. No
  receiver outside the block was judged.
- The port budgets of the block's paths hold with crosstalk only as far as the block's
  own paths do, which the listed misses do not.

Monitor keep-out as an aggressor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 532 nets of the block over the monitor keep-out are aggressors for the monitor's own
wiring on Metal1 to Metal4 below them, and the monitor's wiring is one for them. They run
on Metal5 (532 nets), TopMetal1 (325) and TopMetal2 (25), most of them across the whole
square. Two are clock nets of ``clk`` on Metal5: the root net ``clknet_0_clk_root33029``,
with transitions of 27 to 84 ps at fast and 97 to 145 ps at slow, and the leaf net
``clknet_leaf_14_clk_root33029``, 27 to 53 ps at fast. The data nets switch in 17 ps at
the fastest and up to 1.0 ns at slow. ``halfbeak_mtp_keepout.txt`` in the top's hand-off
lists every net with its layers, length in the square and transitions (``make
keepout-aggressors``).

The block's timing over the square was judged with a grounded Metal4 plane under it. The
monitor's layout should shield its sensitive nodes from the block's Metal5 with a
grounded Metal4 plane or mesh of its own, which the block's timing already allows for, and
keep its own switching wires off Metal4 under the two clock nets.

Signal EM basis
~~~~~~~~~~~~~~~

The signal and clock wires were judged at the peak workload's activity, 1.25 times, at
1.32 V and the slow extraction, against 60% of the kit's direct-current limits, as the
supply metal is. The worst use is 19.6% on a signal wire and 42.3% on a clock via in the
sector, and 24.9% and 43.8% at the top, all on single-cut vias and single-width wires at
branches of the clock trees. The kit gives no RMS or peak limits, so those currents are
reported without a target. The kit's models hold no transistor ageing, so no derate for
fifteen years at 125 C is applied to timing or drive, and the chip's ageing margin must
come from elsewhere.

Release 1.5
-----------

Release 1.5 draws the sector's fill clear of the top's own metal (Implementation, Fill,
Keep-outs) and changes nothing else. The sector's abstract leaves TopMetal1 open, and the
top routes TopMetal1 wires of 73 nets over ``u_sector0`` and ``u_sector1`` and ends straps a
few um from the sectors' edges. The sector's fill now keeps the kit's spacing from every
shape of the top, on every metal layer, within 10 um of each of the four copies, so no fill
of either level touches or comes within the fill spacing of the other level's metal, and
no fill box joins two nets. The databases, netlists, pins, abstracts and constraints are
still release 1.2's; the sector's GDS differs from release 1.3's in its TopMetal1 fill
alone, and the top's GDS in the sector's cell alone. The sector's timing models and the
hand-off's SPEF files come from the extraction with the new fill.

The top's DRC and LVS in sign-off take the sector as a black box and measure its drawn
metal, not its fill. The merged top GDS is therefore checked by the kit's main and extra
decks read flat, with every sector's fill, and by a check for fill that touches drawn metal
(Verification, ``check-drc-flat-top``). The chip's own checks should read the block's GDS
the same way, flat or with the sector's fill, at least on TopMetal1, which the top routes
over the sectors, and along the sectors' edges. The kit's SRAM layout carries 16 off-grid
Metal1 pin markers of its own (rule ``metal1_pin_Offgrid``), which the project does not
change.

Placement
---------

The block is laid out for placement in R0. Its abstract has no ``SYMMETRY`` statement,
and the pin sides below hold only in R0. The block uses every layer up to TopMetal2, and
its abstract obstructs all seven routing layers over the whole die, so no chip wire
crosses it.

.. list-table:: Outline (layout of ``clean_release_1_1_2``, kept from release 1.0)
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Value
   * - Die
     - 3102.72 x 2506.14 um (7.776 mm2)
   * - Core
     - 2682.24 x 2324.70 um, lower-left corner at (210.24, 90.72)
   * - Supply ring
     - between the core and the die edge, with the outer rails 10.24 um inside the west and east die edges and 10.72 um inside the north and south ones
   * - Sectors, 1320.96 x 831.60 um each
     - ``u_sector0`` at (210.24, 90.72) and ``u_sector1`` at (1571.20, 90.72) in R0, ``u_sector2`` at (210.24, 1583.82) and ``u_sector3`` at (1571.20, 1583.82) in MX
   * - Layers
     - Metal1 to TopMetal2 at the top, Metal1 to Metal5 and TopMetal1 in the sectors

.. list-table:: Pin sides (layout of ``clean_release_1_1_2``, kept from release 1.0)
   :header-rows: 1
   :widths: 10 12 26 40 12

   * - Edge
     - Layer
     - Span along the edge
     - Ports
     - Pins
   * - west
     - Metal3
     - y 933.12 to 1573.44
     - ``link_inner_*``, ``link_middle_*``, ``link_outer_*``, ``link_bcr``
     - 388
   * - east
     - Metal3
     - y 1008.00 to 1468.80
     - ``cand_valid``, ``cand_first``, ``cand_data``
     - 130
   * - south
     - Metal2
     - x 1311.24 to 1790.88
     - ``clk`` (at x 1551.06), ``rst_n``, ``reg_clk`` (at x 1336.44), ``reg_rst_n``, ``reg_*``, ``scan_*``
     - 123
   * - north
     -
     -
     - none (supply taps only)
     - 0

Pins are 0.72 x 0.20 um on Metal3 and 0.20 x 0.72 um on Metal2, and ``clk`` is 0.30 x
1.00 um. The pin placer chose the order within each side, so the bits are not in index
order along an edge. The abstract gives each pin's antenna areas.

The exact order is in the pin order file that ``make handoff`` writes for each level
(``build/handoff/halfbeak_mtp/halfbeak_mtp.pins`` and
``build/handoff/mtp_sector/mtp_sector.pins``, by ``scripts/pin_order.tcl`` from the final
database). It has one line a signal pin, grouped by edge and ordered along it (west to
east on the north and south edges, south to north on the west and east ones), with the
direction, layer and centre of each pin.

The ECO kept the outline and every pin. Compared with the DEFs of release 1.0, the DEF of
``clean_release_1_1_2`` has the same die, the same sector places and orientations and the
same shape and place for each of the 643 pins (measured), and the DEF of
``sector_eco_signoff_3`` the same for each of the sector's pins. The pin order files are
therefore those of release 1.0.

Supply
------

The ring has TopMetal1 rails of 90 um on the west and east sides and TopMetal2 rails of
30 um on the north and south sides, with ``VDD`` outside and ``VSS`` inside
(Implementation, Power grid). The abstract's supply pins are the TopMetal2 ring rails
and straps. Supply enters at six taps a rail on the TopMetal2 rails, three on the north
edge and three on the south, in line with the west ring side, the centre channel and the
east ring side. The sign-off IR analysis puts an ideal source on a 30 x 30 um square of
the rail centred on each tap and on nowhere else, so the chip's connections from the pad
ring must land on these squares. A tap moved along the rail changes the drop, which was
analysed for these points only.

.. list-table:: Supply taps on TopMetal2 and their current at peak (measured, ``clean_release_1_1_2``)
   :header-rows: 1

   * - Rail
     - Edge
     - y
     - x = 55.24 (VDD), 155.24 (VSS)
     - x = 1542.20 (VDD), 1560.20 (VSS)
     - x = 3047.48 (VDD), 2947.48 (VSS)
   * - ``VDD``
     - south
     - 25.72
     - 37.81 mA
     - 20.45 mA
     - 37.75 mA
   * - ``VDD``
     - north
     - 2480.42
     - 37.02 mA
     - 19.50 mA
     - 37.78 mA
   * - ``VSS``
     - south
     - 65.72
     - 38.44 mA
     - 19.14 mA
     - 38.38 mA
   * - ``VSS``
     - north
     - 2440.42
     - 37.61 mA
     - 18.38 mA
     - 38.38 mA

The tap currents were measured from the current files of the sign-off IR run, as the
current that leaves each source square. That is the current in every resistor that joins a
TopMetal2 node inside the square to any other node, a wire across the edge of the square
or a via down to TopMetal1. They add up to 190.3 mA a rail, the total below. The ECO left
the ring, the straps and the taps as they were, so the taps are those of release 1.0.
Together they carry 1.4 mA a rail more than at release 1.0's peak power of 226.7 mW.

.. list-table:: Power and current at peak
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Power at peak, typical corner (1.20 V, 25 C), workload run's sustained window
     - 228.4 mW
     - ``clean_release_1_1_2``
   * - of which each sector
     - 46.07 mW
     - ``sector_eco_signoff_3``
   * - Current a rail at peak, at 1.20 V
     - 190.3 mA
     - ``clean_release_1_1_2``
   * - Current a rail at 1.25 times peak
     - 237.9 mA
     - ``clean_release_1_1_2``
   * - EM at 1.25 times peak, worst use of the derated limit (60% of the LEF DC limit), top
     - 66% (Metal1, in a cell pin), TopMetal1 30%, TopMetal2 12%, vias at most 24%
     - ``clean_release_1_1_2``, own EM check
   * - the same in a sector
     - 38% (Metal1, in a row rail), Metal4 and Metal5 4%, vias at most 7%
     - ``sector_eco_signoff_3``, own EM check

Note that the power figure is taken at the typical corner, not at slow (1.08 V, 125 C),
because the sign-off power check reads the typical corner. The IR analysis applies
1.20 V to that power. Peak is the sustained workload with every sector fed and every SRAM
read in every cycle. Its activity comes from a simulation without cell delays, so glitch
power is not included.

The top's EM is within the target of 80% that release 1.1 set itself, and so within the
requirements' limit. Its worst segment is Metal1 in the ``VSS`` stub of a
``sg13g2_nand4_1`` (``_26838_``) at (566.20, 1254.96), in the spine west of the keep-out,
at 0.394 mA/um against a derated limit of 0.6 mA/um. The worst places of release 1.0 (99%)
and of the ECO's layouts before its supply rail rule (91%) were stubs where the cells of
two rows meet across a rail, and the top's ECO now moves cells away from such places
(Implementation, Supply rails). At 1.25 times peak the worst segment thus has a third of
its derated limit to spare.

IR drop share
~~~~~~~~~~~~~

The requirements allow a static drop of 2% a rail at 1.25 times peak power, which is
1.6% at peak, and the levels share it because their drops add. The specification gives
1.0% at peak to the top and 0.6% to a sector (Implementation, Power grid). Those shares
add up to the whole 1.6%, so the specification leaves no share to the chip's supply
network between the pads and the taps. The measured drops are below the shares, and
what they leave is the most that the chip may add at the taps without the total going
over 2%. The top's drop on ``VDD`` fell from 0.787% in release 1.0 to 0.777%, so it meets
the ECO's own goal of no worse than release 1.0 (0.788%) as well as its share. Its worst
point is a link input cell (``input26219``, ``sg13g2_dlygate4sd2_1``) at the west edge,
the far end of the supply from the taps. With the sector's drop, which rose from 0.092% to
0.109%, the chip has 0.007% less in hand on ``VDD`` than in release 1.0.

.. list-table:: Static drop at peak, 1.20 V, ideal sources at the taps
   :header-rows: 1

   * - Part
     - ``VDD``
     - ``VSS``
     - Share at peak
     - Run
   * - top, from the taps
     - 0.777% (9.32 mV)
     - 0.714% (8.56 mV)
     - 1.0%
     - ``clean_release_1_1_2``
   * - sector, from its TopMetal1 pins
     - 0.109% (1.31 mV)
     - 0.102% (1.23 mV)
     - 0.6%
     - ``sector_eco_signoff_3``
   * - both levels, worst points added
     - 0.886%
     - 0.816%
     - 1.6%
     -
   * - left to the chip at peak
     - 0.714% (8.6 mV)
     - 0.784% (9.4 mV)
     - none
     -
   * - left to the chip at 1.25 times peak, of the 2%
     - 0.893% (10.7 mV)
     - 0.980% (11.8 mV)
     - none
     -

Adding the two worst points is pessimistic, because the top's worst points are not at a
sector pin. Both lie in the west end of the spine, ``VDD`` at (212.18, 1569.04) and
``VSS`` at (218.34, 1572.78).

Monitor keep-out
----------------

The keep-out is a square of 5% of the core, centred on the spine at 0.38 of the core
width, west of the centre channel (Implementation, Top floorplan). Corridors of about
50 um above and below it, up to the sectors, hold no rows.

.. list-table:: Keep-out (layout of ``clean_release_1_1_2``, kept from release 1.0)
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Value
   * - Corners
     - (950.16, 972.32) and (1508.40, 1530.56)
   * - Size
     - 558.24 x 558.24 um, 311,632 um2, 5.00% of the core
   * - Centre
     - (1229.28, 1251.44), at 0.380 of the core width
   * - Corridors
     - 50.00 um below (from y 922.32) and 53.26 um above (to y 1583.82)

The layout holds a placement blockage and routing obstructions on Metal1 to Metal4 over
the square, and no supply strap below TopMetal1 crosses it. The ECO left the blockage,
the obstructions, the rows and the supply grid exactly as release 1.0 had them, but
its new and rerouted signal wires cross the square above Metal4. What the final layout
leaves in the square was measured on the DEF of ``clean_release_1_1_2``, in an OpenROAD
session that clips every cell, row, supply shape, signal wire and via to the square.
The same session gives release 1.0's figures on the DEF of ``top_signoff_8``.

.. list-table:: Contents of the keep-out, by layer (measured)
   :header-rows: 1
   :widths: 20 45 35

   * - Layer
     - Inside the square, ``clean_release_1_1_2``
     - ``top_signoff_8`` (release 1.0)
   * - cells and rows
     - none
     - none
   * - Metal1 to Metal4, Via1 to Via4
     - nothing
     - nothing
   * - Metal5
     - signal wires of 533 nets (53,209 um2, 17% of the square)
     - 524 nets (51,966 um2)
   * - TopVia1
     - 1,886 signal vias
     - 1,651
   * - TopMetal1
     - the spine's supply straps (81,235 um2) and signal wires of 326 nets (27,707 um2)
     - the same straps, 298 nets (30,649 um2)
   * - TopVia2
     - 127 supply vias and 47 signal vias
     - 127 and 28
   * - TopMetal2
     - supply straps (127,413 um2) and signal wires of 25 nets (4,779 um2)
     - the same straps, 16 nets (4,239 um2)

So the monitor has Metal1 to Metal4 of the square to itself, and Metal5 and above belong
to the block. The block reserves no path into the square on Metal1 to Metal4, because the
corridors and the spine around it carry the block's own wires on Metal2 to Metal4. The
abstract also obstructs every layer over the whole die, the keep-out included. How the
monitor's quiet supply and its signals reach it is not settled yet, and the abstract
needs an opening at the keep-out before the chip's tools can place the monitor there.

Density and fill
----------------

The block is handed over filled. Each level's GDS holds its own fill inside its outline, as
loose boxes on the kit's fill datatype (22) in its own top cell: the sector's in the
sector's GDS and the top's in the top cell, outside the sector instances (Implementation,
Fill). The chip's fill therefore stays outside the block's outline. Every fill box keeps
0.6 um inside the outline, so a chip fill box placed 0.42 um or more outside it keeps the
kit's space to ours.

The kit's density deck judged the filled GDS of both levels in configurations of their own
(``signoff/mtp_sector_density.toml`` and ``signoff/halfbeak_mtp_density.toml`` with
``-D stage=fill``, run by ``make density`` with ``--only drc``), because a few rules stay
below their minimums (below), which would leave the release runs open. The kit's main rules
ran with them and found nothing in the fill. The release runs judge the same GDS files with
the main rules, and with the extra rules in the runs without ``--release``.

.. list-table:: Density rules on the filled GDS of release 1.5 (runs ``sector_density_fill_2`` and ``top_density_fill_2``)
   :header-rows: 1
   :widths: 12 12 16 8 26 26

   * - Rule
     - Layer
     - Bound
     - Limit
     - ``mtp_sector``
     - ``halfbeak_mtp``
   * - AFil.g, AFil.g1
     - Activ
     - global
     - 35 to 55%
     - 33.82%, **below** (listed)
     - 35.15%, met
   * - AFil.g2, AFil.g3
     - Activ
     - window
     - 25 to 65%
     - met, 33.9 to 34.3%
     - **3 of 42 below** (listed), highest 39.2%
   * - GFil.g
     - GatPoly
     - global
     - 15%
     - met, 24.37%
     - met, 18.49%
   * - M1.j to M5.j, M1.k to M5.k
     - Metal1 to Metal5
     - global
     - 35 to 60%
     - met, 35.74% (Metal2) to 47.53% (Metal5)
     - met, 39.73% (Metal3) to 47.04% (Metal5)
   * - M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k
     - Metal1 to Metal5
     - window
     - 25 to 75%
     - met, 32.0 to 48.1%
     - **1, 4, 4, 2 and 0 of 42 below** on Metal1 to Metal5 (listed), highest 54.7%
   * - TM1.c, TM1.d
     - TopMetal1
     - global
     - 25 to 70%
     - met, 25.75%
     - met, 42.29%
   * - TM2.c, TM2.d
     - TopMetal2
     - global
     - 25 to 70%
     - 0%, **below**, the top's layer (listed)
     - met, 46.20%
   * - LBE.i, Slt.i
     - LBE, Metal1 to TopMetal2
     - global, slits
     - 20%, 6%
     - met
     - met

A global rule bounds a layer's density over the whole layout and a window rule in every
800 x 800 um square, stepped by 400 um from the lower-left corner, with one more row and
column flush with the top and right edges (6 windows in the sector, 42 at the top). On the
chip the global rules count the whole die, so the block's own figure shows what it brings.

Every window that stays under its minimum lies round the monitor keep-out, which takes no
Activ or Metal1 to Metal4 fill: at the top, 3 on Activ and 11 on Metal1 to Metal4, all in
the windows with corners at (400 or 800, 800 or 1200) and (1200, 800). In eleven of them
the room that the fill plan leaves cannot reach 25% however densely it is filled, and in
three (Activ at (800, 1200), Metal2 at (400, 1200) and (800, 1200)) the densest fill of
that room would just reach it, so they are listed as missed (``runs/release_1_3.rst``). On
the chip the windows start from the die's corner, so the keep-out may fall whole into one
window as it does here. The monitor's own layout must bring Activ and Metal1 to Metal4 into
the keep-out, about 22% of it on Activ, or the window that holds it stays under 25%. The
sector's global Activ (33.82%) cannot reach 35% either, since Activ fill may go only where
no cell stands. These and the sector's TopMetal2, which is the top's layer, are global
figures that only the die's count decides.

The chip's fill adds nothing inside the block's outline. Around it, the block's own figures
leave it nothing to make up: the block's global densities meet every minimum but Activ in
the sector and TopMetal2 in the sector, which the top's figures cover, and no window of the
block is over a maximum.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off extracts the database, which holds no fill, so its timing, slew, power, drop and
EM figures for release 1.3 are those of the unfilled layout, the same as release 1.2's
(``fill-extraction`` in ``signoff/pending``). Written into a copy of the database on
``VSS``, the fill reaches sign-off's extraction, which then gives setup +0.900 ns in the
sector and +1.505 ns at the top (``runs/tool_probes.rst``), but that copy is not the
layout and fails sign-off's grid check. Our own checks extract each level again with
its fill tied to ``VSS`` and time both modes at slow, typical and fast, each level and flat
(Verification). With the fill of release 1.5, setup at slow is +0.901 ns in the sector,
+1.433 ns at the top and +0.901 ns flat, hold at fast +0.0982, +0.1015 and +0.020 ns, the
worst data transition 0.670 and 0.718 ns at slow and 0.367 and 0.399 ns at fast, and the
worst clock-path slew 164.4 and 179.2 ps at slow and 95.9 and 100.1 ps at fast. Power at
peak rises by 0.76% and 0.90%, and so do the static drop (0.110% and 0.784%) and EM (38.6% and
66.2% of the derated limit). The chip's timing of the block should read the hand-off's
SPEF files, which come from that extraction, and our fill must not be extracted a second
time.

Strip and refill
~~~~~~~~~~~~~~~~

A metal-only change with the spares of release 1.2 is routed on the database, which holds no
fill, so its tracks are clear. Its GDS must then be filled again on the layers that the
change's wires and vias use. ``flow/fill/strip.py`` takes the fill of those layers off the
released GDS and carries the rest of the fill over onto the changed database's new stream
(``--onto``), and ``flow/fill/fill.py --layers`` draws those layers again on it, with the
level's settings and a guard list written again from the changed layout by
``flow/fill/protect.tcl``. The other layers keep their fill. A changed sector is filled
before the top is streamed, since the top's GDS takes the sector's cells whole. The sector's
fill keeps clear of the top's own metal over and near its copies (Release 1.5), so it reads
the top's GDS before fill, its database and its guard list, and a change to the top's metal
within 10 um of a sector is followed by the sector's fill of those layers, then the top's.
The density
run and the checks with fill (``make density``, ``check-fill-timing-*`` and
``check-fill-power-*``) then judge the result again. For a change in the sector on Metal2
to Metal4 (with the Python that has KLayout's module, in ``flow/fill``)::

    strip.py mtp_sector.gds stripped.gds Metal2 Metal3 Metal4 --onto changed_stream.gds
    fill.py stripped.gds changed.def refilled.gds --settings mtp_sector.json \
        --tech-lef sg13g2_tech.lef --protect protect.txt --report fill.json \
        --layers Metal2 Metal3 Metal4 \
        --parent-gds top.gds --parent-def top.def --parent-protect top_protect.txt

Stripping Metal2 and TopMetal1 of release 1.5's sector and drawing them again this way, with
the top's files, gave the same fill boxes as the release, layer by layer.

Clocks
------

``clk`` enters on the south edge at x 1551.06, on the centre line of the centre channel.
The pin drives a ``sg13g2_buf_16`` in a row kept for the two clock pin buffers at the foot
of the channel (``clock_pin_row``, Implementation, Top floorplan), and that buffer drives
the trunk up the channel to the root buffer in the spine, about 850 um north. The trunk
from the pin through the pin buffer, the root buffer and three further buffer levels to
the four sector clock pins (ten nets) is routed with the non-default rule
``clock_trunk``, at twice the kit's minimum width and spacing (0.40 and 0.42 um on Metal2
to Metal5). In each sector the trunk from its pin to its first buffer level is routed the
same way. The top's 5,505 core clock registers hang off the same root, balanced to the
clock latency of the sector's timing view (Implementation, Clocks). ``reg_clk`` enters on
the south edge at x 1336.44 and drives the second ``sg13g2_buf_16`` of that row, which
feeds its own small tree in the register block for its 89 registers.

The ECO held every cell and net of both clock trees, so the trees, the trunks and the
register counts are those of release 1.0. The chip's clock driver at each pin therefore
sees only the input of the pin buffer and the wire to it. We measured that load on the
layout of ``clean_release_1_1_2`` in an OpenROAD timing session (``report_net`` on the
run's DEF and the SPEF of each corner). It is the wire's capacitance from the sign-off
extraction and the buffer's input capacitance from the kit's Liberty of the corner,
taken at the larger of rise and fall. The ``reg_clk`` pin has more wire than ``clk``,
because the pin placer put it 220 um west of its buffer, where the ``clk`` pin is fixed
beside its own. The same session on release 1.0's layout, with OpenROAD's extraction of
its DEF, gives the same ``clk`` load but 2.0 fF less ``reg_clk`` wire at slow (30.8 fF).
The ``reg_clk`` wire is routed exactly as in release 1.0, so the difference comes from
the shapes that the ECO changed beside it.

.. list-table:: Load of the clock pins (measured, ``clean_release_1_1_2``), fF
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk``, total
     - 27.0
     - 26.9
     - 27.1
   * - ``clk``, of which wire
     - 10.7
     - 9.6
     - 8.4
   * - ``reg_clk``, total
     - 49.0
     - 46.6
     - 44.4
   * - ``reg_clk``, of which wire
     - 32.8
     - 29.3
     - 25.7

The constraints of both modes and both levels limit the transition at every pin of the
clock network to 225 ps at slow, 150 ps at typical and 105 ps at fast (Implementation,
Clocks, derives them). The limit holds at the clock pins too, so the chip's driver must
deliver ``clk`` and ``reg_clk`` within it. With the ``sg13g2_buf_4`` and 20 fF that the
constraints put on each pin, the transition at the pin buffers is 95 ps (``clk``) and
130 ps (``reg_clk``) at slow (measured). Inside the block, the own clock slew check
(Verification, Clock slew) finds at most 179 ps at slow, 124 ps at typical and 99 ps at
fast at the top, and 168, 115 and 95 ps in the sector, in both modes, with no pin over
the limit (``clean_release_1_1_2`` and ``sector_eco_signoff_3``), against 178, 122 and
98 ps and 166, 115 and 95 ps in release 1.0. The ECO kept every cell and net of the trees,
but its incremental routing moved parts of their wires while it routed the changed data
nets beside them, and the nets from the root buffers to the worst pins now carry 1.0% to
1.2% more capacitance at slow. Release 1.1 set itself the target of no worse than release
1.0, so the own check of that target fails at both levels and stands open in
``signoff/pending``. The margin to the limit is what the chip should use.

.. list-table:: Clock arrival after the pin, ns
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
     - Run
   * - ``clk`` at the top's registers, mean
     - 1.971
     - 1.262
     - 0.858
     - ``clean_release_1_1_2``
   * - ``clk`` at the top's registers, earliest to latest
     - 1.847 to 2.067
     - 1.180 to 1.318
     - 0.803 to 0.892
     - ``clean_release_1_1_2``
   * - ``clk`` skew among the top's registers
     - 0.220
     - 0.138
     - 0.089
     - ``clean_release_1_1_2``
   * - ``clk`` at the four sector clock pins
     - 0.921 to 0.974
     - 0.601 to 0.631
     - 0.418 to 0.434
     - measured on ``clean_release_1_1_2``
   * - ``clk`` from a sector pin to its registers, mean
     - 0.956
     - 0.609
     - 0.414
     - ``sector_eco_signoff_3``
   * - ``clk`` from a sector pin to its registers, earliest to latest
     - 0.906 to 1.033
     - 0.575 to 0.674
     - 0.385 to 0.470
     - ``sector_eco_signoff_3``
   * - ``reg_clk`` at its registers, earliest to latest (mean)
     - 0.990 to 1.000 (0.994)
     - 0.629 to 0.637 (0.633)
     - 0.414 to 0.421 (0.417)
     - ``clean_release_1_1_2``

These arrivals are taken as the sign-off takes them, with a ``sg13g2_buf_4`` driving the
pin, 20 fF on it and no on-chip variation derate. The sector pin arrivals were measured in
the same OpenROAD session as the pin loads, under the same conditions, and that session
gives the sign-off's arrival at every top register to 0.01 ps at all three corners. The
sector's figures were read from the timing files of ``sector_eco_signoff_3``. A sector
register thus sees the clock about 1.90 ns after the pin at slow, within the spread of the
top's own registers. Against release 1.0, measured in the same way on its DEF with
OpenROAD's extraction, the ECO moved the mean ``clk`` arrival of the top's registers by
under 1 ps and the sector pins by at most 1.4 ps at every corner. Single top registers
moved by up to 14 ps, and the ``reg_clk`` registers arrive 3 to 13 ps later. The Liberty
views give the insertion delay of ``clk`` and ``reg_clk`` as minimum and maximum clock
tree path arcs, for the chip's clock tree to balance against.

Port budgets
------------

Every functional port is registered inside the block. The link inputs go straight into
capture registers at the west edge, and the candidate words leave straight from the
output register at the east edge. The constraints count each budget from the clock edge
as the block's registers see it, not from the ``clk`` pin. Every input and output delay
refers to the register clock pin nearest the mean arrival of its clock
(``-reference_pin`` in the resolved constraints), which is 1.971 ns after the pin at
slow in ``clean_release_1_1_2``. A chip clock tree that delivers the edge to the
neighbouring blocks' registers at the same time as to ours therefore sees the budgets
below as plain input and output delays. The Liberty views state the same constraints at
the pins, with the insertion delay included.

Every port was timed with a ``sg13g2_buf_4`` driving it and 20 fF of load, since its
neighbours are other blocks of the ASIC. The chip must check its own drivers and loads
with the Liberty views.

.. list-table:: Functional mode budgets and worst slack (``clean_release_1_1_2``)
   :header-rows: 1
   :widths: 30 10 24 18 18

   * - Ports
     - Clock
     - Budget, max and min
     - Setup slack at slow
     - Hold slack at fast
   * - ``link_*`` inputs (388)
     - ``clk``
     - input 3.7 and 0.0 ns
     - +2.405 ns
     - +0.103 ns
   * - ``cand_*`` outputs (130)
     - ``clk``
     - output 3.3 and 0.0 ns
     - +3.806 ns
     - +0.250 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 25.0 and 0.0 ns
     - +22.001 ns
     - +0.196 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 25.0 and 0.0 ns
     - +21.886 ns
     - +0.358 ns
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 8.316 ns to the first synchronizer stage
     - +4.892 and +6.176 ns
     - not checked

The link inputs have the smallest margin of the block, 0.103 ns of hold at fast, since
the top's ECO repairs hold with 0.1 ns in hand. Their minimum input delay is zero, so
link data must not change more than 0.103 ns before the clock edge reaches our
registers. Across the hierarchy, with both levels' netlists and parasitics, the sectors'
registers count in the mean that the budgets start from, and at fast the budgets'
reference edge comes 65 ps earlier (0.750 ns against the sign-off's 0.815 ns in the
link inputs' hold paths). The own flat timing check (Verification, Flat timing) then
gives the link inputs +0.020 ns of hold at fast, and a chip analysis of the whole
hierarchy should expect a figure near that. The sign-off clocks check finds the clock
arrivals of the port registers within 0.095 ns of their mean at slow (534 ``clk`` port
registers), and within 0.006 ns for ``reg_clk`` (84).

Inside the block ``clk`` and ``reg_clk`` meet only in the register port's four-phase
handshake, which is bounded by one core period and has no hold check (Implementation,
Timing budgets). The chip must treat the two clocks as asynchronous. The top's Liberty
views leave those bounded paths out.

Resets
------

Both reset pins are asynchronous and active low. Each is asserted and released through a
synchronizer inside the block, so the chip needs no timing between a reset edge and
either clock. The clock of the domain must run for the whole minimum length.

.. list-table:: Resets (Specification, Resets)
   :header-rows: 1
   :widths: 12 22 33 33

   * - Pin
     - Minimum length
     - What it clears
     - Applied alone
   * - ``rst_n``
     - 24 ``clk`` cycles, with ``clk`` running
     - every core register, the pipelines, the sorter, the window table and the counters, but not the SRAM contents
     - Links are ignored until the next ``link_bcr`` and the candidate outputs are low. An open register request is carried out once after the reset, unless the core had made the access already. Its ``reg_ack`` can then still come early in the reset (Interface, Register port).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - the register side of the port crossing
     - The open request ends without an acknowledge, an access that the core has started completes, and a new request is taken once the core's acknowledge is low.

The resets need no order. Either may be applied alone, in mid-traffic or in any cycle of a
register transfer, and both may be applied together (top bench runs ``reset_traffic``,
``reset_core`` and ``reset_reg``, passed on the top's final netlist from all ones and
three random starts in ``clean_release_1_1_2``). The top's registers are in reset from the
second ``clk`` edge after ``rst_n`` falls to the second edge after it rises, and the
sectors follow two cycles later. ``scan_mode`` must be held low in function, because with
it high the internal resets follow the pins directly.

Register port and BIST
----------------------

The register port is a request and acknowledge handshake on ``reg_clk`` (Interface,
Register port). The master holds ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` until it samples ``reg_ack`` high, which lasts one cycle with
``reg_rdata``, then keeps ``reg_req`` low for at least one cycle. The register side gives
no acknowledge while it is in reset. A core reset can still let through the acknowledge
of an access that the core had made, so software writes its windows and registers again
after every core reset (Interface, Register port).

Table words have no reset and the SRAM contents are unknown at power-up, so the tables
are loaded after BIST, which leaves every word at zero. A start-up sequence after both
resets is:

#. Write 1 to ``BIST_CTRL`` of each sector. The four sectors may run at once, each
   testing its four banks in parallel for 5,126 core cycles (42.6 us).
#. Read ``BIST_STATUS`` of each sector until ``done`` is set, and check ``fail`` and
   the failing bank mask.
#. Write the coefficient tables, ``CHORD`` and the road windows.
#. Give ``link_bcr``. Triplets that arrive while BIST runs are dropped and counted in
   ``DROPS``.

.. list-table:: Registers used at start-up, for sector ``s`` from 0 to 3 (Interface, Sector address space)
   :header-rows: 1
   :widths: 20 25 55

   * - Register
     - ``reg_addr``
     - Use
   * - ``BIST_CTRL``
     - 0x8801 + 0x1000 s
     - write bit 0 = 1 to start
   * - ``BIST_STATUS``
     - 0x8802 + 0x1000 s
     - bit 0 busy, bit 1 done, bit 2 fail, bits 7:4 failing banks
   * - table word
     - 0x8000 + 0x1000 s + a
     - 2,048 coefficients a sector, ``a`` = 0x000 to 0x7FF
   * - ``CHORD``
     - 0x8800 + 0x1000 s
     - inner chord weight
   * - ``DROPS``
     - 0x8803 + 0x1000 s
     - dropped triplets
   * - ``WINDOW[road]``
     - 0x0000 to 0x003F
     - road windows

On the top's final netlist, the top bench run ``bist_coeff`` starts BIST in all four
sectors under full traffic, reads back 5,126 drops in each and then a coefficient written
to each of the 16 SRAMs, and two ``bist_fault`` runs find an injected SRAM fault and an
address alias, each from all ones and three random starts (``clean_release_1_1_2``). In
these runs sign-off simulates the sectors as RTL under the top's netlist. The sector's
own netlist is simulated in the sector's sign-off, where the sector bench runs ``bist``
and five ``bist_fault`` runs pass from the same four starts (``sector_eco_signoff_3``).
The own check ``check-bist-top`` runs ``bist_coeff`` and both ``bist_fault`` runs once
more on the top's final netlist with the sector's final netlist under it, each from all
ones and three random starts, and all twelve runs pass on the netlists of
``clean_release_1_1_2`` and ``sector_eco_signoff_3``.

Scan
----

Both levels have full scan. ``scan_en`` is the shift enable and the test enable of every
clock gate, and ``scan_mode`` makes the internal resets follow the reset pins. In shift
both are high and both clocks run at 25 MHz (40 ns), and the tester changes the resets
only while the clocks are still. In function both must be held low.

.. list-table:: Scan chains (own scan check on the final netlists of ``clean_release_1_1_2`` and ``sector_eco_signoff_3``)
   :header-rows: 1
   :widths: 12 12 26 16 34

   * - Chains
     - Clock
     - Pins
     - Length, flops
     - Path
   * - 0 to 15
     - ``clk``
     - ``scan_in[k]`` to ``scan_out[k]``
     - 885 to 887
     - a top segment, then chain ``k mod 4`` of sector ``k / 4`` (542, 542, 542 and 543 flops)
   * - 16
     - ``reg_clk``
     - ``scan_in[16]`` to ``scan_out[16]``
     - 86
     - the top's register clock flops

No chain crosses between the clocks. The scan inputs and outputs sit on the south edge
in two groups (x 1339.80 to 1352.40 and 1774.92 to 1790.88), with ``scan_mode`` at
x 1489.32 and ``scan_en`` at x 1716.96. The own scan check shifted random data through
every chain of the top's and the sector's final netlists together and found every bit
one chain length later (Verification, Scan shift). No test patterns are part of the
hand-off.

.. list-table:: Shift mode budgets and worst slack (``clean_release_1_1_2``)
   :header-rows: 1
   :widths: 30 10 24 18 18

   * - Ports
     - Clock
     - Budget, max and min
     - Setup slack at slow
     - Hold slack at fast
   * - ``scan_in[15:0]``
     - ``clk``
     - input 20.0 and 0.0 ns
     - +17.629 ns
     - +0.166 ns
   * - ``scan_out[15:0]``
     - ``clk``
     - output 20.0 and 0.0 ns
     - +17.517 ns
     - +0.479 ns
   * - ``scan_in[16]``
     - ``reg_clk``
     - input 20.0 and 0.0 ns
     - +18.366 ns
     - +0.247 ns
   * - ``scan_out[16]``
     - ``reg_clk``
     - output 20.0 and 0.0 ns
     - +18.345 ns
     - +0.374 ns
   * - whole block
     - both
     - every other port 20.0 ns each side, register port 25.0 ns
     - +3.256 ns
     - +0.103 ns

Views and corners
-----------------

``make handoff`` writes the views of each level into ``build/handoff/halfbeak_mtp/`` and
``build/handoff/mtp_sector/``. The top's GDS already contains the sector, and its netlist
instantiates ``mtp_sector``, so the sector's folder is needed for a flat netlist, LVS of
the whole block or flat timing.

.. list-table:: Hand-off views of each level (``LEVEL`` is ``halfbeak_mtp`` or ``mtp_sector``)
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Contents
   * - ``LEVEL.gds``
     - the final layout with its fill, the top's with the sector's GDS in it exactly as the sector's sign-off judged it
   * - ``LEVEL.lef``
     - the abstract, which for the top has its pins at the edges, its supply pins on the TopMetal2 ring rails and straps, and every layer obstructed over the die (the sector's leaves TopMetal1 open for the top's straps)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each written from its own corner alone and without the input driver (Implementation, Hand-off views), the sector's from its extraction with the fill and the top's without its fill
   * - ``LEVEL.v``
     - the netlist of the final database
   * - ``LEVEL.pins``
     - the pin order, every signal pin by edge, in order, with layer and position
   * - ``LEVEL_CORNER.spef``
     - parasitics with the fill at each extraction corner, ``slow_1p08V_125C`` (maximum RC), ``typ_1p20V_25C`` (nominal) and ``fast_1p32V_m40C`` (minimum RC), from the final database with the GDS fill tied to ``VSS``, extracted as sign-off extracts; the top's for its own nets and the sector's to be read under each sector instance
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - the source constraints of the functional and shift modes, unchanged from release 1.0
   * - ``LEVEL_eco.sdc``, ``LEVEL_shift_eco.sdc``
     - the data transition limit of release 1.1 for each mode, read after that mode's source constraints, as signed off
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) at each corner, both files of the mode together, as the timer resolves them on the sign-off run's layout and parasitics, for example ``halfbeak_mtp_func_slow_1p08V_125C.sdc``
   * - ``LEVEL_ir.rpt``, ``LEVEL_ir_VDD.png``, ``LEVEL_ir_VSS.png``
     - the worst static drop of each rail at peak and at 1.25 times peak, with its place, the power and the supply sources, and a map of the drop on each rail
   * - ``LEVEL_em.rpt``
     - the worst use of the derated EM limit on each supply layer and via layer, with its rail, place and current
   * - ``LEVEL_tests.rpt``
     - the BIST bench runs on the final netlist and the scan shift through every chain, with the sign-off's record of the files that it judged
   * - ``LEVEL_spares.txt``
     - every spare and tie cell (``spare_*``) with its cell, placement (x and y of its origin in um, orientation) and cluster
   * - ``README.txt``
     - the files of the folder, the commit at which they were written, and whether the working tree was clean

The resolved constraints are the reference for integration. In them every budget is a
plain input or output delay with its reference pin. The source constraints take the port
budgets from a Tcl file of the sign-off command, which places each budget at the mean
register clock arrival of the loaded corner, so they read only where that command is
installed.

At the top, the sign-off's netlist simulation runs the sectors as RTL under the top's
final netlist, so the sign-off's BIST results in ``halfbeak_mtp_tests.rpt`` come from
that mix. The same report also gives the own check's BIST runs on the top's and the
sectors' final netlists together. The sector's final netlist is simulated on its own in
the sector's sign-off run, whose results are in ``mtp_sector_tests.rpt``.

The kit's extraction rules are nominal only, and the maximum and minimum RC corners scale
their capacitance by 1.12 and 0.88 (sign-off corners check). The kit's fast SRAM timing
is characterised at -55 C, against -40 C for the standard cells, and the sector's fast
view includes it.

What sign-off covered
---------------------

The sign-off command judged each level of release 1.5 in full. On the top 32 checks passed
in ``top_fill_signoff_3``, ``top_fill_signoff_4`` and ``top_fill_release_2``, the release goals, the ``levels``
check on the sector's views of release 1.5 and the comparison with the recorded figures
among them, and on the sector 31 in ``sector_fill_signoff_3``, ``sector_fill_signoff_4``
and ``sector_fill_release_2``. The rest were not applicable. The project's own checks
(Verification) passed on the same layouts, except the clock slew against release 1.0's
figures (Clocks) and the top's spare distance in the repeater row under the keep-out
(Release 1.2), which are open in ``signoff/pending``, as are three limits of the command
that own checks stand in for (``fill-extraction``, ``frozen-release-1-2`` and
``drc-block-fill``). The own checks of signal EM and of the receivers' immunity pass, and
those of crosstalk and glitch noise are open (Release 1.4), as is the flat reading of the
kit's decks on the 16 off-grid pin markers inside the kit's SRAM layout (Release 1.5).

.. list-table:: Checks passed
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Checks
   * - function
     - benches on the RTL, the synthesized and the final netlists (at the top with the sectors as RTL), coverage, mutants, equivalence of the final netlist with the synthesized netlist and the RTL, structure, clock-domain crossings, size
   * - timing
     - setup, hold, recovery and removal in both modes at slow, typical and fast with extracted parasitics and 5% OCV, port budgets and port register skew, clock slew, slew, capacitance and fanout, constraints and exceptions
   * - layout
     - placement, macros, supply grid, routing, the router's antenna check, power, static IR drop, DRC with the kit's main and extra rules on the filled GDS, LVS on the filled GDS, and ports, pins, pin order, outline, logic, clock tree and placement unchanged from release 1.1 apart from the spares
   * - own checks
     - scan shift through every chain, four-state reset, flat timing across the hierarchy in both modes, EM of the supply wires and vias, clock-path slew at every clock network pin in both modes and at all three corners, the spare cells' mix, ties and count, BIST runs of the top bench on both final netlists, timing, slew and power with the fill at each level and flat, the database and GDS against release 1.2, and the kit's antenna deck in its stricter form on both final GDS files

The DRC of both levels in ``sector_fill_signoff_3`` and ``top_fill_signoff_3`` ran the
kit's main and extra rules (862 rules) on the filled GDS and found no marker. A run with ``--release`` leaves
the extra rules out, as the sign-off command does for a release of over 10,000 cells, so
on these GDS files they were judged in those two runs. The top's LVS compared 101,593
instances, 34,286 nets and 643 ports. The top's DRC and LVS take the sector as a black
box, which its own run checked, and the sector's take the kit's SRAM as a black box.

Not covered:

- Sign-off's timing, slew, power, drop and EM figures leave the fill out, since its
  extractor reads the database. The own checks with the fill stand in (Density and fill).
- The release configurations leave the kit's density rules out, since a few stay under
  their minimums (Density and fill). Configurations of their own ran them on the same
  GDS files, and no maximum rule is broken.
- Sign-off's DRC and LVS of the top measure the sector's drawn metal and not its fill. The
  kit's main and extra decks read the whole filled top GDS flat in an own check, with a
  check for fill that touches drawn metal, and find no fault of the fill; the 16 off-grid
  pin markers that they find lie inside the kit's SRAM layout (Release 1.5).
- Activ and GatPoly fill are not in the extraction with fill, which models the routing
  layers alone, and the sector's fill beside the top's wires over the sector (3 um or more
  from them on TopMetal1) is left out of the top's extraction, which sees the sector
  through its abstract.
- The kit's antenna deck in its stricter form, where a driver or diode protects a net only
  where it joins the net at or below the layer judged, ran on both final GDS files and
  found nothing. It runs beside sign-off's own antenna check, not in its place, since it
  does not judge the layers that a diode protects.
- IR drop is static, with ideal sources at the six taps, so no package, pad ring or
  dynamic drop is included.
- EM of the signal and clock wires is one of the project's own checks since release 1.4,
  against the kit's direct-current limits, for want of others.
- Crosstalk delay and glitch noise were judged by the project's own checks, which bound
  them statically, and miss on many nets (Release 1.4). No dynamic noise simulation was run.
- The top was timed with the sector's Liberty views. Flat timing of both netlists with
  both levels' parasitics is one of the project's own checks. On the final layouts it
  gives +0.927 ns of setup at slow and +0.020 ns of hold at fast in the functional mode,
  and +3.396 ns and +0.020 ns in shift.
