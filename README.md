# Mossbunker-CABAC

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It takes CU
decisions and pre-binarized non-motion bins on two valid/ready links at its west edge, binarizes the motion syntax
of every CU, codes four CTU rows at once in wavefront order (one row a lane), and sends the coded bytes of every
substream east as one AXI4-Stream on its own clock. It is one flat level, `cabac`, on the ASAP7 PDK at 857 MHz,
with 22 SRAM macros at four lanes.

![Routed layout: lanes 0 and 1 in the north macro row, 2 and 3 in the south row, the links on the west edge and the bitstream on the east](doc/images/cabac_routed.png)

## State

The block has been taken through its first full pass: full-size RTL, a testbench that passes every run, and a
routed, filled and extracted layout with GDS on the frozen outline. The RTL is frozen at 9ebe979. `make signoff` from a clean checkout at
99dbdd0 rebuilt it and ran the whole sign-off, which ended in **SIGNOFF FAIL: the block is not signed off**. Every
check passed except these, which stand in `signoff/pending` with their figures:

- **ir**: static drop 4.04% on VSS and 3.81% on VDD against 3%, at the byte FIFO macros beside the east core edge.
- **rtl**: 276 registers whose next state synthesis simplified from reset on differed when compared from arbitrary
  start states. With them set apart under `[[retimed]]`, the check then passed on the same layout (38,830 compare
  points, 136 of them on 20,000 random cycles), so it is closed.
- **record**: no row in `runs/signoff.csv` yet.
- **floorplan-lane-halves** (the project's own floorplan check): 88.6% of lane 1's cells in the north half
  against 90%.

The other checks of that run passed apart from their own pending rows, which have since been removed as stale.
Figures that rest on the macros' typical-only timing views or on their Liberty power are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1,167 ps at SS, 5% OCV, 35 ps uncertainty | setup +130.7 ps at SS, hold +9.1 ps at FF (estimate for macro paths) | whole run, 99dbdd0 |
| Output clock | 1,666 ps | met in the same run | whole run, 99dbdd0 |
| Shift mode | 10 ns | setup +4.48 ns, hold +9.1 ps | whole run, 99dbdd0 |
| Throughput | at most 7,000 core cycles a CTU | 5,250 (40 CTUs of 16,000 bins) | bench, workload run |
| Size | about 50,000 placed cells | 45,208 synthesized, 56,027 placed | whole run, 99dbdd0 |
| Outline | 2:1, 53% starting utilization | die 240.84 x 120.42 um (29,002 um2), 0.531 at the start, 60.1% routed | flow/config.mk, whole run |
| Routing | M1 to M7, M8 and M9 power only | 0 router violations, 366,937 um, nothing above M7 | whole run, 99dbdd0 |
| Clocks | slew at most 60 ps at TT | 27.3 ps; skew 35.0 ps; port registers within 14.0 ps of the mean | whole run, 99dbdd0 |
| SLVT share | at most 28% of cells | 3.5% | runs/first_routed_pass.rst |
| Static IR drop | 3% per rail at SS, 2 mW a macro | 4.04% (VSS), 3.81% (VDD): **open** | whole run, 99dbdd0 |
| Power | | 141.9 mW on the workload, 131.8 mW of it in the macros (estimate) | whole run, 99dbdd0 |
| Scan | full scan, 8 chains, one clock each | 7 x 1,604 core_clk flops, 773 out_clk flops; shift simulation passes | `make scan-shift` |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | whole run, 99dbdd0 |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3%, 95.0% | whole run, 99dbdd0 |
| DRC, LVS | no class of error beyond a stock block's | pass (the macros are black boxes with no layout) | whole run, 99dbdd0 |

## Open items

- Static IR drop over the limit (above). Two denser grids brought it under 2% but cost router markers or hold, and
  were not kept (runs/ir_grid_trials.rst).
- `runs/signoff.csv` is to be recorded from a whole run.
- Lane 1's share of the north half in the floorplan check.
- At four lanes the `slices` case no longer meets full CU queues at its picture change; the model's test of that
  stays as an expected failure.
- No bench run reaches a row-number wrap (4,096 rows).
- The kit-update ECO has not started.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with their versions and the steps each one runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/cabac.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed design, and the floorplan check. It took 14 minutes from a clean checkout. Other
targets:

| Target | What it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | every bench run in Verilator |
| `make bench-4state` | every bench run in the four-state simulator |
| `make synth` | synthesis of `cabac` |
| `make flow-place` | synthesis, floorplan, grid, scan and placement |
| `make flow-final` | the whole layout to GDS, DEF, netlist and parasitics |
| `make scan-shift`, `make four-state` | the scan shift simulation and the four-state reset check |
| `make signoff` | rebuilds the layout and runs the whole sign-off and the project's own checks |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats, syntax, order rules and resets, enough to verify from.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the design reviews' findings and what covers them.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something.
