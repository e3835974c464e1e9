Status accesses after a release of hresetn, and the reset tree repair
======================================================================

The defect
----------

``config_sync`` carries the equalizer domain's reset state to ``hclk``
through ``eq_running``, the one ``hclk`` flop that ``eq_rst_n`` clears, and a
``sync_2ff`` behind it (``u_eq_state_sync``) to ``eq_alive``. Up to 4e929aa
``hresetn`` reset that synchronizer to 1, "running". For the first two
``hclk`` edges after a release of ``hresetn`` ``eq_alive`` was therefore 1
whatever ``eq_rst_n`` was, and ``ahb_regs`` served status accesses (``STATUS``
read and write, ``CHc_MSE`` read) with OKAY while the equalizer domain was in
reset: a read got OKAY with ``hrdata`` 0 and a write was taken. The
requirements allow no port to accept a transfer while the logic behind it is
in reset. The same reset value left a second case open: with ``eq_rst_n``
released less than three ``hclk`` edges before ``hresetn``, a status access at
the first edge after ``hresetn``'s release got OKAY although the rise had not
yet been seen.

The mend
--------

The synchronizer's two flops have no reset (its ``rst_n`` is tied high at the
instance), so they go on sampling ``eq_running`` at every ``hclk`` edge while
``hresetn`` is asserted; the clocks run then, because both resets are
released synchronously. ``hresetn`` alone leaves them showing the equalizer
running (status accesses served from the first edge, as the architecture's
"a transfer in the first cycle after a reset ends is accepted" has it), and
with ``eq_rst_n`` low the rules of its fall and rise apply unchanged, counted
from its own edges. The other way, resetting the synchronizer to "in reset",
would refuse status accesses at the first two edges after ``hresetn`` alone.
``sync_2ff`` lost its reset-value parameter, which only this instance used.

The equalizer side's copy of the ``hclk`` domain's state
(``u_h_state_sync``, reset by ``eq_rst_n`` to 0) was read for the same
cause and left: after ``eq_rst_n`` alone it shows ``hclk`` in reset for two
``eq_clk`` edges, which only delays the two handshakes, and no port of the
equalizer side accepts or refuses a transfer by it.

A simulation without delays shows the cost: at power-up the two flops hold
unknown values until ``hclk`` has run two edges with both resets asserted,
so with a shorter power-up reset a status access at the first edge would get
an unknown response in simulation. ``h_release`` asserts both resets for four
``hclk`` edges at power-up, and the four-state check for eight ``eq_clk``
edges (two or three ``hclk`` edges); the four-state check passed on the RTL
and the synthesized netlist with no control output unknown after reset.

Test
----

``h_release`` (tests/directed): a ``STATUS`` read, a ``STATUS`` write of
0x0000_F0F0 and a ``CHc_MSE`` read at each of the first eight ``hclk`` edges
after ``hresetn``'s release, each alone, and the three back to back from the
first edge, in three cases: ``hresetn`` alone (1 and 4 edges), both resets
(1, 2, 3 and 6 edges, ``eq_rst_n`` released 20 ``hclk`` cycles after
``hresetn``) and ``eq_rst_n`` released 0 to 3 edges before ``hresetn`` after 6
edges of both; first of all a power-up round with the three back to back.

On the RTL of 4e929aa (7.27 and 6.666 ns) it fails from the power-up round on
and stops at the bench's limit of 20 failures::

    DIRECTED FAIL [h_release] 103.1 ns: back to back, STATUS read at edge 1 after the
      hresetn release (both resets, 4 edges, eq_rst_n low at the release): OKAY, expected ERROR
    DIRECTED FAIL [h_release] 123.1 ns: back to back, STATUS write at edge 2 after the
      hresetn release (both resets, 4 edges, eq_rst_n low at the release): OKAY, expected ERROR
    DIRECTED FAIL [h_release] 50243.1 ns: STATUS read at edge 2 after the hresetn release
      (both resets, 2 edges, eq_rst_n low at the release): OKAY, expected ERROR

With the synchronizer reset to 0 by ``hresetn`` (the other mend) it fails on
``hresetn`` alone ("STATUS read at edge 1 after the hresetn release (hresetn
alone, 1 edges): ERROR, expected OKAY"). After the mend it passes at both
periods on the RTL and on the routed netlist::

    power-up, eq_rst_n low at the hresetn release, back to back from edge 1: EEE
    hresetn alone, 1 edges: STATUS read at edges 1 to 8: OOOOOOOO
    both resets, 1 edges, eq_rst_n low at the release: STATUS read at edges 1 to 8: OEEEEEEE
    both resets, 2 edges, eq_rst_n low at the release: STATUS read at edges 1 to 8: EEEEEEEE
    both resets, eq_rst_n risen 0 edges before the release: STATUS read at edges 1 to 8: EEEOOOOO
    both resets, eq_rst_n risen 2 edges before the release: STATUS read at edges 1 to 8: EOOOOOOO
    both resets, eq_rst_n risen 3 edges before the release: STATUS read at edges 1 to 8: OOOOOOOO
    both resets, eq_rst_n risen 0 edges before the release: back to back from edge 1: EEO

