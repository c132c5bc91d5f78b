Gondomar-CE verification
========================

The block is verified at its ports by one self-checking testbench,
``gondomar_tb``, against a bit-exact reference model. Both were written from
the plan and the interface specification alone. The bench instantiates
``gondomar`` once as ``dut``, drives only its ports and reads only its ports.
It builds in Verilator (``--binary --timing``) and runs unchanged in the
project's four-state simulator.

Reference model
---------------

``gondomar_model_pkg`` holds one class, ``gondomar_model``, that works at
symbol level. It keeps the state the plan defines:

* the four partitions' estimates and the validity count V
* the Doppler state (stored z values, Mprev, L and w)
* one parameter set per grid buffer, so that symbol s uses the state left
  by symbol s - 2
* the leakage table and the Wiener sets as written over AXI

For each symbol it runs the three passes of all four antennas with the plan's
fixed-point steps and queues the expected ``eq_data`` beats. These steps are
the coefficients (L rounded by 2 and saturated to 8 bits), the 28-bit band
accumulator, the cleaned tone with its shift of 7, the Gold sequence from x1(0) = 1 stepped to
n = 1600, the LS values, the Wiener taps with their shift of 14 and zeros
outside 0..num_rb-1, write-back by pairs, and ``rnd(E, 4)`` on the output. A
DMRS symbol then updates the Doppler state with the clamps and shifts of the
plan (shift 12 for L). A core reset returns all of it to the reset state,
except the two memories.

Bench structure
---------------

============================  ===============================================================
part                          job
============================  ===============================================================
clock generator               clk from ``+period_ns`` (0.904 or 0.8138 ns), cfg_clk toggled
                              on every clk rising edge, both rising at the first edge
FFT source                    plays a queue of planned symbols, tones from a two-cluster
                              channel with opposite rotations, QPSK pilots from the Gold
                              sequence, rare full-scale tones, optional valid gaps
settings writer               writes ``SYMBOL`` and ``DMRS_SEED`` for symbol s once symbol
                              s - 1 has begun
input monitor                 frames accepted beats from ``CTRL.START`` on, latches the
                              settings at tone 0 and hands each complete symbol to the model
scoreboard                    compares every ``eq_data`` beat (all 192 bits) in order, fails
                              on an extra beat and on any beat still expected at the end
AXI master                    one write and one read at a time, address and data in any
                              order, delayed ``bready`` and ``rready``, random values on the
                              address and data lines while their valid is low, checks every
                              response and read value against a register mirror
reset trackers                follow the specified reset timing (registers reset at the third
                              rising edge after a pin falls and run from the third after it
                              rises) for both domains
equalizer sink                ``eq_ready`` high, or random stalls of 1 to 3 and 100 to 1,500
                              cycles
macro self-check              one instance of each macro model, a write over an old word and
                              a read back
============================  ===============================================================

Every DUT input changes a quarter period after a rising clk edge and every
output is read at the falling edge. Verilator lets the DUT see an input written
by a waiting process in the time step of a rising edge at that same edge, which
would shift every handshake by one cycle.

All stimulus comes from seeded generators inside the bench, one for each
stream, so no input files are needed and a run gives the same cycle counts in
both simulators.

Timing rules the bench relies on
--------------------------------

The bench only creates cases whose outcome the specifications fix.

====================================================  ============================================================
rule                                                  how the bench keeps to it
====================================================  ============================================================
settings apply 4 clk cycles after the B response      tone 0 of a symbol is offered at the earliest 4 cycles after
                                                      the response, and the write starts only after the previous
                                                      symbol's tone 0
START takes effect 4 clk cycles after the B response  the source is held at a symbol boundary from the write until
                                                      4 cycles after its response
a memory write is seen by an update after it          words of an update whose symbol has ended and whose buffer
                                                      has not yet been reused are never written
a configuration reset restores the settings           no tone 0 is offered from the pin's fall to 6 cycles after
                                                      the registers reset
====================================================  ============================================================

A first beat that falls inside any of these windows is reported as a bench
fault and fails the run.

Port checks
-----------

Besides the scoreboard, every run checks the following at the ports:

* ``fft_ready`` and ``eq_valid`` are low while the core is in reset
* ``fft_ready`` is high in the first cycle after the core reset and at all
  times before START
* ``fft_ready`` is high while a symbol is being received
* a beat held by ``eq_ready`` stays valid and unchanged
* no X on ``fft_ready``, ``eq_valid``, the AXI handshakes or a valid
  ``eq_data``
* no second write address, write data beat or read address is taken while
  a write or read of the same kind is open
* a B or R beat stays valid and unchanged until its ready is seen
* the AXI ready and valid outputs are low during the configuration reset,
  and the readies are high in the first cycle after it
* ``STATUS`` (bits 0 to 2, and the count of released symbols when idle)

