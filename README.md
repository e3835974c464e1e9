# MUTARE-DFE

MUTARE-DFE is the adaptive QAM equalizer of a four-channel DVB-C cable receiver, hardened in IHP SG13G2 at 137.5 MHz as one flat block with six two-port SRAMs. A single transpose-form decision-feedback equalizer (12 feedforward and 24 feedback complex taps per channel) serves the four channels in turns of 128 symbols, with constant-modulus acquisition, a carrier derotator and a 16- to 256-QAM slicer. It is configured through an AHB-Lite slave and hands its decisions to the FEC on a valid/ready stream.

![Routed layout of mutare_dfe on main (the 150 MHz layout with four RTL mends and the metal-only repair of its reset tree, flow d04494b, RTL 42ab6c8): signal wire density over the band, the four sample SRAMs on the north edge, the two context SRAMs on the south edge, pins by interface on each edge, and the south-west corner enlarged](doc/layout.png)

## Targets and results

The RTL was frozen at 757012b with the sizing parameter at 12 feedforward taps, changed at 8b504db for a design review finding (a disabled channel now restarts from the reset record, R13), and changed for release 1.2 to recover power: the record chain shifts in eight segments, and the groups that were clocked without writes have clock gates (merged at 503f553). The outline, the pins, the SRAMs and every result on the workload are unchanged. The layout of release 1.2 is that of flow b18f667 on that RTL. Release 1.3 is a metal-only change of that layout, which adds sticky loss-of-lock flags in `STATUS[15:12]` on 47 of its spare cells, and release 1.3.1 signs that change off; both build from their own commits (Releases). Main holds the work toward release 1.4, a 150 MHz grade with the flags in its RTL, which is not released; its layout, which also carries four RTL mends (the equalizer reset's crossing into the AHB side, the STATUS lock bit, two assertions and the status accesses after a release of `hresetn`) and a metal-only repair of its reset tree, passes the whole sign-off command at both grades (section Release 1.4, in progress). Every figure below comes from the whole sign-off run of release 1.2 with `--record` on its layout, committed at 737a4a3, unless the row names another source; the release 1.3.1 figures come from the whole run of `mutare_dfe_eco1` with `--record` committed at 73cfcd4, whose layout release 1.3.1 builds again byte for byte, and from the clean `make signoff` of 63f95dd. The runs behind every figure are recorded in runs/.

| target | limit | measured |
|---|---|---|
| workload, four 256-QAM channels at 6.952 Msym/s, 2,500 symbols each | every channel locked, no overflow, decisions equal to the model | met on the RTL and on the synthesized and routed netlists |
| sustained throughput, every buffer backlogged | at least 31.6 Msym/s | 31.667 Msym/s |
| eq_clk at the slow corner (1.08 V, 125 C, 5% OCV), extracted | 137.5 MHz (7.27 ns), setup 0.22 ns uncertainty | setup slack +0.434 ns (an SRAM read into sample buffer 3's pin register) |
| hclk | 50 MHz (20 ns) | met in the same run |
| hold, slow and fast corners, both modes | no violation, 0.05 ns uncertainty | +0.085 ns worst (fast corner); 895 hold buffers and delay cells in the routed DEF |
| scan shift and capture | 25 MHz, six chains | six chains of 1,824 or 1,825 flops, setup +18.30 ns and hold +0.085 ns with `scan_en` timed as a tester input; the shift and capture simulations pass on the routed netlist in `make signoff` |
| static IR drop | 3% per rail | 0.043% (VDD), 0.038% (VSS) |
| DRC and LVS | clean, no waiver | clean with the release rule set, decap and spare cells included; SRAMs as the kit's black boxes; the kit's extra rules clean in a DRC-only run on the same layout (2026-12-21); density not run |
| power on the workload | not specified | 48.13 mW at the typical corner in sign-off's reading, 50.80 mW with the SRAM clock edges counted one by one (see Open) |
| decoupling | not specified | 86,397 decap cells in the free row space, about 2,806 pF between VDD and VSS at the per-cell values of `make supply-capacitance` |
| testbench, coverage and mutants | bench passes, 90% of lines and branches, mutant bars | 12 of 12 runs; 99.8% of lines, 98.9% of branches; 27 of 30 and 16 of 20 mutants caught |
| outline | 4:1 rectangle, 53% utilization at RTL freeze | core 3,492.48 x 873.18 um, die 3,512.64 x 895.86 um (3,146,834 um2, the locked goal); 62.5% once routed |
| logic cells | about 32,000 in the requirements | 62,529 at the first synthesis of the release 1.2 RTL: missed. The specification's planned size was corrected to about 62,000 logic cells with a count by unit from the frozen RTL (Sizes and margins, Cell count), because the requirements' estimate is not reachable without changing the architecture |

The goals of release 1.2, against release 1.1 measured by the same scripts on the same workload (runs/power_budget.rst, runs/release_1_2.rst):

| goal | 1.1 | 1.2 |
|---|---|---|
| power, typical corner, workload, at most 53.8 mW | 59.74 mW | met: 48.13 mW in sign-off, 50.80 mW with the SRAM clock edges counted one by one; sequential 28.94 -> 23.85, clock 12.35 -> 8.91, logic 11.79 -> 11.92, added in layout 2.96 -> 3.05 mW |
| cells added in layout (routed cells less fill, decap, spares and the logic cells of synthesis), at least 20% fewer | 15,205 | missed: 16,340, 7.5% more, after three attempts at the causes (Open) |
| hold cells, no more than 1,363, and at most 1,196 once the crossings' extra uncertainty comes off at its cause; hold at least 0 | 1,363 | met: 895, the extra uncertainty taken off at its cause; hold +0.085 ns, both corners and modes |
| logic cells at the first synthesis, at most 1.5% more | 62,274 | met: 62,529 (+0.41%) |
| setup, slow corner, sign-off, at least 0 | +0.438 ns | met: +0.434 ns |
| spare cells, every point of the cell rows within 250 um | none | met: 52 clusters of nine cells, every row point within 244.0 um |
| die area, outline, pins, SRAMs, locked bench, throughput, decisions on the workload | | unchanged: pins in their release 1.1 places in the LEF, 12 of 12 bench runs, 31.667 Msym/s |

The targets of release 1.3, the change's own against release 1.2, as release 1.3.1 meets them (runs/release_1_3.rst):

| target | 1.2 | 1.3.1 |
|---|---|---|
| SIGNOFF PASS of `mutare_dfe_eco1` and `mutare_dfe` in one clean `make signoff`, and `--release` PASS on both; nothing pending | `mutare_dfe` PASS | met: in one clean `make signoff` of 63f95dd, `mutare_dfe` SIGNOFF PASS (31 checks, record 19 of 19) and `mutare_dfe_eco1` SIGNOFF PASS (32 checks, goals 9 of 9, record 19 of 19); `--release` PASS on both; signoff/pending removed |
| frozen: cells added, removed, moved and resized 0; no net of release 1.2 removed; base layers, pins, pin order, outline and the layers outside Metal1 to Metal5 and Via1 to Via4 unchanged; every rerouted net named with its cause | | met: 0 added, 0 removed, 0 moved, 0 resized; base layers, pins, pin order, outline, contacts and the TopMetal layers unchanged; the stage removes no net; 89 nets differ from release 1.2's, the 47 new ones, 35 whose pins changed (18 of the map, 17 tie nets, three of them left with their tie cell alone) and 7 that the router moved beside the new wires, each named in the run record |
| setup and hold at least 0 at both corners in both modes, `eq_clk` setup at least +0.384 ns, `haddr` to `hrdata` within the 10 ns input budget | +0.434 ns, +0.085 ns | met: +0.434 ns and +0.085 ns; `haddr` into `hrdata[15]` +2.861 ns inside its budget (release 1.2: +4.608 ns) |
| locked bench 12 of 12 and the directed test of the flags, on the patched RTL and the wired routed netlist; decisions and 31.667 Msym/s unchanged | 12 of 12 | met: 12 of 12 on the patched RTL and, in the sign-off command's gate-level runs, on the wired netlist; the `loss` test and the four earlier directed tests on both; 31.667 Msym/s |
| power on the workload in sign-off's reading at most 48.33 mW, with the edge-counted figure beside it | 48.13 mW (50.80 mW) | met: 48.18 mW in sign-off's reading, 50.84 mW with the SRAM clock edges counted one by one; the 47 spare cells in use take 0.037 mW |
| six chains unchanged in length and order, the new flops listed as unscanned | | met: six chains of 1,824 or 1,825 flops as stitched for release 1.2; the eight spare flops listed in the scan and capture checks |
| LEF pin shapes equal to release 1.2's, changed antenna figures listed, models within the views' check | | met: all 360 pins equal, no antenna figure changed; models rebuilt and within the check; SPEF nets equal to the DEF's by name but for the three tie nets without a load |
| spares used named with each new wire's length, the remaining ones with the farthest row point from a complete cluster | | 47 cells of 9 clusters (doc/integration.rst, Spare cells); 43 complete clusters, the farthest row point 887.0 um from one |

The locked limits also hold signoff/mutare_dfe_150.limits.toml, the limits of the 150 MHz grade, which signoff/mutare_dfe_150.toml includes from release 1.4 on.

## Releases

A release is named by commits. The design commit holds the RTL, flow, constraints, testbench and committed views that build the layout, and the sign-off commit is the one whose clean checkout ran `make signoff`, after which `signoff run signoff/mutare_dfe.toml --release` ran on the same build. Later commits up to the next release change only documents, run records, the pictures and their legend. The tags v1.0, v1.0.1 and v1.1 mark the last commit of each release in the repository where they were made, and a clone may not carry them.

| release | design | sign-off runs | verdicts |
|---|---|---|---|
| 1.0 | 3c93552 (RTL 8b504db, flow 733f1c4) | 3c93552, documents up to 1da249f | make signoff: SIGNOFF PASS, 30 checks, record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |
| 1.0.1 | f56e1c5 (RTL 8b504db, flow f56e1c5), views at f5eecca, record at ca1d5d0 | ca1d5d0 | make signoff: SIGNOFF PASS, 31 checks (lock included), record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |
| 1.1 | 0d0d9f7 (RTL 8b504db, flow 0d0d9f7), views at 21d3b3c, record at e002fdd | e002fdd | make signoff: SIGNOFF PASS, 31 checks (lock included), record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |
| 1.2 | b18f667 (RTL 503f553, flow b18f667), views at 0f5f81d, record at 737a4a3 | 737a4a3 | make signoff: SIGNOFF PASS, 31 checks (lock included), record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |
| 1.3 | d4a3b93 (release 1.2's design with eco/ applied by make: the RTL patch, the wiring map and its stage), views at d4a3b93, record at 73cfcd4 (first layout of the change) | d4a3b93 | not signed off: make signoff: `mutare_dfe` SIGNOFF PASS, 31 checks, own and views checks passed; `mutare_dfe_eco1` SIGNOFF FAIL on one goal (cells removed 3), own, views and directed checks passed; --release: `mutare_dfe` PASS (clean build of 73cfcd4), `mutare_dfe_eco1` FAIL on the same goal |
| 1.3.1 | 63f95dd (release 1.2's design with eco/ applied by make; the stage keeps the tie nets and the views' check compares nets by name), views at 9b26910, record at 73cfcd4 (the same layout) | 63f95dd, documents 3aed9fc and a644245 | make signoff: `mutare_dfe` SIGNOFF PASS, 31 checks, and `mutare_dfe_eco1` SIGNOFF PASS, 32 checks, own, views and directed checks passed on both; --release: SIGNOFF PASS on both |

Release 1.2 recovers power and area at their causes, with the outline, the pins, the SRAMs and the results kept. The record chain shifts in eight segments, each only in its own window of the chain's cycles, so the staging is clocked in 6.9 of the 556 cycles of a turn against 47.7. The SRAM port clocks, the memory-test read-back, the active configuration, the status copies on `hclk`, the decision FIFO ring, the sample pointers and the AHB configuration registers are clocked only in cycles in which they can load (specification, Clock gating). The clock tree has `sg13g2_buf_2` leaves and its gates among their registers, tie cells are shared by place, hold repair reads the estimate's rules scaled to the fast corner and the clock crossings lost their extra hold uncertainty, and 52 clusters of spare cells stand ready for a metal-only change (doc/integration.rst, Spare cells). The top-level owner receives the GDS, LEF, Liberty models at the slow and fast corners, routed netlists (Verilog for timing, CDL for LVS), SPEF and constraints of `make views`, and the integration notes in doc/integration.rst. The LEF and the two models are also committed in views/.

Release 1.3 adds a sticky loss-of-lock flag per channel, `LOSS` in `STATUS[15:12]` (doc/interface.rst, Loss of lock), as a metal-only change of release 1.2, which stays the frozen design: at the commits of releases 1.3 and 1.3.1, `make` builds release 1.2's routed database from its unchanged RTL, constraints, flow and sign-off configuration, and `make signoff` signs it off before it applies the change. The change is eco/rtl.patch on a copy of the RTL, eco/loss_flags.map, which wires 47 spare cells (8 flops, 25 two-input cells, 8 inverters and 6 buffers of columns 0 and 1 and one NOR of column 2), and the stage eco/wire_spares.tcl, which applies it to release 1.2's routed and filled database with incremental routing and fails on any added, removed, moved or resized cell, unrouted net or router violation. signoff/mutare_dfe_eco1.toml signs the result off against release 1.2's routed DEF of the same build. The hand-off views of the changed layout are committed in eco/views; their LEF equals release 1.2's on every pin.

## Release 1.4, in progress

Release 1.4 is a 150 MHz grade of the block (`eq_clk` at 6.666 ns at the slow corner, every other limit unchanged): one new layout, to be signed off at 150 MHz by signoff/mutare_dfe_150.toml (its locked limits in signoff/mutare_dfe_150.limits.toml) and at 137.5 MHz by signoff/mutare_dfe.toml, with the outline, pins, SRAM sites and function of release 1.3.1. It is not released: main after release 1.3.1 holds its work so far, and release 1.3.1 builds from its own commit (63f95dd). On main:

- The documents of the grade come first: rates at both grades, sizes and margins at 6.666 ns, the shortest loss that is sure to be recorded at each grade, and design review rows F1 to F3 (doc/).
- The loss-of-lock flags are in rtl/ahb_regs.sv, as release 1.3's change had them, and the `loss` test is one of the directed tests, which run at 7.27 ns and at 6.666 ns (`make directed`); its 16 mutants are each found at both periods (`make directed-mutants`). The locked bench passes 12 of 12 at both grades, 31.667 and 34.536 Msym/s.
- The spare clusters' flops are scan flops in the six chains, clocked by a gate of their own that `test_mode` and `bist_en` open.
- The first placement at 6.666 ns of that RTL read one failing class, the record chain's shift select (-0.099 ns, runs/first_placement_150.rst). Its selects are now registers loaded a cycle ahead (11 flops, checked cycle by cycle against the decode they replace), and the class reads +0.728 ns at placement.
- The first routed layout at 150 MHz passed sign-off's timing at both grades (setup +0.254 ns at 6.666 ns, +0.858 ns at 7.27 ns, hold +0.075 ns) and every check of the whole command at 150 MHz but the rebuilt views and the record (runs/layout_150.rst).
- Three RTL defects were then mended, each with a directed test that failed before the mend where a simulation can show it: the fall of `eq_rst_n` now reaches every `hclk` register only through a two-flop synchronizer, so status accesses get ERROR from the fourth `hclk` edge after the fall at the latest and one address phase gets one legal response (`reset_window`, and `make check-reset-crossing` on the synthesized netlist, runs/eq_reset_crossing.rst); a channel's lock bit follows a changed `lock_threshold` from the swap into its own turn whether or not it issues (`lock_threshold`, runs/lock_threshold.rst); and turn control's `swap_length` and `gap_after_full_turn` hold across a reset or memory test late in a turn (`turn_restart`, runs/turn_assertions.rst). The flow was not changed.
- The layout of that RTL (runs/layout_150_mends.rst) passed `make signoff` in a fresh clone of a99a205 and `--release`, SIGNOFF PASS at both grades, with the project's own checks, the views' checks and the directed tests on the routed netlist.
- A fourth defect was then mended: `hresetn` set the synchronizer that carries the equalizer domain's reset state to `hclk` to "running", so status accesses at the first two `hclk` edges after a release of `hresetn` got OKAY while `eq_rst_n` was low. The synchronizer's two flops now have no reset and go on sampling that state while `hresetn` is asserted, so the interface's rules for the fall and rise of `eq_rst_n` hold after a release of `hresetn` as well (`h_release`, which failed before the mend; runs/hresetn_release.rst).
- The layout of that RTL, with the flow unchanged, missed at 6.666 ns on the equalizer reset tree (setup -0.206 ns into a clock gate's enable, recovery -0.034 ns), whose branch to those ends made a detour of about 600 um. A scripted metal-only stage on the routed database (flow/eco_reset_tree.tcl with the moves of flow/eco_reset_tree.map, run by `make layout` before the final stages) moves three pins of the tree onto other nets of the same tree and routes them again, with no cell added, removed, moved or resized and no router violation. The result passes the whole sign-off command at both grades: SIGNOFF PASS for `mutare_dfe_150` and `mutare_dfe`, 30 checks each, in runs with `--record` whose figures are committed at 26390e3, on the views committed at 6a4e31a. Setup +0.140 ns at 6.666 ns (an SRAM read into sample buffer 3's pin register; the reset's worst recovery +0.307 ns) and +0.744 ns at 7.27 ns, hold +0.081 ns, synthesized cell area 1,048,562 um2, 1,355,195 um2 once routed, 34.536 and 31.667 Msym/s, 49.47 and 48.67 mW in sign-off's reading at 150 and 137.5 MHz, static IR drop 0.061% of VDD, coverage 99.82% of lines and 98.91% of branches, mutants 26 of 30 and 17 of 20, the nine directed tests passing on the RTL and on the routed netlist at both periods. `make signoff` in a fresh clone of f4700f3 beside the lock, with an empty build folder, ended with exit 0 in 52 minutes: SIGNOFF PASS for `mutare_dfe` and `mutare_dfe_150`, 31 checks each with the record compared 19 of 19, and the project's own checks, the views' checks, the reset tree stage's guard and the nine directed tests on the routed netlist at both periods passed; its routed DEF, netlists and views are byte for byte those of the working build, and its GDS differs only in the time stamps of its records. `--release` on that build ended in SIGNOFF PASS for both configurations (31 checks each). CI's run in a fresh clone of 7e51fbd exited 0 in 14 minutes, both with the system's `PATH` alone and with this machine's shell `PATH`; the later commits change documents only.
- A register decode that takes `haddr[10:2]` for `haddr[11:2]`, so that each word from 0x800 up answers as the word 0x800 below it, passed every test of CI at 150e5f5. The directed test `address_map` reads every word address from 0x000 to 0xFFC six times and writes each twice, in and out of the equalizer reset, each register also at `haddr[1:0]` 1 to 3, against the register table (6,240 reads and 2,048 writes, 31 of them ERROR). It fails on that decode at both periods and is kept with it as a mutant, which `make directed-mutants` finds with the other 16 at both periods; the RTL, flow and layout are unchanged (runs/address_map.rst). CI's run in a fresh clone of 2fd67e7 exited 0 in 16 minutes, and `make signoff` in a fresh clone of 2fd67e7 beside the lock, with an empty build folder, ended with exit 0: SIGNOFF PASS for `mutare_dfe` and `mutare_dfe_150`, 31 checks each with the record compared 19 of 19 (the figures above), and the project's own checks, the views' checks and the ten directed tests on the routed netlist at both periods passed.

## Sign-off

Sign-off is the installed `signoff` command, configured in signoff/, which the project needs but does not contain. Only a run that ends in SIGNOFF PASS counts as signed off. A miss stands in signoff/pending with its figure until it is fixed; from release 1.3.1 there is none, and the file is removed.

`make signoff` in a clean checkout of 737a4a3 beside the lock ran the command on a build that the same checkout had made from synthesis to GDS and the hand-off views at 0f5f81d, which differs from 737a4a3 only in runs/signoff.csv. The command passed every check that applies, with the record compared against runs/signoff.csv (renewed by a whole run with --record on the same layout) and the committed views against the rebuilt ones, and the project's own checks (scan shift and capture, four-state after reset, the fixed rules, and the views' checks) passed in the same run, in 66 minutes. `signoff run signoff/mutare_dfe.toml --release` on that build then ended in SIGNOFF PASS in 62 minutes. The routed DEF, netlist and views of that build are byte for byte those of the working build. On 2026-12-21, on a replaced machine (Debian 13.6, the same tool versions), a clean `make signoff` of 7c3249f, whose design, views and record are those of 737a4a3, ended in SIGNOFF PASS with 31 checks and the record compared 19 of 19 in 53 minutes, `--release` on that build ended in SIGNOFF PASS in 52 minutes with every figure equal to the record's, and CI's run in a fresh clone exited 0 in 17 minutes. runs/signoff.rst keeps these runs and the earlier ones.

Release 1.3 has two configurations, signoff/mutare_dfe.toml for release 1.2, unchanged, and signoff/mutare_dfe_eco1.toml for the change, which includes its own locked limits (equal to release 1.2's), freezes release 1.2's routed DEF of the same build, and holds the change's goals. `make signoff` in a fresh clone of d4a3b93 with an empty build folder built release 1.2 and ran the command on it (SIGNOFF PASS, 31 checks, record 19 of 19, 51 minutes) with the project's own checks, the views' checks and the directed tests passing, then built the change and ran the command on it: 31 checks passed, the record compared 19 of 19, and the goal of no removed cell failed (SIGNOFF FAIL, about an hour), while the change's own checks (scan shift and capture with the eight new flops listed, four-state, fixed rules, error loop), the views' checks with the LEF pins against release 1.2's, the spare and rerouted-net reports and the five directed tests on the wired netlist passed. `--release` gave SIGNOFF PASS for `mutare_dfe` (31 checks, 65 minutes, on the clean build of 73cfcd4, whose release 1.2 layout is byte for byte the same) and SIGNOFF FAIL for `mutare_dfe_eco1` on the same goal (69 minutes). CI's run in a fresh clone of 58623c8, whose code equals d4a3b93's, exited 0 in 31 minutes.

Release 1.3.1 keeps the three tie nets that the change leaves with their tie cell alone, so no net or cell of release 1.2 is removed, and the views' check compares the nets of the SPEF files with the DEF's by name, accepting the nets that have a driver and no load. `make signoff` in a fresh clone of 63f95dd with an empty build folder ended with exit 0 in 160 minutes: `mutare_dfe` SIGNOFF PASS (31 checks, record 19 of 19) and `mutare_dfe_eco1` SIGNOFF PASS (32 checks, goals 9 of 9 with no cell added, removed, moved or resized, record 19 of 19), with the project's own checks, the views' checks (the faulty SPEF copies failing as they should) and the directed tests passing on both. `--release` on that build ended in SIGNOFF PASS for `mutare_dfe_eco1` (92 minutes) and for `mutare_dfe` (87 minutes, in a second start after the kernel had killed the first for memory), every figure equal to the record's. runs/signoff.rst has the excerpts.

## Open

- Release 1.4 is not released (section Release 1.4, in progress). Main's layout passes `make signoff` and `--release` at both grades, but the views carry the functional constraints of 7.27 ns only, with no SDC of the 150 MHz grade, and the power on the workload at 150 MHz was not counted edge by edge (goal 57.6 mW; sign-off's reading is 49.47 mW against 54.6).
- The worst figure at 6.666 ns is an SRAM read into its pin register (+0.140 ns). The equalizer reset's tree made a detour in this layout that the flow's repair after global routing left standing (its result was taken back as worse in full timing), and the metal-only stage takes off the misses that it caused; its map names instances of this layout, so a change of RTL, flow or thread count stops the stage on a missing instance and needs the tree read again, and the flow's cause is not mended. The recovery of `u_config_sync.eq_running`, the one `hclk` flop that `eq_rst_n` clears, under the one-period bound between the clocks keeps +1.28 ns. The two flops of the synchronizer behind it have no reset, so that `hresetn` leaves them showing the equalizer domain's state; at power-up they hold unknown values until `hclk` has run two edges, and a simulation of a shorter power-up reset gives a status access at the first edge after it an unknown response (in silicon one of the two legal ones, as the interface allows within three edges of the fall of `eq_rst_n`). `h_release` starts from a power-up reset of four edges. The synchronizer's metastability itself cannot be shown by a simulation without delays; `reset_window` checks the stated window, and the netlist check allows inverters into and between the synchronizer stages. The loss test reads at the first and third edges after the fall, so its refused accesses start at the fifth.
- The sign-off mutant check leaves 23 (caught by the directed `loss` test), 25, 91, 99 and 110 besides 15 and 16; 110 (`write_pending` set in every swap cycle but the load cycle) was not found by any directed test, and by reading the RTL no port sequence shows it (runs/layout_150_mends.rst).
- `address_map` was run on one decode mutant, the one without `haddr[11]`; that a decode without any other bit of `haddr[11:2]` fails it rests on the register table, not on a run. It reads `hrdata` in the data phase only and sends word transfers only (runs/address_map.rst).
- `turn_restart` hits each offset of 497 to 545 cycles once for each kind of restart, not every offset with every length, makes no memory-test access and puts no reset inside a memory test; the six assertions with history that were left unchanged rest on reading the RTL and on these runs (runs/turn_assertions.rst). The loss test raises `bist_en` for one cycle, below the interface's 4-cycle minimum.
- The flow's setup estimate reads more than 0.10 ns optimistic on two of the 200 worst ends at every stage of the first 150 MHz layout, against the plan's bar: up to +0.129 ns after routing, on reads of context SRAM 0, about half of it the SRAM's clock latency and half the 0.2 pF wire into its pin register; outside the 200, chain staging ends read up to +0.494 ns optimistic, a far-end delay on long resistive nets (runs/layout_150.rst). `make estimate-check-setup` fails on it. The estimate's rules were not changed yet, and the check was not run on the later layouts.
- The SRAMs' early clocks (named skew groups) are not built; the SRAM read is the worst register class of main's layout at +0.140 ns (+0.346 ns on the layout of the three earlier mends, +0.254 ns on the first 150 MHz layout), and the SRAM inputs take 611 of its 1,163 hold and delay cells.
- The flow's constraints leave `scan_en` free and time it at 6.666 ns, so the setup repairs after the tree and after global routing stopped on `scan_en` into scan enable pins (-0.125 and -0.149 ns in the flow), paths that sign-off times only at the shift clock; remapped gates rose from 481 at release 1.2 to 2,419 on the first 150 MHz layout, 3,101 on the layout of the three earlier mends and 1,962 on main's, and cells added in layout from 16,340 to 17,991, 18,573 and 18,569.
- At 6.666 ns three `eq_clk` cycles last 19.998 ns against one 20 ns `hclk` cycle, so the directed testbench's status handshake is phase-locked and captures a snapshot every 120 ns; the flags' sweep at that period passes with dips down to 18 cycles and cannot show that 25 is the shortest safe length. At 7.27 ns 22-cycle dips pass, so 23 is not shown tight either (tests/directed/README.rst).
- The spare flops' clock gate is enabled by `bist_en`, because the timer takes a gate with a constant enable for a stopped clock, so they are also clocked in memory test; they carry no dont_touch, and only the spare check guards their cell type.
- The record chain's eleven select registers were placed together at the centre, next to the write port's multiplexer, not beside their segments, and `bist_hold` still acts on the staging in its own cycle (+0.304 ns after the tree). The select check is an assertion, which sign-off's bench build leaves out.

- The cells added in layout rose from 15,205 to 16,340 against a goal of at most 12,164. Tie sharing (2,166 to 2,007 ties), dropping the buffers that timing-driven placement keeps (repair then added more slew, load and fanout buffers, 80,296 cells against 78,763) and hold repair at the fast corner's estimate (hold cells 1,363 to 895) were each built and measured. The count is held up by the electrical repair that about 11,000 flops and their wires need at a fanout limit of eight (the scan enable tree, 1,315 reset ties and 2,205 tree leaves take about 4,500 cells) and by 9,256 setup repair buffers, and the tree's `sg13g2_buf_2` leaves add about 900 cells for 2.1 mW (runs/release_1_2.rst).
- Sign-off's power analysis weighs every SRAM clock edge by the probability of the macro's MEN condition. Since the SRAM port clocks are gated by MEN, that counts MEN twice and reads the SRAMs at 0.35 mW where counting the edges one by one gives 3.01 mW, so the block takes 50.80 mW on the workload rather than 48.13 mW. `make power-budget` gives both readings, which agree on release 1.1 (3.64 mW). The power check has no bar, so the item is not in signoff/pending; the project's count stands in for the power goal.
- The flow's setup estimate reads the segmented chain's shift select (from `u_context_store.step` into the staging multiplexers) up to 0.29 ns better than sign-off, beyond the 0.17 ns setup margin. Sign-off meets there with +0.548 ns; on the first layout of this release the same select read 0.35 ns optimistic and was the worst setup path, at +0.253 ns.
- The routed wire grew from 5,319 mm to 6,019 mm, almost all of it on nets driven by cells added in layout; it was not traced further.
- The requirements estimate about 32,000 cells, and the RTL has 62,529 logic cells at the smallest accepted sizing value, mostly in the lanes (31,664), the centre units (17,098) and the context store with its staging (9,423). The specification plans that size, and reducing it would change the architecture (design review R7).
- Five of the six risky net groups have less setup slack on release 1.2 than on release 1.1, and all six less than on release 1.0.1: decision +0.718, FB error +1.178, FF error +0.899, hold +1.151, FF output +0.562 and sample +2.014 ns in `make risky-nets`, each at least 0.39 ns above the 0.17 ns setup margin (runs/release_1_2.rst, Risky net groups, measured on 2026-12-21 on the clean build of 7c3249f). Only the FF output path was read in full (its launch clock 0.20 ns after its capture clock, behind a 6.05 ns carry chain); the other losses were not traced.
- The sign-off runs check DRC with the kit's release rule set, which the command uses above 10,000 cells. The extra rules passed in a DRC-only run on the release 1.2 layout (108 minutes on 2026-12-21, each of the six parts with 0 errors), as they did on release 1.1's, but are not part of the release run. On the release 1.3.1 layout five of their six parts passed with 0 errors in a DRC-only run whose first part the kernel killed for memory after two hours, beside the closing runs; a run started again had not ended when this was written, so that part is unchecked there (runs/signoff.rst). On the layout of the three earlier RTL mends all six parts and the front-end, back-end and well decks ended with 0 errors in a DRC-only run on the clean build of a99a205 (46 minutes, runs/layout_150_mends.rst). On main's layout all six parts and the three decks ended with 0 errors in a DRC-only run on the working build, whose routed DEF equals that of the clean build of f4700f3 (48 minutes, runs/hresetn_release.rst). The density rules were not run, since the block carries no metal fill, and the SRAMs are the kit's black boxes in DRC and LVS.
- The hand-off models agree with a flat timing of the routed netlist on every setup, hold and clock-to-output arc of every port bit within 3.6 ps at the slow corner and 2.7 ps at the fast one (views of release 1.2, in the clean `make signoff` runs of 737a4a3 and of 7c3249f). The flat timing reads the views' own extraction, so an error shared by both would not show. The CDL netlist was not run in an LVS, since the kit's SRAM CDL stops the LVS reader (runs/views.rst).
- Seven mutants survive in the record run of release 1.2: 15 (a clock gate's test pin stuck at 0, which the scan shift simulation catches), 16 (an SRAM port gate's enable stuck at 1, which the directed SRAM clock check catches), 103 (the chain's shift stuck at 1 in a window, which the directed chain bench catches), 25, 94 and 99 (no port sequence shows them) and 91 (caught by an error unit assertion, which the mutation check runs without). The control draw caught 16 of 20 against 17 at release 1.1. The record run of release 1.3 (patched RTL) drew the same mutants and kept six of them, 15, 16, 25, 91, 99 and 103; 94 did not survive, and the control draw caught 17 of 20.
- The scan capture check masks the 448 flops behind the SRAMs' read data in every pattern, so capture paths through the SRAMs are unchecked, and a swap of two flops shows only where the patterns tell them apart (runs/scan_chains.rst).
- The flow's estimate reads some long data nets up to 0.77 ns pessimistic, because it cannot know a net's neighbours (runs/crossing_trace.rst). No change to the rules was made for them.
- Release 1.3.1 uses 47 spare cells of the nine western clusters, so in that layout the AHB registers lie 540 to 670 um from the nearest complete cluster (column 2), and the farthest row point is 887.0 um from one. A later change of release 1.3.1 at the west end takes column 2 or the inverters and buffers left in columns 0 and 1. The layout of release 1.4 has all 52 clusters complete again.
- The directed test of the flags drives every set cause through the ports, but its 23-cycle dips force the lock bits of the status snapshot, since no port sequence holds lock low for an exact number of cycles; a refused clearing write is judged by the write's data-phase register (`reset_window`), because the equalizer reset clears the same flags at the same edge (runs/release_1_3.rst, runs/eq_reset_crossing.rst). The directed tests of main expect the flags, so their `memory` test fails on a release 1.2 netlist; release 1.3.1's own commit runs the matching copy.
- The flags' logic cost the AHB inputs setup margin: `haddr` into `hrdata[15]` keeps +2.861 ns of the 10 ns input budget against +4.608 ns in release 1.2, `hwdata[15]` into channel 3's clear keeps +6.566 ns, and the models' AHB setup arcs grew by up to 2.22 ns (doc/integration.rst, Changes in release 1.3). The two new `hclk` leaves make the block's earliest `hclk` clock path 0.33 ns shorter at the slow corner, which a chip timed with release 1.2's models has to take into its hold analysis.
- The power of modes other than the workload was not simulated.

## Hand-off views

`make views` writes what the top level reads into build/flow/views: the GDS of the last layout and its netlist with every instance, as Verilog without supplies for timing and as CDL with supplies for LVS; the functional and shift constraints in plain SDC, each port budget tied to a register clock pin of the block; the LEF abstract with antenna figures on every signal pin (VDD and VSS on TopMetal1, Metal1 to TopMetal1 blocked over the block); and a Liberty model and a SPEF file for each of the slow (1.08 V, 125 C, maximum wire capacitance) and fast (1.32 V, -40 C, minimum) corners, extracted as sign-off extracts them and each written in a session with only its corner loaded. Its checks need sign-off's timing of the same layout (`SIGNOFF_REPORTS`, by default the command's own output folder): every net and instance of both SPEF files must be in the netlist, whose instances must be the DEF's components, and the nets of each SPEF file must be the DEF's by name, but for DEF nets with a driver and no load, which carry no parasitics and are listed (`make views-check-faults` shows the check failing on a SPEF copy without a loaded net and on one with a net the DEF lacks); the constraints must read without the sign-off procedures and time the same worst port paths; and every setup, hold and clock-to-output arc of each model must match a flat timing of the routed netlist within 20 ps and 3%. runs/views.rst has the figures, and doc/integration.rst what the top-level owner needs to know.

## Build and test

```
make test
```

runs the reference model's tests, the unit benches and the self-checking testbench on the RTL against the model's vectors. `make ci` is what CI runs: the tests, the directed tests on the RTL and on the placed netlist at both `eq_clk` periods, the sign-off checks of the design, bench, coverage and mutants at 137.5 MHz and of the design and bench at 150 MHz, the flow through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout at both grades, the floorplan and scan target check, and the project's own checks (scan shift through every chain, a scan capture of eight patterns against an expected unload from the chain definition and the synthesis netlist, the four-state check after reset, the fixed rules of the architecture, the equalizer reset's crossing into `hclk` in the synthesized netlist and the spare cells in the placed DEF). `make signoff` rebuilds the block from a clean checkout to GDS and the views, and runs the sign-off command at both grades, those checks, the views' checks (with `make views-check-faults`), the reset tree stage's guard (`make eco-reset-fault`) and the directed tests on the routed netlist. `make layout` runs, between the detailed router and the final stages, a metal-only stage on the routed database that moves the pins of the equalizer reset tree listed in flow/eco_reset_tree.map onto other nets of the same tree and routes them again (runs/hresetn_release.rst); `make eco-reset-fault` shows that the stage stops on a move onto a net without the reset. CI leaves to `make signoff` the layout after placement, its equivalence, timing, physical checks, power, gate-level simulation and views, and the coverage and mutants of the 150 MHz configuration, which reads the same RTL. `make picture` draws doc/layout.png and doc/placement.png (the cells coloured by unit), `make risky-nets` reports the nets that the architecture calls risky, `make power-groups` gives power by unit and kind and the risky groups' switched capacitance from a sign-off run, `make pin-table` prints the pins by interface, `make count-units` counts cells by unit, `make estimates` gives the flow's own slack estimate of a stage at both corners, and `make supply-capacitance` the decap and net capacitance between the supplies. `make check-scan` runs the scan checks on the netlist of `SCAN_STAGE` (placed in `make ci`, routed in `make signoff`). `make check-spares` checks the spare cells of the metal-only changes in the routed DEF (their clusters, ties, open outputs, the flops in the scan chains on their own clock gate, and reach over the rows), and `make spare-table` prints their places for the integration notes. `make directed` runs the directed tests beside the locked testbench (each reset alone, memory test of all six SRAMs, a long FEC stall with overflow clears, the loss-of-lock flags with dips of the shortest recorded length at every handshake phase, the lock bits after a change of the lock threshold while no channel issues, status accesses at each of the first eight `hclk` edges after `eq_rst_n` falls and rises, and after `hresetn` is released with `eq_rst_n` high, low, or released up to three edges before, every word address from 0x000 to 0xFFC read and written against the register table in and out of the equalizer reset, resets and memory tests late in a turn or in its swap with the design's assertions on, and the segmented chain against a reference), at each period of `DIRECTED_PERIODS` (7.27 and 6.666 ns), on the RTL or with `DIRECTED_NETLIST` on a netlist, each with a check that every SRAM port is clocked in exactly the cycles with an access; `make directed-mutants` runs each mutant in tests/directed/mutants with the directed test that its patch names (the flags' test where it names none). `make design-150` writes the 150 MHz grade's design description, `make signoff-ci-150` and `make early-150` run that grade's front checks and early run, `make slack-classes` sorts a stage's slack into the classes at risk at 150 MHz, `make estimate-check-setup` compares the flow's setup estimate with sign-off's on the 200 worst ends, `make layout-cells` counts the cells added in layout and the hold cells by cause, and `make compare-models` compares the built models' arcs with the committed ones. From a sign-off run given as `SIGNOFF_RUN`, `make power-budget` reads the layout and synthesis netlists it is given (`FINAL_DIR`, `SYNTH_NETLIST`) without making them, and lists every register with the cycles in which it is clocked and changes, the SRAM ports, the clock tree above and below the gates and the cells added in layout by cause, and `make clock-tree-power` gives the tree by level. `make estimate-check` compares the flow's fast hold estimate with sign-off's at the clock crossings and the worst ends. `make eco-trial` wires a spare buffer into one net of the routed layout by metal alone in a copy of the layout stages, and `make eco-trial-signoff` runs the sign-off command on the changed layout, its frozen check against the routed DEF included. The trial stage is kept as it was; release 1.3's stage replaces it for real changes.

Release 1.3.1 builds from its own commit, 63f95dd, whose `make signoff` builds release 1.2 and then applies the change (eco/ and the `eco1-*` targets there). From release 1.4 the change's function is in the RTL, so main's layout needs no metal-only change. eco/ stays in the tree as it was at 63f95dd (the RTL patch, the wiring map and stage, the directed test's patch with its mutants, and the change's views), outside main's build and CI, and runs at that commit; signoff/mutare_dfe_eco1.toml and the `eco1-*` targets are there only. The locked limits file signoff/mutare_dfe_eco1.limits.toml stays, and no configuration on main includes it. The trial stage of release 1.2 (flow/eco_spare_trial.tcl, `make eco-trial`) also stays as it was.

The specification, the interface, the design review and the integration notes are in doc/, and the run records in runs/. The tools used for each step, their versions and everything specific to them are in tools/.
