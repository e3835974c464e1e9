First layout at 150 MHz
=======================

The first routed layout of release 1.4 is the branch head 49883f0 (flow
5abbd8b, RTL 1f7ee9e with the chain's selects registered), built from
synthesis to GDS with ``make THREADS=8`` on the three final files. The flow
times and repairs at 6.666 ns through ``constraints/func_150.sdc``, and no
constraint or flow setting was changed for this run. The whole build took
5 min 30 s: clock tree and its repair 1 min 45 s, global routing with its
repair 25 s, detailed routing 15 s. Every stage database is kept under
``build/flow/orfs/results``.

Stages
------

=================================  ==========================================
figure                             this layout
=================================  ==========================================
synthesized cell area              1,046,231 um2, 62,419 logic cells, as at
                                   1f7ee9e
global routing overflow            10,188 tracks on 2,479 edges after the
                                   first routes, 88 after the second and 2
                                   after five extra iterations, 0 on every
                                   layer in the final congestion report
tightest routing                   113% at (1675.8, 378.0) um, 2.4% of the
                                   die above 100%
detailed routing                   0 violations, 5,965,803 um of wire,
                                   636,960 vias, 0 antenna violations
flow's final report, setup         +0.274 ns at the slow corner
flow's final report, hold          +0.087 ns at the fast corner
routed cells                       80,879 (79,337 at release 1.2)
cell area once routed              1,348,286 um2 (goal at most 1,461,000,
                                   release 1.2 1,328,213)
=================================  ==========================================

The flow's final report extracts the routed wires itself and reads the
flow's constraints (``constraints/flow.sdc``), in which ``scan_en`` and
``test_mode`` are free. Under them the repairs after the tree and after
global routing each stopped on ``scan_en`` into a scan enable pin at 6.666
ns with its 2.9 ns input delay. The worst path of both runs from
``scan_en`` to the SCE pin of ``u_ahb_regs.cfg_radius[52]``, at -0.125 ns
after the tree and -0.149 ns after global routing.

Sign-off never times these paths at 150 MHz, since the functional mode holds
``scan_en`` at 0 and the shift mode runs at 25 MHz. Under the functional
constraints alone the flow's estimate reads every stage positive at the
slow corner (``make estimates``):

==================  ==========  =========  ==============================
stage               setup       hold       database
==================  ==========  =========  ==============================
placement           +0.233      --         ``3_place.odb``, ideal clocks
clock tree          +0.197      +0.095     ``4_cts.odb``
global routing      +0.289      +0.097     ``5_1_grt.odb``
detailed routing    +0.292      +0.096     ``5_route.odb``
==================  ==========  =========  ==============================

The placement and tree figures equal those of run record First placement
at 150 MHz, so the flow repeats itself on this RTL.

Cells added in layout
---------------------

``make layout-cells`` counts the cells as ``make power-budget`` does,
without a whole sign-off run. Release 1.2's column is its release layout
counted by the same script, which gives the figures of its run record.

=====================================  ===========  ===========
cause                                  1.2          1.4
=====================================  ===========  ===========
setup repair buffers                   9,256        9,935
clock tree buffers                     3,009        3,096
setup repair remapped gates            481          2,419
tie cells                              2,007        2,015
design repair buffers                  1,368        1,145
fanout trees (scan enable, resets)     1,082        876
hold cells                             870          914
port, scan port and clock pin buffers  353          353
scan lockup latch                      1            1
cells whose name is not in synthesis   18,427       20,754
added in layout                        16,340       17,991
=====================================  ===========  ===========

Cells added in layout are the routed cells less the spare cells (469,
the 52 clusters and their clock gate) and the 62,419 logic cells of
synthesis. The release adds 1,651 cells (10.1%) more than release 1.2.
Most of the growth is setup repair at the faster period, 1,938 more remapped
gates and 679 more buffers, while the electrical repair and the fanout
trees took 429 fewer.

The layout holds 949 hold cells against 895: 914 cells of hold repair (1 at
placement, 739 after the tree, 174 after global routing) and 35 delay cells
of the other repairs. By what each holds, through the buffers behind it:

=====================================  ===========  ===========
held ends                              1.2          1.4
=====================================  ===========  ===========
SRAM inputs                            427          336
register D                             364          414
scan data (SCD)                        40           114
output ports                           0            36
logic inputs                           38           14
register reset                         1            0
delay cells of other repairs           25           35
total                                  895          949
=====================================  ===========  ===========

The SRAM inputs took 91 fewer, and the scan data inputs and the output ports
110 more. The 36 hold cells at output ports sit in front of the output
buffers of ``hrdata`` and of the memory-test read ports. Their cause was not
traced further.

Sign-off timing
---------------

Both grades were read on the routed layout with ``signoff run CONFIG -j 4
--only parasitics,slack,clocks,electrical``, into ``build/so150_timing``
(11 min 20 s) and ``build/so137_timing`` (13 min 23 s). Both end in SIGNOFF
PARTIAL with the four checks passed. Slacks in ns:

=================  ==========  ==========  ==========  ==========
mode, corner       setup 150   hold 150    setup 137   hold 137
=================  ==========  ==========  ==========  ==========
func, slow         +0.254      +0.275      +0.858      +0.275
func, typical      +1.500      +0.156      +2.104      +0.156
func, fast         +2.125      +0.075      +2.729      +0.075
shift, slow        +16.217     +0.275      +16.217     +0.275
shift, typical     +17.682     +0.156      +17.682     +0.156
shift, fast        +18.482     +0.075      +18.482     +0.075
=================  ==========  ==========  ==========  ==========

At 150 MHz the worst setup end is sample buffer 3's B port into its pin
register::

   setup/func/slow_1p08V_125C  0.25355 ns (at least 0), u_sample_buffer.u_ram[3].u_macro/B_DOUT[6] to u_sample_buffer.gen_chan[3].b_pin_word[6]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   0.074668 ns (at least 0), hwdata[2] to u_ahb_regs.cfg_radius[24]$_DFF_PN1_/D
   recovery/func/slow_1p08V_125C  0.45095 ns (at least 0), eq_rst_n to u_config_sync.u_eq_state_sync.stage1$_DFF_PN0_/RESET_B

No end fails at either grade. ``make slack-classes``' script reads
sign-off's slack list with ``--signoff``, and gives at the slow corner:

=================================  ==========  ========  ===========  =========
class                              1.2 at      ends      150 MHz      137.5 MHz
                                   7.27 ns
=================================  ==========  ========  ===========  =========
SRAM read into its pin register    +0.434      448       +0.254       +0.858
context chain shift select         +0.548      2,667     +0.605       +1.209
FF lane output into the derotator  +0.562      103       +0.742       +1.346
reset release (recovery)           +0.434      1,040     +0.451       +1.055
decision loop                      +0.718      213       +0.710       +1.314
FF error                           +0.899      126       +0.811       +1.415
hold net                           +1.151      101       +1.003       +1.607
FB error                           +1.178      292       +1.174       +1.778
sample broadcast                   +2.014      76        +1.662       +2.266
=================================  ==========  ========  ===========  =========

Outside the classes only two ends are below +0.5 ns at 150 MHz,
``scan_in[0]`` into chain 0's first flop (+0.341, the crossings' bound) and
``dec_ready`` into the decision FIFO (+0.482). The worst hold ends at the
fast corner are ``hwdata`` into ``cfg_radius`` (+0.075) and the reset
removal (+0.099). The clocks check passes at both grades: eq_clk latency
1.899 ns at the slow corner, clock-pin slew at most 108.7 ps at the typical
corner against 150, and port registers within 0.094 ns (eq_clk) and 0.079
ns (hclk) of their mean. The electrical check passes with no pin over its
slew, capacitance or fanout limit.

