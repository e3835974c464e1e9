Runs
====

Each row is one run of the flow at the slow corner (1.08 V, 125 C, 5% OCV)
with the RTL and flow of the commits named. Slacks are in ns against the
functional SDC. Up to placement the clocks are ideal and parasitics are
estimated from placement; after the clock tree the clocks are propagated, and
the stage named gives the parasitics. Hold is the worst of both corners, and
is not repaired before the clock tree. Overflow is that of global placement
up to placement, and of global routing after it. The sign-off rows give the
command's own extraction and timing. The record of each run that decided
something follows the table.

=========================  ================  =========  =======  =======  =====  ========  ===  =================
run                        commits (flow,    stage      WNS      TNS      hold   overflow  DRC  area (um2)
                           RTL)
=========================  ================  =========  =======  =======  =====  ========  ===  =================
first synthesis            5f749f8, a54e1ba  synthesis  --       --       --     --        --   1,043,557 in cells
                                                                                                at FF_TAPS 12
first placement            5f749f8, a54e1ba  placement  -3.075   -73.23   -0.47  0.0985    --   1,852,007 (61%)
centre region (discarded)  5f749f8 with a    placement  -4.539   -627.85  -0.59  0.0964    --   --
                           region, a54e1ba
placement                  a89539e, e96b6c7  placement  -1.388   -419.25  -0.54  0.0988    --   1,833,386 (60%)
placement, timing repair   a89539e, e96b6c7  placement  -0.018   -0.18    +0.10  0.0988    --   1,840,725 (60%)
reset trees in the flow    b1815e3, e96b6c7  placement  +0.37    0.00     --     --        --   1,848,384 (61%)
scan chains                252fe68, e96b6c7  placement  +0.42    0.00     --     --        --   1,861,974 (61%)
tree, distance 200 um      c4038f3 with      CTS        -0.51    -215.75  +0.10  --        --   1,882,926 (62%)
                           200 um, 757012b
tree, skew bound           c4038f3, 757012b  CTS        +0.14    0.00     +0.10  --        --   1,882,926 (62%)
stock layer adjustments    c4038f3 with      route      --       --       --     247       0    1,900,927 (62%)
                           0.65, 0.5, 0.15,
                           757012b
final flow                 2120af2,          route      +0.45    0.00     +0.10  0         0    1,903,616 (62%)
                           757012b
sign-off, whole run        2120af2,          sign-off   +0.327   0.00     0.039  --        0    1,326,016 cells
                           757012b
sign-off, second whole     2120af2,          sign-off   +0.327   0.00     0.039  --        0    1,326,016 cells
run: SIGNOFF PASS          757012b, bench
                           7ead447
make signoff, clean        2120af2,          sign-off   +0.327   0.00     0.039  --        0    1,326,016 cells
checkout: SIGNOFF PASS     757012b, at
                           c68f811
restart of a disabled      2120af2,          route      +0.54    0.00     +0.06  0         0    1,909,180 (63%)
channel                    8b504db
make signoff, clean        2120af2,          sign-off   +0.263   0.00     0.065  --        0    1,331,579 cells
checkout: record failed    8b504db, at
                           1e4b625
sign-off, whole run with   2120af2,          sign-off   +0.263   0.00     0.065  --        0    1,331,579 cells
record: SIGNOFF PASS       8b504db, at
                           270873a
sign-off, record           2120af2,          sign-off   +0.263   0.00     0.065  --        0    1,331,579 cells
compared: SIGNOFF PASS     8b504db, at
                           3d50e6a
scan enable without its    2120af2 less the  route      +0.71    0.00     -0.02  0         0    1,910,530 (63%)
exception (discarded)      exception,
                           8b504db
drc with the extra rules   2120af2,          sign-off   --       --       --     --        --   time-out after
                           8b504db                                                              180 minutes
scan enable free, nominal  32b6fab,          sign-off   +0.592   0.00     0.063  --        0    electrical: 1 pin
wires (discarded)          8b504db                                                              over (308.5 fF)
capacitance margin 10%     32b6fab with      route      +0.19    0.00     -0.02  0         0    1,897,354 (62%)
(discarded)                margin, 8b504db
the same, in sign-off      as above          sign-off   +0.119   --       0.031  --        --   electrical: 1 pin
                                                                                                over (66.0 fF)
margin and repair after    32b6fab with      route      +0.19    0.00     -0.04  0         0    1,897,423 (62%)
global route (discarded)   both, 8b504db
the same, in sign-off      as above          sign-off   +0.123   --       -.002  --        --   electrical: 1 pin
                                                                                                over (67.9 fF)
