ECO: the START guard
====================

The files and make targets named here (``eco/start_guard``, ``flow/eco.mk``,
``scripts/mask_xor.py``, ``signoff/gondomar_start_guard.toml``) are those of
release 1.4, commit d73f6ee. Since release 1.5 the guard is part of the sources
themselves, and its four faults are planted in them by both top configurations.

Release 1.4 makes every START defined (interface specification, Configuration
registers, START and RECEIVING). START arms the input once, and once the
input is started a START changes nothing in the ``clk`` domain. A START
accepted while the input is receiving a symbol answers SLVERR, and ``STATUS``
bit 3 shows the one copy of the receiving state that decides the answer, so
that a read and a START accepted at the same ``cfg_clk`` edge agree.

The change is a metal-only ECO on the routed top of release 1.3. The frozen
sources, flow and sign-off configurations stay as they were, and ``make``
still rebuilds release 1.3. The RTL and bench changes are patches in
``eco/start_guard`` (the model needs none), which ``make -f flow/eco.mk``
applies to a copy of the sources in ``build/gondomar_start_guard/source``
before it synthesizes the copy for the equivalence check. The layout script
``eco/start_guard/eco.tcl`` works on the frozen top's final database and uses
only the cells named ``spare_g*``. It adds, removes, moves and resizes no
cell, fill, decap or tap included. The partitions are those of release 1.3.

Run guard-1 is the ECO top that this flow built from the layouts of release 1.3
at commit 7454f88. Its figures below come from the ``--record`` run of
``gondomar_start_guard`` and from the own checks on it.

The change
----------

The RTL patch touches three modules. ``input_slice`` gates START with
``~started`` before the tone count and ``started`` see it, and gives
``receiving = left != 0``. ``config_registers`` samples ``receiving`` into
``status_receiving`` at every ``cfg_clk`` edge, as it samples ``started``, shows
it as ``STATUS`` bit 3, and adds ``start_refused`` (a CTRL write with strobe 0
and START set while the copy is 1) to the write error, so that the refused
START neither launches nor answers OKAY. ``gondomar`` connects the two.

How each edit follows from the patch
------------------------------------

``eco/start_guard/query.py`` reads the frozen top's netlist and finds every
existing net by its function over the QN outputs of named registers, from the
cells' Liberty functions. It found the START pulse gate ``_18249_`` (an AND2
whose B input carries ``start_seen``'s QN), the largest AND of the tone
count's QN outputs ``_15274_`` (bits 0 to 9, so bits 10 and 11 remain), four
nets that decode "not STATUS" from ``read_addr[15:2]`` and three that give
"read issued" (``ar_held & ~axi_rvalid``). The layout script takes the nearest
of each to its load, and each term takes the nearest group, from the centre of
the pins it connects, with free cells for one of its forms.

====  ======  =====  ================================================  ==========================================
group role    pin    net                                               term
====  ======  =====  ================================================  ==========================================
025   nand    A, B   ``_06346_`` (start_seen QN), ``_06325_``          START acted on while not started
              Y      ``eco_start_armed_n_n``
025   inv1    A, Y   ``eco_start_armed_n_n``, ``eco_start_armed_n``    to ``_18249_`` B
024   ao22    A1,A2  ``_05844_``, ``_05845_`` (left[10], left[11] QN)  bits 10 and 11 of left == 0
              Y      ``eco_left_pair_zero``
024   nand    A, B   ``_15274_``, ``eco_left_pair_zero``               receiving = left != 0
              Y      ``eco_receiving``
