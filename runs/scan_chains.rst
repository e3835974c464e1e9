Scan chains
===========

Six chains are stitched by place after the first global placement (flow
252fe68, RTL e96b6c7). Each holds 1,824 of the 10,944 scan flops and runs from
``scan_in[n]`` to ``scan_out[n]``. The 482 hclk flops lead chain 0 and reach its
eq_clk flops through ``scan_lockup`` (sg13g2_dllrq_1, RESET_B tied high), which
is open while hclk is low. The eq_clk flops are cut into six strips from west
to east, one a chain, and each strip is walked in columns of 20 um, up and down
in turn. No chain and no hclk part ends on a stage of a synchronizer other than
its last (first checked by name only, then by structure, see the sign-off
record).

The layout flow reads the functional constraints with scan_en and test_mode
free, so that shift paths are timed and get hold repair. scan_en gets its own
tree of 1,564 buffers in four levels, built as the reset trees are.

::

    scan chains: 10944 flops in 6 chains, 482 hclk flops ahead of a lockup latch in chain 0
    fanout tree: scan_en, 10944 loads, 1564 buffers in 4 levels, 2059 earlier buffers removed
    ok   chain 0: scan_in[0], 1824 flops and 1 lockup latches, scan_out[0]
    ok   chain lengths 1824 1824 1824 1824 1824 1824 within one flop

The placed netlist is equivalent to the RTL with scan_en held at 0 and the
scan outputs taken off both sides. The chain check in CI failed as it should
on a copy of the placed DEF with one SCD connection cut (chain 1 ended after
353 flops, 1,471 flops on no chain).

=======================  ========  ========  =====================
placement                WNS (ns)  TNS (ns)  area (um2)
=======================  ========  ========  =====================
without chains           +0.37     0.00      1,848,384
with chains              +0.42     0.00      1,861,974 (61%)
=======================  ========  ========  =====================

No shift simulation through the chains was run for this record.

Capture
-------

``make check-scan`` follows the shift simulation with a capture check
(scripts/check_capture.py with tests/checks/capture_tb.sv, dee2674) on the
same netlist, the newer of the placed and routed ones. With ``test_mode``
high, both resets inactive and every other data input at a fixed
pseudo-random value, eight pseudo-random patterns (seed 1) are loaded by
shifting, each captured in one tester cycle with ``scan_en`` low on both
clocks, and unloaded by shifting while the next pattern goes in. ``scan_en``
and ``scan_in`` change 5 ns after the rising edge, inside the 0 to 10 ns of
the shift constraints. ``scan_out`` is read 1 ns before each edge, and the
other outputs before each capture edge. After the last unload, 64 more shifts
measure each chain's length from the last 48 bits.

The expected unload is made without the netlist under test. The chain order
is read from the chain definition that the stitching writes beside the
database, not traced through the netlist. The captured values come from the
synthesis netlist, written before the scan flops, chains, lockup latch, clock
tree, repair and routing exist, and evaluated for one edge by the script's
own three-valued evaluation of the Liberty functions (cell functions, the
flops' ``ff`` groups and the clock gate's state table). No simulator takes
part in it. A cell's output is X only where its X inputs change it, the SRAM
outputs are X, each clock gate's enable is taken from its latch while the
clock is low, and the flops' asynchronous clears are evaluated. A flop whose
next state depends on an X is masked. The check first requires that each of
the 10,946 chain flops is a scan flop of the netlist under test and a flop of
the synthesis netlist of the same name, which held on both netlists. A fault
that synthesis put into both netlists alike would pass here, and the
equivalence of the placed netlist with the RTL in CI covers it.

Results on the layout of 944cd54 (its routed netlist is that of release 1.0),
identical on the placed and routed netlists:

::

    reference: 10946 flops from .../synth/mutare_dfe.v, 205 clock gates (205 open in the last pattern), 0 undriven nets; 8 patterns, 39600 flop values changed by the captures, masked: 3584 next state X
    outputs: 10 ports, 880 bits compared, 0 masked, 0 wrong
    PASS capture on .../placed/mutare_dfe.v: 83984 of 87568 bits compared, 3584 masked, 8 patterns of seed 1, in 52 s

=======  =======  =============  =============  =====
chain    flops    bits compared  bits masked    wrong
=======  =======  =============  =============  =====
0        1,825    14,600         0              0
1        1,825    14,048         552            0
2        1,824    12,088         2,504          0
3        1,824    14,064         528            0
4        1,824    14,592         0              0
5        1,824    14,592         0              0
all      10,946   83,984         3,584 (4.1%)   0
=======  =======  =============  =============  =====

The masked bits are the same 448 flops in every pattern, exactly those with
an SRAM in the fan-in of their D pin: the sample buffer's read registers
(256), the context store's read data (64) and the memory-test port's read pins
(128). The captures changed 39,600 of the loaded values (45%), so a capture
taken as a shift cannot pass. Seeds 2 and 3 passed on the routed netlist with
the same counts.

At ``CHECK_THREADS`` 2, as CI and ``make signoff`` run it, the capture check
took 52 s on the placed netlist and 57 s on the routed one, and the whole
``make check-scan`` 67 s and 74 s.

Failing demonstrations
~~~~~~~~~~~~~~~~~~~~~~

Each was run on a copy of the routed netlist, or with the testbench's switch,
and ended in FAIL with exit 1 (build/checks/capture_demo):

=============================================  ======================================  ==================================
input                                          shift check                             capture check
=============================================  ======================================  ==================================
SCD nets of the flops at position 900 of       FAIL, ``scan_out[1]`` reaches           FAIL, no length measured on
chains 1 and 2 swapped                         ``scan_in[2]``                          chains 1 and 2, 15,162 bits and
                                                                                       222 output bits wrong
two neighbours of chain 4 (positions 1,000     PASS                                    FAIL, 3 bits wrong
and 1,001) swapped, three SCD nets rotated
one flop of chain 3 bypassed                   not run                                 FAIL, chain 3 measured at 1,823
``scan_en`` held high through the capture      not run                                 FAIL, 40,207 bits wrong
(``--stuck-scan-en``)
no chain definition                            not run                                 FAIL, missing file
``--min-compared 0.99``                        not run                                 FAIL, 95.9% compared
=============================================  ======================================  ==================================

::

    chain 4 cycle 8126: u_tap_array.gen_fb[2].u_lane.gen_tap[2].partial_register[18]$_DFF_P_ unloaded 1, expected 0
    chain 4 cycle 8127: u_context_store.gen_slice[20].slice[90]$_DFF_P_ unloaded 0, expected 1
    FAIL chain 3: measured length 1823, 1824 in .../scan_chains.txt
    chain 0: 1825 flops defined, measured 1825, 14600 bits compared, 0 masked, 7206 wrong
    FAIL capture: missing build/checks/capture_demo/none.txt

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The capture paths through the SRAMs are unchecked. The SRAMs take no access
  in test mode and the reference knows no contents, so the 448 flops behind
  them are masked in every pattern (4.1% of the chain bits).
* A swap of two flops shows only where the patterns make the two positions
  differ at unload. The swapped neighbours above differed in two of the eight
  patterns. With the reference alone, 11 of 300 random neighbour swaps gave
  no difference over the eight patterns of seed 1 (21 with four patterns), 4
  of them between two masked flops and the rest among hold registers and
  registers whose capture does not depend on the swapped loads.
* Each pattern has one capture cycle, the data inputs keep one value for all
  patterns, and the simulation has no delays. The timing of the capture cycle
  is sign-off's shift mode, not this check's.
* The chain definition is written by the stitching itself. It guards the
  netlist against every later step and edit, not against an order the
  stitching chose wrongly but connected consistently.
