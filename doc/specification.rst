Halfbeak-MTP specification
==========================

Halfbeak-MTP is the endcap muon sagitta and transverse-momentum processor of the
second-stage trigger. It takes three station links of superpoints, forms one
triplet per sector per core cycle, measures each triplet's sagitta, corrects it
with field and alignment coefficients interpolated from a table, and turns it into
charge and pT. The top level ranks the candidates of each bunch crossing and sends
the best four east. The design is laid out in IHP SG13G2 as the top level
``halfbeak_mtp`` with four copies of one hardened sector partition, ``mtp_sector``
(instances ``u_sector0`` to ``u_sector3``).

Ports, words and registers are in the interface document (Interface). This
document gives the behaviour, the arithmetic to the bit, the timing of each
transfer, the resets, and the physical plan.

Crossings and slots
-------------------

A bunch crossing lasts 25 ns, three core cycles. ``link_bcr`` marks phase 0 of
crossing 0: in the cycle where it is high, the phase is 0 and the crossing number
is 0. In every later cycle the phase counts 0, 1, 2, 0, and the 12-bit crossing
number increments (and wraps) where the phase returns to 0. A ``link_bcr`` may come
in any phase and restarts the count there.

After a core reset the top ignores the links until it sees ``link_bcr``. From then
on every cycle is a slot: each of the four lanes sends one slot, valid or not, to
its sector, so the sector pipelines stay aligned to crossings.

A lane's triplet is valid when all three links are valid, all three superpoints
have a nonzero quality, and the inner and outer positions fall in the window of
the middle superpoint's road. With ``d = (pos_X - pos_middle) >>> 6`` (a 15-bit
difference shifted arithmetically, so -256 to 255) the point passes when
``lower <= d <= upper``, with the signed bounds of ``WINDOW[road]``. The reset
window (-128 to 127 on both stations) passes every difference in that range. A
write to ``WINDOW`` applies to the link words that arrive in the cycle in which the
core makes the access (Register crossing) and later. Seen from the ports, the
change lands between the request and the acknowledge. Link words taken at ``clk``
edges up to the ``reg_clk`` edge that first samples ``reg_req`` high see the old
window, and words taken at or after the edge that samples ``reg_ack`` high see the
new one.

Sector pipeline
---------------

Each sector is a fixed pipeline of 17 stages with no stalls. A slot presented at
the ``trip_`` ports in cycle c leaves at the ``cand_`` ports in cycle c+17. The
stage table is the plan, and the register boundaries inside it may move as long as
the latency stays 17.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P1
     - triplet registers at the partition pins
   * - P2
     - sagitta, grid index and fractions, corner addresses into registers that drive the SRAM pins
   * - P3
     - the SRAM's own input register ends this stage
   * - P4
     - SRAM read data registered at the SRAM pins
   * - P5
     - bank swizzle into corner order, first differences
   * - P6, P7
     - eta interpolation of both fields (four multiplies), then phi differences
   * - P8, P9
     - phi interpolation (two multiplies)
   * - P10
     - corrected sagitta, charge, magnitudes
   * - P11, P12
     - normalisation and reciprocal seed
   * - P13, P14
     - one Newton step
   * - P15
     - pT multiply
   * - P16, P17
     - shift, saturation, candidate record and output register

The SRAM's input register counts as the end of P3, so every side signal (valid,
tag, fractions, sagitta, parities) is delayed to match it.

Arithmetic
~~~~~~~~~~

All shifts written ``>>>`` are arithmetic (they round toward minus infinity), and
``>>`` is logical. Widths are the smallest that hold every value, and nothing
overflows. ``xi``, ``xm`` and ``xo`` are the positions of the inner, middle and
outer superpoints, ``slope`` the middle local slope.

Sagitta. With the inner chord weight ``wi`` from ``CHORD`` and ``wo = 1024 - wi``::

    chord = (wi * xi + wo * xo + 512) >>> 10
    s     = xm - chord                                  (15 bits, signed)