Runs
----

Each run is ``+test=NAME +seed=N``, and the sign-off command appends the clk
period of its configuration's grade (``+period_ns=0.904`` or
``+period_ns=0.8138``). ``+verbose`` prints the steps of a run. Each run has a
watchdog of 110,000 to 320,000 cycles and ends with ``BENCH PASS`` or
``BENCH FAIL``.

=================================  ===============================================================  ==============
plusargs                           content                                                          findings
=================================  ===============================================================  ==============
``+test=workload +seed=1``         7 full symbols (num_rb 273) back to back with ``fft_valid``      R1, R5, R11
                                   held high, DMRS on 5 of them, table and Wiener sets loaded,
                                   ``eq_ready`` high, prints ``FIGURE symbol_cycles``
``+test=params +seed=2``           14 symbols of 30 to 40 RBs, DMRS and non-DMRS mixed, Doppler     R3
                                   updates change L and w, a second START between symbols
``+test=small_rb +seed=3``         num_rb 1, 2, 21, 22, 24 and 273, three symbols each, then        R6, R8
                                   22, 1 and 2
``+test=numrb_change +seed=4``     273, 1, 273 back to back, then a DMRS stream 20, 40, 30,         R4, R7
                                   60, 60 where added RBs must start from zero
``+test=reset_core +seed=5``       ``rst_n`` alone in mid-symbol with symbols in flight, SLVERR      R4
                                   for CTRL and the memory writes during the reset, the source
                                   keeps its position, START at its next boundary, then a second
                                   reset with START taken in the first cycle after it, then 300
                                   one-cycle resets swept across a one-RB symbol
``+test=reset_cfg +seed=6``        ``cfg_rst_n`` alone in mid-symbol with a write and a read in
                                   flight, read in the first cycle after it, registers back at
                                   reset values, following symbols at num_rb 273 without DMRS
``+test=backpressure +seed=7``     8 symbols of 40 to 90 RBs with random ``eq_ready`` and
                                   ``fft_valid`` gaps
``+test=axi +seed=8``              macro self-check, every register, strobes, SLVERR cases,         R8, R12
                                   a second write and read offered while ``bready`` and
                                   ``rready`` are held low for 40 cycles,
                                   ignored address bits, channel orders, read and write of one
                                   register in the same cycle, then 12 symbols with table and
                                   Wiener writes while updates run, then three memory writes
                                   timed into the reads of an update (see below)
``+test=random +seed=9``           12 random symbols (num_rb 1 to 48), random gaps and stalls
``+test=random +seed=10``          as above
``+test=random +seed=11``          as above
=================================  ===============================================================  ==============

The ``axi`` run also counts the Doppler updates that read a word written
during traffic, and fails if there are none.

The timed memory writes close the ``axi`` run. Each of three attempts starts
with a core reset and plays eight DMRS symbols of 4 RBs. Symbols 0 to 2 repeat
the same tones on a channel without rotation, so the updates of symbols 1 and 2
find u = 0 and read table words 0 and 128 and Wiener words 0 and 1, which hold
zero, and L and w stay zero. Symbols 3 and 4 are the same tones multiplied by j
and by -j, so their updates find u = 128 and u = 255 exactly. A ``TABLE_WRITE``
of word 64 is issued 62 to 66 cycles after the last beat of symbol 1 and a
``WIENER_WRITE`` of word 254 as long after symbol 2. Only the updates of
symbols 3 and 4 read these words, so the model knows what they see, and the
run fails if those updates read other halves. The offsets were chosen so that
one attempt lands the request in the two cycles of the update's reads. They
follow the RTL's update latency, so a change of that latency can make all
three writes miss the reads without any failure.

Results
-------

All eleven runs pass in the bench group of the sign-off runs route-4 and
top-route-6 (commit 75d51df), each in at most 1.2 s of Verilator time. The
table gives the figures of top-route-6, and route-4 gives the same.

==========================  =============  =======  ========  =======
run                         cycles         symbols  updates   beats
==========================  =============  =======  ========  =======
workload                    153,514        7        4         22,932
params                      47,878         14       8         5,796
small_rb                    92,292         21       16        12,648
numrb_change                77,610         11       9         9,948
reset_core                  95,483         3        10        5,484
reset_cfg                   52,995         6        3         7,992
backpressure                66,873         8        5         5,916
axi                         85,627         8        29        8,064
random, seed 9              36,267         12       8         2,484
random, seed 10             46,705         12       10        3,300
random, seed 11             36,206         12       9         3,732
==========================  =============  =======  ========  =======

``symbol_cycles`` is 19,656 with the partition at three lanes (2 cycles a
tone), against the limit of 39,460. It equals the busy cycles of the
specification's schedule, which gives 29,484 at two lanes. The symbol and
update counts of ``reset_core`` and the symbol count of ``axi`` are those after
the last reset.

