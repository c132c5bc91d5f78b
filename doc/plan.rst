Gondomar-CE specification
=========================

Gondomar-CE removes inter-carrier interference (ICI) from the FFT output of the
four receive antennas of a high-speed-train NR handset modem, ahead of the MIMO
equalizer. At 500 km/h the handset sees two line-of-sight clusters whose
Doppler shifts have opposite signs, so each 30 kHz tone of a 100 MHz carrier
leaks into its neighbours. The block estimates that leakage from the
demodulation reference signal (DMRS) and subtracts it from every tone.

The block is a top level, ``gondomar``, that holds four copies of one hardened
partition, ``antenna_partition`` (instances ``u_antenna_0`` to ``u_antenna_3``,
west to east), one per antenna, on ASAP7 in two speed grades, 1105.92 MHz and
1228.8 MHz. Its ports and registers, and the outcome wherever requests meet,
are given in the Gondomar-CE interface specification.

Processing
----------

A symbol holds N = 12 x num_rb tones, with num_rb from 1 to 273. The FFT
stream delivers one tone of all four antennas per beat, tone 0 first. The
stream carries no symbol marker, so framing is kept by counting tones from a
start command (``CTRL.START``). The symbol settings (num_rb, DMRS flag, DMRS
comb and DMRS seed) are latched by ``input_slice`` at the first accepted beat
of each symbol and travel with that tone to the partitions, which use only
these copies.

Each partition stores the symbol in one buffer of a double-buffered grid and
then makes three passes over it. A pass walks the tones in order. For tone k
the band builder forms six complex coefficients c[k,d], d = -3, -2, -1, 1, 2,
3, and the MAC lanes form the cleaned tone::

    y'[k] = y[k] - sum over d of c[k,d] * y[k+d]

Neighbours outside 0..N-1 are zero. The grid is never written during the
passes, and the coefficients depend only on the symbol's parameter set, so the
three passes give the same cleaned tones. On DMRS symbols the estimator forms a
least-squares (LS) value for every resource block (RB) from the cleaned tones
of the pass, smooths the RB values with an 8-tap Wiener filter and writes the
smoothed estimates back, and the next pass reads them. Pass 1 of a symbol
starts from the estimates left by the last DMRS pass before it, and passes 2
and 3 see those of the pass before, which on a DMRS symbol equal the ones that
pass 1 wrote. Only pass 3 sends tones to the equalizer, each with the estimate
of its RB. On symbols without DMRS the estimator is idle and the estimates are
unchanged.

The top estimates the two clusters' Doppler offset and gains from the LS values
of all four antennas, looks up the two clusters' leakage profiles, combines
them into one leakage vector L[d], selects a Wiener tap set, and loads both
into every partition.

Number formats
~~~~~~~~~~~~~~

All values are two's complement. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``
(arithmetic shift, rounding half up). ``sat(v, w)`` clamps v to
[-2^(w-1), 2^(w-1) - 1]. Complex products are formed exactly, with
``re = a_re * b_re - a_im * b_im`` and ``im = a_re * b_im + a_im * b_re``.

============================  =====  ============================================
quantity                      bits   scale
============================  =====  ============================================
tone y, cleaned tone y'       12     I and Q each, as delivered by the FFT
LS value ls[r]                16     sum of six 14-bit tone LS values
estimate e[r]                 16     Wiener output, same scale as ls
leakage profile entry P[d]    10     512 is 1.0
gain g0, g1                   12     unsigned, 4096 is 1.0
leakage vector L[d]           16     512 is 1.0 (only 11 bits are used)
Wiener tap w[i]               16     16384 is 1.0
coefficient c[k,d]            8      128 is 1.0
band accumulator              28     products of c and y, saturating
equalizer estimate            12     rnd(e, 4) saturated to 12 bits
============================  =====  ============================================

Coefficients
~~~~~~~~~~~~

rb(k) = floor(k / 12). The coefficient for neighbour d of tone k is::

    c[k,d] = sat(rnd(L[d], 2), 8)      for 0 <= k+d < N
    c[k,d] = 0                         otherwise

where L[d] comes from the parameter set of the symbol. The shift of 2 takes the
profile scale of 2^9 to the coefficient scale of 2^7. The neighbour y[k+d]
already carries the channel of its own tone, so the coefficient carries no
channel estimate. Where both clusters see the same channel H up to a constant
factor (one cluster, or proportional responses), c[k,d] y[k+d] is the leakage
L[d] H x[k+d] / 512 for any gain and phase of H, tone by tone. Two clusters
with channels h0 and h1 that differ from tone to tone need the coefficient
(lambda0[d] h0 + lambda1[d] h1) / (h0 + h1), which the one real-weighted L
approximates. The channel reaches the coefficients only through the LS values,
from which the top forms the Doppler offset and the gains (Doppler estimator
and parameters). The smoothed estimates e go only to the equalizer.

Lanes
~~~~~

For each tone the six products p[d] = c[k,d] * y[k+d] (21 bits) are added into
a 28-bit accumulator that starts at zero, each addition saturating at 28 bits,
separately for I and Q. The order of the additions is free, because the sum of
six products cannot reach the saturation bound. The cleaned tone is::

    y'[k] = sat(rnd((y[k] << 7) - acc, 7), 12)

DMRS tones and least squares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DMRS tones are the tones k with k mod 2 equal to the symbol's comb bit, six
per RB. The m-th DMRS tone of the symbol (m = 0, 1, ... in tone order) carries
the QPSK pilot given by bits c(2m) and c(2m+1) of the NR Gold sequence
(3GPP TS 38.211, section 5.2.1)::

    c(n)      = x1(n + 1600) xor x2(n + 1600)
    x1(n+31)  = x1(n+3) xor x1(n)
    x2(n+31)  = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)

with x1(0) = 1 and x1(1..30) = 0. The symbol's DMRS seed gives x2 directly at
the point of use. Bit j of the seed is x2(1600 + j), for j = 0..30, so the
block never steps through the 1600 discarded values. Software computes the seed
from c_init. The generator restarts at m = 0 in every pass.

With s0 = 1 - 2 c(2m) and s1 = 1 - 2 c(2m+1), the LS value of a DMRS tone is
y' multiplied by the conjugate of the unnormalized pilot (s0 + j s1)::

    h_re = s0 * y'_re + s1 * y'_im
    h_im = s0 * y'_im - s1 * y'_re

