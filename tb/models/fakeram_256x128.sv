// ============================================================================
// fakeram_256x128.sv  Simulation model of the 256 x 128 memory
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  string        memory_key;
  int           memory_index;
  int           stuck_seen;
  bit           stuck_here;
  int           flips_seen;

  initial begin
    memory_key   = tcam_sram_fault::path_key($sformatf("%m"));
    memory_index = tcam_sram_fault::add_memory(memory_key);
    stuck_seen = 0;
    stuck_here = 1'b0;
    flips_seen = 0;
  end

  // Flips requested since the last edge
  task automatic apply_flips();
    while (flips_seen < tcam_sram_fault::flip_pattern.size()) begin
      if (tcam_sram_fault::path_matches(memory_key, tcam_sram_fault::flip_pattern[flips_seen])) begin
        mem[tcam_sram_fault::flip_address[flips_seen]][tcam_sram_fault::flip_index[flips_seen]] ^= 1'b1;
      end
      flips_seen++;
    end
  endtask

  // Stuck bit, matched again after each change
  function automatic logic [127:0] read_word(logic [127:0] stored);
    logic [127:0] word;
    if (stuck_seen != tcam_sram_fault::stuck_serial) begin
      stuck_seen = tcam_sram_fault::stuck_serial;
      stuck_here = tcam_sram_fault::stuck_active && tcam_sram_fault::path_matches(memory_key, tcam_sram_fault::stuck_pattern);
    end
    word = stored;
    if (stuck_here && tcam_sram_fault::stuck_bit >= 0 && tcam_sram_fault::stuck_bit < 128) begin
      word[tcam_sram_fault::stuck_bit] = tcam_sram_fault::stuck_value;
    end
    return word;
  endfunction

  // Unlike the kit's model, a write replaces the word instead of ORing into
  // it, and rd_out keeps its value in cycles without ce_in. A read in a write
  // cycle returns the old word, as in the kit's model.
  always @(posedge clk) begin
    apply_flips();
    tcam_sram_fault::note_edge(memory_index, ce_in, we_in);
    if (ce_in) begin
      rd_out <= read_word(mem[addr_in]);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
