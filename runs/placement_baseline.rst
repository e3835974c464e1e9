Baseline of release 1.0.1
=========================

Release 1.1 is to place the units in the order of the data flow, from west
to east: the AHB slave, FF lanes 2 to 0, the centre units and FB lanes 0 to
5. The figures below measure the release 1.0.1 layout (flow f56e1c5, RTL
8b504db) with the scripts that will measure the new one, at 0f2ff76. The
layout reports ran on the routed database of the working build. The power
figures come from the clean ``make signoff`` at ca1d5d0 (SIGNOFF PASS),
whose layout/final.def equals the build's 6_final.def except for the
writer's comment line. ``make power-groups`` checks that equality before it
reads a run. To repeat the measures on a new layout and its sign-off run:

::

    make picture risky-nets FLOW_BUILD=<build>
    make power-groups FLOW_BUILD=<build> SIGNOFF_RUN=<sign-off run folder>

``make picture`` writes units.txt beside the DEF. ``make risky-nets``
writes risky_nets.txt, paths.txt and the group net lists (group_nets.tsv)
to risky/, from its own extraction with the kit's rules at the slow
corner's capacitance. ``make power-groups`` reads the activity, typical
parasitics, layout and instances.tsv of the sign-off run and writes
power_groups/power_groups.txt.

Measures
--------

Distances are Manhattan, in um, between pin centres as placed, not along
the route.

====================  =====================================================
measure               definition
====================  =====================================================
centroid              area-weighted mean of the unit's cells, without the
                      buffers and delay cells added in layout
extent                the bounding box of those cells, and the x range that
                      holds the middle 80% of their area
reach                 the largest distance from a source register's output
                      pin to a data pin that it reaches through logic within
                      the cycle (register, latch, clock gate enable or SRAM
                      input; clock, reset and scan pins are not data pins)
span                  for the error chains, the largest distance from the
                      error unit's ``eps_*`` registers to any data pin that
                      the chain reaches, over all its lane hops
pin distance          from the register that drives a ``dec_*`` output,
                      through buffers and inverters only, to the port's pin
switched capacitance  sum over a group's nets of C x D / (2 f): C is the
                      net's pin and wire capacitance, D the transitions per
                      second at its driver on the workload and f the eq_clk
                      frequency (137.55 MHz, 7.270 ns). Switching power is
                      the switched capacitance x V\ :sup:`2` x f at 1.20 V.
====================  =====================================================

The sources of reach are ``u_slicer.q_re`` and ``q_im`` for the decision,
``u_error_unit.eps_ff_*`` or ``eps_fb_*`` and every lane's ``eps_lane``
register for the errors, and ``u_turn_control.hold`` for hold. Each lane
register is the source of its own hop, so the error's reach is its longest
single cycle.

Unit placement
--------------

From units.txt of ``make picture`` on the layout of flow f56e1c5 (um). Of
80,991 cells, 13,302 carry their unit's name, 50,801 were given the unit of
most of their neighbours, and 16,888 buffers and delay cells added in
layout are left out of the table.

