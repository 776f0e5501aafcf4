{
  "top": "batara_lct",
  "files": [
    "rtl/batara_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_sp_256x64.sv",
    "rtl/ram_sp_256x32.sv",
    "rtl/ram_tp_256x32.sv",
    "rtl/time_base.sv",
    "rtl/axil_port.sv",
    "rtl/ctrl_regs.sv",
    "rtl/stats_counter.sv",
    "rtl/desc_fetch.sv",
    "rtl/vc_generator.sv",
    "rtl/qos_scheduler.sv",
    "rtl/frame_builder.sv",
    "rtl/error_injector.sv",
    "rtl/tx_path.sv",
    "rtl/rx_parser.sv",
    "rtl/vc_checker.sv",
    "rtl/record_store.sv",
    "rtl/mismatch_log.sv",
    "rtl/rx_path.sv",
    "rtl/batara_lct.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "s_axi_aclk", "period_ns": 14.5454, "target_ns": 14.5454}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "batara_lct_tb",
    "files": ["tb/batara_tb_pkg.sv", "tb/axil_master.sv", "tb/tx_monitor.sv", "tb/link_partner.sv",
              "tb/rx_monitor.sv", "tb/batara_lct_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=registers", "+test=single_vc", "+test=alternate", "+test=stall",
                 "+test=long_loop", "+test=losses", "+test=log", "+test=inject", "+test=qos", "+test=resets",
                 "+test=meet"]
  },
  "spec": "doc/plan.rst",
  "model": "model/batara_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
