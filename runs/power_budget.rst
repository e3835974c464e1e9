Power budget of release 1.1
===========================

Release 1.2 is to bring the block's power on the workload to at most
53.8 mW, 5.94 mW below the 59.74 mW that sign-off reports for release 1.1
(10% would be 5.97 mW). This record
measures where that power goes before any RTL change. Every figure comes
from the sign-off run of the clean ``make signoff`` at e002fdd (layout of
flow 0d0d9f7, RTL 8b504db): its workload activity of every pin (52,592
``eq_clk`` cycles at 137.55 MHz, 19,116 ``hclk`` cycles at 50 MHz), its
per-instance power at the typical corner (1.20 V, 25 C) and the SRAM
Liberty that it read, together with the routed netlist and DEF and the
synthesis netlist of that build. ``make power-budget`` reads them (script
at ffb3bc4) and writes its tables to ``build/power_budget``:

::

    make power-budget FLOW_BUILD=<build>/flow SIGNOFF_RUN=<sign-off run folder> \
        -o <build>/flow/final/mutare_dfe.v -o <build>/flow/final/mutare_dfe.def \
        -o <build>/flow/synth/mutare_dfe.v

The ``-o`` options keep make from rebuilding the layout. The script checks
that the DEF is the sign-off run's ``layout/final.def`` and takes 17 s.
``registers.tsv`` lists every register and latch with its unit, clock, gate,
buffer depth, the fraction of cycles in which it is clocked (clock pin
transitions over 2f) and in which its output changes (output transitions
over f), and its power. ``register_groups.tsv`` has the same by register
name.

Registers
---------

The block holds 10,946 flops and the scan lockup latch: 10,464 on
``eq_clk`` and 483 on ``hclk``. On ``eq_clk`` the average register is
clocked in 28.3% of cycles and changes in 7.0%. The part of a register's
internal power that its clock alone costs was fitted to sign-off's
internal power of all ``sg13g2_sdfrbpq_1``: 0.0438 pJ a clock cycle and
0.0490 pJ an output change (worst residual 4.1 uW). By that fit the
registers' clock pins take 17.81 mW on ``eq_clk`` and 0.69 mW on ``hclk``,
two thirds of the 28.94 mW of sequential power. For the free-running
registers, which seldom change, the fit reads up to 5% above sign-off.

================  ============  =====  ==============  ==============  ======  ==========
unit              clock         flops  clocked         changed         flops   clock pins
                                                                       mW      mW (fit)
================  ============  =====  ==============  ==============  ======  ==========
context store     gated         3,008  0.086           0.037           3.486   1.551
FF lanes 0 to 2   gated         1,607  0.372 to 0.385  0.141 to 0.147  7.083   3.682
FB lanes 0 to 5   gated         3,030  0.358 to 0.387  0.070 to 0.104  10.739  6.649
error unit        gated         728    0.316           0.099           2.105   1.386
crossings         free-running  180    1.000           0.002           1.064   1.084
sample buffers    free-running  155    1.000           0.019           0.775   0.933
decision FIFO     free-running  98     1.000           0.012           0.573   0.590
derotator         gated         280    0.201           0.076           0.550   0.339
turn control      free-running  70     1.000           0.136           0.463   0.422
memory test port  free-running  76     1.000           0.000           0.460   0.458
other, eq_clk     both          1,232                                  0.984   0.716
AHB slave (hclk)  free-running  211    1.000           0.000           0.456   0.462
crossings (hclk)  free-running  101    1.000           0.010           0.200   0.221
crossings (hclk)  gated         170    0.000           0.000           0.000   0.000
================  ============  =====  ==============  ==============  ======  ==========

Traced back through the clock buffers of the routed netlist, 204 clock
gates serve ``eq_clk`` registers and one serves ``hclk`` registers (the
sent copy of the configuration, never opened on the workload). 588
``eq_clk`` registers and 313 ``hclk`` registers hang on no gate and are
clocked every cycle. The heaviest groups:

========================  =====  =======  ============  ============  =============  ============
gate                      flops  clocked  changed       flops mW      clock pins mW  tree mW
========================  =====  =======  ============  ============  =============  ============
none, eq_clk              588    1.000    0.024         3.387         3.541          1.000
none, hclk                313    1.000    0.003         0.657         0.685          0.246
FF lane stage 1 (each)    124    0.761    0.25 to 0.29  0.83 to 0.85  0.568          0.22 to 0.24
FB lane stage 1 (each)    100    0.761    0.16 to 0.20  0.58 to 0.61  0.458          0.17 to 0.26
error unit products       100    0.397    0.179         0.430         0.239          0.113
derotator products        216    0.190    0.075         0.390         0.247          0.107
record chain slices (25)  2,944  0.086    0.037         3.434         1.520          0.644
========================  =====  =======  ============  ============  =============  ============

The tree column is the gate and the buffers between it and its registers,
and for the registers without a gate their share of the last buffer.

The record chain's staging is clocked in 47.7 of every 556 cycles (46
shifts and the exchange strobe in each turn of 512 cycles and its 44-cycle
gap) and changes in 3.7% of cycles. Its 2,944 registers take 3.434 mW,
the 25 slice gates 0.061 mW and the buffers below them 0.583 mW.

Free-running registers
~~~~~~~~~~~~~~~~~~~~~~

The registers on no gate, by name. Held is the clock and tree power spent
in cycles where the register keeps its value, the most that an enable
could save. The tree share in it is an upper end, because the last buffer
still switches when some of its registers are gated.

======  ====  =========  ========  =======  =================================================
clock   bits  changed    flops mW  held mW  registers
======  ====  =========  ========  =======  =================================================
eq_clk  166   0          0.983     1.234    ``u_config_sync.active_cfg``
eq_clk  136   0.016      0.660     1.043    ``u_sample_buffer`` ``count``, ``unfetched``,
                                            ``fetch_ptr`` and ``write_ptr``
eq_clk  77    0          0.452     0.557    ``u_decision_fifo.ring``
eq_clk  64    0          0.388     0.544    ``u_bist_port.bist_a_dout`` and ``bist_b_dout``
eq_clk  145   0 to 0.99  0.904     1.056    control bits of turn control, the context store,
                                            the crossings, the memory-test port, the decision
                                            FIFO and the sample buffers
hclk    166   0          0.358     0.491    ``u_ahb_regs.cfg_*``
hclk    76    0.0038     0.145     0.227    ``u_config_sync.status_*_h``
hclk    32    0.0008     0.069     0.095    ``u_ahb_regs.hrdata``
hclk    39    0 to 0.25  0.085     0.116    other ``hclk`` registers
======  ====  =========  ========  =======  =================================================

The 76 status copies that the AHB register block reads sit on the
``hclk`` side of ``u_config_sync``. Among the gated registers the FB
lanes' coefficient registers hold the most (864 bits, held 1.29 mW),
clocked in 19.2% of cycles and changing in 1.0%.

Clock tree
----------

Buffers are placed above the gates (from the root to the gates' clock
inputs), below them (from a gate to its registers), or on the branches
that reach only free-running registers and the SRAMs. Depth counts the
buffers from the root, or from the gate below a gate. Power is the cell's
internal power with the switching of the net it drives, so each pin's load
is in its driver's figure.

========  ========================  =====  =====  ======
clock     position                  depth  cells  mW
========  ========================  =====  =====  ======
eq_clk    root to gates             0-9    170    3.294
eq_clk    clock gates                      204    0.891
eq_clk    gate to registers         0      211    1.120
eq_clk    gate to registers         1      759    2.917
eq_clk    gate to registers         2-3    723    2.091
eq_clk    free-running and SRAMs    7-10   122    1.516
hclk      root to gate and leaves   0-10   75     0.520
hclk      gate and below                   28     0.001
total                                      2,292  12.350
========  ========================  =====  =====  ======

The total is sign-off's clock power. Below the gates the tree costs 6.13 mW,
above them 3.29 mW, and the branches to free-running registers and SRAMs
1.52 mW.

SRAM ports
----------

The SRAM Liberty charges each port's clock pin on the rising edge only,
by the state of MEN, WEN and REN:

==========================  =============  ======
state at the edge           port           pJ
==========================  =============  ======
MEN, WEN                    A (write)      33.450
MEN, REN                    B (read)       26.006
MEN, WEN, REN               either         37.728
not MEN, WEN                A, tied so     0.504
not MEN, REN                B, tied so     0.302
not MEN, WEN, REN                          1.136
not MEN, not WEN, not REN                  0
==========================  =============  ======

The RTL ties WEN high on port A and REN high on port B of every macro, so
an idle edge is charged: 0.504 pJ on port A and 0.302 pJ on port B. The
BIST clocks share the port clocks' net, but their MEN, WEN and REN are all
low on the workload, so their edges cost nothing. From the duty of each
MEN:

=================  ======  ===========  ===========  ======  ======
macros             port    active       idle edges   active  idle
                           edges                     mW      mW
=================  ======  ===========  ===========  ======  ======
context (2)        A       8.2%         91.8%        0.757   0.127
context (2)        B       8.0%         92.0%        0.576   0.076
samples (4)        A       4.8%         95.2%        0.875   0.264
samples (4)        B       4.8%         95.2%        0.680   0.158
=================  ======  ===========  ===========  ======  ======

Over the six macros: active edges 2.887 mW, idle edges 0.626 mW, the
other pins 0.121 mW and leakage 0.001 mW, 3.635 mW against sign-off's
3.641 mW (each macro within 0.2%, pins taken as independent).

Cells added in layout
---------------------

The routed DEF holds 198,387 components: 120,902 fill and decap cells,
the six SRAMs and 77,479 cells. Less the 62,274 logic cells of synthesis
that leaves 15,205, the figure given for release 1.1. The synthesis
netlist has 3,154 buffers and ties beside its logic cells, so against
every synthesized cell the layout adds 12,051 net: 17,172 cells with new
names, less 5,121 synthesized cells that the flow removed (4,492 of them
buffers and inverters). 10,946 flops were kept by name and swapped for
scan flops, and 714 logic cells resized. Every new name matches a stage's
pattern (``flow/fanout_trees.tcl``, ``flow/repair_placed.tcl``,
``flow/scan_chains.tcl`` and the layout logs).

==================================  =======  ======  ===========================
cause                               cells    mW      names
==================================  =======  ======  ===========================
setup repair buffers                8,327    2.388   ``rebuffer``
clock tree buffers                  2,085    11.388  ``clkbuf_``
tie cells                           2,166    0       by load below
hold cells                          1,325    0.044   ``hold``
fanout trees                        1,089    0.000   ``scan_en_tree`` 984,
                                                     ``eq_rst_n_tree`` 64,
                                                     ``hresetn_tree`` 41
design repair buffers               1,076    0.221   ``fanout``, ``load_slew``,
                                                     ``max_cap``
setup repair remapped gates         749      0.283   ``remap``
port buffers                        340      0.016   ``input``, ``output``
scan port buffers                   12       0.001   ``scan_*_buffer``
clock pin buffers                   2        0.070   ``*_pin_buffer``
scan lockup latch                   1        0.002
==================================  =======  ======  ===========================

The cells other than the clock tree take 2.955 mW, sign-off's 2.96 mW of
cells added in layout, of which the setup repair buffers are 2.39 mW. The
tie cells by constant and load:

========  ================================  =====  =====
constant  drives                            cells  pins
========  ================================  =====  =====
1         RESET_B of flops without reset    1,455  9,878
1         A_BM of the SRAMs                 192    192
1         flop D and RESET_B                8      56
1         A_WEN, B_REN, A_DLY, B_DLY        24     24
0         B_BM and B_DIN of the SRAMs       384    384
0         A_DIN of the sample SRAMs         48     48
0         flop D (constant data)            43     76
0         A_REN, B_WEN                      12     12
========  ================================  =====  =====

The SRAM pins take one tie cell each, 660 in all. No tie drives a logic
input or a clock gate.

Candidates in every mode
------------------------

The workload runs four enabled channels without reset, memory test or a
disabled channel, so it ranks the candidates but exercises none of the
modes below. The writes are read from the RTL enables.

Memory-test read-back, ``u_bist_port.bist_a_dout`` and ``bist_b_dout`` (64, ``eq_clk``):

=================  ==========================================================================
mode               writes
=================  ==========================================================================
enable             ``entered | entered_late | entered_later``, mapped by synthesis
                   onto a feedback multiplexer
