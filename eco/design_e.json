{
  "top": "tsr_top",
  "files": [
    "build/speed_e/rtl/tsr_pkg.sv",
    "build/speed_e/rtl/boot_correlator.sv",
    "build/speed_e/rtl/boot_detector.sv",
    "build/speed_e/rtl/boot_peak.sv",
    "build/speed_e/rtl/cap_pass.sv",
    "build/speed_e/rtl/clock_gate.sv",
    "build/speed_e/rtl/cmd_parser.sv",
    "build/speed_e/rtl/cmd_regs.sv",
    "build/speed_e/rtl/cmd_slave.sv",
    "build/speed_e/rtl/corr_arm.sv",
    "build/speed_e/rtl/corr_top.sv",
    "build/speed_e/rtl/ing_count_sync.sv",
    "build/speed_e/rtl/ing_reader.sv",
    "build/speed_e/rtl/ing_writer.sv",
    "build/speed_e/rtl/loop_average.sv",
    "build/speed_e/rtl/loop_error.sv",
    "build/speed_e/rtl/loop_top.sv",
    "build/speed_e/rtl/loop_update.sv",
    "build/speed_e/rtl/loop_vector.sv",
    "build/speed_e/rtl/rec_axis.sv",
    "build/speed_e/rtl/rec_builder.sv",
    "build/speed_e/rtl/rec_clamp_count.sv",
    "build/speed_e/rtl/rec_frame.sv",
    "build/speed_e/rtl/rec_logport.sv",
    "build/speed_e/rtl/rec_queue.sv",
    "build/speed_e/rtl/rec_top.sv",
    "build/speed_e/rtl/reset_sync.sv",
    "build/speed_e/rtl/sram_1p_256x32.sv",
    "build/speed_e/rtl/sram_1p_256x64.sv",
    "build/speed_e/rtl/sram_2p_256x32.sv",
    "build/speed_e/rtl/sync_2ff.sv",
    "build/speed_e/rtl/tgen_cordic.sv",
    "build/speed_e/rtl/tgen_offsets.sv",
    "build/speed_e/rtl/tgen_top.sv",
    "build/speed_e/rtl/trk_core.sv",
    "build/speed_e/rtl/trk_seq.sv",
    "build/speed_e/rtl/tsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "clk_fe",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsr_tb",
    "files": [
      "build/speed_e/tb/tsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_e"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acq_i_even",
      "+test=acq_i_odd",
      "+test=acq_iv_even",
      "+test=acq_iv_odd",
      "+test=reset_core",
      "+test=reset_fe,sticky_flag",
      "+test=backpressure",
      "+test=commands,clamp_count_abort,clamp_count_restart,log_restart",
      "+test=overrun",
      "+test=saturation",
      "+test=stagger,clamp_step,clamp_count_saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/speed_e/config.mk",
    "sdc": [
      "constraints/tsr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_symbol",
    "claimed": 768
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Timestamping of IEEE 802.15.4 CSS by CORDIC-based Chirp Interpolation (Exel et al.)"
    ]
  }
}
