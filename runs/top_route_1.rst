top_route_1: global route of the top
====================================

The top was taken from its placement through the clock tree to global route. The first global
route overflowed over a fifth of the die, and at the wrong places for a routing problem of the
spine alone::

    [INFO GRT-9038] Overflow of the first routes: 351456 tracks on 80815 gcell edges, 62824 edges short of tracks.
    [INFO GRT-9011] Tightest area (1449.0, 970.2) (1474.2, 995.4) um: 3747% of what detailed routing can fill; 17.9% of the die is above 100%.

A map of the congestion report in 100 um squares put the overflow on both edges of the keep-out
and in the corridors beside it. Of the nets that ran past the keep-out, 861 were buffered
segments whose ends were ``a22oi`` gates, the window table's read multiplexers. The regions of the
east lanes and of the register block took every cell in the fan-in of their registers, so the
read multiplexers of lanes 1 and 3 and of the register port were placed east of the keep-out,
and each of the 2,048 table bits went across it two or three times.

Fixes, in the order in which the runs asked for them:

- The table's read multiplexers join the link-side region, and so do the core side of the register
  port and the read stage of lanes 1 and 3. The wires past the keep-out then run from register to
  register.
- Cells that no region took join the region that holds most of the cells they connect to. About
  400 synthesis buffers on the table's select lines had been placed east of the keep-out.
- The corridors beside the keep-out and the centre channel hold no rows. Repair had filled them
  with buffers of the passing nets, and the rails' via stacks took the channel's tracks.
- The scan bypass behind each reset synchronizer joins the register block. Left in the link side,
  it drew both resets across the keep-out and back through chains of some 30 buffers (recovery
  slack -7.85 ns at global route).
- Metal2 to Metal5 keep less capacity in hand than in a sector (0.3, 0.15, 0.1 and 0.05), and the
  router may take 100 rounds.

That left 242 tracks, and the detailed route still ended with 2,273 violations, 1,666 of them
Metal5 shorts over the keep-out::

    [WARNING DRT-9910] 2273 violations are left after 4 rounds; this layout does not close.
    Violations left: 1666 Short on Metal5, 312 Metal Spacing on TopMetal1, 130 Short on TopMetal1, ...

A change in the sector's abstract showed up at the same time: it no longer blocks TopMetal1
between the sector's supply pins, so the top's TopMetal1 straps ran across the sectors (40 shapes,
found by the floorplan check). The power grid step now puts an obstruction over each sector while
the grid is built.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock tree WNS (ns)
     - Global route overflow (tracks)
     - Global route WNS (ns)
     - Router violations
   * - as placed
     - +0.026
     - 310,364
     - not repaired
     - not routed
   * - read multiplexers beside the table
     - -1.197
     - 85,416
     - -1.125
     - not routed
   * - corridors without rows, register core beside the table
     - +0.588
     - 30,923
     - -7.851
     - not routed
   * - loose cells join their region
     - +0.453
     - 4,694
     - -2.487
     - not routed
   * - reset bypass in the register block, channel without rows
     - -0.570
     - 705
     - -0.202
     - not routed
   * - read stage of the east lanes beside the table, less capacity in hand
     - +0.376
     - 242
     - -0.481
     - 2,273

WNS is at the slow corner on estimated wires, with hold at the fast corner at +0.09 ns or better
in every step. Placing the link side into the corridors as well was tried and dropped: it raised
the overflow to 388,027 tracks. The filler step refuses a global route with more than 100 tracks of
overflow. It stopped on the fourth step's route, which reported 8,619.
