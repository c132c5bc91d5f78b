Hold recovery
=============

About 25,900 of the 141,770 placed instances of release 1.0 were hold-repair
buffers. This record follows them from their classes to their causes, and
through the runs that cut them, up to the layouts of release 1.1.

Classes in release 1.0
----------------------

``make -f scripts/hold.mk`` sorts the hold-repair buffers of a routed level
(instances ``hold<n>``) by the end that each one serves and by the first stage
whose layout holds it. It follows the buffer's fan-out to the timing end with
the least hold slack at FF, and classes that end by its worst path in the
functional constraints, or in the shift constraints where the first has none.
For a pair of registers it gives the difference of their clock arrivals at FF,
capture less launch, and whether both hang on one leaf buffer. It fails when a
buffer reaches no timed end, when the class list and the layout disagree, or on
a line it cannot read (``hold-classes-selftest``). Run on the layouts of
release 1.0 (run hold-0, the clean build of commit dad4e95):

=================================  ==========  ============  ========  =====
antenna_partition                  12_repair   13_groute     15_eco    all
=================================  ==========  ============  ========  =====
scan input within a chain          378         135           12        525
memory input pin                   2,229       12            0         2,241
port input or output               217         27            208       452
functional register to register    179         125           0         304
all                                3,003       299           220       3,522
=================================  ==========  ============  ========  =====

=================================  ==========  ===============  ================  ======
gondomar                           12_timing   13_global_route  15_extracted_eco  all
=================================  ==========  ===============  ================  ======
scan input within a chain          4,510       3,579            1,253             9,342
memory input pin                   55          13               60                128
port input or output               414         241              32                687
cfg_clk and clk crossing           109         422              8                 539
partition pin                      189         324              32                545
functional register to register    32          432              148               612
all                                5,309       5,011            1,533             11,853
=================================  ==========  ===============  ================  ======

Every buffer sat on a BUFx2 or BUFx4, and every worst path was a functional
one. The report's lines on the two largest classes::

    scan input within a chain: 9,342 buffers on 3,262 ends            (gondomar)
      capture minus launch clock arrival at FF: median 0.2 ps, 10% -8.3 ps, 90% 8.2 ps
      launch and capture clocked from one leaf buffer at 18 of 3,262 ends
      worst end slack after repair: 14.5 ps
    memory input pin: 2,241 buffers on 513 ends                       (antenna_partition)
      capture minus launch clock arrival at FF: median 5.8 ps, 10% -16.0 ps, 90% 23.9 ps
      most buffers at: u_band_1/wd_in[*] 619, u_grid_0_1/wd_in[*] 540, u_grid_1_1/wd_in[*] 530,
        u_estimate/wd_in[*] 268

Causes and fixes
----------------

Scan inputs. A scan path is a register's output straight into the next
register's scan input, so it meets hold only where the two clock paths are
nearly the same. The chains were stitched from placement stripes before the
clock tree, and only 18 of the 3,262 repaired scan ends at the top had both
flops on one leaf buffer. Two flops on different branches differ by the 5%
derates of their unshared clock path, up to 35 ps after the 9.4 ps that
reconvergence gives back, which the final arrival difference of about 0 ps
does not show. The buffers of four ends in ten were placed after the tree and
left those ends at +40 ps. The chains are now restitched after the tree
(``flow/scan_order.tcl``), depth first through it: the flops of one leaf net
in a nearest-neighbour walk, then its branches, the latest first. The 38
chains, their ports and their lengths stay (694 or 695 flops in the partition,
656 or 657 and 372 at the top). No lockup latch was needed.

