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
``shift``, and six ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs. Release 1.4
adds a grade with ``eq_clk`` at 150 MHz, and one layout is signed off at
both grades (see Clocks and resets). The sizing
parameter ``FF_TAPS`` (12, 16 or 20) sets the number of feedforward taps per
channel, one feedforward lane per four taps (``NFF = FF_TAPS / 4``). The block
is built with ``FF_TAPS = 12``, the value whose first synthesis comes nearest
32,000 cells, and figures below are for that value unless they name the
parameter.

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

The delays of 4 and 3 symbols are the pipeline's: ``eps_ff[n]`` is queued
14 cycles after symbol ``n`` reaches the first lane, and leaves the queue with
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

A channel starts from the reset record after reset, after memory test and
when it is enabled again after a take found it disabled:
``c_{FF_TAPS/2} = 2^16``, every other
coefficient, partial sum, scaled error, phase-detector value, phase, frequency
and the last decision 0, every stored sign bit 0 (a sign of +1), CMA mode, and
``mse = 2^20 - 1``.

Rates and turns
---------------

One symbol issues every 4 cycles, 34.375 Msym/s at 137.5 MHz. The turn
controller serves the enabled channels in rotation. Turn cycles are counted
from the cycle in which the sample of the turn's first issue slot would sit in
feedforward lane 0 (turn cycle 0), whether or not that slot finds a sample, so
the count starts right after the swap even for a channel whose buffer is
empty. A turn ends after 128 issues or when its next slot would start
after turn cycle 508, whichever comes first, so every turn that is not cut
short by memory test ends by turn cycle 512. The swap that follows is 44
cycles. The next turn's cycle 0 is therefore at most 556 cycles after this
turn's, and with every buffer backlogged the block sustains 137.5 MHz x 128 /
556 = 31.65 Msym/s.

Inside a turn, an issue slot that finds the channel's buffer empty issues
nothing. The pipeline keeps advancing, so the symbols already issued are
decided without waiting for the next sample, and hold rises only once no read
has been made for 16 cycles. A slot that finds the output FIFO unable to take
every decision in flight plus one sets hold at once. Empty slots and held
cycles count against the turn's 512 cycles, so a rotation of four channels
takes at most 2,224 cycles. A channel at 6.952 Msym/s receives 112.4 samples
in that time, so no buffer holds more than 128 samples at any mix of rates up
to 6.952 Msym/s.

The 150 MHz grade of release 1.4 keeps every cycle count of the turn, the
512-cycle window and the 44-cycle swap included. With ``eq_clk`` at 6.666 ns
(150.02 MHz) the block sustains 150.02 MHz x 128 / 556 = 34.54 Msym/s, and a
turn of 557 cycles would give 34.47 Msym/s, below the grade's goal of 34.5.
A rotation of 2,224 cycles lasts 2,224 x 6.666 ns = 14.83 us, in which a
channel at 6.952 Msym/s receives 14.83 us x 6.952 Msym/s = 103.1 samples.

The channel of the next turn is chosen in turn cycle 0, and its record is
read during the turn (see Context swap). It is the first enabled channel
after the current one in the order 0, 1, 2, 3, 0, with the current channel
considered last, and the current channel again when none is enabled. After
reset or memory test no turn runs until a channel is enabled, and the first
turn then goes to the lowest-numbered enabled channel. When the next channel
is the current one, no swap takes place, the lane state stays in place and the
next turn starts at once.

Turn control marks a channel to start fresh in every cycle in which the
active configuration disables it, and clears the mark when the chain loads
the channel's reset record, so the record of a marked channel is never read.
The running channel's state is stale from the cycle after the take that disables
it until the next exchange, and no issue slot reads while it is. Its buffer is
emptied and kept empty by the same enable, so a channel that was chosen before
it was disabled runs its turn without issuing. When the only enabled channel
is the current one and its state is stale (it was disabled and enabled again
while no other channel ran), the choice in turn cycle 0 asks for a swap with
itself, and the chain loads its reset record for that swap. A disabled
channel's status is held at the reset values.

Every turn boundary takes the pending configuration into the active one, also
when no swap takes place. With a swap the take is in gap cycle 10, and turn
control loads the incoming channel's fields at the end of gap cycle 13.
Without a swap the take is two cycles before the new turn's cycle 0, in the
cycle of its first read, and the fields are loaded one cycle later. While no
turn runs, the take repeats every 16 cycles. Every centre unit registers each
symbol's configuration in the symbol's cycle I + 3, so a symbol of the old
turn still in flight at a boundary without a swap keeps its own, and every
symbol sees one whole set. Because the next channel is chosen before the
boundary, a change of a channel enable applies to the choice of the turn after
next. The port view is in *MUTARE-DFE interface*, section Configuration
transfer.

Symbol timing
-------------

Cycles are counted from I, the cycle in which the sample ``x[n]`` of the
issued symbol sits in feedforward lane 0, and only cycles in which the
pipeline advances are counted. The next symbol of the same turn has
``I' = I + 4``.

=============  ==============================================================
cycle          event
=============  ==============================================================
I - 3          turn control decides the slot and allows the read only with
               the buffer not empty and room in the output FIFO
I - 2          the read (``rd_req & ~hold``) pops the head sample, which
               waits in its SRAM's pin register, and the SRAM reads the next
               sample
I - 1          ``rd_data`` presents the popped sample, issue slot 0, the
               error unit takes ``eps_ff[n-4]`` from its queue for lane 0
I              ``x[n]`` and ``eps_ff[n-4]`` in lane 0, which processes tap 0
I + j + s      FF lane j processes tap 4j + s with ``x[n]`` (s = 0 to 3)
               and writes the updated coefficient at the end of the next
               cycle
I + 3          ``y[n] = P_0[n]`` in lane 0's output register, ``q[n-1]`` in
               the decision register, C and S of ``phi[n]`` from the table,
               the symbol's configuration registered in every centre unit,
               the derotator's products registered at the end of the cycle
I + 3 + j + s  FB lane j processes tap 4j + 1 + s with ``q[n-1]`` and
               ``eps_fb[n-3]``
I + 5          ``yd[n]`` in the derotator output, ``g_1`` in FB lane 0,
               ``fb_sum = sat18(Q_2[n-2] + g_1)``, ``z[n]`` registered and
               ``phi[n+1]`` stepped at the end of the cycle
I + 6          ``z[n]`` sliced, ``q[n]`` registered at the end of the cycle
I + 8          decision pushed to the output FIFO, ``pd[n]`` written to the
               phase loop's pending register at the end of the cycle
I + 10         ``e[n]`` in its register (CMA or DD), ``eps_fb[n]`` queued at
               the end of the cycle
I + 11         ``mse_n`` in its register, mode and lock flag of symbol n + 1
               registered at the end of the cycle
I + 12         real part of ``eps_ff[n]`` rounded
I + 13         imaginary part rounded, ``eps_ff[n]`` queued at the end of
               the cycle
I + 15         ``eps_fb[n]`` at FB lane 0 with the decision of symbol n + 3
I + 16         ``eps_ff[n]`` at FF lane 0 with the sample of symbol n + 4
=============  ==============================================================

Every lane hop carries one register for the sample, the decision and the
scaled error alike, so lane j sees all three j cycles after lane 0. The
multiply-add of a lane has three stages: radix-4 partial products reduced to
two rows, the carry-propagate add, and the saturating add into the partial sum
with the rounding carry. The coefficient update has its own cycle after the
tap's first stage. Each part of its term is ``+-(er + ei)`` or
``+-(er - ei)``, and these two sums are formed once at the head of each lane
chain. The last tap of a lane adds the neighbour's partial sum, which the lane
captures at its slot 2 because the neighbour overwrites it two cycles before
the last tap's third stage. The neighbour's sum is that of the previous
symbol, so the skew of one cycle per hop costs nothing.

Each sample buffer keeps its oldest sample read ahead in the register at its
SRAM's read pins. The read in I - 2 pops that sample while the SRAM reads the
next one, so the popped sample is still in the pin register in I - 1. There
``rd_data`` selects it by the channel of the read, and lane 0 registers it at
the end of the cycle, at the same edge at which the next sample replaces it.
The cycle after a read is therefore never held. A buffer that was empty reads
its first sample into the pin register on its own, whatever the hold, and
shows not empty two cycles after the sample is written. The read data is
registered at the SRAM pins with no logic in between, because the SRAM's
access time leaves no room for more (see Sizes and margins).

