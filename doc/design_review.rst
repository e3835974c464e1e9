MUTARE-DFE design review
========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each finding
below has a failing case, and the plan was corrected for every finding with a
fix. The last column names the testbench run or flow run that covers the
finding and says whether it has run. On the RTL at ``FF_TAPS = 12`` (commit
51be6bb) every run of the testbench passes, in the simulator and in the
sign-off command's Verilator build, and the first synthesis has run. The
routed hold figures of R8 come from the sign-off run of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - critical
     - At full demand a channel gets about 112 samples per rotation and can
       issue 128, so its buffer empties in every turn. With hold as the whole
       enable of every SRAM port, the sample write port turns off, the next
       sample is lost (there is no backpressure) and the buffer never refills.
       The swap's own context ports and lane registers also stop, so no swap
       can run.
     - Hold is one input of each port's last enable gate. Sample writes are
       never held, the issue read is the request and not hold, and the swap
       enable is ORed with not hold at the lane gates and context ports.
     - Workload run from reset with a check that every sample accepted at a
       non-full buffer is issued exactly once, and a swap run comparing every
       record word with the model. The workload run passes on the RTL. Every
       record word is compared with the model in the array's unit bench
       (backlogged, mixed-rate, silent, one-channel, two-channel and
       memory-test scenarios), which passes.
   * - R2
     - critical
     - With turns of exactly 128 symbols that wait on an empty buffer, the
       slowest channel sets the rotation. Three channels at 6.952 Msym/s and
       one at 6.875 give a rotation of 18.62 us, in which a fast channel gets
       129.4 samples for 128 served, and its buffer overflows after 2.6 ms
       (0.11 ms with the slow channel at 5.0 Msym/s). A silent channel with a
       1,024-cycle timeout stretches the rotation to 2,736 cycles and drops
       samples after 0.22 ms.
     - A turn ends after 128 symbols or 512 cycles from its first issue,
       whichever comes first. A rotation then lasts at most 2,224 cycles, in
       which a channel at 6.952 Msym/s receives 112.4 samples.
     - Runs with three channels at 6.952 and one at 5.0 Msym/s, and with one
       channel silent, each checking that no overflow bit is set. Both runs
       (``r2_slow``, ``r2_silent``) pass.
   * - R3
     - major
     - 137.5 MHz x 128 / 557 = 31.598 Msym/s is below the required 31.6, so a
       full turn must repeat within 556 cycles and the swap has no spare
       cycle. The plan let the swap grow with the sizing parameter (51 record
       words at 20 taps against 47 at 16) and defined the 44 cycles in two
       ways.
     - One definition: the next turn's first issue is at most 556 cycles
       after this turn's first issue, at every value of the sizing parameter.
       The specification gives the gap schedule and derives the staging depth
       and path width from it.
     - Capacity run with every buffer backlogged, printing
       ``FIGURE throughput_msym_s`` (at least 31.6) over enough turns that
       start-up costs under 0.16 %, and an assertion that no issue gap after
       a full turn exceeds 44 cycles. The capacity run passes on the RTL with
       31.667 Msym/s.
   * - R4
     - major
     - The outgoing sign history left first, while the outgoing channel's
       last errors still need it 13 to 23 cycles into the gap, so its last
       updates took the incoming channel's signs. With one channel enabled
       the read-ahead fetched the record saved a turn earlier, with partial
       sums 128 symbols old. A fetch could hit the word that the write-behind
       was writing, which the macro does not arbitrate.
     - Every item leaves after its last use and arrives before its first use,
       and the outgoing signs leave with the coefficients. No swap when the
       next channel is the current one. A record's read-ahead never overlaps
       its own write-behind, and two enabled channels recirculate the record.
     - One-channel and two-channel runs against the model, coefficients
       checked at every turn boundary, with an assertion that the two ports
       of a context SRAM never address the same word in one cycle. The run
       ``r4`` passes, and the assertions ``port_conflict`` and
       ``read_behind_write`` hold in every run.
   * - R5
     - major
     - ``hresetn`` is released synchronously and a write is sampled at the
       next ``hclk`` edge. With an internal reset synchronizer the slave was
       still in reset for one more cycle with ``hreadyout`` high, so the write
       completed OKAY and was lost. A toggle handshake cleared on one side
       only left the sides at different parity, so after ``hresetn`` alone
       the equalizer applied the reset values at the next turn and four
       locked channels lost lock.
     - Both resets are released synchronously by the chip and timed as
       inputs, with no synchronizer. Each domain's reset state crosses to the
       other and clears both sides of every handshake. After ``eq_rst_n`` the
       whole configuration is sent and taken again, and an access that needs
       logic in reset gets ERROR.
     - Each reset alone in mid-traffic, after an odd and after an even number
       of configuration writes, with an access in the first cycle after the
       reset ends. The runs ``r5_eq`` and ``r5_ahb`` pass.
   * - R6
     - major
     - The macro allows no access in the cycle before or after BIST_EN
       changes, and its Liberty has no arc on BIST_EN, so timing cannot catch
       a violation. With hold the only register between ``bist_en`` and MEN,
       a sample write or issue read fell on a forbidden cycle. After the test
       the SRAMs held test data as channel state, and an all-zero pattern
       left every coefficient at zero, so the CMA error stayed 0 and no tap
       ever moved.
     - ``bist_port`` sequences the hand-over. Entry sets hold, stops sample
       writes and lowers every MEN before BIST_EN rises a cycle later. At
       exit BIST_EN falls first and MEN stays low one more cycle. Afterwards
       every buffer is empty and every channel restarts from the reset record.
     - Memory-test run with samples streaming, an assertion at every SRAM
       that MEN and BIST_MEN are low in the cycles around each BIST_EN edge,
       and a check that every channel locks again afterwards. The run ``r6``
       passes.
   * - R7
     - major
     - The locked limits allow 64,000 cells and the size check 1.5 times
       that, twice the planned 32,000.
     - Not changed. The ceiling is twice the estimate on purpose, because
       synthesis settings alone move the count by half. The 32,000 cells are
       held by the project's own cell-count figure and by the sizing
       parameter, set to the value whose first synthesis comes nearest, which
       is 12.
     - First synthesis, logic cells against 32,000 at the chosen sizing
       parameter. At ``FF_TAPS = 12`` the first synthesis gave 62,104 logic
       cells (65,404 with buffers and ties), about twice the specification's
       32,000. The specification's planned size was then corrected to about
       62,000 logic cells, with a breakdown by unit from the synthesis of the
       frozen RTL (``make count-units``, specification section Cell count).
       No function was added or cut. The requirements' estimate stays unmet
       (see Cell count).
   * - R8
     - minor
     - At the slow corner A_DIN and A_BM need 1.03 to 1.20 ns of hold and the
       address 0.85 ns, more than the plan assumed.
     - Every macro input is hold-buffered, and the area estimate allows for
       it.
     - Placed and routed hold at the slow and fast corners, with the
       hold-buffer count in the run record. The routed block of release
       1.0.1 passes hold in every mode and corner of its sign-off run
       (+0.235 ns slow, +0.065 ns fast in the functional mode) with 1,196
       hold cells.

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases,
each worked through the plan by hand. Each was then tried on the design as
built, with a directed testbench run, before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R9
     - major
     - A turn ends after 128 issues or 512 cycles, so the symbol at which it
       ends follows sample arrival times and FEC stalls. If an update were
       applied by cycle, the last symbols of a turn would be filtered without
       the errors still in flight, and the same samples would give other
       coefficients, and other decisions while acquiring, depending on where
       the turns fall.
     - None needed. The algorithm applies the update of symbol n with the
       scaled errors of symbols n - 4 and n - 3, whatever the time between
       the issues, and the pending scaled errors and phase-detector value
       travel with the record, so a channel's results depend only on its
       own samples.
     - The run ``r2_silent`` feeds the workload's four channels 600 symbols
       twice, with both resets between the passes and the second pass
       shifted by 3 and 7 cycles on two channels and held by a 60-cycle FEC
       stall. It fails unless the turn sizes differ between the passes, and
       compares every decision and lock flag with the model in both. The
       turn sizes differed on three channels and every decision matched.
   * - R10
     - major
     - Channel 0 runs, channel 1 has been chosen and its record is read
       ahead. If a disable of channel 1 taken at the boundary made turn
       control choose channel 2 instead, channel 2 would run with channel
       1's record and later write it back as its own.
     - None needed. The next channel is chosen once, in turn cycle 0, and
       that choice sets both the read-ahead and the next turn. An enable
       change applies to the choice of the turn after next, and a channel
       chosen before it was disabled runs that turn without issuing.
     - The run ``r6`` disables channel 1 just after a turn of channel 0
       shows at the decision port, and checks that channel 1 gives no
       decision afterwards, that the next turn is channel 2's more than 512
       cycles later (613 seen), and that channels 0 and 2 match the model
       throughout. A second part enables channel 2 beside a running channel
       0 and compares it with the model from its first sample. Both pass.
   * - R11
     - major
     - A memory-test controller that raises ``bist_en`` with its MEN already
       high, or makes its last access in the cycle before it lowers
       ``bist_en``, would put an access next to a BIST_EN edge at the macro.
     - None needed. ``bist_port`` raises BIST_EN at the macros three cycles
       after ``bist_en`` and lowers it two cycles after, and passes the
       test's requests, registered, only from cycle e+3 to x-1, so the cycles
       next to both edges carry no access. The interface gives the first and
       last usable cycles.
     - The run ``r6`` holds the test's MEN high with a write marked by its
       cycle in every cycle from e-2 to e+5 and from x-3 to x+2, then reads
       all six SRAMs back in a later session. Only the writes from e+3 to
       x-1 may land. The assertions ``bist_rise_quiet`` and
       ``bist_fall_quiet`` at every SRAM flag any access next to a BIST_EN
       edge. The run passes; with the test window opened one cycle early the
       readback and ``bist_rise_quiet`` both fail.
   * - R12
     - major
     - An enabled channel whose source goes silent with an empty buffer gets
       a turn. If the 512 cycles counted from its first issue, the turn would
       never end, hold would stay high and the other buffers would overflow
       within 37 us.
     - The design already counts the turn from its first issue slot after the
       swap, whether or not that slot finds a sample. The specification said
       the count starts at the turn's first sample and now says it starts at
       the first slot.
     - The run ``r2_silent`` stops channel 2 with an empty buffer while the
       three others stream 3,000 more samples each, and fails on an overflow,
       a backlog above the bound or a gap above 2 x 556 + 9 cycles between
       turns (617 worst over 81 turns). Channel 2 then resumes and matches the
       model. It passes.
   * - R13
     - major
     - Channel 1 is disabled for a retune while its samples keep arriving,
       and enabled later. The case expected its buffer to fill and set
       overflow, which does not hold (a disabled channel's samples were
       already dropped without a flag). But the samples left in the buffer
       at the disable were issued after the enable, ahead of the new ones,
       and the channel resumed its old coefficients, phase and mode.
     - Fixed. A take that finds a channel disabled empties its buffer and
       keeps it empty, its status reads the reset values, and its first turn
       after it is enabled again loads the reset record. The only running
       channel swaps with itself for that.
     - The run ``r6`` disables a locked channel 1 with samples waiting,
       alone and beside other channels, sends it more than 300 samples while
       disabled, checks its overflow bit, STATUS and CH1_MSE, and after the
       enable compares every decision and lock flag with the model from the
       first sample. The sample buffer's unit bench checks the emptying. Both
       fail on the RTL before the fix and pass after it. A test of the
       reference model holds a restarted channel to a fresh one on the same
       samples.

