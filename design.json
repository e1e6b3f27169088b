{
  "top": "pollux_prml",
  "files": [
    "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
    "rtl/sram_1024x8.sv", "rtl/sram_256x32.sv",
    "rtl/adc_capture.sv", "rtl/sample_fifo.sv", "rtl/freq_detect.sv", "rtl/interpolator.sv",
    "rtl/equalizer.sv", "rtl/tentative_slicer.sv", "rtl/phase_detect.sv", "rtl/loop_filter.sv",
    "rtl/branch_metric.sv", "rtl/acs_slice.sv", "rtl/acs.sv", "rtl/survivor_mem.sv", "rtl/traceback.sv",
    "rtl/delay_line.sv", "rtl/ref_adapt.sv", "rtl/lms_update.sv", "rtl/demod_out.sv",
    "rtl/ring_node.sv", "rtl/cfg_regs.sv", "rtl/pollux_prml.sv"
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
    "files": ["build/bench/tb/channel_model.sv", "build/bench/tb/ring_master.sv", "build/bench/tb/pollux_prml_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=dvd4x", "+test=cd24x", "+test=resets", "+test=syncfault", "+test=taps", "+test=loopstep",
                 "+test=detector", "+test=ring,lmsshift,testmode", "+test=loopfreq", "+test=blank,ratestep", "+test=refshift,levels,refchange"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pollux_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/pollux_prml.sdc"]},
  "goal": {"figure": "bench_channel_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Improved PRML method combining modulation code for SWM multi-level disc",
    "A novel read channel for SWM multi-level disc"
  ]}
}