The error unit shares two multipliers between the CMA error and the
back-rotation over a symbol's four cycles, which is why the real part of
``eps_ff[n]`` is rounded a cycle before the imaginary part. The mode and lock
flag of symbol n + 1 follow from ``mse_n`` in the cycle in which it appears.
The phase loop steps ``phi[n+1]`` from ``pd[n-1]``, which was written to its
pending register at the end of I + 4, and symbol n + 1 looks the phase up two
cycles after its own I.

Fixed loops
-----------

The decision loop runs from ``q[n]`` to ``q[n+1]`` and is closed within one
issue interval of four cycles. Its four registers are the decision register
(loaded at the end of I + 6), the two multiply stages of FB lane 0 (loaded at
the end of I + 7 and I + 8) and the slicer input register ``z[n+1]`` (end of
I + 9, which is I' + 5). The add of ``Q_2``, the subtraction from ``yd`` and
the slicing are combinational. No register can be added, so the loop's wires
should stay short. The placer puts the slicer at x 586 um and FB lane 0 at x
1,846 um (see Floorplan), and the loop's two segments still keep +0.54 ns and
+1.44 ns of setup slack at the slow corner (``make risky-nets``).

The error loop runs from ``e[n]`` to the last coefficient update that uses it
and must close within 16 cycles. The last feedforward update with
``eps_ff[n]`` is at tap ``FF_TAPS - 1`` in lane NFF - 1, written at the end of
cycle I + 19 + NFF. The last feedback update with ``eps_fb[n]`` is at tap 24
in FB lane 5, written at the end of I + 24. The table counts clock edges from
the one that registers ``e[n]`` (the end of I + 9) to the one that writes the
coefficient.

=========  ========  ==================  ==================
FF_TAPS    NFF       last FF update      last FB update
=========  ========  ==================  ==================
12         3         13                  15
16         4         14                  15
20         5         15                  15
=========  ========  ==================  ==================

The loop closes in 15 cycles at every value of the sizing parameter, one
inside the limit, and the farthest feedback lane sets it. The count holds for
issues back to back. When a slot stays empty, the update waits for the issue
that applies it, as the algorithm defines, and the pending scaled errors stay
in the error unit's queues and travel with the record across a swap. The
delays of 4 and 3 symbols in the algorithm follow from this schedule.

Hold
----

Hold is one register in turn control. It is set in these cases:

* an issue slot finds the current channel's buffer empty, or its state stale,
  and no read has been made for 16 cycles. The last symbol read has then pushed its decision and
  queued its scaled errors, so hold freezes a pipeline that is empty of
  symbols, and the last decisions of a stream are not delayed. Hold rises in
  cycle I + 16 of the last symbol read.
* an issue slot finds that the output FIFO cannot take every decision in
  flight plus one. Hold rises in the next cycle.
* a swap runs, from gap cycle 0 to 41. In gap cycles 42 and 43 it follows the
  read decision of the incoming channel's first slot.
* memory test owns the SRAMs, and after reset or memory test until the first
  swap gap, while turn control waits for an enabled channel and passes its
  reset record through the chain.

The slot that finds a sample and room again clears hold, and its read follows
in the next cycle. Every pipeline and state register advances on
``advance = ~hold | swap_run`` and its own local enable. ``swap_run`` is a
register in turn control, high from gap cycle 0 to 41, so the swap runs while
hold is high.

The buffered hold net reaches every clock gate of the lanes and of the centre
units through ``advance``, and the issue read of the sample buffers, which is
``rd_req & ~hold``. Sample writes never take hold, nor does the read-ahead of
a buffer that receives its first sample. Hold does not enter the context
SRAM enables or the staging clock gates. The architecture's rule, one
register that reaches every lane and SRAM enable in the same cycle, is
therefore met for the lanes and the issue reads of the sample buffers only.
The sample buffers' write ports and both ports of the context SRAMs are not
held (design review, change C1). The record chain
runs on turn cycles and never touches the active state, and the staging
exchanges with the active state only while ``swap_run`` is high, when the
lanes advance whatever the hold. Hold therefore has nothing to protect there,
and the chain keeps a fixed schedule in turn cycles. Memory test stops the
chain by its own signal. The sample, error and hold nets carry no timing
exception.

The net is a buffer tree from the hold register, which the floorplan fixes
halfway between the far ends of the lanes (x 1,846 um), so that its
farthest sink, a clock gate of FF lane 2, lies 1,871 um away (2,994 um to
FB lane 5 at release 1.0.1, with the register at the west end). It has the
whole cycle less the clock gate's enable setup, and its worst path keeps
+1.22 ns at the slow corner in release 1.1 (``make risky-nets``).

In the synthesized netlist of 0aa69c4 (``make synth``) the hold register
reaches 130 lane clock gates, 43 other clock gates and the issue-read enables
of the four sample SRAMs, with no register between. Release 1.1 had 35 other
gates on the net; the eight added are the clock gates of the sample SRAMs'
port B and of the sample buffers' pointers (see Clock gating). One feedback-lane gate has no load and is removed in
layout, so the routed block has 129 lane gates on the net. Every path of the
net meets at the slow corner in the routed block, whose worst setup slack is
+0.438 ns in the sign-off run of release 1.1 (+0.356 ns in release 1.0.1).

Context swap
------------

The lane and loop state of the running channel sits in registers (the active
state). Beside every active register stands a staging register. The staging
registers form a chain of 64-bit words, the record chain, in eight segments
whose heads are fed by the read port (port B) of the two context SRAMs and
whose tails feed their write port (port A). The first context SRAM holds bits 31 to 0 of each
word and the second bits 63 to 32, and channel c keeps its record at
addresses 64c to 64c + W - 1 (W words).

During a turn the chain writes the record of the channel that ran before and
loads the record of the channel that runs next, one word per cycle. In the
swap gap every unit exchanges its active state with its staging state in one
cycle, carried down the lanes with the same register per hop as the sample.
The pending scaled errors, the pending phase-detector value and the last
decision are part of the record, so that the incoming channel resumes exactly
where its last turn stopped.

Swap gap
~~~~~~~~

The last issue slot of a turn occupies the four cycles from its I, and gap
cycle 0 is the cycle after it. Hold and ``swap_run`` are both high from gap
cycle 0 to 41, so the outgoing channel's symbols drain while nothing new
issues. The gap runs as follows:

=========  ==================================================================
gap cycle  event
=========  ==================================================================
-3         the read decision after the last slot finds the turn over, and no
           further read is made
-1         ``y`` of the last symbol in lane 0, hold and ``swap_run`` rise at
           the end of the cycle
0 to 3     FF lane j writes its last coefficient in gap cycle j and its last
           partial sum in j + 1
3 to 9     FB lane j writes its last coefficient in gap cycle j + 3 and its
           last partial sum in j + 4
4          last decision pushed
6          last ``e`` in its register, last ``eps_fb`` queued at the end of
           the cycle
7          last ``mse`` in its register
9          last ``eps_ff`` queued at the end of the cycle
10         pending configuration taken (``cfg_take``)
12         exchange strobe leaves turn control (``xchg``)
13         centre units, FF lane 0, FB lane 0 and both sign histories
           exchange, and ``cur_chan`` and the incoming channel's
           configuration load at the end of the cycle
13 + j     FF lane j and FB lane j exchange (FB lane 5 in gap cycle 18)
41         read decision for the incoming channel's first slot, ``swap_run``
           falls at the end of the cycle
42         first read of the incoming channel (its I - 2)
43         its issue slot 0 (I - 1), first read of the error queue
44         its first sample in FF lane 0 (I), turn cycle 0
=========  ==================================================================

Nothing of the outgoing channel may be in flight in a unit at its exchange
cycle, and nothing of the incoming channel may start in it before then. The
margins are:

=========================================================  ======
margin                                                     cycles
=========================================================  ======
FB lane 5, last partial sum to exchange                    9
FF lane NFF - 1, last partial sum to exchange              12
centre, last queue write to exchange                       4
exchange to the incoming channel's first use, every lane   31
exchange to the incoming channel's first use, centre       30
=========================================================  ======

The farthest lane (FB lane 5) exchanges 22 cycles after the outgoing channel's
last issue, and none of these margins depends on the sizing parameter.

Record chain
~~~~~~~~~~~~

The chain runs in the turn at fixed turn cycles, whatever the hold:

==================  ==========================================================
turn cycle          event
==================  ==========================================================
0                   next channel chosen
1                   chain control latched (channel to write, channel to read,
                    recirculation, reset record)
13                  chain start
14 to 13 + W        port B reads word k of the next record in turn cycle
                    14 + k
16 to 15 + W        shift step k in turn cycle 16 + k: the segment that holds
                    word k shifts once, word k of the outgoing record leaves
                    its tail for port A and word k of the next record enters
                    its head
==================  ==========================================================

At 46 words the chain is done in turn cycle 61, and at 55 words in turn cycle
70, far inside the 512-cycle turn. It never shifts in the gap.

The W words are split into eight segments of consecutive words. Segment s
holds words floor(s W / 8) to floor((s + 1) W / 8) - 1, and its lowest word is
its tail and its highest word its head. A segment shifts only in the shift
steps of its own words, one word towards its tail per step, and holds in every
other cycle. In step k the segment's tail holds word k of the outgoing record,
which a multiplexer of the eight tails passes to port A, and its head takes
word k of the next record. At the end of its steps the segment holds exactly
the next record's words of its range. The schedule is:

=======  ========  ===========  ========  ===========  ========  ===========
segment  words 12  turn cycles  words 16  turn cycles  words 20  turn cycles
=======  ========  ===========  ========  ===========  ========  ===========
0        0 to 4    16 to 20     0 to 5    16 to 21     0 to 5    16 to 21
1        5 to 10   21 to 26     6 to 11   22 to 27     6 to 12   22 to 28
2        11 to 16  27 to 32     12 to 17  28 to 33     13 to 19  29 to 35
3        17 to 22  33 to 38     18 to 24  34 to 40     20 to 26  36 to 42
4        23 to 27  39 to 43     25 to 30  41 to 46     27 to 33  43 to 49
5        28 to 33  44 to 49     31 to 36  47 to 52     34 to 40  50 to 56
6        34 to 39  50 to 55     37 to 42  53 to 58     41 to 47  57 to 63
7        40 to 45  56 to 61     43 to 49  59 to 65     48 to 54  64 to 70
=======  ========  ===========  ========  ===========  ========  ===========

The columns give the words and turn cycles of each segment at ``FF_TAPS`` =
12, 16 and 20. In turn cycle 16 + k port A therefore takes word k from the
tail of the segment whose words include k, which is word floor(s W / 8) of the
staging. One head multiplexer feeds all eight heads, since only the shifting
segment is clocked. It selects the read word, the reset record's word k or,
when the chain recirculates, the word going to port A, so that each segment
turns back into itself.

When the next channel is the one whose record the chain is writing (two
channels enabled, so the channel that left at the last swap returns next), the
chain feeds the word going to port A back to the head of the shifting segment. The words are still written and port B
reads nothing, so the staging holds the same record again at the next
exchange and the two ports of a context SRAM never address the same word. The
chain also recirculates when no swap follows, and then only writes back a
record still pending. A channel marked to start fresh (it has not run since
reset or memory test, or was disabled since its record was last loaded) takes
the reset record at the head instead of a read, and the first channel
after reset or memory test receives it through the chain before its first
gap.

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
sign history                2 (FF_TAPS + 29)     82     90     98
scaled error queues         28 x 7               196    196    196
phase loop                  72                   72     72     72
MSE and mode                21                   21     21     21
last decision               10                   10     10     10
total                       74 FF_TAPS + 2,013   2,901  3,197  3,493
64-bit words W                                   46     50     55
staging flops               64 W                 2,944  3,200  3,520
==========================  ===================  =====  =====  =====

``P_0`` and ``Q_1`` are rebuilt by every issue, so they are not stored. The
sign history keeps the signs of ``x[n-1]`` to ``x[n-FF_TAPS-3]`` and of
``q[n-2]`` to ``q[n-27]``, which the pending updates still need.

At ``FF_TAPS = 12`` the record is laid out as below. Word w holds record bits
64w to 64w + 63, word 0 is the tail of segment 0 and word W - 1 the head of
segment 7, and n is the number of symbols the channel has issued. Each lane's
partial sums are followed by the sign bits of its taps. The table was produced by
``python3 tests/unit/array/array_ref.py --layout --taps 12``, which prints
the layout for any value of the sizing parameter.

========  ==============  =============================================
words     record bits     item
========  ==============  =============================================
0 to 1    0 to 111        ``eps_ff`` queue, 4 x ``{im, re}``, oldest lowest
1 to 3    112 to 195      ``eps_fb`` queue, 3 x ``{im, re}``, oldest lowest
3 to 4    196 to 267      phase loop ``{pd_pending, f, phi}``
4         268 to 288      ``{mode_dd, mse}``
4         289 to 298      decision ``q[n-1]`` ``{im, re}``
4         299 to 304      signs of ``x[n-1]``, ``x[n-2]``, ``x[n-3]``
4 to 7    305 to 448      ``c_0`` to ``c_3``
7 to 9    449 to 592      ``c_4`` to ``c_7``
9 to 11   593 to 736      ``c_8`` to ``c_11``
11 to 13  737 to 880      ``P_8`` to ``P_11``
13        881 to 888      signs of ``x[n-12]`` to ``x[n-15]``
13 to 16  889 to 1,032    ``P_4`` to ``P_7``
16        1,033 to 1,040  signs of ``x[n-8]`` to ``x[n-11]``
16 to 17  1,041 to 1,148  ``P_1`` to ``P_3``
17 to 18  1,149 to 1,156  signs of ``x[n-4]`` to ``x[n-7]``
18        1,157 to 1,160  signs of ``q[n-2]``, ``q[n-3]``
18 to 20  1,161 to 1,304  ``b_1`` to ``b_4``
20 to 22  1,305 to 1,448  ``b_5`` to ``b_8``
22 to 24  1,449 to 1,592  ``b_9`` to ``b_12``
24 to 27  1,593 to 1,736  ``b_13`` to ``b_16``
27 to 29  1,737 to 1,880  ``b_17`` to ``b_20``
29 to 31  1,881 to 2,024  ``b_21`` to ``b_24``
31 to 33  2,025 to 2,168  ``Q_21`` to ``Q_24``
33 to 34  2,169 to 2,176  signs of ``q[n-24]`` to ``q[n-27]``
34 to 36  2,177 to 2,320  ``Q_17`` to ``Q_20``
36        2,321 to 2,328  signs of ``q[n-20]`` to ``q[n-23]``
36 to 38  2,329 to 2,472  ``Q_13`` to ``Q_16``
38        2,473 to 2,480  signs of ``q[n-16]`` to ``q[n-19]``
38 to 41  2,481 to 2,624  ``Q_9`` to ``Q_12``
41        2,625 to 2,632  signs of ``q[n-12]`` to ``q[n-15]``
41 to 43  2,633 to 2,776  ``Q_5`` to ``Q_8``
43        2,777 to 2,784  signs of ``q[n-8]`` to ``q[n-11]``
43 to 45  2,785 to 2,892  ``Q_2`` to ``Q_4``
45        2,893 to 2,900  signs of ``q[n-4]`` to ``q[n-7]``
========  ==============  =============================================

The reset record sets only record bit 537, which is bit 16 of the real part
of the centre tap ``c_6``, and the 20 MSE bits 268 to 287.

The two context SRAMs side by side pass one 64-bit word per cycle each way,
so a record needs at least 46 cycles to leave and as many to arrive. That is
more than the 44-cycle gap, and much less of the gap is usable, because the
outgoing state of the farthest lane is final only in gap cycle 9 and the
incoming state is needed from the exchange on. A swap through the ports inside the gap
is therefore impossible at every value of the sizing parameter, and the
staging holds a whole record. The record moves in three steps. It is read
into the staging during the turn before its own, exchanged with the active
state in the gap, and written back from the staging during the next turn
while the following channel's record is read in. The exchange path is as
wide as the record and local to each unit, the port path is 64 bits each way
for W cycles per turn, and the gap length does not depend on the sizing
parameter.

The staging is clocked by slices, one for each group of the record that one
exchange strobe loads (the centre units' fields, each sign history, each
lane's coefficients, each lane's partial sums, and the padding above the
record). A slice is cut at every segment boundary inside it, and each part has
its own clock gate, which opens in its segment's shift steps, on its slice's
exchange strobe and in test mode. A staging flop is therefore clocked in the 5
to 7 shift steps of its segment and the exchange, where the unsegmented chain
clocked every flop in all W shift steps. Over a turn the staging at
``FF_TAPS = 12`` takes 19,968 flop clocks instead of 138,368, with 32 gates
instead of 25 (34 at 16 taps, 36 at 20). Two of the parts at 12 taps are
short, the 15 low bits of ``c_0`` in word 4 and the last sign bit of FB lane
5's partial sums in word 34. Each keeps its own gate, because a shared gate
would clock the other 129 or 151 flops of its slice in a second segment's
steps and would need a hold multiplexer on each of them.

The number of segments weighs the staging's clock and sequential power, 5.0
mW at release 1.0.1 (3.48 mW sequential, 1.56 mW clock, both scaled here by
the flop clocks, with each added gate counted as one clock pin clocked in
every cycle), against the port A multiplexer and the head's loads. The cells
are those of a first synthesis at ``FF_TAPS = 12`` of the RTL of commit
aa87267 with only the number of segments changed (62,274 logic cells before
the change):

========  ===================  ============  ==================
segments  staging power (mW)   logic cells   cell area (um2)
========  ===================  ============  ==================
1         5.04                 62,165        1,042,506
2         2.58                 62,210        1,044,205
4         1.36                 62,521        1,045,379
6         0.96                 62,473        1,047,067
8         0.77                 62,547        1,046,755
12        0.59                 62,734        1,049,052
16        0.51                 62,564        1,053,067
23        0.46                 62,339        1,054,731
========  ===================  ============  ==================

The logic-cell count moves by up to 200 cells between such runs, while the
area grows steadily with the segments. Eight segments save an estimated 4.3
mW. Sixteen would save 0.26 mW more, but they double the tails that the port
A multiplexer gathers and the heads that the head multiplexer drives, and
these lie beside their lanes along the whole width of the block.

Clocks and resets
-----------------

``eq_clk`` (137.5 MHz) clocks everything but the AHB slave and the ``hclk``
side of the crossings, which run on ``hclk`` (50 MHz). The two clocks are
asynchronous in the functional mode. In scan shift both ports carry the
tester's 25 MHz clock, and the ``hclk`` flops lead one of the six chains and
join the ``eq_clk`` flops through a lockup latch. In release 1.3 the eight
flops of the loss-of-lock logic are in no chain, and from release 1.4 they
are scan flops like every other (see Loss-of-lock flags and Scan chains).

From release 1.4 the same layout serves two grades, which differ only in the
period of ``eq_clk`` in the functional mode. Every other figure of the
constraints is the same at both grades: the uncertainty (0.22 ns setup,
0.05 ns hold), the 5% derate, the corners and every port budget in
nanoseconds. The clock crossings are bounded to one ``eq_clk`` period of
the grade in ``func`` and carry no hold check there. In ``shift`` both ports
carry one clock, so the crossings are timed as ordinary paths.

===========  ==========  ====================  ====================  ======  =============================
clock        port        func, 137.5 MHz       func, 150 MHz         shift   domain
                         grade                 grade (release 1.4)
===========  ==========  ====================  ====================  ======  =============================
``eq_clk``   ``eq_clk``  7.27 ns               6.666 ns              40 ns   everything but the AHB slave
``hclk``     ``hclk``    20 ns                 20 ns                 40 ns   ``ahb_regs``, the ``hclk``
                                                                             side of ``config_sync``
===========  ==========  ====================  ====================  ======  =============================

Both clocks enter at the east end. ``eq_clk`` is distributed over
the whole band, and ``hclk`` crosses the block to the AHB slave at the west
end, where its insertion delay counts against the AHB port budgets. Every pipeline and state register group of the
equalizer sits behind a ``clock_gate`` whose enable includes the advance
term, and the staging registers sit behind gates of their own. ``test_mode``
holds every gate open and forces MEN and BIST_EN of all six SRAMs low, so
the SRAMs stay idle while the chains shift.

Configuration crosses from ``hclk`` to ``eq_clk`` by a four-phase request and
acknowledge. A write to any configuration register or to ``STATUS`` marks the
register set as changed. Once the previous handshake has completed, the
``hclk`` side copies the whole register set and the overflow bits to clear
into a holding register, which has no reset, and raises the request. The
``eq_clk`` side stores the copy as the pending configuration, clears the
named overflow bits in one pulse and acknowledges. A take moves the pending
set into the active one only when a set has arrived since the last take.
Status crosses back by a second four-phase handshake that repeats without
pause, each time with a snapshot of every channel's MSE, lock and DD mode and
the overflow bits. Each of its four crossings takes two to three cycles of the
receiving clock, so a snapshot reaches the ``hclk`` status copy every 109 to
164 ns at 137.5 MHz and every 106.7 to 160.0 ns at 150 MHz (see Sizes and
margins). Every synchronizer is a ``sync_2ff``.

Both resets are asserted asynchronously and released synchronously to their
own clock by the chip's reset controller, so the block times the release as
an input and has no reset synchronizer. Control registers and valid bits are
reset. Registers that hold channel state are not, because every channel's
first turn after a reset loads its record from the reset record through the
staging before its first issue.

Each domain's reset state crosses to the other through a ``sync_2ff`` and
clears that domain's half of both handshakes while the other is in reset, so
a reset of one domain leaves no handshake half done. On the ``hclk`` side
``eq_rst_n`` clears one flop (``eq_running``) and no other register, and a
``sync_2ff`` without reset carries it to ``eq_alive``, so the fall of
``eq_rst_n`` reaches the ``hclk`` logic only through two flops, as its rise
does. Status accesses get ERROR from the fourth ``hclk`` edge after the fall
at the latest, those at the first three edges get either legal response, and
the rise is seen at the third edge, so accesses from the fourth get OKAY.
``hresetn`` does not reach the two flops, which sample ``eq_running`` at every
``hclk`` edge while it is asserted, so after its release the ``hclk`` side
takes the equalizer domain as it is (*MUTARE-DFE interface*, section AHB-Lite
transfers). The ``eq_clk``
side keeps a flag that ``eq_rst_n`` sets and the first captured set clears,
and the ``hclk`` side sends the whole register set while the flag is up. So
after ``eq_rst_n`` alone every buffer, the output FIFO and the pipeline are
empty, every channel restarts from the reset record, and the whole
configuration is sent again and taken at the first turn boundary after it
arrives. A reset of ``hclk`` alone leaves the flag clear, so the register file
holds its reset values, nothing is sent, and the equalizer runs on with its
active configuration until the next write sends the whole set. An access that
needs logic in reset gets ERROR. The port view, with every bound, is in
*MUTARE-DFE interface*, section Resets.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate``, the kit's latch-based gate, and
``test_mode`` holds each one open. Beside the gates of the pipeline, state
and staging registers, the groups below are clocked only in cycles in which
they can load, because a register that holds its value on a free-running
clock still spends the power of its clock pin. Each enable is the group's
former load enable, or for a group that had none, every condition under which
its next value can differ, so every load of every mode is kept. An
asynchronous reset stays asynchronous. A group with a reset
also has the reset in its enable, so that a reset held from power-up acts
through a clock edge as well.

=========================================  =======  =====  ===================================
group                                      clock    flops  enable
=========================================  =======  =====  ===================================
SRAM port A of each of six SRAMs           eq_clk   macro  the port's functional MEN or the
                                                           memory test's MEN
SRAM port B of each of six SRAMs           eq_clk   macro  as port A, with port B's enables
pointers and counts of each sample buffer  eq_clk   37     a sample write, an issue read, a
                                                           fetch or the cycle after it, the
                                                           flush, the channel disabled, reset
decision FIFO ring                         eq_clk   77     a write to the ring
active configuration                       eq_clk   166    a take, reset
memory-test read-back registers            eq_clk   64     cycles e+1 to x+2 of a memory
                                                           test, reset
``STEP``                                   hclk     17     a write to it, ``hresetn``
``THRESH``                                 hclk     32     a write to it, ``hresetn``
``CHc_CTRL``, the four together            hclk     24     a write to any of them, ``hresetn``
``CHc_RADIUS``, each channel               hclk     22     a write to it, ``hresetn``
status copies on ``hclk``                  hclk     72     a status capture, the equalizer
                                                           domain in reset, ``hresetn``
=========================================  =======  =====  ===================================

The gate of an SRAM port drives both of its clock pins (``A_CLK`` and
``A_BIST_CLK``, or ``B_CLK`` and ``B_BIST_CLK``), so the macro's own choice
between them by BIST_EN never switches between two clocks. The
hand-over in Memory test keeps every MEN low in the cycles around a change of
BIST_EN, when the port's gate is therefore closed. The SRAM's read data stays
on its outputs between accesses, so the pin registers see the same data as
with a free-running clock.

The issue read of the sample buffers carries hold, which therefore also
reaches the gates of the sample SRAMs' port B and of the four buffers'
pointers, in the same cycle as the read enables and with no register between.
Some free-running registers remain, among them the memory-test select
(``sel_q``, 3 flops) and the overflow bits with their clear states, which are
too few to pay for a gate of their own, and the AHB read data, whose clock
costs 0.095 mW while it holds on the workload (*Power budget of release
1.1*, section Free-running registers). From release 1.3, the eight flops of
the loss-of-lock logic also run on the free ``hclk``.

Loss-of-lock flags
~~~~~~~~~~~~~~~~~~

The AHB register unit keeps the sticky loss-of-lock flags ``LOSS`` in
``STATUS[15:12]`` (port view in *MUTARE-DFE interface*, section Loss of
lock). Release 1.3 added them as a metal-only change on release 1.2's spare
cells. From release 1.4 they are part of the RTL of ``ahb_regs``, with the
same registers and the same read data, so that a chip built on release 1.4
has the function of release 1.3. Beside the ``hclk`` status copy stand, per
channel c, the previous-lock register ``lock_previous[c]``, which takes the
copy's lock bit ``status_lock[c]`` at every ``hclk`` edge, and the flag
``loss[c]``. With ``clear[c]`` bit 12 + c of a ``STATUS`` write in its data
phase::

   set[c]       = lock_previous[c] & ~status_lock[c]
   loss_next[c] = 0                                 equalizer domain in reset
   loss_next[c] = set[c] | (loss[c] & ~clear[c])    otherwise

A fall of the copy's lock bit is therefore recorded one ``hclk`` edge after
it, a set outweighs a clear at the same edge, and the equalizer reset
returns the flag to 0 without setting it. The equalizer domain counts as in
reset (``eq_in_reset``, the inverse of ``eq_alive``) from the second or third
``hclk`` edge after the fall of ``eq_rst_n`` to the third edge after its
rise (see Clocks and resets), so a clearing write sampled at the first three
edges after the fall either clears or gets ERROR and clears nothing. Every
input of the logic is an ``hclk`` register or an AHB input, none of them an
``eq_clk`` register, so the flags add no clock-domain crossing.

A ``STATUS`` read returns ``loss_next`` in bits 15:12 of the read word,
which the read data registers ``hrdata`` take in the address phase like
every other status bit. A read of ``STATUS`` in the address phase after a
clearing write therefore returns the cleared bit, as for the overflow bits.
In release 1.3 the same read is made by a multiplexer in front of the D
inputs of ``hrdata[12]`` to ``hrdata[15]``, selected by an accepted
``STATUS`` read, so that the output registers and their clock-to-output
timing stay those of release 1.2.

A lock dip is seen on ``hclk`` only when a snapshot is captured during it.
Snapshots come at most 164 ns apart at 137.5 MHz and 160.0 ns apart at
150 MHz, so a loss is sure to be recorded when lock stays low for at least
23 ``eq_clk`` cycles at 137.5 MHz and 25 at 150 MHz (see Sizes and
margins). The directed test of the flags takes the clock period of the
grade that it runs at.

In release 1.3 the eight flops, 25 two-input cells, four inverters and six
buffers are release 1.2's spare cells, wired by a change of Metal1 to
Metal5 and Via1 to Via4 only. The flops are plain flops, in no scan chain,
reset by ``hresetn`` and clocked by two new ``hclk`` leaves, each a spare
buffer on the branch that feeds the status copy's clock gate, so they run
on an ungated clock. This is the change's one exception to full scan and to
clock gating, because a spare flop has no scan input and no clock gate is
spare.

From release 1.4 ``lock_previous`` and ``loss`` are ordinary ``hclk``
registers of ``ahb_regs``, reset by ``hresetn``. Layout swaps them for scan
flops, and they join the ``hclk`` part of chain 0. They stay on the free
``hclk``, as the overflow bits do, because ``lock_previous`` loads in every
cycle and their clock pins took 0.020 mW in release 1.3. The spare cells
that release 1.3 used are spares again in the new layout.

Scan chains
~~~~~~~~~~~

Layout swaps every flop for its scan twin after the floorplan and stitches
six chains, ``scan_in[n]`` to ``scan_out[n]``, by location once the cells
are placed. The ``hclk`` flops lead chain 0 and join its ``eq_clk``
flops through one lockup latch, and the six chains are of equal length
within one flop. Release 1.2 has 10,946 scan flops, in two chains of 1,825
and four of 1,824.

From release 1.4 the flop of each of the 52 spare clusters is a scan flop
(``sg13g2_sdfrbp_1`` in place of ``sg13g2_dfrbp_1``) and is stitched into
the chains with the others, so that a flop that a later metal-only change
takes into use is already in full scan. Its data input stays tied low, so a
capture loads a known 0 and needs no mask. Its reset input is tied high,
because a flop held in reset does not shift. The 52 flops take their clock
from one clock gate of their own on ``eq_clk`` (``spare_clock_gate``), whose
test input is ``test_mode`` and whose enable is ``bist_en``, so they join the
``eq_clk`` part of the chains and are clocked in scan and in memory test
only. On free-running leaves the 52 clock pins would take about
52 x 0.044 pJ x 150 MHz = 0.34 mW (a scan flop's clock pin energy from run
record Power budget of release 1.1). The enable is ``bist_en`` rather than
a tie, because the timer takes a gate whose enable is held constant for a
stopped clock in every mode and would leave the spare flops and their
chain neighbours untimed. A change that
takes a spare flop into use rewires its data input, and its clock or reset
only where the new function needs another.

===============================================  =======  ======
flops of release 1.4                             clock    count
===============================================  =======  ======
flops of release 1.2                             both     10,946
``lock_previous`` and ``loss``                   hclk     8
spare cluster flops                              eq_clk   52
total, before any register that timing adds      both     11,006
===============================================  =======  ======

11,006 flops make two chains of 1,835 and four of 1,834, and chain 0 then
leads with 490 ``hclk`` flops. Each register that timing at 150 MHz adds
(see Timing at 150 MHz) is stitched like any other, so the lengths stay
equal within one flop.

Memory test
-----------

The chip's memory-test controller owns all six SRAMs while ``bist_en`` is
high. The SRAM allows no access in the cycle before or after its BIST_EN
changes, and its timing model has no arc on BIST_EN, so static timing cannot
find a violation and ``bist_port`` sequences the hand-over instead. At entry
sample writes stop first, a cycle ahead of the rest, so that a sample that
arrives in the first cycle of the test is dropped without setting overflow.
Issue and every functional MEN stop next, hold follows, and BIST_EN rises a
cycle after the MENs fall. At exit BIST_EN falls first and every MEN stays low
for one more cycle.

While the test owns the SRAMs, samples are dropped without setting overflow,
symbols in flight and a swap under way are discarded, and decisions already
in the output FIFO still leave. The SRAMs then hold test data, and a zero
pattern taken as channel state would leave every coefficient at zero, with a
CMA error of 0 and no tap ever moving. Exit therefore empties every buffer
with a one-cycle flush and restarts every channel from the reset record
(``bist_restart``, then ``restart``). The context SRAMs' read data drives the
chain's pin register and the memory-test pin register, which sits in
``bist_port``, so ``bist_port`` is placed beside the context SRAMs. The
cycle-by-cycle view at the ports is in *MUTARE-DFE interface*, section Memory
test.

Floorplan
---------

The outline is a rectangle of 4:1 with the long axis east to west, sized from
the first synthesis so that the cells and the six SRAMs fill 53% of the core,
and frozen at RTL freeze. Samples enter at the north and decisions leave at
the south. The floorplan script fixes the SRAMs and the pin regions, and
gives each unit a band of the core in the order of the data flow.

==========  =================================================================
edge, row   fixed by the floorplan script
==========  =================================================================
north row   the four sample SRAMs, unflipped with pins facing south, channel
            0 at the west, sample pins in the middle gap (x 1,476 to 2,037)
south row   the two context SRAMs side by side below the centre (x 1,033 to
            2,479), flipped so their pins face north, decision pins west of
            them (x 813 to 1,013), memory-test pins on the rest of the edge
            (port A and the enables west of x 793, port B east of x 2,499)
west edge   AHB pins
east edge   clock, reset and scan pins
==========  =================================================================

From west to east the band holds the AHB slave and crossings, FF lanes
NFF - 1 to 0, the centre units and FB lanes 0 to 5. Each band is as wide as
its units' synthesized cell area, with the context store's staging shared
out over the lanes that it loads. The centre is split into the derotator
with the sine table and phase loop, the error unit with the MSE monitor and
turn control, and the slicer, so that FF lane 0's output reaches the
derotator and the decision reaches FB lane 0 within a band's width.

The units are guided by anchors, never by regions, because the placer
closes a region to every cell outside its group, repair and tree buffers
included (an inclusive region for the centre units lost 4.9 ns at first
placement). After the first global placement each band's registers are
moved into the band, keeping the arrangement that placement gave them, and
fixed for the second. Four groups sit at a point: the decision FIFO's
registers at the first context SRAM above the decision pins, the hold
register halfway between the far ends of the lanes, and the FF and FB scaled
errors at the west and east edge of the centre. The band registers are then
released for a last incremental global placement, the point registers after
it, and the scan chains are stitched on those places. The spare cells of
the metal-only changes are fixed in 52 clusters over the core before the
first global placement (*MUTARE-DFE integration*, section Spare cells), and
every other cell is free throughout.

The pins keep the places that they had in release 1.0.1
(``flow/pin_places.txt``), except the decision pins and the memory-test
pins of port A that stood where the decision pins now are, which the pin
placer puts in their regions.

The table gives each unit's cell centroid and the x range that holds the
middle 80% of its cell area in the routed block of release 1.1 (flow
0d0d9f7, ``make picture``, which also draws doc/placement.png), in um from
the die's south-west corner.

===============================================  ==========  ===============
unit                                             centroid x  x range
===============================================  ==========  ===============
``ahb_regs``, ``config_sync``                    46, 154     20 to 237
FF lane 2                                        331         202 to 460
FF lane 1                                        618         507 to 742
FF lane 0                                        938         782 to 1,111
decision FIFO                                    963         906 to 1,005
sine table, derotator                            1,183,      1,084 to 1,403
                                                 1,269
MSE monitor, turn control with hold, error unit  1,422 to    1,259 to 1,832
                                                 1,613
tap array head, phase loop, slicer               1,631 to    925 to 2,043
                                                 1,781
FB lane 0                                        2,105       1,982 to 2,219
FB lanes 1 to 5                                  2,415 to    2,272 to 3,477
                                                 3,387
context store and staging                        2,013       494 to 3,254
``bist_port``                                    1,780       670 to 3,069
sample buffers, pin registers and control        1,554       531 to 2,615
===============================================  ==========  ===============

The decision FIFO's registers lie at most 169 um from the decision pins.
The decision reaches its farthest sink in 653 um, hold 1,871 um, and the
scaled errors span 1,411 um (FF) and 1,742 um (FB) over their lane hops,
against 1,667, 2,994, 596 and 2,692 um at release 1.0.1, where the centre
units sat in the west quarter (run record Data-flow placement).

The nets that the architecture calls risky, from ``make risky-nets`` on the
same layout, extracted with the kit's rules at the slow corner's capacitance:

==============================  ==========  ==========  ===============
nets                            wire (mm)   buffers     worst setup (ns)
==============================  ==========  ==========  ===============
sample broadcast to FF lanes    113         110         +2.88
scaled error, FF side           63          41          +1.23
scaled error, FB side           66          12          +1.33
hold, whole cone                74          397         +1.22
decision loop                   63          127         +0.64
FF lane 0 output to derotator   77          364         +0.70
==============================  ==========  ==========  ===============

Every group keeps at least 0.64 ns at the slow corner. The block's worst
setup path in sign-off lies elsewhere (+0.438 ns). Four groups have less
slack than at release 1.0.1, on logic paths whose slack lies above the
repair margin (run record Data-flow placement).

Channels between SRAMs are at least 40 um wide and every SRAM sits on the
core edge. The power grid is Metal1 rails, Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps, which are the block's supply
pins. Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

At the RTL freeze the synthesized cells take 1,040,161 um2 and the SRAMs
577,600 um2, so 53% gives a core of 3,492.48 x 873.18 um (231 rows, 53.05%)
inside a die of 3,512.64 x 895.86 um. The outline is fixed from the freeze
on. Scan flops, the clock and reset trees and repair bring the routed block
to 62% of the core (release 1.1).

Release 1.4 keeps this floorplan: the outline and die area, the SRAM sites,
the anchors in the order of the data flow, the pins at their release 1.1
places, the power grid and the spare clusters. The floorplan check holds
the synthesized cells and the SRAMs to at most 53.5% of the frozen core of
3,049,564 um2, which leaves 0.535 x 3,049,564 - 577,600 = 1,053,917 um2
for the synthesized cells. Release 1.2 synthesizes to 1,047,572 um2
(53.29%), so release 1.4 has 6,345 um2 of room, about 380 cells at release
1.2's 16.75 um2 of area per logic cell. Its goal is a synthesized cell area
of at most 1,053,900 um2. Synthesis therefore stays area-driven, each new
register is costed against the room (see Cell count), and timing at
150 MHz is closed in placement, the clock tree and routing, whose added
cells the check does not count.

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
record, FF_TAPS 12, 16, 20      74 FF_TAPS + 2,013                          2,901, 3,197,
                                                                            3,493 bits
record words W                  bits / 64, rounded up                       46, 50, 55
staging                         64 W flops                                  2,944, 3,200,
                                                                            3,520 flops
record chain per turn           turn cycles 14 to 15 + W                    ends in cycle 61
                                                                            of 512
staging clocked per turn        one segment's shift steps and the exchange  6 or 7 of 556
                                                                            cycles
decision loop                   q, two FB stages, z                         4 of 4 registers
error loop                      ``e[n]`` to the last update (FB lane 5)     15 of 16 cycles
gap margin, outgoing            FB lane 5 to its exchange                   9 cycles
gap margin, centre              last queue write to the exchange            4 cycles
SRAM read path                  7.27 - 0.22 - 5.5 - 0.28 (5% OCV)           1.27 ns
status snapshot interval        4 to 6 x 7.27 ns + 4 to 6 x 20 ns           109 to 164 ns
shortest loss always recorded   164 ns / 7.27 ns, rounded up                23 ``eq_clk``
                                                                            cycles
north row width                 4 x 702.83 + 3 x 40 um                      2,931 um
==============================  ==========================================  ==================

The 150 MHz grade of release 1.4 changes the figures that follow from the
period of ``eq_clk``, and every cycle count above stays:

==============================  ==========================================  ==================
quantity at 150 MHz             derivation                                  value
==============================  ==========================================  ==================
``eq_clk``                      1 / 6.666 ns                                150.02 MHz
period lost by every path       7.27 - 6.666 ns                             0.604 ns
peak issue rate                 150.02 MHz / 4                              37.50 Msym/s
sustained rate                  150.02 MHz x 128 / 556                      34.54 Msym/s
throughput margin               34.54 / 27.81                               24.2 %
one more gap cycle              150.02 MHz x 128 / 557                      34.47 Msym/s
rotation                        2,224 x 6.666 ns                            14.83 us
buffer occupancy at full rate   14.83 us x 6.952 Msym/s                     103.1 of 256
SRAM read path                  6.666 - 0.22 - 5.5 - 0.28 (5% OCV)          0.67 ns
SRAM read path, 0.3 ns skew     0.67 + 0.3                                  0.97 ns
``eq_rst_n`` release            6.666 - 2.9 (input budget) - 0.22           3.55 ns (4.15 at
                                                                            7.27 ns)
status snapshot interval        4 to 6 x 6.666 ns + 4 to 6 x 20 ns          106.7 to 160.0 ns
shortest loss always recorded   160.0 ns / 6.666 ns, rounded up             25 ``eq_clk``
                                                                            cycles
room for synthesized cells      0.535 x 3,049,564 - 577,600 - 1,047,572     6,345 um2
==============================  ==========================================  ==================

Note that 24 cycles at 6.666 ns last 159.984 ns, 0.012 ns short of the
longest snapshot interval of 159.996 ns, so the bound at 150 MHz is 25
cycles. The lock bit changes once per issued symbol, so with symbols issued
back to back a loss is sure to be recorded when it lasts seven symbols at
150 MHz, against six at 137.5 MHz.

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

The routed block of release 1.2 (flow b18f667) holds 895 hold cells (hold
buffers and delay cells, counted in its DEF), and its hold slack is +0.085
ns at the fast corner in both modes in its sign-off run. The flow repairs
hold with the estimate's rules scaled to the fast corner and holds the
clock crossings with sign-off's uncertainty (run record Clock crossings,
long nets, hot spot and hold cells). Release 1.1 (flow 0d0d9f7) held 1,363,
with 0.2 ns more hold uncertainty on the crossings and the fast corner
estimated with the slow corner's rules. Release 1.0.1 held 1,196 and release 1.0 (flow
733f1c4) 1,092, with 349 of the 1,848 SRAM input pins on signal nets driven straight
from one and the others getting their delay further up the path.