and ls[r] is the sum of h over the six DMRS tones of RB r. A tone's h needs
14 bits (a y' of -2048 negates to 2048), and ls[r] fits 16 bits with no
saturation.

Wiener smoother and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each RB r of a DMRS pass::

    e_new[r] = sat(rnd(sum over i = 0..7 of w[i] * ls[r + i - 4], 14), 16)

with ls zero outside 0..num_rb-1 and the taps w from the symbol's parameter
set. The taps are real, and I and Q are filtered separately.

The estimate memory holds two RBs per 64-bit word (word r >> 1, the even RB in
bits 31:0, the odd one in bits 63:32, I in the upper half of each). A pair is
written in one access once both of its RBs are smoothed. When num_rb is odd,
the last RB is written alone, with zero in the odd half. The write of a pair
always lands after the builder of the same pass has read its old value,
because the builder is at least one tone ahead of the lanes and a pair is
smoothed only once the lanes have passed RB 2p + 4.

Validity. The estimate that a pass sees for RB r, E(r), is the stored
estimate when RB r is valid for the pass and 0 otherwise. A count V of valid
RBs is kept per partition. V is 0 after reset. A DMRS pass of num_rb = n
leaves V = n. A pass without DMRS leaves V = min(V, n). A pass reads
E(r) = e[r] if r < V as it stood at the end of the previous pass, else 0. So
the estimates start at zero after reset, and every RB added by an increase of
num_rb starts at zero, including RBs that an earlier, larger symbol once
wrote.

Doppler estimator and parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During pass 3 of a DMRS symbol each partition reports ls[r] for every RB in
order. The top adds the four antennas' reports, z[r] (18 bits), and keeps the
z of the previous DMRS symbol for RBs 0 to 127 in the correlation memory. For
r < min(num_rb, 128)::

    if r < Mprev:
        R_re += z_re[r] * zp_re[r] + z_im[r] * zp_im[r]
        R_im += z_im[r] * zp_re[r] - z_re[r] * zp_im[r]
        Pw   += zp_re[r]^2 + zp_im[r]^2
    zp[r] = z[r]

R and Pw start at zero for each DMRS symbol and Mprev, the count of stored
values, is 0 after reset and becomes min(num_rb, 128) after each DMRS symbol.
The first DMRS symbol after reset therefore only writes the memory. When the
symbol ends with Pw > 0, the estimator updates its state::

    u  = min(255,  floor(128  * max(0, Pw - R_re) / Pw))
    g0 = min(4095, floor(2048 * max(0, Pw + R_im) / Pw))
    g1 = 4095 - g0
    P0 = leakage table word {0, u[7:1]},  P1 = word {1, u[7:1]}
    L[d] = rnd(g0 * P0[d] + g1 * P1[d], 12)            I and Q separately
    w[0..3] = Wiener word {u[7:1], 0},  w[4..7] = word {u[7:1], 1}

u is the Doppler offset index (0 for no rotation between DMRS symbols, 128
for a quarter turn), and g0 and g1 weigh the two halves of the table. For two
clusters with power shares s0 and 1 - s0 that turn by +theta and -theta
between DMRS symbols, R / Pw = cos theta + j (2 s0 - 1) sin theta, so::

    u = 128 (1 - cos theta)
    g0 / 4096 = 1/2 + (s0 - 1/2) sin theta

and g0 is the share s0 only at a quarter turn. The table is indexed by u, so
software can make L weigh the profiles P0 and P1 of the two clusters by their
shares, L = s0 P0 + (1 - s0) P1: words {0, i} and {1, i} hold (P0 + P1) / 2
plus and minus (P0 - P1) / (2 sin theta_i), where cos theta_i = 1 - i / 64.

A table word holds the six entries d = -3, -2, -1, 1, 2, 3 at bits
20j+19 to 20j for j = 0 to 5, I in the upper ten bits of each entry. A Wiener
word holds taps 4h to 4h+3 with tap 4h+i at bits 16i+15 to 16i. After reset
the state is all zero (L = 0, w = 0), and it changes only at an update.
Since release 1.2 the register ``DOPPLER`` shows u[7:1] and g0 of the last
update to the modem's frequency tracking. Both are taken in the cycle that ends
the update and read across to ``cfg_clk`` as the ``STATUS`` bits are (interface
specification, Configuration registers).

Each partition holds two parameter sets, one for each grid buffer. When a
partition releases a buffer (after the last tone of its symbol has left every
unit), the top first completes the estimator's update for that symbol, then
writes the current state into that buffer's set over the parameter bus, and
only then gives the buffer back to ``input_slice``. The next symbol to use that
buffer is therefore the one two symbols later, and it sees exactly the state
after the symbol two before it. In short, **symbol s uses the state left by
symbol s - 2** (the reset state for s = 0 and 1), whatever the timing of the
stream. The set is chosen by the buffer index, so no tone ever mixes sets and
no set is rewritten while a tone of it is in flight.

Equalizer output
~~~~~~~~~~~~~~~~

For every tone of pass 3 the top sends the four antennas' y'[k] and the
estimate E(rb(k)) that pass 3 sees, as rnd(E, 4) saturated to 12 bits. Tones
leave in order, symbol after symbol.

Schedule
--------

With L = LANES lanes, a tone takes 6/L cycles in a pass, so L divides the six
products of a tone. At L = 6 a tone would have one cycle, and a band-ring write
held for a clash (Band ring) would set the builder a tone back, so 3 is the
largest usable value. LANES is 3, and the RTL also builds at 2.

==  ========================  ================================  ======================
L   cycles per tone and pass  busy cycles per symbol, N = 3276  share of 39,460 cycles
==  ========================  ================================  ======================
2   3                         29,484                            75%
3   2                         19,656                            50%
==  ========================  ================================  ======================

A pass issues its first tone in the cycle after the previous pass issued its
last one, and pass 1 of the next symbol follows pass 3 the same way when its
buffer is full. The remaining cycles of the symbol period carry the grid
fill of the next symbol, pipeline fill and the Wiener tail. The bench measures
the figure ``symbol_cycles``, the cycles from one symbol's first pass-1 issue
to the next one's, in a back-to-back workload with eq_ready high. The
specification's bound is 39,460.

Band ring
~~~~~~~~~

The band builder writes one 128-bit word per tone into a 512-word ring made of
the two band macros, addressed by a tone count T that runs on across passes
and symbols. Bit 8 of T selects the macro. A word holds the six coefficients
(d = -3..3 without 0 at bits 16j+15 to 16j, j = 0 to 5, I in the upper byte)
and, in bits 127:96, E(rb(k)) for the equalizer.

The builder runs ahead of the lanes by at least one and at most 256 tones. It
stops at 256, and it waits whenever it would read an estimate pair that the
previous DMRS pass has not yet written back. The lanes wait only when the
builder has not yet built the tone they need. When the builder's write and the
lanes' read fall in the same macro in one cycle, the write is held for one
cycle. Every tone has at least two cycles, so the held write never delays the
builder by a tone. With this rule a carrier of any size runs without deadlock,
and for num_rb of about 28 and more the lead reaches 256 and never drops.

Pipeline from grid read to cleaned tone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is read once for each tone, always the word that holds tone k+3 (none
when k+3 >= N), so the window for tone k is complete 10 cycles after its read
was issued. At L = 2:

=====  ==================================================================
cycle  stage
=====  ==================================================================
0      grid read issued (address and chip enable from registers)
1      macro data out, 3:1 macro select, read register
2      seven-tone window, operand select, band word register
3, 4   complex multiply, two stages
5 - 7  band accumulator, one 28-bit saturating add per lane and cycle
8      lane sum subtracted from y[k] << 7
9      round, saturate to 12 bits, output register
=====  ==================================================================

At L = 3 the accumulator takes cycles 5 and 6, and the result is registered at
cycle 9 all the same. The RTL asserts that no result is registered more than
10 cycles after its read.

Grid and buffers
~~~~~~~~~~~~~~~~

The grid writer packs five tones per 128-bit word (tone 5w+i at bits 24i+23 to
24i, I in the upper twelve bits) and writes word w of the symbol into macro
w / 256 of its buffer at address w mod 256. A buffer is three macros (768
words, 3,840 tones). A partial last word is written when the symbol's last tone
arrives. Buffers are filled alternately, 0 first after reset, and a buffer is
processed only once it is full. A buffer is never read and written in one
cycle, because the writer only writes a free buffer.

Flow control
~~~~~~~~~~~~

``input_slice`` counts free buffers (two after reset). The first beat of a
symbol needs a free buffer and takes it. ``fft_ready`` is high while a symbol
is being received and, between symbols, while a buffer is free, so it falls
right after the beat that completes a symbol when no buffer is free. No beat is
ever accepted without a buffer to hold it.

On the output side the packer's FIFO holds 16 entries. ``ctl_hold`` is raised
when four or more entries are occupied, which leaves room for every tone that
is already past the issue point (at most 10 at L = 2). While ``ctl_hold`` is
set, every partition stops issuing pass-3 tones in the same cycle. Passes 1 and
2 are not held.

Memories
--------

==========  ==================================  =====  ===============  ===============  ====================================================
level       use                                 count  macro            size (um)        access
==========  ==================================  =====  ===============  ===============  ====================================================
partition   symbol grid, two buffers of three   6      fakeram_256x128  16.72 x 84.0     one read per tone and pass, one write per five tones
partition   band ring                           2      fakeram_256x128  16.72 x 84.0     one read and one write per tone, held on a clash
partition   per-RB estimates, two RBs a word    1      fakeram_256x64   16.72 x 42.0     one read per two RBs, one write per two RBs
top         leakage table                       1      fakeram_256x128  16.72 x 84.0     two reads per update, AXI writes between them
top         Wiener sets                         1      fakeram_256x64   16.72 x 42.0     two reads per update, AXI writes between them
top         DMRS correlations                   1      fakeram7_128x64  16.72 x 21.6     one read and one write per RB of pass 3
==========  ==================================  =====  ===============  ===============  ====================================================

That is 4 x 9 + 3 = 39 macros. The kit's models OR a write into the old word,
and fakeram7_128x64 ships no model, so the project has its own behavioural
models (``tb/macros/``), in which a write replaces the word and read data is
valid in the cycle after a read and unknown otherwise. The kit has no write
mask, so AXI writes collect a whole word in a staging register first. The
macros' Liberty is typical only, so their timing carries a 10% derate, and
every figure that rests on it is an estimate.

Clocks and resets
-----------------

========  ======================  ======================  ============================================
clock     1105.92 MHz grade       1228.8 MHz grade        use
========  ======================  ======================  ============================================
clk       1105.92 MHz, 0.904 ns   1228.8 MHz, 0.8138 ns   all processing, nine or ten times 122.88 Msps
cfg_clk   552.96 MHz, 1.808 ns    614.4 MHz, 1.6276 ns    AXI4-Lite slave and configuration registers
========  ======================  ======================  ============================================

``cfg_clk`` is the synchronous half-rate clock, its rising edges on every
other rising edge of ``clk``, so paths between the domains are timed as one
clock tree and carry no synchronizer. Both come from the modem's clock spine at
the south-west corner. The partitions see only ``clk``.

Each reset pin is asynchronous and low active, and is synchronized in its own
domain at the top by ``reset_sync``. Every flop of the design except the
synchronizers' own stages has a synchronous reset or none, because the kit's
scan flops have no asynchronous reset. The partitions receive the core reset as
a pipelined synchronous reset through the corridor.

The clock budget holds at every corner, flat over both levels.

======================================================  ===========================
figure                                                  budget
======================================================  ===========================
insertion, corner pin to any register or macro pin      at most 595 ps
top trunk to a partition's clock pin                    260 ps
inside a partition                                      280 ps
margin                                                  55 ps
skew over all clk registers and macro clock pins        at most 100 ps
cfg_clk latency against clk at the crossing registers   within 30 ps
======================================================  ===========================

The routed layouts of run hold-8 meet this budget with a greatest insertion of
411.0 ps at SS. The skew is 83.0 ps at SS, 53.9 ps at TT and 44.2 ps at FF, and
cfg_clk lies within 20.5 ps of clk at the crossing registers, with the worst
pair at FF (own flat clock check).

The top's trunk runs from the corner pin along the corridor with a repeater at
most every 150 um, then splits twice into equal branches to the partitions'
clock pins. The top's register tree starts beside the pin, and whichever of it
and the partitions comes earlier is delayed to the other, counting the
partitions' registers at their pin arrival plus the partition's mean register
latency behind its clock pin less 20 ps at both corners (126 and 70 ps since
release 1.5, Speed grades).
cfg_clk reaches its registers through a delay line of the trunk's cells, aimed
at the clk registers that it meets at the crossings. Inside a partition each
memory is clocked through its own chain of repeaters from a buffer beside the
root of the register tree, aimed 35 ps ahead of the mean clock of the
registers that write it, because the memories ask 50 ps of hold at every
corner.

The port delays of the specification refer to the clock at the registers, the
mean arrival of the clock tree (``at_mean_arrival``), not to the corner pin.
The modem's neighbours therefore see the block's ports as if clocked at that
mean latency and must balance their own trees to it. The budget plans it at
about 540 ps after the corner pin (260 ps of trunk and 280 ps inside a
partition). The latency measured on the routed layout is given in the
integration notes (Clocks and port timing).

Timing budgets
--------------

===============================================================  ======================  =======================
item                                                             1105.92 MHz grade       1228.8 MHz grade
===============================================================  ======================  =======================
setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty                0.904 ns clk            0.8138 ns clk
hold, FF, 5% OCV, 8 ps uncertainty                               0 ns                    0 ns
FFT input and output delay                                       360 ps                  360 ps
equalizer input and output delay                                 405 ps                  405 ps
AXI4-Lite input and output delay, cfg_clk                        900 ps                  900 ps
other top ports (scan_en, scan chains), half the period          452 ps                  407 ps
reset inputs into their synchronizers, the block's half period   set_max_delay 452 ps    set_max_delay 406.8 ps
cfg_clk edge against its clk edge at the pins                    10 ps either way        10 ps either way
partition ports, each way, half the period                       452 ps                  407 ps
placed slack at SS with scan, clock gates, OCV and uncertainty   -45 ps or better        -45 ps or better
Vt                                                               LVT, SLVT at most 25%   LVT, SLVT at most 25%
===============================================================  ======================  =======================

The partition's ports are registered on both sides, so a path between a
partition and the top crosses one corridor stage of the top and spends half
the period on each side of the partition edge. No path between registers is
false or multicycle. The only exceptions are at the ports. The two reset pins
carry the maximum delay above, no input delay and no hold check, and
``scan_en`` is held at 0 in mission mode and timed in the shift mode. Every
path between ``clk`` and ``cfg_clk`` carries the pin offset as inter-clock
uncertainty in both directions, 40 ps for setup and 18 ps for hold, in both
modes.

At 1105.92 MHz the sign-off finds a setup slack at SS of +144.8 ps in the
partition and +151.2 ps at the top, and at 1228.8 MHz +89.8 and +61.5 ps (runs
leak-7). Hold slack at FF is +8.2 ps in the partition and +7.0 ps at the top.
Timed flat over both levels, the same layouts keep +122.7 and +32.5 ps of
setup at SS and +7.4 ps of hold at FF in both modes (own flat timing check).
SLVT cells are 16.5% of the partition's cells and 17.9% of the top's (own cell
mix check).

Speed grades
------------

Since release 1.5 the block has two speed grades, 1105.92 MHz and 1228.8 MHz
(Clocks and resets). Each level has one routed layout, built with the
constraints of the 1228.8 MHz grade, and that layout is signed off at both
grades in configurations of their own.

===========  ==========  ==================================  ==========================
grade        clk period  sign-off configuration, partition   sign-off configuration, top
===========  ==========  ==================================  ==========================
1105.92 MHz  904 ps      ``antenna_partition``               ``gondomar``
1228.8 MHz   813.8 ps    ``antenna_partition_1228``          ``gondomar_1228``
===========  ==========  ==================================  ==========================

The constraints are written once, by clock and interface, and take the clk
period in ps from ``CLK_PERIOD_PS`` in the environment. ``cfg_clk`` runs at
twice that period, ``scan_en`` and the scan ports get half of it, rounded up
to the picosecond, and each reset bound is the period less that half. The flow
builds both levels at 813.8 ps, and each mode of a configuration reads the
constraints at its grade's period. The workload and every bench run of a
configuration run clk at the grade's period, so the power check times the rate
that it signs off. The limits of the two grades differ only in the functional
periods, the longest set_max_delay and the default port budget. Uncertainty,
derates, the FFT, equalizer and AXI4-Lite budgets (the modem's), the cell
limits, the IR shares, layers, outlines and the symbol bound are the same.

A symbol lasts 43,844 clk cycles at 1228.8 MHz against 39,460 at 1105.92 MHz.
The bound stays 39,460 cycles at both grades, and LANES 3 needs 19,656
(Schedule).

One layout serves both grades because the slower grade only adds time. At
904 ps every path between registers, every crossing and each port with a
fixed budget gains at least 90.2 ps over 813.8 ps, and a port at the default
budget and each reset bound gain 45.2 ps, since they take half the period. Hold
does not depend on the period. A layout that meets 0 ps of setup at 813.8 ps
therefore keeps at least +45 ps at 904 ps, above the +30 ps that the
1105.92 MHz grade asks at the top and flat since release 1.2. At 1228.8 MHz
setup at SS must be 0 ps or better at both levels and flat, and hold 0 ps or
better at every corner.

Timing is closed at 1228.8 MHz without easing uncertainty, derates or port
budgets. Each class of path is fixed at its cause: the RTL where logic depth
needs it, the placement of macros, pins or registers where wire delay does, the
clock tree where skew does, and Vt and sizing last. The RTL may change for
timing only and keeps the architecture of this specification: one 28-bit
saturating add per lane product and cycle, overlapping passes, at most 10
cycles from grid read to cleaned tone, LANES 3 and the sizes of the units and
memories.

Budgets at 813.8 ps
~~~~~~~~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the registers, and the rest
of the period is the block's side of the path, from which the 30 ps of
uncertainty still comes.

======================================  ===============  ===============  =================
ports                                   budget outside   left at 904 ps   left at 813.8 ps
======================================  ===============  ===============  =================
FFT stream                              360 ps           544 ps           453.8 ps
equalizer stream                        405 ps           499 ps           408.8 ps
AXI4-Lite, of the cfg_clk period        900 ps           908 ps           727.6 ps
``scan_en`` and scan chains             half the period  452 ps           406.8 ps
partition ports, each side              half the period  452 ps           406.8 ps
======================================  ===============  ===============  =================

Half of 813.8 ps is 406.9 ps, which the constraints round up to 407 ps. Each
level's own sign-off thus gives the other side of a partition port 407 ps and
keeps 406.8 ps for its own, and the two sides together fit the period. A path
between a partition and the top still crosses one corridor stage of the top,
and one stage is still enough. The stage into the farthest partition,
``u_antenna_3``, keeps +168.9 ps after routing and the path back +137.3 ps
(run grade-1, below).

First estimate
~~~~~~~~~~~~~~

Run grade-1 built both levels at 813.8 ps from release 1.4's sources and
floorplan, with scan flops, clock gates, OCV and uncertainty in. The path class
report gives the worst setup slack at SS of each class, once at the placed
stage with ideal clocks and estimated wires and once on the routed layout with
the propagated tree and the flow's final extraction. The grid read rests on the
macros' typical view, so its figures are estimates.

=========  =============================================  ===========  ===============================================
level      class                                          placed, ps   routed, ps
=========  =============================================  ===========  ===============================================
partition  grid macro read into the read register         +241.2       +300.5
partition  tone window into the lanes                     +264.5       +179.4
partition  band accumulator (28-bit saturating add)       +39.1        +119.0 (``scan_en`` into SE, data paths higher)
partition  complex multiply                               +16.3        +89.2
partition  Wiener smoother                                +17.4        +99.1
partition  inputs                                         +31.3        +110.2
partition  outputs                                        +124.2       +156.3
partition  register to register, worst                    -2.7         +88.7
top        corridor stage into ``u_antenna_3``            +451.8       +168.9
top        ``u_antenna_3`` outputs into the corridor      +223.3       +137.3
top        broadcast into the corridor stages             +136.1       +106.7
top        Doppler estimator multiplier                   +45.1        +46.3
top        clk to cfg_clk crossing                        +319.1       +259.1
top        cfg_clk to clk crossing                        +163.3       +108.4
top        reset synchronizers (``cfg_rst_n``)            +384.4       -14.3
                                                          (no tree)
top        equalizer and FFT ports                        +57.1        +39.6
top        ``eq_ready`` into the packer                   +71.6        +38.4
top        scan outputs at the default budget             +85.3        +39.3 top alone, -8.2 flat (``scan_out[32]``)
=========  =============================================  ===========  ===============================================

The sign-off's timing checks at 1228.8 MHz on run grade-1 passed in the
partition (36 of 36) and failed at the top only on setup in the functional mode
at SS, -14.0 ps from ``cfg_rst_n`` into the first stage of its synchronizer
(``rst_n`` came out at -32.9 ps in the flow's own report). Timed flat over both
levels (own flat timing check), the functional mode at SS gave -14.1 ps on
``cfg_rst_n``, -8.2 ps on ``scan_out[32]`` and +5.7 ps on the ``eq_data``
outputs, and hold at FF +8.3 ps. The grade therefore changes the reset
constraints, the scan pins of the top's clk chains, the top's repair margin
and the aim of the top's tree.

Reset pins. The two reset pins carried an input delay of half the period against
the mean clock arrival, with a set_max_delay of one period that ignores clock
latency. The timer adds the reference register's clock latency to such an
input delay, and the bound cannot take it back, so at 813.8 ps the 407 ps of
input delay and about 420 ps of latency at SS already exceed the bound. The
bound is meant for the wire from the pin to the first stage. The asynchronous
reset pins therefore carry no input delay and no hold check, as they already
did in the shift mode, and the sign-off command times them by the bound alone.
Without the input delay, a bound of one period would give the block the
modem's half as well (design review, finding H1), so the bound is the block's
half, the clk period less the modem's half-period budget (406.8 ps at
1228.8 MHz and 452 ps at 1105.92 MHz). Neither the RTL nor the tree changes.

Scan outputs. The top's clk chains (28 to 36) end on flops of the output
packer in the corridor, up to 480 um east of their pins under the west column,
and the wire uses up the 407 ps budget. At the clock tree stage each of these
chains is turned to end at its flop nearest the south edge, and both its scan
pins move along the south edge to that flop, on a free M5 track clear of the
straps. The flop that follows it in tree order becomes the chain's first, so
the scan input lies beside it as well. The pins stay on the south edge and the
chain lengths do not change. The turn takes at most one hop per chain, from
the old last flop to the old first, out of tree order.

Equalizer outputs. The placer puts the ``eq_data`` output registers in the
corridor beside the packer's FIFO, up to 180 um from their pins on the east
edge, so each output spends about 260 ps in repeaters. Moving the registers to
the rows of their pins was tried and brought the outputs within budget, but
``eq_ready``, which enables all 192 of them, then missed by 22.5 ps, because
its pin, the packer's control and the registers lay up to 200 um apart. The
registers therefore stay where the placer puts them. The top alone times its
ports against the mean clock of its own registers, while the flat check counts
the partitions' registers too, and an output launched by a late top register
read up to 45 ps worse flat than alone. The top's repair thus aims at 40 ps of
setup slack instead of 10 ps, and the tree is aimed as below.

Clock tree. The top's register tree and the trunk to the partitions are
balanced at the tree stage, before routing, against the partitions' mean
register latency behind their clock pins. That latency is 146.4 ps at SS and
90.7 ps at FF on the partition of run grade-1. The tree stage's estimate reads
the top's register tree about 30 ps earlier than its extraction and the trunk
about 16 ps earlier, so with the aim of release 1.4 (the mean less 10 ps at SS
and 7 ps at FF) the top's registers ended 20 to 40 ps after the partitions' at
SS, and the balance added no delay to the trunk. The aim is now the mean less
20 ps at both corners (126 and 70 ps), and the delay cells of the trunk stand
beside its first repeater, where a weak cell drives no long wire. The greatest
insertion on run grade-1 with the reset and scan pin changes in was 428.6 ps
at SS (limit 595 ps) and the skew 95.9 ps at SS over 25,467 sinks, within
4.1 ps of the 100 ps limit, so the spread of the top's tree is the figure to
watch. With the new aim, measured again after extraction in runs grade-5 to
grade-8, the skew at SS came to 73.3 to 77.7 ps.

RTL. The RTL does not change for the grade. After routing at 813.8 ps the
partition's complex multiply, band accumulator and Wiener smoother keep about
+90 ps or more, and the top's Doppler estimator multiplier +46.3 ps, so no
class needs less logic depth.

Floorplan and grid. Apart from the scan pins above, the outlines, pins, macro
places, power grid and layers are those of release 1.4. The spare groups are
placed to follow the logic (Floorplan, Spare cells). The partition's abstract
opens its M5 obstruction around each pin, out to the wide-metal spacing, and
shows the layout's own M5 shapes there. The merged obstruction had come within
0.024 um of two pins of each partition, and the top's router kept its wires
at the wide-metal spacing from it (8 router markers at the top since release
1.3, none after the change).

Power and IR drop
~~~~~~~~~~~~~~~~~

Only the logic's power grows with the clock rate, because a macro's power is a
fixed figure (Power), 30 mW in each partition and 7.5 mW in the top's own
three macros. Run grade-1's partition bears this out. It draws 70.3 mW on the
workload at 904 ps and 74.6 mW at 813.8 ps (sign-off power check), and its
40.3 mW of logic at 904 ps, scaled by 904/813.8, would give 74.8 mW. The whole
block's figures below are estimates from four partitions of run grade-1 and the
top's own logic of release 1.4 (17.9 mW at 904 ps, from runs guard-1 and
spin-5), scaled the same way.

==============================  ==================  =================
workload power at TT            1105.92 MHz grade   1228.8 MHz grade
==============================  ==================  =================
partition, target               71.4 mW             77.8 mW
partition, run grade-1          70.3 mW             74.6 mW
whole block, target             311.6 mW            339.5 mW
whole block, estimate           306.6 mW            325.8 mW
==============================  ==================  =================

The 1105.92 MHz targets are release 1.4's figures (70.0 and 305.55 mW) plus
2%, and the 1228.8 MHz targets are release 1.3's (70.0 and 305.6 mW) scaled by
the clock ratio 904/813.8.

Static IR drop grows with the current. The partition's stays within its 1.0% at
813.8 ps in run grade-1. The top's worst rail, VSS at 1.85% in release 1.4,
would come to about 1.97% if it grew in proportion to the block's estimated
power (325.8 against 305.55 mW), within the 2.0% share by a small margin. The
grid stays as it is, and the top's IR check at 1228.8 MHz decides it.

Test
----

Full scan with clock gating. Scan flops replace every flop except the
synchronizers' first stages. Chains never mix clock domains, so no lockup latch
is needed. Every chain holds at most 700 flops. Each partition has seven
chains, and the top has as many as keep its own chains within that bound. The
frozen RTL has 5,911 scan flops on clk and 372 on cfg_clk at the top (scan
shift run of top-route-6), so the top has nine chains on clk (eight would hold
739 flops) and one on cfg_clk, 38 chains in all. In the same run the partition
chains hold 694 or 695 flops and the top's clk chains 656 or 657. Release 1.2
added 20 flops on clk and 20 on cfg_clk at the top (the ``DOPPLER`` register),
which its ECO threaded into the nearest chain of each clock. Since release 1.3
the flow stitches them with the rest, so that the top's nine clk chains hold
659 flops each and chain 37 holds 392 (scan shift run of spin-4). The START
guard adds one ``cfg_clk`` register, the receiving copy, which was a spare flop
on chain 37 in release 1.4 and is a register of the RTL since release 1.5.
Spare flops are on no chain. Clock gates are the kit's ICG behind
``clock_gate``, with the test enable from ``scan_en``. The ``shift`` mode runs
both clocks at 10 ns and leaves scan_en free, so that its switch between
shift and capture is timed to every scan enable and test enable. The scan ports are declared in the RTL
with outputs tied low. The flow stitches the chains by location after the first
placement, and again in clock tree order once the tree is built: depth first,
the flops of one leaf net in a row, so that the scan path from one flop to the
next shares all but the last few picoseconds of its clock path and needs no
hold repair. Since release 1.5 each of the top's clk chains is then turned to
end at its flop nearest the south edge, beside its scan pins (Speed grades), so
it has one hop out of tree order, from its old last flop to its old first.

Each partition chain has a register stage on each side of the corridor
(``scan_pipeline``, one per partition). The scan input is registered on its way
from the south-west scan pins to the partition, and the scan output on its way
back. In mission mode a partition's scan inputs are still timed into its first
scan flops, and a chain of the farthest partition runs about 480 um from the
pins, more than the two port budgets of half the period (452 or 407 ps) of the
top and the partition leave for one register-to-register path. The stages are
plain flops in the chain's own path, kept out of the top's chains, so each
partition chain shifts two cycles longer than its flop count.

Size
----

The first estimate was about 27,000 cells for each partition and 17,000 for the
top, about 125,000 placed instances in all. The partition's logic is smaller.
Synthesis of the frozen RTL gave 21,367 cells at LANES = 3 (route-4), and the
band builder without the coefficient multipliers gives 19,934 (leak-7), LANES
being already at the top of its range (Schedule). Padding reserves sites beside
cells and adds no cell, and the function is fixed by this specification, so
neither closes the gap. The partition's outline was sized from its size at the
RTL freeze at 52% utilization and is kept (Floorplan).

Placement, the clock tree and timing repair add buffers, and the rows carry a
tap cell every 25 um. The routed layouts of run leak-7 hold the following
instances (``make counts``), without fill and decap cells, counting cells and
macros, with spare cells apart.

===============  ===========  ============  ======  ======  ======  =================  ========
level            synthesized  placed cells  spares  taps    macros  placed, with taps  estimate
===============  ===========  ============  ======  ======  ======  =================  ========
each partition   19,934       22,831        444     1,669   9       24,953             27,000
top alone        16,408       26,993        636     7,927   3       35,559             17,000
whole design     96,144       118,317       2,412   14,603  39      135,371            125,000
===============  ===========  ============  ======  ======  ======  =================  ========

In the same layouts the partition holds 1,619 buffers, 855 of them from hold
repair, and the top 10,454, 1,096 of them from hold repair. The top stays half
again over its estimate, mostly in the repeaters on its nets over the
partitions.

Floorplan
---------

The die is a rectangle of 547.776 x 198.72 um with the partitions in a row
above a corridor. Every side is a multiple of 1.728 um in x and 8.64 um in y,
where the sites, rows and the M1 to M7 tracks repeat, so that a partition placed
on that grid sees the top's tracks.

============  ====================================  ==============================================================
region        position (um)                         contents
============  ====================================  ==============================================================
west column   x 0 to 65.664, full height            top logic and the three top macros against the west edge, FFT
                                                    pins on the west edge below the macros, clock, reset, AXI and
                                                    scan pins on the south edge (since release 1.5 the pins of the
                                                    top's clk chains stand at their chains' ends, Speed grades)
partitions    ``u_antenna_a`` at x = 65.664 +       four in a row, ``u_antenna_0`` nearest the clock corner
              119.232a, y = 17.28
channels      10.368 wide, between neighbours       corridor risers and repeaters
corridor      y 0 to 17.28, under the partitions    clock trunk, every bus's pipeline stage, reset pipeline, scan
                                                    stages
east column   x 532.224 to 547.776, full height     output packer and its FIFO, equalizer pins on the east edge
============  ====================================  ==============================================================

The partition's outline follows from its synthesized size at the starting
utilization of 52% at the RTL freeze (108.864 um wide, 50.0% at the floorplan
of route-4), and the top's outline from the partition's. A later release keeps
that outline while its logic fits it at 52%, so that the chip keeps the
block's footprint, and a wider one would be sized by the same rule. The
floorplan of run leak-7 reports the figures below.

=================  ============  ======================================================================
figure             value         derivation
=================  ============  ======================================================================
padded cell area   3,609.0 um2   the 19,934 synthesized cells of leak-7, each flop counted as its scan
                                 twin and each padded cell with its padding sites
macro area         11,938.1 um2  eight 256x128 macros and one 256x64 macro
core area at 52%   18,878.5 um2  macro area plus the padded cell area over 0.52
height             181.44 um     a south strip of 12.96 um and two 84 um macros on the 2.16 um macro
                                 grid, rounded up to 8.64 um
width              108.864 um    18,878.5 um2 over the height is 104.05 um, rounded up to 1.728 um
                                 (105.408 um), below the outline of the RTL freeze, which stays
partition outline  19,752 um2    utilization 46.2% at the floorplan, within the goal of 19,800 um2
die height         198.72 um     the partition and a 17.28 um corridor (17 um rounded up to 8.64 um)
die width          547.776 um    west column 65.664 um, four partitions, three channels of 10.368 um
                                 and an east column of 15.552 um, each setting rounded to 1.728 um
die area           108,854 um2   within the goal of 109,000 um2
=================  ============  ======================================================================

Inside a partition the eight 256x128 macros stand upright in four columns of
two, two columns against the west edge and two against the east edge. The
west columns hold grid buffer 0 and band macro 0, mirrored so that their pins
face east, and the east columns hold grid buffer 1 and band macro 1, unmirrored
so that their pins face west. A band macro takes the inner column, nearest the
lanes, with the third grid macro of its buffer. A channel of about 5 um
separates the two columns of each side. The 256x64 estimate macro stands at the
north end of the centre column beside the band builder and estimator. The
northern row of each column, and the estimate macro, are also flipped top to
bottom (R180 in the west, MX in the east), because the kit's macros have their
clock pin at the north end of the pin edge. Every macro clock pin then lies near
the middle of the partition, within reach of its rows. From
south to north the centre column holds the boundary registers and grid writer,
then the window and lanes between the inner macro columns, then the estimator
and band builder. The partition's pins are all on its south edge, over the
corridor.

Utilization is counted as standard-cell area, each padded cell with its
padding sites, over the core area less the macro footprints. Partitions start
at 52%. No macro is rotated by 90 degrees, because their pins are on M4.

Layers. Partitions route their signals on M2 to M6 and the top on M2 to M7, and
M8 and M9 carry the top's power. Signals stay off M1 because router wires on M1
beside V0 cuts broke the deck's V0-to-M1 width rule. Every fourth M6 track over
a partition (index 0 mod 4 from the partition's M6 grid) is kept free of the
partition's wires for the top, and every fourth M7 track over the die is kept
free of the top's wires for the modem. Partition origins sit where their track
grids coincide with the top's. Clock nets above the leaf drivers use only M5
and M6 in partitions and only M6 and M7 at the top, apart from pieces under 1
um at the pins. The trees are built without a non-default rule, and the routing
stages give these nets their layers by name, because the router would otherwise
route nets with such a rule, and the nets into the partitions' clock pins, on
other layers. The rules check finds no segment off these layers in the layouts
of route-4 and top-route-6, nor in those of hold-8.

Padding. One placement site on each side of every flop, clock gate and cell
with four or more M1 signal pins, set by a query over the LEF masters and kept
through every legalization. Abutted, such cells give M1 coloring conflicts
under triple patterning (Kuang, Chow and Young, "Triple Patterning Lithography
Aware Optimization and Detailed Placement Algorithms for Standard Cell-Based
Designs", IEEE Trans. VLSI Systems 24(4), 2016, section I).

Spare cells (since release 1.3). Each level carries groups of spare cells for
a later metal-only ECO, which may use only these cells and the tie cells of
their groups. A group holds 12 cells of the kit's LVT flavour in two abutting
rows, 3.132 um wide, with these roles (instance ``spare_gNNN_ROLE``):

=======  ===========================================  ==================================================
row      roles                                        cells
=======  ===========================================  ==================================================
lower    tie_high, inv0, nand, flop, aoi22, buf       TIEHIx1, INVx1, NAND2x1, SDFHx1, AOI22x1, BUFx4f
upper    tie_low, inv1, oai22, ao22, xnor, nor        TIELOx1, INVx1, OAI22x1, AO22x1, XNOR2x1, NOR2x1
=======  ===========================================  ==================================================

The mix follows the fixes that a metal-only ECO on this design would make. The
scan flop, the design's own flop kind, gives a register bit (a sticky flag, a
counter or state bit, a single delayed control). The NAND2, NOR2, AOI22 and
OAI22 give two- and four-input terms of a decode or next-state function, the
AO22 with an inverter a 2:1 mux, the XNOR2 a counter bit, a parity or an
equality compare, and the inverters an inversion or Q from the flop's QN (a
NAND2 with an input on TIEHI or a NOR2 with one on TIELO also inverts, and D fed
with the inverted next state gives the true value on QN). The BUFx4f drives a
longer ECO wire or splits a fanout. A fix of more than one bit takes the cells
of neighbouring groups. The group is kept to these 12 cells because the top's
long, narrow standard-cell areas need about 50 groups for the reach below, and
16 cells a group would put its spares above 2.5%.

Placement. Spares are placed by a query in the step before global placement
and fixed, so that placement works around them. Since release 1.5 the groups
follow the logic over a grid of 3 by 3 equal squares on the core. The query
first estimates where the level's cells will stand, by a global placement and
a design repair without the groups. Both run inside an ECO journal of the
database and are undone, so the real placement starts from the same database
as before. Each buffer that this repair adds counts three times in the
estimate, because the later repairs buffer the same long nets again.

Candidate group centres stand on a checkerboard of pitch 10 um (points (i a,
j a) and ((i + 1/2) a, (j + 1/2) a)) over the core, each moved to the nearest
position within a/2 where the whole group fits in two free rows. Samples are
the free row sites, 1 um apart, within 20 um (Manhattan) of a cell of the
estimate, a port or a pin of a macro or partition. Row sites beyond that, such
as the upper channels between the top's partitions, get no groups of their
own. The groups kept cover every sample within 29 um (Manhattan, centre to
centre): each sample not yet reached, those that the fewest candidates reach
first, takes the candidate that reaches most unreached samples, from a square
that still has room at its share of the cells where such a candidate reaches
it, and a kept group that every sample it reaches can spare is dropped. The
total starts at 2.2% of the level's cells at that point (placement adds about
10% more cells in the partition and 60% at the top) and grows until every
square can hold a share of the groups within 4 percentage points of its share
of the estimated cells. Each further group goes to the square whose share of
the groups lies furthest below its share of the cells, and within that square
to the candidate farthest from every kept group. The remaining point up to the
rule's 5 is left for the error of the estimate.

