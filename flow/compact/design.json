{
  "top": "pollux_prml",
  "files": [
    "build/eco/loop_freq/src/rtl/clock_gate.sv", "build/eco/loop_freq/src/rtl/sync_2ff.sv", "build/eco/loop_freq/src/rtl/reset_sync.sv",
    "build/eco/loop_freq/src/rtl/sram_1024x8.sv", "build/eco/loop_freq/src/rtl/sram_256x32.sv",
    "build/eco/loop_freq/src/rtl/adc_capture.sv", "build/eco/loop_freq/src/rtl/sample_fifo.sv", "build/eco/loop_freq/src/rtl/freq_detect.sv", "build/eco/loop_freq/src/rtl/interpolator.sv",
    "build/eco/loop_freq/src/rtl/equalizer.sv", "build/eco/loop_freq/src/rtl/tentative_slicer.sv", "build/eco/loop_freq/src/rtl/phase_detect.sv", "build/eco/loop_freq/src/rtl/loop_filter.sv",
    "build/eco/loop_freq/src/rtl/branch_metric.sv", "build/eco/loop_freq/src/rtl/acs_slice.sv", "build/eco/loop_freq/src/rtl/acs.sv", "build/eco/loop_freq/src/rtl/survivor_mem.sv", "build/eco/loop_freq/src/rtl/traceback.sv",
    "build/eco/loop_freq/src/rtl/delay_line.sv", "build/eco/loop_freq/src/rtl/ref_adapt.sv", "build/eco/loop_freq/src/rtl/lms_update.sv", "build/eco/loop_freq/src/rtl/demod_out.sv",
    "build/eco/loop_freq/src/rtl/ring_node.sv", "build/eco/loop_freq/src/rtl/cfg_regs.sv", "build/eco/loop_freq/src/rtl/pollux_prml.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_adc", "period_ns": 14.285, "target_ns": 14.285},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pollux_prml_tb",
    "files": ["build/eco/loop_freq/src/tb/channel_model.sv", "build/eco/loop_freq/src/tb/ring_master.sv", "build/eco/loop_freq/src/tb/pollux_prml_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=dvd4x", "+test=cd24x", "+test=resets", "+test=syncfault", "+test=taps", "+test=loopstep",
                 "+test=detector", "+test=ring", "+test=testmode", "+test=lmsshift",
                 "+test=loopfreq"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pollux_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/compact/config.mk", "sdc": ["flow/constraints/pollux_prml.sdc"]},
  "goal": {"figure": "bench_channel_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Improved PRML method combining modulation code for SWM multi-level disc",
    "A novel read channel for SWM multi-level disc"
  ]}
}
