Scan enable and test mode timing
================================

Until this run the sign-off modes held ``scan_en`` and ``test_mode`` by case
analysis (both 0 in ``func``, both 1 in ``shift``), so no transition of
either port was timed, and the flow's own constraints gave the paths from
both ports four ``eq_clk`` periods, with a written reason but no proof or
assertion behind it. A capture cycle at the tester clock was checked by
nothing.

Constraints
-----------

The shift mode now reads ``scan_en`` as a data input of the tester, with the
budget of ``scan_in`` (changing from 0 ns to 10 ns after the edge of the
40 ns clock) and no case analysis, so sign-off times shift and capture cycles alike
at the tester clock. ``test_mode`` stays at 1 there and at 0 in ``func``. The
interface now says that ``test_mode`` is a static pin of a test session,
changed only while both clocks are stopped (*MUTARE-DFE interface*, section
Scan and test), and the case analysis in both modes cites that rule. The
flow's four-cycle paths from both ports were dropped, so the flow times them
in one ``eq_clk`` period.

Shift mode in sign-off, the same layout (flow 733f1c4) read with the old and
the new constraints (``signoff run --only slack``):

::

    before  setup/shift/slow_1p08V_125C 15.68 ns (at least 0), u_config_sync.eq_alive$_DFF_PN0_/Q to scan_lockup/D
    before  hold/shift/fast_1p32V_m40C 0.059617 ns (at least 0), scan_in[5] to u_tap_array.gen_fb[3].u_lane.stage_sum[0][10]$_DFF_P_/SCD
    after   setup/shift/slow_1p08V_125C 15.68 ns (at least 0), u_config_sync.eq_alive$_DFF_PN0_/Q to scan_lockup/D
    after   hold/shift/fast_1p32V_m40C 0.059617 ns (at least 0), scan_in[5] to u_tap_array.gen_fb[3].u_lane.stage_sum[0][10]$_DFF_P_/SCD

The worst paths of the mode are shift paths either way. The paths from
``scan_en`` itself, read with the new constraints and sign-off's parasitics
in an own timing session, keep +26.52 ns of setup at the slow corner (to
``u_tap_array.gen_ff[1].u_lane.x_lane[16]``) and +0.22 ns of hold at the
fast corner (to a coefficient register of FB lane 5).

The pin over its limit
----------------------

A first flow without the exception, in a copy of 2db70f5, had met timing in
sign-off but left one pin over the capacitance limit. The flow at 32b6fab
(same constraints) gave the same layout and the same miss:

::

    FAIL  electrical   17 of 19 items passed, 251 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_decision_fifo.head[1]$_DFFE_PN0P_/Q 308.5 fF (at most 300)

``head[1]`` is the decision FIFO's output register for ``dec_i[1]``
(``sg13g2_sdfrbpq_1``, limit 300 fF). The FIFO sits at x 970 um and the
decision pins at x 2,500 um, so the net runs 1,562 um to the port buffer. The
flow estimated it at 280 fF, under the limit, so repair left it alone.
Sign-off reads it at 308.5 fF because it extracts the slow corner at 1.12
times the kit's nominal wire capacitance (the ``C_UNIT`` of its slow SPEF;
the fast corner gets 0.88), while the flow estimated every corner at the
nominal value. The exception had nothing to do with it: it only changed
placement enough to move the miss onto or off a long net.

Two fixes that were tried first and dropped:

* a capacitance margin of 10% for repair: the miss moved to a sample SRAM's
  read data (66.0 fF against 64), and setup fell to +0.119 ns;
* the same margin and one more ``repair_design`` after the global route's
  timing repair: the same SRAM pin at 67.9 fF, setup +0.123 ns and hold
  -0.002 ns at the fast corner.

The fix kept scales the flow's wire estimates of each corner as sign-off
extracts it (flow/layer_rc.tcl, 733f1c4).

==========================  ==============  ==============  ==============
figure                      with exception  without,        without,
                            (2120af2)       nominal wires   corner wires
                                            (32b6fab)       (733f1c4)
==========================  ==============  ==============  ==============
flow setup slack            +0.54 ns        +0.71 ns        +0.53 ns
sign-off setup (func slow)  +0.263 ns       +0.592 ns       +0.436 ns
sign-off hold (func fast)   +0.065 ns       +0.063 ns       +0.060 ns
sign-off electrical         pass            1 pin over      pass
standard cells, no fill     78,483          77,722          78,065
==========================  ==============  ==============  ==============

The figures of 2120af2 are those of the whole run at 3d50e6a on the RTL of
8b504db, the others come from ``signoff run --only slack,electrical`` on
layouts of the same RTL. The whole sign-off run of the new layout is in the
Sign-off record.
