Clock crossings, long nets, hot spot and hold cells
===================================================

Release 1.1 holds the clock crossings with 0.2 ns more hold uncertainty in
the flow's constraints, because on the layout of 1a699fc the global-route
estimate read the crossing ``u_config_sync.snapshot[62]`` to
``status_mse_h[62]`` at +0.141 ns of fast hold where sign-off's shift mode
read -0.062 ns, with the eq_clk launch 0.089 ns late and the hclk capture
0.099 ns early (run record Estimate against sign-off, section Clock
crossings). This record traces that error on the release 1.1 layout
(0d0d9f7), together with the pessimism of the estimate on long Metal5 nets,
the densest routing south of sample buffer RAM 1, and the 1,363 hold cells
of that layout. No layout was built. Every figure comes from the routed
database of the release build (``5_1_grt.odb`` for the estimate,
``6_final.odb`` and sign-off's DEF for the routed wires) and from the
sign-off run at e002fdd on it.

Method
------

Three timings of the same ends were compared:

=================  ==================================================================
timing             set-up
=================  ==================================================================
estimate           the router's timer on ``5_1_grt.odb``, ``flow/layer_rc.tcl`` and
                   ``estimate_parasitics -global_routing``, as ``make estimates``
                   runs it
control            the router's timer on ``6_final.odb`` with sign-off's SPEF of the
                   corner read in
sign-off           the slack lists and reports of the sign-off run, one session a
                   mode and corner
=================  ==================================================================

The control reads sign-off's hold slack at the crossing ends of the shift
mode at the fast corner within 2.7 ps (75 ends from eq_clk to hclk and 174
from hclk to eq_clk, where sign-off's worst hold path into the end starts
in the other clock). The timer set-up is therefore no
cause, and every difference below between the estimate and the control lies
in the estimated wires. The crossing paths were compared stage by stage in
full clock-expanded reports with input pins, and each net's resistance and
capacitance in the estimate's SPEF (``estimate_parasitics -spef_file``)
against sign-off's SPEF of the same corner.

Clock crossings
---------------

On the release 1.1 layout the estimate reads both trees late at the fast
corner, not the hclk tree early. At the 75 crossing ends from eq_clk to
hclk the eq_clk launch arrives 0.087 to 0.101 ns late (median 0.089, the
figure of 1a699fc) and the hclk capture 0.065 to 0.068 ns late, so the
estimate reads their hold 0.013 to 0.055 ns better than sign-off. In the
other direction the hclk launch is 0.049 ns late and the eq_clk capture
0.107 ns late, and the estimate reads hold 0.061 ns worse to 0.035 ns
better. The crossing of the finding reads:

=====================================  ==========  ===========  ==========
``snapshot[62]`` to                    estimate    estimate,    control
``status_mse_h[62]``, shift, fast      (flow)      fast alone
=====================================  ==========  ===========  ==========
launch, eq_clk at ``snapshot[62]``     0.9265      0.8553       0.8369
capture, hclk at ``status_mse_h[62]``  0.9567      0.8853       0.8903
data path                              0.3316      0.3224       0.3209
slack                                  +0.346      +0.337       +0.313
=====================================  ==========  ===========  ==========

Sign-off read +0.313 ns on this end. Two more crossings, ``snapshot[38]`` to
``status_mse_h[38]`` and ``snapshot[72]`` to ``status_overflow_h[0]``, reach
the hclk tree through other leaves and read alike: launch 0.920, 0.849 and
0.831 ns, capture 0.958, 0.886 and 0.892 ns in the three timings. The cause
is the capacitance of the clock nets. The forecast from the kit's rules
takes one set of rules for every corner of a session, and the flow's
sessions hold both corners, so the rules are scaled to the slow corner
(1.12) and the fast corner reads 1.27 times the capacitance that sign-off
extracts for it (0.88). The four trunk nets of the hclk capture path read
117 to 139 fF where sign-off extracted 89 to 106 fF, and the eq_clk pin and
root nets 189 and 257 fF against 131 and 191 fF. The two trees differ in
depth and wire, so their errors do not cancel.

The other candidates were each ruled out on these reports:

===================================  ================================================
candidate                            finding
===================================  ================================================
clock ports' driver and transition   ``hclk (in)`` at 0.0148 ns of slew and 0.0050 ns
                                     in the estimate, 0.0147 and 0.0053 in sign-off's
                                     report; the same ``set_driving_cell`` in both
                                     modes
latency and propagation              no clock latency is set; both propagate every
                                     clock, and the control matches sign-off
derates                              the same 5% early and late on cells and nets
several corners in one session       a session of the fast corner alone with the same
                                     rules reads launch +0.090 and capture +0.067 ns
                                     against +0.089 and +0.066 in two corners; no
                                     clock is generated
pin buffer (``sg13g2_buf_16``)       ``hclk_pin_buffer/X`` 0.0477 ns in the estimate
                                     against 0.0453 in the control, from the heavier
                                     load
wire RC of clock nets, fast corner   the cause, as above
===================================  ================================================

One net reads against the tree's error. The hclk pin net (``hclk_pin``,
from the pin buffer to the root buffer, 1,023 um) reads 645 ohm in the
estimate and 1,012 ohm in sign-off's SPEF. The router took it down to
Metal4 and back eleven times along its 895 um of Metal5, so it carries 22
Via4 cuts of 20 ohm (440 ohm), which the global route does not foresee. With
the rules scaled to the fast corner the pin net's wire delay reads 0.0352
ns against 0.0542, and the root buffer, driven by the faster slew, 0.0686
against 0.0815, so the hclk tree arrives 0.030 ns early after its root.
Of the 2,087 clock nets, ``hclk_pin`` has the second largest resistance
deficit (367 ohm). This is the one mechanism on this layout that puts
sign-off's hclk tree later than the estimate. Its size depends on the
pin net's route, and on this layout it is outweighed by the heavy
capacitance further down. The layout of 1a699fc is no longer kept, so
whether the same net made its hclk capture 0.099 ns early was not checked.

