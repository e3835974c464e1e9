# MUTARE-DFE

MUTARE-DFE is the adaptive QAM equalizer of a four-channel DVB-C cable receiver, hardened in IHP SG13G2 at 137.5 MHz as one flat block with six two-port SRAMs. A single transpose-form decision-feedback equalizer (12 feedforward and 24 feedback complex taps per channel) serves the four channels in turns of 128 symbols, with constant-modulus acquisition, a carrier derotator and a 16- to 256-QAM slicer. It is configured through an AHB-Lite slave and hands its decisions to the FEC on a valid/ready stream.

![Routed layout of mutare_dfe: signal wire density over the band, the four sample SRAMs on the north edge, the two context SRAMs on the south edge, pins by interface on each edge, and the south-west corner enlarged](doc/layout.png)

## Targets and results

The RTL was frozen at 757012b with the sizing parameter at 12 feedforward taps, and changed once since, at 8b504db, for a design review finding (a disabled channel now restarts from the reset record, R13), with the outline and pins kept. The layout of release 1.1 is that of flow 0d0d9f7 on that RTL, with the units placed in the order of the data flow. Every figure below comes from `make signoff` run from a clean checkout of e002fdd, unless the row names another source. The runs behind every figure are recorded in runs/.

| target | limit | measured |
|---|---|---|
| workload, four 256-QAM channels at 6.952 Msym/s, 2,500 symbols each | every channel locked, no overflow, decisions equal to the model | met on the RTL and on the synthesized and routed netlists |
| sustained throughput, every buffer backlogged | at least 31.6 Msym/s | 31.667 Msym/s |
| eq_clk at the slow corner (1.08 V, 125 C, 5% OCV), extracted | 137.5 MHz (7.27 ns), setup 0.22 ns uncertainty | setup slack +0.438 ns (the release of `eq_rst_n` into FF lane 2's clock gate) |
| hclk | 50 MHz (20 ns) | met in the same run |
| hold, slow and fast corners, both modes | no violation, 0.05 ns uncertainty | +0.087 ns worst (fast corner); 1,363 hold buffers and delay cells in the routed DEF |
| scan shift and capture | 25 MHz, six chains | six chains of 1,824 or 1,825 flops, setup +17.71 ns and hold +0.087 ns with `scan_en` timed as a tester input; the shift simulation and a capture simulation of eight patterns (83,984 of 87,568 unloaded bits compared, the 448 flops behind SRAM read data masked) pass on the routed netlist |
| static IR drop | 3% per rail | 0.067% (VDD), 0.044% (VSS) |
| DRC and LVS | clean, no waiver | clean with the release rule set, decap cells included, and with the kit's extra rules as well in a drc-only run on the same layout; SRAMs as the kit's black boxes; density not run |
| power on the workload | not specified | 59.7 mW at the typical corner |
| decoupling | not specified | 87,087 decap cells in the free row space, 2,845 pF between VDD and VSS (`make supply-capacitance` on the same layout) |
| testbench, coverage and mutants | bench passes, 90% of lines and branches, mutant bars | 12 of 12 runs; 99.8% of lines, 98.9% of branches; 28 of 30 and 17 of 20 mutants caught |
| outline | 4:1 rectangle, 53% utilization at RTL freeze | core 3,492.48 x 873.18 um at 53.05%, die 3,512.64 x 895.86 um (3,146,834 um2, the locked goal); 62.3% once routed |
| logic cells | about 32,000 in the requirements | 62,274: missed. The specification's planned size was corrected to about 62,000 logic cells with a count by unit from the frozen RTL (Sizes and margins, Cell count), because the requirements' estimate is not reachable without changing the architecture |

The goals of release 1.1, from the layout of 0d0d9f7 against release 1.0.1 measured by the same scripts (runs/placement_baseline.rst, runs/dataflow_placement.rst):

| goal | 1.0.1 | 1.1 |
|---|---|---|
| unit centroids west to east: AHB slave, FF lanes 2 to 0, centre units, FB lanes 0 to 5 | centre units west of the FF lanes | met: AHB 46 um, FF lanes 331 to 938 um, centre units 963 to 1,781 um, FB lanes 2,105 to 3,387 um |
| FIFO output registers within 0.3 mm of the decision pins | 1,827 um | met: 169 um at most |
| reach of the decision, the scaled error and hold, at most 2.2 mm | 1,667, 2,692, 2,994 um | met: 653, 1,742 (FB), 1,871 um |
| setup at least 0 with 0.22 ns uncertainty | +0.356 ns | met: +0.438 ns |
| no risky group with less slack than at 1.0.1 | decision +0.987, FF error +1.498, hold +1.641, FF output +0.937 ns | missed: +0.643, +1.231, +1.221, +0.695 ns (FB error and sample gained) |
| hold at least 0, hold cells within 10% of 1,196 | +0.065 ns, 1,196 | hold met (+0.087 ns); hold cells missed: 1,363, 14% over |
| power reported with the moved groups' switched capacitance | 60.82 mW | 59.74 mW, the moved groups 1.40 against 1.51 mW of switching |

The block is signed off at e002fdd: the run from a clean checkout ends in SIGNOFF PASS with the record compared, and `signoff run --release` on the same build ends in SIGNOFF PASS. It still misses the requirements' cell count, which the sign-off command does not judge (its size check allows 1.5 times the locked 64,000 cells), and two goals of release 1.1 (see Open).

## Releases

A release is named by commits. The design commit holds the RTL, flow, constraints, testbench and committed views that build the layout, and the sign-off commit is the one whose clean checkout ran `make signoff`, after which `signoff run signoff/mutare_dfe.toml --release` ran on the same build. Later commits up to the next release change only documents, run records, the pictures and their legend. The tags v1.0 and v1.0.1 mark the last commit of each release in the repository where they were made, and a clone may not carry them.

| release | design | sign-off runs | verdicts |
|---|---|---|---|
| 1.0 | 3c93552 (RTL 8b504db, flow 733f1c4) | 3c93552, documents up to 1da249f | make signoff: SIGNOFF PASS, 30 checks, record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |
| 1.0.1 | f56e1c5 (RTL 8b504db, flow f56e1c5), views at f5eecca, record at ca1d5d0 | ca1d5d0 | make signoff: SIGNOFF PASS, 31 checks (lock included), record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |
| 1.1 | 0d0d9f7 (RTL 8b504db, flow 0d0d9f7), views at 21d3b3c, record at e002fdd | e002fdd | make signoff: SIGNOFF PASS, 31 checks (lock included), record compared, own and views checks passed; --release: SIGNOFF PASS, 31 checks |

Release 1.1 places the units in the order of the data flow without touching the RTL, the outline, the SRAMs or the pin edges. The floorplan script gives each unit a band from its synthesized area and fixes the units' registers in their bands for the second global placement, instead of using regions; the decision pins move to the west end of the context SRAM pair, beside the decision FIFO, and 56 memory-test pins move out of their way, while every other pin keeps its release 1.0.1 place (doc/integration.rst, Pins). The flow's estimates now forecast sign-off's extraction from the kit's rules, setup repair works to 0.17 ns, and the flow holds the clock crossings with 0.2 ns more hold uncertainty. The top-level owner receives the GDS, LEF, Liberty models at the slow and fast corners, routed netlists (Verilog for timing, CDL for LVS), SPEF and constraints of `make views`, and the integration notes in doc/integration.rst. The LEF and the two models are also committed in views/.

## Sign-off

Sign-off is the installed `signoff` command, configured in signoff/, which the project needs but does not contain. Only a run that ends in SIGNOFF PASS counts as signed off. A miss stands in signoff/pending with its figure until it is fixed; the list is empty now, since the command passes and the two missed goals of release 1.1 are the project's own (Open below).

`make signoff` from a clean checkout of e002fdd rebuilt the block from synthesis to GDS and the hand-off views, and the command passed every check that applies, with the record compared against runs/signoff.csv (renewed by a whole run with --record on the same layout) and the committed views against the rebuilt ones. The project's own checks (scan shift and capture, four-state after reset, the fixed rules, and the views' checks) passed in the same run. `signoff run signoff/mutare_dfe.toml --release` on that build then ended in SIGNOFF PASS. runs/signoff.rst keeps these runs and the earlier ones.

