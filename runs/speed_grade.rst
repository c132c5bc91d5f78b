Speed grade 1228.8 MHz (release 1.5)
====================================

Release 1.5 builds both levels once, at the 813.8 ps of the 1228.8 MHz grade,
and signs the same layouts off at both grades. The sources are those of
release 1.4 with the START guard in the RTL. The runs below were made with
``make -f flow/flow.mk`` at four to eight threads. Each closure run rebuilt
the top from the stage that its change touched, and the figures come from the
flow's own reports, the path class report (``make -f scripts/records.mk
path-classes``), the own flat checks and the sign-off command where named.

First estimate (run grade-1)
----------------------------

Run grade-1 placed and routed both levels at 813.8 ps on release 1.4's
sources and floorplan (commit d8a928f), with scan flops, clock gates, OCV and
uncertainty in. The worst setup slack at SS by class (placed: ideal clocks and
estimated wires; routed: the tree and the final extraction):

=========  ==========================================  =========  ==========
level      class                                       placed ps  routed ps
=========  ==========================================  =========  ==========
partition  grid macro read into the read register      +241.2     +300.5
partition  tone window into the lanes                  +264.5     +179.4
partition  band accumulator                            +39.1      +119.0
partition  complex multiply                            +16.3      +89.2
partition  Wiener smoother                             +17.4      +99.1
partition  inputs                                      +31.3      +110.2
partition  outputs                                     +124.2     +156.3
partition  register to register                        -2.7       +88.7
top        corridor stage into ``u_antenna_3``         +451.8     +168.9
top        ``u_antenna_3`` outputs into the corridor   +223.3     +137.3
top        broadcast into the corridor stages          +136.1     +106.7
top        Doppler estimator                           +45.1      +46.3
top        clk to cfg_clk crossing                     +319.1     +259.1
top        cfg_clk to clk crossing                     +163.3     +108.4
top        reset synchronizers                         +384.4     -14.3
top        equalizer and FFT ports                     +57.1      +39.6
top        ``eq_ready`` into the packer                +71.6      +38.4
top        scan outputs at the default budget          +85.3      +39.3
=========  ==========================================  =========  ==========

The sign-off command's timing groups (``--only
sdc,slack,clocks,electrical,constrained,exceptions``) passed the partition at
1228.8 MHz and failed the top on one item::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.01404 ns (at least 0), cfg_rst_n to u_reset_sync_cfg.stage$_DFF_P_/D

Flat over both levels (own flat timing check) the functional mode at SS gave
-14.1 ps (``cfg_rst_n``), -8.2 ps on ``scan_out[32]`` and +5.7 ps on the
``eq_data`` outputs. The partition drew 74.6 mW on the workload at 813.8 ps
and 70.3 mW at 904 ps, with 0.68% of IR drop. No logic class missed by more
than the placement's -2.7 ps, so the RTL was left as it is.

Fixes
-----

Reset pins (runs grade-2 and grade-7). The reset pins carried an input delay
of half the period against the mean clock arrival and a one-period
``set_max_delay -ignore_clock_latency``. The timer counts the reference
register's latency into such an input delay::

    407.0  834.2 ^ input external delay
      0.0  834.2 ^ cfg_rst_n (in)
    813.8  813.8   max_delay

The pins now have no input delay and a bound of the block's half of the
period (406.8 ps at 1228.8 MHz, 452 ps at 1105.92 MHz), after the design
review found that a one-period bound without the input delay gave the block
the modem's half as well (finding H1). The sign-off note reads ``timed by
set_max_delay alone, with no port budget: cfg_rst_n, rst_n``.

Scan outputs (run grade-2). The top's clk chains ended on flops of the output
packer, up to 480 um east of their pins under the west column::

     55.9  447.8 v u_output_packer.gen_entry[15].stored[145]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     ...   seven BUFx12f repeaters ...
      0.7  715.1 v scan_out[32] (out)
           -8.2   slack (VIOLATED)

At the tree stage each top clk chain now ends at its flop nearest the south
edge and its two pins move along the edge to it (``flow/scan_order.tcl``).
The scan outputs left the worst paths. A pin beside its last flop then missed
output hold flat by 4.0 ps at FF in run grade-8, so the top's ECO gives the clk
outputs 40 ps more hold (``TOP_PORT_HOLD_MARGIN``, run grade-9; this line said 15 ps until release
1.6, while the flow and the closure table have held 40 ps since run grade-9).

