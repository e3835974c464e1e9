Timing repair after placement
=============================

Setup repair now ends the placement step, so the clock tree starts from the
repaired placement and the placed database that CI checks is the repaired one
(flow b1815e3, RTL e96b6c7). Hold waits for the tree.

Reset net
---------

The earlier placement missed only eq_rst_n recovery checks, and one round of
repair left -0.018 ns. The cause was the shape of the reset net. Global
placement and the slew repair that follows it had built eq_rst_n as one spine
from the east edge to the west end, with a buffer every 100 to 150 um and the
loads tapped off on the way, so that the far registers sat 31 buffers deep:

::

    d0  load_slew23191 sg13g2_buf_8  at 3496.32 483.84
    d2  input11919     sg13g2_buf_8  at 3225.60 483.84
    d8  load_slew23900 sg13g2_buf_4  at 2609.28 476.28
    d12 rebuffer19367  sg13g2_buf_1  at 2247.36 476.28
    ...
    eq_rst_n depth 31 nets 4 sinks 21

hresetn was a chain of 17 buffers across the die with its 309 loads at the
west end. Ahead of the slew repair, the flow now takes both nets down to
their true loads and builds a tree by place: loads are halved along the
longer side of their box until each group holds eight, a buffer sits at the
centre of each group, and the buffers are grouped again in the same way.
eq_rst_n gets 104 buffers in three levels, hresetn 44 in two, and the slew
repair then only adds repeaters on the upper wires. No timing exception was
added.

========================================  ========  =========  ==========  =========
placement                                 WNS (ns)  TNS (ns)   eq_rst_n    area (um2)
========================================  ========  =========  ==========  =========
spine, no repair (flow a89539e)           -1.388    -419.25    31 deep     1,833,386
spine, one round of repair                -0.018    -0.18      --          1,840,725
tree, repair in the flow                  +0.37     0.00       3 levels    1,848,384
========================================  ========  =========  ==========  =========

After the tree the worst recovery check of eq_rst_n is +0.58 ns before repair,
and the worst paths are the enables of the feedback lanes' clock gates
(-1.46 ns before repair). Equivalence, the early sign-off and the floorplan
check pass on this placement.
