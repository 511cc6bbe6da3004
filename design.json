{
  "top": "photinia",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/lockup_latch.v",
    "rtl/async_fifo.v",
    "rtl/rgb_sram.v",
    "rtl/lane_sram.v",
    "rtl/adc_capture.v",
    "rtl/rx_nco.v",
    "rtl/rx_mixer.v",
    "rtl/rx_cic.v",
    "rtl/rx_cfir.v",
    "rtl/rx_pulse.v",
    "rtl/rgb_ctrl.v",
    "rtl/lane_sched.v",
    "rtl/cf_cmac.v",
    "rtl/cf_notch.v",
    "rtl/cf_seq.v",
    "rtl/cf_lane.v",
    "rtl/ac_est.v",
    "rtl/mom_calc.v",
    "rtl/host_rx.v",
    "rtl/host_tx.v",
    "rtl/cfg_regs.v",
    "rtl/mbist.v",
    "rtl/test_ctrl.v",
    "rtl/photinia_core.v",
    "rtl/photinia.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "adc_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "photinia_tb",
    "files": ["tb/photinia_build_base.sv", "tb/photinia_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_gates",
      "+test=clutter",
      "+test=framing",
      "+test=resets",
      "+test=bist",
      "+test=host_errors",
      "+test=overrun",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_timing",
      "+test=bist_offsets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/photinia_func.sdc"]},
  "goal": {"figure": "bench_gate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