Reach, distribution and amount are measured on the routed layout of each
level. Spare cells are 1.5% to 2.5% of the placed standard cells (taps, fill
and decap apart, spares included). Every placed standard cell that is not a
spare lies within 30 um (Manhattan, centre to centre) of the centre of a
complete group, one whose 12 cells are all present, unused and tied. Each
square's share of the level's groups is within 5 percentage points of its
share of the placed standard cells (spares, fill, decap and taps apart). A
group belongs to the square that holds the centre of its cells, and a cell to
the square that holds its own centre. The reach is a straight measure that
ignores macros, so a group that serves a cell in a partition's macro channel
can stand in the centre column. A square with few cells can still need groups
for reach, such as the top's east column with its port buffers, and those
groups lower the share left for the busier squares. Spares and their padding
count in utilization, and the outlines stay. The groups' tie nets are
``spare_gNNN_one`` and ``spare_gNNN_zero``. At the top a search for spares
excludes ``u_antenna_*/spare_g*``, which belong to the partitions.

Ties. Every input of a spare, a flop's clock pin among them, is tied: the NAND
inputs to the group's TIEHI, all others (flop D, SI, SE and CLK included) to
its TIELO. Outputs stay open. An unused flop never captures, so its QN is
undefined and harmless, since it drives nothing. No spare joins a clock tree or
a scan chain (the stitching leaves out ``spare_g*`` by name), so a spare draws
only leakage. Unused spares are no functional flops, so the scan rule of Test
does not apply to them. The spares and their nets are marked dont_touch against
repair, apart from the flops, which the clock tree builder would refuse. No
step of the flow removes a cell that drives nothing, and the spare check below
counts each group's cells on the routed layout.

