Power and area of release 1.2
=============================

Release 1.2 takes the power of the workload from 59.74 mW to 48.13 mW in
sign-off's reading, or to 50.80 mW with the SRAM clocks counted edge by edge
(below), against a goal of at most 53.8 mW. The RTL changes are the
segmented record chain and clock gates on the groups that the power budget
of release 1.1 found clocked without writes. The layout adds shared tie
cells, clock gates placed among their registers, ``sg13g2_buf_2`` at the
tree's leaves, hold repair at the fast corner's own estimate, spare cells
and a fix to the reset's fanout tree. Every figure below comes from the
whole sign-off run with ``--record`` on the layout of flow b18f667 (RTL of
503f553, views at 0f5f81d), read with ``make power-budget``, ``make
power-groups`` and ``make clock-tree-power`` at b432b75, and committed at
737a4a3, unless a row names
another run. The release 1.1 figures come from its sign-off run at e002fdd
through the same scripts.

Pins
----

A first layout of this release (flow b31c8cf, views at 50e89d7) passed a
whole sign-off run with ``--record`` (SIGNOFF PASS, 30 checks, committed
at 25ecd82), but 42 of its pins were not at their release 1.1 places. The
decision pins and 56 memory-test port A pins had moved in release 1.1, so
``flow/pin_places.txt``, written from release 1.0.1's DEF, did not hold
them, and the floorplan script left the decision group to the pin placer.
On b31c8cf the placer put ``dec_i[3]``, ``dec_q[0]``, ``dec_lock``,
``bist_en``, ``bist_sel``, ``bist_a_men`` and parts of ``bist_a_din``,
``bist_a_bm`` and ``bist_a_dout`` 1 to 43 um from their release 1.1
places. The place file is now written from release 1.1's routed DEF and the
floorplan script keeps every pin listed in it (b18f667). With every pin
placed the flow skips its first global placement, on which the units'
bands start, so the anchor hook runs it itself. The 360 pins of the final
DEF equal release 1.1's, and the LEF's pin geometry equals that of release
1.1's views (21d3b3c). The figures below are those of the final layout;
the first one's are named where they are quoted.

RTL changes
-----------

Each change was made only where the power budget of release 1.1 showed
clocks or accesses without writes, and its commit names the report line.

==========================================  ============  ==============  =============
change                                      commit        1.1 flops mW    1.2 flops mW
                                                          (tree mW)       (tree mW)
==========================================  ============  ==============  =============
record chain in eight segments              aa87267       3.434 (0.644)   1.357 (0.144)
SRAM port clocks gated by their MEN         138baec       SRAM idle       none
                                                          edges 0.626
memory-test read-back registers             e5fe249       0.388 (0.159)   0.005 (0.003)
active configuration                        f582fd0       0.983 (0.235)   0.008 (0.004)
status copies on ``hclk``                   234ec87       0.145 (0.061)   0.028 (0.002)
decision FIFO ring                          f64c84e       0.452 (0.093)   0.005 (0.002)
sample buffer pointers and counts           cf7f32c       0.660 (0.241)   0.123 (0.000)
AHB configuration registers                 0aa69c4       0.358 (0.128)   0.000 (0.005)
==========================================  ============  ==============  =============

The staging is now clocked in 6.9 of the 556 cycles of a turn against 47.7,
and its flops change in 0.5% of cycles against 3.7%. The first synthesis
of the release RTL has 62,529 logic cells, 255 (0.41%) above release 1.1's
62,274: the chain's multiplexers add 273 and the new gates remove the hold
multiplexers of the read-back registers and the active configuration.

Power by kind and unit
----------------------

===============  ==========  ==========  ========
kind             1.1 (mW)    1.2 (mW)    change
===============  ==========  ==========  ========
sequential       28.94       23.85       -5.09
clock            12.35       8.91        -3.44
combinational    11.79       11.92       +0.13
added in layout  2.96        3.05        +0.09
SRAMs            3.64        0.35        -3.29
fill and decap   0.06        0.06        0.00
block            59.74       48.13       -11.61
===============  ==========  ==========  ========

Sign-off reads the SRAMs at 0.35 mW. Its power analysis weighs every clock
edge of a macro by the probability of the condition of the macro's Liberty,
which holds MEN, and a gated port clock now rises only in cycles with its
MEN high. Counted edge by edge, as ``make power-budget`` now does, the six
SRAMs take 3.01 mW (2.89 mW of active edges, none idle, 0.12 mW on their
other pins). The same count gives 3.64 mW on release 1.1's run, where both
readings agree, so the block takes 50.80 mW on the workload, and the
sign-off figure of 48.13 mW is low by 2.66 mW.

