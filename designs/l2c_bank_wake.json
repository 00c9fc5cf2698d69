{
  "top": "l2c_bank",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_sram_tag.sv",
    "rtl/l2c_sram_data.sv",
    "rtl/l2c_sram_check.sv",
    "rtl/l2c_secded_encode.sv",
    "rtl/l2c_secded_decode.sv",
    "rtl/l2c_bank_plru.sv",
    "rtl/l2c_bank_lookup.sv",
    "rtl/l2c_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "calvert_l2c_tb",
    "files": [
      "rtl/l2c_sync.sv",
      "rtl/l2c_reset_sync.sv",
      "rtl/l2c_sram_fill.sv",
      "rtl/l2c_sram_dab_header.sv",
      "rtl/l2c_sram_dab_data.sv",
      "rtl/l2c_core_if.sv",
      "rtl/l2c_arbiter.sv",
      "rtl/l2c_mshr.sv",
      "rtl/l2c_fill_buffer.sv",
      "rtl/l2c_dab.sv",
      "rtl/l2c_sleep_ctrl.sv",
      "rtl/l2c_mesh_if.sv",
      "rtl/l2c_read_bus.sv",
      "rtl/l2c_regs.sv",
      "rtl/l2c_reg_port.sv",
      "rtl/calvert_l2c.sv",
      "tb/l2c_tb_pkg.sv",
      "tb/l2c_tb_protocol.sv",
      "tb/l2c_tb_core.sv",
      "tb/l2c_tb_mesh.sv",
      "tb/l2c_tb_regs.sv",
      "tb/calvert_l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=credits",
      "+test=sleep_idle",
      "+test=sleep_standby",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2c_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2c_bank/config.mk",
    "sdc": [
      "constraints/l2c_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
