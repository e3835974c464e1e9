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
of the present layout, flow 733f1c4, are at the end.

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
``mutare_dfe.gds``,        the layout and routed netlist of the same run
``mutare_dfe.v``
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

Each model is written in a session with only its corner's Liberty and SPEF,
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

The earlier checks were seen to fail on a missing database, a missing fast
Liberty, a corner without Liberty, the slow model copied over the fast one
and a LEF with one pin removed.

Limits
------

* The models carry no on-chip variation derate, which the top applies.
* The models are functional. ``scan_en`` and ``test_mode`` are held at 0 and
  have no arcs, nor have the unread inputs ``haddr[1:0]`` and ``htrans[0]``.
  The writer warns that it leaves out the clock-to-clock exceptions of the
  constraints, which do not matter because every port is timed against one
  clock.
* The SPEF files carry the corner's factor as their capacitance unit
  (``*C_UNIT 1.12 PF``), as sign-off's do. A reader that accepts only a unit
  of 1 would take the nominal capacitance.
* The hand-off netlist, copied from the flow's final netlist, leaves out the
  six antenna diodes that the SPEF names on input nets, and OpenSTA warns 18
  times when it reads the SPEF with it.
* The model check trusts ``SIGNOFF_REPORTS`` to come from the same layout,
  and compares four arcs. Hold arcs and the other ports were not compared.
* The antenna figures were not tried in a top-level antenna check, and the
  writer's partial areas and ratios were not checked.
