ECO: the DOPPLER register
=========================

The files and make targets named here (``eco/doppler_status``, ``flow/eco.mk``,
``signoff/gondomar_doppler_status.toml``) are those of release 1.2, commit
06723c5; since release 1.3 the register is part of the sources themselves.

Release 1.2 adds the read-only register ``DOPPLER`` at 0x014, which shows u[7:1]
and g0 of the last Doppler update with a bit that says an update has completed
since the core reset (interface specification, Configuration registers). It was
made as an ECO on the routed top of release 1.1. The frozen sources, flow and
sign-off configurations were left as they were, and ``make`` still rebuilds
release 1.1. The RTL, model and testbench changes are patches in
``eco/doppler_status``, which ``make eco`` applies to a copy of the sources in
``build/gondomar_doppler_status/source`` before it synthesizes the copy for
equivalence and runs the layout script on the frozen top's final database.
The partitions are those of release 1.1.

Run eco-1 is the ECO top that this flow built from the layouts of release 1.1
(hold-8) at commit 1893fa7. Its sign-off with ``--record`` gave::

    SIGNOFF PASS gondomar_doppler_status: 30 passed; not applicable: antenna, rebuilt, faults, record

and the own checks on it, with the partitions of hold-8, all passed.

The change
----------

The RTL patch adds 40 registers and a read path, and nothing else:

* ``doppler_estimator`` holds ``last_index``, ``last_gain`` and ``updated``,
  loaded from ``lookup_index`` and ``lookup_gain`` in the cycle in which the
  estimator leaves its lookup state with ``lookup_done``, and cleared by the core
  reset. The estimator writes the index and the gain several cycles apart, so
  this copy is what keeps a read from mixing two updates.
* ``config_registers`` samples the three fields into ``status_index``,
  ``status_gain`` and ``status_updated`` at every ``cfg_clk`` edge, as it does
  for the ``STATUS`` bits, and returns them for word 5. Word 5 joins the
  mapped addresses, so reads and writes of 0x014 answer OKAY.
* ``gondomar`` connects the two.

How each edit follows from the patch
------------------------------------

``eco/doppler_status/eco.tcl`` finds every existing net it needs by the name
of the register that drives it, and the new registers' names in the patched
synthesis, so the ECO flops carry exactly the names that the equivalence
checks pair. Every flop of the layout is a scan flop with an inverted output
(QN) only, which sets most of the cell choices below.

==================================  ==========================================================  ========================================
RTL of the patch                    edit in the routed top                                      cells
==================================  ==========================================================  ========================================
load condition of the view          ``state == LOOKUP && lookup_done`` and the core reset,      NOR3, OR4, OR2
                                    from the QN of ``state[0]``, ``state[1]``, ``lookup_done``
                                    and ``rst_n_sync``, as a load and a hold term
``last_index``, ``last_gain``       scan flop beside the ``lookup_*`` register it               19 SDFHx1 and OAI22, 1 SDFHx1 and
and ``updated``                     copies, its next state (load & source) | (hold & own) in    OAI21
                                    one gate of the QN nets
``status_*`` samples                scan flop beside the read data register of its bit, fed     20 SDFHx1, 20 INVx1
                                    the view's true value through an inverter
word 5 on a read, and on a write    decode of ``read_addr`` and ``write_addr`` bits 2 to 15     AND5, AND5, AND3, NAND3 and OR4; AND5,
                                    with the channel state (address held, no response           AND5, AND3, NAND3 and OR5
                                    pending), as "no DOPPLER access" terms
read data of bits 6:0, 27:16        ``axi_rdata`` takes (DOPPLER read & sample) as              12 OA21 ahead of the inverter
and 31                              well: where its hold gate is an AO21 fed through an         that feeds an AO21 (bits 1 to 6 and 18
                                    inverter, the inverter's input is ANDed with (no DOPPLER    to 23); 8 NOR2 and OR2 at the D pin
                                    read | sample low); elsewhere the term is ORed in at the    (bits 0, 16, 17, 24 to 27 and 31)
                                    register's D pin
OKAY for 0x014                      the error bit of ``axi_rresp`` and ``axi_bresp`` is ANDed   2 AND2
                                    with the "no DOPPLER access" term
