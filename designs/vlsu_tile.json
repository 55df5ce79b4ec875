{
  "top": "vlsu_tile",
  "files": [
    "rtl/common/vlsu_sync.v",
    "rtl/common/vlsu_clock_gate.v",
    "rtl/tile/vlsu_tile_insert.v",
    "rtl/tile/vlsu_tile_window.sv",
    "rtl/tile/vlsu_tile_age_matrix.v",
    "rtl/tile/vlsu_tile_matcher.sv",
    "rtl/tile/vlsu_tile_bank_port.v",
    "rtl/tile/vlsu_tile_completion.v",
    "rtl/tile/vlsu_tile_reorder.sv",
    "rtl/tile/vlsu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "rtl/top/vlsu_command_link.v",
      "rtl/top/vlsu_address_generator.v",
      "rtl/top/vlsu_pending_buffer.v",
      "rtl/top/vlsu_steering.v",
      "rtl/top/vlsu_retire.v",
      "rtl/top/vlsu_stream.v",
      "rtl/top/vlsu_slice.v",
      "rtl/top/vlsu_control_cfg.v",
      "rtl/top/vlsu_control_core.v",
      "rtl/top/vlsu_registers.v",
      "rtl/top/vlsu_top.v",
      "model/vlsu_model.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_stream",
      "+test=unit_stride",
      "+test=spread_stride",
      "+test=colliding",
      "+test=random +seed=1",
      "+test=retire_hold",
      "+test=wake",
      "+test=core_reset",
      "+test=config_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vlsu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vlsu_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