================  =====  =====  ===  ==============  ==============  ==========
unit              cells  x      y    x extent        x, 10 to 90%    y extent
================  =====  =====  ===  ==============  ==============  ==========
FF lane 0         4,762  1,395  412  271 to 2,100    479 to 1,863    155 to 843
FF lane 1         4,603  1,577  605  393 to 1,979    1,250 to 1,825  189 to 884
FF lane 2         4,225  1,308  550  944 to 1,651    1,030 to 1,536  197 to 858
tap array head    43     1,511  445  818 to 2,184    956 to 2,161    393 to 503
derotator         3,414  443    519  236 to 1,860    295 to 584      26 to 707
sine table        403    519    548  269 to 673      336 to 620      416 to 662
phase loop        1,501  733    474  282 to 1,901    659 to 828      208 to 696
slicer            560    622    332  259 to 1,898    553 to 696      147 to 529
error unit        6,932  575    190  211 to 2,196    282 to 925      11 to 590
MSE monitor       1,390  411    484  49 to 892       178 to 650      72 to 699
turn control      594    601    463  176 to 1,213    209 to 920      60 to 628
decision FIFO     427    754    78   665 to 1,460    701 to 806      15 to 488
FB lane 0         3,064  2,111  409  1,471 to 2,457  1,959 to 2,250  200 to 696
FB lane 1         3,718  2,407  432  935 to 2,793    2,234 to 2,570  125 to 692
FB lane 2         3,468  2,694  320  2,381 to 3,027  2,574 to 2,805  11 to 692
FB lane 3         3,199  2,931  319  2,572 to 3,113  2,836 to 3,040  11 to 703
FB lane 4         3,569  3,191  306  2,852 to 3,498  3,055 to 3,394  15 to 696
FB lane 5         3,415  3,382  410  3,132 to 3,503  3,279 to 3,480  42 to 703
context store     9,988  2,136  411  287 to 3,497    907 to 3,237    19 to 869
sample buffers    1,899  1,526  691  18 to 3,499     660 to 2,623    484 to 884
AHB slave         838    50     298  10 to 113       20 to 83        30 to 601
crossings         1,474  142    362  11 to 3,496     56 to 193       11 to 699
memory test port  617    1,864  341  173 to 3,465    636 to 3,089    11 to 767
================  =====  =====  ===  ==============  ==============  ==========

From west to east the centroids run: AHB slave, the centre units (x 411 to
754), FF lanes 2, 0 and 1 (1,308 to 1,577) and FB lanes 0 to 5 (2,111 to
3,382). The FF lanes sit east of the centre units, where release 1.1 wants
them west, and lane 1 lies east of lane 0.

Risky groups
------------

From ``make risky-nets`` at 0f2ff76 on the layout of flow f56e1c5, at the
slow corner. The groups are those of the report's segments. Buffers and
delay cells are those between the segments' registers, and reach is that of
the group's sources below.

=========  =====  =======  =======  =====  =======  =======  ===========
group      nets   wire um  buffers  delay  reach    span     worst setup
                                    cells  um       um       slack (ns)
=========  =====  =======  =======  =====  =======  =======  ===========
decision   1,717  113,884  196      0      1,667    --       +0.987
error_FF   417    21,073   20       0      345      596      +1.498
error_FB   695    90,924   30       0      1,568    2,692    +1.248
hold       1,763  88,076   425      1      2,994    --       +1.641
output     3,418  117,977  488      0      --       --       +0.937
sample     261    94,751   75       0      --       --       +2.610
=========  =====  =======  =======  =====  =======  =======  ===========

