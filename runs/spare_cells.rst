Spare cells
===========

Release 1.2 places spare cells for the metal-only change that is to follow
it. The layout of flow 08d1d42 on RTL 8b504db carries 468 spare cells in 52
clusters of nine, on a grid of 13 columns by 4 rows over the core
(*MUTARE-DFE integration*, section Spare cells). It is compared here with
the release 1.1 layout of flow 0d0d9f7, whose figures come from the
sign-off run of ``make signoff`` at e002fdd.

Insertion
---------

``flow/spare_cells.tcl`` runs after the power grid (``POST_PDN_TCL``), so
that the clusters are fixed before the first global placement and the
anchors, the scan stitching and every repair find them in place. The
stitching takes only scan flops, so the plain spare flops stay out of the
chains without a change to it. Each spare flop has its clock pin tied low,
which ``check_setup`` reports as an unclocked register. The placement check
of the flow now lets the spare flops alone be unclocked. With one scan
flop's clock pin disconnected in a copy of the floorplan database it still
failed.

The first layout with spares named each tie net as its tie cell. Sign-off's
structure check could then not read the routed Verilog (a cell and a signal
of one name), so the nets were renamed ``spare_<column>_<row>_low`` and
``_high`` and the layout was run again. Every figure below is from that
second layout.

Checks
------

``make check-spares`` on the routed DEF found all 52 clusters with their
nine cells, FIXED and each within a box of 23.0 x 7.6 um, none in the chain
definition, every input on a tie net and every output open, the low tie
nets at 8 pins and the high ones at 5. Of 259,296 sample points on the cell
rows outside the SRAMs, the farthest from a cluster's centre lies 244.0 um
away (Manhattan), at the south-east corner of the core. The check failed
with the cells of cluster 6_1 deleted from a copy of the placed DEF (51 of
52 clusters), with cluster 12_0 deleted (also a point 463.3 um from the
nearest cluster) and with a spare flop added to the chain definition.

The equivalence of the placed netlist with the RTL (``make equiv-placed``)
passed with the spares in, and needed no change to its set-up: it compares
registers freely, and a flop whose output reaches nothing is no compare
point. The floorplan and chain checks (``make check-floorplan``) passed
with 10,946 scan flops, 52 spare flops and no other plain flop, and failed
on a copy of the placed DEF with 211 of the AHB slave's flops made plain.
The chains kept their lengths of release 1.1, 1,825, 1,825 and four of
1,824 flops, and ``make check-scan`` passed the shift simulation and the
capture of eight patterns on the routed netlist (83,984 of 87,568 bits
compared, 3,584 masked, as in release 1.1).

Sign-off
--------

Two runs of ``signoff run ... --only`` on the routed layout, at 4 jobs
each and side by side, ended in SIGNOFF PARTIAL with every check that they
ran passed. The first passed design, structure, placement, antenna, grid,
macros, routing, corners, parasitics, constrained, clocks, slack and
electrical (13 checks, 47 minutes). The second passed lvs (10 of 10 items,
48 minutes) and drc with the release rule set (3 of 3 items, 42 minutes),
with the SRAMs as the kit's black boxes as before. An early run on the
placed DEF passed lock, exceptions, constrained and sdc, so the tied clock
pins of the spare flops count as no unclocked register there either. The
spares needed no entry in the sign-off configuration. A third run passed
equiv (the final netlist against synthesis, 6 of 6 items) and crossings
(8 of 8 items), so the spare flops need no entry there either, and a
fourth passed rtl (7 of 7 items, 9 minutes), where 412 of 34,793 compare
points rest on 20,000 random cycles (408 at release 1.1), the derotator's,
error unit's and phase loop's product registers among them.

===============================  ============  ============
figure                           release 1.1   spare cells
===============================  ============  ============
setup, slow corner (ns)          +0.438        +0.534
hold, fast corner (ns)           +0.087        +0.070
shift setup, slow corner (ns)    +17.71        +17.21
placed cells                     77,479        78,368
cell area (um2)                  1,321,447     1,333,067
utilization of the core          62.3%         62.7%
instances named ``hold*``        1,325         988
decap cells                      87,087        86,039
===============================  ============  ============

The worst setup end moved from FF lane 2's clock gate to the decision
FIFO's reset pins, both on the release of ``eq_rst_n``, and the worst fast hold end is a scan
input in both. The spare cells take 7,171 um2, 0.5% of the cell area, so
the differences are those of another placement rather than of the spares'
load, which is none.

Not checked
-----------

The sign-off command's gatesim, power and IR checks were not run on this
layout, nor a whole run, and the hand-off views were not rebuilt, so
the committed views are still those of release 1.1. No metal-only change was tried on the
spares, so their use rests on the steps in the integration notes.
