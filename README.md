# Mossbunker-CABAC

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It takes CU
decisions and pre-binarized non-motion bins on two valid/ready links at its west edge, binarizes the motion syntax
of every CU, codes four CTU rows at once in wavefront order (one row a lane), and sends the coded bytes of every
substream east as one AXI4-Stream on its own clock. It is one flat level, `cabac`, on the ASAP7 PDK at 857 MHz,
with 22 SRAM macros at four lanes. After sign-off the kit update was taken by ECO, as the level `cabac_eco`. The
speed grade `cabac_1ghz` runs the same RTL at 1 GHz for an 8K70 chip, built afresh from synthesis on the updated
kit in the same outline and with the same pins. From release 1.2 the speed grade carries 970 spare cells, and the
level `cabac_1ghz_metal_eco` takes one late functional change on its routed database in metal alone:
`mvd_l1_zero_flag` (ph_mvd_l1_zero_flag), bit 94 of the slice settings packet, with which a bi-predicted CU codes
no list 1 motion vector differences. The level `cabac_tall` is a derivative for a chip floorplan whose slot is
tall: the 857 MHz block in the 2:1 die turned (120.42 by 240.84 um), one band a lane north to south, with both
links on the west long edge and the bitstream on the east long edge, built from synthesis on the updated kit with
the speed grade's spare cells. The level `cabac_lp` is a power-recovery revision of `cabac_eco` for the chips that
take it: every macro clock pin stands behind a clock gate on its port's own access enable, which takes the block from
142.0 mW to 73.7 mW on the sustained workload, in the same outline and with the same pins. The level
`cabac_lp_smvd` takes symmetric MVD (SMVD) into `cabac_lp` as a functional ECO on its routed database: the block
codes sym_mvd_flag, and for a CU that sets it neither reference index nor list 1's difference, with every cell, wire
and clock branch that the change does not need left where it is. Every level carries the repair of the CTU
interlock, which was wrong across a narrower picture, and was laid out and signed off again with it (section CTU
interlock repair).

![Floorplan of the routed layout: lanes 0 and 1 in the north macro row, 2 and 3 in the south row, the out_clk domain at the east edge between the byte FIFOs](doc/images/cabac_plan.png)

The macros and the registers of each lane have the lane's colour, and the `out_clk` domain is red. The links enter on
the west edge and the bitstream leaves on the east edge. `make flow-doc-plan-image` drew the picture from the routed
layout of `make flow-final` at 0f915ce, the layout of the interlock repair, and
[the routed layout with its wires](doc/images/cabac_routed.png) is kept beside it. The speed grade has the same
floorplan and macro placement.

## Tall outline

![Floorplan of the tall outline: four lanes as bands north to south, each lane's macros in one row, the above-flag macros in two columns across the middle bands' boundary, the out_clk domain at the east edge between the middle byte FIFOs](doc/images/cabac_tall_plan.png)

