Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan. Each finding below is a failing case that
was worked through the plan, with the fix that the specification now carries
and the test or run that covers it.

First review
------------

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
R1    serious   Back-to-back symbols at one beat a cycle. A fft_ready       ``input_slice`` counts free buffers and takes one at  bench run ``workload`` (fft_valid held high over
                derived from partition state through the corridor falls     each symbol's first beat, so fft_ready falls right    four or more symbols, every beat compared with the
                about six beats late, and those beats are lost or           after the completing beat when none is left.          model), and the assertion in ``input_slice`` that no
                overwrite a buffer still being read.                                                                              beat is accepted without a free buffer
R2    serious   One grid read per five tones. At L = 2 tone 5m+1 gets its   The word holding tone k+3 is read once for every      RTL assertion of at most 10 cycles from read to
                k+3 neighbour from a read 21 cycles before its result,      tone.                                                 result, in every bench run at L = 3
                against the 10-cycle bound.
R3    serious   One parameter swap at symbol start. The builder, ahead of   One parameter set per grid buffer, loaded after the   bench run ``params`` (profiles and taps change on
                the lanes, builds the next symbol's first tones with the    previous user of the buffer is released, so symbol s  every update, DMRS and non-DMRS symbols
                old set, or a load in flight gives a half-new profile.      sees the state left by symbol s - 2 and no tone       alternating), compared with the model
                                                                            mixes sets.
R4    serious   After reset the estimate macro holds unknown data, so the   A validity count V makes the estimates read as zero   four-state simulation of the reset (CI), and bench
                first coefficients are X and the X is written back for      after reset and for RBs added by a num_rb increase.   run ``numrb_change`` raising num_rb, compared with
                good. The same holds for RBs added by a num_rb increase.    The first correlation after reset is a write (Mprev   the model
                                                                            = 0).
R5    serious   Band banks as a 256-tone ping-pong with N = 3,276. Block    One 512-word ring on a tone count that runs across    assertion that a band macro is never read and
                12 and the next pass's block 0 share a bank, or the         passes.                                               written in one cycle, and ``symbol_cycles`` from the
                builder falls behind and collides with the lanes.                                                                 ``workload`` run
R6    serious   num_rb of 21 or less. The pass fits in one block, so the    The builder waits until the pairs it reads have been  bench run ``small_rb`` at num_rb 1, 2, 21, 22, 24
                builder reads each RB for the next pass before it is        written back.                                         and 273, compared with the model
                written back, and passes 2 and 3 repeat pass 1.
R7    serious   No symbol marker, and N swapped at symbol start. A change   Settings latched at each symbol's first beat and      bench run ``numrb_change`` (273, 1, 273 back to
                from 273 RBs to 1 merges symbols, and framing never         carried with its tone.                                back)
                recovers.
R8    serious   The kit's fakeram models OR a write into the old word, so   The project's own macro models, behind the SRAM       bench runs with three or more symbols per buffer,
                the second symbol in a buffer reads as the OR of two.       wrappers.                                             and the models' write-over check in the ``axi`` run
R9    serious   A top IR share of 1.5% with point feeds every 50 um gives   Shares of 2.0% at the top and 1.0% per partition,     sign-off ``ir`` at both levels, 0.68% (route-4) and
                2.7% at 1.6 W/mm2, while the partitions draw about 2        with bumps as pad-sized feed areas.                   1.85% (top-route-6)
                W/mm2.
R10   serious   Stock 0.288 um M6 straps cover a reserved M6 track on       Partition M6 straps are bundles of minimum-width      rules check of the routed partition, sign-off
                every strap, and no wider M6 width fits between reserved    wires on tracks 1 to 3 mod 4.                         ``grid`` and ``ir`` (route-4)
                tracks.
R11   minor     Writing back one RB overwrites its partner in the 64-bit    Write-back by pairs, the last odd RB alone.           model comparison at num_rb = 273 in ``workload``
                word before the partner is smoothed.
R12   minor     32-bit AXI writes into a 128-bit table word can be read     A staging register and one macro write per word. An   bench run ``axi``
                half-new by a lookup.                                       update's reads have no write between them.
R13   minor     The first outline (124 x 194 um) holds the padded cells at  Outline sized from the padded cell area of the        padded utilization of 51.4% at place-3, and 50.0% at
                about 32%, far below the 52% start.                         synthesized netlist.                                  the floorplan of route-4
R14   minor     Three top chains of over 1,000 flops against partition      Seven chains per partition, and nine on clk and one   scan shift simulation printing each chain's length,
                chains of about 500.                                        on cfg_clk at the top (38 in all).                    with top clk chains of 656 and 657 flops
                                                                                                                                  (top-route-6)
