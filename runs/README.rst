Runs
====

One row per run that decided something. Slack is the worst at the slow
corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty) unless the stage says
otherwise, and hold the worst at any corner. Records of the runs follow the
table.

=====================  =================  ==========================  =======  ========  =======  ========  ==========  ===============
run                    level              stage reached               WNS ps   TNS ps    hold ps  overflow  DRC         cell area um2
=====================  =================  ==========================  =======  ========  =======  ========  ==========  ===============
synth-1                antenna_partition  synthesis, LANES 2 and 3    n/a      n/a       n/a      n/a       n/a         19,839 / 21,265 cells
place-1                antenna_partition  global placement, LANES 2   -42.9    -80.8     n/a      n/a       n/a         21,110 cells
place-2                antenna_partition  global placement, LANES 2   +48.6    0         n/a      n/a       n/a         20,861 cells
place-3                antenna_partition  global placement, LANES 3   +7.6     0         n/a      n/a       n/a         22,543 cells
top-place-1            gondomar           global placement            -34.0    -80.3     +15.2    n/a       n/a         26,275 cells
route-1                antenna_partition  sign-off (full2)            +22.0    0         +8.7     0         0           3,952
route-2                antenna_partition  sign-off (full1, closure)   +76.4    0         +9.8     0         0           3,929
top-route-1            gondomar           sign-off (full2)            -51.0    n/a       +13.1    0         3 router,   4,952
                                                                                                            1 deck
top-route-2            gondomar           sign-off, commit 8fd806c    +3.5     0         +11.1    0         4 deck      5,130
top-route-3            gondomar           sign-off, commit 11675eb    +26.4    0         +12.5    0         1 deck      5,020
route-3                antenna_partition  SIGNOFF PASS, 8b239e8       +37.0    0         +9.0     0         0           3,975
top-route-4            gondomar           SIGNOFF PASS, 8b239e8       +17.0    0         +12.0    0         0           5,016
top-route-5            gondomar           routed, 6f35e7a (1)         +33.6    0         +12.8    0         0 router    not measured
clk-1                  antenna_partition  slack only, 747ed06 (2)     +40.1    0         +8.8     0         0 router    not measured
clk-1                  gondomar           slack and IR, 747ed06 (2)   +19.2    0         +12.9    0         0 router    not measured
route-4                antenna_partition  SIGNOFF PASS, 75d51df (3)   +40.1    0         +8.8     0         0           3,972
top-route-6            gondomar           SIGNOFF PASS, 75d51df (3)   +13.8    0         +12.7    0         0           5,037
release-1.0            antenna_partition  --release PASS, dad4e95     +40.1    0         +8.8     0         0           3,972
release-1.0            gondomar           --release PASS, dad4e95     +13.8    0         +12.7    0         0           5,037
hold-1                 antenna_partition  slack only, 62743f2 (4)     +69.1    0         +9.2     0         0 router    not measured
hold-1                 gondomar           slack only, 62743f2 (4)     +14.7    0         +11.9    0         8 router    not measured
hold-4                 antenna_partition  slack only, 45f974e (4)     +73.7    0         +7.6     0         0 router    not measured
hold-4                 gondomar           slack only, 45f974e (4)     -15.4    -15.4     +8.0     0         0 router    not measured
hold-5                 gondomar           slack only, a262662 (4)     +6.9     0         +8.4     0         0 router    not measured
hold-6                 antenna_partition  slack only, 4ee21e6 (4)     +86.6    0         +7.9     0         0 router    not measured
hold-6                 gondomar           slack only, a65b47c (4)     +6.4     0         +8.9     0         0 router    not measured
hold-7                 gondomar           slack only (4)              +31.0    0         +8.3     0         0 router    not measured
hold-8                 antenna_partition  SIGNOFF PASS, 0fa893b (5)   +86.6    0         +7.9     0         0           3,778
hold-8                 gondomar           SIGNOFF PASS, 0fa893b (5)   +34.7    0         +8.9     0         0           4,170
release-1.1            antenna_partition  --release PASS, 13d60ba     +86.6    0         +7.9     0         0           3,778
release-1.1            gondomar           --release PASS, 13d60ba     +34.7    0         +8.9     0         0           4,170
eco-1                  ECO top            SIGNOFF PASS, 1893fa7 (6)   +34.0    0         +5.6     0         0           4,193
release-1.2            antenna_partition  --release PASS, 06723c5     +86.6    0         +7.9     0         0           3,778
release-1.2            gondomar           --release PASS, 06723c5     +34.7    0         +8.9     0         0           4,170
release-1.2            ECO top            --release PASS, 06723c5     +34.0    0         +5.6     0         0           4,193
spin-1                 antenna_partition  routed, structure fail (7)  +49.8    n/r       n/r      n/r       n/r         n/r
spin-2                 antenna_partition  sign-off but record (7)     +110.6   0         n/r      0         0           n/r
spin-3                 gondomar           sign-off, all but levels,   +37.7    0         n/r      0         0           n/r
                                          record (7)