==================================  ==========================================================  ========================================

Old read data is 0 for word 5, and a write to it needs no memory slot, so the
OR and the AND above give exactly the patched register's next state. The
equivalence check against the patched synthesis and the RTL check against the
patched RTL both passed on the final netlist.

Each new cell is placed at the cell it drives, and the detailed placer moved
only the new cells into free sites, every other cell being held. The view's
flops take the clock and scan enable nets of the ``lookup_*`` register beside
them (``clknet_leaf_32_clk`` and ``clknet_leaf_22_clk``), and the samples those
of the ``axi_rdata`` register of their bit (``clknet_leaf_0_cfg_clk`` and
``clknet_leaf_1_cfg_clk``), so no clock cell was added. The two groups were
stitched into the chain of their clock at the nearest register with one
follower: 20 flops after ``lookup_index[4]`` on chain 30 (657 to 677 flops) and
20 after ``axi_rdata[0]`` on chain 37 (372 to 392 flops).

Fill was removed before the edits and put back by the top's finishing step,
whose fill cells are named by their site, so only the fill under the new cells
changed. The wires of the 89 nets whose pins changed were taken up, and global
and detailed routing ran incrementally, the detailed router ending with 0
markers. The nets above the clock leaves kept their clock layers, and the
rules check found no miss.

Hold of the new paths
~~~~~~~~~~~~~~~~~~~~~

The routed ECO was extracted as sign-off extracts it, and every end of the
new and changed registers was timed in both modes at the fast corner. Two ends
of the ``clk`` to ``cfg_clk`` crossing were under the ECO hold margin of 3 ps,
and each got one delay cell right ahead of its pin::

    u_config_registers.status_gain[4]$_DFF_P_/D: hold -0.3 ps, 1 delay cells, then 10.0 ps
    u_config_registers.status_gain[7]$_DFF_P_/D: hold 2.3 ps, 1 delay cells, then 12.3 ps

A first try repaired hold over the whole design instead and added 61 delay
cells, because this extraction reads some frozen ends a few picoseconds under
the margin that sign-off puts above it. That was 59 cells outside the ECO's
paths, so the repair is now limited to the ECO's own ends.

Cells added and nets touched
----------------------------

========================================  =====
cells added, fill and taps apart          count
========================================  =====
scan flops (SDFHx1)                       40
view next state (OAI22x1, OAI21x1)        20
crossing inverters (INVx1)                20
read data (OA21x2, NOR2x1, OR2x2)         28
load and hold terms (NOR3, OR4, OR2)      3
word 5 decodes (AND5, AND3, NAND3, OR)    10
error bits (AND2x2)                       2
delay cells (HB1xp67)                     2
all                                       125
========================================  =====

The ECO touched 212 nets in its edits, 89 of them existing nets whose wires
were taken up. The frozen check counts 225 nets rerouted, which includes the
neighbours that the detailed router moved.

.. image:: eco_doppler_status.png

The picture (``make -f flow/eco.mk eco-picture``) shows the west column,
0 to 65 um by 0 to 100 um, with the leakage and DMRS memories on the left. The
view and its logic sit at the ``lookup_*`` registers near the top, the
samples, read path and read decode at ``axi_rdata`` at the bottom, and the
write decode at ``axi_bresp`` in between.

New paths
---------

``make -f flow/eco.mk eco-paths`` times all 152 input pins of the ECO's new and
changed registers on the final extraction. Its summary::

    func  slow setup 152 ends, worst 468.4 ps at u_axi_lite_slave.axi_bresp[1]$_DFFE_PP_/D
    func  slow hold  152 ends, worst 30.9 ps at u_config_registers.status_index[4]$_DFF_P_/SI
    func  fast setup 152 ends, worst 665.1 ps at u_axi_lite_slave.axi_bresp[1]$_DFFE_PP_/D
    func  fast hold  152 ends, worst 5.6 ps at u_config_registers.status_gain[6]$_DFF_P_/D
    shift slow hold  152 ends, worst 30.9 ps at u_config_registers.status_index[4]$_DFF_P_/SI
    shift fast hold  152 ends, worst 5.6 ps at u_config_registers.status_gain[6]$_DFF_P_/D

