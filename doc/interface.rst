Gondomar-CE interface specification
===================================

``gondomar`` takes one FFT tone of four antennas per beat on ``clk``, hands the
cleaned tones with their channel estimates to the equalizer, and is configured
over an AXI4-Lite slave on ``cfg_clk``. Its four partitions,
``antenna_partition``, each process one antenna. The ports and registers of
both levels are given here fully enough to verify the block from them, and the
arithmetic behind the data is given in the Gondomar-CE specification.

Top-level ports
---------------

Every functional output leaves from a register, and every data input is
registered next to its pin. The handshake inputs (``fft_valid``, ``eq_ready``
and the AXI valid and ready inputs) also feed the next state of their own
channel's registers, so that a ready or valid output can follow them in the
next cycle.

====================  ====  =====  =========  ======  =====================================================
port                  dir   width  clock      side    meaning
====================  ====  =====  =========  ======  =====================================================
``clk``               in    1                 south   core clock, 1105.92 MHz, at the south-west corner
``cfg_clk``           in    1                 south   configuration clock, 552.96 MHz, beside ``clk``
``rst_n``             in    1      async      south   core reset, low active
``cfg_rst_n``         in    1      async      south   configuration reset, low active
``fft_valid``         in    1      clk        west    FFT beat valid
``fft_data``          in    96     clk        west    one tone of four antennas
``fft_ready``         out   1      clk        west    beat accepted when valid and ready are high
``eq_valid``          out   1      clk        east    equalizer beat valid
``eq_data``           out   192    clk        east    cleaned tone and estimate of four antennas
``eq_ready``          in    1      clk        east    beat taken when valid and ready are high
``axi_awvalid``       in    1      cfg_clk    south   write address valid
``axi_awready``       out   1      cfg_clk    south   write address ready
``axi_awaddr``        in    16     cfg_clk    south   write byte address
``axi_wvalid``        in    1      cfg_clk    south   write data valid
``axi_wready``        out   1      cfg_clk    south   write data ready
``axi_wdata``         in    32     cfg_clk    south   write data
``axi_wstrb``         in    4      cfg_clk    south   write byte strobes
``axi_bvalid``        out   1      cfg_clk    south   write response valid
``axi_bready``        in    1      cfg_clk    south   write response ready
``axi_bresp``         out   2      cfg_clk    south   OKAY (0) or SLVERR (2)
``axi_arvalid``       in    1      cfg_clk    south   read address valid
``axi_arready``       out   1      cfg_clk    south   read address ready
``axi_araddr``        in    16     cfg_clk    south   read byte address
``axi_rvalid``        out   1      cfg_clk    south   read data valid
``axi_rready``        in    1      cfg_clk    south   read data ready
``axi_rdata``         out   32     cfg_clk    south   read data
``axi_rresp``         out   2      cfg_clk    south   OKAY (0) or SLVERR (2)
``scan_en``           in    1      both       south   scan shift enable, 0 in mission mode
``scan_in``           in    38     by chain   south   chain inputs (0 to 27 partitions, 28 to 37 top)
``scan_out``          out   38     by chain   south   chain outputs, tied low until the chains are stitched
====================  ====  =====  =========  ======  =====================================================

Antenna a occupies ``fft_data[24a+23:24a]`` with I in the upper twelve bits and
Q in the lower twelve. Antenna a occupies ``eq_data[48a+47:48a]``:

=========  =====================================================
bits       field
=========  =====================================================
47:36      cleaned tone y', I
35:24      cleaned tone y', Q
23:12      estimate of the tone's RB, I, rnd(E, 4) saturated
11:0       estimate of the tone's RB, Q, rnd(E, 4) saturated
=========  =====================================================

The top's scan chains 28 to 36 are on ``clk`` and chain 37 on ``cfg_clk``.
Chains 7a to 7a+6 belong to partition a. Each of them passes one register on
``clk`` between ``scan_in`` and the partition and one between the partition and
``scan_out``, so it shifts two cycles more than the partition's chain has
flops.

FFT input
~~~~~~~~~

