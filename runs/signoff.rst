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

Second whole run
----------------

The first whole run failed only gate simulation and the record. Every gate
simulation run failed from the all-ones start alone, at 0.0 ns, where the
testbench counted a decision of channel 3 (0x1ff) without an accepted sample:
the bench judged the outputs before reset had acted. The bench now starts
judging them once reset is asserted (commit 7ead447), and the two pending
rows were removed. The record then lacked only the count of timed endpoints.

The same layout (flow 2120af2, RTL 757012b) was run through the whole command
again at f9bc2e5, with ``--record``, in 31 minutes on 8 cores:

::

    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1675 s
    PASS  mutants      2 of 2 items passed, 1719 s
    PASS  rtl          7 of 7 items passed, 1819 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mutare_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of the first run. The record was written by this run,
so it was not compared; the next whole run compares against it. The run used
the release rule set of the kit's DRC deck, which the decks allow over 10,000
cells, so the extra rules and the density rules were not run.

Whole run from a clean checkout
-------------------------------

``make signoff`` was run once in a fresh clone of c68f811 (RTL 757012b) with
an empty build folder. It synthesized the block, ran the flow to the GDS, ran
the sign-off command and then the project's own checks, in 33 minutes on 8
cores. The clone had no copy of the locked limits beside it, so the lock
check had nothing to compare. The record was compared with runs/signoff.csv
and every figure lay within its 2%.

::

    PASS  gatesim      24 of 24 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1711 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS rtl in 1 s (build/checks/xprop/rtl.log)
    PASS netlist in 3 s (build/checks/xprop/netlist.log)
    PASS rules on build/flow/synth/mutare_dfe.v in 4 s
    PASS error loop in 1 s (build/checks/error_loop.log)
    PASS scan shift on build/flow/orfs/results/ihp-sg13g2/mutare_dfe/base/6_final.v in 19 s
