release_1_4: Halfbeak-MTP release 1.4, crosstalk, glitch noise and signal EM
===========================================================================

Release 1.4 runs three analyses that sign-off does not make on the final layouts of
release 1.3: crosstalk delay, glitch noise and the EM of the signal and clock wires
(Implementation, Signal integrity and signal EM). Signal EM is met at both levels.
Crosstalk and glitch noise miss their targets on many nets at both levels and flat. Two
metal-only reroutes in the sector did not close them and spare drivers could not, so
release 1.4 ships the layouts, databases and views of release 1.3 unchanged, with the
analyses, and lists the misses in ``signoff/pending``. All figures below are from the
clean checkout's run ``clean_release_1_4_1`` unless a row names another.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Run
     - Verdict
     - Notes
   * - ``clean_release_1_4_1``
     - SIGNOFF PASS at both levels; own checks passed with ten checks open as listed
     - ``make signoff`` (138.6 minutes) and ``make handoff`` (1.6 minutes) from a clean checkout of 44714ed, ``build/`` linked to an empty folder, 4 threads
   * - ``si_trials_1``
     - trials
     - ``make si-trials`` on the working build, with the trial scripts as committed in 6554a39, apart from the release

The clean checkout built releases 1.0 to 1.3 bit for bit as released (sums below) and ran
release 1.3's configurations on them: ``mtp_sector_fill`` passed 30 checks and
``halfbeak_mtp_fill`` 31, with ``lock`` not applicable outside the project's home,
``levels`` on the sector and ``rebuilt`` and ``faults`` at both levels as in release 1.3.
``make checks`` then passed with the release 1.2 and 1.3 items open as before (the clock
slew against release 1.0 at both levels, the top's spare spread in ``check-spares-top`` and
``check-spares-design``) and release 1.4's six open checks (the crosstalk bound and windows
in the sector and flat, and glitch noise at both levels). The new checks that pass are the
receiver immunity (294 rows within 1 mV, 334 s) and signal EM at both levels. The strict
antenna deck found no marker (176 s and 722 s). Every figure of the new checks came out
the same as on the working build.

Crosstalk
---------

The bound took six passes to close at every corner of both the sector and the flat top.
With the transitions of the sixth pass no coupling turned faster than that pass took it.
About 85% of the couplings count as faster (69,500 of 81,500 in the sector at slow), so
most of the coupling is taken three times late.

.. list-table:: Crosstalk, functional mode (shift alike), worst slack with the early bound and pins over the transition limit
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Corner
     - Grounded (no crosstalk)
     - Bound
     - Switching windows
   * - sector
     - slow
     - setup +0.863, hold +0.391 ns, data 0.680 ns, clock 166 ps
     - setup **-0.460** (17), hold **-0.382** (60), **732** data pins, 0 clock pins
     - setup **-0.419** (15), hold **-0.375** (52), **697** data pins
   * - sector
     - typical
     - setup +2.980, hold +0.233 ns, data 0.471 ns, clock 117 ps
     - setup +2.511, hold **-0.266** (84), **437** data pins
     - hold **-0.256** (64), **400** data pins
   * - sector
     - fast
     - setup +3.417, hold +0.100 ns, data 0.368 ns, clock 96 ps
     - hold **-0.201** (98), **201** data pins, **1** clock pin (110.4 ps)
     - hold **-0.197** (80), **192** data pins, **1** clock pin
   * - flat
     - slow
     - setup +0.767, hold +0.287 ns, data 0.718 ns, clock 179 ps
     - setup **-1.778** (376), hold **-0.383** (319), **9,671** data pins
     - setup **-1.724** (352), hold **-0.376** (282), **9,314** data pins
   * - flat
     - typical
     - setup +2.276, hold +0.139 ns, data 0.513 ns, clock 125 ps
     - setup +1.295, hold **-0.266** (474), **5,752** data pins
     - hold **-0.261** (395), **5,419** data pins
   * - flat
     - fast
     - setup +2.926, hold +0.098 ns, data 0.399 ns, clock 100 ps
     - hold **-0.201** (539), **1,733** data pins, **4** clock pins (110.4 ps)
     - hold **-0.199** (494), **1,627** data pins, **4** clock pins

