# Halfbeak-MTP

Halfbeak-MTP is the endcap muon sagitta and pT processor of a second-stage
trigger ASIC. It takes three 128-bit station links, forms one superpoint triplet
per sector per cycle, measures each triplet's sagitta, corrects it with field and
alignment coefficients interpolated from SRAM tables, turns it into charge and pT
with a divider-free reciprocal, and sends the best four candidates of every bunch
crossing east. It runs at 120.24 MHz in IHP SG13G2, as the top level
`halfbeak_mtp` with four copies of the hardened sector partition `mtp_sector`
(four 512 x 32 SRAMs each, 16 in all).

![Routed top level with its spare clusters](runs/halfbeak_mtp_spares.png)

*Final `halfbeak_mtp` layout of release 1.2 (stage of commit 8cd5096, built the same at cba319b, signed off in runs
`top_spares_signoff_1` and `top_spares_release_1`), drawn from its GDS with the supply straps
left out: four sectors around the spine, the monitor keep-out west of the centre channel,
and the top's 40 spare clusters marked in red. Release 1.3 adds fill to this layout and
changes nothing else, and release 1.4 ships it unchanged: its Metal2 with the fill is in
[runs/halfbeak_mtp_fill_metal2.png](runs/halfbeak_mtp_fill_metal2.png) and
[runs/mtp_sector_fill_metal2.png](runs/mtp_sector_fill_metal2.png) (drawn metal blue, fill
orange, from the GDS of `top_fill_signoff_2` and `sector_fill_signoff_2`; release 1.5 leaves
Metal2 as it is). Release 1.5 changes the sector's TopMetal1 fill alone:
[runs/halfbeak_mtp_fill_topmetal1.png](runs/halfbeak_mtp_fill_topmetal1.png) shows TopMetal1
over the south edge of `u_sector0` in the GDS that `top_fill_signoff_4` signed off, beside
release 1.3's [runs/halfbeak_mtp_fill_topmetal1_1_3.png](runs/halfbeak_mtp_fill_topmetal1_1_3.png).
The sector with its 22 spare clusters is in [runs/mtp_sector_spares.png](runs/mtp_sector_spares.png).*

## Targets and results

Release 1.5 draws the sector's fill clear of the top's own metal over and near each of the
four sector copies, on every metal layer, and fills the top again around it
([doc/implementation.rst](doc/implementation.rst), Fill, Keep-outs;
[runs/release_1_5.rst](runs/release_1_5.rst)). The top routes TopMetal1 wires of 73 nets
over the two south sectors, where the sector's abstract leaves TopMetal1 open, and in
release 1.3 the sectors' TopMetal1 fill lay under and beside them. The databases are
release 1.2's, as before, and only the two GDS files change: the sector's TopMetal1 fill
(2,651 boxes of up to 10 um in place of 8,541), and with it the top's merged GDS, whose own
fill comes out the same. An own check, `check-drc-flat-top`, runs the kit's main and extra
decks on the whole filled top GDS read flat and looks for fill that touches drawn metal,
since sign-off's DRC and LVS of the top measure the sector's drawn metal alone
(`drc-block-fill`, 'tool:'). It finds no fill fault, and 16 off-grid pin markers inside the
kit's own SRAM layout, which stand listed. Sign-off's figures for release 1.5 come from the
runs `sector_fill_signoff_4` and `top_fill_signoff_4` of `make -k -j4 signoff` at fc593d9,
and those with the fill from the same run's `make checks`; the runs of eae8a18 with and
without `--release` judged the same GDS files (SIGNOFF PASS). The rows below give release
1.5's figures where it changed them.

Release 1.4 ships release 1.3's layouts unchanged and adds the project's own analyses of
crosstalk delay, glitch noise and the EM of the signal and clock wires
([doc/implementation.rst](doc/implementation.rst), Signal integrity and signal EM;
[runs/release_1_4.rst](runs/release_1_4.rst)). Their figures, in the last rows of the table,
are those of release 1.5's layouts, from the same `make checks` as the figures with fill.
Signal EM is met. Crosstalk and glitch noise miss on many nets and are listed in
`signoff/pending`.