====  ========  ==========================================================  ====================================================  ====================================================

Second review
-------------

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
S1    serious   num_rb = 24. At a fixed 256-tone lead the builder waits     The lead may be anything from 1 to 256 tones, and a   bench run ``small_rb`` at num_rb 21, 22 and 24, and
                for a write-back that needs the lanes to move on, so the    builder write that meets a lane read in one macro     the clash assertion on the band macros
                block hangs, or the lead falls and reads and writes meet    waits one cycle.
                in one band macro.
S2    serious   No unit knows the DMRS pilots, so an LS estimate of an RB   A Gold-sequence generator restarted in every pass,    model comparison of every run with DMRS symbols
                with pilots p, -p, p, -p, q, -q averages to zero.           seeded per symbol from ``DMRS_SEED``, and a DMRS
                                                                            comb bit.
S3    serious   ``input_slice`` and the partitions can count one symbol     ``input_slice`` latches the settings at the first     bench run ``numrb_change``, with register writes
                with different num_rb when a new value arrives between the  beat and sends them with the tone, and the            close to symbol starts
                register write and the commit, and the input stops for      partitions use only these.
                good.
S4    serious   A core reset in mid-symbol. The FFT source holds tone       After a core reset the input discards every beat      bench run ``reset_core``
                1,500 and the block stores it as tone 0, so every later     until ``CTRL.START`` is written at a symbol
                symbol is misaligned.                                       boundary.
S5    serious   The output delay budget fails if it is counted from the     Port delays count from the mean clock arrival at the  sign-off timing with ``at_mean_arrival`` passes at
                corner pin, with 540 ps of planned latency.                 registers. The integration notes state the latency    both levels (route-4, top-route-6), and the
                                                                            that the neighbours must match.                       integration notes
====  ========  ==========================================================  ====================================================  ====================================================

Layout and sign-off
-------------------

Findings from the layout and sign-off runs, after the RTL freeze.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
L1    serious   Clock nets above the leaves left the clock layers: 5        Dense M7 power bundles stop 0.4 um above the          rules check, 0 misses at both levels (route-4,
                segments on M4 in the partition and 310 on M2 to M5 at the  partitions' edge, the trees are built without a       top-route-6, release 1.0)
                top (rules check on route-3 and top-route-4). The corridor  non-default rule, and the routing stages give every
                had no free M7 track, the router ignores the clock layer    net above the leaves the clock layers by name.
                range on nets with a non-default rule, and it routes nets
                into a block's clock pin as signals.
L2    serious   The committed SDC loads the sign-off command's own          The hand-off SDC is generated for each mode and       hand-off load checks in a fresh session, with
                procedure to count port delays from the mean register       corner with the measured late and early mean          self-tests on damaged views (handoff-1, release 1.0)
                arrival, so an integrator's timing tool cannot read it.     latencies as numbers.
L3    minor     The top's ECO repaired setup to a 10 ps margin on the       The top's ECO keeps a 30 ps setup margin.             sign-off slack, +13.8 ps at SS (top-route-6)
                routed extraction, and eq_ready into the output packer
                then read -0.4 ps in the flow's final report.
L4    serious   ``make signoff`` ran every step after a failure, as it      Each step adds a verdict line to                      damaged configuration run of ``make signoff``, which
                should, but exited 0 whatever failed, so a sign-off FAIL    ``build/signoff_summary.txt`` (a level counts only    ends with its FAIL lines and exit 2, and the release
                or a failing own check left no trace in its exit status.    with SIGNOFF PASS), and the run ends with one line    1.1 run (``hold_recovery.rst``)
                                                                            for each level and own check and exits non-zero if
                                                                            any failed.
L5    minor     The equivalence check let the reference's x take any        The operand window of ``mac_lanes`` is read by        equivalence of the partition with x held to every
                value (``golden_x: dont_care``), because synthesis could    constant index, so the reference holds no x from an   value, in CI and in the release 1.1 run
                not bound the signed index of that window's read and        index, and the check runs with ``golden_x: free``.
                wrote it as x. The index never leaves 0 to 6, but a fault
                that gave x in the netlist would have passed.
L6    minor     The committed excerpts named the build folder by its        The excerpt script writes the logs' folder from the   excerpts of release 1.1 (``runs/excerpts/``)
                absolute path in their ``logs in`` line.                    project's root (``build/signoff/NAME``).
L7    minor     The README cited a tag ``release-1.0`` that the             Releases are named by their commit alone.             README
                repository does not hold.
L8    serious   The partition's ECO and its final reports read an           The ECO hands its extraction to the timer             own hold margin measurement (router extraction
                extraction that was not handed to the timer, so both        (``-for_timing``), and the final reports read the     within 1.6 ps of sign-off at the 99th percentile),
                timed pins without wires. The ECO saw -23 ps of hold where  written SPEF.                                         run hold-2 (``hold_recovery.rst``)
                the extraction gives +2.5 ps, and repaired to that.