Against the budget of release 1.1 (run record Power budget of release
1.1), by source:

=========================================  ===============  ===============
source                                     budget (mW)      release 1.2 (mW)
=========================================  ===============  ===============
segmented record chain, 8 segments         3.44             2.08 flops, 0.50 their tree
new enables, ``eq_clk``                    2.68 to 3.43     2.34 flops, 0.72 their tree
new enables, ``hclk``                      0.55 to 0.75     0.48 flops, 0.18 their tree
SRAM idle clock edges                      0.63             0.63
clock tree changes                         not estimated    see Clock tree
cells added in layout                      not estimated    -0.09
=========================================  ===============  ===============

The tree columns are the buffers between each group's gate and its flops,
or the free-running group's share of its last clock buffer.

By unit, the FF lanes take 14.49 mW, the FB lanes 19.79 mW, the error unit
4.64 mW, the context store with its staging 3.23 mW (SRAMs read as above),
the derotator 1.10 mW and the sample buffers 1.09 mW; the full table is in
``build/flow/power_groups/power_groups.txt`` of ``make power-groups``.

Clock tree
----------

``make clock-tree-power`` on the two sign-off runs:

==============================  ==========  ==========
figure                          1.1         1.2
==============================  ==========  ==========
``eq_clk`` above the gates      5.70 mW     4.13 mW
``eq_clk`` gates and below      6.13 mW     4.59 mW
``hclk``                        0.52 mW     0.19 mW
clock buffers                   2,087       3,011
clock gates                     205         239
gates over 50 um from sinks     6           14
==============================  ==========  ==========

The tree's leaves are ``sg13g2_buf_2`` (run record Clock tree power): small
leaves cost less than fewer ``buf_4`` and ``buf_8`` leaves, so the buffer
count rose while the tree's power fell. With the SRAM clocks and the
free-running groups behind gates, the branches from the root to
free-running registers and SRAMs fell from 1.52 to 0.52 mW.

Cells added in layout
---------------------