In the same runs the coverage group counts 98.9% of lines and 96.2% of
branches in the partition (route-4) and 99.1% and 96.4% at the top
(top-route-6), against 90% required. Release 1.1, whose operand window of the
lanes no longer has an arm that no run reaches, gives 98.9% and 96.4% in the
partition and 99.1% and 96.6% at the top, with the same mutants caught. The gate-level group passes all 22 runs
at both levels, the eleven runs on the synthesized netlist and again on the
final one.

Each check was also seen to fail. The following faults were injected into
copies of the RTL or the macro models, and each run named failed:

=============================================  =====================  ==================================
fault                                          run                    first report
=============================================  =====================  ==================================
cleaned-tone rounding constant dropped         params, random         eq mismatch
second leakage word read from the lower half   params                 eq mismatch
num_rb limit 274 instead of 273                axi                    SYMBOL write answered OKAY
``SYMBOL`` reset value 0x110                   axi, reset_cfg         read of 0x008
three free buffers after reset                 workload, small_rb     eq mismatch (with the RTL's own
                                                                      assertions removed)
Mprev comparison off by one                    params, numrb_change   eq mismatch
kit macro model that ORs a write               axi                    macro self-check, then eq mismatch
=============================================  =====================  ==================================

Mutants
-------

Before the RTL freeze the sign-off mutant check drew 50 mutants, of which seven
survived the bench as first written (CI at commit 0ff9c80). Four of them were
then caught. The other three change nothing at the ports, as the RTL's own
timing shows. Probes in a scratch copy of the bench confirmed the figures below
over all eleven runs. The check then counted 30 of 30 caught in the draw over
all modules (26 required, 28 before) and 17 of 20 in control logic (14
required, 15 before), all four new catches in the ``axi`` run (CI at commit
56fbd3d).

========================================================  ==========================================================
mutant                                                    outcome
========================================================  ==========================================================
``axi_awready`` held high out of reset                    caught by the ``axi`` run. A write whose data follows its
                                                          address later takes the random address, answered SLVERR,
                                                          and a second write address is taken while a write is
                                                          open
``axi_arready`` held high out of reset                    caught by the ``axi`` run. A second read address is
                                                          taken while the first R beat waits for ``rready``
``axi_bvalid`` cleared without ``bready``                 caught by the ``axi`` run. The B response is withdrawn
                                                          before ``bready``
``wiener_accept`` held high in ``mem_accept``             caught by the ``axi`` run. A write that meets the reads
                                                          of an update is dropped, and the update of the symbol two
                                                          later finds the old word (eq mismatch)
``write_ready`` held high                                 not visible. A write commits at most once every three
                                                          cfg_clk cycles (address, response, next address), while
                                                          a request is taken within three clk cycles, so a second
                                                          memory write never finds the first still waiting
no reset of ``input_slice.out_valid``                     not visible. The stray valid lasts one cycle, and the
                                                          corridor stage's own reset drops it unless the core
                                                          reset lasts exactly one cycle. Even then it reaches a
                                                          partition that has just been reset, as a tone without
                                                          ``in_first``, which moves no word into the grid and which
                                                          the next tone 0 overrides
``stage_2`` left out of ``correlator_busy``               not visible. It matters only when the estimator starts
                                                          an update within two cycles of a DMRS report, but a
                                                          partition releases a symbol at least 21 cycles after its
                                                          last report (the Wiener tail), and the next symbol's
                                                          reports come two passes later
========================================================  ==========================================================

The RTL freeze moved the draw, since the mutants are drawn from the RTL's
content. On the frozen RTL the top's configuration caught 30 of 30 and 17 of 20
(run top-route-4). The three control mutants that survived are the last three
of the table above, and three further mutants were proved equivalent and not
counted. The partition's configuration caught 28 of 30 and 18 of 20 (run
route-3), and four mutants survived. The sign-off proof left each of them
undecided after eight frames, because it works on one module with free inputs.

Each survivor was applied by hand to a scratch copy of the partition's RTL,
with probes on the signals it changes, and all eleven runs were repeated on
it with the sign-off's Verilator command line. The sign-off's own mutated
netlist was also run on the new ``reset_core`` run with
``+signoff_mutant=N``. To reach the reset mutants,
the ``reset_core`` run now ends with 300 core resets of one cycle (``rst_n``
low across exactly one rising edge of ``clk``), one at every offset from 0 to
299 cycles after the last beat of a one-RB DMRS symbol. The sweep spans the
symbol's processing up to and past its release. Where ``rst_n`` rises with
``cfg_clk`` high, START is written in the first cycle after the reset, else
a few cycles later. Symbols of 24, 12 and 24 RBs then check that processing
recovers. The run grew from 34,445 to 95,483 cycles and takes about 1 s.

