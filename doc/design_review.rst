Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it. They worked concrete cases through the plan and
reported only faults that they could show. A second round of cases came from a
later reading of the plan. Each finding below has its fix and the test or run
that covers it. Test names are bench runs (``+test=NAME``) of the top bench
(Top bench) or the sector bench (Sector bench), or make targets.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With a list of 12 to 15 entries, crossing N's twelve candidates fill it while N+1's first four arrive during N's read-out, so they fall off the end and the throughput reads 8 a crossing.
     - serious
     - ``SORT_DEPTH`` is 12 plus 4 for each cycle that a closed crossing's best four stay in the list, and the rest wait in an output buffer, so 12, 16, 20 and 24 lose nothing.
     - Top bench ``workload`` at the chosen depth; ``make test-sorter`` runs the same stimulus at depths 12 and 24.
   * - D2
     - The SRAM's own input register was not counted, so side signals were one stage short: triplet A in eta row 10 followed by B in row 11 was swizzled with B's parity.
     - serious
     - The corner addresses drive the macro pins from P2 registers, the macro's input register ends P3, and side signals count it.
     - Sector bench ``parity``; the sector latency figure.
   * - D3
     - A toggle handshake repeats or loses an access after a reset of one domain, and a register reset alone makes a phantom access.
     - serious
     - Four-phase level handshake with the core capturing address and data, each domain's reset synchronised into the other half, and a request that meets a core reset carried out once after it.
     - Top bench ``reset_traffic``, ``reset_core`` and ``reset_reg``: each reset alone and both together at the minimum length, in mid-traffic and in every cycle of a transfer, with an access in the first cycle after each reset; ``make test-random-start`` repeats them from random start states.
   * - D4
     - Closing a crossing on twelve arrivals never fires on a short crossing after ``link_bcr`` or a core reset, and counting valid candidates stalls at the first window miss.
     - serious
     - Close on the phase-2 slot, invalid slots included, and report the count of valid candidates.
     - Top bench ``bcr`` and ``windows``.
   * - D5
     - The size check allows 1.5 times ``cells``, so twice the estimate as ``cells`` would pass a sector three times its estimate.
     - serious
     - The limits keep ``cells`` at twice each estimate with ``size_ratio = 1.0``.
     - The sign-off size check; the cell counts of the first synthesis.
   * - D6
     - Ring sides of 50 um use the top's whole share of the IR budget (0.96 to 1.01% at peak against 1.0%).
     - serious
     - Ring sides of about 90 um a rail.
     - The top's sign-off IR run and the EM script at 1.25 times peak.
   * - D7
     - Two candidates of one sector and crossing with saturated pT and equal quality tie, and comparing wrapping crossing numbers breaks at the wrap.
     - minor
     - Arrival phase is the last key field, and an open or closing state replaces crossing age.
     - Top bench ``ties``.
   * - D8
     - A negative field integral gave a negative pT and an inverted charge, and a zero corrected sagitta returned an unsaturated value.
     - minor
     - pT from magnitudes, charge from both signs, zero sagitta gives the largest pT.
     - Sector bench ``edges``.
   * - D9
     - Block latency had two definitions, to the first and to the last candidate word.
     - minor
     - One definition, from the crossing's first link word to its last candidate word.
     - The block latency figure of the top bench ``workload``.
   * - D10
     - The EM list left out Metal1, whose derated limit (0.6 mA/um) is the lowest in the stack.
     - minor
     - Metal1 is in the EM script's table.
     - The EM script on both levels.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table write is at the SRAM pins when ``rst_n`` falls just before a clock edge. Address, data and enable registers clear at different times, so the macro can write a wrong word, and the SRAM clock gate can pass a short pulse. During BIST, ``A_BIST_EN`` would fall next to an access.
     - serious
     - Reset assertion is synchronised too. Inside a sector the first reset stage stops SRAM accesses and closes the SRAM clock gates, the registers are reset one cycle later, and accesses resume one cycle after release.
     - Sector bench ``reset`` (a reset at every offset of a table write, then the word and its neighbours read back, and a reset during BIST); top bench ``reset_table``.
   * - R2
     - Crossing N sends its phase-0 slot and ``link_bcr`` arrives in the next cycle. N has no phase-2 slot, keeps its open state and is ranked and sent with crossing 0. A phase counter started by the core reset misaligns the first ``link_bcr``.
     - serious
     - At each phase-0 slot, entries left open by an unclosed crossing are discarded; a cut crossing sends no words; after a core reset the links are ignored until ``link_bcr``.
     - Top bench ``bcr``.
   * - R3
     - A register reset clears the request, address and data registers while the request is already in the core's synchroniser, so the core writes a wrong word. A core reset clears read data while the acknowledge is in the register side's synchroniser, so a read returns zero with a normal acknowledge.
     - serious
     - The crossing's address, write-data and read-data holding registers have no reset and change only when a transfer starts from an idle handshake. The minimum reset lengths cover the other side's capture.
     - Top bench ``reset_core`` and ``reset_reg``, swept over every core and register cycle of a write and a read.

Released RTL against the documents
----------------------------------

