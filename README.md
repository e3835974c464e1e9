# MUTARE-DFE

MUTARE-DFE is the adaptive QAM equalizer of a four-channel DVB-C cable receiver, hardened in IHP SG13G2 at 137.5 MHz as one flat block with six two-port SRAMs. A single transpose-form decision-feedback equalizer (12 feedforward and 24 feedback complex taps per channel) serves the four channels in turns of 128 symbols, with constant-modulus acquisition, a carrier derotator and a 16- to 256-QAM slicer. It is configured through an AHB-Lite slave and hands its decisions to the FEC on a valid/ready stream.

![Routed layout of mutare_dfe: the four sample SRAMs on the north edge, the two context SRAMs on the south edge](doc/layout.png)

## Targets and results

The RTL was frozen at 757012b with the sizing parameter at 12 feedforward taps, and changed once since, at 8b504db, for a design review finding (a disabled channel now restarts from the reset record, R13), with the outline kept. The layout is that of flow 2120af2 on that RTL, and the figures are those of the whole sign-off run at 3d50e6a on it, which ends in SIGNOFF PASS. The runs behind every figure are recorded in runs/.

| target | limit | measured |
|---|---|---|
| workload, four 256-QAM channels at 6.952 Msym/s, 2,500 symbols each | every channel locked, no overflow, decisions equal to the model | met on the RTL and on the synthesized and routed netlists |
| sustained throughput, every buffer backlogged | at least 31.6 Msym/s | 31.667 Msym/s |
| eq_clk at the slow corner (1.08 V, 125 C, 5% OCV), extracted | 137.5 MHz (7.27 ns), setup 0.22 ns uncertainty | setup slack +0.263 ns |
| hclk | 50 MHz (20 ns) | met in the same run |
| hold, slow and fast corners, both modes | no violation, 0.05 ns uncertainty | +0.065 ns worst (fast corner), 1,368 hold cells |
| scan shift | 25 MHz, six chains | six chains of 1,824 or 1,825 flops, setup +15.4 ns and hold +0.065 ns; shift simulation passes |
| static IR drop | 3% per rail | 0.04% |
| DRC and LVS | clean, no waiver | clean (release rule set; SRAMs as the kit's black boxes) |
| power on the workload | not specified | 59.7 mW |
| testbench, coverage and mutants | bench passes, 90% of lines and branches, mutant bars | 12 of 12 runs; 99.8% of lines, 98.9% of branches; 28 of 30 and 16 of 20 mutants caught |
| outline | 4:1 rectangle, 53% utilization at RTL freeze | core 3,492.48 x 873.18 um at 53.05%, die 3,512.64 x 895.86 um; 62.6% once routed |
| logic cells | about 32,000 | 62,274, about twice: not met |

The whole sign-off run at 3d50e6a ends in SIGNOFF PASS. The block still misses the specification's cell count, which the sign-off command does not judge (its size check allows 1.5 times the locked 64,000 cells).

## Sign-off

Sign-off is the installed `signoff` command, configured in signoff/, which the project needs but does not contain. Only a run that ends in SIGNOFF PASS counts as signed off. A miss stands in signoff/pending with its figure until it is fixed; the list is empty now.

The last whole run, at 3d50e6a on the layout of flow 2120af2 with RTL 8b504db, passed all 30 checks that apply, the record compared with runs/signoff.csv among them (`SIGNOFF PASS mutare_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults`). The recorded figures were written by the whole run at 270873a on the same layout, which also ended in SIGNOFF PASS. `make signoff` has run end to end from a clean checkout twice: at c68f811 it ended in SIGNOFF PASS, and at 1e4b625, after the RTL change, it failed only the record, whose figures then still belonged to the earlier layout. runs/ keeps each of these runs.

## Open

- The cell count is about twice the specification's 32,000 at every value of the sizing parameter (62,104 logic cells at 12 taps, 67,048 at 16 and 72,508 at 20 in the first synthesis), mostly in registers: the staging of a whole context record (2,944 flops) and the lanes' pipelines and state. The design review keeps it open under R7, and reducing it changes the architecture.
- DRC ran with the kit's release rule set in the sign-off runs, and the density rules were not run, since the block carries no metal fill. One run of the drc check with the extra rules passed the other rule sets, but the extra rules' deck had not finished when the command's 180-minute time-out ended it (runs/signoff.rst).
- The hand-off Liberty models and SPEF come from the layout tool's own extraction and timing, and were not compared with the sign-off command's. The kit's extraction rules hold one model, so both SPEF files carry the same values (see runs/views.rst).
- The flow's own constraints give the paths from `scan_en` and `test_mode` four `eq_clk` periods, because the tester changes them only between its 40 ns cycles. Sign-off times neither transition (both modes hold the two ports constant), and no testbench assertion covers that constraint. A layout without it met timing in sign-off but left one pin over the capacitance limit, so it was kept (runs/scan_enable_exception.rst).
- Six mutants of the last sign-off run survive without a test, each answered in runs/signoff.rst and in the testbench's commits: a clock gate's test pin stuck at 0, `restart` without its reset, and the control mutants 91, 92, 94 and 99.

## Hand-off views

`make views` writes what the top level reads into build/flow/views: the GDS and routed netlist of the last layout, the functional and shift constraints as they stand, the LEF abstract (signal pins, VDD and VSS on TopMetal1, Metal1 to TopMetal1 blocked over the block), and a Liberty model and a SPEF file for each of the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. It reads only the routed database and the constraints, so it never reruns the flow, and it takes about half a minute. Each model is written in a session with only its own corner loaded, so that the fast model keeps the fast clock-to-output, and from the functional constraints without driving cells. The models include the block's clock latency (eq_clk to dec_valid 3.55 ns slow and 1.53 ns fast) and no on-chip variation derate, which the top applies. A closing check holds the LEF's outline and pins and each SPEF's nets to the routed DEF and reads both models back.

## Build and test

```
make test
```

runs the reference model's tests, the unit benches and the self-checking testbench on the RTL against the model's vectors. `make ci` is what CI runs: the tests, the sign-off checks of the design, bench, coverage and mutants, the flow through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the floorplan and scan target check, and the project's own checks (scan shift through every chain, the four-state check after reset and the fixed rules of the architecture). `make signoff` rebuilds the block from a clean checkout to GDS and runs the sign-off command and those checks.

The specification, the interface and the design review are in doc/, and the run records in runs/. The tools used for each step, their versions and everything specific to them are in tools/.