The sweep alone caught none of them. A bench of the partition alone
(``tb/partition_reset_tb.sv``, an extra bench of the partition's sign-off
configuration) catches the ``sts_release`` mutant, and was seen to fail on a
copy of the RTL with that mutation made by hand. With both, the partition's
configuration catches 29 of 30 and 18 of 20 (26 and 14 required, and 28 of 30
by the top-level bench alone), and the top's 30 of 30 and 17 of 20 (route-4 and
top-route-6). The table gives the reason each one is held to be invisible at
the top's ports and the evidence for it. These reasons are readings of the RTL
checked by the runs named. None of them was proved, and no sequential proof on
the partition or the top was attempted.

==================  ====================================  ================================================================
module              mutant                                outcome
==================  ====================================  ================================================================
``pass_scheduler``  ``state[buffer] == FULL`` with bit 0  not visible. The comparison then also holds in ISSUED. The
                    of the state stuck at 0               scheduler finds its buffer ISSUED only when it returns to a
                                                          symbol that has not yet been released, so both symbols have been
                                                          built and issued. The builder starts no symbol in a buffer that
                                                          it built before the buffer's release, so ``built_count`` equals
                                                          ``issued_count`` and no extra issue follows. The probe found the
                                                          scheduler's buffer ISSUED in no cycle of the eleven runs, so the
                                                          changed comparison was never exercised
``pass_scheduler``  ``sts_release`` left out of the       caught by the partition's own bench (``partition_reset_tb``). At
                    reset                                 the top's ports the corridor stage (``bus_pipeline``) holds the
                                                          partition's returns at 0 until two cycles after the partition's
                                                          reset ends, so the top's bench cannot see it. The partition
                                                          bench sweeps one-cycle resets across the release of a one-RB
                                                          symbol and requires no release and no busy buffer from the
                                                          second edge after a reset edge, since the partition registers
                                                          its reset pin once
``band_builder``    ``operand_valid`` left out of the     not visible. A stray operand passes only a one-cycle partition
                    reset                                 reset that meets the producer in its multiply state, because a
                                                          second reset cycle clears it. Its sum arrives three cycles after
                                                          the reset edge, in a partition that holds no symbol. A stray
                                                          last sum puts a set into the queue, which the next symbol start
                                                          clears, and every coefficient word is rewritten before a set is
                                                          used. In the sweep, 26 resets met the multiply state, 25 let the
                                                          operand through, 2 of them with a last sum, none while a symbol
                                                          was being built. The next symbol started 23 cycles or more after
                                                          the reset edge. Every run passed
``band_builder``    ``sum_valid && sum_last`` stuck at 1  not visible. Read as the drain state's rule for ``entry``
                    in the drain state                    applying in every state, the mutant stops ``entry`` at the first
                                                          zero entry of a pass instead of stepping on. Zero entries are
                                                          those at or above the smaller of num_rb and the valid count,
                                                          both fixed for a pass, so every later entry would be a zero set
                                                          as well, and the sets are the same. The extra zero sets after
                                                          the last one are dropped at the end of the pass, which also
                                                          returns ``entry`` to 0. The probe counted 68 to 1,502 zero sets
                                                          per run taken with ``entry`` held below num_rb, and every run
                                                          passed. The mapping of the mutation onto the sign-off netlist
                                                          was not traced
==================  ====================================  ================================================================

Equivalence
-----------

The partition's placed netlist (in CI) and its final netlist (in ``make
signoff``) are proved equal to the RTL, with ``scan_en`` held at 0, the scan
outputs left out and two cycles of reset. An x of the reference netlist must be
matched by the netlist whatever value it takes. The reference holds no x from
an index: the operand window of ``mac_lanes`` is read by constant index, for
every lane and step, where a computed signed index had given synthesis no bound
on the read, though the index never left 0 to 6. The reference's other
findings (``x Const`` at both levels) are the default arms that synthesis puts
on if and case chains whose conditions it finds exclusive, each behind the hold
or reset mux of a register, and the proof shows that none of them reaches a
register or an output.

Release 1.2: the DOPPLER register
---------------------------------

``DOPPLER`` is verified by checks in this bench and its model, added in release
1.2 (then as patches of the ECO, since release 1.3 in the sources themselves). The model keeps the register's word after each symbol and, for
each update, the earliest and latest end edge E that the interface
specification allows (44 edges after the counted release, fewer when a
division saturates). The bench adds these checks:

* After every release, in every run, a STATUS read is followed at least 44
  cycles later by a DOPPLER read and a second STATUS read, and the register
  must equal the model's word for that count when the count did not move in
  between. The ``workload`` run fails unless all seven releases were compared.
