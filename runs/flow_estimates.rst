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

New layout
----------

The layout of flow 4ca9de0 (LEF vias in every stage's estimate, and decap
cells ahead of detailed routing) compares so, with sign-off's figures from
a run of its parasitics, slack and electrical checks on the routed layout.

==================  =======================  ==========  ==========
corner, check       estimate at global       sign-off    difference
                    route, LEF vias
==================  =======================  ==========  ==========
slow, setup         +0.766                   +0.587      +0.179
slow, hold          +0.408                   +0.284      +0.124
fast, setup         +2.788                   +2.791      -0.003
fast, hold          +0.112                   +0.090      +0.022
==================  =======================  ==========  ==========

The flow's final report, which extracts the routed layout at nominal
capacitance, reads the worst setup slack as +0.53 ns on the release 1.0
layout and +0.69 ns on the new one, about 0.1 ns above sign-off in both,
which is the slow corner's 12% of extra capacitance that the final report
does not apply.

With the LEF's vias in every stage, repair worked against slightly slower
wires and the new layout closed with +0.587 ns of setup slack and +0.090 ns
of hold slack in sign-off, against +0.436 and +0.060 ns before. The decap
cells hold no signal pin, though the router now works around them. The whole
sign-off runs of the new layout are in the record of the closing runs of
release 1.0.1 (run record Sign-off).
