Partition placement
===================

The partition was placed on the floorplan of the plan: eight 256x128 macros
upright in four columns, the estimate macro at the north end of the centre
column, pins on the south edge, every flop swapped for its scan twin and
stitched into seven chains after a first global placement. The die is
108.864 x 181.44 um, sized from the padded cell area at 52% and rounded up to
the 1.728 um grid on which the partition's tracks meet the top's.

place-1 and place-2 (LANES 2)
-----------------------------

The first placement missed by 42.9 ps (TNS -80.8 ps). The worst path was a
20-bit ripple carry of full adders in the lanes' complex combine
(``u_mac_lanes.product_ri[0]`` to ``term_im[19]``, 32 levels), which synthesis
had built because its own estimate said the path met. Synthesis now builds
with a late derate of 1.10 against the 1.05 that layout times with, so the
adders are built for speed where the margin is thin. The same RTL then placed
at +48.6 ps with 249 fewer cells.

=======  =======  ========  ============
run      WNS ps   TNS ps    placed cells
=======  =======  ========  ============
place-1  -42.9    -80.8     21,110
place-2  +48.6    0         20,861
=======  =======  ========  ============

place-3 (LANES 3)
-----------------

With three lanes the partition places at +7.6 ps with ideal clocks, 22,543
cells, 8.0% SLVT and 51.4% padded utilization (the check of
``scripts/check_targets.tcl`` passes: pins south, macros mirrored on the west
side, seven chains of about 694 flops on clk, no cell in a keep-out). The
worst paths have 22 to 25 levels in the smoother's and the builder's
partial-product stages and in the lanes' term stage.
