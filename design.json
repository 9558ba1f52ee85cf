{
  "top": "sundial_chip",
  "files": [
    "rtl/revision5/sd_sync.sv",
    "rtl/revision5/sd_reset_sync.sv",
    "rtl/revision5/sd_clock_gate.sv",
    "rtl/revision5/sd_clock_mux.sv",
    "rtl/revision5/sd_clock_reset.sv",
    "rtl/revision5/sd_bank_queue.sv",
    "rtl/revision5/sd_bin_count.sv",
    "rtl/revision5/sd_boundary_cell.sv",
    "rtl/revision5/sd_event_counters.sv",
    "rtl/revision5/sd_event_rx.sv",
    "rtl/revision5/sd_fitter.sv",
    "rtl/revision5/sd_fitter_lane.sv",
    "rtl/revision5/sd_frame_ctrl.sv",
    "rtl/revision5/sd_gate_unit.sv",
    "rtl/revision5/sd_hist_bank.sv",
    "rtl/revision5/sd_hist_xbar.sv",
    "rtl/revision5/sd_mbist_ctrl.sv",
    "rtl/revision5/sd_mbist_engine.sv",
    "rtl/revision5/sd_observe_cell.sv",
    "rtl/revision5/sd_pulse_tracker.sv",
    "rtl/revision5/sd_regfile.sv",
    "rtl/revision5/sd_revision.sv",
    "rtl/revision5/sd_scan_tail.sv",
    "rtl/revision5/sd_spectrum_store.sv",
    "rtl/revision5/sd_spi_target.sv",
    "rtl/revision5/sd_sram_1p256x16.sv",
    "rtl/revision5/sd_sram_1p256x48.sv",
    "rtl/revision5/sd_sram_2p1024x32.sv",
    "rtl/revision5/sd_status.sv",
    "rtl/revision5/sd_tap.sv",
    "rtl/revision5/sundial_core.sv",
    "rtl/revision5/sundial_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sundial_tb",
    "files": [
      "model/sundial_model.sv",
      "tb/sundial_pins.sv",
      "tb/sundial_bench.sv",
      "tb/sundial_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=onebank",
      "+test=samebin",
      "+test=resets",
      "+test=host",
      "+test=frames",
      "+test=tracker",
      "+test=masks",
      "+test=tap",
      "+test=idle",
      "+test=partial",
      "+test=bist_table,bist_spectrum,bist_lane,bist_trst,reset_table,bist_swap,bist_ready,bist_second"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sundial_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
