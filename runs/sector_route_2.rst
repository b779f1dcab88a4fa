sector_route_2: sector signed off
=================================

The fixes of sector_route_1 (port buffers, stitching without stray tie buffers, design repair with 20%
in hand, a 2.5 um row halo at the SRAMs) were rebuilt from synthesis, and the full sign-off passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its 54 pin shapes on TopMetal1
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mtp_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The tree from the north-edge pin has 480 buffers and clusters of at most eight sinks. The trunk (the
pin's net and the root buffer's output to the four first-level buffers) carries the double-width rule,
and the routed wires are 0.4 um on Metal3 to Metal5, with the 0.2 um default only where they enter pins::

    [INFO CTS-0901]  Latency 1061.6 - 1213.3 ps, skew 151.7 ps, largest slew at a register 85.8 ps
    clk clock_trunk: {Metal2 200} 2 {Metal5 400} 2 {Metal4 400} 4 {Metal4 200} 1 {Metal3 200} 3 {Metal3 400} 1
    clknet_0_clk clock_trunk: {Metal2 200} 5 {Metal4 200} 2 {Metal3 200} 5 {Metal5 400} 6 {Metal4 400} 6 {Metal3 400} 1

The worst setup path is the SRAM read into ``u_banks.read_data``. The SRAM clock pins sit 1.15 ns
after the clock pin at the slow corner (late), and the capture registers at 1.09 ns (early derated),
so the macros are clocked ahead of their capture registers, as planned. Global route ended with no
overflow on the real capacity (19.9% of the tracks used, the fullest spot at 93% of what detailed
routing can fill), and detailed route had no marker after five passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, functional (ns)
     - 0.894
     - 2.947
     - 3.380
   * - Hold slack, functional (ns)
     - 0.283
     - 0.148
     - 0.076
   * - Setup slack, shift (ns)
     - 15.683
     - 17.255
     - 18.168
   * - Hold slack, shift (ns)
     - 0.283
     - 0.148
     - 0.076

Other figures: clock skew 0.145 ns, port skew 0.074 ns, clock slew 58 ps, static drop 0.053% (limit
0.6%), power 9.88 mW on the workload, 12,157 logic cells, cell area 260,479 um2 at 54.3% utilisation,
874,944 um of signal wire, 166 input diodes, no antenna, router or DRC marker.

Open: the hold slack into the SRAMs at the fast corner is 0.076 ns, under the 0.1 ns that the flow aims
for before routing, because the ECO repairs hold with 0.05 ns in hand. Density rules were not run. The
extra DRC rules ran and passed.