Release 1.3 fills both levels inside their outlines, in the GDS alone, on the final layouts
of release 1.2, which added spare cells to the margin ECO of release 1.1
([doc/implementation.rst](doc/implementation.rst), Fill; [runs/release_1_3.rst](runs/release_1_3.rst)).
The configurations `signoff/mtp_sector_fill.toml` and `signoff/halfbeak_mtp_fill.toml`
judge the filled layouts. Sign-off extracts the database, which holds no fill, so its
timing, slew, power, drop and EM are those of the unfilled layout (listed with 'tool:' in
`signoff/pending`). The figures with fill come from the own checks on an extraction with
the GDS fill tied to `VSS` (`make checks`).
Releases 1.0 to 1.2 are in [runs/release_1_0.rst](runs/release_1_0.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and [runs/release_1_2.rst](runs/release_1_2.rst).

| Target | Requirement or release target | `mtp_sector` | `halfbeak_mtp` |
|---|---|---|---|
| Setup, 8.316 ns at slow (1.08 V, 125 C), 250 ps, 5% OCV | slack >= 0; 1.1 to 1.5: >= +0.80 ns, with the fill from 1.3 | +0.928 ns; with fill +0.901 ns | +1.551 ns; with fill +1.433 ns |
| Hold at fast (1.32 V, -40 C), 50 ps | slack >= 0; no worse than 1.0 (+0.0895 / +0.1015), with the fill bounded | +0.133 ns; with fill +0.0982 ns (own sessions, the same unfilled) | +0.103 ns; with fill +0.1015 ns (the same unfilled) |
| Scan shift at 25 MHz, setup / hold | slack >= 0 | +16.425 / +0.133 ns | +3.256 / +0.103 ns |
| Flat timing across the hierarchy, func setup / hold (own check) | >= +0.80 / >= +0.0186 ns | | +0.927 / +0.020 ns; with fill +0.901 / +0.020 ns |
| Flat timing, shift setup / hold (own check) | slack >= 0 | | +3.396 / +0.020 ns |
| Data transition, worst at slow / typical / fast | <= 0.80 / 0.54 / 0.40 ns on every net, with the fill from 1.3 | 0.654 / 0.465 / 0.364 ns; with fill 0.670 / 0.470 / 0.367 ns | 0.709 / 0.500 / 0.389 ns; with fill 0.718 / 0.513 / 0.399 ns |
| Clock-path slew, slow / typical / fast (own check) | <= 225 / 150 / 105 ps, with the fill from 1.3; 1.1: no worse than 1.0 | 167.8 / 115.2 / 95.3 ps, as 1.1 (1.0: 166.2 / 115.4 / 94.5, **1.1 target missed**); with fill 164.4 / 116.2 / 95.9 ps | 178.7 / 123.8 / 99.0 ps, as 1.1 (1.0: 177.8 / 122.1 / 97.7, **1.1 target missed**); with fill 179.2 / 125.3 / 100.1 ps |
| Throughput | 1 a partition a cycle, 12 a crossing | 1.00 a cycle | 12.0 a crossing |
| Latency without contention | sector <= 19, block <= 35 cycles | 17 | 32 |
| Size, logic cells (planned size) | ceiling 34,000 / 24,000 | 12,157 (12,400) | 22,197 own (22,400), `SORT_DEPTH` 12 |
| Die area (outline goal) | <= 1,098,600 / 7,776,000 um2 | 1,098,510 um2 | 7,775,851 um2 |
| Partition shape | 52% starting utilisation, 1.6:1 | 52% at the floorplan, 54.9% placed, 1.600:1 | |
| Channel between partitions | <= 40 um | | 40.00 um |
| Monitor keep-out | about 5% of the core, west of the middle | | 5.00%, centre at 0.380 of the core width |
| Static IR drop at peak (2% at 1.25 x peak, shared) | <= 0.6% / <= 1.0%; no worse than 1.0 (0.113% / 0.788%) | 0.109% at 46.1 mW; with fill 0.110% at 46.4 mW (scaled by the power) | VDD 0.777%, VSS 0.711% at 228.4 mW; with fill VDD 0.784% at 230.5 mW (scaled) |
| EM at 1.25 x peak, 60% of the LEF DC limit (own check) | <= 100%; top <= 80% | 38% (Metal1, in a row rail); with fill 38.6% | 66% (Metal1, in a cell pin); with fill 66.2% |
| Antenna, sign-off's check / the kit's deck in its stricter form on the final GDS (own check) | no violation | 0 / 0 | 0 / 0 |
| Router DRC / kit DRC, main and extra rules / LVS, on the filled GDS | clean | 0 / 0 / pass | 0 / 0 / pass |
| 1.5, kit's main and extra decks on the whole filled top GDS read flat, and fill touching drawn metal (own check) | no marker; no fill box touching a drawn shape | | main **16 markers, all inside the kit's SRAM cell** (listed), no fill marker; extra 0; 0 boxes touching (release 1.3: 3,600 `TM1Fil.c`, 3,986 boxes) |
| Kit density rules on the filled GDS (own configuration, `--only drc`) | no maximum broken; every window minimum, and every global minimum of the level's layers | no maximum broken; every window met; global Activ **33.82%** (listed: cannot reach 35% where no cell stands) and TopMetal2 0% (the top's layer) below | no maximum broken; every global minimum met; **14 windows round the keep-out below 25%** (listed: 11 cannot reach it, 3 missed) |
| Against release 1.1 (`frozen`): ports, pins, pin order, outline, logic, clock tree, placement | unchanged, spares aside | unchanged; 330 cells added (the spares and ties), 0 moved, resized or removed | unchanged; 610 added, 0 moved, resized or removed |
| Against release 1.2 (own check, standing in for `frozen`, which refuses an unchanged start) | the same database, the GDS changed by fill alone | same DEF and netlist bytes; 243,266 fill boxes added | same DEF and netlist bytes; 797,602 fill boxes of its own added, and the sectors' in their cell |
| Nets routed by the spare stage (`nets_rerouted`, against release 1.1) | no more than the nets the spares add | 88 of 88 | 170 of 170 |
| Spare cells (own check) | about 2% of the logic cells, mix of the plan | 242 in 22 clusters (2.0% of 12,157) | 440 in 40 clusters (2.0% of 22,197) |
| Spare spread, logic cell to nearest cluster (own check) | <= 230 um | 206.4 um | 334.1 um, **64 repeaters under the keep-out over**; 215.8 um elsewhere |
| Scan chains, shifted on the final netlist (own check) | every chain | 4 of 4 | 16 + 1 of 17 |
| BIST, then a coefficient in each of the 16 SRAMs read back | passes | bench `bist`, `bist_fault` | bench `bist_coeff`, `bist_fault`; own runs on both netlists from 4 starts |
| Coverage, lines / branches | >= 90% | 99.3% / 96.4% | 98.7% / 96.5% |
| Mutants caught, all / control | >= 85% / >= 70% | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | proved |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| 1.4, crosstalk bound (own check): setup at slow, hold at slow / typical / fast, with the early bound | slack >= 0 (1.5 with fill: +0.901 / +0.0982 sector, +0.901 / +0.020 flat) | **-0.428 ns; -0.370 / -0.259 / -0.197 ns** (14; 60 / 78 / 98 endpoints) | flat **-1.778 ns; -0.371 / -0.259 / -0.197 ns** (358; 313 / 443 / 539) |
| 1.4, data transition with crosstalk, pins over the limit at slow / typical / fast | 0 over 0.80 / 0.54 / 0.40 ns | **692 / 419 / 183** (worst 1.338 ns at slow) | flat **9,511 / 5,679 / 1,661** (1.579 ns) |
| 1.4, clock-path slew with crosstalk, slow / typical / fast | <= 225 / 150 / 105 ps | 168.1 / 122.0 / 100.8 ps | flat 180.6 / 130.1 / 103.9 ps |
| 1.4, crosstalk with switching windows (narrower analysis) | as the bound | **setup -0.386 ns, hold -0.192 ns at fast, 665 pins at slow** | flat **-1.724 ns, -0.195 ns, 9,186 pins** |
| 1.4, glitch noise at each receiver (own check) | <= half the immunity on clock, reset, clock-gate enable and SRAM pins, <= the immunity elsewhere | **8,528 of 39,912 receivers over** (worst 3.9 times, reset nets) | **36,257 of 89,421 over** (4.2 times, clock-gate enables) |
| 1.4, receiver immunity from the kit's cells (ngspice) | measured, no figure from elsewhere | lowest 0.452 V at slow, 147 pin kinds | |
| 1.4, signal and clock wire EM at 1.25 x peak activity, 60% of the LEF DC limit (own check) | <= 100% | 42.3% (clock via), signal 19.6% | 43.8% (clock via), signal 24.9% |

