Hand-off views, run handoff-1
=============================

Run handoff-1 is ``make handoff`` at commit 357375c, from an empty
``build/handoff/`` and ``build/gondomar/handoff/``, on the routed layouts that
the flow of that commit gives (every stage reported unchanged). It wrote 26
views and passed its 22 load checks in 3 min 37 s at four threads. The views
and the port timing they carry are described in the integration notes
(sections Hand-off views, and Clocks and port timing).

What the former rule handed off
-------------------------------

The former ``handoff`` rule copied the committed SDC, which sources the
sign-off's SDC procedures and calls ``at_mean_arrival``, so no timer outside this
machine could read it. It also copied ``build/gondomar/final/*.spef``, which
the flow does not write (the top's extraction is ``16_finish.spef``), so the
rule stopped there. The partition's GDS was left out, and the top's abstract
obstructed M7 over the whole die, reserved tracks included. The top's
abstract and Liberty rules of the flow wait on the final database's date
only, so the hand-off now takes that database as new and lets each view's
content key decide.

The partition's SPEF came from the router's own extraction, which gives 35.3
pF of wire capacitance over all nets against 32.4 pF from OpenROAD with the
sign-off's via resistances. The hand-off now extracts the partition with the
top's extraction script. Both levels' SPEF then match the sign-off's
``parasitics`` output line for line after the header. The partition's timing
models are still written from the router's extraction by the flow and were
left so.

Latency and port slack
----------------------

Each hand-off SDC is the committed SDC replayed with every delay that counts
from ``at_mean_arrival`` moved onto the clock's edge at its port by the mean
register latency of that corner. The midpoint of the late and early means
agrees within 0.1 ps with what the sign-off's ``mean_clock_arrival`` prints
on the same views (``make -f flow/handoff.mk handoff-compare``).

=====================  =========  ======  ===============================  =================
level                  clock      corner  late, early mean ps (midpoint)   sign-off mean ps
=====================  =========  ======  ===============================  =================
``antenna_partition``  clk        slow    167.1, 139.9 (153.5)             153.5
``antenna_partition``  clk        fast    109.7, 93.0 (101.4)              101.3
``gondomar``           clk        slow    396.8, 343.7 (370.3)             370.3
``gondomar``           cfg_clk    slow    383.6, 335.3 (359.5)             359.5
``gondomar``           clk        fast    269.9, 235.9 (252.9)             252.9
``gondomar``           cfg_clk    fast    278.4, 245.1 (261.8)             261.8
=====================  =========  ======  ===============================  =================

The worst port slack with each SDC in the functional mode, from the same
run of ``handoff-compare``, is below. The
committed SDC is read as the sign-off reads it, against a reference register
of the block.

=====================  ======  ==========  ============  ============  =============  =============
level                  corner  SDC         input max ps  input min ps  output max ps  output min ps
=====================  ======  ==========  ============  ============  =============  =============
``antenna_partition``  slow    committed   77.8          52.4          188.3          59.9
``antenna_partition``  slow    hand-off    80.4          51.5          180.9          55.9
``antenna_partition``  fast    committed   200.3         34.0          305.9          19.6
``antenna_partition``  fast    hand-off    200.8         34.4          302.7          16.5
``gondomar``           slow    committed   28.9          54.7          665.7          74.4
``gondomar``           slow    hand-off    28.8          54.7          625.7          34.4
``gondomar``           fast    committed   158.5         17.7          765.6          35.2
``gondomar``           fast    hand-off    158.4         17.7          737.2          6.8
=====================  ======  ==========  ============  ============  =============  =============

The inputs agree within 2.6 ps, the difference between the reference
register and the mean. The outputs are up to 40 ps tighter in the hand-off
SDC, because a reference register shares the start of the clock tree with
the launching register and earns a reconvergence credit that a number cannot
carry. Every port slack stays positive at both corners. The typical corner
and the shift mode were not compared.

Load checks
-----------

Each SDC was read once into a fresh OpenSTA session that holds the kit's
Liberty of its corner, the hand-off netlist and SPEF and, for the top, the
partition's hand-off Liberty. Any message during ``read_sdc`` fails the check.
All 12 read with no message::

    PASS sdc gondomar_func_slow.sdc: read with no message on the slow views, clocks clk cfg_clk
    PASS sdc antenna_partition_shift_fast.sdc: read with no message on the fast views, clocks clk
    PASS lef gondomar.lef: macro gondomar 547.776 x 198.72 um, 2140 reserved M7 tracks open, 6419 other tracks obstructed
    PASS lef antenna_partition.lef: macro antenna_partition 108.864 x 181.44 um, 709 reserved M6 tracks open, 2126 other tracks obstructed
    PASS liberty gondomar_slow.lib: library gondomar_slow, cell gondomar with the abstract's 483 signal pins
    PASS gds gondomar.gds: top gondomar 547.776 x 198.776 um, 187 cells under it, antenna_partition 4 times, memories empty: fakeram7_128x64 fakeram_256x128 fakeram_256x64

``make handoff-selftest`` then ran every check on a damaged copy, and each
failed as it should::

    misspelt port: FAIL sdc misspelt_port.sdc: Warning 366: misspelt_port.sdc line 19, port 'fft_raedy' not found.
    unknown command: FAIL sdc unknown_command.sdc: Error: unknown_command.sdc, 30 invalid command name "set_input_dealy"
    truncated Liberty: FAIL liberty gondomar_slow.lib: Error: 1866 .../gondomar_slow.lib line 5667, unterminated string constant
    obstructed M7 track: FAIL lef gondomar.lef: 4 misses on M7, first reserved track at 100.112 um obstructed, ...
    emptied cell: FAIL gds antenna_partition.gds: 1 empty cells: BUFx2_ASAP7_75t_L

Not checked
-----------

The rules check (``make rules``) passes padding and reserved tracks at both
levels and misses the clock layers (5 segments in the partition, 310 in the
top), as already recorded. That no metal of either level lies within 0.048 um
of a reserved track's centre, the width that the abstracts open, was found
once by a query on both final databases and is not part of ``make handoff``.
The memories are empty cells in both GDS files, because the PDK has no
layout of them. The whole flow was not rerun from a clean checkout here, only
the hand-off from the existing routed layouts.

Run handoff-2, release 1.3
--------------------------

Run handoff-2 is ``make handoff THREADS=4`` in the clean checkout of commit
366f5bc (release 1.3), on the build of its release run: every layout stage
reported unchanged, the top's abstract and three timing models were written,
and the hand-off wrote its 26 views and passed its 22 load checks in 3 min
24 s. Each timing model of that commit is written in a session that holds
only its own corner's cell libraries. The mean register latencies of its
SDC are in the integration notes (Clocks and port timing).
``make -f flow/handoff.mk handoff-compare`` on the same views printed, in
the functional mode (worst port slack in ps; the sign-off's mean in ps)::

    antenna_partition slow antenna_partition.sdc: input max 136.7, input min 37.0, output max 175.5, output min 74.8, sign-off mean clk 135.2
    antenna_partition slow antenna_partition_func_slow.sdc: input max 136.5, input min 36.8, output max 168.6, output min 68.0
    antenna_partition fast antenna_partition.sdc: input max 246.7, input min 16.0, output max 257.8, output min 32.0, sign-off mean clk 87.6
    antenna_partition fast antenna_partition_func_fast.sdc: input max 246.6, input min 15.9, output max 254.3, output min 28.5
    gondomar slow gondomar.sdc: input max 43.0, input min 48.6, output max 695.7, output min 73.0, sign-off mean clk 358.5, sign-off mean cfg_clk 347.5
    gondomar slow gondomar_func_slow.sdc: input max 42.4, input min 48.6, output max 658.6, output min 35.8
    gondomar fast gondomar.sdc: input max 164.0, input min 10.9, output max 784.5, output min 34.3, sign-off mean clk 244.0, sign-off mean cfg_clk 257.8
    gondomar fast gondomar_func_fast.sdc: input max 164.0, input min 10.9, output max 757.2, output min 6.9

The midpoint of each late and early mean of the hand-off SDC is within
0.1 ps of the sign-off's mean, the inputs agree within 0.6 ps, and the
outputs are up to 37 ps tighter in the hand-off SDC for the reason given
above. Every port slack is positive. ``make handoff-selftest`` on the same build
then saw each of its five damaged copies fail (misspelt port, unknown
command, truncated Liberty, obstructed M7 track, emptied cell).

Run handoff-3, release 1.4
--------------------------

Run handoff-3 is ``make handoff THREADS=8`` in the clean clone of commit
d73f6ee (release 1.4), on the build of its release run. The top's views are
those of the ECO top (``build/gondomar_start_guard``, stage 18_finish), and
the partition's those of release 1.3. The hand-off wrote its 26 views and
passed its 22 load checks. The mean register latencies equal release 1.3's to
0.1 ps; ``cfg_clk`` now reaches 394 registers, the spare flop of the ECO
included. ``make -f flow/handoff.mk handoff-compare`` on the same views, with
the ECO top, printed::

    antenna_partition slow antenna_partition.sdc: input max 136.7, input min 37.0, output max 175.5, output min 74.8, sign-off mean clk 135.2
    antenna_partition slow antenna_partition_func_slow.sdc: input max 136.5, input min 36.8, output max 168.6, output min 68.0
    antenna_partition fast antenna_partition.sdc: input max 246.7, input min 16.0, output max 257.8, output min 32.0, sign-off mean clk 87.6
    antenna_partition fast antenna_partition_func_fast.sdc: input max 246.6, input min 15.9, output max 254.3, output min 28.5
    gondomar slow gondomar.sdc: input max 43.0, input min 48.6, output max 695.7, output min 73.0, sign-off mean clk 358.5, sign-off mean cfg_clk 347.5
    gondomar slow gondomar_func_slow.sdc: input max 42.4, input min 48.6, output max 658.6, output min 35.8
    gondomar fast gondomar.sdc: input max 164.0, input min 10.4, output max 784.5, output min 34.2, sign-off mean clk 244.0, sign-off mean cfg_clk 257.8
    gondomar fast gondomar_func_fast.sdc: input max 164.0, input min 10.5, output max 757.2, output min 6.9

The figures equal handoff-2's but for the top's fast input and output minimum
slacks (10.4 and 10.5 ps against 10.9, and 34.2 against 34.3 ps). The
self-tests were not run again on this build.

Run handoff-4, release 1.5
--------------------------

Run handoff-4 is ``make handoff THREADS=8`` in the clean clone of commit
b13e85e (release 1.5), on the build of its release run: every layout stage
reported unchanged. Both levels' views are written once for the layout and
the timing views once for each speed grade, 44 views in all: GDS, LEF,
netlist and SPEF of each level (8), a Liberty model of each level, grade and
corner (12) and an SDC of each level, grade, mode and corner (24), named
``LEVEL_GRADE_CORNER.lib`` and ``LEVEL_GRADE_MODE_CORNER.sdc`` with the grade
``1228`` or ``1105`` (``doc/integration.rst``, Hand-off views). Each Liberty
model was written in a session of its own with that corner's libraries alone
and from constraints without driving cells. The hand-off passed its 40 load
checks (24 SDC, 12 Liberty, 2 LEF, 2 GDS) in 6 min 45 s, while other runs
shared the machine. The Liberty checks also hold each model's minimum period
of a clock pin to that grade's period::

    PASS liberty antenna_partition_1228_slow.lib: ... 210 signal pins, minimum period clk 813.797 of 813.8 ps
    PASS liberty antenna_partition_1105_slow.lib: ... 210 signal pins, minimum period clk 897.840 of 904 ps
    PASS liberty gondomar_1228_slow.lib: ... 487 signal pins, minimum period clk 755.310 of 813.8 ps, cfg_clk 898.394 of 1627.6 ps
    PASS liberty gondomar_1105_slow.lib: ... 487 signal pins, minimum period clk 755.310 of 904 ps, cfg_clk 898.394 of 1808 ps
    PASS lef gondomar.lef: macro gondomar 547.776 x 198.72 um, 2140 reserved M7 tracks open, 6419 other tracks obstructed
    PASS lef antenna_partition.lef: macro antenna_partition 108.864 x 181.44 um, 709 reserved M6 tracks open, 2126 other tracks obstructed
    PASS gds gondomar.gds: top gondomar 547.776 x 198.789 um, 203 cells under it, antenna_partition 4 times, memories empty: ...
    handoff: 44 views in /tmp/release/build/handoff, 40 checks passed

A line by line comparison of each model with its other grade's (``diff``)
found only the minimum period lines apart, and in the top's slow model one
table entry, 122.54 against 122.53 ps; the typical and fast minimum periods
differ in the fifth decimal.

The mean register latencies (``doc/integration.rst``, Clocks and port timing)
are the same at both grades, which share the layout and its parasitics: at
the slow corner 384.4 and 333.7 ps late and early for the top's ``clk``,
371.8 and 326.2 ps for ``cfg_clk`` and 154.7 and 130.1 ps for the
partition's ``clk``. ``make -f flow/handoff.mk TOP_BUILD=$PWD/build/gondomar
TOP_FINISH=16_finish handoff-compare`` on the same views printed the worst
port slack in the functional mode at each grade::

    antenna_partition slow clk 813.8 ps antenna_partition.sdc: input max 109.7, input min 23.7, output max 130.0, output min 72.6, sign-off mean clk 142.4
    antenna_partition slow clk 813.8 ps antenna_partition_1228_func_slow.sdc: input max 110.4, input min 24.3, output max 124.0, output min 66.5
    antenna_partition fast clk 813.8 ps antenna_partition.sdc: input max 210.8, input min 12.2, output max 212.3, output min 33.9, sign-off mean clk 90.4
    antenna_partition fast clk 813.8 ps antenna_partition_1228_func_fast.sdc: input max 210.9, input min 12.2, output max 208.8, output min 30.5
    gondomar slow clk 813.8 ps gondomar.sdc: input max 365.9, input min 45.8, output max 498.3, output min 69.0, sign-off mean clk 359.1, sign-off mean cfg_clk 349.0
    gondomar slow clk 813.8 ps gondomar_1228_func_slow.sdc: input max 365.9, input min 45.7, output max 461.4, output min 32.1
    gondomar fast clk 813.8 ps gondomar.sdc: input max 386.5, input min 10.4, output max 601.3, output min 34.5, sign-off mean clk 244.6, sign-off mean cfg_clk 261.8
    gondomar fast clk 813.8 ps gondomar_1228_func_fast.sdc: input max 386.5, input min 10.3, output max 571.5, output min 4.8
    antenna_partition slow clk 904 ps antenna_partition.sdc: input max 154.9, input min 23.7, output max 175.2, output min 72.6, sign-off mean clk 142.4
    antenna_partition slow clk 904 ps antenna_partition_1105_func_slow.sdc: input max 155.6, input min 24.3, output max 169.2, output min 66.5
    antenna_partition fast clk 904 ps antenna_partition.sdc: input max 256.0, input min 12.2, output max 257.5, output min 33.9, sign-off mean clk 90.4
    antenna_partition fast clk 904 ps antenna_partition_1105_func_fast.sdc: input max 256.1, input min 12.2, output max 254.0, output min 30.5
    gondomar slow clk 904 ps gondomar.sdc: input max 411.1, input min 45.8, output max 678.7, output min 69.0, sign-off mean clk 359.1, sign-off mean cfg_clk 349.0
    gondomar slow clk 904 ps gondomar_1105_func_slow.sdc: input max 411.1, input min 45.7, output max 641.8, output min 32.1
    gondomar fast clk 904 ps gondomar.sdc: input max 431.7, input min 10.4, output max 781.7, output min 34.5, sign-off mean clk 244.6, sign-off mean cfg_clk 261.8
    gondomar fast clk 904 ps gondomar_1105_func_fast.sdc: input max 431.7, input min 10.3, output max 751.9, output min 4.8

The midpoint of each late and early mean is within 0.05 ps of the
sign-off's mean, the inputs agree within 0.7 ps, and the outputs are up to 37
ps tighter in the hand-off SDC for the reason given above; the top's fast
output minimum, 4.8 ps, is the smallest port slack of the hand-off SDC, at
both grades. Every port slack is positive. The typical corner and the shift
mode were not compared.

``make handoff-selftest`` on the same build then saw each of its six damaged
copies fail as it should::

    misspelt port fails as it should: FAIL sdc misspelt_port.sdc: Warning 366: misspelt_port.sdc line 20, port 'fft_raedy' not found. ...
    unknown command fails as it should: FAIL sdc unknown_command.sdc: Error: unknown_command.sdc, 31 invalid command name "set_input_dealy"
    truncated Liberty fails as it should: FAIL liberty gondomar_1228_slow.lib: Error: 1866 .../gondomar_1228_slow.lib line 5721, unterminated string constant
    minimum period above the clock fails as it should: FAIL liberty antenna_partition_1228_slow.lib: minimum period of clk 900.000 ps above its clock's 813.8 ps in antenna_partition_1228_func_slow.sdc
    obstructed M7 track fails as it should: FAIL lef gondomar.lef: 4 misses on M7, first reserved track at 100.112 um obstructed, ...
    emptied cell fails as it should: FAIL gds antenna_partition.gds: 1 empty cells: BUFx2_ASAP7_75t_L

Run handoff-5, release 1.6
--------------------------

Run handoff-5 is ``make handoff THREADS=8`` in the clean clone of commit
49fc3e4 (release 1.6), on the build of its release run: every layout stage
reported unchanged. It wrote the 44 views as in run handoff-4 and passed its
40 load checks in 5 min 52 s. The netlists now hold the memories' clock gates
(nine in each partition, three in the top). The Liberty checks::

    PASS liberty antenna_partition_1228_slow.lib: ... 210 signal pins, minimum period clk 813.797 of 813.8 ps
    PASS liberty antenna_partition_1105_slow.lib: ... 210 signal pins, minimum period clk 903.996 of 904 ps
    PASS liberty gondomar_1228_slow.lib: ... 487 signal pins, minimum period clk 751.466 of 813.8 ps, cfg_clk 812.680 of 1627.6 ps
    PASS liberty gondomar_1105_slow.lib: ... 487 signal pins, minimum period clk 751.466 of 904 ps, cfg_clk 812.680 of 1808 ps
    handoff: 44 views in /tmp/release16/build/handoff, 40 checks passed

The mean register latencies at the slow corner are 354.5 and 306.7 ps late
and early for the top's ``clk``, 337.7 and 294.6 ps for ``cfg_clk`` and 158.7
and 133.3 ps for the partition's ``clk`` (``doc/integration.rst``, Clocks and
port timing). ``make -f flow/handoff.mk TOP_BUILD=$PWD/build/gondomar
TOP_FINISH=16_finish handoff-compare`` printed the worst port slack in the
functional mode at 1228.8 MHz::

    antenna_partition slow clk 813.8 ps antenna_partition_1228_func_slow.sdc: input max 104.0, input min 29.5, output max 125.0, output min 69.2
    antenna_partition fast clk 813.8 ps antenna_partition_1228_func_fast.sdc: input max 210.5, input min 14.1, output max 226.5, output min 30.4
    gondomar slow clk 813.8 ps gondomar_1228_func_slow.sdc: input max 370.2, input min 48.1, output max 469.4, output min 41.1
    gondomar fast clk 813.8 ps gondomar_1228_func_fast.sdc: input max 388.7, input min 10.7, output max 570.9, output min 12.3

At 1105.92 MHz the minimum delays are the same and the maximum delays 45 to
180 ps larger. The smallest port slack of the hand-off SDC is the top's fast
input minimum, 10.7 ps, at both grades, and every port slack is positive.
``make handoff-selftest`` on the same build saw each of its six damaged copies
fail as it should (misspelt port, unknown command, truncated Liberty, minimum
period above the clock, obstructed M7 track, emptied cell). The typical corner
and the shift mode were not compared.

Run handoff-6, release 1.7
--------------------------

Run handoff-6 is ``make handoff THREADS=8`` in the clean clone of commit
f3d2847 (release 1.7), on the build of its release run: every layout stage
reported unchanged. It wrote the 44 views as in run handoff-5 and passed its
40 load checks in 7 min 10 s. The Liberty checks::

    PASS liberty antenna_partition_1228_slow.lib: ... 210 signal pins, minimum period clk 813.797 of 813.8 ps
    PASS liberty antenna_partition_1105_slow.lib: ... 210 signal pins, minimum period clk 872.282 of 904 ps
    PASS liberty gondomar_1228_slow.lib: ... 487 signal pins, minimum period clk 750.827 of 813.8 ps, cfg_clk 880.610 of 1627.6 ps
    PASS liberty gondomar_1105_slow.lib: ... 487 signal pins, minimum period clk 750.827 of 904 ps, cfg_clk 880.611 of 1808 ps
    handoff: 44 views in /tmp/release17/build/handoff, 40 checks passed

The mean register latencies at the slow corner are 376.7 and 326.6 ps late
and early for the top's ``clk``, 363.1 and 317.0 ps for ``cfg_clk`` and 172.2
and 145.0 ps for the partition's ``clk`` (``doc/integration.rst``, Clocks and
port timing). The shift-mode SDC of both levels no longer holds ``scan_en``,
and the top's SDC of both modes carries the 10 ps ``cfg_clk`` offset on its
crossings. ``make handoff-selftest`` on the same build saw each of its six
damaged copies fail as it should. The hand-off compare of port slack was not
run for this release.