Estimate against sign-off
-------------------------

``make estimate-check-setup`` times a stage with the flow's estimate and
compares its slow setup with sign-off's functional slack list at 150 MHz on
sign-off's 200 worst setup ends (+0.254 to +0.470 ns), end by end. It fails
when an end reads more than 0.10 ns better than sign-off
(``ESTIMATE_OPTIMISM``). The tables are
``build/flow/estimates/<stage>_setup_against_signoff.tsv``. Estimate less
sign-off, in ns:

=================  ================  ========  ===========  ===============
stage              range             median    ends above   check
                                               0.10
=================  ================  ========  ===========  ===============
placement          -0.192 to +1.504  -0.072    1            fails
clock tree         -0.144 to +0.113  +0.008    2            fails
global routing     -0.034 to +0.128  +0.043    2            fails
detailed routing   -0.035 to +0.129  +0.044    2            fails
=================  ================  ========  ===========  ===============

199 of the 200 ends are SRAM reads. After global routing the two ends above
the bar are context SRAM 0's ``B_DOUT[1]`` into ``u_bist_port.context_b_pin[1]``
(+0.128, sign-off +0.279) and into ``u_context_store.read_data[1]`` (+0.122).
After the tree they are the same ``context_b_pin[1]`` (+0.113) and sample
buffer 3's ``b_pin_word[6]`` (+0.110). The worst end read in both timers
splits as follows:

=====================================  ==========  ==========
part of the path                       estimate    sign-off
=====================================  ==========  ==========
SRAM clock pin ``B_CLK``               1.724       1.750
access time                            5.590       5.591
two inverters                          0.159       0.151
wire into ``context_b_pin[1]``         0.078       0.129
slew at its D                          0.171       0.257
setup time                             0.348       0.380
capture clock                          1.812       1.782
slack                                  +0.406      +0.279
=====================================  ==========  ==========