wires at the corners'      733f1c4,          route      +0.53    0.00     +0.07  0         0    1,910,879 (63%)
capacitance                8b504db
the same, in sign-off      as above          sign-off   +0.436   --       0.060  --        --   electrical pass
sign-off, whole run with   733f1c4,          sign-off   +0.436   0.00     0.060  --        0    1,333,279 cells
record: crossings failed   8b504db, at
                           afda039
make signoff, clean        733f1c4,          sign-off   +0.436   0.00     0.060  --        0    1,333,279 cells
checkout: SIGNOFF PASS     8b504db, at
                           3c93552
release run of release     733f1c4,          sign-off   +0.436   0.00     0.060  --        0    1,333,279 cells
1.0: SIGNOFF PASS          8b504db, at
                           3c93552
drc with the extra rules,  733f1c4,          sign-off   --       --       --     --        0    862 rules,
patience 4: pass           8b504db                                                              128 minutes
LEF vias, decap before     4ca9de0,          sign-off   +0.587   --       0.090  --        0    electrical pass
routing                    8b504db
input buffers at pins,     94fda85 with the  sign-off   +0.625   --       0.065  --        --   electrical pass
tree ports too             tree ports,
(discarded)                8b504db
input buffers at pins      94fda85 less the  sign-off   +0.161   --       0.059  --        --   electrical pass
(discarded)                margin, 8b504db
setup margin 0.2 ns        94fda85, 8b504db  sign-off   +0.422   --       0.084  --        --   electrical pass
clock pin buffers          f56e1c5, 8b504db  sign-off   +0.356   --       0.065  --        0    electrical pass
sign-off, whole run with   f56e1c5,          sign-off   +0.356   0.00     0.065  --        0    1,354,684 cells
record: SIGNOFF PASS       8b504db, at
                           f56e1c5
make signoff, clean        f56e1c5,          sign-off   +0.356   0.00     0.065  --        0    1,354,684 cells
checkout: SIGNOFF PASS     8b504db, at
                           ca1d5d0
release run of release     f56e1c5,          sign-off   +0.356   0.00     0.065  --        0    1,354,684 cells
1.0.1: SIGNOFF PASS        8b504db, at
                           ca1d5d0
drc with the extra rules,  f56e1c5,          sign-off   --       --       --     --        0    112 minutes
patience 4: pass           8b504db
anchors at points (a1)     dd355a9 method    sign-off   +0.358   --       0.077  --        --   electrical pass;
                           as planned,                                                          order not met
                           8b504db
every register in its      as above, bands   sign-off   +0.099   --       0.072  --        --   electrical pass;
band (a2, discarded)                                                                            6.25 m of wire
AHB band, errors free      as above          sign-off   -0.397   --       0.086  --        --   electrical pass
(a4, discarded)
three centre bands, last   as above          sign-off   +0.451   --       0.085  --        --   electrical pass;
placement from there (a5)                                                                       hold reach 2.28 mm
estimates from the kit's   as above          sign-off   +0.692   --       0.047  --        --   electrical pass;
rules, margin 0.17 (b1)                                                                         hold reach 2.33 mm
points held through the    dd355a9,          sign-off   +0.527   --       0.075  --        --   electrical: 7
last placement (b2)        8b504db                                                              unbuffered ports
scan port buffers (r13)    1a699fc,          sign-off   +0.658   --       -.062  --        --   electrical pass;
                           8b504db                                                              hold missed
crossings' hold            56f73e0,          sign-off   +0.578   --       0.073  --        --   electrical pass
uncertainty (r14)          8b504db
pins at release 1.0.1      0d0d9f7,          sign-off   +0.438   --       0.087  --        --   electrical pass
places (r15)               8b504db
sign-off, whole run with   0d0d9f7,          sign-off   +0.438   0.00     0.087  --        0    1,321,447 cells
record: SIGNOFF PASS       8b504db, at
                           21d3b3c
make signoff, clean        0d0d9f7,          sign-off   +0.438   0.00     0.087  --        0    1,321,447 cells
checkout: SIGNOFF PASS     8b504db, at
                           e002fdd
release run of release     0d0d9f7,          sign-off   +0.438   0.00     0.087  --        0    1,321,447 cells
1.1: SIGNOFF PASS          8b504db, at
                           e002fdd
drc with the extra rules,  0d0d9f7,          sign-off   --       --       --     --        0    117 minutes
patience 4: pass           8b504db
power budget of release    0d0d9f7,          sign-off   +0.438   0.00     0.087  --        0    59.74 mW on the
1.1 (measure only)         8b504db, at                                                          workload, goal
                           e002fdd                                                              53.8 mW
