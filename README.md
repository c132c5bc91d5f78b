# Gondomar-CE

Gondomar-CE is the inter-carrier interference (ICI) canceller and channel
estimator of a high-speed-train NR handset modem. It takes the FFT output of
four receive antennas, estimates the leakage between neighbouring tones caused
by two Doppler-shifted line-of-sight clusters, subtracts it in three passes per
symbol and hands cleaned tones with their channel estimates to the MIMO
equalizer. It is built on ASAP7 at 1105.92 MHz as a top level, `gondomar`, with
four hardened copies of `antenna_partition`, one per antenna, and 39 SRAM
macros.

![placed top level](runs/gondomar_placed.png)

## Status

Not signed off. Both levels are synthesized at full size and placed on the
designed floorplan. Clock trees, routing and the sign-off runs of both levels
are in progress. The table gives targets against the latest measured figures,
each with the run that made it.

STATUS_TABLE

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

runs the CI sequence: the lock, design and bench checks of the sign-off
command, the partition's flow to checked global placement with its floorplan
and scan targets, equivalence of the placed netlist with the RTL, and the
early sign-off runs of both levels. It prints one line per step and closes
with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command and the project's own checks.