Half of the error is the clock tree, which the estimate reads 0.026 ns early
at the SRAM and 0.030 ns late at the register. The other half is the long
wire of 0.2 pF from the SRAM's inverter pair to the pin register, whose delay
and far-end slew the estimate reads low (0.051 ns of wire delay and 0.032 ns
of setup time). The same split holds over the 200 ends. Timed again with
sign-off's SPEF in the flow's timer, the clock part is 0.000 to +0.067 ns
(median +0.043, the SRAM clock pins 0.026 ns early and the registers 0.028
ns late), the data path -0.050 to +0.049 ns (median +0.002) and the setup
time up to +0.032 ns.

At placement the one end above the bar is ``scan_in[0]`` into chain 0's
head, ``u_config_sync.sent_cfg[52]`` SCD (estimate +1.845, sign-off
+0.341). It is timed by the crossings' bound, which ignores clock latency,
while the input delay counts from the mean clock arrival. With ideal
clocks that reference is 0 rather than 1.99 ns. The net behind the port's
buffer carries 0.468 pF and reaches the SCD pin with 1.086 ns of slew. After
the tree the estimate reads it 0.144 ns pessimistic.

The worst 200 ends hold no other class of the plan. Over all ends with
sign-off slack below 1 ns, after global routing the estimate reads the
chain's select up to +0.378 ns optimistic (``gen_slice[8]`` bit 108 from
``shift_range[5]``, sign-off +0.605). A staging end outside the select class
reads +0.494 ns (``gen_slice[8]`` bit 100 from ``gen_slice[11]`` bit 20,
sign-off +0.554). On that path an ``sg13g2_inv_4`` drives a net of 0.49 pF
in the estimate and 0.55 pF in sign-off. The driver and the
``sg13g2_a21o_1`` at the net's far end take 0.374 and 0.778 ns in the
estimate, and 0.239 and 1.377 ns in sign-off. The estimate thus lumps the
net at its driver and reads the far end, behind the wire's resistance,
0.46 ns early. The FF error class reads up to +0.194 ns optimistic. The
setup repair margin of 0.17 ns covers the worst 200 ends (at most +0.129)
but not these.

The hold estimate keeps within its bar. ``make estimate-check`` on the
global-routed database against sign-off's shift mode at the fast corner
(150 MHz run) reads the 249 crossing ends within -0.037 to +0.040 ns
(eq_clk to hclk -0.037 to -0.007, hclk to eq_clk +0.012 to +0.040) and the
200 worst hold ends within -0.021 to +0.065 ns, so the hold margin of 0.1 ns
stands.

What failed and what was not run
--------------------------------

``make estimate-check-setup`` fails at every stage, with the two SRAM reads
above after the tree and after routing, and with ``scan_in[0]`` at
placement. The estimate's rules and the margin were not changed in this
run, so the plan's bar of 0.10 ns is not met. The flow's repairs after the
tree and after global routing ended short on the ``scan_en`` paths of the
flow's constraints (-0.125 and -0.149 ns, with 306 and 337 ends short of
the 0.17 ns margin), which sign-off does not time.

Not run: the SRAM clocks clocked early by the tree (no skew groups are in
the flow yet, so the SRAM read is the worst class), the whole sign-off of
either grade and its other checks (DRC, LVS, power, the gate-level benches,
equivalence, views), ``make check-spares``, ``make check-scan`` and ``make
equiv-placed`` on this layout, the directed tests on the routed netlist and
the views of the 150 MHz grade. Power was not measured.

Whole sign-off run at 150 MHz
-----------------------------

The whole command ran once on this layout with signoff/mutare_dfe_150.toml
(4 jobs, its own output folder, 91 minutes, beside the closing runs of
release 1.3.1). It is not a release run: the build has no views and
runs/signoff.csv no row for ``mutare_dfe_150``, and those are its only
failures::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/flow/views/mutare_dfe.lef
    PASS  bench        16 of 16 items passed, 715 s
    PASS  slack        42 of 42 items passed, 891 s
    PASS  power        4 of 4 items passed, 1208 s
    PASS  lvs          10 of 10 items passed, 2410 s
    PASS  rtl          7 of 7 items passed, 2646 s
    PASS  drc          3 of 3 items passed, 3296 s
    PASS  routing      6 of 6 items passed, 4937 s
    PASS  gatesim      24 of 24 items passed, 5034 s
    PASS  mutants      2 of 2 items passed, 5443 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mutare_dfe_150: run once with --record, and commit it
    SIGNOFF FAIL mutare_dfe_150 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Every other check passed: lock, design, size, structure, placement,
antenna, crossings, grid, macros, equiv, coverage, parasitics, electrical,
corners, exceptions, clocks, sdc, constrained, ir and goals. Its figures:
setup +0.254 ns and hold +0.075 ns, 34.536 Msym/s from the locked bench at
6.666 ns, power 49.19 mW at the typical corner in sign-off's reading on the
workload at 150 MHz (goal at most 54.6 mW; the edge-counted figure of
``make power-budget`` was not taken), 1,348,286 um2 of cells, 5,965,803 um
of wire, coverage 99.82% of lines and 98.90% of branches, mutants 27 of 30
and 17 of 20. The whole command was not run at 137.5 MHz on this layout.
