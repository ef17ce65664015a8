{
  "top": "d2d_bridge",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/crc32_beat.sv",
    "rtl/d2d_sync.sv",
    "rtl/d2d_clock_gate.sv",
    "rtl/d2d_sram_2c.sv",
    "rtl/id_remap.sv",
    "rtl/axi_slave_port.sv",
    "rtl/axi_master_port.sv",
    "rtl/out_crossing.sv",
    "rtl/in_crossing.sv",
    "rtl/tx_packer.sv",
    "rtl/replay_ctrl.sv",
    "rtl/tx_arbiter.sv",
    "rtl/rx_checker.sv",
    "rtl/rx_unpacker.sv",
    "rtl/link_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/d2d_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "clk_fab",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_bridge_tb",
    "files": [
      "tb/d2d_bench_pkg.sv",
      "tb/tb_link_channel.sv",
      "tb/tb_link_monitor.sv",
      "tb/tb_far_die.sv",
      "tb/tb_axi_checker.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_axi_slave.sv",
      "tb/d2d_bridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=read_burst +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=link_errors,seq_ahead +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=credits,credit_overflow +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=remap +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure,fast_fabric,read_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=apb +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_link,reset_fab_ack,reset_overlap_slow,reset_withdraw_slow +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_fab,reset_flush +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_sweep,reset_handshakes,reset_overlap,reset_overlap_orders +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=init_stagger,reset_handshakes,reset_fab_init +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/d2d_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/d2d_bridge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}