The grounded column is the first pass, every coupling once and grounded, with the
fill grounded late and the unfilled extraction early, and setup without the common
path's credit. That credit is worth 12 ps in the sector and 132 ps flat at slow, which is
why flat setup reads +0.767 ns there against release 1.3's +0.899 ns with it.

Against release 1.3's figures with the fill, setup at slow falls from +0.899 ns to -0.460 ns
in the sector and from +0.899 ns to -1.778 ns flat, and hold at fast from +0.0990 ns to
-0.201 ns in the sector and from +0.020 ns to -0.201 ns flat. The top alone was not timed
with crosstalk, since its sector views are not written from the bound. Flat timing covers
its paths and the sectors' boundary.

The setup misses end in the sector's reciprocal (``u_recip.seed[3]``) and, flat, in the
lanes' read windows after long buffered nets across the top. Under the bound a net whose
coupling is half its capacitance carries twice its grounded load, and the buffers that
drive those nets are ``x1`` and ``x2``. The hold misses are the SRAM data inputs behind
the sector's long ``load_slew`` nets. Their early bound is up to 0.58 ns at slow, mostly
from a 150 fF net driven by ``sg13g2_buf_2`` with 66 fF of coupling to faster neighbours.
The clock-path miss is the input of ``clkbuf_leaf_23_clk`` (110.4 ps against 105 ps at
fast), on the trunk net that carries the double-width rule already.

The windows set aside 12 to 15% of the couplings (12,278 of 81,500 in the sector and
49,976 of 412,250 on the top's nets flat, at fast in ``func``). A data net's window runs from its earliest to its latest arrival and so
covers most of the period, and few aggressors stand clear of their victims.

Glitch noise
------------

.. list-table:: Receivers over their limit (worst glitch over limit)
   :header-rows: 1
   :widths: 30 35 35

   * - Receivers
     - Sector
     - Top
   * - clock
     - 26 of 2,727 (1.51)
     - 39 of 6,757 (1.55)
   * - asynchronous reset and set
     - 1,631 of 2,170 (3.89)
     - 4,752 of 5,594 (3.56)
   * - clock-gate enable
     - 61 of 82 (3.54)
     - 151 of 154 (4.19)
   * - SRAM pins
     - 172 of 616 (2.96)
     - none at the top
   * - flip-flop data
     - 303 of 2,170 (2.17)
     - 1,766 of 5,594 (2.42)
   * - other
     - 6,444 of 32,147 (2.23)
     - 29,549 of 71,322 (2.42)

The limits are half the immunity (0.23 V at the least) on the first four rows and the
immunity (0.45 V) on the rest. Most nets reach the charge-sharing cap, because a holding
resistance of 0.3 to 4.5 kohm against aggressor edges of 19 to 64 ps at fast makes the
first term far larger. A net then misses once its coupling is more than about 17% of its
capacitance on a critical pin and 35% elsewhere. The worst reset net, ``net345``, takes 0.88 V at the
``RESET_B`` pins of four flops of the sector's read data. The flip-flop data misses were
not argued by timing windows and stand as misses. The top's 180 outputs reach 0.75 V at
the port and have no receiver in the block.

Signal EM
---------

.. list-table:: Worst use of 60% of the DC limit
   :header-rows: 1
   :widths: 34 33 33

   * - Place
     - Sector
     - Top
   * - signal wire
     - 19.6% (``net3630``, Metal2)
     - 24.9% (``net30240``, Metal2)
   * - signal via
     - 19.6% (Via1)
     - 25.2% (Via1)
   * - clock wire
     - 36.0% (``clknet_2_0__f__00165_``, Metal3)
     - 42.5% (``clknet_5_0__f_clk_root33029``, Metal2)
   * - clock via
     - 42.4% (``clknet_2_0_0__00163_``, Via3)
     - 43.8% (``clknet_0__00402_``, Via3)
   * - clock root and trunk
     - ``clk`` 5.9%, ``clknet_0_clk`` 28.6% on its Via3
     - ``clk`` 5.0%, ``clk_root33029`` 15.0%, ``clknet_0_clk_root33029`` 37.5%

Every trunk's worst place is a default-width piece or a single cut at a branch, not its
wide wire. The RMS and peak currents stand beside each figure in the reports, up to
1.0 mA and 14.7 mA, without a limit from the kit.

ECO trials
----------

``make si-trials`` takes the bound's 650 victims in the sector (nets with a pin over its
limit, and the nets of every path below zero), routes them again at twice the spacing of
their layers with every other wire held (``flow/eco/si_route.tcl``), splices them into
release 1.3's DEF and extracts it. The 42 clock trunks among them keep their double-width
rule and stay as they are, so 608 are routed. The second trial keeps the 124 of them whose
ground capacitance plus three times their coupling fell by a tenth or more with no more
than 5% more capacitance and 10% more resistance, and routes those alone again. Each is
judged by the bound without the fill allowance, which the trials' extractions do not have,
against the unchanged layout judged the same way.

