# Halfbeak-MTP

Halfbeak-MTP is the endcap muon sagitta and pT processor of a second-stage
trigger ASIC. It takes three 128-bit station links, forms one superpoint triplet
per sector per cycle, measures each triplet's sagitta, corrects it with field and
alignment coefficients interpolated from SRAM tables, turns it into charge and pT
with a divider-free reciprocal, and sends the best four candidates of every bunch
crossing east. It runs at 120.24 MHz in IHP SG13G2, as the top level
`halfbeak_mtp` with four copies of the hardened sector partition `mtp_sector`
(four 512 x 32 SRAMs each, 16 in all).

![Routed top level](runs/halfbeak_mtp_routed.png)

*Final `halfbeak_mtp` layout (layout of commit cd3ddbb, signed off in run `top_signoff_6`): four
sectors around the spine, the monitor keep-out west of the centre channel, link logic
and table at the west end, ranking at the east end. The routed sector is in
[runs/mtp_sector_routed.png](runs/mtp_sector_routed.png).*

## Targets and results

Figures come from the full sign-off run of each level: the sector on commit b2f1114
(`sector_signoff_5`, SIGNOFF PASS; its layout is that of commit 67feda9, rebuilt bit for
bit since) and the top on the layout of commit cd3ddbb (`top_signoff_6`, SIGNOFF PASS,
[runs/top_signoff_6.rst](runs/top_signoff_6.rst); the kit's extra DRC rules pass on the same GDS
in `top_drc_extra2`). The own checks' figures come from `make checks` on those two runs. The
bench figures are the sign-off bench check's.

| Target | Requirement | `mtp_sector` | `halfbeak_mtp` |
|---|---|---|---|
| Setup, 8.316 ns at slow (1.08 V, 125 C), 250 ps, 5% OCV | slack >= 0 | +0.894 ns | +1.483 ns |
| Hold at fast (1.32 V, -40 C), 50 ps | slack >= 0 | +0.076 ns | +0.082 ns |
| Scan shift at 25 MHz, setup / hold | slack >= 0 | +15.683 / +0.076 ns | +3.108 / +0.082 ns |
| Flat timing across the hierarchy, func / shift (own check) | slack >= 0 | | setup +0.893 / +3.104 ns, hold +0.016 / +0.016 ns |
| Throughput | 1 a partition a cycle, 12 a crossing | 1.00 a cycle | 12.0 a crossing |
| Latency without contention | sector <= 19, block <= 35 cycles | 17 | 32 |
| Size, logic cells (planned size) | ceiling 34,000 / 24,000 | 12,157 (12,400) | 22,278 own (22,400), `SORT_DEPTH` 12 |
| Partition shape | 52% starting utilisation, 1.6:1 | 52% at the floorplan, 54.3% placed, 1.600:1 | |
| Channel between partitions | <= 40 um | | 40.00 um |
| Monitor keep-out | about 5% of the core, west of the middle | | 5.00%, centre at 0.380 of the core width |
| Static IR drop at peak (2% at 1.25 x peak, shared) | <= 0.6% / <= 1.0% | 0.120% at 46.3 mW | VDD 0.804%, VSS 0.765% at 227.8 mW |
| EM at 1.25 x peak, 60% of the LEF DC limit (own check) | <= 100% of the derated limit | 43% (Metal1, in a cell pin) | 79% (Metal1, in a cell pin) |
| Antenna | no violation | 0 | 0 |
| Router DRC / kit DRC, main and extra rules / LVS | clean | 0 / 0 / pass | 0 / 0 / pass |
| Scan chains, shifted on the final netlist (own check) | every chain | 4 of 4 | 16 + 1 of 17 |
| BIST, then a coefficient in each of the 16 SRAMs read back | passes | bench `bist`, `bist_fault` | bench `bist_coeff`, `bist_fault` |
| Coverage, lines / branches | >= 90% | 99.3% / 96.4% | 98.7% / 96.5% |
| Mutants caught, all / control | >= 85% / >= 70% | 28 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | proved |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

## Status

The RTL is frozen (commit 482b4ae). Both levels are routed to GDS with no router,
antenna or timing violation in any mode or corner.

