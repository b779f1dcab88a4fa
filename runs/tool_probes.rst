tool_probes_1: the two 'tool:' items of release 1.3 probed again
=================================================================

Two items of ``signoff/pending`` have reasons that start with 'tool:', because the sign-off
command could not serve release 1.3 as it ships: ``fill-extraction`` (sign-off extracts the
database, and the fill stands in the GDS alone) and ``frozen-release-1-2`` (the frozen check
refuses a start that is the final layout itself). ``make tool-probes`` (``flow/probes.mk``)
runs the command again on copies of the release 1.3 configurations, each with one path
replaced and its own ``--out``, and keeps its output under ``build/probes/``. No layout,
configuration or check of the release changes. A probe passes when the command judged the
copy, with a verdict line that names it and a line for each check asked for, whatever the
verdict; it was seen to fail on a configuration that does not exist and on an unknown
check. Short excerpts are in ``runs/excerpts/tool_probes.txt``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Run
     - Verdict
     - Notes
   * - ``rebuild_1_4_2``
     - SIGNOFF PASS at both levels
     - ``make handoff`` at 4 threads into an empty ``build/`` on a newly set up machine (Debian 13), from commit aabe807, whose files differ from 74a6dc5 in the documents alone; releases 1.0 to 1.3 came out with the released MD5 sums (sector DEF 150273cc, 7d54c76c, 40862137; top DEF e83f8395, e7747374, dee0dab7; filled GDS 3194fe9f and 93e2d585); ``mtp_sector_fill`` passed 31 checks and ``halfbeak_mtp_fill`` 32, ``lock`` among them, with ``rebuilt``, ``faults`` and the sector's ``levels`` not applicable; ``make checks`` passed with the same ten checks open as listed, and every line of ``runs/excerpts/release_1_4_checks.txt`` but those of the ECO trials (not run) came out the same, run times aside; 136.8 minutes
   * - ``tool_probes_1``
     - probes (verdicts below)
     - the probes one by one (``make probe-frozen-LEVEL probe-fill_db-LEVEL probe-fill_float-LEVEL``, the sector first) on the build of ``rebuild_1_4_2``, sign-off 1.6d; then ``make tool-probes`` at 7776b12, which first ran both levels' release 1.3 sign-off again, since the text of ``signoff/pending`` had changed (SIGNOFF PASS, 31 and 32 checks), and gave every probe figure below again, 57 minutes in all

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Probe
     - Configuration copy
     - ``mtp_sector``
     - ``halfbeak_mtp``
   * - frozen
     - ``[frozen] start`` set to release 1.2's final DEF, the database that release 1.3 ships; ``--only frozen``
     - the check stops: "frozen.start is the final layout itself"
     - the same
   * - fill on ``VSS``
     - ``files.def`` set to a copy of the database with the GDS fill written in as ``VSS`` special wiring (246,319 and 720,551 boxes); ``--only parasitics,slack,electrical,grid``
     - extracted: setup +0.900 ns at slow, hold +0.137 ns at fast (release 1.3's run: +0.928 / +0.133 ns); electrical passes; grid gives no verdict on ``VSS`` (check_power_grid ends with "map::at")
     - extracted: setup +1.505 ns, hold +0.109 ns (release 1.3's run: +1.551 / +0.103 ns); electrical passes; grid as in the sector
   * - fill on a net of its own
     - the same, with the fill on a floating special net ``fill_float``
     - not extracted: the net has no parasitics in the SPEF, and setup and hold equal release 1.3's run to the last digit; grid, electrical and slack pass
     - the same: +1.551 / +0.103 ns

What the probes show
--------------------

The frozen check refuses the comparison that release 1.3 needs, as before, so its
configurations still compare with release 1.1's final DEF, and ``check-fill-database-sector``
and ``check-fill-database-top`` still stand in for the comparison with release 1.2.

Sign-off's extraction reads fill only where it stands in the database on a supply net. Tied
to ``VSS`` it is extracted, and the sector's setup slack of +0.900 ns agrees within 1 ps with
the own check's +0.899 ns (``check-fill-timing-sector``, Release 1.3 in
``runs/release_1_3.rst``), which also models the fill as grounded. At the top the own check
gives +1.413 ns, against sign-off's +1.505 ns on the copy: the own check is the more
pessimistic of the two there, and its unfilled figure (+1.522 ns) is below sign-off's too.
That database is no longer the layout, though: the fill floats on silicon, and with it on
``VSS`` the grid check cannot decide whether the supply is in one piece. Drawn on a floating
net, as it is on silicon, the fill is dropped. So no form of the database lets sign-off
judge the filled layout in full, and both items stay in ``signoff/pending`` with 'tool:'
and these results. The own fill checks still stand in.

Not run: the probes ran no ``power``, ``ir``, ``drc`` or ``lvs`` on the copies, since the
copies are not the layout that ships, and no full sign-off of a configuration with the fill
in its database.