Timing at 150 MHz
~~~~~~~~~~~~~~~~~

The 150 MHz grade of release 1.4 shortens the period of ``eq_clk`` by
0.604 ns and keeps every other figure of the constraints. A path between
two ``eq_clk`` registers therefore loses exactly 0.604 ns of setup slack,
and so does a port path on ``eq_clk``, whose budget is given in
nanoseconds, and a clock crossing, whose bound is one ``eq_clk`` period.
Hold, the paths on ``hclk`` alone and the whole ``shift`` mode do not
change. The sign-off run of release 1.2 at 7.27 ns, less 0.604 ns, shows
the classes to expect:

================================================  ==============  ==============  ======================================
class                                             1.2 at 7.27 ns  at 6.666 ns     plan
================================================  ==============  ==============  ======================================
SRAM read into the pin register, sample buffer 3  +0.434          -0.170          SRAM clock pins about 0.3 ns early
record chain's shift select                       +0.548          -0.056          select registered per segment
FF lane 0 output into the derotator               +0.562          -0.042          launch clock corrected in the tree,
                                                                                  carry chain shortened
``eq_rst_n`` release, worst input path            +0.557          -0.047          reset tree with an insertion target,
                                                                                  no register
``eq_rst_n`` recovery                             +0.656          +0.052          as above
decision loop (FB lane 0 into ``z``)              +0.718          +0.114          arithmetic restructured within the
                                                                                  four registers below +0.10 ns
