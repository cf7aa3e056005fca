# Mossbunker-CABAC

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It takes CU
decisions and pre-binarized non-motion bins on two valid/ready links at its west edge, binarizes the motion syntax
of every CU, codes four CTU rows at once in wavefront order (one row a lane), and sends the coded bytes of every
substream east as one AXI4-Stream on its own clock. It is one flat level, `cabac`, on the ASAP7 PDK at 857 MHz,
with 22 SRAM macros at four lanes. After sign-off the kit update was taken by ECO, as the level `cabac_eco`.

![Floorplan of the routed layout: lanes 0 and 1 in the north macro row, 2 and 3 in the south row, the out_clk domain at the east edge between the byte FIFOs](doc/images/cabac_plan.png)

The macros and the registers of each lane have the lane's colour, and the `out_clk` domain is red. The links enter on
the west edge and the bitstream leaves on the east edge. `make flow-doc-plan-image` drew the picture from the routed
layout of `make flow-final` at cb1a2f2, the release commit, and [the routed layout with its wires](doc/images/cabac_routed.png)
is kept beside it.

## Release 1.0

Release 1.0 is commit cb1a2f2. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit
rebuilt both levels from synthesis, the frozen design first and the ECO on its routed database, and ran the whole
sign-off of each with the release bars, which allow no open item. Both ended in **SIGNOFF PASS**, and the
project's own checks passed: the scan shift simulation and the floorplan check on both layouts, the four-state
reset check on the RTL, and the banned-cell and macro checks on the ECO. `signoff/pending` is empty. The table gives that run's figures
(runs/release_1_0.rst).

Figures that rest on the macros' typical-only timing views or on their Liberty power are estimates. The macros
have no layout, so DRC and LVS treat them as black boxes.

| Target | Specification | `cabac` (frozen design) | `cabac_eco` (after the kit update) |
|---|---|---|---|
| Core clock | 1,167 ps at SS, 5% OCV, 35 ps uncertainty | setup +103.6 ps at SS, hold +7.5 ps at FF | setup +102.4 ps, hold +8.7 ps |
| Output clock | 1,666 ps | met (slack of both clocks above) | met |
| Shift mode | 10 ns | setup +4.470 ns, hold +7.5 ps | setup +4.466 ns, hold +8.7 ps |
| Throughput | at most 7,000 core cycles a CTU | 5,250 (40 CTUs of 16,000 bins) | the same RTL |
| Size | about 50,000 placed cells | 45,144 synthesized, 56,298 placed | 56,368 placed |
| Outline | 2:1, 53% starting utilization, die at most 29,002 um2 | die 240.84 x 120.42 um (29,002 um2), 0.531 at the start, 60.5% routed | outline, pins and pin order kept |
| Routing | M1 to M7, M8 and M9 power only | 0 router violations, 371,525 um, nothing above M7 | 0 violations, 587 nets rerouted |
| Clocks | slew at most 60 ps at TT | 27.2 ps, skew 47.6 ps, port skew 39.2 ps | 27.8 ps, skew 50.2 ps, port skew 42.0 ps |
| SLVT share | at most 28% of cells | 1,557 of 56,298 cells, 2.8% (2.2% with fill) | 1,553, 2.8% |
| Static IR drop | 3% per rail at SS, 2 mW a macro | 1.89% (VDD), 1.70% (VSS), estimate | 1.89%, 1.70%, estimate |
| Power | | 141.9 mW on the workload, 131.8 mW of it in the macros (estimate) | 142.0 mW (estimate) |
| Scan | full scan, 8 chains, one clock each | 7 chains of 1,604 or 1,605 `core_clk` flops, 776 `out_clk` flops; shift simulation passes | shift simulation passes |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | 99.5%, 98.6% |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7%, 100% | 96.7%, 100% |
| DRC, LVS | no class of error beyond a stock block's | pass (the macros are black boxes with no layout) | pass |
| Kit update | no banned instance; macros, pins and outline kept; same limits | 128 banned instances (70 four-input AOI, 58 SLVT below unit drive) | 0 banned; 22 macros in place; frozen check passes (70 cells added, 130 resized, 50 moved) |

Every figure comes from the release run at cb1a2f2 (runs/release_1_0.rst) except the SLVT counts, which were
read off that run's final DEFs. The run table and the records of every run that decided something are in
[runs/README.rst](runs/README.rst).

## Closed and open

Closed since the first sign-off at fe68c48:

- The static drop, which passed with 0.06% to spare, now leaves 1.1 points. M7 straps at 5.4 um over every M5
  pair take the byte FIFO macros' current straight up, and the kit update moved the drop by less than 0.01 point
  (runs/ir_grid_trials.rst). Hold at FF fell from +9.6 to +7.5 ps with the new placement.
