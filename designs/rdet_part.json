{
  "top": "rdet_part",
  "files": [
    "rtl/rdet_pkg.sv",
    "rtl/rdet_desc_store.sv",
    "rtl/rdet_detect.sv",
    "rtl/rdet_event_out.sv",
    "rtl/rdet_filter_engine.sv",
    "rtl/rdet_hist_update.sv",
    "rtl/rdet_history.sv",
    "rtl/rdet_mbist.sv",
    "rtl/rdet_part.sv",
    "rtl/rdet_part_bist.sv",
    "rtl/rdet_part_regs.sv",
    "rtl/rdet_peak_select.sv",
    "rtl/rdet_pri_fitter.sv",
    "rtl/rdet_pulse_extract.sv",
    "rtl/rdet_ram_1p.sv",
    "rtl/rdet_ram_2p.sv",
    "rtl/rdet_tap_select.sv",
    "rtl/rdet_template_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdet_tb",
    "files": [
      "rtl/rdet_bist_ctrl.sv",
      "rtl/rdet_cfg_master.sv",
      "rtl/rdet_clock_gate.sv",
      "rtl/rdet_clock_mux.sv",
      "rtl/rdet_confidence.sv",
      "rtl/rdet_dwell_accum.sv",
      "rtl/rdet_event_fifo.sv",
      "rtl/rdet_event_merge.sv",
      "rtl/rdet_frame_fanout.sv",
      "rtl/rdet_jtag_tap.sv",
      "rtl/rdet_reg_bridge.sv",
      "rtl/rdet_reg_bridge_core.sv",
      "rtl/rdet_reg_bridge_reg.sv",
      "rtl/rdet_regfile.sv",
      "rtl/rdet_report_queue.sv",
      "rtl/rdet_reset_sync.sv",
      "rtl/rdet_root_gate.sv",
      "rtl/rdet_scan_fitter.sv",
      "rtl/rdet_sync.sv",
      "rtl/rdet_top.sv",
      "rtl/rdet_track.sv",
      "tb/rdet_tb_pkg.sv",
      "tb/rdet_frame_source.sv",
      "tb/rdet_report_monitor.sv",
      "tb/rdet_reg_host.sv",
      "tb/rdet_tap_host.sv",
      "tb/rdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=cases +cases=early,same_frame,queue_full",
      "+test=cases +cases=template,hist_bin,enable,epoch",
      "+test=cases +cases=scan,pulse_gap,complex_taps",
      "+test=regs",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/part.mk",
    "sdc": [
      "constraints/rdet_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