* A twelfth run, ``+test=doppler +seed=12``, plays 4-RB symbols on a zero
  leakage table that make updates end at each of the four possible edges, and
  polls STATUS and then DOPPLER back to back around 97 updates. Every read must
  be the whole old or the whole new word, switch once and never go back, be
  old up to the last old count plus the earliest end edge and new from the
  first new count plus the latest end edge. The start of the polling moves by
  up to two ``cfg_clk`` cycles from update to update, and the run fails unless
  reads were accepted in every ``cfg_clk`` cycle within six of the end and
  every end edge occurred. It also holds a DMRS symbol with Pw = 0, which must
  leave the register unchanged.
* The same run applies six core resets, on either ``clk`` phase and at three
  read phases, and two configuration resets. The register must read the old
  word up to the edge that takes the reset values and 0 after it, and 0 in the
  first ``cfg_clk`` cycle after the core reset ends. After a configuration
  reset the first read, two ``cfg_clk`` edges after its release as in the
  ``reset_cfg`` run, returns the held word.
* Writes to 0x014 to 0x017 with six strobe patterns answer OKAY and leave the
  word, in the ``axi`` run (word 0) and in the ``doppler`` run (a nonzero
  word), and 0x018 and 0x01C still answer SLVERR. 0x014 left the ``axi`` run's
  list of unmapped addresses, which is the only expectation of the frozen
  bench that changed.

Each check was seen to fail on a copy of the patched RTL with one fault: the
update taken a cycle early or late (caught by the ``doppler`` run in each of 11
seeds), the gain taken at the update's start, bit 31 never set or set by a
symbol without an update, the register kept by a core reset or cleared by a
configuration reset, 0x014 answering SLVERR, and a write clearing bit 31 (the
``doppler`` run only). The reads of one STATUS and DOPPLER pair take three
``cfg_clk`` cycles each, so the edge E is bracketed to about six ``clk`` cycles
in one update, and a one-cycle fault is caught over many updates rather than in
each. In run eco-1 the twelve runs passed on the patched RTL and on both
netlists, lines and branches reached 99.1% and 96.7%, and the mutants were
caught 30 of 30 and 17 of 20, with the same three control survivors as in
release 1.1.

Release 1.4: the START guard
----------------------------

In release 1.4 the START guard was verified by a patch of this bench, applied
with the RTL patch to a copy of the sources (``eco/start_guard`` in commit
d73f6ee). Since release 1.5 both are in the sources, and the patched bench is
the locked one (Release 1.5 below). The model needs no change, since the bench
numbers the tones itself. The bench records F and L of every symbol from the
FFT port, and the copy of the receiving state for a ``cfg_clk`` edge t is 1
exactly when F + 2 <= t <= L + 1. Every CTRL write's answer and every
``STATUS`` bit 3, in every run, is compared with that rule. A START arms the
bench's tone count only while the input is not started, and only the arming
write keeps the source's beats away. Within two ``clk`` edges of the core
entering or leaving reset the bench takes either answer, because the
specification fixes no edge there.

The run ``+test=start_guard +seed=13`` streams 24 symbols of 1 to 4 RB in runs
of equal settings, with and without gaps and at least 24 back-to-back pairs on
both ``cfg_clk`` phases, while one process writes CTRL back to back (70% START,
10% START = 0, 20% START without ``axi_wstrb[0]``, random beat order) and
another reads ``STATUS`` back to back. The slave takes one write and one read
at a time, so an access is accepted at most every third ``cfg_clk`` cycle, and
the random phases cover every edge instead. The run fails unless STARTs and
reads were accepted at every offset from F - 4 to F + 4 and from L - 4 to
L + 4, at L + 1 to L + 3 of back-to-back pairs, and with both values of bit 3
at the same edge as a START. It also applies a core reset inside a symbol and
one while idle, with STARTs through both. With seed 13 it made 3,310 writes, 162
refused STARTs and 4,082 reads over 91 symbols, 22 of them back to back.
Every output tone is compared with the model.

Four faulty copies of the fix each fail it (in release 1.4 ``[[fault]]``
entries of the ECO's configuration ``gondomar_start_guard``, since release 1.5
of both top configurations): the answer taken from a copy one ``cfg_clk`` edge
late, bit 3 from a copy delayed by one ``clk`` edge, an answer that ignores
``axi_wstrb[0]``, and a START after arming that restarts the count. Only
``start_guard`` catches the first, third and fourth; the second also fails
eight of the other runs, whose reads now check bit 3.

The sign-off bench holds twelve runs, so in release 1.4 the ECO's configuration
kept eleven runs of the bench then locked and ``start_guard``, and the third
random seed (``+test=random +seed=11``) ran on the patched sources in CI and in
``make signoff``. On the bench of release 1.3, 11 of the 12 runs fail on the
patched RTL because of bit 3, which is the expectation that the change names.

