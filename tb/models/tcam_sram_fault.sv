// ============================================================================
// tcam_sram_fault.sv  Faults that a testbench plants in the memory model
// ============================================================================

package tcam_sram_fault;

  // --------------------------------------------------------------------------
  // Stuck data bit on reads
  // --------------------------------------------------------------------------

  bit    stuck_active;
  string stuck_pattern;
  int    stuck_bit;
  bit    stuck_value;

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

  // Every word read from a matching memory reads bit_index as value
  function automatic void plant_stuck(string pattern, int bit_index, bit value);
    stuck_active  = 1'b1;
    stuck_pattern = pattern;
    stuck_bit     = bit_index;
    stuck_value   = value;
    stuck_serial  = stuck_serial + 1;
  endfunction

  function automatic void clear_stuck();
    stuck_active = 1'b0;
    stuck_serial = stuck_serial + 1;
  endfunction

  // Flips one stored bit of every matching memory once, at the memory's next
  // clock edge and ahead of that edge's access
  function automatic void flip_bit(string pattern, int address, int bit_index);
    flip_pattern.push_back(pattern);
    flip_address.push_back(address);
    flip_index.push_back(bit_index);
  endfunction

endpackage
