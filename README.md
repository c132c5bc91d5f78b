# Gondomar-CE

Gondomar-CE is the inter-carrier interference (ICI) canceller and channel
estimator of a high-speed-train NR handset modem. It takes the FFT output of
four receive antennas, estimates the leakage between neighbouring tones caused
by two Doppler-shifted line-of-sight clusters, subtracts it in three passes per
symbol and hands cleaned tones with their channel estimates to the MIMO
equalizer. It is built on ASAP7 in two speed grades, 1105.92 MHz and
1228.8 MHz, as a top level, `gondomar`, with four hardened copies of
`antenna_partition`, one per antenna, and 39 SRAM macros.

![floorplan of the routed top level](runs/gondomar_floorplan.png)

The floorplan above is drawn by `make picture` from the routed top of the
release 1.7 record run (leak-7), with the partitions' cells and macros in place and without
the power grid. The pins are marked outside the die by group.

## Status

Release 1.7 is commit f3d2847. It mends two faults of release 1.6's function
and times what release 1.6 left untimed, in one new layout of both levels. The
leakage coefficients leave the channel out, `c[k,d] = sat(rnd(L[d], 2), 8)`
(`doc/plan.rst`, Coefficients), because the neighbour `y[k+d]` already carries
the channel, and release 1.6 took out `L H^2 x[k+d]` where the leakage is
`L H x[k+d]`. On eight flat channels of the project's directed bench the
pass-3 output now carries 11.5 to 11.8 dB less leakage than the input at every
gain and phase, where release 1.6 left 6.0 dB more at a channel of -1.
`CTRL`, `TABLE_WRITE` and `WIENER_WRITE` are refused for a core reset by the
copy that `STATUS` bit 0 reads at their acceptance (`doc/interface.rst`,
Configuration registers), and the directed bench checks it across resets of
one to six cycles. `scan_en` is timed in the shift mode of both levels and
flat, and the constraints hold the block to a `cfg_clk` offset of 10 ps either
way at the pins (`doc/integration.rst`, Clocks and port timing). The
partition keeps the outline of the RTL freeze and the chip's footprint
(`runs/leakage_fix.rst`, runs leak-1 to leak-7). From a clean clone of
commit f3d2847 with an empty build/, `make signoff SIGNOFF_FLAGS=--release
THREADS=8` rebuilt both levels and gave SIGNOFF PASS with the release bars for
`antenna_partition` and `antenna_partition_1228` (29 passed each) and for
`gondomar` and `gondomar_1228` (31 passed each), every record item of the
`--record` runs leak-7 matching, and all 22 own checks passed, the
partition's targets check with its listed miss (`runs/release.rst`, excerpts
in `runs/excerpts/`). CI passed 24 of 24 steps on another clean clone of
f3d2847 with an empty HOME. `make handoff` built and loaded the views of both grades
from the release build (run handoff-6, `runs/handoff.rst`).
The figures of the release 1.7 columns are those of the `--record` runs leak-7
and of their own checks. One item is open and stands in `signoff/pending`:
the partition's placed utilization is 48.1% against the own targets check's
band of 49% to 56%, because the band builder lost its multipliers inside the
kept outline. Of the three outlines tried, the one sized at 52% (105.408 um)
gave 33.7% decap against 50% and 107.136 um gave 47.2%, so none met both own
targets. The flat skew at SS, 99.8 ps against 100 ps, is the figure closest to
its limit. The specification and the interface specification also state the
release spacing of symbols without DMRS, the meaning of g0 and the table
words that weigh the clusters' profiles, the reset pulse width and the
references of the write response. `make` in a checkout of 49fc3e4 still
rebuilds release 1.6.