FF error, hold, FB error, sample broadcast        +0.899, +1.151  +0.295, +0.547  read at the first placement
                                                  +1.178, +2.014  +0.574, +1.410
================================================  ==============  ==============  ======================================

Every other end with less than 0.604 ns of slack at 7.27 ns is read by
group at the first placement at 150 MHz of the release 1.2 RTL with the
loss-of-lock flags, before any RTL change is made. Each RTL change for
timing is named with the report that calls for it.

Setup margin of the flow. Setup repair works to a margin of 0.17 ns,
because the estimate read slow setup at most 0.167 ns better than sign-off
on the 200 worst ends of six layouts. The margin covers an error of the
estimate in nanoseconds, so it stays at 150 MHz. At release 1.2 the
estimate read the record chain's shift select 0.289 ns optimistic, beyond
the margin. At 150 MHz that select would fail sign-off by 0.056 ns while
the estimate read it at +0.233 ns, and repair would leave it. The estimate
is therefore compared with sign-off on the 200 worst ends at placement,
after the clock tree and after routing, and its rules or the margin are set
so that no end reads more than 0.10 ns optimistic, which leaves 0.07 ns of
the margin for the spread between runs. The hold margin of 0.1 ns stays,
since hold does not change with the period.

SRAM read path. At 6.666 ns the read path leaves 0.67 ns for the wire from
the SRAM's data pins to the pin register, the skew between them and the
register's setup. On sample buffer 3 these took 1.27 - 0.434 = 0.84 ns at
release 1.2, so the path would fail by 0.17 ns, and no logic can leave it
because the read data is already registered at the pins. The clock tree
therefore reaches the clock pins of each SRAM about 0.3 ns before the
registers around it, with one named skew group per SRAM, and the read path
gains the same time, to about +0.13 ns. The skew has these limits:

* Every path into an SRAM input (address, data, mask and enables, from the
  functional logic and from the memory-test port) gives up 0.3 ns of setup.
  So does the enable of each SRAM port's clock gate, because the gate drives
  the SRAM's clock pins and is reached as early. The enable of port B's gate
  in the sample buffers carries hold, so the hold net keeps at least
  1.151 - 0.604 - 0.3 = +0.25 ns at those ends. The skew is no larger than
  the least slack of these paths at the first placement allows.
* Hold at the SRAM inputs gains the skew. At the slow corner the address
  then needs about 0.55 ns and the data and mask 0.73 to 0.90 ns, so the
  hold cells in front of the SRAMs become fewer. They are reported by cause
  against release 1.2's 895 hold cells.
* The read data leaves the SRAM 0.3 ns earlier, which the pin registers'
  hold gives up. The SRAM's timing model puts the read data at least
  1.87 ns after the clock at the fast corner, which keeps their hold well
  clear.
* The skew is built by the clock tree and timed with propagated clocks, so
  it needs no timing exception.

Decision loop. The loop closes within one issue interval at both grades,
four registers in four cycles (see Fixed loops), so 150 MHz changes only the
time of each stage. Its worst path, from FB lane 0's product into the
slicer input register ``z``, kept +0.718 ns at release 1.2 and keeps about
+0.11 ns at 6.666 ns. No register may be added, because the decision must
reach the next symbol's feedback sum within four cycles. The slicer, the
subtraction from the derotated output and FB lane 0 stay together at the
centre, and if the first placement at 150 MHz reads the loop below
+0.10 ns its arithmetic is restructured within the four registers. Such a
change must keep both saturations of the algorithm, that of ``Q_1`` and
that of ``z``, so the add of ``Q_2`` and the subtraction from ``yd`` cannot
simply be merged into one three-input sum.

