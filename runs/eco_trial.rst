Metal-only change with a spare cell, a trial
============================================

Release 1.2 carries 52 clusters of spare cells so that a later release can
change the logic by rewiring the metal layers alone (doc/integration.rst,
Spare cells). This record is a trial of that path on the release layout,
before any change is needed: one spare cell was wired in by a scripted stage
on the routed database, the changed layout was made into a GDS, its base
layers were compared with the release's, and the sign-off command checked
it. The change is not part of any release; the release layout is unchanged.

The trial was run on 2026-12-21 on the working build of 7c3249f, whose
routed DEF and netlist are byte for byte those of the clean build of the
same commit that passed ``make signoff`` and the release run (run record
Sign-off, section Release 1.2 again on a replaced machine). ``make
eco-trial`` made the change with the stage and final steps as committed
at 1e996e3; the target then still ended in a base-layer script of its own,
dropped before that commit (below). ``make eco-trial-signoff`` of 1e996e3
checked the changed layout.

The change
----------

``flow/eco_spare_trial.tcl`` puts the buffer of cluster 0_1
(``spare_0_1_buf``, ``sg13g2_buf_4`` at x 147.84, y 340.20 um) into the
data input of the AHB configuration register ``u_ahb_regs.cfg_dd_thr[0]``
(x 59.52, y 434.70 um, on ``hclk``). A buffer keeps the function, so the
equivalence check still applies to the changed netlist. The stage:

* reads the routed and filled database of the release (6_1_fill.odb) into
  a copy of the layout stages;
* starts incremental global routing;
* lifts dont_touch from the spare and its cluster's tie net, takes the
  buffer's input off the tie net (``spare_0_1_low``, which keeps its other
  seven loads) and onto the register's data net, and moves the register's
  input to a new net from the buffer's output;
* destroys the wires of the three nets it touched, ends the incremental
  global routing and runs the detailed router;
* fails if any cell was added, removed or moved, or if any net of two pins
  or more is left without wire, and writes the database in place of the
  copy's 6_1_fill.odb, from which the flow's final stage and GDS merge
  make the changed layout.

::

    spare spare_0_1_buf at 147.84 340.2 um
    sink u_ahb_regs.cfg_dd_thr\[0\]$_DFFE_PN0P_/D at 59.52 434.7 um
    net _020592_: 2 pins, wire before 2.585 um
    net spare_0_1_low: 8 pins, wire before 34.345 um
    net eco_spare_0_1_buf: 2 pins, wire before 0.0 um
    net _020592_: wire after 181.8 um
    net spare_0_1_low: wire after 29.545 um
    net eco_spare_0_1_buf: wire after 181.765 um
    cells moved or removed: 0, cells added: 0, nets without wire: 0

The router ended with 0 violations, and the stage took 6 seconds on 8
threads; the final stage and the GDS merge took about half a minute.

Sign-off of the changed layout
------------------------------

``make eco-trial-signoff`` runs the sign-off command with the release
configuration, the DEF and GDS replaced by the changed ones and a
``[frozen]`` table added (written into the build, not committed), on the
checks that a metal-only change touches. The frozen check starts from the
routed DEF of the release and keeps its base layers (the same cells in the
same places, fill included), pins and outline, and the layers Cont,
TopVia1, TopMetal1, TopVia2 and TopMetal2 (the contacts and the supply
layers above Metal5); Metal1 to Metal5 and Via1 to Via4 may change.

In 40 minutes on 8 threads every check run passed:

::

    PASS  antenna      1 of 1 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 239 s
    PASS  slack        42 of 42 items passed, 246 s
    PASS  corners      12 of 12 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 504 s
    PASS  frozen       8 of 8 items passed, 509 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
            pass layer/Cont, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
    PASS  lvs          10 of 10 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 1682 s
    PASS  routing      6 of 6 items passed, 2366 s
    SIGNOFF PARTIAL eco_trial (not signed off): 11 passed; not run: lock, design, bench, ...

(the frozen items are shortened here to one line for the five layers). The
frozen check's figures: 0 cells added, removed, resized or moved, 3 nets
rerouted. The block's worst slacks equal the release's: setup +0.434 ns at
the slow corner and hold +0.085 ns at the fast corner, and the wire grew
from 6,018,674 to 6,019,029 um. An earlier run of the same checks without
the frozen table gave the same results on the other ten.

A first form of the trial compared the base layers with a script of its
own; the sign-off command's frozen check makes that comparison, so the
script was dropped before the trial was committed. With ``via`` in its
layer list, as a first reading of the setting suggested, the frozen check
failed with ``the layers are Cont, Metal1, ...``, and with Metal1 to Metal5
in the list it failed on each of the changed nets' new and removed vias
(``layer/Metal1: 2 changes``), as a list of layers that must not change
should.

Timing of the changed path, from the command's reports against those of the
release run:

=============================================  ============  ============
``u_ahb_regs.cfg_dd_thr[0]`` data input, func  release       changed
=============================================  ============  ============
setup, slow corner (from ``hwdata[0]``)        +7.996 ns     +7.575 ns
hold, slow corner                              +0.846 ns     +1.190 ns
setup, fast corner                             +9.096 ns     +8.944 ns
hold, fast corner                              +0.305 ns     +0.427 ns
=============================================  ============  ============

The buffer and its 364 um of new wire add 0.42 ns at the slow corner, on a
path of the 20 ns ``hclk``.

What the trial does not show
----------------------------

The change is a buffer, so it changes no function; a real change would
come from changed RTL, with its registers' fan-in cones rebuilt from
spares, and would need the equivalence check against the new RTL and the
bench. Only one spare of one cluster was used, in the west of the block
where routing is light; the dense tiles south of sample buffer RAM 1 were
not tried. The sign-off checks were limited to those listed; the workload
simulation, power, IR drop, the mutation check and the record were not run
on the changed layout. The spare check (``make check-spares
SPARES_DEF=build/flow/eco/final/mutare_dfe.def``) fails on the changed DEF,
as it should for a used spare: ``every spare input is held by a tie cell;
not: ['spare_0_1_buf/A']`` and ``every spare output is open; connected:
['spare_0_1_buf/X']``, with its other ten items passing.