spin-4                 antenna_partition  sign-off, all but levels,   +107.0   0         +8.1     0         0           3,822
                                          record (7)
spin-4                 gondomar           sign-off, all but levels,   +41.3    0         +8.9     0         0           4,279
                                          record (7)
spin-5                 antenna_partition  SIGNOFF PASS, d483bce (8)   +107.0   0         +8.1     0         0           3,822
spin-5                 gondomar           SIGNOFF PASS, d483bce (8)   +41.3    0         +8.9     0         0           4,279
release-1.3            antenna_partition  --release PASS, 366f5bc     +107.0   0         +8.1     0         0           3,822
release-1.3            gondomar           --release PASS, 366f5bc     +41.3    0         +8.9     0         0           4,279
guard-1                ECO top            SIGNOFF OPEN, 7454f88 (9)   +41.3    0         +8.9     0         0           4,279
release-1.4            antenna_partition  --release PASS, d73f6ee     +107.0   0         +8.1     0         0           3,822
release-1.4            gondomar           --release PASS, d73f6ee     +41.3    0         +8.9     0         0           4,279
release-1.4            ECO top            --release FAIL, d73f6ee     +41.3    0         +8.9     0         0           4,279
                                          (frozen, tool row)
grade-1                antenna_partition  routed at 813.8 ps (10)     +88.7    0         +8.3     0         0 router    n/m
grade-1                gondomar           slack groups, 1228.8 MHz    -14.0    -19.0     +9.2     0         8 router    n/m
grade-2                gondomar           routed (10)                 +32.3    0         +7.5     0         8 router    n/m
grade-3                gondomar           routed (10)                 -22.5    -498.2    +8.4     0         8 router    n/m
grade-6                gondomar           routed (10)                 +58.6    0         +7.7     0         8 router    n/m
grade-7                gondomar           routed (10)                 +27.7    0         +8.3     0         8 router    n/m
grade-8                gondomar           routed (10)                 +46.9    0         +9.2     0         0 router    n/m
record-9               gondomar           sign-off, ir fail (11)      n/r      n/r       n/r      0         n/r         n/r
grade-10               gondomar           routed, top ir (10)         +50.7    0         +9.1     0         0 router    n/m
grade-11               antenna_partition  SIGNOFF PASS 1105.92 MHz    +155.7   0         +7.9     0         0           3,880
                                          (12)
grade-11               antenna_partition  SIGNOFF PASS 1228.8 MHz     +103.0   0         +7.9     0         0           3,880
                                          (12)
grade-11               gondomar           SIGNOFF PASS 1105.92 MHz    +142.0   0         +6.7     0         0           4,297
                                          (13)
grade-11               gondomar           SIGNOFF PASS 1228.8 MHz     +51.8    0         +6.7     0         0           4,297
                                          (13)
release-1.5            antenna_partition  --release PASS 1105.92 MHz  +155.7   0         +7.9     0         0           3,880
                                          (14)
