{
  "top": "bvh_refit",
  "files": [
    "rtl/lib/refit_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/fifo.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/slice/gather_request_queue.sv",
    "rtl/slice/inbound_queue.sv",
    "rtl/slice/leaf_queue.sv",
    "rtl/slice/leaf_reducer.sv",
    "rtl/slice/miss_queue.sv",
    "rtl/slice/node_update.sv",
    "rtl/slice/outbound_link.sv",
    "rtl/slice/refit_slice.sv",
    "rtl/slice/vertex_gather.sv",
    "rtl/top/axi_read_master.sv",
    "rtl/top/axi_write_master.sv",
    "rtl/top/bvh_refit.sv",
    "rtl/top/credit_buffer.sv",
    "rtl/top/leaf_steer.sv",
    "rtl/top/lite_regs.sv",
    "rtl/top/pipe_stage.sv",
    "rtl/top/refit_control.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/status_merge.sv",
    "rtl/top/update_crossbar.sv",
    "rtl/top/update_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "lite_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bvh_refit_tb",
    "files": [
      "rtl/lib/refit_pkg.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/lib/fifo.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_256x128.sv",
      "rtl/lib/sram_256x32.sv",
      "rtl/lib/sram_256x64.sv",
      "rtl/slice/gather_request_queue.sv",
      "rtl/slice/inbound_queue.sv",
      "rtl/slice/leaf_queue.sv",
      "rtl/slice/leaf_reducer.sv",
      "rtl/slice/miss_queue.sv",
      "rtl/slice/node_update.sv",
      "rtl/slice/outbound_link.sv",
      "rtl/slice/refit_slice.sv",
      "rtl/slice/vertex_gather.sv",
      "rtl/top/axi_read_master.sv",
      "rtl/top/axi_write_master.sv",
      "rtl/top/bvh_refit.sv",
      "rtl/top/credit_buffer.sv",
      "rtl/top/leaf_steer.sv",
      "rtl/top/lite_regs.sv",
      "rtl/top/pipe_stage.sv",
      "rtl/top/refit_control.sv",
      "rtl/top/round_robin.sv",
      "rtl/top/status_merge.sv",
      "rtl/top/update_crossbar.sv",
      "rtl/top/update_hub.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "model/refit_model.sv",
      "tb/refit_scene.sv",
      "tb/axi_memory.sv",
      "tb/axil_master.sv",
      "tb/bvh_refit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=writes",
      "+test=registers",
      "+test=resets",
      "+test=reset_timing",
      "+test=errors",
      "+test=tag_wrap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/refit_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "refit_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/8533/bvh_refit.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