A beat is accepted in a cycle where ``fft_valid`` and ``fft_ready`` are both
high. The source must hold a beat until it is accepted. The ``CTRL.START`` that
arms the input takes effect at most four ``clk`` cycles after its write
response (the ``clk`` edge at which ``axi_bvalid`` rises), and the source must
offer no beat from the write until then; since release 1.4 this rule binds only
for that START (Configuration registers, START and RECEIVING). The first beat
accepted after that is tone 0 of a symbol, and every further beat is the next
tone, symbol after symbol, with N = 12 x num_rb tones per symbol. The settings
of a symbol (``SYMBOL`` and ``DMRS_SEED``) are taken in the cycle its first
beat is accepted, and a change of the registers applies from the next symbol
whose first beat is accepted at least four ``clk`` cycles after the write's
response.

``fft_ready`` is low while the core is in reset. Out of reset and before
``CTRL.START``, it is high and every beat is accepted and discarded. Once
started, ``fft_ready`` is high while a symbol is being received. Between
symbols it is high only when one of the two grid buffers is free, so it goes
low after the last beat of a symbol if both buffers are taken. A buffer becomes
free again when its symbol has been processed and the parameter set for the
symbol two later has been loaded. Every accepted beat has a buffer place.

Equalizer output
~~~~~~~~~~~~~~~~

``eq_data`` carries one tone per beat in tone order, symbol after symbol, one
beat for every tone of every processed symbol. ``eq_valid`` stays high until
the beat is taken, and ``eq_data`` is stable meanwhile. ``eq_ready`` may be low
for any number of cycles. The stream carries no symbol marker. The equalizer
counts N tones per symbol from the first beat after ``CTRL.START``.

Configuration registers
-----------------------

The AXI4-Lite slave runs on ``cfg_clk``. It takes one write and one read at a
time, each independent of the other. A write needs its address and data beats,
in either order or together, and answers with one B beat. A read answers with
one R beat. ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. An
unmapped address answers SLVERR, and a read of it returns 0. Byte strobes are
honoured on every read-write register. A read whose address is accepted in the
same cycle as the last beat of a write to the same register, or earlier,
returns the value before the write. A read accepted in a later cycle returns
the new value.

==========  ================  ====  ============  ==============================================================
address     name              kind  reset         fields
==========  ================  ====  ============  ==============================================================
0x000       ``ID``            RO    0x47434531    block identifier
0x004       ``CTRL``          WO    0             bit 0 START: 1 arms the input once (release 1.4), reads as 0
0x008       ``SYMBOL``        RW    0x00000111    bits 8:0 num_rb (1 to 273), bit 16 DMRS, bit 17 comb
0x00C       ``DMRS_SEED``     RW    0             bits 30:0, x2(1600 + j) in bit j
0x010       ``STATUS``        RO    0             bit 0 core in reset, bit 1 started, bit 2 memory write
                                                  pending, bit 3 receiving (release 1.4), bits 31:16
                                                  symbols released
0x014       ``DOPPLER``       RO    0 at a core   bits 6:0 offset index u[7:1], bits 27:16 gain g0, bit 31
                                        reset         updated since the core reset (release 1.2)
0x020       ``TABLE_DATA0``   RW    0             staging word, bits 31:0
0x024       ``TABLE_DATA1``   RW    0             staging word, bits 63:32
0x028       ``TABLE_DATA2``   RW    0             staging word, bits 95:64
0x02C       ``TABLE_DATA3``   RW    0             staging word, bits 127:96
0x030       ``TABLE_WRITE``   WO    0             bits 7:0 address: writes the staging word to the leakage table
0x040       ``WIENER_DATA0``  RW    0             staging word, bits 31:0
0x044       ``WIENER_DATA1``  RW    0             staging word, bits 63:32
0x048       ``WIENER_WRITE``  WO    0             bits 7:0 address: writes the staging word to the Wiener sets
==========  ================  ====  ============  ==============================================================

The leakage table and the Wiener sets have no reset. Software must write all
256 words of each before the first ``CTRL.START`` after power-up, because
every Doppler update reads two words of each.

Bits not listed read as 0 and are ignored on writes. Reads of write-only
registers return 0 with OKAY. A write to ``ID``, ``STATUS`` or ``DOPPLER``
answers OKAY and changes nothing.

``SYMBOL``. A write whose resulting num_rb is 0 or above 273 answers SLVERR and
leaves the whole register unchanged.

