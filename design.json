{
  "top": "abe_top",
  "files": [
    "rtl/abe_pkg.sv",
    "rtl/abe_accumulator.sv",
    "rtl/abe_ahb_regs.sv",
    "rtl/abe_bf16_mul.sv",
    "rtl/abe_bf16_round.sv",
    "rtl/abe_broadcast.sv",
    "rtl/abe_clock_gate.sv",
    "rtl/abe_dot_accumulator.sv",
    "rtl/abe_dot_lane.sv",
    "rtl/abe_dq_file.sv",
    "rtl/abe_drain.sv",
    "rtl/abe_exp2.sv",
    "rtl/abe_exp2_rom.sv",
    "rtl/abe_fp32_add.sv",
    "rtl/abe_fp32_mul.sv",
    "rtl/abe_fp32_pack.sv",
    "rtl/abe_in_stream.sv",
    "rtl/abe_job_control.sv",
    "rtl/abe_kv_buffer.sv",
    "rtl/abe_leading_zeros.sv",
    "rtl/abe_out_stream.sv",
    "rtl/abe_return_packer.sv",
    "rtl/abe_ring.sv",
    "rtl/abe_round_fp32.sv",
    "rtl/abe_row_store.sv",
    "rtl/abe_sequencer.sv",
    "rtl/abe_slot_control.sv",
    "rtl/abe_sram_acc.sv",
    "rtl/abe_sram_kv.sv",
    "rtl/abe_sram_ring.sv",
    "rtl/abe_status_mirror.sv",
    "rtl/abe_sync.sv",
    "rtl/abe_tail.sv",
    "rtl/abe_tile.sv",
    "rtl/abe_top.sv",
    "rtl/abe_tree_adder.sv",
    "rtl/abe_tree_lane.sv",
    "rtl/abe_update_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "abe_tb",
    "files": [
      "tb/abe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=special",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=core_stopped",
      "+test=chunks +seed=3",
      "+test=precision"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/abe_model.py",
  "macros": [
    "abe_tile",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/abe_top/config.mk",
    "sdc": [
      "constraints/abe_top.func.sdc",
      "constraints/abe_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
