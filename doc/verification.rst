Verification
============

The sign-off command judges the bench on RTL and netlists, equivalence, crossings,
timing of each level, the electrical rules, the layout, IR drop, DRC and LVS. A few
targets lie outside it; short scripts of the project's own check those, run by
``make checks`` after the sign-off command. Each reads the layout of a level as
sign-off last judged it (its ``final.v``, its extracted parasitics by corner and its
current files), in the runs of release 1.1, ``mtp_sector_eco`` and ``halfbeak_mtp_eco``
(``SECTOR_RUN`` and ``TOP_RUN`` name others). Before a level is signed off, the scan, reset and timing checks read
the netlist and single SPEF of its final layout stage, or failing that its newest
layout database (placement, clock tree, global or detailed route, ECO), written out as a
netlist with parasitics estimated from placement. The EM check has no such fallback
and fails until the level's sign-off run has written its current files.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Reads
     - Passes when
   * - Scan shift
     - ``check-scan-sector``, ``check-scan-top``
     - netlist of the level (the top with the sector netlist below it)
     - every chain shifts a random pattern from ``scan_in[k]`` to ``scan_out[k]`` in exactly its traced length
   * - Four-state reset
     - ``check-reset-x-sector``, ``check-reset-x-top``
     - netlist of the level, the kit's cell models and the SRAM's functional model
     - no control output is unknown from the middle of reset to the end of the run
   * - Flat timing
     - ``check-flat-timing-func``, ``check-flat-timing-shift``
     - both netlists linked flat, each level's parasitics (a sector's under each instance), the top's constraints of the mode followed by its release 1.1 file
     - func: setup slack at least +0.80 ns at slow and hold slack at least +0.0186 ns (release 1.0's) at fast; shift: slack not negative; every driver on a net except the tie cells has parasitics
   * - EM
     - ``check-em-sector``, ``check-em-top``
     - the level's DEF and every ``NET.current.csv`` of its sign-off IR run
     - every supply wire and via carries at most 60% of its DC limit at 1.25 times the sign-off current, and at the top at most 80% of that
   * - Clock slew
     - ``check-clock-slew-sector``, ``check-clock-slew-top``
     - netlist of the level, its parasitics and Liberty of each corner (at the top with the sector's timing view), its constraints of each mode
     - no pin of the clock network has a slew above the constraints' clock-path limit, at the slow, typical and fast corners in both modes
   * - Clock slew against release 1.0
     - ``check-clock-slew-release-sector``, ``check-clock-slew-release-top``
     - the reports of the clock slew check above
     - the worst slew of each corner and mode is no higher than release 1.0's, 166.2 / 115.4 / 94.5 ps in the sector and 177.8 / 122.1 / 97.7 ps at the top at slow / typical / fast (``make checks`` on ``sector_signoff_7`` and ``top_signoff_8``)
   * - Clock slew against release 1.1
     - ``check-clock-slew-eco-sector``, ``check-clock-slew-eco-top``
     - the reports of the clock slew check above
     - the worst slew of each corner and mode is no higher than release 1.1's, 167.8 / 115.2 / 95.3 ps in the sector and 178.7 / 123.8 / 99.0 ps at the top, each with 0.05 ps added for the rounding of that record
   * - Spare cells
     - ``check-spares-sector``, ``check-spares-top``, ``check-spares-design``
     - the final DEF of each level's sign-off run and the cell LEF
     - every cluster holds the planned mix of ``spare_*`` cells, every spare input is on a tie net of its own cluster with at most 8 loads, no spare output is connected, the cluster count is 22 / 40, and every logic cell lies within 230 um (Manhattan) of the nearest cluster centre; the design target counts each kind over four sectors and the top
   * - BIST on both netlists
     - ``check-bist-top``
     - the top's final netlist with the sector's under it, the top bench and the SRAM model
     - the runs ``bist_coeff``, ``bist_fault`` with a stuck bit and ``bist_fault`` with an address alias end with the bench's pass line, each from all ones and from three random two-state starts, as sign-off's netlist runs start
   * - Timing with fill
     - ``check-fill-timing-sector``, ``check-fill-timing-top``, ``check-fill-timing-flat``
     - the level's final DEF with the fill of its GDS added as ``VSS`` wiring and extracted as sign-off extracts (``flow/fill/fill_rc.tcl``), the netlists, constraints and Liberty as for the clock slew check (the top with the sector's timing models of release 1.3), and the same sessions on sign-off's unfilled extraction
     - with the fill, setup in func at slow at least +0.80 ns at each level and flat; hold at fast, the worse of unfilled and grounded at each endpoint, at least +0.0895 / +0.1015 / +0.0186 ns; no data pin over 0.80 / 0.54 / 0.40 ns; no clock-network pin over 225 / 150 / 105 ps; every driver with parasitics
   * - Power with fill
     - ``check-fill-power-sector``, ``check-fill-power-top``
     - sign-off's activity, port and macro files of the level's run, both extractions at typical, the run's static drop and the EM check's figure
     - the unfilled power equals sign-off's, and the static drop and EM scaled by the power with the fill stay within 0.6% / 1.0% and 100% / 80% of the derated limit
   * - Database against release 1.2
     - ``check-fill-database-sector``, ``check-fill-database-top``
     - the final DEF, netlist and GDS of releases 1.2 and 1.3
     - DEF and netlist are the same bytes, and every cell of the GDS has the same shapes and instances, fill on datatype 22 aside
   * - Antenna, strict
     - ``check-antenna-strict-sector``, ``check-antenna-strict-top``
     - the level's final GDS and the kit's antenna deck, edited when it runs so that a driver or diode protects a net only where it joins at or below the layer judged
     - the deck runs to its end with every rule category in its report and marks nothing
   * - Kit DRC read flat
     - ``check-drc-flat-top``
     - the top's filled GDS read as one layout, the sectors' cells with their fill included; the kit's main deck (``ihp-sg13g2.drc``) and extra deck (``sg13g2_maximal.drc``) as the kit ships them, deep mode, 4 threads each, side by side (``scripts/drc_flat.py``, ``scripts/drc_flat.mk``)
     - both decks run to their ends, with the rule categories that the check is for (the fill rules of every layer, ``TM1Fil.c`` and ``TM2Fil.c`` among them) in their reports, and mark nothing; no fill box on Activ, GatPoly or Metal1 to TopMetal2 touches or lies under a drawn shape of its layer, which a spacing rule does not flag and which would join nets; it stands in for sign-off's DRC and LVS of the top, which measure a sector's drawn metal alone (``drc-block-fill`` in ``signoff/pending``)
   * - Crosstalk bound
     - ``check-xtalk-bound-sector``, ``check-xtalk-bound-flat``
     - the sector alone, and both netlists flat with each level's parasitics; late parasitics from the extraction with fill grounded (the top's with a grounded Metal4 plane over the monitor keep-out) and early from sign-off's unfilled extraction, each coupling grounded at its victim times its switch factor and the fill capacitance as one more coupling, rewritten by ``scripts/xtalk_spef.py`` (``flow/xtalk.mk``); Liberty of each corner for the drivers' slopes
     - at slow, typical and fast in both modes: setup (without the common path's credit) and hold (with it), each less the early bound of its paths, at least zero; no data pin over 0.80 / 0.54 / 0.40 ns and no clock-network pin over 225 / 150 / 105 ps; every driver with parasitics; the pass's own transitions turn no coupling faster than it took; every path report parses and the early bound stays under half the slack within which paths were reported
   * - Crosstalk with switching windows
     - ``check-xtalk-windows-sector``, ``check-xtalk-windows-flat``
     - as the bound, with the couplings whose nets' windows in the bound's run never meet counted once, grounded
     - as the bound
   * - Glitch noise
     - ``check-glitch-sector``, ``check-glitch-top``
     - sign-off's unfilled extraction at slow, the extraction with fill for each net's fill capacitance, the kit's Liberty at slow, the bound's transitions at fast, the immunity table (``scripts/glitch.py``)
     - no glitch over half the immunity on a clock, reset, clock-gate enable or SRAM pin, and over the immunity elsewhere; every receiver kind in the table; every net with a driver and transitions
   * - Receiver immunity
     - ``check-immunity``
     - the kit's cell and SRAM netlists and models, ngspice (``scripts/immunity.py``)
     - every deck runs, and each figure is within 1 mV of ``flow/si/immunity.csv``, with no row missing or added
   * - Signal EM
     - ``check-signal-em-sector``, ``check-signal-em-top``
     - the level's routed database, the extraction with fill at slow, sign-off's activity, the Liberty pin capacitances and the technology LEF (``scripts/signal_em_dump.tcl``, ``scripts/signal_em.py``)
     - every signal and clock wire and via at most 100% of 60% of its DC limit at 1.25 times the average current at 1.32 V; every net a tree from one driver, with activity

A check that fails is reported as open, and does not fail ``make checks``, when
``signoff/pending`` has a row of its own for it (the target's name as the key); a
listed check that passes fails, since its row must go. This is how the sign-off
command treats its own listed items.

Scan shift
~~~~~~~~~~

``tests/scan/scan_bench.py`` follows each chain through the netlist, from the scan
input port through scan flops (``SCD`` to ``Q``), buffers, inverters and sector
instances, to the scan output port of the same number. A fork, a break or a chain that
ends on another port stops it. It lists every chain's flops in shift order
(``scan_flops.txt``), and then writes a testbench that holds ``scan_en`` and
``scan_mode`` high with both resets released and both clocks at 25 MHz, shifts random
bits into every chain for the longest chain plus 100 cycles, and compares each output
bit with the bit sent exactly one chain length earlier. Flops are modelled from the
slow Liberty file, since those models take their data with nonblocking assignments
and lose no bit behind a clock tree. The clock gate, which Liberty leaves out, has its
own model in ``tests/cases``.

Four-state reset
~~~~~~~~~~~~~~~~

The benches in ``tests/reset_x`` start every register at X, hold each reset for its
minimum length (24 ``clk`` cycles, 4 ``reg_clk`` cycles), and check the control
outputs from cycle 8 of the core reset on. The sector bench then sends empty slots
and reads ``CHORD``; the top bench gives a ``link_bcr``, lets empty crossings close and
reads ``STATUS``. The control outputs are ``cand_slot``, ``cand_valid`` and ``cfg_ack``
of the sector and ``cand_valid``, ``cand_first`` and ``reg_ack`` of the top. A bench
also fails if the read is not acknowledged exactly once, or if the top sends no
candidate word.

Flat timing
~~~~~~~~~~~

The sector netlist and the top netlist are linked into one flat design, and each
sector instance (``u_sector0`` to ``u_sector3``) gets the sector's parasitics. Each
mode is timed in its own session with the top's constraints for that mode. Clocks are
propagated once the top has a clock tree, and ideal before. A SPEF read under the
wrong instance path annotates nothing and gives no error, so the check counts the
drivers left without parasitics. Only tie cells may be among them, and outputs on no
net, which are every spare cell's and have no wire, are counted apart. A check with no
timed path fails as well.

EM
~~

The limits are read from the technology LEF's ``DCCURRENTDENSITY`` entries and
multiplied by 0.6. Current per wire segment is divided by the width of the widest
supply wire or macro supply pin that holds the whole segment. Current per via is the
sum over the via's resistors divided by its cut count. A segment that lies on no
supply wire fails the check. So does a supply net of the DEF without its own
``NET.current.csv``, and a current file without segments.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 1.2 mA/um
   * - TopMetal1
     - 9 mA/um
   * - TopMetal2
     - 9.6 mA/um
   * - Via1 to Via4
     - 0.24 mA a cut
   * - TopVia1
     - 0.84 mA a cut
   * - TopVia2
     - 6 mA a cut

Equivalence of the top
~~~~~~~~~~~~~~~~~~~~~~

Top-level stitching puts a segment of top flops ahead of each sector chain, so each
sector's ``scan_in[j]`` is fed by the last flop of that segment instead of the top's
``scan_in[4N+j]`` as in the RTL. The sign-off configuration holds those 16 sector pins
low under ``[[inserted]]``, beside ``scan_en`` and ``scan_mode``: with ``scan_en`` low no
sector flop selects its scan input, so in functional mode the pins carry nothing. The
sign-off command's ``equiv`` and ``rtl`` checks then compare the final netlist with the
synthesized netlist and with the RTL, and no own check is needed. Until that hold was
found, an own equivalence check of the top stood in for them; it was removed when
``equiv`` and ``rtl`` passed (``runs/top_signoff_4.rst``).

Clock slew
~~~~~~~~~~

Both levels' constraints limit the slew on clock paths, to 225 ps at the slow corner,
150 ps at the typical and 105 ps at the fast (the document Implementation derives them
in its section Clocks). The sign-off command's electrical check does not hold propagated
clocks to that limit: on the top's layout of ``top_signoff_6`` it passed with four
pins over, which this check found. This check measures it. ``scripts/check_clock_slew.tcl`` runs in the router, one corner and mode a
session, because the constraints pick the limit by the Liberty that is loaded. It
reads the corner's Liberty, the netlist, the mode's constraints with the clocks
propagated and the corner's SPEF. It then reads each clock's limit back from the
constraints that the timer holds, and the worst slew (late, rise or fall) at every
pin that the timer places on a clock network. Those are the clock ports, the pins of
every buffer, inverter, clock gate and mux on the way, the register and SRAM clock
pins, and at the top the sectors' ``clk`` pins. The report
(``clock_slew_MODE_CORNER.rpt``) counts the pins of each kind and names the worst pin
and every pin over the limit. The check also fails on a clock without a limit, on a
network without pins, on a clock network driver without parasitics and on a file that
can't be read.

Bench checks and mutants
------------------------

Four checks were added to the benches for mutants that the sign-off mutant check
left alive. Mutant numbers are those of the named runs, and they can change with
the RTL or the sign-off command.

- The SRAM model (``tb/sram_model.sv``, the macro's model in both benches and in
  the netlist simulations) ends the run at any clock edge with neither ``A_MEN`` nor
  ``A_BIST_MEN`` high, since the wrapper gates each macro's clock with its access
  enables. It caught the top's mutant 92 (the clock gate of one bank held open), in
  the run ``bcr``, the first to fail.
- The top bench run ``bist_coeff`` now begins by clearing ``DROPS`` in every sector,
  starting BIST in all four under full traffic and reading back exactly 5,126 drops
  in each, the busy window of the specification's BIST section. The words of the
  crossings around the windows are not judged, since the bench does not know the
  cycle in which each window opens; the words after BIST are, with every table word
  zero. It caught the top's mutant 103 (the drain before BIST cut to no cycles), first
  in a run of its own (``bist_drops``) and then in ``bist_coeff``, into which it was
  folded because the limits allow 12 bench runs.
- The SRAM model also ends the run at an access in which the port in use has its
  write and read enables high together (specification, SRAM access). It judges
  accesses once both enables and both write enables have been low, as reset leaves
  them, because a random start state can hold any pin values. It caught the
  sector's mutant 11 (``A_BIST_REN`` of one macro held high, so BIST writes also
  read) in the mutant run ``sector_mutants_7``, first in the bench run ``reset``.
- The SRAM model records the time of every read under the path of its sector's
  banks instance. ``sram_capture_check``, in the same file, is bound to every
  instance of the kit's clock gate cell and judges the one named ``u_capture_gate``.
  It ends the run when that gate lets through an edge that does not follow a read
  of one of the sector's macros at the edge before (specification, SRAM access).
  It starts at the 16th clock edge, because every bench holds the core reset from
  time zero for longer than that and a random start state can open the gate before
  reset has acted. It caught the sector's mutant 24 (the capture register's clock
  gate held open) in ``sector_mutants_7``, first in the bench run ``parity``.

