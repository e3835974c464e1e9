MUTARE-DFE specification
========================

MUTARE-DFE is the adaptive QAM equalizer of a four-channel DVB-C receiver. It
takes symbol-spaced samples from timing recovery, equalizes each cable channel
with a transpose-form decision-feedback equalizer, derotates the carrier,
slices 16- to 256-QAM and hands decisions to the FEC. One equalizer is shared
by the four channels in turns of at most 128 symbols, and each channel's state
is exchanged through a context store between turns. The algorithm follows
*Equalizer Design in a DVB-C Receiver* (Electronic Engineering Application,
2008), sections 1 to 3: symbol spacing, transpose form, constant-modulus
acquisition and the sign-data coefficient update.

The block is the single level ``mutare_dfe``, with the clocks ``eq_clk``
(137.5 MHz) and ``hclk`` (50 MHz, asynchronous), the modes ``func`` and
``shift``, and six ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs. The sizing
parameter ``FF_TAPS`` (12, 16 or 20) sets the number of feedforward taps per
channel. Figures below are for ``FF_TAPS = 16`` unless they name the parameter.

Algorithm
---------

This section defines every result bit-exactly, one channel at a time and one
symbol at a time. The state of a channel moves only when one of its own
symbols is issued, so the decisions of a channel depend on nothing but its own
samples and configuration. Turn length, swaps, hold and backpressure change
when a result appears, never its value.

Notation
~~~~~~~~

All quantities are two's complement integers. ``n`` counts the issued symbols
of one channel from 0. A complex value ``v`` has the parts ``v.r`` and ``v.i``.

``rnd(v, s)``
   rounds ``v / 2^s`` to the nearest integer, ties away from zero:
   ``(v + 2^(s-1)) >> s`` for ``v >= 0`` and ``-((-v + 2^(s-1)) >> s)`` for
   ``v < 0``. ``rnd(v, 0) = v``. Each part of a complex value is rounded on
   its own.

``satN(v)``
   clips ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``, each part on its own.

``sgn(v)``
   is +1 for ``v >= 0`` and -1 for ``v < 0``. Only the sign bit is stored.

``top12(c)``
   is ``c >> 6`` (arithmetic), the upper 12 bits of an 18-bit coefficient.

Formats
~~~~~~~

=====================  =======  ==============================================
quantity               bits     scale
=====================  =======  ==============================================
sample ``x``           10 I/Q   input as received
FF coefficient ``c``   18 I/Q   1.0 is 2^16
FB coefficient ``b``   18 I/Q   see the feedback product
partial sums ``P, Q``  18 I/Q   a unit FF gain gives ``64 x``
sine, cosine           12       ``round(2047 cos)``, ``round(2047 sin)``
phase ``phi``          24       unsigned, 2^24 per turn of the carrier
frequency ``f``        24       signed, phase units per symbol
decided point ``q``    5 I/Q    odd, -15 to 15
scaled error ``eps``   14 I/Q   added to coefficients
MSE ``mse``            20       unsigned
=====================  =======  ==============================================

Feedforward filter
~~~~~~~~~~~~~~~~~~

The feedforward taps are ``k = 0 .. FF_TAPS-1``. For symbol ``n`` with sample
``x[n]`` every tap forms a rounded product and adds it into its neighbour's
partial sum of the previous symbol::

   p_k      = top12(c_k) * x[n]                  (complex, exact)
   P_k[n]   = sat18(P_{k+1}[n-1] + rnd(p_k, 4))  with P_FF_TAPS = 0
   y[n]     = P_0[n]

``c_k`` is the coefficient as it stands when symbol ``n`` is issued, before
the update that the same issue applies (see Adaptation).

Derotator
~~~~~~~~~

The index ``t = phi[n] >> 14`` (10 bits) selects ``C = round(2047 cos(2 pi t
/ 1024))`` and ``S = round(2047 sin(2 pi t / 1024))``, with ``round`` to
nearest and ties away from zero::

   yd.r = sat18(rnd(y.r * C + y.i * S, 11))
   yd.i = sat18(rnd(y.i * C - y.r * S, 11))

Feedback filter and slicer input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The feedback taps are ``k = 1 .. 24`` and multiply the decided point ``q[n-1]``
of the previous symbol. For symbol ``n``::

   g_k        = 4 * top12(b_k) * q[n-1]             (complex, exact)
   Q_k[n-1]   = sat18(Q_{k+1}[n-2] + g_k)           with Q_25 = 0
   z[n]       = sat18(yd[n] - Q_1[n-1])

