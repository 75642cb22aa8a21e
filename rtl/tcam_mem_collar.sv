// ============================================================================
// tcam_mem_collar.sv  BIST collar of one memory
// ============================================================================

module tcam_mem_collar
  import tcam_pkg::*;
#(
  parameter bit GATE_CLOCK = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Functional port
  input  logic                    func_enable,
  input  logic                    func_write,
  input  logic [BUCKET_BITS-1:0]  func_address,
  input  logic [WORD_BITS-1:0]    func_data,
  output logic [WORD_BITS-1:0]    read_data,

  // BIST operation, one cycle ahead of the local registers
  input  logic                    bist_select,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic [BUCKET_BITS-1:0]  bist_address,
  input  logic [PATTERN_BITS-1:0] bist_pattern,

  // BIST compare, in step with the read-data register
  input  logic                    bist_compare,
  input  logic [PATTERN_BITS-1:0] bist_expect,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  localparam int REPEAT = WORD_BITS / PATTERN_BITS;

  logic                    bist_enable_q;
  logic                    bist_write_q;
  logic [BUCKET_BITS-1:0]  bist_address_q;
  logic [PATTERN_BITS-1:0] bist_pattern_q;

  logic                    macro_enable;
  logic                    macro_write;
  logic [BUCKET_BITS-1:0]  macro_address;
  logic [WORD_BITS-1:0]    macro_data;
  logic [WORD_BITS-1:0]    macro_read_data;
  logic                    macro_clk;
  logic                    read_clk;
  logic [REPEAT-1:0]       even_bits;
  logic [REPEAT-1:0]       odd_bits;
  logic                    even_wrong;
  logic                    odd_wrong;
  logic                    mismatch;

  // --------------------------------------------------------------------------
  // Local BIST registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_write_q  <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_write_q  <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    bist_pattern_q <= bist_pattern;
  end

  // --------------------------------------------------------------------------
  // Input multiplexers
  // --------------------------------------------------------------------------

  assign macro_enable  = bist_select ? bist_enable_q            : func_enable;
  assign macro_write   = bist_select ? bist_write_q             : func_write;
  assign macro_address = bist_select ? bist_address_q           : func_address;
  assign macro_data    = bist_select ? {REPEAT{bist_pattern_q}} : func_data;

  // --------------------------------------------------------------------------
  // Memory and clocks
  // --------------------------------------------------------------------------

  tcam_sram u_sram (
    .clk        (macro_clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (macro_read_data)
  );

  // The gated collar clocks its read-data register only after a read, so the
  // register keeps its word until the next read.
  if (GATE_CLOCK) begin : g_gated

    logic read_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q <= 1'b0;
      end else begin
        read_q <= macro_enable & ~macro_write;
      end
    end

    tcam_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (macro_enable),
      .test_enable (test_enable),
      .gated_clk   (macro_clk)
    );

    tcam_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

  end else begin : g_free

    logic unused_test_enable;

    assign macro_clk          = clk;
    assign read_clk           = clk;
    assign unused_test_enable = test_enable;

  end

  // --------------------------------------------------------------------------
  // Read-data register
  // --------------------------------------------------------------------------

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // --------------------------------------------------------------------------
  // Comparator and sticky fail bit
  // --------------------------------------------------------------------------

  // Each half of the bits is checked against its expected value by an AND
  // and an OR reduction, so the expected code drives two gates only.
  always_comb begin
    for (int pair = 0; pair < REPEAT; pair++) begin
      even_bits[pair] = read_data[PATTERN_BITS*pair];
      odd_bits[pair]  = read_data[PATTERN_BITS*pair + 1];
    end
  end

  assign even_wrong = bist_expect[0] ? ~&even_bits : |even_bits;
  assign odd_wrong  = bist_expect[1] ? ~&odd_bits  : |odd_bits;
  assign mismatch   = even_wrong | odd_wrong;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