Grid cell. The middle position gives the eta row and the middle slope the phi
column::

    u = xm + 8192          eta = u[13:8]   eta fraction = u[7:0]
    v = slope + 128        phi = v[7:3]    phi fraction = v[2:0]

The cell's lower corner is ``(e0, p0) = (eta, phi)`` with fractions ``fe`` (9 bits)
and ``fp`` (4 bits) equal to the fractions above. In the last row (eta 63) the cell
is held at ``e0 = 62`` with ``fe = 256``, and in the last column (phi 31) at
``p0 = 30`` with ``fp = 8``. The result there is the value of the last row or column
itself, and the four corners still lie in four different banks.

Banks. Grid point ``(e, p)`` lies in bank ``2 * p[0] + e[0]`` at word
``{e[5:1], p[4:1]}``: bank 0 holds eta even and phi even, bank 1 eta odd and phi
even, bank 2 eta even and phi odd, bank 3 eta odd and phi odd. Bank ``b`` is read at
``e_b = e0`` if ``e0[0] == b[0]``, else ``e0 + 1``, and ``p_b = p0`` if
``p0[0] == b[1]``, else ``p0 + 1``. The four words read are then swizzled into the
corners ``c00 = (e0, p0)``, ``c10 = (e0+1, p0)``, ``c01 = (e0, p0+1)`` and
``c11 = (e0+1, p0+1)``.

Interpolation. A coefficient word holds the field integral ``B`` in bits 31:16 and
the alignment offset ``A`` in bits 15:0. For each field ``X``::

    X0 = X(c00) + (((X(c10) - X(c00)) * fe) >>> 8)
    X1 = X(c01) + (((X(c11) - X(c01)) * fe) >>> 8)
    X  = X0 + (((X1 - X0) * fp) >>> 3)                  (16 bits, signed)

Correction, charge and magnitudes::

    sc     = s - A                                      (17 bits, signed)
    charge = (sc < 0) xor (B < 0)                       (1 is negative)
    x      = |sc|                                       (16 bits, at most 49151)
    b      = |B|                                        (16 bits, at most 32768)

Reciprocal. ``n`` is the position of the leading one of ``x``, so
``m = x << (15 - n)`` is a 16-bit mantissa with bit 15 set (1.15 format). The seed
table has 64 entries, indexed by ``m[14:9]``, and is defined by
``seed[i] = ((2**23 / (129 + 2*i)) + 1) >> 1`` in integer division, the reciprocal
of the middle of each interval rounded to 1.15 format. Then::

    t  = m * seed                                       (32 bits)
    e  = (2**31 - t) >> 15                              (16 bits)
    y1 = (seed * e) >> 15                               (16 bits, 1.15 format)

pT. With ``P = b * y1`` (32 bits), ``pT = P >> (n + 7)``, saturated to 0xFFFF. A
zero ``x`` gives pT 0xFFFF, the largest value, and the charge rule above still
applies (``sc < 0`` is false there).

Quality is the least of the three superpoints' qualities. Of the inner and outer
superpoints only the position and quality are used. The record carries the
road index and eta row of the middle superpoint, before the edge rule.

Table access and drops
~~~~~~~~~~~~~~~~~~~~~~

A ``cfg_req`` in cycle c is acknowledged in cycle c+5. A table access uses the
SRAM read slot of the triplet presented at the ``trip_`` ports in cycle c: that
triplet is dropped (its slot leaves with ``cand_valid`` low) and, if it was valid,
counted in ``DROPS``. The access is made in the bank and word that the grid rules
above give for ``a[10:5]`` and ``a[4:0]``. Register accesses (``a[11] = 1``)
take no slot. A register write takes effect at the edge that ends cycle c+1, so a
``CHORD`` write applies to the triplets presented from cycle c+1 on, and a
``DROPS`` write wins over the drop of the triplet of cycle c, so the count is then
the written value plus the drops of the triplets presented from cycle c+1 on. A
register read returns the register's value in cycle c+1, which for ``DROPS`` is the
count of the triplets presented up to cycle c-1. ``cfg_rdata`` is zero for a write.
A slot carries a triplet only when both ``trip_slot`` and ``trip_valid`` are high.

