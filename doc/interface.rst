MUTARE-DFE interface
====================

Ports
-----

Every functional input is sampled on the rising edge of its clock, and every
output is driven from a register. Budgets are those of the specification
(inputs and outputs relative to the clock at the port).

=================  ===  =====  =======  ==============================================
port               dir  width  clock    function
=================  ===  =====  =======  ==============================================
``eq_clk``         in   1      --       equalizer clock, 137.5 MHz
``eq_rst_n``       in   1      eq_clk   reset, asserted asynchronously, released synchronously
``hclk``           in   1      --       AHB clock, 50 MHz
``hresetn``        in   1      hclk     reset, asserted asynchronously, released synchronously
``smp_valid``      in   1      eq_clk   a sample is present
``smp_chan``       in   2      eq_clk   channel tag
``smp_i``          in   10     eq_clk   in-phase sample
``smp_q``          in   10     eq_clk   quadrature sample
``dec_valid``      out  1      eq_clk   a decision is present
``dec_ready``      in   1      eq_clk   the FEC takes it
``dec_chan``       out  2      eq_clk   channel tag
``dec_i``          out  4      eq_clk   in-phase decision index
``dec_q``          out  4      eq_clk   quadrature decision index
``dec_lock``       out  1      eq_clk   lock flag of the channel at that symbol
``hsel``           in   1      hclk     AHB-Lite slave select
``haddr``          in   12     hclk     byte address
``htrans``         in   2      hclk     transfer type
``hwrite``         in   1      hclk     write
``hsize``          in   3      hclk     transfer size, only word (2) is supported
``hwdata``         in   32     hclk     write data
``hready``         in   1      hclk     previous transfer complete
``hreadyout``      out  1      hclk     transfer complete
``hresp``          out  1      hclk     ERROR when high
``hrdata``         out  32     hclk     read data
``bist_en``        in   1      eq_clk   memory test owns the six SRAMs
``bist_sel``       in   3      eq_clk   SRAM whose read data returns (0-3 sample, 4-5 context)
``bist_a_addr``    in   8      eq_clk   port A address to all six SRAMs
``bist_a_din``     in   32     eq_clk   port A write data
``bist_a_bm``      in   32     eq_clk   port A bit mask
``bist_a_men``     in   1      eq_clk   port A enable
``bist_a_wen``     in   1      eq_clk   port A write
``bist_a_ren``     in   1      eq_clk   port A read
``bist_a_dout``    out  32     eq_clk   port A read data of the selected SRAM
``bist_b_*``       --   --     eq_clk   port B, as port A
``scan_en``        in   1      --       scan shift enable
``test_mode``      in   1      --       clock gates open, SRAMs idle
``scan_in``        in   6      --       scan chain inputs
``scan_out``       out  6      --       scan chain outputs
=================  ===  =====  =======  ==============================================

Samples
~~~~~~~

A sample with ``smp_valid`` high is written to the buffer of channel
``smp_chan``. There is no backpressure. A sample for a disabled channel is
dropped without any flag. A sample that finds its buffer full (256 samples) is
dropped and sets the channel's sticky overflow bit. Samples are dropped without
a flag while ``eq_rst_n`` is low and while memory test owns the SRAMs.

Decisions
~~~~~~~~~

A decision moves when ``dec_valid`` and ``dec_ready`` are both high on a
rising edge of ``eq_clk``. While ``dec_valid`` is high and ``dec_ready`` low,
every ``dec_*`` output is stable. Decisions of one channel leave in symbol
order. The output FIFO holds 8 decisions, and the equalizer issues a symbol
only while the FIFO can take every decision in flight, so no decision is ever
dropped.

Registers
---------

The registers are 32 bits wide at word addresses. Only word transfers
(``hsize = 2``) are defined. Reads of unused addresses return 0 and writes to
them are ignored, both with an OKAY response.

=======  =============  ====  ============================================================
address  name           type  fields
=======  =============  ====  ============================================================
0x000    ``ID``         RO    0x4D44_0100
0x004    ``STEP``       RW    [3:0] mu_ff in CMA, [7:4] mu_ff in DD, [11:8] mu_fb,
                              [16:12] kp, [21:17] ki
0x008    ``THRESH``     RW    [15:0] dd_threshold, [31:16] lock_threshold
0x00C    ``STATUS``     RO/W1C [3:0] lock, [7:4] overflow (write 1 to clear), [11:8] DD
                              mode, [16] equalizer domain in reset
0x010    ``CH0_CTRL``   RW    [0] enable, [3:1] modulation (0 16, 1 32, 2 64, 3 128,
                              4 256-QAM), [5:4] mode (0 automatic, 1 CMA, 2 DD)
0x014    ``CH0_RADIUS`` RW    [21:0] CMA radius R
0x018    ``CH0_MSE``    RO    [15:0] mse[19:4]
0x020    ``CH1_*``      --    as channel 0, and 0x030, 0x040 for channels 2 and 3
=======  =============  ====  ============================================================

[Reset values, the configuration handshake, the resets of each domain alone,
memory test and every case where requests meet are completed with the RTL.]
