{
  "top": "efpga_partition",
  "files": [
    "rtl/efpga_pkg.sv",
    "rtl/efpga_track_mux.sv",
    "rtl/efpga_switch_box.sv",
    "rtl/efpga_crossbar.sv",
    "rtl/efpga_lut.sv",
    "rtl/efpga_carry.sv",
    "rtl/efpga_output_stage.sv",
    "rtl/efpga_clock_gate.sv",
    "rtl/efpga_config_latch.sv",
    "rtl/efpga_config_rows.sv",
    "rtl/efpga_tile.sv",
    "rtl/efpga_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "cfg_clk", "period_ns": 25.64, "target_ns": 25.64}
  ],
  "reset": {"port": "cfg_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "user_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "rtl/efpga_sram.sv",
      "rtl/efpga_reset_sync.sv",
      "rtl/efpga_clock_mux.sv",
      "rtl/efpga_clocking.sv",
      "rtl/efpga_crc32.sv",
      "rtl/efpga_axi_slave.sv",
      "rtl/efpga_config_controller.sv",
      "rtl/efpga_run_control.sv",
      "rtl/efpga_io_tile.sv",
      "rtl/efpga_crossing_select.sv",
      "rtl/efpga_ram_west.sv",
      "rtl/efpga_ram_east.sv",
      "rtl/efpga_ram_tile.sv",
      "rtl/efpga_top.sv",
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/vectors"],
    "instance": "dut.u_part_sw",
    "plusargs": [
      "+test=workload",
      "+test=axi_rules",
      "+test=reload",
      "+test=readback"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/efpga_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": ["constraints/efpga_partition/user.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
