top_signoff_8: the top of release 1.0
======================================

Full run with ``--record`` on the top rebuilt with the ECO's hold margin at 0.1 ns (commit fe1e093,
after ``top_signoff_7.rst``), with the sector of ``sector_signoff_7`` under it. It started after the
sector's run had ended, and took about 35 minutes, most of it the DRC with the kit's main and
extra rules (2,050 s). The verdict lines are in ``excerpts/halfbeak_mtp_signoff_8.txt``.

Result: **SIGNOFF PASS**, 30 checks passed; frozen, rebuilt, faults and record had nothing to
judge (record wrote the new figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_6``
     - ``top_signoff_8``
   * - Setup slack, func, slow
     - +1.483 ns
     - +0.152 ns (link capture to ``g_lane[1].u_lane.read_window``)
   * - Hold slack, func and shift, fast
     - +0.082 ns
     - +0.102 ns
   * - Setup slack, shift, slow
     - +3.108 ns
     - +3.386 ns
   * - Clock latency at slow; skew; port register skew
     - 1.963 ns; 0.225 ns; 0.134 ns
     - 1.970 ns; 0.216 ns; 0.107 ns
   * - Clock slew at register pins, typical
     - 65 ps
     - 51 ps
   * - Power, workload window
     - 227.8 mW
     - 226.7 mW
   * - Static drop, VDD / VSS
     - 0.804% / 0.765%
     - 0.787% / 0.712%
   * - Die area (goal at most 7,776,000 um2)
     - 7,775,851 um2
     - 7,775,851 um2, pass
   * - Placed cells of the top, fill aside
     - 34,486
     - 32,199
   * - LVS
     - 102,132 instances, 34,283 nets
     - 99,773 instances, 31,958 nets, 643 ports
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20 (mutant 28 undecided)

The own checks on this run (``make checks``) all passed: flat timing func setup +0.151 ns and
hold +0.019 ns, shift setup +3.525 ns and hold +0.019 ns, EM 99% of the derated limit at worst,
clock slew 178 / 122 / 98 ps at slow / typical / fast with no pin over, and scan and reset as
before.

The setup slack fell by 1.3 ns. The worst path runs from the link capture registers through the
window table's read multiplexer to a lane's window register. Its last three gates drive wires of
about 400, 300 and 850 um (``sg13g2_nand4_1`` into 0.103 pF, ``sg13g2_nand2_2`` into 0.358 pF) with
slews up to 1.8 ns at slow. That is within the kit's limit of 2.5 ns, so no repair buffered them,
and the path still meets timing, so no timing repair took it up either. The placement that put
these gates so far from their loads came from the rebuild with the new constraints; the cause
was not traced further. A data slew limit at the top tighter than the kit's, in the stages after
placement, is the likely remedy; it was not tried.