Padding of spares. The padded spares (the flops and the cells with four or
more M1 signal pins: AOI22, OAI22, AO22) stand inside their group's rows with
one free site between them and any other cell, shared where two padded spares
meet, and each row of a group begins and ends with an unpadded cell, so that
whatever the placer puts beside a group needs no gap. The rules check holds
every cell, spares included, to the same rule: no logic or decap cell within a
site of either side of a padded cell.

ECO use. A metal-only fix disconnects the needed inputs from the group's tie
net and routes them to the logic, and the output to its load. ECO logic stays
ahead of the port registers at both levels, so every functional output still
leaves from a register. A register bit takes D from the fix's logic and CLK
from a leaf net of the register tree of its domain that already clocks the
registers it exchanges data with (ungated, or behind the same clock gate), never
from a memory clock chain, and adds one sink and at most 30 um of wire to that
leaf. Its reset value comes through the next-state term on D, from the
partition's pipelined reset or the top's synchronized reset of its domain. A
spare flop that an ECO uses is threaded into a chain of its own clock, with SE
on scan_en and SI from the chain, and any load enable is built on D (AO22), so
that the scan rule holds; the chain's length stays within 700. A hold miss on a
new path is repaired with the group's inverters, buffer or spare gates, as
the kit's delay cells are not in the mix. A metal-only ECO is signed off as a
release: the sign-off command at both levels, flat timing in both modes, the
flat clock check with the crossing relation over old and new crossing
registers, the rules check, the scan shift run and the equivalence of the
partition. The first such ECO, the START guard of release 1.4 (below),
used 12 cells of four groups in the top's west column: one spare flop, AND
terms from an AO22 or from a NAND2 and an inverter, AND-OR terms from an AOI22
and an inverter, a NOR2 and an inverter, with no hold repair.

