{
  "top": "risle_ll",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/clock_controller.v",
    "rtl/ecrc_data_term.v",
    "rtl/ecrc_advance.v",
    "rtl/lcrc_term.v",
    "rtl/sram_2clk_32x46.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x256.v",
    "rtl/cdc_fifo.v",
    "rtl/count_sync.v",
    "rtl/settings_sync.v",
    "rtl/tx_scheduler.v",
    "rtl/reg_block.v",
    "rtl/link_control.v",
    "rtl/rx_checker.v",
    "rtl/link_sequencer.v",
    "rtl/rx_buffer.v",
    "rtl/st_unit.v",
    "rtl/risle_ll.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_host",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "risle_ll_tb",
    "files": [
      "tb/risle_ll_tb_pkg.sv",
      "tb/far_end.sv",
      "tb/host_agent.sv",
      "tb/reg_master.sv",
      "tb/risle_ll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lcrc_vectors.hex",
      "tests/cases/ecrc_vectors.hex",
      "tests/cases/st_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=link_errors",
      "+test=replay_credit",
      "+test=scheduled",
      "+test=registers",
      "+test=resets",
      "+test=capture",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overrun",
      "+test=rseq_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/risle_ll_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/risle_ll_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_mpkt_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HIPPI-6400 technology dissemination"
    ]
  }
}