``q[-1]`` is 0 and every ``Q`` starts at 0.

Slicer
~~~~~~

The modulation sets the grid step ``D = 2^s`` and the largest level ``L``:

==========  ===  ==  ===================================================
modulation  s    L   points
==========  ===  ==  ===================================================
16-QAM      13   3   square
32-QAM      12   5   square less the four points with both parts at 5
64-QAM      12   7   square
128-QAM     11   11  square less the points with both parts 9 or more
256-QAM     11   15  square
==========  ===  ==  ===================================================

Each part is sliced alone, ``u = 2 * floor(z / 2D) + 1``, clipped to
``[-L, L]``. For 32-QAM, when both parts of ``u`` are 5 in magnitude the part
whose ``z`` has the smaller magnitude (the imaginary part on a tie) is moved
one level inwards to 3. For 128-QAM, when both parts of ``u`` are 9 or more
in magnitude, the part whose ``z`` has the smaller magnitude (the imaginary
part on a tie) is clipped to 7 in magnitude. The result is ``q[n]``, the
decided point ``a[n] = D * q[n]``, and the decision indices are
``dec_i = (q.r + L) / 2`` and ``dec_q = (q.i + L) / 2``.

Errors
~~~~~~

::

   e_dd  = sat18(z - a)
   zs    = z >> 6                                   (arithmetic, 12 bits)
   pw    = zs.r^2 + zs.i^2
   w     = (pw - R) >> 6                            (arithmetic)
   e_cma = sat18(rnd(zs * w, 10))                   (w real)

``R`` is the channel's CMA radius register. It is normally set to ``E|a|^4 /
E|a|^2`` of the constellation in the units of ``zs``, which gives 216,269,
107,315, 237,568, 112,740 and 242,893 for 16-, 32-, 64-, 128- and 256-QAM.
The error ``e[n]`` is ``e_dd`` in decision-directed mode and ``e_cma`` in CMA
mode. The scaled errors are::

   eps_ff[n] = sat14(rnd(-(e[n] * (C + jS)), 11 + mu_ff))
   eps_fb[n] = sat14(rnd(e[n], mu_fb))                 decision-directed
   eps_fb[n] = 0                                      CMA

where ``C`` and ``S`` are those that derotated symbol ``n``, ``mu_ff`` is the
feedforward step of the symbol's mode and ``mu_fb`` the feedback step.

Adaptation
~~~~~~~~~~

The issue of symbol ``n`` applies one update to every coefficient, after the
coefficient has been read for the product of that issue::

   c_k += eps_ff[n - 4] * conj(sgn(x[n - 4 - k]))       k = 0 .. FF_TAPS-1
   b_k += eps_fb[n - 3] * conj(sgn(q[n - 3 - k]))       k = 1 .. 24

with ``sgn`` taken of each part, so that for ``s = sgn(v)`` the term is
``(eps.r s.r + eps.i s.i) + j (eps.i s.r - eps.r s.i)``, and each part of the
result saturates to 18 bits. A scaled error, sample or decision of a negative
symbol index is 0.

The delays of 4 and 3 symbols are the pipeline's: ``eps_ff[n]`` exists about
12 cycles after symbol ``n`` issues, and reaches the farthest lane in time for
the fourth issue after it. Symbol ``m`` saw ``b_k`` multiply ``q[m-k]``, so
the update with ``eps_fb[m]`` takes the sign of that decision.

Phase loop
~~~~~~~~~~

In decision-directed mode the phase detector is ``pd[n] = z.i * q.r - z.r *
q.i``; in CMA mode it is 0. The loop advances once per issued symbol::

   phi[n+1] = (phi[n] + f[n] + rnd(pd[n-1], kp)) mod 2^24
   f[n+1]   = sat24(f[n] + rnd(pd[n-1], ki))

``pd[-1] = 0``. ``kp`` and ``ki`` are register fields.

MSE, mode and lock
~~~~~~~~~~~~~~~~~~

The MSE is a leaky mean of the decision-directed error power, whatever the
mode, normalized to the grid step::

   es    = sat8(e_dd >> (s - 4))                    (arithmetic)
   pe    = es.r^2 + es.i^2
   mse_n = min(2^20 - 1, mse_{n-1} - (mse_{n-1} >> 5) + pe)

