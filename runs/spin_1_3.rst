Release 1.3 spin: spare cells and decap
=======================================

Release 1.3 is a full spin of both levels from release 1.2's function, which is
now in the sources themselves (the ``DOPPLER`` register and its bench run).
Each level carries groups of spare cells for a later metal-only ECO, and the
fill of both levels is mostly decap. The figures below come from the sign-off
runs of spin-4 and the own checks on the same build, which the ``--record``
run spin-5 repeated exactly (``README.rst`` of this folder has the table).

Spare groups
------------

``flow/spares.tcl`` places the groups in the step before global placement
(``8_place_initial``) and fixes them. A group is 12 LVT cells in two abutting
rows, 3.132 um wide: TIEHIx1, INVx1, NAND2x1, SDFHx1, AOI22x1 and BUFx4f below,
TIELOx1, INVx1, OAI22x1, AO22x1, XNOR2x1 and NOR2x1 above, with the padded
cells inside (``doc/plan.rst``, Spare cells, gives the reasons). Candidates
stand on a 10 um checkerboard, snapped into free rows; the kept groups cover
every free row site within 29 um, and more are added, where the fewest groups
reach, up to 2.2% of the level's cells before placement.

==========================================  =================  ============
figure (spare check, routed layout)         antenna_partition  gondomar
==========================================  =================  ============
groups, complete and tied                   40 of 40           53 of 53
spare cells                                 480                636
placed standard cells, spares included      24,456             26,893
spare share (target 1.5% to 2.5%)           1.96%              2.36%
worst reach of a cell to a group            23.5 um            28.3 um
spare flops on a clock or chain             0                  0
==========================================  =================  ============

.. image:: antenna_partition_spares.png
.. image:: gondomar_spares.png

In the partition 26 of the 40 groups stand in the south strip below the
memories, because the groups added for the amount go where the fewest groups
reach, and the strip's full-width rows count most there. The centre column,
where most logic lies, has 14. At the top every channel between the
partitions and the east column hold groups of their own, though the channels
carry few cells. ``make -f scripts/records.mk spares-picture`` draws both
pictures from the routed DEFs.

Decap and fill
--------------

``flow/fill.tcl`` puts a one-site filler in every free padding site, then fills
each gap with the decap cells that cover most of it (the larger first among
equal covers), then fillers. The rules check counts a decap cell beside a
padded cell as a miss and found none at either level.

=================================  =================  ============
figure (spare check)               antenna_partition  gondomar
=================================  =================  ============
decap area                         631.9 um2          18,446.1 um2
filler area                        554.1 um2          548.4 um2
decap share of the filled area     53.3%              97.1%
decap cells                        6,600              71,617
padding sites with a filler        about 27,800       about 24,100
=================================  =================  ============

The partition's rows are dense, and the padding sites and gaps of one to three
sites take most of its filler. The kit has no Liberty view of the decap and
filler cells, so the sign-off power and IR figures leave their leakage out;
the spares' leakage is in both. LVS compares them with the rest.

Closure runs
------------

spin-1. The first build with spares (16-cell groups, 30 in the partition) left
every spare flop's clock pin open: the query tied only pins of signal type,
and the kit marks CLK as a clock pin. The partition's structure check failed
on 60 undriven pins; the script now ties clock pins too. In the same build the
partition's setup after routing came out at 49.8 ps, against 82.1 ps in
release 1.2 and 91.8 ps in another build that differed only in where the
groups stood: the multipliers of ``mac_lanes`` land differently with each
placement.

spin-2. The partition now repairs setup to a margin of 70 ps (10 before). In
two trial builds a margin of 40 gave 83.6 ps at sign-off and 70 gave 89.2 ps,
at 70.22 and 70.21 mW on the workload, so 70 was kept. The first build with
it still showed the old slack: the top's make exported its own margin into the
partition's view step, which rebuilt the partition with it. The margin is now
set per level with ``:=``. Sign-off of the partition then passed every check
but the record (setup +110.6 ps). The top needed 59 groups of 16 cells (3.5%),
so the group became 12 cells, and the query keeps a cover instead of pruning
the checkerboard, which gave 53 groups. Its first version sampled every
fourth row piece and missed a channel between two partitions; it samples
every row now.

spin-3. The top's setup at SS fell to -9.5 ps on the ``cfg_rst_n`` path into
its synchronizer, whose budget counts from the mean register latency: the tree
builder had ended the register tree at 330 to 341 ps, against 295 to 304 ps in
an earlier build. Smaller sink clusters (12 or 20 sinks) did not change that.
Balancing within 45 ps instead of 20 let the builder end it at 305 to 319 ps,
and the slack rose to +30.0 ps, then bound by the ``eq_ready`` fanout into the
output packer, which carried three hold cells (97 ps at SS) from the placement
and global-route stages while its hold slack at FF was +30 ps on the routed
extraction. The extracted ECO now takes out hold cells on paths under 60 ps of
setup wherever hold keeps their own delay plus 10 ps. That gave +37.0 ps on the
flow's extraction and +37.7 ps at sign-off, where only the levels check (the
partition had not been signed off on this GDS) and the record failed.

