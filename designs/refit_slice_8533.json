{
  "top": "refit_slice",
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
    "rtl/slice/vertex_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "refit_slice_tb",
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
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "model/refit_model.sv",
      "tb/refit_scene.sv",
      "tb/refit_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=pending",
      "+test=errors",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/8533/refit_slice.func.sdc"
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
