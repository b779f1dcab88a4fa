Verification
============

The sign-off command judges the bench on RTL and netlists, equivalence, crossings,
timing of each level, the electrical rules, the layout, IR drop, DRC and LVS. A few
targets lie outside it, and we check those with short scripts of our own, run by
``make checks`` after the sign-off command. Each reads the layout of a level as
sign-off last judged it (its ``final.v``, its extracted parasitics and its current
files). Where a level has not been signed off yet, the scan, reset and timing checks
read its placed database instead, written out as a netlist with parasitics estimated
from placement, and the EM check fails because it has no current file.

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
     - setup and hold slack are positive at the slow corner (max RC) and the fast corner (min RC)
   * - EM
     - ``check-em-sector``, ``check-em-top``
     - the level's DEF and every ``NET.current.csv`` of its sign-off IR run
     - every supply wire and via carries at most 60% of its DC limit at 1.25 times the sign-off current

Scan shift
~~~~~~~~~~

``tests/scan/scan_bench.py`` follows each chain through the netlist, from the scan
input port through scan flops (``SCD`` to ``Q``), buffers, inverters and sector
instances, to the scan output port of the same number. A fork, a break or a chain that
ends on another port stops it. It then writes a testbench that holds ``scan_en`` and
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
propagated once the top has a clock tree, and ideal before.

EM
~~

The limits are read from the technology LEF's ``DCCURRENTDENSITY`` entries and
multiplied by 0.6. Current per wire segment is divided by the width of the widest
supply wire or macro supply pin that holds the whole segment. Current per via is the
sum over the via's resistors divided by its cut count. A segment that lies on no
supply wire fails the check.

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

Clock slew
~~~~~~~~~~

Neither level's constraints set ``set_max_transition -clock_path``, so there is no
clock-path slew limit of our own to measure. The clock-pin slew at the typical corner
is judged by the sign-off command.

Floorplan targets
-----------------

The floorplan and scan targets of each placed level are checked in CI by
``scripts/check_floorplan.tcl``: constraints that read cleanly, every endpoint
constrained, legal placement, supplies connected, macro placement and orientation,
the SRAM block and its pin channel, utilisation and aspect, pin sides, signal layers,
the keep-out (no cells, rows, Metal1 to Metal4 or supply below TopMetal1), its
corridors, the centre channel, the clock pin, the supply taps, TopMetal2 spacing
(TM2.bR), and the scan chains, their balance and the top segments.

Bad inputs
----------

``make checks-bad-inputs`` gives each check a bad input, and passes only when each of
them fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Scan shift
     - placed sector netlist with the first scan flop's ``SCE`` tied low
     - chain 2 failed, 49 of 101 bits wrong
   * - Four-state reset
     - placed sector netlist in which the ``cand_valid`` flop has no reset and holds its value
     - ``cand_valid`` unknown in 69 cycles
   * - EM
     - no sign-off current file
     - failed with "no current file matches"
   * - EM
     - ``tests/cases/em_over.def`` and ``em_over.current.csv``
     - Metal1 at 1.136 mA/um and Via1 at 0.300 mA a cut failed, Metal2 at 0.568 mA/um passed
   * - Flat timing
     - the placed top with the sector as signed off
     - negative setup slack in both modes (below)

Results
-------

These figures come from the sector as signed off (routed netlist, extracted
parasitics) and the top as placed, with parasitics estimated from placement and ideal
clocks. They are not sign-off figures for the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, sector
     - failed: every chain 44 to 64 bits wrong, because ``final.v`` drives each ``scan_out`` bit from the chain and from a leftover tie buffer
   * - Scan shift, sector placed
     - passed: four chains of 542, 542, 542 and 543 flops
   * - Scan shift, top
     - failed on the chains through the sectors for the same reason; chain 16 (86 flops on ``reg_clk``) passed
   * - Four-state reset, sector and top
     - passed: no unknown control output, one acknowledge each, 227 candidate words at the top
   * - Flat timing, func
     - failed: setup -1.141 ns at slow (``u_sort4`` in the top), hold 0.190 ns at slow and 0.048 ns at fast
   * - Flat timing, shift
     - failed: setup -15.873 ns at slow, where ``rst_n`` (input delay 20 ns on ``clk``) reaches the register-side reset synchronizer under the 8.316 ns bound between the clocks, and ``reg_rst_n`` likewise reaches the core side (-14.221 ns)
   * - EM, sector and top
     - failed: no current file yet
