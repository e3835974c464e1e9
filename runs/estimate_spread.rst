Estimate against sign-off
=========================

Setup repair works to a margin of 0.2 ns and hold repair to 0.1 ns, because
the flow's global-route estimate read the slow setup slack between 0.20 ns
worse and 0.18 ns better than sign-off on five layouts, and the fast hold
64 to 73 ps better (run record Flow estimates and sign-off). This record
traces that spread path by path and sets out the fix. The layouts are the
five of the run record Pin buffers and the release 1.0.1 layout: release
1.0, the input buffers with the tree ports at their pins ("tree ports at
pins"), the input buffers without the setup margin ("no margin"), the
setup margin of 0.2 ns ("margin 0.2 ns") and release 1.0.1. Each was timed
by ``make estimates`` on its global-routed database and compared with a
sign-off run of its parasitics, slack and electrical checks (the whole run
at ca1d5d0 for release 1.0.1).
Slacks are in ns, under the functional constraints. Sign-off's figures are
those of the functional mode, so the hold of the layout with the tree ports
at their pins reads +0.078 here against +0.065 over both modes.

Method
------

The comparison takes the 200 worst ends of each check in sign-off's own
slack list and times the same ends in three sessions: the flow's estimate
on ``5_1_grt.odb``, the same timer on ``6_final.odb`` with sign-off's SPEF
files, and sign-off itself. Each path's slack difference is split by the
full clock-expanded reports into launch and capture clock latency, clock
reconvergence, the register's or SRAM's clock-to-output delay, the cell
and wire delays of the data path, and the library's setup or hold time. The
parts add up to the slack difference within 0.6 ps.

The estimate's timer set-up is not a cause. With sign-off's SPEF files the
flow's two-corner session, which reads ``constraints/func.sdc`` with its 5%
derates on cells and wires, reads the 200 ends of each check within 19 ps
of sign-off's single-corner sessions at slow setup, 34 ps at slow hold and
17 ps at fast hold, and within 13 ps at fast setup but for one path at
78 ps. Nothing changes between ``5_1_grt.odb`` and ``6_final.odb`` that the timing
sees: the estimate reads all 38 reported paths of release 1.0.1 alike on
both. Coupling costs sign-off a median of 0.116 ns of slow setup slack (up
to 0.301 ns) on the 200 paths, read by dropping the coupling capacitance
from its SPEF.

Causes
------

The estimate report printed the first path group's worst path, not the
design's. ``report_checks`` lists one path a group, and the first group is
the asynchronous one, so the recorded estimates were those of the
``eq_rst_n`` recovery and removal checks. On release 1.0.1 the report read
+0.375 ns for slow setup and +0.138 ns for fast hold, where the worst paths
of the estimate were +0.283 ns (``u_derotator.im_cosine_high[22]``) and
+0.100 ns (the output ``hrdata[12]``). The 64 to 73 ps of fast hold came
from that report, and the worst of all groups reads between 2 ps worse and
35 ps better than sign-off on the five layouts. By the worst of all groups
the slow setup read 0.06 to 0.22 ns worse than sign-off on every one of
them.

The wire values per layer were the larger cause. Against sign-off's SPEF of
release 1.0.1 the estimate read nets under 2 fF at 2.5 times their
capacitance, nets over 50 fF at 0.85 times (37% of their capacitance in
sign-off is coupling) and clock nets over 2 fF at 1.1 to 1.9 times the
capacitance and 1.5 to 1.9 times the resistance. The clock error dominates
the path differences. At the median of the 200 worst slow setup paths the
launch clock came 0.14 ns late and the capture clock 0.27 ns late, and the
two differ from path to path by the depth of the tree. The SRAM's clock to
output delay differs by at most 27 ps. The SRAM read paths into the pin
registers spread most, through their clock and the load of their long
output nets, and one such net (``rebuffer12463/X`` to
``a_pin_word[4]``) read a load of 88.7 fF against 174.2 fF extracted.

Parts of the slack difference (estimate less sign-off's SPEF in the same
timer) on the release 1.0.1 layout, medians of the 200 worst paths, in ns.
A positive part reads the slack better than sign-off does.

================================  ==========  ==========  ==========  ==========
part                              slow setup  slow setup  fast hold   fast hold
                                  before      after       before      after
================================  ==========  ==========  ==========  ==========
launch clock                      -0.143      +0.035      +0.167      +0.078
capture clock                     +0.270      +0.040      -0.115      -0.062
clock reconvergence               +0.003      -0.001      +0.003      +0.001
data path cells                   +0.030      -0.030      0.000       0.000
data path wires                   -0.010      +0.003      +0.001      0.000
library setup or hold             +0.012      -0.008      +0.001      0.000
SRAM clock to output              -0.009      +0.001      --          --
whole path                        +0.126      +0.032      +0.011      +0.008
================================  ==========  ==========  ==========  ==========

Fix
---

Since flow da2351e the estimates forecast sign-off's extraction from the
kit's extraction rules, with which sign-off extracts. ``flow/layer_rc.tcl``
writes the rules with the slow corner's 1.12 on capacitance, after the
values per layer and the LEF's via resistances, and hands them to the flow
through the tools' hook. The forecast takes one set of rules for every
corner, so the fast corner is estimated with 1.27 times the capacitance
that sign-off extracts for it. The estimate report now sorts the paths by
slack and gives the worst of all groups.

``flow/layer_rc.tcl`` is the flow's ``LAYER_PARASITICS_FILE``, so the fix
changes the estimates of every stage and the repairs of every new layout.
The results below first re-run the estimate on the existing global-routed
databases, which were repaired under the old estimate, and then compare a
layout built with the fix.

The via resistances stay at the technology LEF's. With the platform's
tenth of them the forecast read the launch clock 0.11 ns early at the
median of the release 1.0.1 setup paths.

Results
-------

Worst slacks, with the estimate before the fix as the report printed it
and as the worst of all groups, and after the fix (flow da2351e).

============================  ===========  =========  =========  =========  ========
layout, check                 report       before,    after      sign-off   after
                              before       worst                            less
                                                                            sign-off
============================  ===========  =========  =========  =========  ========
release 1.0.1 (f56e1c5,
ca1d5d0)
  slow setup                  +0.375       +0.283     +0.376     +0.356     +0.020
  slow hold                   +0.427       +0.334     +0.267     +0.235     +0.032
  fast setup                  +2.573       +2.493     +2.470     +2.704     -0.234
  fast hold                   +0.138       +0.100     +0.072     +0.065     +0.007
release 1.0 (733f1c4)
  slow setup                  +0.587       +0.213     -0.301     +0.436     -0.737
  slow hold                   +0.383       +0.349     +0.206     +0.234     -0.028
  fast setup                  +2.668       +2.571     +2.293     +2.733     -0.440
  fast hold                   +0.124       +0.083     +0.059     +0.060     -0.001
tree ports at pins
  slow setup                  +0.425       +0.425     +0.495     +0.625     -0.130
  slow hold                   +0.618       +0.327     +0.326     +0.319     +0.007
  fast setup                  +2.611       +2.611     +2.584     +2.730     -0.146
  fast hold                   +0.252       +0.102     +0.099     +0.078     +0.020
no margin (94fda85
without it)
  slow setup                  +0.228       +0.098     -0.027     +0.161     -0.187
  slow hold                   +0.705       +0.324     +0.208     +0.291     -0.082
  fast setup                  +2.563       +2.439     +2.414     +2.544     -0.130
  fast hold                   +0.168       +0.075     +0.081     +0.059     +0.022
margin 0.2 ns (94fda85)
  slow setup                  +0.317       +0.260     +0.217     +0.422     -0.205
  slow hold                   +0.852       +0.315     +0.251     +0.292     -0.040
  fast setup                  +2.493       +2.493     +2.524     +2.610     -0.086
  fast hold                   +0.290       +0.082     +0.059     +0.084     -0.025
============================  ===========  =========  =========  =========  ========

Repair acts on every end, so the margins follow the differences path by
path. Over the 200 worst ends of each check (estimate less sign-off, the
range and the median):

============================  ====================  ====================  ====================  ====================
layout                        slow setup before     slow setup after      fast hold before      fast hold after
============================  ====================  ====================  ====================  ====================
release 1.0.1                 -0.337..+0.455,       -0.278..+0.166,       -0.022..+0.228,       -0.046..+0.216,
                              +0.126                +0.029                +0.012                +0.012
release 1.0                   -0.356..+0.367,       -0.766..+0.078,       -0.041..+0.090,       -0.058..+0.056,
                              +0.108                -0.047                +0.009                +0.004
tree ports at pins            -0.202..+0.212,       -0.193..+0.091,       -0.029..+0.219,       -0.025..+0.144,
                              -0.031                -0.032                +0.010                +0.003
no margin                     -0.545..+0.759,       -0.679..+0.137,       -0.027..+0.140,       -0.022..+0.057,
                              -0.022                -0.089                +0.008                -0.001
margin 0.2 ns                 -0.370..+0.192,       -0.297..+0.099,       -0.044..+0.071,       -0.069..+0.056,
                              -0.149                -0.087                +0.004                +0.002
============================  ====================  ====================  ====================  ====================

The largest fast hold differences are at SRAM inputs (``A_BIST_DIN``) and
at ends launched by the SRAMs, up to +0.216 ns after the fix on release
1.0.1 and +0.144 ns on the layout with the tree ports at their pins. The
flow's constraints hold the SRAM clock pins with 0.1 ns more uncertainty
than the registers. At the other ends the fast hold reads at most +0.100
ns better than sign-off after the fix (+0.149 ns before).

The fix leaves the estimate pessimistic on some long data nets. On release
1.0 the path from ``u_config_sync.sent_cfg[84]`` and the paths into the
slicer's ``z_re`` read 0.59 to 0.77 ns worse than sign-off, and on the
layout without the margin the FF lanes' partial registers read up to
0.68 ns worse. These nets run mostly on Metal5, and the forecast read one of them
(``u_tap_array.gen_fb[0].u_lane.product[0]``, 649 um of global route and
555 um drawn) at 137 fF against 82 fF extracted. Of the 3,639 nets over 50
fF on release 1.0, 58 read more than 1.4 times their extracted capacitance,
as many as before the fix, and 3 under 0.7 times, against 917 before.
Repair will spend cells on such paths.

New layout
----------

Release 1.0.1's netlist and floorplan were laid out again with flow
da2351e, with and without the rules (the hook's variable left empty), at 4
router threads instead of 8. Without the rules the flow rebuilt release
1.0.1's layout exactly (the same DEF, and the same sign-off slacks).
Sign-off ran its parasitics, slack and electrical checks on both, and both
passed them. Slacks are over both modes here.

==============================  ==================  ==================
figure                          without the rules   with the rules
                                (release 1.0.1)
==============================  ==================  ==================
setup slack, slow               +0.356              +0.667
hold slack, fast                +0.065              +0.064
hold slack, slow                +0.235              +0.314
setup slack, fast               +2.704              +2.516
design area (um2)               1,932,283 (63%)     1,895,402 (62%)
components in the DEF           198,667             198,274
wire capacitance, slow (pF)     901.5               906.1
==============================  ==================  ==================

On this layout the estimate at global route read +0.566 ns of slow setup
and +0.100 ns of fast hold. Over the 200 worst ends of each check it read
slow setup between 0.301 ns worse and 0.167 ns better than sign-off
(median +0.025), and fast hold between 0.013 ns worse and 0.076 ns better
at register and port ends, and up to 0.226 ns better at two SRAM inputs.

Margins
-------

After the fix the slow setup estimate read at most 0.167 ns better than
sign-off on any of the 1,200 paths of the six layouts (0.166 ns on release
1.0.1, 0.167 ns on the new layout, 0.137 ns or less on the other four),
against up to 0.759 ns before. A setup repair margin of 0.17 ns covers
that. The fast hold read at most 0.100 ns better at register and port
ends, so the hold margin of 0.1 ns stays.

Clock crossings
---------------

The layouts of release 1.1 (run record Data-flow placement) were repaired
with these estimates and the 0.17 ns margin. On the layout of 1a699fc
sign-off read the shift mode's fast hold at -0.062 ns on the crossing from
``u_config_sync.snapshot[62]`` (eq_clk) to ``status_mse_h[62]`` (hclk),
with 37 crossings short by 1.13 ns in all, where the flow's estimate at
global route read +0.141 ns:

=====================================  ===========  ===========
part, ns                               estimate     sign-off
=====================================  ===========  ===========
launch clock, eq_clk at ``snapshot``   0.897        0.808
capture clock, hclk at ``status_h``    1.005        1.104
data path                              0.203        0.188
slack                                  +0.141       -0.062
=====================================  ===========  ===========

Each tree's own paths share their error, which mostly cancels, but at a
crossing the launch and capture come from the two trees, and the error
there read 0.20 ns, twice the hold margin. The shift mode times the two
clocks together, so the flow's constraints unset the crossings' hold
exceptions and now also give them 0.25 ns of hold uncertainty, 0.2 ns
more than sign-off (constraints/flow.sdc, 56f73e0). The functional mode
has no hold check on the crossings.

Release layout
--------------

On the release 1.1 layout (0d0d9f7), ``make estimates`` at global route
against sign-off's record run on the same layout, worst of each check in
the functional mode:

============  ==========  ==========
check         estimate    sign-off
============  ==========  ==========
slow setup    +0.417      +0.438
slow hold     +0.281      +0.300
fast setup    +2.429      +2.438
fast hold     +0.096      +0.087
============  ==========  ==========

The estimate reads setup 0.021 ns worse than sign-off at the slow corner
and hold 0.009 ns better at the fast corner.

Not checked
-----------

One layout was built with the fix, from release 1.0.1's netlist, and
sign-off ran only its parasitics, slack and electrical checks on it. No
layout was built with the lower setup margin, so the margin above assumes
that the estimate's errors keep their size on a layout repaired to it.
Placement
estimates, which repair uses up to the clock tree, were not compared with
sign-off. The typical corner, the shift mode and ends beyond the 200 worst
of each check were not compared. Pin access was not measured apart from
the other wire parts. The cause of the pessimism on the long Metal5 nets
was not traced further than their capacitance.