The capture check runs wherever the clock gates are cells: on RTL, in the mutant
check's flattened RTL, and in the top's netlist simulations, whose sectors are RTL.
The sector's netlist simulations flatten the clock gates into latches, so there
the capture rule is checked on RTL only. The access check runs in every
simulation, netlists included. On a copy of the sector's final netlist with
``A_BIST_REN`` of one macro tied high, it ended the bench run ``bist`` from a random
and from an all-ones start. Both checks were seen to fail on their mutant, and
every bench run of both levels passed with them in ``sector_mutants_7`` and
``top_mutants_7`` (checks ``design``, ``bench``, ``coverage`` and ``mutants``). Before the full
runs, the netlist simulations of ``sector_signoff_5`` and ``top_signoff_6`` were
repeated from their command files with the new model, on the synthesized and the
final netlist, and every run passed (44 a netlist for the sector, 48 for the top).
The sign-off ``gatesim`` check then ran with the new model in ``sector_signoff_7``,
``top_signoff_8`` and both release runs, and passed.

.. list-table::
   :header-rows: 1

   * - Mutant run
     - All caught
     - Control caught
     - Survivors
   * - ``sector_mutants_7``
     - 30 of 30
     - 20 of 20
     - none
   * - ``top_mutants_7``
     - 28 of 30
     - 20 of 20
     - 18, 28

