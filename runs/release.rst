Release 1.0
===========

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
----------------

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
----------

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
--------

``make handoff`` wrote the GDS, abstract LEF, Liberty at three corners,
routed netlist, SPEF and stand-alone SDC of each mode and corner for both
levels, and its 22 load checks passed. ``make rules`` passed at both levels.
``make counts`` gave 26,441 placed instances a partition (1,669 taps apart)
and 141,770 for the whole design (14,603 taps apart).

Not run
-------

The hand-off self-tests (``make handoff-selftest``) and the own checks'
self-tests were not part of this run. The sign-off DRC deck ran on its usual
sample of windows (42 of 209 in the partition, 220 of 1,100 at the top).