A functional reading of the released RTL against the specification and the
interface found three places where they disagreed. In each the RTL is kept and the
documents now state what it does. The tests are runs of the directed interface
bench, ``make test-interface`` (Verification, Interface tests).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``rst_n`` falls a few core cycles after the core has made a ``WINDOW[5]`` write and raised its acknowledge. ``reg_ack`` still comes, up to 19.5 core cycles after the fall, and ``WINDOW[5]`` then reads 0x7F807F80. The documents said that no ``reg_ack`` is given in a core reset and that such a request is carried out after it.
     - serious
     - No RTL change, because an acknowledge can always meet a core reset that began less than a synchroniser's delay earlier. The documents give the window (the first four ``reg_clk`` edges after ``rst_n`` falls) and the rule that software writes its windows and registers again after a core reset.
     - ``reset_ack``, a write with ``rst_n`` falling in each core cycle from 0 to 48 after the request, at three phases of ``reg_clk``.
   * - F2
     - A ``CUT_COUNT`` write made in the cycle in which a cut is counted loads the written value, and the cut is lost. No document gave the order, nor that of a read against a cut or against the setting of ``STATUS``.
     - minor
     - No RTL change. The interface states that the write wins, that a read returns the value from before the edge, and when ``STATUS`` reads 1.
     - ``cut_count``, a write and a read swept over the cut cycle, and a ``STATUS`` read swept over the first ``link_bcr``.
   * - F3
     - A ``WINDOW`` write applies to the link word that arrives in the cycle in which the core makes the access, one cycle earlier than the specification said.
     - minor
     - No RTL change. The specification gives the cycle, and that from the ports the change lands between the request and the acknowledge.
     - ``window_cycle``, eight window writes under a link word in every cycle.

Release 1.4 before the work
---------------------------

A reading of the order for release 1.4, before any analysis ran, found seven points where
the analyses as first framed would pass a layout that they should not, or change one
that must stay. Each has its fix and the check or run that covers it. The runs are those
of ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Switch factors of 2 and 0 do not bound crosstalk where the aggressor's edge is faster than the victim's, as beside the top's slow nets, so a pass at 2 and 0 proves neither setup, transition nor flat hold.
     - serious
     - Factors of 3 and -1 for each coupling whose aggressor is faster, 2 and 0 otherwise, taken by the two nets' transitions pass by pass until no coupling turns faster; the -1 that the timer reads as zero is bounded path by path through the driver's slope and the wire's resistance.
     - ``check-xtalk-bound-sector`` and ``check-xtalk-bound-flat`` at each corner in both modes, with the closure of the last pass
   * - X2
     - The common clock path's credit gives crosstalk back to setup, whose launch and capture edges are a cycle apart and see different neighbours switch on the shared path.
     - serious
     - Setup is timed without the credit, hold with it.
     - the setup figures of the crosstalk checks, which also drop the derates' credit (12 ps in the sector at typical)
   * - X3
     - A narrower analysis could pass by setting aside nets that switch: register writes, table loads and BIST run in ``func``, a ``reg_clk`` net would look clear of every ``clk`` window, and a set-aside coupling taken to zero makes the victim faster than grounded.
     - serious
     - Windows come from the bound's own run, a ``reg_clk`` net and a net without arrivals meet every window, and a set-aside coupling counts once, grounded, early and late.
     - ``check-xtalk-windows-sector`` and ``check-xtalk-windows-flat``, and their counts of couplings set aside
   * - X4
     - A glitch metric on the driver's holding resistance alone misses the wire's, which on the long trunks and the nets round the keep-out is as large or larger.
     - serious
     - The metric sums each coupling through the resistance that the path from the driver's holding resistance shares with the path to the receiver, on the extracted network, and caps it at charge sharing.
     - ``check-glitch-sector`` and ``check-glitch-top``
   * - X5
     - The extraction sees bare ground under the block's Metal5, TopMetal1 and clock trunk over the monitor keep-out, where the monitor will draw its own Metal1 to Metal4.
     - minor
     - The top's late extraction has a grounded Metal4 plane over the keep-out, and the integration notes list the 532 nets there with their layers and transitions as aggressors for the monitor.
     - ``check-xtalk-bound-flat``; ``make keepout-aggressors`` and the top's hand-off
   * - X6
     - A refill guarded by the fast transition would change release 1.3, whose fill script and settings are stamped inputs of its fill stage, and stripping only the layers that an ECO uses would leave 1.3's fill beside ``_21029_``.
     - minor
     - A refill would read its fast guard in the 1.4 stage alone and strip wherever a newly guarded net has fill beside it. No layout change shipped in release 1.4, so no refill ran, and release 1.3's fill stage is as released.
     - the clean build's sums of release 1.3's GDS (``clean_release_1_4_1``); the top's fast data transition stays 0.399 ns with the fill grounded, and is listed with crosstalk
   * - X7
     - Metal-only has a sign-off form: ``frozen`` keeps ``base_layers``, and a level whose database does not change cannot take its 1.3 DEF as start.
     - minor
     - Release 1.4 changes no database, so release 1.3's configurations, comparisons and runs stand for it, and the ECO trials were judged apart from sign-off.
     - the sign-off runs of release 1.3 in ``clean_release_1_4_1``