The goal is at least 20% fewer cells added in layout (routed cells less
fill, decap, spares and the logic cells of synthesis) than release 1.1's
15,205, that is at most 12,164. Release 1.2 adds 16,340 (79,337 routed
cells, 468 spares, 62,529 logic cells of synthesis), 7.5% more, so the goal
is missed. By cause, from ``make power-budget``, which counts the cells whose
names are not in the synthesis netlist (18,427 in release 1.2, where the
synthesis's own buffers and ties are gone):

=====================================  =======  =======
cause                                  1.1      1.2
=====================================  =======  =======
setup repair buffers                   8,327    9,256
clock tree buffers                     2,085    3,009
tie cells                              2,166    2,007
design repair buffers                  1,076    1,368
fanout trees (scan enable, resets)     1,089    1,082
setup repair remapped gates            749      481
hold cells                             1,325    870
port buffers and the rest              355      354
=====================================  =======  =======

Three attempts were made at the causes, each built as a whole layout:

* Tie cells shared by place (flow/share_ties.tcl). The router's repair
  already shares each tie among up to eight loads, the Liberty's fanout
  limit, so 1,328 ties still drive the 9,880 ``RESET_B`` pins of flops
  without a reset and the SRAM pins keep one tie each (a shared SRAM tie was
  given back its own by the repair after detailed placement). 2,166 fell to
  2,007.
* The buffers that timing-driven global placement keeps (about 9,400
  ``rebuffer`` cells that it inserts while the netlist has no tree and reads
  2.3 ns short of the clock) were dropped with ``GPL_KEEP_OVERFLOW = 0``
  (layout keep0 on the chain RTL). Repair after placement then added them
  back as slew, load and fanout buffers: 4,577 ``rebuffer`` cells but 3,528
  ``load_slew``, 1,748 ``fanout`` and 3,312 ``remap``, 80,296 cells against
  78,763 without the change. The change was not kept.
* Hold repair at the fast corner's own estimate, with the crossings' extra
  uncertainty off (run record Clock crossings, long nets, hot spot and hold
  cells): hold cells fell from 1,149 to 855 on the chain RTL (holdfast) and
  stand at 870 in the release.

What limits the count is the electrical repair that about 11,000 flops and
their wires need at a fanout limit of eight: the scan enable tree, the
reset ties (1,315) and the tree's 2,205 leaves alone take about 4,500
cells, and the
setup repair buffers stay the largest group. The clock tree's 900 extra
leaves were kept for their 2.1 mW.

Hold cells
----------

The release holds 895 hold cells (870 ``hold`` buffers and 25 delay cells
of setup repair) against 1,363, within both bounds of the goal (1,363, and
1,196 with the crossings' extra uncertainty off at its cause). ``make
estimate-check`` on the layout reads every one of the 249 crossing ends
within 0.051 ns of sign-off's shift-mode fast hold, whose worst crossing
slack is +0.137 ns, and the 200 worst hold ends within -0.027 to +0.037 ns,
so the hold margin of 0.1 ns stays. The setup rules of the estimate did not
change. Over the 200 worst setup ends the estimate reads -0.320 to +0.289
ns of sign-off; the optimistic end of that range is the segmented chain's
shift select from ``u_context_store.step`` into the staging's multiplexers,
where sign-off meets with +0.548 ns. That net class is not covered by the
0.17 ns setup margin and is listed in the README. On the first layout
(b31c8cf) the same select read +0.352 ns optimistic and was the worst setup
path in sign-off, at +0.253 ns.

Risky net groups
----------------

``make risky-nets`` (flow/report_risky_nets.tcl and constraints/func.sdc
unchanged since release 1.1) was run on the routed database of the clean
``make signoff`` of 7c3249f on 2026-12-21, whose layout is that of the
release (its sign-off run compared every figure of the record). It extracts
with the kit's rules scaled to the slow corner and reads the block's worst
setup at +0.470 ns, against sign-off's +0.434 ns. The release 1.0.1 and 1.1
columns are those of run record Data-flow placement, from the same script:

=================================  ============  ============  ============
group: wire (mm), buffers, slack   1.0.1         1.1           1.2
=================================  ============  ============  ============
decision                           113.9, 196,   63.5, 127,    51.9, 140,
                                   +0.987        +0.643        +0.718
FB error                           90.9, 30,     66.3, 12,     68.8, 9,
                                   +1.248        +1.327        +1.178
FF error                           21.1, 20,     62.6, 41,     67.1, 46,
                                   +1.498        +1.231        +0.899
hold                               88.1, 426,    73.8, 397,    79.5, 437,
                                   +1.641        +1.221        +1.151
FF output                          118.0, 488,   76.8, 364,    81.9, 374,
                                   +0.937        +0.695        +0.562
sample                             94.8, 75,     113.3, 110,   75.9, 118,
                                   +2.610        +2.883        +2.014
decision reach (um)                1,667         653           692
FB error span (um)                 2,692         1,742         1,706
FF error span (um)                 596           1,411         1,404
hold reach (um)                    2,994         1,871         1,846
FIFO registers to decision pins    1,827         169           176
=================================  ============  ============  ============

The reaches and spans stay within 40 um of release 1.1's. Five of the six
groups have less slack than at release 1.1 and all six less than at
release 1.0.1, each still 0.39 ns or more above the 0.17 ns setup margin.
The worst paths are FB lane 0's products into the slicer's z (decision),
the scaled errors into lane 0's update (FF and FB error), ``hold`` into the
error unit's FF queue (at release 1.1, into the sample buffer's counters),
FF lane 0's partial sum into the derotator's products (FF output) and
sample buffer 3's pin register into FF lane 0 (sample). Only the FF output path was read in full:
its launch clock reaches the flop 0.20 ns after its capture clock (FF lane
0's gated branch ends in ``sg13g2_buf_2`` leaves, 1.86 ns against the
derotator's 1.67 ns), and the rest is a carry chain of 6.05 ns from clock
to data. The other groups' losses were not traced.

Not checked
-----------

The power of modes other than the workload (memory test, one channel,
disabled channels) was not simulated. The SRAM power counted edge by edge
rests on the macro's Liberty and on MEN's duty as the edge share. The
directed SRAM clock check shows that a port clock rises only with an
access; it ran on the RTL for the release, and since d4c8f4c it also runs
on the placed netlist in ``make ci`` and on the routed netlist in ``make
signoff``. On the routed and placed netlists of the clean build of 7c3249f
(the release layout) it passed all four directed tests with the same edge
counts as the RTL on every port (tests/directed/README.rst).
