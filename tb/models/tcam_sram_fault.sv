// ============================================================================
// tcam_sram_fault.sv  Planted faults and pin activity of the memory model
// ============================================================================

package tcam_sram_fault;

  // --------------------------------------------------------------------------
  // Stuck data bits on reads
  // --------------------------------------------------------------------------

  // One entry per planted fault, each in the memories that match its pattern
  bit    stuck_active;
  string stuck_pattern [$];
  int    stuck_bit     [$];
  bit    stuck_value   [$];

  // Counts every change, so that each memory model redoes its match once
  int    stuck_serial;

  // --------------------------------------------------------------------------
  // Single stored bit flips
  // --------------------------------------------------------------------------

  // Requests in the order given, read by each memory model at its own pace
  string flip_pattern [$];
  int    flip_address [$];
  int    flip_index   [$];

  // --------------------------------------------------------------------------
  // Pin activity
  // --------------------------------------------------------------------------

  // One entry per memory model in the order the models start: its path key,
  // and its rising clock edges counted in all, with ce_in, with ce_in and
  // we_in, and with ce_in, or we_in while ce_in is not 0, at X or Z. The
  // testbench takes the differences at each core_clk cycle.
  string activity_key     [$];
  int    activity_clock   [$];
  int    activity_enable  [$];
  int    activity_write   [$];
  int    activity_unknown [$];

  function automatic int add_memory(string memory_key);
    activity_key.push_back(memory_key);
    activity_clock.push_back(0);
    activity_enable.push_back(0);
    activity_write.push_back(0);
    activity_unknown.push_back(0);
    return activity_key.size() - 1;
  endfunction

  function automatic void note_edge(int memory, logic enable, logic write);
    if (memory < 0 || memory >= activity_clock.size()) begin
      return;
    end
    activity_clock[memory] = activity_clock[memory] + 1;
    if ($isunknown(enable) || (enable !== 1'b0 && $isunknown(write))) begin
      activity_unknown[memory] = activity_unknown[memory] + 1;
    end
    if (enable === 1'b1) begin
      activity_enable[memory] = activity_enable[memory] + 1;
      if (write === 1'b1) begin
        activity_write[memory] = activity_write[memory] + 1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Path matching
  // --------------------------------------------------------------------------

  // Keeps lowercase letters and digits only
  function automatic string path_key(string text);
    string key;
    key = "";
    for (int position = 0; position < text.len(); position++) begin
      byte character;
      character = text[position];
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9")) begin
        key = {key, string'(character)};
      end
    end
    return key;
  endfunction

  // A pattern matches a memory when the key of each of its dot-separated
  // parts is found in the memory's path key, in the same order. Matching by
  // parts keeps the pattern valid in netlists whose flattening adds prefixes
  // to the names (u_g_slot[0] for g_slot[0]).
  function automatic bit path_matches(string memory_key, string pattern);
    int    from;
    int    part_start;
    bit    found;
    string part_key;
    from       = 0;
    part_start = 0;
    for (int position = 0; position <= pattern.len(); position++) begin
      if (position == pattern.len() || pattern[position] == ".") begin
        part_key = path_key(pattern.substr(part_start, position - 1));
        part_start = position + 1;
        if (part_key.len() > 0) begin
          found = 1'b0;
          for (int start = from; start + part_key.len() <= memory_key.len(); start++) begin
            if (!found && memory_key.substr(start, start + part_key.len() - 1) == part_key) begin
              found = 1'b1;
              from  = start + part_key.len();
            end
          end
          if (!found) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Testbench calls
  // --------------------------------------------------------------------------

  // Every word read from a matching memory reads bit_index as value, in
  // addition to the faults already planted
  function automatic void plant_stuck(string pattern, int bit_index, bit value);
    stuck_active = 1'b1;
    stuck_pattern.push_back(pattern);
    stuck_bit.push_back(bit_index);
    stuck_value.push_back(value);
    stuck_serial = stuck_serial + 1;
  endfunction

  function automatic void clear_stuck();
    stuck_active = 1'b0;
    stuck_pattern.delete();
    stuck_bit.delete();
    stuck_value.delete();
    stuck_serial = stuck_serial + 1;
  endfunction

  function automatic bit stuck_in(string pattern);
    foreach (stuck_pattern[i]) begin
      if (stuck_pattern[i] == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flips one stored bit of every matching memory once, at the memory's next
  // clock edge and ahead of that edge's access
  function automatic void flip_bit(string pattern, int address, int bit_index);
    flip_pattern.push_back(pattern);
    flip_address.push_back(address);
    flip_index.push_back(bit_index);
  endfunction

endpackage