025   flop    D      ``eco_receiving``                                 the one copy in cfg_clk
              CLK    ``clknet_leaf_12_cfg_clk`` (start_launch's leaf)
              SE     ``scan_enable_tree_0_23_out``
              SI     ``_00349_`` (QN of ``write_data[29]``)
              QN     ``eco_receiving_copy_n``, to ``write_data[30]`` SI
025   ao22    A1,A2  ``net12620`` (old launch D), copy_n               start_launch D = old D & ~copy
              Y      ``eco_start_launch_next``
025   inv0    A, Y   copy_n, ``eco_receiving_copy``                    copy
022   aoi22   A1,A2  ``net12620``, ``eco_receiving_copy``              axi_bresp[1] D = old D | (launch & copy)
              B1,B2  ``net12888`` (old bresp D), ``spare_g022_one``
              Y      ``eco_bresp_next_n``
022   inv0    A, Y   ``eco_bresp_next_n``, ``eco_bresp_next``
012   nor     A, B   ``net8469`` (not STATUS), copy_n                  STATUS word & copy
              Y      ``eco_status_copy``
012   aoi22   A1,A2  ``net7821`` (read issued), ``eco_status_copy``    axi_rdata[3] D = old D | (issued & ...)
              B1,B2  ``_07934_`` (old rdata D), ``spare_g012_one``
              Y      ``eco_rdata3_next_n``
012   inv0    A, Y   ``eco_rdata3_next_n``, ``eco_rdata3_next``
====  ======  =====  ================================================  ==========================================

Every other pin of these 12 spares stays on its group's tie net. The full
table, which the spare check holds the layout to, is
``eco/start_guard/spares_used.txt`` (written by the layout script). Five
existing pins changed net: ``_18249_`` B, the D pins of ``start_launch``,
``axi_bresp[1]`` and ``axi_rdata[3]``, and ``write_data[30]`` SI.

The ECO touched 33 nets: 13 new nets, 12 existing nets that lost or gained a
pin (``_06346_``, ``_06325_``, ``_05844_``, ``_05845_``, ``_15274_``,
``net12620``, ``net12888``, ``_07934_``, ``net8469``, ``net7821``,
``clknet_leaf_12_cfg_clk``, ``scan_enable_tree_0_23_out`` and ``_00349_``) and
the tie nets of the four groups. Their wires were taken up (21 had wires) and
global and detailed routing ran incrementally with every touched net held to
M2 to M5. The router's own report lists the 8 markers that its report on the frozen top
already lists, all M5 spacing against the partitions' pin rows; the sign-off
command counts no router marker on either, and its routing and DRC checks pass
on both. The frozen check counts 33 nets rerouted, none of them a
neighbour.

.. image:: eco_start_guard.png

The picture (``make -f flow/eco.mk eco-picture``) shows the west column, 0 to
65 um by 0 to 62 um, with one memory at the top left. The used spares are red,
the rest of their groups yellow, the registers the fix feeds purple.

New paths
---------

``make -f flow/eco.mk eco-paths`` times the worst path through the output of
every used spare on the final extraction. Its summary::

    func  slow setup through 12 spare outputs, worst 269.1 ps through spare_g025_nand/Y
    func  slow hold  through 12 spare outputs, worst 68.3 ps through spare_g025_flop/QN
    func  fast setup through 12 spare outputs, worst 553.8 ps through spare_g025_nand/Y
    func  fast hold  through 12 spare outputs, worst 13.6 ps through spare_g024_nand/Y
    shift slow setup through 12 spare outputs, worst 9236.6 ps through spare_g012_inv0/Y
    shift slow hold  through 12 spare outputs, worst 68.3 ps through spare_g025_flop/QN
    shift fast setup through 12 spare outputs, worst 9572.1 ps through spare_g012_inv0/Y
    shift fast hold  through 12 spare outputs, worst 13.6 ps through spare_g024_nand/Y

The worst hold is the new crossing, ``left[10]`` through the AO22 and NAND2
into the sample at FF, with 13.6 ps. No repair was needed. The new pair's
clock arrivals differ by 0.3, 15.9 and 23.7 ps at SS, TT and FF (flat clock
check, ``left[7]`` against the sample), within the 30 ps of the crossing
budget, and the worst crossing pair of the design stays at 24.0 ps.

Frozen check and changed masks
------------------------------

The sign-off command's frozen check passes base layers, placement, ports,
pins, pin order, outline, the clock tree (the spare flop excepted, as a new
sink) and the layers V5 to M9, with 0 cells added, removed, moved and resized
and 33 nets rerouted. Its M1 item fails::

    fail layer/M1: 31 changes: _05844_ (VIA12 new at 41.823 33.633), _05845_ (VIA12 new at 41.877 33.525), ...

Every one of the 31 is a VIA12 that the ECO added or took away at a cell's M1
pin. A metal-only fix reaches the spares' pins only through V1, and the M1
shapes of those vias lie within the pins, so the M1 mask does not change. The
item stands in ``signoff/pending`` as a 'tool:' row, and the changed-mask check
stands in for it.

``make -f flow/eco.mk eco-masks`` XORs the ECO top's GDS against the release
1.3 top's, layer by layer over the whole hierarchy (``scripts/mask_xor.py``),
and fails on any change outside V1 to M5:

=======  =====  ======  ========
layer    GDS    shapes  area um2
=======  =====  ======  ========
V1       21/0   128     0.0415
M2       20/0   423     1.4113
V2       25/0   230     0.0745
M3       30/0   479     2.6595
V3       35/0   85      0.0367
M4       40/0   170     4.1539
V4       45/0   26      0.0150
M5       50/0   38      1.5777
=======  =====  ======  ========

Every other layer, M1 (19/0) and V0 (18/0) included, has no difference. The
masks of the fix are V1, M2, V2, M3, V3, M4, V4 and M5.

Spare capacity left
-------------------

The spare check on the ECO top (``make signoff``, step "spares
gondomar_start_guard") finds 49 complete groups of 53 and the four used
groups held to the table. Without the four groups, 1,352 cells have no
complete group within 30 um, the worst at 54.0 um, which the check reports and
does not hold. Near the fix, the used groups keep these cells free: 025 buf,
aoi22, oai22, xnor and nor; 024 both inverters, flop, aoi22, buf, oai22, xnor
and nor; 022 inv1, nand, flop, buf, oai22, ao22, xnor and nor; 012 inv1, nand,
flop, buf, oai22, ao22 and xnor. The nearest complete groups are 000 (26.6 um
from 012), 018 (26.9 um from 024) and 029 (50.0 um from 025).

Before and after
----------------

=================================================  ==============================  ==============================
figure                                             release 1.3 (spin-5)            release 1.4 (guard-1)
=================================================  ==============================  ==============================
setup at SS, top                                   +41.3 ps                        +41.3 ps
setup at SS, flat                                  +30.2 ps                        +30.3 ps
hold at FF, top, both modes                        +8.9 ps                         +8.9 ps
hold at FF, flat, both modes                       +8.2 ps                         +8.2 ps
clock insertion, flat (SS)                         401.2 ps                        401.2 ps
skew at SS, TT and FF, flat                        86.2, 58.5, 48.2 ps             86.2, 58.5, 48.2 ps
cfg_clk against clk, worst crossing pair (FF)      24.0 ps                         24.0 ps
SLVT share, top                                    12.7%                           12.7%
cells added, removed, moved, resized               n/a                             0, 0, 0, 0
nets rerouted                                      n/a                             33 (goal 100)
complete spare groups at the top                   53                              49
chain 37                                           392 flops                       393 flops
router markers (sign-off), DRC, LVS                0, pass, pass                   0, pass, pass
=================================================  ==============================  ==============================

Not run
-------

The hand-off views of the ECO top are built by ``make handoff`` after the
release run. No timing repair ran, since no new path missed. The reset-edge
cases of the specification (a START accepted within two ``clk`` edges of the
core entering or leaving reset, and a core reset shorter than the START's
effect) are not checked by the bench, which accepts either answer there.