Closed:
- `mtp_sector` is signed off: SIGNOFF PASS, 29 checks, on the frozen RTL
  (`sector_signoff_5`).
- `halfbeak_mtp` is signed off: SIGNOFF PASS, 30 checks, in one full run of about 16
  minutes (`top_signoff_6`, [runs/top_signoff_6.rst](runs/top_signoff_6.rst)). Its
  figures are recorded in `runs/signoff.csv`. `signoff/pending` is empty.
- The kit's extra DRC rules pass on the top as well (`top_drc_extra2`, 33 minutes),
  and the top's configuration now runs them. The four 90 um TopMetal1 ring rails,
  which broke Slt.c.TM1 before, are slit into three 28 um lines between their via
  rows ([doc/implementation.rst](doc/implementation.rst), Power grid).
- The top's GDS holds the sector exactly as the sector's sign-off judged it: the
  sector's GDS is merged in whole over the router's stream, which had drawn every
  cell shared with the kit's layouts twice. A check in the merge fails on that
  stream. The top's DRC then took the sector as a black box and ran in 10 to 16
  minutes with the main rules (about 34 with the extra ones), where it had run for
  hours before.
- TopMetal2 signal wires keep 5 um from every supply line wider than 2.5 um (the
  kit's TM2.bR), by obstructions beside those lines before global routing
  ([doc/implementation.rst](doc/implementation.rst), Power grid).
- The 16 sector scan inputs that top-level stitching feeds are held low under
  `[[inserted]]` in the functional comparison (with `scan_en` low no sector flop
  selects them), so `equiv` and `rtl` pass at the top and the own equivalence
  check that stood in for them is gone.
- The project's own checks pass on both levels: scan shift through every chain,
  four-state reset, flat timing in both modes and EM of both levels. Each fails on
  its bad input (`make checks-bad-inputs`).
- Hand-off views of both levels, the top's LEF and Liberty by corner included.

Open, with nothing on the pending list:
- Mutants that no bench run can catch, since each changes nothing at the ports
  (two in the sector, one at the top), are listed with their reasons in
  [doc/verification.rst](doc/verification.rst).
- Clock slew at every tree pin is not checked by an own script, because neither
  level's SDC sets a clock-path transition limit (`doc/verification.rst`).
- The density rules are not run: neither level has metal fill. The kit's antenna
  deck in a stricter form (a net counts as protected only by a diode on it) was run
  by hand on the GDS of `top_signoff_4`, before the last top layout, and found
  nothing; it is not part of the flow and was not run again.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, the sorter-depth and random-start reset tests, the sector flow through
placement with its floorplan and scan check and an equivalence check of the placed
netlist against the RTL, and the early sign-off of both levels. It takes about 7
minutes on 15 cores and ends with a count of passed and failed steps.

`make` builds both levels from RTL to GDS and writes the hand-off views of each
into `build/handoff/`: GDS, LEF, Liberty for the slow, typical and fast corners,
netlist, SPEF, SDC and pin order. `make signoff` runs the sign-off command on each
level, sector first, then the project's own checks (scan shift through every chain,
four-state reset, flat timing across the hierarchy and EM). From a clean checkout it
took 58 minutes on 15 cores, with SIGNOFF PASS on both levels and every own check
passed ([runs/top_signoff_6.rst](runs/top_signoff_6.rst)); the top's DRC, with the kit's
extra rules, is the longest check at about 34 minutes. Each level's sign-off run holds
several GB, so run one at a time. `build/` should be a link to a folder with room, such as one under
`/var/cache`.

The project needs the `signoff` command, which is the sign-off of record, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT`.
Verilator, OpenROAD and KLayout are used as installed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, ranking, latency, resets, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, words and registers |
| [doc/implementation.rst](doc/implementation.rst) | floorplans, clocks, power grid, budgets, size |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | run table, run records, layout pictures and sign-off excerpts |
| [signoff/pending](signoff/pending) | items not met yet, with their figures |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `sector/`, `top/` |
| `model/`, `tb/`, `tests/` | reference model, testbenches, own tests and their inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and the stages of each level |
| `scripts/` | floorplan check, own sign-off checks, pin order |
| `signoff/` | sign-off configurations, locked limits, open items |
| `tools/` | tool commands, synthesis script and tool versions |
