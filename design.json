{
  "top": "bartin_lde",
  "files": [
    "rtl/lde_pkg.sv",
    "rtl/lde_clock_gate.sv",
    "rtl/lde_reset_sync.sv",
    "rtl/lde_sram_256x64.sv",
    "rtl/lde_fs_stage.sv",
    "rtl/lde_bank.sv",
    "rtl/lde_bank_arbiter.sv",
    "rtl/lde_gather_lane.sv",
    "rtl/lde_image_writer.sv",
    "rtl/lde_sweep_sequencer.sv",
    "rtl/lde_peak_finder.sv",
    "rtl/lde_result_sender.sv",
    "rtl/lde_axi_regs.sv",
    "rtl/bartin_lde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fs_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fs_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lde_tb",
    "files": [
      "model/lde_model.sv",
      "tb/lde_tb_pkg.sv",
      "tb/lde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=regs +seed=2",
      "+test=resets +seed=3",
      "+test=frames",
      "+test=fs +seed=4",
      "+test=directed",
      "+test=phase",
      "+test=start +seed=6",
      "+test=engine"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lde_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_image_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
