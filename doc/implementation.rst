Implementation
==============

Halfbeak-MTP is laid out in IHP SG13G2 as two levels. The sector partition
``mtp_sector`` is hardened once and placed four times in the top level
``halfbeak_mtp``. This document derives the main sizes and margins of both
floorplans, the clock and supply plans, and the timing budgets. The figures come
from the flow in ``flow/`` and the runs recorded in ``runs/``.

Size
----

The requirements estimate 17,000 cells for a sector and 12,000 for the top's own
logic. The first synthesis of the full RTL gives other numbers, so the planned
sizes are corrected to them. The design was neither padded nor cut.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Planned size now
     - Locked ceiling
   * - ``mtp_sector``
     - 17,000
     - 12,385 cells, 2,170 registers
     - 12,400
     - 34,000
   * - ``halfbeak_mtp`` (own logic, ``SORT_DEPTH`` = 12)
     - 12,000
     - 22,426 logic cells (24,439 with buffers and ties), 5,621 registers
     - 22,400
     - 24,000

The sector is smaller than estimated because its datapath is narrow (16-bit
coefficients, a 16 by 16 multiply per stage) and its 17 stages carry few side
signals. The top is larger because the road window table is 2,048 flip-flops
with four lane read ports and one register read port (about 6,700 cells of read
multiplexers), and the four input stages hold about 1,800 flip-flops. Each step
of four entries in the sorter depth adds about 1,750 to 2,800 cells to the top
(24,339 at 12, 27,168 at 16 and 30,664 at 24 in a first synthesis with the sector
as a black box), so it is set to 12, the depth nearest the estimate. The specification's
ranking rules make every depth send the same words.

Sector floorplan
----------------

The sector is a rectangle of 1.6 to 1 at 52% starting utilisation, where
utilisation is the standard-cell area of the scan netlist plus the SRAM area,
over the core area. With 235,876 um2 of cells (flip-flops counted as their scan
twins) and four SRAMs of 416.64 x 191.34 um (318,880 um2), the core is 1,066,800
um2. At 1.6 to 1 this gives 216 rows of 3.78 um and 2,722 sites of 0.48 um, so
the core is 1306.56 x 816.48 um. A margin of 15 sites and two rows makes the die
1320.96 x 831.60 um.

The spine edge is north. The four SRAMs form a block in the south-west corner,
flush with the core edges. The upper pair is placed R0 with its pins on its
bottom edge, and the lower pair MX with its pins on its top edge, so all four
pin edges face one channel between them. The channel is sized to a whole number
of rows, 92.16 um, and holds the address registers that drive the SRAM pins and
the registers that capture the read data. The block is 838.08 x 474.84 um. The
interpolation lies east of it, where the read data leaves the channel, the
sagitta and address logic north of it, and the reciprocal and candidate stages
in the north-east, next to the candidate pins.

.. list-table:: Sector pins (north edge, from west to east)
   :header-rows: 1

   * - Span of the die width
     - Ports
   * - 2% to 40%
     - ``trip_``
   * - 41% to 49%
     - ``rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
   * - 50%
     - ``clk``
   * - 51% to 59%
     - ``cfg_ack``, ``cfg_rdata``, ``scan_``
   * - 60% to 98%
     - ``cand_``

Signals route on Metal2 to Metal5. Metal1 carries the rails and cell pins, and
TopMetal1 carries only the supply.

Top floorplan
-------------

The four sectors stand in a 2 x 2 arrangement around a horizontal spine. South
sectors are placed R0 and north sectors MX, so every sector's pin edge faces
the spine, with its inputs at the west end and its outputs at the east end.

.. list-table:: Top instances
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_sector0``
     - south-west
     - R0
   * - ``u_sector1``
     - south-east
     - R0
   * - ``u_sector2``
     - north-west
     - MX
   * - ``u_sector3``
     - north-east
     - MX

The core width is two sector dies and the 40 um centre channel, 2682.24 um. The
keep-out for the process and temperature monitor is a square of 5% of the core
area, centred on the spine at 0.38 of the core width, with a corridor of 50 um
above and below it. Its side ``k`` and the spine height ``s`` depend on each
other (``k**2 = 0.05 x 2682.24 x (2 x 831.60 + s)`` and ``s = k + 100``), and a
few rounds of iteration settle them at a spine of 661.50 um (a whole number of
rows) and a keep-out of 558.24 um. The core is then 2682.24 x 2324.70 um.

The keep-out holds no cells (a placement blockage), no routing on Metal1 to
Metal4 (routing obstructions), and no straps below TopMetal1. Rows that touch it
are split at its sides, so that no Metal1 rail ends inside it. Signals cross it
on Metal5.