.. list-table:: Sector, functional mode, worst figure (misses)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check and corner
     - Unchanged
     - 608 at twice the spacing
     - 124 kept
   * - setup, slow
     - -0.107 (1)
     - -0.054 (1)
     - +0.135 (0)
   * - hold, slow / typical / fast
     - -0.265 (36) / -0.194 (56) / -0.156 (79)
     - -0.545 (110) / -0.462 (157) / -0.390 (202)
     - -0.148 (16) / -0.158 (24) / -0.111 (42)
   * - data transition, slow / typical / fast
     - 1.315 (465) / 0.927 (304) / 0.726 (151)
     - 3.274 (640) / 2.132 (485) / 1.492 (294)
     - 1.227 (334) / 0.845 (211) / 0.659 (122)
   * - clock transition, slow / fast
     - 168 / 95 ps (0)
     - 428 / 323 ps (3 / 6)
     - 169 / 95 ps (0)

With every victim rerouted the router had to detour many of them around the held wires
(16 came out with two to 3.6 times their capacitance), and every figure got worse.
The kept nets halved their late load where the router found room, which met setup and
cut the other misses by a third to a half, but every hold and transition target stayed
missed. With the fill allowance, which the release's checks carry, the misses would be
larger still. Stronger drivers from the spare cells were not tried: the sector's 22
clusters hold one ``sg13g2_buf_2`` each, against 234 nets over their transition limit
with ``x1`` to ``x4`` drivers, so at most a tenth of them could take a spare no stronger
than ``x2``. No layout change shipped, and the targets stay listed with release 1.3's
figures under the bound.

Release 1.3 against 1.4
-----------------------

The databases, GDS files and views are release 1.3's, so setup, hold, slew, power, static
drop, supply EM and density are release 1.3's figures (``runs/release_1_3.rst``) with no
change. ``clean_release_1_4_1`` built them with the same MD5 sums as release 1.3's clean
build: the sector's DEF ``40862137...`` and the top's ``dee0dab7...`` of release 1.2, and the
filled GDS files ``3194fe9f...`` and ``93e2d585...``, and the files of releases 1.0 and 1.1
(sector DEF ``150273cc...`` and ``7d54c76c...``, top DEF ``e83f8395...`` and
``e7747374...``) as released. No comparison of the layers below Metal1 between the 1.3 and
1.4 GDS was written, since the files are the same.

Not done or open
----------------

- Crosstalk, bound and windows, at both levels and flat, and glitch noise at both levels:
  open, listed with their figures (``signoff/pending``).
- The top alone was not timed with crosstalk, since no sector view was written from the
  bound.
- The flip-flop data inputs over their glitch limit were not argued by timing windows.
- No dynamic noise simulation was run. The glitch metric is static and, with the
  holding resistance taken at slow and the aggressor edges at fast, pessimistic.
- The ECO trials ran in the sector alone, not at the top.
- No refill with a guard at the fast corner ran, since no layout changed. The top's fast
  data transition with the fill grounded stays 0.399 ns, 1 ps under its limit.
