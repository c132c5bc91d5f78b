Releases
========

Release 1.7
-----------

Release 1.7 is commit f3d2847. The run was made from a clean clone of that
commit with an empty ``build/`` (linked to an empty folder)::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL at 813.8 ps, the layouts of run leak-7,
and ran the sign-off command with the release bars on the four
configurations, each against its record (run leak-7), while CI ran beside
it. The results::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS antenna_partition_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gondomar_1228: 31 passed; not applicable: frozen, antenna, rebuilt
    targets: LISTED MISS, the utilization miss stands in signoff/pending (utilization_antenna_partition)
    26 passed, 0 failed

Every record item matched, and all 22 own checks passed (rules, spares and
decap, utilization and Vt of both levels, flat timing and flat clocks at both
grades, scan shift of both levels, the four-state reset run, targets of both
levels, equivalence of the partition, the random seed 11 run and the directed
bench's two runs at both periods). The run took 72 minutes with CI beside it
for its first 19.

The own checks' figures equal those of run leak-7. The targets check of the
partition printed its utilization miss (48.1% against 49% to 56%) as the
listed miss of ``signoff/pending``. CI (``make test``) passed 24 of 24 steps
on another clean clone of commit f3d2847 with an empty HOME in about 19
minutes. An earlier release run, on commit b943ccd, was stopped once its
partition runs had passed, because that commit's targets step failed on the
listed miss (CI there: 23 of 24). Run handoff-6 built and loaded the hand-off views on the release build (``handoff.rst``). Excerpts of the four
release runs are in ``excerpts/*_release-1.7.txt`` and of the ``--record``
runs in ``excerpts/*_leak-7.txt``.

Release 1.6
-----------

Release 1.6 is commit 49fc3e4. The run was made from a clean clone of that
commit with an empty ``build/`` (linked to an empty folder)::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL at 813.8 ps, the layouts of run power-3,
and ran the sign-off command with the release bars on the four
configurations, each against its record (run power-3): 57 minutes from the
first synthesis step to the last own check, while CI ran beside it. All four
gave SIGNOFF PASS, every record item matching, with no pending row::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS antenna_partition_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gondomar_1228: 31 passed; not applicable: frozen, antenna, rebuilt

All 18 own checks passed in the same run (rules, spares and decap, utilization
and Vt of both levels, flat timing and flat clocks at both grades, scan shift
of both levels, the four-state reset run, targets of both levels, equivalence
of the partition and the random seed 11 run at both periods), and it ended
with exit 0 (``22 passed, 0 failed``). The own checks' ten self-tests
(``make -f scripts/owncheck.mk owncheck-selftest``) failed their damaged
copies on the build of run power-3 as they should. CI (``make test``) passed
18 of 18 steps on another clean clone of commit 49fc3e4 with an empty HOME in
16 min 47 s. Run handoff-5 built and loaded the hand-off views on the release
build (``handoff.rst``). Excerpts of the four release runs are in
``excerpts/*_release-1.6.txt`` and of the ``--record`` runs in
``excerpts/*_power-3.txt``.

Release 1.5
-----------

Release 1.5 is commit b13e85e. The run was made from a clean clone of that
commit with an empty ``build/`` (linked to an empty folder)::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL at 813.8 ps, the layouts of run grade-11,
and ran the sign-off command with the release bars on the four
configurations, the two grades of each level side by side, each against its
record (run grade-11): 65 minutes from the first synthesis step to the last
own check. All four gave SIGNOFF PASS, every record item matching, with no
pending row::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS antenna_partition_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gondomar_1228: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks all passed in the same run, and it ended with exit 0::

    PASS rules antenna_partition
    PASS rules gondomar
    PASS spares antenna_partition
    PASS spares gondomar
    PASS utilization and Vt antenna_partition
    PASS utilization and Vt gondomar
    PASS flat timing 1105.92 MHz
    PASS flat timing 1228.8 MHz
    PASS flat clocks 1105.92 MHz
    PASS flat clocks 1228.8 MHz
    PASS scan shift antenna_partition
    PASS scan shift gondomar
    PASS four-state reset
    PASS targets antenna_partition
    PASS targets gondomar
    PASS equivalence antenna_partition
    PASS bench run random 11 at 1105.92 MHz
    PASS bench run random 11 at 1228.8 MHz
    22 passed, 0 failed

Their figures equal those of run grade-11: flat setup at SS +128.0 and +37.8
ps at 1105.92 and 1228.8 MHz and hold at FF +6.6 ps in both modes; insertion
411.9 ps, skew 60.8, 50.2 and 43.4 ps at SS, TT and FF, and ``cfg_clk``
within 27.3 ps of ``clk`` at the crossing registers; spare groups 1.95% with
18.0 um of worst reach in the partition and 2.32% with 27.2 um at the top;
decap 50.4% and 97.1%. The final DEF of both levels and the top's final
netlist equal those of the grade-11 build byte for byte. The GDS files
differ in 1,392 and 1,212 bytes; a record by record comparison that left out
the dates of the library and structure headers found them equal (a one-off
script, not part of the project, which found a copy with one byte changed
different).

The excerpts ``excerpts/*_release-1.5.txt`` hold each sign-off check's line
and the selected items of the four runs. ``make -f scripts/owncheck.mk
owncheck-selftest`` on the same build then saw each of the own checks' ten
self-tests fail its damaged copy as it should (rules, Vt, spares and spread
at both levels; flat timing and flat clocks). CI (``.ci/run``) passed on
another clean clone of the same commit with an empty ``HOME``, 15 steps of 15.
``make handoff`` on the release build wrote the 44 views of both grades and
passed its 40 load checks, and ``make handoff-selftest`` saw its six damaged
copies fail (run handoff-4, ``handoff.rst``). ``make picture`` on the release
build drew ``gondomar_floorplan.png`` byte for byte as committed.

The sign-off command is still version 1.6d, the version of runs guard-1 and
release-1.4 that gave release 1.4's 'tool:' row (the frozen check's M1 item
of the ECO top), so that row was not tried again; it lives in release 1.4's
commit alone.

Release 1.4
-----------

Release 1.4 is commit d73f6ee. The run was made from a clean clone of that
commit with an empty ``build/`` (linked to an empty folder)::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt both levels of release 1.3 from the RTL, byte for byte as release
1.3's layouts, applied the START guard ECO to the routed top, and ran the
sign-off command with the release bars on the three configurations, each
against its record (spin-5 for the two levels of release 1.3, guard-1 for the
ECO top)::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL gondomar_start_guard (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt

The own checks all passed in the same run, and it ended with exit 1 because of
the ECO top's verdict::

    PASS sign-off antenna_partition: SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, r ...
    PASS sign-off gondomar: SIGNOFF PASS gondomar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL sign-off gondomar_start_guard: SIGNOFF FAIL gondomar_start_guard (not signed off): 31 passed; failed: fro ...
    PASS rules antenna_partition
    PASS rules gondomar_start_guard
    PASS spares antenna_partition
    PASS spares gondomar_start_guard
    PASS utilization and Vt antenna_partition
    PASS utilization and Vt gondomar_start_guard
    PASS flat timing
    PASS flat clocks
    PASS scan shift antenna_partition
    PASS scan shift gondomar_start_guard
    PASS four-state reset
    PASS targets antenna_partition
    PASS targets gondomar
    PASS equivalence antenna_partition
    PASS changed masks gondomar_start_guard
    PASS bench run random 11 on the patched sources
    18 passed, 1 failed

The ECO top is not signed off by the command: with the release bars a pending
row is not allowed, and its one row stands for the frozen check's M1 item,
which counts the VIA12s that the ECO adds and takes away at cells' M1 pins
(31, all VIA12) while the changed-mask check, which stands in for it, finds
the M1 mask unchanged and every change within V1 to M5. Every other check of
the ECO top passed, its record items among them. Flat timing gave +30.3 ps of
setup at SS and +8.2 ps of hold at FF in both modes, the flat clocks 401.2 ps
of insertion, skew of 86.2, 58.5 and 48.2 ps and cfg_clk within 24.0 ps of
clk at the crossing registers, the new sample included; the spare check 49
complete groups of 53 at the top, the four used ones held to the ECO's table;
the scan shift run all 38 chains with 393 flops on chain 37; the mask XOR the
changes on V1 to M5 alone. All are as in guard-1 (``eco_start_guard.rst``),
and the excerpts ``excerpts/*_release-1.4.txt`` hold each sign-off check's
line and the selected items.

CI (``.ci/run``) passed on another clean clone of the same commit with an
empty ``HOME``, 12 steps of 12. ``make handoff`` on the release build wrote
the 26 views, the top's from the ECO top, and passed its 22 load checks (run
handoff-3, ``handoff.rst``).

Release 1.3
-----------

Release 1.3 is commit 366f5bc. The run was made from a clean clone of that
commit with an empty ``build/`` (linked to an empty folder)::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL, spare groups and decap fill included,
and the sign-off command applied the release bars to both configurations and
compared every figure with the records of run spin-5 (commit 4f83bb1). Both
gave SIGNOFF PASS, every record item matching, with no pending row::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed in the same run, and it ended with exit 0::

    PASS sign-off antenna_partition: SIGNOFF PASS antenna_partition: 29 passed; ...
    PASS sign-off gondomar: SIGNOFF PASS gondomar: 30 passed; ...
    PASS rules antenna_partition
    PASS rules gondomar
    PASS spares antenna_partition
    PASS spares gondomar
    PASS utilization and Vt antenna_partition
    PASS utilization and Vt gondomar
    PASS flat timing
    PASS flat clocks
    PASS scan shift antenna_partition
    PASS scan shift gondomar
    PASS four-state reset
    PASS targets antenna_partition
    PASS targets gondomar
    PASS equivalence antenna_partition
    16 passed, 0 failed

Flat timing gave +30.2 ps of setup at SS and +8.2 ps of hold at FF in both
modes; the flat clocks a greatest insertion of 401.2 ps at SS, a skew of
86.2, 58.5 and 48.2 ps at SS, TT and FF, and cfg_clk within 24.0 ps of clk at
the crossing registers; the spare check 480 cells in 40 groups (1.96%, worst
reach 23.5 um) in the partition and 636 in 53 (2.36%, 28.3 um) at the top,
with decap 53.3% and 97.1% of the fill; the scan shift run all 38 chains. All
are as in spin-5 (``spin_1_3.rst``). The excerpts
``excerpts/*_release-1.3.txt`` hold each sign-off check's line and the
selected items.

CI (``.ci/run``) passed on another clean clone of the same commit with an
empty ``HOME``, 9 steps of 9. ``make handoff`` on the release build wrote the
26 views and passed its 22 load checks, and its self-tests failed each damaged
copy (run handoff-2, ``handoff.rst``). The hold-repair buffers and instance
counts (``make -f scripts/hold.mk``, ``make counts``) were taken on a build of
the same layouts, byte for byte, not on the release build.

Release 1.2
-----------

Release 1.2 is commit 06723c5. The run was made from a clean checkout of that
commit with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt the partition and the top of release 1.1 from the RTL, applied the
ECO's patches to a copy of the sources, synthesized the copy and ran the ECO
on the rebuilt top (``eco_doppler_status.rst``). The sign-off command applied
the release bars to all three configurations and compared every figure with
the records of hold-8 (``antenna_partition`` and ``gondomar``) and eco-1
(``gondomar_doppler_status``, recorded in commit e79ef16). All three gave
SIGNOFF PASS, each record check matching every figure::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gondomar_doppler_status: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's configuration also passed its frozen check against the rebuilt top of
release 1.1 (125 cells added, none moved, removed or resized, 225 nets
rerouted) and its goals. The own checks ran on the ECO top with the partitions
and on the patched RTL, and the run ended with exit 0::

    PASS sign-off antenna_partition: SIGNOFF PASS antenna_partition: 29 passed; ...
    PASS sign-off gondomar: SIGNOFF PASS gondomar: 30 passed; ...
    PASS sign-off gondomar_doppler_status: SIGNOFF PASS gondomar_doppler_status: 31 passed; ...
    PASS rules antenna_partition
    PASS rules gondomar_doppler_status
    PASS utilization and Vt antenna_partition
    PASS utilization and Vt gondomar_doppler_status
    PASS flat timing
    PASS flat clocks
    PASS scan shift antenna_partition
    PASS scan shift gondomar_doppler_status
    PASS four-state reset
    PASS targets antenna_partition
    PASS targets gondomar
    PASS equivalence antenna_partition
    15 passed, 0 failed

Flat timing gave +34.0 ps of setup at SS and +5.6 ps of hold at FF in both
modes, and the flat clocks a greatest insertion of 413.5 ps at SS, a skew of
85.1, 54.7 and 44.1 ps at SS, TT and FF, and cfg_clk within 23.9 ps of clk at
the crossing registers, all as in eco-1. The scan shift run traced and shifted
all 38 chains of the ECO top, and the four-state run used the patched RTL.
``targets gondomar`` checked the top's placed layout of release 1.1, which the
ECO keeps, because the check's chain trace then stopped in the hold buffers of
routed layouts. After the release the trace was made to follow up to 24 cells
and to take a block's pin as a chain's way through only for a scan input, and
the check then found 0 misses on the ECO top of the release build (chains 30
and 37 at 677 and 392 flops), as it does on the placed and routed tops of
release 1.1. ``make signoff`` now runs it on the ECO top. The excerpts ``excerpts/*_release-1.2.txt`` hold each sign-off
check's line and the selected items. ``signoff/pending`` still holds the
power row of release 1.1, which the release bars accept.

CI (``.ci/run``) passed on a clean clone of the same commit with an empty
``HOME``, 11 steps of 11, among them the ECO's patches and the lock, design
and bench checks of its configuration. ``make handoff`` was run on the build
of eco-1, whose layouts the release run rebuilt and matched, and not repeated
on the release build.

Release 1.1
-----------

Release 1.1 is commit 13d60ba. The run was made from a clean checkout of that
commit with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

Both levels were rebuilt from the RTL and gave the layouts of run hold-8
(``hold_recovery.rst``), whose figures commit 3db1161 recorded in
``runs/signoff.csv``. The sign-off command applied the release bars and
compared every figure with that record. Both levels gave SIGNOFF PASS::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks ran in the same ``make signoff``, and the run ended with its
verdict lines and exit 0::

    PASS sign-off antenna_partition: SIGNOFF PASS antenna_partition: 29 passed; ...
    PASS sign-off gondomar: SIGNOFF PASS gondomar: 30 passed; ...
    PASS rules antenna_partition
    PASS rules gondomar
    PASS utilization and Vt antenna_partition
    PASS utilization and Vt gondomar
    PASS flat timing
    PASS flat clocks
    PASS scan shift antenna_partition
    PASS scan shift gondomar
    PASS four-state reset
    PASS targets antenna_partition
    PASS targets gondomar
    PASS equivalence antenna_partition
    14 passed, 0 failed

Flat timing gave +37.6 ps of setup at SS and +8.1 ps of hold at FF in both
modes. The flat clocks gave a greatest insertion of 411.0 ps at SS, a skew of
83.0, 53.9 and 44.2 ps at SS, TT and FF, and cfg_clk within 20.5 ps of clk at
the crossing registers. SLVT cells are 10.2% of the partition's and 13.9% of
the top's. The excerpts ``excerpts/*_release-1.1.txt`` hold each sign-off
check's line and the selected items.

The figures are those of hold-8 (``hold_recovery.rst``, Before and after).
At the release the partition's mutants were judged by the top-level bench
alone, 28 of 30 and 18 of 20, and the top caught 30 of 30 and 17 of 20.
Coverage was 98.9% of lines and 96.4% of branches in the partition and 99.1%
and 96.6% at the top. ``signoff/pending`` holds one row of the project's own,
``workload_power``, for the power target of this release, which the release
bars accept.

A failing step
~~~~~~~~~~~~~~

``make signoff`` was also run on the build of an earlier clean checkout of
the same layouts (commit 3db1161), with an unknown setting added to both
sign-off configurations. Both sign-off calls stopped with SIGNOFF ERROR, every
own check still ran, and the run ended::

    FAIL sign-off antenna_partition: SIGNOFF ERROR: unknown setting extra_bench[].unknown_setting ..., exit 2
    FAIL sign-off gondomar: SIGNOFF ERROR: unknown setting crossing[].unknown_setting ..., exit 2
    PASS rules antenna_partition
    ...
    PASS equivalence antenna_partition
    12 passed, 2 failed
    make exit 2

Before this release the same run exited 0.

Not run
~~~~~~~

``make handoff THREADS=6`` was run on the build of the clean checkout of
commit 3db1161, which holds the same layouts. It wrote the 26 views and its 22
load checks passed, and the integration notes carry its latencies. It was not
repeated on the build of the release run. ``make rules`` and ``make counts``
were not run apart, since the release run's own checks and run hold-8 give
their figures. The own checks' self-tests were not part of the release run.

Release 1.0
-----------

Release 1.0 is commit dad4e95. The run was made from a
clean checkout of that commit with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff THREADS=8
    make rules THREADS=8
    make counts THREADS=8

Both levels were rebuilt from the RTL, and every stage gave the layouts of
route-4 and top-route-6. The sign-off command applied the release bars, which
leave out the partition's own bench and compare every figure with
``runs/signoff.csv``. Both levels gave SIGNOFF PASS::

    SIGNOFF PASS antenna_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondomar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts ``excerpts/antenna_partition_release-1.0.txt`` and
``excerpts/gondomar_release-1.0.txt`` hold each check's line and the selected
items.

Sign-off figures
~~~~~~~~~~~~~~~~

======================================  ======================  ======================
figure                                  antenna_partition       gondomar
======================================  ======================  ======================
setup at SS                             +40.1 ps                +13.8 ps
hold (FF)                               +8.8 ps                 +12.7 ps
static IR drop, VDD and VSS             0.68% and 0.63%         1.58% and 1.85%
power on the workload (TT)              69.8 mW                 304.8 mW
outline                                 19,752 um2              108,854 um2
router markers, DRC, LVS                0, pass, pass           0, pass, pass
gate-level runs                         22 of 22                22 of 22
mutants caught, all and control         28 of 30, 18 of 20      30 of 30, 17 of 20
record check                            15 of 15                16 of 16
======================================  ======================  ======================

At a release the partition's mutants are judged by the top-level bench alone.
It caught 28 of 30 (bar 85%) and 18 of 20 (bar 70%). The partition's own
bench, which catches survivor 27 as well, counts only outside a release.

Own checks
~~~~~~~~~~

The own checks ran in the same ``make signoff`` and all passed. ::

    mode   corner    setup WNS    setup TNS   hold WNS     hold TNS
    func   slow           12.1          0.0       21.1          0.0
    func   fast          153.2          0.0        9.0          0.0
    slow     clk       25447      424.3 u_antenna_3/u_band_builder.odd_estimate[13]$_DFFE_PP_/CLK
    slow     skew   90.6 ps over 25447 clk sinks
    fast     crossing: 463 register pairs, ... worst pair 17.6 ps
    padding: PASS (0 misses)  clock_layers: PASS (0 misses)  reserved_tracks: PASS (0 misses)   (both levels)
    trace: 38 passed, 0 failed
    scan: 39 passed, 0 failed
    xcheck: 11 passed, 0 failed
    targets: 0 misses                                                                         (both levels)
    equivalence: PASS

The SLVT share is 7.4% in the partition and 10.1% at the top.

Hand-off
~~~~~~~~

``make handoff`` wrote the GDS, abstract LEF, Liberty at three corners,
routed netlist, SPEF and stand-alone SDC of each mode and corner for both
levels, and its 22 load checks passed. ``make rules`` passed at both levels.
``make counts`` gave 26,441 placed instances a partition (1,669 taps apart)
and 141,770 for the whole design (14,603 taps apart).

Not run
~~~~~~~

The hand-off self-tests (``make handoff-selftest``) and the own checks'
self-tests were not part of this run. The sign-off DRC deck ran on its usual
sample of windows (42 of 209 in the partition, 220 of 1,100 at the top).
