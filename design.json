{
  "top": "d2d",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/line_ram.sv",
    "rtl/line_buffers.sv",
    "rtl/stream_input.sv",
    "rtl/config_regs.sv",
    "rtl/operand_hold.sv",
    "rtl/correlator_edge_sums.sv",
    "rtl/correlator_ring.sv",
    "rtl/correlator.sv",
    "rtl/peak_fitter_multiplier.sv",
    "rtl/peak_fitter_divider.sv",
    "rtl/peak_fitter_store.sv",
    "rtl/peak_fitter_search.sv",
    "rtl/peak_fitter.sv",
    "rtl/resampler_coefficients.sv",
    "rtl/resampler.sv",
    "rtl/thresholder_limit.sv",
    "rtl/thresholder.sv",
    "rtl/defect_packer_fifo.sv",
    "rtl/defect_packer.sv",
    "rtl/d2d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "d2d_tb",
    "files": [
      "tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle,band_limits",
      "+test=partial",
      "+test=zero_limits",
      "+test=fit_cases",
      "+test=fit_slots",
      "+test=edges",
      "+test=backpressure",
      "+test=drain_start,start_at_capture,start_in_drain,start_while_stalled",
      "+test=protocol,start_rules",
      "+test=reset",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/d2d_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/d2d.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": 640
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