release-1.5            antenna_partition  --release PASS 1228.8 MHz   +103.0   0         +7.9     0         0           3,880
                                          (14)
release-1.5            gondomar           --release PASS 1105.92 MHz  +142.0   0         +6.7     0         0           4,297
                                          (14)
release-1.5            gondomar           --release PASS 1228.8 MHz   +51.8    0         +6.7     0         0           4,297
                                          (14)
power-1                antenna_partition  sign-off 1228.8 MHz (15)    +82.1    0         +8.5     0         0           3,910
power-1                gondomar           slack, clocks 1228.8 MHz    +52.0    0         +8.7     0         0           n/m
                                          (15)
power-2                antenna_partition  sign-off, both grades (16)  +89.7    0         +7.3     0         0           3,882
power-2                gondomar           sign-off, both grades (16)  +25.2    0         +7.9     0         0           4,305
power-3                antenna_partition  SIGNOFF PASS 1105.92 MHz    +149.6   0         +7.3     0         0           3,882
                                          (17)
power-3                antenna_partition  SIGNOFF PASS 1228.8 MHz     +89.7    0         +7.3     0         0           3,882
                                          (17)
power-3                gondomar           SIGNOFF PASS 1105.92 MHz    +152.9   0         +7.0     0         0           4,296
                                          (17)
power-3                gondomar           SIGNOFF PASS 1228.8 MHz     +63.9    0         +7.0     0         0           4,296
                                          (17)
release-1.6            antenna_partition  --release PASS 1105.92 MHz  +149.6   0         +7.3     0         0           3,882
                                          (18)
release-1.6            antenna_partition  --release PASS 1228.8 MHz   +89.7    0         +7.3     0         0           3,882
                                          (18)
release-1.6            gondomar           --release PASS 1105.92 MHz  +152.9   0         +7.0     0         0           4,296
                                          (18)
release-1.6            gondomar           --release PASS 1228.8 MHz   +63.9    0         +7.0     0         0           4,296
                                          (18)
leak-1                 antenna_partition  power grid (19)             n/a      n/a       n/a      n/a       n/a         n/a
leak-2                 antenna_partition  routed, flow report (19)    +95.9    0         +7.7     0         0 router    n/m
leak-3                 antenna_partition  SIGNOFF PASS 1105.92 MHz    +158.4   0         +7.6     0         0           3,553
                                          (20)
leak-3                 antenna_partition  SIGNOFF PASS 1228.8 MHz     +100.8   0         +7.6     0         0           3,553
                                          (20)
leak-3                 gondomar           SIGNOFF PASS 1105.92 MHz    +134.9   0         +8.0     0         0           4,324
                                          (20)
leak-3                 gondomar           SIGNOFF PASS 1228.8 MHz     +44.7    0         +8.0     0         0           4,324
                                          (20)
leak-4 to leak-6       gondomar           routed, own spares (21)     n/m      n/m       n/m      0         n/m         n/m
leak-7                 antenna_partition  SIGNOFF PASS 1105.92 MHz    +144.8   0         +8.2     0         0           3,561
                                          (22)
leak-7                 antenna_partition  SIGNOFF PASS 1228.8 MHz     +89.8    0         +8.2     0         0           3,561
                                          (22)
leak-7                 gondomar           SIGNOFF PASS 1105.92 MHz    +151.2   0         +7.0     0         0           4,345
                                          (22)
leak-7                 gondomar           SIGNOFF PASS 1228.8 MHz     +61.5    0         +7.0     0         0           4,345
                                          (22)
release-1.7            antenna_partition  --release PASS 1105.92 MHz  +144.8   0         +8.2     0         0           3,561
                                          (23)
release-1.7            antenna_partition  --release PASS 1228.8 MHz   +89.8    0         +8.2     0         0           3,561
                                          (23)
release-1.7            gondomar           --release PASS 1105.92 MHz  +151.2   0         +7.0     0         0           4,345
                                          (23)
release-1.7            gondomar           --release PASS 1228.8 MHz   +61.5    0         +7.0     0         0           4,345
                                          (23)
