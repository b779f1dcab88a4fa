top_route_2: clean route of the top
===================================

The route of ``top_route_1`` ended with 2,273 violations over the keep-out. Tracing the nets there
showed the last cause. The diode of a sector 0 input, meant for the row beside its pin at x = 680 um,
stood at x = 1,847 um. The legalizer keeps every cell that no region holds out of all regions, so
every diode, tree buffer and repair buffer of the west logic went to the one free band east of the
keep-out, or into the corridors while they had rows, and its net crossed the keep-out. The regions
now come out after the timing-driven placement, once the logic stands in its part of the spine. The
largest legalization move fell from 1,914 um to 34 um, and the wire that global route asked for
from 705,000 to 541,000 units.

The last five router violations were the spine's outer Metal1 rails, which reached 0.22 um into
the south sectors' obstruction, and sign-off's placement check failed on the cells that abutted
those sectors::

    violation type: Short  srcs: net:VSS inst:u_sector0  bbox = (210.2400, 922.1000) - (1531.2000, 922.3200) on Layer Metal1
    FAIL  placement    fail legal: check_placement: padding (2): u_sector0, u_sector1

The spine's rows next to the sectors come out.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock tree WNS (ns)
     - Global route overflow (tracks)
     - Global route WNS (ns)
     - Router violations
   * - ``top_route_1``
     - +0.376
     - 242
     - -0.481
     - 2,273
   * - regions removed after placement
     - +1.639
     - 61
     - +1.487
     - 5
   * - no rows next to the sectors
     - +1.724
     - 3
     - +1.904
     - 0

The final database, on extracted wires, has a worst setup slack of +1.959 ns (slow corner) and a
worst hold slack of +0.108 ns (fast corner), no antenna violation and no router violation. The
trunk from the clk pin and the nets to the four sector clock pins keep double width and spacing on
all but 2 to 7 um each at their pins (``clock_trunks.rpt``). The clock tree builder balances the
top's registers to the sectors' insertion delay. On extracted wires at the slow corner the sector
clock pins see 0.74 to 0.84 ns, to which the sector view adds 1.17 ns, and the top's 5,505
registers 1.80 to 2.01 ns (mean 1.91 ns).
