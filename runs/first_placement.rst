First placement
===============

The netlist of 12 feedforward taps (RTL a54e1ba, flow 5f749f8) was placed
through detailed placement at both corners and timed at the slow one with
placement parasitics and ideal clocks (``make place triage``). Every flop is
a scan flop, the chains are not stitched yet, and there is no timing repair
before the clock tree.

Outline and placement
---------------------

The core is 3,492.48 x 873.18 um. The four sample SRAMs fill the north edge
with 40.32 um channels and a middle gap of 183 um for the sample pins, and
the two context SRAMs sit below the centre, flipped, with a 40.32 um
channel. The floorplan check passes (``make check-floorplan``, 0 faults).
Scan flops, the tree and repair raise the utilization from 53.2% at
synthesis to 61.1% after detailed placement. Global placement ended at an
overflow of 0.0985.

The placement check after global placement found no unmatched constraint,
no unconstrained endpoint, no illegal macro and no open supply. The placed
netlist is equivalent to the RTL (scan enable held at 0, the RTL's x and
undriven nets taken as don't care), and the early sign-off passes lock, sdc,
constrained and exceptions.

Worst paths
-----------

Every register-to-register path of eq_clk meets at this stage. The worst
start in the feedforward lanes' partial-sum registers and end in the
derotator (+0.363 ns), then the SRAM read data into the pin registers
(+0.423 ns). Every failing endpoint is a recovery check of a reset:

::

    asynchronous   1  -3.075  (ports).hresetn -> u_config_sync.u_h_state_sync.stage2
    asynchronous  56  -0.632  (ports).eq_rst_n -> u_mse_monitor.status_mse
    asynchronous  74  -0.614  (ports).eq_rst_n -> u_config_sync.active_cfg
    asynchronous   9  -0.558  (ports).eq_rst_n -> u_turn_control.in_flight
    eq_clk         1  -0.119  (ports).eq_rst_n -> u_error_unit.u_gate_push.u_cell

The eq_rst_n misses come from a reset net that the placement repair built as
a chain of buffers across the block, from the east edge to the west end,
and are left to timing repair. The hresetn miss cannot be repaired. The
reset-state synchronizer on eq_clk (``u_config_sync.u_h_state_sync``) is
cleared by the raw hresetn, whose release arrives 10 ns after hclk by its
port budget, while a crossing is bounded to 7.27 ns. Clearing that
synchronizer from an hclk register that hresetn resets, instead of from the
port, turns it into a register crossing within the bound.

Placement guide
---------------

Without a guide the centre units settle at the west end beside the
configuration crossing, 1.2 mm west of the centre, and the slicer sits
1.65 mm from feedback lane 0, while the feedforward lanes crowd the centre.
The feedback lanes come out in order from the centre to the east. An
inclusive region over the middle 800 um for the centre units gave the
planned order (feedforward lanes 3 to 0 from the west, centre units in the
middle, feedback lanes 0 to 5 to the east), but the placer closes a region
to every cell outside its group, repair buffers included, so the derotator's
own paths were buffered around it:

=====================  =========  ==========  ============
placement              WNS (ns)   TNS (ns)    worst eq_clk
=====================  =========  ==========  ============
no guide               -3.075     -73.23      +0.363
centre region          -4.539     -627.85     -4.539
=====================  =========  ==========  ============

With the region the worst paths are inside the error unit (``product_re_low``
to ``operand_re``, -4.539 ns) and the derotator (-3.194 ns).

The region was dropped. The distance between the slicer and feedback lane 0
is watched after the clock tree and routing, where the decision loop has no
register to spare.

Timing repair after placement
-----------------------------

The hclk reset state now reaches the eq_clk side from a register (RTL
e96b6c7), so the hresetn miss is gone. The eq_rst_n misses remained, at
-1.388 ns and a total of -419.25 ns, because the placement repair had built
the reset net as long chains of buffers. One round of timing repair right
after placement (``make place-repair``, 11 s) inserted 1,123 buffers and 162
hold buffers and resized 7,367 cells:

==========================  ========  =========  ==========  ============
placement                   WNS (ns)  TNS (ns)   hold (ns)   worst eq_clk
==========================  ========  =========  ==========  ============
without repair              -1.388    -419.25    -0.54       -1.028
with repair                 -0.018    -0.18      +0.10       +0.163
==========================  ========  =========  ==========  ============

The worst eq_clk endpoint is in both cases the clock gate of the error
unit's push (``u_error_unit.u_gate_push``), whose enable eq_rst_n reaches.
The last misses are eq_rst_n recovery at ``u_config_sync.active_cfg`` and
``u_decision_fifo.head`` (-0.018 ns). The worst register path of eq_clk
starts in the feedforward lanes' partial-sum registers and ends in the
derotator (+0.746 ns). Hold is at the slow corner only, before the clock
tree. The flow's clock tree still starts from the placement without this
repair.
