{
  "top": "tcam_tile",
  "files": [
    "rtl/tcam_pkg.sv",
    "rtl/tcam_sram.sv",
    "rtl/tcam_clock_gate.sv",
    "rtl/tcam_mem_collar.sv",
    "rtl/tcam_tile_index.sv",
    "rtl/tcam_tile_slot.sv",
    "rtl/tcam_tile_priority.sv",
    "rtl/tcam_tile_control.sv",
    "rtl/tcam_bist_engine.sv",
    "rtl/tcam_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcam_tb",
    "files": [
      "rtl/tcam_bist_sequencer.sv",
      "rtl/tcam_command.sv",
      "rtl/tcam_key_input.sv",
      "rtl/tcam_merge.sv",
      "rtl/tcam_reg_core.sv",
      "rtl/tcam_reg_port.sv",
      "rtl/tcam_repair.sv",
      "rtl/tcam_reset_sync.sv",
      "rtl/tcam_spill.sv",
      "rtl/tcam_spine.sv",
      "rtl/tcam_sync.sv",
      "rtl/tcam_top.sv",
      "tb/tcam_model.sv",
      "tb/tcam_tb.sv"
    ],
    "instance": "dut.u_tile_ne",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=repair +seed=2",
      "+test=multi +seed=3",
      "+test=shadow +seed=4",
      "+test=fence +seed=5",
      "+test=bist +seed=6",
      "+test=regport +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=both_reset +seed=10",
      "+test=random_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=test_mode +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcam_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcam_tile/setup.tcl",
    "sdc": [
      "constraints/tcam_tile/func.sdc"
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