START guard (release 1.4, a metal-only ECO). Release 1.4 makes every START
defined (interface specification, Configuration registers, START and
RECEIVING) by rewiring spare cells of the routed top of release 1.3, with every
cell, fill, decap and tap left where and as it is. The frozen release kept its
sources, flow and sign-off configurations, the change stood as patches that
make applied to a copy of the sources, and the layout change as a script on
the routed top. Since release 1.5 the guard is part of the RTL, and the
patches, the layout script and the configuration ``gondomar_start_guard``
described below are in release 1.4's commit (d73f6ee) only.

Logic. Every existing net is found by a query from the names of the registers
that drive it, in the netlist of the routed top: the query evaluates each
candidate net's function over those registers' QN outputs from the cells'
Liberty functions and takes the nets that match. It stops if a term is not
found or comes out in another form (the START pulse must be one gate with an
input on ``start_seen``'s QN, and the largest AND of the count's QN outputs
must lack exactly two bits). The spare flop's output is QN, so it samples the
true receiving state and gives its complement.

=======================================  ==========================================  =============================
term                                     spare cells and connections                 existing nets used
=======================================  ==========================================  =============================
START acted on by the clk domain:        NAND2 and inverter of the two QN, into the  QN of ``start_seen`` and
start_launch & ~start_seen & ~started    pulse gate's input that took ~start_seen    ``started``; the pulse gate
receiving = (left != 0), in clk          AO22 of the two QN of ``left`` that the     QN of ``left[11:0]``
                                         largest existing AND lacks (B1, B2 tied
                                         low), NAND2 of that AND and the AO22
