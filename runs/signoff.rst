Sign-off
========

The routed block of flow 2120af2 (RTL 757012b) was run through the whole
sign-off command (``make signoff`` runs the same command after rebuilding the
level). The release set of the kit's DRC rules was used, which the decks
allow over 10,000 cells. The run took 34 minutes on 8 cores.

::

    SIGNOFF FAIL mutare_dfe (not signed off): 28 passed; failed: gatesim, record;
    not applicable: frozen, rebuilt, levels, faults

Results
-------

=====================  ======================================================
check                  result
=====================  ======================================================
slack                  setup +0.327 ns (func, slow), hold +0.039 ns (func, fast)
clocks                 eq_clk latency 1.91 ns at slow, skew 0.21 ns, port
                       registers within 0.094 ns, clock slew 70 ps
electrical             pass
routing                0 router violations, 5,117,083 um, 606,112 vias
antenna                pass
drc, lvs               pass (SRAMs as the kit's black boxes, density not checked)
power, ir              59.4 mW on the workload, static drop 0.05%
placement              78,098 cells, 1,326,016 um2, 62.4% of the core
equiv, rtl             pass with scan_en at 0 and the scan outputs left out;
                       408 of 34,787 rtl points rest on random cycles
crossings, structure   pass
gatesim                0 of 24 items
record                 no recorded row yet
=====================  ======================================================

Hold by mode and corner:

======  ========  ========  ========
mode    slow      typical   fast
======  ========  ========  ========
func    +0.109    +0.167    +0.039
shift   +0.314    +0.179    +0.083
======  ========  ========  ========

Hold buffers
------------

The routed block holds 1,044 hold cells (471 sg13g2_buf_1 and 573 delay
cells). 222 of the 2,484 SRAM input pins are driven straight from one, and
the rest get their delay further up the path. The flow holds the SRAM pins
with 0.15 ns of hold uncertainty on top of its 0.1 ns margin.

Fixes before this run
---------------------

Three shorter runs of the timing, crossing and structure checks on earlier
layouts found these, each fixed in the flow or the configuration:

* ``crossings: reset/eq_rst_n``: stage 2 of the reset state synchronizer ended
  the hclk part of chain 0 and fed the lockup latch. No chain or hclk part now
  ends on a flop whose Q feeds only the D of one other flop.
* ``structure: unread_input``: haddr[1:0] and htrans[0], which the AHB
  registers ignore by design, are listed.
* ``slack: hold/func/fast``: -0.060 ns at the SRAMs' BIST data inputs (11
  ends). The flow now gives the SRAM clock pins 0.1 ns more hold uncertainty.
