Hand-off views
==============

``make views`` writes the views that the top level reads into
``build/flow/views``, from the routed database and the constraints alone, so
it never reruns the flow. Its checks also read the sign-off command's timing
of the same layout, from the folder given as ``SIGNOFF_REPORTS`` (by default
``build/signoff/mutare_dfe``, the command's own output folder), and stop with
a message naming the command to run when that folder holds no timing. The
changes below were made and measured on the layout of flow 32b6fab (RTL
8b504db), in 72 seconds on 4 cores, against a sign-off run of the parasitics
and slack checks on that layout (setup +0.592 ns, hold +0.063 ns). The views
of the present layout, flow 733f1c4, follow them, with the complete netlists
and the model check on every port arc.

=========================  ==================================================
view                       content
=========================  ==================================================
``mutare_dfe.lef``         abstract, 3,512.64 x 895.86 um, 360 pins (VDD and
                           VSS on TopMetal1), Metal1 to TopMetal1 blocked
                           over the block, antenna figures on every signal
                           pin
``mutare_dfe_slow.lib``    timing model at 1.08 V, 125 C, maximum RC
``mutare_dfe_fast.lib``    timing model at 1.32 V, -40 C, minimum RC
``mutare_dfe_*.spef``      parasitics of each corner
``func.sdc``,              the constraints of each mode in plain SDC
``shift.sdc``
``mutare_dfe.gds``         the layout of the same run
``mutare_dfe.v``           routed netlist with every instance, for timing
``mutare_dfe.cdl``         the same instances with their supplies, for LVS
=========================  ==================================================

The LEF and both models begin with a line that names ``make views`` and the
script that wrote them, and are written the same byte for byte on a second
run.

Constraints
-----------

The project's constraints place the port budgets at the mean clock arrival
through the sign-off installation's ``sdc.tcl``, which exists only on this
machine. ``flow/write_constraints.tcl`` reads each mode's file in a session on
the routed database with both corners and their parasitics loaded and writes
the constraints back with ``write_sdc``. Every budget then refers to a
register clock pin by ``-reference_pin``, chosen nearest the mean arrival at
both corners, and the file holds the same clocks, uncertainty, derates, case
analysis, drivers and loads. The writer names the slow library in each
``set_driving_cell``, so that name is taken out. The files are generated from
whatever ``constraints/func.sdc`` and ``shift.sdc`` hold.

``flow/check_constraints.tcl`` times each mode twice in separate sessions,
once from the project's file and once from the hand-off file, which must read
without a warning and without the sign-off procedures. The worst setup and
hold paths of the sample inputs, the AHB inputs, the decision outputs and
``hrdata`` must have the same start, end and slack at both corners::

    sdc func slow: samples   max smp_valid                u_sample_buffer.u_port_gate.u_cell       2.2796
    sdc func slow: ahb       max haddr[4]                 u_ahb_regs.hrdata[8]$_DFF_PN0_           5.1692
    sdc func slow: decisions max u_decision_fifo.head[3]$_DFFE_PN0P_ dec_i[3]                                 1.1336
    sdc func slow: hrdata    max u_ahb_regs.hrdata[5]$_DFF_PN0_ hrdata[5]                                9.0961
    sdc func fast: samples   min smp_i[1]                 u_sample_buffer.port_i[1]$_DFF_P_        0.2065
    sdc func pass
    sdc shift pass

Sign-off reads the project's file one corner at a time and picks its register
at each. From its own figures, the registers of the hand-off files lie close
to its choice:

======  ======  =================  ===================
corner  clock   hand-off register  sign-off's register
======  ======  =================  ===================
slow    eq_clk  1.7553 ns          1.7533 ns
slow    hclk    1.5684 ns          1.5637 ns
fast    eq_clk  0.7820 ns          0.7813 ns
fast    hclk    0.7103 ns          0.7102 ns
======  ======  =================  ===================

OpenSTA read both hand-off files, linked to the hand-off netlist with only the
fast corner's Liberty, without a warning.

Parasitics
----------

Sign-off extracts once with the kit's rules, after giving the cut layers the
resistance of the technology LEF, and scales the capacitance by 1.12 at the
slow corner and by 0.88 at the fast one through the SPEF's capacitance unit.
The views were extracted the same way. The routed database carries the via
resistances of the flow's RC settings, a tenth of the LEF's from Via1 up, so
the earlier SPEF files held a quarter of sign-off's resistance and the same
capacitance at both corners.

==========  ========================  ========================  ===============
corner      before (C, R)             now (C, R)                sign-off (C, R)
==========  ========================  ========================  ===============
slow        831.3 pF, 3.52 Mohm       931.1 pF, 14.53 Mohm      907.2 pF,
                                                                14.62 Mohm
fast        831.3 pF, 3.52 Mohm       731.6 pF, 14.53 Mohm      712.8 pF,
                                                                14.62 Mohm
==========  ========================  ========================  ===============

The sums run over every net. The layout tool's extraction reads 2.6% more
capacitance in total than sign-off's (4% at the median net) and 0.6% less
resistance.

Models
------

The check of this section was later replaced by the comparison of every port
arc with a flat timing (Netlists and the model check on every arc). Each
model is written in a session with only its corner's Liberty and SPEF,
from the functional constraints without driving cells. ``flow/check_models.tcl``
times each model under a wrapper with sign-off's clocks, drivers and loads
and propagated clocks, and compares four port arcs with the same paths in
sign-off's timing at that corner. Sign-off's slack is taken back to an arc
without the 5% derate of the clock paths and of clock-to-output paths. An
input's data path keeps its late derate, which is added to the tolerance of
20 ps and 3% of the arc. The AHB input is ``hwdata[31]``, since sign-off
lists one path for each end, and the worst path of most AHB inputs ends on an
``hrdata`` register that another input reaches later.

=======================  ======  ==========  ==========  ==========
arc                      corner  before      now         sign-off
=======================  ======  ==========  ==========  ==========
``smp_i[0]`` setup       slow    -0.5948 ns  -0.7245 ns  -0.7665 ns
``hwdata[31]`` setup     slow    -0.5951 ns  -0.7255 ns  -0.7594 ns
eq_clk to ``dec_valid``  slow     3.4171 ns   3.7176 ns   3.6414 ns
hclk to ``hrdata[0]``    slow     1.9980 ns   2.1501 ns   2.0968 ns
``smp_i[0]`` setup       fast    -0.3084 ns  -0.3632 ns  -0.3814 ns
``hwdata[31]`` setup     fast    -0.3165 ns  -0.3684 ns  -0.3822 ns
eq_clk to ``dec_valid``  fast     1.4685 ns   1.4949 ns   1.4682 ns
hclk to ``hrdata[0]``    fast     0.8893 ns   0.9435 ns   0.9192 ns
=======================  ======  ==========  ==========  ==========

The earlier models fail the check at both corners (eq_clk to ``dec_valid``
224 ps short at the slow corner). The present ones pass with the largest
difference at eq_clk to ``dec_valid``, 76 ps of 129 allowed at the slow
corner. The block timed flat on the views' own slow SPEF gives 3.6851 ns
there, so about 44 ps come from the extraction and 33 ps from the model. The
models count the block's clock latency only where the top propagates its
clocks.

Antenna figures
---------------

``flow/write_abstract.tcl`` adds up, for each signal pin, the gate areas
(``ANTENNAGATEAREA``) and diffusion areas (``ANTENNADIFFAREA``) of the cell
pins on the pin's net, as the kit's cell and SRAM LEFs give them, and writes
them under the oxide model ``OXIDE1``. The gate area is given on the pin's own
layer and the diffusion area on the highest layer of the net inside the
block, so a top-level check counts the gates as soon as its wire reaches the
pin and the drivers and diodes only once the block's wiring is complete.
Inputs carry their gate area, including 0 for the unread ``haddr[1:0]`` and
``htrans[0]``, and the six inputs with an antenna diode also carry its
diffusion area. Outputs carry their driver's diffusion area. The partial
metal and cut areas and the cumulative ratios are those of the abstract
writer.

The writer had already given the needed figure on 355 of the 358 signal pins,
with the same areas as these, but none on the three unread inputs, and on 168
of the 239 inputs with gates it names a higher layer for the gate area. The
closing check now requires a gate area on every input and a diffusion area on
every output::

    lef: 3512.64 x 895.86 um, 360 pins (2 on TopMetal1 supplies); def: 3512.64 x 895.86 um, 360 pins
    lef antenna: 242 inputs with gate area, 116 outputs with diffusion area, 0 signal pins without
    spef slow: 78342 nets; def: 78342 nets
    spef fast: 78342 nets; def: 78342 nets
    lib slow: eq_clk to dec_valid 3.5020 ns, smp_i[0] setup -0.6250 ns, hold 0.9793 ns
    lib fast: eq_clk to dec_valid 1.4167 ns, smp_i[0] setup -0.3319 ns, hold 0.4695 ns
    views pass

The ``lib`` lines read each model back with ideal clocks and no load, and so
differ from the arcs above.

The layout of flow 733f1c4
--------------------------

``make views`` on the layout of flow 733f1c4, against the sign-off command's
slack and electrical run on it (setup +0.436 ns, hold +0.060 ns), passes
every check in 68 seconds on 4 cores. The LEF and both models are the ones
committed in views/ (``make views-commit``)::

    lef: 3512.64 x 895.86 um, 360 pins (2 on TopMetal1 supplies); def: 3512.64 x 895.86 um, 360 pins
    lef antenna: 242 inputs with gate area, 116 outputs with diffusion area, 0 signal pins without
    spef slow: 78676 nets; def: 78676 nets
    spef fast: 78676 nets; def: 78676 nets
    sdc func pass
    sdc shift pass
    model slow: smp_i[0] setup         model -0.8699 ns, sign-off -0.9175 ns, difference +0.0476 (allowed 0.0985) ok
    model slow: hwdata[31] setup       model -0.8198 ns, sign-off -0.8778 ns, difference +0.0580 (allowed 0.0891) ok
    model slow: eq_clk to dec_valid    model  2.9454 ns, sign-off  2.8974 ns, difference +0.0480 (allowed 0.1069) ok
    model slow: hclk to hrdata[0]      model  2.2426 ns, sign-off  2.2025 ns, difference +0.0401 (allowed 0.0861) ok
    model fast: smp_i[0] setup         model -0.4214 ns, sign-off -0.4425 ns, difference +0.0211 (allowed 0.0541) ok
    model fast: hwdata[31] setup       model -0.4144 ns, sign-off -0.4373 ns, difference +0.0229 (allowed 0.0500) ok
    model fast: eq_clk to dec_valid    model  1.2702 ns, sign-off  1.2508 ns, difference +0.0194 (allowed 0.0575) ok
    model fast: hclk to hrdata[0]      model  0.9858 ns, sign-off  0.9668 ns, difference +0.0190 (allowed 0.0490) ok
    sdc slow: eq_clk budgets from a register at 1.9615 ns, sign-off's at 1.9588 ns
    sdc slow: hclk budgets from a register at 1.6760 ns, sign-off's at 1.6754 ns
    sdc fast: eq_clk budgets from a register at 0.8648 ns, sign-off's at 0.8645 ns
    sdc fast: hclk budgets from a register at 0.7549 ns, sign-off's at 0.7547 ns
    views pass

``make signoff`` builds the LEF and models before it runs the command, whose
rebuilt check holds the committed ones to them, and runs ``make views``
against the command's own timing after it.

Netlists and the model check on every arc
-----------------------------------------

The figures of this section come from the release 1.0 layout (flow 733f1c4
on RTL 8b504db), whose views ``make views`` of commit 800f9dc built into an
empty views folder, with ``SIGNOFF_REPORTS`` naming the release sign-off run
on that layout.

The hand-off netlist was a copy of the flow's final netlist, which leaves out
the physical-only cells. It held 78,056 instances, while the routed DEF holds
192,215 components, and the 15 antenna diodes that both SPEF files connect
were missing. A timing reader warned when it read the SPEF with it (48
warnings in the layout tool's timer, 51 in OpenSTA 3.1.0), and an LVS of the
block's netlist against its GDS could not have matched. ``flow/write_netlist.tcl``
now writes two netlists in a session of its own on ``6_final.odb``:

======================  ==========================  ==============================
file                    instances                   form
======================  ==========================  ==============================
``mutare_dfe.v``        all 192,215: 78,050 logic   Verilog with signal pins only;
                        cells, 6 SRAMs, 15 antenna  fill and decap cells are
                        diodes, 114,144 fill cells  instances without connections
``mutare_dfe.cdl``      the same 192,215            CDL calls of the kit's cell
                                                    and SRAM subcircuits, with
                                                    ``VDD`` and ``VSS`` connected
                                                    and as pins of the block
======================  ==========================  ==============================

The layout has no decap cells yet, and the kit has no tap cells. Both
writers take every instance of the database, and the name check below holds
both files to the DEF, so a decap cell missing from either would fail it.

The Verilog carries no supply pins, because the kit's Liberty gives none. A
Verilog netlist written with its supplies made OpenSTA warn 384,436 times,
once for each supply pin of each instance. The kit's slow and fast Liberty
have cells for the fill, decap and antenna cells (the fill and decap cells
without pins), so the Verilog links without an unresolved cell. Read with
only one corner's Liberty (cells and SRAM) and that corner's views SPEF, it
gave 0 warnings in the layout tool's timer and in OpenSTA 3.1.0 at both
corners, with 0 unannotated drivers. The model check's flat session repeats
this count on every run and fails on a warning.

The CDL is meant for a chip-level LVS, which reads the kit's cell CDL for the
transistors of the decap cells and diodes. In the SRAM calls the SRAM's
``VDD!`` and ``VDDARRAY!`` go to ``VDD`` and ``VSS!`` to ``VSS``. KLayout
0.30.8's SPICE reader read it with the kit's cell CDL and the SRAM's
subcircuit header alone (the kit's SRAM CDL stops that reader on a pin count
inside its own subcircuits): 360 pins, 192,215 subcircuit calls, 78,678 nets,
``VDD`` on 192,221 subcircuit pins and ``VSS`` on 192,215. No LVS was run with
it.

``scripts/check_view_names.py`` now runs in ``make views``. It requires every
net, instance, port and mapped name of each SPEF file, and the cell of each
instance that a ``*CONN`` names, in the Verilog, and holds the Verilog's and
the CDL's instances to the DEF's components::

    names netlist: 192215 instances, 78676 nets, 358 ports; def: 192215 components
    names cdl: 192215 instances
    names mutare_dfe_slow.spef: 156747 mapped names, 78676 nets, 78071 instances, 358 ports; missing in the netlist: 0 nets, 0 instances, 0 ports, 0 other names
    names mutare_dfe_fast.spef: 156747 mapped names, 78676 nets, 78071 instances, 358 ports; missing in the netlist: 0 nets, 0 instances, 0 ports, 0 other names
    names pass

The new netlist also passed against sign-off's own SPEF files of the release
run (270,891 mapped names each, 0 missing). The release 1.0 netlist against
those files fails::

    names: the netlist has 78056 instances and the DEF declares 192215 components (192215 listed)
    names: 114159 components of the DEF are not in the netlist: ANTENNA_1, ANTENNA_10, ANTENNA_11, ANTENNA_12, ANTENNA_13 and 114154 more
    names: 15 instances of slow_1p08V_125C.spef are not in the netlist: ANTENNA_1, ANTENNA_10, ANTENNA_11, ANTENNA_12, ANTENNA_13 and 10 more
    names: 114144 mapped names of slow_1p08V_125C.spef are not in the netlist: FILLER_0_0, FILLER_0_1003, FILLER_0_1011, FILLER_0_1019, FILLER_0_1027 and 114139 more

The model check compared four arcs per corner with sign-off's timing.
``flow/check_models.tcl`` now times each corner in two sessions. The flat
session reads the hand-off netlist with only that corner's Liberty and the
views' SPEF of that corner, and the model session reads the model under a
wrapper with the corner's cell Liberty for the driving cells. Both take the
clocks, case analysis, driving cells, loads and derates of the hand-off
``func.sdc``, set every port at 0 from one clock at a time, without
uncertainty, and make the two clocks asynchronous in place of the crossing
exceptions. From each port they derive the setup arc (period less the worst
setup slack), the hold arc (the worst hold slack negated) and the latest and
earliest clock-to-output arrival, for every bit of every port and against
each clock. Both sides must hold the same arcs, and each pair must agree
within 20 ps and 3% of the flat arc. The table of every arc goes to
``build/flow/views/work/arcs_slow.txt`` and ``arcs_fast.txt``.

The writer puts the derates of the functional constraints into the setup and
hold arcs and leaves them out of the clock-to-output arcs, which the wrapper
derates as cell delays. Both ways were compared at the slow corner:

======================  ==========  ================  ================  ==========  ==========
derates                 arcs off    worst setup       worst hold        output max  output min
======================  ==========  ================  ================  ==========  ==========
on neither side         471 of 704  +0.2537 ns        +0.2241 ns        +0.0262 ns  +0.0203 ns
                                    (``haddr[5]``)    (``hresetn``)
on both sides           3 of 704    +0.0937 ns        -0.0711 ns        +0.0275 ns  +0.0193 ns
                                    (``scan_in[3]``)  (``scan_in[3]``)
======================  ==========  ================  ================  ==========  ==========

The check keeps the derates on both sides. The three arcs still off belong to
``scan_in[2]`` and ``scan_in[3]``, whose pins reach their first buffer over
1.4 and 1.6 mm of wire (0.24 and 0.35 pF). A driver outside the block sees
that capacitance lumped at the model's pin, where inside the block the wire's
resistance shields part of it, so the driving cell in the wrapper is about
0.15 ns slower than in the flat timing and the model's own arc makes up only
part of it. ``scan_in`` is not captured in the functional mode, whose
``scan_en`` is held at 0, so the Makefile waives these two ports. Their arcs
are still compared and tabled, and the log lists them:

======  ==============  ==========  ==========  ==========  ==========
corner  arc             model       flat        difference  allowed
======  ==============  ==========  ==========  ==========  ==========
slow    scan_in[2] s.   -0.2462 ns  -0.2953 ns  +0.0491 ns  0.0289 ns
slow    scan_in[3] s.   -0.5671 ns  -0.6608 ns  +0.0937 ns  0.0398 ns
slow    scan_in[3] h.    1.0360 ns   1.1071 ns  -0.0711 ns  0.0532 ns
fast    scan_in[2] s.   -0.1642 ns  -0.1903 ns  +0.0261 ns  0.0257 ns
fast    scan_in[3] s.   -0.2657 ns  -0.3019 ns  +0.0362 ns  0.0291 ns
======  ==============  ==========  ==========  ==========  ==========

(s. setup, h. hold.) Every other arc agrees:

=========================  ============================  ============================
                           slow                          fast
=========================  ============================  ============================
arcs compared              704 (236 setup, 236 hold,     704
                           116 of each output arc)
worst setup difference     +0.0276 ns (``scan_in[1]``)   +0.0175 ns (``scan_in[1]``)
worst hold difference      +0.0214 ns                    -0.0124 ns (``scan_in[1]``)
                           (``bist_a_bm[13]``)
worst output max           +0.0275 ns                    +0.0125 ns
                           (``bist_a_dout[1]``)          (``bist_b_dout[17]``)
worst output min           +0.0193 ns                    +0.0106 ns (``dec_q[0]``)
                           (``bist_a_dout[3]``)
=========================  ============================  ============================

No port has an arc on one side only. ``haddr[0]``, ``haddr[1]`` and
``htrans[0]`` (unread) and ``scan_en`` and ``test_mode`` (held at 0) have
none on either side. ``eq_rst_n`` has setup and hold arcs against both
clocks, since it also reaches ``hclk`` registers, and both pairs agree.

The tolerance allows 21 to 101 ps on the setup arcs and 24 to 67 ps on the
hold arcs at the slow corner, 20 to 49 ps and 27 to 42 ps at the fast
corner, and 48 to 161 ps on the clock-to-output arcs. Hold binds at the fast
corner, where the largest allowance (42 ps) is below the constraints' hold
uncertainty of 50 ps and below the smallest hold slack that sign-off leaves
on an input path (+0.060 ns at ``scan_in[5]``, and +0.094 ns at ``htrans[1]``
among the functional inputs), and the largest difference found is 12 ps. The setup
allowances stay below half the setup uncertainty of 0.22 ns and a quarter of
the smallest setup slack from an input (+0.465 ns at the slow corner), and
the output allowances below the outputs' smallest slacks (+1.095 ns setup,
+0.148 ns hold at the fast corner). A model error inside the tolerance
therefore stays inside the margins that a top with the block's constraints
keeps.

``make views`` passed every check on 4 threads in 80 and 89 seconds in two
runs into an empty views folder, and in 45 seconds when only the checks
ran. The name check
takes 17 seconds, and the model check about 2 seconds a corner (1.7 seconds
for the flat session, which reads the netlist and SPEF). The LEF and both
models came out equal byte for byte to those committed in views/::

    flat slow: 192215 instances, 78676 nets, 0 warnings reading the netlist and SPEF
    flat slow: 704 arcs
    model slow: 704 arcs of 351 ports compared, no arc on either side for haddr[0], haddr[1], htrans[0], scan_en, test_mode
    model slow: worst setup      +0.0276 ns at scan_in[1] (eq_clk, allowed 0.0285)
    model slow: worst hold       +0.0214 ns at bist_a_bm[13] (eq_clk, allowed 0.0596)
    model slow: worst output max +0.0275 ns at bist_a_dout[1] (eq_clk, allowed 0.1401)
    model slow: worst output min +0.0193 ns at bist_a_dout[3] (eq_clk, allowed 0.1255)
    model slow pass
    model fast: worst setup      +0.0175 ns at scan_in[1] (eq_clk, allowed 0.0250)
    model fast: worst hold       -0.0124 ns at scan_in[1] (eq_clk, allowed 0.0303)
    model fast: worst output max +0.0125 ns at bist_b_dout[17] (eq_clk, allowed 0.0678)
    model fast: worst output min +0.0106 ns at dec_q[0] (eq_clk, allowed 0.0622)
    model fast pass

The sign-off timing is now read only for the budgets' reference registers
(the ``sdc`` lines of the check, unchanged at 1.9615 against 1.9588 ns for
``eq_clk`` at the slow corner).

=============================  =============================  =============================
                               before                         now
=============================  =============================  =============================
hand-off netlist instances     78,056                         192,215 (Verilog and CDL)
warnings reading it with SPEF  48 (layout tool), 51           0 and 0
                               (OpenSTA)
SPEF names not in the netlist  15 instances, 114,144 other    0
model arcs compared            4 a corner, setup and          704 a corner, setup, hold and
                               clock-to-output, against       both clock-to-output arcs,
                               sign-off                       against the flat timing
largest difference             58 ps slow, 23 ps fast         28 ps slow, 18 ps fast, the
                                                              two waived ports aside
=============================  =============================  =============================

Release 1.0.1 layout
--------------------

The layout of flow f56e1c5 puts each input's first buffer at its pin and a
buffer beside each clock pin (run record Pin buffers and the release 1.0.1
layout), and carries 84,399 decap cells. ``make views`` on it, against the
sign-off run of its parasitics and slack, passed with no waiver::

    names netlist: 198667 instances, 81617 nets, 358 ports; def: 198667 components
    names mutare_dfe_slow.spef: 162614 mapped names, 81617 nets, 80997 instances, 358 ports; missing in the netlist: 0 nets, 0 instances, 0 ports, 0 other names
    flat slow: 198667 instances, 81617 nets, 0 warnings reading the netlist and SPEF
    model slow: 704 arcs of 351 ports compared, no arc on either side for haddr[0], haddr[1], htrans[0], scan_en, test_mode
    model slow: worst setup      +0.0060 ns at haddr[11] (hclk, allowed 0.1018)
    model slow: worst hold       -0.0012 ns at dec_ready (eq_clk, allowed 0.0563)
    model fast: worst setup      +0.0032 ns at haddr[8] (hclk, allowed 0.0453)
    model fast: worst hold       +0.0006 ns at bist_b_men (eq_clk, allowed 0.0350)

==================  ==============  ==============  ==============
worst difference    release 1.0     inputs at pins  release 1.0.1
(slow corner)       (waiver)        (no waiver)
==================  ==============  ==============  ==============
setup               +27.6 ps        -21.6 ps, off   +6.0 ps
hold                +21.4 ps        +23.9 ps        -1.2 ps
clock to output     +27.5 ps        +24.3 ps        +3.7 ps
==================  ==============  ==============  ==============

The middle column is the layout with the inputs' buffers at their pins and
the clock pins still driving the tree's root 0.77 and 0.86 mm away. Its
check failed on one arc, ``hwdata[19] setup hclk: model -0.0176 ns, flat
0.0040 ns, difference -0.0216, allowed 0.0201``. Every hclk setup arc was
off by 21 to 22 ps and every hold arc by 24 ps, and the eq_clk arcs by 13
and 14 ps, one offset a clock, which pointed at the clock pins' wire. With a
buffer beside each clock pin the offsets went away.

Checks seen failing
-------------------

* The project's ``func.sdc`` in place of the hand-off file: ``func.sdc
  brought in the sign-off SDC procedures``.
* The sample inputs' setup budget raised from 2.9 to 3.0 ns in the hand-off
  ``func.sdc``: ``sdc func differs: slow samples max gives smp_valid
  u_sample_buffer.u_port_gate.u_cell 2.1796, the project's constraints ...
  2.2796``, and the same at the fast corner.
* A slow model written from the fast corner's Liberty and parasitics: all four
  arcs off, eq_clk to ``dec_valid`` 1.5451 against 3.6414 ns.
* A slow model written with the fast corner's capacitance: all four arcs off,
  eq_clk to ``dec_valid`` 3.3221 against 3.6414 ns.
* One ``ANTENNAGATEAREA`` taken off ``smp_i[0]`` in the LEF: ``mutare_dfe.lef
  gives no antenna figure for smp_i[0]``.
* ``SIGNOFF_REPORTS`` naming a missing folder: ``views: no sign-off timing in
  ...``.
* The release 1.0 netlist in the name check against sign-off's SPEF files:
  the lines in Netlists and the model check on every arc.
* The release 1.0 netlist in the model check's flat session: ``flat slow:
  78056 instances, 78676 nets, 48 warnings reading the netlist and SPEF``,
  and the session stops.
* A copy of the slow model with the ``hold_rising`` tables of ``smp_i[0]``
  raised by 0.1 ns: ``model slow off: smp_i[0] hold eq_clk: model 1.3396 ns,
  flat 1.2184 ns, difference +0.1212, allowed 0.0566``.
* A copy of the slow model without the ``hold_rising`` group of ``smp_i[0]``:
  ``model slow off: smp_i[0] hold eq_clk: OFF, not in the model``.
* The release 1.0 models before the waiver of ``scan_in[2]`` and
  ``scan_in[3]``: three arcs off at the slow corner and two at the fast one,
  as tabled above.

The last four were run by hand with the environment of the Makefile's
recipe, the model copies in a scratch folder.

The earlier checks were seen to fail on a missing database, a missing fast
Liberty, a corner without Liberty, the slow model copied over the fast one
and a LEF with one pin removed.

Limits
------

* The setup and hold arcs of the models carry the 5% derate of the
  functional constraints, and the clock-to-output arcs carry none, so the
  top's own derate applies to them. A top that times with another derate
  still gets 5% on the block's input checks.
* The models are functional. ``scan_en`` and ``test_mode`` are held at 0 and
  have no arcs, nor have the unread inputs ``haddr[1:0]`` and ``htrans[0]``.
  The writer warns that it leaves out the clock-to-clock exceptions of the
  constraints. Every port is timed against its own clock, except that
  ``eq_rst_n`` also has setup and hold arcs against ``hclk``, which a top
  without the block's crossing exceptions would time as a crossing.
* The waiver of ``scan_in[2]`` and ``scan_in[3]`` held for the release 1.0
  layout only. The release 1.0.1 layout puts every input's first buffer at
  its pin, and its check has no waiver (Release 1.0.1 layout, above).
* The SPEF files carry the corner's factor as their capacitance unit
  (``*C_UNIT 1.12 PF``), as sign-off's do. A reader that accepts only a unit
  of 1 would take the nominal capacitance.
* The CDL netlist was read back by KLayout's SPICE reader but not run in an
  LVS. Its internal names keep the writer's escapes (``slot_2\[0\]``).
* The model check holds the models to a flat timing on the views' own SPEF,
  so the extraction is compared with sign-off's only as in Parasitics. The
  check reads sign-off's timing for the reference registers alone, and
  trusts ``SIGNOFF_REPORTS`` to come from the same layout.
* The antenna figures were not tried in a top-level antenna check, and the
  writer's partial areas and ratios were not checked.