Not checked: a core reset shorter than a START's effect (every reset of the
bench lasts 40 cycles), ``STATUS`` bits 0 to 2 in the back-to-back reads of
``start_guard``, and a configuration reset during that run.

Release 1.5: the 1228.8 MHz grade
---------------------------------

The grade changes no function of the RTL (specification, Speed grades). The
sources of release 1.5 hold the START guard of release 1.4, and
``tb/gondomar_tb.sv`` with its ``start_guard`` run is the locked bench, which
has 13 runs. The same sources and bench serve both grades. Each configuration
runs clk at its grade's period, the bench's ``period_ns`` in the design
description. Every delay of the bench is a fraction of that period, so the
grade changes no cycle of a run.

The sign-off command takes at most twelve runs of a bench, so the runs are
shared out as follows.

===========================================  ==============================================  ================
runs                                         where                                           clk period
===========================================  ==============================================  ================
the twelve runs of release 1.3 without       bench group of ``gondomar_1228``                0.8138 ns
``+test=random +seed=11``, and
``+test=start_guard +seed=13``
the same twelve runs                         bench group of ``gondomar``                     0.904 ns
``+test=random +seed=11``                    the simulator rule (``tools/bench.mk``), in     0.8138 and
                                             ``make signoff`` and in CI, once for each       0.904 ns
                                             grade
the eleven runs of the Runs table            bench group of ``antenna_partition_1228`` and   0.8138 and
                                             ``antenna_partition``                           0.904 ns
``partition_reset_tb``, ``+seed=1``          extra bench of both partition configurations    0.8138 and
                                                                                             0.904 ns
===========================================  ==============================================  ================

The random seed 11 runs by hand as follows, and the run passes only if the
bench prints ``BENCH PASS``::

    make -f tools/bench.mk bench-run BENCH_DESIGN=designs/gondomar_1228.json BENCH_PERIOD_NS=0.8138
    make -f tools/bench.mk bench-run BENCH_DESIGN=designs/gondomar.json BENCH_PERIOD_NS=0.904

The four faulty copies of the START guard of release 1.4 (``answer_late``,
``bit3_other_copy``, ``answer_no_strobe`` and ``start_restarts``) are kept in
``tests/cases/faults/`` and are ``[[fault]]`` entries of both top
configurations, which plant each one in the sources and require the bench to
fail. Each failed the bench at both grades, 4 of 4 (commit ebea44a). At
1228.8 MHz ``start_guard`` caught ``answer_late``, ``answer_no_strobe`` and
``start_restarts``, and ``workload`` (seed 1) caught ``bit3_other_copy``.

CI runs the lock, design, bench, coverage and mutant checks on
``gondomar_1228``, the lock, design and bench checks on ``gondomar``, the
random seed 11 at both periods, the lock and design checks of the partition at
both grades, the four-state reset run, the partition's flow to placement, the
floorplan and scan targets, equivalence, the top's synthesis and the early runs
of both grades. Coverage and mutants count cycles, so CI runs them at the
1228.8 MHz grade only. In a run of the CI script on a clean clone of the
release 1.5 make and CI changes, before the layout's closure (15 of 15 steps
passed), the top's configuration reached 99.1% of lines and 96.7% of
branches and caught 30 of 30 mutants over all modules and 17 of 20 in control
logic, as in release 1.4. These figures are those of that CI run. The sign-off
runs of release 1.5, with the gate-level runs and the partition's coverage and
mutants, are not recorded in this document.

Release 1.6: gated memory clocks
--------------------------------

Release 1.6 changes no function (specification, Power recovery). Each of the
39 memories takes its clock from its own gate, opened by the memory's chip
enable of that cycle, and the bench and model of release 1.5 are the locked
ones. The runs are shared out as in release 1.5.

The bench's memory models make read data unknown on every edge of their clock
that is not a read. A gated memory gets no edge in a closed cycle, so the
models keep showing the last read word there, and a design that took read data
later than the cycle after its read would pass them. The strict models in
``tests/cases/strict_memories`` also make read data unknown 1.25 periods after
each read edge unless another edge came first, and ``make -f tools/bench.mk
bench-strict`` repeats all 13 runs of the locked bench with them in place of
the bench's. On the RTL of release 1.6 all 13 pass at 0.8138 ns and at
0.904 ns. The self-test applies ``tests/cases/held_read_data.patch``, which
makes the capture after the DMRS correlation memory (``zp_im`` in
``doppler_estimator``) take its data one edge late. That copy passes all 13
runs with the bench's models at both grades and fails all 13 with the strict
ones, the first report being ``DOPPLER`` unknown after two or three released
symbols. Two other late captures that were tried first (the Wiener taps'
upper half, and ``odd_estimate`` in ``band_builder``) already failed the
bench's models, because their memories are written in the cycle after the
read. CI runs the strict runs at both grades and the self-test.

