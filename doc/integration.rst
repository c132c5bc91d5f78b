Integration notes
=================

``gondomar`` is a hard block of 547.776 x 198.72 um on ASAP7 with four
partitions in a row. It takes its clocks, resets, AXI4-Lite slave and scan
ports on the south edge, the FFT stream on the west edge and the equalizer
stream on the east edge, and it is fed from the modem's bump array above it.
Its ports, registers and reset behaviour are specified in the Gondomar-CE
interface specification, and its floorplan, clocking and power in the
Gondomar-CE specification.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/`` and
loads each of them back into the tool an integrator would use: the SDC and
Liberty into OpenSTA, the abstracts into OpenROAD and the GDS into KLayout.
A view that loads with a warning, or that does not match the abstract, stops
the build. ``make handoff-selftest`` shows each of these checks failing on a
damaged copy.

Both speed grades come from the same layout, so the GDS, abstracts, netlists
and SPEF serve both, and the timing views are written for each grade. The
files are named by level (``gondomar`` or ``antenna_partition``), grade,
mode (``func`` or ``shift``) and corner (``slow``, ``typical`` or ``fast``).

===========  ============  ==========  ==========
grade        file names    clk         cfg_clk
===========  ============  ==========  ==========
1228.8 MHz   ``1228``      813.8 ps    1627.6 ps
1105.92 MHz  ``1105``      904 ps      1808 ps
===========  ============  ==========  ==========

=========  ================================  ===================================================================
view       files                             contents
=========  ================================  ===================================================================
GDS        ``LEVEL.gds``                     the top with the four partitions merged in, and the partition alone
LEF        ``LEVEL.lef``                     abstract with the reserved tracks open (M7 for the top, M6 for the
                                             partition) and the supply pins (M8 and M9 for the top, M6 for the
                                             partition)
Liberty    ``LEVEL_GRADE_CORNER.lib``        timing model of each grade and corner, each written in a session of
                                             its own
netlist    ``LEVEL.v``                       routed netlist, with the fill and tap cells
SPEF       ``LEVEL.spef``                    extracted parasitics, one file for every corner and grade
SDC        ``LEVEL_GRADE_MODE_CORNER.sdc``   constraints of each grade, mode and corner, standing alone
=========  ================================  ===================================================================

The Liberty files of the two grades differ only in the clock pins' minimum
period, which the model writer takes from the period of the constraints (the
partition's slow ``clk`` pin reads 813.797 ps in the 1228.8 MHz model and
897.840 ps in the 1105.92 MHz model), and by rounding: one table entry of
the top's slow model reads 0.01 ps apart (run handoff-4, a line by line
comparison of the two grades' files). A timing run must load the files of one
grade only. The models of the 1105.92 MHz grade fail the minimum period check
at 813.8 ps, and each SDC carries its own grade's clocks, port budgets and
reset bounds.

The memories (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_128x64``)
are empty cells in the GDS under their own names, because the PDK has LEF and
Liberty views of them but no layout. The fill, decap and tap cells of the
netlists have no Liberty view either, so a timer treats them as black boxes.

The reserved tracks are every fourth routing track from the first one, at
0.016 um + k x 0.256 um (x on M7 over the top, y on M6 over each partition).
The abstract obstructs the layer everywhere else, with a design-rule width of
0.032 um, so that a route on a reserved track keeps only the minimum spacing
to it. Each opening is 0.096 um wide, which holds one minimum-width wire and
its spacing on each side, and no metal of either level lies in it.

ASAP7 has one set of extraction rules, so each level is extracted
once at nominal RC, with the via resistances that the sign-off uses, and the
same SPEF serves every corner. In route-4 and top-route-6 both files match the
sign-off's own extraction line for line after the header.

=========  ==============  ==============================
corner     cell library    parasitics
=========  ==============  ==============================
slow       SS              ``LEVEL.spef``, nominal RC
typical    TT              ``LEVEL.spef``, nominal RC
fast       FF              ``LEVEL.spef``, nominal RC
=========  ==============  ==============================

Note that the partition's timing models were written from the router's own
extraction of the partition, which gives about 9% more wire capacitance than
``antenna_partition.spef`` (35.3 pF against 32.4 pF over all nets in route-4).
A model is therefore slightly pessimistic against the partition's netlist with
its SPEF.

Changes in release 1.7
----------------------

