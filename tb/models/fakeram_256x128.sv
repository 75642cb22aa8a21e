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
  int           stuck_here [$];
  int           flips_seen;

  initial begin
    memory_key   = tcam_sram_fault::path_key($sformatf("%m"));
    memory_index = tcam_sram_fault::add_memory(memory_key);
    stuck_seen = 0;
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

  // Stuck bits of this memory, matched again after each change
  function automatic logic [127:0] read_word(logic [127:0] stored);
    logic [127:0] word;
    if (stuck_seen != tcam_sram_fault::stuck_serial) begin
      stuck_seen = tcam_sram_fault::stuck_serial;
      stuck_here.delete();
      foreach (tcam_sram_fault::stuck_pattern[i]) begin
        if (tcam_sram_fault::path_matches(memory_key, tcam_sram_fault::stuck_pattern[i])) begin
          stuck_here.push_back(i);
        end
      end
    end
    word = stored;
    foreach (stuck_here[k]) begin
      int i;
      i = stuck_here[k];
      if (tcam_sram_fault::stuck_bit[i] >= 0 && tcam_sram_fault::stuck_bit[i] < 128) begin
        word[tcam_sram_fault::stuck_bit[i]] = tcam_sram_fault::stuck_value[i];
      end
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