====  ========  ==========================================================  ====================================================  ====================================================


Release 1.2: the ``DOPPLER`` register
-------------------------------------

Before the change was written, a reader who had only the specification and the
requested change worked through a read in each cycle of an update, each reset
alone with an access right after it, a write to 0x014 and the crossing's
timing. The specification was then fixed as below.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
D1    serious   Two rules for the crossing that differ by one ``cfg_clk``   One rule in edges for ``STATUS`` and ``DOPPLER``: a   bench reads of ``DOPPLER`` around updates and
                cycle. ``STATUS`` was read across "with one ``cfg_clk``     read returns the ``clk`` value held just before the   around each reset, at every ``cfg_clk`` offset
                cycle of delay", and ``DOPPLER`` as the copy sampled at     ``cfg_clk`` edge that accepts its address.
                the accepting edge. An update ending at ``clk`` edge 11
                and a read at edge 12 gave the new fields by one and the
                old by the other.
D2    serious   The switch to a new update was tied to nothing at the       E is the 44th ``clk`` edge after ``STATUS`` counts    bench polling of ``STATUS`` and ``DOPPLER`` through
                ports. After the last symbol of a stream a read could       the symbol (36, 32 or 24 when the division            every update of the ``doppler`` run, each read
                return the previous update for any time, so no bench        saturates), and symbols are released at least 72      checked against the edge that E gives
                could assert the new fields.                                cycles apart, so an update never waits.
D3    minor     The loading edge was unclear ("the cycle that ends the      u[7:1], g0 and bit 31 are taken together at one       every ``DOPPLER`` read compared with a whole word of
                update" against "the edge that ends it"), and bit 31 had    edge E, which the read rule and the table of shared   the model, bit 31 included
                no edge, so new fields with bit 31 still low were not       resources use.
                excluded.
D4    minor     The general reset sentences contradicted the register:      A configuration reset returns the read-write          six core and two configuration resets of the
                "the registers return to their reset values" at a           registers only. ``ID``, ``STATUS`` and ``DOPPLER``    ``doppler`` run, each with a read in the first
                configuration reset, and "the configuration registers are   follow the core, and ``DOPPLER``'s reset is given as  ``cfg_clk`` cycle after it, and the comparison after
                not reset" at a core reset.                                 0 at a core reset.                                    every release in ``reset_core`` and ``reset_cfg``
D5    minor     No value before the first core reset, if only the           Both resets are asserted together after power-up,     ``axi`` run, which reads 0x014 as 0 after both resets
                configuration reset follows power-up.                       and ``STATUS`` and ``DOPPLER`` are undefined until    (two-state). The four-state reset run of the patched
                                                                            the first core reset.                                 RTL does not read the register.
====  ========  ==========================================================  ====================================================  ====================================================

The reader also worked the saturated fields (u = 255 reads 0x7F, g0 = 4095
reads 0xFFF), a symbol with Pw = 0 and the first DMRS symbol after a reset
(neither updates), a write to 0x014 with every strobe pattern (OKAY, no
change) and reads of 0x018 and 0x01C (still SLVERR) without finding a fault.

Release 1.3: spare cells and decap
----------------------------------

Before the layout work, a reader who had only the specification with the spare
and decap plan worked through a register bit in the partition corner farthest
from its clock pin, an inversion on a ``clk`` to ``cfg_clk`` crossing path, a
fix at the top's east edge, a spare flop's padding beside a padded flop and a
decap cell beside a clock buffer. The plan was then fixed as below.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
S1    serious   A spare flop took its clock from "the nearest leaf net",    The clock comes from a leaf of the register tree      for the ECO release: flat clocks (skew, crossings)
                which near the partition's north end can be a memory        that clocks the registers the bit exchanges data      and flat timing in both modes; this release: the
                clock chain aimed 35 ps early or a gated leaf, and the      with, one sink and at most 30 um of wire added; a     spare check (each flop's CLK on its tie net)
                plan gave no way to repair hold with spares.                hold miss takes the group's inverters or buffer.
S2    serious   The plan used the flop's scan mux as a load enable and      A used spare flop is threaded into a chain of its     scan shift run of both levels (no spare on a chain
                let a used spare stay off the chains, which breaks the      own clock, SE on scan_en, any enable built on D;      in this release), targets check (a spare flop on a
                rule that scan flops replace every flop.                    unused spares are no functional flops.                chain is a miss)
S3    minor     A spare register bit had no reset, on a flop without a      The reset value comes through the next-state term     for the ECO release: the bench and gate-level runs
                reset pin.                                                  on D from the domain's synchronous reset.             and equivalence
S4    serious   Reach near macros was undefined: a north corner of the      Reach counts every free row site before placement,    spare check on the routed layout of each level
                partition lies on macros, the fallback had no bound, and    the fallback stops the flow when no group fits        (worst reach, group completeness)
                "complete group" was not defined.                           within 29 um, a complete group has all 12 cells
                                                                            unused and tied, and the group's size is given.
                                                                            Release 1.5: only the sites within ``SPARE_MARGIN``
                                                                            (20 um) of an estimated cell, a port or a pin count
                                                                            (``flow/spares.tcl``).
S5    serious   No group was sure to stand in the top's east column,        Every row site counts for reach, so the east column   spare check on the routed top (the east column's
                which only groups inside it can serve, and ECO logic        gets groups wherever none is within reach; ECO logic  cells within 30 um of a group)
                could go between an output register and its port.           stays ahead of the port registers.
                                                                            Release 1.5: only the sites within ``SPARE_MARGIN``
                                                                            (20 um) of an estimated cell, a port or a pin count,
                                                                            the east column's cells and ports among them.
