{
  "top": "cervera_me_l8",
  "files": [
    "rtl/cme_pkg.sv",
    "rtl/cervera_me.sv",
    "rtl/cervera_me_l8.sv",
    "rtl/cme_align.sv",
    "rtl/cme_block_queue.sv",
    "rtl/cme_clock_gate.sv",
    "rtl/cme_cost_pass.sv",
    "rtl/cme_error_surface.sv",
    "rtl/cme_fill_port.sv",
    "rtl/cme_interp_horizontal.sv",
    "rtl/cme_interp_vertical.sv",
    "rtl/cme_job_port.sv",
    "rtl/cme_min_select.sv",
    "rtl/cme_reset_sync.sv",
    "rtl/cme_result.sv",
    "rtl/cme_row_buffer.sv",
    "rtl/cme_sad_array.sv",
    "rtl/cme_search_engine.sv",
    "rtl/cme_sequencer.sv",
    "rtl/cme_sram_block_queue.sv",
    "rtl/cme_sram_window_bank.sv",
    "rtl/cme_sync_level.sv",
    "rtl/cme_window.sv",
    "rtl/cme_window_owner.sv",
    "rtl/cme_window_read.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fill_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fill_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cervera_me_tb",
    "files": [
      "tb/cme_model.sv",
      "tb/cme_stimulus.sv",
      "tb/cervera_me_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=swap +seed=3",
      "+test=config +seed=4 +then=early_stop +then_seed=13",
      "+test=edges +seed=5",
      "+test=subpel +seed=6",
      "+test=malformed +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fill +seed=9",
      "+test=reset_both +seed=10",
      "+test=reset_handover +seed=11",
      "+test=reset_power_up +seed=14"
    ],
    "defines": [
      "CME_LANES=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cme_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cervera_me.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