BIST
~~~~

Writing 1 to ``BIST_CTRL`` bit 0 starts a March C- test of all four banks in
parallel through the macros' BIST ports, with backgrounds of all zeros and all
ones: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
For a ``BIST_CTRL`` write with its ``cfg_req`` in cycle c, ``busy`` is high from
cycle c+2 to cycle c+5127 (5,126 cycles), so the triplet of cycle c+1 is still
served and, with a valid triplet in every cycle, the triplets of cycles c+2 to
c+5127 are dropped. ``busy`` falls at the edge that sets ``done``. ``done`` is set at
the end and cleared at the next start. ``fail`` and the bank mask record any read
that differed. At the end every table word is zero.

The macros require that no access be issued in the cycle before or after
``A_BIST_EN`` changes. The sequence is therefore: one cycle with functional
accesses stopped, ``A_BIST_EN`` raised with no access for one cycle, the march,
one cycle with ``A_BIST_EN`` high and no access, ``A_BIST_EN`` lowered, and one more
cycle with no access. Triplets presented while ``busy`` is high are dropped and
counted. A table access whose ``cfg_req`` comes while ``busy`` is high makes no
SRAM access, reads zero and is acknowledged as usual.

SRAM access
~~~~~~~~~~~

Each bank is one macro behind the wrapper ``mtp_sram_512x32``. The functional port
serves the coefficient reads and the table accesses, and the BIST port serves the
march. ``A_BIST_EN`` selects the port in use. In functional mode (``scan_en`` low)
these rules hold for every macro, in normal operation, table access, BIST and
reset alike:

- The macro's clock is gated by its access enables, so it gets an edge only when
  ``A_MEN`` or ``A_BIST_MEN`` is high.
- Every access is a read or a write, never both. The write and read enables of the
  port in use (``A_WEN`` and ``A_REN``, or ``A_BIST_WEN`` and ``A_BIST_REN``) are
  never high together, so the macro's write-through is never used. Coefficient
  reads and table reads raise only the read enable, and table writes and the
  march's writes only the write enable.
- The read data register at the SRAM pins (P4) is clocked only at the edge after a
  read of one of the four banks, where it takes the read data. In every other cycle
  its clock gate stays closed and it holds the last data read.

Top ranking
-----------

Each cycle the top receives one slot from each sector. Valid candidates are keyed
by the unsigned number ``{pT, quality, sector, phase}`` (24 bits), largest first.
Within one crossing the sector and phase are unique, so no two candidates tie.
The list never compares crossing numbers.

A crossing closes when its phase-2 slot is ranked, whether its slots were valid or
not. Its best four leave in the first two words, ranks 0 to 3, and the third word
gives the crossing number and the number of valid candidates ranked (0 to 12).
While a closed crossing's words are read out, the next crossing's candidates enter
the list.

A crossing that is cut short, because ``link_bcr`` came before its phase-2 slot,
never closes. When the next phase-0 slot reaches the list while a crossing is
still open (at least one of its slots was ranked, valid or not), its entries are
discarded, ``CUT_COUNT`` increments, and the cut crossing sends no words. A cut
crossing with no valid candidate counts too.

The list is ``SORT_DEPTH`` entries long: 12, plus 4 for each cycle that a closed
crossing's best four stay in the list after the close, with the rest waiting in an
output buffer. Depth 12 copies all four into the buffer at the close, 16 keeps them
one cycle, 20 reads both words from the list and 24 keeps them a third cycle. Every
depth from 12 to 24 in steps of 4 gives the same words in the same cycles.

Latency
-------

Without contention, latency counts the cycles from the cycle in which a slot is
presented to the cycle in which its result is visible.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - sector: ``trip_`` slot to ``cand_`` slot
     - 17
     - 19
   * - block: first link word of a crossing (its phase-0 cycle) to the crossing's last candidate word
     - 32
     - 35