S6    minor     With a fixed pitch the amount could fall outside 1.5% to    Reach first, then candidates dropped down to 2.2% of  spare check (share at each level)
                2.5%, and which rule gives way was not said.                the cells before placement; spares count in
                                                                            utilization.
S7    minor     Unused spare flops were not protected, their output was     The stitching leaves out ``spare_g*`` by name, no     scan shift run and spare check (every group's 16
                said to rest at a fixed level, and the stitching could      step removes a cell that drives nothing, an unused    cells on the routed layout)
                take them.                                                  flop's QN is undefined and drives nothing.
S8    minor     The mix claimed a missed pipeline stage and had too few     One or two single-bit registers a group; NAND2 or     none in this release (the next ECO is the test)
                inverters for two bits with Q and a mux select.             NOR2 with a tied input also inverts.
S9    minor     One or two free sites between adjacent padded spares was    One shared site, held by the same rule as every       rules check (padding, spares and decap counted)
                not said.                                                   other cell.
S10   minor     Fill under the corridor strips, the flavour of fill         Fill is allowed there, flavour of the left            spare check (decap share), cell mix (SLVT without
                between two flavours, the SLVT share and the decap share    neighbour, fill out of the SLVT share, decap share    fill), LVS
                were not settled.                                           measured at each level.
S11   minor     Decap and spare leakage had no place in the power and IR    Spare leakage is counted, decap has no Liberty view   sign-off power and IR; the release record says
                figures.                                                    and is left out, and the records say so.              what was left out
S12   minor     A metal-only ECO had no sign-off list.                      The plan lists it.                                    the ECO release
S13   minor     Roles were only partly named and a flat search at the top   Every role is listed, and top searches exclude        spare check at the top
                would count the partitions' spares.                         ``u_antenna_*/spare_g*``.
====  ========  ==========================================================  ====================================================  ====================================================

