Verification
============

The sign-off command judges the bench on RTL and netlists, equivalence, crossings,
timing of each level, the electrical rules, the layout, IR drop, DRC and LVS. A few
targets lie outside it; short scripts of the project's own check those, run by
``make checks`` after the sign-off command. Each reads the layout of a level as
sign-off last judged it (its ``final.v``, its extracted parasitics by corner and its
current files). Before a level is signed off, the scan, reset and timing checks read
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
     - both netlists linked flat, each level's parasitics (a sector's under each instance), the top's constraints
     - setup and hold slack are positive at the slow corner (max RC) and the fast corner (min RC), and every driver except the tie cells has parasitics
   * - EM
     - ``check-em-sector``, ``check-em-top``
     - the level's DEF and every ``NET.current.csv`` of its sign-off IR run
     - every supply wire and via carries at most 60% of its DC limit at 1.25 times the sign-off current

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
drivers left without parasitics. Only tie cells may be among them. A check with no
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

Neither level's constraints set ``set_max_transition -clock_path``, so there is no
clock-path slew limit of our own to measure. The clock-pin slew at the typical corner
is judged by the sign-off command.

Bench checks and mutants
------------------------

Two checks were added to the benches for mutants that the sign-off mutant check
left alive:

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

These mutants survive, each with its reason; no bench run can catch them, since each
changes nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no run catches it
   * - ``mtp_sector`` 11
     - ``A_BIST_REN`` of one macro held high
     - BIST writes then also read the written word (write-through), but the capture
       register samples only after BIST reads, and the last march element is a read
   * - ``mtp_sector`` 24
     - the capture register's clock gate held open
     - the macro's output holds between reads, so the register takes the same value
   * - ``halfbeak_mtp`` 18
     - ``u_output.pick_step`` without its reset
     - its input ``read_step`` is reset, and the reset synchronizer holds the core in
       reset for two or more clock edges, so it is zero whenever reset ends
   * - ``halfbeak_mtp`` 28
     - ``!acknowledge_level`` held high in the register port's start condition
     - proved equivalent by the mutant check in runs ``top_quick4`` and ``top_quick6``;
       left undecided, and so a survivor, in one run in between (``top_bench5``)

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
inverters to its flop and refuses logic on the way.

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
     - setup -7.857 ns and hold -1.746 ns at slow, setup -5.661 ns and hold -1.977 ns at fast
   * - Flat timing
     - ``tests/cases/no_nets.spef`` as the sector's parasitics in shift mode
     - drivers without parasitics
     - 58,746 drivers without parasitics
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

Results
-------

The sector is read as signed off (``sector_signoff_4``, the same GDS and netlist as
``sector_signoff_5``). The top is read from its full run on the final layout
(``top_signoff_6``, SIGNOFF PASS).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, sector
     - passed: four chains of 542, 542, 542 and 543 flops
   * - Scan shift, top
     - passed: 16 chains of 885 to 887 flops through the sectors, and chain 16 of 86 flops on ``reg_clk``
   * - Four-state reset, sector
     - passed: no unknown control output, one acknowledge
   * - Four-state reset, top
     - passed: no unknown control output, one acknowledge, 227 candidate words
   * - Flat timing, func
     - passed: setup 0.893 ns at slow (inside ``u_sector1/u_interp``) and 3.207 ns at fast, hold 0.283 ns at slow and 0.016 ns at fast
   * - Flat timing, shift
     - passed: setup 3.104 ns at slow and 6.131 ns at fast, hold 0.283 ns at slow and 0.016 ns at fast
   * - EM, sector
     - passed: worst 43% of the derated limit (Metal1 at 0.259 mA/um in a cell supply pin), vias at most 8%, every current segment found on a supply wire
   * - EM, top
     - passed: worst 79% of the derated limit (Metal1 at 0.477 mA/um in a cell supply pin in the spine), TopMetal1 30%, TopMetal2 12%, vias at most 23%, every current segment found on a supply wire

An earlier top layout (before the port buffers) failed flat hold at the fast corner on
123 link capture endpoints by up to 0.027 ns. The final layout buffers every port and
its hold repair covers those paths, which now meet hold by 0.016 ns in the flat run.