``CTRL``, ``TABLE_WRITE`` and ``WIENER_WRITE`` act when ``axi_wstrb[0]`` is
set, and otherwise answer OKAY and do nothing. Each of them answers SLVERR and
does nothing, whatever the strobes, when it is accepted at a ``cfg_clk`` edge
at which the ``clk`` domain's registers take their reset values, so a
``STATUS`` read accepted at the same edge has bit 0 set exactly when such a
command answers SLVERR. A START arms
the input once; up to release 1.3 a START written while the input was started
restarted the tone count (START and RECEIVING, below).

Memory writes. ``TABLE_WRITE`` and ``WIENER_WRITE`` copy the staging word into
a request in the ``clk`` domain, so the staging registers can be rewritten as
soon as the response is given. The memory is written within eight ``clk``
cycles of the write response (the edge at which ``axi_bvalid`` rises). A second
memory write waits, with its response, until the first has been written. A
Doppler update reads its two table words and its two Wiener words without any
memory write between them, so an update sees both memories as they stood at one
instant. A write whose response is given before a symbol is released is seen by
that symbol's update. ``STATUS`` bit 2 is high while a request is waiting.

``STATUS`` bits 31:16 count the symbols released by the partitions, which is
after their last pass-3 tone has left the lanes. The count wraps and restarts
from 0 at a core reset. It is read across from the ``clk`` domain, and so are
bits 0, 1 and 3. A copy of each is sampled at every ``cfg_clk`` edge, so a read
returns the values that the ``clk`` domain held just before the ``cfg_clk``
edge that accepts its address. A read accepted at ``cfg_clk`` edge t has bit 0
set exactly when t is an edge at which the ``clk`` domain's registers take
their reset values.

START and RECEIVING (release 1.4). Driver software cannot see when a symbol
is being received, so release 1.4 defines every START:

* ``CTRL.START`` arms the input once. A START that the ``clk`` domain receives
  while the input is not started arms it as the FFT input section says. Once
  the input is started (``STATUS`` bit 1), a START changes nothing in the
  ``clk`` domain: the tone count, the symbol in flight, its output and every
  later symbol go on as if it had not been written. Only a core reset returns
  the input to the state before START.
* Receiving. Let F be the ``clk`` rising edge at which the first beat of a
  symbol is accepted on ``fft_valid`` and ``fft_ready``, and L the edge at
  which its last beat is accepted. The input is receiving that symbol in the
  ``clk`` cycles that follow edges F + 1 to L, counting ``clk`` rising edges.
  The input registers each beat next to its pin and counts the symbol's tones
  one edge later, which is why the state starts and ends one edge after the
  beats. With no gap between two symbols (the next first beat accepted at
  L + 1), the state is low in the one cycle after edge L + 1 and high again
  from edge L + 2 on. Beats accepted before the input is started belong to no
  symbol. The state is low during a core reset and from the reset until the
  first symbol's edge F + 1.
* One copy of the receiving state is sampled at every ``cfg_clk`` rising edge,
  as ``STATUS`` bits 0 and 1 are. ``cfg_clk`` rises at every other rising edge
  of ``clk`` (Gondomar-CE specification, Clocks and resets), so a ``cfg_clk``
  edge t is also a ``clk`` edge, and the copy sampled at t holds the state of
  the ``clk`` cycle that ends at t: it is 1 exactly when F + 2 <= t <= L + 1
  for some symbol.
* ``STATUS`` bit 3 (RECEIVING) shows that copy: a read whose address is
  accepted at edge t returns the copy sampled at t, as the other ``STATUS``
  bits do. It reads 0 from a core reset until the copy samples the next
  symbol's state.
