Release 1.7: leakage coefficients, command answers at a core reset, scan_en and the cfg_clk offset
===================================================================================================

Release 1.7 mends two faults of the function and two gaps in the constraints
of release 1.6, and lays both levels out again once. The runs below were made
with ``make`` at eight threads. The figures come from the sign-off command
(version 1.6d), the flow's own reports and the own checks, as named.

Faults and fixes
----------------

Leakage counted with the channel twice. The coefficient was
``sat(rnd(L[d] * E(rb(k+d)), 15), 8)``, and the neighbour y[k+d] already
carries the channel, so the lanes took out L H^2 x[k+d] where the leakage is
L H x[k+d]. The coefficient is now ``sat(rnd(L[d], 2), 8)`` (specification,
Coefficients, reviewed as C1 to C4 in ``doc/design_review.rst``), the band
builder lost its two 16x16 multipliers and two pipeline stages, and the
model follows. The directed bench's ``leakage`` run shows the change on eight
flat channels (``doc/verification.rst``, Release 1.7), in dB of leakage below
the signal::

    release 1.6: FIGURE leakage_output H=1@180deg 8.01 dB below the signal (input 13.97 dB)
    release 1.7: FIGURE leakage_output H=1@180deg 25.60 dB below the signal (11.63 dB removed)

Command answers at a core reset. ``CTRL``, ``TABLE_WRITE`` and
``WIENER_WRITE`` judged the live reset one ``cfg_clk`` cycle after their
acceptance, and ``STATUS`` bit 0 the copy sampled at it. Both now use the copy.
The directed bench's ``core_reset`` run failed 66 of 207 trials on release 1.6
(SLVERR for the edges first - 2 to last - 2, bit 0 for first to last) and
passes every trial on release 1.7. No other ``cfg_clk`` register judged a
request by the live reset.

scan_en timed in no mode. The functional mode held ``scan_en`` at 0 and both
shift modes at 1, so no path from the pin was timed. The shift modes now leave
it free, and its paths to every scan enable and test enable are timed against
the shift clock at both levels and flat. On the layouts of release 1.6 the
flat shift mode kept +65.2 ps of hold from ``scan_en`` at FF and 6.7 ns of
setup, and in run leak-7 the sign-off's shift mode passes at both levels
(partition hold +8.2 ps, setup 7.2 ns at SS).

cfg_clk against clk at the pins. The integration notes asked for aligned
edges and gave no figure. Both top modes now carry an offset of 10 ps either
way as inter-clock uncertainty on every crossing, 40 ps for setup and 18 ps
for hold, so the sign-off holds the block to it at every corner.

Runs
----

Run leak-1 stopped in the partition's power grid: the smaller logic sized the
partition to 105.408 um at 52%, and an end pair of M5 straps fell on a regular
pair that straddles a row end::

    Error: pdn.tcl, 42 pdn: the pair at 64.502 um would touch a regular one

The end pair now goes beside the regular one on the row's side.

Run leak-2 routed the partition with one slew and load miss, a hold cell
that the global route stage's repair put at the driver of a 100 um wire to the
estimate memory's address pin::

    hold4747/Y                            320.00  460.24 -140.24 (VIOLATED)

Slew and load are now repaired after each hold repair of the partition.

Run leak-3 was the first ``--record`` run, on commit 403bddb with the
cfg_clk offset at 20 ps. All four configurations gave SIGNOFF PASS, and 20 of
22 own checks passed. The partition, sized at 52% to 105.408 um and the top to
533.952 um, filled its rows so tightly that decap made a third of its fill,
and the top's spare groups missed their spread where the crossings' hold
cells stood::

    MISS decap: decap 33.7% below 50%
    MISS spread: west 11.5% of groups (6 of 52), 16.6% of cells (4420 of 26698), apart by more than 5.0 points

The partition now keeps the outline of the RTL freeze, 108.864 um, while its
logic fits it at 52% (run leak-4: decap 62.7%). The crossings then held 758
to 766 hold cells at the top, placed by the stages before the extraction,
which left 33.7 ps of hold at FF on every crossing end, and the spread still
missed in the west and east squares (runs leak-4 to leak-6; keeping the
crossing cells out of the extracted ECO's recovery and counting a hold repair
in the spare estimate changed neither). With the offset at 10 ps the top
holds 1,096 hold-repair buffers, 325 of them on the crossings, and the spread
holds (run leak-7).

Run leak-7 is the ``--record`` run on commit beeafd9, recorded at commit
b943ccd. All four configurations gave SIGNOFF PASS, and 25 of 26 own
checks passed. The miss::

    MISS: utilization 48.1% outside 49% to 56%

The partition's placed utilization with padding is under the band of the own
targets check, because its logic shrank by 1,947 synthesized cells inside the
kept outline. A partition at 107.136 um placed at 50.8% and gave 47.2% decap.
None of the three outlines meets both own targets, so the miss stands in
``signoff/pending`` with the outline that keeps the chip's footprint, the
decap share and the lower IR drop. The targets check prints it as a listed
miss while that row stands, and fails on any other miss or without the row.

=========================================  ==================  ==================  ==================  ==================
figure                                     1.6, 1105.92 MHz    1.7, 1105.92 MHz    1.6, 1228.8 MHz     1.7, 1228.8 MHz
=========================================  ==================  ==================  ==================  ==================
setup at SS, partition                     +149.6 ps           +144.8 ps           +89.7 ps            +89.8 ps
setup at SS, top                           +152.9 ps           +151.2 ps           +63.9 ps            +61.5 ps
setup at SS, flat                          +122.4 ps           +122.7 ps           +49.7 ps            +32.5 ps
hold at FF, partition / top / flat         +7.3 / +7.0 / +7.4  +8.2 / +7.0 / +7.4  same                same
power, partition                           47.2 mW             47.1 mW             49.0 mW             48.9 mW
power, top                                 205.5 mW            205.1 mW            213.5 mW            213.1 mW
IR worst rail, partition                   0.59%               0.47%               0.66%               0.52%
IR worst rail, top                         1.16%               1.16%               1.20%               1.20%
flat skew SS / TT / FF                     72.6 / 62.9 / 58.4  99.8 / 89.6 / 84.1  same                same
flat insertion at SS                       384.8 ps            423.6 ps            same                same
cfg_clk crossing, worst pair               13.8 ps             21.9 ps (FF)        same                same
synthesized cells, partition / top         21,881 / 16,356     19,934 / 16,408     same                same
hold-repair buffers, partition / top       710 / 1,215         855 / 1,096         same                same
placed instances, whole design             127,000             120,768             same                same
decap share, partition / top               50.6% / 97.1%       62.7% / 97.1%       same                same
spares, partition / top                    1.96% / 2.46%       1.91% / 2.30%       same                same
placed utilization, partition (targets)    within 49% to 56%   48.1%               same                same
mutants, partition / top                   29/30, 18/20 /      28/30, 18/20 /      same                same
                                           30/30, 17/20        29/30, 18/20
=========================================  ==================  ==================  ==================  ==================

The flat skew at SS, 99.8 ps against 100 ps, is the figure closest to its
limit. Its latest sinks are registers of ``u_antenna_2``'s band builder
(``odd_estimate`` at 395.7 ps) and its earliest the top's DMRS memory
(295.9 ps). Flat setup at 1228.8 MHz fell to +32.5 ps on an ``eq_data``
output path of the east column. Neither was changed in this release.

Not run or not checked: two clusters with different channels (review C1),
the flow's over-repair of the crossings at 20 ps beyond the figures above,
and a partition outline between 107.136 and 108.864 um, which the site grid
does not offer.
