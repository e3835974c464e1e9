First placement at 150 MHz
==========================

The first layout of release 1.4 is the RTL of release 1.2 with the
loss-of-lock flags in ``ahb_regs`` (RTL bf8c0e7), placed with the flow of
5abbd8b: the floorplan, pins, power grid and spare clusters of release 1.2,
scan flops and clock gates in, and the spare flops now in the chains. No
timing change has been made to the RTL. Synthesis keeps the 137.5 MHz
constraints and settings of release 1.2, so that it stays area-driven, and
placement times and repairs at 6.666 ns through ``constraints/func_150.sdc``.
``make synth`` took 27 s and ``make place`` 2 min 43 s at four threads
(``THREADS=4 NUM_CORES=4``; the flow pins eight for the router, which was
not run).

Synthesis and floorplan
-----------------------

=====================================  =================  ==================
figure                                 release 1.2        this layout
=====================================  =================  ==================
synthesized cell area (um2)            1,047,572 by unit  1,043,522
logic cells, registers                 62,530, 10,946     62,247, 10,954
synthesis and SRAMs in the core        53.29%             53.16%
=====================================  =================  ==================

The goal is at most 1,053,900 um2 of synthesized cells, so 10,378 um2 are
left. The same synthesis of the RTL without the flags gave 1,046,012 um2, so
the area fell by 2,490 um2 with eight more registers, which is noise of the
synthesis rather than a saving. ``make check-floorplan`` passes with 0 faults
(synthesis at 53.2% against the 53.5% bar, every SRAM, pin side, layer and
scan flop as planned). Synthesis reads its own estimate of 7.27 ns as met with
0.08 ns to spare.

Spare flops in the chains
-------------------------

Each spare flop is an ``sg13g2_sdfrbp_1`` with D tied low and RESET_B tied
high, its scan enable on ``scan_en`` and its clock from ``spare_clock_gate``,
one gate on eq_clk that test_mode opens. The first two versions of that gate
failed the early sign-off run's check of constrained ends:

=================================  ==========================================
gate enable                        early sign-off, constrained
=================================  ==========================================
tied low                           52 SCD ends unconstrained in func, 48 in
                                   shift: the ends after each spare flop
test_mode                          8 SCD ends timed in no mode
bist_en                            pass
=================================  ==========================================

The timer takes a gate whose enable is held constant for a stopped clock,
whatever its test pin, so with a tie the spare flops were unclocked in both
modes. With test_mode they were clocked in shift alone, but the sample
buffers' A-side pin registers, whose clock the timer also reads as stopped
in shift, sat next to two spare flops in the chains, and those links were
then timed in neither mode. With ``bist_en``, which no mode holds, the spare flops are
clocked in func as well, and they still run only in memory test and scan.

The chains hold 1,835, 1,835 and four of 1,834 flops (11,006: 10,954 flops of
synthesis and the 52 spares), with 490 hclk flops ahead of the lockup latch.
``make check-spares`` on the placed DEF passes: 52 clusters of nine cells,
every spare flop in a chain with its scan enable from ``scan_en``, its Q
to the next element alone and its clock from the gate, every other input
tied, and every row point within 243.9 um of a cluster (limit 250 um). ``make
check-scan SCAN_STAGE=placed`` passes the shift through all six chains and
the capture of eight patterns (84,464 of 88,048 bits compared, 3,584 masked,
the spare flops capturing their tied 0). ``make equiv-placed`` finds the
placed netlist equivalent to the RTL with ``scan_en`` held at 0.

Each changed check was seen to fail on a bad copy of this layout:
``check_spares.py`` on a DEF with one spare's RESET_B on its low tie, one
with a spare flop on the root clock, one with the gate's enable on a tie,
and a chain definition without one spare flop; ``check_capture.py`` on
netlists with one spare's D on its own Q, with its RESET_B low, and with the
gate shut, where ``check_scan.py`` fails too. The placement check of the flow
(``flow/check_placed.tcl``), which now lets no register be unclocked, passes
on the placed database and fails on a copy with one spare flop's clock pin
disconnected.

