{
  "top": "llr_port",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/ack_nak.sv",
    "rtl/apb_slave.sv",
    "rtl/bus_table.sv",
    "rtl/clock_gate.sv",
    "rtl/crossbar.sv",
    "rtl/egress_slice.sv",
    "rtl/ingress_slice.sv",
    "rtl/mem_bist.sv",
    "rtl/member_regs.sv",
    "rtl/port_regs.sv",
    "rtl/reg_stage.sv",
    "rtl/regfile_64x64.sv",
    "rtl/release_unit.sv",
    "rtl/replay_bus.sv",
    "rtl/reseq_bank.sv",
    "rtl/reseq_window.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/retry_buffer.sv",
    "rtl/rx_lane.sv",
    "rtl/skid_buffer.sv",
    "rtl/spine_fifo.sv",
    "rtl/sram_256x128.sv",
    "rtl/stamper.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_lane.sv",
    "rtl/llr_member.sv",
    "rtl/llr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llr_tb",
    "files": [
      "tb/llr_tb_pkg.sv",
      "tb/llr_peer_pkg.sv",
      "tb/peer_port.sv",
      "tb/switch_source.sv",
      "tb/switch_sink.sv",
      "tb/apb_master.sv",
      "tb/llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=degraded",
      "+test=release +seed=3",
      "+test=skew +seed=4",
      "+test=failover +seed=5",
      "+test=errors +seed=6",
      "+test=oneway +seed=7",
      "+test=resets +seed=8",
      "+test=banks +seed=9",
      "+test=backpressure +seed=10",
      "+test=registers +seed=11",
      "+test=defects +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/llr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "llr_member"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_port.mk",
    "sdc": [
      "constraints/llr_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