Equalizer outputs (runs grade-3 to grade-6). With the scan outputs fixed, the
worst flat path was an ``eq_data`` output, -9.9 ps, whose register the placer
had put in the corridor 180 um from its pin. Run grade-3 moved the output
registers to the rows of their pins, and ``eq_ready``, which enables all 192
of them, then missed by 22.5 ps, so that change was dropped. The top alone
read those outputs 40 to 45 ps better than the flat check, because the flat
mean clock counts the partitions' registers, which ended 20 to 40 ps before
the top's at SS. Two changes took that offset out. The tree stage's balance
had added no delay to the trunk (``clock balance clk_delay_trunk: 0 buffers,
worst corner 31.6 ps off``), because its delay cell drove the wire to the
trunk's first repeater; the delay cells now stand beside that repeater. The
estimate at that stage reads the top's register tree about 30 ps and the trunk
about 16 ps earlier than the extraction, so the aim is the partitions' mean
latency less 20 ps (126 and 70 ps). With the top's repair margin raised from
10 to 40 ps the flat worst path went from -9.9 ps to +14.3 ps (run grade-6)
and the skew at SS from 95.9 to 77.7 ps.

Hold-repair buffers (run grade-7). Run grade-6 had 1,828 hold-repair buffers
at the top against the target of 1,500. The class report showed the global
route stage's repair at the crossings and the partition pins leaving ends far
above the margin::

    cfg_clk and clk crossing: 594 buffers on 215 ends ... worst end slack after repair: 39.6 ps
    partition pin (top only): 577 buffers on 200 ends ... worst end slack after repair: 50.7 ps

The top's extracted ECO now takes out every hold cell that hold can spare with
10 ps on the extraction, and sweeps the buffers left driving nothing::

    hold recovery: 683 of 1076 hold cells on paths under 1000 ps taken out
    hold recovery: 43 buffers driving nothing taken out

The top then held 888 hold-repair buffers, and the flat setup rose to +27.9 ps.

Spare groups and router markers (runs grade-8 and grade-9). The groups follow the logic
(``doc/plan.rst``, Spare cells), and the partition's abstract opens its M5
obstruction around each pin, which took the top's router markers from 8 to 0.

Closure runs
------------

==========  ==================================================  =========  =========  =======  =========
run         change                                              top ps     flat ps    hold ps  top hold
                                                                                                buffers
==========  ==================================================  =========  =========  =======  =========
grade-1     release 1.4 sources and floorplan at 813.8 ps       -32.9      -14.1      +8.3     n/m
grade-2     reset pins, scan pins at chain ends, aim 136/84     +32.3      -9.9       +7.5     n/m
grade-3     equalizer registers beside their pins               -22.5      n/r        +8.4     n/m
grade-4     top repair margin 40 ps                             +38.8      -4.8       +4.3     1,977
grade-5     trunk delay beside its first repeater, aim 126/70   +41.8      -7.0       +8.3     1,854
grade-6     both                                                +58.6      +14.3      +3.0     1,828
grade-7     reset bound of half the period, hold recovery       +27.7      +27.9      +4.5     888
grade-8     spares along the logic, abstract open at pins       +46.9      +32.4      -4.0     960
grade-9     top's clk outputs 40 ps more hold                   +46.9      +32.0      +8.1     1,060
grade-10    no cell under the partitions' pin rows              +50.7      +50.7      +8.1     1,201
grade-11    no top M2 to M4 over the partitions (release)       +38.1      +37.8      +6.6     1,157
==========  ==================================================  =========  =========  =======  =========

Top and flat slack are setup at SS at 813.8 ps (top: the flow's final report;
flat: own flat timing check), hold the flat worst at FF. n/m: not measured,
n/r: not run.

IR drop (run grade-10). The record run of grade-9 failed the top's IR check at
both grades::

    fail drop/VSS: 2.2061 % (at most 2), 15.4 mV at clkbuf_7_19__f_clk (479.844, 14.04)
    fail drop/VSS: 2.4421 % (at most 2), 17.1 mV at clkbuf_7_19__f_clk (479.844, 14.04)

The drop was local. Under each partition's pin row the top's M5 straps stop
6 um below the partition's edge, and the strip was kept clear of cells by a
soft placement blockage. The clock tree and the repair put ``u_antenna_3``'s
trunk buffer, a register tree buffer and four repair buffers into that strip
(x 473 to 483 um, y 14 um), where no strap reaches, and every other spot of the
VSS map stayed under 13.9 mV. The blockage is now hard through every placement
stage and is taken away before the fill, since the taps in the strip predate
it. The design review had predicted a top VSS drop at about 2.0% from the
power alone (finding H2). The same change also took the ``eq_data`` repeaters
out of the channel between ``u_antenna_2`` and ``u_antenna_3`` and the flat
worst setup path to +50.7 ps.

Deck marker (run grade-11). The ``--record`` runs of grade-10 passed every
check but the deck's, which found one marker at both grades::

    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (412.80, 19.38) in gondomar

