sector_mutants_7 and top_mutants_7: tests for the sector's two surviving mutants
=================================================================================

Sector mutants 11 (``A_BIST_REN`` of one macro held high) and 24 (the capture register's clock
gate held open) survived every earlier run, because neither changes a port. The specification now
states the rules that they break (Specification, SRAM access): an access reads or writes, never
both, and the capture register is clocked only at the edge after a read. The SRAM model checks
both (commit 0fe29bc). Both runs are ``--only design,bench,coverage,mutants``, with the model
changed and nothing else.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Control
     - Survivors
     - Lines, branches
   * - ``sector_mutants_7``
     - 30 of 30
     - 20 of 20
     - none
     - 99.306%, 96.386%
   * - ``top_mutants_7``
     - 28 of 30
     - 20 of 20
     - 18, 28
     - 98.682%, 96.491%

From the sector run's mutant table:

.. code-block:: text

   11,all,caught,test=reset,rtl/common/mtp_sram_512x32.sv:20: u_bist.read_enable stuck at 1 at pin A_BIST_REN of u_banks.g_bank[2].u_sram.u_macro
   24,all,caught,test=parity,"rtl/sector/mtp_sector_banks.sv:113: '((|mem_enable) & read_enable) | (bist_mem_enable & bist_read_enable)' stuck at 1 in 'sram_allowed & ...

The top's mutant numbers are its own. Mutant 18 (``u_output.pick_step`` never reset) survives as
before. Mutant 28 (``!acknowledge_level`` held high in the register port's start condition) was
left undecided by the mutant check's proof in this run and so counts as a survivor; the same
check proved it equivalent in ``top_quick4``, ``top_quick6`` and ``top_signoff_6``. The top bench
and the netlist simulations of both levels, repeated from the command files of
``sector_signoff_5`` and ``top_signoff_6`` with the new model, all passed. The full runs
``sector_signoff_7`` and ``top_signoff_8`` then ran the new model in every check.