A gate whose enable is stuck open clocks its memory on every cycle, as release
1.5 did, and changes only what the memory does in cycles with its chip enable
low. ``tests/cases/gates_stuck_open.patch`` ties the enable of all twelve
memory gates (nine in each partition, three at the top) to 1. With it, all 13
runs of the locked bench pass at both grades, with the bench's models and
with the strict ones. A stuck-open memory gate is therefore invisible at every
port, and only the power check sees it: these twelve gates are listed here as
such, with that probe run.

The sign-off command's mutant draw on the top changed in two places. Mutant 23,
an output packer gate's enable stuck at 0 in release 1.5 and caught there, is
now ``ring_ce[0]`` stuck at 1 at the enable of ``u_antenna_1.u_band_0_gate``,
a memory gate stuck open. Mutant 20, ``grid_ce[0]`` stuck at 1 at the chip
enable pin of ``u_antenna_2.u_grid_0_0``, was caught in release 1.5 because
the memory then saw every clock edge, and now changes that pin only in cycles
in which the gate is closed. The command set both aside as changes of a
memory's idle pins, without a proof, and drew others in their place. The probe
runs above show the first kind invisible at the ports. In CI on commit
d0793d1 the top's configuration caught 30 of 30 mutants over all modules and
17 of 20 in control logic, the three survivors being those of release 1.5
(97, 106 and 107), and reached 99.1% of lines and 96.7% of branches.

Release 1.7: coefficients, command answers and the directed bench
-----------------------------------------------------------------

Release 1.7 changes two functions. The coefficients are L alone, rounded by 2
and saturated to 8 bits, without the channel estimate (specification,
Coefficients), and ``CTRL``, ``TABLE_WRITE`` and ``WIENER_WRITE`` are refused
for a core reset by the copy that ``STATUS`` bit 0 reads (interface
specification, Configuration registers). The reference model is the project's
and follows the specification. With the changed model, the locked bench fails
12 of its 13 runs on the RTL of release 1.6 at 0.8138 ns (``eq`` mismatch from
the first symbol with a nonzero L, in ``workload`` at cycle 107,352), and
passes all 13 on the RTL of release 1.7. The ``doppler`` run passes on both,
since it checks the ``DOPPLER`` register and its symbols carry no leakage.

The project's directed bench, ``tests/directed/directed_tb.sv`` (top
``directed_tb``), was written from the specifications, apart from the RTL, and
holds one run for each fault. ``make -f tools/bench.mk bench-directed
DIRECTED_TEST=NAME`` runs one in the simulator. Both take ``+period_ns`` and
give the same figures at both grades.

``+test=leakage`` resets the block, writes all 256 leakage table words with the
same six entries (lambda x 512 for d = -3 to 3: (10, -5), (26, 10), (61, -26),
(-61, 20), (-26, -10), (-10, 5)), every Wiener word {i, 1} with tap 4 = 16384
and every word {i, 0} with zeros, and sends seven symbols of 20 RBs with DMRS
on comb 0 and seed 0x1234567 for each of eight flat channels, 56 symbols back
to back with ``eq_ready`` high. Each tone is QPSK at 682.67 (8192 / 12), the
seed's pilot on DMRS tones, and the FFT input is H x[k] plus the six-tap
leakage of its neighbours, rounded. On symbols 4 to 6 of each channel and
tones 3 to N - 4 the run compares the power of y - H x at the input with that
of y' - H x at the output, and fails unless the output carries at most half
the input's leakage on every channel, or on an unknown bit of ``eq_data`` or a
missing beat. The run takes 85,312 ``clk`` cycles.

=============  =====================  =====================  =====================
channel H      input (dB below the    release 1.6 output     release 1.7 output
               signal)
=============  =====================  =====================  =====================
1              14.15                  25.68                  25.93
1 at 45 deg    13.98                  16.05                  25.62
1 at 90 deg    14.07                  10.77                  25.61
1 at 135 deg   13.96                  8.59                   25.65
1 at 180 deg   13.97                  8.01                   25.60
1 at 270 deg   14.04                  10.53                  25.62
0.5            14.18                  19.89                  25.75
1.4            14.22                  18.91                  25.87
=============  =====================  =====================  =====================

On release 1.6 three of the eight channels pass, and the run fails. On release
1.7 every channel loses 11.5 to 11.8 dB of leakage. What is left comes from
the leakage carried by the neighbours themselves and from the 8-bit
coefficients. The input's figure varies by channel with its random data,
against 14.01 dB from the sum of the six squared magnitudes of lambda.