The sign-off's worst hold of the ECO top is the same end,
``last_gain[6]`` to ``status_gain[6]``, at +5.6 ps. Its worst setup is the
configuration reset pin into its synchronizer (+34.0 ps), whose budget counts
from the mean ``cfg_clk`` arrival. That mean rose by 3.8 ps at the slow corner
with the 20 samples on two ``cfg_clk`` leaf nets, which took 0.7 ps off the
top's setup and 3.6 ps off the flat setup.

Frozen check
------------

``[frozen]`` starts from ``build/gondomar/final/gondomar.def``, the routed top
of release 1.1 as ``make`` builds it, and keeps ports, pins, pin order,
outline, placement and the clock tree. Its ``except`` list names the 40 new
flops, which are new sinks of the clock tree. From the sign-off of eco-1::

    ports : 0 changes           pins : 0 changes          pin_order : 0 changes
    outline : 0 changes         placement : 0 changes     clock_tree : 0 changes
    cells_added 125 (at most 150), cells_moved 0 (at most 0), cells_removed 0 (at most 0),
    cells_resized 0 (at most 20), nets_rerouted 225 (at most 400)

The fill cells are not counted by the check.

Before and after
----------------

Release 1.1 is run hold-8 and its release run. Release 1.2 is run eco-1 and
the own checks on it with the partitions of hold-8. The partitions did not
change, and their figures stay those of release 1.1.

=============================================  ==========================  ==========================
figure                                         release 1.1                 release 1.2 (eco-1)
=============================================  ==========================  ==========================
setup at SS, top                               +34.7 ps                    +34.0 ps
setup at SS, flat                              +37.6 ps                    +34.0 ps
hold at FF, top                                +8.9 ps                     +5.6 ps
hold at FF, flat, both modes                   +8.1 ps                     +5.6 ps
greatest insertion, flat                       411.0 ps (SS)               413.5 ps (SS)
skew, flat, SS, TT and FF                      83.0, 53.9, 44.2 ps         85.1, 54.7, 44.1 ps
cfg_clk against clk at the crossings           20.5 ps worst pair (FF)     23.9 ps worst pair (FF)
static IR drop, top                            1.59% VDD, 1.85% VSS        1.59% VDD, 1.85% VSS
power on the workload (TT), top                305.94 mW                   306.00 mW (+0.02%)
SLVT share, top                                13.9%                       13.8%
placed instances, top, fill and taps apart     25,966                      26,091
scan chains                                    38, at most 695 flops       38, at most 695 flops (top
                                                                           clk 656 to 677, cfg_clk 392)
router markers, DRC, LVS                       0, pass, pass               0, pass, pass
gate-level runs                                22 of 22                    24 of 24
line and branch coverage, top                  99.1%, 96.6%                99.1%, 96.7%
mutants, top                                   30 of 30, 17 of 20          30 of 30, 17 of 20
=============================================  ==========================  ==========================

The clk insertion and skew grew by up to 2.5 ps where the view's 20 flops
joined two clk leaf nets, and the crossing's worst pair moved from 20.5 to
23.9 ps as the ``cfg_clk`` registers' mean arrival rose by 3.0 ps at the fast
corner with the samples on two of its leaf nets. Each stays within its limit
(595 ps, 100 ps and 30 ps).

Not run
-------

The floorplan and scan targets check ran on the top's placed layout in run
eco-1 and in the release run, because its chain trace stopped on routed
layouts: it followed at most eight buffers, and a scan output whose buffers
also feed a memory's data pin was taken as a chain through that block. With
both mended, it finds 0 misses on the ECO top (chains 30 and 37 at 677 and 392
flops), and ``make signoff`` runs it there. The scan shift run traces and
shifts all 38 chains of the ECO top's final netlist as well. The self-tests
of the own checks were not run on the ECO top. The testbench patch's checks
were each seen to fail on a faulty copy of the patched RTL (the update taken a
cycle early or late, the gain taken at the wrong time, bit 31 never set or set
without an update, the register kept by a core reset or cleared by a
configuration reset, 0x014 still answering SLVERR, and a write clearing
bit 31). Those copies are not kept in the repository.
