# Gondomar-CE

Gondomar-CE is the inter-carrier interference (ICI) canceller and channel
estimator of a high-speed-train NR handset modem. It takes the FFT output of
four receive antennas, estimates the leakage between neighbouring tones caused
by two Doppler-shifted line-of-sight clusters, subtracts it in three passes per
symbol and hands cleaned tones with their channel estimates to the MIMO
equalizer. It is built on ASAP7 at 1105.92 MHz as a top level, `gondomar`, with
four hardened copies of `antenna_partition`, one per antenna, and 39 SRAM
macros.

![floorplan of the routed top level](runs/gondomar_floorplan.png)

The floorplan above is drawn by `make picture` from the routed top of run
top-route-6, with the partitions' cells and macros in place and without the
power grid. The pins are marked outside the die by group.

## Status

Release 1.0 is commit dad4e95. From a clean checkout of
it, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels and the
sign-off command gave SIGNOFF PASS with the release bars for
`antenna_partition` and for `gondomar`, with both outline goals met and every
figure matching the record (`runs/release.rst`, excerpts in `runs/excerpts/`).
Every project check passed in the same run: flat timing and clocks, rules
(padding, clock layers, reserved tracks), utilization and Vt mix, scan shift
through all 38 chains, the four-state reset run, the floorplan and scan
targets of both levels, and equivalence of the partition. `make handoff`
built and loaded every view. `signoff/pending` is empty.

The figures below are those of runs route-4 and top-route-6, which recorded
the same layouts in `runs/signoff.csv`, and of the release run.

Nothing of the specification is open. Three of the partition's mutants
survive its benches above the bars, and `doc/verification.rst` argues each
invisible at the ports from probe runs, without a proof. A fourth is caught
only by the partition's own bench, which a release does not count, because
the top's corridor stage hides the stray status pulse it makes.

RTL freeze is declared at commit 8f929c9 (`runs/rtl_freeze.rst`). One change
followed it: the top's scan ports were widened from 36 to 38 chains at commit
6f35e7a, because the scan shift run found the top's seven clk chains at 844
and 845 flops (`runs/scan_chains.rst`).

| target | specification | measured | run |
|---|---|---|---|
| symbol period, back-to-back full symbols | at most 39,460 cycles | 19,656 cycles (LANES 3) | bench `workload`, top-route-6 |
| setup at SS, partition | 0 ps or better | +40.1 ps | route-4 |
| hold at every corner, partition | 0 ps or better | +8.8 ps (FF) | route-4 |
| setup at SS, top | 0 ps or better | +13.8 ps (+12.1 ps flat over both levels) | top-route-6, own flat timing |
| hold at every corner, top | 0 ps or better | +12.7 ps (+9.0 ps flat, FF) | top-route-6, own flat timing |
| clock insertion from the corner pin, flat | at most 595 ps | 424.3 ps (SS) | own flat clock check |
| skew over all clk registers and macros, flat | at most 100 ps | 90.6 ps (SS), 75.6 (TT), 70.2 (FF) | own flat clock check |
| cfg_clk against clk at the crossing registers | within 30 ps | 17.6 ps worst pair (FF) | own flat clock check |
| static IR drop, partition | at most 1.0% | 0.68% VDD, 0.63% VSS | route-4 |
| static IR drop, top | at most 2.0% | 1.58% VDD, 1.85% VSS | top-route-6 |
| power on the workload (TT) | | 69.8 mW partition, 304.8 mW top | route-4, top-route-6 |
| SLVT share | at most 25% | 7.4% partition, 10.1% top | own Vt check |
| outline, partition | at most 19,800 um2 | 108.864 x 181.44 um, 19,752 um2 | route-4 |
| outline, top | at most 109,000 um2 | 547.776 x 198.72 um, 108,854 um2 | top-route-6 |
| utilization of the partition | 52% at the start | 50.0% at the floorplan, 56.0% routed with padding | route-4, own check |
| placed instances, partition | about 27,000 | 26,441 (26,432 cells, 9 macros) and 1,669 taps, from 21,367 synthesized cells | route-4, `make counts` |
| placed instances, whole design | about 125,000 (17,000 at the top) | 141,770 and 14,603 taps (top alone 36,006, from 16,240 synthesized cells) | route-4, top-route-6, `make counts` |
| router markers, DRC and LVS | none | 0, pass, pass at both levels | route-4, top-route-6 |
| gate-level runs, synthesized and final netlists | all pass | 22 of 22 at both levels | route-4, top-route-6 |
| clock layers above the leaves (rules check) | M5-M6, M6-M7 | no segment over 1 um elsewhere at either level | own rules check |
| padding and reserved tracks (rules check) | no violation | none at both levels | own rules check |
| scan chains | 700 flops or fewer | 38 chains: 694 to 695 flops (partition chains), 656 to 657 (top clk chains), 372 (cfg_clk) | own scan shift run |
| line and branch coverage | 90% | 99.1% and 96.4% (top), 98.9% and 96.2% (partition) | top-route-6, route-4 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition, with its own bench); 28 of 30, 18 of 20 (partition, top-level bench alone) | top-route-6, route-4, release run |

The own-check figures are those of the release run.
The placed-instance counts leave out fill cells and count tap cells apart.
The top is twice its estimate, mostly in hold buffers (11,853 of its cells,
`make counts`).

The supplies are assumed to come from the modem's bump array above the block:
each rail's bumps 50 um apart, each a 16 um square feed area on the M9 straps
(`signoff/gondomar_bumps.toml`, written by `flow/top_bumps.py`). The sign-off
IR check draws each partition's power at the centre of each of its M6 pin
wires, and the top's grid is built to carry it there (`doc/plan.rst`, Power).
The SRAM timing and power rest on the kit's typical-only models with a 10%
derate, so every figure that involves a macro is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes, verification plan |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking testbenches of the top level and of the partition alone, and the behavioural models of the SRAM macros |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and their make rules |
| `tools/` | everything that names a particular tool: synthesis script, tool commands, versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the specification's limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks (floorplan and scan targets, CI sequence) |
| `tests/` | test inputs (`tests/cases/`) and the scan and four-state benches |
| `runs/` | record of the runs, their figures, excerpts and pictures |

## Tools

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
is signed off. Synthesis, placement and routing, simulation and equivalence
use the tools listed in `tools/README.rst`. OpenROAD draws the placed and
routed pictures, and KLayout draws the floorplan picture and streams the GDS.
All of them are expected on the PATH, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Test

    make test

runs the CI sequence: the lock, design, bench, coverage and mutant checks of
the sign-off command, the four-state reset simulation, the partition's flow to checked global placement with its floorplan
and scan targets, equivalence of the placed netlist with the RTL, and the
early sign-off runs of both levels. It prints one line per step and closes
with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command and the project's own checks (flat timing and clocks, rules,
utilization and Vt mix, scan shift through every chain of both levels,
four-state reset run, floorplan and scan targets of both levels, and
equivalence of the partition). `make signoff SIGNOFF_FLAGS=--release` applies
the release bars.

`make handoff` adds the views for chip integration in `build/handoff/`: GDS,
abstract LEF with the reserved tracks open, one Liberty file per corner, the
routed netlists, SPEF and a stand-alone SDC for each mode and corner, for both
levels, and loads each view back into a fresh session (`doc/integration.rst`,
Hand-off views). `make rules` runs the rules check on both routed levels and
puts its reports beside the views.

`make picture` draws the floorplan picture above from the routed layouts in
`build/`, and `make counts` prints their placed instances beside the
synthesized cell counts.
