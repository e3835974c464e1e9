MUTARE-DFE integration
======================

MUTARE-DFE is delivered as one hard block, ``mutare_dfe``, in IHP SG13G2. It
is a flat macro with six two-port SRAMs, two clocks (``eq_clk`` and ``hclk``),
two active-low resets, and the modes ``func`` and ``shift``. Its signal pins
lie on the die edge on Metal2 and Metal3, and its supply pins are TopMetal1
straps over the whole block. Signals are routed on Metal2 to Metal5, and
TopMetal2 is left to the chip. The port behavior is defined in
*MUTARE-DFE interface*.

Coordinates are in um from the south-west corner of the die. This is
release 1.3, a metal-only change of release 1.2, whose changes to the chip
are listed in Changes in release 1.3. Unless a figure names another source, layout figures come from
the routed DEF of flow b18f667 (``make layout``, RTL of 503f553), the views
from ``make views`` on that layout as committed at 0f5f81d, and timing,
clock, power and IR figures from the whole sign-off run with ``--record``
on that layout and those views, committed at 737a4a3 (SIGNOFF PASS, 30
checks). Figures of release 1.1 name its layout (flow 0d0d9f7) or its
sign-off run from a clean checkout of e002fdd. Release 1.4, a 150 MHz grade
of the same block on a new layout, is described in section Release 1.4
ahead of its RTL and layout, and its measured figures will come from its
own runs.

Outline
-------

The block is a 4:1 band with its long axis east to west. The core was sized
at RTL freeze for 53% utilization and is fixed from then on.

==========================  ==============================================
item                        value
==========================  ==============================================
die                         3,512.64 x 895.86 um, origin (0, 0),
                            3,146,834 um2
core                        3,492.48 x 873.18 um, from (10.08, 11.34) to
                            (3,502.56, 884.52), 3,049,564 um2
aspect ratio of the core    4.00
rows                        231 rows of 3.78 um, site width 0.48 um
placed cells                79,337, 1,328,213 um2 without fill and
                            decap, 468 spare cells among them
SRAMs                       6 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
                            702.83 x 136.97 um each, 577,600 um2
utilization of the core     62.5% (cells and SRAMs)
==========================  ==============================================

The placed cells, areas and utilization come from the sign-off run of
737a4a3. Release 1.1 placed 77,479 cells of 1,321,447 um2 (62.3%).

The four sample SRAMs form the north row, unflipped, with their pins facing
south. The two context SRAMs sit side by side on the south edge below the
centre, flipped, with their pins facing north. Each SRAM touches the core
edge, and the channels between them are at least 40 um wide.

=====================================  ==========  ====================  ================  ===========
instance                               content     x (um)                y (um)            orientation
=====================================  ==========  ====================  ================  ===========
``u_sample_buffer.u_ram[0].u_macro``   channel 0   10.08 to 712.91       747.55 to 884.52  N
``u_sample_buffer.u_ram[1].u_macro``   channel 1   753.12 to 1,455.95    747.55 to 884.52  N
``u_sample_buffer.u_ram[2].u_macro``   channel 2   2,056.80 to 2,759.63  747.55 to 884.52  N
``u_sample_buffer.u_ram[3].u_macro``   channel 3   2,799.73 to 3,502.56  747.55 to 884.52  N
``u_context_store.u_ram[0].u_macro``   bits 31:0   1,033.44 to 1,736.27  11.34 to 148.31   FS
``u_context_store.u_ram[1].u_macro``   bits 63:32  1,776.48 to 2,479.31  11.34 to 148.31   FS
=====================================  ==========  ====================  ================  ===========

Pins
----

The block has 360 pins: 358 signal pins and the supply pins ``VDD`` and
``VSS``. Every signal pin is a rectangle at the die edge, 0.20 um along the
edge and 0.72 um deep, on Metal2 on the north and south edges and on Metal3
on the east and west edges. No port meets logic without a buffer between.
Each data input drives one buffer placed beside its pin, except
``eq_rst_n``, ``hresetn`` and ``scan_en``, which drive the root of their
fanout trees, also beside the pin. Each clock pin drives an
``sg13g2_buf_16`` beside it (``eq_clk_pin_buffer``, ``hclk_pin_buffer``),
from which the tree grows. An input pin therefore loads the chip with its
buffer's input and less than 100 um of wire, and the models' arcs hold no
lumped wire that a chip driver would see otherwise.
Samples enter at the north in the gap between the second and third sample
SRAMs, and decisions leave at the south just west of the context SRAMs. The
AHB pins are at the west end, and the clocks, resets and scan pins at the
east end. The table gives the range of pin centres along the edge.
``make pin-table`` printed it from the release 1.1 layout, and the routed
DEF of flow b18f667 places every pin at the same centre (see Changes in
release 1.2).

=====================  ===  =====  ======  ======================
port                   dir  edge   layer   pin centres (um)
=====================  ===  =====  ======  ======================
*samples*
``smp_valid``          in   north  Metal2  x 1,476.30
``smp_chan[1:0]``      in   north  Metal2  x 1,494.78 to 1,495.62
``smp_i[9:0]``         in   north  Metal2  x 1,882.02 to 1,920.66
``smp_q[9:0]``         in   north  Metal2  x 1,916.46 to 1,941.66
*decisions*
``dec_valid``          out  south  Metal2  x 814.38
``dec_ready``          in   south  Metal2  x 813.54
``dec_chan[1:0]``      out  south  Metal2  x 870.66 to 895.02
``dec_i[3:0]``         out  south  Metal2  x 837.90 to 921.90
``dec_q[3:0]``         out  south  Metal2  x 815.22 to 868.14
``dec_lock``           out  south  Metal2  x 816.90
*AHB*
``hsel``               in   west   Metal3  y 399.84
``haddr[11:2]``        in   west   Metal3  y 393.12 to 445.92
``haddr[1:0]``         in   west   Metal3  y 3.36 to 4.32
``htrans[1]``          in   west   Metal3  y 401.76
``htrans[0]``          in   west   Metal3  y 2.40
``hwrite``             in   west   Metal3  y 411.36
``hsize[2:0]``         in   west   Metal3  y 412.32 to 414.24
``hwdata[31:0]``       in   west   Metal3  y 142.56 to 491.04
``hready``             in   west   Metal3  y 400.80
``hreadyout``          out  west   Metal3  y 392.16
``hresp``              out  west   Metal3  y 388.32
``hrdata[31:0]``       out  west   Metal3  y 289.44 to 529.44
*clocks and resets*
``eq_clk``             in   east   Metal3  y 427.68
``hclk``               in   east   Metal3  y 387.36
``eq_rst_n``           in   east   Metal3  y 492.00
``hresetn``            in   east   Metal3  y 460.32
*scan and test*
``scan_en``            in   east   Metal3  y 409.44
``test_mode``          in   east   Metal3  y 448.80
``scan_in[5:0]``       in   east   Metal3  y 15.84 to 216.48
``scan_out[5:0]``      out  east   Metal3  y 562.08 to 574.56
*memory test, port A*
``bist_en``            in   south  Metal2  x 758.10
``bist_sel[2:0]``      in   south  Metal2  x 755.58 to 757.26
``bist_a_addr[7:0]``   in   south  Metal2  x 623.70 to 793.38
``bist_a_din[31:0]``   in   south  Metal2  x 164.22 to 779.10
``bist_a_bm[31:0]``    in   south  Metal2  x 161.70 to 772.38
``bist_a_men``         in   south  Metal2  x 758.94
``bist_a_wen``         in   south  Metal2  x 632.10
``bist_a_ren``         in   south  Metal2  x 626.22
``bist_a_dout[31:0]``  out  south  Metal2  x 759.78 to 789.18
*memory test, port B*
``bist_b_addr[7:0]``   in   south  Metal2  x 2,719.50 to 3,116.82
``bist_b_din[31:0]``   in   south  Metal2  x 2,775.78 to 3,414.18
``bist_b_bm[31:0]``    in   south  Metal2  x 2,780.82 to 3,413.34
``bist_b_men``         in   south  Metal2  x 2,747.22
``bist_b_wen``         in   south  Metal2  x 3,103.38
``bist_b_ren``         in   south  Metal2  x 3,105.06
``bist_b_dout[31:0]``  out  south  Metal2  x 2,720.34 to 2,746.38
=====================  ===  =====  ======  ======================