## Open

- Four of the six risky net groups have less setup slack than at release 1.0.1: the decision loop (+0.643 against +0.987 ns), the FF errors (+1.231 against +1.498), hold (+1.221 against +1.641) and FF lane 0's output (+0.695 against +0.937). Their worst paths are logic paths whose slack lies above the 0.17 ns to which repair works. They moved by up to 0.45 ns between layouts of one method, and all four read below their baseline on five of the last six layouts of this release, the sixth reading the FF output at +0.992 ns (runs/dataflow_placement.rst).
- The routed block holds 1,363 hold cells, 14% over release 1.0.1's 1,196 against a goal of 10%. Between the layouts of this release the count ran from 853 to 1,844 with hold slack between +0.047 and +0.086 ns; the flow's extra hold uncertainty on the clock crossings, which sign-off's shift mode needed on the layout where it came in, added 299 there (runs/dataflow_placement.rst, runs/estimate_spread.rst). On the release layout 571 hold cells sit on the crossings, 533 of them only for that uncertainty, 547 at SRAM pins, 189 behind input ports and 56 on scan paths (runs/crossing_trace.rst).
- The requirements estimate about 32,000 cells, and the frozen RTL has 62,274 logic cells at the smallest accepted sizing value, mostly in the lanes (31,444), the centre units (17,022) and the context store with its staging (9,088). The specification now plans that size, and reducing it would change the architecture (design review R7).
- The sign-off runs check DRC with the kit's release rule set, which the command uses above 10,000 cells. The extra rules passed in one drc-only run on each release's layout (117 minutes for release 1.1, runs/signoff.rst), outside the release runs. The density rules were not run, since the block carries no metal fill, and the SRAMs are the kit's black boxes in DRC and LVS.
- The hand-off models agree with a flat timing of the routed netlist on every setup, hold and clock-to-output arc of every port bit within 6 ps at the slow corner and 3 ps at the fast one. The flat timing reads the views' own extraction, so an error shared by both would not show. The CDL netlist was not run in an LVS, since the kit's SRAM CDL stops the LVS reader (runs/views.rst).
- Five mutants survive in the sign-off runs of release 1.1: 14 (a clock gate's test pin stuck at 0, which the scan shift simulation catches), 25, 94 and 99 (no port sequence shows them) and 91 (caught by an error unit assertion, which the mutation check runs without). The check drew 94 this time where release 1.0.1's runs drew 110. runs/signoff.rst, Mutant survivors, gives each. The test that catches mutant 92 runs `eq_clk` at 40 ns, outside the specified clocks.
- The scan capture check masks the 448 flops behind the SRAMs' read data in every pattern, so capture paths through the SRAMs are unchecked, and a swap of two flops shows only where the patterns tell them apart (11 of 300 random neighbour swaps did not, runs/scan_chains.rst).
- The flow's estimate now forecasts the kit's extraction and reads some long data nets up to 0.77 ns pessimistic, on which repair spends cells (runs/estimate_spread.rst). The forecast cannot know a net's neighbours, so long nets with little coupling read up to 1.4 times their extracted capacitance, and on the release layout the paths that read over 0.19 ns pessimistic carry at most 66 repair buffers (runs/crossing_trace.rst). `make estimates` times the fast corner with its own rules since c1ef467, while the flow's stages, hold repair included, still estimate it with the slow corner's, 1.27 times heavy.
- The worst setup path of release 1.1 is the release of `eq_rst_n`, whose pin stays on the east edge, into FF lane 2's clock gate 3.2 mm away at the west end. It meets with +0.438 ns.

## Hand-off views

`make views` writes what the top level reads into build/flow/views: the GDS of the last layout and its netlist with every instance, as Verilog without supplies for timing and as CDL with supplies for LVS; the functional and shift constraints in plain SDC, each port budget tied to a register clock pin of the block; the LEF abstract with antenna figures on every signal pin (VDD and VSS on TopMetal1, Metal1 to TopMetal1 blocked over the block); and a Liberty model and a SPEF file for each of the slow (1.08 V, 125 C, maximum wire capacitance) and fast (1.32 V, -40 C, minimum) corners, extracted as sign-off extracts them and each written in a session with only its corner loaded. Its checks need sign-off's timing of the same layout (`SIGNOFF_REPORTS`, by default the command's own output folder): every net and instance of both SPEF files must be in the netlist, whose instances must be the DEF's components; the constraints must read without the sign-off procedures and time the same worst port paths; and every setup, hold and clock-to-output arc of each model must match a flat timing of the routed netlist within 20 ps and 3%. runs/views.rst has the figures, and doc/integration.rst what the top-level owner needs to know.