- The RTL check compares every register. Only the 16 MVD sign registers stay set apart, because the check reads
  their unpacked arrays in reverse bit order and pairs the x and y signs crosswise
  (runs/rtl_check_sign_registers.rst).
- The `slices` case fills every lane's CU queue at its picture change, and ends a substream of every lane in a
  one-byte word that waits for a full byte FIFO, so the byte packer fault is caught in each lane
  (`make packer-probe`). The `row_wrap` run of `make bench` crosses the 4,096-row wrap. A late synchronizer
  model closes ports after the third edge and delays Gray pointers in `make bench` and CI
  (runs/late_synchronizers.rst).
- The kit update is closed by ECO, with its own sign-off, checks and views (runs/kit_update_eco.rst).

Open:

- One mutant survives, though the mutants check passes: the bin buffer macro written on the falling clock edge
  (`wclk` inverted) cannot be told apart at the ports. The queue never reads the word that it writes at the same
  edge, and reads a word one cycle after its write at the earliest.
- The late synchronizer model binds into the design, so sign-off's bench, coverage and mutants do not run it,
  and the `row_wrap` run is not among sign-off's bench runs, which are limited to twelve.
- At CI's seed the slices run catches the packer fault in lane 1 only with its second waiting word.
- The sign-off's RTL check pairs the MVD sign registers crosswise, so they rest on its random runs and on the
  equivalence checks rather than on its register-by-register comparison.
- Hold at FF is +7.5 ps in the frozen design and +8.7 ps in the ECO, under the flow's 10 ps repair margin, because
  global-route estimates read hold about 4 ps better than extraction.
- The frozen layout holds about 3,000 cells below unit drive of every flavour, placed by the floorplan's first
  repair before the flow's dont-use list applies. Only the SLVT ones are banned by the kit update.
- `signoff/cabac_eco_moved.toml` lists the frozen cells that the ECO moved. It must be written again with
  `make eco-frozen-except` whenever the frozen layout is rebuilt differently.
- The macros have typical-only timing views and no layout, so macro paths, power and drop are estimates.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with their versions and the steps each one runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/cabac.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed design, the floorplan check, a step that shows the floorplan, banned-cell, macro and
barred-stage checks failing on their broken inputs and runs the late synchronizer runs, and a last step for the
speed grade: its design and bench checks, its flow through placement, its early sign-off run, its floorplan check
with its own bound and the barred-master count of every stage. CI_TIME_PLACEHOLDER Other targets:

| Target | What it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | sign-off's twelve bench runs in Verilator, the row_wrap run past the 4,096-row wrap (4 to 6 s), then the reset and workload runs with late synchronizers |
| `make bench-4state` | sign-off's twelve runs and the late synchronizer runs in the four-state simulator |
| `make bench-late-sync` | the late synchronizer runs alone |
| `make packer-probe` | the bench on copies of the RTL whose byte packer loads a word over a waiting one, in each lane in turn |
| `make synth` | synthesis of `cabac`; add `FLOW_LEVEL=cabac_1ghz` to this and the flow targets below for the speed grade, built in build/cabac_1ghz |
| `make flow-place` | synthesis, floorplan, grid, scan and placement |
| `make flow-final` | the whole layout to GDS, DEF, netlist and parasitics |
| `make flow-doc-plan-image` | the floorplan picture above, from the routed DEF |
| `make views` | the hand-off views of the three layouts in build/views, build/views_eco and build/views_1ghz (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC), each checked, with the kit-update scripts beside the ECO's |
| `make flow-port-window FLOW_LEVEL=cabac_1ghz` | setup at SS and hold at FF of the link ports at a saved stage, each corner in a session of its own |
| `make check-barred-stages FLOW_LEVEL=cabac_1ghz` | counts banned and barred masters in every saved stage of a level |
| `make speed-grade-timing`, `make hold-difference` | the released ECO layout timed at 1,000 ps and sorted by class, and the flow's hold estimates against sign-off's |
| `make flow-pin-copy` | rewrites flow/cabac_pins.tcl, the speed grade's fixed pins, from the routed DEF of `cabac` |
| `make scan-shift`, `make four-state` | the scan shift simulation and the four-state reset check |
| `make kit-update` | the updated kit in build/kit_update: banned cells, layer RC, extraction rules |
| `make eco` | the kit-update ECO on the frozen routed database, to GDS, DEF, netlists and SPEF in build/cabac_eco |
| `make eco-checks`, `make eco-views` | the project's own checks on the ECO's layout, and its hand-off views in build/views_eco |
| `make eco-frozen-except` | rewrites the moved frozen cells for the ECO's sign-off configuration |
| `make signoff` | rebuilds the layout, the ECO and the speed grade, and runs the whole sign-off of all three and the project's own checks (RELEASE_TIME_PLACEHOLDER; run it alone, since two at once ran out of memory) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats, syntax, order rules and resets, enough to verify from.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the design reviews' findings and what covers them.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something.