Fix
---

``make estimates`` now times each corner in a session of its own, and
``flow/layer_rc.tcl`` scales the rules to the corners that the session
defines: to the slow corner where both are loaded, as in every flow stage,
and to the fast corner where it stands alone. A two-corner session reads
every end's slack of the release layout at both corners exactly as before,
so the layout flow is unchanged. The estimate report also takes
``ESTIMATE_SDC`` and writes every end's slack into a list beside its log
(flow c1ef467).

Crossing hold at the fast corner, estimate less sign-off in ns, range and
median over the crossing ends. The shift mode is compared with sign-off's
own slack list. The functional mode has no hold check on the crossings in
sign-off, so it was compared under ``constraints/flow.sdc`` (which unsets
the exceptions and holds the crossings with 0.25 ns) against the control.

=========================  =====  ====================  ====================
mode, crossing             ends   before (8be60a7)      after (c1ef467)
=========================  =====  ====================  ====================
shift, eq_clk to hclk      75     +0.013..+0.055,       +0.005..+0.039,
                                  +0.035                +0.024
shift, hclk to eq_clk      174    -0.061..+0.035,       -0.046..+0.004,
                                  -0.050                -0.032
functional, eq_clk to      75     +0.020..+0.054,       +0.006..+0.039,
hclk                              +0.035                +0.025
functional, hclk to        174    -0.061..+0.035,       -0.046..+0.004,
eq_clk                            -0.051                -0.033
=========================  =====  ====================  ====================

Every crossing reads within 0.1 ns of sign-off before and after the fix on
this layout. The fix takes the clock error at the eq_clk to hclk ends from
+0.089 to +0.018 ns (launch) and from +0.066 to -0.005 ns (capture), and at
the hclk to eq_clk ends from +0.049 to -0.009 ns and +0.107 to +0.024 ns.
Over the 200 worst ends of sign-off's functional mode the fast hold
estimate moves from -0.018..+0.050 to -0.026..+0.031 ns of sign-off (median
0.000 and +0.001), and the fast setup estimate from -0.182..0.000 (median
-0.084) to -0.019..+0.147 (median +0.003). The slow corner's setup is
unchanged, and its hold moves by 3 ps on port paths, whose budgets count
from the register that ``at_mean_arrival`` picks over the corners loaded.
``make estimates`` on the release database now reads:

============  ==========  ==========  ==========
check         before      after       sign-off
============  ==========  ==========  ==========
slow setup    +0.417      +0.417      +0.438
slow hold     +0.281      +0.284      +0.300
fast setup    +2.429      +2.578      +2.438
fast hold     +0.096      +0.091      +0.087
============  ==========  ==========  ==========