``+test=core_reset`` resets the block fully before each trial, then pulls
``rst_n`` low alone, just after a ``clk`` edge of either phase, for 1 to 6
cycles, and has a command and a ``STATUS`` read accepted at one ``cfg_clk``
edge t, for every ``cfg_clk`` edge from four before the first edge at which
the ``clk`` domain takes its reset values to four after the last. The commands
are a START (``CTRL`` = 1, ``axi_wstrb`` = 0xF), a ``TABLE_WRITE`` and a
``WIENER_WRITE``, 69 trials each. It fails unless the command answers SLVERR
exactly when bit 0 of the read is 1, bit 0 is 1 exactly for the reset's edges,
bit 3 reads 0, and a refused START leaves the input unarmed. On release 1.6 it
fails 22 trials of each command (66): SLVERR came for the edges first - 2 to
last - 2 while bit 0 read 1 for first to last. On release 1.7 every trial
passes. A one-cycle pulse is below the two edges that the interface
specification asks of a reset pin. It is kept in the sweep and passes, and a
pulse that falls just after an even edge reaches no ``cfg_clk`` edge, so
``STATUS`` never shows it and nothing is refused. Eleven STARTs answered OKAY
one to three edges before the reset's last edge take effect at an edge A that
the specification places only within four cycles of the response, so whether
the reset undoes them is not decided. The run prints them and does not judge
them, and each left bit 1 clear.

Each run was seen to fail on a planted fault, and CI repeats both:
``tests/cases/coefficient_doubled.patch`` (twice the coefficient, so the lanes
take out twice the leakage) fails ``leakage`` on all eight channels, and
``tests/cases/live_core_reset.patch`` (the live reset, as in release 1.6)
fails ``core_reset`` in 66 trials. Checks on scratch copies of the bench also
failed as they should on an unknown ``eq_data`` bit, a dropped beat, a shorter
watchdog, beats offered two edges early, and an RTL copy that starts the input
after a SLVERR answer.

The mutant draw moved with the band builder. In the record runs leak-7 the
partition's configuration caught 28 of 30 and 18 of 20 (27 of 30 by the
top-level bench alone), and the top's 29 of 30 and 18 of 20. The survivors
that release 1.6 also had are those of the table in Mutants: the
``pass_scheduler`` comparison (15), the ``operand_valid`` reset (104) and the
drain state's rule for ``entry`` (108). The last now holds because zero sets
are only the entries at or above num_rb, and every other set carries the same
coefficients. Two survivors are new:

=====================  ====================================  ================================================================
module                 mutant                                outcome
=====================  ====================================  ================================================================
``band_builder`` (14)  the builder's wait for the pair that  not visible. The estimates only go to the equalizer, and a pass
                       the pass before is writing back       writes back the same values that the pass before it wrote, since
                       (``pair_count > entry[8:1]`` stuck    the passes of a symbol give the same cleaned tones and LS
                       at 1)                                 values. The mutant drops the wait only while the pass just
                                                             before is writing back, and that pass writes the values of
                                                             the pass before it. A scratch copy with the mutant passed all
                                                             13 runs of the locked bench at 0.8138 ns
``pass_scheduler``     the grid read for tone k + 3 made     caught in four states. The extra read brings a grid word that
(top, 32)              past the symbol's end (``last_rb &&   the symbol never wrote, and the lanes multiply it by a zero
                       tone >= 9`` stuck at 0)               coefficient. The sign-off's two-state simulation reads a
                                                             number and gets zero, while the simulator's four-state runs
                                                             get an unknown: a scratch copy failed 11 of 13 runs of the
                                                             locked bench (``eq_data`` unknown while ``eq_valid``), and
                                                             every four-state run of the locked bench in CI and in ``make
                                                             signoff`` (the strict-memory and seed 11 runs) would fail
=====================  ====================================  ================================================================

Open points
-----------

The interface specification now gives the outcome of two cases that the bench
had taken on its own reading, a read and a write of one register accepted in
the same cycle and the count of released symbols after a core reset, and the
bench's reading matches it. The following cases stay unchecked:

* Known weakness of the locked top bench: a write to a read-only register
  (``ID``, ``STATUS``) answers OKAY in the interface specification, but the
  bench accepts OKAY or SLVERR and checks only that nothing changes. An RTL
  that answered SLVERR there would pass every run. The bench is locked as it
  stands and is not changed here.
* A core reset drops a memory write that was waiting, but the bench cannot
  tell from the ports whether it was still waiting, so no such case is made.
* A configuration reset applies to symbols whose first beat comes four clk
  cycles after the registers take their reset values, at the third cfg_clk
  edge after the pin falls (five to six clk cycles). The bench keeps tone 0
  out of the window from the pin's fall to six cycles after the registers
  reset, so a first beat inside it is not checked.
* During a core reset ``CTRL``, ``TABLE_WRITE`` and ``WIENER_WRITE`` answer
  SLVERR whatever the strobes. The bench accepts either response when
  ``axi_wstrb[0]`` is clear.
* The outcome of a START written while a symbol is being received is not
  specified, and the bench writes START only at a symbol boundary.