The OKAY at edge 1 after a one-edge joint reset is edge 2 after the fall of
``eq_rst_n``, which the interface leaves to either response. ``reset_window``
lost its ``hresetn`` part, which held the same accesses to the window of a
fall and passed on the old RTL. The other eight directed tests pass at both
periods on the RTL and on the routed netlist, ``make test`` passes 12 of 12,
and the reset crossing check on the synthesized netlist passes (5 ``hclk``
registers reached, 4 of them first synchronizer stages), as do the
four-state and fixed-rule checks.

The layout
----------

``make layout`` (flow unchanged, 8 threads, 2 min 22 s) gave a layout that
missed at 6.666 ns (``signoff run ... --only parasitics,slack``)::

    fail recovery/func/slow_1p08V_125C: -0.034042 ns (at least 0), eq_rst_n to
         u_sample_buffer.fetch_ptr[9]$_DFF_PN0_/RESET_B; 6 of 1039 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.20622 ns (at least 0), eq_rst_n to
         u_sample_buffer.gen_chan[1].u_state_gate.u_cell/GATE; 1 of 23293 endpoints miss

and kept +0.398 ns at 7.27 ns. The two flops that left ``hresetn``'s tree
change the netlist that placement starts from, and the layout differs
throughout. The same path kept +0.42 ns in the layout of 4e929aa. Read on
the routed database, the failing ends hang on one branch of the
``eq_rst_n`` tree that runs west along the trunk to x = 1,174 um, then about
170 um south to a buffer at (1,148, 253) um, and back north to (1,350, 514)
and (1,373, 661) um, its ends lying beside the trunk at x = 1,350 to 1,373
um: five buffers and 0.77 ns spent on the detour, and an ``sg13g2_buf_1`` in
the trunk (0.30 ns). The flow's setup repair after global routing saw the
path at -0.463 ns against its margin of 0.17 ns, and its result was taken
back because it timed worse in full; the repair after placement had already
ended with reset paths at -0.115 ns against the margin, where the layout of
4e929aa had +0.309 ns.

The last violations were taken off by a scripted metal-only stage on the
routed and filled database (flow/eco_reset_tree.tcl, the moves in
flow/eco_reset_tree.map), which ``make layout`` runs before the final
stages. A first map with one move (the detour's last buffer onto the
trunk) gave +0.50 ns on the gate and the fetch pointers but -0.011 ns on
eight ``active_cfg`` flops, whose path runs through the trunk's
``sg13g2_buf_1`` and lost 0.07 ns to the added load. The map that stands
moves three pins::

    pin rebuffer40524/A at 1274.88, 328.86 um: net38621 -> net65269, driven by load_slew75473
    pin load_slew75474/A at 1174.08, 495.18 um: net40417 -> net65269, driven by load_slew75473
    pin fanout38841/A at 1328.16, 495.18 um: net65269 -> net40417, driven by rebuffer40416
    net net38621                 3 pins  wire before    210.15 um  after    206.78 um
    net net65269                 4 pins  wire before    150.65 um  after    456.06 um
    net net40417                 2 pins  wire before    139.29 um  after      9.96 um
    cells added: 0, removed or moved: 0, resized: 0, nets removed: 0, nets without wire: 0,
    router violations: 0

The ``sg13g2_buf_1`` now drives the one branch that it stood beside, whose
reset kept +0.94 ns at 6.666 ns. The stage checks that every touched net
carries ``eq_rst_n`` through buffers alone; ``make eco-reset-fault`` moves a
pin onto a net without the reset and passes only when the stage stops, and
it was seen to fail with a good move in its place. The map names instances
of the layout that the flow makes of this RTL at 8 threads, so a change of
RTL, flow or thread count makes the stage stop on a missing instance.