Cell count
----------

The first synthesis ran at ``FF_TAPS = 16`` and then at 12 and 20, with the
parameter overridden in synthesis alone. The sizing parameter was set to 12,
the value whose first synthesis comes nearest 32,000 cells.

=======  ======  ===========  =========  ===============
FF_TAPS  cells   logic cells  registers  cell area (mm2)
=======  ======  ===========  =========  ===============
12       65,404  62,104       10,943     1.044
16       70,474  67,048       11,757     1.125
20       76,142  72,508       12,635     1.211
=======  ======  ===========  =========  ===============

The count is about twice the requirements' 32,000, and this stays an open
item. The specification now plans about 62,000 logic cells, with the
frozen RTL's count by unit in its Cell count section. The lanes, the staging and the centre units all came out larger than
the plan, which estimated 20,000 cells in the lanes and 8,000 in the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - plan
     - as built
   * - FF lane
     - 2,000 cells
     - about 4,400 cells
   * - FB lane
     - 2,000 cells
     - about 3,400 cells
   * - staging
     - part of a record, read ahead and written behind
     - a whole record, 2,944 flops at ``FF_TAPS = 12``
   * - centre units
     - 8,000 cells for everything outside the lanes
     - about 15,000 cells

Fewer taps remove only the lanes and staging that scale with the parameter.
The unit syntheses of the array give:

=====================  ======  ======  ======
unit                   12      16      20
=====================  ======  ======  ======
tap array              33,100  37,400  41,800
context store          9,300   10,400  11,900
turn control           600     600     600
=====================  ======  ======  ======

Changes after the review
------------------------

Changes to the architecture made during design get the same review, a search
for a failing case against the requirements, and are listed here with the
runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 20 40

   * - id
     - change and reason
     - failing case considered
     - covered by
   * - C1
     - Hold does not enter the context SRAM enables or the staging clock
       gates, although the architecture put hold into the last enable gate of
       every SRAM port. The record chain runs on turn cycles and never
       touches the active state, and the staging exchanges with the active
       state only while ``swap_run`` is high, when the lanes advance whatever
       the hold.
     - None found.
     - The context-store assertions (the two ports of an SRAM never on one
       word, a record's read never behind its own write, no exchange while
       the chain runs) and the swap runs. The workload run, which swaps at
       every turn boundary, passes. So do the one-channel and two-channel
       cases of run ``r4`` (one channel backlogged and at 6.952 Msym/s, two
       channels with a brief memory test, channel 3 alone) and the channel
       left alone in run ``r6``, which swaps with itself, every decision
       compared with the model.

Review of the release 1.1 plan
------------------------------

The plan for release 1.1, which places the units in the order of the data
flow, was read against the requirements and the floorplan records before
the work began. Each finding has a failing case, and the plan was corrected
for each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - D1
     - critical
     - The placer fences a region against every cell outside its group.
       The inclusive centre region of the first placement took the worst
       eq_clk path from +0.363 to -4.539 ns, and the 7,933 repair and tree
       buffers, 2,037 clock buffers and 1,196 hold cells of release 1.0.1
       join no group.
     - Anchors instead of regions: registers of each unit are fixed at
       places that the floorplan script derives from the units' synthesized
       area, and every other cell stays free.
     - Run record Data-flow placement: the method as planned (a1), with its
       centroid table and worst paths against release 1.0.1, and the
       changes that followed from those reports. On the release 1.1 layout
       (0d0d9f7) the units' centroids run in the planned order and setup
       meets with +0.438 ns.
   * - D2
     - major
     - A 5% power goal is 3.04 mW, but sequential and clock power (41.4 mW)
       follow the registers, and shorter decision and error wires save about
       0.26 mW.
     - No power goal. Power is reported at the typical corner on the
       workload, simulated on the new routed netlist, with the switched
       capacitance of the moved groups.
     - ``make power-groups`` on the release 1.1 sign-off run against the
       baseline (run records Baseline of release 1.0.1 and Data-flow
       placement): 59.74 mW against 60.82 mW, of which the moved groups
       switch 1.40 mW against 1.51 mW and the cells added in layout take
       0.89 mW less.
   * - D3
     - major
     - Five layouts put the estimate's error at -0.20 to +0.18 ns, so a
       margin measured again from three layouts comes back at 0.2 ns, and a
       setup goal of +0.356 ns lies inside the run-to-run spread.
     - The margins stay until the cause is found. The goals are setup at
       least 0 with no risky group losing slack, and hold cells within 10%.
     - Run record Estimate against sign-off: the spread traced path by path
       at both corners to the estimate report and to the wire values per
       layer, fixed by estimates from the kit's extraction rules, after
       which the setup margin is 0.17 ns, and the clock crossings' hold,
       which the flow now holds with 0.2 ns more uncertainty. On the
       release 1.1 layout the estimate reads slow setup 0.021 ns worse and
       fast hold 0.009 ns better than sign-off.
   * - D4
     - major
     - Moving the context SRAMs east breaks the floorplan check (pair
       astride the core's centre, decision pins within 300 um of it, sample
       pins in the north row's middle gap) and narrows the FB band to about
       600 um.
     - The SRAMs stay. Only the decision pins move, to the pair's west end
       (x 813 to 1,013 um), which the check allows.
     - ``make check-floorplan`` on the release 1.1 layout passes, decision
       pins beside the context SRAMs included.


Review of the release 1.2 plan
------------------------------

The plan for release 1.2, which recovers power and area at their causes,
was read against the requirements, the release 1.1 sign-off run and the
run records before the work began. Each finding has a failing case, and the
plan was corrected for each. The failing case of P2 rests on the layout of
1a699fc; on the release 1.1 layout the trace found the capture clock late
as well, and the cause that it found is given in the row.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - P1
     - major
     - The named candidates save about 0.4 mW of the 5.94 mW that the power
       goal needs. The staging's 25 slice gates already open only while the
       chain shifts or their unit exchanges, and a table by clock gate
       leaves out about 600 free-running flops on ``eq_clk`` and 482 on
       ``hclk``, worth at most about 3.1 mW.
     - Every flop and SRAM port is measured from the release 1.1 workload
       activity, and a budget by source is written before any RTL change.
       The record chain is cut into eight segments that each shift only in
       their own window, and the free-running groups that the measurement
       ranks get clock gates. The logic-cell goal allows 1.5% more.
     - Run record Power budget of release 1.1 (``make power-budget`` on the
       sign-off run of e002fdd): a budget of 6.81 to 7.76 mW. On the release
       1.2 sign-off run, ``make power-budget`` and ``make power-groups`` give
       48.13 mW in sign-off's reading and 50.80 mW with the SRAM clock edges
       counted one by one, against 59.74 mW (run record Power and area of
       release 1.2).
   * - P2
     - critical
     - On the crossing ``snapshot[62]`` to ``status_mse_h[62]`` (shift mode,
       fast corner) the estimate read the ``eq_clk`` launch 0.089 ns late and
       the ``hclk`` capture 0.099 ns early. A heavier or lighter wire
       estimate does not explain a capture error of that sign, and taking
       the 0.2 ns of extra hold uncertainty off without the cause would fail
       sign-off's shift mode again, while keeping it keeps its hold cells.
     - The cause was traced first (run record Clock crossings, long nets,
       hot spot and hold cells): the flow's two-corner sessions estimate the
       fast corner with rules scaled to the slow one, 1.27 times heavy, so
       both trees read late on the release 1.1 layout. Each corner of
       ``make estimates`` now has a session of its own, and hold repair
       reads rules scaled to the fast corner. The extra uncertainty came off
       once a layout built so (holdfast) read every crossing within 0.044 ns
       of sign-off and met sign-off's hold in both modes.
     - ``make estimate-check`` on the release 1.2 layout: every one of the
       249 crossing ends within 0.051 ns of sign-off's shift-mode fast hold,
       whose worst crossing slack is +0.137 ns; the 200 worst hold ends
       within -0.027 to +0.037 ns, so the 0.1 ns hold margin stays. 895
       hold cells against 1,363.
   * - P3
     - major
     - The FEC holds ``dec_ready`` low, so no MSE, lock or DD bit changes,
       and channel 2's full buffer drops a sample every 19.8 cycles while
       software clears its overflow bit. With status sent only on change,
       a clear's acknowledge and the changed snapshot meeting at one
       ``hclk`` edge leave STATUS at 0 while samples are dropped.
     - The status handshake stays as built, repeating without pause.
     - Directed test ``stall_overflow`` (tests/directed): twelve clears under
       a long FEC stall, the bit reading 1 again at most 24 ``hclk`` edges
       after each clear. It passes on the RTL and on the routed netlist of
       release 1.2, and fails on a handshake that pauses 512 cycles.
   * - P4
     - major
     - The 76 ``hclk`` status flops are written on the workload only by the
       status capture, but they also load their reset values while the
       equalizer domain is in reset. An enable narrowed to the capture would
       return the pre-reset bits to the first read after ``eq_rst_n`` alone,
       and the locked bench reads only that read's response. The memory-test
       read-back flops show no write on the workload either.
     - Each register's writes are taken from its RTL enable in every mode,
       the workload only ranks the candidates, and every reset and test
       term stays in the new enable (specification, Clock gating).
     - Directed tests ``eq_reset``, ``h_reset`` and ``memory``
       (tests/directed): each reset alone in mid-traffic with STATUS and the
       MSE registers read at the first ``hclk`` edge that answers, and memory
       test entry, read-back of all six SRAMs and exit. They pass on the RTL
       and on the routed netlist of release 1.2, and each fails on a mutated
       enable (tests/directed/README.rst).

Review of the release 1.3 plan
------------------------------

The plan for release 1.3, which adds the sticky loss-of-lock flags ``LOSS``
to ``STATUS`` by a metal-only change on release 1.2's spare cells, was read
against the interface, the locked testbench, the release 1.2 netlist and its
spare cells. Each finding has a failing case, and the plan was corrected for
each. The last column names the test or run that covers the finding, and
its results belong in the change's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - critical
     - The plan set ``LOSS`` on the equalizer reset, which fails the locked
       testbench's overflow run. Channels 1 and 3 are locked when
       ``eq_rst_n`` alone is asserted, so ``STATUS`` would read 0x0000_A000
       eight ``hclk`` cycles after the release, where 0 is required.
     - ``LOSS`` returns to 0 and stays 0 while the equalizer domain counts
       as in reset, and the reset is no cause that sets it.
     - The locked testbench, 12 of 12 runs on the patched RTL and, in the
       sign-off command's gate-level runs, on the wired netlist. The
       directed test ``loss`` asserts ``eq_rst_n`` alone with channels
       locked and reads ``LOSS`` at 0 during the reset and after it. Both
       passed on the release 1.3.1 layout in the clean ``make signoff`` of
       63f95dd, and the bench again in ``--release`` (run record Sign-off,
       section Closing runs of release 1.3.1).
   * - E2
     - major
     - Taking the fall of lock from the next value of the status copy
       (``eq_alive & snapshot_lock``, where ``snapshot`` is an ``eq_clk``
       register) adds four crossings from ``eq_clk``.
     - A previous-lock flop per channel on ``hclk`` holds the copy's lock
       bit, so every input of the new logic is an ``hclk`` register.
     - Sign-off's crossings check of ``mutare_dfe_eco1``, with release 1.2's
       crossing entries unchanged: passed, 8 of 8 items, in the record run
       at 73cfcd4 and in the clean ``make signoff`` of 63f95dd on the same
       layout.
   * - E3
     - major
     - ``hrdata[15:12]`` are live registers, which also return bits 15:12
       of ``dd_threshold``, ``R`` and ``CHc_MSE`` and four bits of ``kp``. So
       neither an added read flop nor a qualifier in the data phase serves.
       Such a qualifier would read 1 in IDLE cycles and in an ERROR
       response.
     - A spare multiplexer in front of the D input of each
       ``hrdata[12+c]``, selected by an accepted ``STATUS`` read in the
       address phase and fed with the next value of ``LOSS``.
     - The directed test ``loss`` reads ``LOSS`` after a ``STATUS`` read
       followed by IDLE cycles, and in the ERROR response during the
       equalizer reset (``hrdata`` 0), and passed on the patched RTL and
       on the release 1.3.1 netlist. The models of the release 1.3.1
       layout pass the views' check (nets compared by name), and their
       ``hrdata`` clock-to-output arcs are within 7 ps of release 1.2's
       (``make eco1-models`` on the release 1.3.1 models).
   * - E4
     - major
     - The two western spare columns hold 24 two-input cells against about
       25 needed, and column 1 lies up to 670 um from the AHB registers.
     - With the previous-lock form the set term is one gate. Column 2 is
       the named reserve, and the spares are mapped on the netlist before
       the RTL is patched. The mapping needed 25 two-input cells, six per
       channel and the shared read select, so one NOR of column 2 is used.
     - The change's run record lists every spare used with its new wire
       lengths, and the slack of every new path (all positive, the least
       +0.298 ns of hold at the fast corner). ``make eco1-spares`` passes
       on the release 1.3.1 layout, with 43 complete clusters and the
       farthest row point 887.0 um from one.
   * - E5
     - major
     - A dip of lock shorter than one status handshake is missed. Snapshots
       come every 109 to 164 ns, so a dip of 8 ``eq_clk`` cycles is missed
       at 47 to 64% of phases. Recording every dip would need a sticky bit
       on ``eq_clk`` carried in the snapshot, which the spare cells cannot
       provide.
     - The interface states that a loss is sure to be recorded only when
       lock stays low for at least 164 ns (23 ``eq_clk`` cycles), and that
       a shorter dip can be missed (*MUTARE-DFE interface*, section Loss of
       lock).
     - The directed test ``loss`` holds lock low for 23 ``eq_clk`` cycles
       at several phases of the handshake and finds ``LOSS`` set each time.
       It holds the dip at each of the 23 phases after the handshake's
       acknowledge and passed on the patched RTL and on the release 1.3.1
       netlist; 21-cycle dips missed one phase. The dips force the lock
       bits of the status snapshot, since no port sequence holds lock low
       for an exact number of cycles.

Review of the release 1.4 plan
------------------------------

The plan for release 1.4, a grade of the same block with ``eq_clk`` at
150 MHz (6.666 ns) signed off on one layout together with the 137.5 MHz
grade, was read against the requirements and the project as built
(releases 1.2 and 1.3) before the work began. The rates of the plan were
recomputed and found right (34.54 Msym/s at 6.666 ns against the goal of
34.5, 34.47 with one more gap cycle, 103.1 samples in a rotation). Each
finding below has a failing case, and the plan was corrected for each.
Release 1.4 is not released yet. The last column says what has been run
on the work so far and what is left, and the results belong in the
release's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - major
     - The floorplan check in CI fails when the synthesized cells and the
       SRAMs fill more than 53.5% of the frozen core (3,049,564 um2, SRAMs
       577,600 um2), so synthesis may hold at most 1,053,917 um2 of cells.
       Release 1.2 synthesizes to 1,047,572 um2 (53.29%), about 6,300 um2
       or 380 cells below that bar. The plan allowed 65,655 logic cells
       (about 52,000 um2 more, near 55.0%), moved synthesis to 6.666 ns,
       which upsizes, and added registers (the loss-of-lock flags about
       700 um2, a split of the FF output path and per-segment selects,
       3,000 to 5,000 um2 together).
     - The goal is a synthesized cell area of at most 1,053,900 um2.
       Synthesis stays area-driven, each new register is costed against the
       room (specification, sections Floorplan and Cell count), and timing at
       6.666 ns is closed in layout, whose added cells the check does not
       count.
     - The floorplan check in CI (``make check-floorplan``) on every
       landing, and the synthesized cell area in the run record against
       release 1.2's 1,047,572 um2 and the bar of 1,053,900 um2. On the
       work so far: 1,046,231 um2 with the loss-of-lock flags and the
       registered chain selects, the floorplan check passing at 53.25%
       (run record First placement at 150 MHz, and CI at 8529b6b).
   * - F2
     - major
     - The status copy is refreshed every 4 to 6 ``eq_clk`` and 4 to 6
       ``hclk`` cycles, 106.7 to 160.0 ns at 6.666 ns, so the shortest loss
       that is sure to be recorded is 25 cycles (160 ns), not release 1.3's
       23. A dip of 23 cycles lasts 153.3 ns, and release 1.3's sweep
       already missed a dip of 21 cycles (152.7 ns) at one phase. The
       directed test fixed its clock period at 7.27 ns, so it would never
       run at 150 MHz.
     - The interface states the bound of each grade, 164 ns or 23 cycles at
       137.5 MHz and 160 ns or 25 cycles at 150 MHz (*MUTARE-DFE
       interface*, section Loss of lock), and the directed tests take the
       clock period.
     - The flags' sweep at every phase of the status handshake, with dips
       of 23 cycles at 7.27 ns and of 25 cycles at 6.666 ns, on the RTL and
       on the routed netlist. Run on the RTL and on the placed netlist at
       both periods (``make directed``), passing; not yet on a routed
       netlist. At 6.666 ns the testbench's handshake is phase-locked to
       ``hclk`` (three ``eq_clk`` cycles last 19.998 ns) and takes a
       snapshot every 120 ns, so the sweep passes with dips down to 18
       cycles and does not show that 25 is the shortest safe length
       (tests/directed/README.rst).
   * - F3
     - minor
     - Sign-off's power analysis reads the SRAMs at 0.35 mW where counting
       their clock edges gives 3.01 mW. A goal of 54.6 mW on sign-off's
       reading could be met while the block draws the edge-counted
       50.80 mW x 150.02 / 137.5 = 55.42 mW or more.
     - The goal is on the edge-counted figure, at most 57.6 mW (about 4%
       above 55.42 mW), with sign-off's reading bounded beside it at
       54.6 mW (48.13 mW scaled to 52.51 mW, plus 4%).
     - ``make power-budget`` on the release 1.4 sign-off run at 150 MHz.
       Not run yet. A whole sign-off run at 150 MHz on the first routed
       layout read 49.19 mW in sign-off's reading (run record First layout
       at 150 MHz).

Two points of the same reading needed no fix of the plan and were added to
it. A register that splits the FF output path delays the centre by one
cycle, which takes the FF error queue's only spare cycle and moves turn
control's in-flight window and the swap gap's margins, so the
specification derives those again before such a register is added
(specification, section Timing at 150 MHz). The release of ``eq_rst_n``
loses the same 0.604 ns as every ``eq_clk`` path and cannot take a
register, because a transfer in the first cycle after a reset is accepted,
so the reset nets are built as planned trees.
