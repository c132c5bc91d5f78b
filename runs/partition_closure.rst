Partition closure
=================

IR drop. The first whole run read 1.25% on VDD and 1.60% on VSS against the
1.0% share of a partition. The 6.2 um rows east of the estimate macro were
crossed by a single M5 pair, so each rail end had one via stack, and five
BUFx12f macro clock buffers and a tree leaf drew about 265 uA through it. The
grid stage now gives every row end further than a quarter strap pitch from an
M5 pair its own pair over those rows only (three pairs), and draws an M5-M6
cut only where its pad lands on a strap, which replaces the routing stage's
removal of 117 cuts.

Clock. Each memory's clock buffer now sits beside the tree leaf nearest the
midpoint between the root and the memory, which brought the northern memories
from up to 13.8 ps late at FF to 4.1 ps late at worst.

======================  ========  ==========
figure                  full2     full1
======================  ========  ==========
IR drop VDD             1.25%     0.60%
IR drop VSS             1.60%     0.63%
setup slack SS          +22.0 ps  +76.4 ps
hold slack FF           +8.7 ps   +9.8 ps
clock skew              45 ps     35 ps
router, DRC markers     0, 0      0, 0
======================  ========  ==========

full1 passed every check on its own figures and failed only on two pending
rows that no longer covered a failure, and on the missing record. The recorded
run wrote ``runs/signoff.csv``.