* ``slack: hold/shift/*``: -0.143 ns at slow on hclk to eq_clk paths (158
  ends, such as ``u_config_sync.sent_cfg[45]`` to ``pending_cfg[45]``). The
  shift mode times the two clocks together, and the scan flops' D inputs are
  still timed while they shift. The flow now repairs hold across the clocks.

Second whole run
----------------

The first whole run failed only gate simulation and the record. Every gate
simulation run failed from the all-ones start alone, at 0.0 ns, where the
testbench counted a decision of channel 3 (0x1ff) without an accepted sample:
the bench judged the outputs before reset had acted. The bench now starts
judging them once reset is asserted (commit 7ead447), and the two pending
rows were removed. The record then lacked only the count of timed endpoints.

The same layout (flow 2120af2, RTL 757012b) was run through the whole command
again at f9bc2e5, with ``--record``, in 31 minutes on 8 cores:

::

    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1675 s
    PASS  mutants      2 of 2 items passed, 1719 s
    PASS  rtl          7 of 7 items passed, 1819 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mutare_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of the first run. The record was written by this run,
so it was not compared; the next whole run compares against it. The run used
the release rule set of the kit's DRC deck, which the decks allow over 10,000
cells, so the extra rules and the density rules were not run.

Whole run from a clean checkout
-------------------------------

``make signoff`` was run once in a fresh clone of c68f811 (RTL 757012b) with
an empty build folder. It synthesized the block, ran the flow to the GDS, ran
the sign-off command and then the project's own checks, in 33 minutes on 8
cores. The clone had no copy of the locked limits beside it, so the lock
check had nothing to compare. The record was compared with runs/signoff.csv
and every figure lay within its 2%.

::

    PASS  gatesim      24 of 24 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1711 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS rtl in 1 s (build/checks/xprop/rtl.log)
    PASS netlist in 3 s (build/checks/xprop/netlist.log)
    PASS rules on build/flow/synth/mutare_dfe.v in 4 s
    PASS error loop in 1 s (build/checks/error_loop.log)
    PASS scan shift on build/flow/orfs/results/ihp-sg13g2/mutare_dfe/base/6_final.v in 19 s

Restart of a disabled channel
-----------------------------

The fix of design review finding R13 (a disabled channel's buffer is emptied,
its status reads the reset values and it restarts from the reset record)
changed turn control, the sample buffer and the MSE monitor at 8b504db. The
outline stayed as frozen. Synthesis gave 62,274 logic cells (62,184 before),
and the flow ran from synthesis to the GDS in 4.4 minutes.

``make signoff`` then ran in a fresh clone of 1e4b625, with the testbench's
new runs for the review cases, in 39 minutes on 8 cores. Every check passed
but the record, which still held the figures of the layout before the change:

::

    PASS  gatesim      24 of 24 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 2031 s
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 5.2277e+06, recorded as 5.1171e+06 (within 1.02e+05)
    SIGNOFF FAIL mutare_dfe (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The wire length rose by 2.2%, just over the record's 2%. The project's own
checks passed after it. The mutation check caught 26 of 30 and 16 of 20.
Two survivors had a test written for them: the status lock compare with MSE
bit 11 stuck at 0, and turn control keeping channel 3 marked for a reset
record after it took the first turn. The other survivors are the ones
answered before (a clock gate's test pin, ``restart`` without a reset, and
the control mutants 91, 92, 94 and 99).

The same layout, in the working checkout, was run through the whole command
again at 270873a with ``--record``, in 32 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 1837 s
    PASS  mutants      2 of 2 items passed, 1916 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mutare_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The test for the turn control survivor caught it. The status lock survivor
still survived, because synthesis builds one compare for each channel and
the drawn one is channel 1's, while the new test paused only channel 3.

=========================  ==============  ==============
figure                     f9bc2e5         270873a
=========================  ==============  ==============
setup slack, slow          +0.327 ns       +0.263 ns
hold slack, fast           +0.039 ns       +0.065 ns
hold cells                 1,044           1,368
logic cells                62,184          62,274
cell area                  1,326,016 um2   1,331,579 um2
wire length                5,117,083 um    5,227,689 um
power on the workload      59.4 mW         59.7 mW
static IR drop             0.05%           0.04%
mutants caught             28/30, 16/20    27/30, 16/20
=========================  ==============  ==============

Whole run with the record compared
----------------------------------

After the testbench's check of the status lock was widened to every channel,
the same layout was run through the whole command at 3d50e6a, in 32 minutes,
with the record compared against the figures of the run at 270873a:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  lvs          10 of 10 items passed, 1894 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutation check caught 28 of 30 and 16 of 20. The six survivors are those
answered before: a clock gate's test pin stuck at 0 (14), ``restart`` without
its reset (25), and the control mutants 91, 92, 94 and 99. Every other figure
equals that of the run at 270873a.

DRC with the extra rules
------------------------

The sign-off runs use the kit's release set of DRC rules, which the decks
allow over 10,000 cells. The drc check alone was run once with the extra
rules as well (``extra_rules = true`` in a copy of the configuration, not
committed), on the layout of flow 2120af2 on RTL 8b504db, with 2 jobs:

::

    ERROR drc          2 of 3 items passed, 11242 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The front-end, back-end and well rules passed with no marker. The deck that
holds the extra rules ran on one core for the whole 180 minutes of the
command's time-out and gave no result, so the extra rules remain unchecked.

Mutant survivors
----------------

Each survivor was reproduced by patching a scratch copy of the RTL outside
the repository to the netlist mutation, since the mutation check runs no
single mutant, and the bench run or own check named was run on it.

* 92, the status acknowledge dropped one ``hclk`` cycle after a capture
  while the request is still high: at the specified clocks ``eq_clk``
  always sees the short acknowledge, and the transfer only runs faster.
  Bench run ``r5_ahb`` now also runs the transfer with ``eq_clk`` at half
  the rate of ``hclk`` (40 ns, outside the specified clocks, which the
  four-phase handshake must not depend on). The pulse then falls between two
  ``eq_clk`` edges and the status freezes: ``BENCH FAIL [r5_ahb] 414623.1
  ns: eq_clk at half the rate of hclk: CH0_MSE 00000022, then 00000022 after
  96 more decisions``. The mutation check at afda039 counts it caught.
* 14, the test pin of the MSE monitor's power-register clock gate stuck at
  0: with ``test_mode`` low, as in every functional run, nothing changes.
  Raising ``test_mode`` during traffic shows it (CH0_MSE 02A1 on the RTL
  and 0165 on the mutant after 40 cycles of it), but the interface defines
  no result for that sequence, since every gated register of the running
  channel loads on every edge then, so no bench check was written. The
  scan shift simulation catches it: on a copy of the placed netlist with
  only that gate's test pin tied low, chains 0 and 1 read X in all 1,905
  compared bits (``SCAN FAIL``).
* 91, the error unit's ``valid_12`` left out of the memory-test restart: a
  symbol in cycle I+12 at the start of a test pushes one scaled error onto
  the full feedforward queue in the first swap after it, which writes no
  entry, and the exchange reloads the queue before any symbol issues. No
  port sequence shows it. The error unit's assertion ``ff_overflow`` (a
  push onto a full queue) catches it in bench run ``r4`` and in the error
  unit's unit bench. The mutation check simulates without assertions.
* 25, ``restart`` without its asynchronous reset: its next value
  ``bist_restart`` is reset, so it clears at the first edge in reset, and
  every register it acts on has its reset value as its restart value. A
  1 ns ``eq_rst_n`` pulse in the one cycle where ``restart`` is high gave
  the same 1,290 decisions on both. No port sequence shows it, and none of
  the project's checks catches it.
* 94, the error unit's squares register loading in every advancing cycle
  instead of only in cycle I+6: the squares are read only in cycle I+7,
  and both versions hold the same z's squares then. No port sequence shows
  it, and none of the project's checks catches it. In one of three runs the
  check set it aside and drew 110 in its place.
* 99, bit 5 of turn control's issue counter cleared on the memory-test
  restart: the counter is set to 0 in the last gap cycle before any turn
  reads it. No port sequence shows it, and none of the project's checks
  catches it.
* 110 (drawn in place of 94 once during release 1.0, and in the record and
  clean runs of release 1.0.1), ``write_pending`` loaded in every gap
  cycle but 13: it holds the same value at the end of every gap and is read
  only in turn cycles 3 and 14. The whole bench and every array unit bench
  pass on it.

With the test for 92 the mutation check caught 28 of 30 and 17 of 20 in
its own run (``--only bench,coverage,mutants``), with coverage of 99.81%
of lines and 98.85% of branches.

Closure of the scan enable exception and the hand-off views
-----------------------------------------------------------

The layout of flow 733f1c4 (shift mode timing ``scan_en``, no four-cycle
paths in the flow, wire estimates at each corner's capacitance, RTL 8b504db)
was run through the whole command at afda039 with ``--record``, in 32
minutes. It failed one check:

::

    FAIL  crossings    7 of 8 items passed, 238 s
            fail unlisted/shift: 3 crossings with no [[crossing]] entry: eq_rst_n (eq_clk) to u_config_sync.u_eq_state_sync.stage2 (hclk).
    SIGNOFF FAIL mutare_dfe (not signed off): 29 passed; failed: crossings; not applicable: frozen, levels, faults, record

With ``scan_en`` free in the shift mode, its capture cycles meet the
equalizer reset's crossing into the ``hclk`` side, which was listed for the
functional mode only. The entry now names both modes (6760ad2), and the
crossings check alone passed on the same layout. The figures that the run
wrote to runs/signoff.csv do not depend on that check.

``make signoff`` from a clean checkout of 3c93552, with the lock copied,
rebuilt the block from synthesis to GDS and the hand-off views in 39 minutes
on 8 threads. The layout's DEF and netlist are byte for byte those of the
working build, and the rebuilt LEF and models equal the committed ones.

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  crossings    8 of 8 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 330 s
    PASS  slack        42 of 42 items passed, 356 s
    PASS  drc          3 of 3 items passed, 1593 s
    PASS  mutants      2 of 2 items passed, 1767 s
    PASS  lvs          10 of 10 items passed, 1991 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 30 passed; not applicable: lock, frozen, levels, faults
    PASS scan shift on .../6_final.v in 12 s
    views pass
    sdc func pass
    sdc shift pass
    model slow pass
    model fast pass

The lock check had nothing to compare, because the clean checkout lay in a
folder with no lock beside it; the copied limits are those of the lock. The
four-state, fixed-rule and error-loop checks passed as well.

==========================  ================  ================
figure                      record (afda039)  clean (3c93552)
==========================  ================  ================
setup, func slow            +0.436 ns         +0.436 ns
hold, func fast             +0.060 ns         +0.060 ns
setup, shift slow           +15.68 ns         +15.68 ns
hold, shift fast            +0.060 ns         +0.060 ns
power, typical              61.24 mW          61.24 mW
IR drop, worst rail         0.044%            0.044%
cell area                   1,333,279 um2     1,333,279 um2
wire length                 5,246,291 um      5,246,291 um
mutants                     28/30, 17/20      28/30, 17/20
coverage, lines, branches   99.81%, 98.85%    99.81%, 98.85%
==========================  ================  ================

Release run
-----------

On the build of that clean checkout, from a checkout of 3c93552 beside the
lock (a link to the same build folder), ``signoff run
signoff/mutare_dfe.toml --release`` with its own output folder ran in 28
minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 1648 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults

Every figure but the simulation's wall time equals that of the clean run.
The mutation check drew the same mutants (28 of 30 and 17 of 20, survivors
14, 25, 91, 94 and 99), and signoff/pending is empty. This is the release
run of release 1.0.

DRC with the extra rules and a longer time-out
----------------------------------------------

The drc check alone was run once more with the extra rules, on the layout of
flow 733f1c4, in a copy of the configuration with ``extra_rules = true`` and
``patience = 4`` (not committed), with 4 jobs and its own output folder. It
ran alongside the other runs of this work and finished in 128 minutes:

::

    PASS  drc          3 of 3 items passed, 7671 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules (590 in the release set), and every report is empty.
The longest part, the first of six parts of the extra rules, took 7,273
seconds on one core and ended with ``Number of DRC errors for maximum rule
set: 0``. The GDS it read differs from the one of the clean run at 3c93552
only in the dates of its library and cell records. The density rules were
not run, since the block carries no metal fill.

Closing runs of release 1.0.1
-----------------------------

The layout of flow f56e1c5 (RTL 8b504db; LEF vias in the flow's estimates,
decap ahead of the router, pin buffers, setup repair to a 0.2 ns margin) was
run through the whole command with ``--record`` at f56e1c5, in 48 minutes on
8 threads, and ended in SIGNOFF PASS with 30 checks. Its figures were
written to runs/signoff.csv and committed at ca1d5d0:

==========================  ================  ================
figure                      release 1.0       release 1.0.1
==========================  ================  ================
setup, func slow            +0.436 ns         +0.356 ns
hold, func fast             +0.060 ns         +0.065 ns
setup, shift slow           +15.68 ns         +16.09 ns
hold, shift fast            +0.060 ns         +0.077 ns
power, typical              61.24 mW          60.82 mW
IR drop, worst rail         0.044%            0.087% (VDD)
cell area                   1,333,279 um2     1,354,684 um2
placed cells                78,065            80,991
wire length                 5,246,291 um      5,254,367 um
timed endpoints             57,960            57,979
mutants                     28/30, 17/20      28/30, 17/20
coverage, lines, branches   99.81%, 98.85%    99.81%, 98.85%
==========================  ================  ================

Setup lost 80 ps: the worst path is still an SRAM read into the sample
buffer's pin registers, now through a different SRAM and bit, on a layout
that the pin buffers and the repair margin reshaped (run record Pin buffers
and the release 1.0.1 layout). The cells added are the pin buffers and the
margin's repair, and the 84,399 decap cells and the fill count in neither
figure. The power fell by 0.4 mW with the clock tree (12.64 to 12.39 mW),
and the leakage rose from 0.02 to 0.08 mW with the decap cells. The VDD
drop's worst point moved to a cluster of eq_clk tree buffers at
(2,986, 378) um.

``make signoff`` from a clean checkout of ca1d5d0 beside the lock rebuilt
the block from synthesis to GDS and the hand-off views in 60 minutes on 8
threads. The routed DEF and netlist are byte for byte those of the working
build, the rebuilt LEF and models equal the committed ones, and every
figure but the simulation's wall time equals that of the record run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  drc          3 of 3 items passed, 2079 s
    PASS  lvs          10 of 10 items passed, 2247 s
    PASS  mutants      2 of 2 items passed, 2324 s
    PASS  routing      6 of 6 items passed, 3219 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    PASS scan shift on .../6_final.v in 15 s
    PASS capture on .../6_final.v: 83984 of 87568 bits compared, 3584 masked, 8 patterns of seed 1, in 49 s
    views pass
    names pass
    sdc func pass
    sdc shift pass
    model slow pass
    model fast pass

The four-state, fixed-rule and error-loop checks passed as well. The
mutation check drew 110 in place of 94 in these runs, and the survivors are
14, 25, 91, 99 and 110 (Mutant survivors).

On that build, from the same checkout beside the lock, ``signoff run
signoff/mutare_dfe.toml --release`` with its own output folder ran in 47
minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lvs          10 of 10 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 2316 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  routing      6 of 6 items passed, 2827 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults

Every figure but the simulation's wall time equals that of the clean run,
the mutation check drew the same mutants with the same survivors, and
signoff/pending is empty. This is the release run of release 1.0.1.

DRC with the extra rules on the release 1.0.1 layout
----------------------------------------------------

The drc check alone ran once more with the extra rules, in a copy of the
configuration with ``extra_rules = true`` and ``patience = 4`` (not
committed), with 4 jobs and its own output folder, on the working build of
the layout of flow f56e1c5. That build's DEF and netlist equal those of the
clean run at ca1d5d0 byte for byte. Its GDS has the same size and differs
in 1,554 bytes, all within the first megabyte, where the library and cell
records carry their dates. The run took 112 minutes beside the sign-off runs
of the release:

::

    PASS  drc          3 of 3 items passed, 6684 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The release decks ran 592 rules, and the six parts of the extra rules
reported 292 rules, each with 0 errors. The longest part ran for 6,283
seconds on one core and ended with ``Number of DRC errors for maximum rule
set: 0``. Every report is empty, decap cells and pin buffers included. The
density rules were not run.

Closing runs of release 1.1
---------------------------

The layout of flow 0d0d9f7 (RTL 8b504db; units placed by anchors in the
order of the data flow, pins at their release 1.0.1 places but for the
decision pins, estimates from the kit's extraction rules, setup repair to
0.17 ns, the clock crossings held with 0.2 ns more uncertainty) was run
through the whole command with ``--record`` at 21d3b3c, its views
committed, in 50 minutes on 8 threads, and ended in SIGNOFF PASS with 30
checks. Its figures were written to runs/signoff.csv and committed at
e002fdd:

==========================  ================  ================
figure                      release 1.0.1     release 1.1
==========================  ================  ================
setup, func slow            +0.356 ns         +0.438 ns
hold, func fast             +0.065 ns         +0.087 ns
setup, shift slow           +16.09 ns         +17.71 ns
hold, shift fast            +0.077 ns         +0.087 ns
power, typical              60.82 mW          59.74 mW
IR drop, worst rail         0.087% (VDD)      0.067% (VDD)
cell area                   1,354,684 um2     1,321,447 um2
placed cells                80,991            77,479
wire length                 5,254,367 um      5,319,248 um
timed endpoints             57,979            57,963
mutants                     28/30, 17/20      28/30, 17/20
coverage, lines, branches   99.81%, 98.85%    99.81%, 98.85%
==========================  ================  ================

The worst setup path is now the release of ``eq_rst_n`` into FF lane 2's
control clock gate, 3.2 mm west of the reset pin, where release 1.0.1's
was an SRAM read into a sample buffer's pin register. The cells and area
fell with the repair that the new estimates ask for (12,918 cells added in
layout against 16,514). The wire grew by 65 mm, counted by the net's
driver: the context store's staging slices, which now lie in every lane's
band, drive 74 mm more, the centre units and crossings 80 mm more and the
scan chains 36 mm more, while the nets of repair buffers lost 31 mm and
those of the memory-test port 33 mm.

``make signoff`` from a clean checkout of e002fdd beside the lock rebuilt
the block from synthesis to GDS and the hand-off views in 59 minutes on 8
threads. The routed DEF and netlist are byte for byte those of the working
build, the rebuilt LEF and models equal the committed ones, and every
figure equals that of the record run:

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 385 s
    PASS  lvs          10 of 10 items passed, 1764 s
    PASS  drc          3 of 3 items passed, 2113 s
    PASS  mutants      2 of 2 items passed, 2443 s
    PASS  routing      6 of 6 items passed, 3143 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    PASS scan shift on .../6_final.v in 17 s
    PASS capture on .../6_final.v: 83984 of 87568 bits compared, 3584 masked, 8 patterns of seed 1, in 73 s
    views pass
    names pass
    sdc func pass
    sdc shift pass
    model slow pass
    model fast pass

The four-state, fixed-rule and error-loop checks passed as well. The
mutation check drew 94 again in these runs, as in release 1.0, and the
survivors are 14, 25, 91, 94 and 99 (Mutant survivors).

On that build, from the same checkout beside the lock, ``signoff run
signoff/mutare_dfe.toml --release`` with its own output folder ran in 55
minutes:

::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  lvs          10 of 10 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 2201 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2671 s
    PASS  routing      6 of 6 items passed, 3266 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults

Every figure equals that of the clean run, the mutation check drew the same
mutants with the same survivors, and signoff/pending is empty. This is the
release run of release 1.1.

DRC with the extra rules on the release 1.1 layout
--------------------------------------------------

The drc check alone ran once more with the extra rules, in a copy of the
configuration with ``extra_rules = true`` and ``patience = 4`` (not
committed), with 4 jobs and its own output folder, on the working build of
the layout of flow 0d0d9f7, whose DEF and netlist equal those of the clean
run at e002fdd. The run took 117 minutes beside the closing runs:

::

    PASS  drc          3 of 3 items passed, 7030 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules ended with ``Number of DRC errors
for maximum rule set: 0``, and the release decks' reports are empty. The
density rules were not run.


Closing runs of release 1.2
---------------------------

The first layout of release 1.2 (flow b31c8cf, RTL 503f553: the record
chain in eight segments, clock gates on the SRAM ports and the groups that
the power budget found clocked without writes, shared tie cells,
``sg13g2_buf_2`` leaves, hold repair at the fast corner's estimate without
the crossings' extra uncertainty, spare cells) passed the whole command with
``--record`` at 50e89d7 in 56 minutes, SIGNOFF PASS with 30 checks, and its
record was committed at 25ecd82. Its 42 decision and memory-test pins stood
up to 43 um from their release 1.1 places (run record Power and area of
release 1.2, section Pins), so it was not released. The layout of flow
b18f667, with every pin fixed at its release 1.1 place, then ran through
the whole command with ``--record`` at 0f5f81d, its views committed, in 59
minutes on 8 threads, and ended in SIGNOFF PASS with 30 checks. Its figures
were written to runs/signoff.csv and committed at 737a4a3:

==========================  ================  ================
figure                      release 1.1       release 1.2
==========================  ================  ================
setup, func slow            +0.438 ns         +0.434 ns
hold, func fast             +0.087 ns         +0.085 ns
setup, shift slow           +17.71 ns         +18.30 ns
hold, shift fast            +0.087 ns         +0.085 ns
power, typical              59.74 mW          48.13 mW
IR drop, worst rail         0.067% (VDD)      0.043% (VDD)
cell area                   1,321,447 um2     1,328,213 um2
placed cells                77,479            79,337
wire length                 5,319,248 um      6,018,670 um
timed endpoints             57,963            57,689
mutants                     28/30, 17/20      27/30, 16/20
coverage, lines, branches   99.81%, 98.85%    99.81%, 98.86%
==========================  ================  ================

The worst setup path is an SRAM read into sample buffer 3's pin register,
as at release 1.0.1. The power is sign-off's reading, which weighs every
SRAM clock edge by MEN's probability although the gated port clocks now rise
only with MEN high; counted edge by edge the block takes 50.80 mW (run
record Power and area of release 1.2). The placed cells include 468 spare
cells. The mutation check drew the same mutants as on the first layout, and
seven survive: 15, 25, 91, 94 and 99 of the kinds that survived release
1.1, and 16 (an SRAM port gate's enable stuck at 1) and 103 (the chain's
shift stuck at 1 in a window), which the directed SRAM clock check and the
directed chain bench catch beside the locked bench.

``make signoff`` in a clean checkout of 737a4a3 beside the lock ran in
66 minutes on 8 threads. The checkout had built the block from
synthesis to GDS and the hand-off views at 0f5f81d, which differs from
737a4a3 only in runs/signoff.csv, and was then moved to 737a4a3, so make
rebuilt nothing and ran the command and the project's checks. The routed
DEF and netlist are byte for byte those of the working build, the rebuilt
LEF and models equal the committed ones, and every figure equals that of the
record run:

::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        42 of 42 items passed, 854 s
    PASS  lvs          10 of 10 items passed, 2159 s
    PASS  drc          3 of 3 items passed, 2559 s
    PASS  mutants      2 of 2 items passed, 2886 s
    PASS  routing      6 of 6 items passed, 3792 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    PASS scan shift on .../mutare_dfe.v in 20 s
    PASS capture on .../mutare_dfe.v: 83984 of 87568 bits compared, 3584 masked, 8 patterns of seed 1, in 63 s
    views pass
    names pass
    sdc func pass
    sdc shift pass
    model slow pass
    model fast pass

``signoff run signoff/mutare_dfe.toml --release`` on that build, from the
same checkout, ended in SIGNOFF PASS with 31 checks in 62
minutes:

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  slack        42 of 42 items passed, 844 s
    PASS  lvs          10 of 10 items passed, 2313 s
    PASS  drc          3 of 3 items passed, 2673 s
    PASS  mutants      2 of 2 items passed, 2974 s
    PASS  routing      6 of 6 items passed, 3688 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults

Every figure equals that of the clean run, the mutation check drew the same
mutants with the same survivors, and signoff/pending is empty. This is the
release run of release 1.2. CI's run (.ci/run) in a fresh clone of 80ba5b3,
whose code equals the release's, with an empty HOME and ``CI=true``, exited
0 in 27 minutes beside these runs.

Release 1.2 again on a replaced machine
---------------------------------------

The closing runs above ran on a machine that has since been replaced. The
new one runs Debian 13.6 with the same
versions of the synthesis, layout, simulation and equivalence tools (tools/)
and sign-off command 1.6d, on 15 cores. On 2026-12-21 the release was run
again from fresh clones of 7c3249f, whose design, views and record are those
of 737a4a3:

* CI's run (.ci/run) with an empty HOME and ``CI=true`` exited 0 in 17
  minutes.
* ``make signoff`` in a clean checkout beside the lock built the block from
  synthesis to GDS and the views, and ended in SIGNOFF PASS with 31 checks,
  record compared 19 of 19 and rebuilt 3 of 3 (the committed LEF and models
  equal the rebuilt ones), in 53 minutes. The four-state, fixed rules and
  error loop checks and the views' checks passed in the same run (every
  model arc within 3.6 ps at the slow corner and 2.7 ps at the fast one;
  the fast model's clock-to-output within 1.3 ps of a flat fast timing, so
  it carries no slow-corner delay).
* In that run the scan shift and capture checks read the placed netlist,
  not the routed one: the check takes the newest stitched netlist, and a
  placed netlist had been written into the build for the directed tests
  while the command ran. The checks were run again on the routed netlist
  after the run, with the placed netlist moved aside: scan shift passed,
  and the capture compared 83,984 of 87,568 bits, all equal.
* ``signoff run signoff/mutare_dfe.toml --release`` on that build ended in
  SIGNOFF PASS with 31 checks in 52 minutes.

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        42 of 42 items passed, 446 s
    PASS  lvs          10 of 10 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 2212 s
    PASS  mutants      2 of 2 items passed, 2521 s
    PASS  routing      6 of 6 items passed, 3128 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults

Every figure of the release run equals the record's: setup +0.434 ns, power
48.13 mW, 79,337 placed cells, cell area 1,328,213 um2, wire 6,018,674 um,
IR drop 0.043%, coverage 99.81% and 98.86%, mutants 27 of 30 and 16 of 20
with the same survivors. The layout flow now takes about 4 minutes from
netlist to GDS on this machine. After the directed tests were added to
``make ci`` on the placed netlist (d4c8f4c), CI's run in a fresh clone of
73166f6 with an empty HOME exited 0 in 18 minutes, the four directed tests
passing on the RTL and on the placed netlist with the SRAM clock check.

DRC with the extra rules on the release 1.2 layout
--------------------------------------------------

The drc check alone ran with the extra rules, in a copy of the
configuration with ``extra_rules = true`` and ``patience = 4`` (not
committed), with 4 jobs and its own output folder, on the clean build of
7c3249f above while its ``make signoff`` and release runs went on. It took
108 minutes:

::

    PASS  drc          3 of 3 items passed, 6499 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules ended with ``Number of DRC errors
for maximum rule set: 0``, and the release decks' reports are empty. The
density rules were not run.

Closing runs of release 1.3
---------------------------

Release 1.3 is the metal-only change ``mutare_dfe_eco1`` on the release
1.2 layout (run record Loss-of-lock flags of release 1.3). Its first
layout passed the whole command with ``--record`` on the working build
(SIGNOFF PASS, 31 checks, 50 minutes), and its figures were committed at
73cfcd4. The views' check then failed on that layout, since three tie
nets of the clusters in use kept their tie cell alone and the extracted
views carry no such net (79,643 SPEF nets against 79,646 in the DEF). The
stage now removes them (d4a3b93), and the views of that layout were
committed in the same commit. The final layout differs from the recorded
one in those three nets and in the router's result near them; the record
was not renewed on it, and the clean run below compared its figures with
the record of the first layout.

``make signoff`` ran in a clean clone of d4a3b93 beside the lock, with an
empty build folder, on 8 threads. It built release 1.2 from synthesis to
GDS and its views, ran the command on ``mutare_dfe`` and the project's own
checks, then built the change (the patched RTL, its synthesis, the stage
on release 1.2's routed database, the final stage and GDS merge, the
views) and ran the command on ``mutare_dfe_eco1`` and the change's own
checks. The change's layout artifacts were made by ``make eco1-layout
eco1-synth eco1-rtl eco1-view-files`` in the same clone while the first
command ran, after the release 1.2 layout had been written, so that the
release run of the change could start early; ``make signoff`` then found
them up to date. The routed DEF of both layouts is byte for byte that of
the working build, and the rebuilt views equal the committed ones.

The release 1.2 part, in 51 minutes:

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        42 of 42 items passed, 364 s
    PASS  lvs          10 of 10 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 2352 s
    PASS  mutants      2 of 2 items passed, 2906 s
    PASS  routing      6 of 6 items passed, 3069 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults
    PASS scan shift on .../base/6_final.v in 17 s
    PASS capture on .../base/6_final.v: 83984 of 87568 bits compared, 3584 masked, 8 patterns of seed 1, in 66 s
    views pass
    names pass
    sdc func pass
    sdc shift pass
    model slow pass
    model fast pass
    4 passed, 0 failed

The change's part, in about an hour for the command, with the change's own
checks, its views' checks, the spare and rerouted-net reports and the
directed tests on the wired netlist after it:

::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  crossings    8 of 8 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  slack        42 of 42 items passed, 634 s
    PASS  frozen       9 of 9 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1768 s
    PASS  lvs          10 of 10 items passed, 2315 s
    PASS  drc          3 of 3 items passed, 2755 s
    PASS  gatesim      24 of 24 items passed, 2777 s
    PASS  mutants      2 of 2 items passed, 2990 s
    PASS  routing      6 of 6 items passed, 3543 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail cells_removed: 3 (at most 0)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL mutare_dfe_eco1 (not signed off): 31 passed; failed: goals; not applicable: levels, faults
    PASS scan shift on .../eco1/final/mutare_dfe.v in 16 s
    PASS capture on .../eco1/final/mutare_dfe.v: 83984 of 87568 bits compared, 3584 masked, 8 patterns of seed 1, in 55 s
    views pass
    names pass
    sdc func pass
    sdc shift pass
    model slow pass
    model fast pass
    PASS lef pins: 360 pins of .../eco1/views/mutare_dfe.lef against views/mutare_dfe.lef, 0 with other shapes, 0 antenna figures changed
    spares: 52 clusters, 468 cells; pass
    PASS rerouted nets: 86 nets differ, every change of pins in the map
    5 passed, 0 failed

Every check of the command passed, the record of the first layout among
them, but the change's own goal of no removed cell failed: the frozen
check counts three cells as removed. They are the tie cells
``spare_0_1_tielo`` to ``spare_0_3_tielo``, whose nets the stage removed
(d4a3b93). Both netlists of the frozen check hold 202,067 instances, the
final one lists the three with an empty port list, and its base_layers
item reports 0 changes, so the cells are in place and only their output
connection is gone. The first layout, which kept those nets with their tie
cell alone, passed the same goal with 0 (record run) and failed the views'
check instead. With no time left for a third layout and its runs, the item
stands in signoff/pending with a reason that starts with ``tool:``, and
the stage's guard stands in for it (every instance's master, place,
orientation and state unchanged). A layout that keeps a load on every tie
cell, by leaving one low-tied cell unused in each cluster it takes, would
meet both. Release 1.3 is therefore not signed off: ``mutare_dfe_eco1``
ends in SIGNOFF FAIL without the pending row, and in SIGNOFF OPEN with it.

``signoff run signoff/mutare_dfe.toml --release`` ran on the clean build
of a clone of 73cfcd4, whose release 1.2 design, layout and views equal
those of d4a3b93 (its routed DEF and netlist are byte for byte those of
the clean build above), beside the clean run, and ended in SIGNOFF PASS
with 31 checks in 65 minutes, every figure equal to the record's:

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        42 of 42 items passed, 637 s
    PASS  lvs          10 of 10 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 2437 s
    PASS  routing      6 of 6 items passed, 3879 s
    PASS  mutants      2 of 2 items passed, 3894 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mutare_dfe: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/mutare_dfe_eco1.toml --release`` ran on the clean
build of d4a3b93 beside the clean run, from 15:50, and ended in SIGNOFF
FAIL in 69 minutes on the same goal, every other check passing and every
figure equal to the clean run's:

::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  slack        42 of 42 items passed, 636 s
    PASS  frozen       9 of 9 items passed, 884 s
    PASS  lvs          10 of 10 items passed, 2370 s
    PASS  drc          3 of 3 items passed, 3344 s
    PASS  routing      6 of 6 items passed, 3958 s
    PASS  mutants      2 of 2 items passed, 4139 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail cells_removed: 3 (at most 0)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL mutare_dfe_eco1 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

The signoff/pending row was written after these runs, so neither run read
it.

CI's run (.ci/run) in a fresh clone of 152140f with an empty HOME and
``CI=true`` exited 0 in 21 minutes, in a fresh clone of 58623c8, whose
code equals d4a3b93's, in 31 minutes beside the runs above, and in a fresh
clone of 02e7d97, with signoff/pending in place, in 22 minutes. Both included
the command's lock, design and bench checks of ``mutare_dfe_eco1`` and the
change's directed tests on its RTL.
