First synthesis
===============

The RTL of commit a54e1ba was synthesized at the slow corner with the
project's synthesis settings (register names and polarity kept, scan flops
barred) three times, once for each value of the sizing parameter. The
parameter was overridden in synthesis alone, for counting (``make counts``).
Logic cells are all standard cells less buffers and tie cells, as the
sign-off size check counts them.

=======  ======  ===========  =========  ================  =================
FF_TAPS  cells   logic cells  registers  buffers and ties  cell area (um2)
=======  ======  ===========  =========  ================  =================
12       65,404  62,104       10,943     3,300             1,043,557
16       70,474  67,048       11,757     3,426             1,125,051
20       76,142  72,508       12,635     3,634             1,210,836
=======  ======  ===========  =========  ================  =================

Every value comes out at about twice the planned 32,000 cells, so 12 taps,
the nearest, is kept. Each lane of four taps costs about 5,400 cells. The
locked ceiling of the size check (1.5 times 64,000 logic cells) is met at
every value.

Registers dominate, at 10,943 against the planned 6,000. At 12 taps they
fall into these units:

=========================  =========
unit                       registers
=========================  =========
feedback lanes (6)         3,030
``u_context_store``        3,017
feedforward lanes (3)      1,607
``u_error_unit``           728
``u_config_sync``          692
``u_sample_buffer``        433
``u_bist_port``            352
``u_derotator``            280
others                     804
=========================  =========

The context store's staging holds about a whole record in flip-flops, and
the configuration crossing holds every channel's configuration twice. Both
are outside the first estimate of 8,000 cells for the units beside the lanes.

The netlist of the kept value fills the core at 53.2% with the six SRAMs
(1,043,557 um2 of cells and 577,600 um2 of SRAM), which gives the outline of
3,492.48 x 873.18 um.
