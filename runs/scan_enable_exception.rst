Scan enable without its exception
=================================

The flow's own constraints give the paths from ``scan_en`` and ``test_mode``
four ``eq_clk`` periods for setup, because the tester changes the two ports
only between its 40 ns cycles. Sign-off holds both ports constant in each of
its modes, so neither transition is timed there, and no testbench assertion
covers the exception. To see whether the exception is needed at all, the
flow was run once without the two ``set_multicycle_path`` lines, in a copy of
2db70f5 (flow 2120af2 less those lines, RTL 8b504db), and the timing and
electrical checks of the sign-off command were run on the routed block.

=============================  ================  ==================
figure                         with exception    without exception
=============================  ================  ==================
flow setup slack               +0.54 ns          +0.71 ns
flow hold slack                +0.06 ns          -0.016 ns
standard cells                 78,483            77,722
area                           1,909,180 um2     1,910,530 um2
sign-off slack, corners        pass              pass
sign-off electrical            pass              fail, one pin
=============================  ================  ==================

The flow's hold miss was at a context SRAM input, against the flow's extra
0.1 ns of hold uncertainty on the SRAM pins. Sign-off found one pin over the
capacitance limit in both modes at the slow corner:

::

    FAIL  electrical   17 of 19 items passed, 255 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_decision_fifo.head[1]$_DFFE_PN0P_/Q 308.5 fF (at most 300)

The pin is the output of a decision FIFO register and not on the scan
enable's tree, so the miss is taken to come from the placement and repair
that changed with the constraints. It was not traced further. Closing it
needs another repair round and a new sign-off of the layout, so the exception
was kept, and it stays an open item with its reason written beside it.
