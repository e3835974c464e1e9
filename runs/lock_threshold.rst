Lock bit after a change of lock_threshold
=========================================

The lock bit of a channel in ``STATUS`` must equal ``mse_n[19:4] <
lock_threshold`` for the channel's latest symbol n, and a lowered
``lock_threshold`` is one of the causes of a loss of lock (*MUTARE-DFE
interface*, sections Registers and Loss of lock). Before this change the
bit kept its old value after a take that changed the threshold until the
channel issued again.

Cause
-----

``mse_monitor`` wrote ``status_lock[c]`` only when a symbol of channel c
reached cycle I + 11 (``advance``, ``valid_11`` and ``cur_chan == c``), from
the ``lock_thr`` of that cycle. Nothing compared the kept ``CHc_MSE`` with a
threshold that a later take brought in, so a channel that issued nothing
showed a lock bit that contradicted its ``CHc_MSE`` and ``THRESH``, and no
``LOSS`` bit was set.

The DD bit has no such fault. The interface defines it as the mode of symbol
n, which is a property of the issued symbol and not a comparison with
``dd_threshold``. A changed ``dd_threshold`` acts only on the mode of the
next symbol, so the DD bit is left as it was.

Fix
---

Each channel's status MSE is compared with ``lock_thr``, the threshold of
the running turn, which turn control loads with the channel's set at the end
of gap cycle 13, or one cycle after the take at a boundary without a swap.
A flop (``lock_stale``, on the free-running clock) registers whether the
running channel's lock bit differs from its comparison. It opens the status
clock gate, and the bit is rewritten from the comparison of that cycle, so a
second or late write stores the same value. A disabled channel, a restart
and a symbol at I + 11 keep their priority. The bit therefore changes two
cycles after the channel's set is loaded (gap cycle 15 with a swap), whether
or not the channel issues. Without a change of ``lock_threshold`` no mismatch
arises, because every other write sets the lock bit together with the MSE or
to its reset value.

A first version shared one comparator behind a 4:1 multiplexer of the status
MSE by ``cur_chan``. Synthesis's estimate at 6.666 ns gave its path from
``cur_chan`` to ``status_lock`` 24 cells and +1.03 ns at the slow corner, and
the unit was only 103 um2 smaller (1,099 cells, 17,007 um2), so each channel
has its own comparator.

Tests
-----

The directed test ``lock_threshold`` runs the workload case after both
resets with no register write, stops the samples once ``STATUS[3:0]`` reads
0xF, clears ``LOSS`` and writes ``THRESH`` = 0x0000_015E. Four rotations
later ``STATUS`` must read 0x0000_FF00. It then writes the reset value back
and repeats both writes with channel 0 enabled alone, which has no swap
(the test table of *Directed tests* gives the whole sequence). Lines of the
run before the fix at 6.666 ns, where 7.27 ns failed the same five checks::

   acquisition: 918 918 918 919 decisions compared with the model
   locked after 918 918 918 919 samples, CHc_MSE 0045 003b 0039 0039
   DIRECTED FAIL [lock_threshold] 209043.1 ns: lock_threshold 0, four rotations after the write: STATUS 00000f0f, expected 0000ff00
   DIRECTED FAIL [lock_threshold] 283323.1 ns: lock_threshold restored, four rotations after the write: STATUS 00000f0f, expected 0000ff0f
   DIRECTED FAIL [lock_threshold] 402683.1 ns: channel 0 alone, lock_threshold 0: STATUS 00000101, expected 00001100

The directed tests and the locked testbench run the RTL at its default
``FF_TAPS`` of 12. The test was also run at 20 taps on a copy of the RTL in
the build folder with the default set to 20, against vectors that the model
wrote at 20 taps (``model/gen_vectors.py --ff-taps 20``). There the channels
locked after 733 samples (683 at 6.666 ns) with their decisions equal to the
model's. This is not a make target, and 16 taps were not run.

==========================================  ==========  ===============  ===============
run                                         RTL         7.27 ns          6.666 ns
==========================================  ==========  ===============  ===============
``lock_threshold``, ``FF_TAPS`` 12          before      FAIL, 5 checks   FAIL, 5 checks
``lock_threshold``, ``FF_TAPS`` 12          after       PASS, 2 s        PASS, 2 s
``lock_threshold``, ``FF_TAPS`` 20 (copy)   before      FAIL, 5 checks   FAIL, 5 checks
``lock_threshold``, ``FF_TAPS`` 20 (copy)   after       PASS, 3 s        PASS, 3 s
``make directed``, six tests                after       6 of 6           6 of 6
locked testbench                            after       12 of 12, 46 s   12 of 12, 48 s
``make directed-mutants``                   after       15 of 15 found   15 of 15 found
==========================================  ==========  ===============  ===============

``make directed`` took 31 to 41 s for both periods and ``make
directed-mutants`` 2 min 30 s. The locked testbench gave the same figures
before and after at both grades (31.667 and 34.536 Msym/s, and the cycle
count of every test), and its decisions equal the model's. The simulator ran
with two or four threads.

Area and timing
---------------

From ``make synth`` (constraints at 7.27 ns) and ``make count-units``, and a
synthesis of the same script with the 150 MHz constraints for the slack at
6.666 ns, all at the slow corner:

==========================================  ===============  ===============
figure                                      before           after
==========================================  ===============  ===============
cell area, whole block (``make synth``)     1,046,231 um2    1,047,179 um2
registers                                   10,965           10,966
``mse_monitor`` (``make count-units``)      985 cells,       1,077 cells,
                                            15,837 um2       17,110 um2
worst ``status_lock`` end, 7.27 ns          +2.61 ns         +2.27 ns
worst ``status_lock`` end, 6.666 ns         +2.14 ns         +1.57 ns
``lock_stale``, 7.27 and 6.666 ns           --               +2.49, +2.20 ns
==========================================  ===============  ===============

The worst ``status_lock`` end is the existing path from ``mse`` at I + 11,
which now passes one more level of the write's priority. The whole block's
area differs by 948 um2 between the two syntheses at 7.27 ns and by
1,242 um2 at 6.666 ns, where the datapath's sizing also moved. ``make
check-rules`` passed on the new synthesis netlist.

These runs were made before the layout. The layout, sign-off, the directed
tests on its netlist and the project's own checks that followed are in
runs/layout_150_mends.rst. ``make model-test`` was not run with the mend at
first, and failed in CI's run (below).

Unit benches
------------

The unit vectors of ``mse_monitor`` and of the centre expected the status
words once per contract cycle, from the symbols' updates alone, and failed on
the mended RTL with 450 and 340 mismatches in CI's ``make test``. Their
generator now expects the status clock by clock, held cycles included, with
the rewrite flagged on one edge and written on the next unless a symbol's
update or the restart comes first. A first version that counted contract
cycles only still failed ``mse_monitor`` in one held cycle (cycle 4,765),
where the rewrite lands inside a hold. Both benches pass with the clock-level
expectation, and ``make model-test`` passes 56 of 56.
