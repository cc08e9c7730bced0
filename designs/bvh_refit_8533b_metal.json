{
  "top": "bvh_refit",
  "files": [
    "build/erratum/rtl/lib/refit_pkg.sv",
    "build/erratum/rtl/lib/clock_gate.sv",
    "build/erratum/rtl/lib/fifo.sv",
    "build/erratum/rtl/lib/reset_sync.sv",
    "build/erratum/rtl/lib/sram_256x128.sv",
    "build/erratum/rtl/lib/sram_256x32.sv",
    "build/erratum/rtl/lib/sram_256x64.sv",
    "build/erratum/rtl/slice/gather_request_queue.sv",
    "build/erratum/rtl/slice/inbound_queue.sv",
    "build/erratum/rtl/slice/leaf_queue.sv",
    "build/erratum/rtl/slice/leaf_reducer.sv",
    "build/erratum/rtl/slice/miss_queue.sv",
    "build/erratum/rtl/slice/node_update.sv",
    "build/erratum/rtl/slice/outbound_link.sv",
    "build/erratum/rtl/slice/refit_slice.sv",
    "build/erratum/rtl/slice/vertex_gather.sv",
    "build/erratum/rtl/top/axi_read_master.sv",
    "build/erratum/rtl/top/axi_write_master.sv",
    "build/erratum/rtl/top/bvh_refit.sv",
    "build/erratum/rtl/top/credit_buffer.sv",
    "build/erratum/rtl/top/leaf_steer.sv",
    "build/erratum/rtl/top/lite_regs.sv",
    "build/erratum/rtl/top/pipe_stage.sv",
    "build/erratum/rtl/top/refit_control.sv",
    "build/erratum/rtl/top/round_robin.sv",
    "build/erratum/rtl/top/status_merge.sv",
    "build/erratum/rtl/top/update_crossbar.sv",
    "build/erratum/rtl/top/update_hub.sv"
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
      "build/erratum/rtl/lib/refit_pkg.sv",
      "build/erratum/rtl/lib/clock_gate.sv",
      "build/erratum/rtl/lib/fifo.sv",
      "build/erratum/rtl/lib/reset_sync.sv",
      "build/erratum/rtl/lib/sram_256x128.sv",
      "build/erratum/rtl/lib/sram_256x32.sv",
      "build/erratum/rtl/lib/sram_256x64.sv",
      "build/erratum/rtl/slice/gather_request_queue.sv",
      "build/erratum/rtl/slice/inbound_queue.sv",
      "build/erratum/rtl/slice/leaf_queue.sv",
      "build/erratum/rtl/slice/leaf_reducer.sv",
      "build/erratum/rtl/slice/miss_queue.sv",
      "build/erratum/rtl/slice/node_update.sv",
      "build/erratum/rtl/slice/outbound_link.sv",
      "build/erratum/rtl/slice/refit_slice.sv",
      "build/erratum/rtl/slice/vertex_gather.sv",
      "build/erratum/rtl/top/axi_read_master.sv",
      "build/erratum/rtl/top/axi_write_master.sv",
      "build/erratum/rtl/top/bvh_refit.sv",
      "build/erratum/rtl/top/credit_buffer.sv",
      "build/erratum/rtl/top/leaf_steer.sv",
      "build/erratum/rtl/top/lite_regs.sv",
      "build/erratum/rtl/top/pipe_stage.sv",
      "build/erratum/rtl/top/refit_control.sv",
      "build/erratum/rtl/top/round_robin.sv",
      "build/erratum/rtl/top/status_merge.sv",
      "build/erratum/rtl/top/update_crossbar.sv",
      "build/erratum/rtl/top/update_hub.sv",
      "build/erratum/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/erratum/model/refit_model.sv",
      "build/erratum/tb/refit_scene.sv",
      "build/erratum/tb/axi_memory.sv",
      "build/erratum/tb/axil_master.sv",
      "build/erratum/tb/bvh_refit_tb.sv"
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
  "model": "build/erratum/model/refit_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "refit_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/metal.mk",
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