Release 1.7 changes two functions. The leakage coefficients carry no channel
estimate (Gondomar-CE specification, Coefficients), so the cleaned tones on
``eq_data`` differ from those of release 1.6 for the same input, and each
pass now takes out the leakage for any channel gain and phase. ``CTRL``,
``TABLE_WRITE`` and ``WIENER_WRITE`` answer SLVERR exactly when a ``STATUS``
read accepted at the same ``cfg_clk`` edge shows bit 0 set (interface
specification, Configuration registers). A driver that treats SLVERR during a
core reset as a refusal sees no other change. Both levels are laid out again
from synthesis at 813.8 ps, and every view is new.

For the chip, the following changed:

* ``cfg_clk`` may reach its pin up to 10 ps before or after the ``clk`` edge it
  is aligned with (Clocks and port timing). The hand-off SDC of both modes
  carries that offset on every path between the two clocks.
* The shift mode's SDC no longer holds ``scan_en`` at 1. Its paths to every
  scan enable and clock gate test enable are timed against the shift clock,
  with the input delays of the other scan pins.
* Power on the workload at TT and the current of each rail at 0.7 V, from the
  ``--record`` runs leak-7:

  =====================  ====================  ====================
  level                  1228.8 MHz grade      1105.92 MHz grade
  =====================  ====================  ====================
  ``antenna_partition``  48.9 mW, 69.8 mA      47.1 mW, 67.3 mA
  ``gondomar``           213.1 mW, 304.4 mA    205.1 mW, 293.0 mA
  =====================  ====================  ====================

  The top's static IR drop at 1228.8 MHz is 1.20% on its worst rail.
* The latencies of the hand-off SDC move (Clocks and port timing).

The outlines, power pins, reserved tracks and every pin of fixed position are
those of release 1.6. The spare groups of both levels are placed anew, and so
are the top's scan pins of chains 28 to 36 (Pin map).

Changes in release 1.6
----------------------

Release 1.6 lowers the block's power. Each of the 39 memories now takes its
clock from its own clock gate beside it, opened by the memory's chip enable,
so a memory's clock runs only in the cycles in which it is read or written.
Both levels are laid out again from synthesis at 813.8 ps, and every view is
new. Nothing changes for software, and every register, bit and port behaves
as in release 1.5.

For the chip, the following changed:

* Power on the workload at TT and the current of each rail, which carries the
  whole current, VDD in and VSS out, at the TT supply of 0.7 V:

  =====================  ====================  ====================
  level                  1228.8 MHz grade      1105.92 MHz grade
  =====================  ====================  ====================
  ``antenna_partition``  49.0 mW, 70.0 mA      47.2 mW, 67.5 mA
  ``gondomar``           213.5 mW, 304.9 mA    205.5 mW, 293.5 mA
  =====================  ====================  ====================

  Release 1.5 drew 74.4 and 325.0 mW at 1228.8 MHz, 70.1 and 305.9 mW at
  1105.92 MHz. The memories' allowance of the specification (30 mW in each
  partition, 7.5 mW in the top's own memories) is inside these figures. The
  figures are those of the ``--record`` runs power-3. The top's static IR drop
  at 1228.8 MHz is 1.11% on VDD and 1.20% on VSS (Power feed and IR drop).
* The netlists hold the memory gates: nine ``ICGx8DC_ASAP7_75t_L`` cells in
  each partition (``u_grid_*_gate``, ``u_band_*_gate``, ``u_estimate_gate``)
  and three in the top (``u_dmrs_corr_gate``, ``u_leakage_table_gate``,
  ``u_wiener_sets_gate``). The timing views and the chip's timer see them as
  clock gating cells with their own setup and hold checks on the enable,
  which no constraint excepts. ``scan_en`` is every gate's test enable, so
  scan shift clocks every memory on every edge as before, and the ATPG model
  sees a memory's clock follow its chip enable in capture.
* The latencies of the hand-off SDC move (Clocks and port timing). The
  memories' clock pins stay ahead of the registers that write them, as in
  release 1.5.

The outlines, power pins, reserved tracks and every pin are those of release
1.5. The spare groups of both levels are placed anew along the logic.

Changes in release 1.5
----------------------

Release 1.5 adds the 1228.8 MHz grade (``clk`` at 813.8 ps, ``cfg_clk`` at
1627.6 ps) beside the 1105.92 MHz grade. Both levels are laid out again, once,
at 813.8 ps, and the same layouts are signed off at both grades, so every view
is new and the timing views come in one set for each grade (Hand-off views).
Nothing changes for software. The START guard of release 1.4 is now part of
the RTL, and every register, bit and port behaves as in release 1.4.