one copy, sampled at every cfg_clk edge  SDFHx1: D = receiving, QN = ~copy, CLK,     leaf net and scan enable net
                                         SE from ``start_launch``                    of ``start_launch``
START refused, no launch                 AO22: ``start_launch`` D = old D & ~copy    D net of ``start_launch``
copy                                     inverter of QN
SLVERR on the refused START              AOI22 and inverter: ``axi_bresp[1]`` D =    D nets of ``start_launch``
                                         old D | (old launch D & copy), B2 on the    and ``axi_bresp[1]``
                                         group's tie-high
STATUS bit 3                             NOR2 (not-STATUS, ~copy), AOI22 and         D net of ``axi_rdata[3]``,
                                         inverter: ``axi_rdata[3]`` D = old D |      not-STATUS decode, read
                                         (read issued & STATUS & copy)               issued
=======================================  ==========================================  =============================

A write commits in the ``cfg_clk`` cycle after the edge t at which its last
beat is taken (``axi_bvalid`` is low then, because a new address is taken
only after the previous response), and the copy that the commit reads is the
one sampled at t, as is the copy that a read accepted at t returns. The old D
of ``start_launch`` is high for exactly that commit cycle of a CTRL write with
strobe 0 and START set that has no other error, so ORing (old launch D &
copy) into ``axi_bresp[1]``, which loads at the commit, turns exactly the
refused STARTs into SLVERR, and ANDing ~copy into the launch keeps them from
launching. The register file and the memory requests see exactly the writes
they saw before. The START pulse gated by ``started`` reaches every consumer
of START at once (tone count, started and the ready logic), and started |
(START & ~started) = started | START, so the ready logic keeps its next state.
Old read data of bit 3 is 0 for the STATUS word, so the OR into
``axi_rdata[3]`` changes nothing else. The sign-off command proves the final
netlist equal to the synthesis of the patched RTL (equiv) and matches it to
the patched RTL (rtl).

