MUTARE-DFE interface
====================

The block takes symbol-spaced samples of four channels on ``eq_clk``, returns
one decision per issued symbol to the FEC on the same clock, and is configured
and observed through an AHB-Lite slave on ``hclk``. The chip's memory-test
controller reaches the six SRAMs through a port of its own. The two clocks are
asynchronous. Everything below is seen at the ports, and the specification's
algorithm defines the value of every decision.

Ports
-----

Every functional input is sampled on the rising edge of its clock, and every
output is driven from a register. The port budgets are those of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - clock
     - function
   * - ``eq_clk``
     - in
     - 1
     -
     - equalizer clock, 137.5 MHz, or 150 MHz in the faster grade (see
       Clocks)
   * - ``eq_rst_n``
     - in
     - 1
     - eq_clk
     - equalizer reset, asserted asynchronously, released synchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, asserted asynchronously, released synchronously
   * - ``smp_valid``
     - in
     - 1
     - eq_clk
     - a sample is present
   * - ``smp_chan``
     - in
     - 2
     - eq_clk
     - channel tag of the sample
   * - ``smp_i``, ``smp_q``
     - in
     - 10 each
     - eq_clk
     - in-phase and quadrature sample, two's complement
   * - ``dec_valid``
     - out
     - 1
     - eq_clk
     - a decision is present
   * - ``dec_ready``
     - in
     - 1
     - eq_clk
     - the FEC takes the decision
   * - ``dec_chan``
     - out
     - 2
     - eq_clk
     - channel tag of the decision
   * - ``dec_i``, ``dec_q``
     - out
     - 4 each
     - eq_clk
     - in-phase and quadrature decision index
   * - ``dec_lock``
     - out
     - 1
     - eq_clk
     - lock flag of the channel at that symbol
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size, only word (2) is supported
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - the previous transfer on the bus is complete
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer is complete
   * - ``hresp``
     - out
     - 1
     - hclk
     - ERROR when high
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``bist_en``
     - in
     - 1
     - eq_clk
     - the memory test owns the six SRAMs
   * - ``bist_sel``
     - in
     - 3
     - eq_clk
     - SRAM whose read data returns (0 to 3 sample buffers, 4 and 5 context store)
   * - ``bist_a_addr``
     - in
     - 8
     - eq_clk
     - port A address, to all six SRAMs
   * - ``bist_a_din``
     - in
     - 32
     - eq_clk
     - port A write data
   * - ``bist_a_bm``
     - in
     - 32
     - eq_clk
     - port A bit mask, 1 writes the bit
   * - ``bist_a_men``, ``bist_a_wen``, ``bist_a_ren``
     - in
     - 1 each
     - eq_clk
     - port A enable, write and read
   * - ``bist_a_dout``
     - out
     - 32
     - eq_clk
     - port A read data of the selected SRAM
   * - ``bist_b_*``
     - as A
     - as A
     - eq_clk
     - port B, the same set as port A
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - every clock gate open, MEN and BIST_EN of every SRAM low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     -
     - scan chains

Clocks
------

From release 1.4 one layout is delivered in two grades, which differ only
in the frequency of ``eq_clk`` in functional operation. Every port budget
is given in nanoseconds and is the same at both grades, and so is every
count of cycles below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - 137.5 MHz grade
     - 150 MHz grade (release 1.4)
     - scan test, both grades
   * - ``eq_clk``
     - 137.5 MHz (7.27 ns)
     - 150 MHz (6.666 ns)
     - 25 MHz (40 ns)
   * - ``hclk``
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
     - 25 MHz (40 ns), in phase with ``eq_clk``

``eq_clk`` and ``hclk`` are asynchronous in functional operation. At
150 MHz the block sustains 34.54 Msym/s with every buffer backlogged,
against 31.65 Msym/s at 137.5 MHz. Where a time below follows from cycles
of both clocks, it is given for each grade.

Samples
-------

A sample with ``smp_valid`` high is written to the buffer of channel
``smp_chan``. There is no backpressure. Each channel's buffer holds 256
samples. The port registers the sample, so a sample presented in cycle t is
written at the end of cycle t+1. Each buffer keeps its oldest sample read
ahead in the register at its SRAM's read pins, and an issue pops that sample
while the SRAM reads the next one. A buffer that was empty reads a new sample
ahead on its own, so the buffer shows not empty from cycle t+3 and the sample
can be issued from cycle t+4 at the earliest.