The buses are interleaved, so a range holds pins of other buses of the same
group. ``haddr[1:0]`` and ``htrans[0]`` are not read by the block, and the
pin placer put them at the south end of the west edge.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The decision pins moved from the east end of the context SRAM pair to its
west end, beside the decision FIFO, and the memory-test pins of port A that
stood there moved west of x 793 um: ``bist_en``, ``bist_sel[2:0]``,
``bist_a_men``, ``bist_a_addr[4:0]``, ``bist_a_din[31:25]``,
``bist_a_bm[31:25]`` and ``bist_a_dout[31:0]``. These 69 pins keep their
edge, layer and shape. Every other pin is where release 1.0.1 had it, to
the nanometre, since the layout fixes it there from ``flow/pin_places.txt``.
The table compares the moved pins' buses with release 1.0.1 (``make
pin-table PINS_BEFORE=`` the release 1.0.1 DEF), and the LEF of
``views/`` gives every pin's place.

=====================  =====  ======================  ======================
port                   edge   release 1.0.1 (um)      release 1.1 (um)
=====================  =====  ======================  ======================
*decisions*
``dec_valid``          south  x 2,509.50              x 814.38
``dec_ready``          south  x 2,508.66              x 813.54
``dec_chan[1:0]``      south  x 2,499.42 to 2,500.26  x 870.66 to 895.02
``dec_i[3:0]``         south  x 2,501.10 to 2,503.62  x 837.90 to 921.90
``dec_q[3:0]``         south  x 2,505.30 to 2,507.82  x 815.22 to 868.14
``dec_lock``           south  x 2,504.46              x 816.90
*memory test, port A*
``bist_en``            south  x 908.46                x 758.10
``bist_sel[2:0]``      south  x 930.30 to 980.70      x 755.58 to 757.26
``bist_a_addr[7:0]``   south  x 623.70 to 1,012.62    x 623.70 to 793.38
``bist_a_din[31:0]``   south  x 164.22 to 915.18      x 164.22 to 779.10
``bist_a_bm[31:0]``    south  x 161.70 to 917.70      x 161.70 to 772.38
``bist_a_men``         south  x 981.54                x 758.94
``bist_a_dout[31:0]``  south  x 982.38 to 1,008.42    x 759.78 to 789.18
=====================  =====  ======================  ======================

The pin table of release 1.0.1's integration notes did not match that
release's layout for most pins outside the decision group (``hsel`` at y
578.40 against 399.84 um in its DEF and LEF, ``smp_i`` at x 1,495.62 to
1,512.42 against 1,882.02 to 1,920.66 um); its LEF was right. The pin
table of release 1.1 was printed from its layout's DEF.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the layout of flow b18f667, made from the RTL of 503f553
(the record chain in eight segments and new clock gates, among them those
on the SRAM port clocks), with shared tie cells, ``sg13g2_buf_2`` at the
clock tree's leaves, hold repair at the fast corner's own estimate and 468
spare cells in 52 clusters (see Spare cells). The die, the core, the SRAM
places, the supply straps and the constraints are those of release 1.1.
What changes for the chip is listed below.

Pins. Every pin keeps the place, edge, layer and shape that release 1.1 gave
it. The layout fixes all 360 pins from ``flow/pin_places.txt``, which holds
the places of release 1.1's routed DEF, so the DEF marks every pin FIXED,
where that of release 1.1 marked the 69 pins that it moved PLACED. The
routed DEF of flow b18f667 equals that of the release 1.1 sign-off run at
e002fdd on all 360 pins in layer, shape and place, and the pin shapes of
the LEF of 0f5f81d equal those of release 1.1's LEF (21d3b3c) on all 360
pins.

Antenna figures. The antenna figures of the LEF of 0f5f81d differ from
those of 21d3b3c on 232 pins (120 inputs and 112 outputs), mostly in the
partial metal and cut areas of the block's own wire at the pin and the
ratios derived from them. On 48 outputs the diffusion area moved to another
layer or changed value (18 bits of ``bist_b_dout`` now carry 0.7068 um2
against 0.7086 um2). Two inputs changed their gate area, ``eq_rst_n``
(0.9061 um2 against 1.4508 um2) and ``bist_sel[0]`` (0.2132 um2 against
0.1807 um2). No input carries a diffusion area, as in release 1.1.

Models. The slow and fast models were rebuilt from the release 1.2 layout
(``make views``, committed at 0f5f81d), and the views' checks found every
arc within 3.6 ps at the slow corner and 2.7 ps at the fast corner of a flat
timing of the routed netlist. ``hresetn`` gains setup and hold arcs on its
falling edge. The arcs moved against release 1.1 (21d3b3c) as below, read
at the first entry of each table (smallest transition and load). A positive
change is a longer setup or hold requirement or a later output.

===========================================  ================  ================
arcs (change, ns)                            slow              fast
===========================================  ================  ================
``smp_*`` setup / hold                       -0.34 to +0.05 /  -0.19 to -0.06 /
                                             -0.02 to +0.33    +0.08 to +0.19
``dec_ready`` setup / hold                   -0.20 to -0.11 /  -0.06 to -0.04 /
                                             +0.08 to +0.12    +0.09 to +0.10
decision outputs                             +0.01 to +0.35    +0.03 to +0.13
memory-test inputs setup / hold              -0.59 to +0.29 /  -0.28 to +0.10 /
                                             -0.25 to +0.55    -0.08 to +0.27
``bist_a_dout``                              -1.54 to -0.08    -0.45 to +0.04
``bist_b_dout``                              -0.97 to +0.24    -0.25 to +0.14
AHB inputs setup / hold                      -1.90 to +1.10 /  -0.52 to +0.45 /
                                             -0.31 to +0.51    -0.18 to +0.09
``hreadyout``, ``hresp``, ``hrdata``         -0.04 to +0.09    -0.10 to -0.06
``eq_rst_n`` setup / hold                    -1.25 to -0.15 /  -0.46 to -0.26 /
                                             -0.66 to +1.11    -0.23 to +0.40
``hresetn`` setup / hold (rising)            +0.59 / -0.90     +0.32 / -0.51
``scan_in`` setup / hold                     -0.13 to +0.68 /  -0.10 to +0.12 /
                                             -0.60 to +0.10    -0.09 to +0.11
``scan_out``                                 -0.55 to +0.36    -0.17 to +0.20
===========================================  ================  ================

A chip timed with the release 1.1 models must therefore be timed again with
those of release 1.2. The input budgets of the constraints are unchanged.

Clocks. The mean insertion delay of ``eq_clk`` rose by 0.079 ns at the slow
corner (1.850 to 1.929 ns) and 0.094 ns at the fast corner, and that of
``hclk`` fell by 0.007 ns (1.802 to 1.795 ns) and 0.077 ns, from the two
sign-off runs (see Clocks). The worst clock pin slew at the typical corner
rose from 74 to 115 ps.