spin-4. The partition's input hold padding went from 25 to 7 ps (below). Both
levels were signed off with every check passing but levels and record, and all
14 own checks passed. The top's setup is +41.3 ps at sign-off; the flat worst
setup path is +30.2 ps, the scan output of chain 35 from its last flop in the
corridor beside ``u_antenna_3`` to its pin at the south-west corner, timed in
mission mode against the port budget.

Partition input hold padding
----------------------------

The partition's ECO stage padded its input hold as if inputs could come 25 ps
before the partition's mean register clock. That figure was never measured.
``make -f scripts/port_arrivals.mk`` times both levels flat and compares, at
each partition input, the earliest data arrival with the mean clock arrival
at that partition's registers. On the spin-3 layout at FF the top delivers no
input earlier than 16.7 ps after the mean (``u_antenna_2/in_seed[25]``, one
inverter behind a corridor pipeline register), and most arrive 30 to 45 ps
after it, in both modes. The partition's own sign-off launches its inputs from
the reference register's early clock, 6.8 ps before the mean at FF (11.7 ps at
SS). The chip needs no padding, so the 7 ps that remain cover only the
partition's own sign-off reading of its ports, and the partition's worst input
hold at sign-off stays positive (hold at FF is +8.1 ps over the whole
partition). The power on the workload fell from 70.29 mW (spin-2) to
70.04 mW, and the partition holds 1,009 hold-repair buffers (1,039 in release
1.2).

Second checkout
---------------

The stage sums once held the partition abstract's path and the kit's folder.
They now hold only file contents and settings, with the kit's views summed by
content. A second clone of commit 928a000 in another folder
(``/var/cache/gondomar/second``), with its build folder linked to the same
build, ran ``make top THREADS=8`` and reran no stage: 59 steps answered
"unchanged" and nothing else ran.

Timing views
------------

After spin-5 the partition's fast timing view was written again in a session
that loaded only the FF libraries, and compared with the flow's: the arcs
were equal, but the flow's header gave the slow library's nominal 0.70 V and
25 C, because the flow loaded the slow libraries first and added the corner's
as a scene. Commit 33a55f2 loads only the corner's own libraries for each
view. A rebuild with it left both routed layouts equal byte for byte, and the
release run on commit 366f5bc matched every recorded figure
(``release.rst``).

Release 1.2 against release 1.3
-------------------------------

======================================  =======================  =======================
figure                                  release 1.2              release 1.3
======================================  =======================  =======================
setup at SS, partition                  +86.6 ps                 +107.0 ps
setup at SS, top                        +34.0 ps (ECO top)       +41.3 ps
setup at SS, flat                       +34.0 ps                 +30.2 ps
hold at FF, partition and top           +7.9 and +5.6 ps         +8.1 and +8.9 ps
hold at FF, flat, both modes            +5.6 ps                  +8.2 ps
clock insertion, flat, SS               413.5 ps                 401.2 ps
skew, flat, SS, TT and FF               85.1, 54.7, 44.1 ps      86.2, 58.5, 48.2 ps
cfg_clk against clk, worst pair         23.9 ps                  24.0 ps
static IR drop, partition and top       0.76%, 1.85%             0.64%, 1.85%
power on the workload, TT               70.16 and 306.00 mW      70.04 and 305.55 mW
SLVT share, partition and top           10.2%, 13.8%             12.0%, 12.7%
hold-repair buffers                     1,039 and 1,289          1,009 and 1,341
placed cells, spares apart              23,953 and 26,091        23,976 and 26,257
spare cells                             none                     480 and 636
decap share of the fill                 none                     53.3% and 97.1%
scan chains (flops)                     694-695, 656-677, 392    694-695, 659, 392
line and branch coverage, top           99.1%, 96.7%             99.1%, 96.7%
line and branch coverage, partition     98.9%, 96.4%             98.9%, 96.4%
mutants, top                            30 of 30, 17 of 20       30 of 30, 17 of 20
mutants, partition                      28 of 30, 18 of 20       29 of 30, 18 of 20
gate-level runs                         22 and 24                22 and 24
router markers, DRC, LVS                0, pass, pass            0, pass, pass
======================================  =======================  =======================

The partition draws less than in release 1.2 although it now carries 480
spares and 1.2 mW of leakage in all, because the smaller input padding took
out hold buffers on its input paths. The top draws 0.45 mW less with its
spares; its register tree ends about 12 ps earlier.

Not run
-------

No metal-only ECO was tried on the spares, so the mix and the reach are
argued in the plan, not shown by a fix. The decap cells' leakage and their
effect on the supply's dynamic drop are not measured, since the kit has no
model of them and the sign-off drop is static. The flat setup margin of
+30.2 ps on the scan output of chain 35 was not improved: moving the chain's
last flop would break the clock tree order of the chains.
