Top placement
=============

The top was placed with the partitions as hard macros timed by a model of the
placed partition. The die is 547.776 x 198.72 um (2.76 to 1): the partition's
height of 181.44 um and the 17.28 um corridor set the height, and the width
follows from the west column (65.664 um), four partitions of 108.864 um, the
10.368 um channels and the east column.

The output packer could not stay in the east column of 15 um: its 16-entry
read multiplexer spread over the full 199 um height and the mission-mode slack
fell to -350 ps. The packer now sits at the south-east corner, in the corridor
under ``u_antenna_3`` and the foot of the east column.

Result of top-place-1: -34.0 ps (TNS -80.3 ps) on the mission-mode paths, hold
+15.2 ps at SS, 26,275 cells, 7.6% SLVT. The remaining worst paths are a
partition scan output wired across 440 um to its pin, and two multipliers of
the Doppler estimator and the leakage lookup at 21 to 23 levels.

The first report read -338 ps. Every path behind it started at ``scan_en``,
which reaches the partitions' own ``scan_en`` pins through the top with no
register and a port budget on both sides, so no layout can meet it in one
period. ``scan_en`` is held at 0 in mission mode, so the mission-mode
constraints now set it by case analysis, and its paths are timed in the shift
mode at 10 ns.

The top's seven clk chains hold 842 to 843 flops and the cfg_clk chain 372.
The plan's figure of about 700 flops a chain came from a top of 17,000 cells
with fewer flops. The 3,072 flops of the packer's FIFO are most of the
difference, and the number of scan ports is fixed at 36.