The whole design as placed, against the requirements' "about 80,000 cells and 16 SRAMs".
Spare and tie cells serve a later change, not the function, so they stand apart:

| Count, fill cells aside (the kit has no tap cells) | Release 1.0 | Release 1.1 | Releases 1.2 and 1.3 | SRAMs |
|---|---|---|---|---|
| Four sectors | 4 x 15,058 = 60,232 | 4 x 15,764 = 63,056 | 4 x 15,764 = 63,056 | 16 |
| The top's own placed cells | 32,199 | 33,958 | 33,958 | 0 |
| Whole design as placed, spares aside | 92,431 | 97,014 | 97,014 | 16 |
| Of these, logic cells from synthesis (the sizing figure) | 70,825 | 70,825 | 70,825 | |
| Planned logic cells, 4 x 12,400 + 22,400 | 72,000 | 72,000 | 72,000 | |
| Spare cells, 4 x 242 + 440 | | | 1,408 | |
| Tie cells of the spares, 4 x 88 + 170 | | | 522 | |

The requirements' 80,000 follows from their estimates of 17,000 cells a sector and 12,000
for the top. The planned sizes were corrected to 12,400 and 22,400 from the first
syntheses ([doc/implementation.rst](doc/implementation.rst), Size): the sector's datapath
is narrow, and the top holds the 2,048-flop road window table with its read multiplexers.
The placed count adds the clock trees, repair and hold buffers, tie cells and antenna
diodes to the logic (about 21,600 in release 1.0, and 26,200 after the ECO of release
1.1, which added 706 cells to each sector and 1,718 to the top).