fast corner estimated      c1ef467 on the    estimate   +0.417   --       0.091  --        --   no new layout;
alone (crossing trace)     0d0d9f7 layout,                                                      crossings within
                           8b504db                                                              0.046 ns
spare cells, 52 clusters   08d1d42,          sign-off   +0.534   --       0.070  --        0    1,333,067 cells;
                           8b504db                                                              lvs, drc pass
segmented chain on the     de2b272 (flow of  estimate   +0.297   --       0.100  --        --   78,763 cells, 1,149
1.1 flow (w12)             8be60a7)                                                             hold cells
placement's buffers not    de2b272, GPL      layout     --       --       --     --        --   80,296 cells; not
kept (keep0)               KEEP_OVERFLOW                                                        kept
                           0
hold repair at the fast    ea07c5b on        sign-off   +0.701   --       0.087  --        --   78,943 cells, 855
corner's estimate          de2b272                                                              hold cells
(holdfast)
first layout of release    b31c8cf,          sign-off   +0.253   0.00     0.066  --        0    48.40 mW; 42 pins
1.2, whole run with        503f553, at                                                          off their 1.1
record: SIGNOFF PASS       50e89d7                                                              places, discarded
release 1.2, whole run     b18f667,          sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells; 
with record: SIGNOFF PASS  503f553, at                                                          48.13 mW
                           0f5f81d
make signoff, clean        b18f667,          sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
checkout: SIGNOFF PASS     503f553, at                                                          48.13 mW
                           737a4a3
release run of release     b18f667,          sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
1.2: SIGNOFF PASS          503f553, at                                                          48.13 mW
                           737a4a3
1.3, first layout, whole   17fe4b3, views    sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
run with record: SIGNOFF   of eb1044c,                                                          48.18 mW; views'
PASS                       record 73cfcd4                                                       check failed
make signoff, clean,       d4a3b93           sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
mutare_dfe: SIGNOFF PASS                                                                        48.13 mW
make signoff, clean,       d4a3b93           sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
mutare_dfe_eco1: FAIL,                                                                          48.18 mW; 3 cells
goal cells removed                                                                              counted removed
release runs of release    73cfcd4 (1.2),    sign-off   +0.434   0.00     0.085  --        0    as above
1.3: mutare_dfe PASS,      d4a3b93 (1.3)
mutare_dfe_eco1 FAIL
make signoff, clean,       63f95dd           sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
1.3.1, mutare_dfe:                                                                              48.13 mW
SIGNOFF PASS
make signoff, clean,       63f95dd           sign-off   +0.434   0.00     0.085  --        0    1,328,213 cells;
1.3.1, mutare_dfe_eco1:                                                                         48.18 mW; 0 cells
SIGNOFF PASS                                                                                    removed
release runs of release    63f95dd           sign-off   +0.434   0.00     0.085  --        0    as above
1.3.1: PASS on both
first placement at 150     5abbd8b,          placement  -0.099   -0.10    --     0.0991    --   1,879,660 (62%)
MHz, spare flops in the    bf8c0e7
chains
the same, clock tree and   5abbd8b,          CTS        -0.226   -1.51    0.085  --        --   1,929,449 (63%)
its repair                 bf8c0e7
chain select registered,   5abbd8b,          placement  +0.233   0.00     --     0.0987    --   1,885,312 (62%)
one step ahead             1f7ee9e
the same, clock tree and   5abbd8b,          CTS        +0.197   0.00     0.095  --        --   1,907,413 (63%)
its repair                 1f7ee9e
first routed layout at     5abbd8b,          route      +0.292   0.00     0.096  0         0    1,925,886 (63%)
150 MHz, estimate          1f7ee9e
the same, sign-off timing  5abbd8b,          sign-off   +0.254   0.00     0.075  --        --   1,348,286 cells;
at 150 MHz (--only)        1f7ee9e                                                              estimate-check
                                                                                                fails
