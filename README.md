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

*Final `halfbeak_mtp` layout of release 1.0 (layout of commit fe1e093, signed off in run
`top_signoff_8` and again with `--release` in `top_release_1_0`): four sectors around the
spine, the monitor keep-out west of the centre channel, link logic and table at the west end,
ranking at the east end, and the clock pin buffers at the foot of the channel. The routed
sector is in [runs/mtp_sector_routed.png](runs/mtp_sector_routed.png).*

## Targets and results

Figures come from the full sign-off run of each level on the layouts of release 1.0: the
sector from `sector_signoff_7` (layout of commit c244b57, [runs/sector_signoff_7.rst](runs/sector_signoff_7.rst))
and the top from `top_signoff_8` (layout of commit fe1e093, [runs/top_signoff_8.rst](runs/top_signoff_8.rst)).
The release runs with `--release` and the run of `make signoff` from a clean checkout of
commit beee6df gave the same figures. The own checks' figures come from `make checks` on
those runs.

| Target | Requirement | `mtp_sector` | `halfbeak_mtp` |
|---|---|---|---|
| Setup, 8.316 ns at slow (1.08 V, 125 C), 250 ps, 5% OCV | slack >= 0 | +0.923 ns | +0.152 ns |
| Hold at fast (1.32 V, -40 C), 50 ps | slack >= 0 | +0.090 ns | +0.102 ns |
| Scan shift at 25 MHz, setup / hold | slack >= 0 | +14.556 / +0.090 ns | +3.386 / +0.102 ns |
| Flat timing across the hierarchy, func / shift (own check) | slack >= 0 | | setup +0.151 / +3.525 ns, hold +0.019 / +0.019 ns |
| Clock-path slew, slow / typical / fast (own check) | <= 225 / 150 / 105 ps | 166 / 115 / 95 ps | 178 / 122 / 98 ps |
| Throughput | 1 a partition a cycle, 12 a crossing | 1.00 a cycle | 12.0 a crossing |
| Latency without contention | sector <= 19, block <= 35 cycles | 17 | 32 |
| Size, logic cells (planned size) | ceiling 34,000 / 24,000 | 12,157 (12,400) | 22,197 own (22,400), `SORT_DEPTH` 12 |
| Die area (outline goal) | <= 1,098,600 / 7,776,000 um2 | 1,098,510 um2 | 7,775,851 um2 |
| Partition shape | 52% starting utilisation, 1.6:1 | 52% at the floorplan, 54.3% placed, 1.600:1 | |
| Channel between partitions | <= 40 um | | 40.00 um |
| Monitor keep-out | about 5% of the core, west of the middle | | 5.00%, centre at 0.380 of the core width |
| Static IR drop at peak (2% at 1.25 x peak, shared) | <= 0.6% / <= 1.0% | 0.113% at 45.8 mW | VDD 0.787%, VSS 0.712% at 226.7 mW |
| EM at 1.25 x peak, 60% of the LEF DC limit (own check) | <= 100% of the derated limit | 45% (Metal1, in a cell pin) | 99% (Metal1, in a cell pin) |
| Antenna | no violation | 0 | 0 |
| Router DRC / kit DRC, main and extra rules / LVS | clean | 0 / 0 / pass | 0 / 0 / pass |
| Scan chains, shifted on the final netlist (own check) | every chain | 4 of 4 | 16 + 1 of 17 |
| BIST, then a coefficient in each of the 16 SRAMs read back | passes | bench `bist`, `bist_fault` | bench `bist_coeff`, `bist_fault` |
| Coverage, lines / branches | >= 90% | 99.3% / 96.4% | 98.7% / 96.5% |
| Mutants caught, all / control | >= 85% / >= 70% | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | proved |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

The whole design as placed, against the requirements' "about 80,000 cells and 16 SRAMs":

| Count, fill cells aside (the kit has no tap cells) | Cells | SRAMs |
|---|---|---|
| Four sectors, 15,058 placed cells each | 60,232 | 16 |
| The top's own placed cells | 32,199 | 0 |
| Whole design as placed | 92,431 | 16 |
| Of these, logic cells from synthesis (the sizing figure) | 70,825 | |
| Planned logic cells, 4 x 12,400 + 22,400 | 72,000 | |

The requirements' 80,000 follows from their estimates of 17,000 cells a sector and 12,000
for the top. The planned sizes were corrected to 12,400 and 22,400 from the first
syntheses ([doc/implementation.rst](doc/implementation.rst), Size): the sector's datapath
is narrow, and the top holds the 2,048-flop road window table with its read multiplexers.
The placed count adds the clock trees, repair and hold buffers, tie cells and antenna
diodes (about 21,600 in all) to the logic.

## Releases

| Release | Design | Signed off in |
|---|---|---|
| 1.0 | commit beee6df (layouts of commits c244b57 and fe1e093) | `sector_release_1_0` and `top_release_1_0` (`signoff run --release`), and `make signoff` from a clean checkout (`clean_release_1_0`); [runs/release_1_0.rst](runs/release_1_0.rst) |