The cones that reach is measured on are written to the net lists as
decision_cone, error_FF_chain and error_FB_chain (hold's cone is its group):

===============  =======  =====  =======  ===  =====  =====  =====  ==========================================
cone             sources  nets   wire um  buf  logic  sinks  slack  farthest source and sink
===============  =======  =====  =======  ===  =====  =====  =====  ==========================================
decision_cone    10       1,958  58,220   189  1,759  1,008  1.021  ``u_slicer.q_re[2]`` to FB lane 1
                                                                    ``x_lane[2]``
error_FF_chain   88       391    17,753   22   281    1,102  1.498  ``eps_ff_re[6]`` to FF lane 1
                                                                    ``eps_lane[9]``
error_FB_chain   178      657    68,185   20   459    1,372  1.248  ``eps_fb_im[10]`` to FB lane 1
                                                                    ``eps_lane[28]``
hold             1        1,763  88,076   425  1,336  612    1.641  ``hold`` to FB lane 5's sample clock gate
===============  =======  =====  =======  ===  =====  =====  =====  ==========================================

The decision's farthest sink is in FB lane 1 because lane 0 passes its
input to lane 1's ``x_lane`` register without a register of its own. The
block's routed wire is 5,280,454 um, and this extraction reads the worst
path at +0.422 ns, against +0.356 ns in sign-off.

Decision outputs
----------------

From the same report. The 12 ``dec_*`` outputs sit on the south edge at x
2,499 to 2,510 um, and the decision FIFO's head registers at x 780 to 805
um, y 30 to 98 um.

===========  ===========  =======  =======  ====================================
port         distance um  buffers  wire um  register
===========  ===========  =======  =======  ====================================
dec_chan[0]  1,803        1        2,142    ``u_decision_fifo.head[9]``
dec_chan[1]  1,763        2        2,086    ``u_decision_fifo.head[10]``
dec_i[0]     1,735        3        2,019    ``u_decision_fifo.head[0]``
dec_i[1]     1,745        1        2,007    ``u_decision_fifo.head[1]``
dec_i[2]     1,727        2        2,080    ``u_decision_fifo.head[2]``
dec_i[3]     1,803        3        2,182    ``u_decision_fifo.head[3]``
dec_lock     1,766        3        2,449    ``u_decision_fifo.head[8]``
dec_q[0]     1,725        1        2,035    ``u_decision_fifo.head[4]``
dec_q[1]     1,755        2        2,079    ``u_decision_fifo.head[5]``
dec_q[2]     1,827        3        2,009    ``u_decision_fifo.head[6]``
dec_q[3]     1,800        2        2,034    ``u_decision_fifo.head[7]``
dec_valid    1,723        1        2,314    ``u_decision_fifo.dec_valid``
===========  ===========  =======  =======  ====================================

::

    decision outputs: 12 ports, max 1827 um, mean 1764 um, 12 over 300 um

Release 1.1 is to bring these registers within 300 um of the pins.

Switched capacitance
--------------------

From ``make power-groups`` at 0f2ff76 on the sign-off run at ca1d5d0, at
the typical corner (1.20 V, 25 C) with that run's typical parasitics and
workload activity. Pin capacitance is the larger of rise and fall.
Toggles are the mean transitions per net in one cycle.

==============  =====  ======  =======  ========  =======  ===========  =========
group           nets   pin pF  wire pF  total pF  toggles  switched pF  switching
                                                                        mW
==============  =====  ======  =======  ========  =======  ===========  =========
decision        1,717  13.07   17.70    30.77     0.206    2.651        0.525
decision_cone   1,958  14.03   8.95     22.98     0.170    1.626        0.322
error_FF        417    2.99    3.44     6.42      0.191    0.445        0.088
error_FF_chain  391    2.66    2.97     5.63      0.191    0.372        0.074
error_FB        695    4.76    14.22    18.98     0.152    0.642        0.127
error_FB_chain  657    4.40    10.57    14.98     0.159    0.558        0.110
hold            1,763  9.82    13.62    23.43     0.105    1.896        0.376
output          3,418  24.66   18.17    42.83     0.063    1.543        0.306
sample          261    2.51    17.06    19.57     0.056    0.459        0.091
==============  =====  ======  =======  ========  =======  ===========  =========

For every group the switching power equals, to 0.1 uW, the switching power
that sign-off's instances.tsv gives the cells driving the group's nets.

Power
-----

From the same run. Kinds are told by cell and name: registers and latches;
the clock tree, the clock pin buffers and the clock gates; logic from
synthesis; buffers, inverters, delay cells and logic added in layout
(repair); the SRAMs; fill and decap cells. Cells without a unit name take
the unit of most of their neighbours, as in the unit table, so the clock
tree's leaves count with the registers that they drive.

==============  =======  ========  =========  =======  ======  =====
kind            cells    internal  switching  leakage  total   share
                         mW        mW         mW       mW
==============  =======  ========  =========  =======  ======  =====
sequential      10,947   26.760    2.210      0.008    28.978  47.6%
clock           2,242    6.460     5.924      0.001    12.386  20.4%
combinational   51,288   4.396     7.510      0.006    11.912  19.6%
repair          16,514   0.792     3.045      0.002    3.840   6.3%
SRAM            6        3.634     0.004      0.001    3.640   6.0%
physical        117,670  0.000     0.000      0.061    0.061   0.1%
block           198,667  42.043    18.694     0.080    60.816
==============  =======  ========  =========  =======  ======  =====

The block total and the sequential, clock and SRAM figures equal
sign-off's own (60.816, 28.978, 12.386 and 3.640 mW), and its
combinational figure, 15.813 mW, is the sum of combinational, repair and
physical here.

================  ==========  =====  =============  ======  =====  ======  =====
unit              sequential  clock  combinational  repair  SRAM   total   share
================  ==========  =====  =============  ======  =====  ======  =====
context store     3.484       1.561  0.421          0.137   1.567  7.171   11.8%
FF lane 1         2.462       0.833  1.640          0.470          5.404   8.9%
FF lane 0         2.324       0.808  1.434          0.585          5.150   8.5%
FF lane 2         2.388       0.763  1.517          0.411          5.079   8.4%
error unit        2.098       0.869  1.320          0.448          4.736   7.8%
FB lane 1         1.925       0.680  1.014          0.233          3.851   6.3%
sample buffers    0.923       0.453  0.056          0.215   2.073  3.719   6.1%
FB lane 0         1.799       0.760  0.866          0.179          3.603   5.9%
FB lane 2         1.836       0.708  0.828          0.185          3.557   5.8%
FB lane 4         1.767       0.743  0.772          0.209          3.491   5.7%
FB lane 3         1.844       0.693  0.739          0.159          3.434   5.6%
FB lane 5         1.593       0.738  0.628          0.198          3.156   5.2%
crossings         1.286       0.748  0.003          0.014          2.050   3.4%
derotator         0.523       0.169  0.332          0.236          1.261   2.1%
memory test port  0.485       0.581  0.003          0.003          1.071   1.8%
MSE monitor       0.275       0.458  0.109          0.048          0.890   1.5%
decision FIFO     0.587       0.157  0.011          0.029          0.785   1.3%
turn control      0.460       0.154  0.054          0.006          0.675   1.1%
AHB slave         0.455       0.218  0.000          0.000          0.674   1.1%
slicer            0.132       0.112  0.076          0.039          0.359   0.6%
phase loop        0.127       0.052  0.066          0.023          0.269   0.4%
sine table        0.118       0.047  0.016          0.008          0.189   0.3%
tap array head    0.087       0.081  0.008          0.004          0.180   0.3%
================  ==========  =====  =============  ======  =====  ======  =====

The fill and decap cells (0.061 mW) belong to no unit.

Run times and checks
--------------------

On 4 threads, on a shared machine, ``make risky-nets`` took 12 to 16 s,
``make power-groups`` 17 to 28 s (about 2 s for the capacitance session,
the rest for the script, most of it reading and comparing the two DEFs)
and ``make picture`` 29 s.
units.txt came out identical to the one in the build, and the segment
rows of risky_nets.txt identical to those of the report before this
change.

``make power-groups`` was seen to fail on four bad inputs: a net list with
a group that names no net (``power groups: groups without nets: ghost``),
a sign-off run folder without activity/activity.tcl, a net list naming a
net that is not in the layout (the capacitance session stops on it), and a
sign-off run folder holding the DEF of an earlier layout build
(``... and the sign-off run's layout/final.def differ``).

Not checked: the decision's reach stops at the first register, so the
decisions that travel on lane to lane through the FB lanes' ``x_lane``
registers are not in the decision cone. The reach of the sample and output
groups is not measured. Distances between pins say nothing of the route,
whose length the wire columns give. The unit of a cell without a name is a
vote of its neighbours, and a unit's power moves with that vote.