``mse_{-1} = 2^20 - 1``. Symbol ``n`` is decision-directed when the channel's
mode is forced DD, or when it is automatic and either symbol ``n-1`` was
decision-directed or ``mse_{n-1}[19:4] < dd_threshold``. Forced CMA is never
decision-directed. The lock flag of symbol ``n`` is ``mse_{n-1}[19:4] <
lock_threshold``.

Reset record
~~~~~~~~~~~~

A channel starts from the reset record: ``c_{FF_TAPS/2} = 2^16``, every other
coefficient, partial sum, scaled error, phase-detector value, phase, frequency
and the last decision 0, every stored sign bit 0 (a sign of +1), CMA mode, and
``mse = 2^20 - 1``.

Rates and turns
---------------

One symbol issues every 4 cycles, 34.375 Msym/s at 137.5 MHz. The turn
controller serves the enabled channels in rotation. A turn starts with the
incoming channel's first issue slot and ends after 128 issues or 512 cycles,
whichever comes first, so every turn that is not cut short by memory test is
512 cycles long. The swap that follows is 44 cycles. The next turn's first
issue slot therefore starts 556 cycles after this turn's first, and with every
buffer backlogged the block sustains 137.5 MHz x 128 / 556 = 31.65 Msym/s.

Inside a turn, an issue slot that finds the channel's buffer empty, or an
output FIFO that cannot take every decision in flight, sets hold. Hold freezes
the whole pipeline in place and is released when both conditions clear. A
rotation of four channels takes at most 2,224 cycles, in which a channel at
6.952 Msym/s receives 112.4 samples, so no buffer holds more than 128 samples
at any mix of rates up to 6.952 Msym/s.

The channel of the next turn is chosen in cycle 16 of the current turn, when
the record chain starts to shift. It is the first enabled channel after the
current one in the order 0, 1, 2, 3, 0, with the current channel considered
last, and the current channel again when none is enabled. After reset or
memory test the first turn goes to the lowest-numbered enabled channel. When
the next channel is the current one, no swap takes place, the lane state
stays in place and the next turn starts at once.

Every turn boundary takes the pending configuration into the active one, also
when no swap takes place, and the incoming channel runs its turn with it.
Because the next channel is chosen before the boundary, a change of a channel
enable applies to the choice of the turn after next. The port view is in
*MUTARE-DFE interface*, section Configuration transfer.

Symbol timing
-------------

Cycles are counted from I, the cycle in which the sample ``x[n]`` of the
issued symbol sits in feedforward lane 0, and only cycles in which the
pipeline advances are counted. The next symbol of the same turn has
``I' = I + 4``.

=============  ==============================================================
cycle          event
=============  ==============================================================
I - 2          turn control requests the channel's next sample (only with
               the buffer not empty and room in the output FIFO)
I - 1          the SRAM has sampled the read, its data is registered
I              ``x[n]`` in lane 0, which processes tap 0
I + j + s      FF lane j processes tap 4j + s with ``x[n]`` (s = 0 to 3)
I + 3          ``y[n] = P_0[n]`` in lane 0's output register, ``q[n-1]`` in
               the decision register, the derotator registers its products
               with C and S of ``phi[n]`` at the end of the cycle
I + 3 + j + s  FB lane j processes tap 4j + 1 + s with ``q[n-1]``
I + 4          FB lane 0 first multiply stage
I + 5          ``yd[n]`` in the derotator output, ``g_1`` in FB lane 0,
               ``fb_sum = sat18(Q_2[n-2] + g_1)``, ``z[n]`` registered at
               the end of the cycle
I + 6          ``z[n]`` sliced, ``q[n]`` registered at the end of the cycle
I + 8          decision pushed to the output FIFO, ``pd[n]`` registered
I + 10         ``e[n]`` registered (CMA or DD)
I + 11         ``eps_fb[n]`` and ``mse_n`` registered
I + 12         ``eps_ff[n]`` registered
I + 15         ``eps_fb[n]`` enters FB lane 0 with the decision of symbol
               n + 3
I + 16         ``eps_ff[n]`` enters FF lane 0 with the sample of symbol n + 4
=============  ==============================================================

Every lane hop carries one register for the sample, the decision and the
scaled error alike, so lane j sees all three j cycles after lane 0. The
multiply-add of a lane has three stages: partial products and reduction,
final add and rounding, and the saturating add into the neighbour's partial
sum. The neighbour consumes that sum one symbol later, so the skew of one
cycle per hop costs nothing.