Release 1.6 is commit 49fc3e4. It lowers the block's power on the workload by
about a third at both grades, with release 1.5's function, cycle counts,
interface, memories, outlines and floorplan. Each of the 39 memories takes its
clock from its own clock gate, opened by the memory's chip enable of the cycle
with `scan_en` as test enable, because the kit's memory models charge their
clock energy on every edge whatever the chip enable is, about 3.3 mW for each
memory at 1228.8 MHz (`doc/plan.rst`, Power recovery). The flow sizes each
gate up and feeds it so that the memories keep their early clock, the top's
`cfg_clk` delay line runs in half-height stages, and the top's ECO keeps its
shift-mode hold repair to the scan paths (`runs/power_recovery.rst`, runs
power-1 to power-3). On the sign-off workload at TT the partition draws 49.0
mW at 1228.8 MHz and 47.2 mW at 1105.92 MHz (release 1.5: 74.4 and 70.1 mW),
the whole block 213.5 and 205.5 mW (325.0 and 305.9 mW), 32.6% to 34.3% less,
and the top's worst IR drop is 1.20% against 1.98%. From a clean clone of
commit 49fc3e4 with an empty build/, `make signoff SIGNOFF_FLAGS=--release
THREADS=8` rebuilt both levels and gave SIGNOFF PASS with the release bars for
`antenna_partition` and `antenna_partition_1228` (29 passed each) and for
`gondomar` and `gondomar_1228` (31 passed each), every record item of the
`--record` runs power-3 matching, and all 18 own checks passed
(`runs/release.rst`, excerpts in `runs/excerpts/`). The own checks' ten
self-tests failed their damaged copies on the power-3 build as they should.
CI passed 18 of 18 steps on another clean clone of 49fc3e4 with an empty HOME,
and `make handoff` built and loaded the views of both grades from the release
build (run handoff-5, `runs/handoff.rst`). The figures of the release 1.6
columns are those of the `--record` runs power-3 and of the own checks of the
same run. At release 1.6 nothing of the specification or of the release's
targets was open, and the pending list was empty. The partition's decap share,
50.6% of the filled area against 50%, was the figure closest to its limit. `make` in a
checkout of b13e85e still rebuilds release 1.5.

