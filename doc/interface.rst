Interface
=========

Halfbeak-MTP has one core clock (``clk``, 120.24 MHz, 8.316 ns) and one register
clock (``reg_clk``, 20 MHz), which are asynchronous to each other. ``reg_clk`` may
stop while no request is open and neither reset is applied. Every port
except the register port is on the core clock. A port is sampled on the rising
edge of its clock. Cycle numbers in this document count core clock cycles, and
"cycle c" is the cycle that ends with edge c+1.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, pin at the middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``link_inner_valid``
     - in
     - 1
     - clk
     - inner station word valid
   * - ``link_inner_data``
     - in
     - 128
     - clk
     - inner station word, four superpoints
   * - ``link_middle_valid``
     - in
     - 1
     - clk
     - middle station word valid
   * - ``link_middle_data``
     - in
     - 128
     - clk
     - middle station word
   * - ``link_outer_valid``
     - in
     - 1
     - clk
     - outer station word valid
   * - ``link_outer_data``
     - in
     - 128
     - clk
     - outer station word
   * - ``link_bcr``
     - in
     - 1
     - clk
     - bunch-counter reset: this cycle is phase 0 of crossing 0
   * - ``cand_valid``
     - out
     - 1
     - clk
     - a candidate word is on ``cand_data``
   * - ``cand_first``
     - out
     - 1
     - clk
     - this word is the first of a crossing's three
   * - ``cand_data``
     - out
     - 128
     - clk
     - candidate word
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: internal resets follow the reset pins directly
   * - ``scan_in``
     - in
     - 17
     -
     - scan chain inputs (16 core clock chains, chain 16 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs (driven low in the RTL, connected by scan insertion)

Station links
-------------

Each link word holds four superpoints. Superpoint lane k (0 to 3) is
``data[32k+31:32k]``, and lane k of the three links forms the triplet of sector k.
``link_X_valid`` qualifies the whole word of its link.

.. list-table:: Superpoint
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:18
     - position
     - signed, 14 bits
   * - 17:10
     - local slope
     - signed, 8 bits
   * - 9:4
     - road index
     - unsigned, 6 bits
   * - 3:0
     - quality
     - unsigned, 4 bits; 0 marks an empty superpoint

Candidate words
---------------

Every closed crossing leaves as three words on consecutive cycles, with
``cand_valid`` high on all three and ``cand_first`` high on the first. The first
word holds ranks 0 and 1, the second ranks 2 and 3, and the third the crossing
summary. Between crossings ``cand_valid``, ``cand_first`` and ``cand_data`` are low.

.. list-table:: Word layout
   :header-rows: 1

   * - Word
     - Bits 127:64
     - Bits 63:0
   * - first
     - candidate of rank 0
     - candidate of rank 1
   * - second
     - candidate of rank 2
     - candidate of rank 3
   * - third
     - crossing number in 127:116, valid candidate count in 115:112, zero below
     - zero

.. list-table:: Candidate (64 bits; all zero for a rank that the crossing did not fill)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:61
     - sector number
   * - 60
     - charge (1 is negative)
   * - 59:44
     - pT, unsigned
   * - 43:40
     - quality
   * - 39:34
     - road index of the middle superpoint
   * - 33:17
     - corrected sagitta, signed
   * - 16:11
     - eta row of the middle superpoint
   * - 10:9
     - arrival phase
   * - 8:0
     - crossing number, low nine bits

Register port
-------------

The register port is a request and acknowledge handshake on ``reg_clk``. The
master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds all four until it samples ``reg_ack`` high. The block raises ``reg_ack`` for
exactly one cycle, with ``reg_rdata`` valid in that cycle (zero for a write). The
master drops ``reg_req`` on the edge at which it samples ``reg_ack``, and keeps it
low for at least one cycle before the next request. Only one request is open at a
time, so requests are carried out in order. The master samples ``reg_ack`` high 4
``reg_clk`` cycles after the edge that first samples ``reg_req`` high, or 5 for a
sector access, and one more where a synchroniser resolves late.

A request that meets a core reset is acknowledged once. If the core has not yet
made the access when its registers are reset, the request is withdrawn inside the
block and carried out after the core reset ends. A table write may then be made
twice, which leaves the same word. If the core has already made the access, its
acknowledge is on its way through the register side's synchroniser, and ``reg_ack``
still comes after ``rst_n`` falls. The master then samples ``reg_ack`` high at one of
the first four ``reg_clk`` edges after the fall (five where a synchroniser resolves
late), and a ``WINDOW`` or register write acknowledged this way has been cleared by
the reset, and a table write has been made. For example,
a ``WINDOW[5]`` write acknowledged at the third edge after the fall leaves
``WINDOW[5]`` at 0x7F807F80. A read acknowledged this way returns the value from
before the reset. After that edge no ``reg_ack`` is given until the core reset ends.
No logic can remove the case, because an acknowledge can always meet a core reset
that began less than a synchroniser's delay earlier.

Software must therefore not take an acknowledge that meets a core reset as proof
that a write still holds. After a core reset it writes again every window and
register that it had set (``WINDOW``, ``CUT_COUNT`` where it uses a start value, and
``CHORD`` and ``DROPS`` of each sector), acknowledged or not. Table words keep their
contents, unless BIST was running, in which case BIST is started again and the
tables are loaded again.

The register side gives no ``reg_ack`` while it is in reset. A register reset ends
the open request without an acknowledge, and an access that the core has already
started completes. A request that the master still holds when the register reset
ends is carried out after it.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000 to 0x003F
     - ``WINDOW[road]``
     - rw
     - 0x7F807F80
     - road window, see below
   * - 0x0100
     - ``STATUS``
     - ro
     - 0
     - bit 0: ``link_bcr`` seen since the core reset
   * - 0x0101
     - ``CUT_COUNT``
     - rw
     - 0
     - bits 15:0: crossings discarded because a ``link_bcr`` cut them short; saturates at 0xFFFF
   * - 0x8000 + 0x1000 s + a
     - sector s, ``a`` = 0x000 to 0xFFF
     - see below
     -
     - access to sector s (0 to 3) at its address ``a``

Reads of unused addresses return zero, and writes to them or to read-only
registers are ignored. Both are acknowledged. Bits outside a register's fields read as
zero, and writes to them are ignored.

``CUT_COUNT`` and ``STATUS`` change at core clock edges, so an access can meet a
change. The core takes each access in one core cycle, called cycle a below
(Specification, Register crossing). A top register access is made in cycle a, and a
sector access has its ``cfg_req`` in cycle a+1. In RTL simulation cycle a is the
third core cycle after the one in progress at the ``reg_clk`` edge that first
samples ``reg_req`` high. This holds for a request first sampled at least four
``reg_clk`` cycles after ``rst_n`` rises and six after ``reg_rst_n`` rises. An
earlier request is made within seven ``reg_clk`` cycles of the rise. A ``link_bcr`` in
cycle b that cuts a crossing is counted at the edge that ends cycle b+23, where the
phase-0 slot of cycle b reaches the ranking list.

.. list-table:: Access against a counter change
   :header-rows: 1
   :widths: 25 75

   * - Access in cycle a
     - Outcome
   * - ``CUT_COUNT`` write
     - The written value is loaded at the edge that ends cycle a. A cut counted at
       that edge is lost, because the write wins. The count is then the written
       value plus the cuts counted at later edges.
   * - ``CUT_COUNT`` read
     - The count before the edge that ends cycle a. A cut counted at that edge
       shows in the next read.
   * - ``STATUS`` read
     - 1 when ``link_bcr`` was high in cycle a-2 or earlier since the core reset,
       0 when the first ``link_bcr`` came in cycle a-1 or later.

Seen from the ports, cycle a lies between the request and the acknowledge, so a cut
or a first ``link_bcr`` in that time may or may not be in the result. Software that
writes ``CUT_COUNT`` while crossings are being cut can lose one cut.

.. list-table:: Window word (four signed 8-bit bounds)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - inner lower bound
   * - 15:8
     - inner upper bound
   * - 23:16
     - outer lower bound
   * - 31:24
     - outer upper bound

Sector address space
--------------------

.. list-table::
   :header-rows: 1

   * - Address ``a``
     - Name
     - Access
     - Reset
     - Function
   * - 0x000 to 0x7FF
     - table word
     - rw
     - none
     - coefficient of grid cell eta = a[10:5], phi = a[4:0]
   * - 0x800
     - ``CHORD``
     - rw
     - 512
     - bits 9:0: inner chord weight, unsigned, units of 1/1024
   * - 0x801
     - ``BIST_CTRL``
     - wo
     - 0
     - write bit 0 = 1 starts BIST (ignored when ``busy`` is high in cycle c+1, for a ``cfg_req`` in cycle c); reads return 0
   * - 0x802
     - ``BIST_STATUS``
     - ro
     - 0
     - bit 0 busy, bit 1 done, bit 2 fail, bits 7:4 failing banks
   * - 0x803
     - ``DROPS``
     - rw
     - 0
     - bits 15:0: dropped triplets; saturates at 0xFFFF; a write sets it

A coefficient word holds the field integral in bits 31:16 and the alignment
offset in bits 15:0, both signed. Table words are not reset. BIST leaves every
table word at zero.

Sector partition ports
----------------------

Every port of ``mtp_sector`` is on ``clk`` and is registered inside the
partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted and released synchronously to ``clk`` by the top
   * - ``trip_slot``
     - in
     - 1
     - a slot of a crossing is present (tag valid)
   * - ``trip_valid``
     - in
     - 1
     - the slot carries a triplet
   * - ``trip_tag``
     - in
     - 14
     - crossing number in 13:2, phase in 1:0
   * - ``trip_inner``, ``trip_middle``, ``trip_outer``
     - in
     - 32 each
     - superpoints
   * - ``cand_slot``
     - out
     - 1
     - a slot leaves
   * - ``cand_valid``
     - out
     - 1
     - the slot carries a candidate
   * - ``cand_data``
     - out
     - 64
     - candidate record; only the tag in 13:0 when ``cand_valid`` is low, all zero when ``cand_slot`` is low
   * - ``cfg_req``
     - in
     - 1
     - access strobe, one cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - sector address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - high for one cycle, exactly 5 cycles after ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - read data with ``cfg_ack``, zero otherwise
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

The master issues a new ``cfg_req`` only after the ``cfg_ack`` of the previous one.

.. list-table:: Candidate record (``cand_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - charge (1 is negative)
   * - 62:47
     - pT
   * - 46:43
     - quality
   * - 42:37
     - road index
   * - 36:20
     - corrected sagitta, signed
   * - 19:14
     - eta row
   * - 13:2
     - crossing number
   * - 1:0
     - phase