The top's net ``_13251_`` ran up M3 at x 412.821 um, 0.17 um inside
``u_antenna_2``'s east edge, where the partition's abstract leaves a sliver
open, and met the partition's own M3 there. The top's global route now
obstructs M2 to M4 over each partition's outline, layers that over a partition
belong to it alone.

Run grade-11 is the layout of the release. Its clock tree, flat over both
levels (own flat clock check at 1228.8 MHz)::

    slow     clk       25467      411.9 u_antenna_2/u_mac_lanes.band_word[47]$_DFFE_PP_/CLK
    slow     skew   60.8 ps over 25467 clk sinks
    typical  skew   50.2 ps over 25467 clk sinks
    fast     skew   43.4 ps over 25467 clk sinks
    fast     crossing: 484 register pairs, ... worst pair 27.3 ps

Spare cells
-----------

The spare groups now follow the logic: the partition's 41 groups lie within
1.9 points of each 3 by 3 square's share of cells (run grade-9; release 1.3
had 29.3% of its groups in a south-west square that holds 6.5% of the cells),
and the top's 52 within 4.8 points (run grade-11).
At the top the share and the spread are met, and reach is not. The top's
timing repair puts the repeaters of the ``eq_data`` outputs in the channel
between ``u_antenna_2`` and ``u_antenna_3``, far from every cell of the
estimate from which the groups are placed, so five cells there end up beyond
the 30 um reach::

    spares: 660 cells in 55 groups, 26487 placed standard cells, share 2.49%
    reach: worst 38.4 um at _17399_, limit 30.0 um

Three placements were tried, each on the top of the closure run then current:

=========================================================  ============  =============  ===================
groups placed from                                         share         worst reach    spread, worst square
=========================================================  ============  =============  ===================
an estimate repaired for slew, within 4 points (kept)      2.49%         38.4 um, 5     within 4.5 points
an estimate repaired for timing as well, within 4 points   2.37%         40.4 um, 1     5.8 points (south)
the same within 3 points                                   2.86% (over)  27.5 um        within 3 points
=========================================================  ============  =============  ===================

The third met reach in one build and lost it in the next (48.4 um, 2.96%), as
the closure moved the repeaters. The first was kept. From run grade-10 on, with the
strips under the pin rows closed, the channel's repeaters went, and the top's
groups meet every rule. In run grade-11::

    spares: 624 cells in 52 groups, 26925 placed standard cells, share 2.32%
    reach: worst 27.2 um at rebuffer4739, limit 30.0 um

and every square lies within 4.8 points. The pictures
``antenna_partition_spares.png`` and ``gondomar_spares.png`` show the groups
of run grade-11.

Against release 1.4
-------------------

Release 1.4's figures are those of its README column (runs spin-5 and guard-1
at 904 ps); release 1.5's are those of the ``--record`` runs of grade-11 and
the own checks on that build, which the release run of commit b13e85e
matched item for item and figure for figure (``release.rst``).

==================================  ======================  ======================  ======================
figure                              release 1.4, 904 ps     grade-11, 904 ps        grade-11, 813.8 ps
==================================  ======================  ======================  ======================
setup at SS, partition              +107.0 ps               +155.7 ps               +103.0 ps
setup at SS, top                    +41.3 ps                +142.0 ps               +51.8 ps
setup at SS, flat                   +30.3 ps                +128.0 ps               +37.8 ps
hold, partition / top / flat FF     +8.1, +8.9, +8.2 ps     +7.9, +6.7, +6.6 ps     +7.9, +6.7, +6.6 ps
insertion, flat (SS)                401.2 ps                411.9 ps                411.9 ps
skew SS / TT / FF                   86.2, 58.5, 48.2 ps     60.8, 50.2, 43.4 ps     60.8, 50.2, 43.4 ps
cfg_clk against clk, worst pair     24.0 ps                 27.3 ps                 27.3 ps
IR, partition (worst rail)          0.64%                   0.64%                   0.71%
IR, top (worst rail, VSS)           1.85%                   1.86%                   1.98%
power, partition / top              70.0 / 305.55 mW        70.1 / 305.9 mW         74.4 / 325.0 mW
SLVT, partition / top               12.0% / 12.7%           16.0% / 17.3%           same layouts
hold-repair buffers                 1,009 / 1,341           790 / 1,157             same layouts
router markers (router's report)    0 / 8                   0 / 0                   same layouts
spares, share and worst reach       1.96%, 23.5 um /        1.95%, 18.0 um /        same layouts
                                    2.36%, 28.3 um          2.32%, 27.2 um
==================================  ======================  ======================  ======================

Not run
-------

No RTL change was made, so synthesis's timing report is the only look at the
logic depth at 813.8 ps before placement. The typical corner's timing was read
only by the sign-off command. The equalizer output registers were moved beside
their pins once (run grade-3) and not again with the later tree and margins.