The survivors are both at the top. Neither can be caught by a bench run, since
neither changes anything at the ports:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no run catches it
   * - ``halfbeak_mtp`` 18
     - ``u_output.pick_step`` without its reset
     - its input ``read_step`` is reset, and the reset synchronizer holds the core in
       reset for two or more clock edges, so it is zero whenever reset ends
       (survivor in ``top_signoff_6`` and ``top_mutants_7``)
   * - ``halfbeak_mtp`` 28
     - ``!acknowledge_level`` held high in the register port's start condition
     - proved equivalent by the mutant check in ``top_quick4`` to ``top_quick6`` and
       in ``top_signoff_6``, where the proof took about 15 s of the roughly 20 s of
       CPU time that the check gives it, and left undecided, so counted as a
       survivor, in ``top_bench5`` and ``top_mutants_7``

Interface tests
---------------

``tests/interface/interface_tb.sv`` is a directed bench of the top, apart from the
top bench. It drives the register port and the link inputs itself, with the kit's
SRAM models as in the other simulations, and judges what the ports show against the
interface document. Two internal signals time the cases: the core's read data load,
which marks the core cycle in which it makes a top register access, and the sorter's
``cut``. ``make test-interface`` runs it in CI, about 2 s for all five runs, and each
run ends with ``INTERFACE PASS`` or ``INTERFACE FAIL`` and an error exit on a fault.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Passes when
   * - ``reset_ack``
     - A ``WINDOW[5]`` write with ``rst_n`` falling in each core cycle from 0 to 48
       after the ``reg_clk`` edge that first samples ``reg_req``, held for 24
       cycles. It runs three times, with ``reg_clk`` starting 3.7, 21.0 and 47.1 ns
       after ``clk``.
     - Every write is acknowledged once. A write acknowledged before the fall or at
       one of the first four ``reg_clk`` edges after it is cleared, one acknowledged
       after the reset is made, and no acknowledge comes later in the reset. At
       least one acknowledge meets the reset.
   * - ``cut_count``
     - A ``CUT_COUNT`` write and a ``CUT_COUNT`` read with a cut placed from 2 cycles
       before to 2 cycles after the core's access, and a ``STATUS`` read after a
       core reset with the first ``link_bcr`` 4 to 0 cycles before the access.
     - A cut comes 23 cycles after its ``link_bcr``. Every read equals the written
       value plus the cuts counted after the write's edge and before the read's.
       ``STATUS`` reads 1 exactly when ``link_bcr`` came 2 or more cycles before
       the access. Each coincidence is reached.
   * - ``window_cycle``
     - A link word in every cycle whose lane 0 triplet lies on road 9 at distance 0,
       and eight ``WINDOW[9]`` writes that alternately let it pass and refuse it.
     - From the candidate words, every write applies from the link word of the
       core's access cycle on, and that word's sampling edge lies after the
       request's first ``reg_clk`` edge and before the edge that samples
       ``reg_ack``.

