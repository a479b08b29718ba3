{
  "top": "kabru_mte",
  "files": [
    "rtl/kabru_pkg.sv",
    "rtl/kabru_core_pkg.sv",
    "rtl/kabru_mac_csa.sv",
    "rtl/kabru_mac_constants.sv",
    "rtl/kabru_mac_round.sv",
    "rtl/kabru_mac_schedule.sv",
    "rtl/kabru_mac_lane.sv",
    "rtl/kabru_mac_result.sv",
    "rtl/kabru_mac.sv",
    "rtl/kabru_clock_gate.sv",
    "rtl/kabru_reset_sync.sv",
    "rtl/kabru_sync.sv",
    "rtl/kabru_clock_reset.sv",
    "rtl/kabru_port_gate.sv",
    "rtl/kabru_clamp.sv",
    "rtl/kabru_sram_64x256.sv",
    "rtl/kabru_sram_64x28.sv",
    "rtl/kabru_regfile.sv",
    "rtl/kabru_fault_syndrome.sv",
    "rtl/kabru_power_seq.sv",
    "rtl/kabru_sc_link.sv",
    "rtl/kabru_mc_link.sv",
    "rtl/kabru_region_map.sv",
    "rtl/kabru_hazard_match.sv",
    "rtl/kabru_meta_cache.sv",
    "rtl/kabru_tag_check.sv",
    "rtl/kabru_line_buffer.sv",
    "rtl/kabru_mac_dispatch.sv",
    "rtl/kabru_response_order.sv",
    "rtl/kabru_core.sv",
    "rtl/kabru_mte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kabru_mte_tb",
    "files": [
      "tb/kabru_tb_pkg.sv",
      "tb/kabru_tb_sc.sv",
      "tb/kabru_tb_mc.sv",
      "tb/kabru_tb_axi.sv",
      "tb/kabru_tb_pmic.sv",
      "tb/kabru_mte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tag",
      "+test=mac",
      "+test=resets",
      "+test=power",
      "+test=faults",
      "+test=hazards",
      "+test=random",
      "+test=random +seed=7 +stress=1",
      "+test=modes",
      "+test=murphi",
      "+test=verdict"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kabru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "kabru_mac"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kabru_mte/config.mk",
    "sdc": [
      "constraints/kabru_mte_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