Slack by class
--------------

The slack is the flow's estimate of the placed database at the slow corner
with 5% OCV and the 0.22 ns uncertainty, ideal clocks and wires from
placement (``make estimates ESTIMATE=placement ESTIMATE_CLOCKS=ideal``,
then ``make slack-classes``). Each end counts in the class of its worst
path. Release 1.2's column is its sign-off at 7.27 ns, with the loss of 0.604
ns that the period takes expected beside it.

=================================  ==========  ========  ===========  =======
class                              1.2 at      expected  placement    failing
                                   7.27 ns               at 6.666 ns  ends
=================================  ==========  ========  ===========  =======
SRAM read into its pin register    +0.434      -0.17     +0.285       0
context chain shift select         +0.548      -0.06     -0.099       2
FF lane output into the derotator  +0.562      -0.04     +0.609       0
reset release (recovery)           +0.434      -0.17     +0.632       0
decision loop                      +0.718      +0.11     +0.707       0
FF error                           +0.899      +0.30     +0.774       0
hold net                           +1.151      +0.55     +1.508       0
FB error                           +1.178      +0.57     +0.922       0
sample broadcast                   +2.014      +1.41     +1.597       0
=================================  ==========  ========  ===========  =======

The worst SRAM read is context SRAM 0's B port into its read register. Sample
buffer 3 reads +0.337 ns, and the twelve SRAM ports lie between +0.285 and
+0.531 ns. The two failing ends are both the chain's select, into
``gen_slice[8]`` (-0.099 ns) and ``gen_slice[23]`` (-0.002 ns), for a total
of -0.101 ns. The same layout read at 7.27 ns through ``constraints/func.sdc``
gives every end exactly 0.604 ns more, since nothing else changes with the
period before the tree. So the only group below +0.604 ns at 7.27 ns is the
select, and no group outside the classes is below it. The nearest groups
outside the classes at 6.666 ns are a chain's last flop into ``scan_out[0]``
(+0.325), ``u_phase_loop.symbol_ki`` into ``f`` (+0.402, 23 ends), the
slicer's z into the error unit's squares (+0.472), FF lane 2's carry into its
rounding (+0.491), the sine and cosine into the derotator (+0.560) and the
error unit's products (+0.553 and up).

The flow's own report after its repair at 6.666 ns reads +0.01 ns in a
session with both corners loaded, and setup repair, which works to a 0.17 ns
margin, stopped there. The estimate with the slow corner alone reads the
select at -0.099 ns.

Paths read
----------

The worst path of each class, with its depth in cells between start and
end:

=====================  ================================  =====  =======================================
class                  start, end                        depth  main delays (ns)
=====================  ================================  =====  =======================================
SRAM read              context SRAM 0 B_DOUT[5],         2      5.609 access, two inverters 0.199,
                       ``u_bist_port.context_b_pin[5]``         0.337 setup
shift select           ``u_context_store.step[2]``,      20     0.670 buf_2 into 0.162 pF, 0.557
                       ``gen_slice[8]...slice[72]``             nand3_1 at 0.52 ns slew, 0.552 inv_2
                                                                into 0.144 pF, 0.483 a22oi_1
FF output              FF lane 0 tap 0                   29     0.389 clock to Q, then a carry chain of
                       ``partial_register[24]``,                a21o cells at 0.25 to 0.28 each
                       ``u_derotator.im_sine_low[23]``
reset release          ``eq_rst_n``,                     14     2.9 port budget, then its tree to 5.53:
                       ``u_sample_buffer.overflow[0]``          0.341 buf_2 (fanout 5), 0.263 buf_2
                       RESET_B                                  (fanout 8), 0.193 buf_16
decision loop          FB lane 0 tap 1                   29     0.499 clock to Q (fanout 5), then a
                       ``partial_register[5]``,                 carry chain of a21o cells at 0.26 to
                       ``u_slicer.z_re[5]``                     0.28 each
FF error               ``u_error_unit.eps_ff_im[1]``,    17     0.642 clock to Q, 0.607 a22oi_1,
                       FF lane 0 ``update_im[14]``              0.463 xnor2_1