Memory inputs. The kit's memories ask 50 ps of hold at every corner. The plan
clocks them up to 60 ps ahead of their writers, but in release 1.0 five of the
nine memories of the partition came 16 to 46 ps after the registers' mean. A
memory's clock pin is at the north end of its pin edge, so the northern row's
pins lay 45 um of wire from the nearest row, and the single buffer that fed
each memory from a tree net could not bring them early. The northern row is
now flipped top to bottom (R180 in the west, MX in the east, and the estimate
memory R180), which puts every memory clock pin near the partition's middle,
and the targets check asks for that orientation. A flipped memory cannot have
both its origin on the row grid and its pins on the M4 tracks within the
partition's height, so the placement tool puts its pins on tracks 24 nm off the
rows, and the placed-layout check of CI accepts a macro off the row grid where
its pins lie on tracks (seen to fail on a copy with one memory moved by 24 nm). Each memory is fed from a
buffer of its own beside the tree's root, through repeaters on row spots, and
aimed 35 ps ahead of the mean clock of the registers that write it. Hung on
the port's net and the first tree nets, the chains slowed the partition's
clock pin, and the flat mean clock came 26 ps later (run hold-5). The second
hold pass of the partition, after ``repair_design`` had re-buffered the grid's
write buses, is gone: ``repair_design`` and setup repair now run before one
hold pass.

Cells. Hold repair may take the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
which give 10 to 30 ps at FF. HB4xp67 has the area of a BUFx4 and twice its
delay. The platform bars every cell of under unit drive, to ease congestion,
and the flow scripts' first set-up for the kit gave the HB cells among the weak
cells whose pins the router reached with difficulty. They are freed for the
hold passes alone, and the router's markers were watched. The routed layouts
of runs hold-6 and hold-8 have none at either level. The top of hold-1 had
eight, all against the partitions' abstracts beside their pins, which the ECO
leaves by design.

Margins. The stages repaired hold to 10 ps after the tree, 5 ps on global
routes and 10 ps on the extraction, on top of the specification's 8 ps hold
uncertainty, and the partition's ECO padded its inputs by 25 ps more. Each
stage's margin now covers the 99th percentile by which its wire model read
hold better than the sign-off extraction, end by end over the ends that hold
under 15 ps at sign-off (``make -f scripts/hold.mk hold-margins``, which fails
on a sign-off extraction of another layout). On the layouts of run hold-1
(top) and hold-2 (partition):

==================  ===========  ==========  ======  ======  =======
model               level        ends        median  99%     most
==================  ===========  ==========  ======  ======  =======
placement estimate  partition    249         0.3     3.0     11.7
global routes       partition    249         0.2     3.3     4.6
router extraction   partition    249         0.3     1.6     3.2
placement estimate  top          626         0.3     1.4     2.1
global routes       top          626         0.3     1.5     1.8
router extraction   top          626         0.2     0.8     0.9
==================  ===========  ==========  ======  ======  =======

The margins are now 3 ps after the tree, 4 ps on global routes and 3 ps on the
extraction. Measured again on the top of hold-8, the 99th percentiles are 1.8,
2.0 and 1.1 ps over 829 ends, within those margins. The partition's input padding of 25 ps stays: it stands for a
difference in how the tools count an input's reference register, which this
measurement does not reach, and it was not measured on its own.

The measurement found a fault on the way. The partition's ECO read an
extraction that was not handed to the timer, so it timed pins without wires:
it saw -23 ps of hold where the extraction gives +2.5 ps (run hold-2). It now
extracts for timing, and the final reports read the written SPEF.

Ports, crossings and partition pins. These are the classes left at the top,
each a few hundred buffers at their first global route. They were not cut at
a cause of their own in this release.

Clock latency of the top
------------------------