## Releases

| Release | Design | Sign-off |
|---|---|---|
| 1.0 | commit beee6df (layouts of commits c244b57 and fe1e093) | SIGNOFF PASS at both levels in `sector_release_1_0` and `top_release_1_0` (`signoff run --release`), and in `make signoff` from a clean checkout (`clean_release_1_0`); [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | commit c2099a6 (layouts of commits 7b6c2f2 and 06c2cbb, built the same from 487408a), the margin ECO on release 1.0's layouts | SIGNOFF PASS at both levels: the sector in `sector_eco_signoff_3` (`--record`) and `sector_eco_release_1` (`--release`), the top in `top_eco_signoff_5` (`--record`) and `top_eco_release_3` (`--release`), and both in `make signoff` from clean checkouts of 487408a (`clean_release_1_1_2`) and c2099a6 (`clean_release_1_1_3`, with the clock slew target listed as open); [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | commit cba319b (layouts of the stage of commit 8cd5096), the spare cells on release 1.1's layouts | SIGNOFF PASS at both levels: the sector in `sector_spares_signoff_1` (`--record`) and `sector_spares_release_1` (`--release`), the top in `top_spares_signoff_1` (`--record`) and `top_spares_release_1` (`--release`), and both in `make signoff` from a clean checkout of cba319b (`clean_release_1_2_1`), with the top's spare spread listed as open; [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | commit db702f8 (layouts of its stage, built the same in `clean_release_1_3_1`), the fill on release 1.2's layouts | SIGNOFF PASS at both levels: the sector in `sector_fill_signoff_2` (`--record`) and `sector_fill_release_1` (`--release`), the top in `top_fill_signoff_2` (`--record`) and `top_fill_release_1` (`--release`), and both in `make signoff` from a clean checkout (`clean_release_1_3_1`), with sign-off's extraction of the fill and the density misses listed as open; [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | checks of commit 44714ed run in `clean_release_1_4_1`, release 1.3's layouts unchanged with the crosstalk, glitch noise and signal EM analyses | release 1.3's runs stand for it (no layout changed); `make signoff` from a clean checkout (`clean_release_1_4_1`) built releases 1.0 to 1.3 as released, signed both levels off again and ran the new checks, with crosstalk and glitch noise listed as open; [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.5 | layouts of the stage of commit a8ad978, built the same at eae8a18 and fc593d9; the sector's fill drawn clear of the top's metal on release 1.2's databases, and the top filled again | SIGNOFF PASS at both levels: the sector in `sector_fill_signoff_3` and `sector_fill_signoff_4` (`make signoff` at eae8a18 and fc593d9) and `sector_fill_release_2` (`--release`), the top in `top_fill_signoff_3`, `top_fill_signoff_4` and `top_fill_release_2`; the kit's decks read flat on the whole top GDS find no fill fault, with 16 off-grid pin markers inside the kit's SRAM layout listed as open; [runs/release_1_5.rst](runs/release_1_5.rst) |

## Status

The RTL is frozen (commit 482b4ae). Both levels are routed to GDS with no router,
antenna or timing violation in any mode or corner. Releases 1.0 to 1.3 and 1.5 are signed
off at both levels, release 1.4 shipped release 1.3's layouts with the analyses of
crosstalk, glitch noise and signal EM, and release 1.5 draws the sector's fill clear of the
top's metal, which release 1.3's fill was not. `signoff/pending` holds the targets that
are missed and the limits of the sign-off command that own checks stand in for.

Closed:
- Release 1.5: no fill of either level touches, or comes within the kit's fill spacing of,
  metal of the other level, and no fill box joins two nets. The sector's fill keeps each
  layer's spacing from the top's own shapes within 10 um of each of the four copies, and
  its TopMetal1 fill takes the kit's largest boxes, so that its global TopMetal1 density
  stays at 25.75% against the kit's 25%. On the whole filled top GDS read flat, the kit's
  main deck finds no fill marker (release 1.3: 3,600 `TM1Fil.c` markers), its extra deck no
  marker, and no fill box touches a drawn shape (release 1.3: 3,986 TopMetal1 boxes)
  (`check-drc-flat-top`, seen to fail on release 1.3's GDS and on a drawn bad layout).
  Both levels are signed off again on the new GDS.
- Release 1.4: the EM of every signal and clock wire and via, at the peak workload's
  activity, 1.25 times, against 60% of the kit's DC limits, is at most 42.3% in the sector
  and 43.8% at the top. The receivers' immunity is measured in ngspice on the kit's cells
  and SRAM stages, and the crosstalk, glitch and signal EM checks run in `make checks`,
  each seen to fail on a bad input, and the crosstalk check seen to pass with every
  coupling grounded.
- Release 1.3 fills both levels inside their outlines, as a stage of `make` on release
  1.2's final layouts, which `make` still builds bit for bit: Activ and GatPoly where no
  cell stands, Metal1 to Metal5 and TopMetal1, and TopMetal2 at the top, as loose boxes on
  the kit's fill datatype in each level's own top cell, 0.6 um (sector) and 0.5 um (top)
  from drawn metal, and 2 um from the clock nets and from the nets of the worst paths and
  slowest transitions ([doc/implementation.rst](doc/implementation.rst), Fill). The same
  inputs give the same GDS, and the fill can be stripped by layer and drawn again.
- With the fill, every timing, slew, drop and EM target holds, at each level and flat:
  setup +0.901 / +1.433 / +0.901 ns, hold +0.0982 / +0.1015 / +0.020 ns, worst data
  transition 0.670 / 0.718 ns at slow and 0.367 / 0.399 ns at fast, clock-path slew within
  its limits, power +0.76% / +0.90%, drop 0.110% / 0.784%, EM 38.6% / 66.2%.
- Density: no maximum rule is broken. The sector meets every window and every global
  minimum of its layers but Activ, and the top meets every global minimum.
- The sector's timing models are written from its extraction with release 1.5's fill, the
  top is signed off on them, and the hand-off carries the filled GDS and the SPEF with the
  fill ([doc/integration.rst](doc/integration.rst), Release 1.3 and Release 1.5).
- The kit's antenna deck in its stricter form runs in `make signoff` on both final GDS
  files and finds no violation. It runs beside sign-off's own antenna check, because at a
  hardened block's edge the top sees the sector through an abstract with no antenna areas,
  so a net that crosses the edge can break the rule in the GDS while both database checks
  pass.
- Release 1.2's spare cells ship unchanged: 22 clusters in the sector and 40 at the top,
  1,408 spares in the whole design, every input tied low by a tie cell of its own cluster
  ([doc/implementation.rst](doc/implementation.rst), Spare cells), listed with place and
  cluster in the hand-off.
- The documents state the register port's timing as the RTL does it
  ([doc/interface.rst](doc/interface.rst), Register port and Access against a counter
  change): the access time from the edge that first samples `reg_req` to the one that
  samples `reg_ack`, cycle a after either reset and the `cfg_req` cycle of a sector access,
  the sector registers' read and write cycles and `BIST_CTRL` at the end of `busy`, bits
  outside a field, a request held through a register reset, a stopped `reg_clk`, and what
  an access acknowledged early in a core reset leaves. A directed bench in `make ci` shows
  three of these cases: a `WINDOW` write acknowledged in the first `reg_clk` cycles of a
  core reset and then cleared, a `CUT_COUNT` write that wins over a cut counted in the same
  cycle, and the cycle from which a `WINDOW` write applies
  ([doc/design_review.rst](doc/design_review.rst), Released RTL against the documents).

Open:
- Sign-off's DRC and LVS of the top take each sector as a black box and measure its drawn
  metal, not its fill, so they cannot see a sector's fill against the top's wires
  (`drc-block-fill`, 'tool:'). `check-drc-flat-top` stands in. It fails as listed on 16
  `metal1_pin_Offgrid` markers of the kit's main deck, all inside the kit's SRAM cell
  `RM_IHPSG13_1P_BLDRV` (Metal1 pins at x 0.001 and 0.601 um, off the 0.005 um grid),
  which the project neither draws nor changes and sign-off takes as a black box.
- Release 1.4: crosstalk delay, bounded by switch factors of 3 and -1 against faster
  aggressors with the fill as one more coupling, misses at every corner in the sector and
  flat: setup -0.428 / -1.778 ns at slow, hold down to -0.37 ns, and hundreds to thousands
  of data pins over their transition limits; the clock-path pins stay within theirs (100.8
  and 103.9 ps at fast against 105). The narrower analysis by switching windows misses as
  well. Glitch noise misses on 8,528 of the sector's receivers and 36,257 of the top's, most of them on
  reset and long data nets held by `x1` cells with half their capacitance in coupling. Two
  reroutes at twice the spacing in the sector left every target missed (the better cut the
  hold misses by half) and the spare cells are too few and weak to take over the drivers,
  so no layout change shipped ([runs/release_1_4.rst](runs/release_1_4.rst)). Closing them
  needs drivers, repeaters and spacing chosen at placement and routing.
- Sign-off extracts the database, not the GDS, so its own timing, slew, power, drop and EM
  figures leave the fill out (`fill-extraction`, 'tool:'). The own checks with the fill
  stand in. Sign-off's `frozen` check refuses a start that is the final layout itself, so
  release 1.3 is compared with release 1.1 as 1.2 was, and an own check shows the database
  equal to release 1.2's (`frozen-release-1-2`, 'tool:'). Both were probed again in
  `tool_probes_1` (`make tool-probes`, [runs/tool_probes.rst](runs/tool_probes.rst)): the
  frozen check still refuses, and the fill is extracted only when a copy of the database
  carries it on `VSS` (sector setup +0.900 ns on release 1.3's fill, as the own check's
  +0.899 then), where the grid check then gives no verdict, and not on a floating net of its own.
- 14 windows of the top round the monitor keep-out stay under 25% (Activ 3, Metal1 1,
  Metal2 4, Metal3 4, Metal4 2, lowest 15.33% on Metal3), since the keep-out takes no fill
  on those layers. In eleven the room left cannot reach the minimum at any packing, and
  three (Activ at (800, 1200) 24.21%, Metal2 at (400, 1200) 23.59% and (800, 1200)
  24.15%) are missed. The sector's global Activ is 33.82% against 35%, and its TopMetal2 0%
  (the top's layer). All are listed for the density configurations, which run apart from
  the release configurations ([doc/integration.rst](doc/integration.rst), Density and fill).
- The worst data transition at fast at the top is 1.4 ps under its limit with the fill,
  on a net that the guard, which judges transitions at slow, leaves to the fill. No
  refill ran in release 1.4, since no layout changed.
- Hold with the fill is bounded by the unfilled figure, and the top's (+0.1015 ns) equals
  release 1.0's target exactly.
- 64 of the 207 repeaters in the one row under the monitor keep-out lie 230 to 334 um from
  the nearest spare cluster, over the bound of 230 um that the weakest spare driver allows
  within the transition limit. The row is full, and the corridor and keep-out beside it
  may hold no cell, so no cluster can stand nearer. All other logic is within 216 um at the
  top and 207 um in the sector. `check-spares-top` and `check-spares-design` are listed.
- Flip-flops of 9 top clusters stand 50 to 250 um from their cluster's centre, where the
  spine had no free gap for them nearer, and three sit on a supply stub crossing.
- The clock trees' worst slew rose by up to 1.7 ps in the ECO of release 1.1 against
  release 1.0 (sector 167.8 ps at slow against 166.2, top 178.7 / 123.8 / 99.0 ps against
  177.8 / 122.1 / 97.7), where the target was no worse than release 1.0. The router moved
  parts of the clock nets while it routed the ECO's data nets. Release 1.2 keeps the 1.1
  figures. `check-clock-slew-release-sector` and `-top` are listed.
- The clock trees keep only 6% (top) and 9% (sector) below the fast corner's clock-path
  limit, whose derivation scales the typical limit by the cells' speed while the worst
  pins sit at the end of long wires.
- The rail rule of the top's ECO leaves 47 of its cells, and the cells that no ECO
  touched, on supply stub crossings, so the solver's figures still include some stub
  current ([doc/implementation.rst](doc/implementation.rst), Supply rails).
- The sector's repair rounds time `scan_mode` as a signal, which the top's no longer do.
  The sector met every target, so it was left.
- The sector's capture-register rule is checked on RTL and in the top's netlist
  simulations only, since the sector's netlist simulations flatten its clock gates.
- Mutants that no port can show are listed with their reasons in
  [doc/verification.rst](doc/verification.rst): top 18, and top 28, which the mutant
  check proves equivalent in some runs and leaves undecided in others.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, the sorter-depth and random-start reset tests, the directed interface tests
and their runs on bad expectations, the sector flow through
placement with its floorplan and scan check and an equivalence check of the placed
netlist against the RTL, and the early sign-off of both levels. It takes 7 to 12
minutes on 15 cores, depending on the load, and ends with a count of passed and failed
steps.

`make signoff` builds both levels from RTL to the GDS of release 1.0, applies the margin
ECO of release 1.1, the spare cells of release 1.2 and the fill (release 1.3, with the
sector's fill clear of the top's metal as release 1.5 draws it) to both, runs the sign-off
command on each level's configuration of the filled layout, sector first, and
then the project's own checks (scan shift through every chain, four-state reset, flat
timing across the hierarchy, EM, clock-path slew, the spare cells, BIST on both netlists,
timing, slew and power with the fill at each level and flat, the database and GDS against
release 1.2, the kit's antenna deck in its stricter form on both final GDS files, and
release 1.4's crosstalk, glitch noise, receiver immunity and signal EM checks, and
release 1.5's reading of the kit's main and extra decks on the whole filled top GDS). A
level's sign-off run, and the flat reading of the decks, which takes about 85 minutes at
4 threads a deck, are redone only where a file that they judge has changed. `make`, which
is `make handoff`, does all of that and then writes the hand-off views of each level into
`build/handoff/`: the GDS with its fill, LEF, Liberty at the slow, typical and fast corners
(the sector's from its extraction with the fill), netlist, pin order, SPEF with the fill at
each extraction corner, the source constraints with the release 1.1 file of each mode, the
constraints of each mode and corner as the timer resolves them, IR reports with drop maps,
EM reports, the BIST and scan results on the final netlists, and the list of spare cells
([doc/implementation.rst](doc/implementation.rst), Hand-off views). From a clean checkout
at 4 threads a step, `make signoff` took 139 minutes and `make handoff` after it
2 minutes on 15 cores ([runs/release_1_4.rst](runs/release_1_4.rst)), before release 1.5's
flat check, of which release 1.4's checks took about 55 minutes, most of it the flat crosstalk passes, which run one session
at a time. On a newly set up machine (Debian 13), `make -k -j4 handoff` into an empty
`build/` took 137 minutes in `rebuild_1_4_2` (at aabe807, whose files differ from the
release 1.4 commit in the documents alone), built releases 1.0 to 1.3 with the released
MD5 sums, signed both levels off again, and gave every figure of release 1.4's check
excerpts as before, run times aside (the ECO trials were not run)
([runs/tool_probes.rst](runs/tool_probes.rst)). The
top's DRC, with the kit's extra rules, and the strict antenna deck on the top's GDS are the
longest steps at about 30 and 23 minutes. A level's sign-off run holds several GB, and the
top's must start after the sector's has ended, because its LVS reads the sector's report.
`build/` should be a link to a folder with room, such as one under `/var/cache`. The
density runs are not part of `make signoff`: `make density` runs both levels'
configurations on the filled GDS, each with its own `--out`, in about 5 and 24 minutes.
Nor are release 1.4's ECO trials: `make si-trials` reroutes the sector's crosstalk victims
and judges the trials against the unchanged layout, in about 20 minutes, apart from the
release; it was last run at 6554a39 (`si_trials_1`), on release 1.3's layouts, and release
1.5 needs none of its reroutes. The hand-off adds each level's crosstalk, glitch and signal EM summary
(`LEVEL_si.rpt`) and the top's nets over the monitor keep-out (`make keepout-aggressors`). `make tool-probes`, also
apart from the release, runs the sign-off command on copies of the release 1.3
configurations to probe its two 'tool:' items, in about 12 minutes after `make signoff`
([runs/tool_probes.rst](runs/tool_probes.rst)).

The project needs the `signoff` command, which is the sign-off of record, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.
Verilator, OpenROAD, KLayout and ngspice (for the receivers' immunity) are used as
installed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, ranking, latency, resets, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, words and registers |
| [doc/implementation.rst](doc/implementation.rst) | floorplans, clocks, power grid, budgets, size, the ECO of release 1.1, spare cells, fill, signal integrity and signal EM |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beside the sign-off command |
| [doc/integration.rst](doc/integration.rst) | integration notes: spare cells, fill, crosstalk and noise at the ports, the keep-out's aggressors, placement, supply, density, clocks, budgets, resets, test, views |
| [runs/](runs/) | run table, run records, layout pictures and sign-off excerpts |
| [signoff/pending](signoff/pending) | items not met yet, with their figures |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `sector/`, `top/` |
| `model/`, `tb/`, `tests/` | reference model, testbenches, own tests and their inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and the stages of each level |
| `scripts/` | floorplan check, own sign-off checks, pin order, hand-off reports |
| `signoff/` | sign-off configurations of each release and of the density runs, locked limits, open items |
| `tools/` | tool commands, synthesis script and tool versions |
