{
  "top": "lsu_tile",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/common/lsu_clock_gate.sv",
    "rtl/common/lsu_sync.sv",
    "rtl/common/lsu_reset_sync.sv",
    "rtl/tile/lsu_sb_entry.sv",
    "rtl/tile/lsu_sb_select.sv",
    "rtl/tile/lsu_sb_drain.sv",
    "rtl/tile/lsu_store_buffer.sv",
    "rtl/tile/lsu_lh_oldest.sv",
    "rtl/tile/lsu_load_history.sv",
    "rtl/tile/lsu_return_pipe.sv",
    "rtl/tile/lsu_tile.sv"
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
    "top": "tourmalet_lsu_tb",
    "files": [
      "rtl/top/lsu_sram_128x64.sv",
      "rtl/top/lsu_bank.sv",
      "rtl/top/lsu_req_xbar.sv",
      "rtl/top/lsu_read_xbar.sv",
      "rtl/top/lsu_drain_queue.sv",
      "rtl/top/lsu_drain_arbiter.sv",
      "rtl/top/lsu_drain_switch.sv",
      "rtl/top/lsu_reset_ctrl.sv",
      "rtl/top/lsu_apb_slave.sv",
      "rtl/top/lsu_regfile.sv",
      "rtl/top/lsu_bist.sv",
      "rtl/top/tourmalet_lsu.sv",
      "tb/tourmalet_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=virus_bound",
      "+test=random +seed=1",
      "+test=forward",
      "+test=misspec",
      "+test=commit_squash",
      "+test=errors",
      "+test=drain_skew",
      "+test=apb",
      "+test=reset +seed=3 +verilator+rand+reset+2",
      "+test=bist",
      "+test=tag_window"
    ],
    "instance": "dut.g_col[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_tile/config.mk",
    "sdc": [
      "constraints/lsu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": 24000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
