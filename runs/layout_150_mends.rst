Layout with the reset crossing, lock bit and assertion mends
=============================================================

Three RTL defects were mended together and the block laid out once more, with
the flow, constraints and floorplan of the first 150 MHz layout
(runs/layout_150.rst) unchanged:

* ``config_sync``: ``eq_rst_n`` clears one ``hclk`` flop, ``eq_running``,
  and its assertion reaches ``eq_alive`` through two ``hclk`` flops that
  ``hresetn`` alone resets (runs/eq_reset_crossing.rst).
* ``mse_monitor``: a channel's lock bit follows a changed ``lock_threshold``
  from the swap into its own turn, whether or not it issues, through one flop
  (``lock_stale``) and a comparator per channel (runs/lock_threshold.rst).
* ``turn_control``: ``swap_length`` and ``gap_after_full_turn`` hold across a
  reset or memory test; no logic changed (runs/turn_assertions.rst).

``make layout`` (8 threads) took 2 min 15 s from synthesis to GDS on this
machine. ``signoff run ... --only parasitics,slack`` at both grades, ``make
views``, ``make views-commit`` (0137dbe) and whole sign-off runs with
``--record`` of both configurations, side by side at 7 threads each, followed
on the same build; the records are committed at efa4423.

Figures
-------

=================================  ===================  ===================
figure                             first 150 MHz        with the mends
                                   layout
=================================  ===================  ===================
synthesized cell area              1,046,231 um2        1,044,575 um2
synthesized cells, registers       65,469               65,326, 10,966
global routing overflow, final     0                    0 (1 track on one
                                                        edge before the
                                                        last iteration)
detailed routing                   0 violations         0 violations, 0
                                                        antenna violations
routed cells                       80,879               81,496
cell area once routed              1,348,286 um2        1,353,483 um2
cells added in layout              17,991               18,573
hold and delay cells               949                  910
setup at 6.666 ns, sign-off        +0.254 ns            +0.143 ns
setup at 7.27 ns, sign-off         +0.858 ns            +0.747 ns
hold, sign-off                     +0.075 ns            +0.070 ns
power on the workload, sign-off,   49.19 mW             49.60 mW
typical corner, 150 MHz
the same at 137.5 MHz              48.42 mW             48.83 mW
static IR drop VDD, VSS            0.079%, 0.037%       0.079%, 0.035%
                                   (137.5 MHz run)      (137.5 MHz);
                                                        0.084%, 0.038%
                                                        (150 MHz)
=================================  ===================  ===================

The first layout's 137.5 MHz figures come from a whole sign-off run of that
layout at 7.27 ns on this machine's build of a3a283e (29 checks passed,
failed only the rebuilt views and the record), which took 31 minutes.

The worst setup figure at 6.666 ns is no longer a register path. It is the
recovery check of ``eq_running``'s reset pin from ``eq_rst_n`` under the
bound of one ``eq_clk`` period between the clocks: the input delay of 2.9 ns,
referenced to a leaf of the ``eq_clk`` tree at 1.90 ns, and twelve buffers of
the reset tree (1.51 ns) arrive at 6.314 ns against 6.457 ns. Before the
mend, three flops on ``hclk`` sat on this reset and the worst figure was an
SRAM read into its pin register (+0.254 ns). The worst register path at
6.666 ns is now the same class, context SRAM 0's ``B_DOUT[2]`` into
``u_bist_port.context_b_pin[2]``, at +0.346 ns. The recovery path::

    Startpoint: eq_rst_n (input port clocked by eq_clk)
    Endpoint: u_config_sync.eq_running$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by hclk)
    Path Group: path delay
                                6.6660    6.6660   max_delay
                               -0.2089    6.4571   library recovery time
                                         -6.3137   data arrival time
                                          0.1434   slack (MET)