Reset release. ``eq_rst_n`` has an input budget of 2.9 ns at the mean
clock arrival, so its release has 6.666 - 2.9 - 0.22 = 3.55 ns for the
reset tree and the recovery time of the farthest flop, less the 5% derate,
against 4.15 ns at 7.27 ns. Release 1.2 kept +0.557 ns on the worst such
path (the release into the clock gate of the memory-test read data) and
+0.656 ns of recovery, so at 150 MHz these read about -0.05 and +0.05 ns.
``eq_rst_n`` also resets the ``hclk`` flops that pass the equalizer
domain's reset state to the AHB side, and those paths lose the same
0.604 ns, since they are crossings bounded to one ``eq_clk`` period.
``hresetn`` reaches ``hclk`` flops only and enters the equalizer side as
data through a synchronizer, so its release stays timed at 20 ns with its
10 ns budget and does not change. No register may be added on either
release, because a transfer in the first cycle after a reset ends is
accepted (*MUTARE-DFE interface*, section Resets) and the locked testbench
tests it. The reset nets are instead built as planned trees with an
insertion target, as the clock is.

FF lane output. The path from FF lane 0's partial sum into the derotator's
products kept +0.562 ns at release 1.2. Its launch clock, at the end of FF
lane 0's gated branch, arrived 0.20 ns after the derotator's capture clock
(1.86 against 1.67 ns), and the rest is a carry chain of 6.05 ns from clock
to data. Correcting the launch clock in the tree brings the path to about
+0.16 ns at 6.666 ns, and the carry chain is shortened within the room for
synthesized cells (see Cell count). A register that splits the chain would
delay every centre unit from the derotator on by one cycle, the FB lanes
with them, and would cost:

========================================================  =================  =================
figure                                                    as built           with the register
========================================================  =================  =================
``eps_ff[n]`` queued, read for lane 0 in I + 15           end of I + 13      end of I + 14
spare cycles of the FF error queue                        1                  0
turn control's in-flight window                           11 cycles          12 cycles
symbols in flight at most                                 3                  3
last queue write before hold after the last read          2 cycles           1 cycle
gap cycles of the last push and the last ``eps_ff``       4, 9               5, 10
gap margin, centre                                        4 cycles           3 cycles
gap margin, FB lane 5                                     9 cycles           8 cycles
decision loop, error loop                                 4 of 4, 15 of 16   4 of 4, 15 of 16
added flops, at least (18-bit I and Q)                    none               36
========================================================  =================  =================

Symbol timing, the swap gap and turn control's counts are derived again in
this specification, and those tables changed, before such a register is
added.

Record chain's select. The select of the shifting segment, decoded from
``u_context_store.step``, reaches the staging multiplexers of all eight
segments along the band and kept +0.548 ns at release 1.2. It is
registered per segment and decoded one step ahead, so that the chain keeps
the turn cycles of section Record chain. The registers are loaded with the
decode of the sequencer's next step and hold in every cycle the value that
the decode of ``step`` gives. Each segment has a range register
(``shift_range``), which selects its tail for port A and opens its clock
gates. One register (``shift_step``) marks the shift steps for all
segments, because a copy per segment kept synthesis from sharing the head
multiplexer's terms across the eight heads and cost about 3,400 um2 more.
Each word of the reset record with a bit set has a register that selects it
at the head. That is 11 flops at ``FF_TAPS = 12``. The stall of memory test
(``bist_hold``) still acts in its own cycle.