The reset inputs are bounded to their synchronizers by 904 ps after an input
delay of 452 ps from the mean clock arrival, so the top's setup slack follows
its mean register latency. With the top placed anew around the changed
partition, its register tree came 27 ps later than in release 1.0, and top
setup fell to +6.4 ps (run hold-6). Three causes were fixed in run hold-8.
An integer division had cut the corridor trunk into one unbuffered 300 um
segment instead of two of 150 um, and that segment's delay swung by 50 ps from
one routing to the next (partition pins at 258.6 ps in hold-6, 208.0 ps in
hold-7). The cfg_clk delay line aimed at the mean of all clk registers, while
the crossing check measures at the 213 clk registers that meet cfg_clk, which
sit in the west column. The register tree, which reaches from the corner to
the output packer at the east edge, may now take BUFx16f and BUFx24 for its
long upper levels (run hold-7 alone took its latency from 395 to 366 ps but
left the crossings 32.6 ps apart and an output path at -9.7 ps flat). The
partition's clock mean, with which the top's registers are balanced, is that
of the current tree (134 and 83 ps).

Runs
----

Commits name the layout inputs. Slack in ps, setup at SS and hold at FF, by
the sign-off command (``--only slack,clocks,electrical``) at each level and by
the own flat timing over both. Buffers are hold-repair buffers, instances are
placed ones without taps and fill (``make counts``).

=======  ==================================  =============  ==============  ==================  =================  ===============  ======================
run      change (commit)                     buffers P/T    placed P/T      setup P/T/flat      hold P/T/flat      skew, insertion  notes
=======  ==================================  =============  ==============  ==================  =================  ===============  ======================
hold-0   release 1.0 (dad4e95)               3,522/11,853   26,441/36,006   +40.1/+13.8/+12.1   +8.8/+12.7/+9.0    90.6, 424.3      crossing 17.6 ps
hold-1   chains after the tree, memory       1,180/2,142    23,973/26,700   +69.1/+14.7/+18.6   +9.2/+11.9/+9.7    84.9, 422.9      crossing 17.5 ps
         chains, HB cells, one hold pass
         (62743f2)
hold-2   partition ECO on an extraction for  1,346/n.r.     n.r.            +69.1/n.r./n.r.     +10.8/n.r./n.r.    n.r.             partition ECO 432
         timing (414f493)                                                                                                           buffers
hold-3   stage margins 3, 4 and 3 (4026f45)  1,245/n.r.     n.r.            n.r.                n.r.               n.r.             partition alone
hold-4   northern memories flipped           742/1,626      23,599/26,578   +73.7/-15.4/-15.5   +7.6/+8.0/+7.7     82.6, n.r.       crossing 33.4 to 49.9
         (45f974e)                                                                                                                  ps
hold-5   window read by constant index       637/1,525      n.r./26,343     +69.9/+6.9/+2.6     +7.4/+8.4/0.0      75.1, 439.2      reset input paths
         (a262662)
hold-6   memory clock root (4ee21e6,         1,039/1,408    23,953/26,173   +86.6/+6.4/+14.1    +7.9/+8.9/+8.1     66.0, 435.9      reset input paths at
         a65b47c)                                                                                                                   the top
hold-7   top tree with BUFx16f and BUFx24    1,039/1,181    23,953/25,851   +86.6/+31.0/-9.7    +7.9/+8.3/+8.1     97.3, 415.8      crossing 32.6 ps,
         (not committed alone)                                                                                                      eq_data flat
hold-8   trunk steps, crossing aim, clock    1,039/1,287    23,953/25,966   +86.6/+34.7/+37.6   +7.9/+8.9/+8.1     83.0, 411.0      crossing 20.5 ps
         mean (0fa893b)
=======  ==================================  =============  ==============  ==================  =================  ===============  ======================

n.r. is not run. Run hold-3 and the partition of hold-2 were built at the
partition alone. The skew and insertion are the own flat clock check's at SS.

Classes in release 1.1
----------------------

On the layouts of run hold-8, which release 1.1 rebuilds:

=================================  ==========  ============  ========  =====
antenna_partition                  12_repair   13_groute     15_eco    all
=================================  ==========  ============  ========  =====
scan input within a chain          0           1             0         1
memory input pin                   456         298           12        766
port input or output               64          72            121       257
functional register to register    1           14            0         15
all                                521         385           133       1,039
=================================  ==========  ============  ========  =====

