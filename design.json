{
  "top": "efpga_top",
  "files": [
    "rtl/efpga_pkg.sv",
    "rtl/efpga_config_latch.sv",
    "rtl/efpga_clock_gate.sv",
    "rtl/efpga_config_rows.sv",
    "rtl/efpga_track_mux.sv",
    "rtl/efpga_switch_box.sv",
    "rtl/efpga_crossbar.sv",
    "rtl/efpga_lut.sv",
    "rtl/efpga_carry.sv",
    "rtl/efpga_output_stage.sv",
    "rtl/efpga_tile.sv",
    "rtl/efpga_partition.sv",
    "rtl/efpga_sram.sv",
    "rtl/efpga_reset_sync.sv",
    "rtl/efpga_clock_mux.sv",
    "rtl/efpga_clocking.sv",
    "rtl/efpga_run_control.sv",
    "rtl/efpga_crc32.sv",
    "rtl/efpga_axi_slave.sv",
    "rtl/efpga_config_controller.sv",
    "rtl/efpga_io_tile.sv",
    "rtl/efpga_crossing_select.sv",
    "rtl/efpga_ram_west.sv",
    "rtl/efpga_ram_east.sv",
    "rtl/efpga_ram_tile.sv",
    "rtl/efpga_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "efpga_tb",
    "files": [
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 45,
    "plusargs": [
      "+test=workload",
      "+test=axi_rules",
      "+test=reload",
      "+test=readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efpga_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "efpga_partition"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/efpga_top/user.sdc"
    ]
  },
  "goal": {
    "figure": "config_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
