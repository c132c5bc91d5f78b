# Gondomar-CE

Gondomar-CE is the inter-carrier interference (ICI) canceller and channel
estimator of a high-speed-train NR handset modem. It takes the FFT output of
four receive antennas, estimates the leakage between neighbouring tones caused
by two Doppler-shifted line-of-sight clusters, subtracts it in three passes per
symbol and hands cleaned tones with their channel estimates to the MIMO
equalizer. It is built on ASAP7 at 1105.92 MHz as a top level, `gondomar`, with
four hardened copies of `antenna_partition`, one per antenna, and 39 SRAM
macros.

![routed top level](runs/gondomar_small.png)

## Status

Not signed off. Both levels are synthesized at full size, routed and streamed
to GDS, and have been through whole sign-off runs. The partition passes every
check of the sign-off command. The top level does not: its open items are in
`signoff/pending` and below. RTL freeze has not been declared.

The figures come from the runs named in the last column, made from commit
dc362fd (layouts of both levels), and the records in `runs/` give their reports.

| target | specification | measured | run |
|---|---|---|---|
| symbol period, back-to-back full symbols | at most 39,460 cycles | 19,656 cycles (LANES 3) | bench `workload` |
| setup at SS, partition | 0 ps or better | +76.4 ps | route-2 |
| hold at every corner, partition | 0 ps or better | +9.8 ps (FF) | route-2 |
| setup at SS, top (flat over both levels) | 0 ps or better | -51.0 ps (-61.4 ps flat), **open** | top-route-1, own flat timing |
| hold at every corner, top | 0 ps or better | +13.1 ps (FF) | top-route-1 |
| clock insertion from the corner pin, flat | at most 595 ps | 414 ps (SS), 306 ps (FF) | own flat clock check |
| skew over all clk registers and macros, flat | at most 100 ps | 99.0 ps (SS) | own flat clock check |
| cfg_clk against clk at the crossing registers | within 30 ps | 14.1 ps worst pair | own flat clock check |
| static IR drop, partition | at most 1.0% | 0.63% | route-2 |
| static IR drop, top | at most 2.0% | 10.6%, **open** | top-route-1 |
| SLVT share | at most 25% | 8.9% partition, 11.1% top | own Vt check |
| utilization of the partition at placement | 52% | 51.4% with padding | place-3 |
| router markers, DRC and LVS, partition | none | 0, pass, pass | route-2 |
| router markers, DRC and LVS, top | none | 3, 1 marker, 1 short, **open** | top-route-1 |
| rules check (padding, clock layers, reserved tracks) | no violation | partition clean; top clock layers **open** | own rules check |
| line and branch coverage | 90% | 98.9% and 97.4% | route-2 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | bench survivors run |

The supplies are assumed to come from the modem's bump array above the block:
each rail's bumps 50 um apart, each a 16 um square feed area on the M9 straps
(`signoff/gondomar_bumps.toml`). The SRAM timing rests on the kit's typical-only
models with a 10% derate, so every figure that involves a macro is an estimate.

Open work, in order: a corridor register stage on the partitions' scan chain
buses (the remaining setup misses are all func-mode scan paths across the die),
the top's power path from the M7 bundles to the partitions' M6 pins, the three
corridor router markers, the gate-level runs of the top, and the clock wires
that leave M6 and M7 near the partitions' clock pins.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes, verification plan |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench and the behavioural models of the SRAM macros |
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
use the tools listed in `tools/README.rst`. OpenROAD draws the layout
pictures, and KLayout streams the GDS. All of them are expected on the PATH,
with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Test

    make test

runs the CI sequence: the lock, design, bench and mutant checks of the
sign-off command, the four-state reset simulation, the partition's flow to checked global placement with its floorplan
and scan targets, equivalence of the placed netlist with the RTL, and the
early sign-off runs of both levels. It prints one line per step and closes
with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command and the project's own checks.
