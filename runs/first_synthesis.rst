First synthesis and the lane count
==================================

Both lane counts of the partition were synthesized from the same RTL at the
slow corner (SS, 0.63 V, 100 C), LVT with SLVT allowed, register names and
polarity kept, flops mapped to scan-ready DFFHQN. The counts come from
``make -f flow/flow.mk DESIGN=antenna_partition flow-counts`` on the commit
that set LANES.

=====  ======  ===========================  =====  ====
LANES  cells   cells without buffers, ties  flops  SLVT
=====  ======  ===========================  =====  ====
2      19,839  19,831                       4,617  6.8%
3      21,265  21,257                       4,860  7.6%
=====  ======  ===========================  =====  ====

The plan sized the partition at about 27,000 cells. Three lanes come nearer,
so LANES is 3, which also halves the busy share of the symbol period to 50%
(19,656 of 39,460 cycles). The extra lane adds four 8 x 12 real multipliers
and one accumulator per partition. The coefficient builder is shared by the
lanes and computes one RB's six coefficients on two 16 x 16 multipliers, so it
does not grow with L.
