Power recovery (release 1.6)
============================

Release 1.6 lowers the block's power on the workload with release 1.5's
function, cycle counts, interface, memories, outlines and floorplan. Both
levels were laid out again from synthesis, once, at the 813.8 ps of the
1228.8 MHz grade, and the same layouts are signed off at both grades. The
runs below were made with ``make`` at eight threads. The figures come from the
sign-off command (version 1.6d), the flow's own reports, the own checks and
``scripts/power_split.py`` where named.

First estimate
--------------

The split of release 1.5's power (runs grade-11) by group, unit and cell class
is in the specification (Power recovery, First estimate). At 1228.8 MHz the
memories take 61.2 mW of the partition's 74.4 mW: 30 mW of allowance, which
the sign-off command adds whatever the design does, 1.2 mW of leakage and
29.8 mW of clock power, about 3.3 mW for each memory. The instance table of the
partition's record run shows every memory at the same figure, busy or not::

    u_band_0.u_macro     fakeram_256x128  0.003325682  2.99e-05  0.000128900  0.003484503
    u_estimate.u_macro   fakeram_256x64   0.003306090  5.23e-07  0.000128900  0.003435513
    u_grid_0_0.u_macro   fakeram_256x128  0.003308610  1.66e-05  0.000128900  0.003454106

(instance, cell, internal, switching, leakage and total power in W.) The rest
of the partition is 13.2 mW, 9.6 mW of it in the clock tree and the registers'
clock pins and 2.9 mW in the datapath. The top's own cells draw 9.8 mW and its
three memories 10.3 mW of their own. The memories' clock power is the one
large group that the design can move, and no other group comes within a
factor of three of it, so the first fix gates the memory clocks and the
others wait (specification, Power recovery, Fixes).

Fixes
-----

Memory clocks gated (run power-1). Each memory takes its clock from its own
``clock_gate``, opened by the memory's chip enable of the cycle, with
``scan_en`` as test enable. The chip enables were already registers, and no
read path or capture register changed. In the layout the flow sizes each gate
to ICGx8DC and places it beside its memory's clock pin. The chain that fed the
memory's clock pin in release 1.5 now feeds the gate's clock pin, chosen on the
arrival at the memory pin behind the gate. On the partition of run power-1 the
memories' own power at 1228.8 MHz fell from 31.2 mW to 5.9 mW and the
partition's from 74.4 mW to 48.9 mW. The top's power was not measured on
run power-1.
Run power-1 missed two of the release's targets, which the next fixes answer.

Memory roots (run power-2). In run power-1 every memory pin landed later than
its aim once all nine chains hung on the one memory root, and the chain
choice, which had judged each memory alone, could no longer reach it::

    macro clocks: round 2, u_estimate.u_macro aimed at 126.5 ps from clknet_macro_root through 2 repeaters, 32.4 ps off
    slow: u_estimate.u_macro/clk at 160.0 ps, -12.4 ps ahead

The memories came up to 18 ps after the registers' mean at SS, where release
1.5 had them 4 to 22 ps ahead, hold repair added more buffers, and the
partition's decap share fell to 49.8% of the filled area, under the 50%
target (own spare check, ``MISS decap: decap 49.8% below 50%``). The chains
now start at two roots beside the tree's root, one for the west memories and
one for the east, and every chain is chosen a second time with all the others
in place. Feeding the chains from the clock port instead put 48 ps on every
register's clock and was dropped, and a larger single root was slower. In run
power-2 the tree stage's report puts the memory pins 1.5 to 23.9 ps ahead of
the registers at SS and 9.8 to 23.4 ps at FF, and the decap share is 50.6%.

cfg_clk delay line (run power-2). The top's ``cfg_clk`` registers at the
crossing are aimed at the ``clk`` registers they meet by a delay line of the
trunk's buffers. With the new partitions the line came 28 ps after ``clk`` at
FF and 11 ps at SS after extraction, and the worst pair missed the 30 ps
budget (own flat clocks check)::

    MISS crossing fast: cfg_clk +34.0 ps against clk at u_axi_lite_slave.axi_bvalid$_DFFE_PP_/CLK and u_reset_sync_core.rst_n_sync$_DFF_P_/CLK, beyond 30 ps

Each stage of the line ran the column's full height, so wire made most of its
delay, which changes less from SS to FF than the cells of the ``clk`` tree (the
line fell by 22% from SS to FF, the tree by 30%), and one stage (57 ps at SS,
45 ps at FF) was too coarse to trim. Larger or smaller buffers only slowed it.
The stages now run half the column's height, and in run power-2 the worst pair
is 13.8 ps at SS and 6.3 ps at FF.

Top ECO (run power-3). With the new partitions the top's worst setup at
1228.8 MHz was an ``eq_ready`` input into the output packer, +25.2 ps alone
and +10.0 ps flat over both levels, under the +20 ps target::

    0.0252 Startpoint: eq_ready (input port clocked by clk) Endpoint: u_output_packer.read_pointer[2]$_DFFE_PP_
      21.8  797.8 ^ hold17003/Y (HB1xp67_ASAP7_75t_L)