The block figure is made of 4 top input stages (capture, window read, window
compare, spine register), 17 sector stages, the two later phases of the crossing,
and 9 top output cycles: return register, sort of four, insertion, close, two
read-out cycles and the output register give the first word in cycle 30, and the
third word follows in cycle 32. These are exact: the benches check every word's
cycle.

Register crossing
-----------------

The register port crosses into the core as a four-phase level handshake. The
register side captures the address, write flag and write data into holding
registers and raises its request level. The core synchronises it, takes the
holding registers, makes the access (a window or top register at once, a sector
access through its ``cfg_`` port), puts read data into its own holding register
and raises its acknowledge level. The register side synchronises that, takes the
read data into ``reg_rdata``, pulses ``reg_ack`` and drops its request. The core
then drops its acknowledge, and the handshake is idle when both levels are low.

The holding registers have no reset and change only when a new transfer starts
from an idle handshake, so a reset of either domain can never change the address,
data or read data under a transfer that the other side is still taking.

Resets
------

Each clock domain has its own reset, asserted and released synchronously inside
the block by a synchronous chain on the reset pin. In ``scan_mode`` the internal
resets follow the pins directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 24 ``clk`` cycles, with ``clk`` running
     - every core register, all pipelines, the sorter, the window table and counters; the links are ignored until the next ``link_bcr``; SRAM contents stay
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - the register side of the crossing; the core finishes an access it has started and returns to idle without an acknowledge

The lengths cover both synchronisers and the handshake: 24 core cycles are more
than the three register cycles that the register side needs to see a core reset,
and 4 register cycles are more than the core needs to see a register reset.

While the core is in reset, no link word is taken and the candidate outputs are
low. A request that is open when the core reset comes is withdrawn and carried out
once after the core reset ends, unless the core has already made the access. Its
acknowledge then still reaches the register side early in the core reset (Interface,
Register port, for what such an access leaves). Later in the core reset no
``reg_ack`` is given. After a register reset the register side waits until it sees
the core's acknowledge low before it takes a new request.

Reset cycles. Each level samples its reset pin with a chain of flip-flops and
resets its registers from the second one. If ``rst_n`` is low in cycle r, the
top's registers are reset in cycle r+2 (so its outputs are low from cycle r+2),
and they are out of reset again in cycle q+2 when ``rst_n`` is high again from
cycle q. A sector sees its own ``rst_n`` the same way, two cycles after the top
drives it, so a sector alone resets in cycle r+2 and takes a slot or a
``cfg_req`` again from cycle q+2.

SRAM safety at reset. Inside a sector the reset chain has a third flip-flop. From
the cycle after the first one goes low (cycle r+1 for a sector alone) the SRAM
enables and the SRAM clock gates are held off, so the macros see no access at the
edge that ends that cycle, and the registers are reset one cycle later. After
release, SRAM accesses are allowed one cycle after the registers leave reset. So
no SRAM pin changes at a reset edge, and ``A_BIST_EN`` never falls next to a BIST
access.

Test
----

Both levels have full scan. Every flip-flop but a synchroniser's first stage is on
a chain. The sector has four chains on its ports; the top has sixteen core clock
chains, each a top segment followed by one sector chain (chain ``k`` continues in
sector ``k / 4``, chain ``k mod 4``), and chain 16 holds the register clock
flip-flops. Scan ports stand in the RTL with the outputs driven low, and chains are
stitched by location after a first global placement. Every pipeline stage enable
is a clock gate (``mtp_clock_gate``) whose test enable is ``scan_en``.

Modes: ``func`` (functional, BIST included) and ``shift`` (scan shift, every clock
at 25 MHz).

Physical plan
-------------

The floorplan, clocking, power grid and budgets are in the implementation
document (Implementation).

RTL freeze
----------

The RTL is frozen at the state of commit 482b4ae, the last change to ``rtl/``. Both
levels have reached GDS and a full sign-off run from it, and the benches cover 90% of
its lines and branches. A later change to the RTL needs a reason from a sign-off
report, a review finding or a failing test, and the coverage check runs in CI from
here on.
