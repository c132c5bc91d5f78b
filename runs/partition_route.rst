Partition, clock tree to first sign-off
=======================================

The partition was carried from placement to GDS: clock tree (stock builder
from the clk port, non-leaf nets held to M5 and M6, the memories' clock pins
taken off before the tree and hung back on their own buffers about 35 ps
ahead of the register mean), repair at both corners, global and detailed
routing on M1 to M6 with every fourth M6 track kept free, a hold ECO on
extracted wires, fill, GDS, abstract and Liberty per corner.

Sign-off runs
-------------

======  ===================================================  ===================================================
run     failing items                                        fix that followed
======  ===================================================  ===================================================
quick1  electrical: 7 inputs reached logic unbuffered        input buffers on every input
full1   slack: hold -13 ps on 114 input-port paths           hold ECO pads the inputs 25 ps earlier than the
                                                             router's extraction shows
quick2  slack: setup -12 ps from scan_en to the scan flops   scan_en left out of the hold padding
quick3  none of slack, electrical
full2   ir, gatesim, record                                  see below
======  ===================================================  ===================================================

full2 (SIGNOFF FAIL, 25 checks passed)::

    setup_slack_func_SS_ns   0.022
    hold_slack_func_FF_ns    0.0087
    clock_latency_ns         0.165
    clock_skew_ns            0.045
    router_violations        0
    drc_violations           0
    ir_drop_pct              1.60   (VDD 1.25, VSS 1.60; limit 1.0)
    lines_percent            98.7
    branches_percent         96.5
    mutants_percent          90.0

The IR drop peaks at about (67.5, 178.5) um in the short rows east of the
estimate macro at the north edge, which no M5 strap reaches and where the
memories' clock buffers and a tree leaf sit. The gate-level runs stopped on an
RTL assertion that was judged from an all-ones start before the reset had
acted; the assertions are now judged only after the first reset. The record
check needs a committed ``runs/signoff.csv``.