``make test-interface-bad`` shows that each run can fail. It runs the three with
``+bad_expectation``, under which they expect what the documents said before (no
``reg_ack`` in a core reset, a cut counted beside a ``CUT_COUNT`` write or read,
``STATUS`` set one cycle earlier, the window one cycle later), and ``cut_count`` on a
copy of the register core in which a cut wins over a ``CUT_COUNT`` write. It passes
only when each of the four fails with its fault line, and runs in CI after the
tests.

.. list-table:: Results on the released RTL
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result
   * - ``reset_ack``
     - passed at all three phases. 19 or 20 of the 49 writes were acknowledged in the
       reset, where ``rst_n`` fell 4.5 to 23.8 core cycles after the request's first
       edge. ``reg_ack`` was sampled 0.2 to 19.5 core cycles after the fall, at most
       at the fourth ``reg_clk`` edge, and ``WINDOW[5]`` read 0x7F807F80 after each.
       A synchroniser that resolves late cannot be simulated here, so the fifth edge
       that the interface allows for it is not shown.
   * - ``cut_count``
     - passed. The ``CUT_COUNT`` write of 0x0000A100 in the cycle of a cut read back
       0x0000A100, a read in the cycle of a cut returned 0x0000B100 and the next
       0x0000B101, and ``STATUS`` read 1 with ``link_bcr`` 2 cycles before the access
       and 0 with it 1 cycle before.
   * - ``window_cycle``
     - passed. The core made each access 3 core cycles after the cycle of the
       request's first edge, and ``reg_ack`` was sampled 24 core cycles after it.
       582 link words were judged.
   * - bad runs
     - all four failed as expected, for example "WINDOW write 0 applies from the link
       word of cycle 325, expected 326" and, on the copy, "read 0000a0f1, expected
       0000a100".