## Build and test

```
make test
```

runs the reference model's tests, the unit benches and the self-checking testbench on the RTL against the model's vectors. `make ci` is what CI runs: the tests, the sign-off checks of the design, bench, coverage and mutants, the flow through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the floorplan and scan target check, and the project's own checks (scan shift through every chain, a scan capture of eight patterns against an expected unload from the chain definition and the synthesis netlist, the four-state check after reset, the fixed rules of the architecture and the spare cells in the placed DEF). `make signoff` rebuilds the block from a clean checkout to GDS and the views, and runs the sign-off command, those checks and the views' checks. `make picture` draws doc/layout.png and doc/placement.png (the cells coloured by unit), `make risky-nets` reports the nets that the architecture calls risky, `make power-groups` gives power by unit and kind and the risky groups' switched capacitance from a sign-off run, `make pin-table` prints the pins by interface, `make count-units` counts cells by unit, `make estimates` gives the flow's own slack estimate of a stage at both corners, and `make supply-capacitance` the decap and net capacitance between the supplies. `make check-spares` checks the spare cells of the metal-only changes in the routed DEF (their clusters, ties, open outputs, absence from the scan chains and reach over the rows), and `make spare-table` prints their places for the integration notes.

The specification, the interface, the design review and the integration notes are in doc/, and the run records in runs/. The tools used for each step, their versions and everything specific to them are in tools/.
