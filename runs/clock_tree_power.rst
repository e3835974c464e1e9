Clock tree power
================

The clock tree of release 1.1 (flow 0d0d9f7, RTL 8b504db) was walked from
each clock port through its buffers and clock gates to the sinks by
``make clock-tree-power SIGNOFF_RUN=...`` (``flow/report_clock_tree.tcl`` in
the router's shell, then ``scripts/clock_tree_power.py``), on the layout and
typical-corner extraction of the release's sign-off run at e002fdd. The power
of each buffer and gate is its internal and switching power from that run's
``power/instances.tsv`` (the switching power of a net is booked to its
driver). The sinks' clock-pin share is their internal power with every other
pin held still, computed in the router's shell with the run's activity, since
the sign-off table does not split a cell's power by pin. The level counts the
cells from the port, the port's own pin buffer being level 1.

Release 1.1
-----------

The buffers and gates sum to 12.35 mW, the clock power that the sign-off run
gives, of 59.74 mW for the block. Gated branches are booked below their gate,
with the activity of the gate's output on the workload.

eq_clk (10,488 sinks, 24 of them SRAM clock pins):

=====  =======  =======  =====  ======  =======  ===========  ===========  ===========================
level  buffers  buffers  gates  sinks   wire pF  above gates  below gates  cells
       above    below                            (mW)         (mW)
=====  =======  =======  =====  ======  =======  ===========  ===========  ===========================
1-4    10       0        0      0       0.93     0.41         0            buf_16 6, buf_8 3, buf_2 1
5      15       0        1      0       0.72     0.50         0            buf_16 11, buf_8 4
6      41       1        1      0       1.33     0.92         0            buf_16 17, buf_8 20, buf_4 5
7      59       5        44     0       1.60     1.15         0            buf_8 26, buf_16 16, buf_1 14
8      46       53       107    0       3.13     1.01         0.29         buf_8 56, buf_1 30, buf_16 9
9      39       291      49     3       10.17    0.79         1.33         buf_8 268, buf_4 36, buf_2 19
10     72       1,220    1      612     19.87    0.80         4.03         buf_4 790, buf_8 356, buf_2 124
11     10       123      1      9,046   1.37     0.11         0.47         buf_4 64, buf_8 53, buf_2 11
12     0        0        0      827     --       --           --           --
total  292      1,693    204    10,488  39.12    5.70         6.13
=====  =======  =======  =====  ======  =======  ===========  ===========  ===========================

hclk (483 sinks) has 102 buffers, 75 of them above its one gate, on 1.75 pF of
wire, and takes 0.52 mW. Its gated branch (27 buffers) does not switch on the
workload.

The sinks' clock pins take a further 8.24 mW on eq_clk and 0.32 mW on hclk,
which the sign-off figure books to the registers. In all, the clock costs
about 20.9 mW, a third of the block.

The leaves are the buffers and gates that drive sinks. Liberty's fanout limit
of 8 binds them, and 901 of the 1,547 leaves are full:

=======  ==  ==  ==  ==  ==  ===  ===  ===
fanout   1   2   3   4   5   6    7    8
leaves   12  16  36  46  72  181  283  901
=======  ==  ==  ==  ==  ==  ===  ===  ===

Of the 205 clock gates, 6 lie over 50 um from the centroid of their sinks, the
farthest 228 um (``u_sample_buffer.gen_chan[0].u_b_pin_gate``, 32 sinks),
and the median gate lies 7 um from it. They were not so placed: after the
last global placement the median gate lay 130 um from that centroid, and the
tree builder moved them in.

Most of the power sits at the leaves: level 10, mostly leaves and their
parents below the gates, holds 1,292 of the 2,087 buffers, 19.9 of the 40.9
pF of clock wire and 4.8 mW. The leaves are mostly ``sg13g2_buf_4`` and
``sg13g2_buf_8`` driving eight registers within a few tens of microns, where
a smaller cell would do. Above the gates, ``sg13g2_buf_16`` trunk buffers
take most of the 5.7 mW.

Not measured: the clock wires' own power apart from the drivers' switching
power (the sign-off table books it to the driver), and the power of the
scan shift, which the workload does not run.

Planning the tree from the gates
--------------------------------

Each change was built from the placement of release 1.1 (copied with its
results) to the tree stage, and the tree measured there by
``make clock-tree-power CLOCK_TREE_DB=.../4_cts.odb`` with release 1.1's
activity: wires as the flow estimates them from the kit's rules at 1.12 times
their capacitance, cells at the typical corner. This estimate reads release
1.1's tree 5% above the sign-off figure (13.03 against 12.35 mW), mostly from
the wire, so the runs are compared with each other and not with sign-off.
Setup and hold are the flow's own after the repair that follows the tree.

=============================  ===========  ===========  ==============  ===========
tree stage                     release 1.1  leaves on    leaves on       cluster
                               (0d0d9f7)    buf_2        buf_2, gates    diameter
                                                         at centroid     40 um
=============================  ===========  ===========  ==============  ===========
buffers, eq_clk and hclk       1,985 + 102  3,019 + 121  2,997 + 123     5,373 + 191
leaves                         1,547        2,152        2,241           --
clock wire (pF)                52.0         55.1         52.5            --
eq_clk above gates (mW)        5.94         4.89         4.35            --
eq_clk below gates (mW)        6.54         5.59         5.53            --
hclk (mW)                      0.54         0.39         0.32            --
tree in all (mW)               13.03        10.87        10.20           --
eq_clk latency (ns)            1.71 - 1.94  1.49 - 1.75  1.35 - 1.65     1.76 - 2.03
eq_clk skew by the tree (ps)   239          255          299             273
slowest register clock slew    115          176          147             97
(ps, slow corner)
setup after repair (ns)        +0.34        +0.55        +0.56           --
hold after repair (ns)         +0.10        +0.10        +0.10           --
hold buffers at the tree       936          766          737             --
=============================  ===========  ===========  ==============  ===========

The tree builder picks the leaf driver from the libraries unless told, and
put ``sg13g2_buf_4`` and ``sg13g2_buf_8`` on eight registers a few tens of
microns apart. With ``-sink_clustering_buffer sg13g2_buf_2`` (the flow's
``CTS_LEAF_BUFFER``) it builds smaller leaves of five to six registers and
half again as many buffers, but their internal power falls from 6.1 to 4.0
mW and the tree's from 13.03 to 10.87 mW. So the buffer count cannot fall
with this tree builder without the power rising: fewer, larger leaves cost
more. A bound on the cluster diameter (40 um) nearly tripled the buffers and
was dropped without a power estimate.

After the last global placement the gates lay 130 um from their registers'
centroid at the median and up to 1,058 um, and the tree builder moved them
in itself, though with the smaller leaves it left half of them over 50 um
away. ``flow/place_clock_gates.tcl`` now moves each gate to that centroid
there, so that repair and legalization start from it. Together with the tie
sharing below it took the tree to 10.20 mW, with 3 gates over 50 um from
their centroid in the tree (median 9 um). The two were built in one run, so
their shares are not separated.

Setup improved and hold cells fell with both changes. The slowest register
clock slew at the slow corner rose from 115 to 147 ps; sign-off bounds it at
150 ps at the typical corner, where release 1.1 read 74 ps. The eq_clk skew
that the tree builder reports rose from 239 to 299 ps, which it reports as
passing its bound of 250 ps (CTS-0912); sign-off's clock check passed on the
routed layouts (below).
Other settings (a shorter buffer list, a higher load ratio, a tree built
without timing) were started but stopped on a fault in the hook below before
they reached the tree, and were not run again.

Tie cells
---------

Every IHP flop has a reset pin, so each flop without a reset has its
``RESET_B`` tied high. The flow's floorplan step gives every load a tie of its
own (10,149 ``sg13g2_tiehi`` and 526 ``sg13g2_tielo`` on release 1.1), and the
router's ``repair_design`` then removes those whose loads a neighbour serves
(8,504 removed), which left release 1.1 with these:

=====================================  ======  =====  ==========
ties of                                loads   ties   this flow
=====================================  ======  =====  ==========
flop resets (tiehi)                    9,878   1,455  1,323
flop resets and logic together (hi)    56      8      8
logic constants (tielo)                76      43     30
SRAM pins, tiehi (A_DLY, B_DLY,        216     216    216
A_WEN, B_REN, A_BM)
SRAM pins, tielo (A_REN, B_WEN,        444     444    444
B_BM, B_DIN)
total                                  10,670  2,166  2,021
=====================================  ======  =====  ==========

``flow/share_ties.tcl`` runs before detailed placement. It takes the loads of
each tie kind, cuts them by halving the longer side into groups of at most
eight (Liberty's fanout limit) whose loads lie within 40 um of the group's
centroid, joins part-filled neighbouring groups that still fit, and puts one
tie at each group's centroid for legalization to place. On the first layout
it shared the SRAM pins too (660 ties down to about 200), but the router's
timing repair after detailed placement gave each SRAM pin a tie of its own
again (541 added; tools/README.rst gives the router's message),
and that layout ended with 2,163 ties. The SRAM pins now keep their own ties.
With 40 um the flops' and logic ties high stay 89 above the least count that
the fanout limit allows (9,934 loads need 1,242).

Layout
------

The whole flow ran from release 1.1's synthesis and floorplan with flow
8c5fe71, the layout built in build/flow of the clocktree branch. The flow's
estimate is ``make estimates`` at global route. Hold cells are the hold
buffers and delay cells of the routed DEF, clock buffers the tree's buffers
and inverters with the two pin buffers, and setup repair buffers those that
the repairs after detailed placement and after the tree inserted
(RSZ-0040).

============================================  ===========  ===========
figure                                        release 1.1  8c5fe71
============================================  ===========  ===========
tie cells                                     2,166        2,021
clock buffers                                 2,087        3,242
clock tree power, tree-stage estimate (mW)    13.03        10.91
clock tree power, extracted (mW)              12.26        10.15
hold cells                                    1,363        1,197
setup repair buffers                          2,855        2,752
cells less fill and decap                     77,485       78,411
estimate, slow setup / slow hold (ns)         +0.417 /     +0.587 /
                                              +0.281       +0.298
estimate, fast setup / fast hold (ns)         +2.429 /     +2.533 /
                                              +0.096       +0.092
============================================  ===========  ===========

The extracted tree power is computed in the router's shell from each layout's
typical-corner extraction by sign-off, with release 1.1's activity on both,
since the new layout's workload was not simulated (sign-off's ``power`` check
was not run). On release 1.1 this reads 12.26 mW against the run's own
12.35 mW. The new tree by level, from the same computation:

=====  =======  =======  =====  ======  =======  ===========  ===========
level  buffers  buffers  gates  sinks   wire pF  above gates  below gates
       above    below                            (mW)         (mW)
=====  =======  =======  =====  ======  =======  ===========  ===========
1-5    9        0        0      0       1.04     0.37         0
6      16       0        0      0       0.86     0.52         0
7      55       0        6      0       1.69     1.09         0
8      17       6        143    0       1.29     1.04         0.01
9      25       150      44     0       2.11     0.69         0.19
10     99       234      11     18      8.65     0.83         0.87
11     14       947      0      652     13.12    0.09         1.72
12     0        1,440    0      2,879   11.48    0            2.23
13     0        132      0      6,455   0.67     0            0.20
14     0        0        0      484     --       --           --
total  235      2,909    204    10,488  40.91    4.61         5.22
=====  =======  =======  =====  ======  =======  ===========  ===========

hclk has 98 buffers and takes 0.33 mW. The leaves now drive mostly four to
six registers (2,295 leaves, 124 of them full), so the tree is two levels
deeper below the gates, and the sinks' clock pins take 8.51 mW against 8.56.

Sign-off subset
---------------

``signoff run signoff/mutare_dfe.toml --only electrical,slack,clocks -j 4``
ran on both layouts of this record (build/so_ct and build/so_ct2). Each ended
in SIGNOFF PARTIAL, the verdict of a subset, with every check that ran
passing. The first run's report names the later DEF among its inputs, since
the layout was rebuilt while it ran, but it checked its own copy of the first
layout.

==========================  ===========  =============  ===========
figure                      release 1.1  first layout   8c5fe71
                            (e002fdd)    (SRAM ties
                                         shared)
==========================  ===========  =============  ===========
electrical                  passed       19 of 19       19 of 19
slack                       passed       42 of 42       42 of 42
clocks                      passed       16 of 16       16 of 16
setup slack (ns)            +0.438       +0.646         +0.575
hold slack (ns)             +0.087       +0.092         +0.077
clock latency (ns)          1.850        1.608          1.781
clock skew (ns)             0.161        0.141          0.183
port skew (ns)              0.093        0.072          0.120
clock slew (ps)             73.6         92.2           92.1
==========================  ===========  =============  ===========

Setup gained 0.14 ns, and the hold slack fell by 10 ps and stays positive.
The clock slew at the typical corner rose from 74 to 92 ps against
sign-off's bound of 150 ps, and the registers on port paths lie within
0.12 ns of the mean arrival, against 0.093 ns at release 1.1.

Not run or not measured: the rest of sign-off (routing, DRC, LVS,
equivalence, the gate-level simulations, power on the new layouts' own
activity and the record comparison, whose clock figures will move by more
than 2% against runs/signoff.csv); the tree's buffer list, load ratio and
a tree without timing; the gate move without the tie sharing; a tie radius
other than 40 um on a layout; and the spread between layouts, over which
release 1.1's hold cells ran from 853 to 1,844, so the fall in hold cells
here is that of one layout.
