{
  "top": "tsr_top",
  "files": [
    "build/stepping_b/rtl/tsr_pkg.sv",
    "build/stepping_b/rtl/boot_correlator.sv",
    "build/stepping_b/rtl/boot_detector.sv",
    "build/stepping_b/rtl/boot_peak.sv",
    "build/stepping_b/rtl/cap_pass.sv",
    "build/stepping_b/rtl/clock_gate.sv",
    "build/stepping_b/rtl/cmd_parser.sv",
    "build/stepping_b/rtl/cmd_regs.sv",
    "build/stepping_b/rtl/cmd_slave.sv",
    "build/stepping_b/rtl/corr_arm.sv",
    "build/stepping_b/rtl/corr_top.sv",
    "build/stepping_b/rtl/ing_count_sync.sv",
    "build/stepping_b/rtl/ing_reader.sv",
    "build/stepping_b/rtl/ing_writer.sv",
    "build/stepping_b/rtl/loop_average.sv",
    "build/stepping_b/rtl/loop_error.sv",
    "build/stepping_b/rtl/loop_top.sv",
    "build/stepping_b/rtl/loop_update.sv",
    "build/stepping_b/rtl/loop_vector.sv",
    "build/stepping_b/rtl/rec_axis.sv",
    "build/stepping_b/rtl/rec_builder.sv",
    "build/stepping_b/rtl/rec_frame.sv",
    "build/stepping_b/rtl/rec_logport.sv",
    "build/stepping_b/rtl/rec_queue.sv",
    "build/stepping_b/rtl/rec_top.sv",
    "build/stepping_b/rtl/reset_sync.sv",
    "build/stepping_b/rtl/sram_1p_256x32.sv",
    "build/stepping_b/rtl/sram_1p_256x64.sv",
    "build/stepping_b/rtl/sram_2p_256x32.sv",
    "build/stepping_b/rtl/sync_2ff.sv",
    "build/stepping_b/rtl/tgen_cordic.sv",
    "build/stepping_b/rtl/tgen_offsets.sv",
    "build/stepping_b/rtl/tgen_top.sv",
    "build/stepping_b/rtl/trk_core.sv",
    "build/stepping_b/rtl/trk_seq.sv",
    "build/stepping_b/rtl/tsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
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
      "build/stepping_b/tb/tsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=commands,clamp_count_restart,log_restart",
      "+test=overrun",
      "+test=saturation",
      "+test=stagger,clamp_step"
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
    "config": "flow/config.mk",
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
