Placement at four lanes
=======================

The four-lane netlist was placed with scan, clock gates, 5% OCV and the stated uncertainty, at SS, with the flow
of commit c4dd224 and the placement settings of the three-lane pass. One build used the functional SDC
(``make flow-place FLOW_SDC=constraints/cabac_func.sdc``, then the timing report, a trial global route and the
pictures), and a CI build beside it used the committed defaults (``make flow-ci``), with 4 threads each. Each took
about 4 minutes from synthesis to detailed placement.

The constraints were still those of commit ca17524, so the layout flow's SDC still gives ``scan_en`` and
``test_mode`` input delays on both clocks with ``-add_delay``, and the 833 ps delay on ``out_clk`` is timed into
``core_clk`` flops, as in the flow SDC trials at three lanes:

.. code-block:: none

   Startpoint: test_mode (input port clocked by out_clk)
   Endpoint: gen_lanes[1].u_lane.u_context_select.row[10]$_DFFE_PP_ (... clocked by core_clk)
   -1290.4 slack (VIOLATED)

The design's figures are therefore those of the functional SDC, with case analysis 0 on ``scan_en`` and
``test_mode``. Both clocks meet, and so do the flow's placement targets (``core_clk`` no worse than -58 ps and
``out_clk`` no worse than -83 ps). No RTL path misses.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Three lanes, functional SDC
     - Four lanes, functional SDC
     - Four lanes, flow SDC
   * - Macros
     - 17
     - 22
     - 22
   * - Die (um)
     - 212.22 x 106.11
     - 240.84 x 120.42
     - 240.84 x 120.42
   * - Starting / placed utilization
     - 0.531 / 0.575
     - 0.531 / 0.578
     - 0.531 / 0.574
   * - Cells placed, without taps or macros
     - 36,590
     - 48,746
     - not recorded
   * - Taps and endcaps
     - not recorded
     - 4,497
     - not recorded
   * - ``core_clk`` WNS / TNS (ps)
     - +69.2 / 0
     - +73.5 / 0
     - -1,290.4 / -14,355,724
   * - ``out_clk`` WNS / TNS (ps)
     - +465.9 / 0
     - +527.5 / 0
     - -975.4 / -813,357
   * - Failing endpoints
     - 0
     - 0 of 24,691 + 1,661
     - 12,723 + 941
   * - SLVT share
     - 3.0%
     - 2.4% (1,296 of 53,243)
     - 6.8% (3,600 of 52,825)
   * - Scan flops
     - 9,183
     - 12,001, 7 chains of 1,604 and 773 on ``out_clk``, spread 0.0%
     - as functional
   * - ``scan_en`` tree
     - 9,285 loads, 15 levels
     - 12,134 loads, 977 buffers, 15 levels, fanout at most 24
     - as functional
   * - Trial global route overflow
     - 2 edges (flow SDC build)
     - 0 (17.85% usage)
     - 0 (17.42% usage)
   * - Floorplan check on the detailed placement
     - PASS
     - PASS
     - PASS

The worst paths under the functional SDC, after placement repair, all lie inside a lane's coder:

.. code-block:: none

    slack depth  start -> end
     73.5    29  gen_lanes[0].u_lane.u_context_store.read_bank -> gen_lanes[0].u_lane.u_coder.context_slice[3]
     87.3    19  gen_lanes[0].u_lane.u_coder.range[5] -> gen_lanes[0].u_lane.u_coder.range[8]
     91.8    18  gen_lanes[3].u_lane.u_coder.range[6] -> gen_lanes[3].u_lane.u_coder.decision_shift[0]
    116.4    28  gen_lanes[2].u_lane.u_coder.context_state[24] -> gen_lanes[2].u_lane.u_coder.context_slice[2]

The first is the bank select of the state read. ``read_bank`` reaches the AO32 multiplexers through a chain of
nine inverters that repair built for its fan-out (304 ps), and then the carry chain of the probability update. The
worst ``out_clk`` path runs from ``bs_tready`` to ``u_byte_fifo.side_pending[3]`` at depth 11, with +527.5 ps.

Each lane's registers stay in its row's half without a region constraint: lane 0 north 99.4%, lane 1 north 96.8%,
lane 2 south 97.8% and lane 3 south 96.5% in the functional build, and 94.0% to 97.6% in the CI build. The trial
global route (M2 to M7, adjustment 0.25) found no overflow over 50,747 nets and 455,061 um of wire. Its tightest
gcell, at (152.8, 6.8) over lane 2's snapshot macro, which M5 to M7 cross, stands at 93% of what detailed routing
can fill.

The early sign-off run on the CI stage passed every check that it runs:

.. code-block:: none

   signoff run signoff/cabac.toml --early build/flow/ci4/results/asap7/cabac/base/3_3_place_gp.def
   PASS lock, placement (taps by the rows and 50,278 of 50,753 cells on one), constrained
   (19 of 19), exceptions (3 of 3), sdc (23 of 23). SIGNOFF PARTIAL, as an early run gives.

Failed or unchecked
-------------------

* The CI floorplan step reads the global placement (``3_3_place_gp.def``, ``PLACED_DEF`` in
  ``signoff/signoff.mk``), where the global placer still leaves cells across the pin channels and keep-outs. It
  reports 42 faults on the CI build, for example "pin channel free of cells (46 inside)". The same check passes
  on the detailed placement, which ``make flow-ci`` also writes, so the step should read that DEF.
* The shift constraints fail at placement on the reset paths to the handshake outputs: ``out_rst_n`` to
  ``cu_ready`` by 425.4 ps, ``out_rst_n`` to ``bin_ready`` by 379.1 ps and ``core_rst_n`` to ``bs_tvalid`` by
  307.7 ps. ``constraints/cabac_shift.sdc`` gives the reset inputs 5,000 ps of input delay and the ready outputs
  5,000 ps of output delay on the 10 ns shift clock, which leaves no time for the reset gate.
* The flow SDC still times the test ports across the clocks, so CI placement runs under constraints that fail by
  more than a clock period.
* Hold is not judged before the clock tree. Macro timing rests on a typical-only Liberty view, derated 10% by the
  SDC, so every figure of a path through a macro is an estimate.