Power. The block takes 48.13 mW on the workload in sign-off's reading
against 59.74 mW for release 1.1, or 50.80 mW with the SRAM clock edges
counted one by one (see Power).

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a metal-only change of release 1.2 that adds the sticky
loss-of-lock flags ``LOSS`` in ``STATUS[15:12]`` (*MUTARE-DFE interface*,
section Loss of lock). It keeps every cell of release 1.2 with its master,
place and orientation, and wires 47 of its spare cells on Metal1 to Metal5
and Via1 to Via4 (see Spare cells). The change takes every pin that the
low tie cells of clusters 0_1 to 0_3 held, and release 1.3.1, the signed-off
form of the change, keeps their output nets with the tie cell alone and no
wire; the extracted views carry no such net. The base layers, contacts, TopMetal1,
TopMetal2, the pins and the outline are those of release 1.2, as the
sign-off command's frozen check of the change shows against release 1.2's
routed DEF of the same build. A chip that has taken release 1.2 takes
release 1.3 as new metal masks from Metal1 to Metal5 and the vias between
them. What changes for the chip is listed below.

Pins. The LEF of release 1.3 (eco/views) has the pins, shapes, layers and
antenna figures of release 1.2's LEF on all 360 pins (``make eco1-views``
compares them). No antenna figure changed, since no net that reaches a pin
was rewired: the change taps the AHB inputs behind their input buffers.

Models. The slow and fast models were rebuilt from the changed layout and
passed the views' checks. ``make eco1-models`` compares their arcs with
release 1.2's at the first entry of each table. The AHB inputs that decode
or clear the new flags need more setup, and the earliest ``hclk`` clock
path is shorter, because the new flops hang on two new leaves one level
below the status copy's gate branch:

===========================================  ================  ================
arcs (change, ns)                            slow              fast
===========================================  ================  ================
``haddr`` setup                              +0.72 to +1.76    +0.25 to +0.58
``hsel``, ``hready``, ``htrans``, ``hsize``  +1.13 to +1.31    +0.40 to +0.42
setup
``hwrite`` setup                             +1.31             +0.42
``hwdata`` setup / hold                      -0.11 to +2.22 /  -0.03 to +0.73 /
                                             -0.46 to +0.03    -0.14 to +0.01
``hresetn`` setup                            +0.01 to +0.44    +0.16
``hclk`` minimum clock tree path             -0.33             -0.12
``hclk`` minimum period                      +1.49             +0.50
``hrdata``, ``hreadyout``, ``hresp``         +0.004 to +0.007  +0.002 to +0.003
===========================================  ================  ================

Every other arc is within 1 ps of release 1.2's, and the input budgets of
the constraints are unchanged. The worst input, ``hwdata[15]`` into the
clear of channel 3's flag, keeps 6.57 ns of slack within its 10 ns budget
at the slow corner, and ``haddr`` into ``hrdata[15]`` keeps 2.86 ns
(release 1.2: 4.61 ns).

Timing inside the block. Setup and hold slack are those of release 1.2
(+0.434 ns and +0.085 ns), since no ``eq_clk`` path changed. The new paths
are all on ``hclk`` (run record Loss-of-lock flags of release 1.3).

Scan. The eight new flops are plain flops in no chain, clocked by ``hclk``
and reset by ``hresetn`` in every mode. The six chains keep their lengths
and order. A capture pattern with an accepted ``STATUS`` read in its
address phase loads unknown values into ``hrdata[15:12]``, which a pattern
must mask at unload (*MUTARE-DFE interface*, section Scan and test).

Power. The block takes 48.18 mW on the workload in sign-off's reading,
against 48.13 mW for release 1.2, or 50.84 mW with the SRAM clock edges
counted one by one (50.80 mW). The 47 spare cells in use take 0.037 mW,
0.020 mW of it in the eight flops, which run on the free ``hclk``.

Supply
------

``VDD`` and ``VSS`` are the block's supply pins. Each is a set of vertical
TopMetal1 straps, 5.0 um wide, that run the height of the core from y 10.71
to 885.15. The straps of one net repeat every 75.6 um, and ``VDD`` and
``VSS`` alternate at 37.8 um.

=======  ======  ===========================  ======  =======
net      straps  strap centres, x (um)        width   pitch
=======  ======  ===========================  ======  =======
``VSS``  47      23.68 to 3,501.28            5.0 um  75.6 um
``VDD``  46      61.48 to 3,463.48            5.0 um  75.6 um
=======  ======  ===========================  ======  =======

The grid below the pins is built by the layout's power grid script:

=============  ==========================================================
layer          grid
=============  ==========================================================
TopMetal1      the pin straps above, connected down to Metal5 and to the
               Metal1 rails
Metal5         horizontal straps, 1.8 um wide, 30.24 um pitch per net,
               ``VSS`` from y 13.23 and ``VDD`` from y 28.35, each placed
               between two rails so that the rail vias pass beside it.
               Over each SRAM they are 3.0 um wide at 15.12 um pitch per
               net and cross the SRAM's Metal4 supply pins
Metal1         rails, 0.44 um wide, on the row boundaries (3.78 um)
=============  ==========================================================

The hand-off LEF blocks Metal1 to TopMetal1 over the whole block, so the
chip reaches the straps from TopMetal2 through TopVia2 and may route its
supply mesh and signals across the block on TopMetal2 only. The chip should
connect all 93 straps, because the block's IR drop figure assumes that each
of them is fed (see Static IR drop).

Decoupling
~~~~~~~~~~

The free row space is filled with decap cells ahead of routing, and the
gaps narrower than a decap cell with fill cells. The capacitance between
``VDD`` and ``VSS`` on the block, at the typical corner:

=============================================  =================================
part                                           C (pF)
=============================================  =================================
71,565 ``sg13g2_decap_8`` (35.5 fF each)       2,541
14,832 ``sg13g2_decap_4`` (17.9 fF each)       265
signal wires, 79,599 nets                      not measured again on release
                                               1.2 (847 on release 1.1, 78,107
                                               nets)
input pins of the cells and SRAMs              not measured again on release
                                               1.2 (657 on release 1.1)
=============================================  =================================

The decap counts are those of the routed DEF of flow b18f667, and each
cell's capacitance comes from an AC simulation of its transistor netlist
(``make supply-capacitance``), so the decap cells add 2.81 nF, against 2.84
nF in release 1.1. The wire and pin figures came from the flow's extraction
of the release 1.1 layout, and ``make supply-capacitance`` was not run on
release 1.2. The wires have grown since: sign-off's extraction at the
typical corner reads 974 pF of wire on release 1.2 against 818 pF on
release 1.1 (parasitics check of 737a4a3 and of e002fdd). A net that holds
its state in a cycle decouples with its wire and pins, and about 87 pF is
charged per cycle on the workload (91 pF in release 1.1), so with the wire
and pin figures of release 1.1 the block carries about 4.2 nF between its
rails. The SRAMs' own and the wells' capacitance are not counted. The
chip's decoupling plan should count the block at 2.81 nF of added decap.

Clocks
------

``eq_clk`` and ``hclk`` enter at the east edge. ``eq_clk`` is distributed
over the whole band, and ``hclk`` crosses the block to the AHB slave at the
west end. The two clocks are asynchronous in ``func``. In ``shift`` both
ports carry the tester's clock, in phase.

=============  ==============================  ================
clock          ``func``                        ``shift``
=============  ==============================  ================
``eq_clk``     7.27 ns (137.5 MHz)             40 ns (25 MHz)
``hclk``       20.0 ns (50 MHz), asynchronous  40 ns (25 MHz)
=============  ==============================  ================

Both modes apply 0.22 ns of setup and 0.05 ns of hold uncertainty and a 5%
early and late derate on cells and nets. Each clock port is driven by
``sg13g2_buf_8`` in the constraints.

