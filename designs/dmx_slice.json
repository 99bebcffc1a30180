{
  "top": "dmx_slice",
  "files": [
    "rtl/dmx_pkg.sv",
    "rtl/dmx_clock_gate.sv",
    "rtl/dmx_sram_2p.sv",
    "rtl/slice/dmx_conflict_table.sv",
    "rtl/slice/dmx_ones_count.sv",
    "rtl/slice/dmx_out_stage.sv",
    "rtl/slice/dmx_slice_status.sv",
    "rtl/slice/dmx_sram_fifo.sv",
    "rtl/slice/dmx_write_stage.sv",
    "rtl/dmx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmx_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/dmx_ce_port.sv",
      "rtl/top/dmx_conflict_ingress.sv",
      "rtl/top/dmx_crossbar.sv",
      "rtl/top/dmx_find_first.sv",
      "rtl/top/dmx_gated_reg.sv",
      "rtl/top/dmx_header_ingress.sv",
      "rtl/top/dmx_link_credit.sv",
      "rtl/top/dmx_link_receiver.sv",
      "rtl/top/dmx_registers.sv",
      "rtl/top/dmx_reset_stage.sv",
      "rtl/top/dmx_rwd_ingress.sv",
      "rtl/top/dmx_slot_decoder.sv",
      "rtl/top/dmx_wbus_stage.sv",
      "rtl/top/dmx_write_pool.sv",
      "rtl/dmx_top.sv",
      "tb/dmx_ref_model.sv",
      "tb/dmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=stress +profile=hot",
      "+test=stress +profile=mixed",
      "+test=cases +list=tests/cases/review.list",
      "+test=cases +list=tests/cases/ordering.list",
      "+test=cases +list=tests/cases/errors.list",
      "+test=cases +list=tests/cases/deadlock.list",
      "+test=write_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmx_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmx_slice/config.mk",
    "sdc": [
      "constraints/dmx_slice.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
