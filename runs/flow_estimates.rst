Flow estimates and sign-off
===========================

The flow estimates the wires of each stage with the platform's RC values,
which flow/layer_rc.tcl scales per corner to the capacitance that sign-off
extracts with (1.12 at the slow corner, 0.88 at the fast one). The platform
gives every via 2 ohm (Via1 to Via4), 0.4 ohm (TopVia1) and 0.22 ohm
(TopVia2), a tenth of the technology LEF's 20, 4.0 and 2.2 ohm, with which
sign-off extracts. Since flow 900283f, flow/layer_rc.tcl reads the cut
resistances from the technology LEF and sets them on every via after the
platform's values, for both corners. The database keeps whatever the last
stage set, so the values come from the file, not from the database.

Same layout, both settings
--------------------------

``flow/report_estimates.tcl`` times a stage's database at both corners
under the functional constraints (``constraints/func.sdc``, propagated
clocks) with the flow's global-route estimate. On the global-routed
database of release 1.0 (flow 733f1c4, RTL 8b504db), the estimate with the
platform's via values and with the LEF's compares with sign-off's
extraction of the routed layout (the whole sign-off run of that layout) as
follows. Slacks are in ns.

==================  =====================  =====================  ==========
corner, check       estimate, platform     estimate, LEF vias     sign-off
                    vias (before)          (after)
==================  =====================  =====================  ==========
slow, setup         +0.629                 +0.587                 +0.436
slow, hold          +0.394                 +0.383                 +0.234
fast, setup         +2.731                 +2.668                 +2.733
fast, hold          +0.132                 +0.124                 +0.060
==================  =====================  =====================  ==========

The vias take 42 ps off the slow setup estimate and about 10 ps off hold.
The estimate still reads the slow setup 0.15 ns better than sign-off on the
same layout. That part does not come from the vias, and it was not traced
further: the global routes are shorter than the detailed ones, and the
estimate has no coupling capacitance.

Release 1.0.1 layout
--------------------

The layout of release 1.0.1 (flow f56e1c5: LEF vias in every stage's
estimate, decap ahead of detailed routing, input and clock pin buffers, and
setup repair to a 0.2 ns margin) compares so, with sign-off's figures from a
run of its parasitics, slack and electrical checks on the routed layout.

==================  =======================  ==========  ==========
corner, check       estimate at global       sign-off    difference
                    route, LEF vias
==================  =======================  ==========  ==========
slow, setup         +0.375                   +0.356      +0.019
slow, hold          +0.427                   +0.235      +0.192
fast, setup         +2.573                   +2.704      -0.131
fast, hold          +0.138                   +0.065      +0.073
==================  =======================  ==========  ==========

The worst slow setup paths differ. At global route it is the release of
``eq_rst_n`` into its hclk synchronizer, which must arrive within one eq_clk
period. In sign-off it is an SRAM read into the sample buffer's pin
registers, and the release of ``eq_rst_n`` keeps +0.711 ns there. Across the five layouts built for this
release the estimate read the slow setup slack between 0.20 ns worse and
0.18 ns better than sign-off, so setup repair now works to a margin of
0.2 ns at every stage (``SETUP_REPAIR_MARGIN``). Hold keeps the flow's
margin of 0.1 ns, which left +0.065 ns in sign-off at the fast corner.

The flow's final report, which extracts the routed layout at nominal
capacitance, read the worst setup slack as +0.53 ns on the release 1.0
layout (sign-off +0.436 ns) and +0.49 ns on the release 1.0.1 layout
(sign-off +0.356 ns). It does not apply the slow corner's 12% of extra
capacitance.
