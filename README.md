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

*Final `halfbeak_mtp` layout (run `top_signoff_3`, layout of commit 67feda9, judged in
`top_signoff_4`): four
sectors around the spine, the monitor keep-out west of the centre channel, link logic
and table at the west end, ranking at the east end. The routed sector is in
[runs/mtp_sector_routed.png](runs/mtp_sector_routed.png).*

## Targets and results

Figures come from the full sign-off run of the sector on commit b2f1114
(`sector_signoff_5`, SIGNOFF PASS) and from the sign-off runs of the top
(`top_signoff_4`, [runs/top_signoff_4.rst](runs/top_signoff_4.rst)): 28 checks in one
run on commit 7d7f2de, routing and DRC each alone, and LVS from `top_signoff_3` on the
same GDS. Both levels' layouts are those of commit 67feda9, rebuilt bit for bit since,
unless a row names another run. The bench figures are the sign-off bench check's.

| Target | Requirement | `mtp_sector` | `halfbeak_mtp` |
|---|---|---|---|
| Setup, 8.316 ns at slow (1.08 V, 125 C), 250 ps, 5% OCV | slack >= 0 | +0.894 ns | +1.721 ns |
| Hold at fast (1.32 V, -40 C), 50 ps | slack >= 0 | +0.076 ns | +0.083 ns |
| Scan shift at 25 MHz, setup / hold | slack >= 0 | +15.683 / +0.076 ns | +3.113 / +0.083 ns |
| Flat timing across the hierarchy, func / shift (own check) | slack >= 0 | | setup +0.893 / +3.111 ns, hold +0.017 / +0.017 ns |
| Throughput | 1 a partition a cycle, 12 a crossing | 1.00 a cycle | 12.0 a crossing |
| Latency without contention | sector <= 19, block <= 35 cycles | 17 | 32 |
| Size, logic cells (planned size) | ceiling 34,000 / 24,000 | 12,157 (12,400) | 22,278 own (22,400), `SORT_DEPTH` 12 |
| Partition shape | 52% starting utilisation, 1.6:1 | 52% at the floorplan, 54.3% placed, 1.600:1 | |
| Channel between partitions | <= 40 um | | 40.00 um |
| Monitor keep-out | about 5% of the core, west of the middle | | 5.00%, centre at 0.380 of the core width |
| Static IR drop at peak (2% at 1.25 x peak, shared) | <= 0.6% / <= 1.0% | 0.120% at 46.3 mW | VDD 0.722%, VSS 0.699% at 227.8 mW |
| EM at 1.25 x peak, 60% of the LEF DC limit (own check) | <= 100% of the derated limit | 43% (Metal1, in a cell pin) | 80% (Metal1, in a cell pin) |
| Antenna | no violation | 0 | 0 |
| Router DRC / kit DRC / LVS | clean | 0 / 0 / pass | 0 / not judged yet / pass |
| Scan chains, shifted on the final netlist (own check) | every chain | 4 of 4 | 16 + 1 of 17 |
| BIST, then a coefficient in each of the 16 SRAMs read back | passes | bench `bist`, `bist_fault` | bench `bist_coeff`, `bist_fault` |
| Coverage, lines / branches | >= 90% | 99.3% / 96.4% | 98.7% / 96.5% |
| Mutants caught, all / control | >= 85% / >= 70% | 28 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | proved |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **not signed off**: every check passes but DRC, which has not finished |

## Status

The RTL is frozen (commit 482b4ae). Both levels are routed to GDS with no router,
antenna or timing violation in any mode or corner.

Closed:
- `mtp_sector` is signed off: SIGNOFF PASS, 29 checks, on the frozen RTL
  (`sector_signoff_5`).
- `halfbeak_mtp` passes every check of its sign-off but DRC on the final layout:
  28 checks in one run, routing alone and LVS (`runs/top_signoff_4.rst`). Its
  figures are recorded in `runs/signoff.csv`.
- The 16 sector scan inputs that top-level stitching feeds are held low under
  `[[inserted]]` in the functional comparison (with `scan_en` low no sector flop
  selects them), so `equiv` and `rtl` pass at the top and the own equivalence
  check that stood in for them is gone.
- The project's own checks pass on both levels: scan shift through every chain,
  four-state reset, flat timing in both modes and EM of both levels. Each fails on
  its bad input (`make checks-bad-inputs`).
- Hand-off views of both levels, the top's LEF and Liberty by corner included.

Open (each stands in [signoff/pending](signoff/pending)):
- `halfbeak_mtp` is **not signed off**: its DRC has no verdict. A run of DRC alone
  was still in the command's own handling of the merged GDS, before the kit's deck,
  after 4 h 42 min, when the machine ran out of memory and killed it (35 GB): a run
  of the kit's deck by hand had been started beside it and held over 20 GB. The
  router reports no violation, and LVS passes on the same GDS.
- Mutants that no bench run can catch, since each changes nothing at the ports
  (two in the sector, one at the top), are listed with their reasons in
  [doc/verification.rst](doc/verification.rst).
- Clock slew at every tree pin is not checked by an own script, because neither
  level's SDC sets a clock-path transition limit (`doc/verification.rst`).
- The density rules are not run: neither level has metal fill. The kit's antenna
  deck in a stricter form (a net counts as protected only by a diode on it) was run
  by hand on the top's GDS and found nothing; it is not part of the flow.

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
four-state reset, flat timing across the hierarchy and EM). The top's run is long:
its DRC spent more than 4 h 40 min and 35 GB in the command's own handling of the
merged GDS, which holds 64 SRAM layouts, without reaching the kit's deck
(`runs/top_signoff_4.rst`), and a second large run beside it ran a machine of 47 GB
out of memory twice, so give that run the machine to itself. `build/` should be a link to a folder with room, such as
one under `/var/cache`.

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