eq_rst_n alone     cleared at once, no write after release
hresetn alone      none, since ``eq_rst_n`` alone resets them
memory test entry  every cycle from the cycle after ``bist_en`` rises to the end
                   of the test
memory test exit   three more writes after ``bist_en`` falls, then the last read data
                   is held
restart            none beyond those of exit
disabled channel   none
one channel        none
=================  ==========================================================================

Status copies, ``u_config_sync.status_*_h`` (76, ``hclk``):

=======================  ================================================================
mode                     writes
=======================  ================================================================
enable                   ``!eq_alive`` (reset values) or ``capture_status``, the overflow
                         bits also on a clear request
eq_rst_n alone           reset values in every ``hclk`` cycle from the reset to three
                         edges after its release, then one capture a round trip
hresetn alone            cleared at once, then one capture a round trip
memory test, restart     one capture a round trip of the status handshake, which
                         repeats without pause in every mode (every 8 ``hclk`` cycles
                         on the workload)
disabled or one channel  the same
=======================  ================================================================

AHB configuration, ``u_ahb_regs.cfg_*`` (166, ``hclk``):

==============  ========================================================
mode            writes
==============  ========================================================
enable          the data phase of an AHB write to the register's word
hresetn alone   reset values at once, no write after
eq_rst_n alone  none, the whole set is sent again, which only reads them
other modes     none
==============  ========================================================

Active configuration, ``u_config_sync.active_cfg`` (166, ``eq_clk``):

=======================  =============================================================
mode                     writes
=======================  =============================================================
enable                   ``take = cfg_take & cfg_pending``
eq_rst_n alone           reset value at once, then one take of the whole set at the
                         first turn boundary after it arrives
hresetn alone            none until the next AHB write is sent
memory test, restart     none while ``bist_hold``, a set still pending is taken at the
                         first boundary after it
disabled or one channel  one take per configuration write, the write that disables a
                         channel being one
=======================  =============================================================

SRAM clocks, six macros with four clock pins each on the ungated ``eq_clk``:

=================  =====================================================================
mode               writes
=================  =====================================================================
enable (MEN)       context port A ``shifting & chain_write``, context port B
                   ``reading``, sample port A an enabled sample that fits, sample
                   port B ``fetch``, all off in ``bist_hold`` and ``test_mode``
eq_rst_n alone     idle until the first chain after release, which neither reads
                   (reset record) nor writes; sample writes from the first enabled
                   sample
hresetn alone      no change
memory test entry  functional MEN off and BIST MEN on a cycle later; the clock
                   must run for the test, with no access in the cycle before or
                   after BIST_EN changes
memory test exit   every MEN low for one more cycle, then as after restart
restart            no context access until the next chain start, sample pointers flushed
disabled channel   its sample macro idle in every cycle
one channel        three sample macros idle; the context macros read nothing (the
                   chain recirculates) and write only in the first turn after a
                   swap
=================  =====================================================================

Record chain staging, 2,944 registers behind 25 slice gates (``eq_clk``):

================  ===============================================================
mode              writes
================  ===============================================================
enable            ``shifting | strobe[i]`` per slice: 46 shifts and one exchange
                  strobe in every turn, whatever the hold
eq_rst_n alone    no reset on the staging, step and ``chain_busy`` cleared; the
                  first chain loads the reset record (46 shifts)
hresetn alone     no change
memory test       no shift while ``bist_hold`` (step frozen) and no strobe; exit
                  restarts the chain from the reset record
restart           chain stopped, the next chain loads the reset record
disabled channel  the chain still shifts 46 cycles every turn
one channel       no swap and so no exchange, but the chain recirculates the same
                  record in every turn (46 shifts) and writes only after a swap
================  ===============================================================

Decision FIFO ring, ``u_decision_fifo.ring`` (77, ``eq_clk``):

==============  =============================================================
mode            writes
==============  =============================================================
enable          ``ring_write``, a push with the head occupied
eq_rst_n alone  no reset and no write
memory test     pushes stop and the FIFO drains
other modes     only while the consumer holds ``dec_ready`` low, never on the
                workload
==============  =============================================================

