# Mossbunker-CABAC

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It takes CU
decisions and pre-binarized non-motion bins on two valid/ready links at its west edge, binarizes the motion syntax
of every CU, codes four CTU rows at once in wavefront order (one row a lane), and sends the coded bytes of every
substream east as one AXI4-Stream on its own clock. It is one flat level, `cabac`, on the ASAP7 PDK at 857 MHz,
with 22 SRAM macros at four lanes.

![Floorplan of the routed layout: lanes 0 and 1 in the north macro row, 2 and 3 in the south row, the out_clk domain at the east edge between the byte FIFOs](doc/images/cabac_plan.png)

The macros and the registers of each lane have the lane's colour, and the `out_clk` domain is red. The links enter on
the west edge and the bitstream leaves on the east edge. `make flow-doc-plan-image` drew the picture from the routed
layout of `make flow-final` at 2ae6253, and [the routed layout with its wires](doc/images/cabac_routed.png) is kept
beside it.

## State

The block is signed off before the kit update. `make signoff SIGNOFF_ARGS=--record` at fe68c48 rebuilt the
layout from synthesis and ran the whole sign-off, which ended in **SIGNOFF PASS**, and the project's own checks
passed with it: the scan shift simulation, the four-state reset check and the floorplan check. `signoff/pending`
is empty. A second whole run at 0329b18, after the slices case change, gave SIGNOFF PASS again with its
figures within 2% of `runs/signoff.csv`. Figures that rest on the macros' typical-only timing views or on their Liberty power are estimates, and
the macros have no layout, so DRC and LVS treat them as black boxes.

The RTL was frozen at 9ebe979. One change followed, at edda3cf, called for by a review case: the reset assertion
is now synchronized, so that the ready and valid outputs change only on their own clock edge
(doc/design_review.rst, finding 21). The last open item, the static drop, was closed at fe68c48 by halving the
pitch of the M8 and M9 mesh (runs/ir_grid_trials.rst). All figures below come from the whole run at fe68c48 unless
the source says otherwise.

The kit update is closed by ECO. `make eco` replaces the 128 banned instances of the routed layout of the frozen
scripts, repairs, reroutes the changed nets and writes the ECO's views in `build/cabac_eco`, with the frozen
design's RTL and scripts unchanged (doc/integration.rst, section Kit update). Its whole sign-off with
`signoff/cabac_eco.toml --record` at 3552c08 ended in **SIGNOFF PASS** and wrote the ECO's rows into
`runs/signoff.csv` (runs/kit_update_eco.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1,167 ps at SS, 5% OCV, 35 ps uncertainty | setup +82.0 ps at SS, hold +9.6 ps at FF (estimate for macro paths) | whole run, fe68c48 |
| Output clock | 1,666 ps | met in the same run | whole run, fe68c48 |
| Shift mode | 10 ns | setup +4.51 ns, hold +9.6 ps | whole run, fe68c48 |
| Throughput | at most 7,000 core cycles a CTU | 5,250 (40 CTUs of 16,000 bins) | bench, workload run |
| Size | about 50,000 placed cells | 45,144 synthesized, 54,854 placed | whole run, fe68c48 |
| Outline | 2:1, 53% starting utilization | die 240.84 x 120.42 um (29,002 um2), 0.531 at the start, 59.9% routed | flow/config.mk, whole run |
| Routing | M1 to M7, M8 and M9 power only | 0 router violations, 368,882 um, nothing above M7 | whole run, fe68c48 |
| Clocks | slew at most 60 ps at TT | 35.5 ps; skew 35.8 ps; port registers within 21.7 ps of the mean | whole run, fe68c48 |
| SLVT share | at most 28% of cells | 2,357 cells, 4.3% of the placed cells (2.0% with fill) | floorplan check, fe68c48 |
| Static IR drop | 3% per rail at SS, 2 mW a macro | 2.94% (VSS), 2.84% (VDD), estimate | whole run, fe68c48 |
| Power | | 141.5 mW on the workload, 131.8 mW of it in the macros (estimate) | whole run, fe68c48 |
| Scan | full scan, 8 chains, one clock each | 7 chains of 1,604 or 1,605 core_clk flops, 776 out_clk flops; shift simulation passes | whole run, fe68c48 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | `signoff run --only lock,design,bench,coverage,mutants` at 43438a2 |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7%, 100% | the same run (95.0% in the whole run at fe68c48) |
| DRC, LVS | no class of error beyond a stock block's | pass (the macros are black boxes with no layout) | whole run, fe68c48 |
| Kit update | no banned instance; macros, pins and outline kept; same limits | 0 of 128 left; setup +102.4 ps at SS, hold +8.7 ps at FF, drop 1.89% (VDD); frozen check passes | ECO whole run, 3552c08 |

## Open items

- The static drop passes with 0.06% to spare on VSS, at the byte FIFOs against the east edge.
- One mutant of the whole run survives, though the mutants check passes: the bin buffer macro written on the
  falling clock edge (`wclk` inverted) cannot be told apart at the ports. The queue never reads the word that it
  writes at the same edge, and reads a word one cycle after its write at the earliest. A probe over all 12 runs
  saw 37,932 pushes in a cycle with a read, never to the same address.
- Late synchronizers are simulated only by the bench's late synchronizer model, which holds a first stage for one
  extra edge at random. `make bench` runs the reset and workload runs under it, but sign-off's bench, coverage and
  mutants do not, since the model binds into the design (specification, section Late synchronizers).
- `make views` was run on a rebuild of fe68c48's scripts rather than on that run's own database.
- The ECO's list of moved frozen cells (`signoff/cabac_eco_moved.toml`) must be written again with
  `make eco-frozen-except` whenever the frozen layout is rebuilt differently. `make signoff` now builds and signs
  off the ECO after the frozen design, and has not yet been run in that form.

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
| `make bench` | sign-off's twelve bench runs in Verilator, the row_wrap run past the 4,096-row wrap (4 to 6 s), then the reset and workload runs with late synchronizers |
| `make bench-4state` | sign-off's twelve runs and the late synchronizer runs in the four-state simulator |
| `make bench-late-sync` | the late synchronizer runs alone |
| `make packer-probe` | the bench on copies of the RTL whose byte packer loads a word over a waiting one, in each lane in turn |
| `make synth` | synthesis of `cabac` |
| `make flow-place` | synthesis, floorplan, grid, scan and placement |
| `make flow-final` | the whole layout to GDS, DEF, netlist and parasitics |
| `make flow-doc-plan-image` | the floorplan picture above, from the routed DEF |
| `make views` | the hand-off views in build/views (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC), each checked |
| `make scan-shift`, `make four-state` | the scan shift simulation and the four-state reset check |
| `make kit-update` | the updated kit in build/kit_update: banned cells, layer RC, extraction rules |
| `make eco` | the kit-update ECO on the frozen routed database, to GDS, DEF, netlists and SPEF in build/cabac_eco |
| `make eco-checks`, `make eco-views` | the project's own checks on the ECO's layout, and its hand-off views in build/views_eco |
| `make eco-frozen-except` | rewrites the moved frozen cells for the ECO's sign-off configuration |
| `make signoff` | rebuilds the layout and the ECO, and runs the whole sign-off of both and the project's own checks |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats, syntax, order rules and resets, enough to verify from.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the design reviews' findings and what covers them.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something.
