# Mossbunker-CABAC

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It takes CU
decisions and pre-binarized non-motion bins on two valid/ready links at its west edge, binarizes the motion syntax
of every CU, codes four CTU rows at once in wavefront order (one row a lane), and sends the coded bytes of every
substream east as one AXI4-Stream on its own clock. It is one flat level, `cabac`, on the ASAP7 PDK at 857 MHz,
with 22 SRAM macros at four lanes.

![Routed layout: lanes 0 and 1 in the north macro row, 2 and 3 in the south row, the links on the west edge and the bitstream on the east](doc/images/cabac_routed.png)

## State

The block has full-size RTL, a testbench that passes every run, and a routed, filled and extracted layout with GDS
on the frozen outline. The RTL was frozen at 9ebe979. One change followed, at edda3cf, called for by a review
case: the reset assertion is now synchronized, so that the ready and valid outputs change only on their own clock
edge (doc/design_review.rst, finding 21). `make signoff SIGNOFF_ARGS=--record` at f1d24b0 rebuilt the layout from
synthesis and ran the whole sign-off, which ended in **SIGNOFF FAIL: the block is not signed off**. Every check
passed except these:

- **ir** (open in `signoff/pending`): static drop 4.05% on VSS and 3.80% on VDD against 3%, at the byte FIFO macros
  beside the east core edge.
- **record**: its pending row was stale once the run had written `runs/signoff.csv`, and has been removed.

The project's own checks of that run passed: the scan shift simulation, the four-state reset check and the
floorplan check, apart from the floorplan check's pending row for lane 1's share of the north half, which was stale
and has been removed. Figures that rest on the macros' typical-only timing views or on their Liberty power are
estimates. All figures below come from that run unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1,167 ps at SS, 5% OCV, 35 ps uncertainty | setup +103.3 ps at SS, hold +8.7 ps at FF (estimate for macro paths) | whole run, f1d24b0 |
| Output clock | 1,666 ps | met in the same run | whole run, f1d24b0 |
| Shift mode | 10 ns | setup +4.55 ns, hold +8.7 ps | whole run, f1d24b0 |
| Throughput | at most 7,000 core cycles a CTU | 5,250 (40 CTUs of 16,000 bins) | bench, workload run |
| Size | about 50,000 placed cells | 45,144 synthesized, 55,560 placed | whole run, f1d24b0 |
| Outline | 2:1, 53% starting utilization | die 240.84 x 120.42 um (29,002 um2), 0.531 at the start, 60.1% routed | flow/config.mk, whole run |
| Routing | M1 to M7, M8 and M9 power only | 0 router violations, 370,010 um, nothing above M7 | whole run, f1d24b0 |
| Clocks | slew at most 60 ps at TT | 34.5 ps; skew 44.7 ps; port registers within 29.8 ps of the mean | whole run, f1d24b0 |
| SLVT share | at most 28% of cells | 3.5% | runs/first_routed_pass.rst |
| Static IR drop | 3% per rail at SS, 2 mW a macro | 4.05% (VSS), 3.80% (VDD): **open** | whole run, f1d24b0 |
| Power | | 141.6 mW on the workload, 131.8 mW of it in the macros (estimate) | whole run, f1d24b0 |
| Scan | full scan, 8 chains, one clock each | 7 chains of 1,604 or 1,605 core_clk flops, 776 out_clk flops; shift simulation passes | whole run, f1d24b0 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.4% of branches | whole run, f1d24b0 |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7%, 95.0% | whole run, f1d24b0 |
| DRC, LVS | no class of error beyond a stock block's | pass (the macros are black boxes with no layout) | whole run, f1d24b0 |

## Open items

- Static IR drop over the limit (above). Two denser grids brought it under 2% but cost router markers or hold, and
  were not kept (runs/ir_grid_trials.rst).
- At four lanes the `slices` case no longer meets full CU queues at its picture change; the model's test of that
  stays as an expected failure.
- No bench run reaches a row-number wrap (4,096 rows).
- Two mutants survive without a catching test: a clock inversion at a bin buffer macro's write clock, and an
  inverted term of the byte packer's output handshake.
- The zero-delay simulations never make a synchronizer metastable, so a port that closes after the third edge
  of its clock, which the specification allows, is accepted by the checks but never occurs in them.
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
