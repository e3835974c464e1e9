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