* A write is accepted at the ``cfg_clk`` edge t at which the later of its
  address and data beats is taken. It commits in the ``cfg_clk`` cycle that
  follows, so ``axi_bvalid`` rises and a START is launched at the next
  ``cfg_clk`` edge, and its response is decided by the copy sampled at t. A
  read is issued in the same way: its address is accepted at t, and its data,
  taken from the copies sampled at t, is registered at the next edge. A
  ``CTRL`` write with ``axi_wstrb[0]`` set and START = 1 answers SLVERR and
  does nothing when the copy of the core reset sampled at t, ``STATUS`` bit 0,
  is 1. Otherwise it answers SLVERR and does nothing when the receiving copy
  sampled at its edge is 1, that is, when F + 2 <= t <= L + 1 for its edge t
  and some symbol; and it answers OKAY in every other case, arming the input if
  the input is not started and doing nothing if it is. Outside a core reset a
  ``CTRL`` write with START = 0 or without ``axi_wstrb[0]`` answers OKAY and
  does nothing, as before.
* Because the answer and bit 3 use the one copy, a ``STATUS`` read and a START
  accepted at the same ``cfg_clk`` edge outside a core reset always agree: the
  read shows bit 3 set exactly when the START answers SLVERR. During a core
  reset a START answers SLVERR while the read shows bit 3 clear and bit 0
  set.
* The receiving state is low in only one ``clk`` cycle between back-to-back
  symbols, after edge L + 1, and a ``cfg_clk`` edge samples that cycle only
  when L + 2 is a ``cfg_clk`` edge. On a stream with no gaps whose symbols
  end on the other phase, bit 3 stays 1 and every START answers SLVERR, which
  is harmless, since a START changes nothing once the input is started.
* The receiving state is the input's count of a symbol's tones. It differs
  from the condition of the FFT input section under which ``fft_ready`` is
  high, which holds from the first beat's acceptance at the pin.
* The arming START takes effect at a ``clk`` edge A at most four ``clk`` cycles
  after its write response (the ``clk`` edge at which ``axi_bvalid`` rises),
  when ``STATUS`` bit 1's source rises. A beat accepted at edge A or later is
  tone 0 of the first symbol, and a beat accepted before A is discarded, so a
  source that offers a beat between the write and A may misframe its first
  symbol and every later one; the rule of no beat from the write until then
  binds for this START only. A START after the input is started needs no such
  gap, and the source may keep offering beats. Once the input is started, only
  a core reset followed by a new arming START frames the input again.
* A START answered OKAY before a core reset takes effect at edge A. If the
  core's registers take their reset values at A or later, the reset undoes
  it; a core reset that has ended before A leaves the input armed.

Nothing else changes in release 1.4: the ports, both streams, the other
registers and bits, the partitions and the timing of every other output are
those of release 1.3.

``DOPPLER`` was added in release 1.2. It shows the last update of the Doppler
state (Gondomar-CE specification, Doppler estimator and parameters): u[7:1] in
bits 6:0 and g0 in bits 27:16. For two clusters with power shares s0 and
1 - s0 that turn by +theta and -theta between DMRS symbols, g0 / 4096 is
1/2 + (s0 - 1/2) sin theta, where cos theta = 1 - u / 128. Bit 31 is set by
the first update after a core reset, and the register reads 0 from the core reset until
then. A DMRS symbol that ends with Pw = 0 makes no update and leaves the
register unchanged, and so does the first DMRS symbol after a core reset, which
only stores its values.

The estimator finds u and g0 in different cycles, so the register takes u[7:1],
g0 and bit 31 together at one ``clk`` rising edge, the edge E that ends the
update, when the new L and w are complete. E is the 44th ``clk`` rising edge
after the edge at which ``STATUS`` bits 31:16 count the symbol. When the
division saturates at its first step (a quotient of 256 or more for u, 4096 or
more for g0), E comes earlier: at the 36th edge for u = 255, the 32nd for
g0 = 4095 and the 24th for both. A DMRS symbol is released once its last estimate
pair is written, so a short symbol without DMRS that follows it can be released
sooner than 72 ``clk`` cycles later. The top serves releases in order, and such
a symbol's parameter set is written after the update before it. A DMRS symbol's
update never waits, and its set is written and its grid buffer given back 13
cycles after E.

``DOPPLER`` is read across from the ``clk`` domain as the ``STATUS`` bits are.
A read whose address is accepted at edge E or earlier returns the fields of
the previous update, and a read accepted at a later edge returns the new
fields. All three fields of one read always come from the same update.

Resets
------