Each lane's macros stand in one row across its band in data-flow order, and the two above-flag macros stand in
columns across the boundary of the middle bands (specification, section Derivative in a tall outline). A lane's row
needs 108.80 um of the core's 116.10 um, and each column 115.68 um of the middle bands' 118.26 um; the floorplan
generator checks both before placement. Each lane pair keeps its logic in its half of the core (95 to 98% of each
lane's named cells), while the placer draws the outer lanes' coders towards the link stage and the above-flag
columns in the middle. Fencing every lane into its own band held the bands but gave 63% more wire and overflow at
global route, so the fences were dropped (runs/tall_outline_floorplan.rst). `make FLOW_LEVEL=cabac_tall
flow-doc-plan-image` drew the picture from the routed layout built at 0f915ce, and `make FLOW_LEVEL=cabac_tall
flow-doc-image FLOW_STAGE=6_final` drew the routed layout with its wires below.

![Routed layout of the tall outline](doc/images/cabac_tall_routed.png)

## Power-recovery revision

![Floorplan of the power-recovery revision: the released floorplan with the 38 macro clock gates marked in yellow beside their macros' clock pins](doc/images/cabac_lp_plan.png)

The macros' Liberty charges 1.345 pJ on both edges of each of the 38 macro clock pins, and the released RTL clocks
every macro on every cycle, so 84.9 mW of `cabac_eco`'s 142.0 mW went into macro clock pins whose port neither read
nor wrote. In `cabac_lp` each pin is gated on exactly its port's enable by an `ICGx8DC` named in the macro wrapper,
and `scan_en` opens the gates in shift, as it does every clock gate of the design. The RTL is the released RTL with
a patch that make applies to a copy (`make power-recovery-rtl`), so the released levels keep their sources. The
tree scripts hang each gate, 2 um from its pin, where they hung the pin, and the pins come within 10 ps of their
registers' mean arrival. The project's gating check counts each pin's edges against its port's accesses on the
workload run and fails on the released RTL. `make FLOW_LEVEL=cabac_lp flow-doc-plan-image` drew the picture from
the routed layout built at 0f915ce, with each gate marked beside its pin (specification, section Power-recovery
revision, and runs/power_recovery_signoff.rst).

| Group | `cabac_eco` (mW) | `cabac_lp` (mW) |
|---|---|---|
| Macros, Liberty | 87.80 | 19.76 |
| Macros, 2 mW charged to each | 44.00 | 44.00 |
| Clock tree | 3.26 | 2.68 |
| Sequential | 4.51 | 4.50 |
| Combinational | 2.43 | 2.61 |
| Total | 141.99 | 73.55 |

Both columns are the sign-off runs of the interlock repair's layouts, by `make power-table`.

Gating the byte FIFOs' side words and the group FIFOs' entries as well saved 2.05 mW more, but that build from
synthesis lost 34 ps of setup on the coder, so it was measured and not kept (runs/power_recovery_trials.rst).

## Symmetric-MVD change

![Floorplan of the symmetric-MVD change: the power-recovery revision's floorplan with the 763 cells that the change added marked in black over each lane's motion binarizer](doc/images/cabac_lp_smvd_plan.png)

The RTL change is a patch on a copy of the power-recovery RTL (`make smvd-rtl`): bit 93 of the slice settings
(`smvd_enabled`) in each lane's configuration, behind its settings clock gate, and sym_mvd_flag from bit 63 of the
CU packet, qualified once in the binarizer, where it shares slot 23 with cu_affine_type_flag and takes context 31.
The mask keeps its 38 slots and every clock-gate enable stays. No tool computes a functional patch, so the project's
netlist patch (`make smvd-patch`) finds the changed points of `cabac_lp`'s routed netlist against the new synthesis
by simulation and SAT, copies their cones cut only at registers, ports and nets proved equal, removes the base cells
that only the old cones used, and proves its own result. The layout stages then take the patch on a copy of the
routed database, hang each new register on a leaf of its own clock gate beside a flop of that leaf, place the new
cells with the base locked, route them, time the whole block from sign-off's extraction and repair what misses
(specification, section Symmetric-MVD change). `make smvd-doc-image` drew the picture from the signed-off layout
of the interlock repair, built at 0f915ce.

| Unit, each lane | Changed points | Cells added | Cells removed |
|---|---|---|---|
| Motion binarizer | 66 registers (48 group FIFO entry bits, 3 head bits, 12 mask bits, 3 MVD count bits), 1 new flop | 167 to 222 | 584 in all four lanes, counted apart because synthesis names them by number |
| Lane configuration | 1 new flop | 1 | 0 |
| CU queue, coder, macros, clock gates, outputs | none | 0 | 0 |
| Placement's and sign-off repair (whole block) | | 4 and 0 buffers | 0 |

| Figure | `cabac_lp` | `cabac_lp_smvd` |
|---|---|---|
| Setup at SS | +89.8 ps (`pin_valid`) | +90.1 ps (`pin_valid`); changed cones +115.7 ps |
| Hold at FF | +8.5 ps (`pin_word[37]`) | +7.7 ps (`pin_word[37]`); changed cones +15.0 ps |
| `context_state[24]` to `context_slice[1]`, lane 0 | +148.5 ps | +148.5 ps |
| Power: macros, Liberty / charged / clock tree / sequential / combinational | 19.76 / 44.00 / 2.68 / 4.50 / 2.61 mW | 19.71 / 44.00 / 2.69 / 4.51 / 2.60 mW |
| Power, total | 73.55 mW | 73.51 mW |
| Wirelength | 371,644 um | 373,398 um |
| Cells added, removed, resized, moved | | 763, 584, 0, 0 |
| Nets rerouted | | 2,680 |
| Scan | 12,011 flops in 8 chains | 12,019, the new flops on chains 2, 3 and 4 |

Both columns come from the sign-off runs of the interlock repair's layouts, the power by `make power-table` and the
moved ends by `eco/smvd/slack_moves.py` on the two runs' timing tables.

## CTU interlock repair

Where a picture narrower than the pictures before and after it lay between them, the CTU interlock let a newer row
write a column of the above-flag store before an older, wider row had read or written it, so CUs on the top edge of
a CTU took the neighbours of their cu_skip_flag, pred_mode_flag, merge_subblock_flag and inter_affine_flag contexts
from the wrong row. Every level carried the fault. A lane now starts CTU (*r*, *c*) only once every earlier row has
passed column *c* or ended, and order rule 2 orders CTU (*r*, *c*) after CTU *c* of every earlier row that has one,
so that no order that the senders may use can hang (interface specification, sections Order rules for senders and
Shared resources). The cases `interlock_narrow_a`, `interlock_narrow_b` and `interlock_held` fail on the RTL before
the repair and pass on the RTL of every level (`make bench-interlock`, which `make bench` runs, and `make
bench-interlock-levels`, both in CI's checks step).

The seven levels took the repair as one layout change, each by a new run of its own flow from an empty build
folder: `cabac`, `cabac_1ghz`, `cabac_tall` and `cabac_lp` from synthesis, and `cabac_eco`, `cabac_1ghz_metal_eco`
and `cabac_lp_smvd` by their ECOs on the new routed databases, with the ECOs' exception lists written again. Each
then signed off with every own check (runs/interlock_repair.rst). The new layouts needed four changes to the flows:

- `cabac` places its pins from `flow/cabac_pins.tcl`, the pins of the released layout, which the speed grade and the
  power-recovery revision already take, so that the block keeps its place in the chip. `flow/pins.tcl`, whose
  regions first placed them, is no longer used by any level; it runs at 33b5b43.
- `cabac` routes the nets that the router leaves with markers at macro pins again first, as the updated-kit levels
  do.
- The tall outline moves each lane's byte FIFO read pointers into its band's east gap after global placement.
- The speed grade pads its link inputs for hold to 6 ps, and the metal-only change routes on M2 to M6 and keeps M7
  to M9, because every net that can carry the take strobe it taps in lanes 0 and 3 now runs on M6.

## Release 1.6

Release 1.6 is commit 37f49ca, the CTU interlock repair. `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of that commit rebuilt all seven levels from an empty build folder and ran the whole sign-off of each with the
release bars. All seven ended in **SIGNOFF PASS**, with the record check at 16 of 16 figures at each, and every own
check passed. It took 112 minutes, with CI beside it for the first 19 (runs/release_1_6.rst). Every level's final
DEF is the same, byte for byte, as that of the build whose figures the README gives. `signoff/pending` is empty.

## Release 1.5

Release 1.5 is commit 33b5b43. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt
the seven levels, the six of release 1.4 from synthesis and the symmetric-MVD change from `cabac_lp`'s routed
database through its synthesis, netlist patch and layout stages, and ran the whole sign-off of each with the
release bars. All seven ended in **SIGNOFF PASS**, with the record check at 16 of 16 figures at each, and the
project's own checks passed, those of the symmetric-MVD change included: scan shift through 12,015 flops, the
four-state reset check, the floorplan and banned-cell checks, no barred master in its five stages, the gating check
on its workload, the macro gate check, the change report, and the tests of the netlist patch and the change report.
It took 227 minutes, with CI and other runs beside it for about 50 of them (runs/release_1_5.rst). Every level's
figures equal release 1.4's, and the symmetric-MVD layout is its recorded run's byte for byte. `signoff/pending`
is empty. At the release commit the level's mutants check let one packer mutant survive while passing; the slices
rows that kill it came after (e60bf4a).

## Release 1.4

Release 1.4 is commit edb735f. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt
the six levels from synthesis, the frozen design first, the ECO on its routed database, the speed grade with its
spare cells, the metal-only change on the speed grade's routed database, the tall outline and the power-recovery
revision, and ran the whole sign-off of each with the release bars, which allow no open item. All six ended in
**SIGNOFF PASS**, and the project's own checks passed: the scan shift simulation, the floorplan check and the
four-state reset check at every level, the banned-cell and macro checks on the ECO, the banned-cell check and the
barred-master count of every stage on the speed grade, the tall outline and the power-recovery revision, the spare
report on the speed grade and the tall outline, the design file check and the patch points' cut, pruning and splice
tests on the metal-only change, the pin-order check on the tall outline, and the gating check, the macro gate check
and the macro clock table on the power-recovery revision. It took 110 minutes, run alone (runs/release_1_4.rst).
`signoff/pending` is empty. The first five levels came out byte for byte as in release 1.3 (e483243), and
`cabac_lp` as in its recorded run.

![Floorplan of the metal-only change: every spare cell in black, the 36 that the change wired in yellow, over the lanes' logic in their colours](doc/images/cabac_1ghz_metal_eco_spares.png)

`make metal-eco-doc-image` drew the spare cells of the metal-only change from the layout of the release run
(the same DEF as at 47ee99c), with the groups over each lane's motion logic and the nine spares of each lane's
patch.

Figures that rest on the macros' typical-only timing views or on their Liberty power are estimates. The macros
have no layout, so DRC and LVS treat them as black boxes.

| Target | Specification | `cabac` (frozen design) | `cabac_eco` (after the kit update) | `cabac_1ghz` (speed grade, with spares) | `cabac_1ghz_metal_eco` (metal-only change) | `cabac_tall` (tall outline) | `cabac_lp` (power recovery) | `cabac_lp_smvd` (symmetric MVD) |
|---|---|---|---|---|---|---|---|---|
| Core clock | 1,167 ps at SS (1,000 ps for the speed grade), 5% OCV, 35 ps setup and 8 ps hold uncertainty | setup +92.9 ps at SS, hold +9.0 ps at FF | setup +85.4 ps, hold +9.6 ps | setup +9.5 ps, hold +9.8 ps | setup +9.5 ps, hold +9.8 ps | setup +39.8 ps, hold +14.1 ps | setup +89.8 ps, hold +8.5 ps | setup +90.1 ps, hold +7.7 ps |
| Output clock | 1,666 ps | met (slack of both clocks above) | met | met | met | met | met | met |
| Shift mode | 10 ns | setup +4.434 ns, hold +9.0 ps | setup +4.423 ns, hold +9.6 ps | setup +4.458 ns, hold +9.8 ps | setup +4.458 ns, hold +9.8 ps | setup +4.527 ns, hold +14.1 ps | setup +4.448 ns, hold +8.5 ps | setup +4.448 ns, hold +7.7 ps |
| Link ports | CU 525 ps, bin 760 ps, bitstream 833 ps out and 667 ps in on `out_clk` | met; bin inputs +102.2 ps setup, CU inputs +25.9 ps hold | met; +101.9 ps, +26.2 ps | met; `bin_valid` +9.5 ps setup, `cu_data[29]` +9.8 ps hold | met; `bin_valid` +9.5 ps setup, `cu_data[29]` +9.8 ps hold | met; bin inputs +116.6 ps setup, CU inputs +28.8 ps hold (`cabac_eco`: +101.9 ps, +26.2 ps) | met; `bin_valid` +89.8 ps setup, `cu_data[37]` +8.5 ps hold (`cabac_eco`: +101.9 ps, +26.2 ps) | met; `bin_valid` +90.1 ps setup, `cu_data[37]` +7.7 ps hold (`cabac_lp`: +89.8 ps, +8.5 ps) |
| Throughput | at most 7,000 core cycles a CTU | 5,250 (40 CTUs of 16,000 bins) | the same RTL | 5,250, with the bench at 1,000 ps | 5,250 on the patched bench at 1,000 ps, with the flag's cases | 5,250 | 5,250 | 5,264 on the level's workload, with SMVD in every slice |
| Size | about 50,000 placed cells (planned 100,000 for the speed grade, barred at 150,000) | 45,336 synthesized, 56,448 placed | 56,509 placed | 45,234 synthesized, 56,958 placed, of them 990 spares and 99 tie cells | 45,259 synthesized from the patched RTL, 56,958 placed, 36 spares used | 45,240 synthesized, 54,422 placed, of them 1,040 spares and 104 tie cells | 45,254 synthesized, 52,898 placed | 45,343 synthesized from the patched RTL, 53,077 placed; 763 cells added, 584 removed |
| Outline | 2:1, die at most 29,002 um2, starting utilization 0.53 (at most 0.56 for the speed grade) | die 240.84 x 120.42 um (29,002 um2), 0.532 at the start, 60.5% routed | outline, pins and pin order kept | the die, pins and pin order of `cabac`, 0.536 at the start with the spares (0.532 without), 60.8% routed | outline, pins, pin order, clock tree, every cell and M7 to M9 kept | 1:2, die 120.42 x 240.84 um (29,002 um2), 0.532 at the start, 0.536 with the spares (at most 0.56) | the outline, pins and pin order of `cabac_eco` (0 changes), 0.533 at the start | outline, pins, pin order, placement and clock tree of `cabac_lp` kept (frozen check, 584 removed cells and 8 new sinks excepted) |
| Routing | M1 to M7, M8 and M9 power only | 0 router violations, 372,582 um, nothing above M7 | 0 violations, 613 nets rerouted | 0 violations, 371,830 um, nothing above M7 | 0 violations, 76 nets rewired on M2 to M6 and V1 to V5 | 0 violations, 372,553 um, nothing above M7 | 0 violations, 371,644 um, nothing above M7 | 0 violations, 373,398 um, 2,680 nets rerouted, nothing above M7 |
| Clocks | slew at most 60 ps at TT, port registers within 5% of the period of the mean | 25.9 ps, skew 44.1 ps, port skew 31.4 ps | 26.4 ps, skew 44.1 ps, port skew 32.1 ps | 35.0 ps, skew 32.0 ps, port skew 19.0 ps | 35.0 ps, skew 32.0 ps, port skew 19.0 ps | 33.2 ps, skew 37.2 ps, port skew 30.0 ps, arrival 339.6 ps at SS (326.6 ps in `cabac`) | 34.4 ps, macro clock pins at most 29.2 ps, skew 35.4 ps, port skew 18.3 ps, arrival 283.5 ps at SS (329.1 ps in `cabac_eco`) | 34.4 ps, skew 35.3 ps, port skew 18.3 ps, arrival 283.5 ps at SS |
| SLVT share | at most 28% of cells | 1,488 of 56,448 cells, 2.6% | 1,469 of 56,509, 2.6% | 2,768 of 56,958, 4.9% | 2,768 of 56,958, 4.9% | 2,475 of 54,422, 4.5% | 2,525 of 52,898, 4.8% | 2,500 of 53,077, 4.7% |
| Static IR drop | 3% per rail at SS, 2 mW a macro (2.34 mW at 1 GHz) | 1.89% (VDD), 1.70% (VSS), estimate | 1.89%, 1.70%, estimate | 2.11%, 1.90%, estimate | 2.11%, 1.90%, estimate | 1.53%, 1.48%, estimate | 1.20%, 1.09%, estimate | 1.20%, 1.10%, estimate |
| Power | at most 90 mW on the workload for `cabac_lp`, 2 mW a macro | 141.9 mW on the workload, 131.8 mW of it in the macros (estimate) | 142.0 mW (estimate) | 164.4 mW at 1,000 ps, 152.4 mW of it in the macros (estimate) | 164.4 mW (estimate) | 141.7 mW (estimate) | 73.5 mW (estimate), 63.8 mW of it in the macros | 73.5 mW (estimate), 63.7 mW of it in the macros |
| Scan | full scan, 8 chains, one clock each | 7 chains of 1,605 `core_clk` flops, 776 `out_clk` flops; shift simulation passes (12,011 flops) | shift simulation passes | the same chains with the 99 spare flops; shift simulation passes (12,110 flops) | shift simulation passes through the four used spare flops (12,110 flops) | 8 chains reordered by clock leaf, with 104 spare flops; shift simulation passes (12,115 flops) | 8 chains reordered by clock leaf; shift simulation passes (12,011 flops) | the 8 new flops stitched beside flops of their own gated leaves, on chains 2, 3 and 4; shift simulation passes (12,019 flops) |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | 99.5%, 98.6% | 99.5%, 98.6% | 99.5%, 98.6% on the patched RTL | 99.5%, 98.6% | 99.5%, 98.6% on the level's RTL | 99.5%, 98.6% on the level's RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% on the patched RTL | 96.7%, 100% | 100%, 100% on the level's RTL | 100%, 100% on the level's RTL |
| DRC, LVS | no class of error beyond a stock block's | pass (the macros are black boxes with no layout) | pass | pass | pass | pass | pass | pass |
| Kit update | no banned instance; macros, pins and outline kept; same limits | 156 banned instances (58 four-input AOI, 98 SLVT below unit drive) | 0 banned; 22 macros in place; frozen check passes with the clock tree kept (61 cells added, 158 resized, 69 moved) | 0 banned in the final netlist and DEF, no barred master in 20 stages | 0 banned | 0 banned in the final netlist and DEF, no barred master in 20 stages | 0 banned in the final netlist and DEF, no barred master in 20 stages | 0 banned in the final netlist and DEF, no barred master in 5 stages |
| Metal-only change | spare cells in the speed grade; the change in metal alone, equal to the patched RTL, with no cell added, removed, resized or moved and the layers above its routing kept | none | none | 990 spares in 99 groups, none used | 36 spares used (nine a lane), 954 left, of them 736 in groups wired on M5 and below; equivalence to the patched RTL's synthesis and the RTL check on the patched copy pass; frozen check passes with base layers, clock tree, pins, outline and M7 to M9 kept, 76 nets rerouted | 104 spare groups, none wired on M6 or above (tie nets on M1 to M3) | none, no spare cells | none |

Every figure of the seven levels comes from the layouts of the interlock repair, built from an empty build folder
at 0f915ce on 4 threads and rebuilt byte for byte by the release 1.6 run at 37f49ca, and from their sign-off runs with `--record`, which wrote every level's rows of
`runs/signoff.csv` (runs/interlock_repair.rst). The link port figures are `make flow-port-window` on each level's
sign-off extraction with propagated clocks, and the power by group `make power-table`. The SLVT counts are the
floorplan check's on the final DEFs without fill and taps, and the spares for a change that keeps M6 to M9 are the
spare report's count on the final DEFs of the two 1 GHz levels (integration notes, section Hand-off views). The run
table and the records of every run that decided something are in [runs/README.rst](runs/README.rst).

## Closed and open

Closed by the CTU interlock repair:

- A lane starts CTU (*r*, *c*) only once every earlier row has passed column *c* or ended, and order rule 2 orders
  CTU (*r*, *c*) after CTU *c* of every earlier row that has one. The interface specification (rule 2, the deadlock
  list, the CTU interlock and above-flag store), the specification's interlock paragraph and the integration notes'
  sender list say so. The three interlock cases fail on the RTL before the repair (0 of 3) and pass on the RTL of
  every level (3 of 3, and 9 of 9 on the three patched copies), in `make bench` and in CI's checks step. The model
  tests refuse the fault report's orders under the new rule 2, and the front-end unit bench checks every above-flag
  access against every lane's progress.
- All seven levels were laid out again with the repair as one change, and each ends in **SIGNOFF PASS** under its
  configuration, with its record written, and passes every own check: scan shift, the four-state reset check and
  the floorplan check at every level; the banned-cell and macro checks of the ECO; the banned-cell check and the
  barred-master count of every stage of the speed grade, the tall outline, the power-recovery revision and the
  symmetric-MVD change; the spare reports and their test; the metal-only change's design file check and its
  patch-point, pruning and splice tests; the pin order of the tall outline; the gating, macro gate and macro clock
  checks of the power-recovery revision; and the symmetric-MVD change's gating and macro gate checks, change report
  and the tests of its netlist patch and change report (runs/interlock_repair.rst).
- `cabac` keeps the released pins: the 295 pins of its new layout equal `flow/cabac_pins.tcl`, compared on the final
  DEF. Every level with a frozen check passes it against its base, and `make views` builds and checks the seven levels'
  views, with every model within 2.0 ps of its layout.

Closed for `cabac_lp_smvd`:

- `cabac_lp_smvd` signs off under `cabac_lp`'s locked limits, included unchanged, with the routed netlist proved
  equal to the patched RTL's synthesis, the RTL check against the patched RTL, the frozen check on `cabac_lp`'s
  pins, pin order, outline, placement and clock tree, the level's bench on the patched copies, coverage and mutants
  on its RTL, and the change's size within its goals (763 cells added, 584 removed, 0 resized or moved, 2,680 nets
  rerouted). Its own checks pass: scan shift through the eight chains with the eight new flops, the four-state reset
  check, the floorplan check, the banned-cell check and the barred-master count of its five stages, the gating check
  on its workload, the macro gate check, the change report, and the tests of the netlist patch and the change
  report.
- Worst setup is +90.1 ps against `cabac_lp`'s +89.8 ps, on the same `pin_valid` end, every changed cone keeps
  +115.7 ps of setup and +15.0 ps of hold, and the coder's `context_state[24]` to `context_slice[1]` path kept its
  +148.5 ps. Worst hold is +7.7 ps against +8.5 ps (see Open).
- The level's workload takes 5,264 cycles a CTU with SMVD in every slice, and 73.51 mW.
- The level's mutants check kills every mutant of its draw (30 of 30, and 20 of 20 in control logic), with the
  slices rows that kill lane 2's packer mutant (runs/smvd_packer_mutant.rst).
- The gating check sees above-flag bank 1's gate open on the `cu_layout` run (`make check-gating-above`, 160 edges
  for 160 accesses), and `make check-gating-smvd` passes on the level's workload (38 pins).

Closed in release 1.4:

- `cabac_lp` signs off under its locked limits (`signoff/cabac_lp.limits.toml`, the limits of `cabac` with a power
  goal of at most 90 mW) at 73.7 mW, with the outline, pins and pin order of `cabac_eco` held by sign-off's frozen
  check, and every own check: scan shift through all eight chains, the four-state reset check, the floorplan check,
  the banned-cell check and the barred-master count of every stage, the gating check, the macro gate check and the
  macro clock table (runs/power_recovery_signoff.rst).
- Every one of the 38 macro clock pins is gated on exactly its port's enable, which the gating check shows on the
  workload run, edge for edge, and each stands on an `ICGx8DC` of its own in the layout, with 25.3 to 28.3 ps of
  slew at TT. The tree scripts hang the gates where they hung the pins, and the released levels' layouts do not
  change (a rebuild of `cabac` gave its routed DEF byte for byte).
- The power is reported by group and by macro type before and after (`make power-table`), and the specification
  gives the baseline, the access rates, the estimate and the gate's drive (section Power-recovery revision).
- make takes `FLOW_HOME` as /opt/orfs/flow where the environment sets none, as `.ci/run` does.
- The tall outline's link-input hold was timed again at FF. Its budgets count from a register that the longer trunk
  delays as much as the port registers, so the trunk is not the cause of its hold buffers (see Open), and the
  integration notes count the spares within reach of each lane's motion logic and say why lane 3 has five dense
  groups.

Closed in release 1.3:

- `cabac_tall` signs off under its locked limits (`signoff/cabac_tall.limits.toml`, the limits of `cabac` with the
  1:2 die) with every own check: scan shift through all eight chains with the spare flops, the four-state reset
  check, the floorplan check with the band items and the level's bound, the banned-cell check and the barred-master
  count of every stage, the spare report, which expects no spare group wired on M6 or above, and the pin-order check
  (runs/tall_outline_signoff.rst). Its link ports keep more setup and hold than `cabac_eco` on the same kit.
- The floorplan generator, pin plan and settings take the level as a parameter: `flow/floorplan.py --arrangement
  bands`, `flow/pin_plan.py` from the interface table, and `flow/updated_kit.mk`, which the speed grade shares.
  The plan's arrangement was chosen over a second one at global route (runs/tall_outline_floorplan.rst).
- The scan chains are walked again by clock leaf once the tree is built, which took the hold padding of scan hops
  from 3,904 buffers in `cabac` to 380 and gained setup (runs/added_cells_by_cause.rst).
- The spare groups' tie nets are held to M2 and M3 and the spare flops' scan hops to M2 to M5, so every group of the
  tall outline can serve a change that keeps M6 to M9.

Closed in release 1.2:

- The speed grade carries spare cells: a group of nine gates and a scan flop in every 20 um tile of the core and in
  10 um tiles over each lane's motion binarizer and configuration, 97 groups in all (specification, section Spare
  cells). Its floorplan check counts them in the starting utilization, 0.536 against 0.56, and it signs off again
  with them (runs/spare_cells_speed_grade.rst).
- `cabac_1ghz_metal_eco` takes `mvd_l1_zero_flag` on the speed grade's routed database in metal alone, with the
  RTL, model and cases changed by patches in eco/ on copies. Its sign-off passes under the speed grade's locked
  limits with no cell added, removed, resized or moved, the base layers, clock tree, pins and outline kept, and M6
  to M9 unchanged, and the routed netlist is proved equal to the patched RTL's synthesis (runs/metal_eco_layout.rst).
  The patched bench matches the patched model with the flag set and clear, and the patched RTL gives release 1.1's
  bytes on the released cases, in which the bit is clear.
- The port hold repair of the speed grade frees only the buffers that it barred, so that a buffer barred before
  the stage stays barred.
- The closed items of release 1.1 stand.

Open:

- `cabac_lp`'s link inputs are padded for hold to 15 ps at global route, yet sign-off reads `cu_data[37]` at +8.5 ps
  at FF (the layout tool +6.6 ps on the same extraction), under `cabac_eco`'s +9.6 ps. Its worst setup is +89.8 ps
  on `bin_valid`. The margin was not raised.
- `cabac_lp`'s clocks arrive earlier than `cabac_eco`'s: the mean `core_clk` arrival at SS is 283.5 ps against 329.1
  ps, and `out_clk`'s 178.5 ps against 200.0 ps (sign-off's figures of the interlock repair's layouts).
- Gating the byte FIFOs' side words and the group FIFOs' entries on their writes saved 2.05 mW more, but its build
  from synthesis lost 34 ps of setup on the coder, and whether the gates or the new synthesis cost it was not
  separated (runs/power_recovery_trials.rst).
- The workload run never accesses above-flag bank 1. The `cu_layout` run, 34 CTUs wide, does so 160 times, and
  `make check-gating-above` counts 160 edges at bank 1's clock pin. `make signoff` runs it with the level's own
  checks, but CI runs neither it nor its test (about a minute each). The shift power with the macro gates open,
  about 10.2 mW at the 10 ns shift period, is computed from the Liberty energy, not measured.
- The byte packer probe (`make packer-probe`) stops at its first build, because the locked probe calls the locked
  bench runner's `build_verilator` and `judge` with their older arguments. Both files are locked, so a repaired copy
  outside the repository gave the per-lane figures of runs/smvd_packer_mutant.rst, which the repository cannot
  rebuild. The level's slices case kills the packer mutant in lane 2 on the slices run's own seed, but on the
  output's random draws, not by construction.
- The netlist patch copies each changed register's cone from its D pin, so each lane's 48 group FIFO entry bits take
  a copied write multiplexer of their own where one new payload net would do. A smaller patch would need cuts at
  nets whose function changes, which the script does not find. The patch's test cuts at the changed points' own D
  nets, not deeper in a cone.
- The new flops took their clock leaf from their first place in the patch stage, before global placement moved
  them. Each stays on a leaf of its own clock gate and beside its stitched neighbour in the chain.
- `cu_data[37]`'s hold at FF is 0.8 ps lower in `cabac_lp_smvd` than in `cabac_lp` (+7.7 against +8.5 ps), from the
  router's new neighbours of its wires, and the block's worst in sign-off. The change's repair stage timed the
  whole block at +14.0 ps of hold from sign-off's extraction of the routed stage and mended nothing, and the layout
  tool reads the final layout's CU inputs at +5.9 ps, so the three timings of this end disagree by up to 8 ps.
- The stage trial's first repair left two shorts that extraction refused; the repair that the level uses touched two
  cells in release 1.5's layout and none in the interlock repair's, whose routed layout sign-off alone checks.
- In `short_b`, lanes 0 and 2 go from allowing SMVD before the reset to forbidding it after, but code no CU that
  could take the flag, so a stale setting across the reset would not show there.
- `cabac_lp` keeps placement's scan-enable tree too (942 cells in release 1.5's layout, not counted again).
- The tall outline keeps placement's own scan-enable tree, 949 cells in 17 levels in release 1.5's layout, where two
  levels of about 534 buffers would serve. Rebuilding it after global placement lost 17 ps of setup at global route on the mean of three
  placement draws, and the best draw, routed, gave away 5 ps of hold at FF for 6 ps of setup. Keeping `scan_en` from
  placement's repair or building the tree at the stitch failed on `cabac` (runs/tall_outline_floorplan.rst,
  runs/added_cells_by_cause.rst).
- In release 1.5's layouts the tall outline's link inputs kept 1,094 SLVT hold buffers of their own, against 541 in
  `cabac_eco` (the 2,110
  that were inserted include the repair after the tree, which the repair at global route replaces). Their budgets
  count from a register near the mean clock arrival, which the longer trunk delays as much as the port registers.
  The trunk adds only the spread of the derates on its delay, 3.8 ps at FF, and the rest comes from the 15 ps
  margin for `cabac_eco`'s +8.7 ps, a shorter path from pin to register and the SLVT buffers' smaller delay
  (runs/tall_outline_link_hold.rst). A lower margin was not tried.
- In the tall outline each lane keeps to its pair's half of the core, but only 56 to 69% of a lane's named cells
  stand in its own band.
- Setup and hold are thin at both 1 GHz levels: +9.5 ps of setup on `bin_valid` and +9.8 ps of hold on
  `cu_data[29]` in each. The link inputs are padded for hold to 6 ps at global route, the 6 ps that a top's flat
  timing may take, and sign-off reads them 4 ps or more above it. The first layout of the interlock repair, padded
  to 8 ps, read `bin_valid`'s setup at +0.4 ps.
- The metal-only change's patch points are found by function on random states of the routed netlist, and its cut
  is checked by simulation, not proved; sign-off's equivalence check is the proof. An earlier mask patch took a tap
  that the cut itself had changed, which only equivalence caught (runs/metal_eco_layout.rst).
- On the speed grade's layout of the interlock repair, every copy of the take strobe that the metal-only change taps
  in lanes 0 and 3 runs on M6, so the change now routes on M2 to M6 and keeps only M7 to M9. A change that must keep
  M6 would need a tap that keeps the base's wires and routes only a new branch, which the scripts do not do. The
  change prunes no net on this base, so its pruning test runs on five stand-in nets. Lane 2's take strobe, which the
  change taps, had 46.4 ps of setup at SS in the base, under the 100 ps budgeted for two spare stages
  (`make metal-eco-candidates`); the change still signs off, with +9.5 ps on `bin_valid` its worst. In release 1.5's layout keeping
  M6 to M9 needed one net of lane 3 pruned to its base wires, since it only lost pins. Another base may
  route other nets above M5 where a change must reroute them.
- In the reset runs, the flag is set in lanes 0 and 1 when the reset comes, but no PRED_BI CU has yet been coded
  with it, and no lane's first CU after the reset is bi-predicted (runs/metal_eco_cases.rst).
- The router leaves a few markers at macro pins beside the macros' supply stripes in some placements, so every level
  routes those nets again first after detailed routing. `cabac` needed it for the first time on the interlock
  repair's layout (30 markers on 10 nets, cleared in one round).
- One mutant survives, though the mutants check passes: the bin buffer macro written on the falling clock edge
  (`wclk` inverted) cannot be told apart at the ports.
- The late synchronizer model binds into the design, so sign-off's bench, coverage and mutants do not run it,
  and the `row_wrap` run is not among sign-off's bench runs, which are limited to twelve.
- At CI's seed the slices run catches the packer fault in lane 1 only with its second waiting word.
- The sign-off's RTL check pairs the MVD sign registers crosswise. A retry with signoff 1.6d still found 275
  registers different without the set-apart entries, so the 16 registers stay set apart and rest on its random
  runs and on the equivalence checks (runs/rtl_check_sign_registers.rst).
- Hold at FF is +9.0 ps in the frozen design and +9.6 ps in the ECO, under the flow's 10 ps repair margin.
- `signoff/cabac_eco_moved.toml` and `signoff/cabac_lp_smvd_except.toml` list the frozen cells that the two ECOs
  moved or removed. Each must be written again (`make eco-frozen-except`, `make smvd-frozen-except`) whenever its
  base layout is rebuilt differently. `flow/cabac_pins.tcl` holds the released pins, which every level in the 2:1
  outline now takes.
- The senders' order of the fault report for cases A and B breaks the new rule 2. The model's rule check refuses
  it, and the bench does not run it. The committed cases reach the hazard in orders that rule 2 allows, by lane
  timing, and `interlock_held` was seen failing on the old RTL at seeds 1 to 4 only.
- The reference model keeps one set of above flags a column, which is right only because it codes the rows in
  order. Its tests check every read of every case against the row above.
- The front-end unit bench's early-publishing input is caught on some runs only, so its make target uses lane 2 at
  seed 8, which fails as it must.
- The tall outline's worst setup fell from +119.1 ps to +39.8 ps, on lane 3's binarizer (`active_mask[32]` to a
  group FIFO entry), and `cabac`'s from +103.6 ps to +92.9 ps, on lane 1's context read. Neither was traced
  further.
- The integration notes' figures of the hand-off views, clock arrivals and spare groups, where they name a run before
  the interlock repair, are those runs' and were not measured again. `make views` on the repaired layouts passed its
  checks, with every model within 2.0 ps of its layout.
- The macros have typical-only timing views and no layout, so macro paths, power and drop are estimates.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` (make takes /opt/orfs/flow where the environment sets none), OpenROAD, Verilator, KLayout, Python 3,
and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
their versions and the steps each one runs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/cabac.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed design, the floorplan check, a step that shows the floorplan, banned-cell, macro and
barred-stage checks and the power table failing on their broken inputs, with the spare report and the metal-only
change's design file check, and runs the late synchronizer runs and the three interlock cases on the released RTL
and on every patched copy, a step for the speed grade (its lock, design and bench checks, its flow
through placement, its early sign-off run, its floorplan check with its own bound and the barred-master count of every
stage), a step for the metal-only change (its patches applied and refused on broken copies, the patched
model's tests and cases, its lock, design and bench checks, and the patched RTL on the released cases), a step for
the tall outline (its lock and design checks, its flow through placement, its floorplan check with the band
items and its bound, and the pin order of the placed design), a step for the power-recovery revision (its
patch applied and refused on a shifted copy, its lock and design checks, the gating check on its RTL and on the
released RTL, where it must fail, and the macro gate check's test) and a last step for the symmetric-MVD change (its
RTL, model and case patches applied and refused on broken copies, the patched model's tests and cases, its lock,
design and bench checks on the patched copies, the gating check on its workload, and the tests of the netlist patch
and the change report on their broken inputs). It took 17 minutes (1,022 s) alone from a clean checkout at 937ea4f
with 13 steps. From a clean checkout at 37f49ca under `env -i` with an empty HOME it passed 14 of 14 in 19 minutes
(1,127 s, 151 s of them in the checks step with the interlock cases) while a release run shared the machine.
Other targets:

| Target | What it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | sign-off's twelve bench runs in Verilator, the row_wrap run past the 4,096-row wrap (4 to 6 s), then the reset and workload runs with late synchronizers |
| `make bench-4state` | sign-off's twelve runs and the late synchronizer runs in the four-state simulator |
| `make bench-late-sync` | the late synchronizer runs alone |
| `make packer-probe` | the bench on copies of the RTL whose byte packer loads a word over a waiting one, in each lane in turn |
| `make synth` | synthesis of `cabac`; add `FLOW_LEVEL=cabac_1ghz`, `FLOW_LEVEL=cabac_tall` or `FLOW_LEVEL=cabac_lp` to this and the flow targets below for the speed grade, the tall outline or the power-recovery revision, built in build/cabac_1ghz, build/cabac_tall and build/cabac_lp |
| `make power-recovery-rtl`, `make power-recovery-rtl-test` | the power-recovery RTL in build/power_recovery/rtl, the released RTL with rtl/power_recovery/rtl.patch applied, refusing an offset or fuzz; the test shows the patch refused on a shifted copy |
| `make flow-place` | synthesis, floorplan, grid, scan and placement |
| `make flow-final` | the whole layout to GDS, DEF, netlist and parasitics |
| `make flow-doc-plan-image` | the floorplan picture above, from the routed DEF |
| `make pin-plan FLOW_LEVEL=cabac_tall`, `make check-pin-order` | the tall outline's pins written from the interface table, and their order checked on a placed or routed DEF (`PIN_ORDER_DEF=`) |
| `make flow-added-cells ADDED_CELLS_BUILD=... ADDED_CELLS_LEVEL=...` | the cells that each stage of a built level adds, by cause; `make flow-added-cells-compare` puts two levels side by side |
| `make views` | the hand-off views of the seven layouts in build/views, build/views_eco, build/views_1ghz, build/views_metal_eco, build/views_tall, build/views_lp and build/views_lp_smvd (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC), each checked, with the kit-update scripts beside the ECO's |
| `make flow-port-window FLOW_LEVEL=cabac_1ghz` | setup at SS and hold at FF of the link ports at a saved stage, each corner in a session of its own |
| `make check-barred-stages FLOW_LEVEL=cabac_1ghz` | counts banned and barred masters in every saved stage of a level |
| `make speed-grade-timing`, `make hold-difference` | the released ECO layout timed at 1,000 ps and sorted by class, and the flow's hold estimates against sign-off's |
| `make flow-pin-copy` | rewrites flow/cabac_pins.tcl, the fixed pins of every level in the 2:1 outline, from a routed DEF of `cabac` |
| `make scan-shift`, `make four-state` | the scan shift simulation and the four-state reset check |
| `make check-gating`, `make check-gating-test` | each of the 38 macro clock pins of the power-recovery RTL counted on the workload run, edges against its port's accesses, with the table and access rates in build/gating/cabac_lp/gating_table.txt; the test requires the check to fail on the released RTL and with the snapshot RAM's gate held open |
| `make check-gating-above`, `make check-gating-above-test` | the gating check on the `cu_layout` run, whose 34-CTU rows reach above-flag bank 1, requiring bank 1's clock pin to have edges as well, with the table in build/gating/cabac_lp_above/gating_table.txt; the test puts the same requirement on the workload run, where it must fail at that pin alone |
| `make check-gating-smvd` | the gating check on the workload run of the symmetric-MVD level (`design_cabac_lp_smvd.json`), after `make smvd-rtl` and `make smvd-cases` |
| `make check-macro-gates FLOW_LEVEL=cabac_lp`, `make check-macro-gates-test` | each macro clock pin of the routed netlist on an `ICGx8DC` of its own, with nothing else on the gated net and a test enable that reaches `scan_en`; the test fails a bypassed gate, a weak gate and an inverted test enable |
| `make flow-macro-clocks FLOW_LEVEL=cabac_lp` | slew and arrival at each macro clock pin and its gate's enable slack, from a sign-off run's extraction at `MACRO_CLOCK_CORNER` (TT by default), held to 60 ps; `make flow-macro-clocks-test` fails the same table at 20 ps |
| `make flow-link-hold FLOW_LEVEL=cabac_tall` | the link inputs' hold at FF on a routed layout with a sign-off run's extraction and constraints, with and without derates |
| `make spare-reach`, `make spare-reach-test` | the spare groups within 20 um of each lane's motion binarizer and configuration cells; the test fails a layout in which a lane has none |
| `make kit-update` | the updated kit in build/kit_update: banned cells, layer RC, extraction rules |
| `make eco` | the kit-update ECO on the frozen routed database, to GDS, DEF, netlists and SPEF in build/cabac_eco |
| `make eco-checks`, `make eco-views` | the project's own checks on the ECO's layout, and its hand-off views in build/views_eco |
| `make eco-frozen-except` | rewrites the moved frozen cells for the ECO's sign-off configuration |
| `make metal-eco-cases`, `make metal-eco-synth`, `make metal-eco-layout` | the metal-only change's model and cases, the synthesis of its patched RTL, and its layout on the speed grade's routed database, in build/cabac_1ghz_metal_eco |
| `make signoff-metal-eco-checks`, `make metal-eco-views` | the project's own checks on the metal-only change's layout, and its hand-off views in build/views_metal_eco |
| `make smvd-rtl`, `make smvd-rtl-test` | the symmetric-MVD RTL in build/smvd/src/rtl, the power-recovery RTL with eco/smvd/rtl.patch applied, refusing an offset or fuzz; the test shows the patch refused on a shifted copy |
| `make smvd-cases`, `make smvd-model-test`, `make smvd-apply-test`, `make smvd-cases-test` | the symmetric-MVD model and case folders in build/smvd/src from eco/smvd/model.patch and cases.patch, with the comparison against the released folders and every case again with the SMVD bits clear; the model's tests; the patches refused on broken copies; the comparison failing on planted faults |
| `make smvd-bench`, `make smvd-bench-clear`, `make smvd-bench-release` | the level's twelve bench runs on its RTL and cases; its RTL on the released cases, which must give `cabac_lp`'s bytes; and `cabac_lp`'s RTL on the level's cases, whose runs with the flag's cases must fail |
| `make smvd-synth`, `make smvd-patch`, `make smvd-layout` | the synthesis of the level's RTL with `cabac_lp`'s settings, the netlist patch against `cabac_lp`'s routed netlist (changed points by unit in build/cabac_lp_smvd/patch/report.txt), and the layout stages from `cabac_lp`'s routed database to GDS in build/cabac_lp_smvd |
| `make smvd-patch-test`, `make smvd-patch-unit-test` | the netlist patch with cuts at matching net names, on the real netlists and on a small pair, each of which must fail the patch's self-check |
| `make smvd-frozen-except`, `make smvd-change-report`, `make smvd-report-test` | rewrites the level's frozen exceptions from its stage lists; the change's size by unit, rerouted nets, new flops with their chains and wirelength; both scripts on a small change of known figures and on 14 planted faults |
| `make smvd-doc-image`, `make smvd-views` | the level's floorplan picture with the change's cells marked, and its hand-off views in build/views_lp_smvd |
| `make spare-report` | the spare cells of the speed grade's layout, logic and spares apart; with `SPARE_REPORT_ECO=` a changed layout's DEF, the spares it used and the layers it changed; in either case the groups whose tie net or spare flop's scan output is wired on M6 or above, and the spares left outside them; with `SPARE_REPORT_EXPECT_NO_UPPER=1` any such group fails it |
| `make spare-report-upper-test` | the spare report with `--expect-no-upper` on the speed grade's layout, which must fail and name every group that it lists (22 groups on the release 1.2 layout) |
| `make metal-eco-candidates` | the setup slack of the ends and nets that the metal-only change reaches, from the speed grade's sign-off extraction |
| `make power-table POWER_SIGNOFF="before after"` | a level's power on the workload by group and by macro type, with each macro instance, from one sign-off folder or two (with a saving column), held to the report's totals within 0.1 mW; `POWER_LIMITS=` gives each folder's limits, which charge 2 mW a macro, and the table is written to build/power_table/ |
| `make power-table-test` | the power table on a small clean case, alone and before and after, and on seven planted faults, each of which must fail with its cause; `POWER_TEST_BASE=` plants them in a real sign-off folder |
| `make signoff` | rebuilds the layout, the ECO, the speed grade, the metal-only change, the tall outline, the power-recovery revision and its symmetric-MVD change, and runs the whole sign-off of all seven and the project's own checks (227 minutes for all seven in the release 1.5 run at 33b5b43, with CI beside it for part of the time, runs/release_1_5.rst; 110 minutes for six, alone, in release 1.4; never run two at once, since two ran out of memory) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its budgets, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, formats, syntax, order rules and resets, enough to verify from.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the design reviews' findings and what covers them.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something.
