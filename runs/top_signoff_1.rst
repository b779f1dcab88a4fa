top_signoff_1: first sign-off run of the top
============================================

The full sign-off run started on the clean route of ``top_route_2`` (final DEF and GDS with the
sector layout merged). Forty-seven minutes in, these checks had finished::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: link_inner_valid, link_middle_valid, link_outer_valid
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 87 crossings with no [[crossing]] entry: ...

The static drop on VDD was 0.62% (7.39 mV at 1.2 V) against the top's share of 1.0%, with the six
taps a rail as sources. Routing, DRC, LVS, the drop on VSS, equivalence, the RTL check, mutants and
the levels check were still running when this record was written.

The crossings were the register port's handshake and the resets, which the configuration did not
list yet. They are now listed (synchronisers for the two levels, the holding registers qualified
by them, and the three reset paths), and a run of that check alone passes 8 of 8 items.

The three link valid inputs still reach logic without a buffer. The top's placement never puts a
buffer on its input ports, and repair buffered the other link inputs only for their load. This
stays in the pending list until the layout buffers every switching input.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - crossings
     - 87 unlisted crossings
     - 8 of 8 items pass (alone)
   * - electrical
     - 3 inputs without a buffer
     - open