=====================  =================  ==========================  =======  ========  =======  ========  ==========  ===============

(1) 38 scan chains, checked by the sign-off command's slack and electrical
groups only.

(2) Clock nets kept on the clock layers, on the scan ports of commit a207ed8;
checked by the slack and electrical groups, and the IR group at the top
(``clock_layers.rst``).

(3) Both changes merged, built by ``make signoff`` from a clean checkout,
where every own check passed. Its sign-off calls asked for ``--release`` and
``--record`` together, which the sign-off command refuses, so the sign-off
runs were made again on that build with ``--record`` alone. Commit dad4e95
adds only the record and excerpts to these layout inputs. Run
handoff-1 (``handoff.rst``) wrote and loaded the hand-off views of route-3 and
top-route-4.

(4) Hold recovery, checked by the sign-off command's slack, clocks and
electrical groups and the own flat checks (``hold_recovery.rst``). Runs
hold-2 and hold-3 were built at the partition alone. The top's router markers
of hold-1 lie against the partitions' abstracts beside their pins.

(5) ``make signoff SIGNOFF_FLAGS=--record`` on the build of commit 0fa893b,
where every own check passed. Commit 3db1161 adds the record and excerpts.

(6) The ECO top of release 1.2 with the partition of hold-8, signed off with
``--record`` under its own configuration, ``gondomar_doppler_status``, where
every own check passed on it. Commit e79ef16 adds the record and excerpt. Its
frozen check gave 125 cells added and 225 nets rerouted against the top of
release 1.1 (``eco_doppler_status.rst``). ``make handoff`` on the same build
wrote the 26 views and passed its 22 load checks.

(7) Release 1.3's spin with spare groups and decap fill (``spin_1_3.rst``),
checked by whole sign-off runs with the checks named failing; n/r marks a
figure that the record of the run does not keep.

(8) ``make signoff SIGNOFF_FLAGS=--record`` on the build of commit d483bce,
where all 14 own checks passed, the spare check of both levels among them.
Commit 4f83bb1 adds the record and excerpts.

(9) The ECO top of release 1.4 with the partitions of release 1.3, signed off
with ``--record`` under its own configuration, ``gondomar_start_guard``, after
a whole run of the partition (SIGNOFF PASS). 30 checks passed and the frozen
check is open on its M1 item, a pending 'tool:' row; every own check passed
(16 of 16). Its frozen check gave no cell added, removed, moved or resized and
33 nets rerouted (``eco_start_guard.rst``).

(10) Closure at 813.8 ps on the way to release 1.5 (``speed_grade.rst``):
slack from the flow's final report at SS, hold its worst, with the top's
router markers from its own report; n/m: not measured.

(11) ``--record`` runs of both top configurations on the layouts of run
grade-9, stopped after the IR check failed at both grades (VSS 2.21% and
2.44% against 2.0%); n/r: not recorded.

(12) ``signoff run ... --record`` on the partition of commit d159a76, whose
layout runs grade-8 to grade-11 share, at each grade. Run grade-10's top record
runs found one deck marker at both grades (M3.S.6 beside ``u_antenna_2``),
which run grade-11 takes out (``speed_grade.rst``).

(13) ``signoff run ... --record`` of both top configurations on the build of
commit b0d3fe5, with the partition records of (12); all 18 own checks passed on
the same build.

(14) ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone
of commit b13e85e with an empty ``build/``: every record item of grade-11
matched and all 18 own checks passed (``release.rst``). Run handoff-4 wrote
and loaded the hand-off views of both grades on that build
(``handoff.rst``).