## Status

The RTL is frozen (commit 482b4ae). Both levels are routed to GDS with no router,
antenna or timing violation in any mode or corner, and both are signed off.

Closed:
- `mtp_sector` and `halfbeak_mtp` are signed off: SIGNOFF PASS with 29 and 30 checks in
  `sector_signoff_7` and `top_signoff_8`, again with `--release`, and in `make signoff`
  from a clean checkout, the kit's extra DRC rules included. `signoff/pending` is empty.
- The outline goals of the limits pass at both levels.
- Both levels' constraints limit the slew on clock paths (225, 150 and 105 ps at slow,
  typical and fast), and the trees are built to it: a buffer at each of the top's clock
  pins, a tree aim of 80 ps, double width on every branch net, and clock driver sizing
  ([doc/implementation.rst](doc/implementation.rst), Clocks). An own check reads every
  clock network pin at each corner and mode and fails `make signoff` on a pin over.
- The sector's two mutants that no port showed are caught by the SRAM model's checks of
  the specification's SRAM access rules.
- `make handoff` writes every hand-off view of both levels, with SPEF at each sign-off
  extraction corner, resolved constraints, IR and EM reports and the BIST and scan
  results on the final netlists. The integration notes are in
  [doc/integration.rst](doc/integration.rst).
- The project's own checks pass on both levels: scan shift through every chain,
  four-state reset, flat timing in both modes, EM, clock slew, and BIST through the top
  bench on both levels' final netlists. Each fails on its bad input
  (`make checks-bad-inputs`).

Open, with nothing on the pending list:
- The top's setup slack fell from +1.483 ns (`top_signoff_6`) to +0.152 ns. The worst
  paths end in the window table's read multiplexer, whose last gates drive wires of 400
  to 850 um at up to 1.8 ns of slew, inside the kit's limit, so no repair buffered them.
  A tighter data slew limit in the top's repair might recover this; it was not tried.
- The top's EM check passes with 1% in hand: 99% of the derated limit in the supply pin
  of a `sg13g2_buf_1` that drives a long net of the window table.
- The clock trees keep only 7% to 10% below the fast corner's clock-path limit, whose
  derivation scales the typical limit by the cells' speed while the worst pins sit at
  the end of long wires.
- At the top, the sign-off's netlist simulations run the sectors as RTL under the top's
  final netlist. The own check `check-bist-top` runs the top bench's BIST runs on both
  levels' final netlists together, but from one random start only, where sign-off runs
  three and an all-ones start.
- The sector's capture-register rule is checked on RTL and in the top's netlist
  simulations only, since the sector's netlist simulations flatten its clock gates.
- Mutants that no port can show are listed with their reasons in
  [doc/verification.rst](doc/verification.rst): top 18, and top 28, which the mutant
  check proves equivalent in some runs and leaves undecided in others.
- The density rules are not run: neither level has metal fill. The kit's antenna
  deck in a stricter form (a net counts as protected only by a diode on it) was run
  by hand on the GDS of `top_signoff_4` and found nothing; it is not part of the flow
  and was not run on the final layouts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, the sorter-depth and random-start reset tests, the sector flow through
placement with its floorplan and scan check and an equivalence check of the placed
netlist against the RTL, and the early sign-off of both levels. It takes about 7
minutes on 15 cores and ends with a count of passed and failed steps.

`make signoff` builds both levels from RTL to GDS, runs the sign-off command on each
level, sector first, and then the project's own checks (scan shift through every chain,
four-state reset, flat timing across the hierarchy, EM, clock-path slew and BIST on both
netlists). A level's
sign-off run is redone only where a file that it judges has changed. `make`, which is
`make handoff`, does all of that and then writes the hand-off views of each level into
`build/handoff/`: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, pin
order, SPEF at each sign-off extraction corner, the source constraints and the
constraints of each mode and corner as the timer resolves them, IR reports with drop
maps, EM reports, and the BIST and scan results on the final netlists
([doc/implementation.rst](doc/implementation.rst), Hand-off views). From a clean checkout
at 4 threads a step, `make signoff` took 57.5 minutes and `make handoff` after it 1 minute
on 15 cores, with SIGNOFF PASS on both levels and every own check
passed ([runs/release_1_0.rst](runs/release_1_0.rst)). The top's DRC, with the kit's extra
rules, is the longest check at about 34 minutes. A level's sign-off run holds several GB,
and the top's must start after the sector's has ended, because its LVS reads the sector's
report. `build/` should be a link to a folder with room, such as one under `/var/cache`.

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
| [doc/integration.rst](doc/integration.rst) | integration notes: placement, supply, clocks, budgets, resets, test, views |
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
| `signoff/` | sign-off configurations, locked limits, open items |
| `tools/` | tool commands, synthesis script and tool versions |
