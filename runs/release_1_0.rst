release_1_0: Halfbeak-MTP release 1.0
======================================

Release 1.0 is the design of commit beee6df. Its layouts are those of ``sector_signoff_7``
(commit c244b57) and ``top_signoff_8`` (commit fe1e093). The commits after them change no
design file that a layout reads, and beee6df only mends how the top's filler step finds the
global route's overflow; the layouts rebuilt from it came out bit for bit the same.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``sector_release_1_0``
     - ``signoff run signoff/mtp_sector.toml --release`` in the working folder, commit 2c7203e
     - **SIGNOFF PASS**, 30 checks (record included), 6.7 minutes
   * - ``top_release_1_0``
     - ``signoff run signoff/halfbeak_mtp.toml --release``, after the sector's
     - **SIGNOFF PASS**, 31 checks (record included), 18.7 minutes
   * - ``clean_release_1_0``
     - ``make signoff`` and then ``make handoff`` from a clean checkout of beee6df, ``build/``
       a link to an empty folder, 4 threads a step (``THREADS=4``)
     - **SIGNOFF PASS** on both levels (30 and 31 checks, lock, goals and record included; the
       top's DRC with the main and extra rules, 2,135 s), every own check passed; ``make
       signoff`` 57.5 minutes, ``make handoff`` after it 1.0 minute; both GDS files and the top's
       DEF bit for bit those of the runs above

A release run leaves out the kit's extra DRC rules on a design of over 10,000 cells, so on
these layouts the extra rules were judged in ``sector_signoff_7`` and ``top_signoff_8`` and
in the top's run of ``clean_release_1_0``, all clean. The verdict lines of both release runs
are in ``excerpts/mtp_sector_release_1_0.txt`` and ``excerpts/halfbeak_mtp_release_1_0.txt``:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mtp_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS halfbeak_mtp: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

``make checks`` on the release runs passed every check: scan shift through 4 sector chains
and 16 + 1 top chains with no wrong bit, four-state reset with no unknown control output,
flat timing (func setup +0.151 ns, hold +0.019 ns; shift setup +3.525 ns, hold +0.019 ns),
EM (sector 45%, top 99% of the derated limit) and clock slew (sector 166 / 115 / 95 ps, top
178 / 122 / 98 ps at slow / typical / fast, no pin over). ``make checks-bad-inputs`` passed:
every check failed on its bad input.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - ``clean_release_1_0``, sector
     - ``clean_release_1_0``, top
   * - Setup slack, func, slow
     - +0.923 / +0.152 ns
     - +0.923 ns
     - +0.152 ns
   * - Hold slack, fast
     - +0.090 / +0.102 ns
     - +0.090 ns
     - +0.102 ns
   * - Shift setup / hold
     - +14.556 / +0.090 and +3.386 / +0.102 ns
     - +14.556 / +0.090 ns
     - +3.386 / +0.102 ns
   * - Power
     - 45.8 / 226.7 mW
     - 45.75 mW
     - 226.69 mW
   * - Static drop, worst rail
     - 0.113% / 0.787%
     - 0.113%
     - 0.787%
   * - Die area
     - 1,098,510 / 7,775,851 um2
     - 1,098,510 um2
     - 7,775,851 um2
   * - Logic cells; placed cells
     - 12,157; 15,058 / 22,197; 32,199
     - 12,157; 15,058
     - 22,197; 32,199
   * - Coverage, lines / branches
     - 99.3 / 96.4% and 98.7 / 96.5%
     - 99.3 / 96.4%
     - 98.7 / 96.5%
   * - Mutants, all / control
     - 30 / 20 and 28 / 20
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Flat timing, func setup / hold
     - +0.151 / +0.019 ns
     -
     - +0.151 / +0.019 ns
   * - EM, worst use
     - 45% / 99%
     - 45%
     - 99%

Every figure agrees with the README. In the clean checkout ``make handoff`` was then run
once more after the checkout was brought up to commit a08f84f, which adds the own BIST check
on both netlists (commit 3fb0221) and changes no design file; it took 1.1 minutes, ran no
sign-off again, and its three BIST runs passed (27, 11 and 13 s).

Hand-off
--------

``make handoff`` wrote both levels' folders (``doc/implementation.rst``, Hand-off views). The
IR, EM, BIST and scan excerpts are ``excerpts/release_1_0_ir.txt``, ``release_1_0_em.txt`` and
``release_1_0_bist_scan.txt``.

.. code-block:: text

   rail   level V   solved W  worst mV  % supply % at 1.25 x  worst pin
   VDD      1.200     0.2267     9.447    0.7872     0.9841  input25874/VDD, Metal1, 211.170, 1545.852
   VSS      0.000     0.2267     8.546    0.7122     0.8902  input26137/VSS, Metal1, 215.005, 1572.267

Open at the release
-------------------

- The top's setup slack is +0.152 ns at slow, down from +1.483 ns on the layout of
  ``top_signoff_6``. The worst paths end in the window table's read multiplexer, whose last
  gates drive wires of 400 to 850 um at up to 1.8 ns of slew, which is within the kit's
  limit, so no repair buffered them.
- The top's EM passes with 1% in hand, in the supply pin of a ``sg13g2_buf_1`` that drives a
  long net of the window table.
- At the fast corner the clock trees keep 7% to 10% below the clock-path limit.
- The sign-off command's netlist simulation of the top runs the sectors as RTL. The own
  check ``check-bist-top``, added after the clean run had started (commit 3fb0221),
  runs the top bench's BIST runs on both final netlists together, from one random start;
  it passed on the release layouts in the working folder and in the clean checkout brought
  up to commit a08f84f. The ``make signoff`` of the clean run itself, at beee6df, did not yet
  hold it.
- No metal fill, and the density rules are not run.
