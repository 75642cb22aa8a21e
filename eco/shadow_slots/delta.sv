// ============================================================================
// delta.sv  SHADOW_ERROR slots logic between routed taps
// ============================================================================

// The ports are nets of the routed top. The kit's flops give QN only, so the
// register taps come inverted, the slot flops' own outputs among them.
module tcam_shadow_slots_delta (
  // Load of a shadow error record (D of shadow_parity: rst_n & load_error)
  input  logic       record_load,
  input  logic [2:0] failed_qn,
  input  logic       word_fail,

  // Read of SHADOW_ERROR
  input  logic [2:0] state_qn,
  input  logic       write_qn,
  input  logic [3:0] target_qn,
  input  logic       shadow_valid_qn,
  input  logic [3:0] read_data_d,

  // Slot flops
  input  logic [3:0] slots_qn,
  output logic [3:0] slots_d,
  output logic [3:0] read_data_next
);

  // ACCESS_EXECUTE and TARGET_SHADOW_ERROR, as the register core codes them
  localparam logic [2:0] ACCESS_EXECUTE      = 3'd2;
  localparam logic [3:0] TARGET_SHADOW_ERROR = 4'd4;

  logic [3:0] failed_words;
  logic [3:0] slots;
  logic       shadow_read;

  assign failed_words = {word_fail, ~failed_qn};
  assign slots        = ~slots_qn;

  // Loaded with every record, kept otherwise
  assign slots_d = record_load ? failed_words : slots;

  // SLOTS read as 0 while the record is not valid
  assign shadow_read    = (~state_qn == ACCESS_EXECUTE) & write_qn & (~target_qn == TARGET_SHADOW_ERROR) &
                          ~shadow_valid_qn;
  assign read_data_next = read_data_d | ({4{shadow_read}} & slots);

endmodule
