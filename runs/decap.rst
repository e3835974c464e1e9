Decoupling capacitance
======================

Up to release 1.0 the rows were closed with fill cells alone, after
detailed routing, because decap cells were held to break the Metal1 spacing
rule M1.b. That reason was never shown on this block: no run record holds a
DRC marker for it.

The platform's own fill list was run to find the marker. The routed
database of release 1.0 (flow 733f1c4, RTL 8b504db) was filled after
routing with ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_decap_4`` and
``sg13g2_decap_8``, which placed 72,594 and 13,412 decap cells, and the
layout was checked twice:

========================================  ================  ===============
check                                     rules             markers
========================================  ================  ===============
sign-off command, ``--only drc``          release rule set  0 (front, back
                                          (front, back,     and wells
                                          wells decks)      reports empty)
kit's DRC script, Metal1 table            M1.a, M1.b,       0
                                          M1.e, M1.f,
                                          M1.g, M1.i
========================================  ================  ===============

::

    PASS  drc          3 of 3 items passed, 1315 s
    KLayout DRC Check Passed: No DRC violations detected in the layout.

So no decap cell of the kit breaks a rule on this block, and there is no
marker to quote. Decap cells are now placed anyway ahead of the router
(``flow/decap.tcl``, run before detailed routing), which then routes with
them in place instead of putting them into gaps between finished wires.
Gaps of one to three sites take ``sg13g2_fill_1`` and ``sg13g2_fill_2`` in
the same step, since the placer must fill every gap, and the fill step after
routing has nothing left to fill.

Capacitance
-----------

The kit gives no capacitance for its decap cells, so it was simulated
(``scripts/decap_capacitance.py``: an AC analysis at 1 MHz between VDD and
VSS of the cells' transistor netlists, typical models, 1.2 V):

==================  ===============  =========
cell                gate area        C
==================  ===============  =========
``sg13g2_decap_4``  1.42 um2         17.9 fF
``sg13g2_decap_8``  2.84 um2         35.5 fF
==================  ===============  =========

On the release 1.0.1 layout (flow f56e1c5) the free row space holds 70,993
``sg13g2_decap_8`` and 13,406 ``sg13g2_decap_4`` cells, 2,757.6 pF between
VDD and VSS. Gaps of one and two sites hold 17,840 ``sg13g2_fill_1`` and
15,431 ``sg13g2_fill_2``. The router finished with 0 violations, and the
DRC and LVS results are in the record of the closing runs (run record
Sign-off).

The rest of the block's capacitance between the supplies was estimated by
``flow/report_supply_capacitance.tcl``, which extracts the routed layout
with the kit's rules at nominal capacitance and sums every signal net's
wire and pin capacitance at the typical corner:

==========================================  ==========
part                                        C (pF)
==========================================  ==========
decap cells, added                          2,757.6
signal wires, 81,619 nets                   834.8
input pins of the cells and SRAMs           678.4
==========================================  ==========

A net that holds its state in a cycle couples its wire and pins to one of
the supplies and so adds to the decoupling. On the workload the switching
power of 18.7 mW at 137.5 MHz and 1.2 V (sign-off run of release 1.0.1)
corresponds to about 94 pF charged per cycle, so most of the 1.5 nF of net
capacitance serves as decoupling as well. The SRAMs' own capacitance and
the wells' junction capacitance are not counted, since the kit's views give
neither.