The insertion delay is the clock arrival from the port to the clock pins of
the flops and the lockup latch, with extracted parasitics, over 10,959
clock pins in ``func``, from sign-off's clocks check in the run of 737a4a3.
The spread is that of the registers on port paths (889 for ``eq_clk``, 309
for ``hclk``) about their mean. The ``shift`` mode gives the same mean
arrivals within 1 ps.

==========  ======  ==========  =====================  ===============
clock       corner  mean (ns)   port registers within  release 1.1 mean
==========  ======  ==========  =====================  ===============
``eq_clk``  slow    1.929       0.116 ns of the mean   1.850 ns
``eq_clk``  fast    0.919       0.043 ns               0.825 ns
``hclk``    slow    1.795       0.131 ns               1.802 ns
``hclk``    fast    0.773       0.054 ns               0.850 ns
==========  ======  ==========  =====================  ===============

The arrivals at the clock pins of ``eq_clk`` spread by 0.176 ns at the slow
corner (from 1.813 to 1.989 ns), and those of ``hclk`` by 0.195 ns (from
1.731 to 1.926 ns). The worst clock pin slew at the typical corner is 115
ps, against 74 ps in release 1.1. The tree's leaf buffers in the routed DEF
of flow b18f667 are mostly ``sg13g2_buf_2`` (2,173 of 2,267), where those of
release 1.1 were mostly ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (1,400 of
1,642). The arrivals include the buffer beside
each clock pin. The release 1.1 means come from
its sign-off run at e002fdd, where the registers on port paths of
``eq_clk`` numbered 967.

Port budgets
------------

The constraints give each port an external delay against one clock, a
driving cell and a load. The inputs other than the clocks are driven by
``sg13g2_buf_4``, the outputs carry 20 fF, and the same values hold in both
modes. Delays are in ns.

In ``func``:

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - ports
     - clock
     - input max / min
     - output max / min
   * - ``smp_valid``, ``smp_chan``, ``smp_i``, ``smp_q``
     - ``eq_clk``
     - 2.9 / 0.0
     -
   * - ``dec_ready``
     - ``eq_clk``
     - 3.3 / 0.0
     -
   * - ``dec_valid``, ``dec_chan``, ``dec_i``, ``dec_q``, ``dec_lock``
     - ``eq_clk``
     -
     - 3.3 / 0.0
   * - ``bist_en``, ``bist_sel`` and the ``bist_a_*`` and ``bist_b_*`` inputs
     - ``eq_clk``
     - 2.9 / 0.0
     -
   * - ``bist_a_dout``, ``bist_b_dout``
     - ``eq_clk``
     -
     - 3.3 / 0.0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - 10.0 / 0.0
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 10.0 / 0.0
   * - ``eq_rst_n``
     - ``eq_clk``
     - 2.9 / 0.0
     -
   * - ``hresetn``
     - ``hclk``
     - 10.0 / 0.0
     -
   * - ``scan_in``
     - ``eq_clk``
     - 2.9 / 0.0
     -
   * - ``scan_out``
     - ``eq_clk``
     -
     - 3.3 / 0.0
   * - ``scan_en``, ``test_mode``
     - held at 0
     -
     -

In ``shift`` all inputs have 10.0 / 0.0 and all outputs 10.0 / 0.0 against
the 40 ns clock, the AHB ports and ``hresetn`` against ``hclk`` and all
others against ``eq_clk``. ``test_mode`` is held at 1 and ``scan_en`` is
timed as a data input.

The budgets are placed at the mean clock arrival. Each delay counts from the
clock edge as it reaches the block's registers, which is the edge at the
block's clock pin plus the mean insertion delay of the table in Clocks, and
not from the edge at the clock pin. A new ``smp_*`` value launched by an
``eq_clk`` edge must therefore reach its pin at most 2.9 ns after that edge
arrives at the block's registers, and not before it. An output is valid
3.3 ns before the next such edge and holds until that edge.

For the top, the block's registers behave as clock sinks with an insertion
delay of about 1.93 ns for ``eq_clk`` and 1.80 ns for ``hclk`` at the slow
corner, and 0.92 ns and 0.77 ns at the fast corner. A
top-level tree that balances its own registers to the block's registers
keeps the budgets as written. A tree that balances its registers to the
block's clock pin shifts each budget by the insertion delay. The inputs then
gain that much setup time and lose that much hold margin, and the outputs
lose setup time and gain hold margin. The hand-off Liberty models include
the insertion delay in their arcs, so top-level timing with them accounts
for it.

The port paths meet these budgets in both modes at all three corners in
the sign-off run of 737a4a3. The block's worst setup slack is +0.434 ns
(``func``, slow, the read data of a sample SRAM into its port register in
the sample buffer), on a path inside the block, and its worst hold slack
+0.085 ns (fast, both modes), on the input path from ``scan_in[5]`` to a
scan flop of a feedback lane. The worst input path keeps +0.557 ns of setup
(the release of ``eq_rst_n`` into the clock gate of the memory-test read
data, ``func``, slow) and +0.085 ns of hold (``scan_in[5]``, fast), and the
worst output path +1.33 ns of setup (``scan_out[1]``, slow) and +0.134 ns
of hold (``hrdata[27]``, fast). Release 1.1 kept +0.438 ns of
setup (the release of ``eq_rst_n``) and +0.087 ns of hold, and its worst
output path +1.10 ns and +0.138 ns.

Resets
------

Both resets are asserted asynchronously and released synchronously by the
chip's reset controller, ``eq_rst_n`` to ``eq_clk`` and ``hresetn`` to
``hclk``. The block has no reset synchronizer, so the release is timed as an
input with the budgets above. Recovery keeps +0.656 ns at the slow corner
and removal +0.419 ns at the fast corner in ``func`` and +0.190 ns in
``shift`` (sign-off run of 737a4a3, against +0.644 and +0.104 ns in release
1.1). A transfer in the first cycle after a release is accepted. ``hclk``
runs while ``hresetn`` is asserted, as the synchronous release needs: two
``hclk`` flops without reset carry the equalizer domain's reset state across
it (*MUTARE-DFE interface*, section AHB-Lite transfers).

A reset of one domain alone is allowed. The full table, with every bound, is
in *MUTARE-DFE interface*, section Resets.

==========================  ==========================  ==========================
while asserted and after    ``eq_rst_n`` alone          ``hresetn`` alone
==========================  ==========================  ==========================
samples, decisions          samples dropped, buffers    unaffected
                            and output FIFO emptied,
                            overflow bits cleared,
                            symbols in flight lost,
                            ``dec_valid`` low
channel state               every channel restarts      unaffected
                            from the reset record
AHB port                    configuration accesses      no transfer sampled,
                            OKAY, status accesses       ``hreadyout`` high
                            ERROR
register file               kept                        reset values
active configuration        reset values, then the      kept, and the equalizer
                            whole register file is      runs on with it until the
                            sent again and taken at     next write sends the
                            the next turn boundary      whole set
memory test port            ignored, BIST_EN low        unaffected
==========================  ==========================  ==========================

After ``eq_rst_n`` alone the resent configuration is active at the latest 20
``hclk`` cycles plus 556 ``eq_clk`` cycles after both resets have ended.
Functional operation after a scan test session starts with both resets
asserted.

Power
-----

Power is taken on the sustained workload (the testbench's ``workload`` run:
four 256-QAM channels at 6.952 Msym/s, 2,500 symbols each) at the typical
corner (1.20 V, 25 C) in ``func``, with ``eq_clk`` at 7.27 ns and ``hclk`` at
20 ns. The activity comes from simulating the routed netlist over the
whole run (382.3 us) without cell delays, so glitches are not counted, and
it annotates all 275,106 pins. Parasitics are extracted, and loads and
drivers are those of the constraints. The figures come from the sign-off
run of 737a4a3, and those of release 1.1 from its run at e002fdd.

