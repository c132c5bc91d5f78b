Top closure
===========

The layouts of both levels were rebuilt from the repository on a new machine
before these runs. The partition came out with the same figures as route-2
(setup +76.4 ps, hold +9.8 ps, 69.9 mW) and passed a whole sign-off run again.

Scan paths. The mission-mode setup misses of top-route-1 (-51 ps) were the
paths from the south-west scan pins to the first scan flops of the farthest
partition, about 480 um for two 452 ps port budgets. Each partition chain now
passes a plain register on each side of the corridor (``scan_pipeline``), kept
out of the top's chains. At the next sign-off the worst setup path was an
input budget path (``eq_ready`` into the output packer, -6.8 ps) that carried
three hold buffers. The ECO on the extracted layout now repairs setup with a
10 ps margin before it repairs hold.

Memory clocks. The workload run on the final netlist, which sign-off's power
check needs, failed from symbol 5 on: the parameter broadcast carried wrong
leakage gains after the third update. A comparison of the partitions' inputs
between the RTL and the final netlist pointed at the top's memories, and the
netlist showed ``u_dmrs_corr`` and ``u_leakage_table`` clocked from
``clknet_0_cfg_clk``. The clock-tree stage had picked the nearest tree buffer
whatever its clock. It now takes only buffers fed from the ``clk`` port
through buffers alone and stops if a memory ends up elsewhere. This is also
the cause of the gate-level failures that top-route-1 put down to a
zero-delay race.

Random starts. Gate-level runs from random start states then failed at the
grid writer's first-tone assertion within two cycles, in the RTL as well (a
Verilator run with ``+verilator+rand+reset+2`` and seed 3). The registers
ahead of a partition's reset pin could start low for one cycle and arm the
assertions while the corridor stages still held random values. The
assertions now start after a reset held for three cycles. All nine bench
tests passed from eight random starts and from all ones in the RTL before the
change went in.

IR drop. With the bumps as feed areas the first grid read 5.17% (VDD) and
4.99% (VSS) against 2.0%. The sign-off script was run again on the same
layout with other feeds:

======================================  =========  ================================
feed                                    VDD drop   worst point
======================================  =========  ================================
bumps (sign-off)                        5.17%      ``u_antenna_2``
every M9 strap whole                    4.50%      ``u_antenna_2``
every M8 strap whole                    4.46%      ``u_antenna_2``
every M7 wire whole                     3.73%      ``u_antenna_2``
======================================  =========  ================================

So 3.7 points lay under the M7 wires. The check draws a partition's 70 mW at
the point of each of its M6 pin wires nearest the partition's centre, and the
currents in its report converge there along the minimum-width M6 pins. Over
the partitions, where the top routes no signal on M7, every group of four M7
tracks now holds a power bundle, and M8 has 0.8 um straps 0.5 um apart. That
gave 1.90%, with the worst point moved to the corridor cells under the
partitions' pin rows, which had no M5 strap within 12 um: the straps there
now stop 6 um below the partition edge, and a soft blockage keeps cells out
of the strip above them (1.75% on VDD).

In top-route-3 the VSS drop peaked at 2.32% at ``u_dmrs_corr``, on the west
edge of the die and 42 um from the nearest VSS bump column. Fed over every M7
wire, that point still read 1.18%: the memory's current climbed the 0.12 um M5
straps for up to 5.4 um to the M6 straps, 10.75 um apart. The memories now
have M6 straps at half that pitch over them, and the M9 straps stand 1.0 um
apart instead of 1.6 um. top-route-4 read 1.58% on VDD (at ``u_antenna_1``)
and 1.86% on VSS (at ``u_dmrs_corr``).

Routing. The ECO also takes up the nets that the router's markers name and
routes them again, which cleared the corridor's short and end-of-line markers.
The deck then found V0.M1.AUX.3 markers where the router had drawn M1 beside
the cells' own V0 cuts, four in the top (top-route-2) and one inside
``u_antenna_3`` (top-route-3), where the partition's own sample had not looked.
Both levels now route signals from M2 up, as the platform does. The partition
lost setup slack to it (+76.4 to +37.0 ps) and kept its hold (+9.0 ps), and the
16 spacing markers that the router had reported between the top's M5 wires and
the partition's old abstract beside its pins went away with the new abstract.

======================  ============  ============  ============  ============
figure                  top-route-1   top-route-2   top-route-3   top-route-4
======================  ============  ============  ============  ============
setup slack SS          -51.0 ps      +3.5 ps       +26.4 ps      +17.0 ps
hold slack FF           +13.1 ps      +11.1 ps      +12.5 ps      +12.0 ps
gate-level runs         11 of 22      0 of 22       22 of 22      22 of 22
IR drop VDD / VSS       10.6% (1)     5.17 / 4.99%  1.75 / 2.32%  1.58 / 1.86%
router markers          3             0             0             0
DRC markers (sample)    1             4             1             0
LVS                     1 short       pass          pass          pass
checks passed           20            24            27            29
======================  ============  ============  ============  ============

(1) with every M9 strap fed whole, before the bump feed areas.

top-route-2 is the layout of commit 8fd806c, top-route-3 that of commit
11675eb, and route-3 and top-route-4 those of commit 8b239e8 (bump feed points
of commit 3e229b9). The first run of top-route-4 failed only on the record of
the partition's run, whose figures had moved with the new routing layers
(``levels``). After the partition's recorded run (SIGNOFF PASS, 27 checks),
the top's recorded run gave::

    SIGNOFF PASS gondomar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels were run once more after the benches grew (a sweep of one-cycle
core resets in the top's bench, and a partition bench of its own, commit
32c2a48); both gave SIGNOFF PASS with the recorded figures (``record`` passed,
30 checks at the top). The DRC deck runs on a sample of 220 of the top's 1,100
windows, so a clean sample is not a clean die.

Own checks on top-route-4 and route-3 (``make own-checks``)::

    flat timing  func SS setup +20.5 ps, hold +22.1; func FF +155.1 / +9.2;
                 shift SS +877.6 / +22.1; shift FF +888.8 / +9.2
    flat clock   insertion 425.1 ps (SS) against 595; skew 84.4 ps (SS), 73.5 (TT),
                 77.8 (FF) against 100; cfg_clk against clk, worst pair 20.8 ps against 30
    rules        padding and reserved tracks clean at both levels; clock layers:
                 partition 5 segments on M4 (one net), top 310 segments on M2 to M5
    utilization  partition 56.0% with padding, top 19.6%
    Vt mix       SLVT 7.4% of partition cells, 10.0% of top cells
    scan shift   36 chains of the top flushed through: 696 cycles (20 chains),
                 697 (8), 844 (4), 845 (3) and 372 (the cfg_clk chain)