The flow's hold repair still runs in sessions with both corners, and so
still reads the fast corner with the slow rules. For the next layout it is
proposed that hold repair (``flow/repair_clocked.tcl`` and the repair after
global routing) read the rules scaled to the fast corner for
``repair_timing -hold`` alone and the slow ones again for setup, whose slack
the hold cells must not spend. The 0.2 ns of extra hold uncertainty on the
crossings stays in ``constraints/flow.sdc``. The evidence to remove it would
be a layout built without it, with hold repaired on the fast corner's own
estimate, on which sign-off's shift mode meets hold at the fast corner on
every crossing with the flow's 0.1 ns margin to spare, and on which the
estimate at global route reads each crossing within 0.1 ns of sign-off as
above. On this layout 533 hold cells sit only for the extra uncertainty
(section Hold cells).

Long Metal5 nets
----------------

At the slow corner, 91 ends with an estimated setup slack under 1 ns read
0.19 to 0.56 ns worse than sign-off (median 0.26), with the same worst
startpoint in both. The control reads them within 14 ps of sign-off, so the
delay calculation is no cause: sign-off's SPEF in the router's timer reads
as sign-off. The worst is the phase loop's ``phi[17]`` into the sine
table (``u_sincos_table.sine[11]``), +0.446 ns in the estimate against
+1.002 in the control and in sign-off. Of its 0.556 ns, the launch clock
takes 0.054, the data path's cells 0.546 and its wires 0.010. The cells are
slower because their loads read heavy, and the slower edges carry on down
the path (``_060648_/Y`` at 0.901 ns of slew and 0.845 ns of delay against
0.746 and 0.718). The memory test path from ``u_bist_port.sram_b_bm[20]``
(x 3,193 um) to sample buffer RAM 0 reads 0.742 ns worse, 0.706 of it in
cells.

========================  ========  ========  ===========  ======================  =======================
net on ``phi[17]`` to     C, fF     C, fF     coupling     routed, um              global route, um
``sine[11]``              sign-off  estimate  in sign-off
========================  ========  ========  ===========  ======================  =======================
``u_phase_loop.phi[17]``  26.1      31.9      8%           Metal5 166              Metal3 170
``_005933_``              82.7      100.9     3%           Metal5 458, Metal4 105  Metal3 428, Metal4 107,
                                                                                   Metal5 50
``net34839``              26.3      35.3      24%          Metal5 96, Metal4 33,   Metal3 95, Metal2 50,
                                                           Metal3 17               Metal5 38, Metal4 32
``_006015_``              11.3      16.8      14%          Metal2 41, Metal3 25    not read
``_006379_``              31.9      40.1      4%           Metal4 142, Metal5 42   not read
========================  ========  ========  ===========  ======================  =======================

The capacitance error follows each net's neighbours, which the estimate
cannot know. Over the 3,467 nets routed longer than 300 um the estimate
reads the capacitance at 1.01 times sign-off's (median), but at 1.18 times
(90th percentile 1.39) on the nets whose coupling in sign-off's SPEF is
under 10% of their capacitance, and at 0.93 times on those over 50%:

=================  =====  ==========  ===============  ==========
coupling share     nets   C median    C 90th pct.      over 1.4x
=================  =====  ==========  ===============  ==========
under 10%          261    1.18        1.39             24
10 to 20%          359    1.10        1.23             5
20 to 30%          640    1.04        1.18             5
30 to 40%          901    0.99        1.13             2
40 to 50%          866    0.96        1.09             0
over 50%           440    0.93        1.06             0
=================  =====  ==========  ===============  ==========

The router moves long wires up: the nets routed mostly on Metal5 but under
30% on Metal5 in the global route (269 nets) read 1.03 times at the median
and 1.30 at the 90th percentile, against 1.01 and 1.20 where both put them
on Metal5. Resistance and vias are no cause of the pessimism. The estimate
reads the resistance of the long nets lower than sign-off (0.92 times at
the median on Metal5 nets, 0.79 where the global route had them under 30%
on Metal5), which makes it optimistic, not pessimistic. Neither side scales
the resistance for the slow corner (sign-off's slow SPEF scales only the
capacitance, by 1.12).

