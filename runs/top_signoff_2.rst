top_signoff_2: top sign-off on the final layout
===============================================

Two faults of ``top_signoff_1`` were mended before this run. The three link valid inputs had no
port buffer, so every switching port of the top now gets one at placement. The new buffers of the
south pins then stood at the bottom row of the spine, some 900 um up the centre channel (which has
no rows), and two of them broke the antenna rule on the TopMetal1 wire that climbs to them::

    fail nets: 2 nets break an antenna rule: reg_wdata[0] on TopMetal1 at input25855/A
        (ratio 616.07, at most 200.00), reg_wdata[25] on TopMetal1 at input25872/A (ratio 709.45)

Repair found no room for a diode beside those buffers. The south input buffers are now
``sg13g2_buf_8``, whose input has four times the gate area of ``sg13g2_buf_1``, and the ECO
repairs antennas once more on the detailed route. The flow's own check then found none, and the
layout came out with +2.063 ns setup and +0.105 ns hold on its own extraction.

The full run was started on that layout (commit 67feda9). When the session ended, these checks
had finished::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/port_buffers: nothing fails under the pending row
            halfbeak_mtp:electrical:port_buffers: remove the row
    PASS  slack        48 of 48 items passed
    PASS  corners      12 of 12 items passed
    PASS  crossings    8 of 8 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed

Later, at 5,078 s::

    PASS  sdc          21 of 21 items passed
    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 664 macro inputs differ from the synthesised netlist:
            u_sector3/scan_in[0], u_sector3/scan_in[1], ... and 11 more
    PASS  power        4 of 4 items passed
            note: activity is counted from 15609 to 40557 ns of the run's 43659

The electrical failure is only the stale pending row, which is removed. The equivalence failure
is the scan stitching: each sector scan input now takes the last flop of its top segment instead
of the top's scan input port. An [[inserted]] entry can name only top ports (``u_sector*/scan_in*``
was refused as matching no port), so it stands in the pending list as a tool row. The VDD
analysis gave a static drop of 0.72% (8.66 mV) against 1.0% over the workload's sustained window.
Routing, VSS, the RTL check, mutants, DRC, LVS, levels and goals had not finished after about 95
minutes (a run of DRC and LVS alone, started beside it, had not finished either), so they stay in
the pending list as not judged.

.. list-table:: Worst slack by mode and corner (ns), from the run's timing reports
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - 1.721
     - 0.296
     - 2.903
     - 0.155
     - 3.275
     - 0.083
   * - shift
     - 3.113
     - 0.296
     - 5.085
     - 0.155
     - 6.176
     - 0.083

The project's own checks on this run's netlist and parasitics pass: scan shift through all
seventeen chains, the four-state reset, and flat timing across the hierarchy (func: +0.893 ns
setup at slow, +0.017 ns hold at fast; shift: +3.111 ns and +0.017 ns). The top's EM check waits
for the current files of the IR run.
