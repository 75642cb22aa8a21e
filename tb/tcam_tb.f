rtl/tcam_pkg.sv
rtl/tcam_bist_engine.sv
rtl/tcam_bist_sequencer.sv
rtl/tcam_clock_gate.sv
rtl/tcam_command.sv
rtl/tcam_key_input.sv
rtl/tcam_mem_collar.sv
rtl/tcam_merge.sv
rtl/tcam_reg_core.sv
rtl/tcam_reg_port.sv
rtl/tcam_repair.sv
rtl/tcam_reset_sync.sv
rtl/tcam_spill.sv
rtl/tcam_spine.sv
rtl/tcam_sram.sv
rtl/tcam_sync.sv
rtl/tcam_tile.sv
rtl/tcam_tile_control.sv
rtl/tcam_tile_index.sv
rtl/tcam_tile_priority.sv
rtl/tcam_tile_slot.sv
rtl/tcam_top.sv
tb/models/tcam_sram_fault.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/tcam_model.sv
tb/tcam_tb.sv