Placement of the fix. The groups are chosen from the routed layout: each term
takes the nearest group, from the centre of the pins it connects, that has
free cells for one of its forms (an AND2 as an AO22 or a NAND2 and inverter,
an AND-OR as an AO22 or an AOI22 and inverter). The spare flop takes the clock
of the leaf net that clocks ``start_launch`` and the scan enable net of that
register. It is threaded into chain 37 after the nearest ``cfg_clk`` chain
register whose QN has one SI follower, so chain 37 grows from 392 to 393
flops and its end-to-end inversion changes, which the scan shift run traces
from the netlist. The hops into and out of the flop are timed in the shift
mode with the rest.

Timing. The new crossing runs from ``clk`` registers through an AO22 and a
NAND2 into the ``cfg_clk`` flop, timed at the coinciding edges as every
crossing of the two clocks is. Hold at FF must cover the two trees' offset at
those registers (at most 30 ps by the crossing budget) with the flop's hold
time and the 8 ps of uncertainty. Where a new path misses, it is repaired with
spare inverter pairs or a spare buffer in the path, or by a longer route.

Routing. The nets whose pins change (the new nets, the nets that lose or gain
a pin and the tie nets of the used groups) have their wires taken up and are
routed again, held to M2 to M5. The cfg_clk leaf net that gains the flop is one
of them; its wires lie on M2 to M4 and its buffer and sinks stay, so the
clock tree's cells and places are kept. No other net is to change. The
configuration ``gondomar_start_guard`` freezes M1 and V5 to M9, base layers,
placement, ports, pins, pin order, outline and the clock tree (the used spare
flop excepted, as a new sink), with goals of no cell added, removed, moved or
resized and at most 100 nets rerouted. The finishing, extraction and GDS steps
are the top's own, with no fill step run again. An XOR of the GDS against the
release 1.3 top's, layer by layer, gives the changed masks. The spare check on
the ECO top holds the used spares to the ECO's table of group, role, pin and
net, every other spare pin to its tie net, and reports the complete groups
left and their reach without holding it to 30 um.

Fill and decap (since release 1.3). The fill of both levels puts decap cells
wherever they fit and filler cells in the rest, at least half of the filled
area being decap at each level. Each gap of a row takes the decap cells
(DECAPx10, x6, x4, x2 and x1, in sites 22, 14, 10, 6 and 4) that cover most
of it, the larger first among equal covers, then two- and one-site fillers,
all of the flavour of the cell on the gap's left (on its right at a row's
start). Fill also goes under the soft blockage that keeps the corridor strips
free of logic, since a decap cell adds only M1 shapes and signals route from
M2 up. A decap cell may not stand in a padding site. By Kuang, Chow and Young
(cited above, sections II-A and III-A), a cell keeps a margin between its
internal M1 features and its side boundaries, a filler cell holds only the
rails, whose color is fixed across all cells, and only features within the
coloring distance less the cell margin of a boundary can conflict with a
neighbour's. The padding site moves a padded cell's boundary features one site
further from any neighbour's. A filler in that site adds only rail, so the
padding keeps its effect. The kit's decap cells have M1 shapes inside their
edges as a logic cell has (DECAPx1: 0.072 um from each side in the library's
LEF), so a decap cell in the padding site would stand as close to the padded
cell as an abutting neighbour, which is what the padding forbids. The fill
therefore puts a one-site filler in every free padding site first, and the
rules check counts a decap cell as a neighbour like any logic cell. Fill and
decap are left out of the SLVT share and of the placed-instance counts. Decap
and filler cells are in the layout's netlist and in what LVS compares. The kit
has no Liberty view of them, so the sign-off power and IR figures leave their
leakage out, while the spares' leakage is in both.

Power
-----

One supply, VDD and VSS. Partitions have M1 and M2 rails with M5 and M6 straps,
and their power pins are the M6 straps. A wide M6 strap would cover a reserved
track (the kit's next width after 0.032 um is 0.16 um with 0.072 um spacing,
against 0.224 um between reserved tracks), so the partition's M6 straps are
bundles of minimum-width wires on tracks 1 to 3 mod 4. The top has M8 and M9
straps over the whole die, joined to the partitions' M6 pins through M7 vias
that avoid the reserved M7 tracks. M8 and M9 carry no signal. M9 holds 1.6 um
straps 1.0 um apart and M8 holds 0.8 um straps 0.5 um apart (wider M8 needs 1
um of spacing). The M7 power wires are bundles of three minimum-width wires,
like the partitions' M6 straps. Outside the partitions a bundle of each net
stands every 5.376 um, leaving M7 to the top's signals. Over a partition, where
the top routes no signal on M7, every group of four tracks holds a bundle, VDD
and VSS in turn. A partition draws 70.3 mW on the workload at TT at 904 ps and
74.6 mW at 813.8 ps (run grade-1), about 3.8 W/mm2 over its outline at the
higher rate, so a minimum-width M7 wire is the weak link, and this way a
partition's current reaches M8 within about a micrometre.

The corridor under each partition's pin row keeps its M5 straps up to 6 um
below the partition's edge, and that strip is kept free of cells by a soft
placement blockage. The pins' wires come down on M5 through it, and every
corridor cell under the pin row still has a strap within half a strap pitch.

The top is fed at bump sites on its M9 straps, each rail's bumps 50 um apart
and each bump a pad-sized area of about 16 um square, standing for the modem's
bump array above the block.

Static IR drop is at most 3% per rail in total, shared 2.0% to the top and
1.0% to each partition, because the top carries all four partitions' current
to their pins. Macro power is 3.5 mW for each 256x128 and 2 mW for each
smaller macro.

Power recovery
--------------

Release 1.6 lowers the block's power on the workload at both grades, with the
function, cycle counts, interface, the 39 memories and their sizes, LANES 3,
the outlines and the floorplan of release 1.5. The targets are at least 25%
below release 1.5's figures of runs grade-11, at TT on the sign-off command's
workload:

===========  ==================  ==================
level        1228.8 MHz grade    1105.92 MHz grade
===========  ==================  ==================
partition    55.7 mW (74.4)      52.5 mW (70.1)
top          243.7 mW (325.0)    229.4 mW (305.9)
===========  ==================  ==================

The sign-off power adds the specification's allowance (Power: 3.5 mW for each
256x128 memory and 2 mW for each smaller one) to each memory instance,
whatever the design does: 30 mW of each partition and 7.5 mW of the top's own
three memories. The gains must come from the rest. The top's IR drop must also
come down, to at most 1.70% at the top and 1.0% in the partition.

First estimate
~~~~~~~~~~~~~~

Release 1.5's power at TT on the workload splits as follows. The columns are
the four ``--record`` runs of grade-11 (sign-off command 1.6d), 813.8 ps being
the 1228.8 MHz grade and 904 ps the 1105.92 MHz grade. The three tables are the
output of ``python3 scripts/power_split.py`` on those runs' ``report.json``
and ``instances.tsv``, and the same script on release 1.6's runs gives its
figures.

By group, as the sign-off command reports them:

==========================  =================  =================  ========  ========
mW, by group                antenna_partition  antenna_partition  gondomar  gondomar
                            813.8 ps           904 ps             813.8 ps  904 ps