=================================  ==========  ===============  ================  =====
gondomar                           12_timing   13_global_route  15_extracted_eco  all
=================================  ==========  ===============  ================  =====
scan input within a chain          0           4                0                 4
memory input pin                   0           7                0                 7
port input or output               150         286              0                 436
cfg_clk and clk crossing           66          285              0                 351
partition pin                      128         242              0                 370
functional register to register    5           112              2                 119
all                                349         936              2                 1,287
=================================  ==========  ===============  ================  =====

HB1xp67 to HB4xp67 make up 929 of the partition's buffers and 1,274 of the
top's. The memory inputs of the partition still take one
buffer on most write pins: their clocks land 8 to 13 ps ahead of their writers
at FF, against the 30 ps or so that the macros' 50 ps hold asks for.

Before and after
----------------

Both levels were signed off in the record run of hold-8 (``make signoff
SIGNOFF_FLAGS=--record`` on commit 0fa893b, excerpts in
``excerpts/*_hold-8.txt``), where every own check passed as well.

=====================================  ====================  ====================
figure                                 release 1.0           hold-8
=====================================  ====================  ====================
hold-repair buffers, partition         3,522                 1,039
hold-repair buffers, top               11,853                1,287
placed instances, partition            26,441                23,953
placed instances, top                  36,006                25,966
placed instances, whole design         141,770               121,778
power on the workload (TT), partition  69.83 mW              70.16 mW (+0.33)
power on the workload (TT), top        304.84 mW             305.94 mW (+1.10)
setup at SS, partition                 +40.1 ps              +86.6 ps
setup at SS, top                       +13.8 ps              +34.7 ps
setup at SS, flat                      +12.1 ps              +37.6 ps
hold at FF, partition                  +8.8 ps               +7.9 ps
hold at FF, top                        +12.7 ps              +8.9 ps
hold at FF, flat (both modes)          +9.0 ps               +8.1 ps
clock skew, flat (SS, TT, FF)          90.6, 75.6, 70.2 ps   83.0, 53.9, 44.2 ps
insertion from the corner pin (SS)     424.3 ps              411.0 ps
cfg_clk against clk, worst pair        17.6 ps               20.5 ps (FF)
IR drop, partition (VDD, VSS)          0.68%, 0.63%          0.54%, 0.76%
IR drop, top (VDD, VSS)                1.58%, 1.85%          1.59%, 1.85%
SLVT share, partition and top          7.4%, 10.1%           10.2%, 13.9%
cell area, partition and top           3,972, 5,037 um2      3,778, 4,170 um2
=====================================  ====================  ====================

Power went up although the buffers went. Release 1.0's hold buffers drew
0.09 mW in each partition and 0.19 mW at the top on the workload, because most
of them sat on scan inputs and memory write pins, which toggle little there.
In the partition the memories' clock chains and root added 0.17 mW of clock
power, the setup repair of the flipped floorplan 248 more buffers (0.13 mW),
and flops sized up by the repairs 0.08 mW. At the top its own cells drew
0.23 mW less, which does not make up for four partitions. Two
attempts to win it back were built at the partition alone and measured by the
sign-off's power check. Chain repeaters of BUFx6f instead of BUFx12f gave
70.05 mW, and power recovery down to a 60 ps setup margin ahead of hold repair
gave 69.90 mW but left the partition's setup at +32.1 ps, under the +38 ps that
this release holds. Neither was kept, and the target stands in
``signoff/pending`` (``workload_power``).

Not run or not checked
----------------------

* The partition's 25 ps input padding was kept, not measured.
* The ports, crossings and partition pins at the top were not cut at a cause
  of their own.
* Runs hold-2 to hold-7 were judged by the sign-off command's slack, clocks
  and electrical groups and the own flat checks only. Power, IR drop and the
  other checks were run on hold-8 alone, in the record run, and on the two
  power attempts, whose power and slack alone were run.
* The power target is missed (above).
