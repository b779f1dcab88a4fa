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

*Final `halfbeak_mtp` layout of release 1.1 (commit 06c2cbb, signed off in runs
`top_eco_signoff_5` and `top_eco_release_3`): four sectors around the spine, the monitor
keep-out west of the centre channel, link logic and table at the west end, ranking at the
east end, and the clock pin buffers at the foot of the channel. The routed sector is in
[runs/mtp_sector_routed.png](runs/mtp_sector_routed.png).*

## Targets and results

Release 1.1 is a margin ECO on the routed databases of release 1.0: a data transition limit
of 0.80 / 0.54 / 0.40 ns at slow / typical / fast, and buffering and sizing for it and for
setup margin ([doc/implementation.rst](doc/implementation.rst), Data transitions and Margin
ECO; [runs/release_1_1.rst](runs/release_1_1.rst)). Figures come from the full sign-off runs
of the ECO configurations, `sector_eco_signoff_3` (`signoff/mtp_sector_eco.toml`, layout of
commit 7b6c2f2) and `top_eco_signoff_5` (`signoff/halfbeak_mtp_eco.toml`, layout of commit
06c2cbb), and the own checks' figures from `make checks` in `clean_release_1_1_2`, which
built and signed off the same layouts from a clean checkout. The release 1.0
figures are in [runs/release_1_0.rst](runs/release_1_0.rst).

| Target | Requirement or ECO target | `mtp_sector` | `halfbeak_mtp` |
|---|---|---|---|
| Setup, 8.316 ns at slow (1.08 V, 125 C), 250 ps, 5% OCV | slack >= 0; ECO: >= +0.80 ns | +0.929 ns | +1.556 ns |
| Hold at fast (1.32 V, -40 C), 50 ps | slack >= 0; ECO: no worse than 1.0 (+0.090 / +0.102) | +0.132 ns | +0.103 ns |
| Scan shift at 25 MHz, setup / hold | slack >= 0 | +16.426 / +0.132 ns | +3.256 / +0.103 ns |
| Flat timing across the hierarchy, func setup / hold (own check) | ECO: >= +0.80 / >= +0.019 ns | | +0.928 / +0.020 ns |
| Flat timing, shift setup / hold (own check) | slack >= 0 | | +3.396 / +0.020 ns |
| Data transition, worst at slow / typical / fast | ECO: <= 0.80 / 0.54 / 0.40 ns on every net | 0.653 / 0.465 / 0.364 ns, none over | 0.709 / 0.500 / 0.389 ns, none over |
| Clock-path slew, slow / typical / fast (own check) | <= 225 / 150 / 105 ps; ECO: no worse than 1.0 | 167.8 / 115.2 / 95.3 ps (1.0: 166.2 / 115.4 / 94.5), **ECO target missed** | 178.7 / 123.8 / 99.0 ps (1.0: 177.8 / 122.1 / 97.7), **ECO target missed** |
| Throughput | 1 a partition a cycle, 12 a crossing | 1.00 a cycle | 12.0 a crossing |
| Latency without contention | sector <= 19, block <= 35 cycles | 17 | 32 |
| Size, logic cells (planned size) | ceiling 34,000 / 24,000 | 12,157 (12,400) | 22,197 own (22,400), `SORT_DEPTH` 12 |
| Die area (outline goal) | <= 1,098,600 / 7,776,000 um2 | 1,098,510 um2 | 7,775,851 um2 |
| Partition shape | 52% starting utilisation, 1.6:1 | 52% at the floorplan, 54.9% placed, 1.600:1 | |
| Channel between partitions | <= 40 um | | 40.00 um |
| Monitor keep-out | about 5% of the core, west of the middle | | 5.00%, centre at 0.380 of the core width |
| Static IR drop at peak (2% at 1.25 x peak, shared) | <= 0.6% / <= 1.0%; ECO: no worse than 1.0 (0.113% / 0.787%) | 0.109% at 46.1 mW | VDD 0.777%, VSS 0.714% at 228.4 mW |
| EM at 1.25 x peak, 60% of the LEF DC limit (own check) | <= 100%; ECO: top <= 80% | 38% (Metal1, in a row rail) | 66% (Metal1, in a cell pin) |
| Antenna | no violation | 0 | 0 |
| Router DRC / kit DRC, main and extra rules / LVS | clean | 0 / 0 / pass | 0 / 0 / pass |
| ECO against release 1.0 (`frozen`): ports, pins, pin order, outline, logic, clock tree | unchanged | unchanged | unchanged |
| Scan chains, shifted on the final netlist (own check) | every chain | 4 of 4 | 16 + 1 of 17 |
| BIST, then a coefficient in each of the 16 SRAMs read back | passes | bench `bist`, `bist_fault` | bench `bist_coeff`, `bist_fault`; own runs on both netlists from 4 starts |
| Coverage, lines / branches | >= 90% | 99.3% / 96.4% | 98.7% / 96.5% |
| Mutants caught, all / control | >= 85% / >= 70% | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | proved |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

The whole design as placed, against the requirements' "about 80,000 cells and 16 SRAMs":

| Count, fill cells aside (the kit has no tap cells) | Release 1.0 | Release 1.1 | SRAMs |
|---|---|---|---|
| Four sectors | 4 x 15,058 = 60,232 | 4 x 15,764 = 63,056 | 16 |
| The top's own placed cells | 32,199 | 33,958 | 0 |
| Whole design as placed | 92,431 | 97,014 | 16 |
| Of these, logic cells from synthesis (the sizing figure) | 70,825 | 70,825 | |
| Planned logic cells, 4 x 12,400 + 22,400 | 72,000 | 72,000 | |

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

## Status