Each reset pin is asynchronous and passes a two-stage synchronizer in its own
domain. The domain's registers take their reset values at the third rising
edge of its clock after the pin falls, and run normally from the third rising
edge after the pin rises. Each reset pin must stay low across at least two
rising edges of its own clock. The partitions follow the core reset two cycles
later. Both resets must be asserted together after power-up, and ``STATUS``
and ``DOPPLER`` are undefined until the first core reset.

Core reset (``rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All processing stops and every unit of the ``clk`` domain returns to its reset
state, the partitions included. Symbols in the grid and tones in flight are
lost. ``fft_ready`` and ``eq_valid`` are low during the reset. The estimates,
the DMRS correlation store and the Doppler state start again from nothing
(V = 0, Mprev = 0, L = 0, w = 0), and both parameter sets are zero. The
memories keep their contents, but no stale word is ever used, because V and
Mprev start at 0. The leakage table and Wiener sets keep their contents.

The configuration registers are not reset and keep answering. ``STATUS`` bit 0
reads 1 during the reset, and the count of released symbols restarts from 0.
``STATUS`` and ``DOPPLER`` show the core's state and follow it. ``DOPPLER``
returns to 0 at the edge at which the ``clk`` domain's registers take their
reset values, and a read accepted at a later ``cfg_clk`` edge returns 0 until
the first update after the reset.
``CTRL``, ``TABLE_WRITE`` and ``WIENER_WRITE`` answer SLVERR when accepted at
a ``cfg_clk`` edge at which the ``clk`` domain's registers take their reset
values. A memory write that was waiting is lost. A memory write answered at
least eight ``clk`` cycles before the core's registers take their reset values
is written, and a later one may be lost.

After the reset the input is not started. The FFT source, which is not reset,
may hold a beat from the middle of a symbol, and every beat is accepted and
discarded until software writes ``CTRL.START`` at a symbol boundary of the
source. The first beat accepted after START is tone 0. The equalizer discards
the partial symbol that it was receiving and restarts its count at the first
beat after START.

Configuration reset (``cfg_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and the read-write registers return to their reset values.
``ID``, ``STATUS`` and ``DOPPLER`` show the core's state and are not reset.
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low during the reset, and a transaction in progress is
dropped, so the master must be reset with it. A write that commits (at the
``cfg_clk`` edge after its acceptance) before the registers take their reset
values is carried out, so a START arms and a memory write completes, and only
its response may be lost. The core keeps running. Symbols
whose first beat is accepted from four ``clk`` cycles after the registers take
their reset values take the reset values of ``SYMBOL`` and ``DMRS_SEED``
(num_rb = 273, no DMRS).
A memory write already handed to the ``clk`` domain completes. The started
state of the input is in the core and is kept. ``DOPPLER`` is held in the
``clk`` domain, and the first read after the reset returns the last update's
fields.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first ``cfg_clk`` cycle after the configuration domain leaves reset,
``axi_awready``, ``axi_wready`` and ``axi_arready`` are high, and an access
presented then completes normally. An FFT beat presented in the first cycle
after the core leaves reset is accepted and discarded, because the input is
not started. A START written in the first cycle after the core leaves reset is
taken, and the beat after it is tone 0; in release 1.4 it answers OKAY, since
the receiving state is low from the reset until the first symbol.

Shared resources and their outcome
----------------------------------

================================  ====================================================================================
where requests meet               outcome
================================  ====================================================================================
grid buffer, write and read       Never in one buffer, because the writer fills only a free buffer.
band ring, write and read         The lanes' read goes first, and the builder's write in the same macro waits one
                                  cycle.
estimate macro, read and write    The smoother's write goes first, and the builder's read waits one cycle. A read for
                                  the next pass is made only after the pair it needs has been written.
DMRS correlation memory           The read and write of one RB follow each other and RBs come in order, so no two RBs
                                  overlap.
memory write and Doppler update   An AXI write to the leakage table or the Wiener sets waits until the update's reads
                                  are done. An update sees each memory as it stood at one instant.
two memory writes                 The second waits, with its response, until the first is written.
parameter sets and symbols        Symbol s uses the set of its grid buffer, loaded after symbol s - 2 was released, so
                                  s sees the state left by s - 2.
output FIFO and pass-3 issue      From four occupied entries ``ctl_hold`` stops every partition issuing pass-3
                                  tones, and no tone is dropped.
settings write and first beat     A write to ``SYMBOL`` or ``DMRS_SEED`` applies to a first beat accepted four or more
                                  ``clk`` cycles after its response. An earlier first beat takes the old or the new
                                  value of each register, never a mix within one register.
START and FFT beats               The arming ``CTRL.START`` takes effect at most four ``clk`` cycles after its response,
                                  and the source offers no beat from the write until then. Since release 1.4 a later
                                  START changes nothing in the ``clk`` domain, and one accepted while the input is
                                  receiving answers SLVERR (START and RECEIVING).
``STATUS`` read and a command     A read and a ``CTRL``, ``TABLE_WRITE`` or ``WIENER_WRITE`` accepted at the same
                                  ``cfg_clk`` edge use the same sampled copies of the core reset and the receiving
                                  state. The command answers SLVERR for the reset exactly when bit 0 of the read is 1,
                                  and a START answers SLVERR for a symbol exactly when bit 3 is 1.
read and write of one register    A read whose address is accepted no later than the last beat of the write returns
                                  the value before the write, and a later read the new value.
``DOPPLER`` read and update       A read whose address is accepted no later than the edge E that ends the update
                                  returns the previous update's fields, and a later read the new ones.
================================  ====================================================================================

Partition ports
---------------

``antenna_partition`` has all its pins on its south edge. Its inputs are
registered at its boundary and its outputs leave from registers. All ports are
on ``clk``.

=================  ====  =====  =====================================================================
port               dir   width  meaning
=================  ====  =====  =====================================================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset, low active
``in_valid``       in    1      a tone of this antenna
``in_first``       in    1      the tone is tone 0 of a symbol, and the settings below are valid
``in_data``        in    24     I in bits 23:12, Q in bits 11:0
``in_num_rb``      in    9      num_rb of the symbol
``in_dmrs``        in    1      the symbol carries DMRS
``in_comb``        in    1      DMRS comb, the tones k with k mod 2 equal to it
``in_seed``        in    31     DMRS seed
``prm_valid``      in    1      parameter write
``prm_addr``       in    6      bit 5 selects the set, bits 4:0 the word
``prm_data``       in    32     parameter word
``ctl_hold``       in    1      no pass-3 tone is issued in the cycle after one in which it is high
``out_valid``      out   1      a pass-3 tone
``out_data``       out   48     as one antenna of ``eq_data``
``dmrs_valid``     out   1      one RB's LS value of pass 3 of a DMRS symbol
``dmrs_data``      out   32     ls I in bits 31:16, Q in bits 15:0
``sts_release``    out   1      one-cycle pulse, a grid buffer is released
``sts_buffer``     out   1      the released buffer, with the pulse
``sts_busy``       out   1      a grid buffer holds a symbol or is being filled: high from the fourth
                                  cycle after a symbol's first tone at the pins, and low from the
                                  cycle after the ``sts_release`` that frees the last buffer held
``scan_en``        in    1      scan shift enable
``scan_in``        in    7      chain inputs
``scan_out``       out   7      chain outputs
=================  ====  =====  =====================================================================

Parameter words. Word 0 to 5 of a set hold L[d] for d = -3, -2, -1, 1, 2, 3,
I in bits 31:16 and Q in bits 15:0. Words 8 to 11 hold the Wiener taps, tap
2h in bits 15:0 and tap 2h+1 in bits 31:16 of word 8+h. Other words are
ignored. Both sets are zero after reset.

The top sends a tone only when the partition has a free buffer, which it knows
from ``sts_release``. A buffer is released once the last pass-3 tone of its
symbol has left the lanes, its last LS value has been sent and its last
estimate pair has been written. ``sts_release`` comes no earlier than the cycle
of the symbol's last ``dmrs_valid`` and at most one cycle before its last
``out_valid``. A set may be written while its buffer is free, from its release
(or the reset) to the first tone of its next symbol. The DMRS reports come at
most one every twelve cycles, RB by RB, during pass 3. ``out_valid`` follows a
pass-3 issue by at most ten cycles plus the output register. All four
partitions receive the same tones, settings and controls in the same cycle, so
they run the same schedule and their outputs are valid in the same cycles.