(15) Release 1.6's memory gates with one memory root and full-height
``cfg_clk`` delay stages (``power_recovery.rst``): the partition's whole run at
1228.8 MHz failed only its record (48.9 mW against release 1.5's 74.4 mW); the
top's power and IR were not run, and the own checks failed the partition's
decap share (49.8%) and the crossing at FF (34.0 ps).

(16) ``make signoff`` without flags on commit 35763f0's layouts: every check
passed but ``record`` (power) and, at the top, ``levels``, which reads the
partitions' runs; flat setup at SS +10.0 ps at 1228.8 MHz.

(17) ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 961279a (the
partition of power-2, the top from its ECO stage): all 18 own checks passed.

(18) ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
commit 49fc3e4 with an empty ``build/``: every record item of power-3 matched
and all 18 own checks passed (``release.rst``). Run handoff-5 wrote and loaded
the hand-off views of both grades on that build (``handoff.rst``).

(19) Release 1.7's first layouts, the partition sized at 52% to 105.408 um
(``leakage_fix.rst``): leak-1 stopped in the partition's power grid, and
leak-2 routed the partition with a hold cell at 460 ps of slew.

(20) ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 403bddb, the
partition at 105.408 um and the cfg_clk offset at 20 ps: 20 of 22 own checks
passed; the partition's decap share (33.7%) and the top's spare spread missed.

(21) The partition at the outline of the RTL freeze, the top with the offset
at 20 ps: 1,975 to 1,976 hold-repair buffers at the top, 758 to 766 of them on
the crossings, and the top's spare spread missed in two squares.

(22) ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit beeafd9: 25 of
26 own checks passed; the partition's placed utilization (48.1% against 49% to
56%) stands in ``signoff/pending``.

(23) ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
commit f3d2847 with an empty ``build/``: every record item of leak-7 matched
and all 22 own checks passed, the partition's targets check with its listed
miss (``release.rst``). Run handoff-6 wrote and loaded the hand-off views of
both grades on that build (``handoff.rst``).

Records
-------

* ``first_synthesis.rst``: cell counts at two and three lanes, and the lane count.
* ``partition_placement.rst``: the first placements of the partition.
* ``top_placement.rst``: the first placement of the top level.
* ``partition_route.rst``: the partition from clock tree to its first whole sign-off run.
* ``partition_closure.rst``: the partition's IR-drop fix and the run that passed every check.
* ``top_route.rst``: the top from clock tree to its first whole sign-off run, with the own checks.
* ``top_closure.rst``: the top's scan paths, memory clocks, IR drop and DRC fixes, runs top-route-2 to top-route-4, and the partition's route-3.
* ``rtl_freeze.rst``: the RTL freeze and the outlines of both levels, from the partition's 52% utilization at the start.
* ``scan_chains.rst``: the top widened to 38 scan chains after the RTL freeze, run top-route-5.
* ``clock_layers.rst``: clock nets kept on the clock layers at both levels, runs clk-0 and clk-1.
* ``release.rst``: releases 1.7 to 1.0 from clean checkouts, with their sign-off lines and own checks.
* ``handoff.rst``: the hand-off views, their stand-alone SDC and the load checks, runs handoff-1, handoff-2 (release 1.3), handoff-3 (release 1.4), handoff-4 (release 1.5, both grades), handoff-5 (release 1.6) and handoff-6 (release 1.7).
* ``leakage_fix.rst``: release 1.7's leakage coefficients, command answers at a core reset, ``scan_en`` in the shift mode and the cfg_clk offset, runs leak-1 to leak-7 and the table against release 1.6 at both grades.
* ``power_recovery.rst``: release 1.6's power recovery, its first estimate, the memory gates, runs power-1 to power-3 and the table against release 1.5 at both grades.
* ``hold_recovery.rst``: hold-repair buffers by class, their causes and fixes, runs hold-0 to hold-8, and the power target.
* ``eco_doppler_status.rst``: the DOPPLER register as an ECO on the routed top of release 1.1, run eco-1.
* ``eco_start_guard.rst``: the START guard as a metal-only ECO on the routed top of release 1.3, run guard-1.
* ``spin_1_3.rst``: release 1.3's spin with spare groups and decap fill, runs spin-1 to spin-5, and the table against release 1.2.
* ``speed_grade.rst``: the 1228.8 MHz grade of release 1.5, its first estimate by path class, the fixes, runs grade-1 to grade-11 and the table against release 1.4 at both grades.
