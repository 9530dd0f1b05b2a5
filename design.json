{
  "top": "oneonta",
  "files": [
    "rtl/oneonta_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_wrapper.sv",
    "rtl/bist_collar.sv",
    "rtl/memory_bist.sv",
    "rtl/sample_intake.sv",
    "rtl/channel_frontend.sv",
    "rtl/sample_buffer.sv",
    "rtl/corr_lane.sv",
    "rtl/correlator.sv",
    "rtl/detector_magnitude.sv",
    "rtl/symbol_detector.sv",
    "rtl/loop_queue.sv",
    "rtl/carrier_loop.sv",
    "rtl/frame_control.sv",
    "rtl/deinterleaver.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_best.sv",
    "rtl/viterbi_channel.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/frame_backend.sv",
    "rtl/store_channel.sv",
    "rtl/frame_store.sv",
    "rtl/host_interface.sv",
    "rtl/config_ring.sv",
    "rtl/oneonta_core.sv",
    "rtl/oneonta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "fe_clk",
      "period_ns": 34.72,
      "target_ns": 34.72
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oneonta_tb",
    "files": [
      "tb/ring_chip.sv",
      "tb/oneonta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=fsk2",
      "+test=modeswitch",
      "+test=backpressure",
      "+test=search",
      "+test=drift",
      "+test=noisy",
      "+test=resets",
      "+test=acquisition",
      "+test=ring",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/release_1_2/func.sdc",
      "constraints/release_1_2/capture.sdc",
      "constraints/release_1_2/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
