Sign-off
========

The routed block of flow 2120af2 (RTL 757012b) was run through the whole
sign-off command (``make signoff`` runs the same command after rebuilding the
level). The release set of the kit's DRC rules was used, which the decks
allow over 10,000 cells. The run took 34 minutes on 8 cores.

::

    SIGNOFF FAIL mutare_dfe (not signed off): 28 passed; failed: gatesim, record;
    not applicable: frozen, rebuilt, levels, faults

Results
-------

=====================  ======================================================
check                  result
=====================  ======================================================
slack                  setup +0.327 ns (func, slow), hold +0.039 ns (func, fast)
clocks                 eq_clk latency 1.91 ns at slow, skew 0.21 ns, port
                       registers within 0.094 ns, clock slew 70 ps
electrical             pass
routing                0 router violations, 5,117,083 um, 606,112 vias
antenna                pass
drc, lvs               pass (SRAMs as the kit's black boxes, density not checked)
power, ir              59.4 mW on the workload, static drop 0.05%
placement              78,098 cells, 1,326,016 um2, 62.4% of the core
equiv, rtl             pass with scan_en at 0 and the scan outputs left out;
                       408 of 34,787 rtl points rest on random cycles
crossings, structure   pass
gatesim                0 of 24 items
record                 no recorded row yet
=====================  ======================================================

Hold by mode and corner:

======  ========  ========  ========
mode    slow      typical   fast
======  ========  ========  ========
func    +0.109    +0.167    +0.039
shift   +0.314    +0.179    +0.083
======  ========  ========  ========

Hold buffers
------------

The routed block holds 1,044 hold cells (471 sg13g2_buf_1 and 573 delay
cells). 222 of the 2,484 SRAM input pins are driven straight from one, and
the rest get their delay further up the path. The flow holds the SRAM pins
with 0.15 ns of hold uncertainty on top of its 0.1 ns margin.

Fixes before this run
---------------------

Three shorter runs of the timing, crossing and structure checks on earlier
layouts found these, each fixed in the flow or the configuration:

* ``crossings: reset/eq_rst_n``: stage 2 of the reset state synchronizer ended
  the hclk part of chain 0 and fed the lockup latch. No chain or hclk part now
  ends on a flop whose Q feeds only the D of one other flop.
* ``structure: unread_input``: haddr[1:0] and htrans[0], which the AHB
  registers ignore by design, are listed.
* ``slack: hold/func/fast``: -0.060 ns at the SRAMs' BIST data inputs (11
  ends). The flow now gives the SRAM clock pins 0.1 ns more hold uncertainty.
* ``slack: hold/shift/*``: -0.143 ns at slow on hclk to eq_clk paths (158
  ends, such as ``u_config_sync.sent_cfg[45]`` to ``pending_cfg[45]``). The
  shift mode times the two clocks together, and the scan flops' D inputs are
  still timed while they shift. The flow now repairs hold across the clocks.

Open
----

gatesim fails only from the all-ones start, in every run on both netlists.
At 0.0 ns the bench counts a decision of channel 3 (0x1ff, all ones) without
an accepted sample; the rest of each run matches the model (workload: 52,592
cycles, 0 mismatches). The random starts pass. The record check had no row to compare with. A run of the bench,
size, placement, routing, power, slack, exceptions and sdc checks with
``--record`` then wrote 16 of its figures to runs/signoff.csv, with the same
values as the whole run. The count of timed endpoints, which the constrained
check gives, was not recorded.
