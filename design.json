{
  "top": "levanzo_mvm",
  "files": [
    "rtl/mvm_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/part_ctrl.sv",
    "rtl/mat_buf.sv",
    "rtl/vec_mem.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_drain.sv",
    "rtl/mbist_engine.sv",
    "rtl/mvm_partition.sv",
    "rtl/top_pkg.sv",
    "rtl/stream_in.sv",
    "rtl/vector_in.sv",
    "rtl/frame_seq.sv",
    "rtl/reduce_out.sv",
    "rtl/axi_regs.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/clock_reset.sv",
    "rtl/levanzo_mvm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4815,
      "target_ns": 1.4815
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "levanzo_mvm_tb",
    "files": [
      "tb/levanzo_mvm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=stalls",
      "+test=modes",
      "+test=resets",
      "+test=boundary",
      "+test=axi",
      "+test=bist",
      "+test=tap_reset",
      "+test=bist_reset_capture +sram_fault=u_part[2],g_bank[0].g_sram[3] +sram_stuck=0 +fault_macro=23",
      "+test=bist_reset_stopped +sram_fault=u_part[3],u_slope +sram_stuck=1 +fault_macro=39"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mvm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "mvm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levanzo_mvm.cfg.tcl",
    "sdc": [
      "constraints/levanzo_mvm_func.sdc"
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