The mode and lock flag of symbol n + 1 follow from ``mse_n`` before the error
select of symbol n + 1 in cycle I + 14. The phase loop forms ``phi[n+1]`` from
``pd[n-1]``, available in cycle I + 4, in time for the table lookup of symbol
n + 1. The read data is registered at the SRAM pins with no logic in between,
because the SRAM's access time leaves no room for more (see Sizes and
margins).

Fixed loops
-----------

The decision loop runs from ``q[n]`` to ``q[n+1]`` and is closed within one
issue interval of four cycles. Its four registers are the decision register
(loaded at the end of I + 6), the two multiply stages of FB lane 0 (loaded at
the end of I + 7 and I + 8) and the slicer input register ``z[n+1]`` (end of
I + 9, which is I' + 5). The add of ``Q_2``, the subtraction from ``yd`` and the slicing are
combinational. No register can be added, so FB lane 0 and the slicer are
placed side by side at the centre of the band.

The error loop runs from ``e[n]`` to the last coefficient update that uses
it and must close within 16 cycles. The last feedforward update with
``eps_ff[n]`` is at tap ``FF_TAPS - 1`` in cycle I + 18 + NFF (NFF lanes), and
the last feedback update with ``eps_fb[n]`` is at tap 24 in cycle I + 23.

=========  ========  ==================  ==================
FF_TAPS    NFF       last FF update      last FB update
=========  ========  ==================  ==================
12         3         e + 11              e + 13
16         4         e + 12              e + 13
20         5         e + 13              e + 13
=========  ========  ==================  ==================

Counted from the cycle in which ``e[n]`` is registered, the loop closes in at
most 13 cycles, 3 inside the limit at every value of the sizing parameter.
The delays of 4 and 3 symbols in the algorithm follow from this schedule.

Hold
----

Hold is one register in turn control. It is set while the current channel's
buffer is empty at an issue slot, while the output FIFO cannot take every
decision in flight plus one, during the swap gap and while memory test owns
the SRAMs.

The buffered hold net reaches every lane clock gate and the last enable gate
of every SRAM port in the same cycle. At each gate hold is one input and never
the whole enable: every pipeline and state register advances on
``advance = ~hold | swap_run`` and its own local enable, so the swap runs
while hold is high. The sample write ports are never held, and the issue read
of a sample buffer is ``rd_req & ~hold``. The sample, error and hold nets carry
no timing exception.

The net is a buffer tree from the centre, and its farthest sinks are the lane
clock gates at both ends of the band, about 1,550 um away. It has the whole
cycle less the clock gate's enable setup.

[Hold fan-out in clock gates and flops behind them, and the net's slack at
the slow corner, are entered here from the first placed run.]

Context swap
------------

The lane and loop state of the running channel sits in registers (the active
state). Beside every active register stands a staging register. The staging
registers form a shift register of 64-bit words, the record chain, whose head
is fed by the context SRAMs' read ports and whose tail feeds their write ports.

During a turn the chain shifts once per cycle for one record length. Each
shift writes the outgoing record (of the channel that ran before) word by word
into the SRAMs and loads the incoming record (of the channel that runs next)
word by word from them. The record of a channel that has not run since reset
or memory test is loaded as the reset record. When the incoming channel is the
one whose record is being written (two channels enabled), the chain feeds its
tail back to its head, the words are still written, and nothing is read, so
the two ports of a context SRAM never address the same word.

The swap gap lets the outgoing channel's issued symbols finish (their
decisions, errors and updates), then exchanges active and staging state in one
cycle per lane, carried down the lanes with the same register per hop as the
sample. The pending scaled errors, the pending phase-detector value and the
last decision are part of the record, so that the incoming channel resumes
exactly where its last turn stopped.

Swap gap
~~~~~~~~

The last issue slot of a turn occupies the four cycles from its I, and gap
cycle 0 is the cycle after it. Hold and the swap enable are both high for the
whole gap, so the outgoing channel's symbols drain while nothing new issues.
The frame of the gap is fixed:

=========  ==================================================================
gap cycle  event
=========  ==================================================================
4          last decision of the outgoing turn pushed
6          its last error ``e`` registered
10         pending configuration taken (``cfg_take``)
12         exchange strobe leaves turn control (``xchg``)
13         centre units exchange (error unit, phase loop, MSE, slicer)
13 + j     feedforward lane j and feedback lane j exchange
44         first sample of the incoming channel in feedforward lane 0
=========  ==================================================================

Nothing of the outgoing channel may be in flight in a unit at its exchange
cycle, and nothing of the incoming channel may start in it before then. The
farthest lane (feedback lane 5) exchanges in gap cycle 18, 22 cycles after
the outgoing channel's last issue.

