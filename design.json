{
  "top": "gridder_top",
  "files": [
    "rtl/gridder_pkg.sv",
    "rtl/gridder_ahb_slave.sv",
    "rtl/gridder_bank_ram.sv",
    "rtl/gridder_bcast_stage.sv",
    "rtl/gridder_bridge_core.sv",
    "rtl/gridder_bridge_fabric.sv",
    "rtl/gridder_clock_gate.sv",
    "rtl/gridder_clock_mux.sv",
    "rtl/gridder_control.sv",
    "rtl/gridder_control_errors.sv",
    "rtl/gridder_control_pll.sv",
    "rtl/gridder_core_ctrl.sv",
    "rtl/gridder_core_reset.sv",
    "rtl/gridder_drain_ctrl.sv",
    "rtl/gridder_drain_output.sv",
    "rtl/gridder_drain_ram.sv",
    "rtl/gridder_frontend.sv",
    "rtl/gridder_frontend_broadcast.sv",
    "rtl/gridder_frontend_counters.sv",
    "rtl/gridder_frontend_fifo_read.sv",
    "rtl/gridder_frontend_fifo_write.sv",
    "rtl/gridder_frontend_issue.sv",
    "rtl/gridder_frontend_rows.sv",
    "rtl/gridder_frontend_tables.sv",
    "rtl/gridder_frontend_taylor.sv",
    "rtl/gridder_kernel_ram.sv",
    "rtl/gridder_multiply.sv",
    "rtl/gridder_reset_ctrl.sv",
    "rtl/gridder_reset_sync.sv",
    "rtl/gridder_sync.sv",
    "rtl/gridder_tile.sv",
    "rtl/gridder_tile_clear.sv",
    "rtl/gridder_tile_decode.sv",
    "rtl/gridder_tile_drain.sv",
    "rtl/gridder_tile_forward.sv",
    "rtl/gridder_tile_lane.sv",
    "rtl/gridder_tile_write.sv",
    "rtl/gridder_top.sv",
    "rtl/gridder_weight_ram.sv",
    "views/core_pll/core_pll_stub.sv"
  ],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gridder_tb",
    "files": [
      "model/gridder_model.sv",
      "tb/gridder_tb_pkg.sv",
      "tb/gridder_tb_scoreboard.sv",
      "tb/gridder_tb_vis_source.sv",
      "tb/gridder_tb_drain_sink.sv",
      "tb/gridder_tb_ahb_master.sv",
      "tb/gridder_tb_ahb_checker.sv",
      "tb/gridder_tb_axis_checker.sv",
      "tb/gridder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=subgrids +seed=2",
      "+test=edges +seed=3",
      "+test=tables +seed=4",
      "+test=backpressure +seed=5",
      "+test=fabric_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=lock_loss +seed=8",
      "+test=both_resets +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=hold_entry +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "gridder_frontend",
    "gridder_tile",
    "core_pll",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gridder_top.func.sdc",
      "constraints/gridder_top.shift.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/gridder_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_core_cycles_per_visibility",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
