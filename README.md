# Mossbunker-CABAC

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It takes CU
decisions and pre-binarized non-motion bins on two valid/ready links at its west edge, binarizes the motion syntax
of every CU, codes four CTU rows at once in wavefront order (one row a lane), and sends the coded bytes of every
substream east as one AXI4-Stream on its own clock. It is one flat level, `cabac`, on the ASAP7 PDK at 857 MHz,
with 22 SRAM macros at four lanes.

![Placed layout: lanes 0 and 1 in the north macro row, 2 and 3 in the south row, the links on the west edge and the bitstream on the east](doc/images/cabac_placed.png)

## State

The design is at its trial netlist: full-size RTL, a testbench that passes every run, and a placed layout on the
frozen outline. It is **not signed off**. Nothing has been routed, so every layout, timing and deck check of the
sign-off command is still open, each with its row in `signoff/pending`. Where a figure below rests on placement
or on the typical-only macro views, it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,167 ps at SS | core_clk WNS +73.5 ps, TNS 0, after placement (estimate) | runs/four_lane_placement.rst, flow at c4dd224 |
| Output clock | 1,666 ps at SS | out_clk WNS +527.5 ps after placement (estimate) | same |
| Placed timing bar of the trial | core_clk >= -58 ps, out_clk >= -83 ps | met, with the functional constraints | same |
| Throughput | at most 7,000 core cycles a CTU | 5,250 (workload run, 40 CTUs of 16,000 bins) | bench, `signoff run --only lock,design,bench` |
| Size | about 50,000 placed cells | 45,059 synthesized, 48,746 placed, 4,497 taps | runs/lane_count.rst, runs/four_lane_placement.rst |
| Outline | 2:1, 53% starting utilization | die 240.84 x 120.42 um (29,002 um2), 0.531 | flow/config.mk |
| SLVT share | at most 28% of cells | 2.4% after placement | runs/four_lane_placement.rst |
| Scan | full scan, 8 chains, one clock each | 7 x 1,604 core_clk flops, 773 out_clk flops | same |
| Routing layers | signals on M1 to M7, M8 and M9 power only | trial global route on M2 to M7, 0 overflow | same |
| Mutants | 85% of 30, 70% of 20 in control logic | below the bar (see `signoff/pending`) | `signoff run --only mutants` |
| Static IR drop | 3% per rail | not yet run | |
| Hold, clocks, DRC, LVS, power | as the sign-off limits give | not yet run | |

## Open items

- The layout stops at detailed placement: no clock tree, routing, GDS or parasitics yet.
- The layout flow's constraints file and the shift-mode constraints have known faults (runs/flow_sdc_trials.rst);
  the placed figures above come from the functional constraints.
- Mutants below the bar; the survivors are listed in `signoff/pending` with their places.
- At four lanes the `slices` case no longer meets full CU queues at its picture change; the model's test of that
  stays as an expected failure.
- RTL is not frozen.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the steps each one runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/cabac.toml --only lock,design,bench,mutants`, the flow
through placement with its checks, the equivalence check of the placed netlist against the RTL, the early sign-off
run on the placed design, and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | every bench run in Verilator |
| `make bench-4state` | every bench run in the four-state simulator |
| `make synth` | synthesis of `cabac` |
| `make flow-place` | synthesis, floorplan, grid, scan and placement |
| `make flow-ci` | the flow through placement with the CI checks |
| `make signoff` | rebuilds the layout and runs the whole sign-off |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats, syntax, order rules and resets, enough to verify from.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the design review's findings and what covers them.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something.