The reader worked the crossing inversion (only delay on a single-cycle path
between synchronous clocks), a placed padded flop beside a group (its own
padding site faces the group's unpadded end cell) and a decap cell beside a
clock buffer (an unpadded cell, so the decap may abut it) without finding a
fault.

Release 1.4: the START guard
----------------------------

Before the layout patch was written, a reader who had only the specification,
the requested change and the ECO plan worked through a START accepted at the
``cfg_clk`` edge of a symbol's first beat, one edge before and one after, the
same at its last beat, back-to-back symbols, the arming START with a beat
offered inside its window, a START in the first cycle after a core reset and
during one, a ``STATUS`` read at the edge of a refused START, the used spare
flop in shift mode and hold on the new crossing at FF. The RTL patch existed
as a draft then, and the reader did not see it. The specification and the plan
were then fixed as below.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
G1    serious   The plan did not say when a write commits. If a START       A write and a read both act in the ``cfg_clk`` cycle  bench run ``start_guard`` (a START and a ``STATUS``
                committed at its accepting edge while the read data         after the accepting edge t, and both use the copy     read at every edge around each first and last beat,
                loads one cycle later, a START and a read at F + 2 would    sampled at t; the plan derives it from the slave's    both phases), equivalence and RTL checks of the
                get OKAY and bit 3 = 1.                                     handshake.                                            sign-off command
G2    serious   The SLVERR term is right only if the old launch D is        The plan gives the term's derivation (high for the    sign-off equiv against the patched synthesis, rtl
                commit & CTRL & strobe 0 & START for exactly one cycle      commit cycle of a CTRL write with strobe 0 and START  against the patched RTL, bench responses
                and ``axi_bresp`` loads at that edge.                       and no other error).
G3    serious   "Always agree" was false during a core reset, where a       Agreement is stated outside a core reset, and the     bench START and ``STATUS`` pairs during and just
                START answers SLVERR and bit 3 reads 0.                     reset case is given.                                  after a core reset
G4    minor     A CTRL write with START = 0 during a core reset had two     "Outside a core reset" added to the OKAY rule.        bench ``CTRL`` writes with START = 0 and without
                answers (SLVERR by the reset rule, OKAY by the new one).                                                          strobe 0
G5    minor     On a back-to-back stream whose symbols end on the other     Stated, with the reason that it is harmless.          bench back-to-back symbols in the ``start_guard`` run
                phase, bit 3 never falls and every START answers SLVERR.
G6    minor     "A symbol is being received" also names the condition for   The new state is called the receiving state, and the  none beyond the existing ready assertion
                ``fft_ready``, one edge apart from the new state.           text says how it differs.
G7    minor     The receiving state lags the requested wording by one       Stated as the count's state, one edge after the       the ``start_guard`` run's expectations follow the
                edge (F + 2 <= t <= L + 1).                                 beats, in the specification.                          stated window
G8    serious   A beat offered inside the arming window misframes every     The text says so, and that only a core reset and a    none (the window's exact edge is not specified)
                later symbol, and since 1.4 no later START can recover.     new arming START recover.
G9    minor     A START answered OKAY just before a short core reset can    Stated: a reset whose registers reset at the START's  none (left as in release 1.3)
                arm the input after the reset.                              edge A or later undoes it, one that ended before A
                                                                            does not.
G10   serious   The gate table named no cells for three terms and assumed   The table names a cell for every term with its        the query stops on any other form; equiv and rtl
                the forms of the START pulse and of the count's AND.        alternatives, and the query stops when a net is       checks
                                                                            missing or in another form.
G11   serious   No step proved the changed top.                             The sign-off command's equiv (against the patched     sign-off equiv and rtl on the ECO top
                                                                            synthesis) and rtl (against the patched RTL) run on
                                                                            the ECO top.
G12   serious   Hold on the new crossing at FF was estimated 30 to 40 ps    The plan states the budget and the repair by spare    flat timing in both modes, sign-off slack at FF,
                short from the clock figures alone.                         inverters, buffer or wire.                            paths report through every used spare (run guard-1)
G13   serious   Taking up the wires of the cfg_clk leaf contradicted the    The leaf's wires lie on M2 to M4 and are routed       frozen check (clock tree, layers V5 to M9), changed
                frozen clock tree, and a net with wires on M6 or M7 could   again there; the clock tree's cells, places and       masks, flat clocks
                not be routed again.                                        sinks stay; every touched net is held to M2 to M5.
G14   serious   The spare check would fail on any ECO, since used groups    An ECO form of the check: used spares held to the     spare check on the ECO top, and its self-test with a
                leave the reach cover.                                      ECO's table, reach reported and not held.             damaged table
G15   minor     The new flop's hops may cross leaves without hold repair,   The flop takes start_launch's leaf; chain 37's new    scan shift run on the ECO netlist, shift-mode hold
                and chain 37's end-to-end inversion changes.                length and inversion are traced from the netlist.     through the used spares
====  ========  ==========================================================  ====================================================  ====================================================

The reader's worked table of expected answers (F on and between ``cfg_clk``
edges, the last beat on and between them, back-to-back symbols in both phases)
agrees with the specification's window, and the ``start_guard`` run checks the
same cases by the rule.

Release 1.5: the 1228.8 MHz grade
---------------------------------