Cell count
~~~~~~~~~~

The requirements estimate about 32,000 cells. At the smallest accepted
sizing value, 12 feedforward taps, the frozen RTL synthesizes to 62,274
logic cells (every cell but buffers and tie cells), so the planned size is
corrected here to about 62,000 logic cells. No function was added or cut to
move the count. The breakdown by unit comes from ``make count-units``, a
synthesis that optimizes across the modules and then groups the cells into
them, which gives 62,284 logic cells, within 10 of the flat synthesis.

=============================  ===========  =========  =================
unit                           logic cells  registers  cell area (um2)
=============================  ===========  =========  =================
FF lanes (3)                   12,225       1,607      188,474
FB lanes (6)                   19,219       3,030      307,414
tap array sums and broadcast   341          17         5,330
context store and staging      9,088        3,017      206,341
centre units                   17,022       1,586      226,570
sample buffers                 1,035        433        27,675
AHB slave and crossings        2,054        904        55,965
memory test port               715          352        21,826
top level                      585          0          4,723
total                          62,284       10,946     1,044,316
=============================  ===========  =========  =================

The area includes the 3,324 buffers and tie cells of this synthesis. The
lanes hold half of the logic, each FF lane about 4,100 cells and each FB
lane about 3,200, and the centre units another 17,000, of which the error
unit takes 7,300 and the derotator 4,600. The staging of a whole context
record accounts for 2,944 of the context store's registers. The design
review's Cell count section sets these against the plan's estimate.

The record chain in eight segments (RTL of commit aa87267) synthesizes to
62,547 logic cells at 12 taps, 273 more than the frozen RTL (``make synth``),
and ``make count-units`` on the same RTL gives the context store and staging
9,323 logic cells, 235 more, with the same 3,017 registers. The difference
comes from the port A multiplexer of the segment tails, the window decoding
and the seven added clock gates. At 16 and 20 taps ``make counts`` gives
68,068 and 72,724 logic cells.

The RTL of release 1.2, with the segmented chain and the clock gates of
section Clock gating, synthesizes to 62,529 logic cells at 12 taps, 255
(0.41%) more than the frozen RTL, since the new gates remove the hold
multiplexers of the groups that had a load enable. ``make count-units``
gives by unit:

=============================  ===========  =========  =================
unit                           logic cells  registers  cell area (um2)
=============================  ===========  =========  =================
FF lanes (3)                   12,387       1,607      188,697
FB lanes (6)                   19,277       3,030      307,777
tap array sums and broadcast   328          17         4,989
context store and staging      9,423        3,017      210,534
centre units                   17,098       1,586      228,616
sample buffers                 1,069        433        28,270
AHB slave and crossings        1,870        904        53,172
memory test port               633          352        20,777
top level                      445          0          4,741
total                          62,530       10,946     1,047,572
=============================  ===========  =========  =================

Layout swaps the 10,946 flops for scan flops and adds one lockup latch. The
routed block of release 1.2 (flow b18f667) holds 79,337 cells without fill
and decap, among them 468 spare cells, 3,011 clock tree buffers (two of them
beside the clock pins), 2,007 tie cells besides the spares' own and 895
hold buffers and delay cells, and needs no antenna diode. Release 1.1
(flow 0d0d9f7) held 77,479 cells, among them 2,087 clock tree buffers,
2,166 tie cells and 1,363 hold buffers and delay cells. Release 1.0.1 held 80,991 cells: 67,674 logic
cells, 7,933 buffers of repair, of the pins and of the reset, scan enable
and hold fanout trees, 2,037 clock tree buffers, 2,151 tie cells and 1,196
hold cells. Release 1.0 held 78,065, with 5,833 buffers and 15 antenna
diodes.

The metal-only change of release 1.3 adds, moves and removes no cell, so
the routed block keeps release 1.2's cells. Eight spare flops and 35 other
spare cells are wired into the loss-of-lock logic (see Loss-of-lock flags).

Release 1.4 has 6,345 um2 of room above release 1.2's synthesized cells
(see Floorplan), and each register that it adds is costed against it at
about 49 um2 a flop (``sg13g2_dfrbpq_1``, which synthesis maps before the
scan swap):

===========================================  ===========================  ==================
change                                       cells                        area (um2, approx.)
===========================================  ===========================  ==================
loss-of-lock flags                           8 flops, about 21 two-input  700
                                             cells and a few inverters
record chain's select, registered            11 flops and their decoding  600 (by unit, as built)
register splitting the FF output path        36 flops or more             1,800 and more
===========================================  ===========================  ==================

The last is added only if timing calls for it and its cost (see Timing at
150 MHz) is accepted.
Together with the logic around them these come to 3,000 to 5,000 um2, so
the room holds them only with synthesis kept area-driven. The scan swap of
the 52 spare flops adds 52 x (68.95 - 52.62) = 849 um2 in layout, where the
floorplan check does not count it.


Power
~~~~~

The requirements set no power limit. On the workload at the typical corner
(1.20 V, 25 C), simulated on the routed netlist, release 1.2 (flow b18f667)
takes 48.13 mW in sign-off's reading: 23.85 mW in registers and latches,
8.91 mW in the clock tree and gates, 11.92 mW in logic from synthesis,
3.05 mW in cells added in layout and 0.35 mW in the SRAMs. Sign-off weighs
every SRAM clock edge by the probability of the macro's MEN condition,
which counts MEN twice for a port clock that rises only with MEN high, so
it reads the SRAMs low. Counted edge by edge (``make power-budget``) they
take 3.01 mW and the block 50.80 mW. Release 1.1 took 59.74 mW, of which
28.94 mW in registers, 12.35 mW in the clock tree and 3.64 mW in the SRAMs.
The staging is clocked in 6.9 of the 556 cycles of a turn (run record
Power and area of release 1.2).

Release 1.4 sets its power goals at 150 MHz, on the same workload at the
typical corner. Scaled with the clock, release 1.2's 50.80 mW counted edge
by edge becomes 50.80 x 150.02 / 137.5 = 55.42 mW, and its 48.13 mW in
sign-off's reading becomes 52.51 mW. The goal is at most 57.6 mW counted
edge by edge, about 4% above the scaled figure, and it is set on that
figure because sign-off reads the SRAMs 2.66 mW low. Sign-off's reading is
bounded beside it at 54.6 mW (52.51 mW plus 4%). The scaling counts the ``hclk`` side, which
stays at 50 MHz, as if it ran faster, and it leaves out the clock pins of
the loss-of-lock flops (0.020 mW in release 1.3) and of the spare flops
(see Scan chains). Both figures of release 1.4 come from ``make
power-budget`` on its sign-off run at 150 MHz, and neither has been
measured yet.