hold net               ``u_turn_control.hold``,          8      0.974 o21ai_1, 0.669 and 0.554 inv_1
                       ``u_error_unit.valid_12``                (fanout 4 and 5)
FB error               ``u_error_unit.eps_fb_re[1]``,    19     0.688 a21oi_2, 0.563 a22oi_1, 0.552
                       FB lane 0 ``update_im[14]``              clock to Q
sample broadcast       sample buffer 3 ``b_pin_word``,   4      1.170 a22oi_1, 0.810 buf_1 and 0.808
                       FF lane 0 ``x_lane[14]``                 buf_2 on the long wire
=====================  ================================  =====  =======================================

The select is the only class whose worst path is mostly wire. It is the
worst path into 2,864 staging ends, and from ``step`` it is decoded and then
carried on buffered wires of 0.11 to 0.19 pF across the staging to
``gen_slice[8]``. A select registered per segment beside its multiplexers,
as planned, takes the decoding and those wires apart. The FF output and the
decision loop are carry chains of about 30 cells with no wire of note. The
reset release spends 2.9 ns on its port budget and 2.6 ns in the tree that
``flow/fanout_trees.tcl`` builds.

Placement variation
-------------------

The same flow on the RTL without the flags (eight registers fewer, and a
synthesis 2,490 um2 larger) placed the classes very differently: the SRAM
read at +0.130 ns, the select at +0.393, the FF output at +0.404, the reset
release at +0.336, the decision loop at +0.504 and the sample broadcast at
+2.624. The classes move by up to 0.5 ns between two placements that differ
by eight registers, which is close to the 0.604 ns that the period takes.
Any single placement's reading of a class is therefore a sample of that
spread.

Sign-off
--------

``signoff run signoff/mutare_dfe_150.toml -j 4 --early
build/flow/placed/mutare_dfe.def --out build/so_early150`` ends in SIGNOFF
PARTIAL with lock, exceptions, sdc (23 items) and constrained (19 items)
passed, 57,878 timed ends and the crossings' bound at 6.666 ns. The same run
of ``signoff/mutare_dfe.toml`` (``make early``) passes the same checks with
the bound at 7.27 ns. An early run judges no slack ('signoff help early'), so
sign-off gives no slack for this layout, and every slack above is the
flow's estimate. ``make signoff-ci-150`` passes lock, design and the locked
bench at 6.666 ns, whose capacity run measures 34.536 Msym/s against the
34.5 of the 150 MHz limits.

After the clock tree
--------------------

