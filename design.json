{
  "top": "cabac",
  "files": [
    "rtl/cabac.sv",
    "rtl/cabac_above_store.sv",
    "rtl/cabac_bin_queue.sv",
    "rtl/cabac_byte_fifo.sv",
    "rtl/cabac_byte_packer.sv",
    "rtl/cabac_clock_gate.sv",
    "rtl/cabac_coder.sv",
    "rtl/cabac_context_selector.sv",
    "rtl/cabac_context_store.sv",
    "rtl/cabac_cu_queue.sv",
    "rtl/cabac_group_fifo.sv",
    "rtl/cabac_lane.sv",
    "rtl/cabac_lane_config.sv",
    "rtl/cabac_link_channel.sv",
    "rtl/cabac_link_input.sv",
    "rtl/cabac_low_stage.sv",
    "rtl/cabac_merge_stage.sv",
    "rtl/cabac_motion_binarizer.sv",
    "rtl/cabac_output_arbiter.sv",
    "rtl/cabac_ram_256x32.sv",
    "rtl/cabac_ram_256x64.sv",
    "rtl/cabac_regfile_128x64.sv",
    "rtl/cabac_regfile_64x64.sv",
    "rtl/cabac_reset_control.sv",
    "rtl/cabac_reset_sync.sv",
    "rtl/cabac_snapshot.sv",
    "rtl/cabac_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.167,
      "target_ns": 1.167
    },
    {
      "port": "out_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabac_tb",
    "files": [
      "tb/cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +figure +expect_early_init",
      "+case=cu_layout +cu_gaps=60 +expect_late_init",
      "+case=slices +ready=random +ready_percent=1 +cu_gaps=60 +expect_late_init +seed=2",
      "+case=snapshot",
      "+case=random_order +gaps=30 +ready=random +seed=3",
      "+case=shared_word",
      "+case=mvd_syntax +ready=stall +seed=4",
      "+case=short_a +reset=core +then=short_b +seed=5",
      "+case=short_a +reset=out +then=short_b +seed=6",
      "+case=workload +ready=stall +stall=8000 +burst=400 +watchdog=40000 +words=1200 +seed=7",
      "+case=short_a +reset=core +then=short_b +ready=stall +seed=9",
      "+case=short_a +reset=out +then=short_b +ready=random +gaps=20 +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cabac_func.sdc",
      "constraints/cabac_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ctu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