The path began with a hold cell that the ECO's shift-mode hold repair had put
on the input, on an extraction where the setup repair's new nets carried no
wires. Once routed, every ``eq_ready`` path kept 38.7 ps of hold at FF with the
cell, in both modes, so it only took setup. In the shift mode the scan flops
take their scan inputs, and the paths into their D pins have the functional
mode's clocks and hold budgets, so the shift-mode repair now keeps to the
scan paths and leaves the D pins to the functional repair. It put 14 hold
cells in where it had put 177. The top alone reads +63.9 ps at 1228.8 MHz and
the flat check +49.7 ps, with hold at +7.0 ps (top) and +7.4 ps (flat).

Runs
----

=========  =========================================================  ==============================================
run        change                                                     result
=========  =========================================================  ==============================================
power-1    memory gates, one memory root, full-height cfg_clk stages  partition 48.9 mW at 1228.8 MHz, setup +82.1 ps;
                                                                      top setup +52.0 ps (power not run); decap
                                                                      49.8% in the partition, crossing 34.0 ps at FF
power-2    two memory roots chosen in two rounds, half-height         partition 49.0 mW, decap 50.6%; crossing 13.8
           cfg_clk stages                                             ps; top 213.5 mW, +25.2 ps, flat +10.0 ps
power-3    shift-mode hold repair kept to the scan paths              ``--record``: SIGNOFF PASS at both levels and
                                                                      grades, all 18 own checks passed
=========  =========================================================  ==============================================

Run power-3 is the partition of power-2 and the top rebuilt from its ECO
stage. Its ``--record`` runs are in ``excerpts/`` (``*_power-3.txt``).

.. image:: gondomar_floorplan.png

.. image:: antenna_partition_routed.png
   :width: 300

Against release 1.5
-------------------

Release 1.5's figures are those of the ``--record`` runs of grade-11 and its
own checks (``speed_grade.rst``), release 1.6's those of the ``--record`` runs
power-3 and the own checks of the same ``make signoff`` run. Power is on the
sign-off workload at TT, split by ``scripts/power_split.py``.

==================================  ======================  ======================  ======================  ======================
figure                              release 1.5, 904 ps     release 1.5, 813.8 ps   power-3, 904 ps         power-3, 813.8 ps
==================================  ======================  ======================  ======================  ======================
power, partition                    70.1 mW                 74.4 mW                 47.2 mW (-32.6%)        49.0 mW (-34.1%)
power, top                          305.9 mW                325.0 mW                205.5 mW (-32.8%)       213.5 mW (-34.3%)
partition: memories' own power      28.2 mW                 31.2 mW                 5.4 mW                  5.9 mW
partition: memory allowance         30.0 mW                 30.0 mW                 30.0 mW                 30.0 mW
partition: clock tree buffers       2.8 mW                  3.1 mW                  2.7 mW                  3.0 mW
partition: registers                6.5 mW                  7.2 mW                  6.5 mW                  7.2 mW
partition: datapath                 2.6 mW                  2.9 mW                  2.6 mW                  2.8 mW
partition: leakage                  1.24 mW                 1.24 mW                 1.25 mW                 1.25 mW
top's own memories, own power       9.3 mW                  10.3 mW                 0.4 mW                  0.4 mW
top's own cells                     8.8 mW                  9.8 mW                  8.7 mW                  9.6 mW
setup at SS, partition              +155.7 ps               +103.0 ps               +149.6 ps               +89.7 ps
setup at SS, top                    +142.0 ps               +51.8 ps                +152.9 ps               +63.9 ps
setup at SS, flat                   +128.0 ps               +37.8 ps                +122.4 ps               +49.7 ps
hold, partition / top / flat FF     +7.9, +6.7, +6.6 ps     same                    +7.3, +7.0, +7.4 ps     same
insertion, flat (SS)                411.9 ps                same                    384.8 ps                same
skew SS / TT / FF                   60.8, 50.2, 43.4 ps     same                    72.6, 62.9, 58.4 ps     same
cfg_clk against clk, worst pair     27.3 ps                 same                    13.8 ps (SS)            same
IR, partition (worst rail)          0.64%                   0.71%                   0.59%                   0.66%
IR, top (worst rail)                1.86%                   1.98%                   1.16%                   1.20%
SLVT, partition / top               16.0% / 17.3%           same layouts            18.3% / 16.9%           same layouts
hold-repair buffers                 790 / 1,157             same layouts            710 / 1,215             same layouts
spares, share and worst reach       1.95%, 18.0 um /        same layouts            1.96%, 18.1 um /        same layouts
                                    2.32%, 27.2 um                                  2.46%, 28.8 um
decap share of the fill             50.4% / 97.1%           same layouts            50.6% / 97.1%           same layouts
router markers, DRC, LVS            0, pass, pass           same                    0, pass, pass           same
==================================  ======================  ======================  ======================  ======================

The skew grew by 12 to 15 ps at each corner, because the memories' clock
pins now land earlier against the top's registers, and it stays within the
100 ps limit. Nothing of release 1.5's function, cycle counts, interface or
outlines changed.

Not run
-------

Clock gates on enabled register banks, still operands, the clock tree's own
power and Vt or size recovery were not tried: after the memory gates the
registers' clock pins (6.5 mW of the partition at 1228.8 MHz) and the clock
tree (3.0 mW) are the largest movable groups, and the targets were met
without them. The partition's decap share, 50.6% against 50%, was left with
its small margin. The memory gates' stuck-open faults are visible only to the
power check (``doc/verification.rst``, Release 1.6). The hand-off views are
recorded in ``handoff.rst``.
