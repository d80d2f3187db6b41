{
  "top": "brx_chain",
  "files": [
    "rtl/common/brx_pkg.sv",
    "rtl/common/brx_sync.sv",
    "rtl/common/brx_rst_sync.sv",
    "rtl/common/brx_clkgate.sv",
    "rtl/common/brx_afifo.sv",
    "rtl/chain/brx_tone_table.sv",
    "rtl/chain/brx_nco.sv",
    "rtl/chain/brx_taps.sv",
    "rtl/chain/brx_cmul.sv",
    "rtl/chain/brx_slice.sv",
    "rtl/chain/brx_residual.sv",
    "rtl/chain/brx_frame_ctrl.sv",
    "rtl/chain/brx_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "rx_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "rtl/common/brx_clkmux.sv",
      "rtl/top/brx_beat.sv",
      "rtl/top/brx_pipe.sv",
      "rtl/top/brx_pipe_rst.sv",
      "rtl/top/brx_tx_intake.sv",
      "rtl/top/brx_termgen.sv",
      "rtl/top/brx_txh_ram.sv",
      "rtl/top/brx_txh.sv",
      "rtl/top/brx_wbank_ram.sv",
      "rtl/top/brx_wport.sv",
      "rtl/top/brx_link.sv",
      "rtl/top/brx_reg_decode.sv",
      "rtl/top/brx_regs.sv",
      "rtl/top/brx_apb_slave.sv",
      "rtl/top/brisling_rxic.sv",
      "tb/brx_tb_clock.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=drift",
      "+test=delays",
      "+test=gain",
      "+test=load",
      "+test=registers",
      "+test=resets",
      "+test=resetmin",
      "+test=saturate",
      "+test=scan",
      "+test=resetpop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/brx_chain.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
