{
  "top": "l2c_walk",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_walk_axi_master.sv",
    "rtl/l2c_sram_128x64.sv",
    "rtl/l2c_walk_fill_buffer.sv",
    "rtl/l2c_walk_miss_table.sv",
    "rtl/l2c_walk_sender.sv",
    "rtl/l2c_ecc_decode.sv",
    "rtl/l2c_walk_leaf_table.sv",
    "rtl/l2c_walk_sequencer.sv",
    "rtl/l2c_sram_64x28.sv",
    "rtl/l2c_walk_waiters.sv",
    "rtl/l2c_walk_write_count.sv",
    "rtl/l2c_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2c_tb",
    "files": [
      "rtl/l2c_bank_chain.sv",
      "rtl/l2c_bank_tag_match.sv",
      "rtl/l2c_bank_fill.sv",
      "rtl/l2c_bank_issue.sv",
      "rtl/l2c_bank_lookup.sv",
      "rtl/l2c_bank_pending.sv",
      "rtl/l2c_bank_queue.sv",
      "rtl/l2c_bank_rmw.sv",
      "rtl/l2c_bank_sweep.sv",
      "rtl/l2c_sram_256x128.sv",
      "rtl/l2c_sram_256x64.sv",
      "rtl/l2c_bank.sv",
      "rtl/l2c_hazard.sv",
      "rtl/l2c_ingress_skid.sv",
      "rtl/l2c_ingress.sv",
      "rtl/l2c_steer_arbiter.sv",
      "rtl/l2c_steer_fifo.sv",
      "rtl/l2c_journal.sv",
      "rtl/l2c_merge.sv",
      "rtl/l2c_sync.sv",
      "rtl/l2c_regs_crossing.sv",
      "rtl/l2c_regs.sv",
      "rtl/l2c_reset_sync.sv",
      "rtl/l2c_steer_fill.sv",
      "rtl/l2c_steer_miss_arbiter.sv",
      "rtl/l2c_steer.sv",
      "rtl/l2c.sv",
      "tb/l2c_ref_model.sv",
      "tb/l2c_axi_dram.sv",
      "tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_walk",
    "plusargs": [
      "+test=workload",
      "+test=cold_seq",
      "+test=ordering +then=handover",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=errors +then=fail_retry",
      "+test=full +then=write_stall",
      "+test=regs",
      "+test=resident",
      "+test=entries",
      "+test=replacement",
      "+test=rows"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2c_walk/config.mk",
    "sdc": [
      "constraints/l2c_walk.sdc"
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
