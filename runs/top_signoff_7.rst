top_signoff_7: the top with built-to-limit clock trees, stopped after LVS and the flat check
=============================================================================================

The first full run with ``--record`` on the top rebuilt with pin buffers, the new tree aim, branch
rules and clock driver sizing (``clock_slew_7.rst``, layout of commit c244b57). It ran beside the
sector's run ``sector_signoff_7`` to save time.

What it found
-------------

- Every check that finished passed but one, 28 in all. ``lvs`` ended in an error, ``nothing shows
  that this macro is clean`` on ``inside/mtp_sector``: the top's LVS takes the sector as a black box
  only on the evidence of the sector's own sign-off, and that run was rewriting its folder at the
  time. So the two levels' runs cannot overlap; the sector's run must have ended first.
- The own checks (``make checks``) on the run's netlist and parasitics: scan, reset, EM and clock
  slew passed. Flat timing across the hierarchy failed in both modes, with hold at -0.004 ns at
  the fast corner on 6 endpoints (total -0.012 ns). Each was a link input to its capture register
  (``link_middle_data[69]`` to ``u_link_capture.captured_middle[69]``, for one). Setup across the
  hierarchy was +0.150 ns at slow.

.. code-block:: text

   func   fast   hold  worst slack   -0.004 ns, total   -0.012 ns
   hold failing endpoints, both corners: 6

The port budgets count from the mean clock arrival of the registers that a session sees. In the
top's own sessions the sectors are timing models, and the mean is that of the top's registers.
Across the hierarchy the sectors' own registers count too, and at the fast corner the mean came
80 ps earlier. The ECO had repaired hold with 0.05 ns in hand, where the stages before it take
0.1 ns.

The run was stopped during DRC, since the layout had to change.

Fix
---

The top's ECO now repairs hold with 0.1 ns in hand (commit fe1e093). The top was rebuilt
(4.7 minutes; the sector came out bit for bit the same), and the flat check on the flow's own
extraction gave hold +0.022 ns and setup +0.734 ns. The next full run is ``top_signoff_8``.
