First full pass at three lanes
==============================

The landed RTL went through synthesis, the floorplan and placement for the first time, at three lanes. The flow
was that of commit b145532 and the tools' make include that of commit 0250b65. The RTL was the working tree of
that time (27 files), not one commit. The run used 4 threads, and the same netlist and floorplan were placed twice,
once with the layout flow's SDC as committed (``constraints/cabac_flow.sdc``) and once with the functional SDC
(``constraints/cabac_func.sdc``). Both were timed at SS after placement repair, with ideal clocks and with the
derates and uncertainty of the SDC.

Synthesis gave 34,963 cells (5,189 um2), 9,293 registers, among them 102 instantiated clock gates, and 17 macros,
with 2.4% SLVT cells. Its estimate missed the clock by 11 ps on the path from ``link_ready`` to ``bin_ready``. The
floorplan generator made a die of 212.22 x 106.11 um with the core at 2.16 to 210.06 um by 2.16 to 103.95 um, a
planned utilization of 0.531, and rows of 9 macros (north) and 8 (south), with the macros facing each other in
pairs around shared logic gaps. The placed utilization was 0.575.

Synthesis SDC
-------------

Synthesis first read the layout flow's SDC, in which ``scan_en`` and ``test_mode`` are timed inputs. It missed
``core_clk`` by 1,859 ps on the path from ``test_mode`` to ``bin_ready`` and relaxed the whole clock to match, so
the netlist was built for the wrong period. Synthesis now reads the functional constraints (``SYNTH_SDC`` in
``flow/config.mk``, commit 0250b65). The log lines are kept in ``tools/logs/synthesis.txt``.

Placement timing
----------------

The placement under the committed flow SDC failed by more than a clock period, while the same netlist met both
clocks under the functional SDC. Every worst path of the failing placement starts at ``test_mode``. The flow SDC
gives that port an input delay on both clocks (583.5 ps on ``core_clk`` and 833 ps on ``out_clk``, with
``-add_delay``). ``test_mode`` selects the reset bypass in ``cabac_reset_sync``, so it reaches the synchronous
reset of every register and the ready and valid gates. An input delay of 583.5 ps and the reset fan-out cannot
meet one core period, and the delay on ``out_clk`` is timed into ``core_clk`` flops as well. ``test_mode`` is
static in both modes (0 in func, 1 in shift), so these paths are not real. The fix proposed is a reasoned false
path from ``test_mode``, or case analysis on it, with ``scan_en`` left timed for the shift paths. Until the flow
SDC is fixed, repair spends its effort on these paths and the placed timing of the CI flow cannot be read as the
design's timing. The trials that followed are recorded in ``flow_sdc_trials.rst``.

.. code-block:: none

                                      flow SDC (committed)      functional SDC
     core_clk WNS / TNS (ps)          -1,281 / -10,693,226      +69.2 / 0
     out_clk  WNS / TNS (ps)          -926 / -591,248           +465.9 / 0
     failing endpoints                9,536 + 706               0
     cells (no taps, no macros)       36,593                    36,590
     SLVT share                       8.4%                      3.0%

The worst real paths under the functional SDC, after placement repair, all lie inside the lanes and the link input
stage.

.. code-block:: none

     +69.2 ps depth 17  u_link_input.u_bin_channel.skid_count[0] -> gen_lanes[2].u_lane.u_bin_queue.count[7]
     +83.8 ps depth 16  gen_lanes[1].u_lane.u_merge.masks[0][2] -> u_merge.masks[0][0]
     +98.3 ps depth 30  gen_lanes[2].u_lane.u_coder.context_state[26] -> u_coder.context_slice[0]
     +107.1 ps depth 16 gen_lanes[1].u_lane.u_packer.read_pointer[0] -> u_packer.level[3]

Scan and checks
---------------

The placement holds 9,183 scan flops in seven ``core_clk`` chains of 1,226 or 1,227 flops and one ``out_clk``
chain of 600, a spread of 0.1%. The ``scan_en`` tree has 9,285 loads behind 2,220 buffers and inverters in 15
levels. The floorplan check passes on both. The CI checks at global placement pass under the flow SDC, with no
unconstrained endpoint, 17 legal macros and every supply joined.

===========================  =======================  =======================
Figure                       Before                   After
===========================  =======================  =======================
Synthesis SDC                flow SDC                 functional SDC
Synthesis estimate           missed by 1,859 ps       missed by 11 ps
Placement SDC                flow SDC                 functional SDC
``core_clk`` WNS             -1,281 ps                +69.2 ps
``core_clk`` TNS             -10,693,226 ps           0
``out_clk`` WNS              -926 ps                  +465.9 ps
SLVT share                   8.4%                     3.0%
===========================  =======================  =======================

Not checked
-----------

Hold was not repaired, because it is repaired after the clock tree, and no stage past detailed placement was run.
The macros' Liberty views are typical only, so every figure of a path through a macro is an estimate, which the SDC
derates by 10%. The merge stage path from ``u_merge.masks[1][0]`` to ``u_merge.output_payload[9]`` was -187 ps at
depth 26 in functional timing in an earlier placement whose repair ran under the flow SDC. It depends on how
repair is spent and is not yet closed. The flow SDC was left as committed, so the placed timing in CI remains
that of the failing column.
