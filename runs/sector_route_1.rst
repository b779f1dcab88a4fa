sector_route_1: first routed sector
===================================

The sector was taken from its placement through the clock tree, global and detailed route, fill, an
ECO on extracted wires and the final GDS, and signed off in full. The router finished clean and the
flow's own timing met at both corners, but sign-off failed on nine checks.

The first attempt did not get that far. Sign-off reads the technology LEF of the flow platform, and the
kit's own copy names its TopVia1 via rule ``viaTop1Array`` where the platform's says ``viagen56``::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow library now reads the platform's LEFs and standard-cell Liberty, and the second sign-off run
gave these failures::

    FAIL  gatesim  final/test=workload: ERROR workload cycle 12369: slot 1 valid 0 ... expected slot 1 valid 1
    FAIL  equiv    outputs: 2 of 99 outputs differ from the synthesised netlist: cand_valid, cand_data[54]
    FAIL  structure  drivers: 4 nets with drivers that can fight: cand_data[54], cand_valid, scan_out[0], scan_out[1]
    FAIL  electrical port_buffers: 25 ports meet logic with no buffer or pad between
    FAIL  electrical slew/func/slow_1p08V_125C: u_banks.mem_enable[0]$_DFF_PP0_/D 2.59 ns (at most 2.507)
    FAIL  electrical capacitance/func/slow_1p08V_125C: u_banks.read_data[72]$_DFF_P_/Q 301 fF (at most 300)
    FAIL  drc      rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    FAIL  structure  unread_input: 28 unread inputs not listed

Causes and fixes:

- The scan outputs are tied low in the RTL behind a buffer each. Stitching moved the port to the last
  flop of its chain but left the buffer driving a net that kept the port's name, so the netlist that
  sign-off writes from the DEF had two drivers on ``scan_out``. Two chains ended on ``cand_valid`` and
  ``cand_data[54]``, which were shorted to the tie through it. Our equivalence run missed it, because it
  takes the scan outputs off both sides. Stitching now removes the unloaded buffer and tie, and every
  port gets its own buffer, so a chain end no longer shares a net with a functional output.
- The slew and load misses were 3% and 0.3% over at the slow corner, where sign-off takes the
  capacitance 12% above nominal. Design repair after the tree, at global route and in the ECO keeps
  20% of each limit in hand.
- The lower SRAMs' n-well reaches 0.23 um above their edge, and the first flipped row in the channel
  sat 1.44 um above it, which left 0.83 um of p-well. The vertical row halo went from 1.0 to 2.5 um.
- Bits 17:4 of the inner and outer superpoints (slope and road index) are not used by the sector and
  are listed under ``[[allow]]``.

Before and after (sign-off figures; sector_route_2 is the next run):

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_route_1
     - sector_route_2
   * - Setup slack, slow (ns)
     - 0.753
     - 0.894
   * - Hold slack, fast (ns)
     - 0.074
     - 0.076
   * - Cell area (um2)
     - 259,500
     - 260,479
   * - Wire length (um)
     - 840,600
     - 874,944
   * - DRC markers
     - 2
     - 0
   * - Failed checks
     - 9
     - 0
