sector_signoff_3: sector power at the peak
==========================================

The routed sector of ``sector_route_2`` passed sign-off with 9.88 mW, of which only 0.41 mW
was in the SRAMs. The workload run spends its first 103 us loading all 2,048 table words over
the ``cfg_`` port and only the last 25 us in sustained traffic, so the average over the whole
run was far below the peak that the supply limits refer to (every slot valid, every SRAM read
every cycle).

The sign-off configuration now takes the activity over the sustained window that the bench
prints (``sustained_start_ns`` to ``sustained_end_ns``). The same layout then gives::

    PASS  power        3 of 3 items passed
            note: activity is counted from 102852 to 127800 ns of the run's 127975
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mtp_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Sustained window
   * - Power (mW)
     - 9.88
     - 46.32
   * - SRAM power (mW)
     - 0.41
     - 17.36
   * - Clock power (mW)
     - 2.20
     - 5.45
   * - Static drop (% of 1.2 V, limit 0.6)
     - 0.053
     - 0.120

The peak of 46 mW a sector sits near the plan's estimate of about 55 mW. The power of the
typical corner is what the sign-off command measures; the EM check scales its currents by 1.25.