Release 1.5 is commit b13e85e. It adds the 1228.8 MHz speed grade (clk
813.8 ps, cfg_clk 1627.6 ps) beside the 1105.92 MHz grade. Both levels are
built once, at 813.8 ps, from release 1.4's function (the START guard is now
in the RTL and in the locked bench), and the same layouts are signed off at
both grades in four configurations: `antenna_partition` and `gondomar` at
1105.92 MHz, `antenna_partition_1228` and `gondomar_1228` at 1228.8 MHz
(`doc/plan.rst`, Speed grades). No RTL changed for timing. The closure changed
the reset pins' constraints (no input delay, a bound of the block's half
period), ended the top's clk scan chains at pins beside their last flops,
aimed the top's clock tree at the partitions' mean latency as the extraction
gives it, raised the top's setup repair margin to 40 ps and its outputs' hold
margin, took out every hold cell that hold can spare, kept the top's cells out
of the strips under the partitions' pin rows, closed M2 to M4 over the
partitions to the top's router, placed the spare groups along the logic and
opened the partition's abstract around its pins (`runs/speed_grade.rst`, runs
grade-1 to grade-11). From a clean clone of commit b13e85e with an empty
build/, `make signoff SIGNOFF_FLAGS=--release THREADS=8` rebuilt both levels
and gave SIGNOFF PASS with the release bars for `antenna_partition` and
`antenna_partition_1228` (29 passed each) and for `gondomar` and
`gondomar_1228` (31 passed each), every record item of run grade-11 matching,
and all 18 own checks passed (`runs/release.rst`, excerpts in
`runs/excerpts/`). The own checks' ten self-tests failed their damaged copies
on that build as they should. CI passed 15 of 15 steps on another clean clone with
an empty HOME, and `make handoff` built and loaded the views of both grades
from the release build, 44 views and 40 load checks (run handoff-4,
`runs/handoff.rst`). The figures of the release 1.5 columns are those of the
`--record` runs of grade-11 (the partitions' on commit d159a76, whose
partition layout grade-11 keeps, the tops' on commit b0d3fe5), which the
release run matched, and of the own checks of the release run, which equal
those of grade-11. At release 1.5 nothing of the specification or of the
release's targets was open, and the pending list was empty. Two figures lay close to their
limits: the top's VSS drop at 1228.8 MHz, 1.98% of 2.0%, under the west
column's DMRS memory, and `cfg_clk` against `clk` at the crossing registers,
27.3 of 30 ps. The four faults of release 1.4 are
`[[fault]]` entries of both top configurations and each fails the bench at
both grades. `make` in a checkout of d73f6ee still rebuilds release 1.4.

Release 1.4 is commit d73f6ee. It makes every START defined: START arms the
input once, a START accepted while a symbol is being received answers SLVERR,
and `STATUS` bit 3 (RECEIVING) shows the copy that decides the answer
(`doc/interface.rst`, Configuration registers). It is a metal-only ECO on the
routed top of release 1.3: the layout script rewires 12 spare cells of four
groups (one of them a spare flop on chain 37) and routes the 33 nets it
touches on M2 to M5, and adds, removes, moves and resizes no cell, fill, decap
or tap included. The masks that differ from release 1.3 are V1, M2, V2, M3,
V3, M4, V4 and M5 (`runs/eco_start_guard.rst`). The RTL and bench changes are
patches in `eco/start_guard` of that commit, which make applies to a copy of the sources. From a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` rebuilt
release 1.3's two levels byte for byte, applied the ECO and gave SIGNOFF PASS
with the release bars for `antenna_partition` (29 passed) and `gondomar` (30
passed), and SIGNOFF FAIL for `gondomar_start_guard` (31 passed, every record
item of run guard-1 among them; failed: frozen); all 18 own checks passed
(`runs/release.rst`, excerpts in `runs/excerpts/`). CI passed 12 of 12 on
another clean clone with an empty HOME, and `make handoff` built and loaded the
views from that release build, the top's from the ECO top (run handoff-3,
`runs/handoff.rst`). One item is open: the sign-off command's frozen check counts each VIA12 that
the ECO adds at a cell's M1 pin as a change of M1, while the GDS shows the M1
mask unchanged. It stands in `signoff/pending` as a 'tool:' row, and the
changed-mask check (`make -f flow/eco.mk eco-masks`, every change within V1 to
M5) stands in for it, so `gondomar_start_guard` is not signed off by the
command: with the release bars its pending row fails the run. The figures of the release 1.4 column are those of the
`--record` run guard-1 (commit 7454f88, same layouts) and of the own checks on
it. `make` in a checkout of 366f5bc still rebuilds release 1.3, and in this
checkout `make top` rebuilds its top byte for byte before the ECO starts.
The sign-off bench holds twelve runs, so the ECO's configuration runs eleven
runs of the locked bench and the new `+test=start_guard +seed=13`, and the
locked bench's third random seed runs on the patched sources in CI and in
`make signoff` (`doc/verification.rst`, Release 1.4).

Release 1.3 is commit 366f5bc, a full spin of both levels from release 1.2's
function, which the sources now hold (the `DOPPLER` register at 0x014,
`doc/interface.rst`, checked by the top bench's twelfth run, `+test=doppler
+seed=12`). Each level carries groups of spare cells for a later metal-only
ECO (40 groups, 480 cells, 1.96% in each partition; 53 groups, 636 cells,
2.36% at the top; every cell within 23.5 and 28.3 um of a group), and decap
fills 53.3% and 97.1% of the filled area (`doc/plan.rst`, paragraphs Spare
cells and Fill and decap). From a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release`
rebuilt both levels, and the sign-off command gave SIGNOFF PASS with the
release bars for `antenna_partition` and `gondomar`, every figure matching
the record of run spin-5, and all 14 own checks passed (`runs/release.rst`,
excerpts in `runs/excerpts/`). `make handoff` built and loaded the views from
that release build (run handoff-2, `runs/handoff.rst`).
The spin, its closure runs and its table against release 1.2 are in
`runs/spin_1_3.rst`; the figures of the release 1.3 column are those of the
`--record` run spin-5 (commit d483bce, same layouts) and of the own checks on
it. At release 1.3 nothing of the specification or of the release's targets was
open, and the pending list was empty.

Release 1.2 is commit 06723c5. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the partition, the top of release 1.1 and the
ECO top, and the sign-off command gave SIGNOFF PASS with the release bars for
`antenna_partition`, `gondomar` and `gondomar_doppler_status`, every figure
matching the records of runs hold-8 and eco-1, and every own check passed
(`runs/release.rst`). Release 1.2 added the register as an ECO on the routed
top of release 1.1: the RTL, model and testbench changes were patches, and the
layout script added 125 cells to the routed top (40 of them scan flops on
existing clock leaf nets and chains), moved, removed and resized none and
rerouted 225 nets (`runs/eco_doppler_status.rst`). The ECO's patches, layout
scripts, make rules and its own sign-off configuration with the frozen table
live in that commit only; `make signoff` in a checkout of it rebuilds release
1.2 whole.

Release 1.1 is commit 13d60ba. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels and the sign-off command gave
SIGNOFF PASS with the release bars for `antenna_partition` and for `gondomar`,
with both outline goals met and every figure matching the record of run hold-8
(`runs/release.rst`, excerpts in `runs/excerpts/`). Every project check passed
in the same run. `make signoff` in a checkout of commit 13d60ba rebuilds it.

Release 1.1 cuts the hold-repair buffers from 11,853 to 1,287 at the top and
from 3,522 to 1,039 in each partition, and the placed instances of the whole
design from 141,770 to 121,778, with every figure of release 1.0 held
(`runs/hold_recovery.rst`). One target of the release is missed and stands in
`signoff/pending`: the power on the workload is 0.3 mW above release 1.0 in the
partition and 1.1 mW at the top, because the buffers removed drew almost
nothing on that workload while the new memory clock chains and repairs drew
more. It stood in `signoff/pending` until release 1.3, whose own power target
it meets. Nothing of the specification was open.

Release 1.0 is commit dad4e95 (`runs/release.rst`); `make signoff` in a
checkout of it rebuilds it.

Three of the partition's mutants survive its benches above the bars, and
`doc/verification.rst` argues each invisible at the ports from probe runs,
without a proof. A fourth is caught only by the partition's own bench, which a
release does not count, because the top's corridor stage hides the stray status
pulse it makes.

RTL freeze is declared at commit 8f929c9 (`runs/rtl_freeze.rst`). Two changes
followed it. The top's scan ports were widened from 36 to 38 chains at commit
6f35e7a, because the scan shift run found the top's seven clk chains at 844
and 845 flops (`runs/scan_chains.rst`). At commit 498083c the operand window of
`mac_lanes` is read by constant index, because the equivalence reference found
an x in that read, which synthesis could not bound (`doc/design_review.rst`,
L5). Neither changed the function.

The figures of release 1.1 are those of run hold-8, whose layouts the release
run rebuilt and matched, and the own-check figures those of the release run.
The figures of release 1.2 are those of run eco-1 and of the own checks on it,
from the layouts of commit 1893fa7, and its partitions are those of release
1.1.

| target | specification | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 1.5, 1105.92 MHz | release 1.5, 1228.8 MHz | release 1.6, 1105.92 MHz | release 1.6, 1228.8 MHz | release 1.7, 1105.92 MHz | release 1.7, 1228.8 MHz |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| symbol period, back-to-back full symbols | at most 39,460 cycles | 19,656 cycles (LANES 3) | 19,656 cycles | 19,656 cycles | 19,656 cycles | 19,656 cycles | 19,656 cycles | 19,656 cycles (43,844 in a symbol period) | 19,656 cycles | 19,656 cycles | 19,656 cycles | 19,656 cycles |
| setup at SS, partition | 0 ps or better | +40.1 ps | +86.6 ps | same | +107.0 ps (+60 ps target) | same | +155.7 ps | +103.0 ps | +149.6 ps | +89.7 ps (+20 ps target) | +144.8 ps | +89.8 ps |
| hold at every corner, partition | 0 ps or better | +8.8 ps (FF) | +7.9 ps (FF) | same | +8.1 ps (FF) | same | +7.9 ps (FF) | +7.9 ps (FF) | +7.3 ps (FF) | +7.3 ps (FF) | +8.2 ps (FF) | +8.2 ps (FF) |
| setup at SS, top | 0 ps or better; +30 ps (release 1.2) | +13.8 ps | +34.7 ps | +34.0 ps | +41.3 ps (+30 ps target) | +41.3 ps (ECO top) | +142.0 ps (+30 ps target) | +51.8 ps | +152.9 ps (+30 ps target) | +63.9 ps (+20 ps target) | +151.2 ps | +61.5 ps |
| setup at SS, flat over both levels | 0 ps or better; +30 ps (release 1.2) | +12.1 ps | +37.6 ps | +34.0 ps | +30.2 ps (+30 ps target) | +30.3 ps | +128.0 ps (+30 ps target) | +37.8 ps | +122.4 ps (+30 ps target) | +49.7 ps (+20 ps target) | +122.7 ps | +32.5 ps |
| hold at every corner, top | 0 ps or better | +12.7 ps (FF) | +8.9 ps (FF) | +5.6 ps (FF) | +8.9 ps (FF) | +8.9 ps (FF) | +6.7 ps (FF) | +6.7 ps (FF) | +7.0 ps (FF) | +7.0 ps (FF) | +7.0 ps (FF) | +7.0 ps (FF) |
| hold at FF, flat, both modes | 0 ps or better | +9.0 ps | +8.1 ps | +5.6 ps | +8.2 ps | +8.2 ps | +6.6 ps | +6.6 ps | +7.4 ps | +7.4 ps | +7.4 ps | +7.4 ps |
| clock insertion from the corner pin, flat | at most 595 ps | 424.3 ps (SS) | 411.0 ps (SS) | 413.5 ps (SS) | 401.2 ps (SS) | 401.2 ps (SS) | 411.9 ps (SS) | 411.9 ps (SS) | 384.8 ps (SS) | 384.8 ps (SS) | 423.6 ps (SS) | 423.6 ps (SS) |
| skew over all clk registers and macros, flat | at most 100 ps | 90.6 ps (SS), 75.6 (TT), 70.2 (FF) | 83.0 ps (SS), 53.9 (TT), 44.2 (FF) | 85.1 ps (SS), 54.7 (TT), 44.1 (FF) | 86.2 ps (SS), 58.5 (TT), 48.2 (FF) | 86.2 ps (SS), 58.5 (TT), 48.2 (FF) | 60.8 ps (SS), 50.2 (TT), 43.4 (FF) | 60.8 ps (SS), 50.2 (TT), 43.4 (FF) | 72.6 ps (SS), 62.9 (TT), 58.4 (FF) | 72.6 ps (SS), 62.9 (TT), 58.4 (FF) | 99.8 ps (SS), 89.6 (TT), 84.1 (FF) | 99.8 ps (SS), 89.6 (TT), 84.1 (FF) |
| cfg_clk against clk at the crossing registers | within 30 ps | 17.6 ps worst pair (FF) | 20.5 ps worst pair (FF) | 23.9 ps worst pair (FF) | 24.0 ps worst pair (FF) | 24.0 ps worst pair (FF), the new sample 23.7 ps | 27.3 ps worst pair (FF) | 27.3 ps worst pair (FF) | 13.8 ps worst pair (SS) | 13.8 ps worst pair (SS) | 21.9 ps worst pair (FF) | 21.9 ps worst pair (FF) |
| static IR drop, partition | at most 1.0% | 0.68% VDD, 0.63% VSS | 0.54% VDD, 0.76% VSS | same | 0.53% VDD, 0.64% VSS | same | 0.64% VDD, 0.64% VSS | 0.71% VDD, 0.68% VSS | 0.59% worst rail | 0.66% worst rail | 0.47% worst rail | 0.52% worst rail |
| static IR drop, top | at most 2.0% | 1.58% VDD, 1.85% VSS | 1.59% VDD, 1.85% VSS | 1.59% VDD, 1.85% VSS | 1.59% VDD, 1.85% VSS | 1.59% VDD, 1.85% VSS | 1.59% VDD, 1.86% VSS | 1.69% VDD, 1.98% VSS | 1.16% worst rail | 1.11% VDD, 1.20% VSS (at most 1.70%, release 1.6) | 1.16% worst rail | 1.20% worst rail |
| power on the workload (TT) | below release 1.0 (release 1.1); within 0.5% of 305.9 mW at the top (release 1.2) | 69.8 mW partition, 304.8 mW top | 70.2 mW partition, 305.9 mW top (missed; a pending row until release 1.3) | 70.2 mW partition, 306.0 mW top (+0.02%, within 0.5% of release 1.1) | 70.0 mW partition, 305.6 mW top (targets 70.9 and 309.1 mW) | 70.0 mW partition, 305.55 mW top (within 0.5% of 305.55 mW) | 70.1 mW partition, 305.9 mW top (targets 71.4 and 311.6 mW) | 74.4 mW partition, 325.0 mW top (targets 77.8 and 339.5 mW) | 47.2 mW partition, 205.5 mW top (targets 52.5 and 229.4 mW) | 49.0 mW partition, 213.5 mW top (targets 55.7 and 243.7 mW) | 47.1 mW partition, 205.1 mW top | 48.9 mW partition, 213.1 mW top |
| power reduction against release 1.5 (release 1.6) | at least 25% at each level and grade |  |  |  |  |  |  |  | 32.6% partition, 32.8% top | 34.1% partition, 34.3% top | 32.8% partition, 32.9% top | 34.3% partition, 34.4% top |
| SLVT share | at most 25% | 7.4% partition, 10.1% top | 10.2% partition, 13.9% top | 10.2% partition, 13.8% top | 12.0% partition, 12.7% top | 12.0% partition, 12.7% top | 16.0% partition, 17.3% top | same layouts | 18.3% partition, 16.9% top | same layouts | 16.5% partition, 17.9% top | same layouts |
| outline, partition | at most 19,800 um2 | 108.864 x 181.44 um, 19,752 um2 | same | same | same | same | same | same | same | same | same | same |
| outline, top | at most 109,000 um2 | 547.776 x 198.72 um, 108,854 um2 | same | same | same | same | same | same | same | same | same | same |
| utilization of the partition | 52% at the start | 50.0% at the floorplan, 56.0% routed with padding | 50.0%, 53.5% | same | 50.0%, 54.1% | same | 50.0% at the floorplan, 54.9% routed with padding | same layouts | 50.0% at the floorplan, 54.9% routed with padding | same layouts | 46.2% at the floorplan (outline of the RTL freeze kept), 48.1% placed (own band 49% to 56%, missed), 50.5% routed with padding | same layouts |
| hold-repair buffers | 1,200 partition, 4,000 top (release 1.1) | 3,522 partition, 11,853 top | 1,039 partition, 1,287 top | 1,039 partition, 1,287 top and 2 ECO delay cells | 1,009 partition, 1,341 top (targets 1,200 and 1,500) | same | 790 partition, 1,157 top (targets 1,200 and 1,500) | same layouts | 710 partition, 1,215 top (targets 1,200 and 1,500) | same layouts | 855 partition, 1,096 top | same layouts |
| placed instances, partition | about 27,000; 24,500 (release 1.1) | 26,441 and 1,669 taps, from 21,367 synthesized cells | 23,953 and 1,669 taps, from 21,504 | same | 23,976, 480 spares and 1,669 taps, from 21,504 | same | 24,695, 492 spares and 1,669 taps, from 22,062 | same layouts | 25,053, 492 spares and 1,669 taps, from 21,881 | same layouts | 22,840, 444 spares and 1,669 taps, from 19,934 | same layouts |
| placed instances, top | about 17,000; 28,500 (release 1.1) | 36,006 and 7,927 taps, from 16,240 | 25,966 and 7,927 taps, from 16,240 | 26,091 and 7,927 taps (125 added by the ECO) | 26,257, 636 spares and 7,927 taps, from 16,382 | 26,257, 636 spares (12 used) and 7,927 taps | 26,301, 624 spares and 7,927 taps, from 16,325 | same layouts | 26,788, 660 spares and 7,927 taps, from 16,356 | same layouts | 26,996, 636 spares and 7,927 taps, from 16,408 | same layouts |
| placed instances, whole design | about 125,000 | 141,770 and 14,603 taps | 121,778 and 14,603 taps | 121,903 and 14,603 taps | 122,161, 2,556 spares and 14,603 taps | 122,161, 2,556 spares and 14,603 taps | 125,081, 2,592 spares and 14,603 taps | same layouts | 127,000, 2,628 spares and 14,603 taps | same layouts | 118,356, 2,412 spares and 14,603 taps | same layouts |
| router markers, DRC and LVS | none | 0, pass, pass at both levels | 0, pass, pass at both levels | 0, pass, pass at both levels | 0, pass, pass at both levels | 0, pass, pass at both levels | 0 (sign-off and the router's own report), pass, pass at both levels | 0, pass, pass at both levels | 0 (sign-off and the router's own report), pass, pass at both levels | 0, pass, pass at both levels | 0, pass, pass at both levels | 0, pass, pass at both levels |
| gate-level runs, synthesized and final netlists | all pass | 22 of 22 at both levels | 22 of 22 at both levels | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top |
| clock layers above the leaves (rules check) | M5-M6, M6-M7 | no segment over 1 um elsewhere | no segment over 1 um elsewhere | no segment over 1 um elsewhere | no segment over 1 um elsewhere | no segment over 1 um elsewhere | no segment over 1 um elsewhere | same layouts | no segment over 1 um elsewhere | same layouts | no segment over 1 um elsewhere | same layouts |
| padding and reserved tracks (rules check) | no violation | none at both levels | none at both levels | none at both levels | none at both levels, spares and decap included | none at both levels | none at both levels | same layouts | none at both levels | same layouts | none at both levels | same layouts |
| scan chains | 700 flops or fewer | 38 chains: 694 to 695 flops (partition), 656 to 657 (top clk), 372 (cfg_clk) | the same lengths, stitched in clock tree order | 38 chains: partition as before, 656 to 677 (top clk), 392 (cfg_clk) | 38 chains: 694 to 695 flops (partition), 659 (top clk), 392 (cfg_clk); spares on none | 38 chains: partition as before, 659 (top clk), 393 (cfg_clk, with the used spare flop) | 38 chains: 694 to 697 flops (partition), 659 (top clk), 393 (cfg_clk) | same layouts | 38 chains: 694 to 697 flops (partition), 659 (top clk), 393 (cfg_clk) | same layouts | 38 chains: 649 to 650 flops (partition), 659 (top clk), 393 (cfg_clk) | same layouts |
| line and branch coverage | 90% | 99.1% and 96.4% (top), 98.9% and 96.2% (partition) | 99.1% and 96.6% (top), 98.9% and 96.4% (partition) | 99.1% and 96.7% (top), partition as before | 99.1% and 96.7% (top), 98.9% and 96.45% (partition) | 99.1% and 96.7% (top, patched bench), partition as before | 99.1% and 96.7% (top), 98.9% and 96.4% (partition) | same | 99.1% and 96.7% (top), 98.9% and 96.4% (partition) | same | 99.0% and 96.2% (top), 98.6% and 95.6% (partition) | same |
| mutants caught at a release | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (top); 28 of 30, 18 of 20 (partition) | 30 of 30, 17 of 20 (top); 28 of 30, 18 of 20 (partition) | 30 of 30, 17 of 20 (top); partition as before | 30 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition) | 30 of 30, 17 of 20 (top, patched bench); partition as before | 30 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition) | same | 30 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition) | same | 29 of 30, 18 of 20 (top); 28 of 30, 18 of 20 (partition) | same |
| ECO: cells added, fill and taps apart | at most 150 (release 1.2) | | | 125 | | 0 (at most 0, release 1.4) | |  | | |  |  |
| ECO: cells moved, removed apart from fill, resized | none, none, at most 20 (release 1.2) | | | 0, 0, 0 | | 0, 0, 0 (none, release 1.4) | |  | | |  |  |
| ECO: nets rerouted | at most 400 (release 1.2) | | | 225 | | 33 (at most 100, release 1.4) | |  | | |  |  |
| spare cells per level (release 1.3) | 1.5% to 2.5% of the placed cells, every cell within 30 um of a group; within 5 points of each 3 by 3 square's cell share (release 1.5) | | | | 1.96% partition (worst reach 23.5 um), 2.36% top (28.3 um) | top: 12 used of 4 groups, 49 complete groups left, worst reach 54.0 um (reported, not held) | 1.95% partition (reach 18.0 um), 2.32% top (27.2 um); groups within 1.9 and 4.8 points of each 3 by 3 square's cell share | same layouts | 1.96% partition (reach 18.1 um), 2.46% top (28.8 um); groups within 2.4 and 4.6 points of each 3 by 3 square's cell share | same layouts | 1.91% partition (reach 17.8 um), 2.30% top (27.2 um); spread within 5 points | same layouts |
| ECO: masks changed (release 1.4) | wires and vias on V1 to M5 only; spare cells only | | | | | V1, M2, V2, M3, V3, M4, V4, M5 (GDS XOR); 12 spare cells | |  | | |  |  |
| decap share of the filled area (release 1.3) | at least 50% per level | | | | 53.3% partition, 97.1% top | same | 50.4% partition, 97.1% top | same layouts | 50.6% partition, 97.1% top | same layouts | 62.7% partition, 97.1% top | same layouts |
| leakage left at the pass-3 output (release 1.7) | at most half the input's at every channel gain and phase (directed run) | | | | | | | | | | 11.5 to 11.8 dB removed at all 8 channels | same |
| command answers at a core reset (release 1.7) | SLVERR exactly when STATUS bit 0 of the same edge is 1 | | | | | | | | | | 207 of 207 trials | same |
| scan_en timed in the shift mode (release 1.7) | at both levels and flat | | | | | | | | | | hold +8.2 ps partition, +7.0 ps top, +7.4 ps flat; setup 7.19 ns, 0.37 ns (reset bound), 0.37 ns | same |
| cfg_clk offset at the pins (release 1.7) | a figure that the sign-off holds | | | | | | | | | | 10 ps either way, in the constraints of both modes | same |