For the chip, the following changed:

* The reset pins ``rst_n`` and ``cfg_rst_n`` carry no input delay and are
  bounded by the block's half of the ``clk`` period, and the modem keeps the
  other half (Clocks and port timing).
* The scan pins of the top's ``clk`` chains 28 to 36 now stand on the south
  edge beside each chain's last flop, and their x positions come from the
  layout (see the hand-off LEF). The pins of chains 0 to 27 and 37 stay under
  the west column as before (Pin map).
* The partition's abstract has its M5 obstruction opened around each pin, out
  to the wide-metal spacing, where it shows the layout's own M5 shapes instead.
* The top's clock trees are new, aimed at the partitions' mean register
  latency less 20 ps, so the latencies of the hand-off SDC move (Clocks and
  port timing).

The outlines, power pins, reserved tracks and every other pin are those of
release 1.4. The spare groups of both levels are placed anew along the logic.

Changes in release 1.4
----------------------

Release 1.4 defines every START (interface specification, Configuration
registers, START and RECEIVING). For software, a START arms the input once: a
START written while the input is started changes nothing, and one accepted
while a symbol is being received answers SLVERR. ``STATUS`` bit 3 (RECEIVING)
shows the copy that decides that answer. A driver that used a second START to
restart the tone count must now apply a core reset and arm again; a driver
that writes START only once after each core reset sees no change. Every
other register, bit and port behaves as in release 1.3.

For the chip, release 1.4 is a metal-only ECO of the top of release 1.3. Its
cells, fill, decap, taps, ports, pins, outline, power pins and reserved tracks
are those of release 1.3, and the partitions and their views are unchanged.
The masks that differ are V1, M2, V2, M3, V3, M4, V4 and M5 (an XOR of the
top's GDS against release 1.3's, ``runs/eco_start_guard.rst``); M1, V0 and
everything from V5 up are the same. The ECO used 12 spare cells of the groups
012, 022, 024 and 025 in the west column, among them one spare flop, which is
now a sink of ``clknet_leaf_12_cfg_clk`` and stands in chain 37 after
``write_data[29]``, so that chain holds 393 flops. 49 complete spare groups stay for a later fix. The top's
netlist, GDS, SPEF, Liberty and SDC views are those of the ECO top and replace
the views of release 1.3.

Changes in release 1.3
----------------------