The spine is split into placement regions while global placement spreads the
logic, and the regions come out before the logic is legalised, so that the tree,
repair buffers and diodes stay beside the logic they serve. The west end, up to the
keep-out, holds the link capture registers, the window table with all five of its
read ports, the lanes of the west sectors, the read stage of the east lanes and
the core side of the register port, which reads and writes the table. Only the
lanes' spine registers and the handshake levels cross the keep-out, register to
register. East of the keep-out, the lanes of sector 1 run along the south side of
the spine and those of sector 3 along the north side, with the register side of
the register port and both reset synchronizers between them, where the centre
channel meets the spine. The sorter and the output registers take the last 800 um
of the east end. The corridors beside the keep-out and the centre channel have no
rows, so that they stay free for wires. The one exception is a row of two
``sg13g2_buf_16`` widths at the foot of the channel, which holds the buffers of the
``clk`` and ``reg_clk`` pins (Clocks).

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
   * - west, along the spine
     - ``link_``
   * - east, along the spine
     - ``cand_``
   * - south, within 240 um of the centre channel
     - ``clk`` (at the channel's centre line), ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_``, ``scan_``

The supply ring takes 90 um a rail of TopMetal1 on the west and east sides and
30 um a rail of TopMetal2 on the north and south sides, with a 10 um offset and a
10 um gap. The core sits 210.24 um from the west and east die edges and 90.72 um
from the north and south edges, which makes the die 3102.72 x 2506.14 um.

Clocks
------

The ``clk`` pin is at the middle of the south edge, on the centre line of the
centre channel. Its root buffer is in the spine next to the channel. The trunks
from the root to each sector's clock pin (the middle of its spine edge) are
routed at double width and spacing, and so is each sector's trunk from its pin
to its first buffer level. The top's own registers hang off the same root,
balanced to the clock latency that the sector views give. ``reg_clk`` has its
own small tree in the register block.

Every SRAM clock pin and its BIST clock pin take one gated core clock, which
must arrive no later than the clock of the registers that capture the read
data, because the read path leaves little of the cycle.

The constraints of both levels limit the slew at every pin of the clock network
(``set_max_transition -clock_path``). The sign-off command holds register clock pins
to 150 ps at the typical corner. We take that figure for the whole network and scale
it to the other corners by how much the trees' own buffers and inverters slow down.
For each of the 1,837 buffers and inverters in both trees as built, the kit's Liberty
gives its output transition at its load and at its typical input slew. The slow to
typical ratio has a median of 1.50 (1.25 to 1.57), and the fast to typical ratio a
median of 0.69 (0.65 to 0.81). This gives 225 ps at slow, 150 ps at typical and
105 ps at fast. Since the layout flow loads the slow and fast Liberty together and
sign-off loads one corner a session, the constraints pick the limit by the
standard-cell library that is loaded, the slow one first, and stop with an error if
none of the three is.

The limit is not met by the tree builder alone, so the flow builds the trees to it
in four ways:

- Each of the top's clock pins drives a ``sg13g2_buf_16`` in a row kept for them at
  the foot of the centre channel (``clock_pin_row``, two buffers wide, so that no other
  cell finds room in it). The buffer drives the double-width wire up the channel to
  the root in the spine. Without it the boundary's ``sg13g2_buf_4`` drove the 830 um
  to the root alone, and reached it at 268 ps at slow (``clk``) and 256 ps
  (``reg_clk``).
- The tree builder aims at 80 ps at the registers. Left to itself it takes the
  constraints' clock-path limit as its aim, and its inner nets then came out at the
  limit once routed.
- Every clock net that drives only cells of the tree, not registers or macros, is
  routed at the trunks' double width and spacing. In the sector the branch into the
  SRAM pin channel can enter it only from its open end, and ran 1,400 um where the
  tree builder had planned some 300; at single width its far end reached 243 ps at
  slow.
- After the tree, on the global routes and in the ECO on extracted wires, a clock
  buffer or inverter whose net reaches a pin beyond 0.18 ns, four fifths of the slow
  limit, is swapped for the next size of its family.

The table gives the worst slew before these changes, on the layouts of
``top_signoff_6`` and ``sector_signoff_5``, and on the final layouts of
``sector_signoff_7`` and ``top_signoff_8``, each read by the own clock slew check with
the sign-off extraction of its corner. Both modes give the same figures.

At the fast corner the final trees keep only 7% to 10% in hand. The scaling above
follows the cells, and the worst pins there are at the end of long wires, whose
delay falls less than a cell's from slow to fast.

.. list-table:: Worst clock network slew against the limit (ps)
   :header-rows: 1

   * - Corner
     - Limit
     - Sector before
     - Top before, pins to roots
     - Top before, below the roots
     - Sector, final
     - Top, final
   * - Slow
     - 225
     - 161
     - 268
     - 186
     - 166
     - 178
   * - Typical
     - 150
     - 105
     - 168
     - 120
     - 115
     - 122
   * - Fast
     - 105
     - 72
     - 109
     - 88
     - 95
     - 98

Power grid
----------

Supply enters at six taps a rail, three on the north edge and three on the
south, in line with the west ring side, the centre channel and the east ring
side.

.. list-table:: Supply taps (TopMetal2 ring, um)
   :header-rows: 1

   * - Rail
     - x
     - y south
     - y north
   * - VDD
     - 55.24, 1542.20, 3047.48
     - 25.72
     - 2480.42
   * - VSS
     - 155.24, 1560.20, 2947.48
     - 65.72
     - 2440.42

Inside a sector, Metal1 rails join TopMetal1 straps (2.2 um wide at a pitch of
75.6 um) through via stacks, and the straps are the sector's supply pins. Metal5
straps (2.2 um at 15.12 um) cross the SRAMs' upright Metal4 supply pins. At the
top, TopMetal2 straps 10 um wide at a pitch of 50 um run east to west over
everything and reach the sectors' TopMetal1 pins. Because the sectors own
TopMetal1 over their area, the top carries current north to south only on its
own TopMetal1: the ring sides, one strap pair that fills the centre channel, and
straps of 14 um in the spine. The sectors are blocked while the top's grid is
built, so no top TopMetal1 strap crosses them.

The kit's rule TM2.bR keeps TopMetal2 lines 5 um apart where one of them is wider
than 2.5 um and they run side by side for over 50 um (this document gave the width as
5 um; the kit's figure holds). The straps keep 15 um apart. The technology LEF
gives the router only the 2 um minimum spacing, and in the first full layout 27
signal wires on TopMetal2 ran 2 to 4 um beside a strap or a ring rail. Before
global routing the top therefore lays a TopMetal2 obstruction 2 to 3 um off each
side of every supply line wider than 2.5 um: with the router's 2 um spacing to it,
a signal wire keeps 5 um from the line, and no wire fits between the obstruction
and the line. A 15 um gap between straps keeps one track where a track lies 6 um
or more from both straps; the 10 um gap between the two rails of a ring side keeps
none. Without those tracks the antenna repair found no jumper for eight input
wires that climb to TopMetal1 from a port to a buffer in the spine, so the ECO
stage places a diode beside each gate that the antenna check still names.

The ring rails of TopMetal1 are 90 um wide, and the kit wants TopMetal1 wider than
30 um slit (Slt.c.TM1, one of its extra rules). Between the rows of vias to
TopMetal2, each rail is therefore three lines of 28 um with slits of 3 um; the via
rows, 10 um under each strap and 30 um at the corners, keep the full width, so that
every via stands on whole metal. The taps are found on the whole rails before the
slits are cut. The slits raise the static drop from 0.727% to 0.804% on VDD and from
0.702% to 0.765% on VSS (runs ``top_signoff_5`` and ``top_signoff_6``). On the
layout of release 1.0 it is 0.787% and 0.712% (``top_signoff_8``).

The requirements allow a static drop of 2% a rail at 1.25 times peak power,
which is 1.6% at peak. The top takes 1.0% and each sector 0.6%, since their drops
add. The sign-off analysis is made at peak. Scaled to 1.25 times peak, the top's
drop of release 1.0 is 0.984% on VDD and the sector's 0.141%, both still inside
their shares. Every supply wire and via is held to 60% of the technology LEF's DC limit
at 1.25 times peak current.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Reason
   * - ``link_`` inputs
     - 3.7 ns after the clock
     - the specification's; the links go straight into capture registers at the west edge
   * - ``cand_`` outputs
     - 3.3 ns before the clock
     - the specification's; the words leave straight from the output register at the east edge
   * - ``reg_`` ports
     - 25 ns each way on ``reg_clk``
     - half the 50 ns period on each side
   * - sector ports
     - 4.0 ns outside, both directions
     - every sector port is registered on both sides, so the period is split about evenly; the top's side carries the spine wire
   * - ``clk`` to ``reg_clk`` and back
     - at most one core period, as a bounded delay without hold
     - the four-phase handshake holds every crossing bus stable for more than two cycles of the receiving clock

Setup is timed at the slow corner (1.08 V, 125 C) with 250 ps of uncertainty and
5% on-chip variation, hold at the fast corner with 50 ps. Every top port is
driven by ``sg13g2_buf_4`` and loaded with 20 fF, since its neighbours are other
blocks of the ASIC.

Data transitions
----------------

Release 1.0 set no limit on data transitions, so sign-off held data nets only to
the Liberty's 2.507 ns, and the layout's repairs aimed at the kit's limit less
20%. At the top, the last gates of the window table's read multiplexer drove
400 to 850 um of wire at up to 1.8 ns, which cost both setup slack and supply EM
headroom. Release 1.1 adds a limit, in constraint files of each level and mode
that are read after the release's own (``constraints/LEVEL_eco.sdc`` and
``constraints/LEVEL_shift_eco.sdc``).

At the slow corner the limit is 0.80 ns. A tenth of the 8.316 ns period is
0.83 ns, and 0.80 ns also keeps well inside the range over which the kit
characterizes its cells: the delay and transition tables have input slews of
0.64, 1.26 and 2.51 ns at the top, and the flops' setup tables 0.52 and 1.26 ns,
so that a slew past 1.26 ns is read off a single interval up to 2.5 ns. The
limit is scaled to the other corners by how much the cells' own output
transitions change. For each of the 43,353 data-path cell outputs of both
levels' release 1.0 layouts, the kit's Liberty gives the output transition at
that output's own load and input slew (``scripts/data_slew_loads.tcl`` reads
them at the typical corner, ``scripts/data_slew_ratios.py`` looks them up in
each corner's tables).

.. list-table:: Output transition ratios of the data-path cells
   :header-rows: 1

   * - Ratio
     - Median
     - 10% to 90%
     - Range
   * - Slow to typical
     - 1.476
     - 1.330 to 1.592
     - 1.244 to 1.630
   * - Fast to typical
     - 0.734
     - 0.665 to 0.798
     - 0.641 to 0.883

This gives 0.80 ns at slow, 0.54 ns at typical and 0.40 ns at fast. As with the
clock-path limit, the constraints choose the value by the standard-cell Liberty
that is loaded, and ``timing.max_slew_ns`` in the sign-off configurations of
release 1.1 holds every net to it. The SRAM pins keep their own, tighter Liberty
limits (0.595 ns at slow), which release 1.0 already met.

Long wires change less than cells from corner to corner, so on a net whose delay
lies mostly in its wire the fast limit binds first. On release 1.0 such nets ran
at about 0.35 to 0.62 times their slow transition at fast.

.. list-table:: Data transitions of release 1.0 against the new limit (sign-off's electrical check)
   :header-rows: 1

   * - Corner
     - Limit (ns)
     - Sector, pins over
     - Sector, worst (ns)
     - Top, pins over
     - Top, worst (ns)
   * - Slow
     - 0.80
     - 661
     - 1.848
     - 3,495
     - 2.104
   * - Typical
     - 0.54
     - 512
     - 1.056
     - 2,132
     - 1.145
   * - Fast
     - 0.40
     - 337
     - 0.640
     - 961
     - 0.772


Margin ECO
----------

Release 1.1 brings both levels to the new limit, and the top's setup slack to
about a tenth of the period, by an ECO on the routed databases of release 1.0.
The RTL, constraints and layout scripts of release 1.0 are left as they are, so
``make`` still builds release 1.0 first. The ECO (``flow/eco.mk``,
``flow/eco/margin.tcl`` and each level's ``margin_eco.tcl`` and ``eco_final.tcl``)
then works in six rounds, and at the top a seventh for the supply rails (below), each a
session of its own that starts from the routed database of the round before:

.. list-table::
   :header-rows: 1

   * - Round
     - Corners
     - Work
   * - ``6_1_eco``
     - slow and fast
     - transition and capacitance repair with 20% in hand, setup repair aimed at
       +0.9 ns, hold repair aimed at +0.1 ns
   * - ``6_2_eco``
     - fast alone
     - transition repair against the fast limit, which binds long wires
   * - ``6_3_eco``
     - slow and fast
     - as the first round
   * - ``6_4_eco`` to ``6_6_eco``
     - slow and fast
     - only the nets still over the limit at some corner, each driven harder or
       split by a buffer halfway along its wire, then setup and hold repair as
       before; a round with no such net leaves the layout as it is
   * - ``6_7_eco``, top only
     - slow
     - cells moved clear of the supply stub crossings that carry the most rail current
       (Supply rails)

Each round is timed on parasitics that OpenROAD extracts from the DEF of the
layout it starts from, with the capacitance scaled by 1.12 at slow and 0.88 at
fast, as sign-off does. On release 1.0 this gave sign-off's figures within 2 ps
(top setup +0.150 against +0.152 ns) and the same 3,495 pins over the slow limit.
The layout tool's own extraction had given long nets a third of their resistance,
and with it the top's setup slack read 0.58 ns better than sign-off's.
``scan_mode`` is held by case analysis in both modes, so
the layout tool gives its nets no transition, while sign-off times them; at the
top that net reaches all four sectors and came out at 0.85 ns at slow. The
sessions that look for nets over the limit therefore lift the case analysis on it,
and so do the sector's repair rounds. The top's repair rounds keep it, because
without it they time paths through the scan multiplexers that the functional mode
holds still, and read the worst setup slack at 0.81 ns where sign-off reads
1.37 ns.

The nets that a round changes are judged on the router's estimate, which does not
see a wire that the detailed route takes far round. One net that the repair made
at the top runs 2.3 mm round the monitor keep-out between two cells 0.5 mm
apart, because the corridor south of the keep-out has no track left, and the
estimate saw nothing to repair. The last three rounds therefore read the nets
over the limit from a session for each corner. A net driven by a small buffer or
inverter gets the ``_8`` size of its driver. Any other net gets a ``sg13g2_buf_8``
at the point of its wire (taken every 5 um) that lies farthest from both its
driver and its farthest load, or beside its driver where that point lies over the
keep-out or a sector. Buffers split into the full corridor south of the keep-out
were legalized hundreds of um away, so sizing the driver comes first.

At the top, hold repair adds delay only at ends below its margin of 0.1 ns. Left
to pad ends that already met it, the rounds put 254 hold buffers, most of them on
the link inputs, which switch every cycle at the west edge, the far end of the
supply from the taps, and the static drop there rose from 0.787% to 0.859%
(``top_eco_signoff_1``). With delay only below the margin it came to 0.840%, and to
0.836% after the six margin rounds (``top_eco_signoff_3``), still over the ECO's goal of
no worse than release 1.0. The cause of the rest lay in sign-off's solver, as the next
section tells.

Supply rails
~~~~~~~~~~~~

A cell's supply pin is its rail, which lies on the row's rail, and one or more stubs
of 0.26 um Metal1 that run from the rail into the cell. Where a stub of a cell above a
rail and a stub of a cell below it overlap or touch in x, sign-off's static drop solver
joins the rail across that place only through the two stubs' corner nodes: the whole
rail current then runs through the stubs, and a fraction of a micron of rail reads some
ten ohms. The metal is one continuous rail. Such crossings are common (some 13,400 at
the top of release 1.0), and the solver's figures come from them in two ways:

- The worst static drop of ``top_eco_signoff_3`` sat at the west end of the rail at
  y = 1546.02 um, 0.58 mV above release 1.0's at the same pin, with the cells on that
  stretch of rail drawing the same power as before. The rise came from one place: a
  ``sg13g2_buf_2`` that the ECO had sized up and legalized 48 um away, whose two stubs
  crossed stubs of the row below, and through which the solver took 56 uA of the rail's
  current across 12 ohms. With that buffer one site away, the same solve gave 0.787%.
- The top's EM check reads the solver's wire currents. Its worst places in release 1.0
  and after the margin rounds (99% and 91%) were all such stubs, carrying the rail
  current of a crossing between cells of release 1.0.

The layout tool's own solver keeps each rail whole and shows neither (``tools/README.rst``).
The top's ECO therefore keeps its cells clear of crossings (``flow/eco/rails.tcl``), in
two steps:

- After each legalization of the margin rounds, a cell that the round added, resized or
  moved and that has a stub at a crossing moves to the nearest free place, in its row or
  up to three rows above or below and within 30 um along the row, where none of its stubs
  meets a stub across either rail. Of the 1,221 cells so placed over the four rounds that
  changed the layout, 1,174 moved; 47 had no such place and stayed.
- A seventh round, ``6_7_eco``, takes the wire currents of the grid after the margin rounds
  from OpenROAD's solver (``flow/eco/rail_currents.tcl``: cell powers at typical with the
  timer's default activity, sources at the floorplan's six taps a rail), ranks the
  crossings by the current through their stubs, and at each of the 82 that carry half of
  the largest current or more moves one cell clear, within 80 um and ten rows. 81 moves
  of 77 cells parted 81 of them; the 82nd place was a second one of a pair of cells that
  an earlier move had already parted. Cells held by ``dont_touch``, as the clock network is, stay. The moved
  cells' nets are routed again, with antenna repair, as in the other rounds.

On the final layout the top's static drop is 0.777% on ``VDD``, against release 1.0's
0.787%, and its EM check gives 66% of the derated limit, against the target of 80%
(``top_eco_signoff_5``). The moves cost 0.048 ns of setup at slow. The rail rule is the
top's alone: the sector met its drop and EM figures without it, and its layout is
unchanged.

Only sizes, buffers and cloned gates may change. The clock network's cells and
nets are held (``set_dont_touch``), setup repair swaps no pins and leaves out its
last steps, which may touch the clock tree, and the sign-off configurations of
release 1.1 check this against release 1.0 (``[frozen]`` with ports, pins, pin order,
outline, logic and clock tree kept). Before each legalization every cell that kept
its master and place is locked, so only new and resized cells move. The changed
nets are routed again incrementally, with fillers taken out first and put back
after, and antenna repair as in the layout's own ECO.

On the final layouts no data net is over the limit at any corner, setup at slow is
+0.929 ns in the sector, +1.556 ns at the top and +0.928 ns flat, and hold at fast is
+0.132, +0.103 and +0.020 ns (``sector_eco_signoff_3``, ``top_eco_signoff_5`` and the
flat timing check in ``clean_release_1_1_2``). Every target of the ECO is met but the
clock slew, which rose by up to 1.7 ps and stands open in ``signoff/pending``. The figures against release 1.0 are in
``runs/release_1_1.rst``.

Spare cells
-----------

Release 1.2 adds spare cells to both levels, so that a logic change found after the
base layers are fixed can be made in the metal layers alone. They go in as a stage
of ``make`` on the routed databases of release 1.1 (``flow/spares.mk``,
``flow/eco/spares.tcl`` and each level's ``spares.tcl`` and ``spares_final.tcl``),
which leave the RTL, constraints and scripts of releases 1.0 and 1.1 as they are.

Each cluster holds eleven spares, chosen from the gates that the netlists use most
and from what a small change needs: inverters and a buffer to mend polarity or drive,
the common two- and three-input gates, a multiplexer and an XOR for a changed
selection or parity, and two flip-flops for a changed register or an added
pipeline stage.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - A
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - 1
     - A, B
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - 1
     - A, B
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - A0, A1, S
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - A, B
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - A1, A2, B1
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - A1, A2, B1
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - A
   * - flip-flop, asynchronous reset, scan form (the design's register)
     - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD, SCE, CLK, RESET_B

The count is about 2% of each level's logic cells: 22 clusters (242 spares) for the
sector's 12,157 and 40 clusters (440) for the top's 22,197. The whole design holds
4 x 242 + 440 = 1,408 spares. They serve a later change, not the function, so every
size figure and table keeps them apart and counts the logic alone.

Every input of a spare is tied low by an ``sg13g2_tielo`` of its own cluster, at most
eight inputs a tie (the Liberty fanout limit), and every output is left open. A
flip-flop thus sits in reset with its clock, scan enable and scan data low: it holds
still, loads no clock tree, and is on no scan chain. A change that uses one takes
it onto a chain as well, or leaves it off and says so. The ties are placed after the
spares, one beside each group of up to eight inputs within 40 um, so a cluster has
four to six. The names share the prefix ``spare_``: ``spare_CC_KIND_I`` for a spare
of cluster ``CC``, ``spare_CC_tie_I`` for a tie and ``spare_CC_low_I`` for its net.
``make handoff`` lists every spare and tie with its cell, place and cluster.

Spread
~~~~~~

A spare must reach the logic that a change rewires within the data transition limit
of 0.80 ns at slow. The weakest driver of the mix is ``sg13g2_o21ai_1``, which reaches
0.80 ns at 45.4 fF with a 0.80 ns input transition (slow Liberty). Less a load pin of
about 3 fF, that leaves 42 fF of wire. The sign-off extraction of the sector of
release 1.1 gives 0.161 fF an um on the nets over 50 um at slow (its 1.12 scaling
included), so the driver reaches 263 um of wire. Routed two-pin nets there run 0.96
times their Manhattan distance at the median and 1.14 times at the 95th percentile,
which gives a bound of 230 um from a logic cell to the centre of its nearest cluster.
The wire's resistance adds some 20 ps at that length and is left out.

The cluster centres are chosen on the logic cells of the routed layout by a
farthest-point start and a minimax refinement (``scripts/spare_clusters.py``). The
logic likeliest to change counts more, so that its clusters stand closer: the
reciprocal, interpolation and BIST control in the sector (``u_recip``, ``u_interp``,
``u_bist``, weight 1.5), and at the top the ranking (``u_sorter``, ``u_sort4``), the
window table with its read multiplexers (``u_window_table``) and the register port and
core, which hold the BIST control (``u_reg_port``, ``u_reg_core``, weight 1.25). Only
registers keep their module's name, so a gate belongs to the module of its nearest
register. A centre stands on a logic cell with at least 100 um2 of free sites within
40 um.

A cluster's centre is the median of its spares' centres in x and in y, and the
distance is Manhattan, as the own check measures it:

.. list-table:: Distance from a logic cell to the nearest cluster centre, final layouts
   :header-rows: 1

   * - Level
     - Logic of the dense modules, max
     - Other logic, max
     - All logic, 90th percentile
     - Over 230 um
   * - ``mtp_sector``
     - 156.8 um
     - 206.4 um
     - 130.4 um
     - none
   * - ``halfbeak_mtp``
     - 186.5 um
     - 334.1 um (215.8 um outside the repeater row)
     - 138.2 um
     - 64 cells, all in the repeater row

At the top, 207 repeaters stand in the one row along the foot of the spine under the
monitor keep-out, between the keep-out's south corridor and the sectors. That row is
full (about 10 um2 free in each 100 um), and neither the corridor nor the keep-out may
hold a cell, so no cluster can stand within 230 um of the middle of the row. Those
cells count at 0.7 of the rest when the centres are chosen, so that they do not draw a
centre to a place with no room, and the 64 farthest of them stay over the bound. The
target is listed in ``signoff/pending``. A repeater there is buffering a wire that
passes the keep-out, so a change to it would take a buffer from the clusters at either
end of the row. The clock pins' input buffers at the foot of the centre channel, which
stand with the trunk where no spare may go, are left out of the distance.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The stage takes the fill cells out, places the spares of each cluster into free sites
nearest its centre, widest first, and fills again. No existing cell moves. A spare
keeps out of the macros and the monitor keep-out (neither has rows), 10 um clear of
the clock trunks' wires (the top's nets from the ``clk`` pin to each sector's pin, and
the sector's from its pin through the root buffer), 0.3 um clear of any signal wire's
Metal1 and Via1, and off the places where its supply stubs would meet a stub across a
rail, which the supply rail round of release 1.1 keeps clear (Supply rails). Each of its
input pins must also have a point that a Via1 can take, 0.4 um clear of any Metal2 over
it. A cell looks for a place within 12 rows and 60 um first, then twice that, then
without the stub rule, then four times the window. The sector places every cell in the
first window. In the top's spine gaps that take a 16.8 um flip-flop are scarce, so
flip-flops of 9 clusters stand 50 to 250 um from their centre, and three of them sit on
a stub crossing. The gates of the cluster at the east end of the repeater row stand 85
to 97 um from its centre, which is at the row's end.

The tie nets are then routed alone. A router on the whole database also moves
neighbouring wires and the clock trunks, whatever their wire type, so the routing runs
in a session of its own, read from the DEF, in which every other net is made a special
net with its wires as special wiring (``flow/eco/spares_route.tcl``). It routes the tie
nets on Metal2 to Metal4, and fails on any violation that is left. Their wiring is
then spliced into the placed DEF (``scripts/splice_nets.py``), which leaves every other
net's text as it was. Where the router finds a spare pin with no access point or walled
in, that cell is placed again clear of its place, for up to six tries: the sector routed
at the first, the top at the fourth, with seven cells moved.

.. list-table:: The spare stage, from sign-off's ``frozen`` check against release 1.1
   :header-rows: 1

   * - Level
     - Cells added
     - Moved, resized, removed
     - Nets routed
     - Tie wire
   * - ``mtp_sector``
     - 330 (242 spares, 88 ties)
     - 0, 0, 0
     - 88, the tie nets
     - 2,524 um
   * - ``halfbeak_mtp``
     - 610 (440 spares, 170 ties)
     - 0, 0, 0
     - 170, the tie nets
     - 5,333 um

The final database is read from the spliced DEF, checked for antennas and the spares'
supply pins, and written with its netlists and views as in release 1.1.

Fill
----

Release 1.3 fills both levels inside their own outlines, so that the block reaches the chip
with the density that the kit's rules ask for and its timing is judged with that fill in
place. The fill is a stage of ``make`` on release 1.2's final layouts (``flow/fill.mk``,
``flow/fill/fill.py`` with the settings of each level in ``flow/fill/LEVEL.json``, and
``flow/fill/protect.tcl``). It draws in the GDS alone, as loose boxes on the kit's fill
datatype (22) in each level's own top cell, and leaves the databases of release 1.2 as
they are. Fill in the database would count as rerouted nets in sign-off's ``frozen``
check, and sign-off's extraction drops it on a floating net of its own. On ``VSS`` it is
extracted, but sign-off's grid check then gives no verdict on ``VSS``
(``runs/tool_probes.rst``). The sector's fill lies in the sector's GDS, and
the top adds its own in its top cell, outside the four sector instances. The sector's fill
also keeps clear of the top's own metal over and near each of the four copies (Keep-outs),
as release 1.5 draws it. The same inputs give the same GDS, byte for byte.

Shapes
~~~~~~

Each layer is filled in passes, largest box first. A pass places its boxes on a grid
whose origin is chosen for each piece of free space, so that narrow channels between
wires still take a box, and each later pass fills what the earlier ones left. The box
sizes and spaces keep to the kit's fill rules, read from its DRC and density decks.

.. list-table:: Fill shapes
   :header-rows: 1
   :widths: 14 30 28 28

   * - Layer
     - Boxes (um), space between them
     - Kept from
     - Kit's rules
   * - Activ
     - 3.0 x 3.0 in the sector and 3.4 x 3.4 at the top, then 1.5 x 1.5, 1.0 apart
     - every cell's outline 1.1, Activ 0.6, GatPoly, Cont, NWell and nBuLay 1.1, the SRAMs and the monitor keep-out
     - width 1 to 5, space 0.42, to Activ 0.42, to Cont and GatPoly 1.1, to NWell 1.0
   * - GatPoly
     - 3.0 x 1.5, 1.0 apart
     - every cell's outline, Activ (its fill too), GatPoly, Cont, pSD and NWell 1.1
     - width 0.7 to 5, space 0.8, to Activ, GatPoly, Cont and pSD 1.1, to NWell 1.1
   * - Metal1 to Metal5
     - 4.0 x 4.0 1.0 apart, then 2.0 x 2.0, 1.0 x 3.0 bars along the layer's direction and 1.0 x 1.0, 0.6 apart in the sector and 0.5 (0.45 for the smallest) at the top
     - every drawn shape 0.6 in the sector and 0.5 at the top, clock and guarded nets 2.0 on the same layer and 1.0 on the layers next to it, signal pins 2.0, the SRAMs 1.0 on Metal1 to Metal4
     - width 1 to 5, space 0.42, to Metal 0.42
   * - TopMetal1
     - in the sector 10.0 x 10.0, 10.0 x 7.0, 7.0 x 10.0, 10.0 x 5.0, 5.0 x 10.0 and 5.0 x 5.0; at the top 8.0 x 8.0, then 5.0 x 5.0; 3.0 apart
     - every drawn shape 3.0, clock nets 4.0
     - width 5 to 10, space 3, to TopMetal1 3
   * - TopMetal2 (top only)
     - 8.0 x 8.0, then 5.0 x 5.0, 3.0 apart
     - every drawn shape 5.0 (TM2.bR), clock nets 6.0
     - width 5 to 10, space 3, to TopMetal2 3

Activ and GatPoly go only where no cell stands, since a device layer over a cell would
change its layout. The rows are closed with fill cells, so that leaves the rings round the
SRAMs and the core's margin in the sector (4.0% of its outline), and the channels, the
corridors and the margin at the top. Every box keeps 0.6 um inside the level's outline, so
that fill on both sides of a sector's edge is 1.2 um apart.

Keep-outs
~~~~~~~~~

- The monitor keep-out at the top takes no Activ, GatPoly or Metal1 to Metal4 fill,
  since the monitor's own layout uses those layers. Metal5 fill may cross it, as the
  top's Metal5 wires and a clock trunk already do, and keeps the clock nets' 2.0 um from
  every wire inside it.
- The SRAMs take no fill on Metal1 to Metal4, where their obstructions lie, and no Activ
  or GatPoly. Metal5 and TopMetal1 fill may cross them, clear of the sector's straps.
- Every signal pin keeps 2.0 um of clear metal round it on its own layer and the layers
  next to it, so the top's wires reach the sector's pins as before, and the top keeps
  its own fill 0.6 um outside each sector instance.
- The clock trunks keep their double-width spacing, since every clock net keeps fill
  2.0 um away on its own layer, against the trunk rule's 0.42 um.
- Supply straps and rings take the kit's spacing on TopMetal1 (3 um) and TopMetal2
  (5 um, TM2.bR), and on the layers below the spacing of any drawn shape.
- The sector's fill keeps its spacing from the top's own shapes. The sector's abstract
  leaves TopMetal1 open, and the top runs TopMetal1 wires of 73 nets over ``u_sector0``
  (55) and ``u_sector1`` (18), most of them from the south-edge ports to the spine, and
  ends straps a few um from the sectors' edges. The fill step reads the top's final GDS
  before fill and its database, takes the top's own shapes on every metal layer within
  10 um of each copy (``parent_reach_um``), maps them into the sector's coordinates, and
  keeps each layer's spacing for drawn shapes from them, and the clock nets' spacing from
  the top's clock and guarded nets. The four copies share one GDS, so the sector's fill
  stays clear of the union: on TopMetal1 that is 12.3% of the sector's outline. The
  sector's TopMetal1 fill therefore takes the kit's largest boxes, up to 10 um, so that
  the global TopMetal1 density stays over its minimum (Density aimed at). The top's own
  fill keeps 0.6 um outside each sector instance and, like any fill of its, the drawn
  shapes' spacing from the sector's metal near the edge.

Spacing from the timing
~~~~~~~~~~~~~~~~~~~~~~~

Fill adds capacitance to the wires beside, above and below it. We judge it with the fill
grounded, which is the worst case for setup, slew and power (Verification, Timing with
fill). Release 1.2 had +0.928 ns of setup at slow in the sector and +1.551 ns at the top,
a worst data transition of 0.654 and 0.709 ns against 0.80 ns, and a worst clock-path
transition of 167.8 and 178.7 ps against 225 ps. Setup at slow must stay at +0.80 ns or
more, so the sector had 128 ps to give.

We first drew the sector's fill 0.6 um from every wire, with only the clock nets kept at
2.0 um. The sector's net capacitance then rose by 11.6%, setup at slow fell to +0.791 ns
and the worst data transition rose to 0.726 ns. The loss sits on the long nets of the
worst paths: the twelve largest nets of the paths within 1.2 ns of setup gained 3 to 15%
(net3547, 159.5 fF, the most). Guarding those nets like the clock nets, together with
every net whose transition at slow is over 0.55 ns, gives 411 guarded nets in the sector.
The same fill then adds 10.3% to the sector's net capacitance but 0.4 to 6.3% to those
twelve nets, and setup at slow is +0.899 ns, with a worst data transition of 0.680 ns.
Release 1.5's sector fill, with less TopMetal1 (Keep-outs), adds 9.6% to the sector's net
capacitance and leaves +0.901 ns of setup at slow and a worst data transition of 0.670 ns.
The bounds leave room for the paths and nets next in line, whose own fill costs at most
the 136 ps that the worst path lost unguarded. Metal2 loses most of its fill to the guard
and stays 0.74 points over its global minimum. The bounds stand in each level's settings
(``protect_slack_ns``, ``protect_slew_ns``).

At the top, setup has more room (+1.551 ns) and the windows round the monitor keep-out need
all the fill that fits, so the top's fill keeps 0.5 um from wires and 0.5 um between its
smaller boxes. Without a guard the top's first fill took the net of ``reg_rdata[20]`` from
155 to 214 fF and its transition to 0.849 ns at slow. No top path is within 1.2 ns of
setup, so the top guards only slow nets. With a bound of 0.55 ns (661 nets) two windows
round the keep-out fell 0.3 points under the minimum, and with 0.60 ns (245 nets) they are
met. The top with its fill and the sector's then has +1.413 ns of setup (+1.433 ns with
release 1.5's sector fill), and its worst data
transition is 0.718 ns at slow and 0.399 ns at fast, 1.4 ps under the limit. That net
(``_21029_``) is under the bound at slow, so a later refill should also guard by the
transition at fast, where the limit is relatively tighter.

Density aimed at
~~~~~~~~~~~~~~~~

The boxes in open ground cover 64% on the metal layers, 59.7% (top) and 56% (sector) on
Activ and 39% to 59% on TopMetal1 and TopMetal2, under the window maximums of 75%, 65% and
70%, so fill alone never breaks a maximum. The passes then fill every channel that takes a
box, since the minimums are the binding side. With the fill, the sector's windows lie
between 32.0% and 48.1% on Metal1 to Metal5 and its global figures between 35.7% and 47.5%,
and the top's windows reach 54.7% at most, on Metal5. The windows round the monitor
keep-out stay the lowest, because the keep-out takes no fill on Activ and Metal1 to Metal4.
The figures by rule and window are in ``runs/release_1_3.rst``.

Signal integrity and signal EM
------------------------------

Release 1.4 asks three questions of release 1.3's final layouts that sign-off does not ask:
how much a switching neighbour changes a path's delay and a net's transition (crosstalk),
how far it can pull a net that its driver holds (glitch noise), and whether the signal and
clock wires carry their current for fifteen years at 125 C (signal EM). All three are the
project's own checks (Verification, Signal integrity), run by ``make checks`` on the
extractions described here. Their results and what they led to are in
``runs/release_1_4.rst``.

Extraction and coupling
~~~~~~~~~~~~~~~~~~~~~~~

Every analysis reads the extractor that sign-off uses, with the kit's rules file and the
scripts' default settings, so each coupling that it finds between two segments is kept as
a coupling capacitance, listed under both nets. In the sector 30,183 net pairs couple, with
a median of 0.18 fF a pair, and a further 48,175 pairs are written at zero. Coupling is 26%
of the sector's net capacitance (34.4 of 133.2 pF with the fill) and 35% of the top's
(221.3 of 628.5 pF), and it is half or more of the capacitance of one net in ten at either
level. Sign-off's timer and our earlier checks grounded all of it.

The corners scale the typical extraction as sign-off does, capacitance by 1.12 at slow and
0.88 at fast.

Crosstalk and glitch noise take no activity: every aggressor may switch at any time, in
the worst direction, unless its switching window shows otherwise. Signal EM takes each
net's toggle rate from the activity of sign-off's power check, the sustained window of the
workload run with every slot valid and every SRAM read each cycle, which is the peak
workload. Clock nets count two transitions a period at least, also where a clock gate
holds them off in that window.

Fill in each analysis
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's fill floats. Tied to ground in the extraction, it shields some couplings
between signal nets and turns them into capacitance to ground, which understates the
coupling. Floating, a box also couples the nets round it to each other. On one layer a box keeps 0.6 um (0.5 um
at the top) from every wire and is at least 1 um wide, so it can lie between two wires of a
layer only where they are 2.2 um (2.0 um) apart or more, and their own coupling there is
small. The common case is a box on one layer with a wire of another net crossing above it
and one below. Through the box the two nets couple by the box's capacitance to each in
series, which is less than either of them. We therefore bound what floating fill adds by
taking each net's fill capacitance, its capacitance with the fill grounded less that
without fill, as one more coupling to a faster neighbour. The fill of release 1.5 adds
11.7 pF to the sector's nets and 33.9 pF to the top's.

.. list-table:: Fill and extraction by analysis
   :header-rows: 1
   :widths: 22 40 38

   * - Analysis
     - Extraction
     - Fill
   * - Crosstalk, late side
     - with the fill grounded, each net's couplings at the larger of the two extractions' sums
     - its fill capacitance as a coupling at 3 times, so 2 times more than grounded
   * - Crosstalk, early side
     - without fill, which has the least capacitance to ground
     - its fill capacitance as a coupling at -1 times
   * - Glitch noise
     - without fill, which has the most coupling
     - its fill capacitance as a coupling at each receiver to the net's fastest neighbour
   * - Signal EM
     - with the fill grounded, at slow, the most capacitance
     - couplings counted twice, for a neighbour switching against the net

The top's extraction for the late side also has a grounded Metal4 plane over the monitor
keep-out. The block draws nothing below Metal5 there, but the monitor will draw its own
Metal1 to Metal4, so the 532 nets that cross the keep-out on Metal5, TopMetal1 and
TopMetal2, two clock nets among them, see the plane under them for delay and transition.

Crosstalk delay
~~~~~~~~~~~~~~~

Each coupling goes to ground at its victim's node times a switch factor. An aggressor
whose transition is faster than its victim's can slow the victim by three times the
coupling, or speed it as if the coupling were taken off once more (-1). One that is no
faster gives 2 and 0. We compare the aggressor's fastest transition at its driver with the
victim's slowest transition at any of its pins, and count an aggressor up to 5% slower as
faster, which settles the rare coupling that the choice would otherwise turn over from one
pass to the next. Crosstalk slows a victim and so turns more of its aggressors faster.
The factors therefore come from the transitions of the grounded extraction and of every
pass before, and the bound is the sixth pass, once its own transitions turn no further
coupling faster (``make`` checks that, level by level and corner by corner). Each corner
and mode is timed in a session of its own, the sector alone and the top flat with the four
sectors' own parasitics, late parasitics on the max side and early on the min side of each
check.

The timer reads a negative capacitance as zero, so the early side writes a faster
aggressor's coupling as zero and we bound the rest of its effect ourselves, path by path.
Taking off a capacitance ``C`` at a node speeds the net by at most ``C`` times the
driver's slope of delay against load, plus ``C`` times the wire resistance from the
driver to that node. The slope is the largest in the Liberty tables for input transitions
up to the one on the path, and no stage can gain more than its own delay. For hold, the
bound is taken off the launch clock after the common path and the data path. For setup it
is taken off the capture clock.

Setup is timed without the common clock path's credit, because the launch and capture
edges are a cycle apart and see different neighbours switch on the shared path. That
also drops the credit for the constraints' early and late derates, 12 ps in the sector at
typical. Hold keeps the full credit, since launch and capture are one edge.

Where the bound fails, a narrower analysis stands in: an aggressor is set aside where its
switching window never meets the victim's in either mode's run of the bound, and the
coupling then counts once, grounded, early and late. A window runs from a net's earliest
arrival to its latest, each edge apart, widened by its slowest transition on both sides,
and repeats every ``clk`` period. A net of ``reg_clk`` meets every window, and so does a
net without arrivals, since no net that switches in ``func`` is taken as static.

Glitch noise
~~~~~~~~~~~~

For each net held by its driver, the glitch at each receiver is the sum over its
couplings of the coupling times the supply over the aggressor's transition time, times the
resistance that the path from the driver's holding resistance to the coupling shares with
the path to the receiver, and at most the charge-sharing share of the supply. The supply
is the fast corner's 1.32 V and the aggressor's transition its fastest at fast. The
holding resistance is the slope of the driver's output transition against load over the
slew thresholds' logarithm at slow, the highest, so 4.47 kohm for ``sg13g2_inv_1`` and
281 ohm for ``sg13g2_buf_16``. A level's input is held by ``sg13g2_buf_4``, as sign-off's
boundary. Nets that no mode lets switch are quiet.

The receivers' immunity comes from DC sweeps of the kit's cells in ngspice with the kit's
models at slow (``mos_ss``, 1.08 V, 125 C) and fast (``mos_ff``, 1.32 V, -40 C), written
by ``scripts/immunity.py`` to ``flow/si/immunity.csv``. A combinational pin is swept with
its side inputs at every value that lets it through, a register's or clock gate's pin at
the node that its own transistors drive, and an SRAM pin at the first stage that it
reaches in the macro's netlist. The immunity is the input, from the held rail, at which
the swept node reaches unity gain or leaves its rail by a tenth of the supply, whichever
comes first. Unity gain set every figure.

.. list-table:: Lowest immunity by receiver (V from the rail, held low / held high)
   :header-rows: 1
   :widths: 28 36 36

   * - Receivers
     - Slow
     - Fast
   * - Clock pins
     - 0.462 / 0.469
     - 0.557 / 0.567
   * - Asynchronous reset and set
     - 0.478 / 0.455
     - 0.565 / 0.535
   * - Clock-gate enables
     - 0.472 / 0.474
     - 0.560 / 0.584
   * - SRAM pins
     - 0.466 / 0.452
     - 0.559 / 0.544
   * - Data inputs
     - 0.452 / 0.453
     - 0.528 / 0.525

A clock, reset, clock-gate enable or SRAM pin is allowed half of its immunity at the
worse corner, 0.23 V at the least, and every other receiver its full immunity.

Signal EM
~~~~~~~~~

Every routed signal and clock net is taken as a tree from its driver. Each wire piece and
via carries the charge of the capacitance downstream of it at each transition, from the
slow extraction with the fill and the receivers' largest pin capacitance. Its current is
the average of the absolute current at the peak workload's activity (sign-off's power
window, clock nets at two transitions a period), times 1.25 as for the supply, at 1.32 V.
The kit gives direct-current limits alone, so that figure is held to 60% of the
technology LEF's limit of the layer for the piece's width, or of the cut times the cuts,
as the supply metal is. That is conservative, since a signal wire's current reverses with
each transition. RMS and peak currents are reported beside it from a triangular pulse
whose base is the driver's transition at fast, and the kit gives no limit for them.

Hand-off views
--------------

``make handoff``, which ``make`` runs, writes both levels' views into ``build/handoff/``,
one folder a level: the views of release 1.5's layouts, with each level's
crosstalk, glitch and signal EM summary and the top's list of nets over the monitor
keep-out. Each folder holds a ``README.txt`` that
lists its files and names the commit at which it was written, and whether the
working tree was clean.

.. list-table:: Hand-off files of a level (``LEVEL`` is ``mtp_sector`` or ``halfbeak_mtp``)
   :header-rows: 1

   * - Files
     - Contents
     - Written from
   * - ``LEVEL.gds``
     - layout with its fill, at the top with the sector's GDS merged in
     - the final database and the fill stage
   * - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - abstract and timing models
     - the final database, the sector's timing models with the extraction with fill
   * - ``LEVEL.v``, ``LEVEL.pins``
     - netlist and pin order
     - the final database
   * - ``LEVEL_CORNER.spef``
     - parasitics with the fill at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - the extraction with fill
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_eco.sdc``, ``LEVEL_shift_eco.sdc``
     - source constraints of each mode, each followed by its file of release 1.1,
       as signed off
     - ``constraints/``
   * - ``LEVEL_MODE_CORNER.sdc``
     - resolved constraints of each mode and corner, the reference for integration
     - the sign-off run's layout and parasitics
   * - ``LEVEL_ir.rpt``, ``LEVEL_ir_VDD.png``, ``LEVEL_ir_VSS.png``
     - worst static drop of each rail with its place, the power, the supply
       sources, and a map of the drop
     - the sign-off run's drop analysis
   * - ``LEVEL_em.rpt``
     - worst use of the derated EM limit on each supply layer, with its rail,
       place and current
     - the own EM check
   * - ``LEVEL_tests.rpt``
     - BIST runs on the final netlist and the scan shift through every chain,
       with sign-off's record of the files that it judged
     - the sign-off run's netlist simulations and the own scan check
   * - ``LEVEL_spares.txt``
     - every spare and tie cell with its cell, placement and cluster
     - the final database
   * - ``LEVEL_si.rpt``
     - crosstalk (bound and switching windows), glitch noise and signal EM against
       their targets, by mode and corner
     - the own checks of release 1.4
   * - ``halfbeak_mtp_keepout.txt``
     - the top's nets over the monitor keep-out with their layers, length inside and
       transitions
     - the final DEF and the flat timing with the fill grounded

- Each timing model is written in a session that loads only its own corner,
  because with several corners loaded every model takes the slow corner's clock
  to output, which would hide hold misses above it.
- The SDCs leave the input driver out when a model is written, since the model
  would count the driver's delay into every arc. Every other constraint is the
  sign-off one.
- The top's model leaves out the bounded delays of the ``clk`` to ``reg_clk``
  crossing, which have no counterpart in a model, so its arcs there are no
  looser than the layout's.
- The sector's abstract keeps TopMetal1 open over the die, where the top joins
  its supply pins from TopMetal2. The top's abstract blocks every layer over the
  die, with its pins at the edges and its supply pins on the TopMetal2 straps.

The source SDCs, each followed by its file of release 1.1, are what we sign off
with, but they read only where the sign-off command is installed, because they
take the port budgets from its procedures in
``/opt/signoff/sdc.tcl``. These place each budget on the clock pin of a
register near the mean clock arrival of the built tree, and the SDCs choose the
clock-path and data transition limits by the Liberty that is loaded, so they
resolve to a different register and limits at each corner. Sign-off reads them one mode and
corner a session. ``scripts/write_resolved_sdc.tcl`` does the same on the
sign-off run's layout and parasitics of each corner and writes what the timer
holds. A second session reads each written file alone and must give the same
worst setup and hold slack. These resolved files are the reference for
integration. They carry no comments, so the reasons for the exceptions stay in
the source files.

Sign-off extracts the parasitics once from the database, which holds no fill, and its
three SPEF files differ only in their capacitance unit, 1.12 pF at slow (maximum RC),
1 pF at typical and 0.88 pF at fast (minimum RC). The hand-off's SPEF files come from the
same extraction of the same database with the fill read back from the GDS and tied to
``VSS`` (``flow/fill/fill_rc.tcl``), scaled the same way, and the sector's timing models are
written from it. The top's timing models leave its own fill out. The IR report takes the worst drop of each rail from the
voltage at every supply pin, at the power of the workload run, and also gives it
at 1.25 times that power, since a static drop scales with the load. The EM
report adds the rail and the current to the own check's lines, found from the
sign-off run's current files.

At the top, sign-off simulates the sectors under the top's final netlist as
their RTL, so its BIST results come from that mix. Each sector netlist is
simulated on its own in the sector's sign-off run. The own check
``check-bist-top`` runs the top bench's ``bist_coeff`` and both ``bist_fault`` runs
on the top's final netlist with the sector's final netlist under it, each from
all ones and from three random starts, as sign-off's netlist runs start, and the
hand-off's test report gives its lines as well.

Since the hand-off takes these files from the sign-off runs and the own checks,
``make handoff`` depends on them. Each level's sign-off run of its filled layout is a
target of its own, the stamp ``build/signoff/RUN.signed`` (``mtp_sector_fill`` and
``halfbeak_mtp_fill``), and the sector's comes first. A run takes
up to 45 minutes, so it is redone only when a file that it judges has changed.
The stamp ``build/signoff/RUN.inputs`` holds the sums of the files that the
run's ``report.json`` lists under ``inputs`` and of its configuration, and it is
rewritten only when one of them changes. Before a run, ``scripts/signoff_inputs.py``
asks whether the last report still covers the checkout: its verdict is PASS or
OPEN, it left no check out, it came from the installed version of the command,
every file has the sum that it recorded, and no configuration file is newer. If
so, the report is taken over without a run, which also covers a run started by
hand into the same folder. ``make signoff`` brings both runs up to date, runs
``make checks`` and writes ``build/checks/passed``, on which the EM and scan
items depend. To run a level's sign-off again regardless, remove its
``report.json``.