the same, sign-off timing  5abbd8b,          sign-off   +0.858   0.00     0.075  --        --   1,348,286 cells
at 137.5 MHz (--only)      1f7ee9e
layout with the three RTL  5abbd8b,          route      +0.366   0.00     0.093  0         0    1,931,080 (63%)
mends, estimate            e7221f9
the same, whole sign-off   5abbd8b,          sign-off   +0.143   0.00     0.070  --        0    1,353,483 cells;
at 150 MHz with --record:  e7221f9                                                              49.60 mW
SIGNOFF PASS
the same, whole sign-off   5abbd8b,          sign-off   +0.747   0.00     0.070  --        0    1,353,483 cells;
at 137.5 MHz, --record:    e7221f9                                                              48.83 mW
SIGNOFF PASS
make signoff, clean, both  5abbd8b,          sign-off   +0.143   0.00     0.070  --        0    1,353,483 cells;
grades: SIGNOFF PASS;      e7221f9 (clone               +0.747                                  record 19 of 19
--release PASS on both     of a99a205)
hresetn mend, sign-off     5abbd8b,          sign-off   -0.206   -0.21    0.081  --        --   1,355,195 cells;
timing at 150 MHz          42ab6c8                                                              recovery -0.034
(--only)
the same, at 137.5 MHz     5abbd8b,          sign-off   +0.398   0.00     0.081  --        --   1,355,195 cells
(--only)                   42ab6c8
reset tree stage, sign-    d04494b,          sign-off   +0.140   0.00     0.081  --        --   1,355,195 cells;
off timing at 150 MHz      42ab6c8                                                              recovery +0.307
(--only)
the same, whole sign-off   d04494b,          sign-off   +0.140   0.00     0.081  --        0    1,355,195 cells;
at 150 MHz with --record:  42ab6c8                                                              49.47 mW
SIGNOFF PASS
the same, whole sign-off   d04494b,          sign-off   +0.744   0.00     0.081  --        0    1,355,195 cells;
at 137.5 MHz, --record:    42ab6c8                                                              48.67 mW
SIGNOFF PASS
make signoff, clean, both  d04494b,          sign-off   +0.140   0.00     0.081  --        0    1,355,195 cells;
grades: SIGNOFF PASS;      42ab6c8 (clone               +0.744                                  record 19 of 19
--release PASS on both     of f4700f3)
drc with the extra rules   d04494b,          sign-off   --       --       --     --        0    all parts 0 errors
(--only drc)               42ab6c8
=========================  ================  =========  =======  =======  =====  ========  ===  =================

Records
-------

* `First synthesis <first_synthesis.rst>`_: cell counts at 12, 16 and 20
  feedforward taps.
* `First placement <first_placement.rst>`_: the outline, the placement and
  the worst paths by unit, the discarded placement guide, and timing repair
  right after placement.
* `Timing repair after placement <placement_repair.rst>`_: the reset net's
  spine of buffers, and trees built by place ahead of repair.
* `Scan chains <scan_chains.rst>`_: six chains stitched by place, the lockup
  latch, the scan enable's tree, and the capture check against the synthesis
  netlist.
* `Clock tree <clock_tree.rst>`_: buffer distance and skew bound, and the two
  misses that came with the tree.
* `Clock tree power <clock_tree_power.rst>`_: release 1.1's tree by level
  with its power above and below the gates, smaller leaf buffers and gates
  moved among their registers, and tie cells shared by place.
* `Routing <routing.rst>`_: layer adjustments against global routing
  overflow, and the routed results.
* `Sign-off <signoff.rst>`_: what the sign-off command found on the routed
  block, the runs from a clean checkout, the runs after the restart of a
  disabled channel, the mutant survivors, the DRC runs with the extra rules,
  the closing runs of releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.3.1, release
  1.2 run again on a replaced machine, and what is open.
* `Scan enable and test mode timing <scan_enable_exception.rst>`_: the
  shift mode timing ``scan_en`` at the tester clock, the flow without its
  four-cycle paths, and the pin over its capacitance limit that this
  uncovered, traced to the flow's wire estimates.
* `Floorplan evidence <floorplan_evidence.rst>`_: where the placer put the
  units, the risky nets' wire and slack, and why no placement guide was
  tried.
* `Hand-off views <views.rst>`_: the LEF, Liberty, SPEF, constraints and
  netlists that ``make views`` writes, how they follow sign-off's extraction
  and timing, their checks (every model arc against a flat timing), and what
  they leave out.
* `Flow estimates and sign-off <flow_estimates.rst>`_: the flow's wire
  estimates with the technology LEF's via resistances, against sign-off's
  slack on the same layouts at both corners.
* `Estimate against sign-off <estimate_spread.rst>`_: the global-route
  estimate and sign-off path by path on five layouts, the estimate report's
  first-group slack, the wire values that read clock trunks and short nets
  heavy and coupled nets light, the forecast from the kit's rules that
  replaced them, and the margins that the remaining spread needs.
* `Decoupling capacitance <decap.rst>`_: decap cells after routing checked
  against the release rules and the kit's Metal1 table, decap placed ahead
  of the router, and the capacitance between the supplies.
* `Pin buffers and the release 1.0.1 layout <pin_buffers.rst>`_: input and
  clock pin buffers beside their pins, the setup margin of repair, and the
  layouts that led to release 1.0.1.