==========================  =================  =================  ========  ========
total                       74.36              70.07              325.02    305.90
internal                    38.75              34.89              16.81     15.14
switching                   4.37               3.94               2.75      2.48
leakage                     1.24               1.24               0.50      0.50
clock                       3.10               2.79               3.18      2.87
sequential                  7.20               6.48               5.27      4.75
combinational               2.90               2.61               1.31      1.19
macro                       61.17              58.18              315.26    297.10
macro: memories' own power  31.17              28.18              10.30     9.31
macro: memory allowance     30.00              30.00              7.50      7.50
macro: partitions                                                 297.46    280.28
==========================  =================  =================  ========  ========

The command's macro figure is the memories' own power from the instance table
plus the allowance (30 mW in each partition and 7.5 mW for the top's own
256x128, 256x64 and 128x64 memories) and, at the top, the four partitions at
the power of their own runs, which the instance table lists at zero. Internal,
switching and leakage power leave out the allowance and the partitions.

By unit, the first level of the instance name:

=============================  =================  =================  ========  ========
mW, by unit                    antenna_partition  antenna_partition  gondomar  gondomar
                               813.8 ps           904 ps             813.8 ps  904 ps
=============================  =================  =================  ========  ========
memories (own power)           31.17              28.18              10.30     9.31
memory allowance               30.00              30.00              7.50      7.50
u_antenna_*                                                          297.46    280.28
clock tree buffers             3.10               2.79               3.17      2.86
u_mac_lanes                    2.55               2.30
logic without hierarchy        2.09               1.88               0.21      0.20
u_band_builder                 1.64               1.47
u_wiener_smoother              1.40               1.26
u_doppler_estimator                                                  1.29      1.16
u_bus_pipeline_*                                                     1.20      1.08
repair and port buffers        0.81               0.73               1.10      0.99
u_output_packer                                                      0.74      0.67
u_leakage_lookup                                                     0.71      0.64
u_grid_writer                  0.54               0.48
u_tone_window                  0.51               0.46
u_config_registers                                                   0.43      0.39
u_input_slice                                                        0.41      0.37
u_ls_estimator                 0.28               0.26
u_wiener_bank                                                        0.21      0.19
registers of the level itself  0.16               0.15
u_pass_scheduler               0.12               0.11
u_parameter_broadcast                                                0.11      0.10
units under 0.1 mW             0.00               0.00               0.17      0.16
fill, tap and decap            0.00               0.00               0.00      0.00
total                          74.36              70.07              325.02    305.90
=============================  =================  =================  ========  ========

Cells named by the synthesis or the flow without a hierarchy (logic without
hierarchy, repair and port buffers) cannot be put to a unit by name. The units
under 0.1 mW are ``u_parameter_store`` and the spare cells in the partition,
and ``u_axi_lite_slave``, ``u_scan_pipeline_*``, the two reset synchronizers
and the spare cells in the top.

By cell class:

=====================  =================  =================  ========  ========
mW, by cell class      antenna_partition  antenna_partition  gondomar  gondomar
                       813.8 ps           904 ps             813.8 ps  904 ps
=====================  =================  =================  ========  ========
memories (own power)   31.17              28.18              10.30     9.31
memory allowance       30.00              30.00              7.50      7.50
partitions                                                   297.46    280.28
clock tree buffers     3.10               2.79               3.17      2.86
clock gates (ICG)      0.00               0.00               0.01      0.01
registers, clock pins  6.54               5.89               5.14      4.63
registers, rest        0.66               0.60               0.13      0.12
datapath               2.90               2.61               1.31      1.19
fill, tap and decap    0.00               0.00               0.00      0.00
total                  74.36              70.07              325.02    305.90
=====================  =================  =================  ========  ========

The clock tree buffers are the ``clkbuf_*``, ``clk_*`` and ``cfg_clk_*``
instances. With the clock gates they give exactly the command's clock figure,
as the registers give its sequential figure. The instance table gives each
flop's power as a whole, so the registers' clock pins are estimated from the
kit's TT Liberty (LVT and SLVT sequential libraries). Each flop counts with its
master's CLK pin internal energy over both edges with the data still, at the
run's clock slew, divided by the clk period and capped at the flop's own
internal power, so that gated flops and the top's half-rate ``cfg_clk`` flops
count with what they draw. Flops whose output never toggles in the run draw
0.4% to 7% less than this figure (about 1% for LVT flops), so the estimate is
slightly high.

The memories take most of the power. Each memory draws 3.31 mW to 3.33 mW of
internal power at 813.8 ps (2.98 mW to 2.99 mW at 904 ps), nearly all of it
on its clock and whatever its accesses, and 0.13 mW of leakage. With the
allowance they are 61.2 mW of the partition's 74.4 mW at 1228.8 MHz. The
allowance and the memories' leakage (31.2 mW of each partition, and 132.5 mW
of the top's 325.0 mW with the partitions) are fixed, and no design change
moves them. The memories' clock power (29.8 mW in each partition and 9.9 mW in
the top's own memories at 1228.8 MHz) follows their clocks alone. The rest of
the partition is 13.2 mW, of which the clock tree and the registers' clock
pins are 9.6 mW and the datapath 2.9 mW. The top's own cells draw 9.8 mW, 8.3
mW of it in the clock tree and the registers' clock pins.

Fixes, by size of gain
~~~~~~~~~~~~~~~~~~~~~~

1. **Memory clocks gated by their chip enables.** The kit's memory models
   charge 1.345 pJ on each edge of the memory's clock, whatever its chip
   enable is: about 3.3 mW of internal power for each memory clocked at
   813.8 ps with the chip enable low. In release 1.5 every memory's clock runs
   on every cycle. From release 1.6 each memory's clock comes from its own
   ``clock_gate`` wrapper, whose enable is the memory's chip enable of that
   cycle. Every chip enable is a register output (``grid_writer``,
   ``band_builder``, ``doppler_estimator``, ``leakage_lookup``,
   ``wiener_bank``), so the gate's enable path starts at a flop. Its test
   enable is ``scan_en``, so that scan shift clocks every memory as before.
   The memories' own power is nearly all clock (First estimate), so the gain
   follows each memory's access rate on the workload. The grid memories are
   read or written in about 4% of the cycles over a symbol period and both
   buffers, the band memories in about 22% and the estimate memory in at most
   4%, which leaves about a sixth of the partition's 29.8 mW of memory clock
   power.

   - Read data is defined only in the cycle after a read, as in release 1.5.
     A gated memory keeps its last output while its clock is stopped, but the
     design takes nothing from that: every capture register after a memory
     stays, and no read is moved.
   - Each gate drives its memory's clock pin alone, from a row spot beside
     the pin. The flow sizes it to ``ICGx8DC`` (``MACRO_CLOCK_GATE``), which
     gives about 28 ps of slew into the pin's 25 fF at TT and 45 ps at SS,
     against the memory's 227 ps table and the kit's 60 ps clock-pin bound at
     TT; the RTL's ``ICGx1`` would give about 314 ps at SS.
   - The memories keep their early clock for hold into them. The chain of
     repeaters that fed a memory's clock pin now feeds its gate's clock pin,
     and the repeater count is chosen by the arrival at the memory's pin at
     SS, behind the gate: the gate's clock pin is aimed at the memory's target
     (``MACRO_CLOCK_LEAD``, 35 ps, ahead of the registers that write it) less
     the gate's own delay, about 36 ps at SS and 19 ps at FF into the pin.
     The chains start at two roots beside the tree's root, one for the west
     memories and one for the east, and each chain is chosen again once all
     the others load its root. Latency and skew are measured at the memories'
     clock pins, where the registers' and the memories' data are captured.
   - The gate's enable is timed by the gate's own setup and hold checks,
     which are not excepted. The memory pins land up to about 25 ps ahead of
     the registers at SS, so the gate's clock pin is up to about 60 ps ahead.
     That leaves about 550 ps at SS for the wire from the chip enable flop to
     the gate, after 30 ps of uncertainty, the 60 ps lead, about 85 ps of the
     gate's setup and 90 ps from the flop's clock to its output.

2. **Clock gates on enabled register banks, still operands, the clock
   tree's own power, Vt and size recovery.** Each of these is smaller than
   the first fix by an order of magnitude (First estimate). They are not
   taken in release 1.6 while the first fix alone meets the targets with
   margin, because each moves the registers' clock or the paths that release
   1.5 closed. A bank gated in a later release follows two rules: a bank with
   a synchronous reset ORs the reset into its gate's enable, as the parameter
   store does, or stays on its multiplexer; and the registers on either side
   of the ``clk`` and ``cfg_clk`` crossing are never gated, because a gate
   and its buffers would move them off the 30 ps latency match.

The two clock gates of the parameter store, which release 1.5 already had,
stay as they are.
