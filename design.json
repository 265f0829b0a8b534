{
  "top": "bartin_lde",
  "files": [
    "build/revision_a/rtl/lde_pkg.sv",
    "build/revision_a/rtl/lde_clock_gate.sv",
    "build/revision_a/rtl/lde_reset_sync.sv",
    "build/revision_a/rtl/lde_sram_256x64.sv",
    "build/revision_a/rtl/lde_fs_stage.sv",
    "build/revision_a/rtl/lde_bank.sv",
    "build/revision_a/rtl/lde_bank_arbiter.sv",
    "build/revision_a/rtl/lde_gather_lane.sv",
    "build/revision_a/rtl/lde_image_writer.sv",
    "build/revision_a/rtl/lde_sweep_sequencer.sv",
    "build/revision_a/rtl/lde_peak_finder.sv",
    "build/revision_a/rtl/lde_result_sender.sv",
    "build/revision_a/rtl/lde_axi_regs.sv",
    "build/revision_a/rtl/bartin_lde.sv"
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
      "build/revision_a/model/lde_model.sv",
      "build/revision_a/tb/lde_tb_pkg.sv",
      "build/revision_a/tb/lde_tb.sv"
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
  "model": "build/revision_a/model/lde_model.sv",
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
