# MUTARE-DFE

MUTARE-DFE is the adaptive QAM equalizer of a four-channel DVB-C cable receiver, hardened in IHP SG13G2 at 137.5 MHz as one flat block with six two-port SRAMs. A single transpose-form decision-feedback equalizer (16 feedforward and 24 feedback complex taps per channel) serves the four channels in turns of 128 symbols, with constant-modulus acquisition, a carrier derotator and a 16- to 256-QAM slicer. It is configured through an AHB-Lite slave and hands its decisions to the FEC on a valid/ready stream.

![Layout of mutare_dfe](doc/layout.png)

## Targets and results

| target | limit | measured |
|---|---|---|
| eq_clk, slow corner (1.08 V, 125 C, 5% OCV) | 137.5 MHz (7.27 ns) | not yet measured |
| hclk | 50 MHz (20 ns) | not yet measured |
| hold, slow and fast corners | no violation, 50 ps uncertainty | not yet measured |
| sustained throughput, every buffer backlogged | at least 31.6 Msym/s | not yet measured |
| workload, four 256-QAM channels at 6.952 Msym/s | every channel locked, no overflow, decisions equal to the model | not yet measured |
| logic cells | about 32,000 | not yet measured |
| outline | 4:1 rectangle, 53% utilization | not yet measured |
| static IR drop | 3% per rail | not yet measured |
| DRC and LVS | clean, no waiver | not yet measured |

The block is not signed off yet.

## Build and test

```
make test
```

runs the self-checking testbench on the RTL against the reference model's vectors. The Makefile also builds the layout and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/.

## Sign-off

Sign-off is the installed `signoff` command, configured in signoff/. `make signoff` rebuilds the block from a clean checkout and runs it, and only a run that ends in SIGNOFF PASS counts as signed off. Until then each miss is listed in signoff/pending with its figure.

The specification, the interface and the design review are in doc/, and the run records in runs/. The tools used for each step, their versions and everything specific to them are in tools/.