[The gap schedule item by item (last issue, last error, last update,
exchange, refill) is entered here from the array design, with the record
layout word by word.]

Record size and staging
~~~~~~~~~~~~~~~~~~~~~~~

The record of one channel holds, at ``FF_TAPS`` feedforward taps:

==========================  ===================  =====  =====  =====
item                        bits                 12     16     20
==========================  ===================  =====  =====  =====
FF coefficients             36 FF_TAPS           432    576    720
FB coefficients             36 x 24              864    864    864
FF partial sums             36 (FF_TAPS - 1)     396    540    684
FB partial sums             36 x 23              828    828    828
sign history                2 (FF_TAPS + 23)     70     78     86
scaled error queues         28 x 7               196    196    196
phase loop                  72                   72     72     72
MSE and mode                21                   21     21     21
last decision               10                   10     10     10
total                       74 FF_TAPS + 2,001   2,889  3,185  3,481
64-bit words                                     46     50     55
==========================  ===================  =====  =====  =====

The lane items follow the lane design and are exact once the record layout
above is entered. The centre items are fixed.

The two context SRAMs side by side pass one 64-bit word per cycle each way,
so a record needs at least 46 cycles to leave and as many to arrive. That is
more than the 44-cycle gap, and much less is usable in the gap: the outgoing
state of the farthest lane is final only 22 cycles after the last issue, and
the incoming state is needed from the exchange on. A swap through the ports
inside the gap is therefore impossible at every value of the sizing
parameter, and the staging holds a whole record.

The record moves in three steps. The incoming record is read into the
staging during the turn before its own, in turn cycles 16 to 16 + W - 1
(W words). In the gap every unit exchanges its active state with its staging
state in one cycle. The outgoing record, now in the staging, is written back
during the next turn while the following channel's record is read in, in the
same W cycles. So the staging is one register beside every state register
(W words), the exchange path is as wide as the record and local to each unit,
and the port path is 64 bits each way for W cycles per turn. At 55 words the
chain ends in turn cycle 70, far inside the 512-cycle turn, and the gap length
does not depend on the sizing parameter.

Clocks and resets
-----------------

``eq_clk`` (137.5 MHz) clocks everything but the AHB slave and the ``hclk``
side of the crossings, which run on ``hclk`` (50 MHz). The two clocks are
asynchronous in the functional mode. In scan shift both ports carry the
tester's 25 MHz clock, and the ``hclk`` flops lead one of the six chains and
join the ``eq_clk`` flops through a lockup latch. Both clocks enter at the
east end. ``eq_clk`` is distributed over the whole band, and ``hclk`` crosses
the block to the AHB slave at the west end, where its insertion delay counts
against the AHB port budgets. Every register group of the equalizer sits
behind a ``clock_gate`` whose enable includes the advance term, and
``test_mode`` holds every gate open.

Configuration crosses from ``hclk`` to ``eq_clk`` by a handshake that sends
the whole register set, held stable until captured, into a pending
configuration that turn control takes at the next turn boundary. Status
crosses back by a second handshake that repeats without pause. Every
synchronizer is a ``sync_2ff``.

Both resets are asserted asynchronously and released synchronously to their
own clock by the chip's reset controller, so the block times the release as
an input and has no reset synchronizer. Control registers and valid bits are
reset. Registers that hold channel state are not, because every channel's
first turn after a reset loads its record from the reset record through the
staging before its first issue.

Each domain's reset state crosses to the other through a ``sync_2ff`` and
clears both sides of every handshake, so a reset of one domain leaves no
handshake half done. After ``eq_rst_n`` alone every buffer, the output FIFO
and the pipeline are empty, every channel restarts from the reset record, and
the whole configuration is sent again and taken at the first turn boundary
after it arrives. After ``hresetn`` alone the register file holds its reset
values, nothing is sent, and the equalizer runs on with its active
configuration until the next write sends the whole set. An access that needs
logic in reset gets ERROR. The port view, with every bound, is in *MUTARE-DFE
interface*, section Resets.

Memory test
-----------

The chip's memory-test controller owns all six SRAMs while ``bist_en`` is
high. The SRAM allows no access in the cycle before or after its BIST_EN
changes, and its timing model has no arc on BIST_EN, so static timing cannot
find a violation and ``bist_port`` sequences the hand-over instead. At entry
hold rises, sample writes stop and every functional MEN goes low, and BIST_EN
follows a cycle later. At exit BIST_EN falls first and every MEN stays low for
one more cycle.