Before the changes that run grade-1 led to, a reader who had only the
requirements and the specification's section on speed grades worked six cases
through it at 813.8 ps and recomputed its budgets, gains and power figures. The
grid read holds even if the 10% derate of the typical macro view is missing
from its figure, because the routed path uses 483.3 ps and 10% of that is
48.3 ps against +300.5 ps. The tone window (+179.4 ps) and the lanes' operands
(+89.2 ps) hold, and the 10-cycle bound counts cycles of an unchanged RTL. The
band accumulator keeps +119.0 ps. The broadcast keeps +106.7 ps into the
corridor, and the stage into ``u_antenna_3`` uses 207.9 ps of the top's
376.8 ps while the partition's inputs use 266.6 ps of theirs, so about 270 ps
remain flat with the top's registers 40 ps late. The ``cfg_clk`` to ``clk``
crossing is timed over one ``clk`` period, since every ``cfg_clk`` edge falls
on a ``clk`` edge, and keeps +108.4 ps at SS (+198.6 ps at 904 ps). Its hold at
FF does not depend on the period and passed in the top's sign-off. The greatest
insertion, 428.6 ps, stays within 595 ps even if the new aim adds 60 ps to the
trunk. The budgets table, the 90.2 and 45.2 ps gains, the symbol counts (43,844
and 19,656 cycles), the power figures (74.8, 306.6 and 325.8 mW) and the
targets (71.4, 311.66, 77.76 and 339.47 mW before rounding) agree with the
requirements' figures.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
H1    serious   Reset pins. Without the 407 ps input delay the bound gives  Bound the path from each reset pin to its first       sign-off timing of both grades (functional mode, SS)
                the path from pin to first stage 813.8 ps, where the        stage at 406.8 ps, with clock latency counted on      and the flow's timing report on ``rst_n`` and
                block's side of a port is 406.8 ps, so the modem's          neither side, so the modem keeps its 407 ps. Run      ``cfg_rst_n``
                half-period budget is eased. A 500 ps path passes, yet      grade-1's -14.0 ps with 407 ps and about 420 ps of
                after the modem's 407 ps it ends 93.2 ps past the period.   latency leaves about 1 ps of wire, which meets it.
                                                                            Release 1.5: the bound is the block's half of the
                                                                            period, the clk period less the modem's half-period
                                                                            budget, 406.8 ps at 1228.8 MHz (452 ps at
                                                                            1105.92 MHz).
H2    serious   Top VSS under the west column's DMRS memory. The plan       Run the top's static IR at 813.8 ps on run grade-1    sign-off ``ir`` of ``gondomar_1228`` (worst VSS
                scales 1.85% by the whole block's power (1.066, so 1.97%),  before the layout work, and keep a denser VSS feed    point)
                but no partition lies under the west column. The top's own  under the west column ready for a result above 1.9%.
                power grows by 1.078 (27.4 against 25.4 mW), giving 1.99%,  Release 1.5: kept open until the top's IR check at
                and its logic by 1.111, giving 2.06%, against the 2.0%      1228.8 MHz has run. The figure is measured in the
                share. The grid stays as it is, with no remedy.             record run of release 1.5
                                                                            (``runs/speed_grade.rst``).
H3    minor     Top outputs, flat. ``scan_out[32]`` reads at least          Set the repair margin from the measured penalty       own flat timing check at SS at 813.8 ps on every top
                +39.3 ps alone (the class's worst) and -8.2 ps flat, a      (50 ps), or state the aim's gain and show it flat.    output (``eq_data``, ``eq_ready``, scan outputs)
                penalty of at least 47.5 ps against the stated 45 ps. An    Release 1.5: the flat penalty was taken out at its
                output repaired to the 40 ps margin then reads -7.5 ps      cause, the trunk's delay and the tree's aim (runs
                flat unless the new aim returns it, and the plan does not   grade-5 and grade-6). The repair margin of 40 ps
                say by how much.                                            stays, and the flat worst setup at SS was +27.9 ps
                                                                            in run grade-7.
H4    minor     Aim of the top's tree. With the stated errors (top's tree   Aim at SS from the offset measured after extraction   clock report of the routed top at SS, TT and FF
                30 ps late, trunk 16 ps late) the old aim of the mean less  and give the FF figure that follows. Measure skew     (mean latency of the top's and the partitions'
                10 ps predicts +4 ps, not the 20 to 40 ps measured. If the  again at SS, TT and FF with the new aim.              registers, skew, insertion)
                other 16 to 36 ps stays, the new aim leaves the top's       Release 1.5: the aim was measured again after
                registers 10 to 30 ps after the partitions' at SS. At FF a  extraction (runs grade-5 to grade-8), and the skew
                tree aimed at 126 ps reads 78 ps if it scales like the      at SS came to 73.3 to 77.7 ps.
                partition's (90.7/146.4), not 70 ps. The 95.9 ps skew,
                4.1 ps from the limit, was measured with the old aim.
====  ========  ==========================================================  ====================================================  ====================================================

Review of the power recovery plan
---------------------------------

The plan's Power recovery section was reviewed twice. The first reading, of
the draft, found P1 to P5, and the plan was fixed before the RTL changed. A
second reader had only the requirements and the fixed plan and worked eight
cases through it: a grid read after a cycle with the gate closed, a write and
a read of one band memory on consecutive edges, the estimate memory's first
read after reset, the gate's enable at SS against its early clock, hold into a
gated memory at FF, the four-state reset run through a gate, scan shift and
capture with gated memories, and the top's VSS drop under the west column's
DMRS memory. Six cases held as written. The findings of both readings follow.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
P1    serious   The draft let a gated memory's outputs hold between reads.  Read data is defined only in the cycle after a read,  sign-off bench on the RTL and gate-level runs on
                The bench's memory models make read data unknown on every   as in release 1.5, and every capture register         both netlists at both grades (DMRS symbols in every
                enabled edge that is not a read, so a write between a read  stays. No read path changes in release 1.6.           workload), and the strict-memory runs (Q1)
                and its late use (the estimate word kept for the odd RB of
                a pair, the DMRS memory written two edges after its read)
                gives X.