==============================  ==========  ==========  ==========  ==========
by group                        1.2 (mW)    1.1 (mW)    by kind     1.2 (mW)
==============================  ==========  ==========  ==========  ==========
clock network                   8.91        12.35       internal    30.91
sequential                      23.85       28.94       switching   17.15
combinational                   15.03       14.81       leakage     0.08
SRAMs, sign-off's reading       0.35        3.64
total, sign-off's reading       48.13       59.74       total       48.13
SRAMs, edge by edge             3.01        3.64
total, edge by edge             50.80       59.74
==============================  ==========  ==========  ==========  ==========

Sign-off weighs every clock edge of an SRAM by the probability of the
condition in the SRAM's Liberty model, which holds MEN. In release 1.2 each
SRAM port clock is gated by its own MEN and rises only with MEN high, so
MEN is counted twice and the SRAMs read 0.35 mW, 2.66 mW low. Counted edge
by edge from the same model and activity (``make power-budget`` on the same
run), the six SRAMs take 3.01 mW and the block 50.80 mW, which is the
figure for the chip's power budget. On release 1.1's run, with free-running
SRAM clocks, both readings agree (3.64 mW). The energy of the run is 18.4
uJ in sign-off's reading and 19.4 uJ edge by edge, against 22.8 uJ in
release 1.1.

Against release 1.1 the block takes 8.94 mW less when the SRAMs are
counted edge by edge. The registers take 5.09 mW less and the clock tree
3.44 mW less, through the segmented record chain and the new clock gates,
and the SRAMs 0.63 mW less, since their port clocks no longer rise in idle
cycles. The combinational cells take 0.22 mW more. Their split between the
logic of synthesis and the cells added in layout, the power by unit and the
changes behind these figures are in the run record Power and area of
release 1.2. Leakage includes the decap cells' gate leakage.

Static IR drop
--------------

