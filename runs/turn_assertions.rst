Turn control assertions across a reset or memory test
=====================================================

The assertion ``gap_after_full_turn`` of turn control checks that after the
last read of a full turn the next issue opportunity comes 48 cycles later,
after a 44-cycle swap, or 4 cycles later when no swap takes place. It sampled
``$past(rd_req && issues == 127, 48)`` and was disabled only while
``eq_rst_n`` was low or ``bist_hold`` or ``bist_restart`` was high. A reset or
memory test that begins late in a turn or in its swap ends before those 48
cycles have passed, so the property still found a read from before the
restart and asked the restarted control for an opportunity that it cannot
have: after a restart turn control runs IDLE, BOOT and a boot gap before its
first turn. Every simulation that runs the design's assertions stopped
there, although the ports behaved as specified.

The earliest failures came at the second rising edge after the release of
``eq_rst_n`` and at the edge that ends cycle x+2 of a memory test, where
``bist_hold`` and ``bist_restart`` are both sampled high. ``disable iff``
acts on current values, which in the Observed region of an edge are those
after it, so that edge is not disabled. The same timing let ``swap_length`` through the fall of ``swap_run``
that ``bist_hold`` forces at memory-test entry only because ``bist_hold``
stays high in the cycle after. A throwaway run with ``bist_en`` high for one
or two cycles (below the interface's minimum of 4) late in 64 turns fired it
21 times, each time after a one-cycle test.

Fix
---

Both properties now leave out the cycles in which the sample they look back
to no longer applies. ``gap_after_full_turn`` is checked only while turn
control is in a turn or in a swap gap that is not a boot gap, and while
``bist_hold`` and ``bist_restart`` are sampled low. ``swap_length`` skips a
fall of ``swap_run`` that follows a cycle with ``bist_hold`` high. In normal
operation turn control never leaves its turns and swap gaps and
``bist_hold`` stays low, so both check what they checked before. The design's
logic is unchanged and no signal was added. Synthesis of the RTL before and
after the fix (``make synth``, 12 s) wrote byte-identical netlists of 65,469
cells.

A forward form (an attempt started at the last read and aborted by the
disable) passed the directed test in the simulator, but Verilator 5.046
with ``--assert``, which the unit array benches use on turn control, rejects
an implication into a sequence, ``[*N]`` and a sequence ``or``. The mended
properties keep to ``$past``, ``$fell`` and single-cycle implications, and
those benches build and pass in both simulators.

Properties examined
-------------------

=============================  ====================  ==========================================
property                       history               across a reset or memory test
=============================  ====================  ==========================================
``gap_after_full_turn``        ``$past`` 48 and 44   reached a read from before the restart;
                                                     mended
``swap_length``                ``$fell``, ``$past``  passed a fall forced by ``bist_hold`` only
                               42 and 43             through the disable's one-cycle margin;
                                                     mended
``hold_register``              ``$past`` 1           the first edge after a release samples
                                                     ``hold`` and ``hold_next`` in reset, both
                                                     1; unchanged
``drained_before_exchange``    ``$past`` 6           ``xchg`` comes at least 17 cycles after a
                                                     restart (IDLE, three BOOT cycles, gap
                                                     cycle 12); unchanged
``exchanged_before_issue``     ``$past`` 1 to 6      the first read is at least 47 cycles after
                                                     a restart, and both clear ``xchg``;
                                                     unchanged
``bist_rise_quiet``            ``$rose``, ``$past``  BIST_EN at the SRAM rises at the earliest
                               1                     in the third cycle after a release;
                                                     unchanged
``bist_fall_quiet``            ``$fell`` 1           a fall forced by a reset is sampled at an
                                                     edge in reset, with every MEN low;
                                                     unchanged
``issued_sample_taken``        ``|=>`` 1             forward, disabled by the reset, and
                                                     ``bist_hold`` is in its consequent;
                                                     unchanged
=============================  ====================  ==========================================

The other properties of turn control, sample buffer, decision FIFO, context
store, tap lane, error unit, memory-test port and SRAM wrapper sample the
current cycle only and need no change. The configuration crossing, register file and
MSE monitor hold no assertion.

Runs
----

The directed test ``turn_restart`` begins an ``eq_rst_n`` of 3 to 8 cycles and
a memory test of 4 to 10 cycles at every offset of 497 to 545 cycles after the
first decision of a turn, with every buffer backlogged and ``dec_ready``
high, and checks the turns at the decision port after each restart
(tests/directed/README.rst). Before the fix it ran at a3a283e's RTL, after it
at aadcd52. Times are wall-clock with four simulator threads.

==========================  =========  ===============================  ============================
run                         period     before                           after
==========================  =========  ===============================  ============================
``turn_restart``            7.27 ns    FAIL, 82 failures of             PASS in 17 s
                                       ``gap_after_full_turn``
``turn_restart``            6.666 ns   FAIL, 82 failures of             PASS in 18 s
                                       ``gap_after_full_turn``
``make directed``, 6 tests  both       --                               12 of 12 in 1 min 2 s
locked bench                7.27 ns    --                               12 of 12 in 47 s,
                                                                        31.667 Msym/s
locked bench                6.666 ns   --                               12 of 12 in 47 s,
                                                                        34.536 Msym/s
unit array benches          --         --                               20 of 20 in 49 s (both
                                                                        simulators, 12, 16 and 20
                                                                        taps)
``turn_restart`` on the     7.27 ns    --                               PASS in 18 s
synthesized netlist
``turn_restart`` on the     6.666 ns   --                               PASS in 17 s
synthesized netlist
==========================  =========  ===============================  ============================

Before the fix the ports behaved as specified in every round: the first turn
after each restart went to channel 0, 240 turns gave 128 decisions each with
the next one 556 cycles later, and the model run after the last restart of
each pass compared 600 decisions on every channel. The simulator reported
``gap_after_full_turn`` failed at rtl/turn_control.sv line 398, first at
25,943.0 ns (7.27 ns) and 23,847.6 ns (6.666 ns), after 42 of the 49 resets
(from the 2nd to the 44th rising edge after the release) and 40 of the 49
memory tests (from the edge that ends cycle x+2 to the one that ends x+44).
The bench itself printed ``DIRECTED PASS``, and the run failed on the
simulator's exit status.

Each mended property was seen to fail on a mutated copy of the RTL, built in
build/mutants_turn and run with ``turn_restart`` at both periods:

================================  ==========================================================
mutant of turn_control.sv         result at 7.27 and 6.666 ns
================================  ==========================================================
``FIRST_DECISION`` one cycle      ``gap_after_full_turn`` failed (line 401 of the copy), first
later, a 45-cycle swap            at 9,440.1 and 8,715.8 ns, and the bench's turn check
                                  failed
``swap_run`` cleared in gap       ``swap_length`` failed (line 403 of the copy) at every
cycle 41                          swap, first at 1,355.9 and 1,303.2 ns; the ports showed
                                  no fault
first channel after IDLE taken    no assertion; the bench's first-turn check failed
after channel 0
================================  ==========================================================

The bench's first lines on the first and third mutants at 7.27 ns were::

   DIRECTED FAIL [turn_restart] 17971.4 ns: after eq_rst_n of 3 cycles at 497 into turn 1: turn 0 on channel 0 gave 128 decisions, then channel 1 after 557 cycles
   DIRECTED FAIL [turn_restart] 13893.0 ns: after eq_rst_n of 3 cycles at 497 into turn 1: first turn on channel 1, expected channel 0

What went unchecked
-------------------

The directed bench builds the block at ``FF_TAPS = 12`` alone, so ``make
directed`` ran 12 taps. Throwaway copies of the bench at 12, 16 and 20 taps,
without the model run, gave 82 failures of ``gap_after_full_turn`` each
before the fix and none after, with the same turn checks passing. Each offset
of the window is hit once per kind, with the length cycling, not in every
combination of offset and length. ``turn_restart`` makes no memory-test
access and no reset inside a memory test. A throwaway run with 60 resets
inside memory tests late in a turn, writing and reading through both ports,
fired ``gap_after_full_turn`` 35 times before the fix and nothing after it,
and the SRAM wrapper's properties in neither. The run of 64 short memory
tests above fired ``gap_after_full_turn`` 41 times and ``swap_length`` 21
times before the fix and nothing after it. Neither run is in the
repository. The claims for the unchanged properties rest on the RTL's cycle
counts and on these runs, not on a proof. ``make directed-mutants``, the
directed tests on the placed or routed netlist and the sign-off checks were
not run.
