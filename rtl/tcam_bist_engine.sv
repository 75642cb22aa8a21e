// ============================================================================
// tcam_bist_engine.sv  March C- sequencer for the tile's memories
// ============================================================================

module tcam_bist_engine
  import tcam_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Start and status pins
  input  logic                    start,
  output logic                    done,

  // Collar select, held from start to end of a run
  output logic                    bist_select_q,

  // Collar operation, one cycle ahead of the collars' local registers
  output logic                    bist_enable,
  output logic                    bist_write,
  output logic [BUCKET_BITS-1:0]  bist_address,
  output logic [PATTERN_BITS-1:0] bist_pattern,

  // Collar compare, in step with the read-data registers
  output logic                    bist_compare,
  output logic [PATTERN_BITS-1:0] bist_expect,
  output logic                    bist_clear,

  // End of a run
  output logic                    finish
);

  localparam logic [ELEMENT_BITS-1:0] LAST_ELEMENT = ELEMENT_BITS'(MARCH_ELEMENTS - 1);

  // Cycles from the last operation to its fail bit in the collars
  localparam int DRAIN_CYCLES = 4;

  logic                          start_q;
  logic                          running_q;
  logic [2:0]                    drain_q;
  logic                          zeros_q;
  logic [ELEMENT_BITS-1:0]       element_q;
  logic                          second_q;
  logic [BUCKET_BITS-1:0]        count_q;

  logic                          paired;
  logic                          reading;
  logic                          descending;
  logic                          value;
  logic [BUCKET_BITS-1:0]        address;
  logic                          phase;
  logic [PATTERN_BITS-1:0]       pattern;

  // Compare delayed to the collars' read-data registers
  logic [3:0]                    compare_q;
  logic [3:0][PATTERN_BITS-1:0]  expect_q;

  // --------------------------------------------------------------------------
  // March C- operation
  // --------------------------------------------------------------------------

  // Elements: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
  // up (r0). The read value of elements 1 to 5 is the inverse of element
  // bit 0, and every write value equals element bit 0.
  assign paired     = (element_q != '0) & (element_q != LAST_ELEMENT);
  assign reading    = (element_q != '0) & ~second_q;
  assign descending = (element_q == ELEMENT_BITS'(3)) | (element_q == ELEMENT_BITS'(4));
  assign value      = element_q[0] ^ reading;
  assign address    = descending ? ~count_q : count_q;

  // Checkerboard with 0x5555... at even addresses, or all zeros, as value 0
  assign phase      = address[0] ^ value;
  assign pattern    = zeros_q ? {value, value} : {phase, ~phase};

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      drain_q       <= '0;
      zeros_q       <= 1'b0;
      element_q     <= '0;
      second_q      <= 1'b0;
      count_q       <= '0;
      bist_select_q <= 1'b0;
      done          <= 1'b0;
      finish        <= 1'b0;
      bist_clear    <= 1'b0;
    end else begin
      finish     <= 1'b0;
      bist_clear <= 1'b0;
      if (start_q && !bist_select_q) begin
        running_q     <= 1'b1;
        zeros_q       <= 1'b0;
        element_q     <= '0;
        second_q      <= 1'b0;
        count_q       <= '0;
        bist_select_q <= 1'b1;
        done          <= 1'b0;
        bist_clear    <= 1'b1;
      end else if (running_q) begin
        if (paired && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          count_q  <= count_q + 1'b1;
          if (count_q == '1) begin
            if (element_q != LAST_ELEMENT) begin
              element_q <= element_q + 1'b1;
            end else begin
              element_q <= '0;
              zeros_q   <= 1'b1;
              if (zeros_q) begin
                running_q <= 1'b0;
                drain_q   <= 3'(DRAIN_CYCLES);
              end
            end
          end
        end
      end else if (drain_q != '0) begin
        drain_q <= drain_q - 1'b1;
        if (drain_q == 3'd1) begin
          bist_select_q <= 1'b0;
          done          <= 1'b1;
          finish        <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write  <= 1'b0;
      compare_q   <= '0;
    end else begin
      bist_enable <= running_q;
      bist_write  <= running_q & ~reading;
      compare_q   <= {compare_q[2:0], running_q & reading};
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_pattern <= pattern;
    expect_q     <= {expect_q[2:0], pattern};
  end

  assign bist_compare = compare_q[3];
  assign bist_expect  = expect_q[3];

endmodule