While the test owns the SRAMs, samples are dropped without setting overflow,
symbols in flight and a swap under way are discarded, and decisions already
in the output FIFO still leave. The SRAMs then hold test data, and a zero
pattern taken as channel state would leave every coefficient at zero, with a
CMA error of 0 and no tap ever moving. Exit therefore empties every buffer
with a one-cycle flush and restarts every channel from the reset record
(``bist_restart``, then ``restart``). The cycle-by-cycle view at the ports is
in *MUTARE-DFE interface*, section Memory test.

Floorplan
---------

The outline is a rectangle of 4:1 with the long axis east to west, sized from
the first synthesis so that the cells and the six SRAMs fill 53% of the core,
and frozen at RTL freeze. Samples enter at the north and decisions leave at
the south, so the array runs along the long axis with the centre units in the
middle, where both fixed loops close.

==========================  =====================================================
region                      contents
==========================  =====================================================
north row                   the four sample SRAMs, unflipped with pins facing
                            south, channel 0 at the west, sample pins in the
                            middle gap
west end                    ``ahb_regs``, ``config_sync``, AHB pins
west half of the band       feedforward lanes, lane NFF-1 at the west end and
                            lane 0 at the centre
centre                      derotator, phase loop, slicer, error unit, MSE,
                            turn control with the hold register, output FIFO
east half of the band       feedback lanes, lane 0 at the centre and lane 5 at
                            the east end
south row                   the two context SRAMs side by side below the centre,
                            flipped so their pins face north, decision pins
                            beside them, memory-test pins on the rest of the
                            south edge
east end                    clock and scan entry
==========================  =====================================================

Channels between SRAMs are at least 40 um wide and every SRAM sits on the
core edge. The power grid is Metal1 rails, Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps, which are the block's supply
pins. Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

[Outline, core size and cell area are entered here from the first synthesis
at the kept sizing parameter.]

Sizes and margins
-----------------

==============================  ==========================================  ==================
quantity                        derivation                                  value
==============================  ==========================================  ==================
peak issue rate                 137.5 MHz / 4                               34.375 Msym/s
sustained rate                  137.5 MHz x 128 / 556                       31.65 Msym/s
demand                          4 x 6.952 Msym/s                            27.81 Msym/s
throughput margin               31.65 / 27.81                               13.8 %
one more gap cycle              137.5 MHz x 128 / 557                       31.598 Msym/s
rotation                        4 x 556 cycles                              2,224 cycles, 16.2 us
buffer occupancy at full rate   16.2 us x 6.952 Msym/s                      112.4 of 256
record, FF_TAPS 12, 16, 20      see Record size and staging                 2,889, 3,185,
                                                                            3,481 bits
record words                    bits / 64, rounded up                       46, 50, 55
chain shift per turn            W of 512 cycles                             46 to 55 cycles
decision loop                   q, two FB stages, z                         4 of 4 registers
error loop                      ``e[n]`` to the last update                 13 of 16 cycles
SRAM read path                  7.27 - 0.22 - 5.5 - 0.28 (5% OCV)           1.27 ns
north row width                 4 x 702.83 + 3 x 40 um                      2,931 um
==============================  ==========================================  ==================

The SRAM read path leaves 1.27 ns at the slow corner for the wire from the
SRAM's data pins to the pin register, the clock skew between them and the
register's setup, so the data is registered at the pins. The access time of
5.5 ns comes from the SRAM's timing model and is an estimate until the
extracted run confirms it.

The north row sets a floor on the outline. A 4:1 core no wider than the row,
2,931 x 733 um, holds 1.14 mm2 at 53%, of which the six SRAMs take 0.58 mm2,
so below about 560,000 um2 of synthesized cells the utilization and the
aspect ratio can no longer both be met with the row on one edge.

Every SRAM input that logic drives needs hold delay. At the slow corner the
data and mask inputs need 1.03 to 1.20 ns of hold and the address 0.85 ns,
and a slow-corner delay cell (``sg13g2_dlygate4sd3_1``) gives about 0.55 to
0.65 ns, so each driven input takes about two delay cells. About 270 inputs
are driven by the functional ports (inputs tied to a constant need none) and
150 memory-test nets are shared by all six SRAMs, which gives an estimate of
850 delay cells, or up to 2,300 if the memory-test nets are fixed at every
SRAM.

[Hold-buffer count and hold slack at the slow and fast corners are entered
here from the first routed run.]