Sign-off timing after the stage (``--only parasitics,slack``): setup +0.140
ns at 6.666 ns (sample buffer 3's SRAM read into its pin register), recovery
+0.307 ns (``eq_rst_n`` into ``active_cfg[81]``), ``eq_running``'s recovery
under the one-period bound +1.28 ns, +0.744 ns at 7.27 ns, hold +0.081 ns.

Cells added in layout by cause (``make layout-cells``): setup repair buffers
10,550, clock tree buffers 3,245, tie cells 2,036, remapped gates 1,962,
hold cells 1,136, design repair buffers 1,010, fanout trees 852, port and
scan port buffers 351, clock pin buffers 2, the lockup latch 1; 18,569 in
all (18,573 in the layout of 4e929aa), routed cells 81,564, cell area
1,355,195 um2. Hold cells by what they hold: SRAM inputs 580 (and 9 shared),
register D 366, scan data 122, logic inputs 58, delay cells of other repairs
27.

The views pass their checks; the LEF's 360 pins keep their shapes and 2,535
antenna figures changed. Against the committed models of the layout of
4e929aa, 1,187 of 1,190 arcs moved by more than 1 ps; ``hresetn``'s setup arc
at the slow corner went from 3.60 to 5.93 ns (its release now crosses the
block through 40 buffers, +2.28 ns of recovery slack within its 10 ns
budget) and its hold arc from -0.43 to -3.10 ns.

Sign-off
--------

Whole runs with ``--record`` of both configurations on the working build,
side by side at 6 threads each (30 and 29 minutes), both SIGNOFF PASS with 30
checks (record not applicable while recording; frozen, levels and faults not
applicable); the records are committed at 26390e3::

    SIGNOFF PASS mutare_dfe: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... bench_throughput_msym_s=31.667 synth_cells=65625 ... cell_area_um2=1.3552e+06
             power_mw=48.667 period_ns=7.27 setup_slack_ns=0.74408 hold_slack_ns=0.080892 ...
    SIGNOFF PASS mutare_dfe_150: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... bench_throughput_msym_s=34.536 synth_cells=65625 ... cell_area_um2=1.3552e+06
             power_mw=49.471 period_ns=6.666 setup_slack_ns=0.14008 hold_slack_ns=0.080892 ...

Coverage 99.82% of lines and 98.91% of branches at both grades; mutants 26 of
30 and 17 of 20, the survivors those of the layout of 4e929aa (15, 16, 23,
25, 91, 99, 110; runs/layout_150_mends.rst); static IR drop 0.060% of VDD
and 0.030% of VSS at 137.5 MHz, 0.061% and 0.032% at 150 MHz. Synthesis:
1,048,562 um2 of cells (1,044,575 at 4e929aa), 3,099 buffers and ties
against 2,872. ``make directed-mutants`` found all 16 mutants at both
periods, and the nine directed tests passed on the routed netlist at both
periods.

Clean build
-----------

``make signoff`` in a fresh clone of f4700f3 beside the lock, with an empty
build folder and 8 threads, rebuilt the block from synthesis to GDS (the
reset tree stage included) and the views, and ended with exit 0 in 52
minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe_150: 31 passed; not applicable: frozen, levels, faults
    PASS reset crossing: 0 violations, 0 unread
    PASS capture on .../6_final.v: 84560 of 88144 bits compared, 3584 masked, 8 patterns of seed 1
    PASS lef pins: 360 pins of .../views/mutare_dfe.lef against views/mutare_dfe.lef,
         0 with other shapes, 0 antenna figures changed
    Error: eco_reset_tree.tcl, 176 reset tree eco: rebuffer40524/A would move from a net of
         'eq_rst_n' to a net of '', both must carry eq_rst_n through buffers   (make eco-reset-fault)
    9 passed, 0 failed    (directed tests on the routed netlist, 7.27 ns)
    9 passed, 0 failed    (the same at 6.666 ns)

``signoff run ... --release`` of both configurations on that build, side by
side at 6 threads each, ended in SIGNOFF PASS with 31 checks and the record
compared 19 of 19, in 28 min 37 s and 28 min 7 s::

    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mutare_dfe_150: 31 passed; not applicable: frozen, levels, faults

The four-state, fixed-rule, error-loop and scan shift checks and the views'
checks (``make views-check-faults`` with its two faulty SPEF copies) passed
in the same run. The routed DEF, the routed netlist, the synthesized
netlist, the LEF and both models are byte for byte those of the working
build; the GDS differs only in the time stamps of its library and structure
records (1,040 bytes at the same offsets, the same size).

CI's run (``.ci/run`` in a fresh clone, empty home, ``CI=true``) on f4700f3
with the system's ``PATH`` alone stopped before its first test: the system's
``python3`` refuses a package-index install of pytest (externally managed).
``.ci/run`` now installs pytest from the system's packages and falls back to
the package index only for a ``python3`` that does not see them; with the
``PATH`` of this machine's shell (a version manager's ``python3`` first), CI
exited 0 on f0a92a4 in 14 min 52 s. On 7e51fbd, whose code is that of f0a92a4,
CI exited 0 in 14 min 12 s with the system's ``PATH`` alone and in 13 min
34 s with the shell's ``PATH`` (a first start of the latter beside the former
stopped at the package manager's lock, which the other run held).

The kit's extra DRC rules ran in a DRC-only run (``--only drc``) on the
working build, whose routed DEF and netlist are those of the clean build,
from an uncommitted copy of the 137.5 MHz configuration with
``extra_rules`` set and ``patience = 4``, at 4 threads beside the clean
build's release runs. It passed in 48 min 21 s, each of the six extra-rule
parts and the front-end, back-end and well decks with 0 errors::

    PASS  drc          3 of 3 items passed, 2898 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
