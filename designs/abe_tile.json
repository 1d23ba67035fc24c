{
  "top": "abe_tile",
  "files": [
    "rtl/abe_pkg.sv",
    "rtl/abe_clock_gate.sv",
    "rtl/abe_exp2_rom.sv",
    "rtl/abe_leading_zeros.sv",
    "rtl/abe_fp32_pack.sv",
    "rtl/abe_round_fp32.sv",
    "rtl/abe_fp32_add.sv",
    "rtl/abe_fp32_mul.sv",
    "rtl/abe_bf16_mul.sv",
    "rtl/abe_bf16_round.sv",
    "rtl/abe_exp2.sv",
    "rtl/abe_dot_lane.sv",
    "rtl/abe_dot_accumulator.sv",
    "rtl/abe_tail.sv",
    "rtl/abe_row_store.sv",
    "rtl/abe_update_lane.sv",
    "rtl/abe_dq_file.sv",
    "rtl/abe_return_packer.sv",
    "rtl/abe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "abe_tb",
    "files": [
      "rtl/abe_accumulator.sv",
      "rtl/abe_ahb_regs.sv",
      "rtl/abe_broadcast.sv",
      "rtl/abe_drain.sv",
      "rtl/abe_in_stream.sv",
      "rtl/abe_job_control.sv",
      "rtl/abe_kv_buffer.sv",
      "rtl/abe_out_stream.sv",
      "rtl/abe_ring.sv",
      "rtl/abe_sequencer.sv",
      "rtl/abe_slot_control.sv",
      "rtl/abe_sram_acc.sv",
      "rtl/abe_sram_kv.sv",
      "rtl/abe_sram_ring.sv",
      "rtl/abe_status_mirror.sv",
      "rtl/abe_sync.sv",
      "rtl/abe_top.sv",
      "rtl/abe_tree_adder.sv",
      "rtl/abe_tree_lane.sv",
      "tb/abe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/abe_tile/config.mk",
    "sdc": [
      "constraints/abe_tile.func.sdc",
      "constraints/abe_tile.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