The placed-instance counts leave out fill and decap cells and count tap
cells, and since release 1.3 spare cells, apart (`make counts`). The top stays half again over its estimate, mostly in the
repeaters on its nets over the partitions.

The supplies are assumed to come from the modem's bump array above the block:
each rail's bumps 50 um apart, each a 16 um square feed area on the M9 straps
(`signoff/gondomar_bumps.toml`, written by `flow/top_bumps.py`). The sign-off
IR check draws each partition's power at the centre of each of its M6 pin
wires, and the top's grid is built to carry it there (`doc/plan.rst`, Power).
The SRAM timing and power rest on the kit's typical-only models with a 10%
derate, so every figure that involves a macro is an estimate.

## Layout of the repository

| folder | contents |
|---|---|---|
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
| `tests/` | test inputs (`tests/cases/`, the START guard faults in `tests/cases/faults/`), the directed bench (`tests/directed/`) and the scan and four-state benches |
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
the sign-off command at 1228.8 MHz and its lock, design and bench checks at
1105.92 MHz, the locked bench's random seed 11 at both periods (the sign-off
bench holds twelve of its thirteen runs), all thirteen runs again at both
periods with strict memory models whose read data goes unknown after a closed
memory clock gate, and their self-test, the directed bench's two runs
(leakage at eight channel gains and phases, command answers at a core reset)
at both periods and each on a copy with a planted fault, the lock and design checks of the
partition at both grades, the four-state reset simulation, the partition's
flow to checked global placement with its floorplan and scan targets,
equivalence of the placed netlist with the RTL, the top's synthesis and the
early sign-off runs of both levels at both grades. It prints one line per step
and closes with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS at 813.8 ps,
signs off each level at both grades (`antenna_partition` and
`antenna_partition_1228`, then `gondomar` and `gondomar_1228`, the two grades
of a level side by side) and runs the project's own checks on the routed
layouts: flat timing and flat clocks at each grade, rules, spare groups and
decap share, utilization and Vt mix, scan shift through every chain, the
four-state reset run, floorplan and scan targets of both levels, equivalence of
the partition, the bench's random seed 11 and the directed bench's two runs at
both periods. Every step runs
whatever failed before it, and the run ends with one verdict line for each
level and own check and exits non-zero if any failed. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars.

`make handoff` adds the views for chip integration in `build/handoff/`: GDS,
abstract LEF with the reserved tracks open, the routed netlists and SPEF of
both levels and, for each speed grade, one Liberty file per corner and a
stand-alone SDC for each mode and corner. It loads each view back into a fresh
session (`doc/integration.rst`, Hand-off views). `make rules` runs the rules
check on both routed levels and puts its reports beside the views.

`make -f scripts/owncheck.mk owncheck-selftest` runs the own checks on
damaged copies of the routed layouts (rules, Vt mix, spare reach and spread
at both levels, flat timing and flat clocks) and passes only when each check
fails its copy as it should; `make handoff-selftest` does the same for the
hand-off's load checks.

`make -f scripts/hold.mk DESIGN=antenna_partition` (or `gondomar`) sorts
the hold-repair buffers of a routed level by the class of the end they serve
and the stage that placed them, and its `hold-margins` target measures each
stage's wire model against the sign-off extraction.

`make picture` draws the
floorplan picture above from the routed layouts in
`build/`, and `make counts` prints their placed instances beside the
synthesized cell counts.