P2    serious   A bank with a synchronous reset, gated on its load          A gated bank with a reset ORs the reset into its      four-state reset run and the sign-off gate-level
                condition, never sees the reset: ``wiener_bank`` taps and   gate's enable, as the parameter store does, or stays  runs from random and all-ones starts. Release 1.6
                the leakage entry come up random and reach a parameter      on its multiplexer.                                   gates no register bank, so the rule applies to the
                set after a symbol without DMRS.                                                                                  parameter store's two gates alone.
P3    serious   An ICGx1 beside a memory drives about 27 fF: 314 ps of      The flow sizes each memory's gate to ICGx8DC          sign-off electrical and clocks at both levels, and
                slew at SS against the memory's 227 ps table, and 154 ps    (``MACRO_CLOCK_GATE``), about 45 ps of slew at SS,    the own flat clocks check with the memories' clock
                of delay that alone breaks the 100 ps skew limit if the     and the chain that feeds the gate is chosen by the    pins among its sinks
                gate is balanced with the registers.                        arrival at the memory's pin, behind the gate.
P4    serious   The memories are clocked early for hold into them.          The gate's clock pin is aimed at the memory's target  hold-repair buffer count of each level and sign-off
                Balanced at the gate's clock pin, a memory would be         less the gate's delay: the memory root's chain feeds  hold at FF
                clocked a gate delay after the registers, and hold at FF    the gate, and its length is chosen by the memory
                would move 75 to 115 ps on the partition's 1,178 memory     pin's arrival at SS. Latency and skew are measured
                inputs.                                                     at the memories' clock pins.
P5    minor     Gating the 137 ``clk``-side capture flops of the            The registers on either side of the ``clk`` and       own flat clocks check (worst crossing pair within
                configuration crossing would put a gate and a buffer        ``cfg_clk`` crossing are not gated.                   30 ps at every corner)
                level on them, about 100 ps after ``cfg_clk`` at SS,
                against the 30 ps match, for at most 0.13 mW.
Q1    minor     A gated memory gets no edge in a closed cycle, so the       The design takes nothing from held data (P1). The     ``make -f tools/bench.mk bench-strict`` on the RTL
                bench's model shows the last read word after it. A design   bench's models are kept; project models in            at both grades (CI), and its self-test, a copy with
                that used read data older than the cycle after its read     ``tests/cases/strict_memories`` make read data        the DMRS correlation capture one edge late
                would pass the bench.                                       unknown 1.25 periods after each read edge unless      (``tests/cases/held_read_data.patch``), which the
                                                                            another edge came, and every bench run is repeated    locked bench passes and the strict models fail in
                                                                            with them.                                            all 13 runs
Q2    minor     "The gate's own delay" named no corner, and the stated      The chain is chosen on the memory pin's arrival at    sign-off gating and setup checks at SS, hold at FF,
                lead of about 60 ps is the TT figure. The enable's budget   SS, where the gate's delay is about 36 ps into the    and the tree report of each level (memory pins
                and the hold margin at FF depend on it.                     memory's pin. The plan gives the measured lead at SS  against the registers' mean at SS and FF)
                                                                            and FF and the enable's budget.
Q3    minor     Before and during reset the gates' enables are unknown,     Every chip enable that drives a gate is a register    own four-state reset run (X on ``eq_data`` while
                so every gated memory clock is unknown, and the plan did    with a synchronous reset to 0, so each gate closes    ``eq_valid`` fails it); the bench holds ``scan_en``
                not say what the model does with it or whether the          one cycle after reset reaches its unit; ``scan_en``   at 0 from time 0
                four-state run looks at it.                                 is held at 0. The bench's models write nothing on an
                                                                            unknown enable, so the four-state run shows an
                                                                            escape only where it reaches ``eq_data``. The
                                                                            design reads no memory word before writing it after
                                                                            reset (R4).