The specification allows a static drop of 3% per rail, and the block and the
chip share it, because their drops add. The block's drop is taken at the
power above (typical corner, 1.20 V, sign-off's reading) with each net fed
as an ideal supply over all of its TopMetal1 pin straps, in the sign-off run
of 737a4a3.

=======  ==========  ==========  ====================  ============================
rail     block (%)   block (mV)  worst point (um)      left to the chip
=======  ==========  ==========  ====================  ============================
``VDD``  0.0431      0.52        (320.98, 483.48)      2.9569%, 35.48 mV
``VSS``  0.0379      0.46        (543.03, 419.31)      2.9621%, 35.54 mV
=======  ==========  ==========  ====================  ============================

Release 1.1 dropped 0.067% on ``VDD`` and 0.044% on ``VSS``. The drop
was not analyzed with the SRAMs counted edge by edge, which adds 2.66 mW
to the power that it was taken at.

The chip's share counts to each point along each strap, since the block was
analyzed with the whole length of its straps at the supply. Dynamic drop and
current density were not judged.

Corners and SRAM models
-----------------------

Sign-off times the block at the slow, typical and fast corners, and the
hand-off models cover the slow and fast corners. The SRAMs use the kit's
``RM_IHPSG13_2P_256x32_c2_bm_bist`` Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - corner
     - standard cells
     - SRAM model
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``, 1.08 V, 125 C
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C``, 1.08 V, 125 C
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``, 1.32 V, -40 C
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``, 1.32 V, -55 C
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``, 1.20 V, 25 C
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``, 1.20 V, 25 C

Note that the kit has no fast SRAM model at -40 C, so the fast corner pairs
the standard cells at -40 C with the SRAM at -55 C. The typical corner gives
the power and the IR drop. The SRAMs are the kit's black boxes in DRC and
LVS, so their insides were checked by neither.

Memory test
-----------

The chip's memory-test controller owns all six SRAMs while ``bist_en`` is
high. The port is on ``eq_clk``. Requests on port A and port B are registered
once at the port and go to all six SRAMs alike, and ``bist_sel`` chooses the
SRAM whose read data returns (0 to 3 sample buffers, 4 and 5 context store,
6 and 7 return 0). The SRAM allows no access in the cycle before or after its
BIST_EN changes, and its timing model has no arc on BIST_EN, so the block
sequences the hand-over itself. Cycle e is the first with ``bist_en`` high at
the port, and cycle x the first with it low again.

=========  ================================================================
cycle      at the port
=========  ================================================================
e          samples presented from here on are dropped without overflow,
           and test requests are ignored until e+3
e+3        first cycle in which a test request is taken, and it reaches
           the SRAMs in e+4
x-1        last cycle in which a test request is taken, and it reaches the
           SRAMs in x
x          requests are ignored from here on
x+2        samples are accepted again, and each channel is set to restart
           from the reset record
x+3        functional accesses resume
=========  ================================================================

A read presented in cycle t shows on ``bist_a_dout`` or ``bist_b_dout`` in
cycle t+4, and ``bist_sel`` must be stable from t until then. ``bist_en``
must stay high for at least 4 cycles and then low for at least 4 cycles.
Decisions that enter the output FIFO up to cycle e+3 still leave. The cycle
view is in *MUTARE-DFE interface*, section Memory test.

Scan
----

The block has six scan chains from ``scan_in[n]`` to ``scan_out[n]``, with
10,946 scan flops and one lockup latch. Chain 0 starts with the ``hclk``
flops and joins its ``eq_clk`` flops through ``scan_lockup``
(``sg13g2_dllrq_1``), which is open while ``hclk`` is low. The lengths below
were counted along the scan inputs of the routed DEF of flow b18f667, and
are those of release 1.1 (flow 0d0d9f7).

=======  =======  ===================================================
chain    flops    content
=======  =======  ===================================================
0        1,825    482 ``hclk`` flops, ``scan_lockup``, 1,343 ``eq_clk``
                  flops
1        1,825    ``eq_clk`` flops
2 to 5   1,824    ``eq_clk`` flops, in each chain
=======  =======  ===================================================

A flop's value shows at ``scan_out[n]`` after the rising edge that shifts it
into the chain's last flop. The tester runs both clock ports at 25 MHz
(40 ns), in phase, and holds ``test_mode`` high for the whole session. The
tester's rules are in *MUTARE-DFE interface*, section Scan and test:

* ``test_mode`` is a static pin of a test session. It may change only while
  both clocks are stopped, at least one tester cycle from any edge of
  either. While it is high every clock gate is open and MEN and BIST_EN of
  every SRAM are low. Its transitions are never timed.
* ``scan_en`` is a data input of the tester and changes once per tester
  cycle. High shifts each chain by one flop, and low captures the
  functional inputs. ``shift`` times it with the budget of ``scan_in``, an
  input delay of 10.0 ns max and 0.0 ns min against the tester clock at the
  block's registers, so shift and capture cycles are both timed at the
  tester clock.
* In functional operation ``scan_en`` and ``test_mode`` are both low.

The ``shift`` mode keeps +18.30 ns of setup at the slow corner and +0.085 ns
of hold at the fast corner in the sign-off run of 737a4a3 (+17.71 and
+0.087 ns in release 1.1).

Spare cells
-----------

The block carries 468 spare cells for metal-only changes, in 52 clusters on
a grid of 13 columns by 4 rows over the core. They are part of the base
layers from release 1.2 on, so a later release can change the logic by
rewiring Metal1 to Metal5 and their vias, with every cell and its place
kept.

The grid divides the core into 13 x 4 equal fields of 268.65 x 218.30 um,
and each cluster belongs to the centre of its field. The layout fixes each
cluster's cells in the two free rows nearest that centre, after the power
grid and before global placement, so that the placer works around them.
Where a centre falls on an SRAM, its cluster sits in the nearest free rows
beside it: clusters 4_0, 5_0, 7_0 and 8_0 just above the context SRAMs,
6_0 at the top of the channel between them, and 0_3 to 4_3 and 8_3 to 12_3 just below
the sample SRAMs. In the routed layout of release 1.2 (flow b18f667), every point of the
cell rows outside the SRAMs lies within 244.0 um (Manhattan) of a
cluster's centre, the farthest being the south-east corner of the core.

Each cluster is named ``spare_<column>_<row>``, column 0 at the west and row
0 at the south, and holds the cells below as instances of that name with
the suffix given. Every input is held by the cluster's tie cells, and every
output is left open.

============  ==================  =======================  ==================
suffix        cell                inputs held              outputs
============  ==================  =======================  ==================
``_inv0``     ``sg13g2_inv_2``    A low                    Y open
``_inv1``     ``sg13g2_inv_2``    A high                   Y open
``_nand``     ``sg13g2_nand2_2``  A, B high                Y open
``_nor``      ``sg13g2_nor2_2``   A, B high                Y open
``_mux``      ``sg13g2_mux2_2``   A0, A1, S low            X open
``_buf``      ``sg13g2_buf_4``    A low                    X open
``_flop``     ``sg13g2_dfrbp_1``  D, CLK, RESET_B low      Q, Q_N open
``_tielo``    ``sg13g2_tielo``                             L_LO on
                                                           ``spare_<c>_<r>_low``,
                                                           8 pins
``_tiehi``    ``sg13g2_tiehi``                             L_HI on
                                                           ``spare_<c>_<r>_high``,
                                                           5 pins
============  ==================  =======================  ==================

The flop is a plain flop, not a scan flop, held in reset with its clock low,
so it never toggles. It is in no scan chain, since the stitching takes scan
flops only, and the six chains keep their lengths of release 1.1. The spare
cells are FIXED in the DEF and marked dont_touch, so that no repair or
buffering moves, sizes or removes them, and their supply pins are on
``VDD`` and ``VSS``. They add 7,171 um2 of cells. Without the tie cells
they are 364 logic cells, 0.58% of the 62,529 of synthesis.

Using a spare
~~~~~~~~~~~~~

A metal-only change takes the cluster nearest the logic that it changes
from the table below. In the routed database (``6_final.odb``), each input
that the change uses is disconnected from its tie net and connected to its
functional net, and the output is connected to its loads. The tie net keeps
its other pins. A flop that is used takes a leaf net of its clock's tree at
CLK, and its reset at RESET_B, which adds a load to that leaf, so its hold
must be timed again. A tie net that loses every load is kept with its tie
cell alone, so that no net of the layout is removed. The spare cells and tie nets that the change uses lose
their dont_touch mark first (``unset_dont_touch``), because the database
refuses to reconnect a pin of a dont_touch cell or net.

The change is then routed incrementally: ``global_route
-start_incremental``, the new connections, ``odb::dbWire_destroy`` on every
touched net, ``global_route -end_incremental`` and ``detailed_route``. No
cell is added, moved, resized or removed, and neither filling nor
legalization runs again, so that the base layers stay those of this
release. The sign-off command's frozen check with ``keep =
["base_layers"]`` against this release's layout shows that only metal
changed. ``make eco-trial`` (flow/eco_spare_trial.tcl) is these steps as a
scripted stage: on a copy of the layout stages it wires the buffer of
cluster 0_1 into the data input of ``u_ahb_regs.cfg_dd_thr[0]``, which
keeps the function, and ``make eco-trial-signoff`` checks the result. On
the release layout the changed block passed the frozen check (no cell
added, removed, resized or moved, 3 nets rerouted, pins, outline, contacts
and the TopMetal layers unchanged) and the other checks listed in run
record Metal-only change with a spare cell, a trial. The trial is not part
of the release.

Spares in use from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 wires 47 spare cells of nine clusters into the loss-of-lock
flags (``make eco1-layout``, map eco/loss_flags.map): every cluster of
columns 0 and 1, and the NOR of cluster 2_1. Channel c takes cluster c of
column 0 (previous-lock flop, its inverter, the set NOR, the clear NAND and
the multiplexer in front of ``hrdata[12+c]``) and cluster c of column 1
(the ``LOSS`` flop, the kept NAND and inverter, the combining NOR and the
next-value multiplexer). Cluster 0_1's NOR is the shared read select, so
channel 1's set NOR is cluster 1_1's and its combining NOR is cluster
2_1's. Six buffers carry the shared write and alive nets, two new ``hclk``
leaves and ``hresetn``. The new wires, from build/eco1/stage/change.txt of
the release 1.3 layout, in um:

==============================  =======  ==============================================
nets                            wire     between
==============================  =======  ==============================================
``eco1_write_status``           632      column 0 buffer to the four clear NANDs
``eco1_eq_alive``               644      column 1 buffer to the four next-value
                                         multiplexers
``eco1_status_read``            636      cluster 0_1's NOR to the four read
                                         multiplexers
``eco1_hclk_0``                 656      column 0 buffer to column 0's four flops
``eco1_hclk_1``                 650      column 1 buffer to column 1's four flops
``eco1_hresetn_0``              955      column 0 buffer to column 0's flops and to
                                         the column 1 buffer
``eco1_hresetn_1``              656      column 1 buffer to column 1's flops
set, clear and next value of a  270 to   from column 0 to column 1 and back
channel                         305
channel 1's set and kept, its   273 to   to and from cluster 2_1's NOR
combined value                  288
``eco1_hrdata_next[12+c]``      208 to   read multiplexer to ``hrdata[12+c]``
                                606
existing nets that gained       4,522    in all, the most on ``net12134``
loads                                    (``hwdata[15]``, +471) and ``net36876``
                                         (the domain's alive state, +194)
==============================  =======  ==============================================

The remaining spares are the 43 complete clusters, those of columns 3 to
12 and clusters 2_0, 2_2 and 2_3, and the cells that the change leaves in
the clusters it uses: cluster 2_1 without its NOR, both the inverter
``_inv1`` and the buffer of clusters 0_0 and 1_0, and ``_inv1`` of the
other six clusters of columns 0 and 1. Every point of the cell rows lies
within 887.0 um of a complete cluster, the farthest at x 10.1, y 336.4 um
at the west end (``make eco1-spares``), so a later change at the AHB
registers takes column 2, 540 to 670 um from them.

Cluster places
~~~~~~~~~~~~~~

The table is generated by ``make spare-table`` from the routed DEF of flow
b18f667, release 1.2 (``make layout``), and is not edited by hand. The
layout of flow 08d1d42, on which the spare cells were first built, gave the
same table. The centre and the
size are those of the box around the cluster's nine cells, in um from the
die's south-west corner. ``make check-spares`` checks the clusters in the
same DEF against the grid, the chain definition and the reach given above.

==========  ======  ===  =============  =============  ===========  =====
cluster     column  row  centre x (um)  centre y (um)  box (um)     cells
==========  ======  ===  =============  =============  ===========  =====
spare_0_0   0       0    144.48         120.96         23.0 x 7.6   9
spare_1_0   1       0    413.28         120.96         23.0 x 7.6   9
spare_2_0   2       0    681.60         120.96         23.0 x 7.6   9
spare_3_0   3       0    950.40         120.96         23.0 x 7.6   9
spare_4_0   4       0    1219.20        154.98         23.0 x 7.6   9
spare_5_0   5       0    1487.52        154.98         23.0 x 7.6   9
spare_6_0   6       0    1756.32        151.20         23.0 x 7.6   9
spare_7_0   7       0    2025.12        154.98         23.0 x 7.6   9
spare_8_0   8       0    2293.44        154.98         23.0 x 7.6   9
spare_9_0   9       0    2562.24        120.96         23.0 x 7.6   9
spare_10_0  10      0    2831.04        120.96         23.0 x 7.6   9
spare_11_0  11      0    3099.36        120.96         23.0 x 7.6   9
spare_12_0  12      0    3368.16        120.96         23.0 x 7.6   9
spare_0_1   0       1    144.48         340.20         23.0 x 7.6   9
spare_1_1   1       1    413.28         340.20         23.0 x 7.6   9
spare_2_1   2       1    681.60         340.20         23.0 x 7.6   9
spare_3_1   3       1    950.40         340.20         23.0 x 7.6   9
spare_4_1   4       1    1219.20        340.20         23.0 x 7.6   9
spare_5_1   5       1    1487.52        340.20         23.0 x 7.6   9
spare_6_1   6       1    1756.32        340.20         23.0 x 7.6   9
spare_7_1   7       1    2025.12        340.20         23.0 x 7.6   9
spare_8_1   8       1    2293.44        340.20         23.0 x 7.6   9
spare_9_1   9       1    2562.24        340.20         23.0 x 7.6   9
spare_10_1  10      1    2831.04        340.20         23.0 x 7.6   9
spare_11_1  11      1    3099.36        340.20         23.0 x 7.6   9
spare_12_1  12      1    3368.16        340.20         23.0 x 7.6   9
spare_0_2   0       2    144.48         555.66         23.0 x 7.6   9
spare_1_2   1       2    413.28         555.66         23.0 x 7.6   9
spare_2_2   2       2    681.60         555.66         23.0 x 7.6   9
spare_3_2   3       2    950.40         555.66         23.0 x 7.6   9
spare_4_2   4       2    1219.20        555.66         23.0 x 7.6   9
spare_5_2   5       2    1487.52        555.66         23.0 x 7.6   9
spare_6_2   6       2    1756.32        555.66         23.0 x 7.6   9
spare_7_2   7       2    2025.12        555.66         23.0 x 7.6   9
spare_8_2   8       2    2293.44        555.66         23.0 x 7.6   9
spare_9_2   9       2    2562.24        555.66         23.0 x 7.6   9
spare_10_2  10      2    2831.04        555.66         23.0 x 7.6   9
spare_11_2  11      2    3099.36        555.66         23.0 x 7.6   9
spare_12_2  12      2    3368.16        555.66         23.0 x 7.6   9
spare_0_3   0       3    144.48         740.88         23.0 x 7.6   9
spare_1_3   1       3    413.28         740.88         23.0 x 7.6   9
spare_2_3   2       3    681.60         740.88         23.0 x 7.6   9
spare_3_3   3       3    950.40         740.88         23.0 x 7.6   9
spare_4_3   4       3    1219.20        740.88         23.0 x 7.6   9
spare_5_3   5       3    1487.52        774.90         23.0 x 7.6   9
spare_6_3   6       3    1756.32        774.90         23.0 x 7.6   9
spare_7_3   7       3    2025.12        774.90         23.0 x 7.6   9
spare_8_3   8       3    2293.44        740.88         23.0 x 7.6   9
spare_9_3   9       3    2562.24        740.88         23.0 x 7.6   9
spare_10_3  10      3    2831.04        740.88         23.0 x 7.6   9
spare_11_3  11      3    3099.36        740.88         23.0 x 7.6   9
spare_12_3  12      3    3368.16        740.88         23.0 x 7.6   9
==========  ======  ===  =============  =============  ===========  =====

Antenna data at the pins
------------------------

The hand-off LEF gives every signal pin its antenna figures under the oxide
model ``OXIDE1``, summed from the kit's cell and SRAM LEFs over the cell pins
on the pin's net inside the block. Inputs carry the gate area they reach
(``ANTENNAGATEAREA``, 0 for the unread ``haddr[1:0]`` and ``htrans[0]``) on
the pin's own layer, so the top counts those gates as soon as its wire
reaches the pin. Outputs carry their driver's diffusion area
(``ANTENNADIFFAREA``). In the LEF of 0f5f81d, 242 inputs carry a gate
area and 116 outputs a diffusion area, from the views' checks. The release
1.2 layout needs no antenna diode (sign-off's antenna check of 737a4a3
found no net over the rules, and the routed DEF holds no diode), so no
input carries a diffusion area, and no diode was added at the pins for the
top's sake. The figures of 232 pins changed from release 1.1 (see Changes
in release 1.2). The figures were not tried in a top-level antenna check.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` from the
routed database and the constraints, and does not rerun the flow. Its checks
read the sign-off command's timing of the same layout. The LEF and the two
models are also committed in views/, and the sign-off command's rebuilt check
holds them to each new build. The run record Hand-off views gives the checks
and their results.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - view
     - content
   * - ``mutare_dfe.lef``
     - abstract with the outline, the 358 signal pins with their antenna
       figures, ``VDD`` and ``VSS`` on TopMetal1, and Metal1 to TopMetal1
       blocked over the block
   * - ``mutare_dfe_slow.lib``, ``mutare_dfe_fast.lib``
     - timing models at the slow corner (maximum wire capacitance) and the
       fast corner (minimum), each written with only its corner loaded, from
       the ``func`` constraints without driving cells; the setup and hold
       arcs include the constraints' 5% derate and the clock-to-output arcs
       none, and the arcs include the block's clock insertion delay where the
       top propagates its clocks
   * - ``mutare_dfe_slow.spef``, ``mutare_dfe_fast.spef``
     - extracted parasitics of each corner, with the corner's capacitance
       factor (1.12 and 0.88) as the SPEF's capacitance unit
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode in plain SDC, every port budget tied to
       a register clock pin of the block
   * - ``mutare_dfe.gds``
     - the layout of the same run
   * - ``mutare_dfe.v``
     - routed netlist with every instance of the layout (logic cells, SRAMs,
       decap and fill cells, and any antenna diodes) and signal pins only,
       for timing
   * - ``mutare_dfe.cdl``
     - the same instances as calls of the kit's cell and SRAM CDL
       subcircuits, with ``VDD`` and ``VSS`` connected, for a chip-level LVS

The Verilog netlist links with the kit's Liberty and the SRAM models of one
corner alone, since the kit's Liberty has cells for the fill, decap and
antenna cells (the fill and decap cells without pins), and it reads with
either SPEF without a warning. It carries no supply pins, which the kit's
Liberty does not define. The CDL netlist gives the supplies, with each
SRAM's ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``. For
release 1.2 both hold 202,067 instances, as the routed DEF of flow b18f667
does: 79,337 cells without fill and decap (468 spare cells among them), 6
SRAMs, 86,397 decap cells and 36,327 fill cells. Release 1.1 had 198,387
instances, 77,479 of them cells, 87,087 decap and 33,815 fill cells.

Every setup, hold and clock-to-output arc of every port bit of each model
was compared with a flat timing of the routed netlist on the same corner's
SPEF, under the same clocks, drivers, loads and derates, and agrees within
3.6 ps at the slow corner and 2.7 ps at the fast one over 704 arcs a corner
(release 1.2, the views' checks of ``make views`` committed at 0f5f81d).
Release 1.1 agreed within 6 ps and 3 ps. The sign-off run of 737a4a3
found the committed LEF and models equal to those that ``make views`` built
again (rebuilt check).
The models cover the ``func`` mode only.

Release 1.4
-----------

Release 1.4 is a faster grade of the same block on one new layout, which
is signed off both with ``eq_clk`` at 137.5 MHz and at 150 MHz. A chip can
take it at 137.5 MHz in place of release 1.3, or at 150 MHz. The outline
and die area, the pins in their places, the SRAM sites, the supply pins,
the scan ports and the function of release 1.3, ``LOSS`` included, stay as
they are. The release is not yet made. Its measured figures (timing,
clocks, models, power, IR drop, cell counts and chain lengths) will be given
here from its own sign-off runs and views; those of the layout on main so far
are in its run records.

Grades
~~~~~~

The two grades differ only in the period of ``eq_clk`` in ``func``. The
functional constraints of each grade set that period and bound the clock
crossings to it, and every other line is the same: ``hclk`` at 20 ns, the
0.22 ns setup and 0.05 ns hold uncertainty, the 5% derate, the drivers and
loads, and every port budget in nanoseconds. The ``shift`` constraints are
one set for both grades, with both clocks at 40 ns. The hand-off views will
carry the functional constraints of each grade.

==============================================  ==================  ==================
figure                                          137.5 MHz grade     150 MHz grade
==============================================  ==================  ==================
``eq_clk`` in ``func``                          7.27 ns             6.666 ns
bound on the clock crossings in ``func``        7.27 ns             6.666 ns
``hclk`` in ``func``                            20 ns               20 ns
both clocks in ``shift``                        40 ns               40 ns
block's part of a sample input path             4.15 ns             3.55 ns
block's part of a decision output path          3.75 ns             3.15 ns
sustained rate, every buffer backlogged         31.65 Msym/s        34.54 Msym/s
shortest loss of lock always recorded           164 ns, 23 cycles   160 ns, 25 cycles
==============================================  ==================  ==================

The block's part of a path is the period less the budget (2.9 ns for a
sample, 3.3 ns for a decision) and the 0.22 ns uncertainty, counted from
the clock at the block's registers as in Port budgets. The chip keeps its
own part of every budget at both grades, and at 150 MHz the block's part of
each ``eq_clk`` port path is 0.604 ns shorter. The ``hclk`` ports and the
whole ``shift`` mode do not change.

Changes against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout. Release 1.3 was a change of Metal1 to Metal5 and their vias on
release 1.2's base layers. Release 1.4 is a new layout, so every layer of
the block changes, and the chip takes its GDS, LEF, netlists and models
whole. The pins keep the places, edges, layers and shapes of release 1.2,
and the release compares its LEF pin shapes with release 1.2's. Their
antenna figures will be given from the release's LEF.

Models and clocks. The slow and fast models are rebuilt from the new
layout, and a chip timed with the models of release 1.3 must be timed again
with those of release 1.4. The arcs, and the earliest and latest clock
paths of ``eq_clk`` and ``hclk``, will be given from the release's views
with their change against release 1.3. The clock tree reaches the SRAMs'
clock pins about 0.3 ns ahead of the other registers, and the reset nets
become planned trees, so the earliest ``eq_clk`` clock path and the
``eq_rst_n`` arcs are the ones expected to move most. In the layout on main
so far, ``hresetn``'s release reaches its farthest flop through 40 buffers,
and its setup arc at the slow corner reads 5.93 ns, inside its 10 ns budget
(runs/hresetn_release.rst). The mean insertion delays that place the port
budgets (see Clocks) will be given for the new layout.

Loss of lock. ``LOSS`` is part of the RTL from release 1.4, with the
registers and read data of release 1.3, and the port behaviour is that of
*MUTARE-DFE interface*, section Loss of lock, at either grade. Its logic is
synthesized and placed with the AHB registers, where release 1.3 wired it on
spare cells of the two western columns. The AHB input arcs that grew with
that wiring (see Changes in release 1.3) will therefore be given again from
the release's models. The eight flops are scan flops in chain 0, so a
capture no longer loads unknown values into ``hrdata[15:12]``, and they are
clocked and reset as in release 1.3.

Equalizer reset on the AHB side. ``eq_rst_n`` clears one ``hclk`` flop
(``u_config_sync.eq_running``), and the reset state reaches the AHB logic
only through two ``hclk`` flops behind it, on its assertion as on its
release. Status accesses sampled at the first three ``hclk`` edges after
``eq_rst_n`` falls may get either legal response, and get ERROR from the
fourth at the latest (*MUTARE-DFE interface*, section AHB-Lite transfers).
The recovery of that flop from ``eq_rst_n`` is timed against the one-period
bound between the clocks, as a crossing.

Spare cells. The 52 clusters are placed by the same grid on the same
floorplan, and each is complete again, because the function that release
1.3 wired on them is in the RTL. The cluster table of Spare cells will be
generated again from the release's layout. Each cluster's flop is now a
scan flop (``sg13g2_sdfrbp_1``) stitched into a chain, with its data input
tied low and its reset input tied high, and it takes its clock from
``spare_clock_gate``, a clock gate on ``eq_clk`` that ``test_mode`` and
``bist_en`` open, so it shifts in scan and captures 0. A metal-only change
that uses such a flop connects its data input, and its clock or reset only
where the new function needs another, and leaves its scan connections, so
the flop stays in full scan and the chains keep their lengths.

Scan. The chains stay six, equal within one flop. With the eight flops of
``LOSS`` and the 52 spare flops the block holds 11,006 flops before any
register that timing at 150 MHz adds, which gives two chains of 1,835 and
four of 1,834, with 490 ``hclk`` flops at the head of chain 0. The lengths
of the release will be counted from its routed DEF.

Power. The goals at 150 MHz on the workload are at most 57.6 mW with the
SRAM clock edges counted one by one and at most 54.6 mW in sign-off's
reading, about 4% above release 1.2's figures scaled to 150 MHz (55.42 and
52.51 mW). The release's figures at both grades, and the static IR drop at
the 150 MHz power, will be given from its sign-off runs.

Not checked
-----------

* The sign-off runs check DRC with the kit's release rule set. The extra
  rules passed in drc-only runs on the release 1.1 and 1.2 layouts (run
  record Sign-off) and were not run on the release 1.3 layout.
  The density rules were not run, because the block carries no metal fill,
  so the chip's fill and density check must cover the block's area.
* The SRAMs are the kit's black boxes in DRC and LVS.
* The hand-off models were compared with a flat timing on the views' own
  SPEF, not with the sign-off command's timing arc by arc. The CDL netlist
  was not run in an LVS.
* The project's scan checks simulate shifting and eight capture patterns
  with ``test_mode`` high. The captures through the SRAMs' read data are
  masked, and the simulation carries no delays, so capture timing rests on
  sign-off's ``shift`` mode (run record Scan chains).
* The block has about twice the 32,000 cells that the requirements
  estimate, 62,529 logic cells in the synthesis of release 1.2 against
  about 62,000 as the specification now plans them (design review R7).
  This changes nothing at the ports.
* Sign-off's power and IR drop take the SRAMs at 0.35 mW, where counting
  their clock edges one by one gives 3.01 mW (see Power). The IR drop was
  not analyzed at the higher figure.
* The wire and pin capacitance of the Decoupling section were not measured
  again on release 1.2.
* Release 1.3 is the first change of function made on the spare cells.
  The directed test of its flags drives every set cause through the ports,
  but holds lock low for its 23-cycle dips by forcing the lock bits of the
  status snapshot, since no port sequence gives a dip of an exact length.
  A refused clearing write during equalizer reset cannot be seen to have
  no effect, because the flags are 0 throughout that reset.
* Seven mutants of the testbench's mutation check survive in the sign-off
  run of 737a4a3, against five in release 1.1. The five of release 1.1 are
  not visible at the ports in functional operation (run record Sign-off,
  section Mutant survivors). The two new ones, the port B clock enable of
  the second context SRAM stuck at 1 and ``u_context_store.shifting`` stuck
  at 1 in the staging's window, were not analyzed for these notes.