The rules cannot be mended for this: a layer-wide change in the coupling
would move the median of 1.01 and make the crowded nets optimistic, where
repair has no margin against them. A forecast that takes coupling from the
global route's usage along each net would, and the tools do not offer one.
The repair that these ends cost is small. Their worst paths in the estimate
hold 66 distinct repair buffers (57 ``rebuffer`` and 9 ``fanout`` cells,
median 3 a path of 30 stages), against 9,403 repair buffers in the block,
so at most 66 would be saved on this layout. They drive nets of 89 um at
the median and none over 500 um, and lie between x 233 and 2,952 um (for
example ``rebuffer15450`` and ``rebuffer15456`` on the sine table path at
x 1,157 and 1,163 um). The memory test path above, with an estimated
slack of 1.6 ns, carries ten more along the south edge from x 3,210 um and
up to the RAM row at x 1,246 um, on nets up to 886 um that need repeaters
in any case. A repair after routing on sign-off's extraction could take
out those that remain unneeded. It was not tried.

Hot spot
--------

The densest routing of the block lies south of sample buffer RAM 1 (x 753 to
1,456 um), a little east of its middle, in the tiles from x 1,130 to 1,190
um and y 560 to 630 um (the RAM's lower edge is at y 748 um). There the
signal wire fills 61 to 69% of the tracks on Metal2 to Metal5, against 31%
at the median tile between x 600 and 1,500 um and y 300 and 760 um, and on
Metal4, the vertical layer, 85 to 96%. The global route's only overflow near
it is one tile at (1,152.9, 642.6) to (1,159.2, 648.9) um, vertical,
capacity 10 and usage 11 (``congestion.rpt`` of the release build), with the
nets ``_006017_``, ``_006021_``, ``_006050_``, ``_006112_``, ``_006114_``,
``_006137_``, ``_006230_``, ``_006471_``, ``_006472_``, ``net35231`` and
``u_sample_buffer.count[35]``. No fresh congestion report was made.

The box from x 1,120 to 1,200 um and y 550 to 640 um holds 431 logic cells,
none of them named: synthesized gates (nand2, o21ai, a21oi, inverters) of
the context store and the phase loop, judged by their nearest named
registers (211 and 186 cells), and 23 of the sine table. Its 32.4
mm of wire run on Metal5 (9.6 mm), Metal4 (9.6), Metal3 (8.1) and Metal2
(5.2), half of it on nets of the context store and 11% on the sample
buffers'. The phase loop to sine table path of the section above runs
through it (11 of its 13 nets, with ``rebuffer15450`` and
``rebuffer15456`` at 1,157 and 1,163 um). The hot spot holds no hold cell,
and 44 repair buffers (10% of its cells, against 12% in the block), so it
is neither a cause of hold cells nor of more repair than elsewhere.

Hold cells
----------

The 1,363 hold cells of the routed DEF are the 1,325 ``hold`` cells and 38
delay cells that setup repair placed. Each was given to the worst hold path
through its output at the fast corner, under the flow's constraints with
sign-off's SPEF:

=================================  =====  ============================================
ends                               cells  detail
=================================  =====  ============================================
clock crossings, hclk to eq_clk    469    the configuration copy (``pending_cfg``)
                                          455, ``overflow_clear`` 5, synchronizers'
                                          first stages 9
clock crossings, eq_clk to hclk    102    the status copies 99 (``status_mse_h`` 80),
                                          synchronizers' first stages 3
SRAM pins                          547    A_DIN 189, B_ADDR 76, A_ADDR 67, A_BIST_BM
                                          54, A_BIST_DIN 51, B_BIST_DIN 48, B_BIST_BM
                                          41, other 21
input ports to registers           189    memory test data and masks 128, samples
                                          20, AHB 15, other 26
scan paths (shift)                 56     into scan inputs (SCD), 55 within eq_clk
register to register, elsewhere    0
=================================  =====  ============================================

On the crossings, the control reads each crossing end's hold slack in the
shift mode at the fast corner with its hold cells in place. Taking away the
delays of its hold cells, none of the 571 would be needed for sign-off's
0.05 ns of uncertainty, 38 for the flow's 0.1 ns margin, and 533 stand only
for the 0.2 ns of extra uncertainty. This counts each cell's delay in the
slack and neglects the load that its removal changes.

Not checked
-----------

No layout was built, so the fix was measured on the estimate of release
1.1's database, and a layout repaired with the fast corner's own estimate
was not made. The 1a699fc layout is no longer kept, so its hclk capture
error was not traced. The count of saved repair buffers is an upper bound
from the paths, not a repair run again. The hold attribution takes one
path a cell and the cells' delays without their loads. The typical corner
was not compared. The hot spot's units come from the nearest named
registers, since none of its cells is named.