Floorplan targets
-----------------

The floorplan and scan targets of each placed level are checked in CI by
``scripts/check_floorplan.tcl``: constraints that read cleanly, every endpoint
constrained, legal placement, supplies connected, macro placement and orientation,
the SRAM block and its pin channel, utilisation and aspect, pin sides, signal layers,
the keep-out (no cells, rows, Metal1 to Metal4 or supply below TopMetal1), its
corridors, the centre channel, the clock pin, the supply taps, TopMetal2 spacing
(TM2.bR), and the scan chains, their balance and the top segments.

GDS merge
---------

The top's GDS is the router's stream with the sector's GDS put in over it, each cell
of the sector's file replacing the streamed cell of the same name
(``flow/lib/merge_blocks.py``). The stream alone had drawn 196 of the 212 cells under
the sector twice, because its writer adds the sector's copies of the kit's cell and
SRAM layouts to the kit's own. The merge then compares every cell under the sector
with the sector's file, shape by shape on each layer and instance by instance with
its placement, and checks that each cell it replaced held no shape or instance that
the sector's cell lacks. It writes nothing on a fault. The sign-off command holds the
sector inside the top to the GDS of the sector's own passing run, and takes it as a
black box only when the two are drawn alike.

Bad inputs
----------

``make checks-bad-inputs`` gives each check a bad input and passes only when each of
them fails for the expected reason, which it finds in the check's log or report. The
bad netlists are made by ``scripts/bad_netlist.py`` from the checked sector netlist.
It picks the instance by its function, edits one or two pins, and stops unless the
parsed netlists differ in exactly those pins of that instance. The scan edit takes
the first flop of chain 0 from the chain trace and refuses a flop whose ``D`` and
``SCD`` share a net. The reset edit follows ``cand_valid`` back through buffers and
inverters to its flop and refuses logic on the way. The clock edit changes a cell
instead of pins. It takes the one buffer or inverter that the ``clk`` port drives and
swaps it for the smallest drive of its kind.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
     - Seen
   * - Scan shift
     - sector ``final.v`` with ``SCE`` of the first flop of chain 0 (``inner_position[4]``) tied low
     - chain 0 wrong, every other chain right
     - chain 0 with 64 of 101 bits wrong, chains 1 to 3 right
   * - Four-state reset
     - sector ``final.v`` in which ``valid[17]``, the flop behind ``cand_valid``, has ``RESET_B`` tied high and ``D`` taken from its own ``Q``
     - ``cand_valid`` unknown
     - control outputs unknown in 69 cycles, ``cand_valid`` x
   * - Flat timing
     - ``tests/cases/flat_tight.sdc`` (the functional constraints with 9 ns setup and 2 ns hold uncertainty)
     - negative setup and hold slack at both corners
     - setup -7.822 ns and hold -1.703 ns at slow, setup -5.867 ns and hold -1.930 ns at fast
   * - Flat timing
     - ``tests/cases/no_nets.spef`` as the sector's parasitics in shift mode
     - drivers without parasitics
     - 58,746 drivers without parasitics
   * - Flat timing
     - the checked layout with the least func slack raised to 5 ns, setup and hold
     - both bounds missed
     - "BELOW func slow setup: worst slack 0.9277 ns, least 5.0000 ns", and the same for hold at fast (0.0196 ns)
   * - Flat timing
     - a constraint list that names a file that does not exist
     - the file named
     - "constraint file build/checks/bad/missing_eco.sdc of mode func does not exist"
   * - EM
     - ``tests/cases/em_share`` (one ``VDD`` wire at 90% of the derated limit) as the top, whose bound is 80%
     - that wire over the bound, and nothing at 100%
     - "OVER Metal1 ... 0.540 mA/um, 90% of 0.600"
   * - Pending rows of own checks
     - a row for ``check-em-sector``, first with the sector passing, then with ``tests/cases/em_over``
     - the passing check fails for its row; the failing one is open
     - "FAILED check-em-sector: it passes, so its row ... must go", then "OPEN check-em-sector: listed"
   * - EM
     - no sign-off current file
     - "no current file matches"
     - as expected
   * - EM
     - ``tests/cases/em_over`` (one ``VDD`` wire and via array)
     - exactly Metal1 and Via1 over the limit
     - Metal1 at 1.136 mA/um and Via1 at 0.300 mA a cut failed, Metal2 at 0.568 mA/um passed
   * - EM
     - the sector's ``VDD`` current file alone
     - no current file for ``VSS``
     - as expected
   * - GDS merge
     - the router's stream of the top, before the merge
     - cells under the sector that differ from the sector's GDS, ``sg13g2_inv_1`` among them
     - 196 cells differ, ``sg13g2_inv_1`` with 44 shapes more
   * - Clock slew
     - sector ``final.v`` with the root buffer that ``clk`` drives (``clkbuf_0_clk``, ``sg13g2_buf_8``) swapped for ``sg13g2_buf_1``
     - pins over the limit in all six runs, the swapped buffer among them
     - 5 pins over in each run (the buffer's output and the four buffers it drives), 1.025 ns at slow, 0.634 ns at typical and 0.392 ns at fast
   * - Clock slew against release 1.0
     - the sector's reports against bounds of 100 / 100 / 50 ps, and a report folder that does not exist
     - every corner and mode worse; the missing report named
     - six WORSE lines (0.1678 ns at slow against 0.1000 ns), then "clock_slew_func_slow.rpt does not exist"
   * - Clock slew against release 1.1
     - the top's reports against bounds of 100 / 100 / 50 ps
     - every corner and mode worse
     - six WORSE lines
   * - Spare cells
     - the sector's spares against a bound of 1 um, and copies of its final DEF with ``spare_00_mux2_0`` removed, an input of ``spare_00_nand2_0`` moved onto a logic net, the output of ``spare_00_inv_0`` connected, an input of cluster 01 on a tie net of cluster 00, and no NETS section
     - each named in an error line
     - each expected error line, for example "cluster 00 has 0 of kind mux2 (sg13g2_mux2_1), 1 expected" and "spare_01_inv_0 input A is on net spare_00_low_0 of spare_00_tie_0, a tie of cluster 00"
   * - BIST on both netlists
     - the stuck-bit run with the fault named ``u_sector*1*g_bank[3]``, which the SRAM model places in sector 1 and the bench, reading the character after ``u_sector``, expects in sector 0
     - the bench's BIST status check fails in both sectors
     - "sector 1 BIST_STATUS 00000086 after the test, expected 00000002"
   * - IR report of the hand-off
     - the sector's sign-off IR output with one value of the ``VDD`` voltage file made unreadable
     - the line named, as a value that is not a number
     - "VDD.voltage.csv:5: '1.2x' is not a number"
   * - Resolved constraints of the hand-off
     - the sector's resolved functional constraints at slow with the clock period cut from 8.316 to 7.316 ns after writing
     - the read-back session's worst setup slack differs from the source constraints'
     - -0.077 ns read back against +0.923 ns
   * - Timing with fill
     - the sector's figures against a hold bound of 0.5 ns; its extraction with fill at slow with the largest data net's capacitance made ten times; a figure that does not parse; a missing session report (``check-fill-timing-bad``)
     - the fast hold items alone; the data slew item; the unparsed line named; the missing report named
     - for example "FAIL mtp_sector func fast hold, ..., least 0.5000 ns" and a data transition of 5.6 ns
   * - Database against release 1.2
     - a copy of the sector's GDS of release 1.3 with one Metal1 shape of ``sg13g2_inv_1`` taken off
     - the cell named, one shape fewer
     - "FAULT cell sg13g2_inv_1: 0 shapes more, 1 fewer, 0 instances changed, fill aside"
   * - Antenna, strict
     - a drawn layout with two gates on a 60 um2 Metal2 wire, one with no diode and one whose driver joins on Metal3 alone; a kit deck in which one edit finds nothing; a missing, a cut-short and an unwritable report; a top cell that the GDS lacks; a time-out of 1 s (``check-antenna-strict-bad``)
     - markers on both gates; each other fault named
     - 12 markers, ``Ant.b_Metal2`` to ``Ant.b_TopMetal2`` on both gates
   * - Kit DRC read flat
     - a drawn layout whose block cell, clean alone, holds a TopMetal1 fill box and is placed twice under a parent whose own TopMetal1 wire runs 1.0 um from the box of one copy and over the box of the other; a missing, a cut-short and a foreign report, and one of the other deck; a top cell that the GDS lacks; a time-out of 1 s (``check-drc-flat-bad``)
     - one ``TM1Fil.c`` marker at the first copy and one fill box touching a drawn shape at the second; each other fault named
     - "TM1Fil.c in flat_bad at (7.172, 48.000) - (20.828, 49.000)" and "TopMetal1 fill touching drawn TopMetal1 in flat_bad at (110.000, 40.000) - (118.000, 48.000)"
   * - Crosstalk
     - the sector with every coupling once and grounded and no fill allowance, where it must pass; a hold figure that does not parse; a missing path report (``check-xtalk-bad``)
     - a pass; the unparsed figure named; the missing report named
     - "PASS mtp_sector crosstalk bound: 0 misses", with hold +0.0903 ns at fast
   * - Glitch noise
     - the largest coupling of a net that meets its limit made a hundred times larger in both nets' lists; an immunity table without the flip-flop's ``RESET_B``; a transition file without ``clk`` and a resistor value that does not parse (``check-glitch-bad``)
     - that net a miss with that aggressor; the missing kind named; the missing net and the unparsed line named, and no boundary file written
     - net3115 against net3379
   * - Receiver immunity
     - a committed figure 2 mV off, a missing row, a figure ``n/a``, a model section that the kit lacks, a time-out of 0.01 s, a sweep cut after the run, a missing netlist (``check-immunity-bad``)
     - each fault named
     - "DIFFERS" and "MISSING" lines, ngspice's "section definition mos_missing not found"
   * - Signal EM
     - the sector's clock port at a hundred times its activity; a dump cut short; the first wire of ``clk`` taken out (``check-signal-em-bad``)
     - OVER lines on ``clk`` alone; the cut-short dump named; the open pin named
     - ``clk`` at up to 591% of the derated limit

Results
-------

The checks read the release 1.3 runs ``sector_fill_signoff_2`` and ``top_fill_signoff_2``,
both SIGNOFF PASS, and then the runs of ``make signoff`` from a clean checkout
(``clean_release_1_3_1``), which built the same layouts. ``make checks`` passed there with
the three listed items of release 1.2 open: the clock slew against release 1.0 at both
levels and the top's spare distance (``check-spares-top``, and ``check-spares-design``,
which reads the top too). The figures of the checks that release 1.3 does not change are
those of release 1.2, since the database is the same. ``make checks-bad-inputs`` took
2.1 minutes in the working checkout and passed. The release 1.0 to 1.2 figures are in
``runs/release_1_0.rst`` to ``runs/release_1_2.rst``. Release 1.4's checks ran in the clean
checkout ``clean_release_1_4_1`` on the same layouts, with the figures below, and
``make checks`` passed there with its six crosstalk and glitch checks open as listed.
``make checks-bad-inputs`` with release 1.4's bad inputs took 5.4 minutes in the working
checkout and passed. Release 1.5's checks read the runs ``sector_fill_signoff_4`` and
``top_fill_signoff_4`` (SIGNOFF PASS) on the layouts with the sector's new fill, and the
table gives their figures. ``make checks`` passed there with the same ten checks open as
listed and ``check-drc-flat-top`` open as listed, and ``make checks-bad-inputs`` with the
flat DRC check's bad inputs passed in 6.3 minutes (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, sector
     - passed: four chains of 542, 542, 542 and 543 flops, no spare flip-flop among them
   * - Scan shift, top
     - passed: 16 chains of 885 to 887 flops through the sectors, and chain 16 of 86 flops on ``reg_clk``
   * - Four-state reset, sector
     - passed: no unknown control output, one acknowledge
   * - Four-state reset, top
     - passed: no unknown control output, one acknowledge, 227 candidate words
   * - Flat timing, func
     - passed: setup 0.927 ns at slow (inside the sector's interpolation) and 2.900 ns at fast, hold 0.248 ns at slow and 0.020 ns at fast; the 1,408 spare outputs on no net counted apart
   * - Flat timing, shift
     - passed: setup 3.396 ns at slow and 6.215 ns at fast, hold 0.248 ns at slow and 0.020 ns at fast
   * - EM, sector
     - passed: worst 38% of the derated limit (Metal1 in a cell supply pin), every current segment found on a supply wire
   * - EM, top
     - passed: worst 66% of the derated limit, against the bound of 80%, in a Metal1 cell supply stub at (566.20, 1254.96); TopMetal1 30%, TopMetal2 12%, vias at most 24%
   * - Clock slew, sector
     - passed: 3,278 pins a run, worst 168 ps at slow, 115 ps at typical and 95 ps at fast, in both modes
   * - Clock slew, top
     - passed: 7,918 pins a run, worst 179 ps at slow, 124 ps at typical and 99 ps at fast, in both modes
   * - Clock slew against release 1.1, sector and top
     - passed: every corner and mode equal to release 1.1's to 0.1 ps
   * - Spare cells, sector
     - passed: 22 clusters of the planned mix, 242 spares and 88 ties, every input tied in its own cluster, largest distance 206.4 um (90th percentile 130.4 um)
   * - Spare cells, top and design
     - open (listed): 40 clusters of the planned mix, 440 spares and 170 ties, all tied as planned; largest distance 334.1 um, over the bound of 230 um in 64 repeaters of the row under the keep-out, 215.8 um elsewhere; the design holds 1,408 spares and 522 ties
   * - Clock slew against release 1.0, sector
     - open (listed): 167.8 ps at slow and 95.3 ps at fast against 166.2 and 94.5 ps; typical 115.2 ps against 115.4 ps
   * - Clock slew against release 1.0, top
     - open (listed): 178.7 / 123.8 / 99.0 ps against 177.8 / 122.1 / 97.7 ps
   * - BIST on both netlists, top
     - passed: all 12 runs, ``bist_coeff`` in 14 to 18 s, the stuck bit found in sector 1 and the alias in all four sectors, from every start
   * - Timing with fill, sector
     - passed: setup +0.901 ns at slow in func (+0.927 without the fill), hold bound +0.0982 ns at fast, data transition 0.670 / 0.470 / 0.367 ns, clock-path slew 164.4 / 116.2 / 95.9 ps; net capacitance +9.6%
   * - Timing with fill, top
     - passed: setup +1.433 ns (+1.522 without), hold bound +0.1015 ns, data transition 0.718 / 0.513 / 0.399 ns, clock-path slew 179.2 / 125.3 / 100.1 ps; net capacitance +5.7%
   * - Timing with fill, flat
     - passed: setup +0.901 ns at slow and +2.866 ns at fast in func, hold bound +0.020 ns at fast; shift +3.250 / +0.020 ns
   * - Power with fill, sector and top
     - passed: 46.08 to 46.43 mW and 228.41 to 230.47 mW, static drop on ``VDD`` 0.110% and 0.784%, EM 38.6% and 66.2% of the derated limit
   * - Database against release 1.2
     - passed at both levels: the same DEF and netlist bytes; 243,266 fill boxes in the sector's cell and 797,602 in the top's, nothing else changed in 214 and 242 cells
   * - Antenna, strict
     - passed: no marker at either level, 186 s and 880 s
   * - Crosstalk bound, sector
     - open (listed): setup -0.428 ns at slow (14 endpoints), hold -0.370 / -0.259 / -0.197 ns (60 / 78 / 98 endpoints), 692 / 419 / 183 data pins over their limit; clock-network pins within their limit (100.8 ps at fast)
   * - Crosstalk bound, flat
     - open (listed): setup -1.778 ns at slow (358 endpoints), hold -0.371 / -0.259 / -0.197 ns (313 / 443 / 539 endpoints), 9,511 / 5,679 / 1,661 data pins over their limit; clock-network pins within their limit (103.9 ps at fast)
   * - Crosstalk with switching windows, sector and flat
     - open (listed): 12 to 15% of the couplings set aside; setup -0.386 and -1.724 ns at slow, hold at fast -0.192 and -0.195 ns, 665 and 9,186 data pins over the limit at slow
   * - Glitch noise, sector and top
     - open (listed): 8,528 of 39,912 and 36,257 of 89,421 receivers over their limit, the worst 3.9 and 4.2 times it, on reset and clock-gate enable nets
   * - Receiver immunity
     - passed: 294 rows (147 pin kinds at slow and fast) within 1 mV, lowest 0.452 V at slow
   * - Kit DRC read flat, top
     - open (listed): main deck 16 markers, all ``metal1_pin_Offgrid`` inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, 2,785 s; extra deck 0 markers, 5,006 s; no fill box touching a drawn shape (21,721 TopMetal1 fill boxes and every other layer); on release 1.3's GDS the same check found 3,600 ``TM1Fil.c`` markers and 3,986 covered TopMetal1 boxes (``runs/release_1_5.rst``)
   * - Signal EM, sector and top
     - passed: worst 42.3% and 43.8% of the derated limit, on single-cut clock vias (Via3); signal wires at most 19.6% and 24.9%

In release 1.0 the first run on the rebuilt top (``top_signoff_7``) failed flat hold
at the fast corner on six link capture endpoints by up to 0.004 ns, because the top's
ECO had repaired hold with only 0.05 ns in hand against the top's own mean clock
arrival; with 0.1 ns that layout met it by 0.019 ns. Its flat setup of 0.151 ns ended
in the window table's read multiplexer, whose last gates drove wires of 400 to 850 um
at up to 1.8 ns of slew. The margin ECO of release 1.1 buffered them, and flat setup is
now bound by the sector's own paths.
