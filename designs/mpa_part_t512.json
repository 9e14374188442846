{
  "top": "mpa_part",
  "files": [
    "rtl/mpa_pkg.sv",
    "rtl/check_arm.sv",
    "rtl/path_eq.sv",
    "rtl/correlator.sv",
    "rtl/acc_ctrl.sv",
    "rtl/cfg_loader_t512.sv",
    "rtl/part_regs.sv",
    "rtl/mpa_part.sv",
    "rtl/ihp/tap_ram_512.sv",
    "rtl/ihp/acc_ram.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mpa_tb",
    "files": [
      "rtl/check_arm.sv",
      "rtl/sample_input.sv",
      "rtl/mix_stage12.sv",
      "rtl/mix_stage3.sv",
      "rtl/dist_pipe.sv",
      "rtl/dwell_unit.sv",
      "rtl/monitor_dist.sv",
      "rtl/apb_slave.sv",
      "rtl/cfg_master.sv",
      "rtl/top_regs.sv",
      "rtl/apb_bridge.sv",
      "rtl/mpa_top.sv",
      "tb/mpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=dwell",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb_map +pclk_ns=19.1",
      "+test=corners",
      "+test=bursts",
      "+test=swap",
      "+test=collisions",
      "+test=clamp",
      "+test=clip_status"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mpa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mpa_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "MPA_T512": "1"
  }
}