The RTL is frozen (commit 482b4ae). Both levels are routed to GDS with no router,
antenna or timing violation in any mode or corner. Releases 1.0 and 1.1 are signed off
at both levels. `signoff/pending` holds one target of the ECO that is missed, the clock
slew no worse than release 1.0's, which the own checks report as open.

Closed:
- Release 1.1 holds every data net to 0.80 / 0.54 / 0.40 ns at slow / typical / fast, a
  limit derived from the period and the cells' characterization
  ([doc/implementation.rst](doc/implementation.rst), Data transitions); sign-off's
  electrical check finds no net over it at either level. Release 1.0 had 661 pins over
  it in the sector and 3,495 at the top.
- The ECO is a scripted stage of `make` on release 1.0's routed databases, in six rounds
  a level and a seventh at the top for the supply rails
  ([doc/implementation.rst](doc/implementation.rst), Margin ECO). Sign-off's `frozen`
  check finds ports, pins, pin order, outline, logic and clock tree unchanged at both
  levels.
- Setup slack in func at slow is +0.929 ns in the sector, +1.556 ns at the top and
  +0.928 ns flat across the hierarchy, against the ECO's target of +0.80 ns (release 1.0:
  +0.923, +0.152 and +0.151 ns). Hold at fast is +0.132, +0.103 and +0.020 ns, no worse
  than release 1.0's +0.090, +0.102 and +0.019 ns.
- The top's static drop is 0.777% on `VDD` at peak, within release 1.0's 0.787%, and its
  EM check gives 66% of the derated limit, within the ECO's target of 80% (99% in release
  1.0). Both had been missed on the first layouts of the ECO (0.836% and 91%). The cause
  was in sign-off's static drop solver, which joins a Metal1 rail only through the cells'
  supply stubs where stubs from both sides of the rail touch, so one buffer placed at such
  a crossing moved the worst drop by 0.05%. The top's ECO now keeps its cells clear of
  those crossings and moves cells off the ones that carry the most current
  ([doc/implementation.rst](doc/implementation.rst), Supply rails).
- Both levels are signed off in release 1.1: SIGNOFF PASS in `make signoff` from two clean
  checkouts, both with the layouts bit for bit the same, and in full runs with `--record` and then with `--release` on the layouts
  that it built (the kit's extra DRC rules in the first). The top's DEF came out bit for
  bit that of the earlier runs `top_eco_signoff_4` and `top_eco_release_2`.
- The own checks run on the runs of release 1.1: scan shift through every chain,
  four-state reset, flat timing in both modes with the ECO's bounds, EM, clock slew
  against the limit and against release 1.0, and BIST through the top bench on both levels' final netlists from all ones and three random
  starts, as sign-off's netlist runs start. Each fails on its bad input
  (`make checks-bad-inputs`).
- `make handoff` writes the views of release 1.1, with the ECO's constraint files beside
  the source ones. The integration notes are in [doc/integration.rst](doc/integration.rst).

Open:
- The clock trees' worst slew rose by up to 1.7 ps in the ECO, in the sector from 166.2 to
  167.8 ps at slow and 94.5 to 95.3 ps at fast, and at the top from 177.8 to 178.7 ps,
  122.1 to 123.8 ps and 97.7 to 99.0 ps at slow, typical and fast, where the target was
  no worse than release 1.0. The tree's cells are those of release 1.0, but the router
  moved parts of its nets while it routed the changed data nets beside them, and the nets
  to the worst pins carry 1.0% to 1.2% more capacitance. No attempt aimed at it was made.
  The own checks `check-clock-slew-release-sector` and `-top` fail on it, and both are
  listed in `signoff/pending`.
- The clock trees keep only 6% (top) and 9% (sector) below the fast corner's clock-path
  limit, whose derivation scales the typical limit by the cells' speed while the worst
  pins sit at the end of long wires.
- The rail rule of the ECO is the top's alone. 47 of the cells that the top's margin
  rounds changed found no free place clear of a crossing and stayed, and cells that the
  ECO did not touch keep the crossings of release 1.0, so the solver's figures still
  include some stub current ([doc/implementation.rst](doc/implementation.rst), Supply
  rails).
- The sector's repair rounds time `scan_mode` as a signal, which the top's no longer do.
  The sector met every target, so it was left.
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
netlist against the RTL, and the early sign-off of both levels. It takes 7 to 12
minutes on 15 cores, depending on the load, and ends with a count of passed and failed
steps.

`make signoff` builds both levels from RTL to the GDS of release 1.0, applies the margin
ECO of release 1.1 to both, runs the sign-off command on each level's ECO configuration,
sector first, and then the project's own checks (scan shift through every chain,
four-state reset, flat timing across the hierarchy, EM, clock-path slew and BIST on both
netlists). A level's sign-off run is redone only where a file that it judges has
changed. `make`, which is `make handoff`, does all of that and then writes the hand-off
views of each level into `build/handoff/`: GDS, LEF, Liberty at the slow, typical and
fast corners, netlist, pin order, SPEF at each sign-off extraction corner, the source
constraints with the release 1.1 file of each mode, the constraints of each mode and
corner as the timer resolves them, IR reports with drop maps, EM reports, and the BIST
and scan results on the final netlists ([doc/implementation.rst](doc/implementation.rst),
Hand-off views). From a clean checkout at 4 threads a step, `make signoff` took
51 to 53 minutes and `make handoff` after it 2.3 to 2.6 minutes on 15 cores
([runs/release_1_1.rst](runs/release_1_1.rst)). The top's DRC, with the kit's extra rules,
is the longest check at about 27 minutes. A level's sign-off run holds several GB, and the
top's must start after the sector's has ended, because its LVS reads the sector's report.
`build/` should be a link to a folder with room, such as one under `/var/cache`.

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