To see the spare flops through the tree builder, ``make cts`` was run once
on this placement (4 min 34 s), with no change to the tree's settings. It
built eq_clk's tree over 10,540 sinks with the spare gate as one of them and
the 52 spare flops below it, with no error, at 1.665 to 1.931 ns of latency.
After its repair at 6.666 ns the spare flops' chain links read at least
+0.0998 ns of hold at the fast corner (the flow's hold margin is 0.1 ns) and
the gate's enable +1.150 ns of setup. The estimate of that database with propagated
clocks (``make estimates ESTIMATE_DB=.../4_cts.odb ESTIMATE=placement``)
reads at the slow corner:

=================================  ===========  ===========
class                              placement    clock tree
=================================  ===========  ===========
SRAM read into its pin register    +0.285       +0.237
context chain shift select         -0.099       -0.226
FF lane output into the derotator  +0.609       +0.321
reset release (recovery)           +0.632       +0.707
decision loop                      +0.707       +0.615
FF error                           +0.774       +0.892
hold net                           +1.508       +0.267
FB error                           +0.922       +0.847
sample broadcast                   +1.597       +1.331
=================================  ===========  ===========

The select fails at 19 ends (-1.51 ns in all). The hold net lost 1.24 ns
into the enable of FF lane 2's sample clock gate: the tree clocks the hold
register at 1.91 ns and that gate at 1.18 ns, and the net reaches the gate
with 1.57 ns of slew. The worst hold at either corner is +0.085 ns, with 755
hold buffers.

Not checked
-----------

The class table of the placement rests on ideal clocks, so the classes that
the clock tree decides are read only in the estimate after the tree above:
the SRAMs' clocks against their pin registers, the FF output's launch
against its capture, and the reset release against the tree's insertion. Routing and sign-off's timing
were not run, so the estimate's error on the select could not be measured
against sign-off. The directed tests, the gate-level benches and power were
not run. The hand-off views of the 150 MHz grade
were not made. The release 1.3 stage (``eco/``, ``make eco1-*``) was not
run on this layout. Its map rewires the clock, reset and Q of spare flops
that are now clocked and in the chains, so ``make signoff``, which runs it,
is expected to fail there until the change retires from the main line.

Shift select registered per segment
-----------------------------------

Before the change every end of the select class below +0.604 ns is a
segment's head: 60 ends at placement and 351 after the tree, among them the
two and the nineteen that failed. Bit 72 of ``gen_slice[8]`` part 0 is bit 25 of word 10, the
head of segment 1 at the west end of the FF lanes. On the worst path the
shift index decoded from ``step`` reaches the port A multiplexer of the
tails at 2.69 ns, and the tail goes on through the head multiplexer, as it
does on recirculation, and the head's buffered wires of 0.14 to 0.19 pF to
the head of segment 1 at 6.14 ns. The other staging flops take only the
shift steps at their data multiplexer, and the path from ``step`` to them
kept +2.94 ns.

RTL 1f7ee9e loads the selects one step ahead from the sequencer's next
state, so that each holds in every cycle what its decode of ``step`` gave,
and no decode is left between a register and the wires across the staging.
The registers are:

==============================  =====  ==========================================
register                        flops  selects
==============================  =====  ==========================================
``shift_range[7:0]``            8      a segment's tail for port A and its clock
                                       gates' window
``shift_step``                  1      the shift steps, for every data
                                       multiplexer of the staging and port A
``gen_reset_word[w]``           2      reset record words 4 and 8 at the head
==============================  =====  ==========================================

The stall (``bist_hold``) is not known a cycle ahead inside the store, so it
still acts in its own cycle on the registered shift steps. A first version
had a shift-step register for each segment. It kept synthesis from sharing
the head multiplexer's terms across the eight heads and cost more than the
other ten registers together:

==================================  ============  ==============  ==============
figure                              RTL of r14    shift steps     as committed
                                                  per segment
==================================  ============  ==============  ==============
registers                           10,954        10,972          10,965
logic cells                         62,247        62,647          62,419
synthesized cell area (um2)         1,043,522     1,048,205       1,046,231
context store by unit (um2)         210,669       214,688         211,272
context store by unit, logic cells  9,345         9,723           9,393
==================================  ============  ==============  ==============

By unit the change costs 603 um2, 55 um2 a flop. The flat synthesis grew by
2,709 um2, since the units whose RTL is unchanged moved by 2,069 um2 in the
by-unit count (FF lanes +655, FB lanes +541, centre units +947), the noise
already seen between the syntheses with and without the flags. 7,669 um2 of
the goal of 1,053,900 um2 remain. ``make check-floorplan`` passes with 0
faults, synthesis and SRAMs at 53.25% of the core, and the chains now hold
1,837 and five of 1,836 flops (11,017).

The RTL of r14 was placed again with the same flow before the change and
read exactly as above, -0.099 ns at placement and -0.226 ns after the
tree. The slack by class, estimated as above, before and after the change:

=================================  =========  =========  =========  =========
class                              placement  placement  tree       tree
                                   before     after      before     after
=================================  =========  =========  =========  =========
SRAM read into its pin register    +0.285     +0.233     +0.237     +0.283
context chain shift select         -0.099     +0.728     -0.226     +0.452
FF lane output into the derotator  +0.609     +0.381     +0.321     +0.345
reset release (recovery)           +0.632     +0.413     +0.707     +0.318
decision loop                      +0.707     +0.546     +0.615     +0.450
FF error                           +0.774     +1.028     +0.892     +0.711
hold net                           +1.508     +2.328     +0.267     +2.128
FB error                           +0.922     +1.164     +0.847     +0.998
sample broadcast                   +1.597     +1.499     +1.331     +1.386
worst end                          -0.099     +0.233     -0.226     +0.197
=================================  =========  =========  =========  =========

The select class now starts at ``step`` and at the eleven registers
(``make slack-classes`` reads both). It holds 568 ends at placement, none
below +0.604 ns, and 579 after the tree, five below it. Its worst path
after the tree starts at ``shift_range[5]`` with 1.953 ns of clock
latency and 0.449 ns from clock to Q, reaches the port A multiplexer at
4.73 ns and the head multiplexer at 6.23 ns, and arrives over a buffered
wire of 0.29 pF at bit 8 of word 10 at 7.45 ns, against 1.758 ns of
latency at the capture: +0.452 ns. The enables of the staging gates, whose
worst read +0.199 ns from ``step`` after the tree before the change, read
+0.929 ns at worst, from ``bist_hold``. The path
from ``step`` into the new registers keeps +1.264 ns at placement and
+1.101 ns after the tree. The tree added 739 hold buffers (752 before), and
the worst hold is +0.095 ns at the fast corner (+0.085 ns before).

The eleven registers were placed together at the centre, x 1,911 to 1,963
um and y 393 to 533 um, beside the port A multiplexer, which is the largest
load of each range register. They are not beside their segments, whose
flops lie along the band (segment 1 from x 209 to 982 um, segment 5 from
3,075 to 3,485 um), so the windows still cross the staging on wires, with
no logic in front of them.

Function was checked on the changed RTL and on this placement:

==================================================  ==========================================
run                                                 result
==================================================  ==========================================
locked bench, ``signoff/mutare_dfe.toml``           12 of 12 runs, 31.667 Msym/s
locked bench, ``signoff/mutare_dfe_150.toml``       12 of 12 runs, 34.536 Msym/s
``make directed``                                   5 of 5 at 7.27 ns and 5 of 5 at 6.666 ns
``make directed`` on the placed netlist             5 of 5 at 7.27 ns and 5 of 5 at 6.666 ns
``make test``                                       56 tests passed, the bench 12 of 12 in
                                                    the simulator
record chain bench, ``tests/directed/run.py``       3 sizes in the simulator and in Verilator,
                                                    6 mutants found
``make equiv-placed``                               equivalent, ``scan_en`` at 0
``make check-scan SCAN_STAGE=placed``               shift and capture passed, 84,552 of
                                                    88,136 bits compared
early sign-off at 150 MHz on the placed DEF         lock, exceptions, sdc and constrained
                                                    passed, 57,977 timed ends
==================================================  ==========================================

The locked bench ran as ``signoff run CONFIG -j 4 --only lock,design,bench``
with an output folder of its own.

The ports, the SRAM interface and every staging gate keep their cycles. The
chain bench already compared port A and port B, the staging and every
gate's enable with its reference in every cycle, and none of those checks
was changed. It now also compares each registered select with the decode
of its reference step in every cycle, and ``selects_follow_step`` asserts
the same in the RTL, so it runs wherever the simulator runs the block (the
Verilator build of the sign-off bench leaves assertions out). With
``shift_range`` loaded from ``step`` instead of the next step, one cycle
late, the chain bench failed with 9,588 errors, the first being::

   FAIL 110: select of segment 0 0 at step 2

and the directed memory test at 6.666 ns failed with 27 failures of
``selects_follow_step`` (and wrong decisions from 5,093 ns on). The late
``shift_step`` and the late reset record word failed the chain bench with
the select check's own messages, and ``run.py --mutants`` keeps all three.

Not checked: routing, sign-off's timing and the estimate's error on the
select against sign-off, power and the views. The stall into the staging is
now the weakest path there after the tree, ``bist_hold`` into five head
ends at +0.304 ns. This placement also moved classes that the change does
not touch: after the tree the reset release lost 0.389 ns and the decision
loop 0.165 ns, within the spread that this record found between two
placements.