* `Data-flow placement <dataflow_placement.rst>`_: the units' bands from
  their synthesized area, registers as anchors instead of regions, the
  layouts from the method as planned to the release 1.1 layout, and the
  goals against the baseline.
* `Baseline of release 1.0.1 <placement_baseline.rst>`_: the units' places,
  the risky groups' wire, buffers, reach and slack, the decision outputs'
  registers and their distance to the pins, the groups' switched
  capacitance and the block's power by unit and kind, as measured for the
  placement of release 1.1.
* `Power budget of release 1.1 <power_budget.rst>`_: registers by clock
  gate with the cycles in which they are clocked and change, the
  free-running registers, SRAM port energy in active and idle cycles, the
  clock tree above and below the gates, the cells added in layout by cause,
  the candidates' writes in every mode from the RTL, and where the 10% of
  release 1.2 is to come from.
* `Power and area of release 1.2 <release_1_2.rst>`_: the RTL changes with
  their power, power by kind and unit against release 1.1 and the budget,
  the SRAM clocks counted edge by edge, the clock tree, the cells added in
  layout with the three attempts at their causes, and the hold cells.
* `Clock crossings, long nets, hot spot and hold cells <crossing_trace.rst>`_:
  the fast corner's clock trees in the estimate against sign-off at the
  crossings, the estimate of each corner in a session of its own, the long
  nets that the estimate reads heavy, the densest routing tiles, and what
  the hold cells of release 1.1 hold.
* `Spare cells <spare_cells.rst>`_: 52 clusters of spare cells fixed before
  global placement, their checks, and the layout against release 1.1 in
  sign-off's timing, LVS and DRC.
* `Metal-only change with a spare cell, a trial <eco_trial.rst>`_: one spare
  buffer wired into one net of the release layout by a scripted stage on
  the routed database, and the sign-off command's frozen, equivalence, DRC,
  LVS, routing and timing checks on the changed layout.
* `Loss-of-lock flags of release 1.3, a metal-only change
  <release_1_3.rst>`_: the nets found on release 1.2's routed netlist, the
  47 spare cells wired with every net they take, the clocks and resets of
  the new flops, the wires before and after, the stage and its guard seen
  to fail, the rerouted nets with their causes, the slack of every new path
  and the sign-off runs of ``mutare_dfe_eco1``.
* `First placement at 150 MHz <first_placement_150.rst>`_: release 1.2's RTL
  with the loss-of-lock flags placed at 6.666 ns, the spare flops in the
  chains and their clock gate, the slack of the path classes at risk and the
  worst path of each, and the record chain's select registered one step
  ahead, with its area and the classes before and after.
* `Layout with the reset crossing, lock bit and assertion mends
  <layout_150_mends.rst>`_: the layout of the three RTL mends with the flow
  unchanged, its figures against the first 150 MHz layout, the recovery of
  the new reset flop as the worst figure at 6.666 ns, the whole sign-off runs
  with --record at both grades and the mutant survivors.
* `Address map test <address_map.rst>`_: a register decode without
  ``haddr[11]`` that passed every test of CI, the directed test that reads
  and writes every word address against the register table, and its runs.
* `Status accesses after a release of hresetn, and the reset tree repair
  <hresetn_release.rst>`_: the synchronizer that ``hresetn`` set to
  "running", its mend, the directed test before and after, the layout that
  missed at 6.666 ns on a detour of the equalizer reset tree, the metal-only
  stage that takes it off, and the sign-off runs of the result.
* `First layout at 150 MHz <layout_150.rst>`_: the routed layout of release
  1.4's branch, its overflow, cells added in layout and hold cells by cause
  against release 1.2, sign-off's timing at both grades with the slack of
  every class, and the flow's setup estimate against sign-off on the worst
  200 ends at placement, after the tree and after routing.
* `Lock bit after a change of lock_threshold <lock_threshold.rst>`_: the
  lock bit that a take of a new threshold left behind on a channel that
  issues nothing, the per-channel comparison that mends it, the directed
  test before and after at both periods and at 12 and 20 taps, and the area
  and slack of the change in synthesis.
* `Equalizer reset crossing into hclk <eq_reset_crossing.rst>`_: the fall
  of ``eq_rst_n`` passed to ``hclk`` through a synchronizer, the netlist
  check of the crossing before and after, sign-off's crossings check, and
  the status accesses at each of the first eight edges after the fall and
  the rise at both periods.
* `Turn control assertions across a reset or memory test
  <turn_assertions.rst>`_: why ``gap_after_full_turn`` failed after a reset
  or memory test late in a turn, the properties examined and the two mended,
  the directed test before and after at both periods, and the mutated copies
  that each mended property failed on.
