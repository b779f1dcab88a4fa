clock_slew_7: both levels' trees built to the clock-path slew limit
=====================================================================

The constraints of both levels now limit the slew at every clock network pin to 225 ps at
the slow corner, 150 ps at the typical and 105 ps at the fast (Implementation, Clocks).
Measured by the new own check on the layouts of ``sector_signoff_5`` and ``top_signoff_6``,
the sector met it with about 30% to spare. At the top, the two nets from the ``clk`` and
``reg_clk`` pins to their roots in the spine did not, at 268 and 256 ps at slow. The
sign-off command's electrical check passed them, since it does not hold propagated clocks
to this limit.

Each row below is a rebuild of the level from the stage that the change touched, judged by
the own clock slew check in the mode ``func`` on the flow's own extraction (one SPEF for all
three corners, so the typical and fast figures are a little high). A layout of either
level takes one to five minutes.

.. list-table:: Worst clock network slew, slow / typical / fast (ps), and pins over the limit
   :header-rows: 1

   * - Run
     - Change
     - Sector
     - Top
   * - ``rebuild_sector_7``
     - the limit in the constraints, nothing else
     - 231 / 169 / 142, 4 / 6 / 2 over
     -
   * - ``rebuild_top_7``
     - a ``sg13g2_buf_16`` at each clock pin in a row kept for it at the foot of the
       centre channel
     -
     - 227 / 150 / 99, 3 / 0 / 0 over
   * - ``rebuild_sector_8``
     - the tree builder aims at 80 ps at the registers
     - 243 / 195 / 168, 1 / 1 / 1 over
     -
   * - ``rebuild_sector_9``
     - clock buffers and inverters beyond 0.18 ns swapped for the next size, after the
       tree, on the global routes and in the ECO
     - 199 / 170 / 155, 0 / 1 / 1 over
     -
   * - ``rebuild_sector_10``, ``rebuild_top_8``
     - every clock net that drives only tree cells at the trunks' double width and
       spacing
     - 157 / 107 / 73, none over
     - 180 / 119 / 80, none over

What each step found:

- With the limit in the constraints and nothing else, the sector's tree came out worse than
  before. The tree builder takes the clock-path limit as its aim at the registers (167 ps,
  where it had aimed at 84 ps from the libraries), and its latency rose from 1.06 to 1.39 ns
  at its start. Given 80 ps as its aim it went back to a latency of 0.93 ns.
- The pin buffers cut the top's pin nets from 268 to well under the limit. The rest of the top's
  tree, rebuilt with the limit as its aim, then had a ``sg13g2_buf_2`` that drove a
  ``sg13g2_buf_16`` at 227 ps.
- One sector net stayed over after sizing: the branch into the SRAM pin channel. It drives two
  inverters 86 and 280 um away, but the channel is open only at its east end, so the route ran
  1,403 um. Its slew is set by the wire, which is why it fell little at the faster corners
  and did not fall at all when its driver went from ``sg13g2_inv_8`` to ``sg13g2_inv_16``. At
  double width it passed.

The flow's own timing on the final layouts: sector setup +0.951 ns and hold +0.095 ns, top
setup +0.734 ns and hold +0.123 ns (after the ECO change in ``top_signoff_7.rst``). No router
or antenna violation remains on either level. The sector's final GDS of ``rebuild_sector_10``
is the one signed off in ``sector_signoff_7``.
