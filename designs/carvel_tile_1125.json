{
  "top": "carvel_tile",
  "files": [
    "rtl/lib/carvel_clock_gate.sv",
    "rtl/tile/carvel_tile_pkg.sv",
    "rtl/tile/carvel_gated_register.sv",
    "rtl/tile/carvel_gated_state.sv",
    "rtl/tile/carvel_lane_count.sv",
    "rtl/tile/carvel_lane_threshold.sv",
    "rtl/tile/carvel_input_register.sv",
    "rtl/tile/carvel_frame_locator.sv",
    "rtl/tile/carvel_mask_generator.sv",
    "rtl/tile/carvel_prefix_sum.sv",
    "rtl/tile/carvel_byte_shifter.sv",
    "rtl/tile/carvel_assembler.sv",
    "rtl/tile/carvel_output_queue.sv",
    "rtl/tile/carvel_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "carvel_tb",
    "files": [
      "rtl/lib/carvel_clock_divider.sv",
      "rtl/lib/carvel_reset_sync.sv",
      "rtl/top/carvel_axil_slave.sv",
      "rtl/top/carvel_clock_reset.sv",
      "rtl/top/carvel_counter.sv",
      "rtl/top/carvel_port.sv",
      "rtl/top/carvel_top.sv",
      "model/carvel_model_pkg.sv",
      "tb/carvel_tb_pkg.sv",
      "tb/carvel_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus +period_ns=0.888",
      "+test=sustained +period_ns=0.943",
      "+test=queue +period_ns=0.943",
      "+test=frames +period_ns=0.943",
      "+test=protocol +period_ns=0.943",
      "+test=overflow +period_ns=0.943",
      "+test=policy +period_ns=0.943",
      "+test=core_reset +period_ns=0.943",
      "+test=cfg_reset +period_ns=0.943",
      "+test=registers +period_ns=0.943",
      "+test=random +reseed=7 +period_ns=0.943",
      "+test=speed_grade +period_ns=0.888"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/carvel_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/carvel_tile/func.sdc"]},
  "goal": {"figure": "bench_min_line_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