Cells added in layout by cause (``make layout-cells``): setup repair buffers
10,265, remapped gates 3,101, clock tree buffers 3,060, tie cells 2,018,
design repair buffers 1,174, fanout trees 950, hold cells 910, port and scan
port buffers 341, clock pin buffers 2, the lockup latch 1. The remapped gates
rose again (2,419 to 3,101), the cause listed in the README's Open items
(``scan_en`` timed at 6.666 ns in the flow's repairs) being unchanged. Hold
cells by what they hold: SRAM inputs 393 (and 13 shared with logic inputs),
register D 363, scan data 88, logic inputs 43, output ports 10, delay cells
of other repairs 35.

Sign-off
--------

Both whole runs with ``--record`` ended in SIGNOFF PASS, 30 checks each
(record not applicable while recording; frozen, levels and faults not
applicable)::

    PASS  crossings    8 of 8 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 1473 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... bench_throughput_msym_s=34.536 ... power_mw=49.601 period_ns=6.666
             setup_slack_ns=0.14342 hold_slack_ns=0.069788 ...
    SIGNOFF PASS mutare_dfe_150: 30 passed; not applicable: frozen, levels, faults, record

Coverage is 99.82% of lines and 98.91% of branches at both grades. The
mutant check caught 26 of 30 in its draw and 17 of 20 in the control draw.
Survivors: 15 (a clock gate's test pin stuck at 0, caught by the scan shift
simulation), 16 (an SRAM port gate's enable stuck at 1, caught by the
directed SRAM clock check), 23 (bit 7 of ``mse[19:4]`` forced to 0 in the
lock bit's write at I + 11, which the rewrite corrects two cycles later; the
directed ``loss`` test finds it at both periods as mutant
``symbol_lock_bit``), 25 (``restart`` of turn control never reset), 91
(caught by an error unit assertion, which the mutation check runs without),
99 and 110 (``write_pending`` set in every swap cycle but the load cycle;
no directed test failed on a copy with it). By reading the RTL, 110 changes
no output: ``boot_gap`` is constant in a swap gap up to its last cycle, so
the mutant's ``write_pending`` equals ``~boot_gap`` from gap cycle 1 on and
the original's from the load cycle (13) on, the two are equal outside gap
cycles 1 to 13, a held or restarted gap treats both alike, and turn control
reads ``write_pending`` only in turn cycles and in ``follows``, which is
read only in a turn. This argument was not checked by a proof. The draw differs from the first layout's because ``mse_monitor``
changed.

The views pass their checks (LEF pins of the same shapes as release 1.2's on
all 360 pins, 1,542 antenna figures changed; models within 5.4 ps of a flat
timing at the slow corner and 4.0 ps at the fast). ``make compare-models``
against release 1.2's committed models gave 1,181 of 1,190 arcs changed by
more than 1 ps, ``hwdata`` setup by -0.564 to +0.219 ns and the ``hclk``
minimum period by -0.228 ns. The project's own checks passed on this build:
the reset crossing on the synthesized netlist (5 ``hclk`` registers reached,
4 of them first synchronizer stages), four-state, fixed rules, error loop,
scan shift and capture on the routed netlist, ``make views-check-faults``,
and the 8 directed tests on the routed netlist at both periods (6 min 41 s).

Clean build
-----------

``make signoff`` in a fresh clone of a99a205 beside the lock, with an empty
build folder and 8 threads, rebuilt the block from synthesis to GDS and the
views and ended with exit 0 in 50 min 43 s::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe_150: 31 passed; not applicable: frozen, levels, faults
    PASS reset crossing: 0 violations, 0 unread
    PASS lef pins: 360 pins of .../views/mutare_dfe.lef against views/mutare_dfe.lef,
         0 with other shapes, 0 antenna figures changed
    8 passed, 0 failed    (directed tests on the routed netlist, 7.27 ns)
    8 passed, 0 failed    (the same at 6.666 ns)

The four-state, fixed-rule, error-loop, scan shift and capture checks and the
views' checks passed in the same run. The routed DEF, the routed netlist and
the LEF and both models are byte for byte those of the working build.
``signoff run ... --release`` of both configurations on that build, side by
side at 7 threads each, ended in SIGNOFF PASS, 31 checks each, in about half
an hour.

The kit's extra DRC rules ran in a DRC-only run (``--only drc``) on the same
clean build, from a copy of the 137.5 MHz configuration with ``extra_rules``
set and ``patience = 4``, which was not committed. It passed in 45 min 45 s,
each of the six extra-rule parts and the front-end, back-end and well decks
with 0 errors::

    PASS  drc          3 of 3 items passed, 2742 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The density rules were not run, since the block carries no metal fill.

CI's run (``.ci/run`` in a fresh clone, empty home, ``CI=true``) on a99a205
failed in ``make test``: the unit vectors of ``mse_monitor`` and the centre
did not know the lock bit's rewrite (runs/lock_threshold.rst). With their
generator mended it exited 0 in 15 min 53 s on 08cf9f7.
