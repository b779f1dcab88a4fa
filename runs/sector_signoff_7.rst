sector_signoff_7: the sector with its tree built to the clock-path slew limit
=============================================================================

Full run with ``--record`` on the sector of ``rebuild_sector_10`` (``clock_slew_7.rst``), layout of
commit c244b57, with the SRAM model's access and capture checks (commit 0fe29bc) and the outline
goal of the limits. 18 minutes, beside the first top run (``top_signoff_7``). The verdict lines
are in ``excerpts/mtp_sector_signoff_7.txt``.

Result: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels, faults and record had
nothing to judge (record wrote the new figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sector_signoff_5``
     - ``sector_signoff_7``
   * - Setup slack, func, slow
     - +0.894 ns
     - +0.923 ns
   * - Hold slack, func and shift, fast
     - +0.076 ns
     - +0.090 ns
   * - Setup slack, shift, slow
     - +15.683 ns
     - +14.556 ns
   * - Clock latency, slow; skew
     - 1.173 ns; 0.145 ns
     - 0.958 ns; 0.129 ns
   * - Clock slew at register pins, typical
     - 58 ps
     - 46 ps
   * - Power, sustained window
     - 46.3 mW
     - 45.8 mW
   * - Static drop, worst rail
     - 0.120%
     - 0.113% (VSS)
   * - Die area (goal at most 1,098,600 um2)
     - 1,098,510 um2
     - 1,098,510 um2, pass
   * - Placed cells, fill aside; utilisation
     - 15,078; 54.3%
     - 15,058; 54.3%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.3%, 96.4%
     - 99.3%, 96.4%

The mutant check now catches sector mutants 11 and 24, with the SRAM model's new checks
(``doc/verification.rst``, Bench checks and mutants). The own clock slew check on this run's
netlist and parasitics gives 166 ps at slow, 115 ps at typical and 95 ps at fast, worst in
either mode, with no pin over the limit.
