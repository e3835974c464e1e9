# MUTARE-DFE

MUTARE-DFE is the adaptive QAM equalizer of a four-channel DVB-C cable receiver, hardened in IHP SG13G2 at 137.5 MHz as one flat block with six two-port SRAMs. A single transpose-form decision-feedback equalizer (12 feedforward and 24 feedback complex taps per channel) serves the four channels in turns of 128 symbols, with constant-modulus acquisition, a carrier derotator and a 16- to 256-QAM slicer. It is configured through an AHB-Lite slave and hands its decisions to the FEC on a valid/ready stream.

![Layout of mutare_dfe](doc/layout.png)

## Targets and results

Figures are from the commits named; the runs behind them are recorded in runs/.

| target | limit | measured | commit |
|---|---|---|---|
| workload, four 256-QAM channels at 6.952 Msym/s, 2,500 symbols each | every channel locked, no overflow, decisions equal to the model | met: all four locked, no overflow, every decision equal to the model | 51be6bb |
| sustained throughput, every buffer backlogged | at least 31.6 Msym/s | 31.667 Msym/s | 51be6bb |
| testbench, coverage and mutants | bench passes, 90% lines and branches, mutants 26 of 30 and 14 of 20 | 12 of 12 runs pass; 99.8% lines, 98.8% branches; 28 of 30 and 16 of 20 | 51be6bb |
| eq_clk at the slow corner (1.08 V, 125 C, 5% OCV) | 137.5 MHz (7.27 ns) | placed with scan flops and clock gates: WNS +0.42 ns | 252fe68 |
| logic cells | about 32,000 | 62,104 at 12 feedforward taps (65,404 cells with buffers): missed, about twice | a54e1ba |
| outline | 4:1 rectangle, 53% utilization | core 3,492.48 x 873.18 um at 53.2% from the first synthesis | 5f749f8 |
| hold, slow and fast corners | no violation | not yet signed off | |
| static IR drop | 3% per rail | not yet measured | |
| DRC and LVS | clean, no waiver | not yet measured | |

The block is not signed off. What is open is listed in signoff/pending and below.

## Open

- The cell count is about twice the specification's 32,000 at every value of the sizing parameter (62,104 logic cells at 12 taps, 67,048 at 16, 72,508 at 20), mostly in registers: the staging of a whole context record (2,944 flops) and the lanes' pipeline and state. The design review lists it under R7.
- The routed block has not passed a full sign-off run yet.

## Build and test

```
make test
```

runs the reference model's tests, the unit benches and the self-checking testbench on the RTL against the model's vectors. `make ci` is what CI runs: the tests, the sign-off checks of the design, bench, coverage and mutants, the flow through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan and scan target check. `make signoff` rebuilds the block from a clean checkout to GDS and runs the sign-off command. The Makefile also builds the hand-off views under build/.

## Sign-off

Sign-off is the installed `signoff` command, configured in signoff/, which the project needs but does not contain. Only a run that ends in SIGNOFF PASS counts as signed off. Until then each miss is listed in signoff/pending with its figure.

The specification, the interface and the design review are in doc/, and the run records in runs/. The tools used for each step, their versions and everything specific to them are in tools/.