A sample is dropped in these cases:

* its channel is disabled in the active configuration (no flag),
* its buffer holds 256 samples (the channel's sticky overflow bit is set),
* ``eq_rst_n`` is low (no flag),
* the memory test owns the SRAMs (no flag, see Memory test).

Whether a buffer is full is judged on its count at the start of the cycle, so
a sample that arrives at a full buffer is dropped even when an issue read
frees an entry in the same cycle. The buffer of a channel is emptied in the
cycle after a take that finds the channel disabled, and stays empty while the
channel is disabled. Samples left in it are discarded and give no decision,
except one whose issue read falls in the cycle of that take (possible only at
a boundary without a swap).

Decisions
---------

A decision moves when ``dec_valid`` and ``dec_ready`` are both high on a
rising edge of ``eq_clk``. While ``dec_valid`` is high and ``dec_ready`` low,
every ``dec_*`` output is stable. Decisions leave in the order in which their
symbols were issued, so the decisions of one channel leave in symbol order.
``dec_i`` and ``dec_q`` are the indices ``(q + L) / 2`` of the specification's
slicer, and ``dec_lock`` is the lock flag of that symbol. A decision enters
the output FIFO ten cycles after its symbol is issued and, with the FIFO
empty, shows on the port in the next cycle, so a sample presented in cycle t
gives its decision from cycle t+15 at the earliest.

The output FIFO holds 8 decisions. A symbol is issued only while the FIFO can
take the decisions of every symbol in flight and its own, so ``dec_ready`` may
stay low for any time and no decision is dropped. While the FIFO cannot take
another symbol, the equalizer holds and samples collect in the buffers. When
a channel's buffer runs empty, the symbols already issued still give their
decisions without waiting for the next sample. After a long stall at least
seven decisions wait back to back. Whether the eighth waits in the FIFO or
follows a few cycles later is free.

Registers
---------

The registers are 32 bits wide at word addresses. ``haddr[1:0]`` is ignored.
Fields not listed are reserved, read 0 and ignore writes. Reads of unused
addresses (every address not in the table, up to 0xFFC) return 0 and writes
to them are ignored, both with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 14 55

   * - address
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D44_0100
     - [31:0] identification
   * - 0x004
     - ``STEP``
     - RW
     - see defaults
     - [3:0] ``mu_ff_cma``, [7:4] ``mu_ff_dd``, [11:8] ``mu_fb``,
       [16:12] ``kp``, [21:17] ``ki``
   * - 0x008
     - ``THRESH``
     - RW
     - see defaults
     - [15:0] ``dd_threshold``, [31:16] ``lock_threshold``
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - [3:0] lock of channels 3 to 0, [7:4] overflow (write 1 to clear),
       [11:8] DD mode, [15:12] ``LOSS``, loss of lock (write 1 to clear,
       from release 1.3)
   * - 0x010
     - ``CH0_CTRL``
     - RW
     - 0x0000_0009
     - [0] ``enable``, [3:1] ``modulation`` (0 16, 1 32, 2 64, 3 128,
       4 256-QAM), [5:4] ``mode`` (0 automatic, 1 CMA, 2 DD)
   * - 0x014
     - ``CH0_RADIUS``
     - RW
     - see defaults
     - [21:0] CMA radius ``R``
   * - 0x018
     - ``CH0_MSE``
     - RO
     - 0x0000_FFFF
     - [15:0] ``mse[19:4]``
   * - 0x020 to 0x028
     - ``CH1_*``
     - as CH0
     - as CH0
     - channel 1
   * - 0x030 to 0x038
     - ``CH2_*``
     - as CH0
     - as CH0
     - channel 2
   * - 0x040 to 0x048
     - ``CH3_*``
     - as CH0
     - as CH0
     - channel 3

Bit c of each ``STATUS`` field belongs to channel c. RW fields read back what
was written. A ``modulation`` of 5 to 7 acts as 256-QAM and a ``mode`` of 3
acts as automatic. ``STEP`` and ``THRESH`` apply to every channel.

The reset values of ``CHc_CTRL`` enable every channel in automatic mode at
256-QAM, and the defaults below are those of the workload, so the block
equalizes the workload without a register write. They are the values with
which the reference model locks the four channels of the workload.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - default
     - note
   * - ``mu_ff_cma``
     - 5
     - feedforward step in CMA mode, 2^-5
   * - ``mu_ff_dd``
     - 6
     - feedforward step in DD mode
   * - ``mu_fb``
     - 10
     - feedback step
   * - ``kp``
     - 4
     - phase gain
   * - ``ki``
     - 13
     - frequency gain
   * - ``dd_threshold``
     - 0x015E
     - CMA to DD switch when ``mse[19:4]`` is below it
   * - ``lock_threshold``
     - 0x0050
     - lock when ``mse[19:4]`` is below it
   * - ``R``
     - 0x3_B4CD
     - 256-QAM radius, E|a|^4 / E|a|^2 in the units of ``pw``

With these values ``STEP`` resets to 0x001A_4A65 and ``THRESH`` to
0x0050_015E.

The status fields follow each channel's latest issued symbol n. ``CHc_MSE``
holds ``mse_n[19:4]``, the DD bit is 1 when symbol n was decision-directed,
and the lock bit is 1 when ``mse_n[19:4]`` is below ``lock_threshold``, which
is the lock flag that the channel's next symbol will carry. After a take that
changes ``lock_threshold``, a channel's lock bit follows the new value from
the swap into the channel's first own turn with the new set, whether or not
the channel issues a symbol in that turn. A channel that has not issued a symbol since reset,
memory test or its last restart shows the reset values, and so does a channel
that is disabled in the active configuration.

AHB-Lite transfers
------------------

A transfer is accepted when ``hsel``, ``hready`` and ``htrans[1]`` are high
at a rising edge of ``hclk`` (the address phase). NONSEQ and SEQ transfers are
treated alike. The data phase is the next cycle. Every response is decided
in the address phase, so ``hreadyout`` and ``hresp`` come from registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - address phase
     - result
   * - ``hsel`` low, or ``hready`` low
     - nothing is sampled, a data phase already under way completes
   * - ``htrans`` IDLE or BUSY
     - zero-wait OKAY, no effect
   * - ``hsize`` other than word (2)
     - two-cycle ERROR, no effect, ``hrdata`` 0
   * - status access while the equalizer domain is in reset
     - two-cycle ERROR, no effect, ``hrdata`` 0
   * - any other word transfer
     - zero-wait OKAY

A status access is a read of ``STATUS`` or ``CHc_MSE``, or any write to
``STATUS``. The write data is not known in the address phase, so a write to
``STATUS`` gets ERROR even when it clears no overflow or ``LOSS`` bit.
Configuration reads and writes, ``ID`` and unused addresses always get OKAY,
also while the equalizer domain is in reset.

An ERROR response drives ``hreadyout`` low and ``hresp`` high in the first
cycle, then both high in the second. The next address phase is sampled at the
end of the second cycle, as after any other transfer. ``hrdata`` is 0 except
in the data phase of an OKAY read.

A write updates the register file at the end of its data phase. A read in the
address phase that follows a write to the same register returns the written
value, because the write data is forwarded to the read.

The reset state of the equalizer domain reaches ``hclk`` through a
synchronizer, both when ``eq_rst_n`` falls and when it rises. The domain
counts as in reset for an address phase sampled from the fourth ``hclk``
edge after ``eq_rst_n`` falls at the latest, up to and including the third
``hclk`` edge after ``eq_rst_n`` rises. A status access sampled at the first
three edges after the fall gets either legal response, and from the fourth
edge after the rise status accesses get OKAY.

``hresetn`` leaves the synchronizer alone: its two flops go on sampling the
equalizer domain's state while ``hresetn`` is asserted, since ``hclk`` runs
then, and these rules apply after a release of ``hresetn`` as they stand,
counted from the edges of ``eq_rst_n``. A status access sampled at the first
``hclk`` edge after ``hresetn`` rises, or later, gets:

* with ``eq_rst_n`` high throughout, OKAY;
* with ``eq_rst_n`` low at the release, ERROR until the fourth ``hclk`` edge
  after ``eq_rst_n`` rises. When ``eq_rst_n`` fell fewer than three ``hclk``
  edges before the release, the accesses up to the third edge after its fall
  get either legal response, as after any fall; when both resets are
  asserted together for at least three ``hclk`` edges, at power-up or later,
  every status access gets ERROR from the first edge after the release;
* with ``eq_rst_n`` released within three ``hclk`` edges before the release
  of ``hresetn``, ERROR up to and including the third ``hclk`` edge after
  ``eq_rst_n`` rose and OKAY from the fourth, so OKAY from the first edge
  after the release when three edges lie between the two releases.

Configuration transfer
----------------------

The register file sits on ``hclk``. A write updates it at once, and the whole
register set is then sent to the equalizer domain by one four-phase
handshake of request and acknowledge. Every OKAY write to a configuration register or to
``STATUS`` marks the set as changed. Once the previous handshake has
completed, the ``hclk`` side copies the whole register set into a holding
register, held stable until the equalizer side has captured it, and raises
the request. The equalizer side keeps the captured set as its pending
configuration and acknowledges. A write made while a handshake is in flight is
sent by the following handshake, together with every other write made in the
meantime. A write reaches the pending configuration within 16 ``hclk`` cycles
of its data phase, whether or not a handshake was in flight.

The equalizer serves one channel at a time in turns, with a swap between two
turns (see *MUTARE-DFE specification*, section Rates and turns). At every turn boundary it
takes the pending configuration as a whole into its active configuration,
and each channel uses the new set from the first of its own turns that starts
after the take. The boundary is also a take when no swap takes place (one
channel enabled, or none). A take with no set captured since the last take
leaves the active configuration unchanged. Turns follow each other at most
556 cycles apart whatever the traffic, because a turn whose buffer is empty
lasts its full 512 cycles, and while no turn runs the take repeats every 16
``eq_clk`` cycles. A written value is therefore taken within 16 ``hclk``
cycles plus 556 ``eq_clk`` cycles.

The channel of the turn after a boundary has already been chosen when the
take happens, because its record is read ahead during the turn before. A
change of ``enable`` therefore applies to the choice of the turn after next.
A channel that was chosen before it was disabled still runs that turn, with
an empty buffer, so it issues nothing and the turn lasts its 512 cycles.
Enables take effect on the sample port at the take itself.

A channel that a take finds disabled restarts when it is enabled again. Its
samples are dropped without setting overflow and its buffer is emptied (see
Samples), its status reads the reset values, and its first turn after a take
that finds it enabled starts from the reset record, so it acquires again in
CMA with the lock flag low. When it is the only enabled channel and its state
is still in the lanes, the turn that follows that take issues nothing and ends
with a swap that loads the reset record, and samples that arrive meanwhile
wait in its buffer. A disable that is written and undone between two takes is
not seen, so software keeps a channel disabled for at least 16 ``hclk`` plus
556 ``eq_clk`` cycles.

The next channel is the first enabled channel after the current one in the
order 0, 1, 2, 3, 0, with the current channel considered last. When no channel
is enabled, the current channel is chosen again. After ``eq_rst_n`` or memory
test, no turn runs until a channel is enabled, and the first turn then goes
to the lowest-numbered enabled channel.

A write of 1 to an overflow bit of ``STATUS`` is carried by the same
handshake, in the holding register beside the configuration. The equalizer
clears the bit when the handshake arrives, not at a turn boundary. Clear
requests made while a handshake is in flight collect and go with the next
one. A write to ``STATUS`` also resends the configuration, which changes
nothing unless ``hresetn`` alone has reset the register file since the last
send (see Resets). The ``LOSS`` bits are kept on the ``hclk`` side, and a
write of 1 clears them there without waiting for a handshake (see Loss of
lock).

Status transfer
---------------

The equalizer domain sends per-channel ``mse[19:4]``, lock, DD mode and the
overflow bits to ``hclk`` in a second handshake that repeats without pause.
Each handshake carries one snapshot, captured in the ``hclk`` domain in a
single cycle, so one read never mixes two snapshots. Each of the
handshake's four crossings takes two to three cycles of its receiving
clock, two crossings into each domain, so a snapshot is captured every 4 to
6 ``eq_clk`` cycles plus 4 to 6 ``hclk`` cycles (see Loss of lock for the
times at each grade). Every status value read over AHB was current in the
equalizer domain at some time within the 32 ``hclk`` cycles before the read's
address phase. A symbol's MSE, lock and DD bits are current in the
equalizer domain from the fourth ``eq_clk`` cycle after its decision enters
the output FIFO. A channel's MSE, lock and DD mode change only during its own
turns, and to the reset values at a take that finds the channel disabled, at
``eq_rst_n`` and at a memory test's exit, so they can be older than that
relative to the channel's input, but never relative to its last symbol.

After a write of 1 clears an overflow bit, the bit reads 0 from the next
address phase on. Snapshots that may have been taken before the clear reached
the equalizer are ignored for that bit, so it reads 1 again only after a new
overflow. An overflow in the same ``eq_clk`` cycle as the arriving clear keeps
the bit set in the equalizer domain, and it reads 1 again from a later
snapshot.

Loss of lock
------------

``STATUS[15:12]`` holds a sticky loss-of-lock bit for each channel,
``LOSS``, with bit 12 + c for channel c. It is a register of the block from
release 1.3 on, and behaves alike at both grades. It records a fall from 1
to 0 of the channel's lock bit in ``STATUS``, which happens after a symbol
whose ``mse_n[19:4]`` is not below ``lock_threshold``, after
``lock_threshold`` is lowered, and when the channel is disabled, restarts or
goes through memory test. The bit is set at the ``hclk`` edge after the one
at which the lock bit falls, provided the equalizer domain does not count as
in reset, so the first read that returns the lock bit at 0 returns the
``LOSS`` bit at 1. It then stays 1 until it is cleared or reset.

A write to ``STATUS`` with bit 12 + c set clears ``LOSS`` bit c at the end of
its data phase, and a read of ``STATUS`` in the next address phase already
returns it cleared. Bits 15:12 written as 0 leave their ``LOSS`` bits
unchanged. As with the overflow bits, such a write gets ERROR and has no
effect while the equalizer domain counts as in reset. One sampled at the
first three ``hclk`` edges after ``eq_rst_n`` falls either gets OKAY and
clears, or gets ERROR and has no effect (see AHB-Lite transfers). When a
fall of lock and a clear meet at one ``hclk`` edge, the bit stays 1.

The lock bits seen on ``hclk`` change only with a snapshot, so a fall is seen
only if a snapshot is captured while the lock bit is low in the equalizer
domain. Snapshots follow each other after 4 to 6 ``eq_clk`` cycles plus 4 to
6 ``hclk`` cycles (see Status transfer), so a loss is always recorded when
the lock bit stays low for at least the longest interval, rounded up to
whole ``eq_clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 16 38 22 24

   * - grade
     - snapshot interval
     - loss always recorded
     - symbols issued back to back
   * - 137.5 MHz
     - 4 to 6 x 7.27 ns + 4 to 6 x 20 ns, 109.1 to 163.6 ns
     - 164 ns, 23 ``eq_clk`` cycles
     - six (24 cycles)
   * - 150 MHz
     - 4 to 6 x 6.666 ns + 4 to 6 x 20 ns, 106.7 to 160.0 ns
     - 160 ns, 25 ``eq_clk`` cycles
     - seven (28 cycles)

At 150 MHz 24 cycles last 159.98 ns, just short of the longest interval,
and a dip of 23 cycles (153.3 ns) can be missed. Note that a shorter dip
inside a turn can fall between two snapshots and then sets no ``LOSS`` bit.
A channel's lock bit changes only during its own turns, so a loss that lasts
to the end of the channel's turn is always recorded when another channel is
enabled. The lock bit then stays low through the turns of the other channels
(three with all four enabled).

``LOSS`` is 0 after ``hresetn``. Like every other status bit it returns to 0
and stays 0 while the equalizer domain counts as in reset. The equalizer
reset is not a cause that sets it, so ``STATUS`` reads 0 after ``eq_rst_n``
alone, as in release 1.2.

Resets
------

Both resets are asserted asynchronously and released synchronously by the
chip's reset controller, and the block has no reset synchronizer. A transfer
in the first cycle after a reset ends is accepted: a sample presented in the
first ``eq_clk`` cycle after ``eq_rst_n`` rises is written, and an address
phase at the first ``hclk`` edge after ``hresetn`` rises is served. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - while asserted and after
     - ``eq_rst_n`` alone
     - ``hresetn`` alone
   * - sample port
     - samples dropped without flag, every buffer emptied, overflow bits
       cleared
     - unaffected
   * - decision port
     - ``dec_valid`` low, the output FIFO emptied, its decisions lost
     - unaffected
   * - symbols in flight
     - discarded, no decision
     - unaffected
   * - channel state
     - every channel restarts from the reset record
     - unaffected
   * - AHB port
     - configuration accesses OKAY, status accesses ERROR (see AHB-Lite
       transfers)
     - no transfer is sampled, ``hreadyout`` high, ``hresp`` low,
       ``hrdata`` 0
   * - register file
     - kept
     - returns to the reset values
   * - active configuration
     - returns to the reset values of the register file
     - kept, and the equalizer runs on with it
   * - after release
     - the whole register file is sent and taken at the next turn boundary
     - nothing is sent until the next write, which sends the whole set
   * - status seen on AHB
     - reset values until the first snapshot after release
     - reset values until the first snapshot, at most 32 ``hclk`` cycles
   * - ``LOSS`` bits (from release 1.3)
     - 0, and none set by the reset or its release
     - 0
   * - memory test port
     - ignored, BIST_EN low at the SRAMs
     - unaffected

After ``eq_rst_n`` alone the equalizer runs with the reset configuration until
the resent set is taken, at the latest 20 ``hclk`` cycles plus 556 ``eq_clk``
cycles after both resets have ended. Decisions of that interval follow the
reset configuration. When both domains were in reset, the register file's
reset values are sent once both resets have ended.

After ``hresetn`` alone, the next write sends the whole register set, so the
reset values of every field that was not written again become active at the
following turn boundary. A handshake in flight when ``hresetn`` is asserted
is either captured whole by the equalizer side or abandoned. The equalizer
side never takes part of a set, and a reset of either domain leaves both
sides of every handshake cleared, whatever the number of earlier writes.

Memory test
-----------

The memory test owns all six SRAMs while ``bist_en`` is high. Port A and
port B requests are registered once at the port and go to all six SRAMs
alike. Read data of the SRAM chosen by ``bist_sel`` returns through the pin
register at the SRAM and one output register, so a read presented in cycle t
shows on ``bist_a_dout`` or ``bist_b_dout`` in cycle t+4. ``bist_sel`` must be
stable from the read's cycle until its data shows, and values 6 and 7 return
0. Port A and port B must not address one word in the same cycle when either
writes, because the SRAM has no conflict handling. ``bist_en`` must stay high
for at least 4 cycles and then low for at least 4 cycles.

The SRAM macro allows no access in the cycle before or after its BIST_EN
changes, and timing does not check this, so the block sequences the hand-over
itself. Cycle e is the first with ``bist_en`` high at the port and cycle x the
first with it low again.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - at the port and at the SRAMs
   * - e
     - samples presented from here on are dropped without setting overflow,
       and the test's requests are ignored until e+3
   * - e+2
     - no new symbol issues and every functional MEN is low
   * - e+3
     - hold is set and the pipeline stops, BIST_EN is high at the SRAMs, the
       test's MEN still low
   * - e+4
     - the test's requests presented from cycle e+3 on reach the SRAMs
   * - x
     - requests presented from here on are ignored, the last one (from x-1)
       reaches the SRAMs
   * - x+1
     - the test's MEN is low
   * - x+2
     - BIST_EN is low at the SRAMs, every functional MEN still low, every
       buffer emptied, every channel set to restart from the reset record,
       samples presented from here on are accepted
   * - x+3
     - functional accesses resume

Decisions that enter the output FIFO up to cycle e+3 still leave. A symbol
whose decision enters the output FIFO in cycles e to e+3 leaves the status
unchanged, so until exit the status can show the symbol before the last
decision that leaves. The other symbols in flight at entry are discarded and
give no decision, and a swap under way is abandoned.
After exit the first turn goes to the lowest-numbered enabled channel, and
every channel starts from the reset record, so every channel acquires again
(CMA, then DD) and shows the reset status values until its first symbol.
Overflow bits are kept. From release 1.3, the ``LOSS`` bit of every channel
that was locked at entry is set. The AHB port works as usual during the test,
and a configuration written during it is taken at the first turn boundary
after exit.

Scan and test
-------------

In functional operation ``scan_en`` and ``test_mode`` are both low. A scan
test session runs both clock ports on the tester's clock of 25 MHz (40 ns),
in phase, and holds ``test_mode`` high for the whole session.

``test_mode`` is a static pin of a test session. It may change only while
``eq_clk`` and ``hclk`` are both stopped, at least one tester cycle from any
edge of either, and functional operation after a session starts with both
resets asserted. While it is high every clock gate is open and MEN and
BIST_EN of all six SRAMs are low, so the SRAMs keep their contents and take
no access. Timing never checks a transition of ``test_mode``.

``scan_en`` is a data input of the tester. With it high every chain shifts
one flop per tester cycle, and with it low every flop captures its
functional input. It changes once per tester cycle, from 0 ns to 10 ns
after the rising clock edge at the block's registers, the budget of
``scan_in``, so shift and capture cycles are both timed at the tester clock.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - chain
     - content, from ``scan_in[n]`` to ``scan_out[n]``
   * - 0
     - the ``hclk`` flops, then a lockup latch open while ``hclk`` is low,
       then ``eq_clk`` flops
   * - 1 to 5
     - ``eq_clk`` flops only

The six chains are of equal length within one flop. A flop's value shows at
``scan_out[n]`` after the rising edge that shifts it into the chain's last
flop.

In a capture cycle every flop takes its functional input on the rising edge
of its clock. The SRAMs take no access in test mode, so their read data is
unknown to a pattern, and the 448 flops that load it (256 in the sample
buffer, 64 in the context store and 128 in the memory-test port) capture an
unknown value that a pattern must mask at unload. The layout flow writes
the chain definition beside its database as ``scan_chains.txt``, one line per
element in shift order from ``scan_in[n]`` (chain number and instance name,
with the lockup latch marked ``lockup``).

In release 1.3 the four ``LOSS`` bits and the four registers that detect
a fall of lock are plain flops in no chain, reset by ``hresetn`` and clocked
by ``hclk`` in shift and capture alike, so the chains keep their lengths.
Their value is unknown to a pattern. It reaches ``hrdata[15:12]`` in a
capture cycle with an accepted read of ``STATUS`` in its address phase, and
a pattern must then mask those four bits at unload.

From release 1.4 these eight flops are scan flops among the ``hclk`` flops
of chain 0, so a pattern loads them and ``hrdata[15:12]`` needs no mask. The
chains also hold the flop of each of the 52 spare-cell clusters, on
``eq_clk``, whose data input is tied low, so it captures 0. The chains stay
six and equal within one flop, and their lengths are those of the chain
definition of the release's layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - sample write and issue read of one buffer
     - A sample written at the end of cycle t can be issued from cycle t+3 at
       the earliest. A write and an issue in one cycle change the count by 0,
       a write alone by +1, an issue alone by -1. The SRAM reads ahead only
       samples written in an earlier cycle and writes only below 256, so its
       two ports never address the same word in one cycle.
   * - sample drop and overflow clear in one cycle
     - the overflow bit stays set
   * - fall of lock and ``LOSS`` clear at one ``hclk`` edge
     - the ``LOSS`` bit stays set (from release 1.3)
   * - enable change and the next channel's read-ahead
     - The next channel is chosen before the take, so the record in the
       staging always belongs to the channel whose turn follows. A channel
       disabled after it was chosen runs that turn without issuing.
   * - swap read-ahead and write-behind
     - They never address the same word in one cycle. When the incoming
       channel is the one whose record is being written (two channels
       enabled), the record recirculates inside the block, its words are still
       written and nothing is read. With one channel enabled there is no swap.
   * - AHB write and the configuration take
     - The take sees either the whole old or the whole new set, never a mix.
   * - AHB write and a handshake in flight
     - The register file changes at once, the write is sent by the following
       handshake.
   * - status snapshot and AHB read
     - The read returns one whole snapshot, the old or the new.
   * - decision push and FEC backpressure
     - No decision is dropped. Issue stops while the FIFO cannot take every
       decision in flight plus one. A push and a pop in one cycle both happen.
   * - memory test and traffic
     - Samples dropped without overflow, issue stopped, symbols in flight and
       a swap under way discarded, decisions in the FIFO still leave, AHB
       unaffected. See Memory test.
   * - ``eq_rst_n`` and traffic
     - Samples dropped, symbols in flight and the FIFO's decisions lost,
       status accesses ERROR, configuration accesses OKAY. See Resets.
   * - ``hresetn`` and traffic
     - The equalizer runs on unchanged, AHB transfers are not sampled, a
       handshake in flight is captured whole or abandoned. See Resets.
   * - memory-test ports A and B on one word
     - Not allowed when either writes (see Memory test).
   * - ``eq_rst_n`` and memory test
     - The test is abandoned, BIST_EN falls with the reset. ``bist_en`` is
       read from the first cycle after the release, and if it is high there,
       that cycle is e. Requests presented in the three cycles up to the one
       in which ``eq_rst_n`` falls may be lost, and the words they write are
       then unknown.
   * - ``eq_rst_n`` and a status read in its data phase
     - The response decided in the address phase stands.