Release 1.3 is a new layout of both levels with the function of release 1.2.
The ports, pins, outlines, power pins and reserved tracks of both levels are
unchanged, and every view is new. Each level carries groups of spare cells
(``spare_gNNN_*``, 40 in each partition and 53 at the top, 12 cells each, with
their own tie cells and nets ``spare_gNNN_one`` and ``spare_gNNN_zero``) for a
metal-only ECO. They are in the netlists, the GDS and LVS, drive nothing and
join no clock or scan chain, so a timer sees only their leakage and a tie
cell on each input. Most of the fill is now decap (53% of the filled area in
the partition, 97% at the top), which the netlists list as cells without a
timing view. A later metal-only ECO changes only the wiring above the cells
of this release and takes its new logic from these groups. The top's clock
trees are new: at the slow corner the mean register latency of ``clk`` is
5.2 ps and that of ``cfg_clk`` 23.0 ps earlier than in release 1.2, and the
partition's 8.0 ps earlier, so the port delays of the hand-off SDC move by
as much (Clocks and port timing gives release 1.3's figures). The top's nine clk chains now hold
659 flops each.

Changes in release 1.2
----------------------

Release 1.2 adds the read-only register ``DOPPLER`` at 0x014 (interface
specification, Configuration registers), which software reads for the
modem's frequency tracking. A read or write of 0x014 now answers OKAY, where
release 1.1 answered SLVERR, and every other address answers as before. The
ports, pins, outline, power pins and reserved tracks of both levels are
unchanged, and so are the partition's views. The top's netlist, GDS, SPEF,
Liberty and SDC views are those of the ECO top and replace the views of
release 1.1. The ECO hung 20 new registers on existing leaf nets of
``cfg_clk``, so its mean register latency is 3.8 ps later at the slow corner
and 3.0 ps later at the fast corner than in release 1.1, which the hand-off
SDC below carries. The ``clk`` latencies moved by 0.3 ps or less.

Clocks and port timing
----------------------

``clk`` and ``cfg_clk`` enter on the south edge at the south-west corner, where
the modem's clock spine ends. ``cfg_clk`` must be the synchronous half-rate
clock of ``clk``, its rising edges within 10 ps of every other rising edge of
``clk`` at the pins, either way, because the paths between the two domains
are timed and have no synchronizer. The constraints carry that offset on
every path between the two clocks, in both directions and modes, so the
sign-off holds the block to it at every corner.

The reset pins carry no input delay. Each is bounded from the pin to the first
stage of its synchronizer by the block's half of the ``clk`` period, with
clock latency counted on neither side and no hold check. The modem keeps the
other half for its own path to the pin.

=============  ==============  ==============
grade          block's half    modem's half
=============  ==============  ==============
1228.8 MHz     406.8 ps        407 ps
1105.92 MHz    452 ps          452 ps
=============  ==============  ==============

The port delays of the specification count from the mean arrival of the clock
at the block's registers, not from the clock pin. The committed constraints
find that arrival with a procedure of the sign-off, which an integrator's timer
does not have, so the hand-off SDC is generated from them with the latency
written in as numbers. Every delay counts from the rising edge of ``clk`` or
``cfg_clk`` at its port, with the clock tree propagated, plus the mean
register latency below. Input maximum and output minimum delays take the late
mean and input minimum and output maximum delays the early mean, as the
sign-off times a port against a register of the block. For example, with the
latency below, the budget of 360 ps on ``fft_data`` becomes
``set_input_delay -max 736.7`` at the slow corner (360 + 376.7), and the one on
``fft_ready`` becomes ``set_output_delay -max 33.4`` (360 - 326.6), at both
grades, since that budget is the modem's and does not follow the period.

The latency is the mean over the registers that the clock reaches on its
rising edge, measured on the hand-off netlist and SPEF with the derates of
the SDC (late 1.05, early 0.95). It is the same in both modes and at both
grades, which share the layout and its parasitics.

The latency below is that of release 1.7, from run handoff-6 (``make
handoff`` on the build of the release run; ``runs/handoff.rst``). Against
release 1.6 (run handoff-5) the top's ``clk`` registers are 22.2 ps later at
the slow corner, ``cfg_clk`` 25.4 ps later, and the partition's registers
13.5 ps later behind its own pin. The partition has 4,557 registers against
4,869, since the band builder lost its multiplier pipeline.

=====================  =========  =======  ==============  ===============  ===========
level                  clock      corner   late mean, ps   early mean, ps   registers
=====================  =========  =======  ==============  ===============  ===========
``gondomar``           clk        slow     376.7           326.6            5,995
``gondomar``           clk        typical  295.2           257.1            5,995
``gondomar``           clk        fast     252.5           220.6            5,995
``gondomar``           cfg_clk    slow     363.1           317.0            394
``gondomar``           cfg_clk    typical  292.9           256.2            394
``gondomar``           cfg_clk    fast     256.0           224.4            394
``antenna_partition``  clk        slow     172.2           145.0            4,557
``antenna_partition``  clk        typical  131.0           111.4            4,557
``antenna_partition``  clk        fast     109.6           93.7             4,557
=====================  =========  =======  ==============  ===============  ===========

The modem's registers that drive ``fft_*`` and ``axi_*`` and that receive
``eq_*`` must therefore be clocked at that same latency, about 350 ps after
the corner pin at the slow corner, within the skew that the modem's own budget
allows. A neighbour clocked at the spine's end instead sees the block's
outputs about 350 ps later than the budget assumes. The timing views carry the
real latency, so a modem-level timing run shows the difference.

Start-up and resets
-------------------

Both reset pins are asynchronous and low active, and each passes a two-stage
synchronizer in its own domain. Every other flop has a synchronous reset or
none, so both clocks must run while a reset is asserted. A domain's registers
take their reset values at the third rising edge of its clock after the pin
falls and run from the third rising edge after it rises. Each reset pin must
stay low across at least two rising edges of its own clock. The partitions
follow the core reset two ``clk`` cycles later.

Start-up takes these steps:

1. Run ``clk`` and ``cfg_clk`` and assert ``rst_n`` and ``cfg_rst_n`` together.
2. Release both resets and wait until ``STATUS`` bit 0 reads 0. ``CTRL``,
   ``TABLE_WRITE`` and ``WIENER_WRITE`` answer SLVERR while the core is in
   reset.
3. Load all 256 words of the leakage table and of the Wiener sets through
   their staging registers. Neither memory is reset, and every Doppler update
   reads two words of each.
4. Write ``SYMBOL`` and ``DMRS_SEED`` for the first symbol.
5. Write ``CTRL.START`` while the FFT source is at a symbol boundary, and offer
   no FFT beat until four ``clk`` cycles after its response.

The equalizer counts N tones per symbol from the first beat after START, with
the num_rb that software gave for each symbol. Either reset can also be
asserted alone:

===================  ==================================  ==============================  ==============================================
reset                lost or returned to reset           kept                            software
===================  ==================================  ==============================  ==============================================
``rst_n`` alone      symbols in flight, the estimates    the configuration registers,    writes ``CTRL.START`` again at a symbol
                     and Doppler state, both parameter   the leakage table and Wiener    boundary of the FFT source, which need not be
                     sets, the started state, a memory   sets                            reset. The block accepts and discards beats
                     write still waiting                                                 until then, and the equalizer drops the
                                                                                         partial symbol it was receiving.
``cfg_rst_n`` alone  the registers (num_rb 273, no       processing, the started state,  resets the AXI master with the block, then
                     DMRS), an AXI transaction in        a memory write already handed   writes ``SYMBOL`` and ``DMRS_SEED`` again
                     progress                            to the core                     before the symbols that need other values
===================  ==================================  ==============================  ==============================================

Scan test
---------

The block has 38 scan chains. They shift with ``scan_en`` high and both clocks
at 10 ns with their rising edges together, and the shift constraints give
every scan port a budget of 2.5 ns. In mission mode each scan port's budget is
half the ``clk`` period (407 or 452 ps). The pins of chain 37 and of the partition
chains 0 to 27 are on the south edge east of the AXI pins, under the west
column. Since release 1.5 the pins of the top's ``clk`` chains 28 to 36 stand
further along the south edge, each pair beside its chain's last flop, so that
the chain's output stays within its half-period budget.

===========  =======  ============================================
chains       clock    cycles from ``scan_in`` to ``scan_out``
===========  =======  ============================================
0 to 27      clk      696 or 697 (two corridor stages included)
28 to 36     clk      659
37           cfg_clk  393 (392 up to release 1.3)
===========  =======  ============================================

The cycles are those of the scan shift run on the routed layout of release
1.3 (spin-4) and, for chain 37, on the ECO top of release 1.4 (guard-1), where
the spare flop that samples the receiving state follows ``write_data[29]``;
every other spare flop is on no chain. The cycles of release 1.5 have not
been recorded here. Some chains invert, and the netlist gives the polarity of
each.

Pin map
-------

Every signal pin is on the die edge. The south pins stand 0.288 um apart, the
west pins 0.384 um and the east pins 1.008 um, and the south and partition
rows skip the M5 power straps. Positions are from the routed top of run
leak-7 and count from the die's south-west corner. The scan pins of chains 28
to 36 stand beside their chains' last flops, where the layout places them.

=====  =====  ================================================================  ==================
edge   layer  pins, in order                                                    position (um)
=====  =====  ================================================================  ==================
south  M5     ``clk``                                                           x 1.020
              ``cfg_clk``                                                       x 1.308
              ``rst_n``                                                         x 1.596
              ``cfg_rst_n``                                                     x 1.884
              ``scan_en``                                                       x 2.172
              ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[0]`` to ``[15]``   x 2.460 to 7.788
              ``axi_wvalid``, ``axi_wready``, ``axi_wdata[0]`` to ``[31]``,     x 8.076 to 19.116
              ``axi_wstrb[0]`` to ``[3]``
              ``axi_bvalid``, ``axi_bready``, ``axi_bresp[0]`` and ``[1]``      x 19.404 to 20.268
              ``axi_arvalid``, ``axi_arready``, ``axi_araddr[0]`` to ``[15]``   x 20.556 to 25.644
              ``axi_rvalid``, ``axi_rready``, ``axi_rdata[0]`` to ``[31]``,     x 25.932 to 36.396
              ``axi_rresp[0]`` and ``[1]``
              ``scan_in`` and ``scan_out`` of chain 37, then up to release 1.4  x 36.684 to 42.348
              those of chains 36 down to 28, in pairs
              ``scan_in`` and ``scan_out`` of chains 0 to 27, in pairs          x 42.636 to 59.052
              ``scan_in`` and ``scan_out`` of chains 28 to 36, release 1.5      beside each chain's
                                                                                last flop (hand-off
                                                                                LEF)
west   M4     ``fft_valid``                                                     y 1.020
              ``fft_data[0]`` to ``[95]``                                       y 1.404 to 37.884
              ``fft_ready``                                                     y 38.268
east   M4     ``eq_valid``                                                      y 1.020
              ``eq_ready``                                                      y 2.028
              ``eq_data[0]`` to ``[191]``                                       y 3.036 to 195.564
north         none
=====  =====  ================================================================  ==================

Each partition has all 210 of its signal pins on its south edge on M5, two
tracks (0.096 um) apart, over the corridor. The positions below are from the
routed partition of run leak-7 and count from its own origin, which lies at
x = 65.664 + 119.232a, y = 17.28 um in the top for ``u_antenna_a``. Its supply
pins are its M6 straps.

=======  ==================================================================  ================
group    pins, in order                                                      x (um)
=======  ==================================================================  ================
inputs   ``ctl_hold``, ``in_comb``, ``in_data[0]`` to ``[23]``,              43.692 to 55.596
         ``in_dmrs``, ``in_first``, ``in_num_rb[0]`` to ``[8]``,
         ``in_seed[0]`` to ``[30]``, ``in_valid``, ``prm_addr[0]`` to
         ``[5]``, ``prm_data[0]`` to ``[31]``, ``prm_valid``, ``rst_n``,
         ``scan_en``, ``scan_in[0]`` to ``[6]``
clock    ``clk``                                                             55.692
outputs  ``dmrs_data[0]`` to ``[31]``, ``dmrs_valid``, ``out_data[0]`` to    55.788 to 65.292
         ``[47]``, ``out_valid``, ``scan_out[0]`` to ``[6]``,
         ``sts_buffer``, ``sts_busy``, ``sts_release``
=======  ==================================================================  ================

Reserved tracks
---------------

Every fourth track of a layer's grid, from its first track, is reserved for
the level above, and the abstracts of both levels leave these tracks open. The
block routes its signals on M2 to M7, and M8 and M9 hold its supply straps.

=====================  =====  ========================================  ========================  ========================
level                  layer  reserved tracks                           kept free of              left for
=====================  =====  ========================================  ========================  ========================
``gondomar``           M7     vertical, at x = 0.016 + 0.256k um,       the top's signal wires    the modem's routes over
                              2,140 tracks across the die, each over    and supply                the block
                              its full height
``antenna_partition``  M6     horizontal, at y = 0.016 + 0.256k um      the partition's signal    the top's routes over
                              from the partition's origin, 709 tracks,  wires and M6 straps       the partitions
                              each over its full width
=====================  =====  ========================================  ========================  ========================

The track counts are those of top-route-6 and route-4, and the rules check
found no wire, via or supply shape on a reserved track in either layout. The
top also keeps its own wires off each partition's first reserved M6 track,
which runs over the partition's pin row, because a via from that track would
land in the partition's obstruction beside a pin.

Power feed and IR drop
----------------------

The static IR drop is budgeted on an assumed feed from the modem's bumps. The
top takes the larger share because it carries all four partitions' current to
their pins, and the top's IR check draws each partition's current at the
centre of each of its M6 pin wires. A modem whose bumps are sparser or smaller
than assumed must check the top's share again.

===========================  ====================================================================================
item                         assumption or figure
===========================  ====================================================================================
supply                       one, VDD and VSS
feed                         the modem's bump array above the block, each rail's bumps 50 um apart, each bump a
                             feed area of about 16 um square on the M9 straps
feed points                  VDD 44 bumps with 1,260 points, VSS 40 bumps with 1,152 points, placed on the straps
                             of the routed top of top-route-6
top grid                     M9 straps 1.6 um wide and 1.0 um apart, M8 straps 0.8 um wide and 0.5 um apart, M7
                             bundles down to the partitions
partition supply pins        the M6 straps, bundles of three minimum-width wires on tracks 1 to 3 mod 4
IR drop budget per rail      3% in all, 2.0% in the top and 1.0% in each partition
IR drop, partition           0.59% worst rail at 1105.92 MHz, 0.66% at 1228.8 MHz (power-3, release 1.6)
IR drop, top                 1.16% worst rail at 1105.92 MHz; 1.11% VDD, 1.20% VSS at 1228.8 MHz (power-3)
power on the workload at TT  47.2 mW a partition, 205.5 mW the whole block at 1105.92 MHz; 49.0 and 213.5 mW
                             at 1228.8 MHz (power-3, release 1.6)
===========================  ====================================================================================
