{
  "top": "tsu_slice",
  "files": [
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sram.sv",
    "rtl/tsu_slice_bank.sv",
    "rtl/tsu_slice_config.sv",
    "rtl/tsu_slice_credit_aggregator.sv",
    "rtl/tsu_slice_credit_return.sv",
    "rtl/tsu_slice_line_index.sv",
    "rtl/tsu_slice_producer_port.sv",
    "rtl/tsu_slice_read_crossbar.sv",
    "rtl/tsu_slice_read_port.sv",
    "rtl/tsu_slice_reservation.sv",
    "rtl/tsu_slice_ring_stage.sv",
    "rtl/tsu_slice_token_table.sv",
    "rtl/tsu_slice_wait_match.sv",
    "rtl/tsu_slice_write_crossbar.sv",
    "rtl/tsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "rtl/tsu_top_credit_crossbar.sv",
      "rtl/tsu_top_credit_egress.sv",
      "rtl/tsu_top_credit_ingress.sv",
      "rtl/tsu_top_credit_queue.sv",
      "rtl/tsu_top_mbist_sequencer.sv",
      "rtl/tsu_top_ring_head.sv",
      "rtl/tsu_top_ring_tail.sv",
      "rtl/tsu_top_tap.sv",
      "rtl/tsu_top.sv",
      "sim/fakeram_256x128.sv",
      "tb/tsu_model.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=0 +sram_fault_bank=0",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_tck",
      "+test=conflict",
      "+test=credit",
      "+test=ring_tap",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tsu_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsu_slice/config.mk",
    "sdc": [
      "sdc/tsu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "line_writes_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}