Sample pointers and counts, ``u_sample_buffer`` (136, ``eq_clk``):

================  ===============================================================
mode              writes
================  ===============================================================
enable            none, every cycle takes the next value and a disabled channel's
                  are cleared in every cycle
eq_rst_n alone    cleared at once
hresetn alone     no change
memory test       ``bist_restart`` flushes them at exit
disabled channel  its 34 registers reloaded with zero in every cycle
================  ===============================================================

Two findings follow that the workload does not show. With one channel the
chain shifts its own record round once a turn for nothing after the first
turn, so a chain start skipped when it recirculates with nothing to write
saves the whole staging clock in that mode. And ``active_cfg`` carries a
plain enable by design, with the comment that the reset value is loaded
while no clock passes a gate. Its reset is asynchronous, so a gate on
``take`` would not stop that load, but the reason should be settled before
the change.

Budget
------

Each source is measured on the release 1.1 workload. The segmented chain
scales the staging registers and the buffers below their gates (4.017 mW)
by (W / S + 1) / (W + 1) with W = 46 words, a segment of S being clocked
only in its own window of W / S shifts and the exchange strobe; the gates
are kept. New enables save the held power of free-running groups changing
in under 5% of cycles, less 2.3 uW per gate on ``eq_clk`` (the mean of the
13 gates open under 5%) and 0.8 uW on ``hclk``, from registers alone to
registers with their share of the last buffer. SRAM idle edges are the
Liberty model's.

=============  ==================================  ===============================================================================
saving mW      source                              basis
=============  ==================================  ===============================================================================
1.97           segmented record chain, 2 segments  staging 3.434 + 0.583 mW, clocked 24 of 47 cycles
2.95           segmented record chain, 4 segments  clocked 12.5 of 47 cycles
3.28           segmented record chain, 6 segments  clocked 8.7 of 47 cycles
3.44           segmented record chain, 8 segments  clocked 6.75 of 47 cycles
2.68 to 3.43   new enables, eq_clk                 451 registers in groups of 8 bits or more (60 groups of any size: 3.09 to 4.01)
0.55 to 0.75   new enables, hclk                   254 registers in groups of 8 bits or more (33 groups: 0.65 to 0.89)
0.63           SRAM idle clock edges               gate the macro clocks, or drive WEN and REN with MEN
not estimated  clock tree changes                  6.13 mW below the gates, 3.29 above, 1.52 on the free branches
not estimated  cells added in layout               2.96 mW, 2.39 of it setup repair buffers
6.81 to 7.76   total with 4 segments               against 5.94 mW
=============  ==================================  ===============================================================================

The budget meets the 5.94 mW with four segments and the lower ends of the other
rows, with 0.87 mW to spare. Without the SRAM and ``hclk`` rows it falls
short (5.63 mW), so the segmented chain and the ``eq_clk`` enables carry
it. Most of the held power of the ``eq_clk`` enables is in ``active_cfg``
(1.23 mW), the sample pointers (1.04), the decision FIFO ring (0.55) and
the memory-test read-back (0.54). The sample pointers have no enable in
the RTL, and one built from a write, fetch or pop would be on in up to 14%
of cycles against their 1.6% of changes, which takes about 0.1 mW off
their row. The status copies' capture comes once in 8 ``hclk`` cycles,
which takes about 0.03 mW off theirs.

Not checked
-----------

The figures are those of the workload's four enabled channels. The modes
of the table above were read from the RTL and not simulated. The segmented
chain's cost, the multiplexers from the read data to each segment's head and
from each tail to the write port and the wider fan-out of ``read_data``, was
not estimated, nor were the new gates' effect on the tree and on setup
repair. The layout of a change will move the tree and repair figures by
about as much as layouts of one method differ, 1.08 mW of total power
between releases 1.0.1 and 1.1. The register clock power is a fit to
sign-off's figures, not a Liberty reading, and the SRAM idle power rests
on the macro model's when-conditions, not on silicon.

``make power-budget`` was seen to fail on a sign-off folder made of links
to this run without ``activity/activity.tcl`` (``activity.tcl is missing
or empty``) and with line 1,000 of the activity cut to one number
(``activity.tcl:1000: unparsed line``), both with exit status 2 from make.