Q4    serious   If the IR run charged each memory the fixed allowance       The sign-off power, and with it the IR run, charges   sign-off ir of ``gondomar`` and ``gondomar_1228``
                alone, the gates would leave the west column's currents     each memory its Liberty power on the workload plus    (worst VSS point)
                as they are and the top's VSS would stay near 1.98%         the allowance (First estimate), so the gated clocks
                against 1.70%. The plan gave no estimate.                   lower the west column's currents too. The top's drop
                                                                            is measured on the record runs; a grid change over
                                                                            the west column is the answer if it stays above
                                                                            1.70%.
Q5    minor     The section gave 9 mW as the allowance of the top's own     Corrected to 7.5 mW (3.5 + 2 + 2).                    First estimate, by group
                three memories.
Q6    minor     The access rates (grid memories 9%, band memories 50%)      The plan states the measured gain by unit instead of  sign-off power on the workload at both grades,
                are rates within a busy buffer, not over the symbol         a gain from rates.                                    split by ``scripts/power_split.py``
                period; over both buffers and the symbol period the
                schedule gives about 4% and 22%, and a larger gain.
Q7    minor     The gain of the gates counts only if the sign-off power     The plan states how the command's macro figure is     First estimate, by group
                charges each memory's Liberty energy on top of the          made up (memories' own power plus allowance).
                allowance; the plan did not say so.
====  ========  ==========================================================  ====================================================  ====================================================

Review of the coefficient change
--------------------------------

Release 1.7 takes the channel estimate out of the coefficients (Gondomar-CE
specification, Coefficients), because the neighbour y[k+d] already carries the
channel and the earlier formula subtracted L H^2 x[k+d] where the leakage is
L H x[k+d]. The changed plan was reviewed with only the requirements and the
plan as input, before the RTL changed. The review worked cases with a
bit-exact model of the plan's arithmetic, on a six-tap leakage model and on a
4,096-point FFT model with per-path delays, and found C1 to C4. These cases
held: the scales and saturation of c, L and the band accumulator, one cluster
at gains of 0.25 to 2 and every phase tried (13.9 dB of leakage below the
signal at the input, 25.0 dB at the output in the six-tap model, against
7.8 dB at a channel of -1 with the earlier formula), a frequency-selective
channel of one cluster, the band edges, the first symbols after reset,
symbols without DMRS, an increase of num_rb, the estimate memory's hazards,
the noise added by the subtraction (at most 0.17 dB) and the schedule's cycle
figures.

====  ========  ==========================================================  ====================================================  ====================================================
id    severity  failing case                                                fix                                                   covered by
====  ========  ==========================================================  ====================================================  ====================================================
C1    serious   Two clusters whose channels differ from tone to tone need   The plan limits the claim to a channel that both      directed bench run ``leakage`` (one flat channel at
                the coefficient (lambda0 h0 + lambda1 h1) / (h0 + h1),      clusters share up to a factor, and states that two    eight gains and phases). Two clusters with different
                which one real-weighted L cannot follow. Six-tap model at   different cluster channels are approximated by the    channels are not tested, and no per-cluster
                an offset of 0.12 tone, shares 0.8 and 0.2, flat: the       one L, as with the earlier formula. No per-cluster    coefficient was found that gains more than 1 to 3
                leakage goes from 23.3 to 25.7 dB at 0 degrees between the  coefficient is added in this release.                 dB.
                clusters, 14.2 to 15.9 dB at 90 and 4.7 to 6.3 dB at 180.
                The changed text called the cancellation exact for any
                channel.
C2    serious   With coefficients that depend on the parameter set alone,   The schedule, its three passes and the cycle figures  model comparison of every bench run, which forms all
                the three passes give the same cleaned tones, LS values     stay. The plan states that passes 2 and 3 repeat      three passes, and the ``symbol_cycles`` figure
                and estimates, so passes 1 and 2 serve only the estimates   pass 1, and that the estimates go only to the
                and the builder writes one set of coefficients for every    equalizer.
                RB away from the band edges.
C3    minor     "The estimates reach the coefficients only through the      Corrected: the channel reaches the coefficients only  Coefficients
                Doppler offset and the gains" is wrong, because the top     through the LS values, and the smoothed estimates go
                reads the LS values, never the smoothed estimates.          only to the equalizer.
C4    minor     The cell count, utilization, the builder's power and the    The change is release 1.7, laid out anew, and these   the release 1.7 record runs of both levels at both
                path classes of the plan come from layouts with the         figures are measured again.                           grades
                earlier builder, which formed six complex products of L
                and E per RB.
====  ========  ==========================================================  ====================================================  ====================================================
