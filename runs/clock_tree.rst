Clock tree
==========

The tree is built for eq_clk and hclk with leaves of at most eight sinks, as
Liberty's fanout limit binds the tree too. The SRAMs' clock pins are sinks of
the eq_clk tree. Then the constraints are read again, so that the port
budgets count from the built tree, and setup and hold are repaired at the
slow and fast corners with 0.1 ns of hold margin (flow c4038f3, RTL 757012b).

Three settings of the tree were tried on the same placement:

=================================  ========  ============  =========  ================
tree                               levels    latency (ns)  skew (ns)  WNS after repair
=================================  ========  ============  =========  ================
buffer distance 200 um             23 to 37  1.53 to 2.67  1.14       -0.51 (scan_en)
distance 200 um, skew 0.25 ns      28 to 35  2.46 to 2.71  0.25       -1.39 (eq_rst_n)
skew 0.25 ns, no distance          9 to 11   1.60 to 1.84  0.24       +0.14
=================================  ========  ============  =========  ================

Without a bound the tree builder spent over a nanosecond of skew on data
paths. With a buffer distance it put a buffer every 200 um along the 3.5 mm
trunk and padded the near branches to match, so the distance was dropped. The
tree builder buffers the long wires from the clock ports itself.

Two misses came only with the tree:

* scan_en to every SCE pin (-0.70 ns, 487 ends). In the layout flow scan_en is
  free, and timed at the functional clock with a 2.9 ns budget. It changes only
  between tester cycles of 40 ns, so the flow's constraints give its paths four
  eq_clk periods for setup, counted at the capturing clock, and keep the hold
  check at the launching edge.

* eq_rst_n to ``u_config_sync.u_eq_state_sync.stage1`` (-1.39 ns). Its three
  hclk registers that eq_rst_n clears are bounded by a set_max_delay of one
  eq_clk period with clock latency ignored, but the port budget counts from
  the mean eq_clk arrival, which the arrival keeps. The timer of the sign-off
  command gave the same path -1.69 ns:

  ::

                                 2.900    5.715 ^ input external delay
       ...
       8.467   data arrival time
       7.270    7.270   max_delay
      -0.196    7.074   library recovery time
                                -1.393   slack (VIOLATED)

  The three registers are now placed beside the eq_rst_n pin and hang on the
  root of its tree. The path met in every later run.

======================  ========  ========  =========  =============  ============
run (flow, RTL)         WNS (ns)  TNS (ns)  hold (ns)  hold buffers   area (um2)
======================  ========  ========  =========  =============  ============
c4038f3, 757012b        +0.14     0.00      +0.10      187            1,882,926
final flow, 757012b     +0.27     0.00      +0.10      482            1,898,922
======================  ========  ========  =========  =============  ============

The final flow's tree has latencies of 1.63 to 1.91 ns on eq_clk (8 to 10
levels, 1,953 buffers) and 1.55 to 1.57 ns on hclk (9 levels, 95 buffers).
Its larger hold count comes from the crossing paths and the SRAM pins, which
the sign-off record explains.
